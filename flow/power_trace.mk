# clock-gate activity of the workload run's streaming window: gate open against register change, by group
GATE_ACTIVITY_SRC ?= $(BUILD)/pwr1/src
GATE_ACTIVITY_NETLIST ?= $(dir $(GATE_ACTIVITY_SRC))final/$(TOP).v
GATE_ACTIVITY_OUT ?= $(dir $(GATE_ACTIVITY_SRC))gate_activity
GATE_ACTIVITY_PERIOD := 7.2727
GATE_ACTIVITY_RUN := +test=workload +seed=1 +period_ns=$(GATE_ACTIVITY_PERIOD)

# the bench reads its cases relative to the folder it runs in, so both runs start in the source copy
.PHONY: gate-activity gate-activity-selftest
gate-activity:
	$(call check_inputs,$(GATE_ACTIVITY_SRC)/tb/tfa_tb.sv $(GATE_ACTIVITY_NETLIST))
	mkdir -p $(GATE_ACTIVITY_OUT)
	printf '%s\n' $(KIT_CELL_MODELS) $(KIT_MODELS) $(abspath $(sort $(wildcard $(GATE_ACTIVITY_SRC)/rtl/*.sv))) \
	    $(abspath $(GATE_ACTIVITY_SRC)/tb/tfa_tb.sv) $(abspath scripts/power_trace.sv) > $(GATE_ACTIVITY_OUT)/files.f

	# window from a plain run, then the same run again with the dump
	cd $(GATE_ACTIVITY_SRC) && $(call simulate,$(abspath $(GATE_ACTIVITY_OUT)/files.f),tfa_tb,$(GATE_ACTIVITY_RUN)) \
	    > $(abspath $(GATE_ACTIVITY_OUT))/workload.log 2>&1
	grep -qx 'BENCH PASS' $(GATE_ACTIVITY_OUT)/workload.log
	grep '^FIGURE stream_' $(GATE_ACTIVITY_OUT)/workload.log > $(GATE_ACTIVITY_OUT)/window.txt
	from=$$(awk '$$2 == "stream_start_ns" {print $$3}' $(GATE_ACTIVITY_OUT)/window.txt); \
	to=$$(awk '$$2 == "stream_end_ns" {print $$3}' $(GATE_ACTIVITY_OUT)/window.txt); \
	test -n "$$from" -a -n "$$to"; \
	cd $(GATE_ACTIVITY_SRC) && $(call simulate,$(abspath $(GATE_ACTIVITY_OUT)/files.f),power_trace,$(SIMULATE_DUMP_ARRAYS) \
	    $(GATE_ACTIVITY_RUN) +trace_vcd=$(abspath $(GATE_ACTIVITY_OUT))/workload.vcd +trace_from_ns=$$from \
	    +trace_to_ns=$$to) > $(abspath $(GATE_ACTIVITY_OUT))/trace.log 2>&1
	grep -qx 'BENCH PASS' $(GATE_ACTIVITY_OUT)/trace.log
	grep '^FIGURE stream_' $(GATE_ACTIVITY_OUT)/trace.log | cmp - $(GATE_ACTIVITY_OUT)/window.txt

	$(PYTHON) scripts/gate_activity.py --vcd $(GATE_ACTIVITY_OUT)/workload.vcd --netlist $(GATE_ACTIVITY_NETLIST) \
	    --period-ns $(GATE_ACTIVITY_PERIOD) --from-ns $$(awk '$$2 == "stream_start_ns" {print $$3}' $(GATE_ACTIVITY_OUT)/window.txt) \
	    --to-ns $$(awk '$$2 == "stream_end_ns" {print $$3}' $(GATE_ACTIVITY_OUT)/window.txt) \
	    --out $(GATE_ACTIVITY_OUT) | tee $(GATE_ACTIVITY_OUT)/gate_activity.txt

# a dump cut short before the window end must fail
gate-activity-selftest:
	$(call check_inputs,$(GATE_ACTIVITY_OUT)/workload.vcd $(GATE_ACTIVITY_OUT)/window.txt $(GATE_ACTIVITY_NETLIST))
	@folder=$(GATE_ACTIVITY_OUT)/selftest; mkdir -p $$folder; \
	lines=$$(wc -l < $(GATE_ACTIVITY_OUT)/workload.vcd); \
	head -n $$((lines / 2)) $(GATE_ACTIVITY_OUT)/workload.vcd > $$folder/short.vcd; \
	if $(PYTHON) scripts/gate_activity.py --vcd $$folder/short.vcd --netlist $(GATE_ACTIVITY_NETLIST) \
	    --period-ns $(GATE_ACTIVITY_PERIOD) --out $$folder \
	    --from-ns $$(awk '$$2 == "stream_start_ns" {print $$3}' $(GATE_ACTIVITY_OUT)/window.txt) \
	    --to-ns $$(awk '$$2 == "stream_end_ns" {print $$3}' $(GATE_ACTIVITY_OUT)/window.txt) > $$folder/check.log 2>&1; then \
	    echo "gate activity passed a dump without the window end"; exit 1; \
	fi; \
	grep 'before the window end' $$folder/check.log; \
	rm $$folder/short.vcd

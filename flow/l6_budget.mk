# cycle budget of the six-lane frame: the probe bound into tfa_top watches slot reuse, empty slots, result stalls and
# the dwell tests, with frames at a fixed spacing from its own harness; each run ends with no probe failure
L6_BUDGET_DIR := $(L6_DIR)/budget
L6_BUDGET_LIMIT_S := 300

# name, RTL (l6 or s160) and harness settings of each run
L6_BUDGET_RUNS := h96:l6:+period=96+frames=400 h95:l6:+period=95+frames=400 h97:l6:+period=97+frames=400 \
	h156:l6:+period=156+frames=300 hmax1:l6:+period=96+frames=400+dwell_max=1 \
	hshort:l6:+period=96+frames=400+settle=1+spacing=1 hpre:l6:+period=96+frames=400+settle=8+spacing=1 \
	hready:l6:+period=96+frames=400+ready_low_from=40000+ready_low_cycles=8000 \
	pre5_96:l6:+period=96+frames=300+settle=5+spacing=1 pre9_101:l6:+period=101+frames=300+settle=9+spacing=1 \
	fast23:l6:+period=23+frames=300 fast41:l6:+period=41+frames=300 \
	f128:s160:+period=128+frames=400 f127:s160:+period=127+frames=400

# $(call l6_budget_files,RTL_FILES,FILE_LIST)
l6_budget_files = printf '%s\n' $(1) $(KIT_CELL_MODELS) $(KIT_MODELS) tests/l6_budget_probe.sv > $(2)

# $(call l6_budget_runs,RUNS,FOLDER): one line for each run, and a failing status for any run that fails
l6_budget_runs = status=0; \
	for run in $(1); do \
	    name=$${run%%:*}; rest=$${run\#*:}; rtl=$${rest%%:*}; plusargs=$$(echo $${rest\#*:} | sed 's/+/ +/g'); \
	    result=0; timeout $(L6_BUDGET_LIMIT_S) $(call simulate,$(2)/$$rtl.f,tfa_budget_tb,$$plusargs) \
	        > $(2)/$$name.log 2>&1 || result=$$?; \
	    if [ $$result -eq 0 ] && grep -q '^PROBE lanes' $(2)/$$name.log && ! grep -q 'PROBE FAIL' $(2)/$$name.log; then \
	        echo "$$name pass: $$(grep -h -E '^(HARNESS overrun_count|PROBE lanes)' $(2)/$$name.log | tr '\n' ' ')"; \
	    else \
	        echo "$$name fail (exit $$result): $$(grep -m1 -E 'PROBE FAIL|ERROR' $(2)/$$name.log || echo no result)"; \
	        status=1; \
	    fi; \
	done

.PHONY: check-l6-budget check-l6-budget-selftest
check-l6-budget: $(S160_SRC)/applied
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(L6_BUDGET_DIR) && mkdir -p $(L6_BUDGET_DIR)
	$(call l6_budget_files,$(L6_RTL_FILES),$(L6_BUDGET_DIR)/l6.f)
	$(call l6_budget_files,$(S160_RTL_FILES),$(L6_BUDGET_DIR)/s160.f)
	@$(call l6_budget_runs,$(L6_BUDGET_RUNS),$(L6_BUDGET_DIR)); exit $$status

# slots released three steps early must let a later frame's beat overwrite a slot that the lanes still read
L6_BUDGET_FAULT_DIR := $(L6_BUDGET_DIR)/selftest

check-l6-budget-selftest:
	rm -rf $(L6_BUDGET_FAULT_DIR) && mkdir -p $(L6_BUDGET_FAULT_DIR)/rtl
	sed 's/32 \* last_window + 25 + offset/32 * last_window + 22 + offset/' $(S160)/rtl/tfa_frame_ctrl.sv \
	    > $(L6_BUDGET_FAULT_DIR)/rtl/tfa_frame_ctrl.sv
	! cmp -s $(S160)/rtl/tfa_frame_ctrl.sv $(L6_BUDGET_FAULT_DIR)/rtl/tfa_frame_ctrl.sv
	$(call l6_budget_files,$(filter-out %/tfa_frame_ctrl.sv,$(L6_RTL_FILES)) \
	    $(L6_BUDGET_FAULT_DIR)/rtl/tfa_frame_ctrl.sv,$(L6_BUDGET_FAULT_DIR)/l6.f)
	@$(call l6_budget_runs,fast23:l6:+period=23+frames=300,$(L6_BUDGET_FAULT_DIR)) > $(L6_BUDGET_FAULT_DIR)/result.txt; \
	cat $(L6_BUDGET_FAULT_DIR)/result.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL: the probe passed slots released three steps early"; exit 1; fi; \
	grep -q 'read a slot that the next frame had already written' $(L6_BUDGET_FAULT_DIR)/fast23.log

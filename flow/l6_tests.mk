# release-1.5 tests at six lanes on the file list of flow/l6.mk
# The rules below are made from the macros of flow/l6.mk, flow/reset_transfer.mk, flow/reset_start.mk and
# flow/dwell_schedule.mk when this file is read, so it must be included after them.
L6_TESTS_DIR := $(BUILD)/l6-tests
L6_TESTS_PERIOD := 6.25

# netlist for the transfers met by a core reset
L6_TESTS_NETLIST := $(L6_DIR)/synth/$(TOP).v

# transfers met by a core reset, at the cfg_clk phases of release 1.3, on the RTL and on a netlist
# The rules are those of flow/reset_transfer.mk, made for a folder of their own.
L6_RESET_TRANSFER_DIR := $(L6_TESTS_DIR)/resetxfer
L6_RESET_TRANSFER_DESIGNS := l6 l6-netlist
reset_transfer_label_l6 := 1.5
reset_transfer_label_l6-netlist := 1.5-netlist
reset_transfer_netlist_l6-netlist = $(L6_TESTS_NETLIST)

$(L6_RESET_TRANSFER_DIR)/l6/files.f: $(L6_RTL_FILES)
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	mkdir -p $(@D)
	printf '%s\n' tests/reset_transfer_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) $(L6_RTL_FILES) > $@.new
	grep -q '/tfa_top.sv$$' $@.new
	mv $@.new $@

# a netlist is never built from here, so a missing one fails
$(L6_RESET_TRANSFER_DIR)/l6-netlist/files.f: FORCE
	$(call check_inputs,$(L6_TESTS_NETLIST) $(KIT_CELL_MODELS) $(KIT_MODELS))
	mkdir -p $(@D)
	printf '%s\n' +define+RESET_TRANSFER_NETLIST tests/reset_transfer_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	    $(L6_TESTS_NETLIST) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(let RESET_TRANSFER_DIR,$(L6_RESET_TRANSFER_DIR),$(foreach design,$(L6_RESET_TRANSFER_DESIGNS),\
	$(foreach phase,$(RESET_TRANSFER_PHASES),\
	$(eval $(call reset_transfer_rule,$(design),$(L6_TESTS_PERIOD),$(phase),spec)))))

l6_reset_transfer_records = $(foreach phase,$(RESET_TRANSFER_PHASES),\
	$(L6_RESET_TRANSFER_DIR)/$(1)/$(L6_TESTS_PERIOD)/$(phase)/spec/records.txt)

.PHONY: reset-transfer-l6 reset-transfer-l6-netlist
reset-transfer-l6: $(call l6_reset_transfer_records,l6)
	$(call reset_transfer_pass,$^)

reset-transfer-l6-netlist: $(call l6_reset_transfer_records,l6-netlist)
	$(call reset_transfer_pass,$^)

# reset from a random start, every seed of release 1.3
L6_RESET_START_OUT := $(L6_TESTS_DIR)/resetstart

.PHONY: check-reset-start-l6
check-reset-start-l6:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS) $(L6_RTL_FILES))
	rm -rf $(L6_RESET_START_OUT)
	mkdir -p $(L6_RESET_START_OUT)
	$(call reset_start_list,$(L6_RTL_FILES),$(L6_RESET_START_OUT)/files.f)
	$(call reset_start_runs,$(L6_RESET_START_OUT)/files.f,$(L6_RESET_START_OUT))
	test "$$(grep -c ' pass$$' $(L6_RESET_START_OUT)/results.txt)" = $(words $(RESET_START_SEEDS))

# dwell schedule with the unit and its bench at six lanes; every run must say so
L6_DWELL_SCHEDULE_OUT := $(L6_TESTS_DIR)/dwell
L6_DWELL_FILES = $(filter %/tfa_dwell.sv %/tfa_clock_gate.sv,$(L6_RTL_FILES))

# each seed's run and the lane count it printed
# $(call l6_dwell_schedule,RTL_FILES,OUT)
define l6_dwell_schedule
	rm -rf $(2)
	mkdir -p $(2)
	$(call dwell_schedule_list,$(1),$(2)/files.f,$(L6_LANES))
	$(call dwell_schedule_runs,$(2)/files.f,$(2))
	@for seed in $(DWELL_SCHEDULE_SEEDS); do \
	    grep -qx 'DWELL_SCHEDULE lanes $(L6_LANES)' $(2)/seed$$seed.log \
	        || { echo "FAIL: seed $$seed did not run at $(L6_LANES) lanes"; exit 1; }; \
	done
endef

.PHONY: check-dwell-schedule-l6 check-dwell-schedule-l6-selftest
check-dwell-schedule-l6:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS) $(L6_DWELL_FILES))
	$(call l6_dwell_schedule,$(L6_RTL_FILES),$(L6_DWELL_SCHEDULE_OUT))
	test "$$(grep -c ' pass: ' $(L6_DWELL_SCHEDULE_OUT)/results.txt)" = $(words $(DWELL_SCHEDULE_SEEDS))

# the unit's guard of channels 16 and 17 taken out in a copy, so that the empty slots write the entries of channels
# 0 and 1: at least one seed must fail
L6_EMPTY_GUARD_FROM := (!SPARE || engine_channel < 5'd16)
L6_EMPTY_GUARD_TO := 1'b1
L6_DWELL_SCHEDULE_SELFTEST := $(L6_TESTS_DIR)/dwell-selftest
L6_DWELL_SELFTEST_RTL := $(L6_TESTS_DIR)/dwell-selftest-rtl
L6_DWELL_SELFTEST_FILES = $(addprefix $(L6_DWELL_SELFTEST_RTL)/,$(notdir $(L6_DWELL_FILES)))

check-dwell-schedule-l6-selftest:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS) $(L6_DWELL_FILES))
	rm -rf $(L6_DWELL_SELFTEST_RTL)
	mkdir -p $(L6_DWELL_SELFTEST_RTL)
	cp $(L6_DWELL_FILES) $(L6_DWELL_SELFTEST_RTL)/
	test "$$(grep -c -F "$(L6_EMPTY_GUARD_FROM)" $(L6_DWELL_SELFTEST_RTL)/tfa_dwell.sv)" = 1
	sed -i "s/$(L6_EMPTY_GUARD_FROM)/$(L6_EMPTY_GUARD_TO)/" $(L6_DWELL_SELFTEST_RTL)/tfa_dwell.sv
	test "$$(grep -c -F "$(L6_EMPTY_GUARD_FROM)" $(L6_DWELL_SELFTEST_RTL)/tfa_dwell.sv)" = 0
	$(call l6_dwell_schedule,$(L6_DWELL_SELFTEST_FILES),$(L6_DWELL_SCHEDULE_SELFTEST))
	@caught=$$(grep -c ' fail ' $(L6_DWELL_SCHEDULE_SELFTEST)/results.txt || true); \
	echo "guard of the empty slots taken out: caught by $$caught of $(words $(DWELL_SCHEDULE_SEEDS)) seeds"; \
	test $$caught -ge 1 || { echo "FAIL: the bench passed the unguarded unit on every seed"; exit 1; }

# empty slots of window 2 in lanes 4 and 5
L6_EMPTY_SLOTS_DIR := $(L6_TESTS_DIR)/empty-slots
L6_EMPTY_SLOTS_SEEDS := 1 2 3
L6_EMPTY_SLOTS_LIMIT_S := 300

# $(call l6_empty_slots_files,RTL_FILES,FILE_LIST,DEFINE)
l6_empty_slots_files = printf '%s\n' $(addprefix +define+,$(3)) tests/empty_slots_tb.sv $(KIT_CELL_MODELS) \
	$(KIT_MODELS) $(1) > $(2) && grep -q '/tfa_top.sv$$' $(2)

# one run for each seed, each ending in a line of results.txt; a run without its own pass line fails
# $(call l6_empty_slots_runs,FILE_LIST,OUT)
l6_empty_slots_runs = for seed in $(L6_EMPTY_SLOTS_SEEDS); do \
	    status=0; timeout $(L6_EMPTY_SLOTS_LIMIT_S) $(call simulate,$(1),empty_slots_tb,+seed=$$seed \
	        +period_ns=$(L6_TESTS_PERIOD)) > $(2)/seed$$seed.log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "EMPTY_SLOTS PASS seed $$seed" $(2)/seed$$seed.log; then \
	        echo "seed $$seed pass: $$(grep '^EMPTY_SLOTS ' $(2)/seed$$seed.log | head -n 2 | cut -d' ' -f2- | paste -sd' ')"; \
	    else \
	        echo "seed $$seed fail (exit $$status): $$(grep -m1 'EMPTY_SLOTS FAIL' $(2)/seed$$seed.log || echo no result)"; \
	    fi; \
	done > $(2)/results.txt; cat $(2)/results.txt

.PHONY: check-l6-empty-slots check-l6-empty-slots-selftest
check-l6-empty-slots:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS) $(L6_RTL_FILES))
	rm -rf $(L6_EMPTY_SLOTS_DIR)
	mkdir -p $(L6_EMPTY_SLOTS_DIR)
	$(call l6_empty_slots_files,$(L6_RTL_FILES),$(L6_EMPTY_SLOTS_DIR)/files.f)
	$(call l6_empty_slots_runs,$(L6_EMPTY_SLOTS_DIR)/files.f,$(L6_EMPTY_SLOTS_DIR))
	test "$$(grep -c ' pass: ' $(L6_EMPTY_SLOTS_DIR)/results.txt)" = $(words $(L6_EMPTY_SLOTS_SEEDS))

# Each planted fault must fail every seed with its own message: lane 4 reading window 2's words in window 0, a probe
# renamed (the build stops and names it), a probe looking at a window that does not exist, one limit below its
# channel's sample, and the dwell controller's guard of channels 16 and 17 taken out.
L6_EMPTY_SLOTS_FAULTS := read probe silent limit guard
L6_EMPTY_SLOTS_SELFTEST := $(L6_TESTS_DIR)/empty-slots-selftest
l6_empty_slots_define_read := EMPTY_SLOTS_FAULT_READ
l6_empty_slots_define_probe := EMPTY_SLOTS_FAULT_PROBE
l6_empty_slots_define_silent := EMPTY_SLOTS_FAULT_SILENT
l6_empty_slots_define_limit := EMPTY_SLOTS_FAULT_LIMIT
l6_empty_slots_rtl_guard = $(filter-out %/tfa_dwell.sv,$(L6_RTL_FILES)) $(L6_EMPTY_SLOTS_SELFTEST)/guard/tfa_dwell.sv
l6_empty_slots_message_read := reads window-2 word
l6_empty_slots_message_probe := entry_write
l6_empty_slots_message_silent := no estimate of an empty slot seen
l6_empty_slots_message_limit := with every sample within its limit
l6_empty_slots_message_guard := loads the dwell controller

# RTL files of a fault run
l6_empty_slots_rtl = $(or $(l6_empty_slots_rtl_$(1)),$(L6_RTL_FILES))

# $(call l6_empty_slots_fault,FAULT,FOLDER)
define l6_empty_slots_fault
	$(call l6_empty_slots_files,$(call l6_empty_slots_rtl,$(1)),$(2)/files.f,$(l6_empty_slots_define_$(1)))
	$(call l6_empty_slots_runs,$(2)/files.f,$(2))
	@caught=0; for seed in $(L6_EMPTY_SLOTS_SEEDS); do \
	    line=$$(grep "^seed $$seed " $(2)/results.txt); \
	    case "$$line" in *" fail "*) ;; *) continue;; esac; \
	    if echo "$$line" | grep -q -F '$(l6_empty_slots_message_$(1))' \
	        || grep -q -F '$(l6_empty_slots_message_$(1))' $(2)/seed$$seed.log; then \
	        caught=$$((caught + 1)); \
	    fi; \
	done; \
	echo "fault $(1) caught on $$caught of $(words $(L6_EMPTY_SLOTS_SEEDS)) seeds: $(l6_empty_slots_message_$(1))"; \
	test $$caught = $(words $(L6_EMPTY_SLOTS_SEEDS))

endef

check-l6-empty-slots-selftest:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS) $(L6_RTL_FILES))
	rm -rf $(L6_EMPTY_SLOTS_SELFTEST)
	mkdir -p $(addprefix $(L6_EMPTY_SLOTS_SELFTEST)/,$(L6_EMPTY_SLOTS_FAULTS))
	cp $(filter %/tfa_dwell.sv,$(L6_RTL_FILES)) $(L6_EMPTY_SLOTS_SELFTEST)/guard/
	test "$$(grep -c -F "$(L6_EMPTY_GUARD_FROM)" $(L6_EMPTY_SLOTS_SELFTEST)/guard/tfa_dwell.sv)" = 1
	sed -i "s/$(L6_EMPTY_GUARD_FROM)/$(L6_EMPTY_GUARD_TO)/" $(L6_EMPTY_SLOTS_SELFTEST)/guard/tfa_dwell.sv
	test "$$(grep -c -F "$(L6_EMPTY_GUARD_FROM)" $(L6_EMPTY_SLOTS_SELFTEST)/guard/tfa_dwell.sv)" = 0
	$(foreach fault,$(L6_EMPTY_SLOTS_FAULTS),$(call l6_empty_slots_fault,$(fault),$(L6_EMPTY_SLOTS_SELFTEST)/$(fault)))

# everything above on the RTL, and the self-tests
.PHONY: check-l6-tests check-l6-tests-selftest
check-l6-tests: reset-transfer-l6 check-reset-start-l6 check-dwell-schedule-l6 check-l6-empty-slots
check-l6-tests-selftest: check-dwell-schedule-l6-selftest check-l6-empty-slots-selftest

# test frames of the dwell controller against the rule of the plan, on the unit alone
DWELL_SCHEDULE_DIR := $(BUILD)/dwellmut
DWELL_SCHEDULE_SEEDS := 1 2 3 4 5
DWELL_SCHEDULE_FRAMES := 4000
DWELL_SCHEDULE_PERIOD := 6.25
DWELL_SCHEDULE_LIMIT_S := 300
DWELL_SCHEDULE_RTL = $(S160)/rtl
DWELL_SCHEDULE_OUT = $(DWELL_SCHEDULE_DIR)/s160

# the last seed also runs one point past the top count, which takes about a minute
DWELL_SCHEDULE_TOP_SEED := 5
DWELL_SCHEDULE_TOP_FROM := 1000

# $(call dwell_schedule_files,RTL_FOLDER,FILE_LIST)
dwell_schedule_files = printf '%s\n' tests/dwell_schedule_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	$(1)/tfa_dwell.sv $(1)/tfa_clock_gate.sv > $(2)

# the same from a list of RTL files, with the lane count of the bench
# $(call dwell_schedule_list,RTL_FILES,FILE_LIST,LANES)
dwell_schedule_list = printf '%s\n' $(call list_parameter,Lanes=$(3)) tests/dwell_schedule_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	$(filter %/tfa_dwell.sv %/tfa_clock_gate.sv,$(1)) > $(2) && \
	test "$$(grep -c -E '/tfa_(dwell|clock_gate).sv$$' $(2))" = 2

# one run for each seed, each ending in a line of results.txt; a run without its own pass line fails
# $(call dwell_schedule_runs,FILE_LIST,OUT)
dwell_schedule_runs = for seed in $(DWELL_SCHEDULE_SEEDS); do \
	    top=$$(if [ $$seed = $(DWELL_SCHEDULE_TOP_SEED) ]; then echo +top_from=$(DWELL_SCHEDULE_TOP_FROM); fi); \
	    status=0; timeout $(DWELL_SCHEDULE_LIMIT_S) $(call simulate,$(1),dwell_schedule_tb,+seed=$$seed \
	        +frames=$(DWELL_SCHEDULE_FRAMES) +period_ns=$(DWELL_SCHEDULE_PERIOD) $$top) > $(2)/seed$$seed.log 2>&1 \
	        || status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "DWELL_SCHEDULE PASS seed $$seed" $(2)/seed$$seed.log; then \
	        echo "seed $$seed pass: $$(grep -m1 '^DWELL_SCHEDULE frames' $(2)/seed$$seed.log | cut -d' ' -f2-)"; \
	    else \
	        echo "seed $$seed fail (exit $$status): $$(grep -m1 -E '^(ERROR|DWELL_SCHEDULE FAIL)' $(2)/seed$$seed.log \
	            || echo no result)"; \
	    fi; \
	done > $(2)/results.txt; cat $(2)/results.txt

.PHONY: check-dwell-schedule check-dwell-schedule-r12 check-dwell-schedule-mutant
check-dwell-schedule:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS) $(DWELL_SCHEDULE_RTL)/tfa_dwell.sv)
	rm -rf $(DWELL_SCHEDULE_OUT)
	mkdir -p $(DWELL_SCHEDULE_OUT)
	$(call dwell_schedule_files,$(DWELL_SCHEDULE_RTL),$(DWELL_SCHEDULE_OUT)/files.f)
	$(call dwell_schedule_runs,$(DWELL_SCHEDULE_OUT)/files.f,$(DWELL_SCHEDULE_OUT))
	test "$$(grep -c ' pass: ' $(DWELL_SCHEDULE_OUT)/results.txt)" = $(words $(DWELL_SCHEDULE_SEEDS))

# release 1.2 at its own clock
check-dwell-schedule-r12: $(PWR_SRC)/applied
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-dwell-schedule \
	    DWELL_SCHEDULE_RTL=$(PWR_SRC)/rtl DWELL_SCHEDULE_PERIOD=7.2727 DWELL_SCHEDULE_OUT=$(DWELL_SCHEDULE_DIR)/r12

# bit 5 of the remainder step's difference held at 0 for a dividend bit of 0, planted in a copy, must fail at least one
# seed; it moves tests only for spacings above 16 and counts past the second test, which whole-block runs seldom reach
DWELL_SCHEDULE_MUTANT := $(DWELL_SCHEDULE_DIR)/mutant
DWELL_SCHEDULE_MUTANT_FROM := trial - mod_spacing;
DWELL_SCHEDULE_MUTANT_TO := {trial[15:6], (b == 0) ? 1'b0 : trial[5], trial[4:0]} - mod_spacing;

check-dwell-schedule-mutant:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(DWELL_SCHEDULE_MUTANT)
	mkdir -p $(DWELL_SCHEDULE_MUTANT)
	cp -r $(DWELL_SCHEDULE_RTL) $(DWELL_SCHEDULE_MUTANT)/rtl
	test "$$(grep -c -F '$(DWELL_SCHEDULE_MUTANT_FROM)' $(DWELL_SCHEDULE_MUTANT)/rtl/tfa_dwell.sv)" = 1
	sed -i "s/$(DWELL_SCHEDULE_MUTANT_FROM)/$(DWELL_SCHEDULE_MUTANT_TO)/" $(DWELL_SCHEDULE_MUTANT)/rtl/tfa_dwell.sv
	test "$$(grep -c -F "$(DWELL_SCHEDULE_MUTANT_TO)" $(DWELL_SCHEDULE_MUTANT)/rtl/tfa_dwell.sv)" = 1
	$(call dwell_schedule_files,$(DWELL_SCHEDULE_MUTANT)/rtl,$(DWELL_SCHEDULE_MUTANT)/files.f)
	$(call dwell_schedule_runs,$(DWELL_SCHEDULE_MUTANT)/files.f,$(DWELL_SCHEDULE_MUTANT))
	@caught=$$(grep -c ' fail ' $(DWELL_SCHEDULE_MUTANT)/results.txt || true); \
	echo "mutant of the remainder step caught by $$caught of $(words $(DWELL_SCHEDULE_SEEDS)) seeds"; \
	test $$caught -ge 1 || { echo "FAIL: the bench passed the mutant on every seed"; exit 1; }

# reset from a random start state, with rst_n and cfg_rst_n low from time 0 and held for the minimum length
RESET_START_DIR := $(BUILD)/resetstart
RESET_START_SEEDS := 1 2 3 4 5 6 7 8
RESET_START_PERIOD := 6.25
RESET_START_MODULE := $(TOP)
RESET_START_LIMIT_S := 120
RESET_START_RTL = $(S160)/rtl
RESET_START_OUT = $(RESET_START_DIR)/s160

# $(call reset_start_files,RTL_FOLDER,FILE_LIST)
reset_start_files = printf '%s\n' tests/reset_start_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) > $(2) && \
	ls $(1)/*.sv >> $(2) && grep -q '/tfa_top.sv$$' $(2)

# the same from a list of RTL files
# $(call reset_start_list,RTL_FILES,FILE_LIST)
reset_start_list = printf '%s\n' tests/reset_start_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) $(1) > $(2) && \
	grep -q '/tfa_top.sv$$' $(2)

# one run for each seed, each ending in a line of results.txt; a run without its own pass line fails
# $(call reset_start_runs,FILE_LIST,OUT)
reset_start_runs = for seed in $(RESET_START_SEEDS); do \
	    status=0; timeout $(RESET_START_LIMIT_S) $(call simulate_random_start,$(1),reset_start_tb,+seed=$$seed \
	        +period_ns=$(RESET_START_PERIOD),$$seed,$(RESET_START_MODULE)) > $(2)/seed$$seed.log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "RESET_START PASS seed $$seed" $(2)/seed$$seed.log; then \
	        echo "seed $$seed pass"; \
	    else \
	        echo "seed $$seed fail (exit $$status): $$(grep -m1 -E '^(ERROR|RESET_START)' $(2)/seed$$seed.log || echo no result)"; \
	    fi; \
	done > $(2)/results.txt; cat $(2)/results.txt

.PHONY: check-reset-start check-reset-start-r12 check-reset-start-selftest
check-reset-start:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(RESET_START_OUT)
	mkdir -p $(RESET_START_OUT)
	$(call reset_start_files,$(RESET_START_RTL),$(RESET_START_OUT)/files.f)
	$(call reset_start_runs,$(RESET_START_OUT)/files.f,$(RESET_START_OUT))
	test "$$(grep -c ' pass$$' $(RESET_START_OUT)/results.txt)" = $(words $(RESET_START_SEEDS))

# release 1.2 at its own clock
check-reset-start-r12: $(PWR_SRC)/applied
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-start RESET_START_RTL=$(PWR_SRC)/rtl \
	    RESET_START_PERIOD=7.2727 RESET_START_OUT=$(RESET_START_DIR)/r12

# a fault planted in a copy of the release-1.3 sources must fail on at least one seed
# $(call reset_start_fault,FOLDER,FILE,FROM,TO)
define reset_start_fault
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(S160)/rtl $(1)/rtl
	test "$$(grep -c -F '$(3)' $(1)/rtl/$(2))" = 1
	sed -i 's/$(3)/$(4)/' $(1)/rtl/$(2)
	test "$$(grep -c -F '$(4)' $(1)/rtl/$(2))" = 1
	$(call reset_start_files,$(1)/rtl,$(1)/files.f)
	$(call reset_start_runs,$(1)/files.f,$(1))
	@caught=$$(grep -c ' fail ' $(1)/results.txt || true); \
	echo "fault in $(2) caught by $$caught of $(words $(RESET_START_SEEDS)) seeds"; \
	test $$caught -ge 1 || { echo "FAIL: the bench passed the fault on every seed"; exit 1; }
endef

# the reset of the transfer unit's state and channel lost
check-reset-start-selftest:
	$(call reset_start_fault,$(RESET_START_DIR)/selftest,tfa_xfer.sv,if (!rst_n) begin,if (rst_n ^ rst_n) begin)

# The clock gate of the transfer unit opens while rst_n is low, so that its flip-flops reach their reset values when
# the reset synchronizer starts at 0 and never falls. With that term inverted, the channel counter and reference index
# keep their start values, and both are written before a record uses them, so no seed has caught it: this target
# fails, and the mutant stays a survivor of the sign-off mutant check.
.PHONY: check-reset-start-gate-mutant
check-reset-start-gate-mutant:
	$(call reset_start_fault,$(RESET_START_DIR)/gate-mutant,tfa_xfer.sv,(snap_start | snap_busy | ~rst_n),(snap_start | snap_busy | rst_n))

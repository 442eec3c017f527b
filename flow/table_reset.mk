# table SRAM pins under a core reset, in a zero-delay run of each release's RTL, and the registers in the combinational
# fan-in of those pins in each release's netlists
TABLE_RESET_DIR := $(BUILD)/tablereset
TABLE_RESET_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5
TABLE_RESET_THREADS := 1
TABLE_RESET_LIMIT_S := 1800
TABLE_RESET_PLUSARGS :=

table_reset_period_1.0 := 7.2727
table_reset_period_1.1 := 7.2727
table_reset_period_1.2 := 7.2727
table_reset_period_1.3 := 6.25
table_reset_period_1.4 := 6.25
table_reset_period_1.5 := 6.25

# RTL of each release in the tree, listed by the shell once the patched copies exist
# Release 1.4 has release 1.3's RTL and clock, and runs it under its own name.
table_reset_rtl_1.0 = printf '%s\n' $(RTL_FILES)
table_reset_rtl_1.1 = ls $(ECO_SRC)/rtl/*.sv
table_reset_rtl_1.2 = ls $(PWR_SRC)/rtl/*.sv
table_reset_rtl_1.3 = printf '%s\n' $(S160_RTL_FILES)
table_reset_rtl_1.4 = printf '%s\n' $(S160_RTL_FILES)
table_reset_rtl_1.5 = printf '%s\n' $(L6_RTL_FILES)
table_reset_needs_1.1 = $(ECO_SRC)/applied
table_reset_needs_1.2 = $(PWR_SRC)/applied

# one run; a run that stops before its summary line fails
# $(call table_reset_run,FOLDER,LABEL,RTL_LISTING,PERIOD)
define table_reset_run
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(1)
	mkdir -p $(1)
	{ printf '%s\n' tests/table_reset_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS); $(3); } > $(1)/files.f
	test "$$(grep -c '/tfa_top.sv$$' $(1)/files.f)" = 1
	@status=0; timeout $(TABLE_RESET_LIMIT_S) $(let CHECK_THREADS,$(TABLE_RESET_THREADS),$(call simulate,$(1)/files.f,\
	    table_reset_tb,+release=$(2) +period_ns=$(strip $(4)) $(TABLE_RESET_PLUSARGS))) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(TRIAL|OFF_EDGE|TABLE_RESET|ERROR)' $(1)/sim.log > $(1)/trials.txt || true; \
	grep -v '^TRIAL' $(1)/trials.txt | tail -n 20; \
	if [ $$status -ne 0 ] || ! grep -q -E '^TABLE_RESET (PASS|FAIL) ' $(1)/trials.txt; then \
	    tail -n 20 $(1)/sim.log; echo "FAIL: release $(2) did not finish (exit $$status)"; exit 1; \
	fi
endef

define table_reset_target
.PHONY: table-reset-$(1)
table-reset-$(1): $(table_reset_needs_$(1))
	$$(call table_reset_run,$(TABLE_RESET_DIR)/$(1),$(1),$$(table_reset_rtl_$(1)),$(table_reset_period_$(1)))
	@grep -q '^TABLE_RESET PASS ' $(TABLE_RESET_DIR)/$(1)/trials.txt || { echo "FAIL: table-reset-$(1)"; exit 1; }
endef

$(foreach release,$(TABLE_RESET_RELEASES),$(eval $(call table_reset_target,$(release))))

.PHONY: table-reset
table-reset: $(addprefix table-reset-,$(TABLE_RESET_RELEASES))

# sources of every release before the table registers were given a reset at clock edges
TABLE_RESET_PREMEND_COMMIT := 01779ba
TABLE_RESET_PREMEND := $(TABLE_RESET_DIR)/premend/src

$(TABLE_RESET_PREMEND)/extracted:
	rm -rf $(@D)
	mkdir -p $(@D)/r11 $(@D)/r12
	git archive $(TABLE_RESET_PREMEND_COMMIT) rtl eco pwr1 $(S160) $(L6) | tar -x -C $(@D)
	cp -r $(@D)/rtl $(@D)/r11/
	patch -p1 --no-backup-if-mismatch -s -d $(@D)/r11 < $(@D)/eco/rtl.patch
	cp -r $(@D)/r11/rtl $(@D)/r12/
	patch -p1 --no-backup-if-mismatch -s -d $(@D)/r12 < $(@D)/pwr1/rtl.patch
	! find $(@D) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

table_reset_premend_rtl_1.0 = ls $(TABLE_RESET_PREMEND)/rtl/*.sv
table_reset_premend_rtl_1.1 = ls $(TABLE_RESET_PREMEND)/r11/rtl/*.sv
table_reset_premend_rtl_1.2 = ls $(TABLE_RESET_PREMEND)/r12/rtl/*.sv
table_reset_premend_rtl_1.3 = ls $(TABLE_RESET_PREMEND)/$(S160)/rtl/*.sv
table_reset_premend_rtl_1.4 = ls $(TABLE_RESET_PREMEND)/$(S160)/rtl/*.sv
table_reset_premend_rtl_1.5 = for file in $(TABLE_RESET_PREMEND)/$(S160)/rtl/*.sv; do \
	test -e $(TABLE_RESET_PREMEND)/$(L6)/rtl/$${file\#\#*/} || echo $$file; done; ls $(TABLE_RESET_PREMEND)/$(L6)/rtl/*.sv

# each pre-mend release must see pins change away from the clock edges
define table_reset_premend_target
.PHONY: table-reset-premend-$(1)
table-reset-premend-$(1): $(TABLE_RESET_PREMEND)/extracted
	$$(call table_reset_run,$(TABLE_RESET_DIR)/premend/$(1),$(1)-premend,$$(table_reset_premend_rtl_$(1)),\
	    $(table_reset_period_$(1)))
	@summary=$$$$(grep '^TABLE_RESET ' $(TABLE_RESET_DIR)/premend/$(1)/trials.txt); \
	case "$$$$summary" in \
	    "TABLE_RESET FAIL "*" off_edge_trials=0 "*|*" errors="[1-9]*) echo "FAIL: pre-mend $(1): $$$$summary"; exit 1;; \
	    "TABLE_RESET FAIL "*) echo "pre-mend $(1): fault found: $$$$summary";; \
	    *) echo "FAIL: pre-mend $(1) passed: $$$$summary"; exit 1;; \
	esac
endef

$(foreach release,$(TABLE_RESET_RELEASES),$(eval $(call table_reset_premend_target,$(release))))

.PHONY: table-reset-premend
table-reset-premend: $(addprefix table-reset-premend-,$(TABLE_RESET_RELEASES))

# The self-test runs pre-mend release 1.3, which must fail on its pins, and release 1.3 with the quarter-wave write
# enable taken from the pending request rather than the granted one, which must fail on the contents: a table write
# then lands at the drive or reference address when it meets one of their reads. The mutant also spoils the writes
# that set entries back after each trial, so its run counts errors too.
TABLE_RESET_MUTANT := $(TABLE_RESET_DIR)/mutant
TABLE_RESET_MUTANT_FROM := assign sram_wen = sram_table & tbl_we;
TABLE_RESET_MUTANT_TO := assign sram_wen = table_pending & tbl_we;

.PHONY: table-reset-selftest table-reset-mutant
table-reset-mutant:
	rm -rf $(TABLE_RESET_MUTANT)/rtl
	mkdir -p $(TABLE_RESET_MUTANT)
	cp -r $(S160)/rtl $(TABLE_RESET_MUTANT)/rtl
	test "$$(grep -c -F '$(TABLE_RESET_MUTANT_FROM)' $(TABLE_RESET_MUTANT)/rtl/tfa_sine.sv)" = 1
	sed -i 's/$(TABLE_RESET_MUTANT_FROM)/$(subst &,\&,$(TABLE_RESET_MUTANT_TO))/' $(TABLE_RESET_MUTANT)/rtl/tfa_sine.sv
	test "$$(grep -c -F '$(TABLE_RESET_MUTANT_TO)' $(TABLE_RESET_MUTANT)/rtl/tfa_sine.sv)" = 1
	$(call table_reset_run,$(TABLE_RESET_MUTANT)/run,1.3-mutant,ls $(TABLE_RESET_MUTANT)/rtl/*.sv,\
	    $(table_reset_period_1.3))
	@summary=$$(grep '^TABLE_RESET ' $(TABLE_RESET_MUTANT)/run/trials.txt); \
	case "$$summary" in \
	    "TABLE_RESET FAIL "*" content_faults=0 "*) echo "FAIL: mutant: $$summary"; exit 1;; \
	    "TABLE_RESET FAIL "*) echo "mutant: fault found: $$summary";; \
	    *) echo "FAIL: the mutant passed: $$summary"; exit 1;; \
	esac

table-reset-selftest: table-reset-premend-1.3 table-reset-mutant

# registers in the fan-in of the table SRAMs' enables and address
# The netlists are never built from here, so a missing one fails. TABLE_FANIN_BUILD names the build folder that
# holds them, and TABLE_FANIN_OUT the folder of the reports.
TABLE_FANIN_BUILD = $(BUILD)
TABLE_FANIN_OUT = $(TABLE_RESET_DIR)/fanin
TABLE_FANIN_LIBS = $(LIB_SLOW) $(SRAM_LIBS_SLOW)
TABLE_FANIN = $(PYTHON) scripts/check_table_fanin.py --top $(TOP) $(addprefix --lib ,$(TABLE_FANIN_LIBS))

table_fanin_folder_1.0 :=
table_fanin_folder_1.1 := $(ECO)/
table_fanin_folder_1.2 := $(PWR)/
table_fanin_folder_1.3 := $(S160)/
table_fanin_folder_1.4 := $(AREA1)/
table_fanin_folder_1.5 := $(L6)/
table_fanin_synth = $(TABLE_FANIN_BUILD)/$(table_fanin_folder_$(1))synth/$(TOP).v
table_fanin_final = $(TABLE_FANIN_BUILD)/$(table_fanin_folder_$(1))final/$(TOP).v

# one check; the report must end in its summary line
# $(call table_fanin_run,NETLIST,REPORT)
define table_fanin_run
	$(call check_inputs,$(1) $(TABLE_FANIN_LIBS))
	mkdir -p $(dir $(2))
	@status=0; $(TABLE_FANIN) --netlist $(1) > $(2) 2>&1 || status=$$?; \
	cat $(2); \
	grep -q -E '^TABLE_FANIN (PASS|FAIL) ' $(2) || { echo "FAIL: no summary in $(2)"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "FAIL: $(1)"; exit 1; fi
endef

define table_fanin_target
.PHONY: check-table-fanin-$(1) check-table-fanin-final-$(1)
check-table-fanin-$(1):
	$$(call table_fanin_run,$$(call table_fanin_synth,$(1)),$$(TABLE_FANIN_OUT)/synth-$(1).txt)

check-table-fanin-final-$(1):
	$$(call table_fanin_run,$$(call table_fanin_final,$(1)),$$(TABLE_FANIN_OUT)/final-$(1).txt)
endef

$(foreach release,$(TABLE_RESET_RELEASES),$(eval $(call table_fanin_target,$(release))))

.PHONY: check-table-fanin check-table-fanin-final
check-table-fanin: $(addprefix check-table-fanin-,$(TABLE_RESET_RELEASES))
check-table-fanin-final: $(addprefix check-table-fanin-final-,$(TABLE_RESET_RELEASES))

# One register of the fan-in whose clear is tied off is given the core reset in a copy of the release-1.3 netlist.
# The check must fail on that copy, without an error, and name the register.
TABLE_FANIN_SELFTEST_NETLIST = $(call table_fanin_synth,1.3)

.PHONY: check-table-fanin-selftest
check-table-fanin-selftest:
	$(call check_inputs,$(TABLE_FANIN_SELFTEST_NETLIST) $(TABLE_FANIN_LIBS))
	mkdir -p $(TABLE_FANIN_OUT)/selftest
	$(TABLE_FANIN) --netlist $(TABLE_FANIN_SELFTEST_NETLIST) --plant-clear $(TABLE_FANIN_OUT)/selftest/planted.v \
	    > $(TABLE_FANIN_OUT)/selftest/plant.txt || { cat $(TABLE_FANIN_OUT)/selftest/plant.txt; exit 1; }
	cat $(TABLE_FANIN_OUT)/selftest/plant.txt
	@register=$$(sed -n 's/^planted \([^ ]*\) .*/\1/p' $(TABLE_FANIN_OUT)/selftest/plant.txt); \
	test -n "$$register" || { echo "FAIL: no register planted"; exit 1; }; \
	if $(TABLE_FANIN) --netlist $(TABLE_FANIN_OUT)/selftest/planted.v > $(TABLE_FANIN_OUT)/selftest/check.txt 2>&1; then \
	    echo "FAIL: the check passed the planted clear on $$register"; exit 1; \
	fi; \
	grep -q -F "ASYNC $$register " $(TABLE_FANIN_OUT)/selftest/check.txt \
	    || { echo "FAIL: the check did not name $$register"; tail -n 5 $(TABLE_FANIN_OUT)/selftest/check.txt; exit 1; }; \
	grep -q -E '^TABLE_FANIN FAIL .* errors=0$$' $(TABLE_FANIN_OUT)/selftest/check.txt \
	    || { echo "FAIL: the check failed for another reason"; tail -n 5 $(TABLE_FANIN_OUT)/selftest/check.txt; exit 1; }; \
	echo "planted clear found: $$(grep -m1 -F "ASYNC $$register " $(TABLE_FANIN_OUT)/selftest/check.txt | cut -c1-160)"; \
	grep '^TABLE_FANIN ' $(TABLE_FANIN_OUT)/selftest/check.txt

# the core's reset synchronizers alone: the clocked reset of the table registers falls and rises at the second clk edge
# after the pin, and follows the pin in test mode; release 1.0's file serves releases 1.0 to 1.2, release 1.3's the rest
RESET_SYNC_DIR := $(TABLE_RESET_DIR)/resetsync
RESET_SYNC_SOURCES := rtl/tfa_reset_sync.sv $(S160)/rtl/tfa_reset_sync.sv

# $(call reset_sync_run,FOLDER,SOURCE)
define reset_sync_run
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' tests/reset_sync_tb.sv $(2) > $(1)/files.f
	@status=0; $(let CHECK_THREADS,1,$(call simulate,$(1)/files.f,reset_sync_tb,)) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(RESET_SYNC|ERROR)' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q -E '^RESET_SYNC (PASS|FAIL) ' $(1)/sim.log; then \
	    tail -n 20 $(1)/sim.log; echo "FAIL: $(2) did not finish (exit $$status)"; exit 1; \
	fi
endef

.PHONY: check-reset-sync check-reset-sync-selftest
check-reset-sync:
	$(call reset_sync_run,$(RESET_SYNC_DIR)/rtl,rtl/tfa_reset_sync.sv)
	$(call reset_sync_run,$(RESET_SYNC_DIR)/s160,$(S160)/rtl/tfa_reset_sync.sv)
	@for run in rtl s160; do grep -q '^RESET_SYNC PASS ' $(RESET_SYNC_DIR)/$$run/sim.log || \
	    { echo "FAIL: check-reset-sync $$run"; exit 1; }; done

# the clocked reset taken straight from the pin, as with test_mode stuck at 1 in its multiplexer, must fail
check-reset-sync-selftest:
	mkdir -p $(RESET_SYNC_DIR)/fault
	sed 's/assign reset_n_clocked = test_mode ? reset_n_in : clocked_stage2_q;/assign reset_n_clocked = reset_n_in;/' \
	    $(S160)/rtl/tfa_reset_sync.sv > $(RESET_SYNC_DIR)/fault/tfa_reset_sync.sv
	! cmp -s $(S160)/rtl/tfa_reset_sync.sv $(RESET_SYNC_DIR)/fault/tfa_reset_sync.sv
	$(call reset_sync_run,$(RESET_SYNC_DIR)/fault/run,$(RESET_SYNC_DIR)/fault/tfa_reset_sync.sv)
	@grep -q '^RESET_SYNC FAIL ' $(RESET_SYNC_DIR)/fault/run/sim.log || { echo "FAIL: the fault was not found"; exit 1; }
	@echo "fault found: $$(grep -m1 '^ERROR' $(RESET_SYNC_DIR)/fault/run/sim.log)"

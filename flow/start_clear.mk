# START in the same CONTROL write as ABORT_CLEAR, with an over-limit beat from 12 cycles before the write to 2 after it,
# on the RTL of each release
START_CLEAR_DIR := $(BUILD)/startclear
START_CLEAR_RELEASES := 1.0 1.1 1.2 1.3 1.5

# clk period, frame spacing in cycles, ABORT_CAUSE and ABORT_LEVEL present, lanes
# Frames come at the converters' rate of 1.024 MS/s at 137.5 and 160 MHz, and at the six-lane full rate for release 1.5.
start_clear_settings_1.0 := 7.2727 134 0 4
start_clear_settings_1.1 := 7.2727 134 1 4
start_clear_settings_1.2 := 7.2727 134 1 4
start_clear_settings_1.3 := 6.25 156 1 4
start_clear_settings_1.5 := 6.25 96 1 6

# RTL of each release in the tree, listed by the shell once the patched copies exist
start_clear_rtl_1.0 = printf '%s\n' $(RTL_FILES)
start_clear_rtl_1.1 = ls $(ECO_SRC)/rtl/*.sv
start_clear_rtl_1.2 = ls $(PWR_SRC)/rtl/*.sv
start_clear_rtl_1.3 = printf '%s\n' $(S160_RTL_FILES)
start_clear_rtl_1.5 = printf '%s\n' $(L6_RTL_FILES)
start_clear_needs_1.1 = $(ECO_SRC)/applied
start_clear_needs_1.2 = $(PWR_SRC)/applied

# one run; a run that stops before its summary line fails
# $(call start_clear_run,FOLDER,LABEL,RTL_LISTING,SETTINGS)
define start_clear_run
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(1)
	mkdir -p $(1)
	{ printf '%s\n' tests/start_clear_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS); $(3); } > $(1)/files.f
	test "$$(grep -c '/tfa_top.sv$$' $(1)/files.f)" = 1
	@status=0; $(call simulate,$(1)/files.f,start_clear_tb,+release=$(2) +period_ns=$(word 1,$(4)) \
	    +frame_cycles=$(word 2,$(4)) +cause=$(word 3,$(4)) +lanes=$(word 4,$(4))) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(TRIAL|START_CLEAR|ERROR)' $(1)/sim.log > $(1)/trials.txt || true; \
	cat $(1)/trials.txt; \
	if [ $$status -ne 0 ] || ! grep -q -E '^START_CLEAR (PASS|FAIL) ' $(1)/trials.txt; then \
	    tail -n 20 $(1)/sim.log; echo "FAIL: release $(2) did not finish (exit $$status)"; exit 1; \
	fi
endef

define start_clear_target
.PHONY: start-clear-$(1)
start-clear-$(1): $(start_clear_needs_$(1))
	$$(call start_clear_run,$(START_CLEAR_DIR)/$(1),$(1),$$(start_clear_rtl_$(1)),$(start_clear_settings_$(1)))
	@grep -q '^START_CLEAR PASS ' $(START_CLEAR_DIR)/$(1)/trials.txt || { echo "FAIL: start-clear-$(1)"; exit 1; }
endef

$(foreach release,$(START_CLEAR_RELEASES),$(eval $(call start_clear_target,$(release))))

.PHONY: start-clear
start-clear: $(addprefix start-clear-,$(START_CLEAR_RELEASES))

# the sources of every release before START with ABORT_CLEAR was moved to the cycle in which drv_abort falls
START_CLEAR_PREMEND_COMMIT := 01779ba
START_CLEAR_PREMEND := $(START_CLEAR_DIR)/premend/src

$(START_CLEAR_PREMEND)/extracted:
	rm -rf $(@D)
	mkdir -p $(@D)/r11 $(@D)/r12
	git archive $(START_CLEAR_PREMEND_COMMIT) rtl eco pwr1 s160 l6 | tar -x -C $(@D)
	cp -r $(@D)/rtl $(@D)/r11/
	patch -p1 --no-backup-if-mismatch -s -d $(@D)/r11 < $(@D)/eco/rtl.patch
	cp -r $(@D)/r11/rtl $(@D)/r12/
	patch -p1 --no-backup-if-mismatch -s -d $(@D)/r12 < $(@D)/pwr1/rtl.patch
	! find $(@D) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

start_clear_premend_rtl_1.0 = ls $(START_CLEAR_PREMEND)/rtl/*.sv
start_clear_premend_rtl_1.1 = ls $(START_CLEAR_PREMEND)/r11/rtl/*.sv
start_clear_premend_rtl_1.2 = ls $(START_CLEAR_PREMEND)/r12/rtl/*.sv
start_clear_premend_rtl_1.3 = ls $(START_CLEAR_PREMEND)/s160/rtl/*.sv
start_clear_premend_rtl_1.5 = for file in $(START_CLEAR_PREMEND)/s160/rtl/*.sv; do \
	test -e $(START_CLEAR_PREMEND)/l6/rtl/$${file\#\#*/} || echo $$file; done; ls $(START_CLEAR_PREMEND)/l6/rtl/*.sv

define start_clear_selftest_target
.PHONY: start-clear-selftest-$(1)
start-clear-selftest-$(1): $(START_CLEAR_PREMEND)/extracted
	$$(call start_clear_run,$(START_CLEAR_DIR)/premend/$(1),$(1)-premend,$$(start_clear_premend_rtl_$(1)),$(start_clear_settings_$(1)))
endef

$(foreach release,$(START_CLEAR_RELEASES),$(eval $(call start_clear_selftest_target,$(release))))

# Every pre-mend release must fail at offsets 4 and 5 alone, where the abort of the beat cancels the START. The pair
# also pins the bench's cycle w: a w one cycle off would move the failing pair by one.
.PHONY: start-clear-selftest
start-clear-selftest: $(addprefix start-clear-selftest-,$(START_CLEAR_RELEASES))
	@for release in $(START_CLEAR_RELEASES); do \
	    summary=$$(grep '^START_CLEAR [PF]' $(START_CLEAR_DIR)/premend/$$release/trials.txt); \
	    case "$$summary" in \
	        "START_CLEAR FAIL "*" failed=2 errors=0 offsets=5,4") echo "pre-mend $$release: fault found: $$summary";; \
	        *) echo "FAIL: pre-mend $$release: $$summary"; exit 1;; \
	    esac; \
	done

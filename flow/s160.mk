# release 1.3: the 160 MHz speed grade of release 1.2, from the whole sources in s160/rtl, laid out by the
# release-1.0 stages with the settings below, in a build folder of its own
S160 := s160
S160_DIR := $(BUILD)/$(S160)
S160_SRC := $(S160_DIR)/src
S160_RTL_FILES := $(sort $(wildcard $(S160)/rtl/*.sv))
S160_SIGNOFF_CONFIG := signoff/tfa_$(S160).toml
S160_SDC_FUNC := constraints/func_$(S160).sdc

# testbench, model and cases are release 1.1's, as for release 1.2
s160_src_INPUTS = $(ECO_SOURCES) $(ECO_PATCHES)
s160_src_WORDS = $(S160)

$(S160_SRC)/applied: $(STAMPS)/s160_src.sum $(ECO_SRC)/applied
	rm -rf $(S160_SRC)
	mkdir -p $(S160_SRC)
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(S160_SRC)/
	touch $@

# flow settings of release 1.3 that differ from release 1.0, each derived in doc/speed_grade.rst
S160_SETTINGS := SDC_FUNC=$(S160_SDC_FUNC) SYNTH_EFFORT=high PLACE_SRAM_CAPTURE=1 CTS_MAX_SKEW=0.15 \
	SETUP_SLACK_MARGIN=0.1 KEEP_SCAN_ENABLE_TREE=1 SRAM_CLOCK_ADVANCE=1 \
	GATE_BUFFER_RESIZE=sg13g2_buf_4:sg13g2_buf_8 HAZARD_PERIOD=6.25 \
	HAZARD_CUT_PERIOD=5.25

S160_VARS = BUILD=$(S160_DIR) RTL_FILES='$(S160_RTL_FILES)' SIGNOFF_CONFIG=$(S160_SIGNOFF_CONFIG) \
	VIEWS_COMMITTED=views/$(S160) HAZARD_RST=doc/hazard_paths_$(S160).rst LAYOUT_PICTURE=doc/layout_$(S160).png \
	$(S160_SETTINGS)
s160_make = $(MAKE) --no-print-directory $(S160_VARS)

# any target of the release-1.0 flow, for example s160-synth, s160-place, s160-gds, s160-views, s160-checks
.PHONY: s160-src
s160-src: $(S160_SRC)/applied

s160-%: $(S160_SRC)/applied FORCE
	$(s160_make) $*

# equivalence of each changed module with its release-1.2 RTL, the module as top on both sides, as for release 1.2;
# the timing changes keep the registers of their modules, so the proofs pair them
S160_UNITS := tfa_abort tfa_abort_cause tfa_dwell tfa_drive tfa_xfer

# MODULE=REGISTER,... for a module whose proof must find differences in exactly these registers; none at present
S160_UNITS_DIFFER :=
S160_UNITS_DIR := $(S160_DIR)/equiv-units
S160_UNITS_JOBS := 3
S160_REF_RTL_FILES = $(sort $(wildcard $(PWR_SRC)/rtl/*.sv))

s160_equiv_units_INPUTS = $(S160_RTL_FILES) $(ECO_SOURCES) $(ECO_PATCHES) $(PWR_PATCHES) tools/synth_module.tcl \
	$(EQUIV_UNIT_JOB) $(LIB_SLOW) $(SRAM_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
s160_equiv_units_WORDS = $(RTL_DEFINES) $(CLOCK_GATE_CELL) $(EQUIV_UNIT_THREADS) $(EQUIV_UNIT_WALL_S) \
	$(value synthesize_module) $(value unit_equivalence_inputs) $(value unit_equivalence_run)

# the reset held inactive, and the test input held low where the module has one
s160_unit_hold = $(if $(shell grep -qw scan_en $(S160)/rtl/$(1).sv && echo found),scan_en)

$(S160_UNITS_DIR)/%/result.txt: $(STAMPS)/s160_equiv_units.sum | $(PWR_SRC)/applied
	test -n '$(S160_REF_RTL_FILES)'
	rm -rf $(@D) && mkdir -p $(@D)
	status=0; export TOP=$* RTL_FILES='$(S160_RTL_FILES)' THREADS=$(EQUIV_UNIT_THREADS) && \
	$(let TOP,$*,$(call synthesize_module,$(@D)/synth)) && \
	$(call unit_equivalence_inputs,$(@D),$*,$(@D)/synth/$*.v,$(@D)/synth/stages,$(S160_REF_RTL_FILES),rst_n,$(call s160_unit_hold,$*)) \
	    || status=$$?; \
	if [ $$status -ne 0 ]; then echo "exit $$status seconds 0" > $@; echo "$*: synthesis or reference failed"; \
	else $(call unit_equivalence_run,$(@D)) || true; fi
	@echo "$*: $$(cat $@)"

# every module whose file differs from its release-1.2 form must be on the list
.PHONY: s160-equiv-units s160-units-listed
s160-units-listed: $(PWR_SRC)/applied
	@status=0; \
	for file in $(S160_RTL_FILES); do \
	    module=$$(basename $$file .sv); \
	    if ! cmp -s $$file $(PWR_SRC)/rtl/$$module.sv && ! echo ' $(S160_UNITS) ' | grep -q " $$module "; then \
	        echo "FAIL: $$module differs from release 1.2 and is not in S160_UNITS"; status=1; \
	    fi; \
	done; \
	exit $$status

s160-equiv-units: $(PWR_SRC)/applied s160-units-listed
	status=0; \
	$(MAKE) --no-print-directory -k -j$(S160_UNITS_JOBS) $(S160_UNITS:%=$(S160_UNITS_DIR)/%/result.txt) || status=$$?; \
	$(EQUIV_UNITS_SUMMARY) -o $(S160_UNITS_DIR)/summary.txt $(S160_UNITS_DIR) $(S160_UNITS) \
	    $(addprefix --differ ,$(S160_UNITS_DIFFER)) || status=$$?; \
	exit $$status

# the tfa_dwell proof, which finds the modules equal, must fail against a list that expects a difference
.PHONY: s160-equiv-units-selftest
s160-equiv-units-selftest:
	@if $(EQUIV_UNITS_SUMMARY) -o $(S160_UNITS_DIR)/selftest.txt $(S160_UNITS_DIR) tfa_dwell \
	    --differ tfa_dwell=ctrl_held > /dev/null; then \
	    echo "FAIL: the summary passed tfa_dwell with a difference listed that the proof does not find"; exit 1; \
	fi; \
	grep -q 'listed but equal: ctrl_held' $(S160_UNITS_DIR)/selftest.txt
	@echo "planted fault found: $$(grep -o 'listed but equal.*' $(S160_UNITS_DIR)/selftest.txt)"

# lockstep simulation of release 1.3 against release 1.2, with the release-1.2 checks at the 6.25 ns clock; at this
# clock ratio seed 1 made no valid record in 300,000 cycles, so the runs are twice as long
.PHONY: check-s160-lockstep check-s160-lockstep-selftest
S160_LOCKSTEP_VARS = LOCKSTEP_DIR=$(S160_DIR)/lockstep LOCKSTEP_RTL=$(S160)/rtl LOCKSTEP_REF_RTL=$(PWR_SRC)/rtl \
	LOCKSTEP_PLUSARGS="+period_ns=6.25" LOCKSTEP_CYCLES=600000

check-s160-lockstep: $(PWR_SRC)/applied
	$(MAKE) --no-print-directory check-pwr1-lockstep $(S160_LOCKSTEP_VARS)

check-s160-lockstep-selftest: $(PWR_SRC)/applied
	$(MAKE) --no-print-directory check-pwr1-lockstep-selftest $(S160_LOCKSTEP_VARS)

# setup paths at 6.25 ns by group and cause, slow corner, both modes, from a final layout and its slow parasitics:
# s160-period-before times the release-1.2 layout, s160-period-after the release-1.3 layout
S160_PERIOD_SLACK := 0.5
S160_PERIOD_COUNT := 100000
S160_PERIOD_NAMED := lane_enable broadcast_operands abort_compare abort_stages input_ports output_ports sram_inputs \
	sram_read_data clock_gate_enables

# $(call s160_period_paths,FINAL_DIR,OUT_DIR)
s160_period_paths = mkdir -p $(2) && \
	for mode in func shift; do \
	    case $$mode in func) sdc=$(S160_SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; esac; \
	    CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' CHECK_DEF=$(1)/$(TOP).def CHECK_SDC=$$sdc \
	        CHECK_SPEF=$(1)/$(TOP).slow.spef PERIOD_PATHS_COUNT=$(S160_PERIOD_COUNT) \
	        PERIOD_PATHS_SLACK=$(S160_PERIOD_SLACK) PERIOD_PATHS_JSON=$(2)/$$mode.json \
	        PERIOD_PATHS_NAMED_DIR=$(2)/named.$$mode \
	        $(CHECK_PNR) scripts/period_paths.tcl > $(2)/$$mode.log 2>&1 || { tail -n 20 $(2)/$$mode.log; exit 1; }; \
	done && \
	$(PYTHON) scripts/period_paths.py $(2)/func.json $(2)/shift.json --tsv $(2)/paths.tsv \
	    --named $(foreach name,$(S160_PERIOD_NAMED),$(2)/named.func/$(name).json) > $(2)/groups.txt && \
	grep -h -E '^(wns|tns)' $(2)/func.log && cat $(2)/groups.txt

.PHONY: s160-period-before s160-period-after
s160-period-before:
	$(call s160_period_paths,$(PWR_DIR)/final,$(S160_DIR)/period/before)

s160-period-after:
	$(call s160_period_paths,$(S160_DIR)/final,$(S160_DIR)/period/after)

# sources and bench of release 1.3
.PHONY: check-s160-rtl
check-s160-rtl: $(S160_SRC)/applied
	signoff run $(S160_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(S160)-rtl

# continuous integration: the bench check, and the flow targets of CI in the release-1.3 build
CI_BENCH := check-s160-rtl
CI_FLOW := s160-ci-flow

.PHONY: s160-ci-flow
s160-ci-flow: $(S160_SRC)/applied
	$(s160_make) $(CI_TARGETS)

# the release-1.3 layout, built once for its own sign-off and for release 1.4's, which holds its ports and pin order
# to it
.PHONY: s160-layout
s160-layout: $(S160_SRC)/applied
	$(s160_make) final

# sign-off of release 1.3: the flow to GDS, the hand-off views, the project's own checks, the proofs and lockstep
# against release 1.2, the transfers met by a core reset on the RTL and both netlists, the reset from a random start,
# and the sign-off command, which holds the pins and outline to the release-1.2 layout
.PHONY: signoff-1.3
signoff-1.3: $(S160_SRC)/applied pwr1-layout s160-layout
	@status=0; \
	$(s160_make) gds || status=1; \
	$(s160_make) views || status=1; \
	$(s160_make) checks || status=1; \
	$(MAKE) --no-print-directory check-s160-lef s160-check-floorplan-final check-s160-lockstep s160-equiv-units \
	    check-reset-transfer reset-transfer-netlists check-reset-start || status=1; \
	$(MAKE) --no-print-directory -k $(call port_tests,1.3) || status=1; \
	$(SIGNOFF_SERIAL) signoff run $(S160_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(S160) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the release-1.3 abstract against release 1.2's: the same outline and pins
S160_LEF_REFERENCE := views/$(PWR)/$(TOP).lef
S160_LEF := $(S160_DIR)/views/$(TOP).lef

.PHONY: check-s160-lef
check-s160-lef:
	$(PYTHON) scripts/compare_lef_pins.py $(S160_LEF_REFERENCE) $(S160_LEF)

# one pin moved along its edge must fail on that pin, as for release 1.2
.PHONY: check-s160-lef-selftest
check-s160-lef-selftest:
	$(MAKE) --no-print-directory check-pwr1-lef-selftest PWR_LEF_REFERENCE=$(S160_LEF_REFERENCE) PWR_LEF=$(S160_LEF) \
	    PWR_DIR=$(S160_DIR)

# floorplan and scan targets on the final layout, through the ECO's targets, whose planted faults must each break
# chain 0: the buffer behind scan_in[0] without its repair tag, that buffer made an inverter, and a repair buffer
# between two flops made an inverter
S160_FLOORPLAN_VARS = ECO_FINAL=$(S160_DIR)/final ECO_FLOORPLAN_FAULTS='repair_untagged repair_inverted link_inverted' \
	ECO_FLOORPLAN_OUT=$(S160_DIR)/checks/floorplan

.PHONY: s160-check-floorplan-final s160-check-floorplan-final-selftest
s160-check-floorplan-final:
	$(s160_make) eco-check-floorplan $(S160_FLOORPLAN_VARS)

s160-check-floorplan-final-selftest:
	$(s160_make) eco-check-floorplan-selftest $(S160_FLOORPLAN_VARS)

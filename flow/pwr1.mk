# release 1.2: the release-1.1 sources with the streaming power changes, laid out anew by the release-1.0 stages
# the patches in pwr1/ are applied to a copy of the release-1.1 sources; the earlier builds are left as they are
PWR := pwr1
PWR_DIR := $(BUILD)/$(PWR)
PWR_SRC := $(PWR_DIR)/src
PWR_PATCHES := $(sort $(wildcard $(PWR)/*.patch))
PWR_RTL_FILES = $(sort $(wildcard $(PWR_SRC)/rtl/*.sv))
PWR_SIGNOFF_CONFIG := signoff/tfa_$(PWR).toml

# patched copy of the release-1.1 RTL, testbench, model and cases
pwr_src_INPUTS = $(ECO_SOURCES) $(ECO_PATCHES) $(PWR_PATCHES)
pwr_src_WORDS = $(PWR)

$(PWR_SRC)/applied: $(STAMPS)/pwr_src.sum $(ECO_SRC)/applied
	rm -rf $(PWR_SRC)
	mkdir -p $(PWR_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(PWR_SRC)/
	for patch in $(PWR_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(PWR_SRC) < $$patch; done
	! find $(PWR_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# flow settings of release 1.2 that differ from release 1.0
PWR_SETTINGS :=

# the release-1.0 stages, checks and views on the patched copy, in a build folder of their own
PWR_VARS = BUILD=$(PWR_DIR) RTL_FILES='$(PWR_RTL_FILES)' SIGNOFF_CONFIG=$(PWR_SIGNOFF_CONFIG) \
	VIEWS_COMMITTED=views/$(PWR) HAZARD_RST=doc/hazard_paths_$(PWR).rst LAYOUT_PICTURE=doc/layout_$(PWR).png \
	$(PWR_SETTINGS)
pwr_make = $(MAKE) --no-print-directory $(PWR_VARS)

# any target of the release-1.0 flow, for example pwr1-synth, pwr1-place, pwr1-gds, pwr1-views, pwr1-checks
.PHONY: pwr1-src
pwr1-src: $(PWR_SRC)/applied

pwr1-%: $(PWR_SRC)/applied FORCE
	$(pwr_make) $*

# sources and bench of the patched copy
.PHONY: check-pwr1-rtl
check-pwr1-rtl: $(PWR_SRC)/applied
	signoff run $(PWR_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(PWR)-rtl

# continuous integration: the bench check, and the flow targets of CI in the release-1.2 build
CI_BENCH := check-pwr1-rtl
CI_FLOW := pwr1-ci-flow

.PHONY: pwr1-ci-flow
pwr1-ci-flow: $(PWR_SRC)/applied
	$(pwr_make) $(CI_TARGETS)

# sign-off of release 1.2: the flow to GDS, the hand-off views, the project's own checks and the sign-off command,
# which holds the pins and outline to the release-1.1 layout
# the release-1.2 layout, which release 1.3 holds its pins and outline to
.PHONY: pwr1-layout
pwr1-layout: $(PWR_SRC)/applied
	$(pwr_make) final

.PHONY: signoff-1.2
signoff-1.2: $(PWR_SRC)/applied eco1-layout pwr1-layout
	@status=0; \
	$(pwr_make) gds || status=1; \
	$(pwr_make) views || status=1; \
	$(pwr_make) checks || status=1; \
	$(MAKE) --no-print-directory check-pwr1-lef check-pwr1-lockstep || status=1; \
	$(MAKE) --no-print-directory -k $(call port_tests,1.2) reset-transfer-1.2 || status=1; \
	signoff run $(PWR_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(PWR) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the release-1.2 abstract against release 1.1's: the same outline and pins, so that the LEF is a drop-in
PWR_LEF_REFERENCE := views/eco1/$(TOP).lef
PWR_LEF := $(PWR_DIR)/views/$(TOP).lef

.PHONY: check-pwr1-lef check-pwr1-lef-selftest
check-pwr1-lef:
	$(PYTHON) scripts/compare_lef_pins.py $(PWR_LEF_REFERENCE) $(PWR_LEF)

# one pin moved along its edge must fail on that pin
check-pwr1-lef-selftest:
	mkdir -p $(PWR_DIR)/views/selftest
	sed '/^  PIN reg_ack$$/,/^  END reg_ack$$/s/RECT  [0-9.]* /RECT  1.0 /' $(PWR_LEF) > $(PWR_DIR)/views/selftest/moved.lef
	@if $(PYTHON) scripts/compare_lef_pins.py $(PWR_LEF_REFERENCE) $(PWR_DIR)/views/selftest/moved.lef \
	    > $(PWR_DIR)/views/selftest/check.log; then \
	    echo "the abstract check passed a moved pin"; exit 1; \
	fi
	@grep -q '^FAIL lef: pin reg_ack shapes' $(PWR_DIR)/views/selftest/check.log || \
	    { cat $(PWR_DIR)/views/selftest/check.log; exit 1; }
	@echo "fault moved_pin: $$(cut -c1-100 $(PWR_DIR)/views/selftest/check.log)"

# equivalence of the release-1.2 synthesized netlist with the release-1.1 RTL: clock gates read as enables, registers
# paired where they correspond; the outcome and the points left open are written to release.txt, and an undecided
# proof fails the target like a difference
pwr_equiv_release_INPUTS = $(PWR_DIR)/synth/$(TOP).v $(EQUIV_RELEASE_JOB) tools/strip_ports.py $(ECO_PATCHES) $(PWR_PATCHES)
pwr_equiv_release_WORDS = $(TOP) $(LANES) $(RTL_DEFINES) $(EQUIV_RELEASE_SETTINGS) $(value release_equivalence_inputs) \
	$(value equivalence_run)

$(PWR_DIR)/equiv-release/passed: $(STAMPS)/pwr_equiv_release.sum | $(ECO_SRC)/applied
	test -n '$(ECO_RTL_FILES)'
	$(call release_equivalence_inputs,$(@D),$(PWR_DIR)/synth/$(TOP).v,$(PWR_DIR)/synth/stages,$(ECO_RTL_FILES))
	status=0; $(call equivalence_run,$(@D)) || status=$$?; \
	grep -E '$(EQUIV_VERDICT)|$(EQUIV_OPEN)' $(@D)/$(EQUIV_LOG) | sed 's/^.*\] //' > $(@D)/release.txt; \
	cat $(@D)/release.txt; exit $$status
	touch $@

.PHONY: pwr1-equiv-release
pwr1-equiv-release: $(PWR_SRC)/applied
	$(pwr_make) synth
	$(MAKE) --no-print-directory $(PWR_DIR)/equiv-release/passed

# equivalence of each changed module with its release-1.1 RTL, the module as top on both sides: the release-1.2
# module synthesized alone against a reference of the release-1.1 module. Every module gets a folder with its
# result.txt, and summary.txt is written after all of them, also when some fail; the target fails unless every
# module proves. tfa_top is left out, because it changes only in two port connections.
PWR_UNITS := tfa_dwell tfa_sine tfa_sweep tfa_abort_cause tfa_input tfa_regs tfa_frame_ctrl tfa_drive tfa_comp \
	tfa_div tfa_xfer tfa_results tfa_lane tfa_mul
PWR_UNITS_DIR := $(PWR_DIR)/equiv-units
PWR_UNITS_JOBS := 3

# The reset and the test input held low. The multiplier has no reset and takes its test input as test_enable.
# The drive and frame control gained scan_en, which their netlists tie low in place of a held input. The
# multiplier's three stage enables are joined into the one enable of release 1.1, so that its proof covers the
# registers that left it, and its stage enables are left to the proof of the lane.
pwr_unit_reset = $(if $(filter tfa_mul,$(1)),,rst_n)
pwr_unit_hold = $(if $(filter tfa_mul,$(1)),test_enable,$(if $(filter tfa_drive tfa_frame_ctrl,$(1)),,scan_en))
pwr_unit_ports = $(if $(filter tfa_mul,$(1)),--join enable,$(if $(filter tfa_drive tfa_frame_ctrl,$(1)),--tie-low scan_en))

pwr_equiv_units_INPUTS = $(RTL_FILES) $(ECO_PATCHES) $(PWR_PATCHES) tools/synth_module.tcl $(EQUIV_UNIT_JOB) tools/unit_ports.py \
	$(LIB_SLOW) $(SRAM_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
pwr_equiv_units_WORDS = $(RTL_DEFINES) $(CLOCK_GATE_CELL) $(EQUIV_UNIT_THREADS) $(EQUIV_UNIT_WALL_S) \
	$(value synthesize_module) $(value unit_equivalence_inputs) $(value unit_equivalence_run) \
	$(value pwr_unit_reset) $(value pwr_unit_hold) $(value pwr_unit_ports)

# A failed synthesis or reference is written to result.txt like a failed proof, so that the summary shows it.
$(PWR_UNITS_DIR)/%/result.txt: $(STAMPS)/pwr_equiv_units.sum | $(PWR_SRC)/applied
	test -n '$(ECO_RTL_FILES)' -a -n '$(PWR_RTL_FILES)'
	rm -rf $(@D) && mkdir -p $(@D)
	status=0; export TOP=$* RTL_FILES='$(PWR_RTL_FILES)' THREADS=$(EQUIV_UNIT_THREADS) && \
	$(let TOP,$*,$(call synthesize_module,$(@D)/synth)) && \
	$(call unit_equivalence_inputs,$(@D),$*,$(@D)/synth/$*.v,$(@D)/synth/stages,$(ECO_RTL_FILES),$(call pwr_unit_reset,$*),$(call pwr_unit_hold,$*),$(call pwr_unit_ports,$*)) \
	    || status=$$?; \
	if [ $$status -ne 0 ]; then echo "exit $$status seconds 0" > $@; echo "$*: synthesis or reference failed"; \
	else $(call unit_equivalence_run,$(@D)) || true; fi
	@echo "$*: $$(cat $@)"

.PHONY: pwr1-equiv-units
pwr1-equiv-units: $(PWR_SRC)/applied
	status=0; \
	$(MAKE) --no-print-directory -k -j$(PWR_UNITS_JOBS) $(PWR_UNITS:%=$(PWR_UNITS_DIR)/%/result.txt) || status=$$?; \
	$(EQUIV_UNITS_SUMMARY) -o $(PWR_UNITS_DIR)/summary.txt $(PWR_UNITS_DIR) $(PWR_UNITS) || status=$$?; \
	exit $$status

# the divider's netlist with one gate changed must fail its proof and the summary
PWR_UNITS_FAULT_MODULE := tfa_div
PWR_UNITS_FAULT_PORT := comp_done
PWR_UNITS_FAULT_DIR := $(PWR_UNITS_DIR)/fault

.PHONY: pwr1-equiv-units-fault
pwr1-equiv-units-fault: $(PWR_UNITS_DIR)/$(PWR_UNITS_FAULT_MODULE)/result.txt
	rm -rf $(PWR_UNITS_FAULT_DIR) && mkdir -p $(PWR_UNITS_FAULT_DIR)/$(PWR_UNITS_FAULT_MODULE)
	$(PYTHON) tools/break_netlist.py --port $(PWR_UNITS_FAULT_PORT) $(<D)/synth/$(PWR_UNITS_FAULT_MODULE).v \
	    > $(PWR_UNITS_FAULT_DIR)/broken.v
	$(call unit_equivalence_inputs,$(PWR_UNITS_FAULT_DIR)/$(PWR_UNITS_FAULT_MODULE),$(PWR_UNITS_FAULT_MODULE),$(PWR_UNITS_FAULT_DIR)/broken.v,$(<D)/synth/stages,$(ECO_RTL_FILES),$(call pwr_unit_reset,$(PWR_UNITS_FAULT_MODULE)),$(call pwr_unit_hold,$(PWR_UNITS_FAULT_MODULE)),$(call pwr_unit_ports,$(PWR_UNITS_FAULT_MODULE)))
	status=0; $(call unit_equivalence_run,$(PWR_UNITS_FAULT_DIR)/$(PWR_UNITS_FAULT_MODULE)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the proof gave $$status on a broken netlist, 1 expected"; exit 1; fi
	@if $(EQUIV_UNITS_SUMMARY) -o $(PWR_UNITS_FAULT_DIR)/summary.txt $(PWR_UNITS_FAULT_DIR) $(PWR_UNITS_FAULT_MODULE); then \
	    echo "the summary passed a broken netlist"; exit 1; fi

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
.PHONY: signoff-1.2
signoff-1.2: $(PWR_SRC)/applied eco
	@status=0; \
	$(pwr_make) gds || status=1; \
	$(pwr_make) views || status=1; \
	$(pwr_make) checks || status=1; \
	$(MAKE) --no-print-directory check-pwr1-lef check-pwr1-lockstep || status=1; \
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

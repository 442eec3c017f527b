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

# continuous integration on release 1.2: the bench check, and the flow targets of CI in the release-1.2 build
CI_BENCH := check-pwr1-rtl
CI_FLOW := pwr1-ci-flow

.PHONY: pwr1-ci-flow
pwr1-ci-flow: $(PWR_SRC)/applied
	$(pwr_make) $(CI_TARGETS)

# sign-off of release 1.2: the flow to GDS, the hand-off views, the project's own checks and the sign-off command
.PHONY: signoff-1.2
signoff-1.2: $(PWR_SRC)/applied
	@status=0; \
	$(pwr_make) gds || status=1; \
	$(pwr_make) views || status=1; \
	$(pwr_make) checks || status=1; \
	signoff run $(PWR_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(PWR) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

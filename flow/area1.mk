# release 1.4: release 1.3 in the compact outline, from the release-1.3 sources in s160/rtl, laid out by the
# release-1.0 stages with the settings below, in a build folder of its own
AREA1 := area1
AREA1_DIR := $(BUILD)/$(AREA1)
AREA1_SIGNOFF_CONFIG := signoff/tfa_$(AREA1).toml

# outline and placement of the compact die, derived in doc/compact.rst; the rest is release 1.3's
AREA1_SETTINGS := $(filter-out SETUP_SLACK_MARGIN=% GATE_BUFFER_RESIZE=%,$(S160_SETTINGS)) PLACE_UTILIZATION=0.70 \
	PLACE_CORE_WIDTH=1809.12 PLACE_CORE_HEIGHT=1190.70 PLACE_TABLE_GAP=420 PLACE_DENSITY=0.75 SETUP_SLACK_MARGIN=0.2 \
	GATE_BUFFER_RESIZE='sg13g2_buf_4:sg13g2_buf_8 sg13g2_buf_2:sg13g2_buf_8' CTS_REHOME_BLOCKED=1

# the floorplan check holds the derivative to its own outline: utilization, the die's aspect and its area limit
AREA1_FLOORPLAN_TARGETS := --target PLACE_UTILIZATION=0.70 --aspect-of die --die-area-max 2280000

AREA1_VARS = BUILD=$(AREA1_DIR) RTL_FILES='$(S160_RTL_FILES)' SIGNOFF_CONFIG=$(AREA1_SIGNOFF_CONFIG) \
	VIEWS_COMMITTED=views/$(AREA1) HAZARD_RST=doc/hazard_paths_$(AREA1).rst LAYOUT_PICTURE=doc/layout_$(AREA1).png \
	FLOORPLAN_TARGETS='$(AREA1_FLOORPLAN_TARGETS)' $(AREA1_SETTINGS)
area1_make = $(MAKE) --no-print-directory $(AREA1_VARS)

# any target of the release-1.0 flow, for example area1-place, area1-gds, area1-views, area1-checks
area1-%: $(S160_SRC)/applied FORCE
	$(area1_make) $*

# sources and bench of release 1.4, which are release 1.3's
.PHONY: check-area1-rtl
check-area1-rtl: $(S160_SRC)/applied
	signoff run $(AREA1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(AREA1)-rtl

# continuous integration: the bench check, and the flow targets of CI in the release-1.4 build
CI_BENCH := check-area1-rtl
CI_FLOW := area1-ci-flow

.PHONY: area1-ci-flow
area1-ci-flow: $(S160_SRC)/applied
	$(area1_make) $(CI_TARGETS)
	$(MAKE) --no-print-directory area1-check-floorplan-area-selftest

# the floorplan check with a die-area limit below the die must fail on the die area, and with the aspect held on
# the core, which is 1.519:1, on the aspect
.PHONY: area1-check-floorplan-area-selftest
area1-check-floorplan-area-selftest:
	@if $(area1_make) check-floorplan \
	    FLOORPLAN_TARGETS='--target PLACE_UTILIZATION=0.70 --aspect-of die --die-area-max 2270000' \
	    > $(AREA1_DIR)/place/area_selftest.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a die over its area limit"; exit 1; \
	fi; \
	grep -m1 '^MISS utilization: die area' $(AREA1_DIR)/place/area_selftest.log
	@if $(area1_make) check-floorplan \
	    FLOORPLAN_TARGETS='--target PLACE_UTILIZATION=0.70 --aspect-of core --die-area-max 2280000' \
	    > $(AREA1_DIR)/place/aspect_selftest.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a core of 1.519:1 held to 1.5:1"; exit 1; \
	fi; \
	grep -m1 '^MISS utilization: core aspect' $(AREA1_DIR)/place/aspect_selftest.log

# the abstract of release 1.4 against release 1.3's: the same pins with the same direction and use, on the same
# edges in the same order, in a smaller outline
AREA1_LEF_REFERENCE := views/$(S160)/$(TOP).lef
AREA1_LEF := $(AREA1_DIR)/views/$(TOP).lef

.PHONY: check-area1-lef check-area1-lef-selftest
check-area1-lef:
	$(PYTHON) scripts/compare_lef_pins.py --edges-only $(AREA1_LEF_REFERENCE) $(AREA1_LEF)

# two pins of one edge swapped must fail
check-area1-lef-selftest:
	mkdir -p $(AREA1_DIR)/views/selftest
	$(PYTHON) scripts/compare_lef_pins.py --swap-pins 'reg_wdata[0]' 'reg_wdata[1]' $(AREA1_LEF) \
	    > $(AREA1_DIR)/views/selftest/swapped.lef
	@if $(PYTHON) scripts/compare_lef_pins.py --edges-only $(AREA1_LEF_REFERENCE) \
	    $(AREA1_DIR)/views/selftest/swapped.lef > $(AREA1_DIR)/views/selftest/swapped.log 2>&1; then \
	    echo "FAIL: the comparison passed two swapped pins"; exit 1; \
	fi; \
	grep -m1 'reg_wdata' $(AREA1_DIR)/views/selftest/swapped.log

# floorplan and scan targets on the final layout, with the planted faults of release 1.3
AREA1_FLOORPLAN_VARS = ECO_FINAL=$(AREA1_DIR)/final ECO_FLOORPLAN_FAULTS='repair_untagged repair_inverted link_inverted' \
	ECO_FLOORPLAN_OUT=$(AREA1_DIR)/checks/floorplan

.PHONY: area1-check-floorplan-final area1-check-floorplan-final-selftest
area1-check-floorplan-final:
	$(area1_make) eco-check-floorplan $(AREA1_FLOORPLAN_VARS)

area1-check-floorplan-final-selftest:
	$(area1_make) eco-check-floorplan-selftest $(AREA1_FLOORPLAN_VARS)

# sign-off of release 1.4: the flow to GDS, the hand-off views, the project's own checks, the transfers met by a core
# reset on the final netlist, and the sign-off command, which holds the ports and pin order to the release-1.3 layout
.PHONY: signoff-1.4
signoff-1.4: $(S160_SRC)/applied s160-layout
	@status=0; \
	$(area1_make) gds || status=1; \
	$(area1_make) views || status=1; \
	$(area1_make) checks || status=1; \
	$(MAKE) --no-print-directory check-area1-lef area1-check-floorplan-final reset-transfer-area1 || status=1; \
	$(MAKE) --no-print-directory -k $(call port_tests,1.4) || status=1; \
	$(SIGNOFF_SERIAL) signoff run $(AREA1_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(AREA1) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

release-1.4:
	signoff run $(AREA1_SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release-1.4 $(SIGNOFF_ARGS)

# setup paths at 6.25 ns by group and cause on the release-1.4 layout, as for release 1.3
.PHONY: area1-period
area1-period:
	$(call s160_period_paths,$(AREA1_DIR)/final,$(AREA1_DIR)/period)

# release 1.5: release 1.3 at six lanes, from the release-1.3 sources in s160/rtl with the whole files in l6/rtl taking
# the place of their namesakes, laid out by the release-1.0 stages with the settings below, in a build folder of its own
L6 := l6
L6_DIR := $(BUILD)/$(L6)
L6_LANES := 6
L6_RTL_FILES := $(sort $(filter-out $(addprefix $(S160)/rtl/,$(notdir $(wildcard $(L6)/rtl/*.sv))),$(S160_RTL_FILES)) \
	$(wildcard $(L6)/rtl/*.sv))
L6_SIGNOFF_CONFIG := signoff/tfa_$(L6).toml

# outline and placement of the six-lane die, derived in doc/six_lanes.rst; the rest is release 1.3's
L6_SETTINGS := $(filter-out SETUP_SLACK_MARGIN=%,$(S160_SETTINGS)) PLACE_CORE_WIDTH=2276.64 PLACE_CORE_HEIGHT=1504.44 \
	PLACE_STACK_OFFSET=145 PLACE_STACK_END=200x50:50 PLACE_PAD_LOADS='u_dwell.fund_*:2' SETUP_SLACK_MARGIN=0.5 \
	CTS_REHOME_BLOCKED=1 CTS_REHOME_TOLERANCE=0.05

# the floorplan check holds the derivative to 53%, the die's aspect and the locked area band
L6_FLOORPLAN_TARGETS := --aspect-of die --die-area-min 3500000 --die-area-max 3720000

L6_VARS = BUILD=$(L6_DIR) LANES=$(L6_LANES) RTL_FILES='$(L6_RTL_FILES)' SIGNOFF_CONFIG=$(L6_SIGNOFF_CONFIG) \
	VIEWS_COMMITTED=views/$(L6) HAZARD_RST=doc/hazard_paths_$(L6).rst LAYOUT_PICTURE=doc/layout_$(L6).png \
	FLOORPLAN_TARGETS='$(L6_FLOORPLAN_TARGETS)' $(L6_SETTINGS)
l6_make = $(MAKE) --no-print-directory $(L6_VARS)

# any target of the release-1.0 flow, for example l6-synth, l6-place, l6-gds, l6-views, l6-checks
l6-%: $(S160_SRC)/applied FORCE
	$(l6_make) $*

# sources and bench of release 1.5
.PHONY: check-l6-rtl
check-l6-rtl: $(S160_SRC)/applied
	signoff run $(L6_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(L6)-rtl

# continuous integration: the bench check, and the flow targets of CI in the release-1.5 build
CI_BENCH := check-l6-rtl
CI_FLOW := l6-ci-flow
CI_PORT_TESTS := start-clear-1.5 ctrl-channel-1.5 table-reset-1.5 read-reset-1.5 check-reset-sync
CI_TABLE_FANIN := check-table-fanin-1.5

.PHONY: l6-ci-flow
l6-ci-flow: $(S160_SRC)/applied
	$(l6_make) $(CI_TARGETS)
	$(MAKE) --no-print-directory l6-check-floorplan-area-selftest

# the floorplan check with the band moved above the die must fail on the die area, and with the aspect held on the
# core, which is 1.513:1, on the aspect
.PHONY: l6-check-floorplan-area-selftest
l6-check-floorplan-area-selftest:
	@if $(l6_make) check-floorplan \
	    FLOORPLAN_TARGETS='--aspect-of die --die-area-min 3600000 --die-area-max 3720000' \
	    > $(L6_DIR)/place/area_selftest.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a die below its area band"; exit 1; \
	fi; \
	grep -m1 '^MISS utilization: die area' $(L6_DIR)/place/area_selftest.log
	@if $(l6_make) check-floorplan \
	    FLOORPLAN_TARGETS='--aspect-of core --die-area-min 3500000 --die-area-max 3720000' \
	    > $(L6_DIR)/place/aspect_selftest.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a core of 1.513:1 held to 1.5:1"; exit 1; \
	fi; \
	grep -m1 '^MISS utilization: core aspect' $(L6_DIR)/place/aspect_selftest.log

# the abstract of release 1.5 against release 1.3's: the same pins with the same direction and use, on the same
# edges in the same order, in a larger outline
L6_LEF_REFERENCE := views/$(S160)/$(TOP).lef
L6_LEF := $(L6_DIR)/views/$(TOP).lef

.PHONY: check-l6-lef check-l6-lef-selftest
check-l6-lef:
	$(PYTHON) scripts/compare_lef_pins.py --edges-only $(L6_LEF_REFERENCE) $(L6_LEF)

# two pins of one edge swapped must fail
check-l6-lef-selftest:
	mkdir -p $(L6_DIR)/views/selftest
	$(PYTHON) scripts/compare_lef_pins.py --swap-pins 'reg_wdata[0]' 'reg_wdata[1]' $(L6_LEF) \
	    > $(L6_DIR)/views/selftest/swapped.lef
	@if $(PYTHON) scripts/compare_lef_pins.py --edges-only $(L6_LEF_REFERENCE) \
	    $(L6_DIR)/views/selftest/swapped.lef > $(L6_DIR)/views/selftest/swapped.log 2>&1; then \
	    echo "FAIL: the comparison passed two swapped pins"; exit 1; \
	fi; \
	grep -m1 'reg_wdata' $(L6_DIR)/views/selftest/swapped.log

# floorplan and scan targets on the final layout, with the planted faults of release 1.3
L6_FLOORPLAN_VARS = ECO_FINAL=$(L6_DIR)/final ECO_FLOORPLAN_FAULTS='repair_untagged repair_inverted link_inverted' \
	ECO_FLOORPLAN_OUT=$(L6_DIR)/checks/floorplan

.PHONY: l6-check-floorplan-final l6-check-floorplan-final-selftest
l6-check-floorplan-final:
	$(l6_make) eco-check-floorplan $(L6_FLOORPLAN_VARS)

l6-check-floorplan-final-selftest:
	$(l6_make) eco-check-floorplan-selftest $(L6_FLOORPLAN_VARS)

# setup paths at 6.25 ns by group and cause on the release-1.5 layout, as for release 1.3
.PHONY: l6-period
l6-period:
	$(call s160_period_paths,$(L6_DIR)/final,$(L6_DIR)/period)

# sign-off of release 1.5: the flow to GDS, the hand-off views, the project's own checks, the six-lane tests, and the
# sign-off command, which holds the ports and pin order to the release-1.3 layout
L6_OWN_CHECKS := check-l6-lef l6-check-floorplan-final l6-bench check-l6-budget check-l6-tests

.PHONY: signoff-1.5 release-1.5
signoff-1.5: $(S160_SRC)/applied s160-layout
	@status=0; \
	$(l6_make) gds || status=1; \
	$(l6_make) views || status=1; \
	$(l6_make) checks || status=1; \
	$(MAKE) --no-print-directory -k $(L6_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory reset-transfer-l6-netlist L6_TESTS_NETLIST=$(L6_DIR)/final/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory -k $(call port_tests,1.5) || status=1; \
	$(SIGNOFF_SERIAL) signoff run $(L6_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(L6) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

release-1.5:
	signoff run $(L6_SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release-1.5 $(SIGNOFF_ARGS)

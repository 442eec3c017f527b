BUILD := build
TOP := tfa_top
LANES := 4
THREADS := 8
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_DEFINES := SYNTHESIS
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
NETLIST := $(BUILD)/synth/$(TOP).v
STAMPS := $(BUILD)/stamps
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LIBS_SLOW := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
CLOCK_GATE_CELL := sg13g2_slgcp_1
SYNTH_EFFORT :=
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/tfa.toml
PYTHON := python3

export BUILD TOP LANES THREADS RTL_FILES RTL_DEFINES SDC_FUNC SDC_SHIFT NETLIST STAMPS PDK_ROOT KIT
export LIB_SLOW LIB_TYP LIB_FAST SRAM_MACROS SRAM_LIBS_SLOW SRAM_LIBS_TYP SRAM_LIBS_FAST
export TECH_LEF CELL_LEF SRAM_LEFS CLOCK_GATE_CELL SIGNOFF_SDC_DIR SIGNOFF_CONFIG SYNTH_EFFORT

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# content stamps
# $(STAMPS)/NAME.sum changes only when the files in NAME_INPUTS or the words in NAME_WORDS change, so a
# stage that depends on it reruns on new content and not on a newer date
.SECONDEXPANSION:
$(STAMPS)/%.sum: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	{ printf '%s\n' '$(subst ','\'',$($*_WORDS))'; sha256sum $($*_INPUTS) /dev/null; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$*: inputs changed"; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/stages.mk
-include flow/eco.mk
-include flow/pwr1.mk
-include flow/s160.mk
-include flow/area1.mk
-include flow/l6.mk
-include flow/l6_budget.mk
-include flow/l6_bench.mk
-include flow/lockstep.mk
-include flow/power.mk
-include flow/power_trace.mk
-include flow/reset_transfer.mk
-include flow/reset_start.mk
-include flow/dwell_schedule.mk
-include flow/l6_tests.mk
-include flow/start_clear.mk
-include flow/ctrl_channel.mk
-include flow/table_reset.mk
-include flow/read_reset.mk

# synthesis
synth_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(LIB_SLOW) $(SRAM_LIBS_SLOW) \
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
synth_WORDS = $(TOP) $(LANES) $(THREADS) $(RTL_DEFINES) $(SYNTH_EFFORT) $(value synthesize)

$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(@D),$(LANES))

$(BUILD)/synth/area.txt: $(NETLIST) tools/cell_area.py
	$(PYTHON) tools/cell_area.py --netlist $< --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIBS_SLOW) > $@

$(BUILD)/synth/timing.txt: $(NETLIST) $(SDC_FUNC) tools/synth_timing.tcl
	$(call timing_synth,$(NETLIST),$@)

# cells by unit, from a build that keeps the modules apart
$(BUILD)/synth/modules/modules.txt: $(STAMPS)/synth.sum
	$(call synthesize,$(@D),$(LANES),modules)

.PHONY: synth synth-area synth-timing synth-modules
synth: $(NETLIST) $(BUILD)/synth/area.txt
synth-area: $(BUILD)/synth/area.txt
	@cat $<
synth-timing: $(BUILD)/synth/timing.txt
	@grep -E '^(as synth|wide nets|worst|wns|tns|hazard)' $<
synth-modules: $(BUILD)/synth/modules/modules.txt
	@grep -E '^(=== |.* cells$$)' $< | paste - -

# lane count study
LANE_COUNTS := 3 4 5 6
lanes_INPUTS = $(synth_INPUTS)
lanes_WORDS = $(synth_WORDS) $(LANE_COUNTS)

.PRECIOUS: $(BUILD)/synth/lanes/%/$(TOP).v

$(BUILD)/synth/lanes/%/$(TOP).v: $(STAMPS)/lanes.sum
	$(call synthesize,$(@D),$*)

$(BUILD)/synth/lanes/%/area.txt: $(BUILD)/synth/lanes/%/$(TOP).v tools/cell_area.py
	$(PYTHON) tools/cell_area.py --netlist $< --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIBS_SLOW) > $@

$(BUILD)/synth/lanes/summary.txt: $(foreach count,$(LANE_COUNTS),$(BUILD)/synth/lanes/$(count)/area.txt)
	for count in $(LANE_COUNTS); do \
	    printf 'lanes %s ' $$count; \
	    grep -E '^summary' $(BUILD)/synth/lanes/$$count/area.txt; \
	done > $@

.PHONY: lanes
lanes: $(BUILD)/synth/lanes/summary.txt
	@cat $<

# equivalence of the synthesized netlist with the RTL
equiv_INPUTS = $(NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/strip_ports.py
equiv_WORDS = $(TOP) $(LANES) $(RTL_DEFINES) $(EQUIV_SETTINGS) $(value equivalence_inputs) $(value equivalence_run)

$(BUILD)/synth/equiv/passed: $(STAMPS)/equiv.sum
	$(call equivalence_inputs,$(@D),$(NETLIST),$(BUILD)/synth/stages)
	$(call equivalence_run,$(@D))
	touch $@

# a netlist with one gate changed must fail the proof
$(BUILD)/synth/equiv-fault/caught: $(STAMPS)/equiv.sum tools/break_netlist.py
	$(PYTHON) tools/break_netlist.py $(NETLIST) > $(BUILD)/synth/broken.v
	$(call equivalence_inputs,$(@D),$(BUILD)/synth/broken.v,$(BUILD)/synth/stages)
	status=0; $(call equivalence_run,$(@D)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the equivalence check gave $$status on a broken netlist, 1 expected"; exit 1; fi
	touch $@

.PHONY: equiv equiv-fault
equiv: $(BUILD)/synth/equiv/passed
equiv-fault: $(BUILD)/synth/equiv-fault/caught

# equivalence of the placed and stitched netlist with the RTL
ifdef PLACE_DIR
PLACED_NETLIST ?= $(PLACE_DIR)/6_scan_stitch.v
equiv_place_INPUTS = $(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/strip_ports.py
equiv_place_WORDS = $(equiv_WORDS)

$(BUILD)/synth/equiv-place/passed: $(STAMPS)/equiv_place.sum
	$(call equivalence_inputs,$(@D),$(PLACED_NETLIST),$(BUILD)/synth/stages)
	$(call equivalence_run,$(@D))
	touch $@

.PHONY: equiv-place
equiv-place: $(BUILD)/synth/equiv-place/passed

# equivalence of the netlist after the clock gate split with the stitched netlist
SPLIT_NETS := $(BUILD)/synth/equiv-split-nets
SPLIT_STITCHED := $(SPLIT_NETS)/6_scan_stitch.v
SPLIT_NETLIST := $(SPLIT_NETS)/6_1_split_clock_gates.v
equiv_split_INPUTS = $(SPLIT_STITCHED) $(SPLIT_NETLIST) $(EQUIV_SPLIT_JOB) tools/check_gate_sinks.py
equiv_split_WORDS = $(TOP) $(CLOCK_GATE_CELL) $(EQUIV_SPLIT_SETTINGS) $(value split_equivalence_inputs) \
	$(value equivalence_run)

$(SPLIT_NETS)/%.v: $(PLACE_DIR)/%.def scripts/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_LEFS='$(PLACE_LEFS)' CHECK_DEF=$< CHECK_NETLIST_OUT=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl > $@.log 2>&1

$(BUILD)/synth/equiv-split/passed: $(STAMPS)/equiv_split.sum
	$(call split_equivalence_inputs,$(@D),$(SPLIT_STITCHED),$(SPLIT_NETLIST))
	$(call equivalence_run,$(@D))
	touch $@

# each planted fault must fail, and the failure must name the cell that was changed: the proof for a wrong
# enable or swapped inputs, the sink check for a gate that drives a data pin
SPLIT_FAULTS := copy_enable swap_inputs copy_to_data

$(BUILD)/synth/equiv-split-fault/caught: $(STAMPS)/equiv_split.sum tools/break_split.py
	@mkdir -p $(@D)
	@for fault in $(SPLIT_FAULTS); do \
	    folder=$(@D)/$$fault; \
	    $(PYTHON) tools/break_split.py --fault $$fault $(SPLIT_NETLIST) > $(@D)/$$fault.v 2> $(@D)/$$fault.txt; \
	    cell=$$(sed -n '1s/: .*//p' $(@D)/$$fault.txt); \
	    status=0; \
	    { $(call split_equivalence_inputs,$$folder,$(SPLIT_STITCHED),$(@D)/$$fault.v) && \
	      $(call equivalence_run,$$folder); } > $(@D)/$$fault.log 2>&1 || status=$$?; \
	    case $$fault in \
	    copy_to_data) pattern="drives $$cell/D "; found=$$folder/gate_sinks.txt;; \
	    *) pattern="$(EQUIV_SUSPECT) $$cell "; found=$$folder/$(EQUIV_LOG);; \
	    esac; \
	    if [ $$status -eq 0 ]; then echo "fault $$fault: passed"; exit 1; fi; \
	    if ! grep -q -F -- "$$pattern" $$found; then \
	        echo "fault $$fault: exit $$status without naming $$cell"; tail -n 5 $(@D)/$$fault.log; exit 1; \
	    fi; \
	    echo "fault $$fault (exit $$status): $$(grep -m1 -F -- "$$pattern" $$found | sed 's/^.*\] //')"; \
	done
	touch $@

.PHONY: equiv-split equiv-split-fault
equiv-split: $(BUILD)/synth/equiv-split/passed
equiv-split-fault: $(BUILD)/synth/equiv-split-fault/caught

CI_TARGETS += equiv-split equiv-split-fault
endif

# constraints against the limits, before placement
.PHONY: early-synth
early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(BUILD)/synth/early

# sources, bench and lock
.PHONY: check-rtl
check-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtl

# sources and bench of the ECO's patched copy
.PHONY: check-eco-rtl
check-eco-rtl: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(ECO)-rtl

# reference model: self-checks, and the committed cases equal a fresh run of the generator
.PHONY: check-model
check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; exit 1; }

# continuous integration on the design under work
# Its make include names the bench check (CI_BENCH) and the sub-make that runs CI_TARGETS in its build (CI_FLOW).
# flow/stages.mk adds its stages to CI_TARGETS.
CI_TARGETS += synth equiv equiv-fault

# The bench check is listed first, because its testbench build is the longest job. With make -j3 it runs beside the
# flow, whose stages then go one at a time with their own threads, and beside the model check, the transfers met by a
# core reset, the reset from a random start, the dwell schedule and the directed tests of the ports (CI_PORT_TESTS).
.PHONY: ci
ci: $(CI_BENCH) $(CI_FLOW) check-model check-reset-transfer check-reset-start check-dwell-schedule $(CI_PORT_TESTS) \
	ci-table-fanin
	@test -n '$(CI_BENCH)' -a -n '$(CI_FLOW)' || { echo "no design under work for CI"; exit 1; }

# the netlist check of the table SRAMs' fan-in reads the design's synthesis, which the flow makes
.PHONY: ci-table-fanin
ci-table-fanin: $(CI_FLOW)
	$(MAKE) --no-print-directory $(CI_TABLE_FANIN)

.PHONY: clean-synth
clean-synth:
	rm -rf $(BUILD)/synth $(STAMPS)/synth.sum $(STAMPS)/lanes.sum $(STAMPS)/equiv.sum

# integration manual: pins, outline and straps from the final DEF, clock insertion delay at both corners, from the
# layout where it lies
INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_FINAL := $(BUILD)/final
INTEGRATION_DEF := $(INTEGRATION_FINAL)/$(TOP).def
INTEGRATION_CORNERS := slow fast
INTEGRATION_LIBS_slow := $(LIB_SLOW) $(SRAM_LIBS_SLOW)
INTEGRATION_LIBS_fast := $(LIB_FAST) $(SRAM_LIBS_FAST)

.PHONY: integration-figures
integration-figures:
	@for file in $(INTEGRATION_DEF) $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_FINAL)/$(TOP).$(corner).spef); do \
	    test -s $$file || { echo "FAIL: $$file missing"; exit 1; }; \
	done
	test -n '$(PLACE_LEFS)' || { echo "FAIL: no LEFs of the layout"; exit 1; }
	mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/pin_table.py $(INTEGRATION_DEF) > $(INTEGRATION_DIR)/pin_table.txt
	cat $(INTEGRATION_DIR)/pin_table.txt
	@for corner in $(INTEGRATION_CORNERS); do \
	    case $$corner in slow) libs='$(INTEGRATION_LIBS_slow)';; fast) libs='$(INTEGRATION_LIBS_fast)';; esac; \
	    INSERTION_LEFS='$(PLACE_LEFS)' INSERTION_LIBS="$$libs" INSERTION_DEF=$(INTEGRATION_DEF) \
	        INSERTION_SDC=$(SDC_FUNC) INSERTION_SPEF=$(INTEGRATION_FINAL)/$(TOP).$$corner.spef INSERTION_CORNER=$$corner \
	        INSERTION_GATE_PATTERN='sg13g2_*lgcp_*' INSERTION_REPORT=$(INTEGRATION_DIR)/clock_insertion.$$corner.txt \
	        openroad -no_init -no_splash -threads 4 -exit scripts/clock_insertion.tcl \
	        > $(INTEGRATION_DIR)/clock_insertion.$$corner.log 2>&1 || \
	        { tail -n 20 $(INTEGRATION_DIR)/clock_insertion.$$corner.log; exit 1; }; \
	    cat $(INTEGRATION_DIR)/clock_insertion.$$corner.txt; \
	done

# setup, hold and clock to output of one pin per interface, from the Liberty views
INTEGRATION_VIEWS := $(BUILD)/views
INTEGRATION_INPUTS := smp_data[0] clk res_ready clk reg_wdata[0] cfg_clk
INTEGRATION_OUTPUTS := drv_data[0] clk res_data[0] clk reg_rdata[0] cfg_clk
INTEGRATION_VIEW_slow := $(INTEGRATION_VIEWS)/$(TOP)_slow_1p08V_125C.lib
INTEGRATION_VIEW_fast := $(INTEGRATION_VIEWS)/$(TOP)_fast_1p32V_m40C.lib

.PHONY: integration-liberty
integration-liberty:
	@for file in $(INTEGRATION_VIEWS)/$(TOP).lef $(INTEGRATION_VIEW_slow) $(INTEGRATION_VIEW_fast); do \
	    test -s $$file || { echo "FAIL: $$file missing (make views)"; exit 1; }; \
	done
	mkdir -p $(INTEGRATION_DIR)
	@for corner in $(INTEGRATION_CORNERS); do \
	    case $$corner in \
	        slow) cells=$(LIB_SLOW); view=$(INTEGRATION_VIEW_slow);; \
	        fast) cells=$(LIB_FAST); view=$(INTEGRATION_VIEW_fast);; \
	    esac; \
	    PORTS_LEFS='$(TECH_LEF) $(INTEGRATION_VIEWS)/$(TOP).lef' PORTS_CELL_LIB=$$cells PORTS_BLOCK_LIB=$$view \
	        PORTS_TOP=$(TOP) PORTS_CORNER=$$corner PORTS_OUT_DIR=$(INTEGRATION_DIR) \
	        PORTS_REPORT=$(INTEGRATION_DIR)/liberty_ports.$$corner.txt PORTS_SDC=$(SDC_FUNC) \
	        PORTS_INPUTS='$(INTEGRATION_INPUTS)' PORTS_OUTPUTS='$(INTEGRATION_OUTPUTS)' \
	        openroad -no_init -no_splash -threads 4 -exit scripts/liberty_ports.tcl \
	        > $(INTEGRATION_DIR)/liberty_ports.$$corner.log 2>&1 || \
	        { tail -n 20 $(INTEGRATION_DIR)/liberty_ports.$$corner.log; exit 1; }; \
	    cat $(INTEGRATION_DIR)/liberty_ports.$$corner.txt; \
	done

# ECO layout of release 1.1 up to commit 01779ba: hand-off views, own checks and sign-off, no longer part of the build
# The views and checks of release 1.0 run again on the ECO's final layout, in folders of its own. The ECO's final
# files are given as old to the sub-make, so that it never rebuilds them with the release-1.0 stages.
ECO_FINAL := $(ECO_DIR)/final
ECO_FINAL_FILES := $(foreach kind,odb def v gds slow.spef typ.spef fast.spef,$(ECO_FINAL)/$(TOP).$(kind))
ECO_VIEW_VARS = FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_DIR)/views STAMPS=$(ECO_DIR)/stamps VIEWS_COMMITTED=views/$(ECO) \
	$(addprefix -o ,$(ECO_FINAL_FILES))
ECO_CHECK_VARS = CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v CHECK_LAYOUT=$(ECO_FINAL)/$(TOP).gds \
	SPEF_slow=$(ECO_FINAL)/$(TOP).slow.spef SPEF_fast=$(ECO_FINAL)/$(TOP).fast.spef CHECK_OUT=$(ECO_DIR)/checks \
	SCAN_CHAINS=$(ECO_DIR)/reports/scan_chains.txt RESET_NETLIST=$(ECO_NETLIST) RESET_OUT=$(ECO_DIR)/checks/reset \
	HAZARD_RST=doc/hazard_paths_$(ECO).rst

.PHONY: eco-views eco-views-commit eco-views-selftest eco-checks eco-checks-selftest eco-check-floorplan \
	eco-check-floorplan-selftest signoff-eco
# With -o the sub-make no longer sees the final files' dates, so the copies and read-backs older than the final
# layout are removed first and made again.
ECO_VIEW_DATED = $(patsubst $(VIEWS_DIR)/%,$(ECO_DIR)/views/%,$(VIEW_COPIES) $(VIEW_READS) $(VIEWS_DIR)/compare.rst)
eco_views_dated = for file in $(ECO_VIEW_DATED); do \
	    if [ -e $$file ] && [ -n "$$(find $(ECO_FINAL_FILES) -newer $$file)" ]; then rm $$file; fi; \
	done

eco-views:
	@$(eco_views_dated)
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-views-commit:
	@$(eco_views_dated)
	$(MAKE) --no-print-directory views-commit $(ECO_VIEW_VARS)

eco-views-selftest:
	@$(eco_views_dated)
	$(MAKE) --no-print-directory views-selftest $(ECO_VIEW_VARS)

# picture of the ECO layout, new cells highlighted, in 64 colours to keep it small
ECO_PICTURE_HIGHLIGHT := $(ECO_PREFIX)* u_abort_cause.* u_regs.u_cause_read*
ECO_PICTURE_WIDTH := 600

$(ECO_DIR)/layout.png: $(ECO_FINAL)/$(TOP).def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLACE_LEFS='$(PLACE_LEFS)' PICTURE_DEF=$< PICTURE=$(ECO_DIR)/layout_full.png \
	    PICTURE_WIDTH=$(ECO_PICTURE_WIDTH) PICTURE_HIGHLIGHT='$(ECO_PICTURE_HIGHLIGHT)' \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	convert $(ECO_DIR)/layout_full.png -colors 64 PNG8:$@

.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_DIR)/layout.png
	test $$(stat -c %s $<) -lt 307200
	cp $< doc/layout_eco1.png

# figures of the integration manual from the ECO layout and its views
ECO_INTEGRATION_VARS = INTEGRATION_FINAL=$(ECO_FINAL) INTEGRATION_DIR=$(ECO_DIR)/integration \
	INTEGRATION_VIEWS=$(ECO_DIR)/views

.PHONY: eco-integration-figures eco-integration-liberty
eco-integration-figures:
	$(MAKE) --no-print-directory integration-figures $(ECO_INTEGRATION_VARS)

eco-integration-liberty:
	$(MAKE) --no-print-directory integration-liberty $(ECO_INTEGRATION_VARS)

eco-checks: eco-check-floorplan
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

eco-checks-selftest: eco-check-floorplan-selftest
	$(MAKE) --no-print-directory checks-selftest $(ECO_CHECK_VARS)

eco-check-floorplan:
	$(CHECK_FLOORPLAN) --floorplan-def $(PLACE_DIR)/1_floorplan.def --placed-def $(ECO_FINAL)/$(TOP).def

# the buffer that repair put behind scan_in[0] without its repair tag, then made an inverter: each must break chain 0
ECO_FLOORPLAN_FAULTS := repair_untagged repair_inverted
ECO_FLOORPLAN_OUT = $(ECO_DIR)/checks/floorplan

eco-check-floorplan-selftest:
	@for fault in $(ECO_FLOORPLAN_FAULTS); do \
	    folder=$(ECO_FLOORPLAN_OUT)/$$fault; \
	    $(PYTHON) scripts/break_floorplan.py --fault $$fault --floorplan-def $(PLACE_DIR)/1_floorplan.def \
	        --placed-def $(ECO_FINAL)/$(TOP).def --out $$folder; \
	    if $(CHECK_FLOORPLAN) --floorplan-def $$folder/floorplan.def --placed-def $$folder/placed.def \
	        > $$folder/check.log 2>&1; then \
	        echo "check_floorplan passed the planted fault $$fault"; exit 1; \
	    fi; \
	    if ! grep -q '^MISS chains: chain 0: ' $$folder/check.log; then \
	        echo "check_floorplan failed on $$fault without a miss of chain 0:"; cat $$folder/check.log; exit 1; \
	    fi; \
	    echo "fault $$fault: $$(grep -m1 '^MISS chains: chain 0: ' $$folder/check.log)"; \
	done

signoff-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(ECO) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# whole sign-off: the release-1.5 layout and its sign-off, and releases 1.0 to 1.4 rebuilt to GDS; every part runs,
# then the final DEFs of releases 1.0 to 1.4 are compared with the checksums recorded when they were signed off, and the
# target fails if any part failed. Under make -j3 the parts go side by side, but one sign-off run at a time
# (SIGNOFF_SERIAL), since two of them together can exhaust the machine's memory. Releases 1.0 to 1.4 still sign off by
# name (signoff-1.0, signoff-1.1, signoff-1.2, signoff-1.3, signoff-1.4).
SIGNOFF_PARTS := signoff-1.5 rebuild-1.0-1.2 rebuild-1.3-1.4

# directed tests of the ports' rules on START with ABORT_CLEAR, CHANNELS writes, table pins and register reads under a
# core reset, run by each release's sign-off target; release 1.4 shares release 1.3's RTL for the first two
port_tests = $(if $(filter 1.4,$(1)),,start-clear-$(1) ctrl-channel-$(1)) table-reset-$(1) read-reset-$(1) \
	check-table-fanin-$(1) check-table-fanin-final-$(1) check-reset-sync
SIGNOFF_SERIAL = flock $(BUILD)/signoff.lock
RELEASED_DEFS := runs/final_def.sha256

.PHONY: signoff release release-1.3 release-1.2 release-1.1 rebuild-1.0-1.2 rebuild-1.3-1.4 check-released-defs
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_PARTS) || status=1; \
	$(MAKE) --no-print-directory check-released-defs || status=1; \
	exit $$status

rebuild-1.0-1.2: $(PWR_SRC)/applied pwr1-layout
	$(MAKE) --no-print-directory gds
	$(eco1_make) gds
	$(pwr_make) gds

rebuild-1.3-1.4: $(S160_SRC)/applied s160-layout
	$(s160_make) gds
	$(area1_make) gds

# a missing DEF or a checksum that differs fails
check-released-defs:
	sha256sum --check --strict $(RELEASED_DEFS)

release: release-1.5

release-1.3:
	signoff run $(S160_SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release-1.3 $(SIGNOFF_ARGS)

release-1.2:
	signoff run $(PWR_SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release-1.2 $(SIGNOFF_ARGS)

release-1.1:
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release-1.1 $(SIGNOFF_ARGS)

# equivalence of the ECO's synthesized netlist with the patched RTL, as equiv proves the release netlist; the
# sign-off command's own check carries it on to the final netlist
eco_equiv_INPUTS = $(ECO_NETLIST) $(RTL_FILES) $(ECO_PATCHES) $(EQUIV_JOB) tools/strip_ports.py
eco_equiv_WORDS = $(equiv_WORDS)

# The reference is read from the patched copy. RTL_FILES is bound only inside the recipe, since a target-specific
# value would pass to the prerequisites and rebuild the release synthesis from the patched RTL.
$(ECO_DIR)/equiv/passed: $(STAMPS)/eco_equiv.sum | $(ECO_SRC)/applied
	test -n '$(ECO_RTL_FILES)'
	$(let RTL_FILES,$(ECO_RTL_FILES),$(call equivalence_inputs,$(@D),$(ECO_NETLIST),$(ECO_DIR)/synth/stages))
	$(call equivalence_run,$(@D))
	touch $@

# the same netlist with one gate changed must fail the proof
$(ECO_DIR)/equiv-fault/caught: $(STAMPS)/eco_equiv.sum tools/break_netlist.py | $(ECO_SRC)/applied
	test -n '$(ECO_RTL_FILES)'
	$(PYTHON) tools/break_netlist.py $(ECO_NETLIST) > $(ECO_DIR)/broken.v
	$(let RTL_FILES,$(ECO_RTL_FILES),$(call equivalence_inputs,$(@D),$(ECO_DIR)/broken.v,$(ECO_DIR)/synth/stages))
	status=0; $(call equivalence_run,$(@D)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the equivalence check gave $$status on a broken netlist, 1 expected"; exit 1; fi
	touch $@

.PHONY: eco-equiv eco-equiv-fault
eco-equiv: $(ECO_DIR)/equiv/passed
eco-equiv-fault: $(ECO_DIR)/equiv-fault/caught

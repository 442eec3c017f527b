# placement stages: floorplan, macros and pins, scan swap, power grid, global placement, scan stitch, clock gate split
PLACE_DIR := $(BUILD)/place
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_AREA := $(BUILD)/synth/area.txt

# the layout uses the platform's technology and cell LEFs, which sign-off reads
PLACE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
PLACE_LIBS := $(LIB_SLOW) $(SRAM_LIBS_SLOW)

# floorplan
PLACE_UTILIZATION := 0.53
# outline fixed at RTL freeze: the core that 53% gave for the frozen RTL's synthesized area with scan flops
PLACE_CORE_WIDTH := 2068.80
PLACE_CORE_HEIGHT := 1379.70
PLACE_ASPECT := 1.5
PLACE_INSET := 20
PLACE_HALO := 10
PLACE_MIN_CHANNEL := 30
# gap between the two tables; 0 gives them the width of the channel between the north SRAMs
PLACE_TABLE_GAP := 0
# six lanes: west core edge to the state SRAMs of the spine
PLACE_STACK_OFFSET := 150
# six lanes: width x margin : density of the partial keep-out about the east end of those SRAMs
PLACE_STACK_END := 0x0:100
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# global placement
PLACE_DENSITY := 0.60
PLACE_TIMING_DRIVEN := 1
PLACE_SRAM_CAPTURE := 0
# NET_PATTERN:SITES, padding on the combinational loads of the matching nets; empty pads nothing
PLACE_PAD_LOADS :=

# scan
SYNC_FIRST_STAGE := *stage1_q*

PLACE_SETTINGS := PLACE_UTILIZATION PLACE_CORE_WIDTH PLACE_CORE_HEIGHT PLACE_ASPECT PLACE_INSET PLACE_HALO PLACE_MIN_CHANNEL MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_SRAM_CAPTURE SYNC_FIRST_STAGE
PLACE_ENV = PLACE_DIR=$(PLACE_DIR) DESIGN_NAME=$(TOP) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FUNC) \
	PLATFORM_DIR=$(PLATFORM_DIR) PLACE_LEFS='$(PLACE_LEFS)' PLACE_LIBS='$(PLACE_LIBS)' \
	FLOORPLAN_TCL=$(PLACE_DIR)/floorplan_geometry.tcl POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL) \
	PLACE_PAD_LOADS='$(PLACE_PAD_LOADS)' \
	$(foreach name,$(PLACE_SETTINGS),$(name)='$($(name))')

# $(call place_stage,COMMAND,STAGE)
place_stage = @echo "$(2): $(1)"; $(PLACE_ENV) $(1) > $(PLACE_DIR)/$(2).log 2>&1 || { tail -n 20 $(PLACE_DIR)/$(2).log; exit 1; }

# a constraint that matches nothing stops the flow
sdc_matched = @! grep -E '$(PNR_SDC_UNMATCHED)' $(PLACE_DIR)/$(1).log

# floorplan: geometry from the netlist, the LEFs and the synthesis area report
floorplan_INPUTS = $(NETLIST) $(SYNTH_AREA) flow/floorplan.py flow/floorplan.tcl flow/views.tcl $(PLACE_LEFS) \
	$(PLACE_LIBS)
floorplan_WORDS = $(TOP) $(LANES) $(foreach name,$(PLACE_SETTINGS),$($(name))) $(PNR_FLOORPLAN) \
	$(filter-out 0,$(PLACE_TABLE_GAP)) $(if $(filter 6,$(LANES)),$(PLACE_STACK_OFFSET) $(PLACE_STACK_END))

$(PLACE_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(PLACE_DIR)/reports
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --top $(TOP) --lanes $(LANES) --area-report $(SYNTH_AREA) \
	    $(addprefix --lef ,$(PLACE_LEFS)) --utilization $(PLACE_UTILIZATION) --aspect $(PLACE_ASPECT) \
	    --inset $(PLACE_INSET) --halo $(PLACE_HALO) --min-channel $(PLACE_MIN_CHANNEL) \
	    $(if $(filter-out 0,$(PLACE_TABLE_GAP)),--table-gap $(PLACE_TABLE_GAP)) \
	    $(if $(filter 6,$(LANES)),--stack-offset $(PLACE_STACK_OFFSET) --stack-end $(PLACE_STACK_END)) \
	    --core-width $(PLACE_CORE_WIDTH) --core-height $(PLACE_CORE_HEIGHT) \
	    --json $(PLACE_DIR)/floorplan_geometry.json --tcl $(PLACE_DIR)/floorplan_geometry.tcl \
	    | tee $(PLACE_DIR)/reports/1_floorplan.txt
	$(call place_stage,$(PNR_FLOORPLAN),1_floorplan)

# macros, keep-outs and pins
macros_pins_INPUTS = $(PLACE_DIR)/1_floorplan.odb $(PLACE_DIR)/floorplan_geometry.tcl flow/macros_pins.tcl
macros_pins_WORDS = $(PNR_MACROS_PINS)

$(PLACE_DIR)/2_macros_pins.odb: $(STAMPS)/macros_pins.sum
	$(call place_stage,$(PNR_MACROS_PINS),2_macros_pins)

# every flop to its scan twin, scan pins held low
scan_swap_INPUTS = $(PLACE_DIR)/2_macros_pins.odb flow/scan_swap.tcl
scan_swap_WORDS = $(PNR_SCAN_SWAP)

$(PLACE_DIR)/3_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call place_stage,$(PNR_SCAN_SWAP),3_scan_swap)
	grep -E '^scan swap' $(PLACE_DIR)/3_scan_swap.log

# power grid
power_grid_INPUTS = $(PLACE_DIR)/3_scan_swap.odb flow/power_grid.tcl
power_grid_WORDS = $(PNR_POWER_GRID)

$(PLACE_DIR)/4_power_grid.odb: $(STAMPS)/power_grid.sum
	$(call place_stage,$(PNR_POWER_GRID),4_power_grid)

# global placement and its timing at the slow corner
global_place_INPUTS = $(PLACE_DIR)/4_power_grid.odb $(SDC_FUNC) flow/global_place.tcl $(POST_GLOBAL_PLACE_TCL)
global_place_WORDS = $(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	$(PNR_GLOBAL_PLACE) $(PLACE_PAD_LOADS)

$(PLACE_DIR)/5_global_place.odb: $(STAMPS)/global_place.sum
	$(call place_stage,$(PNR_GLOBAL_PLACE),5_global_place)
	$(call sdc_matched,5_global_place)
	cat $(PLACE_DIR)/reports/5_global_place.slack.rpt

# scan chains by location
scan_stitch_INPUTS = $(PLACE_DIR)/5_global_place.odb $(SDC_FUNC) flow/scan_stitch.tcl
scan_stitch_WORDS = $(SYNC_FIRST_STAGE) $(PNR_SCAN_STITCH)

$(PLACE_DIR)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call place_stage,$(PNR_SCAN_STITCH),6_scan_stitch)
	$(call sdc_matched,6_scan_stitch)
	grep -E '^chain ' $(PLACE_DIR)/6_scan_stitch.log

# clock gates of the core clock are copied until each copy drives a group of nearby sinks, no more than one
# leaf of the tree, so that the tree puts a single buffer below each gate (span in um, width plus height)
CLOCK_GATE_SPLIT_PORTS := clk
CLOCK_GATE_MAX_SINKS := 8
CLOCK_GATE_MAX_SPAN := 200
CLOCK_GATE_SETTINGS := CLOCK_GATE_SPLIT_PORTS CLOCK_GATE_MAX_SINKS CLOCK_GATE_MAX_SPAN
CLOCK_GATE_ENV = $(foreach name,$(CLOCK_GATE_SETTINGS),$(name)='$($(name))')

split_clock_gates_INPUTS = $(PLACE_DIR)/6_scan_stitch.odb $(SDC_FUNC) flow/split_clock_gates.tcl
split_clock_gates_WORDS = $(CLOCK_GATE_CELL) $(foreach name,$(CLOCK_GATE_SETTINGS),$($(name))) $(PNR_SPLIT_CLOCK_GATES)

$(PLACE_DIR)/6_1_split_clock_gates.odb: $(STAMPS)/split_clock_gates.sum
	$(call place_stage,$(CLOCK_GATE_ENV) $(PNR_SPLIT_CLOCK_GATES),6_1_split_clock_gates)
	$(call sdc_matched,6_1_split_clock_gates)
	grep -E '^clock gates' $(PLACE_DIR)/6_1_split_clock_gates.log

$(PLACE_DIR)/%.def: $(PLACE_DIR)/%.odb ;
$(PLACE_DIR)/floorplan_geometry.tcl: $(PLACE_DIR)/1_floorplan.odb ;

.PHONY: floorplan place
floorplan: $(PLACE_DIR)/2_macros_pins.odb
place: $(PLACE_DIR)/6_1_split_clock_gates.odb

# floorplan and scan targets on the placed design; FLOORPLAN_TARGETS replaces the outline's targets for a derivative
FLOORPLAN_TARGETS :=
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(PLACE_LEFS)) $(FLOORPLAN_TARGETS) \
	$(foreach name,PLACE_UTILIZATION PLACE_ASPECT PLACE_INSET PLACE_HALO PLACE_MIN_CHANNEL MIN_ROUTING_LAYER \
	    MAX_ROUTING_LAYER,--setting $(name)=$($(name))) --first-stage '$(SYNC_FIRST_STAGE)'
FLOORPLAN_DEFS = --floorplan-def $(PLACE_DIR)/1_floorplan.def --placed-def $(PLACE_DIR)/6_1_split_clock_gates.def

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(PLACE_DIR)/1_floorplan.def $(PLACE_DIR)/6_1_split_clock_gates.def
	$(CHECK_FLOORPLAN) $(FLOORPLAN_DEFS)

# each planted fault must fail the check in its own group
FLOORPLAN_FAULTS := orientation:orientation pin_side:pins halo:keep-outs chain_link:chains chain_end:chains \
	top_metal2:routing-layers core_rows:utilization settings:settings

check-floorplan-selftest: $(PLACE_DIR)/1_floorplan.def $(PLACE_DIR)/6_1_split_clock_gates.def
	@for pair in $(FLOORPLAN_FAULTS); do \
	    fault=$${pair%%:*}; group=$${pair#*:}; folder=$(PLACE_DIR)/selftest/$$fault; \
	    $(PYTHON) scripts/break_floorplan.py --fault $$fault $(FLOORPLAN_DEFS) --out $$folder; \
	    extra=; if [ $$fault = settings ]; then extra='--setting PLACE_HALO=5'; fi; \
	    if $(CHECK_FLOORPLAN) $$extra --floorplan-def $$folder/floorplan.def --placed-def $$folder/placed.def \
	        > $$folder/check.log 2>&1; then \
	        echo "check_floorplan passed the planted fault $$fault"; exit 1; \
	    fi; \
	    if ! grep -q "^MISS $$group:" $$folder/check.log; then \
	        echo "check_floorplan failed on $$fault without a $$group miss:"; cat $$folder/check.log; exit 1; \
	    fi; \
	    echo "fault $$fault: $$(grep -m1 "^MISS $$group:" $$folder/check.log)"; \
	done

# constraints and taps of the placed design against the limits
.PHONY: early-place
early-place: $(PLACE_DIR)/6_1_split_clock_gates.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(PLACE_DIR)/early

# picture of the placed design for the documents
PICTURE_WIDTH := 900
LAYOUT_PICTURE := doc/layout.png

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/6_1_split_clock_gates.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACE_LEFS='$(PLACE_LEFS)' PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	test -s $@

.PHONY: layout-picture
layout-picture: $(PLACE_DIR)/layout.png
	test $$(stat -c %s $<) -lt 307200
	cp $< $(LAYOUT_PICTURE)

.PHONY: clean-place
clean-place:
	rm -rf $(PLACE_DIR) $(foreach stage,floorplan macros_pins scan_swap power_grid global_place scan_stitch \
	    split_clock_gates, \
	    $(STAMPS)/$(stage).sum)

# back end: repair after placement, clock tree, routing, final views and GDS; each stage reads the last one's database
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
REPAIR_CORNERS := slow fast
FINAL_CORNERS := slow typ fast

# repair after placement
MAX_FANOUT := 8
TIE_MAX_FANOUT := 8
SLEW_MARGIN := 10
CAP_MARGIN := 10

# clock tree and timing repair
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW := 0.25
CTS_MAX_SLEW := 0.15
CTS_REHOME_BLOCKED := 0
# registers moved off a leaf net across a macro go to the nearest leaf whose arrival is within this many ns of the
# tree's mean; 0 takes the nearest leaf
CTS_REHOME_TOLERANCE := 0
SETUP_SLACK_MARGIN := 0.0
HOLD_SLACK_MARGIN := 0.1
KEEP_SCAN_ENABLE_TREE := 0
SRAM_CLOCK_ADVANCE := 0
GATE_BUFFER_RESIZE :=
# buffer sizes that the buffers behind the clock gates may take to meet the arrival of the registers without one,
# after the resize; empty leaves the sizes as they are
GATE_BUFFER_BALANCE :=

# routing
ROUTING_LAYER_ADJUSTMENT := 0.3
ROUTE_MIN_SLACK := -0.1
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 10
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
DETAILED_ROUTE_ITERATIONS := 64

# final views; the extraction rules are nominal, so the slow and fast corners scale their capacitance by the
# spread of the kit's other rule sets
RC_SCALE_SLOW := 1.12
RC_SCALE_TYP := 1
RC_SCALE_FAST := 0.88

# GDS; the SRAMs hold empty placeholder cells
GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt
GDS_MAP := $(PLATFORM_DIR)/sg13g2.map

BACKEND_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MAX_FANOUT TIE_MAX_FANOUT SLEW_MARGIN CAP_MARGIN \
	CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW CTS_REHOME_BLOCKED SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN KEEP_SCAN_ENABLE_TREE SRAM_CLOCK_ADVANCE GATE_BUFFER_RESIZE \
	GATE_BUFFER_BALANCE CTS_REHOME_TOLERANCE \
	ROUTING_LAYER_ADJUSTMENT \
	ROUTE_MIN_SLACK ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS DETAILED_ROUTE_ITERATIONS RC_SCALE_SLOW RC_SCALE_TYP \
	RC_SCALE_FAST
BACKEND_ENV = DESIGN_NAME=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_LEFS='$(PLACE_LEFS)' RCX_RULES=$(RCX_RULES) \
	$(foreach name,$(BACKEND_SETTINGS),$(name)='$($(name))')
BACKEND_INPUTS = flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PLACE_LEFS) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) \
	$(SRAM_LIBS_SLOW) $(SRAM_LIBS_TYP) $(SRAM_LIBS_FAST)
BACKEND_WORDS = $(TOP) $(RCX_RULES) $(foreach name,$(BACKEND_SETTINGS),$($(name)))

# $(call backend_stage,COMMAND,FOLDER,STAGE,INPUT,CORNERS)
backend_stage = @echo "$(3): $(1)"; mkdir -p $(2); \
	STAGE_INPUT=$(4) STAGE_DIR=$(2) PNR_CORNERS='$(5)' $(BACKEND_ENV) $(1) > $(2)/$(3).log 2>&1 || \
	{ tail -n 20 $(2)/$(3).log; exit 1; }; \
	! grep -E '$(PNR_SDC_UNMATCHED)' $(2)/$(3).log

# ports buffered, ties shared within the fanout limit, scan_en tree, limits
repair_place_INPUTS = $(PLACE_DIR)/6_1_split_clock_gates.odb flow/repair_place.tcl $(BACKEND_INPUTS)
repair_place_WORDS = $(BACKEND_WORDS) $(REPAIR_CORNERS) $(PNR_REPAIR_PLACE)

$(CTS_DIR)/7_repair_place.odb: $(STAMPS)/repair_place.sum
	$(call backend_stage,$(PNR_REPAIR_PLACE),$(CTS_DIR),7_repair_place,$(PLACE_DIR)/6_1_split_clock_gates.odb,$(REPAIR_CORNERS))

# clock trees, then setup and hold in both modes at both corners
clock_tree_INPUTS = $(CTS_DIR)/7_repair_place.odb flow/clock_tree.tcl $(BACKEND_INPUTS)
clock_tree_WORDS = $(BACKEND_WORDS) $(REPAIR_CORNERS) $(PNR_CLOCK_TREE)

$(CTS_DIR)/8_clock_tree.odb: $(STAMPS)/clock_tree.sum
	$(call backend_stage,$(PNR_CLOCK_TREE),$(CTS_DIR),8_clock_tree,$(CTS_DIR)/7_repair_place.odb,$(REPAIR_CORNERS))
	cat $(CTS_DIR)/reports/8_clock_tree.sinks.rpt $(CTS_DIR)/reports/8_clock_tree.slack.rpt

# global route and repair, antennas, fillers, detailed route
route_INPUTS = $(CTS_DIR)/8_clock_tree.odb flow/route.tcl $(BACKEND_INPUTS)
route_WORDS = $(BACKEND_WORDS) $(REPAIR_CORNERS) $(PNR_ROUTE)

$(ROUTE_DIR)/10_detail_route.odb: $(STAMPS)/route.sum
	$(call backend_stage,$(PNR_ROUTE),$(ROUTE_DIR),10_detail_route,$(CTS_DIR)/8_clock_tree.odb,$(REPAIR_CORNERS))
	cat $(ROUTE_DIR)/reports/9_global_route.slack.rpt $(ROUTE_DIR)/reports/10_detail_route.route.rpt

# database, DEF and netlist for sign-off, parasitics and timing of each corner
finish_INPUTS = $(ROUTE_DIR)/10_detail_route.odb flow/finish.tcl $(BACKEND_INPUTS)
finish_WORDS = $(BACKEND_WORDS) $(FINAL_CORNERS) $(PNR_FINISH)

$(FINAL_DIR)/$(TOP).odb: $(STAMPS)/finish.sum
	$(call backend_stage,$(PNR_FINISH),$(FINAL_DIR),11_final,$(ROUTE_DIR)/10_detail_route.odb,$(FINAL_CORNERS))
	cat $(FINAL_DIR)/reports/11_final.sinks.rpt $(FINAL_DIR)/reports/11_final.slack.rpt

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb ;

# unconstrained endpoints, unclocked registers and loops fail the final views, which stay for a look
$(FINAL_DIR)/constrained: $(FINAL_DIR)/$(TOP).odb
	@for mode in func shift; do \
	    report=$(FINAL_DIR)/reports/11_check_setup.$$mode.rpt; \
	    if [ ! -f $$report ]; then echo "$$report missing"; exit 1; fi; \
	    if [ -s $$report ]; then echo "$$mode constraints leave gaps:"; cat $$report; exit 1; fi; \
	done
	touch $@

$(CTS_DIR)/%.def: $(CTS_DIR)/%.odb ;
$(ROUTE_DIR)/%.def: $(ROUTE_DIR)/%.odb ;

# layout of every cell and SRAM merged into the routed DEF
gds_INPUTS = $(FINAL_DIR)/$(TOP).def flow/gds.py $(PLACE_LEFS) $(GDS_FILES) $(GDS_TECH) $(GDS_MAP)
gds_WORDS = $(GDS_ALLOW_EMPTY)

$(FINAL_DIR)/$(TOP).gds: $(STAMPS)/gds.sum
	$(PYTHON) flow/gds.py --def $(FINAL_DIR)/$(TOP).def $(addprefix --lef ,$(PLACE_LEFS)) --tech $(GDS_TECH) \
	    --map $(GDS_MAP) $(addprefix --gds ,$(GDS_FILES)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(FINAL_DIR)/gds.log 2>&1 || { cat $(FINAL_DIR)/gds.log; exit 1; }

.PHONY: cts route final gds clean-backend
cts: $(CTS_DIR)/8_clock_tree.odb
route: $(ROUTE_DIR)/10_detail_route.odb
final: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/constrained
gds: $(FINAL_DIR)/$(TOP).gds

clean-backend:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(foreach stage,repair_place clock_tree route finish gds, \
	    $(STAMPS)/$(stage).sum)

# own checks on the final layout: scan shift, clock skew and slew, top metals, reset from the unknown state and
# the hazard-path slack report; CHECK_ON=place runs them on the placed design, with its netlist written from
# the DEF, the top metals read from the DEF, parasitics estimated and ideal clocks in the slack report
# the checks read the layout where it lies and build nothing, so that a check never starts the flow; a missing
# input fails the check
CHECK_DIR := $(BUILD)/checks
CHECK_ON ?= final
CHECK_THREADS := 4
CHECK_LEFS := $(PLACE_LEFS)
CHECK_SET_RC := $(PLATFORM_DIR)/setRC.tcl
CHECK_MAP := $(PLATFORM_DIR)/sg13g2.map
SCAN_CHAINS := $(PLACE_DIR)/reports/6_scan_chains.txt
PLACE_NETLIST := $(CHECK_DIR)/place/$(TOP).v
ifeq ($(CHECK_ON),place)
CHECK_DEF := $(PLACE_DIR)/6_1_split_clock_gates.def
CHECK_NETLIST := $(PLACE_NETLIST)
CHECK_LAYOUT := $(PLACE_DIR)/6_1_split_clock_gates.def
CHECK_CLOCKS := ideal
SPEF_slow :=
SPEF_fast :=
else
CHECK_DEF := $(FINAL_DIR)/$(TOP).def
CHECK_NETLIST := $(FINAL_DIR)/$(TOP).v
CHECK_LAYOUT := $(FINAL_DIR)/$(TOP).gds
CHECK_CLOCKS := propagated
SPEF_slow := $(FINAL_DIR)/$(TOP).slow.spef
SPEF_fast := $(FINAL_DIR)/$(TOP).fast.spef
endif
CHECK_OUT := $(CHECK_DIR)/$(CHECK_ON)
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_LIBS_slow := $(LIB_SLOW) $(SRAM_LIBS_SLOW)
CHECK_LIBS_fast := $(LIB_FAST) $(SRAM_LIBS_FAST)
CHECK_SDC_func := $(SDC_FUNC)
CHECK_SDC_shift := $(SDC_SHIFT)
CHECK_PNR = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_ENV = CHECK_LEFS='$(CHECK_LEFS)' CHECK_DEF=$(CHECK_DEF) CHECK_SET_RC=$(CHECK_SET_RC)
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call check_inputs,FILES)
check_inputs = @for file in $(1); do test -s $$file || { echo "FAIL: $$file missing"; exit 1; }; done

# scan shift: a pattern flushed through every chain, compared at the scan outputs after each chain's length
.PHONY: check-scan-shift check-scan-shift-selftest
check-scan-shift:
	$(if $(filter $(PLACE_NETLIST),$(CHECK_NETLIST)),$(call check_inputs,$(CHECK_DEF)))
	$(if $(filter $(PLACE_NETLIST),$(CHECK_NETLIST)),mkdir -p $(CHECK_DIR)/place && CHECK_LEFS='$(CHECK_LEFS)' \
	    CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST_OUT=$(PLACE_NETLIST) $(CHECK_PNR) scripts/write_netlist.tcl \
	    > $(PLACE_NETLIST).log 2>&1)
	$(call check_inputs,$(CHECK_NETLIST) $(SCAN_CHAINS))
	mkdir -p $(CHECK_OUT)/scan
	$(PYTHON) scripts/scan_shift.py stimulus --chains $(SCAN_CHAINS) --stimulus $(CHECK_OUT)/scan/stimulus.txt \
	    --cycles $(CHECK_OUT)/scan/cycles.txt
	$(PYTHON) scripts/scan_shift.py models --cells $(KIT_CELL_MODELS) --out $(CHECK_OUT)/scan/cells.v
	printf '%s\n' $(CHECK_OUT)/scan/cells.v $(KIT_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.v \
	    > $(CHECK_OUT)/scan/files.f
	$(call simulate,$(CHECK_OUT)/scan/files.f,scan_shift_tb,+stimulus=$(CHECK_OUT)/scan/stimulus.txt \
	    +response=$(CHECK_OUT)/scan/response.txt +cycles=$$(cat $(CHECK_OUT)/scan/cycles.txt)) \
	    > $(CHECK_OUT)/scan/sim.log 2>&1 || { tail -n 20 $(CHECK_OUT)/scan/sim.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py compare --chains $(SCAN_CHAINS) --response $(CHECK_OUT)/scan/response.txt

# one flop left out of chain 3, then chain 3 held low in its middle: each must fail chain 3 alone
check-scan-shift-selftest: check-scan-shift
	@for fault in scan_skip scan_open; do \
	    folder=$(CHECK_OUT)/selftest/$$fault; mkdir -p $$folder; \
	    $(PYTHON) scripts/netlist_faults.py --netlist $(CHECK_NETLIST) --fault $$fault --chains $(SCAN_CHAINS) \
	        --chain 3 --out $$folder/$(TOP).v; \
	    if $(MAKE) --no-print-directory check-scan-shift CHECK_NETLIST=$$folder/$(TOP).v CHECK_OUT=$$folder \
	        > $$folder/check.log 2>&1; then \
	        echo "scan shift passed the planted fault $$fault"; exit 1; \
	    fi; \
	    if ! grep -q '^FAIL scan shift: 1 of 8' $$folder/check.log || ! grep -qE '^ +3 .* FAIL' $$folder/check.log; then \
	        echo "scan shift failed on $$fault without failing chain 3 alone:"; cat $$folder/check.log; exit 1; \
	    fi; \
	    echo "fault $$fault: $$(grep -E '^ +3 .* FAIL' $$folder/check.log)"; \
	done

# clock skew over the core clock's registers, SRAMs and gates against the limit, the skew over its registers alone
# beside it, and slew along every clock tree against the SDC
SKEW_LIMIT_NS := 0.6
SKEW_MODES := func
CLOCK_GATE_PATTERN := sg13g2_*lgcp_*

# $(call clock_run,CORNER,MODE)
clock_run = $(CHECK_ENV) CHECK_LIBS='$(CHECK_LIBS_$(1))' CHECK_CORNER=$(1) CHECK_MODE=$(2) \
	CHECK_SDC='$(CHECK_SDC_$(2))' CHECK_SPEF='$(SPEF_$(1))' CHECK_OUT=$(CHECK_OUT)/clock SKEW_CLOCK=clk \
	SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) SKEW_MODES='$(SKEW_MODES)' CLOCK_GATE_PATTERN='$(CLOCK_GATE_PATTERN)' \
	$(CHECK_PNR) scripts/clock_skew.tcl > $(CHECK_OUT)/clock/$(1).$(2).log 2>&1

.PHONY: check-clock-skew check-clock-skew-selftest
check-clock-skew:
	$(call check_inputs,$(CHECK_DEF) $(SPEF_slow) $(SPEF_fast))
	mkdir -p $(CHECK_OUT)/clock
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	    $(call clock_run,$(corner),$(mode)) || status=1; \
	    grep -vE '^(\[(INFO|WARNING)|OpenROAD|Features|This program|license|\s*$$)' \
	        $(CHECK_OUT)/clock/$(corner).$(mode).log || true;)) \
	exit $$status

# a register clocked late through delay cells must fail the skew and be the latest register of the register-only
# skew, and a clock-path slew limit of 10 ps added to both SDCs must fail the slew
check-clock-skew-selftest:
	$(call check_inputs,$(CHECK_DEF))
	@folder=$(CHECK_OUT)/selftest/late_clock; mkdir -p $$folder; \
	CHECK_LEFS='$(CHECK_LEFS)' CHECK_DEF=$(CHECK_DEF) DELAY_CELL=sg13g2_dlygate4sd3_1 DELAY_COUNT=12 \
	    DELAY_PATTERN='u_dwell.snap_a*' BROKEN_DEF=$$folder/$(TOP).def \
	    $(CHECK_PNR) scripts/break_clock.tcl > $$folder/break.log 2>&1 || { cat $$folder/break.log; exit 1; }; \
	if $(MAKE) --no-print-directory check-clock-skew CHECK_DEF=$$folder/$(TOP).def CHECK_OUT=$$folder CHECK_MODES=func \
	    > $$folder/check.log 2>&1; then \
	    echo "clock skew passed a register clocked late"; exit 1; \
	fi; \
	planted=$$(sed -n 's/^planted: \([^ ]*\) .*/\1/p' $$folder/break.log); \
	if [ $$(grep -cF "at $$planted/CLK" $$folder/check.log) -ne 2 ] || ! grep -qE '^  FAIL skew' $$folder/check.log; then \
	    echo "clock skew failed without $$planted as the latest pin at both corners:"; cat $$folder/check.log; exit 1; \
	fi; \
	if [ $$(grep -F "latest register $$planted/CLK" $$folder/check.log | grep -c '^  register-only skew') -ne 2 ]; then \
	    echo "register-only skew without $$planted as the latest register at both corners:"; cat $$folder/check.log; \
	    exit 1; \
	fi; \
	echo "fault late_clock: $$(grep -E '^  (FAIL|register-only) skew' $$folder/check.log | sed 's/, earliest.*//' | tr '\n' ' ')"
	@folder=$(CHECK_OUT)/selftest/slew_limit; mkdir -p $$folder; \
	for mode in $(CHECK_MODES); do \
	    sdc=$$folder/$$mode.sdc; \
	    case $$mode in func) cp $(SDC_FUNC) $$sdc;; shift) cp $(SDC_SHIFT) $$sdc;; esac; \
	    echo 'set_max_transition -clock_path 0.01 [all_clocks]' >> $$sdc; \
	done; \
	if $(MAKE) --no-print-directory check-clock-skew CHECK_OUT=$$folder CHECK_SDC_func=$$folder/func.sdc \
	    CHECK_SDC_shift=$$folder/shift.sdc SKEW_LIMIT_NS=1000 > $$folder/check.log 2>&1; then \
	    echo "clock slew passed a limit of 10 ps"; exit 1; \
	fi; \
	if [ $$(grep -cE '^  FAIL slew' $$folder/check.log) -ne 8 ]; then \
	    echo "clock slew did not fail every clock at every corner and mode:"; cat $$folder/check.log; exit 1; \
	fi; \
	echo "fault slew_limit: $$(grep -cE '^  FAIL slew' $$folder/check.log) clock, corner and mode runs over"

# top metals: nothing on TopMetal2, and the wide-line space on TopMetal1 and TopMetal2
TOP_METAL_READ = $(if $(filter %.def,$(CHECK_LAYOUT)),$(addprefix --lef ,$(CHECK_LEFS)) --map $(CHECK_MAP))

.PHONY: check-top-metals check-top-metals-selftest
check-top-metals:
	$(call check_inputs,$(CHECK_LAYOUT))
	$(PYTHON) scripts/top_metals.py check --layout $(CHECK_LAYOUT) --top $(TOP) $(TOP_METAL_READ)

# one TopMetal2 shape, then two 6 um TopMetal1 lines 4 um apart over 60 um: each must fail its own line
check-top-metals-selftest:
	$(call check_inputs,$(CHECK_LAYOUT))
	@for pair in topmetal2:'FAIL topmetal2' wide:'FAIL topmetal1 wide lines'; do \
	    fault=$${pair%%:*}; expected=$${pair#*:}; folder=$(CHECK_OUT)/selftest/$$fault; mkdir -p $$folder; \
	    $(PYTHON) scripts/top_metals.py plant --layout $(CHECK_LAYOUT) --top $(TOP) $(TOP_METAL_READ) \
	        --fault $$fault --out $$folder/$(TOP).gds; \
	    if $(PYTHON) scripts/top_metals.py check --layout $$folder/$(TOP).gds --top $(TOP) > $$folder/check.log 2>&1; then \
	        echo "top metals passed the planted fault $$fault"; exit 1; \
	    fi; \
	    grep -q "^$$expected" $$folder/check.log || { cat $$folder/check.log; exit 1; }; \
	    echo "fault $$fault: $$(grep "^$$expected" $$folder/check.log)"; \
	done

# reset from the unknown state: the synthesized netlist, both resets at their minimum length, clocks running
RESET_NETLIST := $(NETLIST)
RESET_OUT := $(CHECK_DIR)/reset

.PHONY: check-reset check-reset-selftest
check-reset:
	$(call check_inputs,$(RESET_NETLIST))
	mkdir -p $(RESET_OUT)
	printf '%s\n' $(KIT_CELL_MODELS) $(KIT_MODELS) $(RESET_NETLIST) tests/reset_x_tb.v > $(RESET_OUT)/files.f
	@status=0; $(call simulate,$(RESET_OUT)/files.f,reset_x_tb,) > $(RESET_OUT)/sim.log 2>&1 || status=$$?; \
	grep -vE '^ +Time:' $(RESET_OUT)/sim.log || true; exit $$status

# the drv_abort register without its reset must show drv_abort unknown
check-reset-selftest:
	$(call check_inputs,$(RESET_NETLIST))
	@folder=$(RESET_OUT)/selftest/reset_drop; mkdir -p $$folder; \
	$(PYTHON) scripts/netlist_faults.py --netlist $(RESET_NETLIST) --fault reset_drop --port drv_abort \
	    --out $$folder/$(TOP).v; \
	if $(MAKE) --no-print-directory check-reset RESET_NETLIST=$$folder/$(TOP).v RESET_OUT=$$folder \
	    > $$folder/check.log 2>&1; then \
	    echo "reset check passed a register without reset"; exit 1; \
	fi; \
	grep -q '^ERROR: drv_abort unknown' $$folder/check.log || { cat $$folder/check.log; exit 1; }; \
	echo "fault reset_drop: $$(grep '^ERROR: drv_abort' $$folder/check.log)"

# worst setup and hold slack of the hazard paths at both corners, written to the documents; the check fails on a
# negative slack and on any exception of the functional mode that covers these paths
HAZARD_RST := doc/hazard_paths.rst
HAZARD_PERIOD := 7.2727
HAZARD_SDC := $(SDC_FUNC)
HAZARD_CUT_PERIOD := 6.2727

# $(call hazard_run,CORNER)
hazard_run = $(CHECK_ENV) CHECK_LIBS='$(CHECK_LIBS_$(1))' CHECK_CORNER=$(1) CHECK_SDC='$(HAZARD_SDC)' \
	CHECK_SPEF='$(SPEF_$(1))' CHECK_CLOCKS=$(CHECK_CLOCKS) HAZARD_TSV=$(CHECK_OUT)/hazard/$(1).tsv \
	$(CHECK_PNR) scripts/hazard_paths.tcl > $(CHECK_OUT)/hazard/$(1).log 2>&1 \
	|| { tail -n 20 $(CHECK_OUT)/hazard/$(1).log; exit 1; }

.PHONY: check-hazard-paths check-hazard-paths-selftest
check-hazard-paths:
	$(call check_inputs,$(CHECK_DEF) $(SPEF_slow) $(SPEF_fast) $(HAZARD_SDC))
	mkdir -p $(CHECK_OUT)/hazard
	rm -f $(CHECK_OUT)/hazard/slow.tsv $(CHECK_OUT)/hazard/fast.tsv
	$(call hazard_run,slow)
	$(call hazard_run,fast)
	$(PYTHON) scripts/hazard_paths.py --timing $(CHECK_OUT)/hazard/slow.tsv $(CHECK_OUT)/hazard/fast.tsv \
	    --out $(HAZARD_RST) --period $(HAZARD_PERIOD)

# $(call hazard_fault,FAULT,SETTINGS): the check must fail with the fault's expected line, and every FAIL line
# must match its allowed pattern
hazard_fault = if $(MAKE) --no-print-directory check-hazard-paths CHECK_OUT=$$folder \
	    HAZARD_RST=$$folder/hazard_paths.rst $(2) > $$folder/check.log 2>&1; then \
	    echo "hazard paths passed the planted fault $(1)"; exit 1; \
	fi; \
	if ! grep -qE '$(hazard_expected_$(1))' $$folder/check.log \
	    || grep '^FAIL' $$folder/check.log | grep -qvE '$(hazard_allowed_$(1))'; then \
	    echo "hazard paths failed on $(1) for another reason:"; cat $$folder/check.log; exit 1; \
	fi; \
	echo "fault $(1): $$(grep -m1 -E '$(hazard_expected_$(1))' $$folder/check.log)"
hazard_expected_lane_en_missing = ^FAIL hazard paths: lane_en, .*: no startpoint found$$
hazard_allowed_lane_en_missing = ^FAIL hazard paths: lane_en,
hazard_expected_lane_en_multicycle = ^FAIL hazard paths: lane_en, [^:]*, slow: covered by set_multicycle_path -setup
hazard_allowed_lane_en_multicycle = ^FAIL hazard paths: lane_en,
hazard_expected_abort_through = ^FAIL hazard paths: abort, mid-die to east, slow: covered by set_false_path -hold
hazard_allowed_abort_through = ^FAIL hazard paths: abort, mid-die to east,
hazard_expected_period_cut = ^FAIL hazard paths: [^:]*, setup slow: negative slack -
hazard_allowed_period_cut = ^FAIL hazard paths: [^:]*, setup (slow|fast): negative slack -

# the lane_en register renamed, so that its group finds no path; a multicycle path from that register, then a
# hold false path through the mid-die stage's output, each appended to a copy of the SDC; the clk period cut by
# 1 ns, so that the abort pipeline's first hop misses setup
check-hazard-paths-selftest:
	$(call check_inputs,$(CHECK_DEF) $(HAZARD_SDC))
	@folder=$(CHECK_OUT)/selftest/lane_en_missing; mkdir -p $$folder; \
	sed 's/u_frame_ctrl\.lane_en\$$/u_frame_ctrl.lane_enable_copy$$/g' $(CHECK_DEF) > $$folder/$(TOP).def; \
	$(call hazard_fault,lane_en_missing,CHECK_DEF=$$folder/$(TOP).def)
	@folder=$(CHECK_OUT)/selftest/lane_en_multicycle; mkdir -p $$folder; \
	cp $(HAZARD_SDC) $$folder/func.sdc; \
	printf '%s\n' 'set_multicycle_path -setup 2 -from [get_cells {u_frame_ctrl.lane_en$$*}]' \
	    'set_multicycle_path -hold 1 -from [get_cells {u_frame_ctrl.lane_en$$*}]' >> $$folder/func.sdc; \
	$(call hazard_fault,lane_en_multicycle,HAZARD_SDC=$$folder/func.sdc)
	@folder=$(CHECK_OUT)/selftest/abort_through; mkdir -p $$folder; \
	cp $(HAZARD_SDC) $$folder/func.sdc; \
	echo 'set_false_path -hold -through [get_nets {u_abort.middle_hit}]' >> $$folder/func.sdc; \
	$(call hazard_fault,abort_through,HAZARD_SDC=$$folder/func.sdc)
	@folder=$(CHECK_OUT)/selftest/period_cut; mkdir -p $$folder; \
	sed 's/^\(create_clock -name clk -period \)[0-9.]*/\1$(HAZARD_CUT_PERIOD)/' $(HAZARD_SDC) > $$folder/func.sdc; \
	grep -q '^create_clock -name clk -period $(HAZARD_CUT_PERIOD) ' $$folder/func.sdc \
	    || { echo "clk period not cut in $$folder/func.sdc"; exit 1; }; \
	$(call hazard_fault,period_cut,HAZARD_SDC=$$folder/func.sdc)

.PHONY: checks checks-selftest
checks: check-scan-shift check-clock-skew check-top-metals check-reset check-hazard-paths
checks-selftest: check-scan-shift-selftest check-clock-skew-selftest check-top-metals-selftest check-reset-selftest \
	check-hazard-paths-selftest

# netlist of the stitched placement, for the equivalence proof in CI
$(PLACE_DIR)/6_scan_stitch.v: $(PLACE_DIR)/6_scan_stitch.odb scripts/write_netlist.tcl
	CHECK_LEFS='$(PLACE_LEFS)' CHECK_DEF=$(PLACE_DIR)/6_scan_stitch.def CHECK_NETLIST_OUT=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl > $@.log 2>&1

# continuous integration: placement with scan, its own checks, the early sign-off and the proof of the stitched netlist
CI_TARGETS += place check-floorplan check-floorplan-selftest early-place equiv-place

# sign-off of release 1.0: the flow to GDS, the hand-off views, the project's own checks and the sign-off command,
# which compares the committed views with the ones just built; every part runs, and the target fails if any of them
# failed
.PHONY: signoff-1.0
signoff-1.0: gds
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory -k $(call port_tests,1.0) reset-transfer-1.0 || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# hand-off views
# the final layout's GDS, netlist and parasitics, an abstract, a timing model at the slow and at the fast corner
# and the constraints of both modes, each read back by the tool that takes it in
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_COMMITTED := views
VIEWS_THREADS := 4
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_CORNERS := slow fast
VIEW_NAME_slow := $(TOP)_slow_1p08V_125C
VIEW_NAME_fast := $(TOP)_fast_1p32V_m40C
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME_$(corner)).lib)
VIEW_SDCS := $(VIEWS_DIR)/$(TOP).func.sdc $(VIEWS_DIR)/$(TOP).shift.sdc
VIEW_SPEFS := $(foreach corner,$(FINAL_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).spef)
VIEW_COPIES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS)
VIEW_ENV = DESIGN_NAME=$(TOP) PLACE_LEFS='$(PLACE_LEFS)' STAGE_INPUT=$(FINAL_DIR)/$(TOP).odb VIEW_WORK=$(VIEWS_WORK)

$(foreach corner,$(FINAL_CORNERS),$(FINAL_DIR)/$(TOP).$(corner).spef): $(FINAL_DIR)/$(TOP).odb ;

# GDS, netlist and parasitics as signed off
$(VIEW_COPIES): $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# abstract: pins as placed, supply pins on TopMetal1, every used layer closed, TopMetal2 free
VIEW_SUPPLY_LAYER := TopMetal1
VIEW_OPEN_LAYER := TopMetal2
VIEW_OBS_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
view_abstract_INPUTS = $(FINAL_DIR)/$(TOP).odb flow/abstract.tcl $(PLACE_LEFS)
view_abstract_WORDS = $(PNR_ABSTRACT)

$(VIEW_LEF): $(STAMPS)/view_abstract.sum
	@echo "abstract: $(PNR_ABSTRACT)"; mkdir -p $(VIEWS_WORK)
	@$(VIEW_ENV) VIEW_DATABASE=$(FINAL_DIR)/$(TOP).odb VIEW_LEF=$@ $(PNR_ABSTRACT) > $(VIEWS_WORK)/abstract.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }

# timing models, one corner a session, from the functional constraints without the input drivers, which the
# model would otherwise count into every arc
$(VIEWS_WORK)/func.model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $@

VIEW_COMPARE_PORTS := smp_data[0] res_ready reg_wdata[0] drv_data[0] res_data[0] reg_rdata[0]
VIEW_COMPARE_TOLERANCE_PS := 10
VIEW_LIBS_slow := $(LIB_SLOW) $(SRAM_LIBS_SLOW)
VIEW_LIBS_fast := $(LIB_FAST) $(SRAM_LIBS_FAST)
view_model_inputs = $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).$(1).spef $(VIEWS_WORK)/func.model.sdc \
	flow/timing_model.tcl flow/corners.tcl $(PLACE_LEFS) $(VIEW_LIBS_$(1))
view_model_slow_INPUTS = $(call view_model_inputs,slow)
view_model_slow_WORDS = $(VIEW_NAME_slow) $(VIEW_COMPARE_PORTS) $(PNR_TIMING_MODEL)
view_model_fast_INPUTS = $(call view_model_inputs,fast)
view_model_fast_WORDS = $(VIEW_NAME_fast) $(VIEW_COMPARE_PORTS) $(PNR_TIMING_MODEL)

# $(call timing_model,CORNER)
timing_model = @echo "timing model $(1): $(PNR_TIMING_MODEL)"; \
	$(VIEW_ENV) PNR_CORNERS=$(1) SDC_FUNC=$(VIEWS_WORK)/func.model.sdc VIEW_SPEF=$(FINAL_DIR)/$(TOP).$(1).spef \
	    VIEW_NAME=$(VIEW_NAME_$(1)) VIEW_LIB=$@ VIEW_COMPARE_PORTS='$(VIEW_COMPARE_PORTS)' \
	    $(PNR_TIMING_MODEL) > $(VIEWS_WORK)/model_$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/model_$(1).log; exit 1; }; \
	grep -E '^(\[WARNING|nominal)' $(VIEWS_WORK)/model_$(1).log || true

$(VIEWS_DIR)/$(VIEW_NAME_slow).lib: $(STAMPS)/view_model_slow.sum
	$(call timing_model,slow)

$(VIEWS_DIR)/$(VIEW_NAME_fast).lib: $(STAMPS)/view_model_fast.sum
	$(call timing_model,fast)

$(VIEWS_WORK)/block_%.json: $(VIEWS_DIR)/$$(VIEW_NAME_$$*).lib ;

# constraints of both modes with every corner loaded, written out with the port budgets resolved
view_sdc_INPUTS = $(FINAL_DIR)/$(TOP).odb $(foreach corner,$(FINAL_CORNERS),$(FINAL_DIR)/$(TOP).$(corner).spef) \
	$(SDC_FUNC) $(SDC_SHIFT) flow/write_sdc.tcl flow/corners.tcl $(PLACE_LEFS) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) \
	$(SRAM_LIBS_SLOW) $(SRAM_LIBS_TYP) $(SRAM_LIBS_FAST)
view_sdc_WORDS = $(FINAL_CORNERS) $(PNR_WRITE_SDC)

$(VIEWS_DIR)/$(TOP).func.sdc: $(STAMPS)/view_sdc.sum
	@echo "constraints: $(PNR_WRITE_SDC)"; mkdir -p $(VIEWS_WORK)
	@$(VIEW_ENV) PNR_CORNERS='$(FINAL_CORNERS)' VIEW_SDC_FUNC=$@ VIEW_SDC_SHIFT=$(VIEWS_DIR)/$(TOP).shift.sdc \
	    VIEW_SPEFS='$(foreach corner,$(FINAL_CORNERS),$(FINAL_DIR)/$(TOP).$(corner).spef)' \
	    $(PNR_WRITE_SDC) > $(VIEWS_WORK)/sdc.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/sdc.log; exit 1; }

$(VIEWS_DIR)/$(TOP).shift.sdc: $(VIEWS_DIR)/$(TOP).func.sdc ;

# read-backs: the abstract with the kit's technology LEF in openroad, the GDS placed through the abstract in
# KLayout, each model and each set of constraints on the final netlist, with the parasitics of every corner, in
# the static timer; a read-back fails on its own faults and on any warning or error of the tool
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEW_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEW_CLOCK_PORTS := clk cfg_clk
VIEW_CASE_PORTS := scan_en test_mode
VIEW_RESET_PORTS := rst_n cfg_rst_n
VIEW_READS := $(VIEWS_WORK)/lef.read $(VIEWS_WORK)/gds.read \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/lib_$(corner).read) $(VIEWS_WORK)/sdc_func.read \
	$(VIEWS_WORK)/sdc_shift.read

# $(call view_read,COMMAND,LOG)
view_read = { $(1) > $(2) 2>&1 && ! grep -qiE '^\[?(warning|error)' $(2); } || \
	{ grep -iE '^(FAIL|\[?(warning|error))' $(2) | head -n 20; echo "read-back failed: $(2)"; false; }

# $(call read_lef,LEF)
read_lef = DESIGN_NAME=$(TOP) VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(1) VIEW_DEF=$(FINAL_DIR)/$(TOP).def \
	PLACE_CORE_WIDTH=$(PLACE_CORE_WIDTH) PLACE_CORE_HEIGHT=$(PLACE_CORE_HEIGHT) PLACE_INSET=$(PLACE_INSET) \
	VIEW_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) VIEW_OPEN_LAYER=$(VIEW_OPEN_LAYER) VIEW_OBS_LAYERS='$(VIEW_OBS_LAYERS)' \
	$(VIEW_OPENROAD) scripts/read_lef_view.tcl

# $(call read_gds,LEF,WORK)
read_gds = $(PYTHON) scripts/read_gds_view.py --top $(TOP) --tech-lef $(TECH_LEF) --lef $(1) \
	--gds $(VIEWS_DIR)/$(TOP).gds --work $(2)

# $(call read_lib,LIB,LIBRARY,WORK)
read_lib = DESIGN_NAME=$(TOP) VIEW_LIB=$(1) VIEW_LIB_NAME=$(2) VIEW_DEF=$(FINAL_DIR)/$(TOP).def VIEW_WORK=$(3) \
	VIEW_CLOCK_PORTS='$(VIEW_CLOCK_PORTS)' VIEW_CASE_PORTS='$(VIEW_CASE_PORTS)' VIEW_RESET_PORTS='$(VIEW_RESET_PORTS)' \
	$(VIEW_STA) scripts/read_liberty_view.tcl

# $(call read_sdc,SDC,SPEFS)
read_sdc = DESIGN_NAME=$(TOP) VIEW_LIBS='$(LIB_SLOW) $(SRAM_LIBS_SLOW)' VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	VIEW_SPEFS='$(2)' VIEW_SDC=$(1) $(VIEW_STA) scripts/read_sdc_view.tcl

$(VIEWS_WORK)/lef.read: $(VIEW_LEF) $(FINAL_DIR)/$(TOP).def scripts/read_lef_view.tcl scripts/def_pins.tcl
	@$(call view_read,$(call read_lef,$<),$(@:.read=.log))
	@grep -E '^lef ' $(@:.read=.log)
	touch $@

$(VIEWS_WORK)/gds.read: $(VIEW_LEF) $(VIEWS_DIR)/$(TOP).gds scripts/read_gds_view.py
	@$(call view_read,$(call read_gds,$<,$(VIEWS_WORK)),$(@:.read=.log))
	@grep -E '^gds ' $(@:.read=.log)
	touch $@

$(VIEWS_WORK)/lib_%.read: $(VIEWS_DIR)/$$(VIEW_NAME_$$*).lib $(FINAL_DIR)/$(TOP).def scripts/read_liberty_view.tcl \
	    scripts/def_pins.tcl
	@$(call view_read,$(call read_lib,$<,$(VIEW_NAME_$*),$(VIEWS_WORK)),$(@:.read=.log))
	@grep -E '^lib ' $(@:.read=.log)
	touch $@

# the parasitics are read once, with the functional constraints
$(VIEWS_WORK)/sdc_func.read: $(VIEWS_DIR)/$(TOP).func.sdc $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) scripts/read_sdc_view.tcl
	@$(call view_read,$(call read_sdc,$<,$(VIEW_SPEFS)),$(@:.read=.log))
	@grep -E '^(sdc|spef) ' $(@:.read=.log)
	touch $@

$(VIEWS_WORK)/sdc_shift.read: $(VIEWS_DIR)/$(TOP).shift.sdc $(VIEWS_DIR)/$(TOP).v scripts/read_sdc_view.tcl
	@$(call view_read,$(call read_sdc,$<,),$(@:.read=.log))
	@grep -E '^sdc ' $(@:.read=.log)
	touch $@

# each model's figures for a few ports beside the block's own timing of the same paths
$(VIEWS_DIR)/compare.rst: $(VIEW_LIBS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/block_$(corner).json) \
	    $(VIEWS_DIR)/$(TOP).func.sdc scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py --top $(TOP) --sdc $(VIEWS_DIR)/$(TOP).func.sdc \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEWS_DIR)/$(VIEW_NAME_$(corner)).lib=$(VIEWS_WORK)/block_$(corner).json) \
	    --ports $(foreach port,$(VIEW_COMPARE_PORTS),'$(port)') --tolerance-ps $(VIEW_COMPARE_TOLERANCE_PS) --out $@

# each planted fault must fail its read-back with its own message
# $(call view_fault,NAME,COMMAND,LOG,MESSAGE)
view_fault = if $(call view_read,$(2),$(3)) > /dev/null; then echo "fault $(1): the read-back passed"; exit 1; fi; \
	grep -qE -- '$(4)' $(3) || { echo "fault $(1): failed without '$(4)'"; cat $(3); exit 1; }; \
	echo "fault $(1): $$(grep -m1 -E -- '$(4)' $(3))"

VIEW_FAULTS = $(VIEWS_WORK)/selftest

views-selftest: $(VIEW_READS) $(VIEWS_DIR)/compare.rst
	@rm -rf $(VIEW_FAULTS); mkdir -p $(VIEW_FAULTS)
	@sed 's/^\(  SIZE \)[^ ]* BY/\12000 BY/' $(VIEW_LEF) > $(VIEW_FAULTS)/size.lef; \
	$(call view_fault,lef_size,$(call read_lef,$(VIEW_FAULTS)/size.lef),$(VIEW_FAULTS)/size.log,^FAIL lef: size)
	@sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;' $(VIEW_LEF) > $(VIEW_FAULTS)/topmetal2.lef; \
	$(call view_fault,lef_topmetal2,$(call read_lef,$(VIEW_FAULTS)/topmetal2.lef),$(VIEW_FAULTS)/topmetal2.log,^FAIL lef: obstructions)
	@sed '/^  PIN cfg_clk$$/,/^  END cfg_clk$$/s/RECT .*/RECT  1000 1000 1000.2 1000.72 ;/' $(VIEW_LEF) \
	    > $(VIEW_FAULTS)/off_edge.lef; \
	$(call view_fault,lef_off_edge,$(call read_lef,$(VIEW_FAULTS)/off_edge.lef),$(VIEW_FAULTS)/off_edge.log,^FAIL lef: pin cfg_clk)
	@sed '/^  PIN res_ready$$/,/^  END res_ready$$/d' $(VIEW_LEF) > $(VIEW_FAULTS)/missing.lef; \
	$(call view_fault,lef_missing,$(call read_lef,$(VIEW_FAULTS)/missing.lef),$(VIEW_FAULTS)/missing.log,^FAIL lef: DEF pin res_ready)
	@sed 's/^\(  FOREIGN $(TOP) \)\([^ ]*\) \([^ ]*\) ;/\1-\2 -\3 ;/' $(VIEW_LEF) > $(VIEW_FAULTS)/foreign.lef; \
	$(call view_fault,lef_foreign,$(call read_lef,$(VIEW_FAULTS)/foreign.lef),$(VIEW_FAULTS)/foreign.log,^FAIL lef: FOREIGN); \
	$(call view_fault,gds_foreign,$(call read_gds,$(VIEW_FAULTS)/foreign.lef,$(VIEW_FAULTS)),$(VIEW_FAULTS)/gds.log,^FAIL gds: N)
	@lib=$(VIEWS_DIR)/$(VIEW_NAME_slow).lib; \
	sed '0,/timing_type : hold_rising/s//timing_type : setup_rising/' $$lib > $(VIEW_FAULTS)/arc.lib; \
	$(call view_fault,lib_arc,$(call read_lib,$(VIEW_FAULTS)/arc.lib,$(VIEW_NAME_slow),$(VIEW_FAULTS)),$(VIEW_FAULTS)/arc.log,^FAIL lib: pin \S+ has arcs); \
	sed 's/pin("res_ready")/pin("res_ready_x")/' $$lib > $(VIEW_FAULTS)/pin.lib; \
	$(call view_fault,lib_pin,$(call read_lib,$(VIEW_FAULTS)/pin.lib,$(VIEW_NAME_slow),$(VIEW_FAULTS)),$(VIEW_FAULTS)/pin.log,^FAIL lib: DEF pin res_ready); \
	head -c 400000 $$lib > $(VIEW_FAULTS)/cut.lib; \
	$(call view_fault,lib_cut,$(call read_lib,$(VIEW_FAULTS)/cut.lib,$(VIEW_NAME_slow),$(VIEW_FAULTS)),$(VIEW_FAULTS)/cut.log,^Error)
	@{ cat $(VIEWS_DIR)/$(TOP).func.sdc; echo 'set_load 0.01 [get_ports {no_such_port}]'; } > $(VIEW_FAULTS)/port.sdc; \
	$(call view_fault,sdc_port,$(call read_sdc,$(VIEW_FAULTS)/port.sdc,),$(VIEW_FAULTS)/port.log,^Warning.*no_such_port); \
	{ cat $(VIEWS_DIR)/$(TOP).func.sdc; echo 'source $(SIGNOFF_SDC_DIR)/sdc.tcl'; } > $(VIEW_FAULTS)/source.sdc; \
	$(call view_fault,sdc_source,$(call read_sdc,$(VIEW_FAULTS)/source.sdc,),$(VIEW_FAULTS)/source.log,the command source)
	@if $(PYTHON) scripts/compare_views.py --top $(TOP) --sdc $(VIEWS_DIR)/$(TOP).func.sdc \
	    --corner slow=$(VIEWS_DIR)/$(VIEW_NAME_fast).lib=$(VIEWS_WORK)/block_slow.json \
	    --ports $(foreach port,$(VIEW_COMPARE_PORTS),'$(port)') --tolerance-ps $(VIEW_COMPARE_TOLERANCE_PS) \
	    --out $(VIEW_FAULTS)/compare.rst > $(VIEW_FAULTS)/compare.log 2>&1; then \
	    echo "fault compare_corner: the comparison passed"; exit 1; \
	fi; \
	echo "fault compare_corner: $$(grep -m1 '^FAIL compare' $(VIEW_FAULTS)/compare.log)"

.PHONY: views views-commit views-selftest clean-views
views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_COPIES) $(VIEW_READS) $(VIEWS_DIR)/compare.rst

# the abstract and the timing models are committed; sign-off compares them with the ones just built
views-commit: views
	mkdir -p $(VIEWS_COMMITTED)
	rm -f $(VIEWS_COMMITTED)/*.lef $(VIEWS_COMMITTED)/*.lib
	cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_COMMITTED)/

clean-views:
	rm -rf $(VIEWS_DIR) $(foreach stage,view_abstract view_model_slow view_model_fast view_sdc,$(STAMPS)/$(stage).sum)

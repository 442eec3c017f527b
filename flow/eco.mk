# abort-cause ECO on the release-1.0 layout
# the patches in eco/ are applied to a copy of the release-1.0 sources; the release-1.0 build is left as it is
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*)
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_SIGNOFF_CONFIG := signoff/tfa_$(ECO).toml

# patched copy of the RTL, testbench, model and cases
eco_src_INPUTS = $(ECO_SOURCES) $(ECO_PATCHES)
eco_src_WORDS = $(ECO)

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# synthesis of the patched RTL, with the release-1.0 script and settings
eco_synth_INPUTS = $(RTL_FILES) eco/rtl.patch $(SDC_FUNC) tools/synth.tcl $(LIB_SLOW) $(SRAM_LIBS_SLOW) \
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
eco_synth_WORDS = $(synth_WORDS)

# The patched file list is set in the recipe alone: a target-specific value would pass to the prerequisites, whose
# stamps then read files that do not exist yet.
$(ECO_NETLIST): $(STAMPS)/eco_synth.sum | $(ECO_SRC)/applied
	export RTL_FILES='$(ECO_RTL_FILES)' && test -n "$$RTL_FILES" && $(call synthesize,$(@D),$(LANES))

$(ECO_DIR)/synth/area.txt: $(ECO_NETLIST) tools/cell_area.py
	$(PYTHON) tools/cell_area.py --netlist $< --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIBS_SLOW) > $@

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_NETLIST) $(ECO_DIR)/synth/area.txt

# the module whose outputs are ORed into registers that keep their release cone, synthesized alone with the
# release-1.0 script and settings
ECO_OR_PATCHES := eco/or_patches.txt
ECO_OR_MODULE := $(shell awk '$$1 == "module" {print $$2}' $(ECO_OR_PATCHES))
ECO_OR_FILE := $(ECO_SRC)/$(shell awk '$$1 == "module" {print $$3}' $(ECO_OR_PATCHES))
ECO_OR_NETLIST := $(ECO_DIR)/or_synth/$(ECO_OR_MODULE).v
eco_or_synth_INPUTS = $(RTL_FILES) eco/rtl.patch $(ECO_OR_PATCHES) $(SDC_FUNC) tools/synth.tcl tools/synth_module.tcl \
	$(LIB_SLOW) $(SRAM_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
eco_or_synth_WORDS = $(synth_WORDS) $(ECO_OR_MODULE) $(ECO_OR_FILE) $(value synthesize_module)

$(ECO_OR_NETLIST): $(STAMPS)/eco_or_synth.sum | $(ECO_SRC)/applied
	export TOP=$(ECO_OR_MODULE) RTL_FILES='$(ECO_OR_FILE)' && $(let TOP,$(ECO_OR_MODULE),$(call synthesize_module,$(@D)))

.PHONY: eco-or-synth
eco-or-synth: $(ECO_OR_NETLIST)

# layout stages of the ECO, each on the last one's database in ECO_DIR
ECO_START := $(FINAL_DIR)/$(TOP).odb
ECO_START_NETLIST := $(FINAL_DIR)/$(TOP).v
ECO_REGISTERS := eco/registers.txt
ECO_PREFIX := $(ECO)_
ECO_CONES_TCL := $(ECO_DIR)/cones/edit.tcl
ECO_OR_CELL := sg13g2_or2_1
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_SCAN_CHAINS := $(ECO_DIR)/reports/scan_chains.txt
ECO_ENV = ECO_PREFIX=$(ECO_PREFIX) ECO_CONES_TCL=$(ECO_CONES_TCL) ECO_START_CELLS=$(ECO_DIR)/start_cells.txt \
	ECO_START_NETS=$(ECO_DIR)/start_nets.txt ECO_FILL_CELLS=$(ECO_DIR)/fill_cells.txt SCAN_CHAINS=$(SCAN_CHAINS) \
	ECO_SCAN_CHAINS=$(ECO_SCAN_CHAINS) SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' $(CLOCK_GATE_ENV)
ECO_INPUTS = flow/eco_common.tcl $(BACKEND_INPUTS)
ECO_WORDS = $(BACKEND_WORDS) $(REPAIR_CORNERS) $(ECO_PREFIX) $(SYNC_FIRST_STAGE) \
	$(foreach name,$(CLOCK_GATE_SETTINGS),$($(name)))

# $(call eco_stage,COMMAND,STAGE,INPUT)
eco_stage = $(call backend_stage,$(ECO_ENV) $(1),$(ECO_DIR),$(2),$(3),$(REPAIR_CORNERS))

# the changed registers' cones as edits of the release layout: new cells and nets, and pins of the layout
# where the cones meet registers, ports, SRAMs or logic that the layout already has
eco_cones_INPUTS = $(ECO_NETLIST) $(NETLIST) $(ECO_START_NETLIST) $(ECO_REGISTERS) $(ECO_OR_PATCHES) $(ECO_OR_NETLIST) \
	scripts/eco_cones.py $(LIB_SLOW) $(SRAM_LIBS_SLOW)
eco_cones_WORDS = $(ECO_PREFIX) $(ECO_OR_CELL)

$(ECO_CONES_TCL): $(STAMPS)/eco_cones.sum
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --layout $(ECO_START_NETLIST) \
	    $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIBS_SLOW)) --registers $(ECO_REGISTERS) --prefix $(ECO_PREFIX) \
	    --or-patches $(ECO_OR_PATCHES) --or-netlist $(ECO_OR_NETLIST) --or-cell $(ECO_OR_CELL) \
	    --tcl $@ --report $(@D)/cones.txt

# cones into the layout, new flops as scan twins, dead gates out
eco_edit_INPUTS = $(ECO_START) $(ECO_CONES_TCL) flow/eco_cones.tcl $(ECO_INPUTS)
eco_edit_WORDS = $(ECO_WORDS) $(PNR_ECO_CONES)

$(ECO_DIR)/1_cones.odb: $(STAMPS)/eco_edit.sum
	$(call eco_stage,$(PNR_ECO_CONES),1_cones,$(ECO_START))

# new cells near the cells they connect to, fill out, start cells held; new loads on a start net behind one
# buffer beside its driver
ECO_PLACE_DENSITY := $(PLACE_DENSITY)
ECO_ISOLATE_CELL := sg13g2_buf_1
ECO_PLACE_ENV = ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL)
eco_place_INPUTS = $(ECO_DIR)/1_cones.odb flow/eco_place.tcl $(ECO_INPUTS)
eco_place_WORDS = $(ECO_WORDS) $(ECO_PLACE_ENV) $(PNR_ECO_PLACE)

$(ECO_DIR)/2_place.odb: $(STAMPS)/eco_place.sum
	$(call eco_stage,$(ECO_PLACE_ENV) $(PNR_ECO_PLACE),2_place,$(ECO_DIR)/1_cones.odb)

# new flops into the nearest chains, scan enable from the scan_en tree
$(SCAN_CHAINS): $(PLACE_DIR)/6_scan_stitch.odb ;

eco_scan_INPUTS = $(ECO_DIR)/2_place.odb $(SCAN_CHAINS) flow/eco_scan.tcl $(ECO_INPUTS)
eco_scan_WORDS = $(ECO_WORDS) $(PNR_ECO_SCAN)

$(ECO_DIR)/3_scan.odb: $(STAMPS)/eco_scan.sum
	$(call eco_stage,$(PNR_ECO_SCAN),3_scan,$(ECO_DIR)/2_place.odb)
	grep -E '^chain ' $(ECO_DIR)/3_scan.log

$(ECO_SCAN_CHAINS): $(ECO_DIR)/3_scan.odb ;

# new clock gates split as in the main flow, new clock pins on new leaves and branches of the clk tree
# (the stand-in buffer takes a gate's place in front of free-running flops; the new gates and stand-ins hang in
# groups on new leaves, below a new branch beside a release branch whose gate leaves' slow-corner arrival in ns
# lies in the window of the release gates' clock pins)
ECO_CLOCK_STAND_IN := sg13g2_buf_2
ECO_CLOCK_GATE_EARLIEST := 0.975
ECO_CLOCK_GATE_LATEST := 1.08
ECO_CLOCK_LEAF_SINKS := 8
ECO_CLOCK_BRANCH_CELL := sg13g2_buf_8
ECO_CLOCK_LEAF_CELL := sg13g2_inv_4
ECO_CLOCK_BRANCH_LEAVES := 3
ECO_CLOCK_BELOW_FLOOR := sg13g2_buf_4
ECO_CLOCK_ENV = ECO_CLOCK_STAND_IN=$(ECO_CLOCK_STAND_IN) ECO_CLOCK_GATE_EARLIEST=$(ECO_CLOCK_GATE_EARLIEST) \
	ECO_CLOCK_GATE_LATEST=$(ECO_CLOCK_GATE_LATEST) ECO_CLOCK_LEAF_SINKS=$(ECO_CLOCK_LEAF_SINKS) \
	ECO_CLOCK_BRANCH_CELL=$(ECO_CLOCK_BRANCH_CELL) ECO_CLOCK_LEAF_CELL=$(ECO_CLOCK_LEAF_CELL) \
	ECO_CLOCK_BRANCH_LEAVES=$(ECO_CLOCK_BRANCH_LEAVES) ECO_CLOCK_BELOW_FLOOR=$(ECO_CLOCK_BELOW_FLOOR)
eco_clocks_INPUTS = $(ECO_DIR)/3_scan.odb flow/eco_clocks.tcl $(ECO_INPUTS)
eco_clocks_WORDS = $(ECO_WORDS) $(ECO_CLOCK_ENV) $(CLOCK_GATE_CELL) $(PNR_ECO_CLOCKS)

$(ECO_DIR)/4_clocks.odb: $(STAMPS)/eco_clocks.sum
	$(call eco_stage,$(ECO_CLOCK_ENV) $(PNR_ECO_CLOCKS),4_clocks,$(ECO_DIR)/3_scan.odb)

# slew, load, fanout, setup and hold on the new cells and the nets they share
# (setup is repaired to a margin in ns, because the new side stages lose about 0.6 ns from placement estimates
# to routed wires)
ECO_SETUP_MARGIN := 0.5
eco_repair_INPUTS = $(ECO_DIR)/4_clocks.odb flow/eco_repair.tcl $(ECO_INPUTS)
eco_repair_WORDS = $(ECO_WORDS) $(ECO_SETUP_MARGIN) $(PNR_ECO_REPAIR)

$(ECO_DIR)/5_repair.odb: $(STAMPS)/eco_repair.sum
	$(call eco_stage,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(PNR_ECO_REPAIR),5_repair,$(ECO_DIR)/4_clocks.odb)
	cat $(ECO_DIR)/reports/5_repair.slack.rpt

# incremental global route of the touched nets, antennas, fill, detailed route
eco_route_INPUTS = $(ECO_DIR)/5_repair.odb flow/eco_route.tcl $(ECO_INPUTS)
eco_route_WORDS = $(ECO_WORDS) $(PNR_ECO_ROUTE)

$(ECO_DIR)/6_route.odb: $(STAMPS)/eco_route.sum
	$(call eco_stage,$(PNR_ECO_ROUTE),6_route,$(ECO_DIR)/5_repair.odb)
	cat $(ECO_DIR)/reports/6_global_route.slack.rpt $(ECO_DIR)/reports/6_route.route.rpt

# database, DEF, netlist and parasitics of each corner, with the main flow's final step
eco_finish_INPUTS = $(ECO_DIR)/6_route.odb flow/finish.tcl $(BACKEND_INPUTS)
eco_finish_WORDS = $(BACKEND_WORDS) $(FINAL_CORNERS) $(PNR_FINISH)

$(ECO_FINAL_DIR)/$(TOP).odb: $(STAMPS)/eco_finish.sum
	$(call backend_stage,$(PNR_FINISH),$(ECO_FINAL_DIR),11_final,$(ECO_DIR)/6_route.odb,$(FINAL_CORNERS))
	cat $(ECO_FINAL_DIR)/reports/11_final.sinks.rpt $(ECO_FINAL_DIR)/reports/11_final.slack.rpt

$(ECO_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).v: $(ECO_FINAL_DIR)/$(TOP).odb ;
$(foreach corner,$(FINAL_CORNERS),$(ECO_FINAL_DIR)/$(TOP).$(corner).spef): $(ECO_FINAL_DIR)/$(TOP).odb ;

eco_gds_INPUTS = $(ECO_FINAL_DIR)/$(TOP).def flow/gds.py $(PLACE_LEFS) $(GDS_FILES) $(GDS_TECH) $(GDS_MAP)
eco_gds_WORDS = $(GDS_ALLOW_EMPTY)

$(ECO_FINAL_DIR)/$(TOP).gds: $(STAMPS)/eco_gds.sum
	$(PYTHON) flow/gds.py --def $(ECO_FINAL_DIR)/$(TOP).def $(addprefix --lef ,$(PLACE_LEFS)) --tech $(GDS_TECH) \
	    --map $(GDS_MAP) $(addprefix --gds ,$(GDS_FILES)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(ECO_FINAL_DIR)/gds.log 2>&1 || { cat $(ECO_FINAL_DIR)/gds.log; exit 1; }

.PHONY: eco eco-place eco-route clean-eco
eco-place: $(ECO_DIR)/4_clocks.odb
eco-route: $(ECO_DIR)/6_route.odb
eco: $(ECO_FINAL_DIR)/$(TOP).gds $(ECO_SCAN_CHAINS)

clean-eco:
	rm -rf $(ECO_CONES_TCL) $(ECO_DIR)/or_synth $(ECO_DIR)/*.odb $(ECO_DIR)/*.def $(ECO_DIR)/*.log $(ECO_DIR)/*.txt $(ECO_DIR)/reports \
	    $(ECO_FINAL_DIR) $(foreach stage,eco_or_synth eco_cones eco_edit eco_place eco_scan eco_clocks eco_repair eco_route \
	    eco_finish eco_gds,$(STAMPS)/$(stage).sum)

# release 1.1 laid out anew from the patched copy by the release-1.0 stages, in the ECO's build folder
# The ECO stages above built release 1.1 on the release-1.0 layout up to commit 01779ba. They stay for reference and
# are no longer part of the build or CI: they write the same final folder and are tuned to that release-1.0 tree.
ECO_LAYOUT_VARS = BUILD=$(ECO_DIR) RTL_FILES='$(ECO_RTL_FILES)' SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
	VIEWS_COMMITTED=views/$(ECO) HAZARD_RST=doc/hazard_paths_$(ECO).rst LAYOUT_PICTURE=doc/layout_$(ECO).png
eco1_make = $(MAKE) --no-print-directory $(ECO_LAYOUT_VARS)

# any target of the release-1.0 flow, for example eco1-gds, eco1-views, eco1-checks
eco1-%: $(ECO_SRC)/applied FORCE
	$(eco1_make) $*

# the release-1.1 layout, which release 1.2 holds its pins and outline to
.PHONY: eco1-layout signoff-1.1
eco1-layout: $(ECO_SRC)/applied
	$(eco1_make) final

signoff-1.1: $(ECO_SRC)/applied
	@status=0; \
	$(eco1_make) gds || status=1; \
	$(eco1_make) views || status=1; \
	$(eco1_make) checks || status=1; \
	$(MAKE) --no-print-directory check-eco1-lef || status=1; \
	$(MAKE) --no-print-directory -k $(call port_tests,1.1) reset-transfer-1.1 || status=1; \
	$(SIGNOFF_SERIAL) signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(ECO) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the release-1.1 abstract against release 1.0's: the same outline and pins
.PHONY: check-eco1-lef
check-eco1-lef:
	$(PYTHON) scripts/compare_lef_pins.py views/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef

comma := ,
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# synthesis
# $(call synthesize,FOLDER,LANES[,modules])
synthesize = mkdir -p $(1) && rm -f $(1)/$(TOP).v && \
	( $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1; status=$$?; \
	grep -E '^(ERROR|Warning|Note: \[(FLOW-04|PROOF))' $(1)/synth.log; exit $$status )

# timing of a netlist without wires, slow corner
# $(call timing_synth,NETLIST,REPORT)
timing_synth = NETLIST=$(1) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit tools/synth_timing.tcl > $(2).log 2>&1 && mv $(2).log $(2)

# equivalence with the RTL
# The scan outputs are tied low in the RTL and driven by the chains after scan insertion, so both sides
# lose them. An x or undriven net that the reference's findings name may take any value (golden_x:
# dont_care), and open_x.txt lists them. eqcheck refuses inputs reached through a link or lying in its
# working folder, so it runs in the resolved folder with its inputs in in/.
EQCHECK_LIBS = $(LIB_SLOW) $(SRAM_LIBS_SLOW)
EQCHECK_WALL_S := 3600
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_SETTINGS = $(EQCHECK_LIBS) $(EQCHECK_WALL_S)

# $(call equivalence_inputs,FOLDER,NETLIST,STAGES)
equivalence_inputs = rm -rf $(1) && mkdir -p $(1)/in && \
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIBS_SLOW)) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	$(PYTHON) tools/strip_ports.py --port scan_out $(2) > $(1)/in/netlist.v && \
	cp -r $(3) $(1)/in/stages && \
	{ grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings > $(1)/open_x.txt || true; } && \
	golden_x=$$(if [ -s $(1)/open_x.txt ]; then echo dont_care; else echo free; fi) && \
	sed -e "s|@GOLDEN_X@|$$golden_x|g" -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(EQCHECK_LIBS)))|g' -e 's|@WALL@|$(EQCHECK_WALL_S)|g' \
	    -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck.yaml > $(1)/job.yaml

# $(call equivalence_run,FOLDER)
equivalence_run = ( cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -n 5 eqcheck.log; exit $$status )

# equivalence of the netlist after the clock gate split with the stitched netlist
# Flip-flops pair by name and scan_en stays free, because the split changes neither. Each copy of a clock
# gate is taken to power up with the latch state of its original (cloned_gates: allow). That holds only while
# every gate drives rising-edge clock pins alone, so check_gate_sinks.py runs first (README.rst gives the reason).
EQUIV_SPLIT_JOB := tools/eqcheck-split.yaml
EQUIV_SPLIT_THREADS := 4
EQUIV_SPLIT_WALL_S := 1800
EQUIV_SPLIT_SETTINGS = $(EQCHECK_LIBS) $(EQUIV_SPLIT_THREADS) $(EQUIV_SPLIT_WALL_S)

# the log of equivalence_run, and the words of its diagnosis before a cell that a change can explain
EQUIV_LOG := eqcheck.log
EQUIV_SUSPECT := diagnosis: suspect:

# $(call split_equivalence_inputs,FOLDER,STITCHED,SPLIT)
split_equivalence_inputs = rm -rf $(1) && mkdir -p $(1)/in && \
	$(PYTHON) tools/check_gate_sinks.py $(addprefix --lib ,$(EQCHECK_LIBS)) --gate-cell $(CLOCK_GATE_CELL) $(3) \
	    | tee $(1)/gate_sinks.txt && \
	cp $(2) $(1)/in/stitched.v && cp $(3) $(1)/in/netlist.v && \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(EQCHECK_LIBS)))|g' \
	    -e 's|@WALL@|$(EQUIV_SPLIT_WALL_S)|g' -e 's|@THREADS@|$(EQUIV_SPLIT_THREADS)|g' $(EQUIV_SPLIT_JOB) > $(1)/job.yaml

# placement stages: floorplan, macros and pins, scan swap, power grid, global placement, scan stitch, clock gate split
# each reads the previous stage's database from PLACE_DIR and its settings from the environment
PNR_STAGE = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_FLOORPLAN = $(PNR_STAGE) flow/floorplan.tcl
PNR_MACROS_PINS = $(PNR_STAGE) flow/macros_pins.tcl
PNR_SCAN_SWAP = $(PNR_STAGE) flow/scan_swap.tcl
PNR_POWER_GRID = $(PNR_STAGE) flow/power_grid.tcl
PNR_GLOBAL_PLACE = $(PNR_STAGE) flow/global_place.tcl
PNR_SCAN_STITCH = $(PNR_STAGE) flow/scan_stitch.tcl
PNR_SPLIT_CLOCK_GATES = $(PNR_STAGE) flow/split_clock_gates.tcl
POST_GLOBAL_PLACE_TCL = tools/place_hooks.tcl
# a constraint that matches nothing, as the stage logs word it
PNR_SDC_UNMATCHED = STA-[0-9]+\].*(not found|does nothing)

# back-end stages: repair after placement, clock tree, routing, final views
PNR_REPAIR_PLACE = $(PNR_STAGE) flow/repair_place.tcl
PNR_CLOCK_TREE = $(PNR_STAGE) flow/clock_tree.tcl
PNR_ROUTE = $(PNR_STAGE) flow/route.tcl
PNR_FINISH = $(PNR_STAGE) flow/finish.tcl

# own checks: scan shift on the layout's netlist and reset from the unknown state, in four states with the
# kit's cell models and no timing
# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = $(POPPY) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL $(3)

# the same with the instances of one module in two states, started from random values drawn from the seed
# $(call simulate_random_start,FILE_LIST,TOP,PLUSARGS,SEED,MODULE)
simulate_random_start = $(call simulate,$(1),$(2),$(3)) --two-state=random:$(4) --two-state-module $(5)

# a dump that holds unpacked arrays of registers too, for the clock-gate activity of a run
SIMULATE_DUMP_ARRAYS := +vcd_arrays

# hand-off views of the final layout: abstract, timing model of one corner, constraints of both modes
PNR_VIEW = $(LAYPNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
PNR_ABSTRACT = $(PNR_VIEW) flow/abstract.tcl
PNR_TIMING_MODEL = $(PNR_VIEW) flow/timing_model.tcl
PNR_WRITE_SDC = $(PNR_VIEW) flow/write_sdc.tcl

# ECO stages on the release layout
PNR_ECO_CONES = $(PNR_STAGE) flow/eco_cones.tcl
PNR_ECO_PLACE = $(PNR_STAGE) flow/eco_place.tcl
PNR_ECO_SCAN = $(PNR_STAGE) flow/eco_scan.tcl
PNR_ECO_CLOCKS = $(PNR_STAGE) flow/eco_clocks.tcl
PNR_ECO_REPAIR = $(PNR_STAGE) flow/eco_repair.tcl
PNR_ECO_ROUTE = $(PNR_STAGE) flow/eco_route.tcl

# one module of the patched RTL alone, with the release synthesis script and settings
# $(call synthesize_module,FOLDER)
synthesize_module = mkdir -p $(1) && rm -f $(1)/$(TOP).v && \
	( $(GATESYN) --run-record $(1)/run.json tools/synth_module.tcl $(1) > $(1)/synth.log 2>&1; status=$$?; \
	grep -E '^(ERROR|Note: \[(FLOW-04|PROOF))' $(1)/synth.log; exit $$status )

# equivalence of a later release's synthesized netlist with an earlier release's RTL: registers pair where they
# correspond, clock gates count as enables, both sides start from the resets, and the report lists every point that
# the proof leaves open
EQUIV_RELEASE_JOB := tools/eqcheck-release.yaml
EQUIV_RELEASE_SETTINGS = $(EQCHECK_LIBS) $(EQCHECK_WALL_S)

# $(call release_equivalence_inputs,FOLDER,NETLIST,STAGES,REFERENCE_RTL_FILES)
release_equivalence_inputs = rm -rf $(1) && mkdir -p $(1)/in && \
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIBS_SLOW)) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 && \
	$(PYTHON) tools/strip_ports.py --port scan_out $(2) > $(1)/in/netlist.v && \
	cp -r $(3) $(1)/in/stages && \
	{ grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings > $(1)/open_x.txt || true; } && \
	golden_x=$$(if [ -s $(1)/open_x.txt ]; then echo dont_care; else echo free; fi) && \
	sed -e "s|@GOLDEN_X@|$$golden_x|g" -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(EQCHECK_LIBS)))|g' -e 's|@WALL@|$(EQCHECK_WALL_S)|g' \
	    -e 's|@THREADS@|$(THREADS)|g' $(EQUIV_RELEASE_JOB) > $(1)/job.yaml

# the verdict line and the points that the proof leaves open, from the log of equivalence_run
EQUIV_VERDICT := Verdict:
EQUIV_OPEN := diagnosis:

# equivalence of one module of a later release with the same module of an earlier release's RTL, the module as top
# on both sides and both at their default parameters, from the module's reset with its test input held low. A
# module without a reset is proved in mode replace instead, where each power-up of the netlist must act as one of
# the reference. Ports that the later release added or widened are matched by unit_ports.py on copies of the
# netlist and of its stages, which the proof reads as hints.
EQUIV_UNIT_JOB := tools/eqcheck-unit.yaml
EQUIV_UNIT_THREADS := 4
EQUIV_UNIT_WALL_S := 600

# $(call unit_equivalence_inputs,FOLDER,MODULE,NETLIST,STAGES,REFERENCE_RTL_FILES,RESET,HOLD,PORT_EDITS)
unit_equivalence_inputs = rm -rf $(1)/in && mkdir -p $(1)/in && \
	$(GATESYN) ref --top $(2) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 && \
	cp $(3) $(1)/in/netlist.v && cp -r $(4) $(1)/in/stages && \
	$(if $(8),( for file in $(1)/in/netlist.v $(1)/in/stages/*.v; do \
	    $(PYTHON) tools/unit_ports.py $(8) $$file > $$file.edited 2>> $(1)/ports.log && mv $$file.edited $$file || exit 1; \
	done ) &&) \
	{ grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings > $(1)/open_x.txt || true; } && \
	golden_x=$$(if [ -s $(1)/open_x.txt ]; then echo dont_care; else echo free; fi) && \
	sed -e "s|@GOLDEN_X@|$$golden_x|g" -e 's|@TOP@|$(2)|g' -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(EQCHECK_LIBS)))|g' \
	    $(if $(6),-e 's|@RESET@|$(6)|g',-e 's|^mode: reset|mode: replace|' -e '/^reset/d') \
	    $(if $(7),-e 's|@HOLD@|$(7)|g',-e '/^constants:/d') \
	    -e 's|@WALL@|$(EQUIV_UNIT_WALL_S)|g' -e 's|@THREADS@|$(EQUIV_UNIT_THREADS)|g' $(EQUIV_UNIT_JOB) > $(1)/job.yaml

# $(call unit_equivalence_run,FOLDER): the exit code and seconds of the proof go to result.txt, and the call fails
# like the proof
unit_equivalence_run = ( cd $$(realpath $(1)) && rm -f report.json trace.vcd result.txt && start=$$(date +%s) && \
	status=0; $(EQCHECK) --config job.yaml > $(EQUIV_LOG) 2>&1 || status=$$?; \
	echo "exit $$status seconds $$(( $$(date +%s) - start ))" > result.txt; exit $$status )

# the table of module proofs from their reports; it fails unless every module proved equivalent
EQUIV_UNITS_SUMMARY = $(PYTHON) tools/equiv_units_summary.py

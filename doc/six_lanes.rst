Six-lane derivative
===================

Release 1.5 is release 1.3 with six demodulation lanes. Each lane spends 32 cycles on a channel, so sixteen channels
take three windows and a frame takes 96 cycles instead of 128. At 6.25 ns that is one frame every 600 ns, or 1.67 MS/s
per channel, for converters of up to 1.5 MS/s. The function, register map, ports, clocks, modes and port budgets are
those of release 1.3, and so are the pin edges and the pin order. The die grows for the two extra lanes and their state
SRAMs, eight SRAMs in all, and keeps the specification's 1.5:1 outline at 53% starting utilization. The limits are
``signoff/tfa_l6.limits.toml`` and the flow settings that differ from release 1.3 are set in ``flow/l6.mk``. Each is
derived below.

RTL at six lanes
----------------

The RTL of release 1.3 takes the lane count as the parameter ``LANES`` (3 to 6), and every unit that depends on it
derives its windows, step counts, state addresses and spare slots from it. Release 1.5 therefore changes one file:
``l6/rtl/tfa_top.sv`` is ``s160/rtl/tfa_top.sv`` with ``LANES`` set to 6, so that the netlist, the sign-off command's
RTL checks and the testbench all elaborate six lanes without a parameter override. The make include builds the source
list from ``s160/rtl`` with each file of ``l6/rtl`` in place of its namesake, and ``s160/rtl`` is not changed.

Synthesis of the six-lane RTL (``make l6-synth``, slow corner with the technology LEF, registers kept, 8 threads) gives
the figures below against release 1.3's netlist.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.5
   * - cells
     - 55,899
     - 66,855
   * - flip-flops
     - 11,995
     - 13,712
   * - standard-cell area
     - 1,013,434 um2
     - 1,191,173 um2
   * - with every flop counted as its scan twin
     - 1,187,616 um2
     - 1,390,321 um2
   * - SRAMs
     - four 64x64 and two tables, 322,295 um2
     - six 64x64 and two tables, 423,273 um2
   * - synthesis estimate of the clock at 6.25 ns
     - met with 0.02 ns to spare
     - met with 0.001 ns to spare

Each lane adds about 5,480 cells and 859 flip-flops. The rest of the design does not grow, because the dwell controller,
the transfer-function unit and the result buffer hold one entry per channel, not per lane. The cell count stays below
the locked ceiling of 80,000, and 67% above the planned 40,000, as the four-lane count stands above its plan.

CYCLE_BUDGET

Die and core
------------

The floorplan keeps the 20 um inset of every edge for the supply ring, the site of 0.48 x 3.78 um, and the core origin
on the site grid (20.16, 22.68). The synthesized cells with scan flops and the macros take 1,813,594 um2, so 53% needs a
core of 3,421,876 um2. The die, not only the core, is held to 1.5:1, so the core is 20 um wider than 1.5 times its
height. That gives a core height of 1,503.7 um, which is rounded up to 398 rows (1,504.44 um), and a width of
2,276.66 um, which is 4,743 sites (2,276.64 um).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.5
   * - die
     - 2108.80 x 1419.70 um, 2,993,860 um2, 1.485:1
     - 2316.64 x 1544.44 um, 3,577,932 um2, 1.500:1
   * - core
     - 2068.80 x 1379.70 um (4,310 sites, 365 rows)
     - 2276.64 x 1504.44 um (4,743 sites, 398 rows), 3,425,068 um2
   * - starting utilization (floorplan script, scan twins from the LEF)
     - 52.9%
     - 52.96%

The die lies inside the locked band of 3,500,000 to 3,720,000 um2. The outline is fixed here, from the first six-lane
synthesis, and does not follow later changes of the netlist.

Macros and data flow
--------------------

Three state SRAMs per edge with their halos would take 2,394 um against a core 2,277 um wide, so two state SRAMs stand
on each edge as in release 1.3 and the other two go into the spine. Data enters at the west pins, the frame store hands
each lane its samples, the sine source broadcasts one operand per cycle to every lane, the lanes hand their estimates
to the dwell controller, and drive and results leave at the east pins. The placement follows that flow:

* Lanes 0 and 1 stand at the south-west and south-east corners (MX, pins north), lanes 2 and 3 at the north-west and
  north-east corners (R0, pins south), as in release 1.3. Their lane bands lie beside them.
* Lanes 4 and 5 stand back to back in the west half of the spine (lane 4 R0 with pins south, lane 5 MX with pins
  north), 22.6 um apart, 150 um from the west core edge (``PLACE_STACK_OFFSET``). Lane 4's band lies below the pair and
  lane 5's above it. The 150 um strip between the pair and the west pins holds the input stage and abort detection,
  about 82,000 um2 of cells, so the west pins reach the frame store without crossing a macro.
* The two tables leave the spine and stand in the edge channels between the corner SRAMs, pins facing the core: the
  quarter-wave table on the north edge (R0), beside the register port that loads it, and the sweep table on the south
  edge (MX). The spine east of the pair is then free of macros, so the sine source, frame controller and sweep
  sequencer sit at the centre, and the dwell controller, transfer function, compressor, drive and result stream at the
  east, between the bands of lanes 1 and 3.

.. list-table::
   :header-rows: 1

   * - macro
     - lower-left corner (um)
     - orientation
   * - lane 0 state SRAM
     - 20.16, 22.68
     - MX
   * - lane 1 state SRAM
     - 1512.00, 22.68
     - MX
   * - lane 2 state SRAM
     - 20.16, 1462.76
     - R0
   * - lane 3 state SRAM
     - 1512.00, 1462.76
     - R0
   * - lane 4 state SRAM
     - 169.92, 699.30
     - R0
   * - lane 5 state SRAM
     - 169.92, 786.24
     - MX
   * - quarter-wave table
     - 949.92, 1408.34
     - R0
   * - sweep table
     - 860.16, 22.68
     - MX

Only Metal5 crosses a macro, so every net between the north and south halves crosses the spine on Metal2 or Metal4
beside the pair of state SRAMs. In release 1.3 the spine held both tables, 1,013 um of the 2,069 um width, and its
final layout had 1,201 vertical wires across the tables' middle. Here the pair blocks 805 um with its halos, and the
crossings have the 140 um west strip (about 290 tracks per layer) and the 1,332 um east of the pair (about 2,770 tracks
per layer, 5,550 on Metal2 and Metal4 together). With the router's 0.3 adjustment the east part still has about 3,880
tracks, three times the crossings that release 1.3 had in all. The edge rows are crossed only by the nets of the pins
between their macros. The north edge holds 77 register-port pins in the two channels beside the quarter-wave table,
125.28 and 125.44 um wide between the halos, and the south edge 20 clock, reset and test pins in the two channels beside
the sweep table, 35.52 and 35.36 um between the halos.

.. list-table::
   :header-rows: 1

   * - band
     - release 1.3 (um)
     - release 1.5 (um)
   * - south lane bands (lanes 0 and 4 in the west), south SRAM halo to the pair's halo
     - 97 to 712, 615 tall
     - 97 to 689, 592 tall, for two bands
   * - north lane bands (lanes 5 and 2 in the west), the pair's halo to the north SRAM halo
     - 855 to 1,328, 473 tall
     - 861 to 1,453, 592 tall, for two bands
   * - east units, between the bands of lanes 1 and 3
     - beside the tables
     - 784 um wide, about 850 um tall
   * - register channel between the north SRAMs
     - 499.52 wide
     - 707.36 wide, holding the quarter-wave table

Each west lane band is about 296 um tall and 784 um wide (232,000 um2) for a lane of 84,810 um2 of cells (multiplier
52,880 um2, the rest 31,930 um2, from ``make l6-synth-modules``), so the west half is filled to about 40%. The east
units (dwell controller 287,087 um2, transfer function 75,787 um2, divider, compressor, drive and result stream) take
about 465,000 um2 of the 666,000 um2 between the bands of lanes 1 and 3, so the east is the fullest region, at about
70%, and its cells spill west into the centre.

Hazard paths
------------

The three paths keep their structure and take no exception. Distances are Manhattan, from the core's centre
(1158.48, 774.90), where the frame controller and sine source are placed, to the farthest load.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.3 (um)
     - release 1.5 (um)
     - planned slack
   * - ``lane_en`` to the farthest state SRAM's ``A_MEN`` (lanes 0 and 2)
     - 1,273
     - 1,439
     - about 1.2 ns (1.392 ns in release 1.3)
   * - ``lane_en`` to lanes 4 and 5
     - none
     - 677
     - above that of lanes 0 to 3
   * - broadcast operand to the centre of the farthest lane band (lane 0)
     - 1,015
     - 1,281
     - about 2.5 ns (2.746 ns in release 1.3)
   * - abort path, west pins to east pins
     - 2,109
     - 2,317
     - as release 1.3, each of the six hops about 10% longer

``lane_en`` now reaches six lanes' clock-gate enables, six state SRAMs' ``A_MEN``, ``A_REN`` and ``A_WEN`` and the sine
source's gates, half as many loads again as in release 1.3, from one register through one gate level each. The
farthest load is 166 um farther, about 0.1 ns of buffered wire at the slow corner, which the 1.392 ns of release 1.3
covers. The broadcast operand register at the sine source drives six lane entry registers. The farthest band is 266 um
farther, and the 18 bits and their step tag keep 2.5 ns. The abort stages keep their places (input at the west pins,
mid-die at the centre, east and output at the east pins). No hop exceeds about 600 um, against 6.25 ns, so the fixed
depth of six stages holds and the latency stays six cycles, within the limit of eight.

The placer does not hold the units to these places. In the trials it put ``lane_en`` near (1263, 484) and the broadcast
register near (1600, 310), south-east of the centre, drew lanes 1 and 3 toward the centre, and made one abort hop about
690 um long. The planned slacks above rest on the centre and are not targets: the requirement is a positive slack with
no exception, at both corners. The release layout has 1.604 ns on the lane enable, 2.334 ns on the broadcast and
0.665 ns on the abort compare at the slow corner (``doc/hazard_paths_l6.rst``).

Pins
----

Each port keeps its edge and its order along it. A pin beside a macro cannot reach the core below Metal5, so the pins
spread over the stretches of each edge that no macro shadows, at a whole number of tracks. At these pitches the end
pins of a stretch lie in the halo of the macro beside it (5 pins north, 6 south and the two end pins west), as in
releases 1.0 to 1.4. A halo keeps out cells, not wires, so the pins' wires reach the core beside the macro.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - free stretches
     - pitch, release 1.3 (um)
     - pitch, release 1.5 (um)
   * - west
     - 99
     - Metal3
     - the whole edge less the corner SRAMs
     - 12.60
     - 13.86
   * - east
     - 93
     - Metal3
     - the whole edge less the corner SRAMs
     - 13.02
     - 14.70
   * - north
     - 77
     - Metal2
     - two, beside the quarter-wave table
     - 6.24
     - 3.36
   * - south
     - 20
     - Metal2
     - two, beside the sweep table
     - 20.00
     - 4.80

Power grid
----------

The grid is that of release 1.3: Metal1 rails, Metal5 straps every 20 rows (75.6 um) and TopMetal1 straps 3.0 um wide
at the same pitch carrying the supply pins, a Metal5 and TopMetal1 ring in the inset, and Metal5 straps 2.0 um wide
every 10 um over each SRAM crossing its Metal4 supply pins. TopMetal2 is left to the chip.

Release 1.3 drew 92.96 mW while frames streamed and dropped 0.075% on VDD and 0.071% on VSS with ideal supplies on the
TopMetal1 pins. The drop between two straps grows with the current per unit area at a fixed pitch. The estimate below
gives 134.8 mW in a core 1.20 times larger, so the current density is 1.21 times that of release 1.3 and the drop about
0.09% per rail. The longer straps add to the part of the drop along the straps, so about 0.12% is expected, far inside
the 3% limit, and the pitch is kept.

Power while frames stream
-------------------------

The estimate takes release 1.3's streaming power by unit (``make power-report`` on release 1.3's sign-off run, 92.96 mW
at the typical corner) and scales each unit by what changes at six lanes. The lanes run in every cycle at both lane
counts, so each lane keeps its power and there are six of them. Units that work once per frame or once per point (the
dwell controller, sine source, input stage, transfer function, divider, result stream, compressor and sweep
sequencer) take a frame every 96 cycles instead of every 128, 1.33 times as often. Units that work in every cycle
keep their power. The cells that no unit claims, mostly the clock tree's root buffers, grow with the sinks by 1.5.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.3 (mW)
     - scale
     - release 1.5 estimate (mW)
   * - lanes
     - 68.70 (four)
     - six lanes
     - 103.05
   * - ``u_dwell``
     - 11.61
     - 1.33
     - 15.48
   * - ``u_sine``, ``u_input``, ``u_xfer``, ``u_div``, ``u_results``, ``u_comp``, ``u_sweep``
     - 7.95
     - 1.33
     - 10.60
   * - ``u_drive``, ``u_regs``, ``u_abort_cause``, ``u_frame_ctrl``, ``u_reg_port``, ``u_abort``, reset
       synchronizers
     - 2.84
     - 1
     - 2.84
   * - unassigned, mostly clock root buffers
     - 1.87
     - 1.5
     - 2.80
   * - total
     - 92.96
     -
     - 134.8

The configuration holds the streaming power to 141.5 mW (``[[goal]] power_mw``), the estimate with 5% for the longer
wires of the larger die.

Clock tree
----------

The tree is built as in release 1.3, with the findings of release 1.4 taken in. Clock gates are split until each copy
drives at most 8 sinks within 200 um, leaves hold at most 8 sinks, the skew bound is 0.15 ns (``CTS_MAX_SKEW``), and the
last delay buffer of each SRAM's branch is removed after the tree. The 0.15 ns margin against the 0.6 ns limit asks
for 0.45 ns or less of skew at the slow corner with the clock gates' clock pins. The clock pin stays near the south
edge's centre, in the east channel beside the sweep table (x 1465.92 um), and the farthest sink, a read register of
lane 2 at the north-west corner, is 2,879 um from it (Manhattan), against 2,434 um in release 1.3.

Release 1.4 left two findings in the tree. Its buffers below the clock gates were sized up after the tree was
balanced, which was taken to clock the gated registers early, and its rehoming of registers off leaf nets across a
macro chose the nearest leaf, which once was an early one. The flow can now size the buffers below the gates again
after the resize, each to the size that brings its registers' mean arrival nearest that of the registers without a gate
buffer (``GATE_BUFFER_BALANCE``), and rehome a register to the nearest leaf whose arrival lies within 0.05 ns of the
tree's mean (``CTS_REHOME_TOLERANCE``). A trace of release 1.4's worst path with logic found its launch and capture
clocks 14 ps apart, and the resize moving the gated registers by 15 ps, so the resize was not the cause of that miss
(``runs/area1.rst``). The balancing was tried and cost setup margin for 7 ps of skew, so it is not used; rehoming by
arrival is on. The own skew check reports the register-only skew beside the skew with the gates.

Verification at six lanes
-------------------------

The locked bench has four lanes and 128 cycles per frame in it, so release 1.5 is verified with a copy of release 1.3's
bench, ``l6/tb/tfa_tb.sv``, in which the lane count is a parameter (``LANES``, 6) and the frame period follows from it
(96 cycles). The committed cases give their frames at the four-lane full rate, with a gap of 124 cycles after the four
beats of a frame, and the copy plays that gap as the frame period less four, so that the workload offers a frame every
96 cycles and measures the six-lane rate. Three literal 128s that mean the frame period follow it as well. Every run,
seed, check and FIGURE line is kept, and ``runs/l6-bench.rst`` lists the differences line by line. The design is
instantiated without a parameter, so that the bench elaborates on the netlists, and the bench's ``LANES`` must match
the design's default.

At four lanes on release 1.3's RTL the copy prints what release 1.3's bench prints, run for run, and at six lanes every
run passes with 96 cycles per frame and an abort latency of 6 cycles (``make l6-bench``). One input stream gives the
same records at four and at six lanes, beat for beat (``make l6-record-stream``). The probe of the frame budget
(``make check-l6-budget``), the empty lane slots (``make check-l6-empty-slots``), and the register transfers met by a
core reset, the reset from a random start and the dwell schedule at six lanes (``make check-l6-tests``) are recorded in
``runs/l6-tests.rst``.

Routing and placement density
-----------------------------

Signals use Metal2 to Metal5 with a layer adjustment of 0.3 for the global router. The free area for standard cells is
the core less the macros and their halos, 2,917,358 um2. The synthesized cells fill 41% of it (48% with scan
flops) at the start and, growing by 12% as in release 1.3, about 54% at the end. Global placement keeps release 1.3's
density of 0.60, which leaves room in every band. Release 1.3's global route used 28.1% of its track segments. The
capacity scales with the core area and the demand with the cell count and wire length, so about 29% is expected, and
the spine's crossings have three times release 1.3's tracks.

The trials (``runs/l6.rst``) added three settings. The pair of lanes 4 and 5 stands 145 um from the west edge, not 150,
so that it ends short of the quarter-wave table's x range and leaves no sliver of a channel between them. The nets that
round the pair's east end meet the data pins of both SRAMs there, which run to within 11 um of the end, so a partial
keep-out of 50% density, 200 um wide and 50 um beyond the halos, is centred on that end (``PLACE_STACK_END``). The
dwell controller's registers of the six lanes' estimates, 588 bits, converge on about 300 selection cells, so those
cells are padded by 2 sites on each side (``PLACE_PAD_LOADS``). The density of 0.60 is kept, because 0.55 spread the
cells without removing the overflow and cost placed timing.

Targets
-------

Every figure is set before the first layout, and the run record compares each trial with it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (measured)
     - release 1.5 (target)
   * - placed timing at global placement, slow corner
     - within 5% of 6.25 ns
     - WNS no worse than -0.31 ns
   * - setup slack at sign-off, SRAM read paths
     - 0.195 ns
     - 0.10 ns or more
   * - setup slack at sign-off, paths with logic
     - 0.266 ns
     - 0.30 ns or more
   * - hold slack at sign-off
     - 0.045 ns fast, 0.290 ns slow
     - 0 or more at both corners
   * - skew at the slow corner with the gates' clock pins
     - 0.444 ns
     - 0.45 ns or less (0.15 ns margin)
   * - skew at the slow corner, registers only
     - not reported
     - 0.45 ns or less
   * - global route overflow
     - 1
     - 0 before detailed routing
   * - wire length after detailed routing
     - 4.17 m
     - 5.2 m or less (4.17 m scaled by the cell count, 1.196, and the long third of it by the die's side, 1.10:
       5.15 m)
   * - power while frames stream, typical corner
     - 92.96 mW
     - 141.5 mW or less (estimate 134.8 mW)
   * - static IR drop per rail
     - 0.075% VDD, 0.071% VSS
     - 3% or less; about 0.12% expected
   * - abort latency
     - 6 cycles, fixed
     - 6 cycles, fixed (limit 8)
   * - cycles per frame in the sustained workload
     - 128
     - 96

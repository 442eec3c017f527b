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

Each lane adds about 5,480 cells and 859 flip-flops. The rest of the design grows little, because the dwell controller,
the transfer-function unit and the result buffer hold one entry per channel, not per lane. Only the dwell controller's
registers of the lanes' estimates (49 bits a lane, for I and for Q) follow the lane count. The cell count stays below
the locked ceiling of 80,000, and 67% above the planned 40,000, as the four-lane count stands above its plan.

Cycle budget at six lanes
-------------------------

At six lanes a frame takes ``W = ceil(16 / 6) = 3`` windows of 32 steps, so the lanes spend 96 cycles on every frame and the
block keeps up with one frame every 96 cycles. Lane ``l`` processes channels ``l``, ``l + 6`` and ``l + 12``. In window 2,
lanes 4 and 5 hold the slots of channels 16 and 17, which do not exist. The units that work once per frame or once per point
are listed below with the cycles they take against the cycles they have. The RTL is the release-1.3 RTL with ``LANES = 6``,
and it needs no change for six lanes.

Figures marked as measured come from the runs under "Runs" and were read from the probe in ``tests/l6_budget_probe.sv``,
which is bound into ``tfa_top``. Figures marked as derived come from the RTL line that is named and were not measured. Cycle
counts start at the cycle in which the slot-3 beat of a frame is at the west pins, unless a row says otherwise.

.. list-table:: Budget of one frame and one point at 96 cycles a frame
   :header-rows: 1

   * - unit
     - work
     - takes
     - has
     - margin
     - source
   * - lanes
     - one frame, 3 windows
     - 96 cycles with ``lane_en`` high
     - 96 cycles between arrivals
     - 0
     - measured, h96 and h95
   * - frame store
     - reuse of a released slot
     - last mix read of the slot
     - earliest store write into it
     - 2 cycles
     - measured, runs fast23 to fast41
   * - sine source
     - reference series of a frame
     - 15 cycles after the arrival pulse
     - 96 cycles to the next series
     - 81 cycles
     - measured, h96
   * - dwell controller
     - reduction of one window, 2 cycles a lane
     - 13 cycles from the Q estimate
     - 28 cycles to the next window's I estimate
     - 15 cycles
     - measured, h96
   * - dwell controller
     - convergence differences of the last window
     - ready 14 cycles before the test
     -
     - 14 cycles
     - measured, h96
   * - dwell controller
     - harmonic-limit products, control channel in window 2
     - 16 cycles
     - up to the test
     - 5 cycles
     - measured, h96
   * - dwell controller
     - magnitude of harmonic 4, control channel in window 2
     - loaded in the cycle before the test
     -
     - 1 cycle
     - measured, h96
   * - dwell controller
     - test-frame remainder after a count change
     - 19 cycles
     - 96 cycles between first estimates
     - 77 cycles
     - measured, h96
   * - dwell controller
     - tests of frame f against the count of frame f + 1
     - test at step 11
     - count moves at step 17
     - 6 cycles
     - measured, every run
   * - compressor
     - next gain after a decision
     - 40 cycles (44 with a shift of 17)
     - 66 cycles from the decision to arrival f + 2
     - 26 cycles (22)
     - measured, h96 (derived, ``tfa_comp.sv`` state ``SCALE``)
   * - transfer function
     - 16 records through the shared divider
     - 1,523 to 1,598 cycles
     - 3,168 cycles (33 frames at the default dwell settings)
     - 1,570 cycles
     - measured, h96 and pre5_96 to pre9_101
   * - transfer function
     - as above, at the shortest point
     - 1,523 to 1,598 cycles
     - 192 cycles (2 frames with ``DWELL_MAX`` = 1)
     - none, the lanes stall
     - measured, hmax1
   * - result stream
     - 32 beats a point
     - 2 beats every 94 to 96 cycles
     - one beat a cycle while ``res_ready`` is high
     - the record FIFO never fills
     - measured, h96
   * - frame controller
     - lane stop when ``result_space`` falls
     - lanes hold at step 14
     - first estimate of the frame at step 16
     - 2 steps
     - measured, every stall run

Input windows
~~~~~~~~~~~~~

Beats are stored as they arrive, so a frame's four beats take four cycles of the input stage and the frame store holds the
frame that the lanes read and the next one. After the slot-3 beat, the events below follow. The latency does not depend on
``LANES``: the four-lane run f128 gives the same figures.

.. list-table:: Frame arrival to lane start
   :header-rows: 1

   * - event
     - cycle
     - source
   * - ``arrival`` pulse
     - 2
     - measured, every run
   * - ``refs_ready`` of the frame's buffer
     - 17
     - measured, every run
   * - lanes at step 0 of the frame
     - 20
     - measured, every run with frames 96 or more cycles apart
   * - step 0 after the next frame is ready
     - 3
     - measured, ``frame_ready`` and ``lane_en`` are registers

Counted from the ``arrival`` pulse, the references take 15 cycles and the lane start 18, at either lane count. The
specification gave about 12 and 14 and now gives these figures.

Each slot is released in the step after the last mix that reads one of its channels, which is ``x = 25`` of the last window
that uses the slot. Slots 1 and 2 both end in window 1 at six lanes, and the release port carries one slot a step, so slot 2
is released one step later (``release_step`` in ``tfa_frame_ctrl.sv``), which the specification now states.

.. list-table:: Slot release at six lanes
   :header-rows: 1

   * - slot
     - channels
     - last window
     - last mix read
     - release
   * - 0
     - 0 to 3
     - 0
     - step 24
     - step 25
   * - 1
     - 4 to 7
     - 1
     - step 56
     - step 57
   * - 2
     - 8 to 11
     - 1
     - step 56
     - step 58
   * - 3
     - 12 to 15
     - 2
     - step 88
     - step 89

The release flag clears at the end of the release step, so a beat of a later frame can reach the slot at the earliest two
cycles after the last mix read. That was measured with frames 23 to 41 cycles apart, where many frames are dropped and the
kept ones are written as soon as a slot is free. A store write that lands at the same edge as the last read is still
harmless, because the operand register takes the old word, so the release has two steps of slack (derived).

At 96 cycles a frame no frame was dropped in 400, and at 95 cycles the lanes fell one cycle behind on every frame and 4 of 400
frames were dropped. The four-lane RTL gives the same picture at 128 and 127 cycles.

.. list-table:: Sustained frame rate
   :header-rows: 1

   * - lanes
     - frame period
     - frames
     - dropped
     - run
   * - 6
     - 96
     - 400
     - 0
     - h96
   * - 6
     - 95
     - 400
     - 4
     - h95
   * - 6
     - 97
     - 400
     - 0
     - h97
   * - 6
     - 156
     - 300
     - 0
     - h156
   * - 4
     - 128
     - 400
     - 0
     - f128
   * - 4
     - 127
     - 400
     - 3
     - f127

Lane sequence
~~~~~~~~~~~~~

The step counter runs from 0 to 95 and ``window`` is ``step[7:5]``, 0 to 2. Every frame took exactly 96 cycles with
``lane_en`` high in every run. The events of window 2 at ``x`` from 32 to 40 fall past step 95, in steps 0 to 8 of the next
frame: the section issues at steps 1 and 3 take the previous frame's coefficient, and the last state write and the last
estimate of the frame come at step 8 (measured). Four of the 24 estimates of each frame come out in this overlap.

.. list-table:: Windows at six lanes
   :header-rows: 1

   * - window
     - steps
     - lanes 0 to 3
     - lanes 4 and 5
   * - 0
     - 0 to 31
     - channels 0 to 3
     - channels 4 and 5
   * - 1
     - 32 to 63
     - channels 6 to 9
     - channels 10 and 11
   * - 2
     - 64 to 95
     - channels 12 to 15
     - empty

In the empty slots the input stage gives a sample of 0 (``padded`` in ``tfa_input.sv``), so the states of those slots stay
at the 0 written by the clear and their estimates are 0. The reduction engine still spends two cycles on each of them but
writes no set entry (``SPARE`` in ``tfa_dwell.sv``). In run h96 the lanes read no nonzero sample and gave no nonzero estimate
in 6,392 empty-slot estimates, and the engine skipped 800 writes, two per frame. Each lane uses 48 words of its 64-word state
SRAM, and the clear after a core reset takes 48 cycles instead of 64 (measured in every run).

Dwell tests
~~~~~~~~~~~

The tests of frame f run 3 cycles after its last estimate, which is at step 8 of frame f + 1, so they run at step 11 of frame
f + 1 at every lane count. With frames 96 cycles apart that is 127 cycles after the slot-3 beat of frame f, and the
``decide`` pulse follows a cycle later, 128 cycles after it (h96). The four-lane figure at 128 cycles a frame is 160 (f128).

The reduction engine takes two cycles for each lane after a window's Q estimate at ``x = 20``, 12 cycles at six lanes
against 8 at four. The next window's I estimate, which reloads the engine's input, comes at ``x = 48``. In the last window
only lanes 0 to 3 hold channels, so the convergence differences of the frame are ready 14 cycles before the test at both
lane counts. The harmonic-limit products take 16 cycles from the third cycle after the control channel's fundamental, and
the magnitude of harmonic 4 is loaded in the cycle before the test. Those two margins apply when the control channel is in
the last window (channel 15 in the runs) and do not depend on ``LANES``.

The test of the next frame is prepared in the background one remainder bit a cycle, 17 cycles after each count change plus
two cycles to start. It has the 96 cycles between the first estimates of two frames.

Shared divider, compressor and transfer function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compressor and the transfer function share one divider, and the compressor has priority. None of their counts depends on
``LANES``.

.. list-table:: Cycles per point
   :header-rows: 1

   * - step
     - cycles
     - source
   * - compressor, decision to ``next_gain_done``, with a division
     - 40
     - measured, every run
   * - compressor when the gain saturates
     - 19
     - measured, hshort and hmax1
   * - compressor with a control-channel shift of 17
     - 44
     - derived, ``tfa_comp.sv`` state ``SCALE``
   * - transfer function, reference pass
     - 19
     - derived, ``tfa_xfer.sv`` states ``REF_LOAD`` to ``REF_NORMAL``
   * - record with two divisions
     - 94 to 96
     - measured, h96
   * - divider request of one record (31 or 32 quotient bits, twice)
     - 70 to 72
     - measured, h96
   * - record with a zero pair
     - 20
     - measured, hmax1
   * - transfer function, one point
     - 1,523 to 1,554
     - measured, h96, hshort and hmax1
   * - one point with the compressor holding the divider
     - up to 1,598
     - measured, pre5_96 to pre9_101

Without stalls, frame f is decided 128 cycles after its slot-3 beat, the compressor ends 40 cycles later, and arrival f + 2
is taken 194 cycles after the beat, so the next point always took effect at arrival f + 2 in h96 (12 of 12 points). The
slack is 26 cycles, or 22 with the longest compressor run. At 95 cycles a frame the lanes fall behind, and 9 of 11 points
took effect at arrival f + 3, which the plan allows for a late decision.

The compressor takes the divider ahead of a waiting record division, and also from a running one, which then starts again.
In the runs pre5_96 to pre9_101 a running record division was taken over 34 times, the compressor still took 40 cycles, and
the point took up to 1,598 cycles. The transfer function therefore keeps up when the decisions are at least 1,598 cycles
apart, which is 17 frames at 96 cycles (13 frames at 128 cycles with four lanes). The default dwell settings give 33 frames
a point. Shorter points stall the lanes through ``result_space``, as the plan describes, and frames that arrive during the
stall are dropped.

.. list-table:: Points shorter than the transfer function
   :header-rows: 1

   * - settings
     - frames a point
     - cycles a point
     - longest stall
     - frames dropped
     - run
   * - ``DWELL_SETTLE`` = ``DWELL_SPACING`` = 16
     - 33
     - 3,168
     - none
     - 0 of 400
     - h96
   * - ``DWELL_SETTLE`` = 8, ``DWELL_SPACING`` = 1
     - 10
     - 960
     - 593 cycles
     - 130 of 400
     - hpre
   * - ``DWELL_SETTLE`` = ``DWELL_SPACING`` = 1
     - 3
     - 288
     - 1,267 cycles
     - 312 of 400
     - hshort
   * - ``DWELL_MAX`` = 1
     - 2
     - 192
     - 1,363 cycles
     - 336 of 400
     - hmax1

Result buffer
~~~~~~~~~~~~~

Each point gives 16 records of two beats, 32 beats, and every point of every run had 32. The record FIFO holds 4 beats
(``DEPTH`` of ``tfa_results``), and the output register holds one more. While ``res_ready`` is high the transfer function
pushes two beats every 94 to 96 cycles and the FIFO never fills. While it is low the FIFO fills and the transfer function
holds in its header or data state. A decision that comes while the transfer function is still busy lowers ``result_space``,
and the lanes hold at step 14 of the following frame, two steps before its first estimate. In run hready ``res_ready`` was
low for 8,000 cycles: the transfer function held for 7,462 cycles, the lanes stood for 5,820 cycles, and 60 frames were
dropped. Every stall in every run stopped the lanes at step 14.

``lane_en`` is the register of ``frame_ready AND result_space``. ``frame_ready`` is high inside a frame, and at step 95 only
once the next buffer has arrived and its references are ready.

Counts that depend on the lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No RTL line holds 127, 128 or a four-lane constant. Every count below derives from ``LANES`` or ``WINDOWS`` and stays in
range at six lanes.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - four lanes
     - six lanes
     - at six lanes
   * - ``STEPS``, ``LAST``
     - ``tfa_frame_ctrl.sv``, ``tfa_sine.sv``
     - 128, 127
     - 96, 95
     - 8-bit step counter, ``window`` 0 to 2
   * - slot release steps
     - ``tfa_frame_ctrl.sv``
     - 25, 57, 89, 121
     - 25, 57, 58, 89
     - slots 1 and 2 one step apart, so ``release_slot`` stays one-hot
   * - state words, clear length
     - ``tfa_frame_ctrl.sv``, ``tfa_lane.sv``
     - 64
     - 48
     - address ``{window[1:0], section, j}``, one 64x64 macro a lane
   * - previous window at window 0
     - ``tfa_lane.sv``
     - 3
     - 2
     - the tail accesses reach window 2
   * - lane sample select
     - ``tfa_input.sv``
     - 384 bits
     - 432 bits
     - channels 16 and 17 read 0
   * - engine lane and channel
     - ``tfa_dwell.sv``
     - 0 to 3, 0 to 15
     - 0 to 5, 0 to 17
     - 3-bit and 5-bit counters, channels 16 and 17 not written
   * - control channel window and lane
     - ``tfa_dwell.sv``
     - ``c / 4``, ``c % 4``
     - ``c / 6``, ``c % 6``
     - lane 0 to 3 in window 2
   * - last estimate of a frame
     - ``tfa_dwell.sv``
     - window 3, ``j`` = 7
     - window 2, ``j`` = 7
     - taken from lane 0, which holds a channel in every window

RTL changes
~~~~~~~~~~~

Six lanes need no RTL change. The six-lane RTL passed the twelve bench runs of sign-off, the probe found no slot written
while it was still read, no data in an empty slot, no first estimate during a result stall, and no dwell test that read a
value before it was ready. The specification did not give the slot-2 release at step 58, the 48-cycle clear or the
arrival-to-start latency exactly; ``doc/plan.rst`` and ``doc/interface.rst`` now state them, and none limits the frame
rate.

Runs
~~~~

All runs use the simulator with ``clk`` at 6.25 ns. ``make check-l6-budget`` repeats h96, h95, h97, h156, hmax1,
hshort, hpre, hready, pre5_96, pre9_101, fast23, fast41, f128 and f127, each of which must end without a probe failure,
and ``make check-l6-budget-selftest`` shows the probe failing on slots released three steps early. The other fast and
pre runs were made by hand with the same harness. The bench runs use the release-1.3 bench with its
cases, unchanged, and the harness runs use the harness in ``tests/l6_budget_probe.sv``, with frames of four consecutive
beats, sine samples on every channel, reference channel 0, control channel 15, ``CONV_TOL`` = 0xFFFF and ``COMP_EN`` = 1.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - stimulus
     - result
   * - bench
     - 6
     - the twelve sign-off bench runs with their seeds, probe bound in
     - BENCH PASS in all twelve, no probe failure
   * - h96, h95, h97
     - 6
     - 400 frames, 96, 95 and 97 cycles apart
     - no probe failure
   * - h156
     - 6
     - 300 frames, 156 cycles apart
     - no probe failure
   * - hshort, hmax1, hpre
     - 6
     - 400 frames, 96 cycles apart, short points
     - no probe failure
   * - hready
     - 6
     - 400 frames, 96 cycles apart, ``res_ready`` low from cycle 40,000 for 8,000 cycles
     - no probe failure
   * - pre5_96 to pre9_101
     - 6
     - 300 frames, 96 and 101 cycles apart, ``DWELL_SETTLE`` 5, 6, 7 or 9, ``DWELL_SPACING`` 1
     - no probe failure
   * - fast23 to fast41
     - 6
     - 300 frames, 23, 25, 29, 31, 37 and 41 cycles apart
     - no probe failure
   * - f128, f127
     - 4
     - 400 frames, 128 and 127 cycles apart
     - no probe failure

The probe's checks were seen to fail on two altered copies of the RTL, outside the repository: with every slot released at
``x = 22`` it found 18 to 30 mixes that read a slot already written by a later frame, and with the ``SPARE`` guard removed it
found data in the empty slots.

Not run for this budget: the bench in the sign-off configuration with the six-lane RTL, the unit bench of the dwell
controller at six lanes, and any gate-level simulation. The frame-rate limit was measured only with four consecutive beats a
frame.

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
     - 2316.64 x 1544.44 um, 3,577,911 um2, 1.500:1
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
no exception, at both corners. The release layout has 1.227 ns on the lane enable, 2.387 ns on the broadcast and
0.389 ns on the abort compare at the slow corner, and 0.139 ns of hold or more at the fast corner
(``doc/hazard_paths_l6.rst``).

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

Results
-------

These are the figures of the first sign-off of release 1.5, at commit ``350eefc``. The layout with the port mends
replaced it, and its sign-off figures are in the README ("Releases").

Release 1.5 signs off: the clean-checkout run of ``runs/release-1.5.rst`` gave SIGNOFF PASS for ``tfa_l6`` with every
requirement at 6.25 ns. The table holds the targets set above against the release layout, trial 11 of ``runs/l6.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - plan
     - release 1.5
   * - placed timing after the placement's repair, slow corner
     - -0.31 ns or better
     - +0.058 ns
   * - setup, SRAM read paths / paths with logic (``make l6-period``)
     - 0.10 ns / 0.30 ns
     - 0.232 ns / 0.389 ns, met; 0.257 ns at sign-off
   * - hold at sign-off
     - 0 or more at both corners
     - 0.063 ns fast, 0.285 ns slow, met
   * - skew with the gates' clock pins / registers alone, slow corner
     - 0.45 ns / 0.45 ns
     - 0.505 ns, missed by 0.055 ns (limit 0.6 ns met) / 0.199 ns, met
   * - global route overflow
     - none
     - 4 tracks on 4 gcell edges, missed; no violation after detailed routing
   * - wire length
     - 5.2 m or less
     - 5.05 m, met
   * - power while frames stream
     - 141.5 mW or less, 134.8 mW estimated
     - 124.58 mW, met
   * - static IR drop per rail
     - 3% or less, about 0.12% expected
     - 0.09% VDD, 0.11% VSS, met
   * - abort latency, cycles per frame
     - 6 cycles fixed, 96
     - 6 cycles in every abort of the runs ``abort`` and ``stall``, 96, met

The estimate of the streaming power by unit and the sign-off run's figures (``make power-report`` on the run's power
table) compare as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (mW)
     - measured (mW)
   * - lanes, six
     - 103.05
     - 99.80 (lanes 0 to 3: 16.26 to 17.32 each; lanes 4 and 5: 15.84 and 15.99)
   * - ``u_dwell``
     - 15.48
     - 12.45
   * - ``u_sine``, ``u_input``, ``u_xfer``, ``u_div``, ``u_results``, ``u_comp``, ``u_sweep``
     - 10.60
     - 8.24
   * - ``u_drive``, ``u_regs``, ``u_abort_cause``, ``u_frame_ctrl``, ``u_reg_port``, ``u_abort``, reset
       synchronizers
     - 2.84
     - 2.69
   * - unassigned, mostly clock root buffers
     - 2.80
     - 1.42
   * - total
     - 134.8
     - 124.58

Lanes 4 and 5 draw less than the others, because their window-2 slots carry no samples. The dwell controller and the
units that work once per frame were scaled by the frame rate, but more than half of their power is in their clock
network, gates and register clock pins, which switch in every cycle at either rate.


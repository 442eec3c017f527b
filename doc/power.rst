Streaming power
===============

Streaming is the state that sets the chip's supply and thermal budget: a frame arrives every 128 cycles and the lanes
run in nearly every cycle. Power is taken as the sign-off command measures it under ``[power]``: the final netlist with
extracted parasitics at the typical corner (1.20 V, 25 C), with the activity of a simulation of that netlist in the
``workload`` bench run, averaged over the streaming window that the run prints (``stream_start_ns`` 95,420 to
``stream_end_ns`` 200,602, that is 14,464 cycles or 113 frames). Release 1.1 takes 96.55 mW there. Release 1.2 lowers
that figure with the same function, outline, pins, clocks and bench.

Where the power goes in release 1.1
-----------------------------------

The tables below come from the sign-off run of release 1.1 on a clean checkout of ``b3957d0`` (``runs/release-1.1.rst``),
split by ``scripts/power_breakdown.py`` (``make power-report``) from the power table and activity of that run, and from
``scripts/gate_activity.py`` (``make gate-activity``), which follows every clock gate and register through the window in
a simulation of the release-1.1 RTL in the same bench run.

.. list-table:: Power by class, release 1.1
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - clock tree ahead of the gates
     - 688
     - 9.83
     - 10.2 %
   * - clock tree behind the gates
     - 1,499
     - 4.03
     - 4.2 %
   * - clock gates
     - 1,755
     - 5.04
     - 5.2 %
   * - register clock pins (estimate)
     - 12,291
     - 29.27
     - 30.3 %
   * - register data (estimate)
     - 12,291
     - 10.99
     - 11.4 %
   * - combinational
     - 53,773
     - 14.18
     - 14.7 %
   * - state SRAMs, four
     - 4
     - 23.19
     - 24.0 %
   * - table SRAMs, two
     - 2
     - 0.02
     - 0.0 %
   * - total
     - 70,012
     - 96.55
     - 100 %

The timer gives a flop's internal power as one figure. The clock pin part is estimated as the energy per clocked cycle
of the flops whose output never toggles in the window (43.0 fJ for ``sg13g2_sdfrbpq_1``, median of 1,797 flops) times
the cycles in which the flop is clocked, and the data part is the rest. Flops whose output toggles rarely take only about
34 fJ per clocked cycle, because the library gives the clock pin power by the state of D and Q, so the estimate puts up
to a quarter of their clock pin power too high. The classes add up to the command's own groups (clock 18.91, sequential
40.26, combinational 14.18, macro 23.21 mW).

.. list-table:: Power by unit, release 1.1 (mW)
   :header-rows: 1

   * - unit
     - clock tree
     - gates
     - register clock
     - register data
     - combinational
     - SRAM
     - total
   * - one lane (mean of four)
     - 1.36
     - 0.57
     - 4.42
     - 2.37
     - 3.06
     - 5.80
     - 17.57
   * - ``u_dwell``
     - 3.93
     - 1.60
     - 4.12
     - 1.77
     - 1.27
     - 0
     - 12.69
   * - ``u_sine``
     - 0.75
     - 0.20
     - 1.96
     - -0.06
     - 0.24
     - 0.02
     - 3.11
   * - ``u_input``
     - 0.63
     - 0.25
     - 0.72
     - 0.04
     - 0.03
     - 0
     - 1.67
   * - ``u_xfer``
     - 0.31
     - 0.18
     - 0.87
     - -0.04
     - 0.15
     - 0
     - 1.47
   * - ``u_drive``
     - 0.25
     - 0
     - 1.08
     - -0.15
     - 0.01
     - 0
     - 1.19
   * - ``u_abort_cause``
     - 0.51
     - 0.07
     - 0.56
     - 0.04
     - 0.02
     - 0
     - 1.19
   * - ``u_regs``
     - 0.53
     - 0.20
     - 0.33
     - 0.01
     - 0
     - 0
     - 1.07
   * - other units
     - 1.53
     - 0.26
     - 1.37
     - -0.05
     - 0.23
     - 0
     - 3.33

A cell without a hierarchical name (flattened logic, buffers of the layout) belongs to the unit of most of its loads;
138 clock buffers that feed several units (0.76 mW) are counted under other units. A negative register data figure is
the error of the clock pin estimate on flops that seldom toggle.

Each state SRAM is enabled in 99.8 % of the window's cycles and reads or writes in every enabled cycle (reads 49.8 %,
writes 49.7 to 49.9 %). Every one of these accesses is used: a channel reads and writes each of its 16 state words once
per frame. The state SRAM's chip enable is high with neither read nor write in 5 cycles of the window. The quarter-wave
table reads in 7 % of cycles for 0.02 mW, and the sweep table is idle. The SRAMs leave no saving.

Clock gates and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 12,291 flops, 1,710 are clocked straight from ``clk`` in every cycle (9.0 mW), and the lanes' 3,336 flops sit
behind gates that ``lane_en`` holds open in 99.85 % of cycles. The table compares, for the largest groups, the fraction of
cycles in which the gate is open with the fraction in which at least one of its registers takes a new value.

.. list-table:: Clock-gate groups, release 1.1 (fractions of the 14,464 window cycles)
   :header-rows: 1

   * - group
     - flops
     - open
     - change
     - mW
   * - ``u_dwell``, no gate
     - 675
     - 1
     - 0.468
     - 3.5
   * - ``u_sine``, no gate
     - 309
     - 1
     - 0.118
     - 1.9
   * - ``u_drive``, no gate
     - 183
     - 1
     - 0.031
     - 1.1
   * - ``u_input``, no gate
     - 119
     - 1
     - 0.078
     - 0.7
   * - ``u_sweep``, no gate
     - 102
     - 1
     - 0.009
     - 0.6
   * - ``u_abort_cause``, no gate
     - 91
     - 1
     - 0.047
     - 0.6
   * - ``u_results``, no gate
     - 72
     - 1
     - 0.014
     - 0.4
   * - ``u_regs``, no gate
     - 56
     - 1
     - 0.000
     - 0.3
   * - lane multiplier stage 1, one lane
     - 204
     - 0.9985
     - 0.998
     - 1.7
   * - lane addend chain, one lane (lane 0)
     - 147
     - 0.9985
     - 0.972
     - 1.5
   * - lane read register, one lane (lane 0)
     - 49
     - 0.9985
     - 0.486
     - 0.4
   * - ``u_xfer.u_gate``
     - 436
     - 0.320
     - 0.085
     - 1.0
   * - ``u_dwell.u_snap_gate``
     - 1,146
     - 0.000
     - 0.000
     - 0.3

207 registers (1,333 bits) are clocked in every cycle and change in under 5 % of cycles. In the dwell controller these
are the per-estimate pipeline (``abs_i``, ``abs_q``, ``mag``, ``harm_i``, ``harm_q``, ``product_high``, ``product_low``,
``limit``, ``diff_i``, ``diff_q``) and the decision registers (``head_*``, ``count``, ``decide*``). In the sine source
they are the reference pipeline (``access_*``, ``data_*``, ``lookup_*``, ``level_*``, ``product_*``, ``ref_*``), which
works 12 cycles per frame. In the drive output the gain product and entry registers change once per frame, and
``step_size``, ``next_ramp`` and ``ramp_count`` only at an abort. The result output register ``res_data`` loads in every
cycle although the FIFO is empty most of the time.

In the lanes two things load in every cycle that need not. The mixes use 8 of the 16 even steps of a channel's 32; on
the other 8 (``x`` = 6, 10, 14, 18, 22, 26, 28, 30) a product is issued whose result nothing reads, and in lane 0 the
operands change on 24.5 % of all cycles for such a product, so the multiplier's three stages, the result register and
its logic toggle for nothing a quarter of the time. The addend chain carries a zero through its 147 flops for every mix
issue, and the read register reloads the SRAM output that did not change after each write step. Besides, 79 of each
lane's 838 multiplier and pipeline flops hold bits that are constant by construction (the correction row of the Booth
tree and the free low bits of the carry rows).

Changes in release 1.2
----------------------

Each change below keeps the value of every port and register address in every cycle. Where a register now holds
instead of loading a value that is never read, its contents differ from release 1.1 in those cycles only. Every new
gate is a ``tfa_clock_gate`` with ``scan_en`` on its test enable. Its enable is a function of registers alone, with no
port or SRAM output in its cone, through a few gate levels (in the lanes a register ANDed with ``lane_en``), and it is
timed like every other path. A gate over flops with an asynchronous reset also opens while ``rst_n`` is low, so that the
reset reaches them in simulation from any start state. The expected savings use 6.3 uW for a flop clocked in every cycle
less the 0.36 uW share of its gate copy, which keeps toggling, and 2.9 uW for a new gate copy (one per eight flops, as the
layout splits them), from the figures above, and take the lower clock pin energy of seldom toggling flops (about 34 fJ)
where that applies.

.. list-table:: Planned changes and expected savings
   :header-rows: 1

   * - change
     - where
     - flops
     - expected saving (mW)
   * - constant bits of the Booth correction row and carry rows not registered
     - ``tfa_mul``, four lanes
     - 316 removed
     - 2.0
   * - operands, stages 1 to 3 and result not loaded for unused products (valid bit per stage)
     - ``tfa_lane``, ``tfa_mul``
     - 1,788 at 24 of 32 steps
     - 2.5, and about 0.4 of multiplier logic
   * - addend chain loaded only for section issues, zero addend selected at the adder for mixes
     - ``tfa_lane``
     - 588 at 16 of 32 steps
     - 1.8
   * - read register loaded only in the step after a read
     - ``tfa_lane``
     - 196 at 16 of 32 steps
     - 0.6
   * - per-estimate pipeline, decision and head registers behind gates on their load conditions
     - ``tfa_dwell``
     - 590
     - 2.4
   * - compressor and divider state, transfer-function state, result output register
     - ``tfa_comp``, ``tfa_div``, ``tfa_xfer``, ``tfa_results``
     - 103
     - 0.4
   * - reference pipeline, drive sample pipeline, sweep point, abort-cause stages, input hold, table address and overrun count, frame tags behind gates on their load conditions
     - ``tfa_sine``, ``tfa_drive``, ``tfa_sweep``, ``tfa_abort_cause``, ``tfa_regs``, ``tfa_frame_ctrl``, ``tfa_input``
     - 622
     - 2.8
   * - total
     -
     -
     - 13.0, to about 83.5 mW

The target is set from these estimates before the first layout: at most 85.0 mW in the streaming window, a goal on
``power_mw`` in ``signoff/tfa_pwr1.toml``. That is 12 % below release 1.1 and leaves about 1.5 mW of the estimate
for the spread of a new placement and tree, for the clock pin energy of seldom toggling flops, which the estimate takes
from the median, and for the new gate copies' share of the tree ahead of them.

The flow stays that of release 1.0 (placement, split of the gates beside their sinks, tree, repair, routing), with the
same settings. The clock tree is the next largest item (14.9 mW with the gates' own 5.0 mW), but its structure follows
from the skew limit, which counts the clock pins of the gates: a gate moved up the tree reaches its clock pin earlier by
the delay of the tree below it, and release 1.0 had to split the gates beside their sinks to meet 0.6 ns
(``runs/clock-gates.rst``). Power-aware sizing after routing (``repair_timing -recover_power``) was left out, because it
spends the setup slack that the hazard paths hold.

Hazard paths
~~~~~~~~~~~~

The lane gates that the valid bits and the read flag add take ``lane_en`` ANDed with a register, as the lane gates of
release 1.1 did, so the lane enable group now ends on more gate enable pins and fewer SRAM and flop pins. The abort
pipeline keeps its six stages and its release-1.1 loads but one: the gate of the abort-cause reduce stage takes the OR of
``compare_hit``, so the compare stage register also drives that gate's enable pin. The drive's ramp counter keeps its
release-1.1 clock, so the east stage (``trip``) gains no load. These pins are
reached by the gate's clock ahead of the flops', so they are the tightest ends of the group; the hazard-path report
names its worst end per group at both corners (``doc/hazard_paths_pwr1.rst``). The broadcast operand register of each
lane now loads only for used issues, so its capture moves to the gate of the operand stage, in the same report.

Equivalence
~~~~~~~~~~~

The release-1.2 RTL is checked against the release-1.1 RTL with the equivalence tool (``make pwr1-equiv-release`` for the
whole design, ``make pwr1-equiv-units`` unit by unit), with clock gates read as enables and registers paired where they
correspond. The registers that hold in unused cycles (the
lane pipeline and read register, the dwell controller's ``diff_i``, ``diff_q`` and ``shift_held``, the sine source's
interpolation stages and ``ref_triple``, the abort-cause stages, which keep the last hit where release 1.1 loads zero) and
the constant bits that left the multiplier have no partner, and the points that the proof leaves open are listed in its
report. A lockstep simulation of both RTL versions
(``make check-pwr1-lockstep``) compares every output port in every cycle of both clocks over 300,000 cycles of random
register traffic, table loads, sweeps, beats at full rate, aborts, clears and resets of each domain, with the lanes busy
in over 90 % of cycles.

Results
-------

These are the figures of the first sign-off of release 1.2, at commit ``3124984``. The layout with the port mends
replaced it, and its sign-off figures are in the README ("Releases").

The release-1.2 layout takes 78.44 mW in the streaming window, 18.11 mW (18.8 %) below release 1.1 and 6.6 mW inside
the target of 85.0 mW. The figure comes from the sign-off run of ``make signoff`` in a clean checkout (``runs/release-1.2.rst``),
with the same bench run and the same window: the bench prints the same bounds, 95,420 to 200,602 ns, for both releases,
because the changes leave every port's timing as it was. Over the whole ``workload`` run (``make power-whole-run``, the
same configuration without the window, on the same layouts) the average is 43.22 mW against 55.73 mW.

.. list-table:: Power by class in the streaming window (mW)
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
     - change
   * - clock tree ahead of the gates
     - 9.83
     - 9.64
     - -0.19
   * - clock tree behind the gates
     - 4.03
     - 2.74
     - -1.30
   * - clock gates
     - 5.04
     - 6.36
     - +1.31
   * - register clock pins (estimate)
     - 29.27
     - 15.77
     - -13.50
   * - register data (estimate)
     - 10.99
     - 8.99
     - -2.00
   * - combinational
     - 14.18
     - 12.40
     - -1.77
   * - state SRAMs
     - 23.19
     - 22.53
     - -0.66
   * - table SRAMs
     - 0.02
     - 0.02
     - 0
   * - total
     - 96.55
     - 78.44
     - -18.11

.. list-table:: Power by unit in the streaming window (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - lanes, four
     - 70.27
     - 58.60
   * - ``u_dwell``
     - 12.69
     - 9.42
   * - ``u_sine``
     - 3.11
     - 1.76
   * - ``u_input``
     - 1.67
     - 1.84
   * - ``u_xfer``
     - 1.47
     - 1.54
   * - ``u_drive``
     - 1.19
     - 0.81
   * - ``u_abort_cause``
     - 1.19
     - 0.31
   * - ``u_regs``
     - 1.07
     - 0.73
   * - other units and shared clock buffers
     - 3.89
     - 3.43

The register clock pins fell by nearly half: 1,710 flops were clocked from ``clk`` in every cycle, and 395 are now, and
the lanes' pipelines are clocked on 24 or 16 of 32 steps (``make gate-activity`` on the release-1.2 RTL: the multiplier
stages open in 74.9 % of cycles, the addend chain and the read register in 49.9 %). The gates themselves take 1.3 mW
more, since the split beside the sinks makes 1,930 gate cells of 194 RTL gates (1,755 of 154), and each toggles with the
clock in every cycle. The state SRAMs are unchanged but for their clock pin loads; their reads and writes are all used.
The savings came out higher than the 13.0 mW estimated before the layout, mostly in the lanes, whose combinational logic
and data registers toggle less once the held operands stop the multiplier, which the estimate left out.

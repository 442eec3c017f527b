Release 1.4 layout trials
=========================

Each trial is the whole flow of ``flow/area1.mk`` from the release-1.3 netlist (synthesis gives the same netlist as
release 1.3's, byte for byte) to the final database, in a build folder of its own, with 8 threads. It is judged at
global placement (slack at the slow corner with ideal clocks, against -0.31 ns), at global route (overflow and the
tightest region of the congestion report) and on the final layout by the own skew check with the sign-off parasitics
(``make area1-check-clock-skew``, slow corner, gates' clock pins included, against 0.45 ns). Rows ``area1-t1`` to
``area1-t10`` of ``runs/runs.csv`` carry the stage figures (trials 7 and 8 at placement and final timing only).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed WNS (ns)
     - global-route overflow
     - final setup / fast hold, flow (ns)
     - skew with gates, slow / fast (ns)
     - wire length (m)
   * - 1
     - the plan: table gap 420 um, density 0.75, repair margin 0.2 ns
     - -0.18
     - 25 (tightest 110%)
     - 0.186 / 0.057
     - 0.453 / 0.191
     - 3.73
   * - 2
     - density 0.72
     - -0.32
     - 824 (stopped)
     - stopped at global route, -0.249
     -
     -
   * - 3
     - trial 1 with the buffers below the gates sized ``sg13g2_buf_8`` from ``sg13g2_buf_2`` too
     - -0.18
     - 24 (108%)
     - 0.145 / 0.052
     - 0.461 / 0.181
     - 3.73
   * - 4
     - trial 3 at density 0.78
     - +0.16
     - 20 (102%)
     - 0.187 / 0.061
     - not run (flow 0.493)
     - 3.69
   * - 5
     - trial 3 with a table gap of 480 um
     - +0.16
     - 29 (108%)
     - 0.225 / 0.038
     - 0.487 / 0.203
     - 3.66
   * - 6
     - trial 5 at density 0.77
     - +0.16
     - 18 (103%)
     - 0.156 / 0.058
     - 0.500 / 0.220
     - 3.62
   * - 7
     - trial 3 with sink clusters of at most 100 um
     - -0.18
     - 31 (108%)
     - 0.162 / 0.060
     - 0.597 / not run
     - 3.77
   * - 8
     - trial 3 with sinks moved off leaf nets across a macro, clock gates included
     - -0.18
     - 28 (110%)
     - 0.147 / 0.057
     - 0.466 / 0.250
     - 3.73
   * - 9
     - trial 8 with registers moved only
     - -0.18
     - 24 (108%)
     - 0.141 / 0.073
     - 0.435 / 0.198
     - 3.73
   * - 10
     - trial 9 with the tree built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone, no resize
     - -0.18
     - 27 (109%)
     - 0.170 / 0.058
     - 0.468 / 0.200
     - 3.74

Trial 1 followed the plan. Placement met the bound (-0.18 ns), the final timing kept 0.186 ns of setup and 0.057 ns of
hold at the fast corner, the detailed route ended with no violation, and the sign-off command's slack and electrical
checks passed (setup 0.197 ns, hold 0.052 ns). Two things missed the plan. Global routing left 25 gcell edges over
capacity by one or two tracks, all at table corners: the quarter-wave table's south-east corner beside the gap (the
tightest region at 110%), the sweep table's north-west corner at the gap's north mouth, and the sweep table's
south-east corner. The skew with the gates read 0.453 ns, 3 ps over the 0.45 ns that the margin allows. The earliest
gate pin (``u_dwell`` snapshot gates) came at 1.152 ns and the latest register at 1.606 ns, in ``u_results`` behind a
gate whose buffer was ``sg13g2_buf_2`` (0.188 ns on 8 loads). 194 registers arrived after 1.58 ns.

Trial 2 tried the lower density that the plan kept ready for congestion. The placer's minimum feasible density is
0.728 (cell area over the free area it counts), so 0.72 cannot be met: placement ended at -0.32 ns and global routing
at 824 edges over capacity, and the run stopped at the route stage's slack bound. Spreading the cells lengthens the
wires more than it relieves the table corners, so the density is not lowered.

Trial 3 extends the resize below the gates to ``sg13g2_buf_2`` (1,242 buffers; ``GATE_BUFFER_RESIZE`` now takes a list
of pairs). The registers after 1.58 ns fell from 194 to 28, but the skew rose to 0.461 ns: the latest register,
``u_drive.step_size[20]``, sits at the end of a leaf net of 81 fF for 4 sinks (0.229 ns in its ``sg13g2_buf_4``), one of
the clock nets that the congestion report lists at the sweep table's north-west corner, and the ``u_sine`` table
handshake registers at 1.612 ns lie at the quarter-wave table's corner. The skew tail comes from clock nets detoured
round the crowded table corners, so the congestion is its cause.

Trial 4 raised the density to 0.78: placement improved to +0.16 ns and the overflow fell to 20 edges, but the flow
read an early gate at 1.024 ns (skew 0.493 ns with the gates), and the trial was not taken further.

Trials 5 and 6 widened the table gap to 480 um, as the review had offered. The congestion moved to the quarter-wave
table's south-east corner again (29 edges), and both trees came out with gates far up the tree (the earliest gate pin
at 1.011 and 0.927 ns), so the skew grew to 0.49 and 0.50 ns. The gap stays at 420 um.

Trial 7 limited the span of a leaf cluster to 100 um, so that no cluster takes registers on both sides of a table. The
tree grew deeper (registers 1.547 to 1.703 ns in the flow) and the skew rose to 0.597 ns, so the limit is not kept.
Trial 8 instead moves each sink whose leaf driver lies across a macro to the nearest leaf net on its own side with
room under the fanout limit (``CTS_REHOME_BLOCKED``), right after the tree is built. It also moved four clock gates of
the frame store, whose branches the tree had balanced below their old leaves, and those registers became the latest
(1.615 ns). Trial 9 moves registers only: three moved (``u_drive.step_size[20]``, ``u_drive.ramp_active``,
``u_sweep.wait_end``), and the skew read 0.435 ns at the slow corner and 0.198 ns at the fast one, within the 0.45 ns
that the margin allows. Trial 10 built the tree from the strong buffers alone, so that the gates' branches are
balanced with the buffers they keep; the spread of the registers grew and the skew read 0.468 ns.

Trial 9 is the release layout. The sign-off command's slack and electrical checks passed on it (setup 0.145 ns, hold
0.075 ns at the fast corner). The setup paths by group (``make area1-period``) put the SRAM read data of the sweep
table last at 0.142 ns and the first path with logic, in lane 0's multiplier, at 0.162 ns, below the 0.30 ns that the
plan set. Release 1.3 missed the same target at 0.266 ns. The path table showed its launch clock 0.193 ns after its
capture clock, and this was first put down to the buffers below the gates, sized up after the tree was balanced. A
later trace of the path (``operand_b[15]`` to ``u_mul.stage1_sum[16]``, with the slow parasitics of the final layout)
does not bear that out. Both registers sit behind a gate and an ``sg13g2_buf_8``, and their late arrivals are 1.515
and 1.501 ns, 14 ps apart. The 0.193 ns is the launch's late clock less the capture's early clock after the 5% derates,
with 0.091 ns of reconvergence credit added back, which every path has. What the path spends is a chain of four
``sg13g2_buf_1`` cells that the timing repair put on it, about 1.43 ns. In the flow's estimate the resize moves the
mean arrival of the gated registers by 15 ps.

Global routing ends every trial with 18 to 31 gcell edges over the adjusted capacity by one to three tracks, at the
tables' corners beside the gap and the spine's ends, where a gcell is partly covered by the table. The router reports
that all of them have free tracks (GRT-9010, the 0.3 adjustment being a reserve), and every detailed route ended with no
violation. The plan's target of no overflow before detailed routing is not met.

Sign-off of trial 9
-------------------

The clean-checkout run of ``runs/release-1.4.rst`` rebuilt trial 9 to the same final DEF (``329bdbe3``) and gave SIGNOFF
PASS for ``tfa_area1`` with 31 checks:

::

    figures: bench_frame_cycles=128 ... die_area_um2=2.2757e+06 core_area_um2=2.1541e+06 cell_area_um2=1.3441e+06
             wire_length_um=3.7306e+06 power_mw=93.219 period_ns=6.25 setup_slack_ns=0.145
    SIGNOFF PASS tfa_area1: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - trial 9, sign-off
     - release 1.3, sign-off
   * - setup / hold fast / hold slow (ns)
     - 0.145 / 0.075 / 0.296
     - 0.195 / 0.045 / 0.290
   * - standard-cell area (um2)
     - 1,344,133
     - 1,332,953
   * - placed cells
     - 67,842
     - 68,553
   * - wire length (m)
     - 3.73
     - 4.17
   * - power while frames stream (mW)
     - 93.22
     - 92.96
   * - IR drop ``VDD`` / ``VSS``
     - 0.076% / 0.079%
     - 0.075% / 0.071%
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The own checks on the same layout (``make area1-checks``) passed: scan shift through 8 chains (11,995 flops), skew with
the gates 0.435 ns slow and 0.179 ns fast, no TopMetal2 shape, no control output unknown after reset, every hazard
group positive at both corners. Each of their planted faults failed its check (``make area1-checks-selftest``,
``make area1-views-selftest``, ``make area1-check-floorplan-final-selftest``), and the transfers met by a core reset
passed on the final netlist at 6.25 ns in all four ``cfg_clk`` phases (``make reset-transfer-area1``, 3,742 trials
each).

Release 1.5 layout trials
=========================

Each trial is the whole flow of ``flow/l6.mk`` from the six-lane netlist (66,855 cells, 13,712 flops) to detailed
routing or to the final database, in a build folder of its own, with the settings of the trial given on the command
line. It is judged at global placement and after the placement's repair (slack at the slow corner with ideal clocks,
against -0.31 ns, 5% of 6.25 ns), at global route (overflow against the router's adjusted capacity, and where the
congestion report puts it) and, where the trial reached the final database, by the flow's skew with the gates' clock
pins and its final timing. Rows ``l6-t1`` to ``l6-t9`` of ``runs/runs.csv`` carry the stage figures. Every trial's
detailed route ended with no violation.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed WNS, after repair (ns)
     - global-route overflow (tracks on edges)
     - skew with gates, slow (ns)
     - final setup / fast hold (ns)
     - wire (m)
   * - 1
     - the plan: lanes 4 and 5 at 150 um from the west edge, tables in the edge channels, density 0.60
     - +0.10, -0.05
     - 65 on 52, at the east end of lanes 4 and 5
     - 0.376 at the tree
     - not run
     - 5.12
   * - 2
     - a 50% partial keep-out east of the pair, 100 um wide, 50 um past its halos
     - +0.01, -0.10
     - 10 on 8, at the dwell controller's lane inputs
     - 0.430 at the tree
     - not run
     -
   * - 3
     - trial 2 at density 0.55
     - -0.55, -0.75
     - 2 on 2
     - 0.493
     - 0.201 / 0.070
     - 5.20
   * - 4a
     - trial 2 with the pair at 145 um, off the quarter-wave table's x range
     - +0.11, -0.24
     - 40 on 32, at the pair's east corners
     - 0.462 at the tree
     - not run
     - 5.11
   * - 4b
     - trial 4a at density 0.55
     - +0.07, -0.16
     - 13 on 11
     - 0.428 at the tree
     - not run
     - 5.17
   * - 5
     - trial 4a with the keep-out 200 um wide, centred on the pair's east end
     - +0.07, -0.14
     - 9 on 9, at the dwell controller's lane inputs
     - 0.448 at the tree
     - not run
     - 5.06
   * - 6
     - trial 5 with the placer's congestion taken from global routes
     - stopped: the option is the placer's default
     -
     -
     -
     -
   * - 7
     - trial 5 with the loads of ``u_dwell.fund_*`` padded by 2 sites
     - -1.10, +0.06
     - 1 on 1, in the east
     - 0.431 at the tree
     - not run
     - 5.05
   * - 8a
     - trial 7 with the buffers below the gates balanced after the resize, and rehoming by arrival
     - -1.10, +0.06
     - 2 on 2
     - 0.458
     - 0.199 / 0.044
     - 5.05
   * - 8b
     - trial 7 with rehoming by arrival only
     - -1.10, +0.06
     - 1 on 1
     - 0.465
     - 0.234 / 0.052
     - 5.05
   * - 9
     - trial 8b with clock gates split to 4 sinks
     - -1.10, +0.08
     - 2 on 2
     - 0.509
     - 0.165 / 0.063
     - 5.13
   * - 10
     - trial 8b with the repair aimed at 0.35 ns of setup slack
     - -1.10, +0.06
     - 3 on 3
     - 0.467
     - 0.233 / 0.061
     - 5.05
   * - 11
     - trial 8b with the repair aimed at 0.5 ns; the release layout
     - -1.10, +0.06
     - 4 on 4
     - 0.469
     - 0.231 / 0.056
     - 5.05

Congestion at the pair's east end
---------------------------------

Trial 1 followed the plan. Its global route ended 65 tracks over on 52 gcell edges, nearly all between x 950 and 1,100
um and y 650 and 800 um, at the east end of the pair of state SRAMs of lanes 4 and 5. The nets there are those of the
frame store and the beat registers, lane 4's results and a clock net. Every net between the west strip, the bands of
lanes 4 and 5 and the centre passes the pair's east end, and the data pins of both SRAMs run to within 11 um of it (the
last output, ``A_DOUT[63]``, is at 773.6 um of the 784.48 um edge), so the read registers held at the pins and the
nets round the pair meet there. A 50% partial keep-out beside the end (trial 2) cut the overflow to 10 tracks, and the
rest moved to the dwell controller's lane inputs. With the pair moved 5 um west (trial 4a, see below) the overflow came
back at both corners above and below the end, just west of the keep-out, so trial 5 centres a keep-out 200 um wide on
the end, over the last 100 um of both pin rows and 100 um east of it, 50 um beyond the halos. The corners were then
clear.

The floorplan check failed trial 3's layout on a channel 4.5 um wide between the pair and the quarter-wave table, whose
x ranges overlapped by 4.48 um with the pair at 150 um. The pair moved to 145 um, which ends it 0.32 um short of the
table's x range.

Congestion at the dwell controller
----------------------------------

From trial 2 on, the rest of the overflow sat at x 1,200 to 1,320 um and y 1,000 to 1,025 um, on the nets
``u_dwell.fund_i`` and ``u_dwell.fund_q``. These registers take every lane's 49-bit estimate, 588 bits at six lanes
against 392 at four, and the reduction engine selects one lane of them at a time, so 588 wires converge on about 300
selection cells, along a row of supply-strap via stacks. A lower density (trials 3 and 4b) spread the cells but left
2 to 13 tracks over and cost placed timing in trial 3. The placer's option to take its congestion from global routes
(trial 6) is already how it works (LPN-0012), so the trial was stopped. Padding the 298 combinational loads of those
nets by 2 sites on each side (trial 7, ``PLACE_PAD_LOADS``) left one track over on one edge, in the east, which the
detailed route takes with no violation. The target of no overflow before detailed routing is missed by that one
track, and by four tracks on four edges in the release layout, whose repair aims higher (below).

Placed timing
-------------

Global placement reports the raw netlist with ideal clocks, before the placement's repair. In trials 7 to 9 its worst
path, -1.10 ns, is the state-clear enable of the frame controller driving lane 2's SRAM address across the die through
an ``sg13g2_o21ai_1`` (2.4 ns into 0.148 pF); the repair of the placement buffers it, and the repaired placement has
+0.06 ns. The repaired figure is the one held to -0.31 ns, and it was met from trial 7 on. In trial 3 the repaired
placement still had -0.75 ns in the transfer function's accumulator, and density 0.60 was kept.

Clock tree
----------

The tree keeps release 1.3's settings: gates split to 8 sinks within 200 um, a skew bound of 0.15 ns, the buffers below
the gates sized from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, and each SRAM branch's last delay buffer removed. The skew
with the gates' clock pins ranged from 0.376 to 0.470 ns at the tree and reached 0.458 to 0.509 ns on the final
layouts; the register-only skew was 0.28 to 0.35 ns. Three measures were tried against the plan's 0.45 ns:

* Sizing the buffers below the gates again after the resize, each to the size that brings its registers' mean arrival
  nearest that of the registers without a gate buffer (trial 8a, ``GATE_BUFFER_BALANCE``). It gave 0.458 ns against
  0.465 ns, cost 35 ps of setup and 8 ps of fast hold, and added 16,700 um2 of cells.
* Rehoming registers off leaf nets across a macro by arrival (``CTS_REHOME_TOLERANCE`` 0.05 ns). No leaf net crosses a
  macro in this floorplan, so nothing moved; it is kept as a guard.
* Clock gates split to 4 sinks (trial 9), which puts the gates nearer their registers. It made 3,575 gate copies
  instead of 2,246 and gave 0.509 ns, with 0.345 ns between registers alone.

The with-gates skew is the latest register less the earliest gate clock pin, and the gates lead their registers by the
gate and the buffer below it, about 0.25 ns at the slow corner. Trial 8b's tree is kept. On trial 8b's final layout the
own skew check (``make l6-checks``, sign-off parasitics) read 0.500 ns with the gates and 0.195 ns between registers
alone at the slow corner: within the limit of 0.6 ns, but 0.05 ns short of the 0.15 ns margin that the plan keeps.

A trace of release 1.4's worst path with logic on its final layout, made while the balancing was written, showed that
its launch and capture clocks are 14 ps apart and that the path spends 1.43 ns in four ``sg13g2_buf_1`` cells of the
timing repair. The resize below the gates was therefore not its cause, and ``runs/area1.rst`` is corrected.

Setup margin of paths with logic
--------------------------------

The setup paths by group (``make l6-period``, slow parasitics of the final layout) put trial 8b's SRAM read data last
at 0.234 ns, above the 0.10 ns planned, and its first path with logic in the drive unit at 0.269 ns, below the 0.30 ns
planned (``u_drive.product_high[1]`` to ``u_drive.next_ramp[22]``, 29 cells of logic). The repair had aimed at 0.2 ns
in the flow's estimate, which the final parasitics read about 0.07 ns lower on this path. With the aim at 0.35 ns
(trial 10) the drive unit's worst path came to 0.294 ns, and at 0.5 ns (trial 11) every path with logic has 0.389 ns or
more, the first being the abort compare across the die (``u_input.beat_data[48]`` to ``u_abort.compare_hit[2]``) and
then the drive unit at 0.399 ns. The higher aim took no more area (1,982,594 um2 against 1,983,195 um2), kept the SRAM
read data at 0.232 ns and the fast hold at 0.056 ns in the flow, and left 4 tracks over on 4 gcell edges after global
routing instead of 1, all within the physical tracks. Trial 11 is kept.

.. list-table::
   :header-rows: 1

   * - repair aim (ns)
     - SRAM read data (ns)
     - first path with logic (ns)
     - global-route overflow
   * - 0.2 (trial 8b)
     - 0.234
     - 0.269, drive unit
     - 1
   * - 0.35 (trial 10)
     - 0.233
     - 0.294, drive unit
     - 3
   * - 0.5 (trial 11)
     - 0.232
     - 0.389, abort compare
     - 4

Release layout
--------------

Trial 11 is the release layout (``build/l6/final``): setup 0.231 ns at the slow corner and hold 0.056 ns at the fast
corner in the flow's final timing, 1,982,594 um2 of cells and macros, 5.05 m of wire, four gcell edges one track over
after global routing, no violation after detailed routing. No violation was left, so no ECO round was needed.

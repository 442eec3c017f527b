Release 1.5: whole sign-off from a clean checkout
=================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``350eefc`` with an empty build folder under
``/var/cache``, from 16:18 to 17:31 UTC on Sun Dec 27 2026 (4,387 s, 73 minutes), in one invocation. It made the
release-1.1 and release-1.2 copies of the sources, built release 1.3 to its final layout (which release 1.5's
``frozen`` check reads), built release 1.5 to GDS with its views, own checks and six-lane tests, rebuilt releases 1.0 to
1.4 to GDS beside it, and ran the sign-off command once. The kernel log shows no process killed for lack of memory during
the run, and a CI run of ``350eefc`` went beside it (24 minutes, passed).

Two earlier starts of this run were stopped. The first, of ``77d3fc1`` at 15:33, was stopped when the repair aim of
release 1.5 was raised (``runs/l6.rst``, trials 10 and 11). Its top-level make survived the stop and went on writing
into the build folder of the second start, of ``350eefc`` at 15:50, whose results were therefore thrown away. The third
start, recorded here, ran alone in a folder of its own.

The release-1.5 layout came out equal to the byte to the working build's (final DEF ``0f55c245...``), and
``make check-released-defs`` found the final DEFs of releases 1.0 to 1.4 equal to the recorded checksums, release 1.4's
now among them:

.. code-block:: text

   SIGNOFF PASS tfa_l6: 31 passed; not applicable: levels, faults, record
   build/final/tfa_top.def: OK
   build/eco1/final/tfa_top.def: OK
   build/pwr1/final/tfa_top.def: OK
   build/s160/final/tfa_top.def: OK
   build/area1/final/tfa_top.def: OK

The own checks of release 1.5 passed in the run: the scan shift through 8 chains (13,712 flops, 3,964 cycles), the skew
(0.505 ns slow and 0.225 ns fast with the gates, 0.199 and 0.099 ns between registers alone), the top metals, the
four-state reset, the hazard paths (``doc/hazard_paths_l6.rst`` is the run's report), the LEF pins against release 1.3,
the floorplan and scan targets on the final DEF, the derivative bench at four lanes against release 1.3's bench and at
six lanes, the record streams (14 streams, 5,536 result beats equal), the probe runs of the frame budget (14 runs), the
transfers met by a core reset on the RTL and on the final netlist (4 of 4 runs each), the reset from a random start (8
of 8 seeds), the dwell schedule (5 of 5) and the empty lane slots (3 of 3). The run wrote the release-1.5 record to
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 1462 s
   PASS  bench        16 of 16 items passed, 1576 s
   PASS  lvs          12 of 12 items passed, 1602 s
   PASS  coverage     3 of 3 items passed, 1835 s
   PASS  power        4 of 4 items passed, 2181 s
   PASS  ir           2 of 2 items passed, 2339 s
   PASS  gatesim      24 of 24 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 3716 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_frame_cycles=96 ... synth_cells=66847 die_area_um2=3.5779e+06 ... wire_length_um=5.0501e+06
            power_mw=124.58 period_ns=6.25 setup_slack_ns=0.2565

``make release`` then ran on the same build after the record had been written, from 17:31 to 18:06 UTC (2,058 s):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tfa_l6: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``tfa_s160``)
     - release 1.5 (``tfa_l6``)
   * - lanes, cycles per frame
     - 4, 128
     - 6, 96
   * - die
     - 2108.80 x 1419.70 um, 2,993,863 um2
     - 2316.64 x 1544.44 um, 3,577,911 um2
   * - setup slack, slow corner
     - 0.195 ns
     - 0.257 ns
   * - hold slack, fast corner
     - 0.045 ns
     - 0.063 ns
   * - power while frames stream, typical corner
     - 92.96 mW
     - 124.58 mW (goal at most 141.5, estimate 134.8)
   * - IR drop, ``VDD`` / ``VSS``
     - 0.075% / 0.071%
     - 0.09% / 0.11%
   * - wire length
     - 4.17 m
     - 5.05 m
   * - synthesized and placed cells
     - 55,893, 68,553
     - 66,847, 82,526
   * - coverage, mutants (all, control)
     - 99.9% / 96.2%, 90% / 75%
     - 99.9% / 96.2%, 90% / 85%

The streaming power came out 10 mW below the estimate by unit (``make power-report`` on this run's power table; the
breakdown is in ``doc/six_lanes.rst``, "Results"). The dwell controller draws 12.45 mW against 15.48 mW estimated,
because more than half of its power is in its clock network, gates and register clock pins, which switch in every
cycle at either frame rate, and
lanes 4 and 5 draw about 1.3 mW less than the others, because their window-2 slots carry no samples.

Not run in this invocation: the ``record`` check, which is not applicable in a ``--record`` run; the release run
compares with the record. CI was measured on the idle machine after the release run: 19 min 31 s, passed, in a fresh
clone of ``50a5d9f``, whose design, flow and configuration are ``350eefc``'s.

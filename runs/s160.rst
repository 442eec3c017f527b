Release 1.3: the 160 MHz speed grade
====================================

Release 1.3 lays out the release-1.2 function anew from ``s160/rtl`` with the core clock at 6.25 ns, by ``make s160-gds``
into ``build/s160/`` with the settings of ``flow/s160.mk`` (about 4 minutes from synthesis to GDS at 8 threads). The
analysis, the plan, its review and the trial runs are in ``doc/speed_grade.rst``; the trial rows are ``s160-t0`` to
``s160-t14`` in ``runs/runs.csv``.

Before
------

The release-1.2 layout timed at 6.25 ns (``make s160-period-before``, its own slow-corner parasitics) fails by 0.40 ns:
422 endpoints below zero, TNS -58.09 ns. The worst groups are logic depth in the lane multipliers' last stage
(-0.396 ns), the transfer's multiply-accumulate (-0.393 ns), the compressor (-0.369 ns), the abort compare
(-0.353 ns) and the dwell offset (-0.351 ns), and the SRAM read data (-0.204 ns, the sweep table's clock to output with
a 211 um wire). The release-1.2 RTL laid out with release 1.0's settings at 6.25 ns (trial 0) already closed, with
0.066 ns at the flow's final timing, because repair aimed at the new period, but with 0.456 ns of skew with the gates in
the flow's report.

Layout
------

The release-1.3 layout (``s160-1``) is trial 11 of the plan, to the byte (final DEF ``6a7410a5...``): the RTL changes of
the abort, abort-cause, dwell, drive and transfer units, synthesis at effort high, SRAM read registers held at their
pins through global placement, a skew bound of 0.15 ns and repair aimed at 0.1 ns.

.. list-table::
   :header-rows: 1

   * - stage (``s160-1``)
     - setup slow (ns)
     - hold (ns)
     - note
   * - synthesis
     - 0.01 (estimate)
     - 
     - 55,849 cells, 11,995 flops, 276 SRAM read registers held at their pins in global placement
   * - repair after placement
     - -0.441
     - -0.466 (before the tree)
     - 
   * - clock tree and repair
     - 0.078
     - 0.100 fast
     - 1,917 gate cells; gates reached 430 ps before the last register (the tree's own note)
   * - global route
     - 0.088
     - 0.100 fast
     - 1 gcell edge over the adjusted capacity
   * - final, extracted
     - 0.086
     - 0.066 fast
     - router markers 0, antennas 0

The own checks on the final layout passed (``make s160-checks``): scan shift through 8 chains of 11,995 flops, clock
skew 0.436 ns slow and 0.199 ns fast (registers and SRAMs 1.452 to 1.561 ns, gates 1.125 to 1.350 ns at the slow
corner), top metals, the four-state reset and the hazard paths (``doc/hazard_paths_s160.rst``). The floorplan and scan
targets hold on the final DEF (``make s160-check-floorplan-final``, links followed through 168 repair buffers and delay
cells, 54 repair inverters and 34 inverters of the netlist). The LEF's outline and 291 pins equal release 1.2's
(``make check-s160-lef``). The lockstep comparison with release 1.2 at the 6.25 ns clock passed four seeds of 600,000
``clk`` cycles (seed 1 at 300,000 cycles made no valid record and failed the bench's own coverage of its stimulus), and
the five changed modules each proved equivalent to their release-1.2 form (``make s160-equiv-units``). The own checks'
self-tests failed on each of 28 planted faults; on the first try the hazard self-test passed its period cut, which was
still release 1.2's 6.2727 ns, and the cut is now 5.25 ns (review row S-2).

.. list-table::
   :header-rows: 1

   * - figure at 6.25 ns
     - release 1.2 layout
     - release 1.3 layout
   * - setup, slow corner, flow's final timing
     - -0.40 ns (422 endpoints failing)
     - 0.086 ns
   * - setup, slow corner, sign-off
     - 
     - 0.113 ns (SRAM read data of the sweep table)
   * - hold, fast corner, sign-off
     - 
     - 0.063 ns
   * - skew with the gates' clock pins, slow, own check
     - 0.597 ns (at 7.2727 ns)
     - 0.436 ns
   * - lane enable, broadcast, abort compare, setup slow
     - 0.791, 3.049, -0.353 ns
     - 1.490, 2.846, 0.568 ns
   * - power while frames stream, typical corner
     - 78.44 mW (at 137.5 MHz)
     - 91.98 mW
   * - power over the whole workload
     - 43.22 mW (at 137.5 MHz)
     - 50.16 mW

Sign-off in the working build
-----------------------------

The sign-off run of the working build passed every check but four up to the DRC deck's extra rules, where it was
stopped to keep memory for the clean-checkout run beside it; that run holds the record (``runs/release-1.3.rst``).
The locked testbench's run ``reset_core`` seed 4 fails at 6.25 ns, in the RTL and on both netlists:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
         fail run/test=reset_core,seed=4: BENCH FAIL, after: ERROR 431136.100 ns, cycle 68982: a write acknowledged
         ahead of the core reset landed again
   FAIL  gatesim      22 of 24 items passed
   ERROR mutants      0 of 1 items passed
   ERROR coverage     1 of 2 items passed

At 6.25 ns the three-cycle minimum core reset lasts 18.75 ns, shorter than one ``cfg_clk`` period. A core reset that
starts after the acknowledge has returned can end while the configuration side's request is still high. The
stale-request rule of ``tfa_regs`` sets its flag in reset and clears it in the first cycle after the reset when the
synchronized request is low, but the request synchronizer still holds its reset value then, so the flag clears, the
request is seen two cycles later and the write lands a second time. The release-1.2 netlist fails the same run at
6.25 ns and passes it at 7.2727 ns, where the minimum reset lasts 21.8 ns. Coverage and mutants start with the bench
and stop there. The bench also requires a request raised during the reset to land once, so the core cannot
judge a request by its level at the end of the reset alone; a fix must tell an acknowledged request from a new one, for
example by judging it only after a few ``cfg_clk`` periods. Any such fix changes what the register port does against
release 1.2, which release 1.3 must equal, so the four items stand in ``tb/pending`` and the README's open list.

Release 1.3: whole sign-off from a clean checkout
=================================================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``f06dc36`` with an empty build folder under
``/var/cache``. It made the release-1.1 and release-1.2 copies of the sources, built release 1.3 from ``s160/rtl`` and
release 1.2 from its patched copy to GDS side by side (about 7 and 11 minutes), rebuilt release 1.0 and the ECO of
release 1.1, built the views of releases 1.3 and 1.2 and ran their own checks, and signed off both
(``signoff/tfa_s160.toml`` and ``signoff/tfa_pwr1.toml``); the whole target took 98 minutes. The release-1.3 layout came
out equal to the byte to the working build's (final DEF ``6a7410a5...``), and ``make check-released-defs`` found the
final DEFs of releases 1.0, 1.1 and 1.2 equal to the checksums recorded at their sign-off (``runs/final_def.sha256``).
A first start of the same run, from ``3aed12c``, was stopped after 9 minutes to add the pending rows below.

Verdicts:

.. code-block:: text

   OPEN  bench        15 of 16 items passed
         fail run/test=reset_core,seed=4: BENCH FAIL, after: ERROR 431136.100 ns, cycle 68982: a write acknowledged
         ahead of the core reset landed again
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF OPEN tfa_s160 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels,
   faults, record
   SIGNOFF PASS tfa_pwr1: 31 passed; not applicable: levels, faults, record

   build/final/tfa_top.def: OK
   build/eco1/final/tfa_top.def: OK
   build/pwr1/final/tfa_top.def: OK

The four open items are the rows of ``tb/pending``: the locked testbench's run ``reset_core`` seed 4 fails at 6.25 ns
on the RTL, and on both netlists from two of the random start states, and coverage and mutants stop at that run
(cause in ``runs/s160.rst``). Every own check passed on both layouts: on release 1.3 scan shift through 8 chains, clock
skew 0.436 ns slow and 0.199 ns fast, top metals, four-state reset, hazard paths, the LEF's outline and 291 pins against
release 1.2's, the floorplan and scan targets on the final DEF, the lockstep comparison with release 1.2 (seed 1,
600,027 ``clk`` cycles at 6.25 ns, every output equal) and the five unit proofs; on release 1.2 the same checks as at
its release. ``runs/signoff.csv`` was written by both runs: release 1.2's rows are unchanged, and release 1.3's are new.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``tfa_pwr1``), 7.2727 ns
     - release 1.3 (``tfa_s160``), 6.25 ns
   * - setup slack, slow corner
     - 0.804 ns
     - 0.113 ns
   * - hold slack, fast corner
     - 0.059 ns
     - 0.063 ns
   * - power while frames stream, typical corner
     - 78.44 mW
     - 91.98 mW (goal at most 96.55)
   * - IR drop, worst rail
     - 0.103%
     - 0.068%
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean
   * - synthesized standard cells
     - 55,405
     - 55,843

The release run
---------------

``make release`` adds the record to the run, and the sign-off command refuses ``--record`` beside ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the release run
went without it, on the same build, after the record had been written by ``make signoff``.

It took 50 minutes, with the DRC deck's main rules as the command does at a release (the extra rules had passed in the
run before), and failed, as it must while items are open:

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL tfa_s160 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable:
   levels, faults

Every figure of the record matched the one written by ``make signoff``. The four failures are the open rows of
``tb/pending``; release 1.3 is not released.

Release 1.3: whole sign-off from a clean checkout
=================================================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``5603266`` with an empty build folder under
``/var/cache``, from 02:27 to 04:16 UTC on Sun Dec 27 2026 (109 minutes). It made the release-1.1 and release-1.2 copies
of the sources, built release 1.3 from ``s160/rtl`` and release 1.2 from its patched copy to GDS side by side, rebuilt
release 1.0 and the ECO of release 1.1, built the views of releases 1.3 and 1.2, ran their own checks, and started the
sign-off command on both. The release-1.3 layout came out equal to the byte to the working build's (final DEF
``b4f863c4...``), and ``make check-released-defs`` found the final DEFs of releases 1.0, 1.1 and 1.2 equal to the checksums
recorded at their sign-off (``runs/final_def.sha256``).

.. code-block:: text

   SIGNOFF PASS tfa_pwr1: 31 passed; not applicable: levels, faults, record

   build/final/tfa_top.def: OK
   build/eco1/final/tfa_top.def: OK
   build/pwr1/final/tfa_top.def: OK

The sign-off run of release 1.3 was killed by the kernel for lack of memory 36 minutes in, after ``bench`` had passed
16 of 16, at about the time the release-1.2 run finished its LVS (``Out of memory: Killed process ... (python3)``,
7.5 GB resident), so
``make signoff`` ended with an error. ``make signoff-1.3 SIGNOFF_ARGS=--record`` then ran in the same build on its own,
from 04:22 UTC: its layout and views were up to date, and it ran the own checks and the sign-off command again.

It took 93 minutes, re-ran every own check (scan shift, skew 0.444 ns slow and 0.205 ns fast, top metals, four-state
reset, hazard paths, LEF pins, floorplan and scan on the final DEF, lockstep seed 1, the six unit proofs with
``tfa_regs`` differing in its four listed registers, the reset from a random start on 8 seeds; the reset-transfer runs
on the RTL and both netlists were up to date from the first run, where all 24 passed) and gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tfa_s160: 31 passed; not applicable: levels, faults, record

The record in ``runs/signoff.csv`` was written by this run: setup 0.195 ns, hold 0.045 ns, 92.96 mW, 55,893 cells,
3,376 excepted endpoints (the earlier layout's record had 3,416).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``tfa_pwr1``), 7.2727 ns
     - release 1.3 (``tfa_s160``), 6.25 ns
   * - setup slack, slow corner
     - 0.804 ns
     - 0.195 ns
   * - hold slack, fast corner
     - 0.059 ns
     - 0.045 ns
   * - power while frames stream, typical corner
     - 78.44 mW
     - 92.96 mW (goal at most 96.55)
   * - IR drop, worst rail
     - 0.103%
     - 0.075%
   * - coverage, lines and branches
     - 99.9%, 96.6%
     - 99.9%, 96.2%
   * - mutants, all and control logic
     - 93%, 75%
     - 90%, 75%
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean
   * - synthesized standard cells
     - 55,405
     - 55,893

The release run
---------------

The run script went on to ``make release`` when ``make signoff`` ended, so the release run ran on the same build from
04:16 to 05:21 UTC, beside the run above and before it had written the record. It passed every release bar but the
record, which still held the earlier layout's figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 3376, recorded as 3416 (within 0.02)
   SIGNOFF FAIL tfa_s160 (not signed off): 31 passed; failed: record; not applicable: levels, faults

``make release`` then ran again on the same build, after the record had been written, from 06:07 to 07:04 UTC
(56 minutes), with the DRC deck's main rules as the command does at a release (the extra rules had passed in the run
before), and passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tfa_s160: 32 passed; not applicable: levels, faults

Every figure of the record matched the one written by ``make signoff-1.3 SIGNOFF_ARGS=--record``.

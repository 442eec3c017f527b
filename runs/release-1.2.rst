Release 1.2: whole sign-off from a clean checkout
=================================================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``3124984`` with an empty build folder under
``/var/cache``. It made the release-1.1 and release-1.2 copies of the sources, rebuilt release 1.2 from synthesis to GDS
and release 1.0 beside it, then the ECO of release 1.1 on the release-1.0 layout, built each layout's views and ran its
own checks, and signed off all three (``signoff/tfa_pwr1.toml``, ``signoff/tfa.toml``, ``signoff/tfa_eco1.toml``). The
three layouts came out equal to the byte to those of the working build (final DEF checksums ``a14e7106...`` for
release 1.2, ``85c26018...`` for release 1.0 and ``ae81146d...`` for release 1.1). The flow of release 1.2 to GDS took about two and a half minutes; the sign-off runs of releases 1.0 and 1.2 took 86 and 105 minutes side by side (most of it in the DRC deck's extra rules, and in the testbench and gate-level builds), and the ECO's sign-off followed in 78 minutes, 165 minutes in all. ``make release`` then ran the
release bars on release 1.2's configuration in the same build, beside the sign-off of release 1.1, in 50 minutes, with
the DRC deck's main rules as the command does at a release; the extra rules had passed in the run before.

Verdicts:

.. code-block:: text

   SIGNOFF PASS tfa: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS tfa_pwr1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS tfa_eco1: 31 passed; not applicable: levels, faults, record

   (make release)
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tfa_pwr1: 32 passed; not applicable: levels, faults

Every own check passed on the three layouts: scan shift through 8 chains, clock skew and slew, top metals, four-state
reset and hazard paths on each, the floorplan and scan targets on the ECO, and on release 1.2 the abstract's pins and
outline against release 1.1's (291 pins equal) and the lockstep simulation of releases 1.1 and 1.2 (seed 1, 300,026
``clk`` cycles, every output equal). ``signoff/pending`` is empty. ``runs/signoff.csv`` was written by the three runs:
the rows of releases 1.0 and 1.1 are unchanged, and release 1.2's are new. The own checks' self-tests on the
release-1.2 layout (``make pwr1-checks-selftest pwr1-views-selftest check-pwr1-lef-selftest
check-pwr1-lockstep-selftest``, in the working build, whose layout is the same) failed each of 25 planted faults.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``tfa``)
     - release 1.1 (``tfa_eco1``)
     - release 1.2 (``tfa_pwr1``)
   * - setup slack, slow corner
     - 0.887 ns
     - 0.417 ns
     - 0.804 ns
   * - hold slack, fast corner
     - 0.061 ns
     - 0.062 ns
     - 0.059 ns
   * - power while frames stream, typical corner
     - 95.26 mW
     - 96.55 mW
     - 78.44 mW
   * - IR drop, worst rail
     - 0.065%
     - 0.065%
     - 0.103%
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 99.7%, 97.9%
     - 99.7%, 97.9%
     - 99.9%, 96.6%
   * - mutants, all and control
     - 93%, 80%
     - 93%, 80%
     - 93%, 75%
   * - synthesized cells
     - 55,704
     - 56,809
     - 55,405 standard cells

CI (``.ci/run`` in a fresh clone of ``99b5f1a`` with an empty ``HOME`` and an empty build folder) passed in 26 min 5 s on
the otherwise idle machine, after the release run: the flow part took under 5 minutes, and the bench check, with
coverage and mutants, the rest (coverage alone 1,482 s). CI stays over its 20-minute aim (README, open items).

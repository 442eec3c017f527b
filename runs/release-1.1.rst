Release 1.1: whole sign-off from a clean checkout
================================================

``make -j2 signoff-1.0 signoff-eco SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``b3957d0`` with an empty build
folder under ``/var/cache`` (``make signoff`` runs the same two targets one after the other). It rebuilt release 1.0 from
synthesis to GDS, its views and own checks, and signed it off with ``signoff/tfa.toml``; beside that it made the patched
copy, the ECO's synthesis and layout, their views and own checks, and signed off the ECO with ``signoff/tfa_eco1.toml``.
The two layouts came out equal to the byte to those of the working build (final DEF checksums ``85c26018...`` for
release 1.0 and ``ae81146d...`` for the ECO). The release-1.0 flow to GDS took about two minutes and the ECO about two
more; the sign-off runs took 57 and 73 minutes side by side, most of it in the DRC deck's extra rules.
``make release`` then ran the release bars on the ECO's configuration in the same build, in 46 minutes beside a CI
run, with the DRC deck's main rules as the command does at a release; the extra rules had passed in the run before.
``make eco-checks-selftest eco-views-selftest`` in the same build showed each own check and view read-back failing on
its planted faults on the ECO layout (25 faults, exit 0).

Verdicts:

.. code-block:: text

   SIGNOFF PASS tfa: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS tfa_eco1: 31 passed; not applicable: levels, faults, record

   (make release)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tfa_eco1: 32 passed; not applicable: levels, faults

Every own check passed on both layouts (scan shift through 8 chains, clock skew and slew, top metals, four-state reset,
hazard paths, and on the ECO the floorplan and scan targets). ``signoff/pending`` is empty. ``runs/signoff.csv`` was
written by the two runs: the release-1.0 rows changed only in the power figures, which now cover the streaming window,
and the ECO's rows are new.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 layout (``tfa``)
     - release 1.1 layout (``tfa_eco1``)
   * - setup slack, slow corner
     - 0.887 ns
     - 0.417 ns
   * - hold slack, fast corner
     - 0.061 ns
     - 0.062 ns
   * - power while frames stream, typical corner
     - 95.26 mW
     - 96.55 mW
   * - IR drop
     - 0.065%
     - 0.065%
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 99.7%, 97.9%
     - 99.7%, 97.9%
   * - mutants, all and control
     - 93%, 80%
     - 93%, 80%
   * - synthesized cells
     - 55,704
     - 56,809
   * - cells added, removed, moved, nets rerouted
     - 
     - 1,453, 0, 0, 2,335

The power figure of the release-1.0 layout rose from 54.5 mW to 95.26 mW only because the window changed: the whole
workload averaged 54.5 mW, and the 14,464 cycles in which frames stream take 95.26 mW.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed at ``a1410f7`` in 22 min 41 s, of which 20 minutes beside the release run; at ``b437188`` it passed in 21 min 50 s beside the last sign-off checks. A run on the idle machine after the release run had not finished after 19 minutes, so CI is over its
20-minute aim (README, open items).

Release 1.4: whole sign-off from a clean checkout
=================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``ec6f90e`` with an empty build folder under
``/var/cache``, from 09:48 to 12:26 UTC on Sun Dec 27 2026 (9,439 s, 157 minutes), in one invocation. It made the
release-1.1 and release-1.2 copies of the sources, built release 1.3 from ``s160/rtl`` to its final layout (which
release 1.4's ``frozen`` check reads), built release 1.4 and release 1.3 to GDS with their views and own checks, and
rebuilt releases 1.0, 1.1 and 1.2 to GDS beside them. The two sign-off runs went one at a time (``SIGNOFF_SERIAL``,
a lock on the build folder): release 1.4's from about 10:05 to 11:14 UTC, release 1.3's from 11:14 to 12:26 UTC. The
kernel log shows no process killed for lack of memory during the run, and a CI run of ``ec6f90e`` went beside it
(34 minutes, passed).

Both layouts came out equal to the byte to the working build's, and ``make check-released-defs`` found the final DEFs
of releases 1.0 to 1.3 equal to the recorded checksums, release 1.3's now among them:

.. code-block:: text

   SIGNOFF PASS tfa_area1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS tfa_s160: 31 passed; not applicable: levels, faults, record
   build/final/tfa_top.def: OK
   build/eco1/final/tfa_top.def: OK
   build/pwr1/final/tfa_top.def: OK
   build/s160/final/tfa_top.def: OK

The release-1.4 final DEF is ``329bdbe3...`` and release 1.3's ``b4f863c4...``. The own checks of both passed in the
run: for release 1.4 the scan shift, the skew (0.435 ns slow, 0.179 ns fast), the top metals, the four-state reset,
the hazard paths (the report equals the committed ``doc/hazard_paths_area1.rst``), the LEF pins against release 1.3,
the floorplan and scan targets on the final DEF and the reset-transfer test on the final netlist (4 of 4 runs); for
release 1.3 the same checks, the lockstep comparison with release 1.2, the unit proofs and the reset-transfer and
random-start tests. The run wrote the release-1.4 record to ``runs/signoff.csv`` and left release 1.3's unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2044 s
   PASS  coverage     3 of 3 items passed, 2291 s
   PASS  mutants      2 of 2 items passed, 3411 s
   PASS  gatesim      24 of 24 items passed, 3289 s
   PASS  power        4 of 4 items passed, 3353 s
   PASS  ir           2 of 2 items passed, 3481 s
   PASS  drc          3 of 3 items passed, 4118 s
   PASS  lvs          12 of 12 items passed, 1905 s
   figures: ... die_area_um2=2.2757e+06 ... wire_length_um=3.7306e+06 power_mw=93.219 setup_slack_ns=0.145

``make release`` then ran on the same build after the record had been written, from 12:26 to 13:21 UTC (3,304 s):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tfa_area1: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``tfa_s160``)
     - release 1.4 (``tfa_area1``)
   * - die
     - 2108.80 x 1419.70 um, 2,993,863 um2
     - 1849.12 x 1230.70 um, 2,275,712 um2
   * - setup slack, slow corner
     - 0.195 ns
     - 0.145 ns
   * - hold slack, fast corner
     - 0.045 ns
     - 0.075 ns
   * - power while frames stream, typical corner
     - 92.96 mW
     - 93.22 mW (goal at most 96.55)
   * - IR drop, ``VDD`` / ``VSS``
     - 0.075% / 0.071%
     - 0.076% / 0.079%
   * - wire length
     - 4.17 m
     - 3.73 m
   * - placed cells
     - 68,553
     - 67,842

Not run: the CI time on the idle machine was measured after this run (README, Open items). The ``record`` check was not
applicable in the ``--record`` runs, which write the record; the release run compares with it.

Release 1.0: whole sign-off from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``61322e5`` with an empty build folder under
``/var/cache``: synthesis, the flow to GDS, the hand-off views with their read-backs, the project's own checks and the
sign-off command. It took 65 minutes on the machine's 15 cores, most of it in the DRC deck with its extra rules, while a CI
run of the same commit shared the machine. ``signoff run signoff/tfa.toml --release --out build/signoff/release`` then ran
on the same build, followed by ``make checks-selftest views-selftest``, in which each own check and each view read-back
failed on every one of its planted faults (23 faults, exit 0).

Verdict: SIGNOFF PASS with 30 checks passed (lock and rebuilt included), and frozen, levels, faults and record with
nothing to judge. The release run, on the same build with the DRC deck's main rules only (the command leaves the extra
rules out of a release of over 10,000 cells, and the full run had passed them), gave SIGNOFF PASS with 31 checks passed,
record included (19 figures within 2% of ``runs/signoff.csv``), in 30 minutes. Every own check passed.
``signoff/pending`` is empty.

A first pass of the same two runs on commit ``1b5a170``, before the bench gained its last two trials (an over-limit beat
in the cycle of an ``ABORT_CLEAR`` write, and ``COMP_TARGET`` and ``COMP_EN`` around the compressor's decision), gave
the same verdicts (30 and 31 checks, 53 and 21 minutes) and the same figures, and the same self-tests. Those two trials
changed only the bench and the interface, and the release build repeated the layout, timing, coverage and mutant figures
below to the last digit.

The RTL and the flow are those of ``runs/signoff-3.rst``, and the layout came out the same: the final DEF, netlist and
SPEF of the runs have equal checksums, and the GDS files differ only in the date fields of their library and cell header
records. Every layout figure is therefore unchanged, and ``runs/signoff.csv`` was written again with the same values. The
changes since that run are in verification, reports and hand-off.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 1089 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tfa: 30 passed; not applicable: frozen, levels, faults, record

   (--release)
   PASS  drc          3 of 3 items passed, 1206 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tfa: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (``95c63ba``)
     - release 1.0 (``61322e5``)
   * - setup slack, slow corner
     - 0.887 ns
     - 0.887 ns
   * - hold slack, fast corner
     - 0.061 ns
     - 0.061 ns
   * - die area, locked goal 2,993,800 to 2,993,900 um2
     - 2,993,863 um2, no goal
     - 2,993,863 um2, goal passes
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop, power
     - 0.045%, 54.5 mW
     - 0.045%, 54.5 mW
   * - coverage, lines and branches
     - 99.7%, 97.7%
     - 99.7%, 97.9%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - bench simulation, twelve runs
     - 31 s
     - 49.5 s at ``1b5a170``, 63.8 s at ``61322e5`` on a shared machine
   * - abort latency, runs that measure it
     - 6 cycles, one run
     - 6 cycles, two runs, spread 0
   * - hazard-path report
     - setup slow, hold fast
     - setup and hold at both corners, exceptions tested
   * - views compared by sign-off
     - none
     - LEF and both Liberty views equal to the ones built
   * - time of ``make signoff``
     - 47 min
     - 52.8 min at ``1b5a170``, 65 min at ``61322e5`` beside a CI run

What each change gained:

- The outline joined the locked limits as a goal on the die area. An earlier run on the same layout
  (``signoff run --only lock,design,bench,placement,goals``) already showed the goal passing at 2,993,863 um2, with the
  lock check passing on the copied limits.
- The hazard-path report now gives setup and hold at both corners, each with its own parasitics. The worst figures are
  0.704 ns of setup (abort, input beat to compare, slow) and 0.121 ns of hold (``res_ready``, fast). The check fails on a
  negative slack or an exception on the paths, and its self-test fails on a planted multicycle path, a ``-through`` false
  path, a missing ``lane_en`` register and a clock period cut by 1 ns.
- The testbench gained the bit-exact small-signal case (R-13), ``OVERRUN_COUNT`` at saturation, a W1C write on the cycle
  of a hardware set, ``ABORT_CLEAR`` and a second over-limit beat during a ramp, and ``GAIN_MAX`` written during the
  compressor's run. The last catches control mutant 102 (75% to 80%). Two runs now print ``FIGURE abort_cycles``. The
  last two trials check an over-limit beat in the cycle of an ``ABORT_CLEAR`` write and ``COMP_TARGET`` and ``COMP_EN``
  written around the compressor's decision. The price is 18 to 30 s more simulation, mostly the 65,535 dropped frames of
  the saturation trial, and gate-level simulation took 1048 s at ``1b5a170`` and 1606 s at ``61322e5`` (shared machine)
  against 826 s.
- The project's own equivalence job now proves the netlist after the clock-gate split against the stitched netlist
  (decided, in CI), where it gave no answer before.
- The views are built, read back and compared by sign-off, and ``doc/integration.rst`` is written from them.

What failed or went unchecked: nothing failed. The sign-off command has no [[fault]] of the project's and no frozen or
hierarchical level to judge. The items in the README's open list stay open, among them six surviving mutants with the
reason each cannot be told apart at the ports, over-limit beats up to three cycles ahead of an ``ABORT_CLEAR`` write
(neither stated nor tested), and the IR drop fed ideally at every TopMetal1 pin.

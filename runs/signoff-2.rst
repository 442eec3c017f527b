Whole sign-off run on the frozen RTL
====================================

The second whole run of the sign-off command, on the layout that ``make gds`` built from commit ``843a9c7`` (RTL of
``85afc0d``, gate split before the tree, the outline not yet fixed in the settings; the bench before the START
trials). Command: ``signoff run signoff/tfa.toml --record --out build/so-full2`` (about 50 minutes, of which the DRC
deck with its extra rules took about 40), and ``make checks`` for the project's own scripts.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels and faults have nothing to judge, and record wrote
``runs/signoff.csv``. Every own check passed:

::

    PASS scan shift: 8 chains, 12061 flops, 3492 cycles
      pass skew slow func clk 0.470 ns, limit 0.600 ns
      pass skew fast func clk 0.230 ns, limit 0.600 ns
    PASS top metals
    PASS reset: 5 control outputs known after reset
    PASS hazard paths: every group timed at both corners

What changed since the first run, and what it gained:

.. list-table::
   :header-rows: 1

   * - item
     - first run (``runs/signoff-1.rst``)
     - this run
   * - crossings
     - 1690 unlisted
     - 7 of 7 items
   * - mutants, all and control
     - 18 of 30, 10 of 20
     - 27 of 30 (90%), 14 of 20 (70%)
   * - goals
     - abort figures missing
     - 3 of 3 (abort 6 cycles, no spread; 128 cycles a frame)
   * - setup slack, slow corner
     - 0.763 ns
     - 0.887 ns
   * - hold slack, fast corner
     - 0.055 ns
     - 0.061 ns
   * - clock skew (registers), own skew over flops, gates and SRAMs
     - 0.211 ns, 1.08 ns
     - 0.169 ns, 0.470 ns
   * - coverage, lines and branches
     - 96.6%, 93.1%
     - 99.7%, 97.7%
   * - power, workload
     - 45.6 mW
     - 54.5 mW (the workload run is the same case; the split gates add clock power)
   * - cell area, utilization after repair
     - 1,277,837 um2, 56.0%
     - 1,325,895 um2, 57.7%
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The control-logic mutants sat exactly at the bar in this run. In a CI trial of the same bench one of them (the
``point_end`` load in the sweep) survived, so the bench was given START timing trials and a bounds case before
landing (commit ``95c63ba``), which raised the figures to 28 of 30 and 15 of 20.

Not judged: density (``note: density was not checked``), the inside of the SRAM macros (black boxes in DRC and LVS),
and the static IR drop with real bump or pad positions: the drop of 0.05% is fed from every TopMetal1 pin shape.

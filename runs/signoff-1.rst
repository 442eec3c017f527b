First whole sign-off run
========================

The first run of the sign-off command over every check, on the routed layout of run ``route3`` (commit ``4561f00`` with
the back-end scripts of ``3d597fe`` still uncommitted) and with a bench that named only the workload run. Command:
``signoff run signoff/tfa.toml --out build/so-full1`` (49 minutes, of which the DRC deck with its extra rules took 40).

Verdict: SIGNOFF FAIL, 26 checks passed. Four failed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - crossings
     - 1690 crossings with no [[crossing]] entry
     - the register port's synchronizers, held data and resets were not listed yet; the entries now in
       ``signoff/tfa.toml`` pass (``--only crossings``, 7 of 7 items)
   * - mutants
     - 18 of 30 caught, 10 of 20 in control logic
     - the bench had one run; with all twelve runs the figures rose to 26 of 30 and 13 of 20
   * - goals
     - no figure bench_max_abort_cycles
     - the abort run was not in the bench's plusargs; with it the bench prints ``abort_cycles 6`` with no spread
   * - record
     - runs/signoff.csv has no row
     - the next whole run is made with ``--record``

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - 0.763 ns
   * - hold slack, fast corner
     - 0.055 ns
   * - clock skew (registers)
     - 0.211 ns
   * - synthesized cells
     - 55,701
   * - core
     - 2069.28 x 1379.70 um (2.855 mm2), utilization 56.0% after the tree and repair
   * - power, workload
     - 45.6 mW
   * - static IR drop
     - 0.05% (0.55 mV)
   * - DRC, LVS, router markers
     - 0, clean, 0

The DRC ran with the kit's extra rules, since ``[decks] extra_rules`` was not set. Density was not checked.

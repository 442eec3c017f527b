Release 1.2: streaming power
============================

Release 1.2 lays out the release-1.1 function anew from RTL with the power changes of ``doc/power.rst``
(``pwr1/rtl.patch`` on the release-1.1 sources). The flow is the release-1.0 flow with the same settings, run by
``make pwr1-gds`` into ``build/pwr1/`` (about 2.5 minutes from synthesis to GDS at 8 threads), and the outline and pins
are those of release 1.1.

Dry run
-------

Before the patch existed, the release-1.1 RTL went through the new build folder (``pwr1-dry`` in ``runs/runs.csv``) to
show that the sub-make reproduces the release-1.0 flow there: 56,815 cells, 12,291 flops, setup 0.832 ns at the slow
corner and hold 0.062 ns at the fast one in the flow's final report, against 0.887 ns and 0.061 ns of release 1.0 at
sign-off. It was not signed off.

First layout
------------

The patch after the review (``doc/design_review.rst``, P-1 to P-6) gave 55,411 synthesized cells with 11,995 flops (296
fewer, the constant multiplier bits) and 192 clock gates on ``clk`` (152 in release 1.1), which the split beside their
sinks turned into 1,928 gate cells.

.. list-table::
   :header-rows: 1

   * - stage (``pwr1-1``)
     - setup slow (ns)
     - hold (ns)
     - note
   * - repair after placement
     - 0.508
     - -0.439 (before the tree)
     - 57% utilization
   * - clock tree and repair
     - 0.902
     - 0.100 fast
     - gates reached 535 ps before the last register
   * - global route
     - 0.668
     - 0.100 fast
     - 11 gcell edges over the adjusted capacity, all with free tracks
   * - final, extracted
     - 0.626
     - 0.040 fast
     - router markers 0, antennas 0

The own checks on the final layout (``make pwr1-checks``) passed: scan shift through 8 chains of 11,995 flops, top
metals, the four-state reset and the hazard paths. The clock skew over flops, SRAMs and gate clock pins is 0.597 ns at
the slow corner (limit 0.6 ns), between the gate copy ``u_sweep.u_read_gate.u_cell_part6`` at 1.007 ns and
``u_sweep.read_data[38]`` at 1.604 ns, and 0.263 ns at the fast one. It was 0.496 ns in release 1.1: the registers and
SRAMs alone spread over 0.305 ns (0.305 in release 1.1), and the gates reach their clock pins earlier than before.

Sign-off
--------

The sign-off run on the working build was stopped by the kernel's out-of-memory killer in its last check (DRC), while a
clean-checkout run of all three releases ran beside it; every other check of it had passed. The figures below are those
of the clean-checkout run (``runs/release-1.2.rst``), whose release-1.2 layout is the same to the byte (final DEF
``a14e7106...``).

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
         note: activity is counted from 95420 to 200602 ns of the run's 218496
   PASS  mutants      2 of 2 items passed
         note: survivor 104 (control): tfa_xfer.sv:133: '~rst_n' inverted, in the logic of u_xfer.u_gate.enable
   SIGNOFF PASS tfa_pwr1: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``tfa_eco1``)
     - release 1.2 (``tfa_pwr1``)
   * - power while frames stream, typical corner
     - 96.55 mW
     - 78.44 mW (goal at most 85.0)
   * - power over the whole workload run
     - 55.73 mW
     - 43.22 mW
   * - setup slack, slow corner
     - 0.417 ns
     - 0.804 ns
   * - hold slack, fast corner
     - 0.062 ns
     - 0.059 ns
   * - clock skew with gates, slow / fast
     - 0.496 / 0.242 ns
     - 0.597 / 0.263 ns
   * - IR drop, worst rail
     - 0.065%
     - 0.103% (``VSS``)
   * - flops, synthesized cells
     - 12,291, 56,809 (cells)
     - 11,995, 55,405 (standard cells)
   * - coverage, lines and branches
     - 99.7%, 97.9%
     - 99.9%, 96.6%
   * - mutants, all and control
     - 93%, 80%
     - 93%, 75%

``doc/power.rst`` gives the power by class and unit before and after. The estimate of the plan was 83.5 mW; the lanes
saved more than estimated, because their logic and data registers toggle less once the held operands stop the
multiplier.

Equivalence with release 1.1
----------------------------

The lockstep simulation of both RTL versions passed four seeds of 300,000 ``clk`` cycles each, and its self-test found
the planted ``drv_data`` fault. The equivalence tool's proof of the whole release-1.2 netlist against the release-1.1 RTL
(``make pwr1-equiv-release``) ran out of its 3,600 s with all 50,619 compare points undecided. Unit by unit
(``make pwr1-equiv-units``, 9 minutes) nine modules proved equivalent, ``tfa_sine`` and ``tfa_drive`` stayed undecided
at 520 s, and ``tfa_lane``, ``tfa_results`` and ``tfa_abort_cause`` differ: the lane at ``est_value`` in cycles with
``est_valid`` low, the result stream at ``res_data`` from different start-up contents of its unreset FIFO words while
``res_valid`` is low, and the abort-cause unit at ``cause_level`` after a take without a hit in its trip stage, which its
surroundings never make. A copy of the divider's netlist with one gate changed fails the unit proof (``make
pwr1-equiv-units-fault``).

Not run
-------

The floorplan and scan check was run on the placed design (CI); on the final DEF it stops at scan links that timing
repair buffered without its tag. The gate-activity analysis of the release-1.2 RTL was run once, for the figures of
``doc/power.rst``.

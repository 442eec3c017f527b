Release 1.3: the 160 MHz speed grade
====================================

Release 1.3 lays out the release-1.2 function anew from ``s160/rtl`` with the core clock at 6.25 ns, by
``make s160-gds`` into ``build/s160/`` with the settings of ``flow/s160.mk``. The analysis, the plan, its review and
the trial runs are in ``doc/speed_grade.rst``; the trial rows are ``s160-t0`` to ``s160-t17`` in ``runs/runs.csv``.

The release-1.2 layout timed at 6.25 ns (``make s160-period-before``) fails by 0.40 ns, with 422 endpoints below zero
(TNS -58.09 ns), in the lane multipliers' last stage, the transfer's multiply-accumulate, the compressor, the abort
compare, the dwell offset and the SRAM read data of the sweep table.

Layout
------

The release-1.3 layout is trial 17 (``s160-t17``, final DEF ``b4f863c4...``): the RTL changes of the abort,
abort-cause, dwell, drive and transfer units and of the register port (below), synthesis at effort high, the SRAM read
registers held at their pins through global placement, a skew bound of 0.15 ns, repair aimed at 0.1 ns with the
scan-enable tree kept, and, after the tree is built, each SRAM clock pin one buffer up the tree
(``SRAM_CLOCK_ADVANCE = 1``) and the 242 ``sg13g2_buf_4`` behind the clock gates made ``sg13g2_buf_8``
(``GATE_BUFFER_RESIZE``). ``build/s160-gds-5.log`` holds its last build from repair after placement to the GDS and the
own checks; synthesis and placement were up to date.

.. list-table::
   :header-rows: 1

   * - stage (``s160-t17``)
     - setup slow (ns)
     - hold (ns)
     - note
   * - synthesis
     - 0.02 (estimate)
     -
     - 55,899 cells with the 6 SRAMs, 11,995 flops
   * - repair after placement
     - 0.161
     - -0.527 (before the tree)
     - 276 SRAM read registers held at their pins in global placement
   * - clock tree and repair
     - 0.187
     - 0.100 fast
     - 1,952 gate cells on ``clk``; gates reached 375 ps before the last register (the tree's own note)
   * - global route
     - 0.180
     - 0.100 fast
     - 1 gcell edge over the adjusted capacity
   * - final, extracted
     - 0.146
     - 0.048 fast
     - router markers 0, antennas 0; 68,559 cells with the 6 SRAMs, 11,995 flops

The worst path in the flow's final timing is lane 2's ``control`` to ``operand_a`` (0.146 ns), and the sweep table's
read data has 0.177 ns (``make s160-period-after``). Timed by the same script with the slow parasitics of the
sign-off run, the worst path with logic has 0.266 ns (lane 2) and the SRAM read data 0.162 ns, where the sign-off
command gives 0.195 ns. The 0.30 ns that the plan stated for paths with logic after review row S-1 is not reached. The own checks on the final layout passed (``make s160-checks``):
scan shift through 8 chains of 11,995 flops, clock skew 0.444 ns slow and 0.205 ns fast over 11,873 register, 6 SRAM
and 1,952 gate clock pins (registers and SRAMs 1.572 to 1.835 ns, gates 1.391 to 1.646 ns at the slow corner), top
metals, the four-state reset and the hazard paths (``doc/hazard_paths_s160.rst``). The floorplan and scan targets hold
on the final DEF (``make s160-check-floorplan-final``, links followed through 197 repair buffers and delay cells, 23
repair inverters and 19 inverters of the netlist), and the LEF's outline and 291 pins equal release 1.2's
(``make check-s160-lef``). On this layout ``make s160-checks-selftest check-s160-lef-selftest s160-check-floorplan-final-selftest
check-s160-lockstep-selftest`` saw each of its 16 planted faults fail its check (scan skip and open, late clock,
clock slew, TopMetal2 and wide lines, reset dropped, four hazard-path faults, a moved LEF pin, three broken scan links
and a changed drive bit in the lockstep copy).

Register port
-------------

In release 1.2, and in the first release-1.3 layout (trial 11), a core reset cleared the request synchronizer and the
acknowledge of ``tfa_regs``. At 6.25 ns the three-cycle minimum core reset is shorter than one ``cfg_clk`` period, and
the locked testbench's run ``reset_core`` seed 4 failed in the RTL and on both netlists, because a write acknowledged
ahead of the reset landed again after it. The synchronizer and the acknowledge now keep their state through a core
reset, and ``hold_q`` blocks every access in the reset and the cycle after it (``doc/interface.rst``, "Resets"; rows T-1
to T-7 of ``doc/design_review.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make s160-equiv-units``
     - the five units changed for timing equivalent to release 1.2; ``tfa_regs`` differs in ``xfer_ack``, ``hold_q``
       and the two ``u_req_sync`` stages alone (849 compare points, 5 differ), as ``S160_UNITS_DIFFER`` lists
   * - ``make check-s160-lockstep`` (``+idle_core_resets``)
     - 4 seeds of 600,000 ``clk`` cycles, each with about 10,000 transfers and 10 to 12 core resets between them, every
       output equal; with core resets inside transfers it fails on ``reg_ack`` (seed 1, cycle 340,307), as intended
   * - ``make check-reset-transfer reset-transfer-netlists``
     - 8 runs on ``s160/rtl`` and 16 on the synthesis and final netlists (``4940ec8a...``) passed
       (``doc/reset_transfer.rst``)

Sign-off in the working build
-----------------------------

``signoff run signoff/tfa_s160.toml --out build/signoff/s160`` (``build/signoff-s160-5.log``, 81 minutes) passed every
check but the record:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 3376, recorded as 3416 (within 0.02)
   SIGNOFF FAIL tfa_s160 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The run ``reset_core`` seed 4 now passes in the RTL and on both netlists from all four start states, mutants caught 27
of 30 (15 of 20 control), and DRC and LVS are clean. The record in ``runs/signoff.csv`` holds the clean-checkout run of
trial 11 (``runs/release-1.3.rst``). Every other recorded figure is within its tolerance, but the endpoints under timing
exceptions fell from 3,416 to 3,376 with the same 14 exceptions, and the record allows no change in that count. This
run does not rewrite the record. The average power over the whole ``workload`` run was not measured on this layout.

.. list-table::
   :header-rows: 1

   * - figure at 6.25 ns
     - release 1.2 layout
     - trial 11
     - release 1.3 layout (trial 17)
   * - setup, slow corner, flow's final timing
     - -0.40 ns
     - 0.086 ns
     - 0.146 ns
   * - setup, slow corner, sign-off
     -
     - 0.113 ns
     - 0.195 ns (SRAM read data of the sweep table)
   * - hold, fast corner, sign-off
     -
     - 0.063 ns
     - 0.045 ns
   * - skew with the gates' clock pins, slow, own check
     - 0.597 ns (at 7.2727 ns)
     - 0.436 ns
     - 0.444 ns
   * - power while frames stream, typical corner
     - 78.44 mW (at 137.5 MHz)
     - 91.98 mW
     - 92.96 mW (goal at most 96.55)
   * - synthesized standard cells
     - 55,405
     - 55,843
     - 55,893

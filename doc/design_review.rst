Aberaeron-TFA design review
===========================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. Each row below is a fault
that a case showed, with the fix that the plan and the specification now carry. Rows R-1 to R-10 come from the first review of
the plan; rows R-11 to R-15 from a second reading of the plan against the requirements. The last column names the test or run
that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - With ``res_ready`` registered at its pin, a beat taken at edge k+1 is seen by the output register only one cycle later,
       so every beat is sent twice, or lost when ready drops.
     - serious
     - ``res_ready`` is the one unregistered input. It drives the output register's load enable and the FIFO read pointer
       through at most two gate levels.
     - testbench run ``ready`` (ready random every cycle, each beat once and in order); slack of the ``res_ready`` paths at
       both corners in ``doc/hazard_paths.rst``
   * - R-2
     - The host holds ``res_ready`` low, the next point converges, the lanes stop, and a phase accumulator under the lane
       enable stops the drive, which then holds a DC level and restarts with a phase step.
     - serious
     - The phase accumulator and the drive advance at every frame arrival, outside ``lane_en``. Each frame is stored with its
       phase, and the reference generator works from the stored phase.
     - testbench run ``stall`` (drive checked at every arrival through a long result stall, overruns counted)
   * - R-3
     - A ``cfg_clk`` reset in mid-transfer clears the held address and data while the core's synchronizer already holds the
       request, so a core register is written with cleared or changing data. A core reset does the same to read data.
     - serious
     - The held crossing registers (address, write data and direction in ``cfg_clk``, read data in ``clk``) have no reset. Only
       the request and acknowledge levels and the synchronizers are reset. The interface states the outcome of each reset in
       each phase of a transfer.
     - testbench runs ``reset_core``, ``reset_cfg`` and ``reset_both`` (every cycle of a transfer, minimum length, access in
       the first cycle after release)
   * - R-4
     - An 18-bit unsigned coefficient on the signed 18-bit multiplier port: 0x30000 (0.75) multiplies as -0.25 and the section
       diverges.
     - serious
     - The coefficient is a 17-bit unsigned fraction (Q0.17), zero-extended into the signed operand.
     - testbench run ``fullscale`` (coefficient 0x1FFFF and full-scale samples, bit-exact against the model)
   * - R-5
     - The sizing rule can choose a lane count that the floorplan cannot hold: 5 lanes adds a 784 um SRAM that fits no row and
       gains no throughput; 3 lanes falls below the converter rate.
     - serious
     - The rule is kept as the requirements give it, with its consequences stated. Any count other than 4 redraws the
       floorplan and is reviewed before the outline is fixed.
     - synthesis run record ``runs/synth-lanes.rst`` (counts at 3 to 6 lanes and the choice)
   * - R-6
     - Two state SRAMs side by side need a core at least 1,610 um wide, which at 53% and 1.5:1 needs 594,000 um2 of standard
       cells. With less, the SRAMs do not fit once the outline is frozen.
     - serious
     - The threshold is stated. Below it, each edge holds one state SRAM and one table, and lanes 1 and 3 stand back to back in
       the spine's east half.
     - floorplan stage (fails on overlapping or out-of-core macros) and the first placement's run record
   * - R-7
     - A 0.4 ns SRAM clock lead used two thirds of the 0.6 ns skew budget and bought nothing, since the read path has about
       1 ns of slack with no lead.
     - minor
     - No useful skew on the macros. Their clock pins are balanced like registers and counted in the skew.
     - ``make check-clock-skew`` over flop, clock-gate and SRAM clock pins on the routed layout
   * - R-8
     - The SRAM figures were optimistic: clock-to-output is 5.24 to 5.45 ns at realistic slew and load, and the 394 timed macro
       inputs need about 800 hold buffers, not 1,500.
     - minor
     - Figures corrected. Read data goes straight into a register at the macro pins.
     - routed timing at both corners in the sign-off command's slack check
   * - R-9
     - Interpolation reaches +1.0: entry 255 (131,070) plus its difference (2) at a fraction of 0.75 rounds to 0x20000, which
       reads as -1.0.
     - minor
     - The interpolated value saturates at +0x1FFFF and -0x1FFFF, in the model and the RTL.
     - testbench run ``peaks`` (peak phases of every harmonic, bit-exact)
   * - R-10
     - A per-harmonic window of 8 steps cannot hold mix, section 1 and section 2 in sequence with a three-stage multiplier.
     - minor
     - The harmonics are interleaved, and the schedule is fixed in the plan's lane schedule table.
     - testbench run ``workload`` (bit-exact over the sustained workload)
   * - R-11
     - A channel trips its limit and the drive ramps to zero, but the sweep runs on. The responses decay, the estimates
       converge, points are marked valid on noise, and the compressor raises the gain at each point. Clearing the abort then
       restarts the drive at full gain into a shaker that has just tripped.
     - serious
     - An abort stops the sweep, discards the current point and sets the gain to zero. Clearing it leaves the drive at zero
       until a new sweep is started.
     - testbench run ``abort`` (no valid record after an abort, samples 0 after the clear)
   * - R-12
     - The abort changes ``drv_data`` within the latency, but a DAC interface that loads on ``drv_valid`` keeps the old sample
       until the next frame, about 130 cycles later, or for good if the converters stop.
     - serious
     - The abort raises ``drv_valid`` with the first ramp sample, whatever the frame timing, and a core-clock counter paces the
       later steps. The latency is measured to ``drv_valid``, ``drv_abort`` and the sample together.
     - testbench run ``abort``
   * - R-13
     - With 32-bit states, coefficient 4 and a 60 LSB sine, the first section's update is 0.47 state LSB and rounds to 0: the
       state never leaves zero and the channel reports H = 0, or a zero divisor on the reference channel.
     - serious
     - States carry 17 more fraction bits (49 bits). I and Q are stored in separate 64-bit words, which at four lanes fills the
       64x64 SRAM with 32 accesses per channel, every SRAM slot of the schedule. The lane multiplier is 50 x 18.
     - testbench run ``fullscale``, case ``small`` (coefficient 4 on 60 LSB sines, then coefficient 1 on 1 LSB sines from
       cleared states, records bit-exact against the model); model check of the first update (``model/test_model.py``)
   * - R-14
     - After a point change the filter states still hold the previous point's settled values. Two cascaded sections move the
       output by only a^2 D in the first frame after a step D, so a frame-to-frame convergence test passes at once and the new
       point is reported with the old point's transfer function.
     - serious
     - A point is first tested ``DWELL_SETTLE`` processed frames after it takes effect, and estimates are compared
       ``DWELL_SPACING`` frames apart, both set by software from the coefficient.
     - testbench run ``settle``
   * - R-15
     - A point whose second harmonic settles above its limit, or a channel that never converges, never passes the test. No
       record is written, the sweep never advances, and the shaker is driven at resonance indefinitely.
     - serious
     - A point ends unconverged after ``DWELL_MAX`` frame arrivals. Its records carry ``TIMEOUT`` with ``VALID`` clear, and the
       sweep advances.
     - testbench run ``timeout``

Abort-cause ECO
---------------

The plan of the abort-cause ECO (``doc/eco_abort_cause.rst``) was reviewed before the patch, against the requirements, the
interface and the plan, by working cases through it: abort latency and the hazard paths, the new read data's crossing into
``cfg_clk``, scan and clock gating of the new flops, and the meetings with ``ABORT_CLEAR`` and each reset. Cycle c below is
the cycle of an ``ABORT_CLEAR`` write, and offset k puts an over-limit beat at the west pins in cycle c+k.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - No abort is active and a beat at offset -4 trips in c+1, the cycle of the clear pulse. The cause registers load, since
       take wins over the pulse, but the drive applies the clear one cycle later and lowers ``drv_abort`` at c+3. The
       registers keep ``VALID`` with ``STATUS.ABORTED`` low until the next clear.
     - serious
     - The cause registers clear from the clear pulse delayed by one flop (``clear_taken``), as the drive does, and a take in
       that cycle wins. ``VALID`` then equals ``drv_abort`` in every cycle.
     - ECO testbench (``eco/tb.patch``), run ``abort``: the offset sweep around the clear with the cause registers read on
       planned cycles, each read of ``ABORT_CAUSE`` checking ``VALID`` against ``drv_abort`` in its cycle; the first
       version of the patch fails it
   * - E-2
     - The target of 2,000 added cells rested on the difference between the two netlists (814 cells). Taking the cone of
       ``u_regs.xfer_rdata`` takes the whole rebuilt read multiplexer (about 1,100 cells), and the release multiplexer goes
       dead, so the ECO adds about 2,100 cells before clock and repair cells.
     - serious
     - The release multiplexer is kept. The cause words come from a unit of their own (``tfa_cause_read``), synthesized
       alone and ORed into each ``xfer_rdata`` data pin. The target is derived again from the cone report.
     - sign-off goal ``cells_added`` of ``tfa_eco1``; sign-off ``equiv`` and ``rtl``; ``make eco-equiv``
   * - E-3
     - The derivation of ``nets_rerouted`` counted about 1,500 nets. The cone report gives about 2,000 new nets and 860 start
       nets with new loads, and the chain insertions split about 230 links.
     - minor
     - Derivation corrected in the plan. The bound of 5,000 stands.
     - sign-off goal ``nets_rerouted`` of ``tfa_eco1``
   * - E-4
     - The release tree drives its clock gates at 0.98 to 1.22 ns and its registers at 1.18 to 1.45 ns (slow corner). A new
       gate hung on a leaf puts its sinks at about 1.6 to 1.8 ns, and the skew over flops, gates and SRAM pins exceeds 0.6 ns.
     - serious
     - A new gate takes its clock from a leaf at the level of the release gates; free-running new flops sit behind a buffer
       at that level, so they arrive with the gated flops around them.
     - ``make eco-checks`` (clock skew and slew at both corners, both modes)
   * - E-5
     - Chains 0 to 6 hold 1,705 or 1,706 flops, and the floorplan check allows a spread of 5%. Most new flops lie near the
       compare stage, where one chain runs, so inserting each into the nearest chain breaks the balance. The plan also did
       not connect the new scan enables.
     - serious
     - Each chain takes an equal share of the new flops at its nearest links, and the scan enables come from the
       ``scan_en`` tree within its fanout limit.
     - ``make eco-check-floorplan`` (chains 0 to 6 hold 1,731 to 1,740 flops); scan shift in ``make eco-checks``
   * - E-6
     - ``take`` is no net of the release layout: the new loads fall on ``u_abort.trip`` (0.766 ns to ``u_drive.next_ramp``)
       and ``u_drive.armed``, which no hazard group covers, besides ``beat_*`` and ``compare_hit``.
     - minor
     - The plan names the loaded nets, and the ECO isolates or places the new loads beside their drivers. The paths from
       these nets are compared before and after.
     - ``doc/hazard_paths_eco1.rst`` against ``doc/hazard_paths.rst``; run record ``runs/eco1.rst``
   * - E-7
     - During an abort, beats at offsets -3 to +2 are at the pins while ``drv_abort`` is high and each starts a new abort.
       At offset -3 ``drv_abort`` never falls, so "load at the edge at which ``drv_abort`` rises" names no edge.
     - minor
     - The interface states the outcome at every offset, and the registers load at the edge at which the drive takes a trip.
     - testbench run ``abort`` (release bench and ECO bench), on the exact cycle at every offset
   * - E-8
     - The plan promised interface statements and bench checks, but the patch had neither, and the release bench expects
       0x17 and 0x18 to read 0 as unlisted addresses.
     - minor
     - ``doc/interface.rst`` describes both registers and their meetings, and ``eco/tb.patch`` checks them.
     - sign-off ``bench`` of ``tfa_eco1``

No fault was found in the abort latency (nothing is added in series and the latency stays 6 cycles), in the crossing (the
cause words reach ``cfg_clk`` only through the held read data, and a read in the cycle in which the registers load returns
the value from before the load), in each reset alone during an abort, or in two channels over in one beat, the -2^23
sample, a slot error or an overrun.

Streaming power of release 1.2
------------------------------

The power plan of release 1.2 (``doc/power.rst``) and its RTL patch (``pwr1/rtl.patch``) were reviewed before the first
layout, against the requirements, the specification and the release-1.1 RTL: the lane pipeline through stalls at every step
around an unused slot, the frame boundary, the windows' overlap, the first frame after a core reset and after the state
clear; every register that now holds where release 1.1 loaded; the clock-gate enables, their reset and scan; the hazard
paths; the savings and the target; and the equivalence claims.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Six new or widened gates over flops with an asynchronous reset (``u_comp.u_control_gate``, ``u_div.u_gate``,
       ``u_xfer.u_gate``, ``u_dwell.u_engine_gate``, ``u_product_gate``, ``u_count_gate``) stay shut in reset. From a start
       in which the reset synchronizer already holds 0, the reset never falls, so these flops reset only at a clock edge:
       the compressor's ``div_req`` starts at 1 and stays there, where release 1.1 clears it at the first edge.
     - minor
     - Each of the six enables also opens while ``rst_n`` is low, as the gates of release 1.1 over reset flops do.
     - a two-design start test from that state (release 1.1 and 1.2 give ``div_req`` 0); sign-off ``bench`` from random
       start states
   * - P-2
     - The abort path gained gate enable loads: ``u_abort.trip`` drove the new gate of the drive's ramp counter, and
       ``compare_hit`` drives the gate of the abort-cause reduce stage. A gate's clock pin is reached ahead of its flops',
       so these become the tightest ends of their hops, and the plan named only the lane enable and the broadcast.
     - minor
     - The ramp counter keeps its release-1.1 clock, so ``trip`` has no new load. The abort-cause gate stays, as a load
       of ``compare_hit`` beside the release-1.1 cause pipeline, and the plan names it. The six abort stages are unchanged
       and carry no exception.
     - ``doc/hazard_paths_pwr1.rst``; sign-off ``timing`` (setup at every gate enable pin); testbench runs ``abort`` and
       ``stall`` (6 cycles)
   * - P-3
     - Several new enables are decoded from registers (a compare of ``est_valid`` fields, ``step`` equal to its last
       value, a FIFO pointer compare, the register access decode), not one register.
     - minor
     - The plan states the rule as applied: an enable is a function of registers alone, with no port or SRAM output in its
       cone, through a few gate levels, and its setup at the gate is timed like every path.
     - sign-off ``timing`` at both corners; run record ``runs/pwr1.rst`` (worst slack at gate enable pins)
   * - P-4
     - The plan's list of registers without a release-1.1 partner left out the abort-cause stages (release 1.1 loads 0 when
       there is no hit, release 1.2 keeps the last hit), the drive's ramp counter and the dwell controller's ``shift_held``.
       Each is read only where the two agree.
     - minor
     - The list in the plan is completed; the ramp counter left the list with P-2.
     - ``make pwr1-equiv-release`` (points without partner); ``make check-pwr1-lockstep``
   * - P-5
     - The plan named a proof of release 1.2 against release 1.1 that had no make target and no result yet.
     - serious
     - ``make pwr1-equiv-release`` runs it; the plan gives its outcome and the points it leaves open.
     - ``make pwr1-equiv-release``
   * - P-6
     - The lane savings count the gate copies' share of 0.36 uW per flop as saved, but the copies stay and toggle in every
       cycle (0.30 mW), and the split of the addend gate adds about eight copies (0.02 mW).
     - minor
     - Estimate corrected to about 83.5 mW, 1.5 mW inside the target of 85.0 mW.
     - sign-off ``power`` of ``tfa_pwr1``

The lane pipeline (stalls at 20% and 50% at any step, core reset mid-frame, the clear, ``prev_valid``, four lane counts),
the constant multiplier bits (a formal proof that each removed bit is constant for every operand), the read register, the
registers that hold in unused cycles (each read only where it equals release 1.1), the scan enables of every new gate and
the lane enable's single gate level to every new lane gate showed no fault.

Speed grade of release 1.3
--------------------------

The plan of release 1.3 (``doc/speed_grade.rst``: analysis at 6.25 ns, plan, trial runs) and its RTL, constraint and
flow changes were reviewed before the release-1.3 layout was signed off, against the requirements, the specification and
the release-1.2 RTL: the 6.25 ns constraints and their crossing and reset bounds, the abort path, the abort-cause maximum,
the drive ramp, the dwell and transfer sums, the skew budget, hold at the fast corner, the SRAM read registers held at
their pins, the scan-enable tree, power against the goal, CI time and what the testbench, the lockstep comparison and the
unit proofs can miss.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The plan aimed at 0.15 ns of setup slack at sign-off from the flow's final 0.086 ns and release 1.2's gain of
       0.18 ns. Sign-off reads 0.113 ns on the plan's layout, at ``u_sweep.u_table.u_macro/A_DOUT[7]`` to
       ``u_sweep.read_data[7]``: 5.57 ns of SRAM clock to output with the late derate, no cell, 6.7 fF. Such paths gain
       0.03 ns at sign-off, logic paths 0.23 to 0.37 ns.
     - serious
     - A later clock on the 276 read registers was tried (trials 13 and 14): setup 0.186 ns at the flow's final
       timing, but skew with the gates 0.496 ns against 0.405 ns, which takes most of the 0.15 ns skew margin; not taken.
       The plan states the margin as reached: 0.10 ns at sign-off on the SRAM read paths, which hold no logic, and 0.30 ns
       on every other path.
     - sign-off ``slack`` (``setup_slack_ns``); ``make s160-period-after``
   * - S-2
     - ``HAZARD_CUT_PERIOD`` stayed 6.2727 ns, release 1.2's period less 1 ns, so the hazard self-test's period cut
       lengthened the 6.25 ns clock and the check passed it.
     - minor
     - ``HAZARD_CUT_PERIOD = 5.25`` in ``flow/s160.mk``.
     - ``make s160-checks-selftest``: ``period_cut`` fails at -0.432 ns on the abort's first hop
   * - S-3
     - The unit proofs cover a fixed list of five modules, so a later edit of another module would still report all
       listed modules equivalent.
     - minor
     - ``make s160-units-listed``, run ahead of the proofs, fails on any module whose file differs from release 1.2 and
       is not on the list.
     - ``make s160-equiv-units``; the check failed once with ``tfa_abort_cause`` left off the list
   * - S-4
     - The lockstep comparison ran the clocks at the release-1.2 period (300,026 ``clk`` against 109,089 ``cfg_clk``
       cycles). A zero-delay comparison misses nothing by it, but the clock ratio of release 1.3 was not run.
     - minor
     - ``+period_ns=6.25`` is passed to the lockstep bench for release 1.3. At that ratio seed 1 made no valid record
       in 300,000 cycles, and the bench failed on its own coverage of the stimulus; the runs are now 600,000 cycles.
     - ``make check-s160-lockstep``, four seeds of 600,000 cycles
   * - S-5
     - The specification and the interface gave only 137.5 MHz. ``RAMP_PERIOD`` counts ``clk`` cycles, so the same
       setting gives an abort ramp 14% shorter in time at 160 MHz.
     - minor
     - ``doc/plan.rst`` and ``doc/interface.rst`` give release 1.3's clock and the placed-timing bound at 6.25 ns, and
       the interface and the integration manual say that the ramp pacing must be scaled to keep its time.
     - document review

The constraints (no figure left at 7.2727 ns, port budgets absolute, the 6.25 ns crossing and reset bounds against the
handshake's two-cycle use), the abort compare at equality and at -2^23, the abort-cause maximum on ties, at -2^23 and
without a hit, the drive ramp for negative values and its select order, the dwell offset at the top count, the
transfer's Booth signs, the locked testbench at 6.25 ns (12 runs, 128 cycles per frame), skew (0.436 ns slow, 0.199 ns
fast), hold at the fast corner (0.063 ns at sign-off), the SRAM read registers (legalized 2.1 um on average from their
places, chains of 1,696 and 1,697 flops), the scan-enable tree (fanout at most 8 at every corner) and power (about
92 mW against the goal of 96.55 mW) showed no fault.

Register port reset of release 1.3
----------------------------------

The restated table "Reset during a register transfer" and the paragraphs after it in ``doc/interface.rst``, and the new
handshake of ``s160/rtl/tfa_regs.sv`` (``u_req_sync`` and ``xfer_ack`` without ``rst_n``, ``hold_q`` in place of the
stale-request flag), were reviewed before the RTL landed, against the rest of the specification, the release-1.2 RTL and
the locked testbench's task ``reset_core_trial``. A core reset was worked through cycle by cycle at every ``clk`` offset
from before ``reg_req`` rises to after ``reg_ack`` falls, at 6.25 and 7.2727 ns, for register and ``TABLE_DATA`` writes and
reads, with the table idle and busy, a prompt and a slow host, and both resets together. A bench of the handshake alone,
kept outside the repository, ran the same cases in the simulator with ``tfa_reg_port``, ``tfa_regs``, both reset
synchronizers and a model of the quarter-wave table port (3,850 trials a run, reset lengths of 3, 4 and 40 cycles,
``cfg_clk`` phases of 0, 3.1, 7.7 and 13.3 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T-1
     - A write acknowledged to the host ahead of a short core reset landed again after it. The reset cleared the request
       synchronizer and the acknowledge, so the stale-request flag cleared in the first cycle after the reset, and a
       request still high at the core was served a second time. At 6.25 ns a host that lowers ``reg_req`` at once meets
       it with the minimum reset (locked testbench run ``reset_core`` seed 4 in the sign-off build, cycle 68,982; the
       simulator's own build of that run passes). Release 1.2 has the same code, and the handshake bench shows the
       double landing at 7.2727 ns as well, with a reset of 3 or 4 cycles and a host that lowers ``reg_req`` 12 ``cfg_clk``
       cycles after ``reg_ack``.
     - serious
     - The new handshake of ``tfa_regs``. ``u_req_sync`` takes ``rst_n`` tied high, ``xfer_ack`` has no reset and is set
       only by an access and cleared only while ``req_sync`` is low, and ``hold_q`` blocks the access in reset and in the
       first cycle after it. With it the handshake bench shows no acknowledged write landing again at either period, any
       ``cfg_clk`` phase or host delay. Releases 1.0 to 1.2 have the same handshake (row M-5).
     - locked testbench run ``reset_core`` seed 4 at 6.25 ns; directed test of transfers met by a core reset
       (``tests/reset_transfer_tb.sv``, ``make check-reset-transfer reset-transfer-netlists``, and
       ``make reset-transfer-1.0``, ``reset-transfer-1.1`` and ``reset-transfer-1.2``)
   * - T-2
     - A ``TABLE_DATA`` transfer that meets a core reset before its acknowledge is made again after the reset, and
       ``TABLE_ADDR`` is then 0, so it writes or reads entry 0 of the quarter-wave table whatever entry it was meant for.
       A write to entry 5 with the table idle and the reset in the 2 cycles between the table write and the acknowledge
       lands at entry 5 and again at quarter-wave entry 0, and a request raised during the reset goes to entry 0 as well.
       The row "``TABLE_DATA`` access waiting for its table" does not name those 2 cycles, and "The table contents are
       kept" reads as if no entry could change. The locked testbench cannot see it, because its trial sets
       ``TABLE_ADDR`` to 0 ahead of the write.
     - serious
     - Specification. The row reads "``TABLE_DATA`` access not yet acknowledged by the core (waiting for its table, or
       in the 2 ``clk`` cycles from its table access to the acknowledge)". The sentence after the table reads "A
       ``TABLE_DATA`` transfer that meets a core reset, or is raised during one, is made after the reset at entry 0 of
       the quarter-wave table, since ``TABLE_ADDR`` returns to 0. After such a reset, software must write quarter-wave
       entry 0 and the entry that the transfer was meant for again." The reset paragraph reads "The table contents are
       kept, except as given under Reset during a register transfer." Keeping ``TABLE_ADDR`` through the reset is not
       open, because the locked testbench expects it to read 0 after an acknowledged write.
     - directed test of transfers met by a core reset (``tests/reset_transfer_tb.sv``, ``make check-reset-transfer reset-transfer-netlists``), with
       ``TABLE_ADDR`` set to an entry other than 0 ahead of the write
   * - T-3
     - ``xfer_ack`` has no reset, but its data input comes from flip-flops that ``rst_n`` clears at any time (``hold_q``,
       ``abandoned_q``, the table requests and the table acknowledges). A reset asserted inside the setup window of the
       edge that acknowledges a read can set ``xfer_ack`` while ``xfer_rdata`` keeps the previous value, because its
       clock gate's enable can fall first, or takes bits of registers that are being cleared. The host then gets an
       acknowledged read with undefined data. The release-1.2 table gave read data after a core reset as undefined, and
       the restated one says nothing of read data. Metastability of ``xfer_ack`` itself stays contained, because
       ``hold_q`` blocks every access for at least 4 cycles and the level reaches ``cfg_clk`` through ``u_ack_sync``.
       Writes stay correct, because a table write is acknowledged 2 cycles after it lands and a register write is
       cleared by the reset either way.
     - minor
     - Mended in every release (row M-4). A register read is acknowledged one cycle after the edge that holds its data
       (``read_held_q``), and not if a core reset came in between, so an acknowledged read carries data held before
       the reset was asserted, and the read is made again after the reset. The specification gives the rule under
       "Resets" and a row for a read whose data is held but not yet acknowledged, and no longer allows undefined read
       data.
     - ``make read-reset`` (``tests/read_reset_tb.sv``, a core reset at offsets of up to 1.5 ns on either side of each
       ``clk`` edge of a read); a reset inside a flop's setup window is not modelled
   * - T-4
     - The restated text rests on both resets being asserted together at power-up, but the reset paragraph requires only
       ``rst_n`` then. The acknowledge and the request synchronizer now leave an unknown state only through the request,
       which ``cfg_rst_n`` forces low, so a core reset alone no longer clears them (after a scan test, for example).
       Until they are known, ``access`` and the enables of the setting clock gates can be unknown once ``hold_q`` has
       fallen, and a four-state simulation carries X into the registers.
     - minor
     - Specification, in the reset paragraph: "At power-up and after a scan test, ``cfg_rst_n`` must fall no later than
       ``rst_n`` rises at the pin." With that order the acknowledge is low by the third ``clk`` edge after ``rst_n``
       rises, ahead of the first access at the fourth.
     - gate-level reset test (``tests/reset_x_tb.v``, both resets together from an unknown state); the handshake bench
       shows ``xfer_ack`` and ``req_sync`` low 3 edges after both resets
   * - T-5
     - ``tfa_regs`` now differs from release 1.2 in its registers (``xfer_ack`` and the synchronizer lose their reset,
       ``stale_q`` becomes ``hold_q`` with another next state) and at the ports in transfers met by a core reset.
       ``doc/speed_grade.rst`` says that every RTL change keeps each register and reset value, so that each changed
       module is proved against its release-1.2 form, and so does the comment above ``S160_UNITS`` in ``flow/s160.mk``.
       Without ``tfa_regs`` on ``S160_UNITS``, ``make s160-units-listed`` fails on it, and a plain proof against release
       1.2 cannot pass. Neither target was run in this review.
     - serious
     - ``tfa_regs`` is the same in releases 1.2 and 1.3 (row M-5), so it is not on ``S160_UNITS``, whose proofs must
       find every module equal (``S160_UNITS_DIFFER`` is empty), and the lockstep comparison puts core resets inside
       transfers as well as between them.
     - ``make s160-units-listed``; ``make s160-equiv-units``; ``make check-s160-lockstep``
   * - T-6
     - The reset paragraph says that a reset of ``rst_n`` alone returns every core register to its reset value, which the
       acknowledge and the request synchronizer no longer do. The first access after the reset comes at the fourth
       ``clk`` edge after ``rst_n`` rises only with the reset synchronizer in use. In test mode it comes at the second.
     - minor
     - Specification: "every core register except the request synchronizer and the acknowledge of the register port",
       and "(at the second edge in test mode, where the synchronizer is bypassed)" after the latency sentence.
     - document review
   * - T-7
     - The locked testbench's ``reset_core_trial`` agrees with the restated table, but it writes ``TABLE_DATA`` only, at
       entry 0, with a host that lowers ``reg_req`` at the next ``cfg_clk`` edge, a reset asserted on a falling ``clk``
       edge, and ``cfg_rst_n`` at most 2 cycles after ``rst_n``. In the simulator it passes with the release-1.2 handshake
       at both periods, and it cannot see T-2, reads, a slow host or the later meeting of both resets.
     - minor
     - The directed test must cover register and ``TABLE_DATA`` writes and reads at every offset, an entry other than 0,
       the table busy, a slow host, reset lengths of 3, 4 and about 40 cycles, and ``cfg_rst_n`` up to several cycles
       late.
     - directed test of transfers met by a core reset (``tests/reset_transfer_tb.sv``, ``make check-reset-transfer reset-transfer-netlists``)

No fault was found in a request raised during the reset (served once, at the fourth ``clk`` edge after ``rst_n`` rises),
an acknowledged request whose host lowers ``reg_req`` late (no second access at either period), a request that falls
during the reset (the acknowledge still follows it down), the abandoned-request path, the read data register (held
through the reset, its gate closed), the longest wait for ``reg_ack`` (20.5 ``cfg_clk`` cycles from the request with a
40-cycle reset at 6.25 ns), both resets with ``cfg_rst_n`` up to 2 cycles after ``rst_n`` (nothing lands after them, and
at 6.25 ns the handshake bench first saw a landing with ``cfg_rst_n`` 5 cycles late), a reset of ``cfg_rst_n`` alone,
power-up with both resets, the clock gates whose enables use ``access`` (closed by ``hold_q`` in reset), the crossing
entries of ``signoff/tfa_s160.toml`` and the constraint of the reset pins. With the new handshake the locked testbench
passes in the simulator in runs ``reset_core`` seed 4 at 6.25 and 7.2727 ns and ``reset_both`` seed 6 and ``reset_cfg``
seed 5 at 6.25 ns. In the sign-off build of the testbench it passes at 6.25 ns in ``reset_core`` seed 4 from three random
start states, and in ``reset_both``, ``reset_cfg``, ``tables``, ``abort`` and ``workload`` from one, and at 7.2727 ns in
``reset_core`` seed 4.

Compact outline of release 1.4
------------------------------

The plan of the compact outline (``doc/compact.rst``) was reviewed before the first layout against the requirements,
the release-1.3 plan and its final layout. The review ran the floorplan script at the compact outline and read release
1.3's final DEF for the wires that cross the table row and the cell area by region, and ran no placement or routing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The gap between the tables took the register channel's width, so it fell from 480 to 220 um between the halos.
       Of release 1.3's 1,201 vertical wires across the table row, 656 pass in this gap, which at 220 um has 643
       tracks after the 0.3 adjustment, so they would need 94 to 102% of it. Release 1.3's one gcell over capacity
       after global routing is at this gap's north mouth.
     - serious
     - The gap is set on its own (``PLACE_TABLE_GAP``): 420 um between the tables, 400 um between the halos, the two
       spine ends equal at 178 um. The gap then needs about 56% of its tracks and each end about 40%.
     - global-route congestion of every trial (``runs/area1.rst``)
   * - C-2
     - The plan said the skew can only shrink with a shorter tree. Release 1.3's 0.444 ns is the latest register less
       the earliest clock-gate pin, which a shorter tree moves together, and it met 0.45 ns by 6 ps after two trials.
     - serious
     - The claim is withdrawn. The own skew check runs on each trial's tree, and the measures kept ready if it reads
       above 0.45 ns are named (sizing below the gates of the latest registers, a shorter split span).
     - ``make area1-check-clock-skew`` on each trial and on the final layout
   * - C-3
     - The 0.30 ns target on paths with logic was missed by release 1.3 (0.266 ns) with the same RTL and settings, and
       the plan changed nothing to gain it.
     - minor
     - The repair margin is raised from 0.1 to 0.2 ns (``SETUP_SLACK_MARGIN``).
     - sign-off setup slack and the period paths by group on the final layout
   * - C-4
     - The power target named two ceilings, 96.55 and 92.96 mW.
     - minor
     - One target, the goal of 96.55 mW, with about 93 mW expected.
     - sign-off power figure
   * - C-5
     - The SRAM straps were counted as one 2.0 um strap every 10 um (28% of Metal5), but VDD and VSS alternate every
       5 um (about half of Metal5). The core straps take 3.2% of Metal5, not 1.6%.
     - minor
     - Figures corrected. The pitch of 75.6 um stands.
     - document review
   * - C-6
     - A 316th row with the same 3,769 sites puts the die 2,702 um2 over the limit, not 240 um2 under it.
     - minor
     - Sentence restated. The chosen 315 rows are correct.
     - floorplan check (die area at most 2,280,000 um2; its self-test at 2,270,000 fails)
   * - C-7
     - A placement density of 0.75 leaves no room for repair: cells grow by 12% after placement, so bins placed at 0.75
       end near 0.84.
     - minor
     - The plan says so. Each trial's congestion map is read after global routing, and a lower density or cell
       padding is kept ready for a crowded region.
     - global-route congestion of every trial
   * - C-8
     - The clock pin is at x 941.76 um, not the centre, so the farthest sink is 2,132 um away. Release 1.3's lane enable
       reached lanes 0 and 2 over 1,273 um, not 1,262.
     - minor
     - Figures corrected. No decision rests on them.
     - document review
   * - C-9
     - ``flow/area1.mk`` named ``signoff/tfa_area1.toml``, which did not exist yet, so the bench check, the sign-off
       and the release run of release 1.4 could not run.
     - minor
     - Configuration written: the locked limits, the release-1.3 sources and testbench, the release-1.4 layout,
       ``[frozen]`` against release 1.3 keeping ports and pin order, the power goal, both modes and the crossings.
     - ``signoff validate signoff/tfa_area1.toml``; ``make check-area1-rtl``

No fault was found in the die and core on the site grid (1849.12 x 1230.70 um, 2,275,712 um2, 1.5025:1), the
utilization (70.10% at the floorplan, about 77% at the end), the macro and pin placement (pin counts, layers and
pitches, every pin in a free stretch and on the tracks), the register port's room in its channel, the hazard-path
lengths, the IR-drop estimate (0.099%), the average routing demand (33.5%) or the targets against the requirements and
the locked limits. The scan-enable tree, the fill rows and the hold buffers at the SRAM inputs were not checked beyond
release 1.3's results.

Six-lane derivative of release 1.5
----------------------------------

The plan of the six-lane derivative (``doc/six_lanes.rst``) was reviewed against the requirements, the specification,
the RTL at six lanes and a trial layout of the plan, before the release layout. The review ran the twelve bench runs on
the six-lane RTL in the simulator (with the release-1.3 bench, and with the derivative's bench), the release-1.3
workload case with its frames 96 and 95 cycles apart, and a two-line elaboration test of a parameter override, and read
the trial's placement, routing and check reports. It placed and routed nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The plan set 96 cycles per frame as a target without saying how it is measured. The release-1.3 bench offers a
       frame every 128 cycles, so at six lanes it prints ``FIGURE frame_cycles 128`` and the goal of 96 fails. With
       the workload case replayed at 96 cycles the RTL keeps up, but that bench stops on its own check that the
       streaming window is a whole number of 128-cycle frames. The power window is the same window.
     - serious
     - The plan names the derivative's bench (``l6/tb/tfa_tb.sv``), a copy of release 1.3's bench with the lane count
       and frame period as parameters, and lists its differences. The locked bench is not changed.
     - bench check of ``signoff/tfa_l6.toml`` (``FIGURE frame_cycles 96``, power window of 96-cycle frames); the
       four-lane run of the derivative's bench on release 1.3's RTL (``runs/l6-bench.rst``)
   * - L-2
     - The derivative's bench instantiated ``tfa_top #(.LANES(LANES))``. The netlists have no parameter, so the bench
       cannot elaborate on the synthesized or final netlist (``Parameter not found: 'LANES'``), and sign-off's netlist
       simulations would fail.
     - serious
     - The bench instantiates ``tfa_top`` without an override. The RTL's default (6 in ``l6/rtl/tfa_top.sv``, 4 in
       ``s160/rtl/tfa_top.sv``) sets the DUT, and the bench's own ``LANES`` only sets its expectations.
     - gate-level simulation of sign-off on both netlists
   * - L-3
     - The abort, stall and reset runs send traffic 134 to 170 cycles apart, the settle case every 192 cycles and the
       peaks case every 800, so no run holds an abort, a stall or a reset at the release rate of 96 cycles.
     - minor
     - The cycle budget gives the six-lane timing of a point's end (decision 126 to 128 cycles after the decided
       frame's arrival, the compressor ready within 66 cycles of arrival f + 2). The probe runs of the budget hold
       96-cycle frames through result stalls and short points.
     - ``make check-l6-budget`` (runs h96, hmax1, hready); the derivative's bench runs ``abort`` and ``stall``
   * - L-4
     - The north channels are 125.28 and 125.44 um between the halos, not 135 and 125, and the south channels 35.52
       and 35.36 um. At their pitches the pins reach into the macros' halos (5 north, 6 south, the two end pins
       west), and the clock pin lies in the east channel, not the west.
     - minor
     - Figures corrected. Pins may lie in a halo, which keeps out cells, not wires, as in releases 1.0 to 1.4.
     - floorplan check (pin sides and order); detailed route and DRC of the release layout
   * - L-5
     - The farthest sink is 2,879 um from the clock pin, not about 2,450 um. The trial's skew with the gates' clock pins
       is 0.530 ns against the target of 0.45 ns.
     - minor
     - Distance corrected. The flow gains balancing after the resize below the gates and rehoming by arrival; the
       balancing was tried and not kept, and both skews are reported. The skew with the gates stays at 0.505 ns, over
       the 0.45 ns target and within the limit, a listed miss.
     - own skew check of each trial and of the release layout
   * - L-6
     - The trial's settings differ from the plan and are derived nowhere: placement density 0.55 against the 0.60
       kept, and a partial blockage at the east end of lanes 4 and 5. The trial's placed WNS is -0.546 ns against
       -0.31 ns, and its global route has an overflow at the corner of lane 4's SRAM.
     - minor
     - Every setting of ``flow/l6.mk`` is derived in the plan and in the run record, with the trial that decided it.
     - run record of the release (``runs/l6.rst``)
   * - L-7
     - The wire-length target of 5.2 m does not follow from its own derivation, which gives 4.99 m.
     - minor
     - The derivation takes the wider die into account for the long nets, which gives 5.15 m, and the target stays
       5.2 m.
     - wire length of the release layout
   * - L-8
     - The hazard-path figures assume the frame controller and sine source at the core's centre, but the placer puts
       ``lane_en`` at (1263, 484) and the broadcast register near (1600, 310), and one abort hop is about 690 um. The
       trial's slacks are 1.135 ns for the lane enable and 1.632 ns for the broadcast, against about 1.2 and 2.5 ns
       planned.
     - minor
     - The planned slacks are restated from the trial. Every hazard slack is positive with no exception, which is the
       requirement, and the abort measures 6 cycles.
     - hazard-path report of the release layout at both corners (``doc/hazard_paths_l6.rst``)
   * - L-9
     - The cycle-budget section was still missing when the review began.
     - minor
     - Section written from the RTL and from probe runs at six lanes.
     - ``make check-l6-budget``

No fault was found in the six-lane schedule (slot release at steps 25, 57, 58 and 89, the 48-word clear, the window-0
tail of the previous frame, the last estimate at window 2), in the empty slots of lanes 4 and 5 (their estimates are
dropped before the dwell controller's entries, and the abort compares see only the sixteen real channels), in a
point's end at 96-cycle frames, or in the die and core (2316.64 x 1544.44 um, 3,577,911 um2, 52.95%), free area, track
counts, path distances, power estimate and IR scaling. Ordinary frames at 96 cycles have no margin: at 95 cycles the
lanes fall behind and frames are dropped, as the specification expects. The review did not build either bench in
Verilator and ran no netlist simulation.

Port mends of releases 1.0 to 1.5
---------------------------------

The rows below are faults at the ports of releases 1.0 to 1.5 as signed off, each mended in the RTL of every release.
Their ids take the letter M. Rows M-1 to M-3 are faults of every release, M-4 is the read hazard of row T-3, and M-5
gives releases 1.0 to 1.2 the register handshake of release 1.3 (rows T-1 to T-7). The tests are named by their make
targets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - ``START`` in the same ``CONTROL`` write as ``ABORT_CLEAR`` was issued in cycle w+1 of a write in cycle w. An
       over-limit beat 5 or 4 cycles before the write, with no abort in force, starts an abort in w+1 or w+2 that the
       same write ends in w+3. The abort's first cycle cancelled the ``START`` or stopped the sweep it had just begun,
       so after the write the drive ran at zero gain with ``RUNNING`` low and no abort in force.
     - serious
     - ``START`` with ``ABORT_CLEAR`` passes two flops (``start_clear_q``) and is issued in w+3, the cycle in which the
       clear lowers ``drv_abort``. A beat from w-3 on starts a new abort, which wins over it as over any new point. The
       interface gives both in "Where requests meet".
     - ``make start-clear`` (``tests/start_clear_tb.sv``, a beat from 12 cycles before the write to 2 after it, on the
       RTL of each release)
   * - M-2
     - ``tfa_dwell`` used ``ctrl_channel`` as it stood in each cycle: for the harmonic select as the estimates streamed
       and for the compressor's pair at each write of the reduction engine. A ``CHANNELS`` write while a frame's
       estimates streamed could give its harmonic test the fundamental of one channel and the harmonics of another, and
       the compressor a pair of another channel than the test's.
     - serious
     - The control channel is taken once per frame, at the frame's first estimate (``ctrl_held``), and the harmonic
       select and the compressor's pair both use it. The interface row on settings written during a sweep states it.
     - ``make ctrl-channel`` (``tests/ctrl_channel_tb.sv``, ``CHANNELS`` written in every cycle of a range around the
       estimates of the tested frame; each point's records must equal those of the old or the new control channel
       alone)
   * - M-3
     - The registers that form the table SRAMs' enables and address (table requests, index and select, the table
       ports' busy, done and acknowledge stages, lookup valid, the arrival, the phase accumulator and the sweep word
       request) had the asynchronous core reset. A reset asserted during a table access could reach an SRAM inside its
       setup window with a part-cleared address and write the held data into another entry.
     - serious
     - These registers are reset synchronously by ``rst_n`` taken through a two-flop synchronizer of their own
       (``u_core_reset_sync.clocked_stage1_q`` and ``clocked_stage2_q``, output ``reset_n_clocked``, net
       ``rst_clocked_n``, port ``srst_n`` of ``tfa_regs``, ``tfa_input``, ``tfa_sine`` and ``tfa_sweep``), which test
       mode bypasses, so the SRAM pins change only at clock edges. No register access is made until that reset has
       ended as well (``hold_q``). The functional constraints give ``rst_n`` an input delay of 0 against ``clk``, so
       the synchronizer's D pin is timed under the pin's unchanged maximum delay, and the sign-off configurations list
       its first stage under the core reset's crossing.
     - ``make check-table-fanin-*`` (``scripts/check_table_fanin.py``: no register in the combinational fan-in of a
       table SRAM's enables, address or masks has an active asynchronous clear or set, in each release's netlists);
       ``make table-reset`` (``tests/table_reset_tb.sv``, the table SRAM pins and contents through core resets on
       the RTL of each release)
   * - M-4
     - ``xfer_ack`` rose at the edge at which a register read's data was held (row T-3). A core
       reset asserted at that edge could set it while the held data took a mixture of old and cleared bits, and the
       host took that data as a valid read.
     - minor
     - A register read is acknowledged one cycle after its data is held (``read_held_q``), and not if a core reset
       came in between, because the reset clears ``read_held_q`` and sets ``hold_q``. The request, still high, is then
       served after the reset.
     - ``make read-reset`` (``tests/read_reset_tb.sv``, a core reset at offsets of up to 1.5 ns on either side of each
       ``clk`` edge of a read, on every release)
   * - M-5
     - Releases 1.0 to 1.2 cleared the request synchronizer and the acknowledge with the core reset. A request still
       high at the core after a reset of ``rst_n`` alone was served again, and a write acknowledged before the reset
       could land again after it, against the registers' reset values (row T-1). The integration manual carried this
       as an erratum, with a rule that kept ``rst_n`` away from register transfers.
     - serious
     - Releases 1.0 to 1.2 take the handshake of release 1.3 (``u_req_sync`` with its reset tied off, ``xfer_ack``
       without reset and set only by an access, ``hold_q``), so ``tfa_regs`` is the same in releases 1.2 and 1.3. The
       erratum and its rule are withdrawn, and every release behaves as the table "Reset during a register transfer"
       states.
     - ``make reset-transfer-1.0``, ``reset-transfer-1.1`` and ``reset-transfer-1.2`` (``flow/reset_transfer.mk``: the
       directed test of ``doc/reset_transfer.rst`` on the RTL of each release, and a ``GAIN_START`` write met by a
       3-cycle core reset while the host still holds ``reg_req``)

First synthesis at four lanes
=============================

The RTL whose sources hash to ``95ea4fc97de7`` was synthesized at ``LANES`` = 4 by ``make synth``, timed by ``make
synth-timing``, proved against the RTL by ``make equiv`` and held to the limits by ``make early-synth``. Cell counts and
the lane study are in ``synth-lanes.rst``.

Synthesis
---------

Synthesis ends with its self-check proved and its estimate meeting the clock by 0.06 ns; the notes are kept in
``tools/log-excerpts.rst``.

Two warnings point at the RTL: ``tfa_dwell.sv`` reads ``fund_i`` and ``fund_q`` at ``49 * engine_lane``, which can pass the
end of the 196-bit vectors (SV-276), so simulation gives x there and the netlist any value. The 506 register bits that
reset to 1 are stored inverted, because no plain flop of the kit has a set pin (``registers.tsv``). The 152 clock-gate
instances are kept by ``set_dont_touch``.

Timing at the slow corner
-------------------------

``tools/synth_timing.tcl`` times the netlist in the layout tool with ``constraints/func.sdc``, ideal clocks and no wires. As
synthesized, wide nets are single cells, and the synchronized core reset drives 1,163 pins from one ``sg13g2_buf_4`` with a
9.6 ns slew. That net sets the worst slack of -3.064 ns (TNS -3,567 ns), on recovery checks and on the clock-gate enables
that it reaches. With the wide nets buffered in the session (``repair_design``, 662 buffers in 295 nets) no setup path
fails:

.. list-table::
   :header-rows: 1

   * - paths
     - worst endpoint
     - slack (ns)
   * - SRAM read into a register
     - ``u_sweep.read_data[0]``
     - 1.329
   * - register to register
     - ``u_dwell.test_next`` from ``u_dwell.mod_bit[0]``, 32 gates
     - 1.423
   * - from ``lane_en``
     - ``u_frame_ctrl.step[7]``
     - 5.055
   * - from the broadcast operand
     - ``g_lane[2].u_lane.operand_b[17]``
     - 6.409
   * - from the abort pipeline
     - ``u_drive.next_ramp[3]``
     - 2.347
   * - crossing bound, ``cfg_clk`` to ``clk``
     - ``u_regs.xfer_rdata[3]``
     - 4.468
   * - ``cfg_clk`` ports
     - ``reg_ack``
     - 9.494
   * - reset recovery
     - ``u_dwell.mod_bit[2]``
     - 5.128

The worst register path holds a chain of nine ``sg13g2_a21o_1`` carries in the dwell controller's convergence test. Hold fails
by up to 0.811 ns at the SRAM data inputs (``u_sweep.u_table.u_macro/A_DIN``), whose library hold time is about 1.0 ns; the
plan expects about 800 delay cells there. None of these figures has wires or a clock tree, and the hazard paths will lose
most of their margin to the 2 mm of the core.

Equivalence
-----------

The first proof, with ``golden_x: free``, ended after six minutes with no answer. The reference's
findings (``build/synth/equiv/open_x.txt``) name x at ``u_dwell.engine_i`` and ``u_dwell.engine_q``, the reads past the
end above, and a constant in ``tfa_top``. Such an x may take any value in the netlist, so the job now sets ``golden_x:
dont_care`` whenever the findings name x, an undriven net or a case pragma, and keeps ``free`` otherwise. The proof then
passed (verdict line in ``tools/log-excerpts.rst``).

It takes 10 s and 1.3 GB. ``make equiv-fault`` proves a copy in which the gate before ``drv_valid``'s flip-flop is
changed from ``sg13g2_nand2_1`` into ``sg13g2_nor2_1``, and passes only when the proof finds the netlists unequal.

That takes 62 s. A first fault, a gate taken 100 places into the netlist, gave no answer after ten
minutes, and was still open after 25 minutes with both resets named, since no trace from reset reached it. The fault now
sits one register from a port.

The same job, run by ``make equiv-place PLACED_NETLIST=...`` on the placed and stitched design
(``build/place/6_scan_stitch.odb`` written as Verilog by the layout tool's ``write_verilog``), was also proved equal, in 8 s.

Constraints
-----------

``make early-synth`` (``signoff run signoff/tfa.toml --early build/synth/tfa_top.v --out build/synth/early``) gives::

    PASS  lock         2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    figures: timed_endpoints=27206 exceptions=14 excepted_endpoints=3156 max_delays_ns=47.273
    SIGNOFF PARTIAL tfa (not signed off): 4 passed; not applicable: placement

The synthesized netlist has no scan chains, so the scan pins reach nothing there. The first version of ``func.sdc`` gave
them input and output delays of 0 ns against their chain's clock, which passed on this netlist but failed on the placed
and stitched DEF (``build/place/6_scan_stitch.def``)::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The limits give the scan ports a budget only in ``shift``. False paths in their place left the ports without a delay in
``func`` and matched no timed path. The scan pins are now bounded like asynchronous pins in ``func`` (``set_max_delay
-ignore_clock_latency`` of one core period with ``set_false_path -hold``), and only where ``scan_in`` has loads, since
before stitching these exceptions would match no path. Both runs then pass:

.. list-table::
   :header-rows: 1

   * - design read
     - constrained
     - sdc
     - exceptions
     - timed endpoints
   * - ``build/synth/tfa_top.v``
     - 19 of 19
     - 21 of 21
     - 3 of 3
     - 27,206
   * - ``build/place/6_scan_stitch.def``
     - 19 of 19
     - 21 of 21
     - 3 of 3
     - 51,344

The early runs use ideal clocks and no parasitics, so reference pins, port budgets against the mean clock arrival and slack
are left to the whole run.

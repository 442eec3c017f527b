Aberaeron-TFA unit interfaces
=============================

The signals between the units of ``tfa_top``. Every unit runs on ``clk`` with the synchronized core reset ``rst_n``
(active low, asynchronous assertion) unless noted. ``LANES`` is the top parameter (default 4, legal 3 to 6),
``W = ceil(16 / LANES)`` is the number of windows in a frame, and ``STEPS = 32 W``. A "pulse" is high for one cycle.
Control registers have an asynchronous reset; datapath registers qualified by a control flag have none. The registers
that form the table SRAMs' enables and address, in ``tfa_regs``, ``tfa_input``, ``tfa_sine`` and ``tfa_sweep``, are
reset synchronously by ``srst_n`` instead, the core reset from a second synchronizer (``doc/plan.rst``, "Clocks and
resets").

Cycle numbering: an event "in cycle c" means the signal is high during cycle c, that is, between the edges c and c+1. A
sample beat at the pins in cycle c is in the input register in cycle c+1.

Common inputs
-------------

Every unit with a clock gate receives ``scan_en`` for the gate's test enable. ``tfa_clock_gate`` has ports ``clk``,
``enable``, ``test_enable``, ``gated_clk`` and instantiates ``sg13g2_slgcp_1`` (``CLK``, ``GATE``, ``SCE``, ``GCLK``).
``tfa_regs``, ``tfa_input``, ``tfa_sine`` and ``tfa_sweep`` also receive ``srst_n``, the output ``reset_n_clocked`` of
``u_core_reset_sync``, which falls and rises at ``clk`` edges only (``rst_n`` itself in test mode).

tfa_input
---------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``smp_data``, ``smp_slot``, ``smp_valid``
     - in
     - 96, 2, 1
     - top ports, registered at entry (stage 1 of the abort path)
   * - ``beat_data``, ``beat_slot``, ``beat_valid``
     - out
     - 96, 2, 1
     - the input register, to ``tfa_abort``; ``beat_valid`` is low during reset
   * - ``arrival``
     - out
     - 1
     - pulse in cycle c+1 for a slot-3 beat at the pins in cycle c (every slot-3 beat, kept or dropped)
   * - ``arrival_kept``, ``arrival_buf``
     - out
     - 1, 1
     - with ``arrival``: the frame is kept, and the buffer that holds it
   * - ``overrun_pulse``, ``slot_error_pulse``
     - out
     - 1, 1
     - with ``arrival`` for a frame dropped by overrun; in the cycle after a beat with an unexpected slot
   * - ``buf_arrived``
     - out
     - 2
     - buffer b holds a kept, arrived frame whose slots are not all released
   * - ``rd_buf``, ``window``
     - in
     - 1, 3
     - from ``tfa_frame_ctrl``: the buffer and window the lanes are in
   * - ``release_valid``, ``release_buf``, ``release_slot``, ``release_last``
     - in
     - 1, 1, 2, 1
     - pulse from ``tfa_frame_ctrl``: the lanes are done with this slot; ``release_last`` for the frame's last slot
   * - ``lane_sample``
     - out
     - ``24 LANES``
     - combinational: sample of channel ``window * LANES + l`` of buffer ``rd_buf`` for lane l (0 past channel 15)

tfa_abort
---------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``beat_data``, ``beat_slot``, ``beat_valid``
     - in
     - 96, 2, 1
     - from ``tfa_input``
   * - ``limits``
     - in
     - 384
     - ``LIMIT[ch]`` in bits ``24 ch + 23 : 24 ch``
   * - ``trip``
     - out
     - 1
     - register of stage 5 (east); high in cycle c+5 for an over-limit beat at the pins in cycle c

Stages: input (in ``tfa_input``), compare, reduce, mid-die, east (here), output (in ``tfa_drive``). No enable, reset-free
datapath except the valid bits, no dependence on any other state.

tfa_frame_ctrl
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``buf_arrived``
     - in
     - 2
     - from ``tfa_input``
   * - ``refs_ready``
     - in
     - 2
     - from ``tfa_sine``: references of buffer b are computed
   * - ``result_space``
     - in
     - 1
     - register in ``tfa_dwell``
   * - ``frame_gen``, ``frame_arrno``, ``frame_expired``
     - in
     - 2 x 4, 2 x 8, 2
     - from ``tfa_sine``: tags of the frame in each buffer
   * - ``lane_en``
     - out
     - 1
     - the one register that starts and stops the lanes
   * - ``step``
     - out
     - 8
     - step counter u, 0 to STEPS - 1; holds when ``lane_en`` is low
   * - ``rd_buf``, ``window``
     - out
     - 1, 3
     - registers, to ``tfa_input`` and ``tfa_sine``; ``window = step / 32``
   * - ``release_valid``, ``release_buf``, ``release_slot``, ``release_last``
     - out
     - 1, 1, 2, 1
     - to ``tfa_input`` and ``tfa_sine``
   * - ``prev_valid``
     - out
     - 1
     - the previous frame was processed; 0 during the first frame after the state clear
   * - ``clear_en``, ``clear_addr``
     - out
     - 1, 7
     - state clear after reset: every lane writes 0 at ``clear_addr``
   * - ``cur_gen``, ``cur_arrno``, ``cur_expired``, ``prev_gen``, ``prev_arrno``, ``prev_expired``
     - out
     - 4, 8, 1, 4, 8, 1
     - tags of the frame in progress and of the one before it, for ``tfa_dwell``

The lanes leave step STEPS - 1 only when the next frame is ready, so the operand register, loaded in that step, already holds the
next frame's first reference. After reset and the clear, ``step`` starts at STEPS - 1 with ``prev_valid`` low.

tfa_sine
--------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``arrival``, ``arrival_kept``, ``arrival_buf``
     - in
     - 1, 1, 1
     - from ``tfa_input``
   * - ``freq``, ``coef``, ``gen``, ``gain``, ``expired``, ``arrno``
     - in
     - 30, 17, 4, 16, 1, 8
     - from ``tfa_sweep``: the point in effect, valid for the arrival in the same cycle (``tfa_sweep`` applies a point change
       in the arrival's cycle, so these already show the new point then)
   * - ``lane_en``, ``step``, ``rd_buf``, ``release_*``
     - in
     -
     - from ``tfa_frame_ctrl``
   * - ``bcast_op``
     - out
     - 18
     - broadcast operand register, loaded when ``lane_en``; holds the operand for the step in progress
   * - ``refs_ready``, ``frame_gen``, ``frame_arrno``, ``frame_expired``
     - out
     - 2, 2 x 4, 2 x 8, 2
     - to ``tfa_frame_ctrl``
   * - ``drive_valid``, ``drive_sine``, ``drive_gain``
     - out
     - 1, 18, 16
     - in cycle c+7 for an arrival at the pins in cycle c: the sine of the arrival's phase and the gain in effect at it
   * - ``tbl_req``, ``tbl_we``, ``tbl_index``, ``tbl_wdata``
     - in
     - 1, 1, 8, 32
     - quarter-wave table access from ``tfa_regs``; held until ``tbl_ack``
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 32
     - pulse; read data valid with it

tfa_sweep
---------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``start``, ``stop``, ``start_point``, ``gain_start``, ``dwell_max``
     - in
     - 1, 1, 8, 16, 16
     - from ``tfa_regs`` (pulses and settings)
   * - ``abort_event``
     - in
     - 1
     - pulse from ``tfa_drive`` when an abort begins; ``aborted`` level too
   * - ``arrival``
     - in
     - 1
     - from ``tfa_input``
   * - ``decide``, ``decide_arrno``
     - in
     - 1, 8
     - pulse from ``tfa_dwell`` and the decided frame's arrival number
   * - ``next_gain``, ``next_gain_done``
     - in
     - 16, 1
     - from ``tfa_comp``
   * - ``freq``, ``coef``, ``gen``, ``gain``, ``expired``, ``arrno``
     - out
     - 30, 17, 4, 16, 1, 8
     - to ``tfa_sine``, combinational for the arrival in the same cycle
   * - ``running``, ``point``, ``point_end``, ``done_pulse``
     - out
     - 1, 8, 1, 1
     - state for ``tfa_dwell``, ``tfa_regs``; ``point_end`` is the end bit of the current point
   * - ``tbl_req``, ``tbl_we``, ``tbl_index``, ``tbl_wdata``, ``tbl_ack``, ``tbl_rdata``
     - in, out
     - 1, 1, 8, 48, 1, 48
     - sweep table access from ``tfa_regs``

tfa_lane
--------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``lane_en``, ``step``, ``prev_valid``
     - in
     - 1, 8, 1
     - from ``tfa_frame_ctrl``
   * - ``clear_en``, ``clear_addr``
     - in
     - 1, 7
     - state clear
   * - ``sample``
     - in
     - 24
     - this lane's channel sample for the current window
   * - ``bcast_op``
     - in
     - 18
     - registered on entry when ``lane_en``
   * - ``est_valid``, ``est_value``, ``est_window``, ``est_j``, ``est_prev``
     - out
     - 1, 49, 3, 3, 1
     - a section-2 result in the result register; ``est_prev`` when it belongs to the previous frame (the tail)

Writes and estimates of the previous frame's tail are suppressed while ``prev_valid`` is low.

tfa_dwell
---------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``est_valid``, ``est_window``, ``est_j``, ``est_prev``, ``est_value``
     - in
     - 1, 3, 3, 1, ``49 LANES``
     - lane 0's tags and every lane's value
   * - ``cur_gen``, ``cur_arrno``, ``cur_expired``, ``prev_gen``, ``prev_arrno``, ``prev_expired``
     - in
     -
     - from ``tfa_frame_ctrl``
   * - ``running``, ``gen``, ``point``, ``gain``
     - in
     - 1, 4, 8, 16
     - from ``tfa_sweep`` (``gen`` is the current point's generation) and the gain of the point
   * - settings
     - in
     -
     - ``dwell_settle``, ``dwell_spacing``, ``conv_tol``, ``harm_limit2..4``, ``ctrl_channel`` (taken once per frame,
       at its first estimate, into ``ctrl_held``)
   * - ``result_space``
     - out
     - 1
     - register, to ``tfa_frame_ctrl``
   * - ``decide``, ``decide_arrno``, ``decide_valid``
     - out
     - 1, 8, 1
     - pulse at the decision
   * - ``timeout_pulse``
     - out
     - 1
     - with ``decide`` when the point ended by ``DWELL_MAX``
   * - ``ctrl_a``, ``ctrl_b``, ``ctrl_r``
     - out
     - 32, 32, 5
     - the control channel's reduced pair at the decision, to ``tfa_comp``
   * - ``snap_*``
     - out
     -
     - snapshot set and header fields to ``tfa_xfer`` (``snap_start`` pulse, ``snap_busy`` in from ``tfa_xfer``)

tfa_comp, tfa_xfer, tfa_div, tfa_results, tfa_drive
---------------------------------------------------

``tfa_comp`` starts on ``decide`` (unless the point ends the sweep), requests the divider, and returns ``next_gain`` with
``next_gain_done`` within 64 cycles. ``tfa_xfer`` starts on ``snap_start`` once the compressor has the divider no more, forms
the 16 records and pushes their beats (``rec_valid``, ``rec_ready``, ``rec_data[63:0]``, ``rec_last``) into ``tfa_results``.
``tfa_div`` has one request port for each client, the compressor first. ``tfa_results`` holds the record FIFO and drives
``res_*``: ``res_ready`` reaches the output register's load enable and the FIFO read pointer through at most two gate levels.

``tfa_drive`` takes ``drive_valid``, ``drive_sine`` and ``drive_gain`` in cycle c+7, forms ``rne(sine * gain, 10)`` and
loads the output registers in cycle c+10. It keeps ``next_ramp``, the current output moved toward zero by ``RAMP_STEP``, in a
register, and on ``trip`` (cycle c+5) loads ``drv_data = next_ramp``, ``drv_valid = 1``, ``drv_abort = 1`` (cycle c+6). It
outputs ``aborted`` and ``abort_event`` to ``tfa_sweep`` and ``tfa_regs``, takes ``abort_clear``, ``ramp_step`` and
``ramp_period``, and paces the later ramp steps with a cycle counter.

tfa_regs and tfa_reg_port
-------------------------

``tfa_reg_port`` runs on ``cfg_clk`` with ``cfg_rst_n``. It registers the ``reg_*`` inputs, loads the held address, write
data and direction (no reset) when a new request starts, drives ``xfer_req`` (a reset level), and synchronizes ``xfer_ack``
with ``tfa_sync``. When the synchronized acknowledge rises it captures ``xfer_rdata`` into the ``reg_rdata`` register and
then raises ``reg_ack``. ``tfa_regs`` synchronizes ``xfer_req`` with a synchronizer that has no reset, performs the access
(a table access waits for ``tbl_ack``), holds ``xfer_rdata`` (no reset) and raises ``xfer_ack``, which has no reset either
and which it lowers when the synchronized request falls. A register read raises ``xfer_ack`` one cycle later than a write
(``read_held_q``), and not if a core reset came in between. ``hold_q`` blocks every access until ``rst_n`` and ``srst_n``
are both high and for one cycle after. It holds every register of the map, the status bits and the overrun counter, and sends
pulses and settings to the units. For a ``CONTROL`` write with ``START`` in cycle w, ``start`` is high in cycle w+1, or in
w+3 when the write also sets ``ABORT_CLEAR`` (``start_clear_q``).

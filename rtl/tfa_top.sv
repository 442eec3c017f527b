module tfa_top #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [95:0] smp_data,
  input  logic [1:0]  smp_slot,
  input  logic        smp_valid,

  output logic [23:0] drv_data,
  output logic        drv_valid,
  output logic        drv_abort,

  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_sync_n;
  logic rst_clocked_n;
  logic cfg_rst_sync_n;

  // register transfer
  logic        xfer_req;
  logic        xfer_we;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  // control and settings
  logic         start;
  logic         stop;
  logic         abort_clear;
  logic         comp_en;
  logic [7:0]   start_point;
  logic [3:0]   ref_channel;
  logic [3:0]   ctrl_channel;
  logic [15:0]  gain_start;
  logic [15:0]  gain_max;
  logic [23:0]  comp_target;
  logic [22:0]  ramp_step;
  logic [15:0]  ramp_period;
  logic [15:0]  dwell_settle;
  logic [15:0]  dwell_spacing;
  logic [15:0]  dwell_max;
  logic [15:0]  conv_tol;
  logic [15:0]  harm_limit2;
  logic [15:0]  harm_limit3;
  logic [15:0]  harm_limit4;
  logic [383:0] limits;

  // table ports
  logic        sine_tbl_req;
  logic        sine_tbl_we;
  logic [7:0]  sine_tbl_index;
  logic [31:0] sine_tbl_wdata;
  logic        sine_tbl_ack;
  logic [31:0] sine_tbl_rdata;
  logic        sweep_tbl_req;
  logic        sweep_tbl_we;
  logic [7:0]  sweep_tbl_index;
  logic [47:0] sweep_tbl_wdata;
  logic        sweep_tbl_ack;
  logic [47:0] sweep_tbl_rdata;

  // input stage
  logic [95:0]           beat_data;
  logic [1:0]            beat_slot;
  logic                  beat_valid;
  logic                  arrival;
  logic                  arrival_kept;
  logic                  arrival_buf;
  logic                  overrun_pulse;
  logic                  slot_error_pulse;
  logic [1:0]            buf_arrived;
  logic [24*LANES-1:0]   lane_sample;

  // abort and drive
  logic trip;
  logic limit_pending;
  logic aborted;
  logic abort_event;

  // frame controller
  logic        lane_en;
  logic [7:0]  step;
  logic        rd_buf;
  logic [2:0]  window;
  logic        release_valid;
  logic        release_buf;
  logic [1:0]  release_slot;
  logic        release_last;
  logic        prev_valid;
  logic        clear_en;
  logic [6:0]  clear_addr;
  logic [3:0]  cur_gen;
  logic [7:0]  cur_arrno;
  logic        cur_expired;
  logic [3:0]  prev_gen;
  logic [7:0]  prev_arrno;
  logic        prev_expired;

  // sine source
  logic [17:0] bcast_op;
  logic [1:0]  refs_ready;
  logic [7:0]  frame_gen;
  logic [15:0] frame_arrno;
  logic [1:0]  frame_expired;
  logic        drive_valid;
  logic [17:0] drive_sine;
  logic [15:0] drive_gain;

  // sweep sequencer
  logic [29:0] freq;
  logic [16:0] coef;
  logic [3:0]  gen;
  logic [15:0] gain;
  logic [15:0] gain_now;
  logic        expired;
  logic [7:0]  arrno;
  logic        running;
  logic [7:0]  point;
  logic        point_end;
  logic        done_pulse;

  // lanes
  logic [LANES-1:0]      lane_est_valid;
  logic [49*LANES-1:0]   lane_est_value;
  logic [3*LANES-1:0]    lane_est_window;
  logic [3*LANES-1:0]    lane_est_j;
  logic [LANES-1:0]      lane_est_prev;

  // dwell controller
  logic         result_space;
  logic         decide;
  logic [7:0]   decide_arrno;
  logic         decide_valid;
  logic         timeout_pulse;
  logic [31:0]  ctrl_a;
  logic [31:0]  ctrl_b;
  logic [4:0]   ctrl_r;
  logic         snap_start;
  logic         snap_busy;
  logic [511:0] snap_a;
  logic [511:0] snap_b;
  logic [79:0]  snap_r;
  logic [7:0]   snap_point;
  logic [15:0]  snap_gain;
  logic [15:0]  snap_frames;
  logic         snap_valid;
  logic         snap_timeout;

  // compressor, transfer function and divider
  logic [15:0] next_gain;
  logic        next_gain_done;
  logic        comp_div_req;
  logic [63:0] comp_div_num;
  logic [63:0] comp_div_den;
  logic [5:0]  comp_div_count;
  logic        comp_div_done;
  logic        xfer_div_req;
  logic [63:0] xfer_div_num;
  logic [63:0] xfer_div_den;
  logic [5:0]  xfer_div_count;
  logic        xfer_div_done;
  logic [32:0] div_quotient;

  // record stream
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_ready;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // reset synchronizers
  tfa_reset_sync u_core_reset_sync (
    .clk             (clk),
    .reset_n_in      (rst_n),
    .test_mode       (test_mode),
    .reset_n_out     (rst_sync_n),
    .reset_n_clocked (rst_clocked_n)
  );

  tfa_reset_sync u_cfg_reset_sync (
    .clk             (cfg_clk),
    .reset_n_in      (cfg_rst_n),
    .test_mode       (test_mode),
    .reset_n_out     (cfg_rst_sync_n),
    .reset_n_clocked ()
  );

  // register port and register file
  tfa_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  tfa_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .srst_n           (rst_clocked_n),
    .scan_en          (scan_en),
    .xfer_req         (xfer_req),
    .xfer_we          (xfer_we),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .running          (running),
    .aborted          (aborted),
    .point            (point),
    .gain             (gain_now),
    .done_pulse       (done_pulse),
    .overrun_pulse    (overrun_pulse),
    .slot_error_pulse (slot_error_pulse),
    .timeout_pulse    (timeout_pulse),
    .start            (start),
    .stop             (stop),
    .abort_clear      (abort_clear),
    .comp_en          (comp_en),
    .start_point      (start_point),
    .ref_channel      (ref_channel),
    .ctrl_channel     (ctrl_channel),
    .gain_start       (gain_start),
    .gain_max         (gain_max),
    .comp_target      (comp_target),
    .ramp_step        (ramp_step),
    .ramp_period      (ramp_period),
    .dwell_settle     (dwell_settle),
    .dwell_spacing    (dwell_spacing),
    .dwell_max        (dwell_max),
    .conv_tol         (conv_tol),
    .harm_limit2      (harm_limit2),
    .harm_limit3      (harm_limit3),
    .harm_limit4      (harm_limit4),
    .limits           (limits),
    .sine_tbl_req     (sine_tbl_req),
    .sine_tbl_we      (sine_tbl_we),
    .sine_tbl_index   (sine_tbl_index),
    .sine_tbl_wdata   (sine_tbl_wdata),
    .sine_tbl_ack     (sine_tbl_ack),
    .sine_tbl_rdata   (sine_tbl_rdata),
    .sweep_tbl_req    (sweep_tbl_req),
    .sweep_tbl_we     (sweep_tbl_we),
    .sweep_tbl_index  (sweep_tbl_index),
    .sweep_tbl_wdata  (sweep_tbl_wdata),
    .sweep_tbl_ack    (sweep_tbl_ack),
    .sweep_tbl_rdata  (sweep_tbl_rdata)
  );

  // input stage and abort path
  tfa_input #(
    .LANES (LANES)
  ) u_input (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .srst_n           (rst_clocked_n),
    .scan_en          (scan_en),
    .smp_data         (smp_data),
    .smp_slot         (smp_slot),
    .smp_valid        (smp_valid),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_valid       (beat_valid),
    .arrival          (arrival),
    .arrival_kept     (arrival_kept),
    .arrival_buf      (arrival_buf),
    .overrun_pulse    (overrun_pulse),
    .slot_error_pulse (slot_error_pulse),
    .buf_arrived      (buf_arrived),
    .rd_buf           (rd_buf),
    .window           (window),
    .release_valid    (release_valid),
    .release_buf      (release_buf),
    .release_slot     (release_slot),
    .release_last     (release_last),
    .lane_sample      (lane_sample)
  );

  tfa_abort u_abort (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .beat_data  (beat_data),
    .beat_slot  (beat_slot),
    .beat_valid (beat_valid),
    .limits        (limits),
    .trip          (trip),
    .limit_pending (limit_pending)
  );

  // frame controller
  tfa_frame_ctrl #(
    .LANES (LANES)
  ) u_frame_ctrl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .buf_arrived   (buf_arrived),
    .refs_ready    (refs_ready),
    .result_space  (result_space),
    .frame_gen     (frame_gen),
    .frame_arrno   (frame_arrno),
    .frame_expired (frame_expired),
    .lane_en       (lane_en),
    .step          (step),
    .rd_buf        (rd_buf),
    .window        (window),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .release_slot  (release_slot),
    .release_last  (release_last),
    .prev_valid    (prev_valid),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .cur_gen       (cur_gen),
    .cur_arrno     (cur_arrno),
    .cur_expired   (cur_expired),
    .prev_gen      (prev_gen),
    .prev_arrno    (prev_arrno),
    .prev_expired  (prev_expired)
  );

  // sine source and sweep sequencer
  tfa_sine #(
    .LANES (LANES)
  ) u_sine (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .srst_n        (rst_clocked_n),
    .scan_en       (scan_en),
    .arrival       (arrival),
    .arrival_kept  (arrival_kept),
    .arrival_buf   (arrival_buf),
    .freq          (freq),
    .coef          (coef),
    .gen           (gen),
    .gain          (gain),
    .expired       (expired),
    .arrno         (arrno),
    .lane_en       (lane_en),
    .step          (step),
    .rd_buf        (rd_buf),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .release_last  (release_last),
    .bcast_op      (bcast_op),
    .refs_ready    (refs_ready),
    .frame_gen     (frame_gen),
    .frame_arrno   (frame_arrno),
    .frame_expired (frame_expired),
    .drive_valid   (drive_valid),
    .drive_sine    (drive_sine),
    .drive_gain    (drive_gain),
    .tbl_req       (sine_tbl_req),
    .tbl_we        (sine_tbl_we),
    .tbl_index     (sine_tbl_index),
    .tbl_wdata     (sine_tbl_wdata),
    .tbl_ack       (sine_tbl_ack),
    .tbl_rdata     (sine_tbl_rdata)
  );

  tfa_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .srst_n         (rst_clocked_n),
    .scan_en        (scan_en),
    .start          (start),
    .stop           (stop),
    .start_point    (start_point),
    .gain_start     (gain_start),
    .dwell_max      (dwell_max),
    .abort_event    (abort_event),
    .limit_pending  (limit_pending),
    .arrival        (arrival),
    .decide         (decide),
    .decide_arrno   (decide_arrno),
    .next_gain      (next_gain),
    .next_gain_done (next_gain_done),
    .freq           (freq),
    .coef           (coef),
    .gen            (gen),
    .gain           (gain),
    .gain_now       (gain_now),
    .expired        (expired),
    .arrno          (arrno),
    .running        (running),
    .point          (point),
    .point_end      (point_end),
    .done_pulse     (done_pulse),
    .tbl_req        (sweep_tbl_req),
    .tbl_we         (sweep_tbl_we),
    .tbl_index      (sweep_tbl_index),
    .tbl_wdata      (sweep_tbl_wdata),
    .tbl_ack        (sweep_tbl_ack),
    .tbl_rdata      (sweep_tbl_rdata)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfa_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (scan_en),
      .lane_en    (lane_en),
      .step       (step),
      .prev_valid (prev_valid),
      .clear_en   (clear_en),
      .clear_addr (clear_addr),
      .sample     (lane_sample[24*lane +: 24]),
      .bcast_op   (bcast_op),
      .est_valid  (lane_est_valid[lane]),
      .est_value  (lane_est_value[49*lane +: 49]),
      .est_window (lane_est_window[3*lane +: 3]),
      .est_j      (lane_est_j[3*lane +: 3]),
      .est_prev   (lane_est_prev[lane])
    );
  end

  // dwell controller, tags from lane 0
  tfa_dwell #(
    .LANES (LANES)
  ) u_dwell (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .est_valid     (lane_est_valid[0]),
    .est_window    (lane_est_window[2:0]),
    .est_j         (lane_est_j[2:0]),
    .est_prev      (lane_est_prev[0]),
    .est_value     (lane_est_value),
    .cur_gen       (cur_gen),
    .cur_arrno     (cur_arrno),
    .cur_expired   (cur_expired),
    .prev_gen      (prev_gen),
    .prev_arrno    (prev_arrno),
    .prev_expired  (prev_expired),
    .running       (running),
    .gen           (gen),
    .point         (point),
    .gain          (gain),
    .dwell_settle  (dwell_settle),
    .dwell_spacing (dwell_spacing),
    .conv_tol      (conv_tol),
    .harm_limit2   (harm_limit2),
    .harm_limit3   (harm_limit3),
    .harm_limit4   (harm_limit4),
    .ctrl_channel  (ctrl_channel),
    .result_space  (result_space),
    .decide        (decide),
    .decide_arrno  (decide_arrno),
    .decide_valid  (decide_valid),
    .timeout_pulse (timeout_pulse),
    .ctrl_a        (ctrl_a),
    .ctrl_b        (ctrl_b),
    .ctrl_r        (ctrl_r),
    .snap_start    (snap_start),
    .snap_busy     (snap_busy),
    .snap_a        (snap_a),
    .snap_b        (snap_b),
    .snap_r        (snap_r),
    .snap_point    (snap_point),
    .snap_gain     (snap_gain),
    .snap_frames   (snap_frames),
    .snap_valid    (snap_valid),
    .snap_timeout  (snap_timeout)
  );

  // compressor, transfer function, shared divider
  tfa_comp u_comp (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .decide         (decide),
    .point_end      (point_end),
    .comp_en        (comp_en),
    .gain           (gain),
    .gain_max       (gain_max),
    .comp_target    (comp_target),
    .ctrl_a         (ctrl_a),
    .ctrl_b         (ctrl_b),
    .ctrl_r         (ctrl_r),
    .div_req        (comp_div_req),
    .div_num        (comp_div_num),
    .div_den        (comp_div_den),
    .div_count      (comp_div_count),
    .div_done       (comp_div_done),
    .div_quotient   (div_quotient),
    .next_gain      (next_gain),
    .next_gain_done (next_gain_done)
  );

  tfa_xfer u_xfer (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .snap_start   (snap_start),
    .snap_busy    (snap_busy),
    .snap_a       (snap_a),
    .snap_b       (snap_b),
    .snap_r       (snap_r),
    .snap_point   (snap_point),
    .snap_gain    (snap_gain),
    .snap_frames  (snap_frames),
    .snap_valid   (snap_valid),
    .snap_timeout (snap_timeout),
    .ref_channel  (ref_channel),
    .div_req      (xfer_div_req),
    .div_num      (xfer_div_num),
    .div_den      (xfer_div_den),
    .div_count    (xfer_div_count),
    .div_done     (xfer_div_done),
    .div_quotient (div_quotient),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready)
  );

  tfa_div u_div (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .comp_req   (comp_div_req),
    .comp_num   (comp_div_num),
    .comp_den   (comp_div_den),
    .comp_count (comp_div_count),
    .comp_done  (comp_div_done),
    .xfer_req   (xfer_div_req),
    .xfer_num   (xfer_div_num),
    .xfer_den   (xfer_div_den),
    .xfer_count (xfer_div_count),
    .xfer_done  (xfer_div_done),
    .quotient   (div_quotient)
  );

  // drive output and result stream
  tfa_drive u_drive (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .drive_valid (drive_valid),
    .drive_sine  (drive_sine),
    .drive_gain  (drive_gain),
    .trip        (trip),
    .abort_clear (abort_clear),
    .ramp_step   (ramp_step),
    .ramp_period (ramp_period),
    .drv_data    (drv_data),
    .drv_valid   (drv_valid),
    .drv_abort   (drv_abort),
    .aborted     (aborted),
    .abort_event (abort_event)
  );

  tfa_results u_results (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .rec_ready (rec_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

endmodule

`timescale 1ns/1ps

module tfa_tb #(
  parameter int LANES = 6
);

  // frame period of the lanes, and the one the committed cases were written for
  localparam int FrameCycles = 32 * ((16 + LANES - 1) / LANES);
  localparam int CaseFrameCycles = 128;

  localparam int StimDepth = 1 << 17;
  localparam int DriveDepth = 1 << 16;
  localparam int RecordDepth = 1 << 16;
  localparam int DriveLatency = 10;
  localparam int AbortLatency = 6;
  localparam int AbortLatencyMax = 8;
  localparam real CfgPeriod = 20.0;

  // register map
  localparam bit [7:0] RegId = 8'h00;
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegOverrunCount = 8'h03;
  localparam bit [7:0] RegPoint = 8'h04;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegChannels = 8'h06;
  localparam bit [7:0] RegGain = 8'h07;
  localparam bit [7:0] RegGainStart = 8'h08;
  localparam bit [7:0] RegGainMax = 8'h09;
  localparam bit [7:0] RegCompTarget = 8'h0A;
  localparam bit [7:0] RegRampStep = 8'h0B;
  localparam bit [7:0] RegRampPeriod = 8'h0C;
  localparam bit [7:0] RegDwellSettle = 8'h0D;
  localparam bit [7:0] RegDwellSpacing = 8'h0E;
  localparam bit [7:0] RegDwellMax = 8'h0F;
  localparam bit [7:0] RegConvTol = 8'h10;
  localparam bit [7:0] RegHarmLimit2 = 8'h11;
  localparam bit [7:0] RegHarmLimit3 = 8'h12;
  localparam bit [7:0] RegHarmLimit4 = 8'h13;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [7:0] RegAbortCause = 8'h17;
  localparam bit [7:0] RegAbortLevel = 8'h18;
  localparam bit [7:0] RegLimit0 = 8'h20;

  localparam bit [31:0] CtlStart = 32'h01;
  localparam bit [31:0] CtlStop = 32'h02;
  localparam bit [31:0] CtlAbortClear = 32'h04;
  localparam bit [31:0] CtlCompEn = 32'h10;

  localparam bit [31:0] StRunning = 32'h01;
  localparam bit [31:0] StAborted = 32'h02;
  localparam bit [31:0] StDone = 32'h04;
  localparam bit [31:0] StOverrun = 32'h08;
  localparam bit [31:0] StSlotError = 32'h10;
  localparam bit [31:0] StTimeout = 32'h20;
  localparam bit [31:0] StAll = 32'h3F;

  localparam int RecordNone = 0;
  localparam int RecordCase = 1;
  localparam int RecordZero = 2;
  localparam int RecordSame = 3;
  localparam int RecordModel = 4;

  // ports
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [95:0] smp_data;
  logic [1:0]  smp_slot;
  logic        smp_valid;
  logic [23:0] drv_data;
  logic        drv_valid;
  logic        drv_abort;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tfa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_data  (smp_data),
    .smp_slot  (smp_slot),
    .smp_valid (smp_valid),
    .drv_data  (drv_data),
    .drv_valid (drv_valid),
    .drv_abort (drv_abort),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  real clk_period = 7.2727;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // cfg_clk starts at an offset that is no multiple of the core period
  initial begin
    cfg_clk = 1'b0;
    #(6.1);
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // run state
  int errors = 0;
  int max_errors = 5;
  string test_name = "workload";
  string case_dir = "tests/cases/";
  bit [31:0] rng_state = 32'h2545_F491;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  int abort_latency [$];

  function automatic bit [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    bit [31:0] word;
    word = random_word();
    return low + int'(word % (high - low + 1));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tfa_tb: %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) finish_run();
  endfunction

  // register model
  bit [31:0] reg_reset [256];
  bit [31:0] reg_write_mask [256];
  bit        reg_plain [256];
  bit [31:0] reg_shadow [256];
  bit        reg_known [256];

  bit [31:0] quarter_table [256];
  bit        quarter_known [256];
  bit [31:0] quarter_sine [256];
  bit [47:0] sweep_table [256];
  bit        sweep_known [256];

  function automatic void define_registers();
    for (int a = 0; a < 256; a++) begin
      reg_reset[a] = 32'h0;
      reg_write_mask[a] = 32'h0;
      reg_plain[a] = 1'b1;
      reg_known[a] = 1'b1;
      quarter_known[a] = 1'b0;
      sweep_known[a] = 1'b0;
      quarter_table[a] = 32'h0;
      sweep_table[a] = 48'h0;
    end
    reg_reset[RegId] = 32'h5446_4101;
    reg_write_mask[RegControl] = CtlCompEn;
    reg_plain[RegStatus] = 1'b0;
    reg_plain[RegOverrunCount] = 1'b0;
    reg_plain[RegPoint] = 1'b0;
    reg_write_mask[RegStartPoint] = 32'hFF;
    reg_write_mask[RegChannels] = 32'h0F0F;
    reg_plain[RegGain] = 1'b0;
    reg_reset[RegGainStart] = 32'h1000;
    reg_write_mask[RegGainStart] = 32'hFFFF;
    reg_reset[RegGainMax] = 32'h8000;
    reg_write_mask[RegGainMax] = 32'hFFFF;
    reg_reset[RegCompTarget] = 32'h10_0000;
    reg_write_mask[RegCompTarget] = 32'hFF_FFFF;
    reg_reset[RegRampStep] = 32'h00_1000;
    reg_write_mask[RegRampStep] = 32'h7F_FFFF;
    reg_reset[RegRampPeriod] = 32'd16;
    reg_write_mask[RegRampPeriod] = 32'hFFFF;
    reg_reset[RegDwellSettle] = 32'd16;
    reg_write_mask[RegDwellSettle] = 32'hFFFF;
    reg_reset[RegDwellSpacing] = 32'd16;
    reg_write_mask[RegDwellSpacing] = 32'hFFFF;
    reg_reset[RegDwellMax] = 32'hFFFF;
    reg_write_mask[RegDwellMax] = 32'hFFFF;
    reg_reset[RegConvTol] = 32'd16;
    reg_write_mask[RegConvTol] = 32'hFFFF;
    for (int h = 0; h < 3; h++) begin
      reg_reset[RegHarmLimit2 + h] = 32'hFFFF;
      reg_write_mask[RegHarmLimit2 + h] = 32'hFFFF;
    end
    reg_write_mask[RegTableAddr] = 32'h1FF;
    reg_write_mask[RegTableDataHi] = 32'hFFFF;
    reg_plain[RegTableData] = 1'b0;
    for (int ch = 0; ch < 16; ch++) begin
      reg_reset[RegLimit0 + ch] = 32'hFF_FFFF;
      reg_write_mask[RegLimit0 + ch] = 32'hFF_FFFF;
    end
    reg_plain[RegAbortCause] = 1'b0;
    reg_plain[RegAbortLevel] = 1'b0;
  endfunction

  function automatic void reset_register_shadow();
    for (int a = 0; a < 256; a++) begin
      reg_shadow[a] = reg_reset[a];
      reg_known[a] = 1'b1;
    end
  endfunction

  function automatic bit [15:0] reg_field16(input bit [7:0] address);
    return reg_shadow[address][15:0];
  endfunction

  function automatic int limit_of(input int channel);
    return int'(reg_shadow[RegLimit0 + channel][23:0]);
  endfunction

  // arithmetic of the specification
  function automatic longint round_shift(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int sine_of(input bit [29:0] phase);
    bit [27:0] position;
    bit [7:0] index;
    bit [9:0] fraction;
    longint level;
    position = phase[27:0];
    if (phase[28]) position = ~position;
    index = position[27:20];
    fraction = position[19:10];
    level = longint'(quarter_table[index][17:0])
          + round_shift(longint'(quarter_table[index][31:18]) * longint'(fraction), 10);
    if (level > 64'sh1FFFF) level = 64'sh1FFFF;
    return phase[29] ? -int'(level) : int'(level);
  endfunction

  function automatic bit [23:0] drive_of(input bit [29:0] phase, input bit [15:0] gain);
    longint product;
    product = longint'(sine_of(phase)) * longint'({48'h0, gain});
    return 24'(round_shift(product, 10));
  endfunction

  function automatic bit [23:0] ramp_of(input bit [23:0] value, input int step);
    int level;
    level = int'(signed'(value));
    if (level <= step && level >= -step) return 24'h0;
    return 24'(level > 0 ? level - step : level + step);
  endfunction

  function automatic int magnitude_of(input bit [23:0] value);
    int level;
    level = int'(signed'(value));
    return level < 0 ? -level : level;
  endfunction

  // quarter-wave table with the last entry at 0x1FFFE, so interpolation near the peak saturates
  function automatic void make_sine_table();
    int level [257];
    for (int i = 0; i < 256; i++) level[i] = int'($floor(131071.0 * $sin(3.14159265358979 * i / 512.0) + 0.5));
    level[255] = 131070;
    level[256] = 131072;
    for (int i = 0; i < 256; i++) quarter_sine[i] = {14'(level[i + 1] - level[i]), 18'(level[i])};
  endfunction

  // drive model
  bit [29:0] model_phase = 30'h0;
  bit [29:0] model_freq = 30'h0;
  bit [15:0] model_gain = 16'h0;
  bit        phase_known = 1'b1;
  bit        freq_known = 1'b1;
  bit        start_pending = 1'b0;
  bit        stop_pending = 1'b0;
  bit [15:0] start_gain = 16'h0;
  bit [7:0]  start_point = 8'h0;
  bit        running_expected = 1'b0;

  typedef struct packed {
    int unsigned due;
    bit [23:0]   value;
    bit          known;
  } drive_item_t;

  drive_item_t drive_queue [$];
  int unsigned trip_queue [$];
  bit          aborted = 1'b0;
  bit          ramp_active = 1'b0;
  bit [23:0]   ramp_value = 24'h0;
  int unsigned ramp_next = 0;
  int          ramp_step = 1;
  int          ramp_period = 1;
  bit          clear_window = 1'b0;
  bit          clear_seen = 1'b0;
  int          ramp_trips = 0;
  longint      measure_pin = -1;
  bit [23:0]   previous_drive = 24'h0;
  bit          previous_abort = 1'b0;
  bit          previous_in_reset = 1'b1;
  int          drive_pulses = 0;
  bit          drive_from_case = 1'b0;
  int          drive_count = 0;
  int          drive_index = 0;

  // west pins
  bit [1:0]    expected_slot = 2'd0;
  bit          slot_error_expected = 1'b0;
  int unsigned arrivals = 0;
  int unsigned arrival_pins [$];
  bit          keep_arrivals = 1'b0;
  bit          rst_low_seen = 1'b1;
  bit          rst_at_last_edge = 1'b0;
  int unsigned beats_from = 0;
  realtime     core_reset_time = 0.0;

  // point sequence of a tracked sweep
  bit track_enable = 1'b0;
  bit track_on = 1'b0;
  int track_point = 0;
  int track_index = 0;
  int track_decide = 2;
  bit [15:0] gain_max_at_start = 16'h0;
  bit comp_at_start = 1'b0;

  // record stream
  int        record_mode = RecordNone;
  logic [71:0] record_list [RecordDepth];
  int        record_count = 0;
  int        record_index = 0;
  int        records_received = 0;
  int        record_channel = 0;
  bit        record_expect_data = 1'b0;
  bit [63:0] record_header = 64'h0;
  int        record_point = -1;
  int        record_restart = -1;
  int        record_point_number = 0;
  int        points_received = 0;
  bit        record_hold = 1'b0;
  int        record_waits = 0;
  bit [63:0] hold_data = 64'h0;
  bit        hold_last = 1'b0;
  bit [15:0] record_gain_first = 16'h0;
  bit [15:0] record_gain_later = 16'h0;
  int        record_settle = 1;
  int        record_spacing = 1;
  int        record_max = 1;
  int        record_frames = 2;
  bit        record_valid = 1'b1;
  bit        record_drops = 1'b0;
  bit [15:0] zero_channels = 16'h0;

  logic [127:0] stimulus [StimDepth];
  logic [31:0]  drive_list [DriveDepth];

  function automatic void core_reset_event();
    model_lost = 1'b0;
    drive_queue.delete();
    trip_queue.delete();
    aborted = 1'b0;
    ramp_active = 1'b0;
    clear_window = 1'b0;
    measure_pin = -1;
    model_phase = 30'h0;
    model_freq = 30'h0;
    model_gain = 16'h0;
    point_coefficient = 17'h0;
    phase_known = 1'b1;
    freq_known = 1'b1;
    start_pending = 1'b0;
    stop_pending = 1'b0;
    running_expected = 1'b0;
    expected_slot = 2'd0;
    slot_error_expected = 1'b0;
    track_on = 1'b0;
    record_channel = 0;
    record_expect_data = 1'b0;
    record_point = -1;
    record_restart = -1;
    record_hold = 1'b0;
    clear_states();
    reset_register_shadow();
    cause_reset();
  endfunction

  // sweep requests as seen by the core
  function automatic void request_start();
    if (aborted) return;
    start_pending = 1'b1;
    stop_pending = 1'b0;
    start_gain = reg_field16(RegGainStart);
    start_point = reg_shadow[RegStartPoint][7:0];
    gain_max_at_start = reg_field16(RegGainMax);
    comp_at_start = reg_shadow[RegControl][4];
    record_settle = reg_field16(RegDwellSettle) == 0 ? 1 : int'(reg_field16(RegDwellSettle));
    record_spacing = reg_field16(RegDwellSpacing) == 0 ? 1 : int'(reg_field16(RegDwellSpacing));
    record_max = reg_field16(RegDwellMax) == 0 ? 1 : int'(reg_field16(RegDwellMax));
    if (record_max < record_settle + record_spacing) begin
      record_frames = record_max;
      record_valid = 1'b0;
    end else begin
      record_frames = record_settle + record_spacing;
      record_valid = 1'b1;
    end
    track_decide = record_frames;
    record_gain_first = start_gain;
    record_gain_later = comp_at_start ? gain_max_at_start : start_gain;
    if (record_point < 0) begin
      record_point = start_point;
      record_point_number = 0;
    end else begin
      record_restart = start_point;
    end
    points_received = 0;
  endfunction

  function automatic void request_stop();
    if (running_expected || start_pending) begin
      stop_pending = 1'b1;
      start_pending = 1'b0;
    end
  endfunction

  // one frame arrival: sweep events, then the drive sample and the frame's processing
  function automatic void arrival(input int unsigned pin, input bit kept);
    drive_item_t item;
    bit change;
    arrivals++;
    if (keep_arrivals) arrival_pins.push_back(pin);

    // the last estimates of a frame are formed in the first steps of the next kept frame, so its tests run
    // then, and a START or STOP that takes effect first discards the point
    if (start_pending || stop_pending) test_pending = 1'b0;
    if (test_pending && kept) run_tests();

    if (start_pending) begin
      start_pending = 1'b0;
      model_gain = start_gain;
      running_expected = 1'b1;
      track_on = track_enable;
      track_point = start_point;
      track_index = 0;
      enter_point();
    end else if (track_on) begin
      track_index++;
      if (model_on) change = point_decided && arrivals == decided_arrival + 2;
      else change = track_index == track_decide + 1;
      if (change) begin
        if (sweep_table[track_point][47]) begin
          model_gain = 16'h0;
          running_expected = 1'b0;
          track_on = 1'b0;
          point_open = 1'b0;
          states_known = !model_on;
        end else begin
          track_point = (track_point + 1) % 256;
          track_index = 0;
          if (model_on) model_gain = next_gain;
          else if (comp_at_start) model_gain = gain_max_at_start;
          enter_point();
        end
      end
    end
    if (stop_pending) begin
      stop_pending = 1'b0;
      model_gain = 16'h0;
      running_expected = 1'b0;
      freq_known = 1'b0;
      track_on = 1'b0;
      point_open = 1'b0;
      states_known = !model_on;
    end
    item.due = pin + DriveLatency;
    item.known = (model_gain == 16'h0) || phase_known;
    item.value = item.known ? drive_of(model_phase, model_gain) : 24'h0;
    drive_queue.push_back(item);
    if (model_on && kept) process_frame(model_phase);
    if (phase_known && freq_known) model_phase = model_phase + model_freq;
    else phase_known = 1'b0;
  endfunction

  // the point that takes effect at this arrival
  function automatic void enter_point();
    model_freq = sweep_table[track_point][29:0];
    freq_known = sweep_known[track_point];
    point_coefficient = sweep_table[track_point][46:30];
    point_gain = model_gain;
    point_open = 1'b1;
    point_decided = 1'b0;
    point_frames = 0;
    point_tested = 1'b0;
  endfunction

  function automatic void take_beat(input bit [1:0] slot, input bit [95:0] data, input int unsigned pin);
    bit over;
    cause_beat(slot, data, pin);
    over = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (magnitude_of(data[24 * i +: 24]) > limit_of(4 * slot + i)) over = 1'b1;
      frame_sample[4 * slot + i] = data[24 * i +: 24];
    end
    if (over) begin
      trip_queue.push_back(pin);
      if (!aborted && measure_pin < 0) measure_pin = pin;
      if (aborted && ramp_active) ramp_trips++;
    end
    if (slot != expected_slot) begin
      slot_error_expected = 1'b1;
      frame_ok = 1'b0;
    end else if (slot == 2'd0) begin
      frame_ok = 1'b1;
    end
    expected_slot = slot + 2'd1;
    if (slot == 2'd3) begin
      arrival(pin, frame_ok);
      frame_ok = 1'b0;
    end
  endfunction

  // frame-level model of the lanes, the dwell controller, the transfer function and the compressor
  typedef logic signed [255:0] wide_t;

  bit          model_on = 1'b0;
  bit          model_lost = 1'b0;
  bit          states_known = 1'b1;
  longint      state1 [16][8];
  longint      state2 [16][8];
  bit [23:0]   frame_sample [16];
  bit          frame_ok = 1'b0;
  bit [16:0]   point_coefficient = 17'h0;
  bit [15:0]   point_gain = 16'h0;
  bit          point_open = 1'b0;
  bit          point_decided = 1'b0;
  int          point_frames = 0;
  bit          point_tested = 1'b0;
  int unsigned decided_arrival = 0;
  bit [15:0]   next_gain = 16'h0;
  longint      saved_i [16];
  longint      saved_q [16];
  bit [64:0]   model_records [$];
  bit          test_pending = 1'b0;
  int unsigned test_arrival = 0;
  int          model_valid_points = 0;
  int          model_timeout_points = 0;

  function automatic void clear_states();
    for (int ch = 0; ch < 16; ch++) begin
      for (int j = 0; j < 8; j++) begin
        state1[ch][j] = 0;
        state2[ch][j] = 0;
      end
    end
    states_known = 1'b1;
    point_open = 1'b0;
    point_decided = 1'b0;
    frame_ok = 1'b0;
    model_records.delete();
    test_pending = 1'b0;
  endfunction

  function automatic longint saturate49(input wide_t value);
    if (value > wide_t'(64'sh0000_FFFF_FFFF_FFFF)) return 64'sh0000_FFFF_FFFF_FFFF;
    if (value < -wide_t'(64'sh0001_0000_0000_0000)) return -64'sh0001_0000_0000_0000;
    return longint'(value);
  endfunction

  // v / 2^n to nearest, ties to even
  function automatic wide_t round_wide(input wide_t value, input int shift);
    wide_t quotient;
    wide_t remainder;
    wide_t half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = wide_t'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  // numerator / denominator to nearest, ties to even, for a positive denominator
  function automatic wide_t divide_nearest(input wide_t numerator, input wide_t denominator);
    wide_t quotient;
    wide_t remainder;
    quotient = numerator / denominator;
    remainder = numerator - quotient * denominator;
    if (remainder < 0) begin
      quotient = quotient - 1;
      remainder = remainder + denominator;
    end
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint magnitude_pair(input longint a, input longint b);
    longint x;
    longint y;
    x = a < 0 ? -a : a;
    y = b < 0 ? -b : b;
    if (x < y) begin
      x = x + y;
      y = x - y;
      x = x - y;
    end
    return x + (y >>> 2) + (y >>> 3);
  endfunction

  function automatic int reduction_of(input longint i, input longint q);
    for (int r = 0; r < 17; r++) begin
      if ((i >>> r) >= -64'sd2147483648 && (i >>> r) <= 64'sd2147483647 &&
          (q >>> r) >= -64'sd2147483648 && (q >>> r) <= 64'sd2147483647) return r;
    end
    return 17;
  endfunction

  // M 2^k against D 2^e
  function automatic bit scaled_at_least(input wide_t m, input int k, input wide_t d, input int e);
    if (k >= 0) return (m <<< k) >= (d <<< e);
    return m >= (d <<< (e - k));
  endfunction

  function automatic wide_t scaled_quotient(input wide_t n, input int k, input wide_t d);
    wide_t q;
    if (k >= 0) q = divide_nearest(n <<< k, d);
    else q = divide_nearest(n, d <<< (-k));
    if (q > 64'sd2147483647) q = 64'sd2147483647;
    if (q < -64'sd2147483647) q = -64'sd2147483647;
    return q;
  endfunction

  // one record of the decided point
  function automatic void model_record(input int channel, input bit valid, input bit timeout);
    int reference;
    int r_channel;
    int r_reference;
    wide_t a;
    wide_t b;
    wide_t c;
    wide_t d;
    wide_t denominator;
    wide_t real_part;
    wide_t imaginary;
    wide_t largest;
    wide_t result_re;
    wide_t result_im;
    int k;
    int exponent;
    bit ref_zero;
    reference = reg_shadow[RegChannels][3:0];
    r_channel = reduction_of(state2[channel][0], state2[channel][1]);
    r_reference = reduction_of(state2[reference][0], state2[reference][1]);
    a = wide_t'(state2[channel][0] >>> r_channel);
    b = wide_t'(state2[channel][1] >>> r_channel);
    c = wide_t'(state2[reference][0] >>> r_reference);
    d = wide_t'(state2[reference][1] >>> r_reference);
    denominator = c * c + d * d;
    ref_zero = denominator == 0;
    result_re = 0;
    result_im = 0;
    exponent = 0;
    if (!ref_zero) begin
      real_part = a * c + b * d;
      imaginary = b * c - a * d;
      if (real_part != 0 || imaginary != 0) begin
        largest = real_part < 0 ? -real_part : real_part;
        if ((imaginary < 0 ? -imaginary : imaginary) > largest) largest = imaginary < 0 ? -imaginary : imaginary;
        k = 0;
        while (!scaled_at_least(largest, k, denominator, 30)) k++;
        while (scaled_at_least(largest, k, denominator, 31)) k--;
        result_re = scaled_quotient(real_part, k, denominator);
        result_im = scaled_quotient(imaginary, k, denominator);
        exponent = r_channel - r_reference - k;
      end
    end
    model_records.push_back({1'b0, 16'(point_frames > 16'hFFFF ? 16'hFFFF : point_frames), point_gain, 5'h0, ref_zero,
                             timeout, valid, 8'(exponent), 4'h0, 4'(channel), 8'(track_point)});
    model_records.push_back({1'b1, 32'(result_re), 32'(result_im)});
  endfunction

  // G * COMP_TARGET * 2^24 / (mag * 2^r) of the control channel, or -1 for a zero magnitude
  function automatic wide_t compressor_quotient();
    int control;
    int r;
    longint magnitude;
    control = reg_shadow[RegChannels][11:8];
    r = reduction_of(state2[control][0], state2[control][1]);
    magnitude = magnitude_pair(state2[control][0] >>> r, state2[control][1] >>> r);
    if (magnitude == 0) return -1;
    return divide_nearest((wide_t'(point_gain) * wide_t'(reg_shadow[RegCompTarget][23:0])) <<< 24, wide_t'(magnitude) <<< r);
  endfunction

  function automatic void decide(input bit valid);
    wide_t quotient;
    bit [15:0] gain_max;
    point_decided = 1'b1;
    decided_arrival = test_arrival;
    if (!states_known) begin
      model_lost = 1'b1;
      return;
    end
    if (valid) model_valid_points++;
    else model_timeout_points++;
    for (int ch = 0; ch < 16; ch++) model_record(ch, valid, !valid);
    next_gain = point_gain;
    if (!sweep_table[track_point][47] && reg_shadow[RegControl][4]) begin
      quotient = compressor_quotient();
      gain_max = reg_field16(RegGainMax);
      next_gain = quotient < 0 || quotient > wide_t'(gain_max) ? gain_max : 16'(quotient);
    end
  endfunction

  function automatic void process_frame(input bit [29:0] phase);
    int reference [8];
    bit [29:0] harmonic_phase;
    longint sample;
    wide_t mix;
    wide_t coefficient;
    for (int h = 1; h <= 4; h++) begin
      harmonic_phase = 30'(h * phase);
      reference[2 * (h - 1)] = sine_of(harmonic_phase + 30'h1000_0000);
      reference[2 * (h - 1) + 1] = -sine_of(harmonic_phase);
    end
    coefficient = wide_t'(point_coefficient);
    for (int ch = 0; ch < 16; ch++) begin
      sample = longint'(signed'(frame_sample[ch]));
      for (int j = 0; j < 8; j++) begin
        mix = wide_t'(sample) * wide_t'(reference[j]) * 256;
        state1[ch][j] = saturate49(wide_t'(state1[ch][j]) + round_wide((mix - wide_t'(state1[ch][j])) * coefficient, 17));
        state2[ch][j] = saturate49(wide_t'(state2[ch][j]) + round_wide((wide_t'(state1[ch][j]) - wide_t'(state2[ch][j])) * coefficient, 17));
      end
    end
    if (point_open && !point_decided) begin
      point_frames++;
      test_pending = 1'b1;
      test_arrival = arrivals;
    end
  endfunction

  function automatic int setting_of(input bit [7:0] address);
    return reg_field16(address) == 0 ? 1 : int'(reg_field16(address));
  endfunction

  function automatic bit test_frame(input int frames);
    return frames >= setting_of(RegDwellSettle) && (frames - setting_of(RegDwellSettle)) % setting_of(RegDwellSpacing) == 0;
  endfunction

  // largest change of an estimate since the last test, and the control channel's magnitudes
  function automatic longint convergence_step();
    longint largest;
    longint step;
    largest = 0;
    for (int ch = 0; ch < 16; ch++) begin
      step = (state2[ch][0] >>> 17) - saved_i[ch];
      if (step < 0) step = -step;
      if (step > largest) largest = step;
      step = (state2[ch][1] >>> 17) - saved_q[ch];
      if (step < 0) step = -step;
      if (step > largest) largest = step;
    end
    return largest;
  endfunction

  function automatic longint control_magnitude(input int h);
    int control;
    control = reg_shadow[RegChannels][11:8];
    return magnitude_pair(state2[control][2 * (h - 1)] >>> 17, state2[control][2 * (h - 1) + 1] >>> 17);
  endfunction

  // the tests of a frame, run when the lanes start the next kept frame
  function automatic void run_tests();
    bit converged;
    bit harmonics;
    test_pending = 1'b0;
    if (!point_open || point_decided) return;
    converged = 1'b0;
    harmonics = 1'b0;
    if (test_frame(point_frames)) begin
      converged = point_tested && convergence_step() <= longint'(reg_field16(RegConvTol));
      for (int ch = 0; ch < 16; ch++) begin
        saved_i[ch] = state2[ch][0] >>> 17;
        saved_q[ch] = state2[ch][1] >>> 17;
      end
      point_tested = 1'b1;
      harmonics = 1'b1;
      for (int h = 2; h <= 4; h++) begin
        if (control_magnitude(h) * 4096 > longint'(reg_field16(RegHarmLimit2 + 8'(h - 2))) * control_magnitude(1)) harmonics = 1'b0;
      end
    end
    if (converged && harmonics) decide(1'b1);
    else if (point_frames == setting_of(RegDwellMax)) decide(1'b0);
  endfunction

  // east pins: drive
  function automatic void watch_drive(input bit in_reset);
    bit trip_now;
    bit pulse_due;
    drive_item_t item;
    bit [23:0] expected;
    if (!checks_on) begin
      previous_drive = drv_data;
      return;
    end
    if ($isunknown(drv_valid) || $isunknown(drv_abort)) fail($sformatf("drv_valid %b, drv_abort %b: unknown after reset", drv_valid, drv_abort));
    if (in_reset) begin
      if (drv_valid !== 1'b0 || drv_abort !== 1'b0) fail("drive active while the core is in reset");
      previous_drive = drv_data;
      previous_abort = 1'b0;
      return;
    end
    if (drv_valid === 1'b1 && $isunknown(drv_data)) fail("drv_data unknown with drv_valid");

    if (drv_abort === 1'b1 && previous_abort !== 1'b1 && measure_pin >= 0) begin
      abort_latency.push_back(int'(longint'(cycle) - measure_pin));
      measure_pin = -1;
    end

    trip_now = 1'b0;
    while (trip_queue.size() > 0 && trip_queue[0] + AbortLatency <= cycle) begin
      if (trip_queue[0] + AbortLatency == cycle && !aborted) trip_now = 1'b1;
      void'(trip_queue.pop_front());
    end
    pulse_due = 1'b0;
    item = '0;
    while (drive_queue.size() > 0 && drive_queue[0].due <= cycle) begin
      if (drive_queue[0].due == cycle) begin
        pulse_due = 1'b1;
        item = drive_queue[0];
      end
      void'(drive_queue.pop_front());
    end

    if (trip_now) begin
      expected = ramp_of(previous_drive, ramp_step_now());
      if (drv_abort !== 1'b1 || drv_valid !== 1'b1 || drv_data !== expected)
        fail($sformatf("abort: expected drv_abort, drv_valid and ramp sample %06h (from %06h), got abort %b valid %b data %06h",
                       expected, previous_drive, drv_abort, drv_valid, drv_data));
      cause_take();
      aborted = 1'b1;
      ramp_step = ramp_step_now();
      ramp_period = ramp_period_now();
      ramp_value = expected;
      ramp_active = expected != 24'h0;
      ramp_next = cycle + ramp_period;
      model_gain = 16'h0;
      phase_known = 1'b0;
      freq_known = 1'b0;
      start_pending = 1'b0;
      stop_pending = 1'b0;
      running_expected = 1'b0;
      track_on = 1'b0;
      point_open = 1'b0;
      test_pending = 1'b0;
      states_known = !model_on;
    end else if (aborted) begin
      if (clear_window) begin
        if (drv_abort === 1'b0) begin
          clear_seen = 1'b1;
          ramp_active = 1'b0;
        end else if (clear_seen) begin
          fail("drv_abort rose again during ABORT_CLEAR");
        end
      end else if (drv_abort !== 1'b1) begin
        fail("drv_abort fell without ABORT_CLEAR");
      end
      if (ramp_active && cycle == ramp_next) begin
        expected = ramp_of(ramp_value, ramp_step);
        if (drv_valid !== 1'b1 || drv_data !== expected)
          fail($sformatf("ramp step: expected %06h, got valid %b data %06h", expected, drv_valid, drv_data));
        ramp_value = expected;
        ramp_active = expected != 24'h0;
        ramp_next = cycle + ramp_period;
      end else if (drv_valid === 1'b1) begin
        fail($sformatf("drv_valid while aborted outside the ramp pacing (data %06h)", drv_data));
      end
    end else begin
      if (drv_abort !== 1'b0) fail("drv_abort high without an over-limit beat");
      if (pulse_due) begin
        drive_pulses++;
        if (drv_valid !== 1'b1) begin
          fail($sformatf("missing drv_valid for the arrival at pin cycle %0d", item.due - DriveLatency));
        end else if (drive_from_case) begin
          if (drive_index >= drive_count) fail($sformatf("drive sample %06h beyond the case's list", drv_data));
          else if (drv_data !== drive_list[drive_index][23:0])
            fail($sformatf("drive sample %0d: expected %06h, got %06h", drive_index, drive_list[drive_index][23:0], drv_data));
          drive_index++;
        end else if (item.known && drv_data !== item.value) begin
          fail($sformatf("drive sample %0d: expected %06h, got %06h", drive_pulses - 1, item.value, drv_data));
        end
      end else if (drv_valid === 1'b1) begin
        fail($sformatf("drv_valid with no arrival 10 cycles earlier (data %06h)", drv_data));
      end
    end

    if (drv_valid !== 1'b1 && !previous_in_reset && drv_data !== previous_drive)
      fail($sformatf("drv_data changed from %06h to %06h without drv_valid", previous_drive, drv_data));
    previous_drive = drv_data;
    previous_abort = drv_abort;
  endfunction

  function automatic int ramp_step_now();
    int step;
    step = int'(reg_shadow[RegRampStep][22:0]);
    return step == 0 ? 1 : step;
  endfunction

  function automatic int ramp_period_now();
    int period;
    period = int'(reg_shadow[RegRampPeriod][15:0]);
    return period == 0 ? 1 : period;
  endfunction

  // east pins: records
  function automatic void record_beat(input bit last, input bit [63:0] data);
    bit [7:0] point;
    bit [3:0] channel;
    bit [7:0] exponent;
    bit valid;
    bit timeout;
    bit ref_zero;
    bit [15:0] gain;
    bit [15:0] frames;
    bit [63:0] expected;
    records_received++;
    case (record_mode)
      RecordNone: begin
        fail($sformatf("record beat %016h with no record expected", data));
      end
      RecordModel: begin
        if (model_lost) begin
          fail("bench: a record depends on filter states that the bench lost track of");
        end else if (model_records.size() == 0) begin
          fail($sformatf("record beat %b %016h with none predicted", last, data));
        end else begin
          if ({last, data} !== model_records[0])
            fail($sformatf("record beat: expected %b %016h, got %b %016h", model_records[0][64], model_records[0][63:0], last, data));
          void'(model_records.pop_front());
        end
      end
      RecordCase: begin
        if (model_on && !model_lost) begin
          if (model_records.size() == 0) fail("bench: the case has a record beat that the bench's own model does not predict");
          else if ({last, data} !== model_records[0])
            fail($sformatf("bench: its own model predicts %b %016h where the case has %b %016h", model_records[0][64],
                           model_records[0][63:0], last, data));
          if (model_records.size() > 0) void'(model_records.pop_front());
        end
        if (record_index >= record_count) begin
          fail($sformatf("record beat %0d (%b %016h) beyond the case's list", record_index, last, data));
        end else if ({last, data} !== record_list[record_index][64:0]) begin
          fail($sformatf("record beat %0d: expected %b %016h, got %b %016h", record_index,
                         record_list[record_index][64], record_list[record_index][63:0], last, data));
        end
        record_index++;
      end
      default: begin
        if (record_point < 0) begin
          fail($sformatf("record beat %016h with no START", data));
          return;
        end
        if (!record_expect_data) begin
          point = data[7:0];
          channel = data[11:8];
          exponent = data[23:16];
          valid = data[24];
          timeout = data[25];
          ref_zero = data[26];
          gain = data[47:32];
          frames = data[63:48];
          if (last) fail($sformatf("header beat %016h with res_last", data));
          if (data[15:12] != 4'h0 || data[31:27] != 5'h0) fail($sformatf("header %016h has reserved bits set", data));
          if (channel != 4'(record_channel))
            fail($sformatf("header %016h: channel %0d, expected %0d", data, channel, record_channel));
          if (record_channel == 0) begin
            if (record_restart >= 0 && int'(point) == record_restart) begin
              record_point = record_restart;
              record_restart = -1;
              record_point_number = 0;
              points_received = 0;
            end
            if (int'(point) != record_point)
              fail($sformatf("header %016h: point %02h, expected %02h", data, point, record_point));
            record_header = data;
            if (valid == timeout) fail($sformatf("header %016h: VALID and TIMEOUT must differ", data));
            if (gain != (record_point_number == 0 ? record_gain_first : record_gain_later))
              fail($sformatf("header %016h: gain %04h, expected %04h", data, gain,
                             record_point_number == 0 ? record_gain_first : record_gain_later));
            if (record_mode == RecordZero) begin
              if (valid != record_valid || int'(frames) != record_frames || !ref_zero)
                fail($sformatf("header %016h: expected VALID %b, FRAMES %0d and REF_ZERO", data, record_valid, record_frames));
            end else begin
              if (int'(frames) > record_max || frames == 16'h0)
                fail($sformatf("header %016h: FRAMES outside 1 to DWELL_MAX", data));
              if (valid && (int'(frames) < record_settle + record_spacing || (int'(frames) - record_settle) % record_spacing != 0))
                fail($sformatf("header %016h: valid capture at a frame count that is no test", data));
              if (timeout && !record_drops && int'(frames) != record_max)
                fail($sformatf("header %016h: timeout with %0d frames, expected DWELL_MAX", data, frames));
            end
          end else if (data[63:24] != record_header[63:24] || point != record_header[7:0]) begin
            fail($sformatf("header %016h differs from channel 0's %016h", data, record_header));
          end
          if (record_mode == RecordZero || record_header[26] || zero_channels[record_channel]) begin
            if (exponent != 8'h00) fail($sformatf("header %016h: EXP should be 0", data));
          end else if (exponent != 8'hE2) begin
            fail($sformatf("header %016h: EXP should be -30", data));
          end
          record_expect_data = 1'b1;
        end else begin
          if (!last) fail($sformatf("data beat %016h without res_last", data));
          if (record_mode == RecordZero || record_header[26] || zero_channels[record_channel]) expected = 64'h0;
          else expected = {32'h4000_0000, 32'h0};
          if (data !== expected) fail($sformatf("data beat of channel %0d: expected %016h, got %016h", record_channel, expected, data));
          record_expect_data = 1'b0;
          record_channel++;
          if (record_channel == 16) begin
            record_channel = 0;
            points_received++;
            record_point_number++;
            record_point = (record_point + 1) % 256;
          end
        end
      end
    endcase
  endfunction

  function automatic void watch_records(input bit in_reset);
    if (!checks_on) return;
    if ($isunknown(res_valid) || $isunknown(res_last)) fail($sformatf("res_valid %b, res_last %b: unknown after reset", res_valid, res_last));
    if (in_reset) begin
      if (res_valid !== 1'b0) fail("res_valid high while the core is in reset");
      record_hold = 1'b0;
      return;
    end
    if (record_hold && (res_valid !== 1'b1 || res_data !== hold_data || res_last !== hold_last))
      fail("record beat changed while res_ready was low");
    if (res_valid === 1'b1) begin
      if ($isunknown(res_data)) fail("res_data unknown with res_valid");
      else if (res_ready === 1'b1) record_beat(res_last, res_data);
    end
    record_hold = res_valid === 1'b1 && res_ready !== 1'b1;
    if (record_hold) record_waits++;
    hold_data = res_data;
    hold_last = res_last;
  endfunction

  // every core edge: reset state, west pins, east pins
  always @(negedge rst_n) begin
    rst_low_seen = 1'b1;
    core_reset_time = $realtime;
    core_reset_event();
  end

  always @(posedge clk) begin
    bit in_reset;
    in_reset = rst_low_seen || rst_n !== 1'b1;
    rst_low_seen = rst_n !== 1'b1;
    if (rst_n === 1'b1 && !rst_at_last_edge) beats_from = cycle + 2;
    rst_at_last_edge = rst_n === 1'b1;

    if (checks_on && $isunknown(smp_valid)) fail("smp_valid unknown");
    if (!in_reset && cycle >= beats_from && smp_valid === 1'b1) take_beat(smp_slot, smp_data, cycle);

    watch_drive(in_reset);
    watch_records(in_reset);
    previous_in_reset = in_reset;
  end

  // register port
  int      host_resets = 0;
  bit      cfg_low_seen = 1'b1;
  logic    previous_ack = 1'b0;
  logic [31:0] previous_rdata = 32'h0;
  event    request_raised;
  realtime ack_time = 0.0;
  int      ack_timeout = 400;

  always @(negedge cfg_rst_n) begin
    cfg_low_seen = 1'b1;
    host_resets++;
    reg_req <= 1'b0;
  end

  always @(posedge cfg_clk) begin
    bit in_reset;
    in_reset = cfg_low_seen || cfg_rst_n !== 1'b1;
    cfg_low_seen = cfg_rst_n !== 1'b1;
    if (checks_on) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (in_reset && reg_ack !== 1'b0) fail("reg_ack high during the configuration reset");
      if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
        if (reg_req !== 1'b1) fail("reg_ack rose with no request");
        if (rst_n !== 1'b1 && $realtime - core_reset_time > 100.0) fail("reg_ack rose while the core is held in reset");
      end
      if (!in_reset && reg_ack === 1'b0 && previous_ack === 1'b1 && reg_req === 1'b1 && rst_n === 1'b1 && $realtime - core_reset_time > 400.0)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_we === 1'b0 && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", previous_rdata, reg_rdata));
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // register port host: one process serves every request in order
  typedef struct packed {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit        in_reset;
    bit        track;
  } host_request_t;

  host_request_t host_queue [$];
  int        host_issued = 0;
  int        host_finished = 0;
  bit [31:0] host_read_data [16];
  bit        host_completed [16];

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit completed,
                            input bit in_reset = 1'b0, input bit track = 1'b0);
    int ticket;
    ticket = host_issued;
    host_queue.push_back({write, address, data, in_reset, track});
    host_issued++;
    wait (host_finished > ticket);
    read_data = host_read_data[ticket % 16];
    completed = host_completed[ticket % 16];
  endtask

  // one four-phase transfer; a configuration reset makes the host drop it
  initial begin : register_host
    host_request_t request;
    int taken;
    int resets_at_start;
    int waited;
    bit completed;
    bit [31:0] read_data;
    taken = 0;
    forever begin
      wait (host_issued > taken);
      request = host_queue.pop_front();
      completed = 1'b0;
      read_data = 32'h0;
      if (cfg_clk !== 1'b0) @(negedge cfg_clk);
      waited = 0;
      while (!request.in_reset && (reg_ack !== 1'b0 || cfg_rst_n !== 1'b1) && waited <= ack_timeout) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (waited > ack_timeout) fail("register port never became idle");
      else begin
        resets_at_start = host_resets;
        reg_we <= request.write;
        reg_addr <= request.address;
        reg_wdata <= request.data;
        reg_req <= 1'b1;
        ->request_raised;
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          if (host_resets != resets_at_start || reg_ack === 1'b1 || waited > ack_timeout) break;
          waited++;
        end
        if (host_resets == resets_at_start && reg_ack !== 1'b1) begin
          fail($sformatf("no reg_ack for the %s of 0x%02h", request.write ? "write" : "read", request.address));
          @(negedge cfg_clk);
          reg_req <= 1'b0;
        end else if (host_resets == resets_at_start) begin
          read_data = reg_rdata;
          ack_time = $realtime;
          if (!request.write && $isunknown(reg_rdata)) fail($sformatf("reg_rdata unknown for 0x%02h", request.address));
          @(negedge cfg_clk);
          if (host_resets == resets_at_start) reg_req <= 1'b0;
          waited = 0;
          forever begin
            @(posedge cfg_clk);
            if (host_resets != resets_at_start || reg_ack === 1'b0 || waited > ack_timeout) break;
            waited++;
          end
          if (waited > ack_timeout) fail($sformatf("reg_ack stuck high after 0x%02h", request.address));
          else completed = 1'b1;
        end
      end
      if (completed && request.track) begin
        if (request.write) note_write(request.address, request.data);
        else note_read(request.address, read_data);
      end
      host_read_data[taken % 16] = read_data;
      host_completed[taken % 16] = completed;
      taken++;
      host_finished = taken;
    end
  end

  // register effects as the core sees them
  function automatic void table_store(input bit [31:0] data);
    bit [8:0] index;
    index = reg_shadow[RegTableAddr][8:0];
    if (index[8]) begin
      sweep_table[index[7:0]] = {reg_shadow[RegTableDataHi][15:0], data};
      sweep_known[index[7:0]] = 1'b1;
    end else begin
      quarter_table[index[7:0]] = data;
      quarter_known[index[7:0]] = 1'b1;
    end
    reg_shadow[RegTableAddr] = {23'h0, index[8], index[7:0] + 8'd1};
  endfunction

  function automatic void table_fetch(input bit [31:0] data);
    bit [8:0] index;
    index = reg_shadow[RegTableAddr][8:0];
    if (index[8]) begin
      if (sweep_known[index[7:0]] && data !== sweep_table[index[7:0]][31:0])
        fail($sformatf("sweep entry %02h read %08h, expected %08h", index[7:0], data, sweep_table[index[7:0]][31:0]));
      reg_shadow[RegTableDataHi] = {16'h0, sweep_table[index[7:0]][47:32]};
      reg_known[RegTableDataHi] = sweep_known[index[7:0]];
    end else begin
      if (quarter_known[index[7:0]] && data !== quarter_table[index[7:0]])
        fail($sformatf("quarter-wave entry %02h read %08h, expected %08h", index[7:0], data, quarter_table[index[7:0]]));
      reg_known[RegTableDataHi] = 1'b0;
    end
    reg_shadow[RegTableAddr] = {23'h0, index[8], index[7:0] + 8'd1};
  endfunction

  function automatic void note_write(input bit [7:0] address, input bit [31:0] data);
    if (address == RegControl) begin
      reg_shadow[RegControl] = data & CtlCompEn;
      if ((data & CtlStop) != 0) request_stop();
      else if ((data & CtlStart) != 0) request_start();
    end else if (address == RegStatus) begin
      if ((data & StSlotError) != 0) slot_error_expected = 1'b0;
    end else if (address == RegTableData) begin
      table_store(data);
    end else if (reg_plain[address]) begin
      reg_shadow[address] = (reg_shadow[address] & ~reg_write_mask[address]) | (data & reg_write_mask[address]);
    end
  endfunction

  function automatic void note_read(input bit [7:0] address, input bit [31:0] data);
    if (address == RegTableData) begin
      table_fetch(data);
    end else if (reg_plain[address] && reg_known[address] && data !== reg_shadow[address]) begin
      fail($sformatf("register 0x%02h read %08h, expected %08h", address, data, reg_shadow[address]));
    end
  endfunction

  // west pin stimulus
  // every input changes at a falling edge: Verilator applies nonblocking writes of a suspended process
  // before the clocked logic of the same edge, so a write at the rising edge would be taken a cycle early
  bit idle_noise = 1'b1;
  bit beat_pending = 1'b0;
  bit traffic_mode = 1'b0;
  int input_mode = 0;
  bit [29:0] input_phase = 30'h0;
  bit [29:0] input_freq = 30'h0;
  bit [15:0] input_gain = 16'h0;

  task automatic send_idle(input int cycles);
    bit [31:0] noise;
    repeat (cycles) begin
      @(negedge clk);
      smp_valid <= 1'b0;
      beat_pending = 1'b0;
      if (idle_noise) begin
        smp_data <= {random_word(), random_word(), random_word()};
        noise = random_word();
        smp_slot <= noise[1:0];
        scan_in <= noise[15:8];
      end
    end
  endtask

  task automatic send_beat(input bit [1:0] slot, input bit [95:0] data);
    @(negedge clk);
    smp_valid <= 1'b1;
    smp_slot <= slot;
    smp_data <= data;
    beat_pending = 1'b1;
  endtask

  task automatic pins_quiet();
    if (beat_pending) begin
      @(negedge clk);
      smp_valid <= 1'b0;
      beat_pending = 1'b0;
    end
  endtask

  function automatic bit [95:0] frame_beat(input bit [1:0] slot, input bit [23:0] sample);
    bit [95:0] data;
    data = '0;
    for (int i = 0; i < 4; i++) if (!zero_channels[4 * slot + i]) data[24 * i +: 24] = sample;
    return data;
  endfunction

  bit [15:0] channel_amplitude [16];
  bit [2:0]  channel_harmonic [16];
  bit [29:0] channel_offset [16];
  int        channel_noise = 0;
  bit [23:0] next_samples [16];

  // channel samples of the next frame: harmonics of the drive phase that the frame will carry
  function automatic void model_inputs();
    bit live;
    int level;
    live = running_expected || start_pending;
    for (int ch = 0; ch < 16; ch++) begin
      level = int'(signed'(drive_of(30'(channel_harmonic[ch] * model_phase) + channel_offset[ch], channel_amplitude[ch])));
      if (channel_noise > 0) level = level + random_range(-channel_noise, channel_noise);
      next_samples[ch] = live ? 24'(level) : 24'h0;
    end
  endfunction

  function automatic void random_channels(input int amplitude_most);
    for (int ch = 0; ch < 16; ch++) begin
      channel_amplitude[ch] = random_word() % 5 == 0 ? 16'h0 : 16'(random_range(1, amplitude_most));
      channel_harmonic[ch] = 3'(random_range(1, 4));
      channel_offset[ch] = 30'(random_word());
    end
    channel_noise = random_range(0, 16);
  endfunction

  function automatic bit [95:0] model_beat(input bit [1:0] slot);
    return {next_samples[4 * slot + 3], next_samples[4 * slot + 2], next_samples[4 * slot + 1], next_samples[4 * slot]};
  endfunction

  function automatic bit [23:0] next_input();
    bit [23:0] sample;
    if (input_mode == 0) return 24'h0;
    sample = drive_of(input_phase, input_gain);
    input_phase = input_phase + input_freq;
    return sample;
  endfunction

  task automatic send_frame();
    bit [23:0] sample;
    sample = next_input();
    if (input_mode == 2) model_inputs();
    for (int s = 0; s < 4; s++) send_beat(2'(s), input_mode == 2 ? model_beat(2'(s)) : frame_beat(2'(s), sample));
  endtask

  task automatic send_frames(input int count, input int period_low, input int period_high);
    repeat (count) begin
      send_frame();
      send_idle(random_range(period_low, period_high) - 4);
    end
  endtask

  // register access for the sequential tests
  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit completed;
    if (!traffic_mode) pins_quiet();
    reg_access(1'b1, address, data, unused, completed, 1'b0, 1'b1);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit completed;
    if (!traffic_mode) pins_quiet();
    reg_access(1'b0, address, 32'h0, data, completed, 1'b0, 1'b1);
  endtask

  // a write only where the register does not already hold the value
  task automatic set_register(input bit [7:0] address, input bit [31:0] data);
    if (!reg_known[address] || ((reg_shadow[address] ^ data) & reg_write_mask[address]) != 32'h0) reg_write(address, data);
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (((data ^ expected) & mask) != 32'h0)
      fail($sformatf("%s: register 0x%02h read %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic status_expect(input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] full;
    full = (expected & ~(StAborted | StSlotError)) | (aborted ? StAborted : 32'h0) | (slot_error_expected ? StSlotError : 32'h0);
    reg_expect(RegStatus, full, mask | StAborted | StSlotError | 32'hFFFF_FFC0, what);
  endtask

  // host readiness, in percent of cycles
  int ready_percent = 50;

  always @(negedge clk) begin
    bit [31:0] draw;
    if (ready_percent >= 100) res_ready <= 1'b1;
    else if (ready_percent <= 0) res_ready <= 1'b0;
    else begin
      draw = random_word();
      res_ready <= int'(draw % 100) < ready_percent;
    end
  end

  // both resets from random inputs
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_event();
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    smp_valid <= 1'($urandom);
    smp_slot <= 2'($urandom);
    smp_data <= {$urandom, $urandom, $urandom};
    reg_req <= 1'($urandom);
    reg_we <= 1'($urandom);
    reg_addr <= 8'($urandom);
    reg_wdata <= $urandom;
    scan_in <= 8'($urandom);
    ready_percent = 50;
    repeat (5) @(posedge cfg_clk);
    @(negedge clk);
    smp_valid <= 1'b0;
    beat_pending = 1'b0;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 100;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    send_idle(70);
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic load_quarter_table();
    reg_write(RegTableAddr, 32'h000);
    for (int i = 0; i < 256; i++) reg_write(RegTableData, quarter_sine[i]);
    if (reg_shadow[RegTableAddr] != 32'h000) fail("TABLE_ADDR did not wrap after 256 entries");
  endtask

  // sweep points: frequency word, coefficient and end bit
  task automatic load_sweep(input int first, input int count, input bit same_freq, input bit [29:0] freq, input int end_point);
    bit [29:0] word;
    bit [16:0] coefficient;
    bit [47:0] entry;
    reg_write(RegTableAddr, {23'h0, 1'b1, 8'(first)});
    for (int i = 0; i < count; i++) begin
      word = same_freq ? freq : 30'(random_word());
      coefficient = 17'(random_word());
      if (coefficient == 17'h0) coefficient = 17'h1;
      entry = {(first + i) % 256 == end_point, coefficient, word};
      if (reg_shadow[RegTableDataHi][15:0] != entry[47:32]) reg_write(RegTableDataHi, {16'h0, entry[47:32]});
      reg_write(RegTableData, entry[31:0]);
    end
  endtask

  task automatic check_sweep_readback(input int first, input int count);
    bit [31:0] data;
    reg_write(RegTableAddr, {23'h0, 1'b1, 8'(first)});
    for (int i = 0; i < count; i++) begin
      reg_read(RegTableData, data);
      reg_read(RegTableDataHi, data);
    end
  endtask

  task automatic wait_ramp_done(input int limit);
    int waited;
    waited = 0;
    while (ramp_active) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("abort ramp did not reach 0");
        return;
      end
    end
  endtask

  task automatic abort_clear();
    bit [31:0] unused;
    bit completed;
    pins_quiet();
    clear_window = 1'b1;
    clear_seen = 1'b0;
    reg_access(1'b1, RegControl, reg_shadow[RegControl] | CtlAbortClear, unused, completed);
    @(posedge clk);
    clear_window = 1'b0;
    aborted = 1'b0;
    measure_pin = -1;
    cause_expect("after ABORT_CLEAR");
  endtask

  task automatic wait_records(input int count, input int limit);
    int waited;
    waited = 0;
    while (records_received < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("waited %0d cycles for record beat %0d, have %0d", limit, count, records_received));
        return;
      end
    end
  endtask

  task automatic wait_drive_done(input int limit);
    int waited;
    waited = 0;
    while (drive_queue.size() > 0 || ramp_active) begin
      @(posedge clk);
      waited++;
      if (waited > limit) return;
    end
  endtask

  // case files
  string case_names [$];
  int    case_overrun_reads = 0;
  bit    case_overrun_nonzero = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void split_names(input string text);
    int start;
    case_names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) case_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic load_case(input string name, output bit ok);
    string base;
    base = {case_dir, name};
    ok = 1'b0;
    foreach (stimulus[i]) stimulus[i] = '0;
    foreach (drive_list[i]) drive_list[i] = 32'hFFFF_FFFF;
    foreach (record_list[i]) record_list[i] = 72'h1 << 68;
    if (!file_exists({base, ".stim.hex"}) || !file_exists({base, ".drive.hex"}) || !file_exists({base, ".rec.hex"})) begin
      fail($sformatf("case %s has no stim, drive or rec file in %s", name, case_dir));
      return;
    end
    $readmemh({base, ".stim.hex"}, stimulus);
    $readmemh({base, ".drive.hex"}, drive_list);
    $readmemh({base, ".rec.hex"}, record_list);
    drive_count = -1;
    foreach (drive_list[i]) begin
      if (drive_list[i] === 32'hFFFF_FFFF) begin
        drive_count = i;
        break;
      end
    end
    record_count = -1;
    foreach (record_list[i]) begin
      if (record_list[i][68] === 1'b1) begin
        record_count = i;
        break;
      end
    end
    if (stimulus[StimDepth - 1] !== '0 || drive_count < 0 || record_count < 0) begin
      fail($sformatf("case %s is longer than the bench's lists or has no end marker", name));
      return;
    end
    $display("case %s: %0d drive samples, %0d record beats", name, drive_count, record_count);
    ok = 1'b1;
  endtask

  task automatic play_stimulus(input string name);
    bit [127:0] command;
    bit [31:0] data;
    for (int pc = 0; pc < StimDepth; pc++) begin
      command = stimulus[pc];
      if ($isunknown(stimulus[pc])) begin
        fail($sformatf("case %s: command %0d unreadable", name, pc));
        break;
      end
      if (command[127:120] == 8'h00) break;
      case (command[127:120])
        // the cases send their frames 128 cycles apart, and such a gap is played at the lanes' own frame period
        8'h01: send_idle(int'(command[31:0]) == CaseFrameCycles - 4 ? FrameCycles - 4 : int'(command[31:0]));
        8'h02: send_beat(command[97:96], command[95:0]);
        8'h03: reg_write(command[39:32], command[31:0]);
        8'h04: begin
          reg_read(command[39:32], data);
          if (((data ^ command[31:0]) & command[95:64]) != 32'h0)
            fail($sformatf("case %s, command %0d: register 0x%02h read %08h, expected %08h under mask %08h",
                           name, pc, command[39:32], data, command[31:0], command[95:64]));
          if (command[39:32] == RegOverrunCount) begin
            case_overrun_reads++;
            if (data[15:0] != 16'h0) case_overrun_nonzero = 1'b1;
          end
        end
        8'h05: begin
          pins_quiet();
          wait_records(int'(command[31:0]), 4_000_000);
        end
        default: begin
          fail($sformatf("case %s, command %0d: unknown command %02h", name, pc, command[127:120]));
          break;
        end
      endcase
    end
    pins_quiet();
  endtask

  task automatic finish_case(input string name);
    int waited;
    waited = 0;
    while ((drive_index < drive_count || record_index < record_count || drive_queue.size() > 0) && waited < 400_000) begin
      send_idle(1);
      waited++;
    end
    send_idle(1000);
    if (drive_index != drive_count) fail($sformatf("case %s: %0d of %0d drive samples seen", name, drive_index, drive_count));
    if (record_index != record_count) fail($sformatf("case %s: %0d of %0d record beats seen", name, record_index, record_count));
  endtask

  bit ready_pattern_on = 1'b0;

  task automatic ready_pattern();
    int levels [8] = '{0, 15, 30, 50, 65, 80, 95, 100};
    while (ready_pattern_on) begin
      ready_percent = levels[random_range(0, 7)];
      repeat (random_range(20, 300)) @(posedge clk);
    end
    ready_percent = 100;
  endtask

  // streaming window of the workload, for the power figure
  // The window runs from the cycle of the first beat of the sweep's first frame up to the cycle of the first beat
  // of the frame after the one at whose arrival the sweep ends, so it holds whole frame periods. Each bound is
  // printed as the first whole ns after the rising edge that begins its cycle, which lies ahead of the falling
  // edge: the transitions at the opening edge then fall outside the window and those at the closing edge inside.
  realtime stream_rise = 0.0;
  realtime stream_start_time = -1.0;
  realtime stream_end_time = -1.0;
  int      stream_start_cycle = 0;
  int      stream_end_cycle = 0;

  always @(posedge clk) begin
    if (keep_arrivals && rst_n === 1'b1 && smp_valid === 1'b1 && smp_slot === 2'd0) begin
      if (stream_start_time < 0.0 && (start_pending || running_expected)) begin
        stream_start_time = stream_rise;
        stream_start_cycle = int'(cycle);
      end else if (stream_start_time >= 0.0 && stream_end_time < 0.0 && !start_pending && !running_expected) begin
        stream_end_time = stream_rise;
        stream_end_cycle = int'(cycle);
      end
    end
    stream_rise = $realtime;
  end

  task automatic stream_figures();
    longint from_ns;
    longint to_ns;
    if (stream_start_time < 0.0 || stream_end_time < 0.0) begin
      fail("workload: no sweep start or end among the frames");
      return;
    end
    from_ns = longint'($floor(stream_start_time)) + 1;
    to_ns = longint'($floor(stream_end_time)) + 1;
    $display("workload: streaming from cycle %0d to cycle %0d, %0d cycles (%0.3f to %0.3f ns)", stream_start_cycle,
             stream_end_cycle, stream_end_cycle - stream_start_cycle, stream_start_time, stream_end_time);
    $display("FIGURE stream_start_ns %0d", from_ns);
    $display("FIGURE stream_end_ns %0d", to_ns);
    if ((stream_end_cycle - stream_start_cycle) % FrameCycles != 0)
      fail($sformatf("workload: streaming window of %0d cycles is no whole number of frame periods",
                     stream_end_cycle - stream_start_cycle));
  endtask

  // sustained frame period of the workload
  task automatic frame_figure(input bit overrun_zero);
    int best_run;
    int best_period;
    int run;
    int period;
    int spacing;
    best_run = 0;
    best_period = 0;
    run = 0;
    period = -1;
    for (int i = 1; i < arrival_pins.size(); i++) begin
      spacing = int'(arrival_pins[i] - arrival_pins[i - 1]);
      if (spacing == period) run++;
      else begin
        period = spacing;
        run = 1;
      end
      if (run > best_run) begin
        best_run = run;
        best_period = period;
      end
    end
    $display("workload: %0d arrivals, longest steady stretch %0d frames every %0d cycles", arrival_pins.size(), best_run + 1, best_period);
    $display("FIGURE frame_cycles %0d", best_period);
    if (best_run < 16) fail("workload: fewer than 16 frames offered at a steady period");
    if (!overrun_zero) fail($sformatf("workload: overruns at a frame every %0d cycles", best_period));
  endtask

  // many short points of records under random res_ready, on the table the case loaded
  task automatic ready_stream();
    bit [29:0] freq;
    power_up();
    ready_pattern_on = 1'b1;
    fork
      ready_pattern();
    join_none
    freq = 30'(random_word());
    load_sweep(8'h40, 24, 1'b1, freq, -1);
    reg_write(RegChannels, {20'h0, 4'(random_word()), 4'h0, 4'(random_word())});
    reg_write(RegDwellSettle, 1);
    reg_write(RegDwellSpacing, 1);
    reg_write(RegDwellMax, 3);
    reg_write(RegConvTol, random_range(0, 200));
    reg_write(RegStartPoint, 8'h40);
    zero_channels = 16'(random_word()) & ~(16'h1 << reg_shadow[RegChannels][3:0]);
    input_mode = 1;
    input_freq = freq;
    input_phase = 30'(random_word());
    input_gain = 16'(random_range(16'h0800, 16'h6000));
    drive_from_case = 1'b0;
    model_on = 1'b0;
    record_mode = RecordSame;
    record_drops = 1'b1;
    track_enable = 1'b0;
    reg_write(RegControl, CtlStart);
    send_frames(60, 130, 140);
    reg_write(RegControl, CtlStop);
    send_frames(2, 130, 140);
    ready_pattern_on = 1'b0;
    send_idle(1500);
    $display("ready: %0d record beats, %0d points of the stream, %0d cycles with a beat held by res_ready low",
             records_received, points_received, record_waits);
    if (record_waits == 0) fail("res_ready never held a record beat back");
    if (points_received < 8) fail("too few points in the ready stream");
  endtask

  // every channel in turn is the control and reference channel and the only one with a signal; with every
  // HARM_LIMIT at 0 its harmonics fail the test, so each point must end by DWELL_MAX
  task automatic control_channel_scan();
    model_on = 1'b0;
    track_enable = 1'b0;
    for (int control = 0; control < 16; control++) begin
      core_reset_pulse(3);
      send_idle(70);
      reg_write(RegChannels, {20'h0, 4'(control), 4'h0, 4'(control)});
      reg_write(RegDwellSettle, 1);
      reg_write(RegDwellSpacing, 1);
      reg_write(RegDwellMax, 4);
      reg_write(RegConvTol, 16'hFFFF);
      for (int h = 0; h < 3; h++) reg_write(RegHarmLimit2 + 8'(h), 32'h0);
      reg_write(RegStartPoint, 8'h40);
      zero_channels = ~(16'h1 << control);
      input_mode = 1;
      input_gain = 16'd1;
      record_mode = RecordSame;
      record_drops = 1'b0;
      reg_write(RegControl, CtlStart);
      send_frames(5, 130, 140);
      status_expect(StRunning | StTimeout, StRunning | StTimeout | StDone | StOverrun, $sformatf("control channel %0d", control));
    end
    ready_percent = 100;
    send_idle(2000);
  endtask

  task automatic run_cases(input string names, input bit workload, input bit random_ready);
    bit ok;
    bit [31:0] data;
    bit overrun_zero;
    split_names(names);
    if (case_names.size() == 0) fail("no case named");
    foreach (case_names[n]) begin
      load_case(case_names[n], ok);
      if (!ok) return;
      idle_noise = !workload;
      power_up();
      drive_from_case = 1'b1;
      record_mode = RecordCase;
      model_on = 1'b1;
      track_enable = 1'b1;
      drive_index = 0;
      record_index = 0;
      keep_arrivals = workload;
      arrival_pins.delete();
      case_overrun_reads = 0;
      case_overrun_nonzero = 1'b0;
      model_valid_points = 0;
      model_timeout_points = 0;
      ready_pattern_on = random_ready;
      if (random_ready) fork
        ready_pattern();
      join_none
      play_stimulus(case_names[n]);
      finish_case(case_names[n]);
      $display("case %s: the bench's own datapath model predicted %0d valid and %0d timed-out points", case_names[n],
               model_valid_points, model_timeout_points);
      if (model_lost) $display("case %s: the bench's own model lost the filter states after a sweep ended", case_names[n]);
      ready_pattern_on = 1'b0;
      if (random_ready) begin
        ready_stream();
        control_channel_scan();
      end
      if (workload) begin
        reg_read(RegOverrunCount, data);
        overrun_zero = data[15:0] == 16'h0 && !case_overrun_nonzero;
        reg_read(RegStatus, data);
        overrun_zero = overrun_zero && !data[3] && errors == 0;
        frame_figure(overrun_zero);
        stream_figures();
      end
    end
  endtask

  // abort trials
  localparam int AbPlain = 0;
  localparam int AbStall = 1;
  localparam int AbChange = 2;
  localparam int AbOverrun = 3;
  localparam int AbMidRamp = 4;
  localparam int AbIdle = 5;
  localparam int AbStartStop = 6;
  localparam int AbClearRamp = 7;
  localparam int AbClearBeat = 8;

  int abort_limits [16];

  function automatic bit [23:0] value_within(input int limit);
    if (limit > 8388607) return 24'(random_range(-8388608, 8388607));
    return 24'(random_range(-limit, limit));
  endfunction

  function automatic bit [23:0] value_at(input int limit, input bit negative);
    if (limit >= 24'h80_0000) return negative ? 24'h80_0000 : 24'h7F_FFFF;
    return negative ? 24'(-limit) : 24'(limit);
  endfunction

  function automatic bit [23:0] value_over(input int limit, input bit negative);
    if (limit == 24'h7F_FFFF) return 24'h80_0000;
    return negative ? 24'(-(limit + 1)) : 24'(limit + 1);
  endfunction

  task automatic send_at_limit_frame();
    bit [95:0] data;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) data[24 * i +: 24] = value_at(abort_limits[4 * s + i], random_word() % 2 == 1);
      send_beat(2'(s), data);
    end
  endtask

  // one over-limit channel; delta places the slot-3 beat that many cycles after the over-limit beat
  task automatic send_over_limit_frame(input int channel, input bit negative, input int delta);
    bit [95:0] data;
    int slot;
    slot = channel / 4;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) data[24 * i +: 24] = value_within(abort_limits[4 * s + i]);
      if (s == slot) data[24 * (channel % 4) +: 24] = value_over(abort_limits[channel], negative);
      if (s == slot + 1 && delta > 3 - slot) send_idle(delta - (3 - slot));
      send_beat(2'(s), data);
    end
  endtask

  // ABORT_CLEAR written in cycle w during an abort, with an over-limit beat at the west pins in cycle w + offset
  // drv_abort stays high up to w + 2 and is low from w + 3 on, unless the beat is at w - 3 or later, which starts a
  // new abort 6 cycles after the beat. The model is kept aborted until w + 3 so that it takes up exactly those
  // beats, and it drops a drive sample due in w + 3, because that sample needed drv_abort low in w + 2.
  task automatic clear_beat_at(input int channel, input bit negative, input int offset);
    bit [95:0] frame [4];
    int access;
    int beat;
    int slot;
    int first_beat;
    int frame_arrival;
    int last;
    bit restart;
    int taken;
    bit abort_expected;
    bit valid_expected;
    string abort_seen;
    string abort_wanted;
    string valid_seen;
    string valid_wanted;
    bit [23:0] held;
    bit [23:0] first;

    if (!aborted) fail("bench: ABORT_CLEAR trial with no abort in force");
    pins_quiet();
    wait (host_finished == host_issued && reg_ack === 1'b0);
    @(negedge clk);
    slot = channel / 4;
    plan_access(int'(cycle) + 8 + slot + (offset < 0 ? -offset : 0));
    access = planned_access;
    beat = access + offset;
    first_beat = beat - slot;
    frame_arrival = first_beat + 3;
    restart = offset >= -3;
    last = restart ? beat + AbortLatency + 1 : access + 8;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) frame[s][24 * i +: 24] = value_within(abort_limits[4 * s + i]);
      if (s == slot) frame[s][24 * (channel % 4) +: 24] = value_over(abort_limits[channel], negative);
    end
    start_planned(1'b1, RegControl, reg_shadow[RegControl] | CtlAbortClear);

    abort_seen = "";
    abort_wanted = "";
    valid_seen = "";
    valid_wanted = "";
    held = 24'h0;
    first = 24'h0;
    taken = -1;
    if (int'(cycle) >= first_beat) fail($sformatf("bench: beat planned for cycle %0d in cycle %0d", first_beat, cycle));
    while (int'(cycle) < last) begin
      @(negedge clk);

      // frame on the west pins
      if (int'(cycle) >= first_beat && int'(cycle) <= frame_arrival) begin
        smp_valid <= 1'b1;
        smp_slot <= 2'(int'(cycle) - first_beat);
        smp_data <= frame[int'(cycle) - first_beat];
        beat_pending = 1'b1;
      end else if (beat_pending) begin
        smp_valid <= 1'b0;
        beat_pending = 1'b0;
      end

      if (int'(cycle) == beat + 1 && trip_queue.size() > 0) taken = int'(trip_queue[$]);

      // the clear has acted
      if (int'(cycle) == access + 3) begin
        aborted = 1'b0;
        ramp_active = 1'b0;
        measure_pin = offset >= -2 ? beat : -1;
        while (drive_queue.size() > 0 && drive_queue[0].due <= access + 3) void'(drive_queue.pop_front());
      end

      // east pins in this cycle
      if (int'(cycle) == beat + AbortLatency - 1) held = drv_data;
      if (int'(cycle) == beat + AbortLatency) first = drv_data;
      if (int'(cycle) >= access) begin
        abort_expected = int'(cycle) <= access + 2 || (restart && int'(cycle) >= beat + AbortLatency);
        abort_seen = {abort_seen, drv_abort === 1'b1 ? "1" : "0"};
        abort_wanted = {abort_wanted, abort_expected ? "1" : "0"};
      end
      if (int'(cycle) >= access + 3) begin
        valid_expected = restart ? int'(cycle) == beat + AbortLatency
                                 : int'(cycle) == frame_arrival + DriveLatency && frame_arrival + DriveLatency > access + 3;
        valid_seen = {valid_seen, drv_valid === 1'b1 ? "1" : "0"};
        valid_wanted = {valid_wanted, valid_expected ? "1" : "0"};
      end
    end
    assert (taken == beat) else fail($sformatf("bench: over-limit beat in cycle %0d, planned for cycle %0d", taken, beat));
    pins_quiet();
    assert (abort_seen == abort_wanted && valid_seen == valid_wanted)
      else fail($sformatf("ABORT_CLEAR in cycle %0d, over-limit beat at offset %0d: drv_abort %s from the write, expected %s;%s",
                          access, offset, abort_seen, abort_wanted,
                          $sformatf(" drv_valid %s from 3 cycles after it, expected %s", valid_seen, valid_wanted)));
    if (restart) begin
      assert (first == ramp_of(held, ramp_step_now()))
        else fail($sformatf("ABORT_CLEAR in cycle %0d, over-limit beat at offset %0d: drv_data %06h after %06h, expected %06h",
                            access, offset, first, held, ramp_of(held, ramp_step_now())));
    end

    cause_expect($sformatf("over-limit beat %0d cycle(s) from ABORT_CLEAR during a ramp", offset));

    // the next frame a whole frame period later, so that none is an overrun
    wait (planned_done);
    while (int'(cycle) < frame_arrival + FrameCycles - 3) @(negedge clk);
    $display("ABORT_CLEAR in cycle %0d, over-limit beat at offset %0d: drv_abort %s, drv_valid from %0d %s%s", access, offset,
             abort_seen, access + 3, valid_seen, restart ? $sformatf(", new ramp from %06h to %06h", held, first) : "");
  endtask

  // ABORT_CLEAR and an over-limit beat from 7 cycles before to 2 cycles after the write, during a ramp
  // A beat 7 cycles ahead is ignored, and its own frame's sample falls in the last cycle of drv_abort, so the output
  // holds the ramp step with no abort. A small RAMP_STEP then keeps the new ramps away from 0 through the sweep.
  // Beats 4 to 6 cycles ahead are ignored too, but their frames then give a sample of 0, so they come last.
  task automatic clear_beat_meeting(input int channel, input bit negative);
    if (!ramp_active) fail("the ramp ended ahead of ABORT_CLEAR");
    clear_beat_at(channel, negative, -7);
    if (drv_abort !== 1'b0 || drv_data == 24'h0)
      fail($sformatf("drv_abort %b, drv_data %06h after ABORT_CLEAR: expected the held ramp step", drv_abort, drv_data));
    reg_write(RegRampStep, magnitude_of(drv_data) / 128 + 1);
    send_over_limit_frame(channel, negative, 0);
    send_idle(AbortLatency + 2);
    for (int offset = -3; offset <= 2; offset++) clear_beat_at(channel, negative, offset);
    for (int offset = -4; offset >= -6; offset--) begin
      clear_beat_at(channel, negative, offset);
      send_over_limit_frame(channel, !negative, 0);
      send_idle(AbortLatency + 2);
    end
  endtask

  task automatic abort_trial(input int channel, input int kind, input int delta, input int variant, input bit negative);
    bit [31:0] data;
    int first_point;
    int point_now;
    int least;
    int most;
    int gain;
    int gain_max;
    int step;
    int period;
    int trips;
    int periods [6] = '{1, 2, 3, 0, 5, 16};
    int frames;
    bit comp;

    core_reset_pulse(3);
    send_idle(70);
    record_mode = RecordZero;
    input_mode = 0;
    track_enable = 1'b1;
    zero_channels = 16'h0;
    points_received = 0;

    // limits
    for (int ch = 0; ch < 16; ch++) abort_limits[ch] = 24'hFF_FFFF;
    if (variant == 0) for (int ch = 0; ch < 16; ch++) abort_limits[ch] = random_range(24'h01_0000, 24'h7F_FFFE);
    abort_limits[channel] = random_range(24'h01_0000, 24'h7F_FFFE);
    if (variant == 2) abort_limits[channel] = 24'h7F_FFFF;
    if (variant == 3) abort_limits[channel] = 0;
    for (int ch = 0; ch < 16; ch++) if (abort_limits[ch] != limit_of(ch)) reg_write(RegLimit0 + 8'(ch), abort_limits[ch]);

    // sweep and ramp settings
    // the ramp from the largest sample takes at most about 24 steps, or a few hundred at a gain of 5
    gain = variant == 4 ? random_range(2, 5) : random_range(16'h0800, 16'hFFFF);
    gain_max = random_range(16'h0100, 16'hFFFF);
    comp = (kind == AbPlain || kind == AbChange) && variant != 4 && random_word() % 2 == 1;
    step = variant == 4 ? 0 : ((comp && gain_max > gain ? gain_max : gain) * 128) / random_range(3, 24) + 1;
    period = periods[random_range(0, 5)];
    if (kind == AbMidRamp || kind == AbClearRamp || kind == AbClearBeat) period = 16;
    reg_write(RegGainStart, gain);
    reg_write(RegGainMax, gain_max);
    reg_write(RegRampStep, step);
    reg_write(RegRampPeriod, period);
    reg_write(RegDwellSettle, 2);
    reg_write(RegDwellSpacing, 1);
    reg_write(RegChannels, {20'h0, 4'(random_word()), 4'h0, 4'(random_word())});
    first_point = random_range(8'h30, 8'h3C);
    reg_write(RegStartPoint, first_point);
    if (kind != AbIdle) reg_write(RegControl, (comp ? CtlCompEn : 32'h0) | CtlStart);

    // approach
    case (kind)
      AbStall: begin
        send_frames(random_range(2, 5), 130, 140);
        track_on = 1'b0;
        freq_known = 1'b0;
        ready_percent = 0;
        send_frames(12, 130, 140);
      end
      AbOverrun: begin
        send_frames(2, 130, 140);
        track_on = 1'b0;
        freq_known = 1'b0;
        ready_percent = 0;
        send_frames(14, 24, 30);
      end
      AbIdle: send_frames(3, 130, 140);
      default: begin
        send_frames(random_range(1, 5), 130, 140);
        while (track_on && track_index != track_decide) send_frames(1, 130, 140);
      end
    endcase
    pins_quiet();

    // point in effect ahead of the over-limit frame
    point_now = first_point;
    if (kind != AbIdle) begin
      reg_read(RegPoint, data);
      point_now = data[7:0];
      if (track_on && point_now != track_point) fail($sformatf("POINT %02h, expected %02h", point_now, track_point));
      if (track_on) reg_expect(RegGain, model_gain, 32'hFFFF, $sformatf("GAIN in a running sweep (start %04h, max %04h, comp %b, point %02h from %02h, index %0d)",
        reg_field16(RegGainStart), reg_field16(RegGainMax), comp, track_point, first_point, track_index));
      status_expect(StRunning, StRunning | StDone, "sweep running ahead of the abort");
    end

    case (kind)
      AbIdle: begin
        least = 0;
        most = 0;
        send_over_limit_frame(channel, negative, 0);
      end
      AbChange: begin
        least = (point_now - first_point + 256) % 256 + 1;
        most = least;
        send_over_limit_frame(channel, negative, delta);
      end
      AbStall, AbOverrun: begin
        least = (point_now - first_point + 256) % 256;
        most = least + 1;
        send_over_limit_frame(channel, negative, 0);
      end
      default: begin
        send_frames(1, 130, 140);
        pins_quiet();
        reg_read(RegPoint, data);
        if (data[7:0] != 8'(track_point)) fail($sformatf("POINT %02h after a point change, expected %02h", data[7:0], track_point));
        least = (track_point - first_point + 256) % 256;
        most = least;
        if (variant == 0) send_at_limit_frame();
        else send_frame();
        send_idle(random_range(126, 136) - 4);

        // a ramp of about 8 to 24 steps of 16 cycles from the last sample, so that a second over-limit beat or
        // ABORT_CLEAR meets it
        if (kind == AbMidRamp || kind == AbClearRamp || kind == AbClearBeat)
          reg_write(RegRampStep, magnitude_of(drv_data) / random_range(8, 24) + 1);
        send_over_limit_frame(channel, negative, 0);
      end
    endcase

    // ramp, with arrivals that must give no samples
    send_idle(12);
    if (!aborted) fail($sformatf("no abort for channel %0d", channel));
    // a clear during the ramp must find it still going, so only one register is read ahead of it
    if (kind == AbClearRamp) cause_read(RegAbortCause, $sformatf("abort on channel %0d", channel));
    else cause_expect($sformatf("abort on channel %0d", channel));
    if (kind == AbMidRamp) begin
      trips = ramp_trips;
      send_idle(random_range(0, 20));
      send_over_limit_frame(channel, !negative, 0);
      send_idle(8);
      if (ramp_trips == trips) fail("the second over-limit beat did not meet the ramp");
      cause_expect("second over-limit beat during the ramp");
    end
    if (kind == AbClearBeat) begin
      clear_beat_meeting(channel, negative);
      cause_expect("over-limit beat in the cycle of ABORT_CLEAR");
    end
    if (kind == AbClearRamp) begin
      // the clear ends the ramp, and the output holds its last step until an arrival gives a sample of 0
      send_idle(random_range(0, 40));
      if (!ramp_active) fail("the ramp ended ahead of ABORT_CLEAR");
      abort_clear();
      if (ramp_value == 24'h0) fail("ABORT_CLEAR did not meet the ramp");
      send_idle(200);
      if (drv_data !== ramp_value) fail($sformatf("drv_data %06h after ABORT_CLEAR, expected the last ramp step %06h", drv_data, ramp_value));
      send_frames(1, 130, 140);
      send_idle(12);
      if (drv_data !== 24'h0) fail($sformatf("drv_data %06h at the first arrival after ABORT_CLEAR, expected 0", drv_data));
      status_expect(32'h0, StRunning, "after ABORT_CLEAR during the ramp");
      reg_expect(RegGain, 32'h0, 32'hFFFF, "GAIN after ABORT_CLEAR during the ramp");
    end else begin
      frames = 0;
      while (ramp_active && frames < 400) begin
        send_frames(1, 40, 60);
        frames++;
      end
      wait_ramp_done(40_000);
      send_frames(2, 130, 140);
      status_expect(32'h0, StRunning, "while aborted");
      reg_expect(RegGain, 32'h0, 32'hFFFF, "GAIN after an abort");

      // START is ignored until ABORT_CLEAR
      reg_write(RegControl, CtlStart);
      abort_clear();
      status_expect(32'h0, StRunning, "after ABORT_CLEAR");
    end
    send_frames(3, 130, 140);
    if (kind == AbStartStop) begin
      reg_write(RegControl, CtlStart | CtlStop);
      send_frames(3, 130, 140);
      status_expect(32'h0, StRunning, "after START with STOP");
    end

    // records of points decided ahead of the abort
    ready_percent = 100;
    send_idle(1500);
    if (points_received < least || points_received > most)
      fail($sformatf("abort on channel %0d: %0d points of records, expected %0d to %0d", channel, points_received, least, most));
    if (kind == AbOverrun) begin
      reg_read(RegOverrunCount, data);
      if (data[15:0] == 16'h0) fail("no overrun counted with frames every 24 to 30 cycles");
      status_expect(StOverrun, StOverrun, "overruns flagged");
    end
  endtask

  // a sweep whose last point ends by DWELL_MAX
  task automatic sweep_end_trial(input int end_point);
    core_reset_pulse(3);
    send_idle(70);
    record_mode = RecordZero;
    input_mode = 0;
    track_enable = 1'b1;
    reg_write(RegDwellSettle, 1);
    reg_write(RegDwellSpacing, 2);
    reg_write(RegDwellMax, 2);
    reg_write(RegGainStart, random_range(16'h0100, 16'hFFFF));
    reg_write(RegStartPoint, end_point - 2);
    reg_write(RegGainMax, random_range(16'h0100, 16'hFFFF));
    reg_write(RegControl, CtlCompEn | CtlStart);
    send_frames(14, 130, 140);
    status_expect(StDone | StTimeout, StRunning | StDone | StTimeout, "after the last point");
    reg_expect(RegGain, 32'h0, 32'hFFFF, "GAIN after the sweep");
    reg_write(RegStatus, StDone | StTimeout);
    status_expect(32'h0, StAll, "DONE and TIMEOUT cleared");
    send_idle(1000);
    if (points_received != 3) fail($sformatf("sweep end: %0d points of records, expected 3", points_received));
  endtask

  // point changes while the register port reads both tables and writes unused sweep entries without pause
  task automatic table_traffic_trial();
    bit [31:0] data;
    bit [7:0] unused_entry;
    bit frames_done;
    core_reset_pulse(3);
    send_idle(70);
    record_mode = RecordZero;
    input_mode = 0;
    track_enable = 1'b1;
    points_received = 0;
    reg_write(RegDwellSettle, 1);
    reg_write(RegDwellSpacing, 1);
    reg_write(RegStartPoint, 8'h30);
    reg_write(RegGainStart, random_range(16'h0100, 16'hFFFF));
    reg_write(RegControl, CtlStart);
    track_point = 8'h30;
    frames_done = 1'b0;
    traffic_mode = 1'b1;
    fork
      begin
        send_frames(60, 129, 134);
        frames_done = 1'b1;
      end
      // entries of the running points are read, unused ones written and read back
      while (!frames_done) begin
        reg_write(RegTableAddr, {23'h0, 1'b1, 8'(track_point + random_range(0, 2))});
        repeat (3) reg_read(RegTableData, data);
        unused_entry = 8'(random_range(8'hA0, 8'hF8));
        reg_write(RegTableAddr, {23'h0, 1'b1, unused_entry});
        repeat (6) reg_write(RegTableData, random_word());
        reg_write(RegTableAddr, {23'h0, 1'b1, unused_entry});
        repeat (6) reg_read(RegTableData, data);
        if (random_word() % 4 == 0) begin
          reg_write(RegTableAddr, 32'(random_range(0, 255)));
          repeat (2) reg_read(RegTableData, data);
        end
      end
    join
    traffic_mode = 1'b0;
    pins_quiet();
    send_idle(1000);
    if (points_received < 15) fail($sformatf("table traffic: %0d points of records, expected at least 15", points_received));
  endtask

  // STOP ends the sweep at the next arrival, with no records for the current point
  task automatic stop_trial();
    int first_point;
    core_reset_pulse(3);
    send_idle(70);
    record_mode = RecordZero;
    input_mode = 0;
    track_enable = 1'b1;
    reg_write(RegDwellSettle, 2);
    reg_write(RegDwellSpacing, 2);
    reg_write(RegGainStart, random_range(16'h0100, 16'hFFFF));
    first_point = random_range(8'h30, 8'h3C);
    reg_write(RegStartPoint, first_point);
    reg_write(RegGainMax, random_range(16'h0100, 16'hFFFF));
    reg_write(RegControl, CtlCompEn | CtlStart);
    send_frames(3, 130, 140);
    while (track_on && track_index != track_decide) send_frames(1, 130, 140);
    send_frames(2, 130, 140);
    reg_write(RegControl, CtlStop);
    send_frames(3, 130, 140);
    status_expect(32'h0, StRunning | StDone, "after STOP");
    reg_expect(RegGain, 32'h0, 32'hFFFF, "GAIN after STOP");
    send_idle(1000);
    if (points_received != 1) fail($sformatf("STOP: %0d points of records, expected 1", points_received));
  endtask

  // time from the last rising edge of clk to a later instant, modulo the period as applied
  realtime clk_rise_time = 0.0;
  realtime clk_rise_period = 0.0;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  function automatic real clk_phase(input realtime at);
    real since;
    since = at - clk_rise_time;
    return since - clk_rise_period * $floor(since / clk_rise_period);
  endfunction

  // register accesses on a planned core cycle
  // The request rises at a falling edge of cfg_clk. The port register takes it at the next rising edge and xfer_req
  // follows at the one after; the core's synchronizer passes it at the next two rising edges of clk, and the access
  // is made in the cycle that the second of them begins. Plans whose edges come closer than 0.3 ns are skipped.
  realtime   cfg_fall_time = 0.0;
  realtime   planned_raise = 0.0;
  int        planned_access = 0;
  bit        planned_done = 1'b0;
  bit [31:0] planned_data = 32'h0;
  int        planned_accesses = 0;

  always @(negedge cfg_clk) cfg_fall_time = $realtime;

  function automatic int access_cycle_of(input realtime raise);
    realtime request_edge;
    realtime first_edge;
    int edges;
    request_edge = raise + 1.5 * CfgPeriod;
    edges = int'($floor((request_edge - clk_rise_time) / clk_rise_period)) + 1;
    first_edge = clk_rise_time + edges * clk_rise_period;
    if (first_edge - request_edge < 0.3 || request_edge - (first_edge - clk_rise_period) < 0.3) return -1;
    return int'(cycle) + edges + 1;
  endfunction

  // the first falling edge of cfg_clk whose access falls on cycle `earliest` or later
  task automatic plan_access(input int earliest);
    realtime raise;
    int access;
    wait (host_finished == host_issued && reg_ack === 1'b0);
    @(negedge clk);
    raise = cfg_fall_time;
    access = -1;
    while (access < earliest) begin
      raise = raise + CfgPeriod;
      if (raise > $realtime + 2.0) access = access_cycle_of(raise);
    end
    planned_raise = raise;
    planned_access = access;
  endtask

  // the planned transfer, with an assertion that its request and access fall where planned
  task automatic start_planned(input bit write, input bit [7:0] address, input bit [31:0] data);
    planned_done = 1'b0;
    fork
      begin
        bit [31:0] read_data;
        bit completed;
        #(planned_raise - $realtime - 1.0);
        @(negedge cfg_clk);
        reg_access(write, address, data, read_data, completed, 1'b0, 1'b1);
        if (!completed) fail($sformatf("planned access to 0x%02h not completed", address));
        planned_data = read_data;
        planned_done = 1'b1;
      end
      begin
        realtime raised;
        @(request_raised);
        raised = $realtime;
        repeat (2) @(posedge cfg_clk);
        repeat (2) @(posedge clk);
        @(negedge clk);
        planned_accesses++;
        assert (raised > planned_raise - 0.01 && raised < planned_raise + 0.01 && int'(cycle) == planned_access)
          else fail($sformatf("bench: access to 0x%02h in cycle %0d from a request at %0.3f ns, planned for cycle %0d from %0.3f ns",
                              address, cycle, raised, planned_access, planned_raise));
      end
    join_none
  endtask

  // a beat at the pins in cycle `at`, left there until the next beat or pins_quiet
  task automatic beat_at(input int at, input bit [1:0] slot, input bit [95:0] data);
    if (int'(cycle) >= at) begin
      fail($sformatf("bench: beat planned for cycle %0d in cycle %0d", at, cycle));
      return;
    end
    while (int'(cycle) < at) @(negedge clk);
    smp_valid <= 1'b1;
    smp_slot <= slot;
    smp_data <= data;
    beat_pending = 1'b1;
  endtask

  // a whole frame whose slot-3 beat is at the pins in cycle `last`
  task automatic frame_ending_at(input int last, input bit [23:0] sample);
    for (int s = 0; s < 4; s++) beat_at(last - 3 + s, 2'(s), frame_beat(2'(s), sample));
    pins_quiet();
  endtask

  // A slot error or an overrun of a beat at the pins in cycle c reaches its STATUS bit in cycle c + 2, and the
  // bit reads 1 from cycle c + 3 on. Reads on either side of that cycle confirm the plan, then W1C writes meet
  // the set one cycle ahead, in the same cycle (three times, at different phases of cfg_clk) and one cycle after.
  task automatic status_meeting_trials(input bit overrun);
    bit [31:0] bit_mask;
    bit seen;
    int offsets [5] = '{-1, 0, 0, 0, 1};
    bit_mask = overrun ? StOverrun : StSlotError;
    for (int offset = -1; offset <= 0; offset++) begin
      reg_write(RegStatus, bit_mask);
      plan_access(int'(cycle) + 10);
      start_planned(1'b0, RegStatus, 32'h0);
      if (overrun) frame_ending_at(planned_access - 2 + offset, 24'h0);
      else begin
        beat_at(planned_access - 2 + offset, 2'd3, 96'h0);
        pins_quiet();
      end
      wait (planned_done);
      seen = (planned_data & bit_mask) != 0;
      if (seen != (offset < 0))
        fail($sformatf("%s set %0d cycle(s) from a STATUS read: read %b", overrun ? "OVERRUN" : "SLOT_ERROR", offset, seen));
      if (!overrun) slot_error_expected = 1'b1;
    end
    foreach (offsets[i]) begin
      reg_write(RegStatus, bit_mask);
      plan_access(int'(cycle) + 10);
      start_planned(1'b1, RegStatus, bit_mask);
      if (overrun) frame_ending_at(planned_access - 2 + offsets[i], 24'h0);
      else begin
        beat_at(planned_access - 2 + offsets[i], 2'd3, 96'h0);
        pins_quiet();
      end
      wait (planned_done);
      send_idle(4);
      if (overrun) begin
        status_expect(offsets[i] >= 0 ? StOverrun : 32'h0, StOverrun,
                      $sformatf("OVERRUN set %0d cycle(s) from its W1C write", offsets[i]));
      end else begin
        slot_error_expected = offsets[i] >= 0;
        status_expect(32'h0, 32'h0, $sformatf("SLOT_ERROR set %0d cycle(s) from its W1C write", offsets[i]));
      end
    end
  endtask

  // an overrun one cycle ahead of, in, and one cycle after an OVERRUN_COUNT write
  task automatic overrun_count_meeting_trials();
    for (int offset = -1; offset <= 1; offset++) begin
      plan_access(int'(cycle) + 10);
      start_planned(1'b1, RegOverrunCount, random_word());
      frame_ending_at(planned_access - 2 + offset, 24'h0);
      wait (planned_done);
      send_idle(4);
      reg_expect(RegOverrunCount, offset >= 0 ? 32'h1 : 32'h0, 32'hFFFF,
                 $sformatf("overrun %0d cycle(s) from an OVERRUN_COUNT write", offset));
    end
  endtask

  // GAIN_MAX around a decision
  // Every point ends by DWELL_MAX = 1 at the end of its first frame, whose last estimates form in the first
  // steps of the next frame. The samples are 0, so the compressor gives GAIN_MAX as the next gain. The
  // decision's cycle is found from STATUS.TIMEOUT, then GAIN_MAX is written on either side of it.
  int        decision_delay = -1;
  int unsigned point_frame_pin = 0;

  // the frame after a point's only frame, with a STATUS read or a register write landing `offset` cycles after
  // its slot-3 beat, then the point's records
  task automatic decision_trial(input bit write, input bit [7:0] address, input int offset, input bit [31:0] value,
                                output bit [31:0] read_data);
    int records_before;
    records_before = records_received;
    plan_access(int'(point_frame_pin) + 200 + offset);
    if (planned_access - offset - 3 <= int'(cycle) + 1) plan_access(int'(cycle) + offset + 8);
    start_planned(write, write ? address : RegStatus, write ? value : 32'h0);
    frame_ending_at(planned_access - offset, 24'h0);
    point_frame_pin = planned_access - offset;
    wait (planned_done);
    read_data = planned_data;
    wait_records(records_before + 32, 20_000);
  endtask

  // the next point takes effect at the following arrival with the gain the compressor set
  task automatic next_point(input bit [15:0] gain);
    gain_max_at_start = gain;
    while (int'(cycle) < int'(point_frame_pin) + 200) send_idle(1);
    send_frame();
    point_frame_pin = cycle;
    pins_quiet();
    record_gain_later = gain;
    reg_expect(RegGain, gain, 32'hFFFF, "GAIN of the next point");
    reg_write(RegStatus, StTimeout);
  endtask

  task automatic gain_max_trials();
    bit [31:0] data;
    bit [15:0] old_max;
    bit [15:0] new_max;
    int low;
    int high;
    int middle;
    int offsets [8] = '{-2, -1, 0, 1, 4, 12, 18, 30};

    load_sweep(8'hC0, 40, 1'b1, 30'(random_word()), -1);
    reg_write(RegDwellSettle, 16'hFFFF);
    reg_write(RegDwellMax, 1);
    reg_write(RegGainStart, random_range(16'h0100, 16'hFFFF));
    reg_write(RegGainMax, random_range(16'h0100, 16'hFFFF));
    reg_write(RegStartPoint, 8'hC0);
    record_mode = RecordZero;
    input_mode = 0;
    zero_channels = 16'h0;
    track_enable = 1'b1;
    reg_write(RegControl, CtlCompEn | CtlStart);
    send_frame();
    point_frame_pin = cycle;
    pins_quiet();

    // the smallest access offset that sees TIMEOUT is one past the decision
    low = 0;
    high = 96;
    decision_trial(1'b0, RegStatus, high, 32'h0, data);
    if (!data[5]) fail("no decision within 96 cycles of the next frame");
    next_point(reg_field16(RegGainMax));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      decision_trial(1'b0, RegStatus, middle, 32'h0, data);
      if (data[5]) high = middle;
      else low = middle;
      next_point(reg_field16(RegGainMax));
    end
    decision_delay = high - 1;
    $display("GAIN_MAX trials: decision %0d cycles after the next frame's slot-3 beat", decision_delay);

    // a write ahead of the decision is used, one in its cycle or later is not
    foreach (offsets[i]) begin
      old_max = reg_field16(RegGainMax);
      do new_max = 16'(random_range(16'h0100, 16'hFFFF)); while (new_max == old_max);
      decision_trial(1'b1, RegGainMax, decision_delay + offsets[i], {16'h0, new_max}, data);
      next_point(offsets[i] < 0 ? new_max : old_max);
    end
    reg_write(RegControl, CtlStop);
    send_frames(2, 130, 140);
  endtask

  // COMP_TARGET and COMP_EN around a decision
  // The control channel (5) carries a constant 1024 LSB sample in the points' frames and the reference channel
  // none, so the records stay REF_ZERO and the compressor sees a magnitude above zero. COMP_TARGET 0xFFFFFF then
  // gives GAIN_MAX, and 0 gives a gain of 0. A write ahead of the decision is used, one in its cycle or later is
  // not. The sweep starts again at GAIN_START where the point's gain would not tell the outcomes apart.
  task automatic comp_trial(input bit restart, input bit comp, input bit [7:0] address, input bit [31:0] value,
                            input int offset, input bit [15:0] used, input bit [15:0] unused_gain);
    bit [31:0] data;
    int misses;
    set_register(RegCompTarget, 32'hFF_FFFF);
    if (restart) begin
      while (int'(cycle) < int'(point_frame_pin) + 200) send_idle(1);
      reg_write(RegControl, (comp ? CtlCompEn : 32'h0) | CtlStart);
      send_frame();
      point_frame_pin = cycle;
      pins_quiet();
    end
    decision_trial(1'b1, address, decision_delay + offset, value, data);

    // the bench's point tracking takes the next gain from next_point
    comp_at_start = 1'b1;
    misses = errors;
    next_point(offset < 0 ? used : unused_gain);
    if (errors > misses) $display("  in the trial of register 0x%02h written with %06h %0d cycles from the decision", address, value, offset);
  endtask

  task automatic comp_trials();
    bit [15:0] start;
    bit [15:0] most;

    most = reg_field16(RegGainMax);
    do start = 16'(random_range(16'h0100, 16'hFFFF)); while (start == most);
    reg_write(RegGainStart, start);
    reg_write(RegChannels, 32'h0000_0500);
    zero_channels = ~16'h0020;
    input_mode = 1;
    input_phase = 30'h1000_0000;
    input_freq = 30'h0;
    input_gain = 16'h0008;

    // COMP_TARGET from 0xFFFFFF to 0
    comp_trial(1'b1, 1'b1, RegCompTarget, 32'h0, 0, 16'h0, most);
    comp_trial(1'b0, 1'b1, RegCompTarget, 32'h0, 40, 16'h0, most);
    comp_trial(1'b0, 1'b1, RegCompTarget, 32'h0, -1, 16'h0, most);

    // COMP_EN cleared and set
    comp_trial(1'b1, 1'b1, RegControl, 32'h0, -1, start, most);
    comp_trial(1'b0, 1'b0, RegControl, CtlCompEn, 0, most, start);
    comp_trial(1'b0, 1'b1, RegControl, 32'h0, 0, start, most);
    comp_trial(1'b1, 1'b0, RegControl, CtlCompEn, -1, most, start);

    reg_write(RegControl, CtlStop);
    send_frames(2, 130, 140);
    input_mode = 0;
    zero_channels = 16'h0;
  endtask

  // register writes that meet hardware events on a planned cycle, after a core reset on the loaded tables
  task automatic meeting_trials();
    core_reset_pulse(3);
    send_idle(70);
    drive_from_case = 1'b0;
    model_on = 1'b0;
    keep_arrivals = 1'b0;
    ready_percent = 100;
    status_meeting_trials(1'b0);
    gain_max_trials();
    comp_trials();
    send_idle(500);
    $display("meeting trials: %0d accesses on a planned cycle", planned_accesses);
  endtask

  // START written while a frame arrives, the arrival one cycle later in each trial, from just before the start
  // pulse to just after the point's word is back. The point takes effect at that arrival or at the next with its
  // own word and end bit, so every sweep gives the same two points (0x60, then 0x61, which ends the sweep).
  task automatic start_arrival_trials(input int first_offset, input int last_offset);
    bit [31:0] unused;
    bit completed;
    int beats_before;
    core_reset_pulse(3);
    send_idle(70);
    record_mode = RecordZero;
    input_mode = 0;
    track_enable = 1'b0;
    zero_channels = 16'h0;
    load_sweep(8'h60, 2, 1'b0, 30'h0, 8'h61);
    reg_write(RegDwellSettle, 1);
    reg_write(RegDwellSpacing, 2);
    reg_write(RegDwellMax, 1);
    reg_write(RegGainStart, 0);
    reg_write(RegStartPoint, 8'h60);
    traffic_mode = 1'b1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      beats_before = records_received;

      // the request rises at a falling edge of cfg_clk early in a clk period, so that the start pulse keeps one
      // distance to it in every trial
      do @(posedge cfg_clk); while (clk_phase($realtime + CfgPeriod / 2.0) >= clk_rise_period / 4.0);
      fork
        reg_access(1'b1, RegControl, CtlStart, unused, completed, 1'b0, 1'b1);
        begin
          @(request_raised);
          repeat (offset) @(posedge clk);
          send_frame();
          send_idle(random_range(126, 136) - 4);
        end
      join
      send_frames(6, 130, 140);
      pins_quiet();
      wait_records(beats_before + 64, 5_000);
      send_idle(200);
      if (records_received != beats_before + 64 || points_received != 2)
        fail($sformatf("START with an arrival %0d cycles after the request: %0d points of records, expected 2 (60 and 61)",
                       offset, points_received));
      status_expect(StDone | StTimeout, StRunning | StDone | StTimeout, $sformatf("two points, arrival offset %0d", offset));
      reg_write(RegStatus, StDone | StTimeout);
      running_expected = 1'b0;
    end
    traffic_mode = 1'b0;
  endtask

  // channel, kind, slot-3 offset, limit variant and sign of every abort trial
  int trial_channel [21] = '{0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11, 9, 0, 7, 12, 14};
  int trial_kind [21] = '{AbPlain, AbChange, AbStall, AbMidRamp, AbChange, AbOverrun, AbPlain, AbChange, AbIdle,
                          AbChange, AbStartStop, AbChange, AbPlain, AbMidRamp, AbChange, AbStall, AbChange, AbOverrun,
                          AbClearRamp, AbClearRamp, AbClearBeat};
  int trial_delta [21] = '{0, 2, 0, 0, 4, 0, 0, 5, 0, 0, 0, 6, 0, 0, 3, 0, 4, 0, 0, 0, 0};
  int trial_variant [21] = '{0, 1, 1, 1, 0, 1, 4, 1, 1, 1, 2, 1, 3, 3, 1, 0, 1, 1, 1, 0, 1};
  bit trial_negative [21] = '{0, 1, 0, 1, 0, 1, 0, 0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 1};

  task automatic run_abort();
    int low;
    power_up();
    load_quarter_table();
    reg_write(RegTableAddr, 32'h0F0);
    for (int i = 0; i < 16; i++) reg_read(RegTableData, low);
    load_sweep(8'h30, 48, 1'b0, 30'h0, 8'h5F);
    check_sweep_readback(8'h30, 4);

    foreach (trial_channel[t]) abort_trial(trial_channel[t], trial_kind[t], trial_delta[t], trial_variant[t], trial_negative[t]);
    sweep_end_trial(8'h5F);
    stop_trial();
    start_arrival_trials(1, 7);
    table_traffic_trial();
    cause_trials();

    abort_figure();
  endtask

  // every abort of the run has the same latency
  task automatic abort_figure();
    int low;
    int high;
    if (abort_latency.size() == 0) begin
      fail("no abort latency measured");
      return;
    end
    low = abort_latency[0];
    high = abort_latency[0];
    foreach (abort_latency[i]) begin
      if (abort_latency[i] < low) low = abort_latency[i];
      if (abort_latency[i] > high) high = abort_latency[i];
    end
    $display("abort: %0d aborts measured, latency %0d to %0d cycles", abort_latency.size(), low, high);
    $display("FIGURE abort_cycles %0d", high);
    if (low != high) fail("abort latency differs between cases");
    if (high > AbortLatencyMax) fail($sformatf("abort latency %0d exceeds %0d cycles", high, AbortLatencyMax));
  endtask

  // results held back, then frames faster than the lanes
  task automatic run_stall(input bit stall_part, input bit overrun_part);
    bit [31:0] data;
    bit [31:0] earlier;
    bit [31:0] counts [$];
    bit [29:0] freq;
    bit [3:0] reference;
    bit [15:0] gain;
    int steady;
    int unsigned start_cycle;
    int lanes_most;
    bit ok;

    // the model's drive-only case with res_ready held low throughout
    if (stall_part) begin
      load_case("drive_only", ok);
      if (!ok) return;
      power_up();
      ready_percent = 0;
      drive_from_case = 1'b1;
      record_mode = RecordCase;
      drive_index = 0;
      record_index = 0;
      play_stimulus("drive_only");
      finish_case("drive_only");
      drive_from_case = 1'b0;
    end

    power_up();
    load_quarter_table();
    freq = 30'(random_word());
    load_sweep(8'hF4, 40, 1'b1, freq, -1);
    check_sweep_readback(8'hFC, 8);
    reference = 4'(random_word());
    gain = 16'(random_range(16'h1000, 16'hFFFF));
    reg_write(RegChannels, {20'h0, 4'(random_word()), 4'h0, reference});
    reg_write(RegDwellSettle, 3);
    reg_write(RegDwellSpacing, 2);
    reg_write(RegDwellMax, 10);
    reg_write(RegConvTol, random_range(4, 400));
    reg_write(RegGainStart, gain);
    reg_write(RegStartPoint, 8'hF4);
    zero_channels = 16'(random_word()) & ~(16'h1 << reference);
    input_mode = 1;
    input_freq = freq;
    input_phase = 30'(random_word());
    input_gain = 16'(random_range(16'h0800, 16'h6000));
    record_mode = RecordSame;
    record_drops = 1'b0;
    track_enable = 1'b0;
    reg_write(RegControl, CtlStart);
    send_frames(30, 130, 140);
    status_expect(StRunning, StRunning | StDone | StOverrun, "sweep running");
    reg_expect(RegGain, gain, 32'hFFFF, "GAIN of the sweep");
    reg_expect(RegOverrunCount, 32'h0, 32'hFFFF, "no overruns at 130 to 140 cycles a frame");
    if (points_received == 0) fail("no records ahead of the stall");

    if (stall_part) begin
      // every frame overruns once the lanes wait for the results
      ready_percent = 0;
      record_drops = 1'b1;
      steady = 0;
      counts.push_back(32'h0);
      for (int batch = 0; batch < 24 && steady < 3; batch++) begin
        send_frames(20, 130, 140);
        reg_read(RegOverrunCount, data);
        if (data[15:0] - counts[counts.size() - 1][15:0] == 16'd20) steady++;
        else if (steady > 0) fail($sformatf("stalled frame store: %0d overruns in 20 arrivals", data[15:0] - counts[counts.size() - 1][15:0]));
        counts.push_back(data);
      end
      if (steady < 3) fail("the lanes never stopped with res_ready low");
      status_expect(StRunning | StOverrun, StRunning | StOverrun, "overruns while stalled");

      // OVERRUN_COUNT up to its limit with frames back to back, then frames that find it there
      reg_read(RegOverrunCount, data);
      send_frames(16'hFFFD - int'(data[15:0]), 4, 4);
      reg_expect(RegOverrunCount, 32'hFFFD, 32'hFFFF, "OVERRUN_COUNT short of its limit");
      send_frames(2, 4, 4);
      reg_expect(RegOverrunCount, 32'hFFFF, 32'hFFFF, "OVERRUN_COUNT at its limit");
      reg_write(RegStatus, StOverrun);
      status_expect(StRunning, StRunning | StOverrun, "OVERRUN cleared with the count at its limit");
      send_frames(3, 4, 4);
      reg_expect(RegOverrunCount, 32'hFFFF, 32'hFFFF, "OVERRUN_COUNT stays at its limit");
      status_expect(StRunning | StOverrun, StRunning | StOverrun, "OVERRUN set again with the count at its limit");
      status_meeting_trials(1'b1);
      reg_expect(RegOverrunCount, 32'hFFFF, 32'hFFFF, "OVERRUN_COUNT after the W1C trials");
      overrun_count_meeting_trials();

      reg_read(RegPoint, earlier);
      send_frames(5, 130, 140);
      reg_expect(RegPoint, earlier, 32'hFF, "POINT while the lanes are stopped");
      reg_write(RegStatus, StOverrun);
      status_expect(StRunning, StRunning | StOverrun, "OVERRUN cleared");
      send_frames(2, 130, 140);
      status_expect(StRunning | StOverrun, StRunning | StOverrun, "OVERRUN set again");
      reg_write(RegOverrunCount, random_word());
      reg_expect(RegOverrunCount, 32'h0, 32'hFFFF, "OVERRUN_COUNT cleared by a write");
      send_frames(7, 130, 140);
      reg_expect(RegOverrunCount, 32'd7, 32'hFFFF, "one overrun for each stalled arrival");

      // release: records resume with consistent headers
      earlier = points_received;
      ready_percent = 100;
      send_frames(40, 130, 140);
      if (points_received <= earlier) fail("no records after res_ready returned");
    end

    if (overrun_part) begin
      record_drops = 1'b1;
      reg_read(RegOverrunCount, earlier);
      reg_write(RegStatus, StOverrun);
      start_cycle = cycle;
      send_frames(60, 40, 48);
      send_frames(8, 4, 4);
      pins_quiet();
      lanes_most = int'(cycle - start_cycle) / FrameCycles + 4;
      reg_read(RegOverrunCount, data);
      if (int'(data[15:0] - earlier[15:0]) < 68 - lanes_most)
        fail($sformatf("%0d overruns for 68 arrivals in %0d cycles", data[15:0] - earlier[15:0], cycle - start_cycle));
      status_expect(StRunning | StOverrun, StRunning | StOverrun, "overruns with fast frames");

      // a slot error drops its frame without counting an overrun
      send_idle(4000);
      reg_read(RegOverrunCount, earlier);
      reg_write(RegStatus, StOverrun | StSlotError);
      send_beat(2'd0, frame_beat(2'd0, 24'h0));
      send_beat(2'd1, frame_beat(2'd1, 24'h0));
      send_beat(2'd3, frame_beat(2'd3, 24'h0));
      send_idle(150);
      send_beat(2'd1, frame_beat(2'd1, 24'h0));
      send_beat(2'd2, frame_beat(2'd2, 24'h0));
      send_beat(2'd3, frame_beat(2'd3, 24'h0));
      send_idle(150);
      send_frames(3, 130, 140);
      status_expect(StRunning, StRunning | StOverrun, "slot errors");
      reg_expect(RegOverrunCount, earlier, 32'hFFFF, "slot errors are no overruns");
      reg_write(RegStatus, StSlotError);
      status_expect(StRunning, StRunning, "SLOT_ERROR cleared");
    end

    // restart at START_POINT, then STOP
    send_frames(6, 130, 140);
    reg_write(RegControl, CtlStart);
    send_frames(25, 130, 140);
    reg_write(RegControl, CtlStop);
    send_frames(3, 130, 140);
    status_expect(32'h0, StRunning | StDone, "after STOP");
    reg_expect(RegGain, 32'h0, 32'hFFFF, "GAIN after STOP");
    send_idle(3000);
    $display("stall: %0d arrivals, %0d drive samples, %0d record beats", arrivals, drive_pulses, records_received);

    // aborts with the lanes stopped by the results, with overruns, and in a running sweep
    if (stall_part) begin
      load_sweep(8'h30, 24, 1'b0, 30'h0, -1);
      abort_trial(6, AbStall, 0, 1, 1'b0);
      abort_trial(11, AbOverrun, 0, 0, 1'b1);
      abort_trial(1, AbPlain, 0, 1, 1'b0);
      abort_figure();
    end
  endtask

  // abort cause registers
  // The expected contents are kept as events by core cycle. A take loads the beat whose trip the drive takes, from
  // the cycle in which drv_abort rises or a new ramp starts. An ABORT_CLEAR written in cycle c clears both from
  // cycle c + 3, when drv_abort falls, unless a new abort starts in that cycle, and a core reset clears them at
  // once. Every read of either register is made on a planned cycle and compared with the value of that cycle.
  typedef struct packed {
    bit        valid;
    bit [15:0] channels;
    bit [23:0] level;
  } cause_t;

  typedef struct packed {
    int unsigned from;
    bit          take;
    bit          unsure;
    cause_t      value;
  } cause_event_t;

  typedef struct packed {
    int unsigned pin;
    cause_t      value;
  } beat_cause_t;

  cause_event_t cause_events [$];
  beat_cause_t  beat_causes [$];
  int           core_resets = 0;
  int           cause_clear_access = -1;
  int           cause_reads = 0;
  int           cause_takes = 0;
  int           cause_clears = 0;
  bit           abort_pins [64];

  // drv_abort by cycle, for the VALID bit of each read
  always @(posedge clk) abort_pins[cycle % 64] = drv_abort === 1'b1;

  function automatic cause_t cause_of_beat(input bit [1:0] slot, input bit [95:0] data);
    cause_t cause;
    int level;
    cause = '0;
    for (int i = 0; i < 4; i++) begin
      level = magnitude_of(data[24 * i +: 24]);
      if (level > limit_of(4 * slot + i)) begin
        cause.valid = 1'b1;
        cause.channels[4 * slot + i] = 1'b1;
        if (level > int'(cause.level)) cause.level = 24'(level);
      end
    end
    return cause;
  endfunction

  function automatic void cause_beat(input bit [1:0] slot, input bit [95:0] data, input int unsigned pin);
    beat_cause_t entry;
    while (beat_causes.size() > 0 && beat_causes[0].pin + 16 < pin) void'(beat_causes.pop_front());
    entry.pin = pin;
    entry.value = cause_of_beat(slot, data);
    if (entry.value.valid) beat_causes.push_back(entry);
  endfunction

  // events in cycle order, a take after a clear of the same cycle
  function automatic void cause_insert(input cause_event_t entry);
    int at;
    foreach (cause_events[i]) begin
      if (cause_events[i].take != entry.take && (cause_events[i].unsure || entry.unsure) &&
          cause_events[i].from + 1 >= entry.from && entry.from + 1 >= cause_events[i].from)
        fail($sformatf("bench: a take in cycle %0d meets an ABORT_CLEAR of no exactly known cycle", entry.from));
    end
    at = cause_events.size();
    while (at > 0 && (cause_events[at - 1].from > entry.from ||
                      (cause_events[at - 1].from == entry.from && cause_events[at - 1].take && !entry.take))) at--;
    cause_events.insert(at, entry);
  endfunction

  // the drive model's take, in the cycle in which it expects drv_abort to rise
  function automatic void cause_take();
    cause_event_t entry;
    int unsigned pin;
    pin = cycle - AbortLatency;
    entry = '0;
    entry.from = cycle;
    entry.take = 1'b1;
    foreach (beat_causes[i]) if (beat_causes[i].pin == pin) entry.value = beat_causes[i].value;
    if (!entry.value.valid) fail($sformatf("bench: no over-limit beat in cycle %0d for the abort in %0d", pin, cycle));
    cause_insert(entry);
    cause_takes++;
  endfunction

  function automatic void cause_reset();
    cause_events.delete();
    beat_causes.delete();
    core_resets++;
  endfunction

  function automatic cause_t cause_at(input int unsigned at);
    cause_t value;
    value = '0;
    foreach (cause_events[i]) begin
      if (cause_events[i].from > at) break;
      value = cause_events[i].take ? cause_events[i].value : cause_t'(0);
    end
    return value;
  endfunction

  function automatic bit [31:0] cause_word(input bit [7:0] address, input cause_t cause);
    return address == RegAbortCause ? {cause.valid, 15'h0, cause.channels} : {8'h0, cause.level};
  endfunction

  function automatic string cause_name(input bit [7:0] address);
    return address == RegAbortCause ? "ABORT_CAUSE" : "ABORT_LEVEL";
  endfunction

  function automatic string cause_text(input cause_t cause);
    return $sformatf("VALID %b, channels %04h, level %06h", cause.valid, cause.channels, cause.level);
  endfunction

  // ABORT_CLEAR writes, at the access cycle that the request's timing gives
  // Without the planner's margin of 0.3 ns an access is marked unsure, and a take next to it fails the run.
  always @(posedge reg_req) begin
    realtime raised;
    int cfg_resets;
    int resets;
    int access;
    bit unsure;
    cause_event_t entry;
    raised = $realtime;
    cfg_resets = host_resets;
    resets = core_resets;
    @(negedge clk);
    access = int'(cycle) + int'($floor((raised + 1.5 * CfgPeriod - clk_rise_time) / clk_rise_period)) + 2;
    unsure = access_cycle_of(raised) < 0;
    if (reg_we === 1'b1 && reg_addr === RegControl && reg_wdata[2] === 1'b1) begin
      wait (reg_ack === 1'b1 || reg_req !== 1'b1);
      if (reg_ack === 1'b1 && host_resets == cfg_resets && core_resets == resets) begin
        entry = '0;
        entry.from = access + 3;
        entry.unsure = unsure;
        cause_insert(entry);
        cause_clear_access = access;
        cause_clears++;
      end
    end
  end

  // one read on a planned cycle
  task automatic cause_read(input bit [7:0] address, input string what);
    bit [31:0] expected;
    plan_access(int'(cycle) + 3);
    start_planned(1'b0, address, 32'h0);
    wait (planned_done);
    expected = cause_word(address, cause_at(planned_access));
    cause_reads++;
    if (planned_data !== expected)
      fail($sformatf("%s: %s read %08h in cycle %0d, expected %08h", what, cause_name(address), planned_data, planned_access,
                     expected));
    if (address == RegAbortCause && planned_data[31] !== abort_pins[planned_access % 64])
      fail($sformatf("%s: ABORT_CAUSE VALID %b in cycle %0d with drv_abort %b", what, planned_data[31], planned_access,
                     abort_pins[planned_access % 64]));
  endtask

  task automatic cause_expect(input string what);
    cause_read(RegAbortCause, what);
    cause_read(RegAbortLevel, what);
  endtask

  // beats with the lanes of `over` above their limits, -2^23 now and then, and every other lane within its limit,
  // at its limit's negative at times
  function automatic bit [95:0] cause_beat_data(input bit [1:0] slot, input bit [3:0] over);
    bit [95:0] data;
    int limit;
    int level;
    for (int i = 0; i < 4; i++) begin
      limit = limit_of(4 * slot + i);
      if (over[i] && (limit >= 8388607 || random_word() % 6 == 0)) level = 8388608;
      else if (over[i]) level = random_range(limit + 1, limit + 1 + (8388607 - limit) / 2);
      else if (random_word() % 4 == 0) level = limit > 8388607 ? 8388607 : limit;
      else level = random_range(limit / 2, limit > 8388607 ? 8388607 : limit);
      data[24 * i +: 24] = level == 8388608 ? 24'h80_0000 : random_word() % 2 == 1 ? 24'(-level) : 24'(level);
    end
    return data;
  endfunction

  // a frame with the over-limit lanes in beat `slot`, and more in the beats after it if `later`
  function automatic bit [383:0] cause_frame(input bit [1:0] slot, input bit [3:0] over, input bit later);
    bit [383:0] frame;
    for (int s = 0; s < 4; s++)
      frame[96 * s +: 96] = cause_beat_data(2'(s), s == slot ? over : later && s > slot ? 4'(random_range(1, 15)) : 4'h0);
    return frame;
  endfunction

  task automatic send_frame_at(input int at, input bit [1:0] slot, input bit [383:0] frame);
    for (int s = 0; s < 4; s++) beat_at(at - slot + s, 2'(s), frame[96 * s +: 96]);
    pins_quiet();
  endtask

  // an abort from beat `slot` of a frame, checked once it is in force
  task automatic cause_abort(input bit [1:0] slot, input bit [3:0] over, input string what);
    pins_quiet();
    send_frame_at(int'(cycle) + 2 + slot, slot, cause_frame(slot, over, 1'b1));
    send_idle(AbortLatency + 2);
    if (!aborted) fail($sformatf("%s: no abort", what));
    cause_expect(what);
  endtask

  // A read made 5 cycles after the over-limit beat's cycle, the cycle before drv_abort rises, returns the value
  // from before the abort, and one made a cycle later the new value. Over-limit beats follow in the same frame.
  task automatic cause_load_trial(input bit [7:0] address, input int delay, input bit [1:0] slot, input bit [3:0] over);
    bit [383:0] frame;
    bit [31:0] expected;
    string what;
    what = $sformatf("%s read %0d cycles after the over-limit beat", cause_name(address), delay);
    frame = cause_frame(slot, over, 1'b1);
    pins_quiet();
    wait (host_finished == host_issued && reg_ack === 1'b0);
    @(negedge clk);
    plan_access(int'(cycle) + 12);
    start_planned(1'b0, address, 32'h0);
    send_frame_at(planned_access - delay, slot, frame);
    wait (planned_done);
    expected = delay >= AbortLatency ? cause_word(address, cause_of_beat(slot, frame[96 * slot +: 96])) : 32'h0;
    if (cause_word(address, cause_at(planned_access)) !== expected)
      fail($sformatf("bench: %s: expected %08h, the event list gives %08h", what, expected,
                     cause_word(address, cause_at(planned_access))));
    cause_reads++;
    if (planned_data !== expected)
      fail($sformatf("%s: read %08h in cycle %0d, expected %08h", what, planned_data, planned_access, expected));
    $display("%s, in cycle %0d: %08h", what, planned_access, planned_data);
    send_idle(4);
    cause_expect(what);
    abort_clear();
  endtask

  // one over-limit beat `offset` cycles from the cycle of an ABORT_CLEAR write, with an abort in force ahead of it
  // or none. Both registers end up holding the beat if it is at the pins 3 cycles ahead of the write or later, and
  // read 0 otherwise. With no abort in force, a beat 4 ahead starts an abort of one cycle, which the write ends.
  // The clear lowers drv_abort in the third cycle after the write, so the bench's model leaves the abort state
  // there. Beats of slot 3 are not used, because their frame's drive sample would come in that cycle for a beat
  // 7 cycles ahead.
  task automatic cause_clear_trial(input int offset, input bit active);
    bit [383:0] frame;
    bit [1:0] slot;
    int access;
    cause_t beat_cause;
    cause_t outcome;
    string what;

    what = $sformatf("over-limit beat %0d cycle(s) from ABORT_CLEAR", offset);
    if (active) what = {what, " during an abort"};
    if (active) cause_abort(2'(random_range(0, 3)), 4'(random_range(1, 15)), {what, ", first abort"});
    slot = 2'(random_range(0, 2));
    frame = cause_frame(slot, 4'(random_range(1, 15)), 1'b0);
    beat_cause = cause_of_beat(slot, frame[96 * slot +: 96]);
    pins_quiet();
    wait (host_finished == host_issued && reg_ack === 1'b0);
    @(negedge clk);
    plan_access(int'(cycle) + 12 + (offset < 0 ? -offset : 0));
    access = planned_access;
    start_planned(1'b1, RegControl, reg_shadow[RegControl] | CtlAbortClear);
    fork
      begin
        while (int'(cycle) < access + 3) @(negedge clk);
        aborted = 1'b0;
        ramp_active = 1'b0;
      end
    join_none
    send_frame_at(access + offset, slot, frame);
    wait (planned_done);
    while (int'(cycle) < access + 4 || int'(cycle) < access + offset + AbortLatency + 2) @(negedge clk);
    if (cause_clear_access != access)
      fail($sformatf("bench: ABORT_CLEAR planned for cycle %0d, taken as cycle %0d", access, cause_clear_access));
    outcome = offset >= -3 ? beat_cause : cause_t'(0);
    if (cause_at(cycle) != outcome)
      fail($sformatf("bench: %s: expected %s, the events give %s", what, cause_text(outcome), cause_text(cause_at(cycle))));
    if (aborted != (offset >= -3) || drv_abort !== aborted) fail($sformatf("%s: drv_abort %b", what, drv_abort));
    cause_expect(what);
    $display("%s in cycle %0d: drv_abort %b, %s", what, access, drv_abort, cause_text(outcome));
    if (aborted) abort_clear();
  endtask

  // a second over-limit beat during the ramp and after it, and writes to both registers, change nothing
  task automatic cause_ramp_trial();
    int trips;
    record_mode = RecordZero;
    track_enable = 1'b1;
    reg_write(RegDwellSettle, 16'hFFFF);
    reg_write(RegGainStart, random_range(16'h4000, 16'hFFFF));
    reg_write(RegStartPoint, 8'h30);
    reg_write(RegControl, CtlStart);
    send_frames(3, 130, 140);
    pins_quiet();
    reg_write(RegRampStep, magnitude_of(drv_data) / 12 + 1);
    cause_abort(2'(random_range(0, 3)), 4'(random_range(1, 15)), "abort during a sweep");
    if (!ramp_active) fail("the abort ramp ended ahead of the second over-limit beat");
    trips = ramp_trips;
    send_frame_at(int'(cycle) + 4, 2'd1, cause_frame(2'd1, 4'hF, 1'b1));
    send_idle(AbortLatency + 2);
    if (ramp_trips == trips) fail("the second over-limit beat did not meet the ramp");
    cause_expect("second over-limit frame during the ramp");
    wait_ramp_done(2000);
    send_frame_at(int'(cycle) + 4, 2'd0, cause_frame(2'd0, 4'hF, 1'b1));
    send_idle(AbortLatency + 2);
    reg_write(RegAbortCause, 32'hFFFF_FFFF);
    reg_write(RegAbortLevel, 32'h0);
    cause_expect("over-limit frame and register writes after the ramp");
    abort_clear();
  endtask

  task automatic cause_trials();
    int limited;
    core_reset_pulse(3);
    send_idle(70);
    record_mode = RecordNone;
    input_mode = 0;
    track_enable = 1'b0;
    zero_channels = 16'h0;
    ready_percent = 100;
    reg_write(RegAbortCause, 32'hFFFF_FFFF);
    reg_write(RegAbortLevel, 32'hFFFF_FFFF);
    cause_expect("after a core reset and writes to both registers");

    // limits of 0x040000 to 0x600000, one of 0x7FFFFF that only -2^23 exceeds
    limited = random_range(0, 15);
    for (int ch = 0; ch < 16; ch++)
      reg_write(RegLimit0 + 8'(ch), ch == limited ? 24'h7F_FFFF : random_range(24'h04_0000, 24'h60_0000));

    cause_load_trial(RegAbortCause, AbortLatency - 1, 2'd3, 4'hF);
    cause_load_trial(RegAbortCause, AbortLatency, 2'(limited / 4), 4'h1 << (limited % 4));
    cause_load_trial(RegAbortLevel, AbortLatency - 1, 2'd0, 4'hA);
    cause_load_trial(RegAbortLevel, AbortLatency, 2'd2, 4'h5);
    for (int active = 1; active >= 0; active--)
      for (int offset = -7; offset <= 2; offset++) cause_clear_trial(offset, active[0]);
    cause_ramp_trial();
    $display("abort cause: %0d reads on a planned cycle, %0d takes, %0d ABORT_CLEAR writes", cause_reads, cause_takes,
             cause_clears);
  endtask

  // a core reset, a configuration reset or both during an abort
  task automatic cause_reset_trial(input bit core, input bit cfg);
    bit [1:0] slot;
    string what;
    if (core && cfg) what = "both resets";
    else if (core) what = "a core reset";
    else what = "a configuration reset";
    slot = 2'(random_range(0, 3));
    for (int i = 0; i < 4; i++) reg_write(RegLimit0 + 8'(4 * slot + i), random_range(24'h04_0000, 24'h60_0000));
    reg_write(RegRampStep, 32'h7F_FFFF);
    cause_abort(slot, 4'(random_range(1, 15)), {"abort ahead of ", what});
    fork
      if (core) core_reset_pulse(3);
      if (cfg) begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        #(3.0 * CfgPeriod);
        cfg_rst_n = 1'b1;
      end
    join
    send_idle(70);
    status_expect(32'h0, 32'h0, {"after ", what, " during an abort"});
    cause_expect({"after ", what, " during an abort"});
    if (aborted) abort_clear();
  endtask

  // register map after a reset
  task automatic check_plain_registers();
    bit [31:0] data;
    for (int a = 0; a < 8'h30; a++) begin
      if (reg_plain[a] && (a < 8'h17 || a >= 8'h20)) reg_read(8'(a), data);
    end
  endtask

  task automatic check_register_map();
    bit [31:0] data;
    bit [7:0] unlisted [10] = '{8'h19, 8'h1E, 8'h1F, 8'h30, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hA5, 8'hFF};
    bit [7:0] address;
    check_plain_registers();
    status_expect(32'h0, StAll, "STATUS after reset");
    reg_expect(RegOverrunCount, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT after reset");
    reg_expect(RegPoint, 32'h0, 32'hFFFF_FFFF, "POINT after reset");
    reg_expect(RegGain, 32'h0, 32'hFFFF_FFFF, "GAIN after reset");

    // unlisted addresses read 0 and ignore writes
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_read(unlisted[i], data);
    end

    // writable bits
    for (int a = 0; a < 8'h30; a++) begin
      address = 8'(a);
      if (!reg_plain[a] || reg_write_mask[a] == 32'h0) continue;
      if (address == RegControl) begin
        reg_write(RegControl, 32'hFFFF_FFF8);
        reg_read(RegControl, data);
        reg_write(RegControl, 32'h0);
        continue;
      end
      reg_write(address, 32'hFFFF_FFFF);
      reg_read(address, data);
      reg_write(address, random_word());
      reg_read(address, data);
    end

    // read-only registers
    reg_write(RegId, 32'h0);
    reg_write(RegPoint, 32'hFFFF_FFFF);
    reg_write(RegGain, 32'hFFFF_FFFF);
    reg_write(RegStatus, 32'hFFFF_FFFF);
    reg_write(RegOverrunCount, 32'hFFFF_FFFF);
    reg_read(RegId, data);
    reg_expect(RegPoint, 32'h0, 32'hFFFF_FFFF, "POINT is read only");
    reg_expect(RegGain, 32'h0, 32'hFFFF_FFFF, "GAIN is read only");
    status_expect(32'h0, StAll, "STATUS bits are read only or W1C");
    reg_expect(RegOverrunCount, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT after a write");

    // table index wraps within its table
    reg_write(RegTableAddr, 32'h0FF);
    reg_write(RegTableData, random_word());
    reg_read(RegTableAddr, data);
    reg_write(RegTableAddr, 32'h1FF);
    reg_write(RegTableDataHi, random_word());
    reg_write(RegTableData, random_word());
    reg_read(RegTableAddr, data);
    reg_write(RegTableDataHi, 32'h0);
    reg_write(RegTableAddr, 32'h1FF);
    reg_read(RegTableData, data);
    reg_read(RegTableAddr, data);
    reg_read(RegTableDataHi, data);
    reg_write(RegTableAddr, 32'h0FF);
    reg_read(RegTableData, data);
    reg_read(RegTableAddr, data);

    // a core reset returns every register
    core_reset_pulse(3);
    send_idle(70);
    check_plain_registers();
  endtask

  // background frames for the reset runs
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_gap_low = 134;
  int traffic_gap_high = 170;
  int unsigned traffic_last = 0;

  task automatic traffic_loop();
    bit [23:0] sample;
    int target;
    forever begin
      wait (traffic_on);
      traffic_busy = 1'b1;
      while (traffic_on && cycle + 4 < traffic_last + traffic_gap_low) send_idle(1);
      if (traffic_on) begin
        sample = next_input();
        if (input_mode == 2) model_inputs();
        for (int s = 0; s < 4; s++) send_beat(2'(s), input_mode == 2 ? model_beat(2'(s)) : frame_beat(2'(s), sample));
        traffic_last = cycle;
        target = random_range(traffic_gap_low, traffic_gap_high);
        send_idle(1);
        while (traffic_on && cycle + 4 < traffic_last + target) send_idle(1);
      end
      traffic_busy = 1'b0;
    end
  endtask

  task automatic traffic_pause();
    traffic_on = 1'b0;
    wait (!traffic_busy);
    traffic_mode = 1'b0;
  endtask

  task automatic traffic_resume();
    traffic_mode = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // raw access for values the shadow cannot predict
  task automatic raw_read(input bit [7:0] address, output bit [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    if (!completed) fail($sformatf("read of 0x%02h not completed", address));
  endtask

  int reset_trials = 0;
  int boundary_trials = 0;

  // a sweep on the model's inputs, set up with the frames held back once the last frame's tests are done;
  // a point's 16 records take about 1,600 cycles of the shared divider, so every point lasts at least 15
  // arrivals and the lanes never wait for the snapshot (kind 1: every point valid, kind 2: every point times
  // out, kind 3: several tests to a point and the compressor on)
  bit sweep_end_allowed = 1'b0;

  task automatic prepare_sweep(input int kind);
    bit [7:0] first;
    bit comp;
    bit quiet;
    int settle;
    int spacing;
    int control;
    traffic_pause();
    traffic_mode = 1'b1;
    if (running_expected) wait_cycles(400);
    reg_write(RegTableAddr, 32'h000);
    reg_write(RegTableData, quarter_sine[0]);
    quiet = kind == 1 || kind == 3 || (kind == 0 && random_word() % 2 == 0);
    settle = random_range(14, 16);
    spacing = kind >= 3 ? random_range(2, 3) : random_range(1, 3);
    set_register(RegDwellSettle, settle);
    set_register(RegDwellSpacing, spacing);
    if (kind >= 3) set_register(RegDwellMax, settle + 6 * spacing);
    else set_register(RegDwellMax, random_range(kind == 1 ? settle + spacing : settle + spacing - 2, settle + 4 * spacing));
    set_register(RegConvTol, kind == 2 ? 0 : quiet || random_word() % 2 == 0 ? 16'hFFFF : random_range(0, 16'h4000));
    for (int h = 0; h < 3; h++)
      set_register(RegHarmLimit2 + 8'(h), kind != 0 || random_word() % 4 != 0 ? 16'hFFFF : random_range(0, 16'h4000));

    // quiet samples stay within 128, so the estimates at two tests differ by less than 0x10000
    random_channels(quiet ? 1 : 16'h3000);
    if (quiet) channel_noise = 0;
    control = random_range(0, 15);
    channel_harmonic[control] = 3'd1;
    if (channel_amplitude[control] == 16'h0 && random_word() % 2 == 0) channel_amplitude[control] = quiet ? 16'd1 : 16'h3000;
    set_register(RegCompTarget, (int'(channel_amplitude[control]) * 128 * random_range(50, 200)) / 100 + 1);
    set_register(RegGainStart, random_range(16'h0100, 16'hFFFF));
    set_register(RegGainMax, random_range(16'h0100, 16'hFFFF));
    set_register(RegChannels, {20'h0, 4'(control), 4'h0, 4'(random_word())});
    first = random_range(8'h20, 8'h24);
    set_register(RegStartPoint, first);

    // a new word for the first point just ahead of START, and in core runs an end bit on the second
    if (random_word() % 3 == 0) begin
      reg_write(RegTableAddr, {23'h0, 1'b1, first});
      reg_write(RegTableDataHi, {16'h0, 1'b0, 15'(random_range(1, 16'h7FFF))});
      reg_write(RegTableData, random_word());
    end
    if (sweep_end_allowed && random_word() % 3 == 0) begin
      reg_write(RegTableAddr, {23'h0, 1'b1, first + 8'd1});
      reg_write(RegTableDataHi, {16'h0, 1'b1, sweep_table[first + 8'd1][46:32]});
      reg_write(RegTableData, sweep_table[first + 8'd1][31:0]);
    end
    comp = kind >= 3 || random_word() % 3 != 0;
    reg_write(RegControl, (comp ? CtlCompEn : 32'h0) | CtlStart);
    traffic_resume();
  endtask

  // a TABLE_DATA write hit by a core reset (and a configuration reset with both)
  task automatic reset_core_trial(input int delay, input int length, input bit both, input int skew);
    bit [31:0] data;
    bit [31:0] fresh;
    bit [31:0] original;
    bit [31:0] unused;
    bit completed;
    bit acked_before;
    realtime reset_at;

    reset_trials++;
    prepare_sweep(0);
    wait_cycles(random_word() % 8 == 0 ? random_range(2500, 5000) : random_range(0, 600));

    // frames pause from the write to the reset release, so no reference is computed from a changing entry
    traffic_pause();
    traffic_mode = 1'b1;
    reg_write(RegTableAddr, 32'h000);
    original = quarter_table[0];
    fresh = random_word();
    if (fresh == original) fresh = ~fresh;
    completed = 1'b0;
    reset_at = 0.0;
    fork
      begin
        if (delay < 0) begin
          @(negedge rst_n);
          repeat (-delay) @(posedge clk);
        end
        reg_access(1'b1, RegTableData, fresh, unused, completed, delay < 0);
      end
      begin
        if (delay >= 0) begin
          @(request_raised);
          repeat (delay) @(posedge clk);
        end
        @(negedge clk);
        reset_at = $realtime;
        fork
          begin
            rst_n = 1'b0;
            repeat (length) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            traffic_resume();
          end
          begin
            if (both) begin
              #(skew * clk_period);
              cfg_rst_n = 1'b0;
              #(3.0 * CfgPeriod);
              cfg_rst_n = 1'b1;
            end
          end
        join
      end
    join
    acked_before = completed && ack_time < reset_at;

    // access in the first cycle after the reset
    reg_known[RegTableAddr] = 1'b0;
    raw_read(RegTableAddr, data);
    if (both && delay >= 0 && data != 32'h0) fail($sformatf("TABLE_ADDR %03h after both resets, expected 000", data));
    if (!both && data != 32'h0 && data != 32'h1) fail($sformatf("TABLE_ADDR %03h after a core reset, expected 000 or 001", data));
    if (acked_before && data != 32'h0) fail("a write acknowledged ahead of the core reset landed again");
    if (delay < 0 && data != 32'h1) fail("a request raised during the reset did not land once after it");
    reg_shadow[RegTableAddr] = data;
    reg_known[RegTableAddr] = 1'b1;

    reg_write(RegTableAddr, 32'h000);
    raw_read(RegTableData, data);
    if (!both && data != fresh) fail($sformatf("quarter entry 0 is %08h after a core reset, expected the held write %08h", data, fresh));
    if (both && data != fresh && data != original) fail($sformatf("quarter entry 0 is %08h, neither old %08h nor new %08h", data, original, fresh));
    if (both && (completed || acked_before) && data != fresh) fail("an acknowledged write did not land");
    quarter_table[0] = data;
    reg_shadow[RegTableAddr] = 32'h001;
    reg_known[RegTableDataHi] = 1'b0;

    status_expect(32'h0, StAll, $sformatf("STATUS after the reset of trial %0d", reset_trials));
    if (slot_error_expected) reg_write(RegStatus, StSlotError);
    if (reset_trials % 10 == 0) begin
      check_plain_registers();
      reg_expect(RegPoint, 32'h0, 32'hFFFF_FFFF, "POINT after the reset");
      reg_expect(RegGain, 32'h0, 32'hFFFF_FFFF, "GAIN after the reset");
      reg_expect(RegOverrunCount, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT after the reset");
    end else begin
      reg_read(8'(random_range(8'h05, 8'h13)), data);
      reg_read(8'(random_range(8'h20, 8'h2F)), data);
    end
  endtask

  // beats around the release of a core reset: taken from the third edge on
  task automatic reset_release_trial(input int shift);
    reset_trials++;
    traffic_pause();
    fork
      core_reset_pulse(3);
      begin
        @(negedge rst_n);
        repeat (shift) @(posedge clk);
        for (int i = 0; i < 8; i++) send_beat(2'(i % 4), 96'h0);
        pins_quiet();
      end
    join
    send_idle(80);
    status_expect(32'h0, StAll, $sformatf("beats around the reset release, shift %0d", shift));
    if (slot_error_expected) reg_write(RegStatus, StSlotError);
    traffic_resume();
  endtask

  // the next point's sweep word is rewritten while the current point is undecided, with the frames held
  // back until the acknowledge, so the point change that follows must use the new word
  task automatic rewrite_next_point();
    bit [7:0] next;
    bit [47:0] entry;
    traffic_pause();
    traffic_mode = 1'b1;
    wait_cycles(300);
    if (point_decided || !track_on) begin
      traffic_resume();
      return;
    end
    next = 8'(track_point + 1);
    entry = {1'b0, 17'(random_range(1, 17'h1FFFF)), 30'(random_word())};
    reg_write(RegTableAddr, {23'h0, 1'b1, next});
    reg_write(RegTableDataHi, {16'h0, entry[47:32]});
    reg_write(RegTableData, entry[31:0]);
    traffic_resume();
  endtask

  // the next frame goes out; when it holds a test, CONV_TOL, a HARM_LIMIT or GAIN_MAX is set first where
  // that test or the compressor's limit changes outcome, and only after a frame that holds no test, because
  // a test in progress may read either value
  task automatic boundary_frame();
    longint keep1 [16][8];
    longint keep2 [16][8];
    bit [23:0] keep_sample [16];
    int keep_frames;
    bit keep_pending;
    int unsigned keep_arrival;
    longint step;
    longint magnitude [4];
    wide_t quotient;
    bit harmonics_pass;
    int target;
    int h;
    longint limit;
    model_inputs();
    if (point_open && !point_decided && point_tested && !(test_pending && test_frame(point_frames)) &&
        test_frame(point_frames + 1)) begin
      // the frame's tests, from a trial update of the filter states
      keep1 = state1;
      keep2 = state2;
      keep_sample = frame_sample;
      keep_frames = point_frames;
      keep_pending = test_pending;
      keep_arrival = test_arrival;
      frame_sample = next_samples;
      process_frame(model_phase);
      step = convergence_step();
      for (int i = 1; i <= 4; i++) magnitude[i - 1] = control_magnitude(i);
      quotient = compressor_quotient();
      state1 = keep1;
      state2 = keep2;
      frame_sample = keep_sample;
      point_frames = keep_frames;
      test_pending = keep_pending;
      test_arrival = keep_arrival;

      harmonics_pass = 1'b1;
      for (int i = 2; i <= 4; i++) if (magnitude[i - 1] * 4096 > 64'sd65535 * magnitude[0]) harmonics_pass = 1'b0;
      h = random_range(2, 4);
      limit = magnitude[0] > 0 ? (magnitude[h - 1] * 4096 + magnitude[0] - 1) / magnitude[0] : 64'sd65536;
      target = random_range(0, 2);
      if (target == 0 && !(step >= 1 && step <= 16'hFFFF && harmonics_pass)) target = 1;
      if (target == 1 && !(step <= 16'hFFFF && limit <= 16'hFFFF)) target = 2;
      if (target == 2 && !(reg_shadow[RegControl][4] && !sweep_table[track_point][47] && step <= 16'hFFFF &&
                           harmonics_pass && quotient > 0 && quotient < 17'h10000)) target = step >= 1 && step <= 16'hFFFF && harmonics_pass ? 0 : 3;
      if (target == 0) begin
        for (int i = 0; i < 3; i++) reg_write(RegHarmLimit2 + 8'(i), 16'hFFFF);
        reg_write(RegConvTol, step - random_range(0, 1));
        boundary_trials++;
      end else if (target == 1) begin
        reg_write(RegConvTol, 16'hFFFF);
        for (int i = 2; i <= 4; i++)
          if (i != h) reg_write(RegHarmLimit2 + 8'(i - 2), magnitude[i - 1] * 4096 > 64'sd65535 * magnitude[0] ? 0 : 16'hFFFF);
        reg_write(RegHarmLimit2 + 8'(h - 2), limit > 0 ? limit - random_range(0, 1) : 0);
        boundary_trials++;
      end else if (target == 2) begin
        reg_write(RegConvTol, 16'hFFFF);
        for (int i = 0; i < 3; i++) reg_write(RegHarmLimit2 + 8'(i), 16'hFFFF);
        reg_write(RegGainMax, int'(quotient) + random_range(quotient > 1 ? -1 : 0, quotient < 16'hFFFF ? 1 : 0));
        boundary_trials++;
      end
    end
    while (cycle + 4 < traffic_last + traffic_gap_low) send_idle(1);
    for (int i = 0; i < 4; i++) send_beat(2'(i), model_beat(2'(i)));
    traffic_last = cycle;
    send_idle(random_range(traffic_gap_low, traffic_gap_high) - 4);
  endtask

  // sweeps whose tests are run at their thresholds
  task automatic boundary_segment(input int points);
    int decided;
    int frames;
    for (int sweep = 0; sweep < 2; sweep++) begin
      prepare_sweep(3);
      traffic_pause();
      traffic_mode = 1'b1;
      decided = model_valid_points + model_timeout_points;
      frames = 0;
      while (model_valid_points + model_timeout_points < decided + points && frames < 40 * points) begin
        boundary_frame();
        frames++;
      end
      traffic_resume();
    end
  endtask

  // table reads that meet the sweep's own accesses to both tables
  task automatic table_readback_burst();
    bit [31:0] data;
    reg_write(RegTableAddr, {23'h0, 1'b1, 8'(track_point)});
    for (int i = 0; i < 4; i++) begin
      reg_read(RegTableData, data);
      reg_read(RegTableDataHi, data);
    end
    reg_write(RegTableAddr, 32'(random_range(0, 255)));
    for (int i = 0; i < 4; i++) reg_read(RegTableData, data);
  endtask

  // a sweep-table write hit by a configuration reset
  task automatic reset_cfg_trial(input real offset, input int variant);
    bit [31:0] data;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] unused;
    bit [31:0] held_value;
    bit [8:0] index;
    bit [8:0] next_index;
    bit completed;
    bit held_done;
    bit landed;
    realtime reset_at;

    reset_trials++;
    index = {1'b1, 8'(8'h80 + reset_trials % 128)};
    next_index = {1'b1, index[7:0] + 8'd1};
    old_word = random_word();
    new_word = ~old_word ^ random_word() & 32'hFFFF_0000;
    held_value = random_range(1, 16'hFFFF);
    // the held write goes to RAMP_PERIOD, which no running point reads
    reg_write(RegTableAddr, index);
    reg_write(RegTableData, old_word);
    reg_write(RegTableAddr, index);
    completed = 1'b0;
    held_done = 1'b0;
    reset_at = 0.0;
    fork
      reg_access(1'b1, RegTableData, new_word, unused, completed);
      begin
        @(request_raised);
        #(offset);
        reset_at = $realtime;
        cfg_rst_n = 1'b0;
        if (variant == 1) begin
          // a request raised and dropped inside the reset must never land
          #(20.0);
          reg_we <= 1'b1;
          reg_addr <= RegGainStart;
          reg_wdata <= random_word();
          reg_req <= 1'b1;
          #(25.0);
          reg_req <= 1'b0;
          #(15.0);
        end else begin
          #(3.0 * CfgPeriod);
        end
        cfg_rst_n = 1'b1;
      end
      begin
        if (variant == 2) begin
          @(negedge cfg_rst_n);
          #(15.0);
          reg_access(1'b1, RegRampPeriod, held_value, unused, held_done, 1'b1);
        end
      end
    join

    // access in the first cycle after the reset
    reg_known[RegTableAddr] = 1'b0;
    raw_read(RegTableAddr, data);
    landed = 1'b0;
    if (data[8:0] == next_index) landed = 1'b1;
    else if (data[8:0] != index) fail($sformatf("TABLE_ADDR %03h after a configuration reset, expected %03h or %03h", data, index, next_index));
    if (completed && ack_time < reset_at && !landed) fail("an acknowledged sweep write was lost");
    reg_write(RegTableAddr, index);
    raw_read(RegTableData, data);
    if (data != (landed ? new_word : old_word))
      fail($sformatf("sweep entry %02h is %08h, expected %08h (%s)", index[7:0], data, landed ? new_word : old_word,
                     landed ? "write landed" : "write lost"));
    sweep_table[index[7:0]][31:0] = landed ? new_word : old_word;
    reg_shadow[RegTableAddr] = {23'h0, next_index};
    reg_shadow[RegTableDataHi] = {16'h0, sweep_table[index[7:0]][47:32]};
    reg_known[RegTableAddr] = 1'b1;
    reg_known[RegTableDataHi] = 1'b1;
    reg_read(RegTableDataHi, data);
    if (variant == 2) begin
      if (!held_done) fail("a request held through the configuration reset was not served");
      else note_write(RegRampPeriod, held_value);
      reg_read(RegRampPeriod, data);
    end
    if (variant == 1) reg_read(RegGainStart, data);
    if (reset_trials % 10 == 0) begin
      check_plain_registers();
      status_expect(StRunning, StRunning | StDone | StOverrun, "STATUS after a configuration reset");
    end
  endtask

  task automatic run_reset(input bit core, input bit cfg);
    int trial;
    int trial_delays [$];
    int trial_lengths [$];
    power_up();
    check_register_map();
    load_quarter_table();
    load_sweep(8'h20, 40, 1'b0, 30'h0, -1);
    record_mode = RecordModel;
    model_on = 1'b1;
    input_mode = 2;
    track_enable = 1'b1;
    zero_channels = 16'h0;
    ready_percent = 80;
    sweep_end_allowed = core;
    traffic_mode = 1'b1;
    fork
      traffic_loop();
    join_none

    if (core) begin
      // delay in core cycles from the request, length of the core reset
      if (!cfg) begin
        for (int delay = -3; delay <= 36; delay++) begin
          trial_delays.push_back(delay);
          trial_lengths.push_back(3);
        end
        trial_delays.push_back(-3);
        trial_lengths.push_back(40);
        trial_delays.push_back(-12);
        trial_lengths.push_back(40);
        trial_delays.push_back(20);
        trial_lengths.push_back(40);
      end else begin
        for (int delay = -2; delay <= 40; delay += 2) begin
          trial_delays.push_back(delay);
          trial_lengths.push_back(3);
        end
      end
      foreach (trial_delays[t]) reset_core_trial(trial_delays[t], trial_lengths[t], cfg, (t % 3));
      if (!cfg) for (int shift = 0; shift < 6; shift++) reset_release_trial(shift);
    end
    if (cfg && !core) begin
      reg_write(RegGainMax, random_word());
      reg_write(RegCompTarget, random_word());
      reg_write(RegRampStep, random_word());
      reg_write(RegRampPeriod, random_word());
      reg_write(RegConvTol, random_word());
      reg_write(RegHarmLimit2, random_word());
      reg_write(RegHarmLimit3, random_word());
      reg_write(RegHarmLimit4, random_word());
      for (int ch = 0; ch < 16; ch++) reg_write(RegLimit0 + 8'(ch), random_range(24'h40_0000, 24'hFF_FFFF));
      trial = 0;
      for (real offset = 2.5; offset < 300.0; offset += 5.0) begin
        if (trial % 12 == 0) prepare_sweep(trial == 0 ? 1 : trial == 12 ? 2 : 0);
        reset_cfg_trial(offset, trial % 5 == 1 ? 1 : trial % 5 == 3 ? 2 : 0);
        if (trial % 4 == 2) rewrite_next_point();
        if (trial % 4 == 0) table_readback_burst();
        trial++;
      end
      boundary_segment(3);
      check_plain_registers();
    end
    traffic_pause();
    send_idle(1000);
    reg_expect(RegOverrunCount, 32'h0, 32'hFFFF, "no overruns at 134 to 170 cycles a frame");
    $display("%s: %0d trials, %0d arrivals, %0d drive samples, %0d record beats; the bench's model decided %0d valid and %0d timed-out points, %0d settings at a threshold",
             test_name, reset_trials, arrivals, drive_pulses, records_received, model_valid_points, model_timeout_points, boundary_trials);
    if (cfg && !core && (model_valid_points == 0 || model_timeout_points == 0))
      fail("the sweeps decided no valid point or no timed-out point");
    cause_reset_trial(core, cfg);
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3_000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    string names;
    int seed;
    define_registers();
    reset_register_shadow();
    make_sine_table();
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 32'h0) rng_state = 32'h1;
    names = test_name == "ready" ? "short" : test_name == "timeout" ? "timeout,bounds" :
            test_name == "fullscale" ? "fullscale,small" : test_name;
    void'($value$plusargs("cases=%s", names));
    $display("tfa_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);
    if (test_name == "abort") run_abort();
    else if (test_name == "stall" || test_name == "overrun") run_stall(test_name == "stall", 1'b1);
    else if (test_name.substr(0, 5) == "reset_") run_reset(test_name != "reset_cfg", test_name != "reset_core");
    else begin
      run_cases(names, test_name == "workload", test_name == "ready");
      if (test_name == "timeout") meeting_trials();
    end
    finish_run();
  end

endmodule

`timescale 1ns / 1ps

module empty_slots_tb;

  localparam real CfgPeriod = 20.0;
  localparam int Lanes = 6;
  localparam int FrameSteps = 96;
  localparam int ClearCycles = 64;
  localparam int AbortLatency = 6;
  localparam int AckTimeout = 400;
  localparam int Points = 8;
  localparam bit [7:0] FirstPoint = 8'h20;
  localparam bit [15:0] DwellMax = 16'd40;
  localparam bit [15:0] GainStart = 16'h1000;
  localparam int RecordWait = 60000;
  localparam int QuietCycles = 3000;
  localparam int MaxErrors = 20;
  localparam longint Watchdog = 64'd5_000_000;

  // register map
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegOverrunCount = 8'h03;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegChannels = 8'h06;
  localparam bit [7:0] RegDwellSettle = 8'h0D;
  localparam bit [7:0] RegDwellSpacing = 8'h0E;
  localparam bit [7:0] RegDwellMax = 8'h0F;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [7:0] RegAbortCause = 8'h17;
  localparam bit [7:0] RegAbortLevel = 8'h18;
  localparam bit [7:0] RegLimit0 = 8'h20;
  localparam bit [31:0] CtlStart = 32'h01;
  localparam bit [31:0] CtlAbortClear = 32'h04;
  localparam bit [31:0] StAborted = 32'h02;
  localparam bit [31:0] StDone = 32'h04;
  localparam bit [31:0] StSlotError = 32'h10;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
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

  // probes
  // Each probe names its signal in the design, so that a renamed signal stops the build. Every probe must also
  // see activity during the run, or the run fails.
  wire [7:0]         probe_step = dut.step;
  wire               probe_lane_en = dut.lane_en;
  wire               probe_clear = dut.clear_en;
  wire [Lanes-1:0]   probe_est_valid = dut.lane_est_valid;
  wire [49*Lanes-1:0] probe_est_value = dut.lane_est_value;
  wire [3*Lanes-1:0] probe_est_window = dut.lane_est_window;
  wire [3*Lanes-1:0] probe_est_j = dut.lane_est_j;
  wire               probe_engine_busy = dut.u_dwell.engine_busy;
  wire               probe_engine_phase = dut.u_dwell.engine_phase;
  wire [2:0]         probe_engine_lane = dut.u_dwell.engine_lane;
  wire [4:0]         probe_engine_channel = dut.u_dwell.engine_channel;
`ifdef EMPTY_SLOTS_FAULT_PROBE
  wire               probe_entry_write = dut.u_dwell.entry_write;
`else
  wire               probe_entry_write = dut.u_dwell.engine_write;
`endif
  wire [15:0]        probe_set_write = dut.u_dwell.set_write;
  wire [15:0]        probe_save_write = dut.u_dwell.save_write;
  wire               probe_ctrl_load = dut.u_dwell.u_ctrl_gate.enable;
  wire               probe_diff_load = dut.u_dwell.u_diff_gate.enable;
  wire [31:0]        probe_reduced_a = dut.u_dwell.reduced_a;
  wire [31:0]        probe_reduced_b = dut.u_dwell.reduced_b;
  wire [4:0]         probe_shift = dut.u_dwell.shift_held;
  wire               probe_ctrl_hit = dut.u_dwell.ctrl_hit;
  wire [2:0]         probe_ctrl_window = dut.u_dwell.ctrl_window;
  wire [2:0]         probe_ctrl_lane = dut.u_dwell.ctrl_lane;
  wire               probe_snap_copy = dut.u_dwell.copy_now;

  // state SRAM pins of lanes 4 and 5
  wire       probe_men [2];
  wire       probe_wen [2];
  wire       probe_ren [2];
  wire [5:0] probe_addr [2];

  assign probe_men[0] = dut.g_lane[4].u_lane.g_macro[0].u_sram.u_macro.A_MEN;
  assign probe_wen[0] = dut.g_lane[4].u_lane.g_macro[0].u_sram.u_macro.A_WEN;
  assign probe_ren[0] = dut.g_lane[4].u_lane.g_macro[0].u_sram.u_macro.A_REN;
  assign probe_addr[0] = dut.g_lane[4].u_lane.g_macro[0].u_sram.u_macro.A_ADDR;
  assign probe_men[1] = dut.g_lane[5].u_lane.g_macro[0].u_sram.u_macro.A_MEN;
  assign probe_wen[1] = dut.g_lane[5].u_lane.g_macro[0].u_sram.u_macro.A_WEN;
  assign probe_ren[1] = dut.g_lane[5].u_lane.g_macro[0].u_sram.u_macro.A_REN;
  assign probe_addr[1] = dut.g_lane[5].u_lane.g_macro[0].u_sram.u_macro.A_ADDR;

  // window 2 of an empty slot; the silent fault looks at a window that does not exist
`ifdef EMPTY_SLOTS_FAULT_SILENT
  localparam int EmptyWindow = 3;
`else
  localparam int EmptyWindow = 2;
`endif
  localparam int EmptyFirstWord = 16 * EmptyWindow;

  // lane 4 reads window 2's words in place of window 0's
`ifdef EMPTY_SLOTS_FAULT_READ
  initial begin
    force dut.g_lane[4].u_lane.g_macro[0].u_sram.addr =
        (dut.g_lane[4].u_lane.sram_ren[0] && dut.g_lane[4].u_lane.sram_addr[5:4] == 2'd0)
        ? (dut.g_lane[4].u_lane.sram_addr | 6'h20) : dut.g_lane[4].u_lane.sram_addr;
  end
`endif

  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    $error("EMPTY_SLOTS FAIL seed %0d: %s", seed, text);
    if (errors >= MaxErrors) begin
      $display("EMPTY_SLOTS FAIL seed %0d errors %0d", seed, errors);
      $finish;
    end
  endtask

  // clocks
  real clk_period = 6.25;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", clk_period));
    for (longint edge_number = 1; ; edge_number++) begin
      half = edge_number * clk_period / 2.0;
      #(half - $realtime);
      clk = ~clk;
    end
  end

  initial forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;

  initial begin
    #(Watchdog * 1ns);
    fail("watchdog");
    $finish;
  end

  // random numbers
  int unsigned state = 32'h6A09_E667;

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (range == 0) ? state : state % range;
  endfunction

  // samples within 1024 LSBs of full scale, negative on even channels, so that one LSB more in magnitude still fits
  // 24 bits
  logic signed [23:0] sample [16];
  int                 ref_channel;
  int                 ctrl_channel;

  function automatic logic [23:0] magnitude(input logic signed [23:0] value);
    return value[23] ? -value : value;
  endfunction

  // the same sample one LSB further from zero
  function automatic logic signed [23:0] beyond(input logic signed [23:0] value);
    return value[23] ? value - 24'sd1 : value + 24'sd1;
  endfunction

  // cycle count at the rising edge
  longint unsigned edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // register port
  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] value);
    int waited;
    value = 32'h0;
    @(negedge cfg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < AckTimeout);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%02h", address));
      return;
    end
    value = reg_rdata;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < AckTimeout);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after address 0x%02h", address));
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input bit [7:0] address, input bit [31:0] expected, input string when);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", when, address, value, expected));
  endtask

  // frame stream
  // Frames follow each other every 96 to 104 cycles, the rate that six lanes keep up with, and res_ready drops now
  // and then. A requested channel takes one LSB more in magnitude in the next frame only.
  bit              streaming = 1'b0;
  int              over_request = -1;
  bit              over_live = 1'b0;
  longint          over_edge = -1;
  int unsigned     frames_sent = 0;

  task automatic send_frame();
    int over_channel;
    logic signed [23:0] value;
    over_channel = over_request;
    over_request = -1;
    for (int slot = 0; slot < 4; slot++) begin
      @(negedge clk);
      smp_valid <= 1'b1;
      smp_slot <= 2'(slot);
      for (int position = 0; position < 4; position++) begin
        value = sample[4 * slot + position];
        if (4 * slot + position == over_channel) value = beyond(value);
        smp_data[24*position +: 24] <= value;
      end
      over_live <= (over_channel >= 0) && (over_channel / 4 == slot);
    end
    @(negedge clk);
    smp_valid <= 1'b0;
    over_live <= 1'b0;
    frames_sent++;
  endtask

  initial begin : stream
    wait (streaming);
    while (streaming) begin
      send_frame();
      repeat (96 + draw(9) - 5) @(negedge clk);
    end
  end

  always @(negedge clk) res_ready <= (draw(8) != 0);

  // poison of the empty slots' state words
  // The words of window 2 in lanes 4 and 5 take large values in every frame, in steps where no lane reaches them,
  // so that any path from them to an estimate that is used shows in the entries and the records.
  function automatic logic [63:0] poison(input int lane, input int word);
    logic signed [48:0] value;
    value = 49'sh0_8000_0000_0000 - 49'(lane * 16 + word) * 49'sh10_0000_0000;
    if (word % 2 == 1) value = -value;
    return {{15{value[48]}}, value};
  endfunction

  int unsigned poisonings = 0;

  always @(negedge clk) begin
    if (streaming && probe_lane_en === 1'b1 && probe_step === 8'd40) begin
      for (int word = 32; word < 48; word++) begin
        dut.g_lane[4].u_lane.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = poison(4, word);
        dut.g_lane[5].u_lane.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = poison(5, word);
      end
      poisonings++;
    end
  end

  // state SRAM of lanes 4 and 5
  // The plan lets the empty slots' windows run, so their words are written. Every access to them must fall in the
  // steps of window 2 (64 to 95) or of its tail in the next frame (0 to 8), where only window 2's sections use them.
  int unsigned empty_writes [2] = '{0, 0};
  int unsigned empty_reads [2] = '{0, 0};
  int unsigned other_accesses [2] = '{0, 0};

  always @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (probe_clear === 1'b0 && probe_men[index] === 1'b1
          && (probe_wen[index] === 1'b1 || probe_ren[index] === 1'b1)) begin
        if (probe_addr[index] >= 6'(EmptyFirstWord) && probe_addr[index] < 6'(EmptyFirstWord + 16)) begin
          if (probe_wen[index] === 1'b1) empty_writes[index]++;
          else empty_reads[index]++;
          if (!((probe_step >= 8'(2 * 32) && probe_step < 8'(FrameSteps)) || probe_step <= 8'd8))
            fail($sformatf("lane %0d %s window-2 word %0d in step %0d", 4 + index,
                           (probe_wen[index] === 1'b1) ? "writes" : "reads", probe_addr[index], probe_step));
        end else begin
          other_accesses[index]++;
        end
      end
    end
  end

  // estimates in the lanes' result registers, as the dwell controller takes them
  logic [48:0] fund_i [3][Lanes];
  logic [48:0] fund_q [3][Lanes];
  int unsigned empty_estimates = 0;
  int unsigned empty_nonzero = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < Lanes; lane++) begin
      if (probe_est_valid[lane] === 1'b1) begin
        int window;
        int j;
        window = probe_est_window[3*lane +: 3];
        j = probe_est_j[3*lane +: 3];
        if (probe_est_valid[0] !== 1'b1 || probe_est_window[3*lane +: 3] !== probe_est_window[2:0]
            || probe_est_j[3*lane +: 3] !== probe_est_j[2:0])
          fail($sformatf("lane %0d estimate tags differ from lane 0's", lane));
        if (lane >= 4 && window == EmptyWindow) begin
          empty_estimates++;
          if (probe_est_value[49*lane +: 49] != 49'd0) empty_nonzero++;
        end
        if (window < 3 && j == 0) fund_i[window][lane] = probe_est_value[49*lane +: 49];
        if (window < 3 && j == 1) fund_q[window][lane] = probe_est_value[49*lane +: 49];
      end
    end
  end

  // dwell controller entries
  // Entries are written in channel order 0 to 15 and nothing else, each with the plan's reduction of its own lane
  // and window. The engine's steps for channels 16 and 17 must load nothing.
  int unsigned entry_writes = 0;
  int unsigned empty_engine_steps = 0;
  int unsigned ctrl_hits = 0;
  int unsigned snapshots = 0;
  int          next_entry = 0;

  // the plan's reduction: the smallest shift from 0 to 17 that fits both parts into 32 signed bits
  function automatic logic [68:0] reduce(input logic [48:0] i_value, input logic [48:0] q_value);
    logic signed [48:0] i_shifted;
    logic signed [48:0] q_shifted;
    for (int shift = 0; shift <= 17; shift++) begin
      i_shifted = $signed(i_value) >>> shift;
      q_shifted = $signed(q_value) >>> shift;
      if (i_shifted >= -(49'sd1 <<< 31) && i_shifted < (49'sd1 <<< 31) && q_shifted >= -(49'sd1 <<< 31)
          && q_shifted < (49'sd1 <<< 31))
        return {i_shifted[31:0], q_shifted[31:0], 5'(shift)};
    end
    return 'x;
  endfunction

  always @(posedge clk) begin
    if (probe_engine_busy === 1'b1 && probe_engine_phase === 1'b1) begin
      int channel;
      int lane;
      channel = probe_engine_channel;
      lane = probe_engine_lane;
      if (channel >= 16) begin
        empty_engine_steps++;
        if (probe_entry_write !== 1'b0 || probe_set_write !== 16'h0 || probe_save_write !== 16'h0
            || probe_ctrl_load !== 1'b0 || probe_diff_load !== 1'b0)
          fail($sformatf({"empty slot (channel %0d, lane %0d) loads the dwell controller: ",
                          "write %b set %04h save %04h ctrl %b diff %b"}, channel, lane, probe_entry_write,
                         probe_set_write, probe_save_write, probe_ctrl_load, probe_diff_load));
      end else if (probe_entry_write !== 1'b1) begin
        fail($sformatf("no entry write for channel %0d", channel));
      end
    end
    if (probe_entry_write === 1'b1) begin
      int channel;
      int lane;
      logic [68:0] expected;
      channel = probe_engine_channel;
      lane = probe_engine_lane;
      entry_writes++;
      if (channel >= 16 || channel != next_entry || lane != channel % Lanes) begin
        fail($sformatf("entry write for channel %0d from lane %0d, channel %0d due", channel, lane, next_entry));
      end else begin
        expected = reduce(fund_i[channel / Lanes][lane], fund_q[channel / Lanes][lane]);
        if (probe_set_write !== 16'(1 << channel))
          fail($sformatf("entry of channel %0d written with set_write %04h", channel, probe_set_write));
        if ({probe_reduced_a, probe_reduced_b, probe_shift} !== expected)
          fail($sformatf("entry of channel %0d takes %08h %08h >> %0d, its lane gives %08h %08h >> %0d", channel,
                         probe_reduced_a, probe_reduced_b, probe_shift, expected[68:37], expected[36:5],
                         expected[4:0]));
      end
      next_entry = (next_entry + 1) % 16;
    end
    if (probe_ctrl_hit === 1'b1) begin
      ctrl_hits++;
      if (int'(probe_ctrl_window) * Lanes + int'(probe_ctrl_lane) != ctrl_channel)
        fail($sformatf("harmonics taken from window %0d lane %0d for control channel %0d", probe_ctrl_window,
                       probe_ctrl_lane, ctrl_channel));
    end
    if (probe_snap_copy === 1'b1) begin
      snapshots++;
      if (next_entry != 0) fail($sformatf("snapshot copied with channel %0d's entry due", next_entry));
    end
  end

  // record beats
  logic [64:0] beats [$];

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) beats.push_back({res_last, res_data});
  end

  // abort
  bit          abort_phase = 1'b0;
  longint      abort_edge = -1;
  bit          abort_pulse = 1'b0;
  logic        abort_before = 1'b0;
  int unsigned abort_rises = 0;

  always @(posedge clk) begin
    if (over_live === 1'b1 && smp_valid === 1'b1) over_edge = edge_count;
    if (drv_abort === 1'b1 && abort_before !== 1'b1) begin
      abort_rises++;
      if (!abort_phase) fail($sformatf("drv_abort rises in cycle %0d with every sample within its limit", edge_count));
      if (abort_edge < 0) begin
        abort_edge = edge_count;
        abort_pulse = (drv_valid === 1'b1);
      end
    end
    if (drv_abort !== 1'b0 && drv_abort !== 1'b1 && rst_n === 1'b1) fail("drv_abort unknown");
    abort_before = drv_abort;
  end

  // records of the sweep
  // Every point gives exactly sixteen records, channels 0 to 15 in order. All channels see the same references and
  // the same filters, so each record's transfer function is the ratio of the channel's sample to the reference
  // channel's, up to rounding far below the tolerance.
  int unsigned valid_points = 0;
  int unsigned timed_out_points = 0;
  real         worst_error = 0.0;

  task automatic check_records();
    real expected;
    real part_re;
    real part_im;
    real scale;
    real error;
    logic [64:0] header;
    logic [64:0] data;
    logic [64:0] first;
    if (beats.size() != 32 * Points)
      fail($sformatf("%0d record beats for %0d points, expected %0d", beats.size(), Points, 32 * Points));
    for (int point = 0; point < Points && 32 * point + 31 < beats.size(); point++) begin
      first = beats[32 * point];
      if (first[24] === 1'b1) valid_points++;
      else timed_out_points++;
      for (int channel = 0; channel < 16; channel++) begin
        header = beats[32 * point + 2 * channel];
        data = beats[32 * point + 2 * channel + 1];
        if (header[64] !== 1'b0 || header[7:0] !== FirstPoint + 8'(point) || header[11:8] !== 4'(channel)
            || header[15:12] !== 4'h0 || header[24] === header[25] || header[26] !== 1'b0 || header[31:27] !== 5'h0
            || header[47:32] !== GainStart || header[25:24] !== first[25:24] || header[63:48] !== first[63:48])
          fail($sformatf("point %0d record %0d header %h", point, channel, header));
        if (data[64] !== 1'b1) begin
          fail($sformatf("point %0d record %0d data beat %h without res_last", point, channel, data));
        end else begin
          expected = $itor(sample[channel]) / $itor(sample[ref_channel]);
          part_re = $itor($signed(data[63:32])) * 2.0 ** $itor($signed(header[23:16]));
          part_im = $itor($signed(data[31:0])) * 2.0 ** $itor($signed(header[23:16]));
          scale = (expected < 0) ? -expected : expected;
          error = (part_re > expected) ? part_re - expected : expected - part_re;
          if (part_im > error) error = part_im;
          if (-part_im > error) error = -part_im;
          if (error / scale > worst_error) worst_error = error / scale;
          if (error > 1.0e-6 * scale)
            fail($sformatf("point %0d record %0d gives %.9f%+.9fj, expected %.9f", point, channel, part_re, part_im,
                           expected));
        end
      end
    end
  endtask

  // one real channel one LSB over its limit: drv_abort rises with a drive pulse exactly six cycles after that beat
  task automatic abort_trial(input int channel);
    int waited;
    over_edge = -1;
    abort_edge = -1;
    over_request = channel;
    for (waited = 0; (over_edge < 0 || abort_edge < 0) && waited < 4 * FrameSteps; waited++) @(negedge clk);
    if (over_edge < 0 || abort_edge < 0) begin
      fail($sformatf("channel %0d over its limit: no abort", channel));
    end else begin
      if (abort_edge - over_edge != AbortLatency)
        fail($sformatf("channel %0d over its limit: abort %0d cycles after the beat, expected %0d", channel,
                       abort_edge - over_edge, AbortLatency));
      if (!abort_pulse) fail($sformatf("channel %0d over its limit: no drv_valid with the rise of drv_abort", channel));
    end
    expect_reg(RegAbortCause, 32'h8000_0000 | (32'd1 << channel), $sformatf("abort on channel %0d", channel));
    expect_reg(RegAbortLevel, {8'h0, magnitude(beyond(sample[channel]))}, $sformatf("abort on channel %0d", channel));
    reg_write(RegControl, CtlAbortClear);
    for (waited = 0; drv_abort !== 1'b0 && waited < 100; waited++) @(negedge clk);
    if (drv_abort !== 1'b0) fail($sformatf("drv_abort stays high after the clear of channel %0d's abort", channel));
    expect_reg(RegAbortCause, 32'h0, $sformatf("after the clear of channel %0d's abort", channel));
  endtask

  // sweep table: points at frequency 0 that converge, between rotating points that time out
  task automatic load_tables();
    int value [257];
    logic [47:0] word;
    logic [29:0] frequency;
    logic [16:0] coefficient;
    for (int entry = 0; entry <= 256; entry++)
      value[entry] = int'($floor(131071.0 * $sin(3.14159265358979 / 2.0 * entry / 256.0) + 0.5));
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++)
      reg_write(RegTableData, (32'(value[entry + 1] - value[entry]) << 18) | 32'(value[entry]));
    reg_write(RegTableAddr, {23'h0, 1'b1, FirstPoint});
    for (int point = 0; point < Points; point++) begin
      if (point % 2 == 0) begin
        frequency = 30'd0;
        case (draw(3))
          0: coefficient = 17'h18000;
          1: coefficient = 17'h1C000;
          default: coefficient = 17'h1FFFF;
        endcase
      end else begin
        frequency = 30'(32'd1 << (20 + draw(6))) + 30'(draw(1024));
        coefficient = 17'h2000 + 17'(draw(32'h1E000));
      end
      word = {point == Points - 1, coefficient, frequency};
      reg_write(RegTableDataHi, {16'h0, word[47:32]});
      reg_write(RegTableData, word[31:0]);
    end
  endtask

  // reference and control channels of each seed: the channels that 16 and 17 alias to, those of lanes 4 and 5,
  // and those beside the empty slots
  int references [3] = '{0, 4, 15};
  int controls [3] = '{1, 5, 11};

  initial begin : scenario
    bit [31:0] status;
    bit [31:0] overruns;
    int waited;

    void'($value$plusargs("seed=%d", seed));
    state = state ^ (32'(seed) * 32'h9E37_79B9);
    void'(draw(0));
    ref_channel = references[(seed - 1) % 3];
    ctrl_channel = controls[(seed - 1) % 3];
    for (int channel = 0; channel < 16; channel++) begin
      sample[channel] = 24'sh7F_FFFE - 24'(draw(32'h400));
      if (channel % 2 == 0) sample[channel] = -sample[channel] - 24'sd1;
    end

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    smp_data = '0;
    smp_slot = 2'd0;
    smp_valid = 1'b0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    if (dut.LANES != Lanes) fail($sformatf("the design has %0d lanes, the test needs %0d", dut.LANES, Lanes));

    // resets and the state clear
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (ClearCycles + 8) @(negedge clk);

    // settings: limits at each channel's own magnitude, the largest that does not trip
    load_tables();
    for (int channel = 0; channel < 16; channel++)
      reg_write(RegLimit0 + 8'(channel), {8'h0, magnitude(sample[channel])});
    `ifdef EMPTY_SLOTS_FAULT_LIMIT
    reg_write(RegLimit0 + 8'd4, {8'h0, magnitude(sample[4]) - 24'd1});
    `endif
    reg_write(RegChannels, 32'(ref_channel) | (32'(ctrl_channel) << 8));
    reg_write(RegDwellSettle, 32'd4);
    reg_write(RegDwellSpacing, 32'd2);
    reg_write(RegDwellMax, {16'h0, DwellMax});
    reg_write(RegStartPoint, {24'h0, FirstPoint});

    // sustained stream and one sweep
    streaming = 1'b1;
    repeat (3 * FrameSteps) @(negedge clk);
    reg_write(RegControl, CtlStart);
    status = 32'h0;
    for (waited = 0; (status & StDone) == 0 && waited < 2000; waited++) begin
      repeat (64) @(negedge clk);
      reg_read(RegStatus, status);
    end
    if ((status & StDone) == 0) fail("the sweep does not end");
    for (waited = 0; beats.size() < 32 * Points && waited < RecordWait; waited++) @(negedge clk);
    repeat (QuietCycles) @(negedge clk);
    check_records();
    reg_read(RegStatus, status);
    if ((status & (StAborted | StSlotError)) != 0) fail($sformatf("STATUS %08h after the sweep", status));

    // one channel at a time over its limit
    abort_phase = 1'b1;
    for (int channel = 0; channel < 16; channel++) abort_trial(channel);
    if (abort_rises != 16) fail($sformatf("%0d aborts for 16 over-limit beats", abort_rises));
    repeat (4 * FrameSteps) @(negedge clk);
    streaming = 1'b0;
    repeat (2 * FrameSteps) @(negedge clk);
    reg_read(RegOverrunCount, overruns);

    // every probe must have seen its events
    if (empty_writes[0] == 0 || empty_writes[1] == 0 || empty_reads[0] == 0 || empty_reads[1] == 0)
      fail("no access to window 2's words of lane 4 or 5 seen");
    if (other_accesses[0] == 0 || other_accesses[1] == 0) fail("no access of lane 4 or 5 outside window 2 seen");
    if (empty_estimates == 0 || empty_nonzero == 0) fail("no estimate of an empty slot seen, or none that is nonzero");
    if (empty_engine_steps == 0) fail("no step of the dwell engine for channel 16 or 17 seen");
    if (entry_writes < 16 * 100 || entry_writes % 16 != 0)
      fail($sformatf("%0d entry writes, not whole frames of sixteen", entry_writes));
    if (ctrl_hits == 0 || snapshots != Points || poisonings == 0)
      fail($sformatf("%0d harmonic loads, %0d snapshots, %0d poisonings", ctrl_hits, snapshots, poisonings));
    if (valid_points == 0 || timed_out_points == 0)
      fail($sformatf("%0d valid and %0d timed-out points, the sweep needs both", valid_points, timed_out_points));

    $display("EMPTY_SLOTS reference %0d control %0d frames %0d entries %0d empty_engine %0d empty_estimates %0d nonzero %0d",
             ref_channel, ctrl_channel, frames_sent, entry_writes, empty_engine_steps, empty_estimates, empty_nonzero);
    $display("EMPTY_SLOTS window2_writes %0d %0d window2_reads %0d %0d points %0d valid %0d timeout %0d worst %.2e aborts %0d overruns %0d",
             empty_writes[0], empty_writes[1], empty_reads[0], empty_reads[1], Points, valid_points, timed_out_points,
             worst_error, abort_rises, overruns);
    if (errors == 0) $display("EMPTY_SLOTS PASS seed %0d", seed);
    else $display("EMPTY_SLOTS FAIL seed %0d errors %0d", seed, errors);
    $finish;
  end

endmodule

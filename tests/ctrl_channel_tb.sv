`timescale 1ns / 1ps

module ctrl_channel_tb #(
  parameter int LANES = 4
);

  localparam real CfgPeriod = 20.0;
  localparam int AckTimeout = 400;
  localparam int ResetCycles = 4;
  localparam int ClearWait = 80;
  localparam int FrameLead = 8;
  localparam int LeadFrames = 4;
  localparam int SettleFrames = 90;
  localparam int TestFrames = 8;
  localparam int RecordWait = 6000;
  localparam int RecordBeats = 32;
  localparam int ReferenceChannel = 13;
  localparam bit [7:0] TestPoint = 8'd7;
  localparam bit [29:0] Frequency = 30'h1000_1234;
  localparam bit [16:0] Coefficient = 17'h04000;

  // register map
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegChannels = 8'h06;
  localparam bit [7:0] RegGainStart = 8'h08;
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
  localparam bit [31:0] CtlStart = 32'h01;

  // scenarios: control channel before and after the write, and the outcome that either channel alone gives
  localparam int Scenarios = 2;
  localparam int OldControl [Scenarios] = '{2, 1};
  localparam int NewControl [Scenarios] = '{14, 13};
  localparam bit ExpectValid [Scenarios] = '{1'b0, 1'b1};
  localparam int ExpectFrames [Scenarios] = '{6, 3};

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [95:0] smp_data = '0;
  logic [1:0]  smp_slot = '0;
  logic        smp_valid = 1'b0;
  logic [23:0] drv_data;
  logic        drv_valid;
  logic        drv_abort;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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
  wire        probe_access = dut.u_regs.access;
  wire        probe_write = dut.u_regs.write_access;
  wire [7:0]  probe_addr = dut.u_regs.xfer_addr;
  wire [3:0]  probe_control = dut.ctrl_channel;
  wire        probe_est_valid = dut.u_dwell.est_valid;
  wire [2:0]  probe_est_window = dut.u_dwell.est_window;
  wire [2:0]  probe_est_j = dut.u_dwell.est_j;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // the smallest number of clk cycles after which both clocks meet again in the same relation
  function automatic int repeat_length(input real period);
    real span;
    real rest;
    for (int cycles = 1; cycles <= 64; cycles++) begin
      span = cycles * period;
      rest = span - CfgPeriod * $floor(span / CfgPeriod + 0.5);
      if (rest < 0.01 && rest > -0.01) return cycles;
    end
    return 0;
  endfunction

  // clk
  // Every edge is placed from time 0, and 7.2727 ns is taken as 80/11 ns, so that the clock neither slips against
  // cfg_clk by rounding nor drifts within a run.
  real clk_period = 6.25;

  initial begin
    real requested;
    int cycles;
    requested = clk_period;
    void'($value$plusargs("period_ns=%f", requested));
    cycles = repeat_length(requested);
    if (cycles == 0) $fatal(1, "clk period %.4f ns does not repeat against cfg_clk", requested);
    clk_period = CfgPeriod * $floor(cycles * requested / CfgPeriod + 0.5) / cycles;
    for (longint edge_number = 1; ; edge_number++) begin
      #(edge_number * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // cfg_clk, held low before each transfer
  // Each transfer holds cfg_clk low and restarts it with a rising edge at the falling clk edge of a chosen cycle. The
  // request then reaches the core's synchronizer at a fixed phase of clk, so the access falls a fixed number of
  // cycles after the chosen one. That number is measured on the first transfer with the access strobe, and every
  // later access is checked against it.
  bit   cfg_hold = 1'b0;
  bit   cfg_held = 1'b0;
  event cfg_go;

  initial begin
    forever begin
      if (cfg_hold) begin
        cfg_held = 1'b1;
        @(cfg_go);
        cfg_held = 1'b0;
      end
      cfg_clk = 1'b1;
      #(CfgPeriod / 2.0);
      cfg_clk = 1'b0;
      #(CfgPeriod / 2.0);
    end
  end

  // cycle n ends at the rising edge at which the probes read n
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // accesses and the control channel at the core
  int     accesses = 0;
  longint access_cycle = -1;
  longint channels_cycle = -1;
  longint control_cycle = -1;
  logic [3:0] control_before = 4'h0;

  longint slot3_cycle = -1;

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_slot === 2'd3) slot3_cycle = cycle;
    if (rst_n === 1'b1 && probe_access === 1'b1) begin
      accesses++;
      access_cycle = cycle;
      if (probe_write === 1'b1 && probe_addr === RegChannels) channels_cycle = cycle;
    end
    if (probe_control !== control_before) control_cycle = cycle;
    control_before = probe_control;
  end

  // estimates of the frame under watch, by window and j, as offsets from its slot-3 beat
  // The tail of the frame before it reaches the dwell controller after that beat, so the watch starts at the
  // frame's own first estimate.
  localparam int Windows = (16 + LANES - 1) / LANES;

  longint watch_beat = -1;
  bit     watch_armed = 1'b0;
  bit     watch_done = 1'b0;
  int     estimate_offset [8][8];
  int     next_first_offset = -1;

  always @(posedge clk) begin
    if (watch_beat >= 0 && cycle > watch_beat && probe_est_valid === 1'b1) begin
      if (probe_est_window === 3'd0 && probe_est_j === 3'd0) begin
        if (watch_done && next_first_offset < 0) next_first_offset = int'(cycle - watch_beat);
        watch_armed = 1'b1;
      end
      if (watch_armed && !watch_done) begin
        if (estimate_offset[probe_est_window][probe_est_j] < 0)
          estimate_offset[probe_est_window][probe_est_j] = int'(cycle - watch_beat);
        if (probe_est_window === 3'(Windows - 1) && probe_est_j === 3'd7) watch_done = 1'b1;
      end
    end
  end

  // record beats
  logic [64:0] beats [$];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) beats.push_back({res_last, res_data});
  end

  // register port
  longint access_delay = -1;

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // one transfer whose cfg_clk starts in the given cycle; a start of -1 takes the next cycle
  task automatic transfer_at(input longint start, input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] value);
    int waited;
    int accesses_before;
    longint access_expected;
    value = 32'h0;
    cfg_hold = 1'b1;
    wait (cfg_held);
    @(negedge clk);
    if (start < 0) start = cycle + 1;
    if (cycle >= start) begin
      fail($sformatf("transfer to 0x%02h due to start in cycle %0d, now %0d", address, start, cycle));
      start = cycle + 1;
    end
    wait_cycle(start - 1);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    accesses_before = accesses;
    wait_cycle(start);
    cfg_hold = 1'b0;
    ->cfg_go;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < AckTimeout);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for 0x%02h", address));
    value = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < AckTimeout);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after 0x%02h", address));
    if (accesses != accesses_before + 1) begin
      fail($sformatf("%0d accesses seen for one transfer to 0x%02h", accesses - accesses_before, address));
    end else begin
      if (access_delay < 0) access_delay = access_cycle - start;
      access_expected = start + access_delay;
      if (access_cycle != access_expected)
        fail($sformatf("access to 0x%02h in cycle %0d, %0d expected", address, access_cycle, access_expected));
    end
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    transfer_at(-1, 1'b1, address, data, unused);
  endtask

  // tables: a sine in the quarter-wave table, the test point in the sweep table
  task automatic load_tables();
    int value [257];
    bit [47:0] word;
    for (int entry = 0; entry <= 256; entry++)
      value[entry] = int'($floor(131071.0 * $sin(3.14159265358979 / 2.0 * entry / 256.0) + 0.5));
    write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++)
      write(RegTableData, (32'(value[entry + 1] - value[entry]) << 18) | 32'(value[entry]));
    word = {1'b1, Coefficient, Frequency};
    write(RegTableAddr, {23'h0, 1'b1, TestPoint});
    write(RegTableDataHi, {16'h0, word[47:32]});
    write(RegTableData, word[31:0]);
  endtask

  // frame stream
  // Frame n carries c1 = (1, 0, -1, 0) and c2 = (1, -1, 1, -1) at n mod 4, a quarter turn per frame: channels 1
  // and 13 have no second harmonic, channels 2 and 14 one of twice their fundamental.
  int frame_cycles = 168;

  function automatic bit [95:0] slot_data(input int frame, input int slot);
    int c1;
    int c2;
    int sample [16];
    bit [95:0] data;
    c1 = (frame % 4 == 0) ? 1 : (frame % 4 == 2) ? -1 : 0;
    c2 = (frame % 2 == 0) ? 1 : -1;
    foreach (sample[channel]) sample[channel] = 0;
    sample[1] = 2 * c1;
    sample[2] = 100 * c1 + 100 * c2;
    sample[13] = 100 * c1 + 100;
    sample[14] = 2 * c1 + 2 * c2;
    for (int position = 0; position < 4; position++) data[24*position +: 24] = 24'(sample[4 * slot + position]);
    return data;
  endfunction

  function automatic longint frame_start(input longint base, input int frame);
    return base + FrameLead + longint'(frame) * frame_cycles;
  endfunction

  task automatic stream(input longint base, input int frames);
    for (int frame = 0; frame < frames; frame++) begin
      for (int slot = 0; slot < 4; slot++) begin
        wait_cycle(frame_start(base, frame) + slot);
        smp_valid <= 1'b1;
        smp_slot <= 2'(slot);
        smp_data <= slot_data(frame, slot);
      end
      wait_cycle(frame_start(base, frame) + 4);
      smp_valid <= 1'b0;
    end
  endtask

  // one run from a core reset
  // The tables are kept through the reset, and every register is written again. The settling sweep runs with the
  // old control channel in every run, so its records must equal those of every other run of the scenario. With
  // write_new set, CHANNELS is written with the core's access in cycle s + offset, s being the cycle of frame 3's
  // slot-3 beat of the test sweep at the west pins.
  longint beat_cycle;

  task automatic run(input int scenario, input int first_control, input bit write_new, input int offset);
    longint base;
    longint start;
    longint waited;
    int test_frame;
    bit [31:0] status;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    wait_cycle(cycle + ClearWait);
    beats.delete();
    base = cycle;
    test_frame = LeadFrames + SettleFrames;
    beat_cycle = frame_start(base, test_frame + 2) + 3;
    channels_cycle = -1;
    foreach (estimate_offset[window, j]) estimate_offset[window][j] = -1;
    watch_armed = 1'b0;
    watch_done = 1'b0;
    next_first_offset = -1;
    watch_beat = beat_cycle;

    fork
      stream(base, test_frame + TestFrames);
      begin
        write(RegStartPoint, {24'h0, TestPoint});
        write(RegDwellSettle, 32'd2);
        write(RegDwellSpacing, 32'd1);
        write(RegDwellMax, 32'd6);
        write(RegConvTol, 32'hFFFF);
        write(RegHarmLimit2, 32'd4096);
        write(RegHarmLimit3, 32'hFFFF);
        write(RegHarmLimit4, 32'hFFFF);
        write(RegGainStart, 32'h0);
        write(RegChannels, 32'(OldControl[scenario] << 8 | ReferenceChannel));

        // settling sweep, then the test sweep from frame test_frame on, each started after a slot-3 beat
        wait_cycle(frame_start(base, LeadFrames - 1) + 4);
        write(RegControl, CtlStart);
        wait_cycle(frame_start(base, test_frame - 1) + 4);
        write(RegChannels, 32'(first_control << 8 | ReferenceChannel));
        write(RegControl, CtlStart);
        if (cycle >= frame_start(base, test_frame) + 3) fail("the test sweep starts late");
        wait_cycle(beat_cycle + 1);
        if (slot3_cycle != beat_cycle) fail($sformatf("no slot-3 beat at the west pins in cycle %0d", beat_cycle));

        if (write_new) begin
          start = beat_cycle + offset - access_delay;
          transfer_at(start, 1'b1, RegChannels, 32'(NewControl[scenario] << 8 | ReferenceChannel), status);
          if (channels_cycle != beat_cycle + offset)
            fail($sformatf("CHANNELS written in cycle s%s, s%s wanted", plus(channels_cycle - beat_cycle),
                           plus(offset)));
          if (control_cycle != channels_cycle + 1)
            fail($sformatf("control channel changes in cycle s%s, after the access in s%s",
                           plus(control_cycle - beat_cycle), plus(channels_cycle - beat_cycle)));
        end
      end
    join

    for (waited = 0; beats.size() < 2 * RecordBeats && waited < RecordWait; waited++) @(negedge clk);
    repeat (64) @(negedge clk);
    watch_beat = -1;
    transfer_at(-1, 1'b0, RegStatus, 32'h0, status);
    if (status[4:0] !== 5'b00100) fail($sformatf("STATUS %02h after the run, DONE without RUNNING or errors expected",
                                                 status[5:0]));
    if (beats.size() != 2 * RecordBeats)
      fail($sformatf("%0d record beats, %0d expected", beats.size(), 2 * RecordBeats));
  endtask

  // records
  logic [64:0] reference_beats [2][$];

  function automatic string verdict(input logic [64:0] header);
    return $sformatf("valid %0d timeout %0d frames %0d", header[24], header[25], header[63:48]);
  endfunction

  function automatic bit same_beats(input int first, input int count, ref logic [64:0] left [$],
                                    ref logic [64:0] right [$]);
    if (left.size() < first + count || right.size() < first + count) return 1'b0;
    for (int index = first; index < first + count; index++)
      if (left[index] !== right[index]) return 1'b0;
    return 1'b1;
  endfunction

  // records of the test point: point, channel order, one verdict, gain 0, data beats last
  function automatic void check_point(input string label, ref logic [64:0] list [$]);
    logic [64:0] header;
    logic [64:0] first;
    if (list.size() < 2 * RecordBeats) return;
    first = list[RecordBeats];
    for (int channel = 0; channel < 16; channel++) begin
      header = list[RecordBeats + 2 * channel];
      if (header[64] !== 1'b0 || header[7:0] !== TestPoint || header[11:8] !== 4'(channel)
          || header[63:24] !== first[63:24] || header[47:32] !== 16'h0
          || list[RecordBeats + 2 * channel + 1][64] !== 1'b1)
        fail($sformatf("%s: record %0d of the test point: %h", label, channel, header));
    end
  endfunction

  function automatic string plus(input longint value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // offsets that missed, as ranges
  function automatic string ranges(ref int list [$]);
    string text;
    int low;
    text = "";
    for (int index = 0; index < list.size(); index++) begin
      low = list[index];
      while (index + 1 < list.size() && list[index + 1] == list[index] + 1) index++;
      text = {text, (text == "") ? "" : " ", (low == list[index]) ? plus(low)
              : {plus(low), "..", plus(list[index])}};
    end
    return (text == "") ? "none" : text;
  endfunction

  initial begin
    int first_offset;
    int last_offset;
    int scenario_list;
    int trials;
    int misses;
    int missed [$];
    bit as_old;
    bit as_new;
    string how;
    string label;
    int span_first;
    int span_last;

    frame_cycles = (LANES == 6) ? 136 : 168;
    first_offset = 20;
    last_offset = (LANES == 6) ? 190 : 220;
    scenario_list = 3;
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("scenarios=%d", scenario_list));
    if (dut.LANES != LANES) fail($sformatf("the design has %0d lanes, the bench %0d", dut.LANES, LANES));
    $display("CTRL_CHANNEL lanes %0d period %.4f ns frame %0d cycles offsets %s..%s", LANES, clk_period,
             frame_cycles, plus(first_offset), plus(last_offset));

    // both resets, then the tables
    repeat (4) @(negedge clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycle(cycle + ClearWait);
    load_tables();
    $display("CTRL_CHANNEL access %0d cycles after the cycle in which cfg_clk restarts", access_delay);

    trials = 0;
    misses = 0;
    for (int scenario = 0; scenario < Scenarios; scenario++) begin
      if (!scenario_list[scenario]) continue;
      label = $sformatf("%0d-%0d", OldControl[scenario], NewControl[scenario]);
      missed.delete();

      // each channel alone
      for (int side = 0; side < 2; side++) begin
        run(scenario, side ? NewControl[scenario] : OldControl[scenario], 1'b0, 0);
        reference_beats[side] = beats;
        check_point($sformatf("%s reference %0d", label, side), reference_beats[side]);
        if (beats.size() == 2 * RecordBeats) begin
          $display("REFERENCE %s control %0d alone: %s", label, side ? NewControl[scenario] : OldControl[scenario],
                   verdict(beats[RecordBeats]));
          if (beats[RecordBeats][24] !== ExpectValid[scenario] || beats[RecordBeats][25] === ExpectValid[scenario]
              || beats[RecordBeats][63:48] !== ExpectFrames[scenario])
            fail($sformatf("%s: control %0d alone gives %s, the stimulus is meant to give valid %0d frames %0d", label,
                           side ? NewControl[scenario] : OldControl[scenario], verdict(beats[RecordBeats]),
                           ExpectValid[scenario], ExpectFrames[scenario]));
        end
      end
      if (!same_beats(0, RecordBeats, reference_beats[0], reference_beats[1]))
        fail($sformatf("%s: the settling sweeps of both references differ", label));

      // where the estimates reach the dwell controller: the range must hold frame 3's stream from its first
      // estimate to its last, and frame 4's first estimate, with 8 cycles aside
      span_first = estimate_offset[0][0];
      span_last = estimate_offset[Windows - 1][7];
      for (int window = 0; window < Windows; window++) begin
        how = "";
        for (int j = 0; j < 8; j++) how = {how, " s", plus(estimate_offset[window][j])};
        $display("ESTIMATES %s frame 3 window %0d, j0 to j7 at%s", label, window, how);
      end
      $display("ESTIMATES %s frame 4 first at s%s", label, plus(next_first_offset));
      if (next_first_offset > span_last) span_last = next_first_offset;
      if (span_first < 0 || next_first_offset < 0 || first_offset > span_first - 8 || last_offset < span_last + 8)
        fail($sformatf("%s: offsets %s..%s do not hold the estimates from s%s to s%s with 8 cycles aside", label,
                       plus(first_offset), plus(last_offset), plus(span_first), plus(span_last)));

      // the write in every cycle of the range
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        run(scenario, OldControl[scenario], 1'b1, offset);
        trials++;
        check_point($sformatf("%s offset %s", label, plus(offset)), beats);
        if (!same_beats(0, RecordBeats, beats, reference_beats[0]))
          fail($sformatf("%s offset %s: the settling sweep differs from the references'", label, plus(offset)));
        as_old = same_beats(RecordBeats, RecordBeats, beats, reference_beats[0]);
        as_new = same_beats(RecordBeats, RecordBeats, beats, reference_beats[1]);
        how = (as_old && as_new) ? "as either channel" : as_old ? "as the old channel" : as_new ? "as the new channel"
              : "MISS";
        if (!as_old && !as_new) begin
          misses++;
          missed.push_back(offset);
        end
        $display("TRIAL %s offset %s access s%s cycle %0d: %s %s", label, plus(offset),
                 plus(channels_cycle - beat_cycle), channels_cycle,
                 (beats.size() > RecordBeats) ? verdict(beats[RecordBeats]) : "no records", how);
      end
      $display("CTRL_CHANNEL %s misses at %s", label, ranges(missed));
    end

    if (trials == 0) fail("no trial ran");
    if (errors == 0 && misses == 0) $display("CTRL_CHANNEL PASS trials %0d misses 0 errors 0", trials);
    else $display("CTRL_CHANNEL FAIL trials %0d misses %0d errors %0d", trials, misses, errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module record_stream_tb #(
  parameter int LANES = 6
);

  localparam int StimDepth = 1 << 17;
  localparam int RecordDepth = 1 << 16;
  localparam int CaseFrameCycles = 128;
  localparam real CfgPeriod = 20.0;
  localparam int AckTimeout = 400;
  localparam int WaitLimit = 4_000_000;
  localparam int TailCycles = 20_000;

  // register map
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegOverrunCount = 8'h03;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegChannels = 8'h06;
  localparam bit [7:0] RegGainStart = 8'h08;
  localparam bit [7:0] RegGainMax = 8'h09;
  localparam bit [7:0] RegCompTarget = 8'h0A;
  localparam bit [7:0] RegDwellSettle = 8'h0D;
  localparam bit [7:0] RegDwellSpacing = 8'h0E;
  localparam bit [7:0] RegDwellMax = 8'h0F;
  localparam bit [7:0] RegConvTol = 8'h10;
  localparam bit [7:0] RegHarmLimit2 = 8'h11;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [31:0] CtlStart = 32'h01;
  localparam bit [31:0] CtlStop = 32'h02;
  localparam bit [31:0] CtlCompEn = 32'h10;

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

  // clocks
  real clk_period = 6.25;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(6.1);
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  int errors = 0;
  int records = 0;
  int drives = 0;
  int record_file = 0;
  int drive_file = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // east pins to the files
  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if ($isunknown({res_last, res_data})) fail("res_data unknown with res_valid");
      $fwrite(record_file, "%b %016h\n", res_last, res_data);
      records++;
    end
    if (rst_n === 1'b1 && drv_valid === 1'b1) begin
      $fwrite(drive_file, "%b %06h\n", drv_abort, drv_data);
      drives++;
    end
  end

  // west pins, changed at falling edges
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid <= 1'b0;
    end
  endtask

  task automatic beat(input bit [1:0] slot, input bit [95:0] data);
    @(negedge clk);
    smp_valid <= 1'b1;
    smp_slot <= slot;
    smp_data <= data;
  endtask

  // one four-phase transfer
  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int waited;
    read_data = 32'h0;
    @(negedge clk);
    smp_valid <= 1'b0;
    @(negedge cfg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= AckTimeout);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for 0x%02h", address));
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= AckTimeout);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after 0x%02h", address));
  endtask

  logic [127:0] stimulus [StimDepth];
  logic [71:0]  expected_records [RecordDepth];

  // seeded stream for the random sweep
  bit [31:0] rng_state = 32'h2545_F491;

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

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  // A sweep of random points on a plant that returns the drive with a gain, a delay of whole frames and noise on
  // every channel. A point holds at least 15 frames and the next one takes effect two arrivals after the decision, so
  // the records of a point (about 1,600 cycles of the divider) are out before the next decision and the lanes never
  // wait for the snapshot. The stream then depends on the frames alone. An overrun would make it depend on timing,
  // so the run fails on one.
  task automatic random_sweep(input int frame_count, input int frame_cycles);
    int level [257];
    int settle;
    int spacing;
    bit [16:0] coefficient;
    bit [23:0] history [4];
    int plant_gain [16];
    int plant_delay [16];
    int plant_noise [16];
    bit quiet;
    int control;
    longint target;
    bit [95:0] data;
    int sample;

    for (int i = 0; i < 256; i++) level[i] = int'($floor(131071.0 * $sin(3.14159265358979 * i / 512.0) + 0.5));
    level[255] = 131070;
    level[256] = 131072;
    write(RegTableAddr, 32'h000);
    for (int i = 0; i < 256; i++) write(RegTableData, {14'(level[i + 1] - level[i]), 18'(level[i])});
    write(RegTableAddr, 32'h100);
    for (int i = 0; i < frame_count / 15 + 2; i++) begin
      coefficient = 17'(random_word());
      if (coefficient == 17'h0) coefficient = 17'h1;
      write(RegTableDataHi, {16'h0, 1'b0, coefficient[16:2]});
      write(RegTableData, {coefficient[1:0], 30'(random_word())});
    end

    // quiet plants stay within 128 LSB, so the estimates at two tests can converge
    quiet = random_word() % 2 == 0;
    for (int ch = 0; ch < 16; ch++) begin
      plant_gain[ch] = random_word() % 6 == 0 ? 0 : random_range(-32768, 32767);
      plant_delay[ch] = random_range(0, 3);
      plant_noise[ch] = quiet ? random_range(0, 16) : random_range(0, 4096);
    end
    settle = random_range(14, 16);
    spacing = random_range(1, 3);
    control = random_range(0, 15);
    write(RegChannels, {20'h0, 4'(control), 4'h0, 4'(random_word())});
    write(RegDwellSettle, settle);
    write(RegDwellSpacing, spacing);
    write(RegDwellMax, settle + 4 * spacing);
    write(RegConvTol, random_word() % 2 == 0 ? 16'hFFFF : random_range(0, 16'h4000));
    for (int h = 0; h < 3; h++)
      write(RegHarmLimit2 + 8'(h), random_word() % 4 == 0 ? random_range(0, 16'h4000) : 16'hFFFF);
    write(RegGainStart, random_range(16'h0100, 16'hFFFF));
    write(RegGainMax, random_range(16'h0100, 16'hFFFF));

    // a target that puts the compressor's gain inside its range for the control channel's plant
    target = longint'(plant_gain[control] < 0 ? -plant_gain[control] : plant_gain[control]);
    target = target * random_range(16'h1000, 16'hC000) / (quiet ? 64'sh100_0000 : 64'sh100);
    write(RegCompTarget, target < 1 ? 1 : target > 24'hFF_FFFF ? 24'hFF_FFFF : 32'(target));
    write(RegStartPoint, 32'h00);
    write(RegControl, random_word() % 3 == 0 ? CtlStart : CtlStart | CtlCompEn);

    foreach (history[i]) history[i] = 24'h0;
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int i = 3; i > 0; i--) history[i] = history[i - 1];
      history[0] = drv_data;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4; i++) begin
          sample = int'(longint'(signed'(history[plant_delay[4 * s + i]])) * plant_gain[4 * s + i]
                        / (quiet ? 64'sh8000_0000 : 64'sh8000));
          sample += random_range(-plant_noise[4 * s + i], plant_noise[4 * s + i]);
          data[24 * i +: 24] = 24'(sample);
        end
        beat(2'(s), data);
      end
      idle(frame_cycles - 4);
    end
    write(RegControl, CtlStop);
    repeat (2) begin
      beat(2'd0, 96'h0);
      beat(2'd1, 96'h0);
      beat(2'd2, 96'h0);
      beat(2'd3, 96'h0);
      idle(frame_cycles - 4);
    end
    $display("record_stream_tb: random sweep of %0d frames, settle %0d, spacing %0d%s", frame_count, settle, spacing,
             quiet ? ", quiet plant" : "");
  endtask

  initial begin
    string case_name;
    string case_dir;
    string out;
    int frame_cycles;
    int frame_count;
    int seed;
    int expected_count;
    int waited;
    int last_count;
    bit [127:0] command;
    bit [31:0] data;

    case_name = "workload";
    case_dir = "tests/cases/";
    out = "records";
    frame_cycles = CaseFrameCycles;
    frame_count = 800;
    seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("out=%s", out));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    void'($value$plusargs("frames=%d", frame_count));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 32'h0) rng_state = 32'h1;
    $display("record_stream_tb: case %s, %0d lanes, full-rate frames every %0d cycles", case_name, LANES, frame_cycles);

    // a case from its files, or the random sweep with its stimulus placed after the resets
    foreach (stimulus[i]) stimulus[i] = '0;
    foreach (expected_records[i]) expected_records[i] = 72'h1 << 68;
    expected_count = -1;
    if (case_name == "random") stimulus[0] = {8'h01, 88'h0, 32'd1};
    else begin
      $readmemh({case_dir, case_name, ".stim.hex"}, stimulus);
      $readmemh({case_dir, case_name, ".rec.hex"}, expected_records);
      foreach (expected_records[i]) begin
        if (expected_records[i][68] === 1'b1) begin
          expected_count = i;
          break;
        end
      end
    end
    if (stimulus[0] === '0 || $isunknown(stimulus[0]) || (case_name != "random" && expected_count < 0)) begin
      $display("RECORD STREAM FAIL");
      $error("record_stream_tb: case %s unreadable in %s", case_name, case_dir);
      $finish;
    end
    record_file = $fopen({out, ".rec"}, "w");
    drive_file = $fopen({out, ".drive"}, "w");
    if (record_file == 0 || drive_file == 0) begin
      $display("RECORD STREAM FAIL");
      $error("record_stream_tb: cannot write %s.rec or %s.drive", out, out);
      $finish;
    end

    // both resets
    repeat (5) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    idle(74);

    for (int pc = 0; pc < StimDepth; pc++) begin
      command = stimulus[pc];
      if ($isunknown(command)) begin
        fail($sformatf("command %0d unreadable", pc));
        break;
      end
      if (command[127:120] == 8'h00) break;
      case (command[127:120])
        8'h01: idle(int'(command[31:0]) == CaseFrameCycles - 4 ? frame_cycles - 4 : int'(command[31:0]));
        8'h02: beat(command[97:96], command[95:0]);
        8'h03: transfer(1'b1, command[39:32], command[31:0], data);
        8'h04: begin
          transfer(1'b0, command[39:32], 32'h0, data);
          if (((data ^ command[31:0]) & command[95:64]) != 32'h0)
            fail($sformatf("command %0d: register 0x%02h read %08h, expected %08h under mask %08h", pc, command[39:32],
                           data, command[31:0], command[95:64]));
        end
        8'h05: begin
          idle(1);
          waited = 0;
          while (records < int'(command[31:0]) && waited < WaitLimit) begin
            @(posedge clk);
            waited++;
          end
          if (records < int'(command[31:0]))
            fail($sformatf("command %0d: %0d record beats, waited for %0d", pc, records, command[31:0]));
        end
        default: begin
          fail($sformatf("command %0d: unknown command %02h", pc, command[127:120]));
          break;
        end
      endcase
    end

    if (case_name == "random") random_sweep(frame_count, frame_cycles);

    // the stream ends once no beat has come for TailCycles
    idle(1);
    last_count = -1;
    while (records != last_count) begin
      last_count = records;
      idle(TailCycles);
    end
    $fclose(record_file);
    $fclose(drive_file);
    transfer(1'b0, RegOverrunCount, 32'h0, data);
    if (data[15:0] != 16'h0) fail($sformatf("%0d overruns, so the stream depends on the frame timing", data[15:0]));
    $display("record_stream_tb: %0d record beats, %0d drive samples", records, drives);
    if (case_name != "random" && records != expected_count)
      fail($sformatf("%0d record beats, the case lists %0d", records, expected_count));
    if (case_name == "random" && (records == 0 || records % 32 != 0))
      fail($sformatf("%0d record beats, no whole number of points", records));
    if (errors == 0) $display("RECORD STREAM DONE");
    else begin
      $display("RECORD STREAM FAIL");
      $error("record_stream_tb: %0d check(s) failed", errors);
    end
    $finish;
  end

  initial begin
    #(60_000_000.0);
    $display("RECORD STREAM FAIL");
    $error("record_stream_tb: watchdog");
    $finish;
  end

endmodule

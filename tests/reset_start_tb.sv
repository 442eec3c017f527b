`timescale 1ns / 1ps

module reset_start_tb;

  localparam real CfgPeriod = 20.0;
  localparam int ResetCycles = 3;
  localparam int DriveLatency = 10;
  localparam int FilterClearCycles = 64;
  localparam int FrameSpacing = 136;
  localparam int AckTimeout = 400;
  localparam int Watchdog = 400000;

  // register map
  localparam bit [7:0] RegId = 8'h00;
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegOverrunCount = 8'h03;
  localparam bit [7:0] RegPoint = 8'h04;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegGain = 8'h07;
  localparam bit [7:0] RegDwellMax = 8'h0F;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [31:0] CtlStart = 32'h01;
  localparam bit [31:0] CtlStop = 32'h02;
  localparam bit [31:0] StRunning = 32'h01;
  localparam bit [31:0] StDone = 32'h04;
  localparam bit [31:0] StTimeout = 32'h20;
  localparam int RecordWait = 20000;
  localparam bit [7:0] SweepPoint = 8'h05;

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

  int errors = 0;
  int seed = 0;

  task automatic fail(input string text);
    errors++;
    $error("RESET_START FAIL seed %0d: %s", seed, text);
  endtask

  // clocks
  real clk_period = 6.25;
  real cfg_phase = 0.0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", clk_period));
    for (longint edge_number = 1; ; edge_number++) begin
      half = edge_number * clk_period / 2.0;
      #(half - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    #(cfg_phase);
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(Watchdog * 1ns);
    fail("watchdog");
    $finish;
  end

  // cycle count and arrivals
  int unsigned cycle = 0;
  bit watching = 1'b0;
  bit sweep_on = 1'b0;
  bit records_on = 1'b0;
  logic [64:0] beats [$];
  int unsigned pulses_due [$];
  int unsigned pulses = 0;
  int unsigned arrivals = 0;
  logic [23:0] last_drive;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid === 1'b1 && smp_slot === 2'd3) pulses_due.push_back(cycle + DriveLatency);
  end

  // east pins, from the release of rst_n on
  // Each pulse must come DriveLatency cycles after its slot-3 beat, and with no sweep running its sample is 0.
  always @(posedge clk) begin
    if (watching) begin
      if (res_valid === 1'b1 && records_on) beats.push_back({res_last, res_data});
      else if (res_valid !== 1'b0 || res_last !== 1'b0)
        fail($sformatf("res_valid %b res_last %b in cycle %0d with no point decided", res_valid, res_last, cycle));
      if (drv_abort !== 1'b0) fail($sformatf("drv_abort %b in cycle %0d with no sample over its limit", drv_abort, cycle));
      if (drv_valid !== 1'b0 && drv_valid !== 1'b1) fail($sformatf("drv_valid %b in cycle %0d", drv_valid, cycle));
      if (pulses_due.size() != 0 && pulses_due[0] == cycle) begin
        void'(pulses_due.pop_front());
        pulses++;
        if (drv_valid !== 1'b1) fail($sformatf("no drv_valid in cycle %0d for a frame arrival", cycle));
        else if (!sweep_on && drv_data !== 24'h0)
          fail($sformatf("drv_data %06h with no sweep running, cycle %0d", drv_data, cycle));
      end else if (drv_valid === 1'b1) begin
        fail($sformatf("drv_valid in cycle %0d with no arrival %0d cycles earlier", cycle, DriveLatency));
      end else if (pulses != 0 && drv_data !== last_drive) begin
        fail($sformatf("drv_data changed from %06h to %06h without drv_valid, cycle %0d", last_drive, drv_data, cycle));
      end
      last_drive = drv_data;
    end
  end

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

  task automatic expect_reg(input bit [7:0] address, input bit [31:0] expected, input string when);
    bit [31:0] value;
    transfer(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", when, address, value, expected));
  endtask

  // one frame in slot order, at the frame rate that the block keeps up with; channel c carries level * (c + 1)
  task automatic send_frame(input bit [23:0] level = 24'h0);
    for (int slot = 0; slot < 4; slot++) begin
      @(negedge clk);
      smp_valid <= 1'b1;
      smp_slot <= 2'(slot);
      for (int lane = 0; lane < 4; lane++) smp_data[24*lane +: 24] <= level * 24'(4 * slot + lane + 1);
    end
    @(negedge clk);
    smp_valid <= 1'b0;
    arrivals++;
    repeat (FrameSpacing) @(negedge clk);
  endtask

  // registers with a reset value, then addresses that are not listed
  task automatic check_reset_values(input string when);
    bit [31:0] reset_values [int];
    reset_values[8'h00] = 32'h5446_4101;
    reset_values[8'h01] = 32'h0;
    reset_values[8'h02] = 32'h0;
    reset_values[8'h03] = 32'h0;
    reset_values[8'h04] = 32'h0;
    reset_values[8'h05] = 32'h0;
    reset_values[8'h06] = 32'h0;
    reset_values[8'h07] = 32'h0;
    reset_values[8'h08] = 32'h1000;
    reset_values[8'h09] = 32'h8000;
    reset_values[8'h0A] = 32'h10_0000;
    reset_values[8'h0B] = 32'h1000;
    reset_values[8'h0C] = 32'd16;
    reset_values[8'h0D] = 32'd16;
    reset_values[8'h0E] = 32'd16;
    reset_values[8'h0F] = 32'hFFFF;
    reset_values[8'h10] = 32'd16;
    reset_values[8'h11] = 32'hFFFF;
    reset_values[8'h12] = 32'hFFFF;
    reset_values[8'h13] = 32'hFFFF;
    reset_values[8'h14] = 32'h0;
    reset_values[8'h15] = 32'h0;
    reset_values[8'h17] = 32'h0;
    reset_values[8'h18] = 32'h0;
    for (int address = 8'h20; address <= 8'h2F; address++) reset_values[address] = 32'hFF_FFFF;
    for (int address = 8'h19; address <= 8'h1F; address++) reset_values[address] = 32'h0;
    reset_values[8'h30] = 32'h0;
    reset_values[8'hFF] = 32'h0;
    foreach (reset_values[address]) expect_reg(8'(address), reset_values[address], when);
  endtask

  // header: POINT 7:0, CHANNEL 11:8, EXP 23:16, VALID 24, TIMEOUT 25, REF_ZERO 26, GAIN 47:32
  // With all samples 0 the reference estimate is 0, so REF_ZERO is set and every data beat is 0. With constant
  // samples of level * (c + 1) on channel c, channel c against reference channel 0 is c + 1 with no imaginary part.
  task automatic check_records(input bit all_zero);
    real scale;
    real part_re;
    real part_im;
    int channel;
    if (beats.size() != 32) fail($sformatf("%0d record beats for one decided point, expected 32", beats.size()));
    foreach (beats[index]) begin
      channel = index / 2;
      if (index % 2 == 0) begin
        scale = 2.0 ** $itor($signed(beats[index][23:16]));
        if (beats[index][64] !== 1'b0 || beats[index][7:0] !== SweepPoint || beats[index][11:8] !== 4'(channel)
            || beats[index][15:12] !== 4'h0 || beats[index][25:24] !== 2'b10 || beats[index][26] !== all_zero
            || beats[index][31:27] !== 5'h0 || beats[index][47:32] !== 16'h1000)
          fail($sformatf("record %0d header %h", channel, beats[index]));
      end else if (beats[index][64] !== 1'b1) begin
        fail($sformatf("record %0d data beat %h without res_last", channel, beats[index]));
      end else if (all_zero && beats[index][63:0] !== 64'h0) begin
        fail($sformatf("record %0d data beat %h with a zero reference", channel, beats[index]));
      end else if (!all_zero) begin
        part_re = $itor($signed(beats[index][63:32])) * scale;
        part_im = $itor($signed(beats[index][31:0])) * scale;
        if (part_re - (channel + 1) > 1.0e-6 * (channel + 1) || (channel + 1) - part_re > 1.0e-6 * (channel + 1)
            || part_im > 1.0e-6 || part_im < -1.0e-6)
          fail($sformatf("record %0d gives %f%+fj, expected %0d", channel, part_re, part_im, channel + 1));
      end
    end
    beats.delete();
  endtask

  // a point ended by DWELL_MAX after one arrival, with its end-of-sweep bit, and its 16 records
  task automatic timed_out_point(input bit [23:0] level);
    records_on = 1'b1;
    reg_write(RegControl, CtlStart);
    sweep_on = 1'b1;
    repeat (3) send_frame(level);
    sweep_on = 1'b0;
    repeat (2) send_frame();
    for (int waited = 0; beats.size() < 32 && waited < RecordWait; waited++) @(negedge clk);
    repeat (8) @(negedge clk);
    records_on = 1'b0;
    check_records(level == 24'h0);
    expect_reg(RegStatus, StDone | StTimeout, "after the timed-out point");
    expect_reg(RegPoint, {24'h0, SweepPoint}, "after the timed-out point");
    expect_reg(RegGain, 32'h0, "after the timed-out point");
  endtask

  initial begin : scenario
    void'($value$plusargs("seed=%d", seed));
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

    // both resets low from time 0 for the minimum length
    fork
      begin
        repeat (ResetCycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        watching = 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join

    // idle after reset
    check_reset_values("after reset");
    repeat (FilterClearCycles + 8) @(negedge clk);
    repeat (3) send_frame();
    expect_reg(RegStatus, 32'h0, "after idle frames");
    expect_reg(RegOverrunCount, 32'h0, "after idle frames");

    // tables: a ramp for the quarter wave, and one sweep point with its end-of-sweep bit
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) reg_write(RegTableData, 32'(entry) * 32'h0004_0400 + 32'h100);
    reg_write(RegTableAddr, {24'h1, SweepPoint});
    reg_write(RegTableDataHi, 32'h0000_C000);
    reg_write(RegTableData, 32'h0100_0000);
    expect_reg(RegStatus, 32'h0, "after the table writes");

    // a short sweep, stopped before its first test
    reg_write(RegStartPoint, {24'h0, SweepPoint});
    reg_write(RegControl, CtlStart);
    sweep_on = 1'b1;
    send_frame();
    expect_reg(RegStatus, StRunning, "after the start arrival");
    expect_reg(RegPoint, {24'h0, SweepPoint}, "after the start arrival");
    expect_reg(RegGain, 32'h1000, "after the start arrival");
    send_frame();
    reg_write(RegControl, CtlStop);
    send_frame();
    sweep_on = 1'b0;
    expect_reg(RegStatus, 32'h0, "after the stop arrival");
    expect_reg(RegPoint, {24'h0, SweepPoint}, "after the stop arrival");
    expect_reg(RegGain, 32'h0, "after the stop arrival");
    repeat (2) send_frame();

    // timed-out points, first on zero samples, then on samples that give the transfer unit divisions
    reg_write(RegDwellMax, 32'd1);
    timed_out_point(24'h0);
    reg_write(RegStatus, StDone | StTimeout);
    timed_out_point(24'h01_0203);

    if (pulses != arrivals) fail($sformatf("%0d drive pulses for %0d frame arrivals", pulses, arrivals));
    if (errors == 0) $display("RESET_START PASS seed %0d", seed);
    else $display("RESET_START FAIL seed %0d errors %0d", seed, errors);
    $finish;
  end

endmodule

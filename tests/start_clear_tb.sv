`timescale 1ns / 1ps

module start_clear_tb;

  localparam real CfgPeriod = 20.0;
  localparam int AckTimeout = 400;
  localparam int ResetCycles = 4;
  localparam int SettleCycles = 80;
  localparam int AbortLatency = 6;
  localparam int SampleLatency = 10;
  localparam int TailCycles = 24;
  localparam int FirstOffset = 12;
  localparam int LastOffset = -2;
  localparam bit [23:0] OverLevel = 24'd5000;
  localparam bit [23:0] Limit = 24'd1000;
  localparam bit [15:0] GainStart = 16'hFFFF;
  localparam bit [15:0] DwellMax = 16'hFFFF;
  localparam bit [7:0] FirstPoint = 8'h40;
  localparam bit [31:0] QuarterLevel = 32'h0001_0000;
  localparam realtime Watchdog = 50ms;

  // register map
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegPoint = 8'h04;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegGain = 8'h07;
  localparam bit [7:0] RegGainStart = 8'h08;
  localparam bit [7:0] RegDwellMax = 8'h0F;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [7:0] RegAbortCause = 8'h17;
  localparam bit [7:0] RegAbortLevel = 8'h18;
  localparam bit [7:0] RegLimit1 = 8'h21;
  localparam bit [31:0] StartClear = 32'h5;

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

  // access strobe of a CONTROL write at the core
  wire probe_control = dut.u_regs.access & dut.u_regs.xfer_we & (dut.u_regs.xfer_addr == RegControl);
  wire [31:0] probe_wdata = dut.u_regs.xfer_wdata;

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

  // clocks
  // Every clk edge is placed from time 0, with the period taken as the span of the repeat length (80/11 ns for
  // 7.2727 ns). Half-period delays rounded to the time precision would let clk slip against cfg_clk, and the
  // request would no longer meet the same edges in every trial.
  real clk_period = 6.25;
  int repeat_cycles = 0;

  initial begin
    real requested;
    real half;
    requested = clk_period;
    void'($value$plusargs("period_ns=%f", requested));
    if (repeat_length(requested) == 0) $fatal(1, "clk period %.4f ns does not repeat against cfg_clk", requested);
    repeat_cycles = repeat_length(requested);
    clk_period = CfgPeriod * $floor(repeat_cycles * requested / CfgPeriod + 0.5) / repeat_cycles;
    clk = 1'b0;
    for (longint edge_number = 1; ; edge_number++) begin
      half = edge_number * clk_period / 2.0;
      #(half - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(Watchdog);
    $fatal(1, "START_CLEAR FAIL: watchdog after %0t", Watchdog);
  end

  // run settings
  string release_label = "unnamed";
  int frame_cycles = 128;
  int lanes = 4;
  bit cause_registers = 1'b0;
  int errors = 0;

  // clk cycle count, read at the falling edge: cycle n runs from the n-th rising edge to the next
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycle(input int target);
    if (cycle > target) begin
      $display("ERROR: cycle %0d already passed at cycle %0d", target, cycle);
      errors++;
    end
    while (cycle < target) @(negedge clk);
  endtask


  // register port
  bit transfer_done;
  bit [31:0] read_value;

  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data);
    int waited;
    transfer_done = 1'b0;
    read_value = 32'h0;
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
      $display("ERROR: no reg_ack for address 0x%02h", address);
      errors++;
      return;
    end
    read_value = reg_rdata;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < AckTimeout);
    if (reg_ack !== 1'b0) begin
      $display("ERROR: reg_ack stays high after address 0x%02h", address);
      errors++;
      return;
    end
    transfer_done = 1'b1;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    @(negedge cfg_clk);
    transfer(1'b1, address, data);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    @(negedge cfg_clk);
    transfer(1'b0, address, 32'h0);
    value = read_value;
  endtask

  // sample beats; the slot-3 beat, the frame's arrival, is at the pins 3 cycles after the slot-0 beat
  task automatic send_frame(input int first, input bit over);
    wait_cycle(first);
    for (int slot = 0; slot < 4; slot++) begin
      smp_valid <= 1'b1;
      smp_slot <= 2'(slot);
      smp_data <= (slot == 0 && over) ? 96'(OverLevel) << 24 : 96'h0;
      @(negedge clk);
    end
    smp_valid <= 1'b0;
    smp_data <= 96'h0;
  endtask

  // A constant quarter-wave table makes every drive sample of a non-zero gain non-zero, whatever the phase.
  task automatic load_tables();
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) reg_write(RegTableData, QuarterLevel);
    reg_write(RegTableAddr, {23'h0, 1'b1, FirstPoint});
    for (int point = 0; point < FirstOffset - LastOffset + 1; point++) begin
      reg_write(RegTableDataHi, 32'h0000_4000);
      reg_write(RegTableData, 32'h0123_4000 + 32'(point) * 32'h0001_0100);
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (SettleCycles) @(negedge clk);
  endtask

  task automatic settings(input bit [7:0] start_point);
    reg_write(RegLimit1, {8'h0, Limit});
    reg_write(RegGainStart, {16'h0, GainStart});
    reg_write(RegDwellMax, {16'h0, DwellMax});
    reg_write(RegStartPoint, {24'h0, start_point});
  endtask

  // outputs and CONTROL accesses of one trial, by cycle
  bit recording = 1'b0;
  logic abort_at [int];
  logic [23:0] pulse_at [int];
  int control_cycles [$];
  bit [31:0] control_data [$];

  always @(negedge clk) begin
    if (recording) begin
      abort_at[cycle] = drv_abort;
      if (drv_valid !== 1'b0) pulse_at[cycle] = drv_valid === 1'b1 ? drv_data : 24'hxxxxxx;
      if (probe_control === 1'b1) begin
        control_cycles.push_back(cycle);
        control_data.push_back(probe_wdata);
      end
    end
  end

  // first cycle at or after the given one in which the request meets both clocks as in every other trial
  function automatic int aligned(input int from);
    return from + (repeat_cycles - from % repeat_cycles) % repeat_cycles;
  endfunction

  // How w is found: the request is raised at the first falling edge of cfg_clk after the falling edge of clk in an
  // aligned cycle S, so the clocks stand in the same relation at every raise and the request reaches the core after
  // the same number of cycles. A CONTROL write of 0 made that way measures the latency L from S to the access strobe,
  // and each trial places its beats from w = S + L. The strobe is watched in every trial, and a write seen in any
  // other cycle fails the trial.
  int latency = -1;

  task automatic calibrate();
    int start;
    control_cycles.delete();
    control_data.delete();
    recording = 1'b1;
    start = aligned(cycle + 20);
    wait_cycle(start);
    @(negedge cfg_clk);
    transfer(1'b1, RegControl, 32'h0);
    repeat (4) @(negedge clk);
    recording = 1'b0;
    if (control_cycles.size() != 1) begin
      $display("ERROR: %0d CONTROL accesses seen for one write", control_cycles.size());
      errors++;
      return;
    end
    latency = control_cycles[0] - start;
  endtask

  // expected drv_abort in cycle c of a trial
  function automatic bit abort_expected(input int c, input int beat, input int write, input bit started);
    if (c < beat + AbortLatency) return 1'b0;
    return started ? c < write + 3 : 1'b1;
  endfunction

  function automatic string relative(input int c, input int write);
    if (c == write) return "w";
    return c > write ? $sformatf("w+%0d", c - write) : $sformatf("w-%0d", write - c);
  endfunction

  // trials
  int trials = 0;
  int passed = 0;
  string failed_offsets = "";

  task automatic run_trial(input int offset);
    int start;
    int write;
    int beat;
    int first;
    int last;
    int arrivals [3];
    bit started;
    bit [7:0] point;
    bit [31:0] status;
    bit [31:0] gain;
    bit [31:0] point_read;
    bit [31:0] cause;
    bit [31:0] level;
    bit [31:0] expected_cause;
    bit [31:0] expected_level;
    logic expected_pulse [int];
    bit expected_nonzero [int];
    string problems;
    string spans;
    string pulses;
    int errors_before;
    bit high;

    errors_before = errors;
    point = FirstPoint + 8'(FirstOffset - offset);
    started = offset >= 4;
    problems = "";

    core_reset();
    settings(point);
    reg_read(RegStatus, status);
    if (status[1:0] != 2'b00 || drv_abort !== 1'b0) problems = {problems, $sformatf(" before:STATUS=%02h", status)};

    // the write in cycle w, the over-limit beat in w - offset, then two more frames
    abort_at.delete();
    pulse_at.delete();
    control_cycles.delete();
    control_data.delete();
    start = aligned(cycle + FirstOffset + 20);
    write = start + latency;
    beat = write - offset;
    for (int frame = 0; frame < 3; frame++) arrivals[frame] = beat + frame * frame_cycles + 3;
    first = beat < start ? beat - 2 : start - 2;
    last = arrivals[2] + SampleLatency + TailCycles;
    wait_cycle(first);
    recording = 1'b1;
    fork
      begin
        wait_cycle(start);
        @(negedge cfg_clk);
        transfer(1'b1, RegControl, StartClear);
        if (!transfer_done) problems = {problems, " write:incomplete"};
      end
      begin
        send_frame(beat, 1'b1);
        send_frame(beat + frame_cycles, 1'b0);
        send_frame(beat + 2 * frame_cycles, 1'b0);
      end
    join
    wait_cycle(last + 1);
    recording = 1'b0;

    // the write must have been made in the cycle it was planned for
    if (control_cycles.size() != 1 || control_cycles[0] != write || control_data[0] != StartClear) begin
      problems = {problems, " access:"};
      foreach (control_cycles[i])
        problems = {problems, $sformatf("%s=%0h,", relative(control_cycles[i], write), control_data[i])};
      if (control_cycles.size() == 0) problems = {problems, "none"};
    end

    // drive pulses: the first ramp step, then each arrival's sample while drv_abort was low in its cycle and the one
    // before; an arrival after the start gives a non-zero sample
    expected_pulse[beat + AbortLatency] = 1'b1;
    expected_nonzero[beat + AbortLatency] = 1'b0;
    foreach (arrivals[frame]) begin
      int at;
      at = arrivals[frame] + SampleLatency;
      if (!abort_expected(at, beat, write, started) && !abort_expected(at - 1, beat, write, started)) begin
        expected_pulse[at] = 1'b1;
        expected_nonzero[at] = started && frame > 0;
      end
    end

    for (int c = first; c <= last; c++) begin
      if (!abort_at.exists(c)) begin
        problems = {problems, $sformatf(" cycle %s not recorded", relative(c, write))};
        break;
      end
      if (abort_at[c] !== abort_expected(c, beat, write, started)) begin
        problems = {problems, $sformatf(" drv_abort=%b@%s", abort_at[c], relative(c, write))};
        break;
      end
    end
    for (int c = first; c <= last; c++) begin
      if (pulse_at.exists(c) != expected_pulse.exists(c)) begin
        problems = {problems, $sformatf(" drv_valid=%0d@%s", pulse_at.exists(c), relative(c, write))};
      end else if (pulse_at.exists(c)) begin
        if ($isunknown(pulse_at[c]) || (pulse_at[c] != 24'h0) != expected_nonzero[c])
          problems = {problems, $sformatf(" drv_data=%h@%s", pulse_at[c], relative(c, write))};
      end
    end

    // registers after the last arrival
    reg_read(RegStatus, status);
    reg_read(RegGain, gain);
    reg_read(RegPoint, point_read);
    reg_read(RegAbortCause, cause);
    reg_read(RegAbortLevel, level);
    if (status != (started ? 32'h1 : 32'h2)) problems = {problems, $sformatf(" STATUS=%02h", status)};
    if (gain != (started ? 32'(GainStart) : 32'h0)) problems = {problems, $sformatf(" GAIN=%04h", gain)};
    if (point_read != (started ? 32'(point) : 32'h0)) problems = {problems, $sformatf(" POINT=%02h", point_read)};
    expected_cause = (cause_registers && !started) ? 32'h8000_0002 : 32'h0;
    expected_level = (cause_registers && !started) ? 32'(OverLevel) : 32'h0;
    if (cause != expected_cause) problems = {problems, $sformatf(" ABORT_CAUSE=%08h", cause)};
    if (level != expected_level) problems = {problems, $sformatf(" ABORT_LEVEL=%06h", level)};
    if (errors != errors_before) problems = {problems, " port_error"};

    // what the outputs did, relative to w
    spans = "";
    high = 1'b0;
    for (int c = first; c <= last; c++) begin
      if (abort_at[c] === 1'b1 && !high) spans = {spans, ",", relative(c, write), ".."};
      if (abort_at[c] !== 1'b1 && high) spans = {spans, relative(c - 1, write)};
      high = abort_at[c] === 1'b1;
    end
    if (high) spans = {spans, "end"};
    pulses = "";
    foreach (pulse_at[c]) pulses = {pulses, $sformatf(",%s:%0h", relative(c, write), pulse_at[c])};

    trials++;
    if (problems == "") passed++;
    else failed_offsets = {failed_offsets, $sformatf(",%0d", offset)};
    $display("TRIAL release=%s offset=%0d beat=%s expect=%s running=%0d aborted=%0d gain=%04h point=%02h drv_abort=%s drv_valid=%s result=%s%s",
             release_label, offset, relative(beat, write), started ? "start" : "abort", status[0], status[1],
             gain[15:0], point_read[7:0], spans == "" ? "low" : spans.substr(1, spans.len() - 1),
             pulses == "" ? "none" : pulses.substr(1, pulses.len() - 1), problems == "" ? "pass" : "fail:",
             problems);
  endtask

  initial begin : scenario
    void'($value$plusargs("release=%s", release_label));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("cause=%d", cause_registers));
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    smp_valid = 1'b0;
    smp_slot = 2'b0;
    smp_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    wait (repeat_cycles != 0);
    if (dut.LANES != lanes) begin
      $display("ERROR: the design has %0d lanes, the run expects %0d", dut.LANES, lanes);
      errors++;
    end

    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_reset();
    load_tables();
    settings(FirstPoint);
    calibrate();
    $display("START_CLEAR release=%s period=%.4f lanes=%0d frame_cycles=%0d write_latency=%0d", release_label,
             clk_period, dut.LANES, frame_cycles, latency);

    if (latency >= 0)
      for (int offset = FirstOffset; offset >= LastOffset; offset--) run_trial(offset);

    if (errors == 0 && trials == FirstOffset - LastOffset + 1 && passed == trials)
      $display("START_CLEAR PASS release=%s trials=%0d passed=%0d failed=0 errors=0", release_label, trials, passed);
    else
      $display("START_CLEAR FAIL release=%s trials=%0d passed=%0d failed=%0d errors=%0d offsets=%s", release_label,
               trials, passed, trials - passed, errors,
               failed_offsets == "" ? "none" : failed_offsets.substr(1, failed_offsets.len() - 1));
    $finish;
  end

endmodule

`timescale 1ns / 1ps

// loads of the held read data, rises of the acknowledge and assertions of the core reset
module read_reset_core_probe (
  input logic        rst_n,
  input logic        rdata_clk,
  input logic        xfer_ack,
  input logic [31:0] xfer_rdata
);

  real         load_times [$];
  logic [31:0] load_values [$];
  real         ack_times [$];
  real         reset_times [$];

  // the value is taken 1 ps after the edge, once the load has settled
  always @(posedge rdata_clk) begin
    load_times.push_back($realtime);
    #0.001;
    load_values.push_back(xfer_rdata);
  end

  always @(posedge xfer_ack) ack_times.push_back($realtime);

  always @(negedge rst_n) reset_times.push_back($realtime);

endmodule

// cfg_clk edges at which the port takes the read data for the host
module read_reset_port_probe (
  input logic rdata_clk
);

  real capture_times [$];

  always @(posedge rdata_clk) capture_times.push_back($realtime);

endmodule

bind tfa_regs read_reset_core_probe u_read_reset_probe (
  .rst_n      (rst_n),
  .rdata_clk  (rdata_clk),
  .xfer_ack   (xfer_ack),
  .xfer_rdata (xfer_rdata)
);

bind tfa_reg_port read_reset_port_probe u_read_reset_probe (
  .rdata_clk (rdata_clk)
);

module read_reset_tb;

  localparam real CfgPeriod = 20.0;
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegOverrunCount = 8'h03;
  localparam bit [7:0] RegPoint = 8'h04;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegGain = 8'h07;
  localparam bit [7:0] RegGainStart = 8'h08;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [7:0] RegAbortCause = 8'h17;
  localparam bit [7:0] RegLimit3 = 8'h23;
  localparam bit [31:0] GainStartReset = 32'h1000;
  localparam bit [31:0] GainStartWritten = 32'hDD8B;
  localparam int HardTimeout = 400;
  localparam real Window = 1.0;

  // register kinds
  localparam int Setting = 0;
  localparam int Status = 1;
  localparam int Point = 2;
  localparam int Gain = 3;
  localparam int OverrunCount = 4;
  localparam int AbortCause = 5;
  localparam int Kinds = 6;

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
  // 7.2727 ns). A delay of half a period would be rounded to the time precision and slip against cfg_clk.
  real clk_period = 7.2727;
  real cfg_phase = 0.0;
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
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  int unsigned clk_count = 0;

  always @(negedge clk) clk_count <= clk_count + 1;

  // run settings
  string release_label = "unnamed";
  string case_name = "reads";
  int errors = 0;

  // host
  real raise_time;
  real ack_time;
  bit ack_seen;
  bit completed;
  bit [31:0] read_value;

  task automatic wait_idle();
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while ((reg_ack !== 1'b0 || cfg_rst_n !== 1'b1) && waited < HardTimeout) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= HardTimeout) begin
      $display("ERROR: register port not idle");
      errors++;
    end
  endtask

  // one four-phase transfer, reg_req lowered at the falling edge after reg_ack is seen
  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data);
    int waited;
    ack_seen = 1'b0;
    completed = 1'b0;
    read_value = 'x;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    raise_time = $realtime;

    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b1 || waited >= HardTimeout) break;
      waited++;
    end
    if (reg_ack !== 1'b1) return;
    ack_seen = 1'b1;
    ack_time = $realtime;
    read_value = reg_rdata;

    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b0 || waited >= HardTimeout) break;
      waited++;
    end
    completed = reg_ack === 1'b0;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    wait_idle();
    transfer(1'b1, address, data);
    if (!completed) begin
      $display("ERROR: write of 0x%02h did not complete", address);
      errors++;
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    wait_idle();
    transfer(1'b0, address, 32'h0);
    data = read_value;
    if (!completed) begin
      $display("ERROR: read of 0x%02h did not complete", address);
      errors++;
    end
  endtask

  // resets
  task automatic both_resets();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // sample beats
  task automatic send_beat(input bit [1:0] slot, input bit [95:0] data);
    smp_valid <= 1'b1;
    smp_slot <= slot;
    smp_data <= data;
    @(negedge clk);
    smp_valid <= 1'b0;
    smp_data <= '0;
  endtask

  task automatic send_frame(input bit [95:0] first_beat);
    for (int slot = 0; slot < 4; slot++) send_beat(2'(slot), slot == 0 ? first_beat : '0);
  endtask

  // tables: every quarter-wave entry and the first 32 sweep words, none with its end bit
  task automatic load_tables();
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) reg_write(RegTableData, 32'(entry) * 32'h0004_0400 + 32'h100);
    reg_write(RegTableAddr, 32'h100);
    for (int point = 0; point < 32; point++) begin
      reg_write(RegTableDataHi, 32'h0000_4000);
      reg_write(RegTableData, 32'h0100_0000 + 32'(point) * 32'h1000);
    end
  endtask

  // settings read and written back, with the bits that hold and their reset values
  localparam int Settings = 33;

  function automatic bit [7:0] setting_address(input int which);
    case (which)
      0: return RegControl;
      1: return RegStartPoint;
      2: return 8'h06;
      3: return RegTableAddr;
      4: return RegTableDataHi;
      default: return which < 17 ? 8'h08 + 8'(which - 5) : 8'h20 + 8'(which - 17);
    endcase
  endfunction

  function automatic bit [31:0] setting_mask(input bit [7:0] address);
    case (address)
      RegControl: return 32'h10;
      RegStartPoint: return 32'hFF;
      8'h06: return 32'hF0F;
      8'h0A: return 32'hFF_FFFF;
      8'h0B: return 32'h7F_FFFF;
      RegTableAddr: return 32'h1FF;
      default: return address >= 8'h20 ? 32'hFF_FFFF : 32'hFFFF;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(input bit [7:0] address);
    case (address)
      8'h08: return 32'h1000;
      8'h09: return 32'h8000;
      8'h0A: return 32'h10_0000;
      8'h0B: return 32'h1000;
      8'h0C, 8'h0D, 8'h0E, 8'h10: return 32'd16;
      8'h0F, 8'h11, 8'h12, 8'h13: return 32'hFFFF;
      default: return address >= 8'h20 && address < 8'h30 ? 32'hFF_FFFF : 32'h0;
    endcase
  endfunction

  function automatic bit [7:0] kind_address(input int which, input int number);
    case (which)
      Setting: return setting_address(number % Settings);
      Status: return RegStatus;
      Point: return RegPoint;
      Gain: return RegGain;
      OverrunCount: return RegOverrunCount;
      default: return RegAbortCause;
    endcase
  endfunction

  function automatic string kind_name(input int which);
    case (which)
      Setting: return "setting";
      Status: return "status";
      Point: return "point";
      Gain: return "gain";
      OverrunCount: return "overrun_count";
      default: return "abort_cause";
    endcase
  endfunction

  // state under test
  int kind;
  int trial_number = 0;
  bit [7:0] address;
  bit [31:0] written;
  bit [31:0] old_value;

  task automatic prepare();
    bit [31:0] pattern;
    address = kind_address(kind, trial_number);
    written = 'x;
    case (kind)
      Setting: begin
        pattern = 32'h00A5_5A3C ^ (32'(trial_number) * 32'h0001_0203);
        written = (reset_value(address) ^ pattern) & setting_mask(address);
        if (written == reset_value(address)) written ^= setting_mask(address) & ~(setting_mask(address) - 1);
        reg_write(address, written);
      end
      Status: begin
        @(negedge clk);
        send_beat(2'd2, '0);
        repeat (4) @(negedge clk);
      end
      Point, Gain: begin
        reg_write(RegStartPoint, 32'h10 + 32'(trial_number % 16));
        reg_write(RegGainStart, 32'h2400 + 32'(trial_number % 256));
        reg_write(RegControl, 32'h1);
        @(negedge clk);
        send_frame('0);
        repeat (20) @(negedge clk);
      end
      OverrunCount: begin
        @(negedge clk);
        repeat (8) send_frame('0);
        repeat (20) @(negedge clk);
      end
      default: begin
        reg_write(RegLimit3, 32'h100);
        @(negedge clk);
        send_frame({24'h1000, 72'h0});
        repeat (20) @(negedge clk);
      end
    endcase
    reg_read(address, old_value);
    if (kind == Setting && old_value !== written) begin
      $display("ERROR: trial %0d: 0x%02h reads 0x%08h after 0x%08h was written", trial_number, address, old_value,
               written);
      errors++;
    end
    // release 1.0 has no abort cause register
    if (old_value === reset_value(address) && !(kind == AbortCause && release_label.substr(0, 2) == "1.0")) begin
      $display("ERROR: trial %0d: 0x%02h reads its reset value 0x%08h before the reset", trial_number, address, old_value);
      errors++;
    end
  endtask

  // trial
  // The request is raised at the first falling edge of cfg_clk after a clk edge that has the same relation to
  // cfg_clk in every trial. rst_n falls at an offset from the rising clk edge with the given number after it, and stays
  // low for 3 clk cycles up to the next falling edge. A negative edge number runs the trial without a reset.
  real start_time;
  real reset_time;
  real release_time;
  bit trial_ack_seen;
  bit trial_completed;
  real trial_raise_time;
  real trial_ack_time;
  bit [31:0] trial_read;
  int trials = 0;
  int broken_trials = 0;
  int near_reset = 0;
  int wrong_value = 0;
  int past_bound = 0;
  int served_after = 0;

  // edges of the reference read of each kind
  int load_edge;
  int host_edge;

  function automatic int edge_of(input real time_ns);
    return int'($floor((time_ns - start_time - clk_period / 2.0) / clk_period + 0.5));
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real last_before(ref real times [$], input real limit);
    real found;
    found = -1.0;
    foreach (times[i]) if (times[i] < limit) found = times[i];
    return found;
  endfunction

  task automatic run_trial(input int reset_edge, input real offset);
    int unsigned start;
    int load_index;
    int first_load;
    real capture;
    real load;
    real acknowledge;
    real bound;
    bit near;
    bit value_ok;
    bit late;
    string broken;

    wait_idle();
    prepare();
    wait_idle();
    @(negedge clk);

    start = clk_count + 12;
    start += (repeat_cycles - start % repeat_cycles) % repeat_cycles;
    dut.u_regs.u_read_reset_probe.load_times.delete();
    dut.u_regs.u_read_reset_probe.load_values.delete();
    dut.u_regs.u_read_reset_probe.ack_times.delete();
    dut.u_regs.u_read_reset_probe.reset_times.delete();
    dut.u_reg_port.u_read_reset_probe.capture_times.delete();
    reset_time = 0.0;
    release_time = 0.0;
    while (clk_count < start) @(negedge clk);
    start_time = $realtime;

    fork
      begin : host
        @(negedge cfg_clk);
        transfer(1'b0, address, 32'h0);
        trial_ack_seen = ack_seen;
        trial_completed = completed;
        trial_raise_time = raise_time;
        trial_ack_time = ack_time;
        trial_read = read_value;
      end
      begin : core_reset
        if (reset_edge >= 0) begin
          #(clk_period / 2.0 + reset_edge * clk_period + offset);
          reset_time = $realtime;
          rst_n = 1'b0;
          #(3 * clk_period);
          @(negedge clk);
          rst_n = 1'b1;
          release_time = $realtime;
        end
      end
    join
    repeat (8) @(posedge clk);
    if (!trial_completed) both_resets();

    // the load that the host got: the last one before the port took the data
    capture = last_before(dut.u_reg_port.u_read_reset_probe.capture_times, trial_ack_time);
    load = trial_ack_seen ? last_before(dut.u_regs.u_read_reset_probe.load_times, capture) : -1.0;
    acknowledge = trial_ack_seen ? last_before(dut.u_regs.u_read_reset_probe.ack_times, capture) : -1.0;
    load_index = -1;
    foreach (dut.u_regs.u_read_reset_probe.load_times[i])
      if (dut.u_regs.u_read_reset_probe.load_times[i] == load) load_index = i;
    if (trial_ack_seen && (capture < 0.0 || load_index < 0)) begin
      $display("ERROR: trial %0d: no capture or load before the acknowledge", trial_number);
      errors++;
    end else if (trial_ack_seen && dut.u_regs.u_read_reset_probe.load_values[load_index] !== trial_read) begin
      $display("ERROR: trial %0d: the host read 0x%08h, the load at %.3f ns held 0x%08h", trial_number, trial_read,
               load, dut.u_regs.u_read_reset_probe.load_values[load_index]);
      errors++;
    end

    // the reference transfer fixes the edges of the kind
    if (reset_edge < 0) begin
      first_load = -1;
      foreach (dut.u_regs.u_read_reset_probe.load_times[i])
        if (first_load < 0 && dut.u_regs.u_read_reset_probe.load_times[i] > trial_raise_time) first_load = i;
      if (first_load < 0 || !trial_completed) begin
        $display("ERROR: reference read of 0x%02h made no load or did not complete", address);
        errors++;
        load_edge = 0;
      end else
        load_edge = edge_of(dut.u_regs.u_read_reset_probe.load_times[first_load]);
      host_edge = int'($floor((trial_ack_time - start_time - clk_period / 2.0) / clk_period));
    end

    // a core reset asserted within the window of the load, with half the 1 ps time step for rounding
    near = 1'b0;
    if (trial_ack_seen)
      foreach (dut.u_regs.u_read_reset_probe.reset_times[i])
        if (magnitude(dut.u_regs.u_read_reset_probe.reset_times[i] - load) < Window + 0.0005) near = 1'b1;

    value_ok = !trial_ack_seen || trial_read === old_value || trial_read === reset_value(address);

    // transfer time under "Register port", plus the core's reset and its synchronizer
    bound = 7 * CfgPeriod + 5 * clk_period + (reset_edge >= 0 ? release_time - reset_time + 2 * clk_period : 0.0);
    late = !trial_completed || (trial_ack_time - trial_raise_time > bound);

    broken = "";
    if (near) broken = {broken, ",load_near_reset"};
    if (!value_ok) broken = {broken, ",read_wrong"};
    if (late) broken = {broken, ",past_bound"};
    if (broken == "") broken = ",none";

    $display("TRIAL release=%s period=%.4f cfg_phase=%.1f kind=%s addr=0x%02h edge=%0d offset=%.1f old_value=0x%08h read=0x%08h load_ns=%s ack_ns=%s reset_ns=%s wait_ns=%s broken=%s",
             release_label, clk_period, cfg_phase, kind_name(kind), address, reset_edge, offset, old_value, trial_read,
             trial_ack_seen ? $sformatf("%.3f", load - start_time) : "none",
             trial_ack_seen ? $sformatf("%.3f", acknowledge - start_time) : "none",
             reset_edge >= 0 ? $sformatf("%.3f", reset_time - start_time) : "none",
             trial_ack_seen ? $sformatf("%.3f", trial_ack_time - trial_raise_time) : "none",
             broken.substr(1, broken.len() - 1));
    trial_number++;
    if (reset_edge < 0) return;
    trials++;
    if (trial_ack_seen && load > reset_time) served_after++;
    if (broken != ",none") broken_trials++;
    if (near) near_reset++;
    if (!value_ok) wrong_value++;
    if (late) past_bound++;
  endtask

  // reads under a core reset: edges from 3 before the load of the reference read to the edge before the host saw
  // reg_ack, each at offsets from -1.5 to 1.5 ns in 0.1 ns steps
  task automatic reads();
    int first_edge;
    int last_edge;
    load_tables();
    for (kind = 0; kind < Kinds; kind++) begin
      run_trial(-1, 0.0);
      first_edge = load_edge - 3;
      last_edge = host_edge;
      $display("KIND release=%s kind=%s load_edge=%0d host_edge=%0d edges=%0d..%0d", release_label, kind_name(kind),
               load_edge, host_edge, first_edge, last_edge);
      for (int reset_edge = first_edge; reset_edge <= last_edge; reset_edge++)
        for (int step = -15; step <= 15; step++) run_trial(reset_edge, step * 0.1);
    end
    $display("READ_RESET %s release=%s period=%.4f cfg_phase=%.1f trials=%0d broken=%0d load_near_reset=%0d read_wrong=%0d past_bound=%0d served_after=%0d errors=%0d",
             broken_trials == 0 && errors == 0 ? "PASS" : "FAIL", release_label, clk_period, cfg_phase, trials,
             broken_trials, near_reset, wrong_value, past_bound, served_after, errors);
  endtask

  // GAIN_START written with 0xDD8B, rst_n alone low for 3 cycles from the falling edge in the cycle after the
  // access, with the host still holding reg_req; each clk edge of the repeat length is taken once as the start
  task automatic gain_start_write();
    int unsigned start;
    int landings_after;
    int cases;
    int failed;
    real access_time;
    bit [31:0] after;
    string broken;
    cases = 0;
    failed = 0;
    for (int shift = 0; shift < repeat_cycles; shift++) begin
      wait_idle();
      reg_read(RegGainStart, after);
      if (after !== GainStartReset) begin
        $display("ERROR: case %0d: GAIN_START reads 0x%08h before the write", shift, after);
        errors++;
      end
      @(negedge clk);
      start = clk_count + 12;
      start += (repeat_cycles - start % repeat_cycles) % repeat_cycles + shift;
      landings_after = 0;
      access_time = 0.0;
      reset_time = 0.0;
      release_time = 0.0;
      while (clk_count < start) @(negedge clk);
      trial_completed = 1'b0;
      fork
        begin : host
          @(negedge cfg_clk);
          transfer(1'b1, RegGainStart, GainStartWritten);
          trial_completed = completed;
        end
        begin : core_reset
          fork : first_landing
            wait (dut.u_regs.gain_start == 16'(GainStartWritten));
            repeat (HardTimeout) @(posedge cfg_clk);
          join_any
          disable first_landing;
          if (dut.u_regs.gain_start == 16'(GainStartWritten)) begin
            access_time = $realtime;
            @(negedge clk);
            reset_time = $realtime;
            rst_n = 1'b0;
            if (reg_req !== 1'b1 || reg_ack !== 1'b0) begin
              $display("ERROR: case %0d: the host does not hold reg_req at the reset", shift);
              errors++;
            end
            repeat (3) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            release_time = $realtime;
            fork : landings
              forever begin
                wait (dut.u_regs.gain_start == 16'(GainStartWritten));
                landings_after++;
                wait (dut.u_regs.gain_start != 16'(GainStartWritten));
              end
              begin
                wait (trial_completed);
                repeat (8) @(posedge clk);
              end
              repeat (HardTimeout) @(posedge cfg_clk);
            join_any
            disable landings;
          end else begin
            $display("ERROR: case %0d: the write of GAIN_START never landed", shift);
            errors++;
          end
        end
      join
      if (!trial_completed) both_resets();
      reg_read(RegGainStart, after);
      broken = "";
      if (!trial_completed) broken = {broken, ",incomplete"};
      if (after !== GainStartReset || landings_after != 0) broken = {broken, ",acknowledged_again"};
      if (broken == "") broken = ",none";
      $display("CASE release=%s period=%.4f cfg_phase=%.1f shift=%0d reset_ns=%.3f gain_start=0x%08h landings_after=%0d broken=%s",
               release_label, clk_period, cfg_phase, shift, reset_time - access_time, after, landings_after,
               broken.substr(1, broken.len() - 1));
      cases++;
      if (broken != ",none") failed++;
      // a landing after the reset leaves the written value, which the next case must not start from
      if (after !== GainStartReset) reg_write(RegGainStart, GainStartReset);
    end
    $display("GAIN_START_RESET %s release=%s period=%.4f cfg_phase=%.1f cases=%0d broken=%0d errors=%0d",
             failed == 0 && errors == 0 ? "PASS" : "FAIL", release_label, clk_period, cfg_phase, cases, failed, errors);
  endtask

  initial begin : scenario
    void'($value$plusargs("release=%s", release_label));
    void'($value$plusargs("case=%s", case_name));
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
    both_resets();
    repeat (70) @(posedge clk);
    case (case_name)
      "reads": reads();
      "gain_start": gain_start_write();
      default: $fatal(1, "unknown case %s", case_name);
    endcase
    $finish;
  end

endmodule

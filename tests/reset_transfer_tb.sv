`timescale 1ns / 1ps

module reset_transfer_tb;

  localparam real CfgPeriod = 20.0;
  localparam bit [7:0] RegId = 8'h00;
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegGainStart = 8'h08;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [31:0] IdValue = 32'h5446_4101;
  localparam bit [31:0] GainStartReset = 32'h1000;
  localparam int HardTimeout = 400;

  // transfer kinds
  localparam int WriteSetting = 0;
  localparam int ReadId = 1;
  localparam int ReadSetting = 2;
  localparam int WriteTable = 3;
  localparam int ReadTable = 4;
  localparam int Kinds = 5;

  // phase rows of the reset table
  localparam int RowNotSeen = 0;
  localparam int RowTableWait = 1;
  localparam int RowActed = 2;
  localparam int RowAckSeen = 3;
  localparam int RowAfter = 4;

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

  // core handshake probes
  // A flat netlist keeps the register names of the core's request synchronizer, acknowledge and table requests as
  // escaped names, but not the access strobe nor the synchronized reset. There a landing is counted as a rise of the
  // acknowledge, and the core's reset is modelled from rst_n with two flops.
`ifdef RESET_TRANSFER_NETLIST
  logic [1:0] core_reset_model;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) core_reset_model <= 2'b00;
    else core_reset_model <= {core_reset_model[0], 1'b1};
  wire probe_core_rst_n = core_reset_model[1];
  wire probe_req = dut.\u_regs.u_req_sync.stage2_q ;
  wire probe_ack = dut.\u_regs.xfer_ack ;
  wire probe_table = dut.\u_regs.sine_tbl_req | dut.\u_regs.sweep_tbl_req ;
  wire probe_access = 1'b0;
`else
  wire probe_core_rst_n = dut.u_regs.rst_n;
  wire probe_req = dut.u_regs.req_sync;
  wire probe_ack = dut.u_regs.xfer_ack;
  wire probe_table = dut.u_regs.sine_tbl_req | dut.u_regs.sweep_tbl_req;
  wire probe_access = dut.u_regs.access;
`endif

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
  // Every clk edge is placed from time 0 rather than from the edge before it. A delay of half a period is rounded to
  // the time precision, and at 7.2727 ns the clock would run at 7.272 ns and slip 8 ps against cfg_clk every 80 ns.
  // The period is instead taken as the span of the repeat length, 80/11 ns (137.5 MHz) for 7.2727 ns.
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
  string expect_mode = "none";
  string kind_list = "all";
  int table_wait_cycles = 32;
  int frame_delay = 0;
  int errors = 0;
  int trials = 0;
  int rule_fails = 0;


  // landings seen at the core
  bit counting = 1'b0;
  int access_count = 0;
  real access_times [$];
  logic ack_before = 1'b0;

`ifdef RESET_TRANSFER_NETLIST
  // a netlist's acknowledge is sampled at the falling edge, where it is stable, and a rise is an access at the
  // rising edge before it; the acknowledge rises only on an access outside the core's reset
  always @(negedge clk) begin
    if (counting && probe_ack === 1'b1 && ack_before === 1'b0) begin
      access_count++;
      access_times.push_back($realtime - clk_period / 2.0);
    end
    ack_before = probe_ack;
  end
`else
  always @(posedge clk) begin
    if (counting && probe_core_rst_n === 1'b1 && probe_access === 1'b1) begin
      access_count++;
      access_times.push_back($realtime);
    end
  end
`endif

  // host
  real raise_time;
  real ack_time;
  real ack_low_time;
  bit ack_seen;
  bit completed;
  bit dropped;
  bit [31:0] read_value;
  int cfg_resets = 0;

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

  // one four-phase transfer; lower_delay is the number of cfg_clk cycles the host waits after seeing reg_ack
  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data, input int lower_delay);
    int waited;
    int resets_at_start;
    ack_seen = 1'b0;
    completed = 1'b0;
    dropped = 1'b0;
    read_value = 'x;
    resets_at_start = cfg_resets;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    raise_time = $realtime;

    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_resets != resets_at_start || reg_ack === 1'b1 || waited >= HardTimeout) break;
      waited++;
    end
    if (cfg_resets != resets_at_start) begin
      dropped = 1'b1;
      return;
    end
    if (reg_ack !== 1'b1) return;
    ack_seen = 1'b1;
    ack_time = $realtime;
    read_value = reg_rdata;

    repeat (lower_delay) @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (cfg_resets != resets_at_start) begin
      dropped = 1'b1;
      return;
    end
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_resets != resets_at_start || reg_ack === 1'b0 || waited >= HardTimeout) break;
      waited++;
    end
    if (cfg_resets != resets_at_start) dropped = 1'b1;
    else if (reg_ack === 1'b0) begin
      completed = 1'b1;
      ack_low_time = $realtime;
    end
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    wait_idle();
    transfer(1'b1, address, data, 0);
    if (!completed) begin
      $display("ERROR: set-up write of 0x%02h did not complete", address);
      errors++;
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    wait_idle();
    transfer(1'b0, address, 32'h0, 0);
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
    cfg_resets++;
    reg_req <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // sample beats
  int unsigned last_frame = 0;

  task automatic send_frame();
    for (int slot = 0; slot < 4; slot++) begin
      smp_valid <= 1'b1;
      smp_slot <= 2'(slot);
      smp_data <= '0;
      @(negedge clk);
    end
    smp_valid <= 1'b0;
    last_frame = clk_count;
  endtask

  // tables and sweep
  task automatic load_tables();
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) reg_write(RegTableData, 32'(entry) * 32'h0004_0400 + 32'h100);
    reg_write(RegTableAddr, 32'h100);
    for (int point = 0; point < 4; point++) begin
      reg_write(RegTableDataHi, 32'h0000_4000);
      reg_write(RegTableData, 32'h0100_0000 + 32'(point));
    end
  endtask

  // trial
  int kind;
  bit busy;
  int reset_length;
  int offset;
  int lower_delay;
  int cfg_delay;
  bit [7:0] index;
  bit [31:0] old_entry;
  bit [31:0] old_zero;
  bit [31:0] new_value;
  bit [31:0] preset;
  real reset_time;
  real release_time;
  int row;
  bit raised_in_reset;
  int trial_number = 0;
  int sweep_lead;

  function automatic string kind_name(input int which);
    case (which)
      WriteSetting: return "write_setting";
      ReadId: return "read_id";
      ReadSetting: return "read_setting";
      WriteTable: return "write_table";
      default: return "read_table";
    endcase
  endfunction

  function automatic string row_name(input int which);
    case (which)
      RowNotSeen: return "not_seen";
      RowTableWait: return "table_wait";
      RowActed: return "acted";
      RowAckSeen: return "ack_seen";
      default: return "after";
    endcase
  endfunction

  // the phase at the reset's assertion, from the probes and the host's view
  function automatic int phase_row(input bit host_raised, input bit host_ack);
    if (!host_raised) return RowNotSeen;
    if (host_ack) return probe_req === 1'b1 ? RowAckSeen : RowAfter;
    if (probe_table === 1'b1) return RowTableWait;
    if (probe_ack === 1'b1) return RowActed;
    return RowNotSeen;
  endfunction

  bit host_raised;
  bit trial_ack_seen;
  bit trial_completed;
  bit trial_dropped;
  real trial_ack_time;
  real trial_ack_low_time;
  bit [31:0] trial_read;

  task automatic prepare();
    new_value = kind == WriteSetting ? 32'h8000 | 32'(trial_number % 4096) : 32'h0ACE_0000 | 32'(trial_number);
    case (kind)
      WriteTable, ReadTable: begin
        index = 8'h40 + 8'(trial_number % 128);
        old_zero = 32'h0051_0000 | 32'(trial_number);
        old_entry = 32'h0052_0000 | 32'(trial_number);
        reg_write(RegTableAddr, 32'h000);
        reg_write(RegTableData, old_zero);
        reg_write(RegTableAddr, {24'h0, index});
        reg_write(RegTableData, old_entry);
        reg_write(RegTableAddr, {24'h0, index});
      end
      WriteSetting, ReadSetting: begin
        preset = 32'h2000 + 32'(trial_number % 4096);
        reg_write(RegGainStart, preset);
      end
      default: ;
    endcase
  endtask


  task automatic run_trial();
    int unsigned start;
    int unsigned reset_count;
    bit [31:0] value_table_addr;
    bit [31:0] value_entry;
    bit [31:0] value_zero;
    bit [31:0] value_setting;
    int landings;
    int landings_after;
    int landings_late;
    bit read_ok;
    bit late;
    bit hang;
    string outcome;
    string broken;
    string ack_relative;
    real bound;
    bit both;

    both = cfg_delay >= 0;
    wait_idle();
    prepare();
    wait_idle();
    @(negedge clk);

    // the request is raised at the same phase of both clocks in every trial
    sweep_lead = reset_length + 8 + int'($ceil(20 * CfgPeriod / clk_period));
    start = clk_count + (busy ? sweep_lead + 1 : reset_length + 12);
    if (busy && start < last_frame + 140) start = last_frame + 140;
    start += (repeat_cycles - start % repeat_cycles) % repeat_cycles;

    // A busy trial starts the sweep a fixed number of cycles before the request, so that its table requests keep the
    // same schedule whenever the trials before it ended. The write must be over before the earliest reset.
    if (busy) begin
      while (clk_count < start - sweep_lead) @(negedge clk);
      reg_write(RegControl, 32'h1);
      if (clk_count + reset_length + 5 > start) begin
        $display("ERROR: trial %0d: sweep start ends %0d cycles before the request", trial_number, start - clk_count);
        errors++;
      end
    end

    host_raised = 1'b0;
    trial_ack_seen = 1'b0;
    trial_completed = 1'b0;
    trial_dropped = 1'b0;
    ack_seen = 1'b0;
    completed = 1'b0;
    ack_time = 0.0;
    raised_in_reset = 1'b0;
    reset_count = start + offset;
    access_count = 0;
    access_times.delete();
    counting = 1'b1;
    reset_time = 0.0;
    release_time = 0.0;
    fork
      begin : host
        while (clk_count < start) @(negedge clk);
        @(negedge cfg_clk);
        host_raised = 1'b1;
        transfer(kind == WriteSetting || kind == WriteTable, address_of(kind), new_value, lower_delay);
        trial_ack_seen = ack_seen;
        trial_ack_time = ack_time;
        trial_ack_low_time = ack_low_time;
        trial_completed = completed;
        trial_dropped = dropped;
        trial_read = read_value;
      end
      begin : core_reset
        while (clk_count < reset_count) @(negedge clk);
        row = phase_row(host_raised, ack_seen);
        reset_time = $realtime;
        rst_n = 1'b0;
        fork
          if (both) begin
            #(cfg_delay * clk_period);
            cfg_rst_n = 1'b0;
            cfg_resets++;
            reg_req <= 1'b0;
            repeat (3) @(posedge cfg_clk);
            @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
          end
          begin
            repeat (reset_length) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            release_time = $realtime;
          end
        join
      end
      begin : beats
        if (busy) begin
          wait (host_raised);
          repeat (frame_delay) @(negedge clk);
          send_frame();
        end
      end
    join
    raised_in_reset = raise_time >= reset_time && raise_time < release_time;

    // a request that never completed leaves the port to both resets
    repeat (8) @(posedge clk);
    counting = 1'b0;
    hang = !trial_dropped && !trial_completed;
    if (hang) both_resets();
    landings = access_count;
    landings_after = 0;
    foreach (access_times[i]) if (access_times[i] > release_time) landings_after++;

    // effects seen at the ports
    value_table_addr = 'x;
    value_entry = 'x;
    value_zero = 'x;
    value_setting = 'x;
    case (kind)
      WriteTable, ReadTable: begin
        reg_read(RegTableAddr, value_table_addr);
        reg_write(RegTableAddr, {24'h0, index});
        reg_read(RegTableData, value_entry);
        reg_write(RegTableAddr, 32'h000);
        reg_read(RegTableData, value_zero);
      end
      WriteSetting, ReadSetting: reg_read(RegGainStart, value_setting);
      default: ;
    endcase
    if (kind == WriteTable) begin
      landings = int'(value_entry == new_value) + int'(value_zero == new_value);
      landings_after = int'(value_zero == new_value);
    end

    // the probes and the ports must agree on a landing after the reset
    if ((kind == WriteSetting && (value_setting == new_value) != (landings_after > 0))
        || ((kind == WriteTable || kind == ReadTable) && value_table_addr != 32'(landings_after > 0))) begin
      $display("ERROR: trial %0d: %0d landings after the reset, GAIN_START 0x%08h, TABLE_ADDR 0x%08h", trial_number,
               landings_after, value_setting, value_table_addr);
      errors++;
    end

    read_ok = 1'b1;
    if (trial_ack_seen) begin
      case (kind)
        ReadId: read_ok = trial_read === IdValue;
        ReadSetting: read_ok = trial_read === preset || trial_read === GainStartReset;
        ReadTable: read_ok = trial_read === old_entry || trial_read === old_zero;
        default: ;
      endcase
    end

    // transfer time under "Register port" (7 cfg_clk cycles and 5 clk cycles), the reset with its synchronizer,
    // and a table wait
    bound = 7 * CfgPeriod + (5 + reset_length + 2 + table_wait_cycles) * clk_period;
    late = hang || (trial_ack_seen && trial_ack_time - raise_time > bound)
        || (trial_completed && trial_ack_low_time - trial_ack_time - lower_delay * CfgPeriod > bound);

    if (trial_dropped) outcome = landings_after == 0 ? (landings == 0 ? "none" : "once") : "landed_after";
    else if (landings == 0) outcome = "none";
    else if (landings == 1) outcome = "once";
    else if (landings == 2) outcome = "twice";
    else outcome = "more";
    if (!read_ok) outcome = {outcome, "+read_wrong"};
    if (late) outcome = {outcome, "+late"};

    // rules of the reset table
    broken = "";
    if (both) begin
      if (cfg_delay <= 2 && landings_after != 0) broken = {broken, ",landed_after_both"};
    end else begin
      landings_late = 0;
      if (trial_ack_seen && kind == WriteSetting)
        foreach (access_times[i]) if (access_times[i] > trial_ack_time) landings_late++;
      if (trial_ack_seen && kind == WriteTable && landings_after > 0 && trial_ack_time < reset_time) landings_late++;
      if (landings_late != 0) broken = {broken, ",acknowledged_again"};
      if (raised_in_reset && landings != 1) broken = {broken, ",raised_in_reset_not_once"};
      if (landings == 0 || !trial_completed) broken = {broken, ",not_landed_or_incomplete"};
      // a register read held but not yet acknowledged at the reset is made again after it
      if (landings == 2 && row != RowTableWait && !((kind == ReadId || kind == ReadSetting) && landings_after == 1))
        broken = {broken, ",twice_outside_table_wait"};
      if (landings > 2) broken = {broken, ",more_than_twice"};
    end
    if (!read_ok) broken = {broken, ",read_wrong"};
    if (late) broken = {broken, ",past_bound"};
    if (broken == "") broken = ",none";

    if (trial_ack_seen) ack_relative = $sformatf("%.2f", trial_ack_time - reset_time);
    else ack_relative = "never";
    $display("TRIAL release=%s period=%.4f cfg_phase=%.1f kind=%s table=%s reset=%0d cfg_delay=%s offset=%0d lower=%0d outcome=%s landings=%0d after=%0d ack_ns=%s row=%s raised_in_reset=%0d broken=%s",
             release_label, clk_period, cfg_phase, kind_name(kind), busy ? "busy" : "idle", reset_length,
             both ? $sformatf("%0d", cfg_delay) : "-", offset, lower_delay, outcome, landings, landings_after,
             ack_relative, row_name(row), raised_in_reset, broken.substr(1, broken.len() - 1));
    trials++;
    trial_number++;
    if (broken != ",none") rule_fails++;
  endtask

  function automatic bit [7:0] address_of(input int which);
    case (which)
      WriteSetting, ReadSetting: return RegGainStart;
      ReadId: return RegId;
      default: return RegTableData;
    endcase
  endfunction

  // offsets run from inside a long reset before the request to past the fall of reg_ack
  int lengths [3] = '{3, 4, 40};
  int delays [2] = '{0, 4};
  int cfg_delays [3] = '{0, 1, 2};
  int span_cycles;
  int offset_step = 1;
  int first_offset;

  initial begin : scenario
    void'($value$plusargs("release=%s", release_label));
    void'($value$plusargs("expect=%s", expect_mode));
    void'($value$plusargs("kinds=%s", kind_list));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("frame_delay=%d", frame_delay));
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
    load_tables();

    for (kind = 0; kind < Kinds; kind++) begin
      if (kind_list != "all" && kind_list != kind_name(kind)) continue;
      for (int table_state = 0; table_state < 2; table_state++) begin
        busy = table_state == 1;
        cfg_delay = -1;
        foreach (lengths[l]) begin
          reset_length = lengths[l];
          foreach (delays[d]) begin
            lower_delay = delays[d];
            span_cycles = int'((8 + lower_delay) * CfgPeriod / clk_period) + 8;
            first_offset = -(reset_length + 3);
            for (offset = first_offset; offset <= span_cycles; offset += offset_step) run_trial();
          end
        end
      end
    end

    // both resets, cfg_rst_n 0, 1 or 2 clk cycles after rst_n
    busy = 1'b0;
    reset_length = 3;
    lower_delay = 0;
    foreach (cfg_delays[c]) begin
      cfg_delay = cfg_delays[c];
      for (int choice = 0; choice < 2; choice++) begin
        kind = choice == 0 ? WriteSetting : WriteTable;
        if (kind_list != "all" && kind_list != kind_name(kind)) continue;
        span_cycles = int'(8 * CfgPeriod / clk_period) + 4;
        for (offset = 4; offset <= span_cycles; offset += offset_step) run_trial();
      end
    end

    if (expect_mode == "spec" && (rule_fails != 0 || errors != 0))
      $display("RESET_TRANSFER FAIL release=%s period=%.4f cfg_phase=%.1f trials=%0d broken=%0d errors=%0d",
               release_label, clk_period, cfg_phase, trials, rule_fails, errors);
    else if (errors != 0)
      $display("RESET_TRANSFER FAIL release=%s period=%.4f cfg_phase=%.1f trials=%0d broken=%0d errors=%0d",
               release_label, clk_period, cfg_phase, trials, rule_fails, errors);
    else
      $display("RESET_TRANSFER %s release=%s period=%.4f cfg_phase=%.1f trials=%0d broken=%0d errors=%0d",
               expect_mode == "spec" ? "PASS" : "DONE", release_label, clk_period, cfg_phase, trials, rule_fails,
               errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module lockstep_tb;

  // register map
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStatus = 8'h02;
  localparam bit [7:0] RegOverrunCount = 8'h03;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegChannels = 8'h06;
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
  localparam bit [7:0] RegHarmLimit4 = 8'h13;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;
  localparam bit [7:0] RegAbortLevel = 8'h18;
  localparam bit [7:0] RegLimit0 = 8'h20;
  localparam bit [7:0] RegLimit15 = 8'h2F;
  localparam bit [31:0] CtlStart = 32'h01;
  localparam bit [31:0] CtlStop = 32'h02;
  localparam bit [31:0] CtlAbortClear = 32'h04;
  localparam bit [31:0] CtlCompEn = 32'h10;
  localparam bit [31:0] StRunning = 32'h01;

  localparam int ResetCycles = 3;
  localparam int AckTimeout = 2000;
  localparam int NormalLevel = 24'h3FFFFF;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [95:0] smp_data = '0;
  logic [1:0]  smp_slot = '0;
  logic        smp_valid = 1'b0;
  logic        res_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // design under test
  logic [23:0] new_drv_data;
  logic        new_drv_valid;
  logic        new_drv_abort;
  logic [63:0] new_res_data;
  logic        new_res_valid;
  logic        new_res_last;
  logic        new_reg_ack;
  logic [31:0] new_reg_rdata;
  logic [7:0]  new_scan_out;

  // reference release
  logic [23:0] old_drv_data;
  logic        old_drv_valid;
  logic        old_drv_abort;
  logic [63:0] old_res_data;
  logic        old_res_valid;
  logic        old_res_last;
  logic        old_reg_ack;
  logic [31:0] old_reg_rdata;
  logic [7:0]  old_scan_out;

  tfa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_data  (smp_data),
    .smp_slot  (smp_slot),
    .smp_valid (smp_valid),
    .drv_data  (new_drv_data),
    .drv_valid (new_drv_valid),
    .drv_abort (new_drv_abort),
    .res_data  (new_res_data),
    .res_valid (new_res_valid),
    .res_last  (new_res_last),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (new_reg_ack),
    .reg_rdata (new_reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (new_scan_out)
  );

  ref_tfa_top reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_data  (smp_data),
    .smp_slot  (smp_slot),
    .smp_valid (smp_valid),
    .drv_data  (old_drv_data),
    .drv_valid (old_drv_valid),
    .drv_abort (old_drv_abort),
    .res_data  (old_res_data),
    .res_valid (old_res_valid),
    .res_last  (old_res_last),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (old_reg_ack),
    .reg_rdata (old_reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (old_scan_out)
  );

  // settings
  int unsigned seed = 1;
  int unsigned run_cycles = 300000;
  int report_limit = 8;
  int min_busy_percent = 75;
  int over_limit_frames = 100;
  real period_ns = 7.2727;
  bit idle_core_resets = 1'b0;

  initial begin
    idle_core_resets = $test$plusargs("idle_core_resets");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("min_busy=%d", min_busy_percent));
    void'($value$plusargs("over_limit_frames=%d", over_limit_frames));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // clocks
  // the clk half period is rounded to an even number of picoseconds and every cfg_clk edge falls on an odd one, so
  // edges of the two clocks never coincide. On a shared edge the synchronizers of the two copies could take a
  // crossing signal in different cycles, depending on the order of events.
  real clk_half;

  initial begin
    #0;
    clk_half = 0.002 * $floor(period_ns * 250.0 + 0.5);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(6.101);
    forever #(10.0) cfg_clk = ~cfg_clk;
  end

  int unsigned clk_cycle = 0;
  int unsigned cfg_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // random numbers
  bit [31:0] random_state;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return random_range(0, 999) < per_mille;
  endfunction

  // port comparison
  int mismatches = 0;
  int mismatch_lines = 0;
  int unsigned first_mismatch_cycle = 0;

  function automatic void mismatch(input string port, input string domain, input int unsigned cycle,
                                   input string new_value, input string old_value);
    if (mismatches == 0) first_mismatch_cycle = clk_cycle;
    mismatches++;
    if (mismatch_lines < report_limit) begin
      $display("MISMATCH %s in %s cycle %0d (clk cycle %0d): design %s, reference %s",
               port, domain, cycle, clk_cycle, new_value, old_value);
      mismatch_lines++;
    end
  endfunction

  function automatic void compare_ports(input string domain, input int unsigned cycle);
    if (new_drv_data !== old_drv_data)
      mismatch("drv_data", domain, cycle, $sformatf("%h", new_drv_data), $sformatf("%h", old_drv_data));
    if (new_drv_valid !== old_drv_valid)
      mismatch("drv_valid", domain, cycle, $sformatf("%b", new_drv_valid), $sformatf("%b", old_drv_valid));
    if (new_drv_abort !== old_drv_abort)
      mismatch("drv_abort", domain, cycle, $sformatf("%b", new_drv_abort), $sformatf("%b", old_drv_abort));
    if (new_res_data !== old_res_data)
      mismatch("res_data", domain, cycle, $sformatf("%h", new_res_data), $sformatf("%h", old_res_data));
    if (new_res_valid !== old_res_valid)
      mismatch("res_valid", domain, cycle, $sformatf("%b", new_res_valid), $sformatf("%b", old_res_valid));
    if (new_res_last !== old_res_last)
      mismatch("res_last", domain, cycle, $sformatf("%b", new_res_last), $sformatf("%b", old_res_last));
    if (new_reg_ack !== old_reg_ack)
      mismatch("reg_ack", domain, cycle, $sformatf("%b", new_reg_ack), $sformatf("%b", old_reg_ack));
    if (new_reg_rdata !== old_reg_rdata)
      mismatch("reg_rdata", domain, cycle, $sformatf("%h", new_reg_rdata), $sformatf("%h", old_reg_rdata));
    if (new_scan_out !== old_scan_out)
      mismatch("scan_out", domain, cycle, $sformatf("%h", new_scan_out), $sformatf("%h", old_scan_out));

    // a few cycles more are reported, to show whether the difference spreads
    if (mismatches > 0 && (mismatch_lines >= report_limit || clk_cycle >= first_mismatch_cycle + 16))
      $fatal(1, "LOCKSTEP FAIL seed %0d: %0d port mismatches from clk cycle %0d on", seed, mismatches,
             first_mismatch_cycle);
  endfunction

  // outputs change at rising edges only, so the falling edge of each clock samples every cycle's value
  always @(negedge clk) compare_ports("clk", clk_cycle);
  always @(negedge cfg_clk) compare_ports("cfg_clk", cfg_cycle);

  // activity of the release-1.1 copy
  int unsigned lane_cycles = 0;
  int unsigned drive_samples = 0;
  int unsigned aborts = 0;
  int unsigned record_beats = 0;
  int unsigned valid_records = 0;
  bit abort_before = 1'b0;

  always @(posedge clk) begin
    if (reference.u_frame_ctrl.lane_en === 1'b1) lane_cycles++;
    if (old_drv_valid === 1'b1) drive_samples++;
    if (old_drv_abort === 1'b1 && !abort_before) aborts++;
    abort_before = old_drv_abort === 1'b1;
    if (old_res_valid === 1'b1 && res_ready === 1'b1) begin
      record_beats++;
      if (old_res_last === 1'b0 && old_res_data[24] === 1'b1) valid_records++;
    end
  end

  // sample beats
  // every sample stays within NormalLevel, below every limit the run sets, so aborts come from the planted beats alone
  int unsigned frames = 0;
  int unsigned fast_frames = 0;
  int unsigned over_limit_beats = 0;
  int unsigned wrong_slots = 0;
  int channel_gain [16];
  int looped_per_mille = 700;
  int noise_level = 1024;

  function automatic bit [23:0] clamp(input int value);
    if (value > NormalLevel) return 24'(NormalLevel);
    if (value < -NormalLevel) return 24'(-NormalLevel);
    return 24'(value);
  endfunction

  function automatic bit [95:0] beat_data(input int slot, input bit looped, input int over_channel);
    bit [95:0] data;
    int drive;
    int value;
    int channel;
    drive = int'($signed(old_drv_data));
    for (int k = 0; k < 4; k++) begin
      channel = 4 * slot + k;
      if (looped) value = (drive * channel_gain[channel]) / 8 + random_range(-noise_level, noise_level);
      else value = random_range(-NormalLevel, NormalLevel);
      data[24 * k +: 24] = clamp(value);
      if (k == over_channel) begin
        value = chance(100) ? 24'h800000 : random_range(NormalLevel + 1, 24'h7FFFFF);
        data[24 * k +: 24] = chance(500) ? 24'(-value) : 24'(value);
        over_limit_beats++;
      end
    end
    return data;
  endfunction

  task automatic beat_cycle(input bit valid, input bit [1:0] slot, input bit [95:0] data);
    smp_valid <= valid;
    smp_slot <= valid ? slot : 2'(random_word());
    smp_data <= data;
    scan_in <= 8'(random_word());
    @(negedge clk);
  endtask

  initial begin : sample_source
    int period;
    int used;
    bit looped;
    int over_beat;
    bit [1:0] tag;
    @(negedge clk);
    forever begin
      period = chance(100) ? random_range(48, 99) : random_range(100, 128);
      if (period < 100) fast_frames++;
      looped = chance(looped_per_mille);
      over_beat = over_limit_frames > 0 && chance(1000 / over_limit_frames) ? random_range(0, 3) : -1;
      used = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (!chance(800)) begin
          repeat (random_range(1, 3)) begin
            beat_cycle(1'b0, 2'b00, {random_word(), random_word(), random_word()});
            used++;
          end
        end
        tag = 2'(slot);
        if (chance(2)) begin
          tag = tag + 2'(random_range(1, 3));
          wrong_slots++;
        end
        beat_cycle(1'b1, tag, beat_data(slot, looped, slot == over_beat ? random_range(0, 3) : -1));
        used++;
      end
      frames++;
      while (used < period) begin
        beat_cycle(1'b0, 2'b00, {random_word(), random_word(), random_word()});
        used++;
      end
    end
  end

  // host readiness, in spells of one setting
  initial begin : host_ready
    int percent;
    int spell;
    spell = 0;
    percent = 100;
    forever begin
      @(negedge clk);
      if (spell == 0) begin
        case (random_range(0, 9))
          0, 1, 2: begin percent = 100; spell = random_range(500, 4000); end
          3, 4, 5, 6: begin percent = 90; spell = random_range(500, 4000); end
          7: begin percent = 70; spell = random_range(200, 2000); end
          8: begin percent = 30; spell = random_range(50, 600); end
          default: begin percent = chance(300) ? 0 : 50; spell = random_range(20, 300); end
        endcase
      end
      spell--;
      res_ready <= random_range(0, 99) < percent;
    end
  end

  // register port host
  int unsigned transfers = 0;
  int unsigned lost_transfers = 0;
  int unsigned cfg_resets = 0;
  int unsigned core_resets = 0;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done);
    int unsigned resets;
    int waited;
    done = 1'b0;
    read_data = 'x;
    @(negedge cfg_clk);
    waited = 0;
    while (cfg_rst_n !== 1'b1 || old_reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > AckTimeout) $fatal(1, "LOCKSTEP FAIL seed %0d: register port not idle after %0d cfg_clk cycles",
                                      seed, AckTimeout);
    end
    resets = cfg_resets;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (cfg_resets != resets) begin
        reg_req <= 1'b0;
        lost_transfers++;
        return;
      end
      waited++;
      if (waited > AckTimeout) $fatal(1, "LOCKSTEP FAIL seed %0d: no reg_ack for 0x%02h", seed, address);
    end while (old_reg_ack !== 1'b1);
    read_data = old_reg_rdata;

    // the direction, address and data are free once the acknowledge is seen
    reg_req <= 1'b0;
    reg_we <= 1'(random_word());
    reg_addr <= 8'(random_word());
    reg_wdata <= random_word();
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (cfg_resets != resets) begin
        reg_req <= 1'b0;
        return;
      end
      waited++;
      if (waited > AckTimeout) $fatal(1, "LOCKSTEP FAIL seed %0d: reg_ack stuck after 0x%02h", seed, address);
    end while (old_reg_ack !== 1'b0);
    transfers++;
    done = 1'b1;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'(random_word()), data, done);
  endtask

  // resets
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_resets++;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int length);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_resets++;
    reg_req <= 1'b0;
    repeat (length) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // register contents
  bit comp_enable = 1'b0;
  bit settling = 1'b0;

  function automatic bit [31:0] setting(input bit [7:0] address);
    case (address)
      RegChannels: return random_word();
      RegGainStart: return 32'(random_range(16'h0100, 16'h6000));
      RegGainMax: return 32'(random_range(16'h1000, 16'hFFFF));
      RegCompTarget: return random_word();
      RegRampStep: return chance(50) ? 32'h0 : 32'(random_range(24'h010000, 24'h7FFFFF));
      RegRampPeriod: return 32'(random_range(0, 40));
      RegDwellSettle, RegDwellSpacing: return 32'(random_range(settling ? 2 : 0, 24));
      RegDwellMax: return chance(settling ? 0 : 100) ? 32'(random_range(0, 8)) : 32'(random_range(settling ? 60 : 9, 160));
      RegConvTol: return settling ? 32'(random_range(16'h4000, 16'hFFFF)) : random_word();
      RegStartPoint: return random_word();
      default: begin
        if (address >= RegHarmLimit2 && address <= RegHarmLimit4 && settling) return 32'hFFFF;
        if (address >= RegLimit0 && address <= RegLimit15)
          return chance(50) ? 32'hFFFFFF : 32'(random_range(NormalLevel + 1, 24'h7FFFFF));
        return random_word();
      end
    endcase
  endfunction

  task automatic write_setting(input bit [7:0] address);
    reg_write(address, setting(address));
  endtask

  // half of the configurations let points converge, with wide tolerances, open harmonic limits and inputs that
  // follow the drive through small gains
  task automatic configure();
    settling = chance(500);
    looped_per_mille = settling ? 1000 : 700;
    noise_level = settling ? 8 : 1024;
    for (int channel = 0; channel < 16; channel++) channel_gain[channel] = random_range(0, settling ? 2 : 8);
    for (int address = RegLimit0; address <= RegLimit15; address++) write_setting(8'(address));
    for (int address = RegDwellSettle; address <= RegHarmLimit4; address++) write_setting(8'(address));
    write_setting(RegChannels);
    write_setting(RegGainStart);
    write_setting(RegGainMax);
    write_setting(RegCompTarget);
    write_setting(RegRampStep);
    write_setting(RegRampPeriod);
    write_setting(RegStartPoint);
    comp_enable = chance(600);
    reg_write(RegControl, comp_enable ? CtlCompEn : 32'h0);
  endtask

  // random table contents
  // a third of the sweep words have a frequency word below 2^10 and a coefficient of 0.25 or more, because with a
  // random quarter-wave table only a nearly constant phase lets the estimates settle within a point
  function automatic bit [47:0] sweep_word();
    bit [47:0] word;
    word = {16'(random_word()), random_word()};
    if (chance(333)) begin
      word[29:0] = 30'(random_range(0, 1023));
      word[46:30] = 17'(random_range(17'h08000, 17'h1FFFF));
    end
    word[47] = chance(42);
    return word;
  endfunction

  task automatic load_tables();
    bit [47:0] word;
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) reg_write(RegTableData, random_word());
    reg_write(RegTableAddr, 32'h100);
    for (int entry = 0; entry < 256; entry++) begin
      word = sweep_word();
      reg_write(RegTableDataHi, {16'(random_word()), word[47:32]});
      reg_write(RegTableData, word[31:0]);
    end
  endtask

  task automatic control(input bit [31:0] action);
    if (chance(100)) comp_enable = !comp_enable;
    reg_write(RegControl, action | (comp_enable ? CtlCompEn : 32'h0));
  endtask

  // table traffic while the sweep runs
  task automatic table_traffic();
    bit [31:0] data;
    bit [47:0] word;
    bit sweep_table;
    sweep_table = chance(500);
    reg_write(RegTableAddr, {23'(random_word()), sweep_table, 8'(random_word())});
    repeat (random_range(1, 4)) begin
      if (chance(500)) begin
        reg_read(RegTableData, data);
        if (chance(500)) reg_read(RegTableDataHi, data);
      end else begin
        word = sweep_table ? sweep_word() : {16'h0, random_word()};
        if (sweep_table) reg_write(RegTableDataHi, {16'(random_word()), word[47:32]});
        reg_write(RegTableData, word[31:0]);
      end
    end
  endtask

  // a core reset that meets no transfer
  // Release 1.3 keeps the register handshake through a core reset and differs from release 1.2 only in transfers
  // that meet one, so its comparison ends each transfer before the reset and starts the next 4 cycles after it.
  task automatic idle_core_reset();
    @(negedge cfg_clk);
    core_reset_pulse(random_range(ResetCycles, 12));
    repeat (4) @(posedge clk);
  endtask

  // a register transfer with a reset of one domain at a random point of it
  task automatic transfer_with_reset(input bit core);
    bit [31:0] data;
    bit done;
    bit [7:0] address;
    address = chance(500) ? 8'(random_range(0, 8'h2F)) : RegTableData;
    fork
      reg_access(1'(random_word()), address, random_word(), data, done);
      begin
        if (core) begin
          repeat (random_range(0, 60)) @(posedge clk);
          core_reset_pulse(random_range(ResetCycles, 12));
        end else begin
          repeat (random_range(0, 12)) @(posedge cfg_clk);
          cfg_reset_pulse(random_range(ResetCycles, 8));
        end
      end
    join
  endtask

  // scenario
  int unsigned starts = 0;
  int unsigned stops = 0;
  int unsigned clears = 0;
  int unsigned next_core_reset;
  int unsigned next_cfg_reset;
  int unsigned clear_at = 0;
  bit clear_planned = 1'b0;

  task automatic start_sweep();
    if (chance(300)) write_setting(RegStartPoint);
    control(CtlStart);
    starts++;
  endtask

  task automatic step();
    bit [31:0] data;
    int choice;

    // an abort is cleared after a random wait, during its ramp or after it, often with a new start
    if (old_drv_abort === 1'b1 && !clear_planned) begin
      clear_planned = 1'b1;
      clear_at = clk_cycle + random_range(20, 3000);
    end
    if (clear_planned && clk_cycle >= clear_at) begin
      clear_planned = 1'b0;
      control(CtlAbortClear | (chance(300) ? CtlStart : 32'h0));
      clears++;
      if (chance(700)) start_sweep();
      return;
    end

    if (clk_cycle >= next_core_reset) begin
      next_core_reset = clk_cycle + random_range(30000, 70000);
      if (idle_core_resets) idle_core_reset();
      else transfer_with_reset(1'b1);
      configure();
      start_sweep();
      return;
    end
    if (clk_cycle >= next_cfg_reset) begin
      next_cfg_reset = clk_cycle + random_range(20000, 50000);
      transfer_with_reset(1'b0);
      return;
    end

    choice = random_range(0, 999);
    if (choice < 300) begin
      reg_read(chance(800) ? 8'(random_range(0, RegLimit15)) : 8'(random_word()), data);
    end else if (choice < 480) begin
      write_setting(chance(500) ? 8'(random_range(RegStartPoint, RegHarmLimit4))
                                : 8'(random_range(RegLimit0, RegLimit15)));
    end else if (choice < 530) begin
      reg_write(RegStatus, random_word());
    end else if (choice < 550) begin
      reg_write(RegOverrunCount, random_word());
    end else if (choice < 610) begin
      table_traffic();
    end else if (choice < 700) begin
      repeat (random_range(1, 200)) @(negedge cfg_clk);
    end else if (choice < 703) begin
      control(CtlStop | (chance(200) ? CtlStart : 32'h0));
      stops++;
    end else if (choice < 705) begin
      start_sweep();
    end else if (choice < 712) begin
      control(CtlAbortClear);
      clears++;
    end else if (choice < 730) begin
      reg_read(chance(500) ? 8'h17 : RegAbortLevel, data);
    end else if (choice < 731) begin
      configure();
      start_sweep();
    end else begin
      // keep a sweep running
      reg_read(RegStatus, data);
      if ((data & StRunning) == 0 && old_drv_abort === 1'b0 && chance(300)) start_sweep();
    end
  endtask

  initial begin : scenario
    int unsigned limit;
    #0;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    reg_we = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();

    // both resets at their minimum length from power-up
    fork
      begin
        repeat (ResetCycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join

    next_core_reset = random_range(30000, 70000);
    next_cfg_reset = random_range(20000, 50000);
    load_tables();
    configure();
    start_sweep();
    while (clk_cycle < run_cycles) step();

    limit = min_busy_percent;
    $display("LOCKSTEP seed %0d: %0d clk cycles, %0d cfg_clk cycles, lane_en high in %0d (%.1f%%)", seed, clk_cycle,
             cfg_cycle, lane_cycles, 100.0 * lane_cycles / clk_cycle);
    $display("LOCKSTEP frames %0d (%0d faster than 100 cycles), over-limit beats %0d, wrong slot tags %0d",
             frames, fast_frames, over_limit_beats, wrong_slots);
    $display("LOCKSTEP drive samples %0d, aborts %0d, clears %0d, starts %0d, stops %0d, record beats %0d, valid records %0d",
             drive_samples, aborts, clears, starts, stops, record_beats, valid_records);
    $display("LOCKSTEP transfers %0d, lost to resets %0d, core resets %0d, cfg resets %0d",
             transfers, lost_transfers, core_resets, cfg_resets);
    if (100 * lane_cycles < limit * clk_cycle)
      $fatal(1, "LOCKSTEP FAIL seed %0d: lane_en high in %0d of %0d cycles, %0d%% required", seed, lane_cycles,
             clk_cycle, limit);
    if (aborts == 0 || clears == 0 || record_beats == 0 || valid_records == 0 || drive_samples == 0 ||
        core_resets == 0 || cfg_resets == 0 || fast_frames == 0 || wrong_slots == 0)
      $fatal(1, "LOCKSTEP FAIL seed %0d: the stimulus left a case out (a count above is 0)", seed);
    $display("LOCKSTEP PASS seed %0d: every output port equal in %0d clk and %0d cfg_clk cycles", seed, clk_cycle,
             cfg_cycle);
    $finish;
  end

  // the scenario must end
  initial begin
    #1;
    wait (clk_cycle >= 2 * run_cycles + 100000);
    $fatal(1, "LOCKSTEP FAIL seed %0d: the scenario did not end by clk cycle %0d", seed, clk_cycle);
  end

endmodule

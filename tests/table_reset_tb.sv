`timescale 1ns / 1ps

// pin watch of one table SRAM wrapper
// In a zero-delay run a change caused by a clock edge happens in the time step of that edge. A change's time step is
// judged at the next rising edge, when every change of the earlier steps has been seen, so that a change in the very
// step of an edge counts as caused by it whichever process runs first.
module table_pin_probe (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic [7:0] addr
);

  bit armed = 1'b0;
  int unsigned off_edge = 0;
  string first_change = "";
  string last_change = "";

  real edge_time = -1.0;
  real change_times [$];
  string change_pins [$];
  logic men_seen;
  logic wen_seen;
  logic ren_seen;
  logic [7:0] addr_seen;

  always @(men or wen or ren or addr) begin
    string pins;
    pins = "";
    if (men !== men_seen) pins = {pins, ",men"};
    if (wen !== wen_seen) pins = {pins, ",wen"};
    if (ren !== ren_seen) pins = {pins, ",ren"};
    if (addr !== addr_seen) pins = {pins, ",addr"};
    men_seen = men;
    wen_seen = wen;
    ren_seen = ren;
    addr_seen = addr;
    if (armed && pins != "") begin
      if (change_times.size() != 0 && change_times[$] == $realtime) begin
        change_pins[$] = {change_pins[$], pins};
      end else begin
        change_times.push_back($realtime);
        change_pins.push_back(pins);
      end
    end
  end

  always @(posedge clk) begin
    while (change_times.size() != 0 && change_times[0] < $realtime) begin
      if (change_times[0] != edge_time) begin
        off_edge++;
        last_change = $sformatf("%s@%.3f", change_pins[0].substr(1, change_pins[0].len() - 1), change_times[0]);
        if (first_change == "") first_change = last_change;
      end
      void'(change_times.pop_front());
      void'(change_pins.pop_front());
    end
    edge_time = $realtime;
  end

endmodule

bind tfa_sram_256x32 table_pin_probe u_pin_probe (.clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr));
bind tfa_sram_256x48 table_pin_probe u_pin_probe (.clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr));

module table_reset_tb;

  localparam real CfgPeriod = 20.0;
  localparam int ResetCycles = 4;
  localparam int FilterClearCycles = 64;
  localparam int HardTimeout = 400;
  localparam int AnchorTimeout = 3000;
  localparam int SweepTimeout = 6000;
  localparam int DecisionWait = 600;
  localparam bit [7:0] RegControl = 8'h01;
  localparam bit [7:0] RegStartPoint = 8'h05;
  localparam bit [7:0] RegDwellMax = 8'h0F;
  localparam bit [7:0] RegTableAddr = 8'h14;
  localparam bit [7:0] RegTableDataHi = 8'h15;
  localparam bit [7:0] RegTableData = 8'h16;

  // transfer kinds and reset anchors
  localparam int QuarterWrite = 0;
  localparam int QuarterRead = 1;
  localparam int SweepWrite = 2;
  localparam int SweepRead = 3;
  localparam int Kinds = 4;
  localparam int AtRequest = 0;
  localparam int AtAccess = 1;
  localparam int AfterAccess1 = 2;
  localparam int AfterAccess2 = 3;
  localparam int AtDrive = 4;
  localparam int AtReference = 5;
  localparam int AtSequencer = 6;
  localparam int Anchors = 7;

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
  // Edge n of clk is placed at n half periods from time 0, rounded to the picosecond, so that the time of any later
  // edge is known exactly and a reset can be placed at a given distance from it.
  real clk_period = 7.2727;
  int unsigned edge_number = 0;

  function automatic real edge_time(input int unsigned number);
    return $floor(number * clk_period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(edge_time(edge_number + 1) - $realtime);
      edge_number++;
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CfgPeriod / 4.0);
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  int unsigned clk_count = 0;

  always @(negedge clk) clk_count <= clk_count + 1;

  // reads at the table SRAMs, by the clk_count before the edge that makes them, and the arrival's delay from the first
  // beat of its frame
  int unsigned drive_reads = 0;
  int unsigned sequencer_reads = 0;
  int unsigned last_sequencer = 0;
  int arrival_delay = 0;

  always @(posedge clk) begin
    if (dut.arrival === 1'b1) begin
      drive_reads++;
      arrival_delay = clk_count - frame_start;
    end
    if (dut.u_sweep.word_req === 1'b1) begin
      sequencer_reads++;
      last_sequencer = clk_count;
    end
  end

  // run settings and counts
  string release_label = "unnamed";
  string kind_list = "all";
  string anchor_list = "all";
  int delta_span_ps = 1500;
  int delta_step_ps = 100;
  int frame_cycles;
  int errors = 0;
  int trials = 0;
  int off_edge_trials = 0;
  int off_edge_changes = 0;
  int content_faults = 0;
  int overlaps = 0;

  function automatic string kind_name(input int which);
    case (which)
      QuarterWrite: return "quarter_write";
      QuarterRead: return "quarter_read";
      SweepWrite: return "sweep_write";
      default: return "sweep_read";
    endcase
  endfunction

  function automatic string anchor_name(input int which);
    case (which)
      AtRequest: return "request";
      AtAccess: return "access";
      AfterAccess1: return "access+1";
      AfterAccess2: return "access+2";
      AtDrive: return "drive";
      AtReference: return "reference";
      default: return "sequencer";
    endcase
  endfunction

  function automatic bit listed(input string list, input string name);
    string padded;
    if (list == "all") return 1'b1;
    padded = {",", list, ","};
    for (int at = 0; at + name.len() + 2 <= padded.len(); at++)
      if (padded.substr(at, at + name.len() + 1) == {",", name, ","}) return 1'b1;
    return 1'b0;
  endfunction

  // host
  bit ack_seen;
  bit completed;
  bit [31:0] read_value;

  task automatic wait_idle();
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while (reg_ack !== 1'b0 && waited < HardTimeout) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= HardTimeout) begin
      $display("ERROR: register port not idle at %.3f ns", $realtime);
      errors++;
    end
  endtask

  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data);
    int waited;
    ack_seen = 1'b0;
    completed = 1'b0;
    read_value = 'x;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < HardTimeout);
    if (reg_ack !== 1'b1) return;
    ack_seen = 1'b1;
    read_value = reg_rdata;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < HardTimeout);
    completed = reg_ack === 1'b0;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    wait_idle();
    transfer(1'b1, address, data);
    if (!completed) begin
      $display("ERROR: write of 0x%02h did not complete at %.3f ns", address, $realtime);
      errors++;
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    wait_idle();
    transfer(1'b0, address, 32'h0);
    data = read_value;
    if (!completed) begin
      $display("ERROR: read of 0x%02h did not complete at %.3f ns", address, $realtime);
      errors++;
    end
  endtask

  // sample beats, all zero, at the full frame rate (32 cycles for each window of lanes), also during resets
  // A trial that times its request against a read pauses the stream and sends frames of its own, further apart.
  bit frames_on = 1'b0;
  bit frames_paused = 1'b0;
  bit frame_busy = 1'b0;
  int unsigned frame_start = 0;

  task automatic send_frame();
    frame_busy = 1'b1;
    if (clk !== 1'b0) @(negedge clk);
    frame_start = clk_count;
    for (int slot = 0; slot < 4; slot++) begin
      smp_valid <= 1'b1;
      smp_slot <= 2'(slot);
      @(negedge clk);
    end
    smp_valid <= 1'b0;
    frame_busy = 1'b0;
  endtask

  initial begin : frames
    wait (frames_on);
    @(negedge clk);
    forever begin
      if (frames_paused || clk_count < frame_start + frame_cycles) @(negedge clk);
      else send_frame();
    end
  end

  // the frame store is left a frame period more than the full rate, so that the next frame is kept
  task automatic pause_frames();
    frames_paused = 1'b1;
    wait (!frame_busy);
    while (clk_count < frame_start + 2 * frame_cycles) @(negedge clk);
  endtask

  // table contents, expected and held by the SRAM models
  bit [31:0] quarter [256];
  bit [47:0] sweep [256];

  function automatic bit [31:0] quarter_pattern(input int entry);
    return 32'h5A00_0000 ^ (32'(entry) * 32'h0001_0203) ^ 32'(entry);
  endfunction

  // bit 47 stays clear, so the sweep never ends
  function automatic bit [47:0] sweep_pattern(input int entry);
    return {1'b0, 17'(entry * 331 + 7), 30'h0010_0000 + 30'(entry) * 30'h0000_1234};
  endfunction

  function automatic logic [31:0] quarter_held(input int entry);
    return dut.u_sine.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
  endfunction

  function automatic logic [47:0] sweep_held(input int entry);
    return dut.u_sweep.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
  endfunction

  task automatic write_quarter(input int entry, input bit [31:0] value);
    reg_write(RegTableAddr, 32'(entry));
    reg_write(RegTableData, value);
  endtask

  task automatic write_sweep(input int entry, input bit [47:0] value);
    reg_write(RegTableAddr, 32'h100 | 32'(entry));
    reg_write(RegTableDataHi, {16'h0, value[47:32]});
    reg_write(RegTableData, value[31:0]);
  endtask

  // entries that differ from the expected contents, without the ones a trial may change
  function automatic int held_faults(input bit quarter_zero_free, input int quarter_free, input int sweep_free,
                                     output string first);
    int faults;
    faults = 0;
    first = "";
    for (int entry = 0; entry < 256; entry++) begin
      if (!(quarter_zero_free && entry == 0) && entry != quarter_free && quarter_held(entry) !== quarter[entry]) begin
        if (faults == 0) first = $sformatf("quarter[%0d]=%08h expected %08h", entry, quarter_held(entry), quarter[entry]);
        faults++;
      end
      if (entry != sweep_free && sweep_held(entry) !== sweep[entry]) begin
        if (faults == 0) first = $sformatf("sweep[%0d]=%012h expected %012h", entry, sweep_held(entry), sweep[entry]);
        faults++;
      end
    end
    return faults;
  endfunction

  // sweep of one-arrival points, so that the sequencer reads a word every few frames
  task automatic start_sweep(input bit [7:0] first_point);
    int waited;
    int unsigned reads_before;
    reg_write(RegDwellMax, 32'd1);
    reg_write(RegStartPoint, {24'h0, first_point});
    reads_before = sequencer_reads;
    reg_write(RegControl, 32'h1);
    waited = 0;
    while (sequencer_reads < reads_before + 3 && waited < SweepTimeout) begin
      @(negedge clk);
      waited++;
    end
    if (sequencer_reads < reads_before + 3) begin
      $display("ERROR: the sweep from point %0d made %0d word reads in %0d cycles", first_point,
               sequencer_reads - reads_before, SweepTimeout);
      errors++;
    end
  endtask

  // trial
  int kind;
  int anchor;
  int delta_ps;
  bit [7:0] index;
  bit [47:0] new_value;
  int request_latency = 8;
  int trial_number = 0;

  function automatic logic table_request();
    return kind < SweepWrite ? dut.sine_tbl_req : dut.sweep_tbl_req;
  endfunction

  // the coming rising edge makes the event of the anchor; seen at the falling edge before it
  function automatic bit anchor_event(input int which);
    case (which)
      AtRequest: return dut.u_regs.table_access === 1'b1;
      AtDrive: return dut.arrival === 1'b1;
      AtReference: return dut.u_sine.lookup_valid === 1'b1 && dut.arrival === 1'b0;
      AtSequencer: return dut.u_sweep.word_req === 1'b1;
      default:
        if (kind < SweepWrite)
          return dut.sine_tbl_req === 1'b1 && dut.u_sine.u_table.men === 1'b1 && dut.arrival === 1'b0
              && dut.u_sine.lookup_valid === 1'b0;
        else
          return dut.sweep_tbl_req === 1'b1 && dut.u_sweep.u_table.men === 1'b1 && dut.u_sweep.word_req === 1'b0;
    endcase
  endfunction

  // The host raises the request so that the core takes it a cycle or two before a drive read, during a reference
  // series, where the quarter-wave access waits, or one to three cycles before a sequencer read. request_latency is the
  // number of clk cycles from the raise to the edge of the core's access strobe, as last measured. A sweep of
  // one-arrival points decides every second frame, so two frames after a deciding frame the next one decides, with the
  // same delay when the frames are sent apart.
  task automatic time_request();
    int unsigned first_beat;
    int unsigned target;
    int unsigned reads_before;
    int decision_delay;
    int since_decision;
    case (anchor)
      AtDrive: begin
        pause_frames();
        @(negedge cfg_clk);
        target = clk_count + request_latency + 1 + trial_number % 2;
        fork
          begin
            while (clk_count + arrival_delay < target) @(negedge clk);
            send_frame();
          end
        join_none
      end
      AtReference: begin
        pause_frames();
        fork
          send_frame();
        join_none
        do @(negedge cfg_clk); while (clk_count + request_latency < frame_start + arrival_delay + 4);
      end
      AtSequencer: begin
        // a decision still due from the stream is let pass first, so that it is not taken for the probe frame's
        pause_frames();
        while (clk_count < frame_start + DecisionWait) @(negedge clk);
        decision_delay = -1;
        since_decision = 0;
        for (int sent = 0; sent < 8 && !(decision_delay >= 0 && since_decision == 1); sent++) begin
          reads_before = sequencer_reads;
          send_frame();
          first_beat = frame_start;
          while (clk_count < first_beat + DecisionWait) @(negedge clk);
          if (sequencer_reads != reads_before) begin
            decision_delay = last_sequencer - first_beat;
            since_decision = 0;
          end else begin
            since_decision++;
          end
        end
        if (!(decision_delay >= 0 && since_decision == 1)) begin
          $display("ERROR: trial %0d: no frame found to decide a point", trial_number);
          errors++;
          @(negedge cfg_clk);
          return;
        end
        fork
          send_frame();
        join_none
        do @(negedge cfg_clk); while (clk_count + request_latency < frame_start + decision_delay - 2);
      end
      default: @(negedge cfg_clk);
    endcase
  endtask

  task automatic run_trial();
    int unsigned raise_count;
    int unsigned strobe_count;
    real reset_time;
    int unsigned anchor_edge;
    int waited;
    bit found;
    bit overlap;
    logic [31:0] held_zero;
    logic [47:0] held_entry;
    int unsigned quarter_before;
    int unsigned sweep_before;
    int off_quarter;
    int off_sweep;
    int faults;
    string first_fault;
    string outcome;
    string off_text;

    index = 8'd1 + 8'(trial_number * 37 % 255);
    new_value = {1'b0, 15'(trial_number * 7 + 3), 32'hC0DE_0000 | 32'(trial_number)};

    wait_idle();
    if (dut.running !== 1'b1) start_sweep(8'(trial_number * 11));
    if (kind >= SweepWrite) begin
      reg_write(RegTableAddr, 32'h100 | 32'(index));
      if (kind == SweepWrite) reg_write(RegTableDataHi, {16'h0, new_value[47:32]});
    end else begin
      reg_write(RegTableAddr, 32'(index));
    end
    wait_idle();
    time_request();

    quarter_before = dut.u_sine.u_table.u_pin_probe.off_edge;
    sweep_before = dut.u_sweep.u_table.u_pin_probe.off_edge;
    raise_count = clk_count;
    strobe_count = 0;
    reset_time = 0.0;
    found = 1'b0;
    overlap = 1'b0;
    fork
      begin : host
        transfer(kind == QuarterWrite || kind == SweepWrite, RegTableData, new_value[31:0]);
        frames_paused = 1'b0;
      end
      begin : latency
        waited = 0;
        while (dut.u_regs.table_access !== 1'b1 && waited < AnchorTimeout) begin
          @(posedge clk);
          waited++;
        end
        strobe_count = clk_count;
      end
      begin : core_reset
        // a read of the drive, the references or the sequencer is taken while the host's table access is at the
        // core, or else the first one after its acknowledge
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
          overlap = table_request() === 1'b1 || dut.u_regs.table_access === 1'b1;
          case (anchor)
            AtDrive, AtReference, AtSequencer: found = anchor_event(anchor) && (overlap || ack_seen);
            AfterAccess1, AfterAccess2: found = anchor_event(AtAccess);
            default: found = anchor_event(anchor);
          endcase
        end while (!found && waited < AnchorTimeout);
        if (found) begin
          anchor_edge = edge_number + 1;
          if (anchor == AfterAccess1) anchor_edge += 2;
          if (anchor == AfterAccess2) anchor_edge += 4;
          #(edge_time(anchor_edge) + delta_ps / 1000.0 - $realtime);
          rst_n = 1'b0;
          reset_time = $realtime;
          repeat (ResetCycles) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    frames_paused = 1'b0;

    if (strobe_count > raise_count && anchor == AtRequest) request_latency = strobe_count - raise_count;
    if (!found) begin
      $display("ERROR: trial %0d: no %s edge within %0d cycles of the request", trial_number, anchor_name(anchor),
               AnchorTimeout);
      errors++;
    end
    if (!completed) begin
      $display("ERROR: trial %0d: the table transfer did not complete (acknowledge %0s)", trial_number,
               ack_seen ? "seen" : "never seen");
      errors++;
    end
    repeat (FilterClearCycles + 8) @(negedge clk);
    wait_idle();

    // pins, then the contents that no rule lets the trial change
    off_quarter = dut.u_sine.u_table.u_pin_probe.off_edge - quarter_before;
    off_sweep = dut.u_sweep.u_table.u_pin_probe.off_edge - sweep_before;
    off_text = "";
    if (off_quarter != 0) off_text = {off_text, " quarter:", dut.u_sine.u_table.u_pin_probe.last_change};
    if (off_sweep != 0) off_text = {off_text, " sweep:", dut.u_sweep.u_table.u_pin_probe.last_change};
    case (kind)
      QuarterWrite: faults = held_faults(1'b1, int'(index), -1, first_fault);
      SweepWrite: faults = held_faults(1'b1, -1, int'(index), first_fault);
      default: faults = held_faults(1'b0, -1, -1, first_fault);
    endcase
    held_zero = quarter_held(0);
    held_entry = kind == QuarterWrite ? {16'h0, quarter_held(int'(index))} : sweep_held(int'(index));
    if (kind == QuarterWrite || kind == SweepWrite) begin
      if (held_zero !== quarter[0] && held_zero !== new_value[31:0]) begin
        if (faults == 0) first_fault = $sformatf("quarter[0]=%08h", held_zero);
        faults++;
      end
      if (kind == QuarterWrite && held_entry[31:0] !== quarter[index] && held_entry[31:0] !== new_value[31:0]) begin
        if (faults == 0) first_fault = $sformatf("quarter[%0d]=%08h", index, held_entry[31:0]);
        faults++;
      end
      if (kind == SweepWrite && held_entry !== sweep[index] && held_entry !== new_value) begin
        if (faults == 0) first_fault = $sformatf("sweep[%0d]=%012h", index, held_entry);
        faults++;
      end
    end

    outcome = "ok";
    if (off_quarter + off_sweep != 0) begin
      off_edge_trials++;
      outcome = "off_edge";
    end
    if (faults != 0) begin
      content_faults++;
      outcome = outcome == "ok" ? "contents" : {outcome, "+contents"};
    end
    if (overlap) overlaps++;
    $display("TRIAL release=%s kind=%s anchor=%s delta=%.2f index=%0d request=%s reset_ns=%.3f outcome=%s off_edge=%0d/%0d%s%s",
             release_label, kind_name(kind), anchor_name(anchor), delta_ps / 1000.0, index,
             overlap ? "core" : "port", reset_time, outcome, off_quarter, off_sweep, off_text,
             faults != 0 ? {" first=", first_fault} : "");

    // entries the trial may have written are set back; then every entry must read as expected
    wait_idle();
    write_quarter(0, quarter[0]);
    if (kind == QuarterWrite) write_quarter(int'(index), quarter[index]);
    if (kind == SweepWrite) write_sweep(int'(index), sweep[index]);
    wait_idle();
    faults = held_faults(1'b0, -1, -1, first_fault);
    if (faults != 0) begin
      $display("ERROR: trial %0d: %0d entries wrong after they were set back, first %s", trial_number, faults,
               first_fault);
      errors++;
      for (int entry = 0; entry < 256; entry++) begin
        quarter[entry] = quarter_held(entry);
        sweep[entry] = sweep_held(entry);
      end
    end
    trials++;
    trial_number++;
  endtask

  // every entry through the register port
  task automatic read_back();
    bit [31:0] value;
    bit [31:0] high;
    int wrong;
    wrong = 0;
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) begin
      reg_read(RegTableData, value);
      if (value !== quarter[entry]) wrong++;
    end
    reg_write(RegTableAddr, 32'h100);
    for (int entry = 0; entry < 256; entry++) begin
      reg_read(RegTableData, value);
      reg_read(RegTableDataHi, high);
      if ({high[15:0], value} !== sweep[entry]) wrong++;
    end
    if (wrong != 0) begin
      $display("ERROR: %0d table entries read back wrong through the register port", wrong);
      errors++;
    end
  endtask

  initial begin : scenario
    string first_fault;
    void'($value$plusargs("release=%s", release_label));
    void'($value$plusargs("kinds=%s", kind_list));
    void'($value$plusargs("anchors=%s", anchor_list));
    void'($value$plusargs("delta_span_ps=%d", delta_span_ps));
    void'($value$plusargs("delta_step_ps=%d", delta_step_ps));
    frame_cycles = 32 * ((16 + dut.LANES - 1) / dut.LANES);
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
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (FilterClearCycles + 8) @(negedge clk);
    frames_on = 1'b1;

    // both tables filled, and the models seen to hold the same
    for (int entry = 0; entry < 256; entry++) begin
      quarter[entry] = quarter_pattern(entry);
      sweep[entry] = sweep_pattern(entry);
    end
    reg_write(RegTableAddr, 32'h000);
    for (int entry = 0; entry < 256; entry++) reg_write(RegTableData, quarter[entry]);
    for (int entry = 0; entry < 256; entry++) write_sweep(entry, sweep[entry]);
    if (held_faults(1'b0, -1, -1, first_fault) != 0) begin
      $display("ERROR: tables not filled, first %s", first_fault);
      errors++;
    end
    start_sweep(8'd0);
    dut.u_sine.u_table.u_pin_probe.armed = 1'b1;
    dut.u_sweep.u_table.u_pin_probe.armed = 1'b1;

    for (kind = 0; kind < Kinds; kind++) begin
      if (!listed(kind_list, kind_name(kind))) continue;
      for (anchor = 0; anchor < Anchors; anchor++) begin
        if (!listed(anchor_list, anchor_name(anchor))) continue;
        for (delta_ps = -delta_span_ps; delta_ps <= delta_span_ps; delta_ps += delta_step_ps) run_trial();
      end
    end

    read_back();

    // changes away from the edges are counted over the whole run, set-up and read-back included
    repeat (2) @(posedge clk);
    off_edge_changes = dut.u_sine.u_table.u_pin_probe.off_edge + dut.u_sweep.u_table.u_pin_probe.off_edge;
    if (off_edge_changes != 0)
      $display("OFF_EDGE first quarter=%s sweep=%s", dut.u_sine.u_table.u_pin_probe.first_change,
               dut.u_sweep.u_table.u_pin_probe.first_change);
    $display("TABLE_RESET %s release=%s period=%.4f trials=%0d off_edge_trials=%0d off_edge_changes=%0d content_faults=%0d request_at_core=%0d drive_reads=%0d sequencer_reads=%0d errors=%0d",
             trials != 0 && off_edge_changes == 0 && content_faults == 0 && errors == 0 ? "PASS" : "FAIL",
             release_label, clk_period, trials, off_edge_trials, off_edge_changes, content_faults, overlaps,
             drive_reads, sequencer_reads, errors);
    $finish;
  end

endmodule

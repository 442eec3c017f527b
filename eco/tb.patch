--- a/tb/tfa_tb.sv
+++ b/tb/tfa_tb.sv
@@ -34,6 +34,8 @@
   localparam bit [7:0] RegTableAddr = 8'h14;
   localparam bit [7:0] RegTableDataHi = 8'h15;
   localparam bit [7:0] RegTableData = 8'h16;
+  localparam bit [7:0] RegAbortCause = 8'h17;
+  localparam bit [7:0] RegAbortLevel = 8'h18;
   localparam bit [7:0] RegLimit0 = 8'h20;
 
   localparam bit [31:0] CtlStart = 32'h01;
@@ -231,6 +233,8 @@
       reg_reset[RegLimit0 + ch] = 32'hFF_FFFF;
       reg_write_mask[RegLimit0 + ch] = 32'hFF_FFFF;
     end
+    reg_plain[RegAbortCause] = 1'b0;
+    reg_plain[RegAbortLevel] = 1'b0;
   endfunction
 
   function automatic void reset_register_shadow();
@@ -418,6 +422,7 @@
     record_hold = 1'b0;
     clear_states();
     reset_register_shadow();
+    cause_reset();
   endfunction
 
   // sweep requests as seen by the core
@@ -530,6 +535,7 @@
 
   function automatic void take_beat(input bit [1:0] slot, input bit [95:0] data, input int unsigned pin);
     bit over;
+    cause_beat(slot, data, pin);
     over = 1'b0;
     for (int i = 0; i < 4; i++) begin
       if (magnitude_of(data[24 * i +: 24]) > limit_of(4 * slot + i)) over = 1'b1;
@@ -868,6 +874,7 @@
       if (drv_abort !== 1'b1 || drv_valid !== 1'b1 || drv_data !== expected)
         fail($sformatf("abort: expected drv_abort, drv_valid and ramp sample %06h (from %06h), got abort %b valid %b data %06h",
                        expected, previous_drive, drv_abort, drv_valid, drv_data));
+      cause_take();
       aborted = 1'b1;
       ramp_step = ramp_step_now();
       ramp_period = ramp_period_now();
@@ -1518,6 +1525,7 @@
     clear_window = 1'b0;
     aborted = 1'b0;
     measure_pin = -1;
+    cause_expect("after ABORT_CLEAR");
   endtask
 
   task automatic wait_records(input int count, input int limit);
@@ -1998,6 +2006,8 @@
                             access, offset, first, held, ramp_of(held, ramp_step_now())));
     end
 
+    cause_expect($sformatf("over-limit beat %0d cycle(s) from ABORT_CLEAR during a ramp", offset));
+
     // the next frame a whole frame period later, so that none is an overrun
     wait (planned_done);
     while (int'(cycle) < frame_arrival + 128 - 3) @(negedge clk);
@@ -2148,14 +2158,21 @@
     // ramp, with arrivals that must give no samples
     send_idle(12);
     if (!aborted) fail($sformatf("no abort for channel %0d", channel));
+    // a clear during the ramp must find it still going, so only one register is read ahead of it
+    if (kind == AbClearRamp) cause_read(RegAbortCause, $sformatf("abort on channel %0d", channel));
+    else cause_expect($sformatf("abort on channel %0d", channel));
     if (kind == AbMidRamp) begin
       trips = ramp_trips;
       send_idle(random_range(0, 20));
       send_over_limit_frame(channel, !negative, 0);
       send_idle(8);
       if (ramp_trips == trips) fail("the second over-limit beat did not meet the ramp");
+      cause_expect("second over-limit beat during the ramp");
+    end
+    if (kind == AbClearBeat) begin
+      clear_beat_meeting(channel, negative);
+      cause_expect("over-limit beat in the cycle of ABORT_CLEAR");
     end
-    if (kind == AbClearBeat) clear_beat_meeting(channel, negative);
     if (kind == AbClearRamp) begin
       // the clear ends the ramp, and the output holds its last step until an arrival gives a sample of 0
       send_idle(random_range(0, 40));
@@ -2243,6 +2260,7 @@
     reg_write(RegStartPoint, 8'h30);
     reg_write(RegGainStart, random_range(16'h0100, 16'hFFFF));
     reg_write(RegControl, CtlStart);
+    track_point = 8'h30;
     frames_done = 1'b0;
     traffic_mode = 1'b1;
     fork
@@ -2687,6 +2705,7 @@
     stop_trial();
     start_arrival_trials(1, 7);
     table_traffic_trial();
+    cause_trials();
 
     abort_figure();
   endtask
@@ -2872,6 +2891,366 @@
     end
   endtask
 
+  // abort cause registers
+  // The expected contents are kept as events by core cycle. A take loads the beat whose trip the drive takes, from
+  // the cycle in which drv_abort rises or a new ramp starts. An ABORT_CLEAR written in cycle c clears both from
+  // cycle c + 3, when drv_abort falls, unless a new abort starts in that cycle, and a core reset clears them at
+  // once. Every read of either register is made on a planned cycle and compared with the value of that cycle.
+  typedef struct packed {
+    bit        valid;
+    bit [15:0] channels;
+    bit [23:0] level;
+  } cause_t;
+
+  typedef struct packed {
+    int unsigned from;
+    bit          take;
+    bit          unsure;
+    cause_t      value;
+  } cause_event_t;
+
+  typedef struct packed {
+    int unsigned pin;
+    cause_t      value;
+  } beat_cause_t;
+
+  cause_event_t cause_events [$];
+  beat_cause_t  beat_causes [$];
+  int           core_resets = 0;
+  int           cause_clear_access = -1;
+  int           cause_reads = 0;
+  int           cause_takes = 0;
+  int           cause_clears = 0;
+  bit           abort_pins [64];
+
+  // drv_abort by cycle, for the VALID bit of each read
+  always @(posedge clk) abort_pins[cycle % 64] = drv_abort === 1'b1;
+
+  function automatic cause_t cause_of_beat(input bit [1:0] slot, input bit [95:0] data);
+    cause_t cause;
+    int level;
+    cause = '0;
+    for (int i = 0; i < 4; i++) begin
+      level = magnitude_of(data[24 * i +: 24]);
+      if (level > limit_of(4 * slot + i)) begin
+        cause.valid = 1'b1;
+        cause.channels[4 * slot + i] = 1'b1;
+        if (level > int'(cause.level)) cause.level = 24'(level);
+      end
+    end
+    return cause;
+  endfunction
+
+  function automatic void cause_beat(input bit [1:0] slot, input bit [95:0] data, input int unsigned pin);
+    beat_cause_t entry;
+    while (beat_causes.size() > 0 && beat_causes[0].pin + 16 < pin) void'(beat_causes.pop_front());
+    entry.pin = pin;
+    entry.value = cause_of_beat(slot, data);
+    if (entry.value.valid) beat_causes.push_back(entry);
+  endfunction
+
+  // events in cycle order, a take after a clear of the same cycle
+  function automatic void cause_insert(input cause_event_t entry);
+    int at;
+    foreach (cause_events[i]) begin
+      if (cause_events[i].take != entry.take && (cause_events[i].unsure || entry.unsure) &&
+          cause_events[i].from + 1 >= entry.from && entry.from + 1 >= cause_events[i].from)
+        fail($sformatf("bench: a take in cycle %0d meets an ABORT_CLEAR of no exactly known cycle", entry.from));
+    end
+    at = cause_events.size();
+    while (at > 0 && (cause_events[at - 1].from > entry.from ||
+                      (cause_events[at - 1].from == entry.from && cause_events[at - 1].take && !entry.take))) at--;
+    cause_events.insert(at, entry);
+  endfunction
+
+  // the drive model's take, in the cycle in which it expects drv_abort to rise
+  function automatic void cause_take();
+    cause_event_t entry;
+    int unsigned pin;
+    pin = cycle - AbortLatency;
+    entry = '0;
+    entry.from = cycle;
+    entry.take = 1'b1;
+    foreach (beat_causes[i]) if (beat_causes[i].pin == pin) entry.value = beat_causes[i].value;
+    if (!entry.value.valid) fail($sformatf("bench: no over-limit beat in cycle %0d for the abort in %0d", pin, cycle));
+    cause_insert(entry);
+    cause_takes++;
+  endfunction
+
+  function automatic void cause_reset();
+    cause_events.delete();
+    beat_causes.delete();
+    core_resets++;
+  endfunction
+
+  function automatic cause_t cause_at(input int unsigned at);
+    cause_t value;
+    value = '0;
+    foreach (cause_events[i]) begin
+      if (cause_events[i].from > at) break;
+      value = cause_events[i].take ? cause_events[i].value : cause_t'(0);
+    end
+    return value;
+  endfunction
+
+  function automatic bit [31:0] cause_word(input bit [7:0] address, input cause_t cause);
+    return address == RegAbortCause ? {cause.valid, 15'h0, cause.channels} : {8'h0, cause.level};
+  endfunction
+
+  function automatic string cause_name(input bit [7:0] address);
+    return address == RegAbortCause ? "ABORT_CAUSE" : "ABORT_LEVEL";
+  endfunction
+
+  function automatic string cause_text(input cause_t cause);
+    return $sformatf("VALID %b, channels %04h, level %06h", cause.valid, cause.channels, cause.level);
+  endfunction
+
+  // ABORT_CLEAR writes, at the access cycle that the request's timing gives
+  // Without the planner's margin of 0.3 ns an access is marked unsure, and a take next to it fails the run.
+  always @(posedge reg_req) begin
+    realtime raised;
+    int cfg_resets;
+    int resets;
+    int access;
+    bit unsure;
+    cause_event_t entry;
+    raised = $realtime;
+    cfg_resets = host_resets;
+    resets = core_resets;
+    @(negedge clk);
+    access = int'(cycle) + int'($floor((raised + 1.5 * CfgPeriod - clk_rise_time) / clk_rise_period)) + 2;
+    unsure = access_cycle_of(raised) < 0;
+    if (reg_we === 1'b1 && reg_addr === RegControl && reg_wdata[2] === 1'b1) begin
+      wait (reg_ack === 1'b1 || reg_req !== 1'b1);
+      if (reg_ack === 1'b1 && host_resets == cfg_resets && core_resets == resets) begin
+        entry = '0;
+        entry.from = access + 3;
+        entry.unsure = unsure;
+        cause_insert(entry);
+        cause_clear_access = access;
+        cause_clears++;
+      end
+    end
+  end
+
+  // one read on a planned cycle
+  task automatic cause_read(input bit [7:0] address, input string what);
+    bit [31:0] expected;
+    plan_access(int'(cycle) + 3);
+    start_planned(1'b0, address, 32'h0);
+    wait (planned_done);
+    expected = cause_word(address, cause_at(planned_access));
+    cause_reads++;
+    if (planned_data !== expected)
+      fail($sformatf("%s: %s read %08h in cycle %0d, expected %08h", what, cause_name(address), planned_data, planned_access,
+                     expected));
+    if (address == RegAbortCause && planned_data[31] !== abort_pins[planned_access % 64])
+      fail($sformatf("%s: ABORT_CAUSE VALID %b in cycle %0d with drv_abort %b", what, planned_data[31], planned_access,
+                     abort_pins[planned_access % 64]));
+  endtask
+
+  task automatic cause_expect(input string what);
+    cause_read(RegAbortCause, what);
+    cause_read(RegAbortLevel, what);
+  endtask
+
+  // beats with the lanes of `over` above their limits, -2^23 now and then, and every other lane within its limit,
+  // at its limit's negative at times
+  function automatic bit [95:0] cause_beat_data(input bit [1:0] slot, input bit [3:0] over);
+    bit [95:0] data;
+    int limit;
+    int level;
+    for (int i = 0; i < 4; i++) begin
+      limit = limit_of(4 * slot + i);
+      if (over[i] && (limit >= 8388607 || random_word() % 6 == 0)) level = 8388608;
+      else if (over[i]) level = random_range(limit + 1, limit + 1 + (8388607 - limit) / 2);
+      else if (random_word() % 4 == 0) level = limit > 8388607 ? 8388607 : limit;
+      else level = random_range(limit / 2, limit > 8388607 ? 8388607 : limit);
+      data[24 * i +: 24] = level == 8388608 ? 24'h80_0000 : random_word() % 2 == 1 ? 24'(-level) : 24'(level);
+    end
+    return data;
+  endfunction
+
+  // a frame with the over-limit lanes in beat `slot`, and more in the beats after it if `later`
+  function automatic bit [383:0] cause_frame(input bit [1:0] slot, input bit [3:0] over, input bit later);
+    bit [383:0] frame;
+    for (int s = 0; s < 4; s++)
+      frame[96 * s +: 96] = cause_beat_data(2'(s), s == slot ? over : later && s > slot ? 4'(random_range(1, 15)) : 4'h0);
+    return frame;
+  endfunction
+
+  task automatic send_frame_at(input int at, input bit [1:0] slot, input bit [383:0] frame);
+    for (int s = 0; s < 4; s++) beat_at(at - slot + s, 2'(s), frame[96 * s +: 96]);
+    pins_quiet();
+  endtask
+
+  // an abort from beat `slot` of a frame, checked once it is in force
+  task automatic cause_abort(input bit [1:0] slot, input bit [3:0] over, input string what);
+    pins_quiet();
+    send_frame_at(int'(cycle) + 2 + slot, slot, cause_frame(slot, over, 1'b1));
+    send_idle(AbortLatency + 2);
+    if (!aborted) fail($sformatf("%s: no abort", what));
+    cause_expect(what);
+  endtask
+
+  // A read made 5 cycles after the over-limit beat's cycle, the cycle before drv_abort rises, returns the value
+  // from before the abort, and one made a cycle later the new value. Over-limit beats follow in the same frame.
+  task automatic cause_load_trial(input bit [7:0] address, input int delay, input bit [1:0] slot, input bit [3:0] over);
+    bit [383:0] frame;
+    bit [31:0] expected;
+    string what;
+    what = $sformatf("%s read %0d cycles after the over-limit beat", cause_name(address), delay);
+    frame = cause_frame(slot, over, 1'b1);
+    pins_quiet();
+    wait (host_finished == host_issued && reg_ack === 1'b0);
+    @(negedge clk);
+    plan_access(int'(cycle) + 12);
+    start_planned(1'b0, address, 32'h0);
+    send_frame_at(planned_access - delay, slot, frame);
+    wait (planned_done);
+    expected = delay >= AbortLatency ? cause_word(address, cause_of_beat(slot, frame[96 * slot +: 96])) : 32'h0;
+    if (cause_word(address, cause_at(planned_access)) !== expected)
+      fail($sformatf("bench: %s: expected %08h, the event list gives %08h", what, expected,
+                     cause_word(address, cause_at(planned_access))));
+    cause_reads++;
+    if (planned_data !== expected)
+      fail($sformatf("%s: read %08h in cycle %0d, expected %08h", what, planned_data, planned_access, expected));
+    $display("%s, in cycle %0d: %08h", what, planned_access, planned_data);
+    send_idle(4);
+    cause_expect(what);
+    abort_clear();
+  endtask
+
+  // one over-limit beat `offset` cycles from the cycle of an ABORT_CLEAR write, with an abort in force ahead of it
+  // or none. Both registers end up holding the beat if it is at the pins 3 cycles ahead of the write or later, and
+  // read 0 otherwise. With no abort in force, a beat 4 ahead starts an abort of one cycle, which the write ends.
+  // The clear lowers drv_abort in the third cycle after the write, so the bench's model leaves the abort state
+  // there. Beats of slot 3 are not used, because their frame's drive sample would come in that cycle for a beat
+  // 7 cycles ahead.
+  task automatic cause_clear_trial(input int offset, input bit active);
+    bit [383:0] frame;
+    bit [1:0] slot;
+    int access;
+    cause_t beat_cause;
+    cause_t outcome;
+    string what;
+
+    what = $sformatf("over-limit beat %0d cycle(s) from ABORT_CLEAR", offset);
+    if (active) what = {what, " during an abort"};
+    if (active) cause_abort(2'(random_range(0, 3)), 4'(random_range(1, 15)), {what, ", first abort"});
+    slot = 2'(random_range(0, 2));
+    frame = cause_frame(slot, 4'(random_range(1, 15)), 1'b0);
+    beat_cause = cause_of_beat(slot, frame[96 * slot +: 96]);
+    pins_quiet();
+    wait (host_finished == host_issued && reg_ack === 1'b0);
+    @(negedge clk);
+    plan_access(int'(cycle) + 12 + (offset < 0 ? -offset : 0));
+    access = planned_access;
+    start_planned(1'b1, RegControl, reg_shadow[RegControl] | CtlAbortClear);
+    fork
+      begin
+        while (int'(cycle) < access + 3) @(negedge clk);
+        aborted = 1'b0;
+        ramp_active = 1'b0;
+      end
+    join_none
+    send_frame_at(access + offset, slot, frame);
+    wait (planned_done);
+    while (int'(cycle) < access + 4 || int'(cycle) < access + offset + AbortLatency + 2) @(negedge clk);
+    if (cause_clear_access != access)
+      fail($sformatf("bench: ABORT_CLEAR planned for cycle %0d, taken as cycle %0d", access, cause_clear_access));
+    outcome = offset >= -3 ? beat_cause : cause_t'(0);
+    if (cause_at(cycle) != outcome)
+      fail($sformatf("bench: %s: expected %s, the events give %s", what, cause_text(outcome), cause_text(cause_at(cycle))));
+    if (aborted != (offset >= -3) || drv_abort !== aborted) fail($sformatf("%s: drv_abort %b", what, drv_abort));
+    cause_expect(what);
+    $display("%s in cycle %0d: drv_abort %b, %s", what, access, drv_abort, cause_text(outcome));
+    if (aborted) abort_clear();
+  endtask
+
+  // a second over-limit beat during the ramp and after it, and writes to both registers, change nothing
+  task automatic cause_ramp_trial();
+    int trips;
+    record_mode = RecordZero;
+    track_enable = 1'b1;
+    reg_write(RegDwellSettle, 16'hFFFF);
+    reg_write(RegGainStart, random_range(16'h4000, 16'hFFFF));
+    reg_write(RegStartPoint, 8'h30);
+    reg_write(RegControl, CtlStart);
+    send_frames(3, 130, 140);
+    pins_quiet();
+    reg_write(RegRampStep, magnitude_of(drv_data) / 12 + 1);
+    cause_abort(2'(random_range(0, 3)), 4'(random_range(1, 15)), "abort during a sweep");
+    if (!ramp_active) fail("the abort ramp ended ahead of the second over-limit beat");
+    trips = ramp_trips;
+    send_frame_at(int'(cycle) + 4, 2'd1, cause_frame(2'd1, 4'hF, 1'b1));
+    send_idle(AbortLatency + 2);
+    if (ramp_trips == trips) fail("the second over-limit beat did not meet the ramp");
+    cause_expect("second over-limit frame during the ramp");
+    wait_ramp_done(2000);
+    send_frame_at(int'(cycle) + 4, 2'd0, cause_frame(2'd0, 4'hF, 1'b1));
+    send_idle(AbortLatency + 2);
+    reg_write(RegAbortCause, 32'hFFFF_FFFF);
+    reg_write(RegAbortLevel, 32'h0);
+    cause_expect("over-limit frame and register writes after the ramp");
+    abort_clear();
+  endtask
+
+  task automatic cause_trials();
+    int limited;
+    core_reset_pulse(3);
+    send_idle(70);
+    record_mode = RecordNone;
+    input_mode = 0;
+    track_enable = 1'b0;
+    zero_channels = 16'h0;
+    ready_percent = 100;
+    reg_write(RegAbortCause, 32'hFFFF_FFFF);
+    reg_write(RegAbortLevel, 32'hFFFF_FFFF);
+    cause_expect("after a core reset and writes to both registers");
+
+    // limits of 0x040000 to 0x600000, one of 0x7FFFFF that only -2^23 exceeds
+    limited = random_range(0, 15);
+    for (int ch = 0; ch < 16; ch++)
+      reg_write(RegLimit0 + 8'(ch), ch == limited ? 24'h7F_FFFF : random_range(24'h04_0000, 24'h60_0000));
+
+    cause_load_trial(RegAbortCause, AbortLatency - 1, 2'd3, 4'hF);
+    cause_load_trial(RegAbortCause, AbortLatency, 2'(limited / 4), 4'h1 << (limited % 4));
+    cause_load_trial(RegAbortLevel, AbortLatency - 1, 2'd0, 4'hA);
+    cause_load_trial(RegAbortLevel, AbortLatency, 2'd2, 4'h5);
+    for (int active = 1; active >= 0; active--)
+      for (int offset = -7; offset <= 2; offset++) cause_clear_trial(offset, active[0]);
+    cause_ramp_trial();
+    $display("abort cause: %0d reads on a planned cycle, %0d takes, %0d ABORT_CLEAR writes", cause_reads, cause_takes,
+             cause_clears);
+  endtask
+
+  // a core reset, a configuration reset or both during an abort
+  task automatic cause_reset_trial(input bit core, input bit cfg);
+    bit [1:0] slot;
+    string what;
+    if (core && cfg) what = "both resets";
+    else if (core) what = "a core reset";
+    else what = "a configuration reset";
+    slot = 2'(random_range(0, 3));
+    for (int i = 0; i < 4; i++) reg_write(RegLimit0 + 8'(4 * slot + i), random_range(24'h04_0000, 24'h60_0000));
+    reg_write(RegRampStep, 32'h7F_FFFF);
+    cause_abort(slot, 4'(random_range(1, 15)), {"abort ahead of ", what});
+    fork
+      if (core) core_reset_pulse(3);
+      if (cfg) begin
+        @(negedge cfg_clk);
+        cfg_rst_n = 1'b0;
+        #(3.0 * CfgPeriod);
+        cfg_rst_n = 1'b1;
+      end
+    join
+    send_idle(70);
+    status_expect(32'h0, 32'h0, {"after ", what, " during an abort"});
+    cause_expect({"after ", what, " during an abort"});
+    if (aborted) abort_clear();
+  endtask
+
   // register map after a reset
   task automatic check_plain_registers();
     bit [31:0] data;
@@ -2882,7 +3261,7 @@
 
   task automatic check_register_map();
     bit [31:0] data;
-    bit [7:0] unlisted [10] = '{8'h17, 8'h18, 8'h1F, 8'h30, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hA5, 8'hFF};
+    bit [7:0] unlisted [10] = '{8'h19, 8'h1E, 8'h1F, 8'h30, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hA5, 8'hFF};
     bit [7:0] address;
     check_plain_registers();
     status_expect(32'h0, StAll, "STATUS after reset");
@@ -3446,6 +3825,7 @@
              test_name, reset_trials, arrivals, drive_pulses, records_received, model_valid_points, model_timeout_points, boundary_trials);
     if (cfg && !core && (model_valid_points == 0 || model_timeout_points == 0))
       fail("the sweeps decided no valid point or no timed-out point");
+    cause_reset_trial(core, cfg);
   endtask
 
   // watchdog

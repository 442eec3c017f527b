`timescale 1ns / 1ps

module dwell_schedule_tb;

  parameter int Lanes = 4;
  localparam int Windows = (16 + Lanes - 1) / Lanes;
  localparam int FrameSteps = 32 * Windows;
  localparam int TopCount = 32'hFFFF;
  localparam int DecideWait = 8;

  // Settings move only from 2 to 60 cycles after a frame's first estimate, so that each frame has one rule. A write
  // in the cycles just before a first estimate may take effect one frame late.
  localparam int ChangeFirst = 2;
  localparam int ChangeLast = 60;

  localparam int SteadyLength = 1500;
  localparam int WanderExtra = 64;
  localparam int TopStay = 64;
  localparam int FrameCycles = 256;

  // step of estimate j within its window
  localparam int EstimateStep [8] = '{16, 20, 24, 28, 32, 36, 38, 40};
  localparam int StepsSeen = FrameSteps + 32 * (Windows - 1) + EstimateStep[7] + 1;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                est_valid;
  logic [2:0]          est_window;
  logic [2:0]          est_j;
  logic                est_prev;
  logic [49*Lanes-1:0] est_value;
  logic [3:0]          cur_gen;
  logic [7:0]          cur_arrno;
  logic                cur_expired;
  logic [3:0]          prev_gen;
  logic [7:0]          prev_arrno;
  logic                prev_expired;
  logic [3:0]          gen;
  logic [7:0]          point;
  logic [15:0]         gain;
  logic [15:0]         dwell_settle;
  logic [15:0]         dwell_spacing;
  logic [15:0]         conv_tol;
  logic [15:0]         harm_limit2;
  logic [15:0]         harm_limit3;
  logic [15:0]         harm_limit4;
  logic [3:0]          ctrl_channel;
  logic                result_space;
  logic                decide;
  logic [7:0]          decide_arrno;
  logic                decide_valid;
  logic                timeout_pulse;
  logic [31:0]         ctrl_a;
  logic [31:0]         ctrl_b;
  logic [4:0]          ctrl_r;
  logic                snap_start;
  logic [511:0]        snap_a;
  logic [511:0]        snap_b;
  logic [79:0]         snap_r;
  logic [7:0]          snap_point;
  logic [15:0]         snap_gain;
  logic [15:0]         snap_frames;
  logic                snap_valid;
  logic                snap_timeout;

  tfa_dwell #(
    .LANES (Lanes)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .est_valid     (est_valid),
    .est_window    (est_window),
    .est_j         (est_j),
    .est_prev      (est_prev),
    .est_value     (est_value),
    .cur_gen       (cur_gen),
    .cur_arrno     (cur_arrno),
    .cur_expired   (cur_expired),
    .prev_gen      (prev_gen),
    .prev_arrno    (prev_arrno),
    .prev_expired  (prev_expired),
    .running       (1'b1),
    .gen           (gen),
    .point         (point),
    .gain          (gain),
    .dwell_settle  (dwell_settle),
    .dwell_spacing (dwell_spacing),
    .conv_tol      (conv_tol),
    .harm_limit2   (harm_limit2),
    .harm_limit3   (harm_limit3),
    .harm_limit4   (harm_limit4),
    .ctrl_channel  (ctrl_channel),
    .result_space  (result_space),
    .decide        (decide),
    .decide_arrno  (decide_arrno),
    .decide_valid  (decide_valid),
    .timeout_pulse (timeout_pulse),
    .ctrl_a        (ctrl_a),
    .ctrl_b        (ctrl_b),
    .ctrl_r        (ctrl_r),
    .snap_start    (snap_start),
    .snap_busy     (1'b0),
    .snap_a        (snap_a),
    .snap_b        (snap_b),
    .snap_r        (snap_r),
    .snap_point    (snap_point),
    .snap_gain     (snap_gain),
    .snap_frames   (snap_frames),
    .snap_valid    (snap_valid),
    .snap_timeout  (snap_timeout)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    $error("DWELL_SCHEDULE FAIL seed %0d: %s", seed, text);
    if (errors >= 10) begin
      $display("DWELL_SCHEDULE FAIL seed %0d errors %0d", seed, errors);
      $finish;
    end
  endtask

  // clock
  real clk_period = 7.2727;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", clk_period));
    for (longint edge_number = 1; ; edge_number++) begin
      half = edge_number * clk_period / 2.0;
      #(half - $realtime);
      clk = ~clk;
    end
  end

  // random numbers
  int unsigned state = 32'h2545_F491;

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (range == 0) ? state : state % range;
  endfunction

  function automatic logic [15:0] pick_setting();
    logic [15:0] power;
    case (draw(10))
      0: return 16'd0;
      1: return 16'd1;
      2: return 16'(2 + draw(15));
      3: return 16'(17 + draw(48));
      4: begin
        power = 16'(32'd1 << draw(16));
        return power + 16'(draw(3)) - 16'd1;
      end
      5: return 16'hFFFF - 16'(draw(3));
      6: return 16'(65 + draw(1000));
      default: return 16'(draw(65536));
    endcase
  endfunction

  // a test at frame k of a point, a written 0 taken as 1 and the count held at its top
  function automatic bit test_rule(input int unsigned k, input logic [15:0] settle, input logic [15:0] spacing);
    int unsigned first;
    int unsigned every;
    int unsigned count;
    first = (settle == 16'd0) ? 1 : int'(settle);
    every = (spacing == 16'd0) ? 1 : int'(spacing);
    count = (k > TopCount) ? TopCount : k;
    return (count >= first) && ((count - first) % every == 0);
  endfunction

  // a settle value that puts a test on frame k
  function automatic logic [15:0] aimed(input int unsigned k, input logic [15:0] spacing);
    int unsigned every;
    int unsigned count;
    every = (spacing == 16'd0) ? 1 : int'(spacing);
    count = (k > TopCount) ? TopCount : k;
    return 16'(count - every * draw(count / every + 1));
  endfunction

  // frames
  // Tags and plans are kept by frame number modulo 4, more than the frames in flight.
  typedef enum {Steady, Wander, Long} kind_t;

  typedef struct {
    logic [3:0]  gen;
    logic [7:0]  arrno;
    logic [7:0]  point;
    logic [15:0] gain;
    int unsigned k;
    bit          expired;
    bit          harm_fail;
    logic [15:0] settle;
    logic [15:0] spacing;
    bit          test;
    int unsigned last_test;
    bit          level;
    bit          decide;
    bit          valid;
    bit          watched;
  } frame_t;

  frame_t frames [4];

  int unsigned     frame_number = 0;
  int unsigned     step = 0;
  longint unsigned cycle = 0;
  bit              started = 1'b0;
  int unsigned     frame_limit = 4000;
  int unsigned     top_from = 32'hFFFF_FFFF;
  int unsigned     stop_at = 32'hFFFF_FFFF;

  // the point in the model
  kind_t       kind;
  int unsigned point_k = 0;
  int unsigned target = 0;
  int unsigned change_odds = 1;
  int unsigned aim = 2;
  bit          saved = 1'b0;
  bit          saved_level = 1'b0;
  int unsigned saved_k = 0;
  bit          first_level = 1'b0;
  bit          decided = 1'b0;
  int unsigned decided_frame = 0;
  logic [3:0]  point_gen = 4'd0;
  logic [7:0]  point_index = 8'd0;
  logic [15:0] point_gain = 16'd0;
  logic [7:0]  arrno = 8'd0;
  bit          long_done = 1'b0;

  // fundamental of each channel at either level, more than conv_tol apart
  logic [31:0] base_i [16];
  logic [31:0] base_q [16];
  logic [31:0] level_step;

  // settings of the next frame, written at planned cycles after a frame's first estimate
  logic [15:0]     next_settle;
  logic [15:0]     next_spacing;
  longint unsigned change_at [3];
  logic [15:0]     change_settle [3];
  logic [15:0]     change_spacing [3];
  int              changes = 0;

  // figures
  int unsigned points = 0;
  int unsigned tests_linked = 0;
  int unsigned quiet_seen = 0;
  int unsigned passes = 0;
  int unsigned timeouts = 0;
  int unsigned top_frames = 0;
  int unsigned long_points = 0;
  int unsigned wide_tests = 0;

  // a new point
  // The point takes one of three forms. A steady point keeps its settings, a wandering point takes new ones now and
  // then, and the long point runs on past the top count, with new settings in every frame near it. Each ends at its
  // first test from its target frame on.
  task automatic new_point(input int unsigned first_frame);
    points++;
    point_k = 0;
    saved = 1'b0;
    decided = 1'b0;
    first_level = draw(2) != 0;
    point_gen = point_gen + 4'd1 + 4'(draw(3));
    point_index = 8'(draw(256));
    point_gain = 16'(draw(65536));
    aim = 1 + draw(6);
    if (!long_done && first_frame >= top_from) begin
      kind = Long;
      long_done = 1'b1;
      long_points++;
      target = TopCount + TopStay;
      change_odds = 512;
    end else if (draw(5) < 2) begin
      kind = Steady;
      do begin
        next_settle = pick_setting();
        next_spacing = pick_setting();
      end while (int'(next_settle) + 3 * int'(next_spacing) > SteadyLength);
      target = 1 + draw(int'(next_settle) + 3 * int'(next_spacing) + 1);
    end else begin
      kind = Wander;
      target = 1 + draw(32'd2 << draw(11));
      change_odds = 32'd1 << (2 * draw(5));
    end
  endtask

  // settings and flags of frame k of the point
  task automatic plan_frame(input int unsigned k, output bit harm_fail, output bit expired);
    int unsigned choice;
    expired = (k >= target + ((kind == Steady) ? SteadyLength : WanderExtra));
    harm_fail = (draw(16) == 0);
    if (kind != Steady && draw((kind == Long && k + TopStay >= TopCount) ? 1 : change_odds) == 0) begin
      choice = draw(16);
      next_spacing = (draw(2) == 0 && k > 3) ? 16'(1 + draw(k / 2)) : pick_setting();
      if (choice < 6 + ((k < target) ? aim : 4)) next_settle = aimed(k, next_spacing);
      else if (choice < 14) begin
        next_settle = aimed(k, next_spacing);
        next_settle = next_settle + ((draw(2) == 0) ? 16'd1 : 16'hFFFF);
      end
      else next_settle = pick_setting();
    end
  endtask

  // plan of frame `number`, made at the first estimate of the frame before it
  task automatic plan_next(input int unsigned number);
    bit harm_fail;
    bit expired;
    frame_t frame;
    if (number > 0 && decided && decided_frame + 2 <= number && number >= frame_limit) begin
      stop_at = number;
      return;
    end
    if (number == 0 || (decided && decided_frame + 2 <= number)) new_point(number);
    point_k++;
    plan_frame(point_k, harm_fail, expired);
    arrno = arrno + 8'd1 + ((draw(8) == 0) ? 8'd1 : 8'd0);
    frame.gen = point_gen;
    frame.arrno = arrno;
    frame.point = point_index;
    frame.gain = point_gain;
    frame.k = point_k;
    frame.expired = expired;
    frame.harm_fail = harm_fail;
    frames[number % 4] = frame;

    // up to three writes, the last with the planned values
    changes = 1 + draw(3);
    for (int index = 0; index < changes; index++) begin
      change_at[index] = cycle + ChangeFirst + draw(ChangeLast - ChangeFirst + 1);
      if (index > 0 && change_at[index] <= change_at[index - 1]) change_at[index] = change_at[index - 1] + 1;
      change_settle[index] = (draw(2) == 0) ? pick_setting() : next_settle;
      change_spacing[index] = (draw(2) == 0) ? pick_setting() : next_spacing;
    end
    change_settle[changes - 1] = next_settle;
    change_spacing[changes - 1] = next_spacing;
  endtask

  // the model at a frame's first estimate, with the settings then in force
  // Each test saves the fundamentals, and the next test passes the convergence check only if they are at the same
  // level. Every frame takes the level opposite the last test's, so a missing or extra test anywhere makes the next
  // test pass where it should fail, or fail where it should pass. The level of the last test is taken only where the
  // point is to end.
  task automatic frame_start(input int unsigned number);
    frame_t frame;
    bit     ending;
    frame = frames[number % 4];
    frame.settle = dwell_settle;
    frame.spacing = dwell_spacing;
    frame.test = test_rule(frame.k, dwell_settle, dwell_spacing);
    ending = saved && frame.test && frame.k >= target && !frame.harm_fail;
    frame.level = !saved ? first_level : (ending ? saved_level : !saved_level);
    frame.watched = !decided && saved;
    frame.last_test = saved ? saved_k : 0;
    frame.valid = frame.test && saved && frame.level == saved_level && !frame.harm_fail;
    frame.decide = 1'b0;
    if (!decided) begin
      frame.decide = frame.valid || frame.expired;
      if (saved && frame.test) tests_linked++;
      if (frame.test && frame.k > 32 && int'(frame.spacing) > 32) wide_tests++;
      if (frame.test) begin
        saved = 1'b1;
        saved_level = frame.level;
        saved_k = frame.k;
      end
      if (frame.decide) begin
        decided = 1'b1;
        decided_frame = number;
      end
    end
    if (frame.k >= TopCount) top_frames++;
    frames[number % 4] = frame;
  endtask

  // lane steps
  // Estimates of the last window that fall past the frame's end come in the first steps of the next frame, tagged
  // with the previous frame.
  int estimate_window [StepsSeen];
  int estimate_j [StepsSeen];

  initial begin
    for (int at = 0; at < StepsSeen; at++) estimate_window[at] = -1;
    for (int w = 0; w < Windows; w++) begin
      for (int e = 0; e < 8; e++) begin
        estimate_window[32 * w + EstimateStep[e]] = w;
        estimate_j[32 * w + EstimateStep[e]] = e;
      end
    end
  end

  function automatic logic [49*Lanes-1:0] estimate_value(input int window, input int j, input frame_t frame);
    logic [49*Lanes-1:0] value;
    logic [31:0]         part;
    int                  channel;
    for (int lane = 0; lane < Lanes; lane++) begin
      channel = window * Lanes + lane;

      // Slots past channel 15 carry random values, so that a test that takes one of them fails.
      if (channel >= 16) part = draw(0);
      else case (j)
        0: part = base_i[channel] + (frame.level ? level_step : 32'd0);
        1: part = base_q[channel] + (frame.level ? level_step : 32'd0);
        2: part = frame.harm_fail ? 32'h4000_0000 : 32'd0;
        default: part = 32'd0;
      endcase
      value[49*lane +: 49] = {part, 17'(draw(32'h2_0000))};
    end
    return value;
  endfunction

  // checks at the end of each frame's stream
  // A wrong decision shows a missing or extra test at this frame or since the last test of the model.
  function automatic string describe(input frame_t frame);
    return $sformatf("frame %0d of its point (settle %0d spacing %0d, test %b, last test at frame %0d)", frame.k,
                     frame.settle, frame.spacing, frame.test, frame.last_test);
  endfunction

  bit              watch = 1'b0;
  int unsigned     watch_frame = 0;
  longint unsigned watch_until = 0;
  bit              watch_seen = 1'b0;

  always @(negedge clk) begin
    if (started) begin
      frame_t frame;
      frame = frames[watch_frame % 4];
      if ($isunknown({decide, decide_valid, timeout_pulse}))
        fail($sformatf("unknown decision outputs in cycle %0d", cycle));
      if (decide === 1'b1) begin
        if (!watch || watch_seen) begin
          fail($sformatf("decision in cycle %0d away from a frame end", cycle));
        end else begin
          watch_seen = 1'b1;
          if (!frame.decide)
            fail($sformatf("%s: decided, none expected", describe(frame)));
          else if (decide_valid !== frame.valid || timeout_pulse !== !frame.valid)
            fail($sformatf("%s: valid %b timeout %b", describe(frame), decide_valid, timeout_pulse));
          if (decide_arrno !== frame.arrno)
            fail($sformatf("decision of arrival %0d carries arrival %0d", frame.arrno, decide_arrno));
        end
      end else if (decide_valid !== 1'b0 || timeout_pulse !== 1'b0) begin
        fail($sformatf("valid or timeout without a decision in cycle %0d", cycle));
      end
      if (watch && cycle >= watch_until) begin
        watch = 1'b0;
        if (frame.decide && !watch_seen) begin
          fail($sformatf("%s: no decision, %s expected", describe(frame), frame.valid ? "a pass" : "a timeout"));
        end else if (frame.decide) begin
          if (snap_frames !== 16'((frame.k > TopCount) ? TopCount : frame.k) || snap_valid !== frame.valid ||
              snap_timeout !== !frame.valid || snap_point !== frame.point || snap_gain !== frame.gain)
            fail($sformatf("snapshot of frame %0d: frames %0d valid %b timeout %b point %0d gain %0d",
                           frame.k, snap_frames, snap_valid, snap_timeout, snap_point, snap_gain));
          if (frame.valid) passes++;
          else timeouts++;
        end else if (frame.watched && !frame.test) begin
          quiet_seen++;
        end
      end
    end
  end

  initial begin : scenario
    bit          found;
    int          window;
    int          j;
    int unsigned stall;
    longint unsigned cycle_limit;

    stall = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_limit));
    void'($value$plusargs("top_from=%d", top_from));
    if (Lanes != 4) $display("DWELL_SCHEDULE lanes %0d", Lanes);
    state = state ^ (32'(seed) * 32'h9E37_79B9);
    void'(draw(0));
    cycle_limit = longint'(FrameCycles) * (frame_limit + 2 * SteadyLength + ((top_from < frame_limit) ? TopCount : 0));

    rst_n = 1'b0;
    est_valid = 1'b0;
    est_window = 3'd0;
    est_j = 3'd0;
    est_prev = 1'b0;
    est_value = '0;
    cur_gen = 4'd0;
    cur_arrno = 8'd0;
    cur_expired = 1'b0;
    prev_gen = 4'd0;
    prev_arrno = 8'd0;
    prev_expired = 1'b0;
    gen = 4'd0;
    point = 8'd0;
    gain = 16'd0;
    conv_tol = 16'(draw(65536));
    harm_limit2 = 16'(draw(65536));
    harm_limit3 = 16'(draw(65536));
    harm_limit4 = 16'(draw(65536));
    ctrl_channel = 4'(draw(16));
    level_step = 32'(conv_tol) + 32'd1 + draw(4096);
    for (int channel = 0; channel < 16; channel++) begin
      base_i[channel] = 32'(draw(32'h0200_0000)) - 32'h0100_0000;
      base_q[channel] = 32'(draw(32'h0200_0000)) - 32'h0100_0000;
    end

    // settings of frame 0 before the reset ends
    next_settle = pick_setting();
    next_spacing = pick_setting();
    plan_next(0);
    dwell_settle = next_settle;
    dwell_spacing = next_spacing;
    changes = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    repeat (4) @(negedge clk);

    forever begin
      @(negedge clk);
      cycle++;
      est_valid = 1'b0;
      if (cycle > cycle_limit) begin
        fail("watchdog");
        break;
      end

      // register writes
      for (int index = 0; index < changes; index++) begin
        if (change_at[index] == cycle) begin
          dwell_settle = change_settle[index];
          dwell_spacing = change_spacing[index];
        end
      end

      // stalls of a few cycles now and then
      if (stall > 0) stall--;
      else if (draw(64) == 0) stall = 1 + draw(12);
      if (stall > 0) continue;

      // frame start: tags of this frame and the one before, and the point in effect
      if (step == 0) begin
        if (frame_number == stop_at) break;
        cur_gen = frames[frame_number % 4].gen;
        cur_arrno = frames[frame_number % 4].arrno;
        cur_expired = frames[frame_number % 4].expired;
        if (frame_number > 0) begin
          prev_gen = frames[(frame_number - 1) % 4].gen;
          prev_arrno = frames[(frame_number - 1) % 4].arrno;
          prev_expired = frames[(frame_number - 1) % 4].expired;
        end
        gen = cur_gen;
        point = frames[frame_number % 4].point;
        gain = frames[frame_number % 4].gain;
      end

      // an estimate of this frame, or of the previous frame's last window
      found = 1'b0;
      if (estimate_window[step] >= 0) begin
        found = 1'b1;
        window = estimate_window[step];
        j = estimate_j[step];
        est_prev = 1'b0;
        if (window == 0 && j == 0) begin
          frame_start(frame_number);
          plan_next(frame_number + 1);
        end
        est_value = estimate_value(window, j, frames[frame_number % 4]);
      end else if (frame_number > 0 && step + FrameSteps < StepsSeen && estimate_window[step + FrameSteps] >= 0) begin
        found = 1'b1;
        window = estimate_window[step + FrameSteps];
        j = estimate_j[step + FrameSteps];
        est_prev = 1'b1;
        est_value = estimate_value(window, j, frames[(frame_number - 1) % 4]);
      end
      if (found) begin
        est_valid = 1'b1;
        est_window = 3'(window);
        est_j = 3'(j);
        if (window == Windows - 1 && j == 7) begin
          watch = 1'b1;
          watch_seen = 1'b0;
          watch_frame = est_prev ? frame_number - 1 : frame_number;
          watch_until = cycle + DecideWait;
        end
      end

      step++;
      if (step == FrameSteps) begin
        step = 0;
        frame_number++;
      end
    end

    repeat (2 * DecideWait) @(negedge clk);
    $display("DWELL_SCHEDULE frames %0d points %0d linked %0d wide %0d quiet %0d passes %0d timeouts %0d top %0d long %0d",
             frame_number, points, tests_linked, wide_tests, quiet_seen, passes, timeouts, top_frames, long_points);
    if (errors == 0) $display("DWELL_SCHEDULE PASS seed %0d", seed);
    else $display("DWELL_SCHEDULE FAIL seed %0d errors %0d", seed, errors);
    $finish;
  end

endmodule

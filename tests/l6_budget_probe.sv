`timescale 1ns / 1ps

module tfa_budget_probe #(
  parameter int LANES = 4
) (
  input logic                 clk,
  input logic                 rst_sync_n,
  input logic                 smp_valid,
  input logic [1:0]           smp_slot,
  input logic                 arrival,
  input logic                 arrival_kept,
  input logic                 arrival_buf,
  input logic                 overrun_pulse,
  input logic [1:0]           buf_arrived,
  input logic [1:0]           refs_ready,
  input logic                 lane_en,
  input logic [7:0]           step,
  input logic                 rd_buf,
  input logic [2:0]           window,
  input logic                 release_valid,
  input logic [1:0]           release_slot,
  input logic                 result_space,
  input logic                 decide,
  input logic [7:0]           decide_arrno,
  input logic                 snap_start,
  input logic                 snap_busy,
  input logic                 next_gain_done,
  input logic                 xfer_div_req,
  input logic                 rec_valid,
  input logic                 rec_ready,
  input logic                 rec_last,
  input logic                 res_valid,
  input logic                 res_ready,
  input logic [24*LANES-1:0]  lane_sample,
  input logic [LANES-1:0]     lane_est_valid,
  input logic [49*LANES-1:0]  lane_est_value,
  input logic [3*LANES-1:0]   lane_est_window,
  input logic [3*LANES-1:0]   lane_est_j,
  input logic [LANES-1:0]     lane_est_prev,
  input logic [7:0]           arrno
);

  localparam int WINDOWS = (16 + LANES - 1) / LANES;
  localparam int STEPS = 32 * WINDOWS;
  localparam int BIG = 1 << 30;

  int cycle = 0;

  function automatic void low(inout int value, input int sample);
    if (sample < value) value = sample;
  endfunction

  function automatic void high(inout int value, input int sample);
    if (sample > value) value = sample;
  endfunction

  // arrival to lane start
  int pin_queue [$];
  int kept_pin [2];
  int kept_cycle [2];
  int frame_pin = -1;
  int previous_pin = -1;
  int arrival_latency_min = BIG, arrival_latency_max = -1;
  int refs_latency_min = BIG, refs_latency_max = -1;
  int start_latency_min = BIG, start_latency_max = -1;
  int start_wait_max = -1;
  int ready_since = -1;
  int frame_count = 0;
  int steps_min = BIG, steps_max = -1;
  int step_max = -1;
  int lane_en_cycles = 0;
  int start_cycle = -1;
  int start_spacing_min = BIG;
  int pin_spacing_min = BIG;
  int last_pin = -1;
  logic [1:0] refs_before = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid === 1'b1 && smp_slot == 2'd3) begin
      pin_queue.push_back(cycle);
      if (last_pin >= 0) low(pin_spacing_min, cycle - last_pin);
      last_pin = cycle;
    end
    if (rst_sync_n !== 1'b1) begin
      pin_queue.delete();
      refs_before = '0;
      start_cycle = -1;
      frame_pin = -1;
      previous_pin = -1;
      ready_since = -1;
    end else begin
      if (arrival && pin_queue.size() > 0) begin
        int pin;
        pin = pin_queue.pop_front();
        low(arrival_latency_min, cycle - pin);
        high(arrival_latency_max, cycle - pin);
        if (arrival_kept) begin
          kept_pin[arrival_buf] = pin;
          kept_cycle[arrival_buf] = cycle;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (refs_ready[b] && !refs_before[b]) begin
          low(refs_latency_min, cycle - kept_pin[b]);
          high(refs_latency_max, cycle - kept_pin[b]);
        end
      end
      refs_before = refs_ready;
      if (lane_en) begin
        lane_en_cycles++;
        high(step_max, step);
      end
      if (buf_arrived[!rd_buf] && refs_ready[!rd_buf]) begin
        if (ready_since < 0) ready_since = cycle;
      end
      if (lane_en && step == 8'(STEPS - 1)) begin
        // the next cycle is step 0 of buffer !rd_buf
        if (start_cycle >= 0) begin
          low(steps_min, lane_en_cycles);
          high(steps_max, lane_en_cycles);
          low(start_spacing_min, cycle + 1 - start_cycle);
        end
        lane_en_cycles = 0;
        start_cycle = cycle + 1;
        previous_pin = frame_pin;
        frame_pin = kept_pin[!rd_buf];
        low(start_latency_min, cycle + 1 - frame_pin);
        high(start_latency_max, cycle + 1 - frame_pin);
        if (ready_since >= 0) high(start_wait_max, cycle + 1 - ready_since);
        ready_since = -1;
        frame_count++;
      end
    end
  end

  // slot release and store writes against the mixes of the frame in progress
  int release_step_min [4] = '{BIG, BIG, BIG, BIG};
  int release_step_max [4] = '{-1, -1, -1, -1};
  int mix_step_max [4] = '{-1, -1, -1, -1};
  int release_count = 0;
  int last_read [2][4];
  logic read_pending [2][4];
  logic overwritten [2][4];
  int store_margin_min = BIG;
  int stale_reads = 0;
  logic [LANES-1:0] mix_read;

  for (genvar l = 0; l < LANES; l++) begin : g_mix
    assign mix_read[l] = lane_en && g_lane[l].u_lane.control.issue_used && !g_lane[l].u_lane.control.section;
  end

  always @(posedge clk) begin
    if (rst_sync_n !== 1'b1) begin
      read_pending = '{default: 1'b0};
      overwritten = '{default: 1'b0};
    end else begin
      for (int l = 0; l < LANES; l++) begin
        int channel;
        channel = int'(window) * LANES + l;
        if (mix_read[l] && channel < 16) begin
          high(mix_step_max[channel / 4], step);
          if (overwritten[rd_buf][channel / 4]) stale_reads++;
          last_read[rd_buf][channel / 4] = cycle;
          read_pending[rd_buf][channel / 4] = 1'b1;
        end
      end
      // a store write in the cycle of a read lands at the same edge, after the read has taken the old word
      for (int i = 0; i < 8; i++) begin
        if (u_input.store_load[i]) begin
          if (read_pending[i / 4][i % 4]) low(store_margin_min, cycle - last_read[i / 4][i % 4]);
          read_pending[i / 4][i % 4] = 1'b0;
          overwritten[i / 4][i % 4] = 1'b1;
        end
      end
      if (lane_en && step == 8'(STEPS - 1)) overwritten[!rd_buf] = '{default: 1'b0};
      if (release_valid) begin
        low(release_step_min[release_slot], step);
        high(release_step_max[release_slot], step);
        release_count++;
      end
    end
  end

  // tail events and empty slots
  int tail_estimate_step_max = -1;
  int tail_write_step_max = -1;
  int tail_estimates = 0;
  int estimates = 0;
  int empty_sample_nonzero = 0;
  int empty_estimate_nonzero = 0;
  int empty_estimates = 0;
  int spare_skipped = 0;
  int spare_written = 0;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      if (lane_est_valid[0]) begin
        estimates++;
        if (lane_est_prev[0]) begin
          tail_estimates++;
          high(tail_estimate_step_max, step);
        end
      end
      if (lane_en && g_lane[0].u_lane.control.previous && g_lane[0].u_lane.write_allowed[0])
        high(tail_write_step_max, step);
      for (int l = 0; l < LANES; l++) begin
        if ((WINDOWS - 1) * LANES + l >= 16) begin
          if (lane_en && window == 3'(WINDOWS - 1) && lane_sample[24*l +: 24] != 24'd0) empty_sample_nonzero++;
          if (lane_est_valid[l] && lane_est_window[3*l +: 3] == 3'(WINDOWS - 1)) begin
            empty_estimates++;
            if (lane_est_value[49*l +: 49] != 49'd0) empty_estimate_nonzero++;
          end
        end
      end
      if (u_dwell.engine_busy && u_dwell.engine_phase && u_dwell.engine_channel >= 5'd16) spare_skipped++;
      if (u_dwell.engine_write && u_dwell.engine_channel >= 5'd16) spare_written++;
    end
  end

  // dwell controller
  int engine_run = 0, engine_run_max = -1;
  int engine_end = -1;
  int engine_to_next_min = BIG;
  int mod_run = 0, mod_run_max = -1;
  int product_run = 0, product_run_max = -1;
  int first_event_cycle = -1;
  int first_event_spacing_min = BIG;
  int test_step_min = BIG, test_step_max = -1;
  int test_to_first_min = BIG;
  int last_test_cycle = -1;
  int last_diff = -1, last_product = -1, last_magnitude = -1;
  int diff_margin_min = BIG, product_margin_min = BIG, magnitude_margin_min = BIG;
  int mod_done = -1;
  int mod_margin_min = BIG;
  int tests = 0;
  int decide_latency_min = BIG, decide_latency_max = -1;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      if (u_dwell.engine_busy) engine_run++;
      else if (engine_run > 0) begin
        high(engine_run_max, engine_run);
        engine_run = 0;
        engine_end = cycle;
      end
      if (lane_est_valid[0] && lane_est_j[2:0] == 3'd0 && engine_end >= 0) begin
        low(engine_to_next_min, cycle - engine_end);
        engine_end = -1;
      end
      if (u_dwell.mod_busy) mod_run++;
      else if (mod_run > 0) begin
        high(mod_run_max, mod_run);
        mod_run = 0;
        mod_done = cycle;
      end
      if (u_dwell.product_busy) begin
        product_run++;
        last_product = cycle;
      end else if (product_run > 0) begin
        high(product_run_max, product_run);
        product_run = 0;
      end
      if (u_dwell.diff_valid) last_diff = cycle;
      if (u_dwell.abs_go && u_dwell.abs_index == 2'd3) last_magnitude = cycle;
      if (u_dwell.first_event) begin
        if (first_event_cycle >= 0) low(first_event_spacing_min, cycle - first_event_cycle);
        if (last_test_cycle >= 0) low(test_to_first_min, cycle - last_test_cycle);
        if (mod_done >= 0 && !u_dwell.mod_busy) low(mod_margin_min, cycle - mod_done);
        first_event_cycle = cycle;
      end
      if (u_dwell.last_stage[2]) begin
        tests++;
        last_test_cycle = cycle;
        low(test_step_min, step);
        high(test_step_max, step);
        low(diff_margin_min, cycle - last_diff);
        low(product_margin_min, cycle - last_product);
        low(magnitude_margin_min, cycle - last_magnitude);
        if (previous_pin >= 0) begin
          low(decide_latency_min, cycle + 1 - previous_pin);
          high(decide_latency_max, cycle + 1 - previous_pin);
        end
      end
    end else begin
      engine_run = 0;
      mod_run = 0;
      product_run = 0;
      first_event_cycle = -1;
      last_test_cycle = -1;
      engine_end = -1;
      mod_done = -1;
    end
  end

  // decisions, compressor, point changes
  int decisions = 0;
  int decide_cycle = -1;
  int compressor_min = BIG, compressor_max = -1;
  int snap_wait_max = -1;
  int change_gap [int];
  int last_change_arrival = -1;
  int point_arrivals_min = BIG;
  int last_decide = -1;
  int decide_spacing_min = BIG;
  int gain_ready_cycle = -1;
  int gain_margin_min = BIG;
  logic [7:0] decided_arrno;
  logic waiting_change = 1'b0;
  int arrival_count = 0;
  int change_arrival [int];

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      if (arrival) arrival_count++;
      if (decide) begin
        decisions++;
        decide_cycle = cycle;
        decided_arrno = decide_arrno;
        waiting_change = 1'b1;
        if (last_decide >= 0) low(decide_spacing_min, cycle - last_decide);
        last_decide = cycle;
      end
      if (next_gain_done && decide_cycle >= 0) begin
        low(compressor_min, cycle - decide_cycle);
        high(compressor_max, cycle - decide_cycle);
        gain_ready_cycle = cycle;
      end
      if (snap_start && decide_cycle >= 0) high(snap_wait_max, cycle - decide_cycle);
      if (arrival && (u_sweep.change || u_sweep.finish)) begin
        if (waiting_change) begin
          int gap;
          gap = int'(8'(arrno - decided_arrno));
          if (change_gap.exists(gap)) change_gap[gap]++;
          else change_gap[gap] = 1;
          if (u_sweep.change && gain_ready_cycle >= 0) low(gain_margin_min, cycle - gain_ready_cycle);
          waiting_change = 1'b0;
        end
        if (last_change_arrival >= 0) low(point_arrivals_min, arrival_count - last_change_arrival);
        last_change_arrival = arrival_count;
      end
    end else begin
      waiting_change = 1'b0;
      decide_cycle = -1;
      last_decide = -1;
      last_change_arrival = -1;
      gain_ready_cycle = -1;
    end
  end

  // transfer function, divider, result stream
  int busy_run = 0, busy_min = BIG, busy_max = -1;
  int division_run = 0, division_min = BIG, division_max = -1;
  int record_cycle = -1, record_min = BIG, record_max = -1;
  int beats = 0, beats_point_min = BIG, beats_point_max = -1;
  int records = 0;
  int record_stall = 0;
  int host_stall = 0;
  int preemptions = 0;
  int overruns = 0;
  int space_low = 0, space_low_max = -1;
  int results_stall = 0;
  int stop_step_min = BIG, stop_step_max = -1;
  int stalled_estimates = 0;
  logic space_before = 1'b1;
  logic lane_en_before = 1'b0;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      if (snap_busy) busy_run++;
      else if (busy_run > 0) begin
        low(busy_min, busy_run);
        high(busy_max, busy_run);
        low(beats_point_min, beats);
        high(beats_point_max, beats);
        busy_run = 0;
        beats = 0;
        record_cycle = -1;
      end
      if (snap_start) record_cycle = cycle;
      if (xfer_div_req) division_run++;
      else if (division_run > 0) begin
        low(division_min, division_run);
        high(division_max, division_run);
        division_run = 0;
      end
      if (rec_valid && rec_ready) begin
        beats++;
        if (rec_last) begin
          records++;
          if (record_cycle >= 0) begin
            low(record_min, cycle - record_cycle);
            high(record_max, cycle - record_cycle);
          end
          record_cycle = cycle;
        end
      end
      if (rec_valid && !rec_ready) record_stall++;
      if (res_valid && !res_ready) host_stall++;
      if (u_div.start_comp && u_div.busy && !u_div.owner_comp) preemptions++;
      if (overrun_pulse) overruns++;
      if (!result_space) space_low++;
      else if (space_low > 0) begin
        high(space_low_max, space_low);
        space_low = 0;
      end
      if (!result_space && u_frame_ctrl.frame_ready && !lane_en) results_stall++;
      // the step at which the lanes hold after result_space falls
      if (lane_en_before && !lane_en && !result_space) begin
        low(stop_step_min, step);
        high(stop_step_max, step);
      end
      if (!result_space && lane_est_valid[0] && lane_est_window[2:0] == 3'd0 && lane_est_j[2:0] == 3'd0)
        stalled_estimates++;
      space_before = result_space;
      lane_en_before = lane_en;
    end else begin
      busy_run = 0;
      division_run = 0;
      beats = 0;
      record_cycle = -1;
      space_low = 0;
      lane_en_before = 1'b0;
    end
  end

  // state clear after reset
  int clear_run = 0, clear_min = BIG, clear_max = -1;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1 && u_frame_ctrl.clear_en) clear_run++;
    else if (clear_run > 0) begin
      low(clear_min, clear_run);
      high(clear_max, clear_run);
      clear_run = 0;
    end
  end

  function automatic string figure(input int value);
    if (value == BIG || value == -1) return "none";
    return $sformatf("%0d", value);
  endfunction

  final begin
    string gaps;
    $display("PROBE lanes %0d windows %0d steps %0d", LANES, WINDOWS, STEPS);
    $display("PROBE frames_started %0d", frame_count);
    $display("PROBE pin_arrival_spacing_min %s", figure(pin_spacing_min));
    $display("PROBE arrival_pulse_after_pin min %s max %s", figure(arrival_latency_min), figure(arrival_latency_max));
    $display("PROBE refs_ready_after_pin min %s max %s", figure(refs_latency_min), figure(refs_latency_max));
    $display("PROBE step0_after_pin min %s max %s", figure(start_latency_min), figure(start_latency_max));
    $display("PROBE step0_after_next_ready max %s", figure(start_wait_max));
    $display("PROBE lane_en_cycles_per_frame min %s max %s", figure(steps_min), figure(steps_max));
    $display("PROBE frame_start_spacing_min %s", figure(start_spacing_min));
    $display("PROBE step_max %s", figure(step_max));
    for (int s = 0; s < 4; s++)
      $display("PROBE slot %0d last_mix_step %s release_step min %s max %s", s, figure(mix_step_max[s]),
               figure(release_step_min[s]), figure(release_step_max[s]));
    $display("PROBE releases %0d store_write_after_last_read_min %s stale_reads %0d", release_count,
             figure(store_margin_min), stale_reads);
    $display("PROBE estimates_lane0 %0d tail %0d tail_step_max %s tail_write_step_max %s", estimates, tail_estimates,
             figure(tail_estimate_step_max), figure(tail_write_step_max));
    $display("PROBE empty_slots samples_nonzero %0d estimates %0d estimates_nonzero %0d", empty_sample_nonzero,
             empty_estimates, empty_estimate_nonzero);
    $display("PROBE spare_channels skipped %0d written %0d", spare_skipped, spare_written);
    $display("PROBE engine_run_max %s engine_end_to_next_fundamental_min %s", figure(engine_run_max),
             figure(engine_to_next_min));
    $display("PROBE remainder_run_max %s remainder_done_to_count_min %s first_event_spacing_min %s", figure(mod_run_max),
             figure(mod_margin_min), figure(first_event_spacing_min));
    $display("PROBE harmonic_product_run_max %s", figure(product_run_max));
    $display("PROBE tests %0d test_step min %s max %s test_to_next_first_event_min %s", tests, figure(test_step_min),
             figure(test_step_max), figure(test_to_first_min));
    $display("PROBE test_margin convergence %s harmonic_product %s magnitude4 %s", figure(diff_margin_min),
             figure(product_margin_min), figure(magnitude_margin_min));
    $display("PROBE decide_after_pin min %s max %s", figure(decide_latency_min), figure(decide_latency_max));
    $display("PROBE decisions %0d decide_spacing_min %s", decisions, figure(decide_spacing_min));
    $display("PROBE compressor_cycles min %s max %s snap_start_after_decide_max %s", figure(compressor_min),
             figure(compressor_max), figure(snap_wait_max));
    $display("PROBE gain_ready_before_change_min %s point_arrivals_min %s", figure(gain_margin_min),
             figure(point_arrivals_min));
    gaps = "";
    foreach (change_gap[g]) gaps = {gaps, $sformatf(" %0d:%0d", g, change_gap[g])};
    $display("PROBE change_after_decided_arrival%s", gaps);
    $display("PROBE xfer_busy min %s max %s", figure(busy_min), figure(busy_max));
    $display("PROBE xfer_record_cycles min %s max %s", figure(record_min), figure(record_max));
    $display("PROBE xfer_division_cycles min %s max %s preemptions %0d", figure(division_min), figure(division_max),
             preemptions);
    $display("PROBE records %0d beats_per_point min %s max %s", records, figure(beats_point_min),
             figure(beats_point_max));
    $display("PROBE record_stall_cycles %0d host_stall_cycles %0d", record_stall, host_stall);
    $display("PROBE result_space_low_max %s results_stall_cycles %0d stop_step min %s max %s stalled_first_estimates %0d",
             figure(space_low_max), results_stall, figure(stop_step_min), figure(stop_step_max), stalled_estimates);
    $display("PROBE overruns %0d", overruns);
    $display("PROBE clear_cycles min %s max %s", figure(clear_min), figure(clear_max));

    // budget checks
    if (frame_count == 0) $error("PROBE FAIL no frame was started");
    if (steps_min != STEPS || steps_max != STEPS)
      $error("PROBE FAIL a frame took %0d to %0d lane steps, not %0d", steps_min, steps_max, STEPS);
    if (stale_reads != 0) $error("PROBE FAIL %0d mixes read a slot that the next frame had already written", stale_reads);
    if (empty_sample_nonzero != 0 || empty_estimate_nonzero != 0 || spare_written != 0)
      $error("PROBE FAIL an empty slot carried data");
    if (stalled_estimates != 0) $error("PROBE FAIL a first estimate came out while result_space was low");
    if (test_to_first_min < 1 || engine_to_next_min < 1 || diff_margin_min < 1 || product_margin_min < 1
        || magnitude_margin_min < 1)
      $error("PROBE FAIL a dwell test read a value in the cycle in which it was written or later");
  end

endmodule

bind tfa_top tfa_budget_probe #(.LANES(LANES)) u_budget_probe (.*);

module tfa_budget_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #3.125 clk = ~clk;
  always #10.0 cfg_clk = ~cfg_clk;

  int period = 96;
  int frames = 400;
  int settle = 16;
  int spacing = 16;
  int dwell_max = 16'hFFFF;
  int ready_low_from = -1;
  int ready_low_cycles = 0;
  int cycle = 0;
  int record_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (res_valid && res_ready && res_last) record_count <= record_count + 1;
    if (ready_low_from >= 0) res_ready <= !(cycle >= ready_low_from && cycle < ready_low_from + ready_low_cycles);
  end

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    @(negedge cfg_clk);
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    @(negedge cfg_clk);
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    data = reg_rdata;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  function automatic int quarter_sine(input int index);
    return int'($floor(131071.0 * $sin(3.14159265358979 / 2.0 * index / 256.0) + 0.5));
  endfunction

  task automatic send_frame();
    real angle;
    logic [95:0] beat;
    angle = 6.28318530717959 * real'(dut.u_sine.phase) / 1073741824.0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        int channel;
        int level;
        channel = 4 * s + c;
        level = int'((1024.0 + 32.0 * channel) * $sin(angle + 0.37 * channel));
        beat[24*c +: 24] = 24'(level);
      end
      @(posedge clk);
      smp_data <= beat;
      smp_slot <= 2'(s);
      smp_valid <= 1'b1;
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    repeat (period - 5) @(posedge clk);
  endtask

  initial begin
    bit [31:0] overrun_count;
    bit [31:0] status;
    bit [31:0] point;
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("dwell_max=%d", dwell_max));
    void'($value$plusargs("ready_low_from=%d", ready_low_from));
    void'($value$plusargs("ready_low_cycles=%d", ready_low_cycles));

    // resets
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (80) @(posedge clk);

    // tables
    reg_write(8'h14, 32'h000);
    for (int i = 0; i < 256; i++) begin
      int value;
      int next;
      value = quarter_sine(i);
      next = (i == 255) ? 131071 : quarter_sine(i + 1);
      reg_write(8'h16, {14'(next - value), 18'(value)});
    end
    reg_write(8'h14, 32'h100);
    for (int p = 0; p < 64; p++) begin
      logic [47:0] word;
      word = {p == 63, 17'h4000, 30'((40 + 3 * p) << 20)};
      reg_write(8'h15, 32'(word[47:32]));
      reg_write(8'h16, word[31:0]);
    end

    // settings and start
    reg_write(8'h06, 32'h0F00);
    reg_write(8'h0A, 32'd1500);
    reg_write(8'h0D, 32'(settle));
    reg_write(8'h0E, 32'(spacing));
    reg_write(8'h0F, 32'(dwell_max));
    reg_write(8'h10, 32'hFFFF);
    reg_write(8'h01, 32'h11);

    repeat (frames) send_frame();
    repeat (4000) @(posedge clk);
    reg_read(8'h03, overrun_count);
    reg_read(8'h02, status);
    reg_read(8'h04, point);
    $display("HARNESS status %08h point %0d", status, point);
    $display("HARNESS period %0d frames %0d settle %0d spacing %0d dwell_max %0d ready_low %0d+%0d", period, frames,
             settle, spacing, dwell_max, ready_low_from, ready_low_cycles);
    $display("HARNESS overrun_count %0d records %0d", overrun_count[15:0], record_count);
    $finish;
  end

endmodule

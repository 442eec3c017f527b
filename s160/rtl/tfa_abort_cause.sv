module tfa_abort_cause (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] beat_data,
  input  logic [1:0]  beat_slot,
  input  logic        beat_valid,
  input  logic [3:0]  compare_hit,
  input  logic        abort_take,
  input  logic        abort_clear,
  output logic        cause_valid,
  output logic [15:0] cause_channels,
  output logic [23:0] cause_level
);

  logic        beat_clk;
  logic [95:0] sample_q;
  logic [1:0]  slot_q;
  logic [23:0] rank [4];
  logic [23:0] magnitude [4];
  logic [3:0]  ahead [4];
  logic [3:0]  largest;
  logic [23:0] beat_max;
  logic [23:0] level_reduce;
  logic [3:0]  hit_reduce;
  logic [1:0]  slot_reduce;
  logic [23:0] level_middle;
  logic [3:0]  hit_middle;
  logic [1:0]  slot_middle;
  logic [23:0] level_trip;
  logic [3:0]  hit_trip;
  logic [1:0]  slot_trip;
  logic        clear_taken;
  logic        cause_clk;

  // samples of each beat, beside the limit compare
  tfa_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    sample_q <= beat_data;
    slot_q <= beat_slot;
  end

  // largest magnitude among the channels over their limit
  // Channels are ranked by the folded sample with the sign below it. The magnitude is the folded sample plus the
  // sign, so a larger magnitude always ranks higher and equal ranks have equal magnitudes, and the compares need
  // no negation in front. Sums and compares are split into bytes that are worked out side by side, to keep the
  // carry chains short.
  function automatic logic [23:0] absolute(input logic [23:0] value);
    logic [23:0] folded;
    logic [2:0]  carry;

    folded = value ^ {24{value[23]}};
    carry[0] = value[23];
    carry[1] = value[23] & (&folded[7:0]);
    carry[2] = value[23] & (&folded[15:0]);
    for (int b = 0; b < 3; b++)
      absolute[8*b +: 8] = folded[8*b +: 8] + {7'd0, carry[b]};
  endfunction

  function automatic logic above(input logic [23:0] left, input logic [23:0] right);
    logic [2:0] greater;
    logic [2:1] equal;

    greater[0] = left[7:0] > right[7:0];
    greater[1] = left[15:8] > right[15:8];
    greater[2] = left[23:16] > right[23:16];
    equal[1] = left[15:8] == right[15:8];
    equal[2] = left[23:16] == right[23:16];
    above = greater[2] | (equal[2] & (greater[1] | (equal[1] & greater[0])));
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_magnitude
    logic [23:0] sample;

    assign sample = sample_q[24*k +: 24];
    assign rank[k] = compare_hit[k] ? {sample[22:0] ^ {23{sample[23]}}, sample[23]} : 24'd0;
    assign magnitude[k] = compare_hit[k] ? absolute(sample) : 24'd0;
  end

  // pairwise compares
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i)
          ahead[i][j] = ~above(rank[j], rank[i]);
        else if (j < i)
          ahead[i][j] = ~ahead[j][i];
        else
          ahead[i][j] = 1'b1;
      end
    end
  end

  // first channel of the highest rank
  always_comb begin
    beat_max = 24'd0;
    for (int k = 0; k < 4; k++) begin
      largest[k] = &ahead[k];
      beat_max = beat_max | (magnitude[k] & {24{largest[k]}});
    end
  end

  // reduce, mid-die and east stages, in step with the abort pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_reduce <= 4'd0;
      hit_middle <= 4'd0;
      hit_trip <= 4'd0;
    end else begin
      hit_reduce <= compare_hit;
      hit_middle <= hit_reduce;
      hit_trip <= hit_middle;
    end
  end

  // A level and slot are read only at a trip, which follows hits in every stage, so each stage loads only
  // behind a hit. The gates also open during reset, so that the reset reaches these flops in simulation from any
  // start.
  logic reduce_clk;
  logic middle_clk;
  logic trip_clk;

  tfa_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      ((|compare_hit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  tfa_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      ((|hit_reduce) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  tfa_clock_gate u_trip_gate (
    .clk         (clk),
    .enable      ((|hit_middle) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (trip_clk)
  );

  always_ff @(posedge reduce_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_reduce <= 24'd0;
      slot_reduce <= 2'd0;
    end else begin
      level_reduce <= beat_max;
      slot_reduce <= slot_q;
    end
  end

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_middle <= 24'd0;
      slot_middle <= 2'd0;
    end else begin
      level_middle <= level_reduce;
      slot_middle <= slot_reduce;
    end
  end

  always_ff @(posedge trip_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_trip <= 24'd0;
      slot_trip <= 2'd0;
    end else begin
      level_trip <= level_middle;
      slot_trip <= slot_middle;
    end
  end

  // cause registers
  // They load in the cycle in which the drive takes the trip, so that only the beat that starts an abort is
  // kept. The clear acts one cycle after the abort_clear pulse, as it does in the drive, so that VALID follows
  // drv_abort in every cycle; a trip taken in that cycle starts a new abort and wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_taken <= 1'b0;
    else
      clear_taken <= abort_clear;
  end

  tfa_clock_gate u_cause_gate (
    .clk         (clk),
    .enable      (abort_take | clear_taken | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cause_clk)
  );

  always_ff @(posedge cause_clk or negedge rst_n) begin
    if (!rst_n) begin
      cause_valid <= 1'b0;
      cause_channels <= 16'h0000;
      cause_level <= 24'd0;
    end else if (abort_take) begin
      cause_valid <= 1'b1;
      cause_channels <= {12'h000, hit_trip} << (4 * slot_trip);
      cause_level <= level_trip;
    end else begin
      cause_valid <= 1'b0;
      cause_channels <= 16'h0000;
      cause_level <= 24'd0;
    end
  end

endmodule

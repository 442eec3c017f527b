module tfa_mul (
  input  logic        clk,
  input  logic [2:0]  enable,
  input  logic        test_enable,
  input  logic [49:0] a,
  input  logic [17:0] b,
  output logic [67:0] product
);

  // Each partial product keeps its inverted sign bit in place of a sign
  // extension, and the rows' shared correction, minus the sum of
  // 2^(50 + 2i) over the nine rows, enters as one constant row.
  localparam logic [67:0] SIGN_FIX = 68'haaaac000000000000;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;

  logic [50:0] a_single;
  logic [50:0] a_double;
  logic [8:0]  negative;
  logic [9:0][67:0] rows;

  logic [6:0][67:0] level1;
  logic [4:0][67:0] level2;
  logic [3:0][67:0] level3;
  logic [2:0][67:0] level4;
  logic [66:0] stage1_sum;
  logic [62:0] stage1_carry;
  logic        stage1_negative;
  logic [2:0][67:0] stage1_rows;
  logic [1:0][67:0] level5;
  logic [67:0] stage2_sum;
  logic [61:0] stage2_carry;
  logic [1:0][67:0] stage2_rows;

  function automatic logic [67:0] add_sum(input logic [67:0] x, input logic [67:0] y, input logic [67:0] z);
    add_sum = x ^ y ^ z;
  endfunction

  function automatic logic [67:0] add_carry(input logic [67:0] x, input logic [67:0] y, input logic [67:0] z);
    add_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // stage clocks
  tfa_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  tfa_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  tfa_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (enable[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // radix-4 booth partial products
  assign a_single = {a[49], a};
  assign a_double = {a, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_booth
    logic        low;
    logic        one;
    logic        two;
    logic [50:0] partial;

    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = b[2*i-1];
    end

    assign negative[i] = b[2*i+1];
    assign one = b[2*i] ^ low;
    assign two = (b[2*i+1] & ~b[2*i] & ~low) | (~b[2*i+1] & b[2*i] & low);
    assign partial = (({51{one}} & a_single) | ({51{two}} & a_double)) ^ {51{negative[i]}};

    // the previous row's negation bit sits in the two free bits below this row
    if (i == 0) begin : g_row_first
      assign rows[i] = 68'({~partial[50], partial[49:0]});
    end else begin : g_row_next
      assign rows[i] = (68'({~partial[50], partial[49:0]}) << (2 * i)) | (68'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign rows[9] = SIGN_FIX | (68'(negative[8]) << 16);

  // carry-save tree, ten rows to three
  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1[2*g]   = add_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign level1[2*g+1] = add_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end
  assign level1[6] = rows[9];

  for (genvar g = 0; g < 2; g++) begin : g_level2
    assign level2[2*g]   = add_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = add_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end
  assign level2[4] = level1[6];

  assign level3[0] = add_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = add_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  assign level4[0] = add_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = add_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Bits that are constant for every operand are not registered: the top
  // bit of the sum row, bits 0 to 3 and 5 of the carry row, and all of the
  // constant row except the last row's negation bit.
  always_ff @(posedge stage1_clk) begin
    stage1_sum <= level4[0][66:0];
    stage1_carry <= {level4[1][67:6], level4[1][4]};
    stage1_negative <= level4[2][16];
  end

  assign stage1_rows[0] = {1'b0, stage1_sum};
  assign stage1_rows[1] = {stage1_carry[62:1], 1'b0, stage1_carry[0], 4'd0};
  assign stage1_rows[2] = SIGN_FIX | (68'(stage1_negative) << 16);

  // three rows to two
  assign level5[0] = add_sum(stage1_rows[0], stage1_rows[1], stage1_rows[2]);
  assign level5[1] = add_carry(stage1_rows[0], stage1_rows[1], stage1_rows[2]);

  // bits 0 to 4 and 6 of the carry row are constant zeros
  always_ff @(posedge stage2_clk) begin
    stage2_sum <= level5[0];
    stage2_carry <= {level5[1][67:7], level5[1][5]};
  end

  assign stage2_rows[0] = stage2_sum;
  assign stage2_rows[1] = {stage2_carry[61:1], 1'b0, stage2_carry[0], 5'd0};

  // carry-propagate add
  always_ff @(posedge stage3_clk) begin
    product <= stage2_rows[0] + stage2_rows[1];
  end

endmodule

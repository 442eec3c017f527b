module tfa_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic reset_n_clocked
);

  logic stage1_q;
  logic stage2_q;
  logic clocked_stage1_q;
  logic clocked_stage2_q;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // reset asserted and released at clock edges, for registers that must never change between edges
  always_ff @(posedge clk) begin
    clocked_stage1_q <= reset_n_in;
    clocked_stage2_q <= clocked_stage1_q;
  end

  // the tester drives the reset directly in test mode
  assign reset_n_out = test_mode ? reset_n_in : stage2_q;
  assign reset_n_clocked = test_mode ? reset_n_in : clocked_stage2_q;

endmodule

`timescale 1ns / 1ps

module reset_sync_tb;

  localparam real Period = 6.25;

  logic clk = 1'b0;
  logic reset_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic reset_n_out;
  logic reset_n_clocked;
  int   errors = 0;
  int   checks = 0;

  tfa_reset_sync dut (
    .clk             (clk),
    .reset_n_in      (reset_n_in),
    .test_mode       (test_mode),
    .reset_n_out     (reset_n_out),
    .reset_n_clocked (reset_n_clocked)
  );

  always #(Period / 2) clk = ~clk;

  task automatic expect_levels(input string step, input logic out_level, input logic clocked_level);
    checks++;
    if (reset_n_out !== out_level || reset_n_clocked !== clocked_level) begin
      $display("ERROR: %s: reset_n_out %b (expected %b), reset_n_clocked %b (expected %b)", step, reset_n_out,
               out_level, reset_n_clocked, clocked_level);
      errors++;
    end
  endtask

  // edge n after the pin changes, sampled just after the edge
  task automatic after_edge(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  initial begin
    // power-up with the pin low: both outputs low once the clocked stages have seen it
    after_edge(3);
    expect_levels("power-up", 1'b0, 1'b0);

    // release in the middle of a cycle: both outputs rise at the second edge, not before
    @(negedge clk);
    reset_n_in = 1'b1;
    after_edge(1);
    expect_levels("release, first edge", 1'b0, 1'b0);
    after_edge(1);
    expect_levels("release, second edge", 1'b1, 1'b1);

    // assertion in the middle of a cycle: the core reset at once, the clocked reset at the second edge only
    after_edge(4);
    @(negedge clk);
    reset_n_in = 1'b0;
    #0.1;
    expect_levels("assertion, before any edge", 1'b0, 1'b1);
    after_edge(1);
    expect_levels("assertion, first edge", 1'b0, 1'b1);
    after_edge(1);
    expect_levels("assertion, second edge", 1'b0, 1'b0);

    // a 3-cycle reset reaches the clocked output for at least one cycle
    @(negedge clk);
    reset_n_in = 1'b1;
    after_edge(2);
    expect_levels("after a short reset", 1'b1, 1'b1);
    @(negedge clk);
    reset_n_in = 1'b0;
    after_edge(2);
    expect_levels("short reset, second edge", 1'b0, 1'b0);
    @(negedge clk);
    reset_n_in = 1'b1;
    after_edge(2);
    expect_levels("short reset released", 1'b1, 1'b1);

    // test mode: both outputs follow the pin without a clock edge
    test_mode = 1'b1;
    #0.1;
    reset_n_in = 1'b0;
    #0.1;
    expect_levels("test mode, pin low", 1'b0, 1'b0);
    reset_n_in = 1'b1;
    #0.1;
    expect_levels("test mode, pin high", 1'b1, 1'b1);

    if (errors == 0) $display("RESET_SYNC PASS checks=%0d", checks);
    else $display("RESET_SYNC FAIL checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule

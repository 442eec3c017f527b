`timescale 1ns/10ps

module reset_x_tb;

  localparam real CLK_HALF = 3.63635;
  localparam real CFG_HALF = 10.0;
  localparam integer RESET_CYCLES = 3;
  localparam integer CHECK_CYCLES = 400;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg cfg_rst_n = 1'b1;
  wire [23:0] drv_data;
  wire drv_valid;
  wire drv_abort;
  wire [63:0] res_data;
  wire res_valid;
  wire res_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // functional mode, every other input idle
  tfa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_data  (96'd0),
    .smp_slot  (2'd0),
    .smp_valid (1'b0),
    .drv_data  (drv_data),
    .drv_valid (drv_valid),
    .drv_abort (drv_abort),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  wire [4:0] controls = {drv_valid, drv_abort, res_valid, res_last, reg_ack};
  reg [8*9-1:0] names [0:4];
  integer unknown [0:4];
  integer cycle;
  integer index;
  integer bad;

  initial begin
    names[4] = "drv_valid";
    names[3] = "drv_abort";
    names[2] = "res_valid";
    names[1] = "res_last";
    names[0] = "reg_ack";
    for (index = 0; index < 5; index = index + 1)
      unknown[index] = 0;
  end

  // both resets asserted together from the unknown start state, each released after its minimum length
  initial begin
    repeat (4) @(posedge clk);
    bad = 0;
    for (index = 0; index < 5; index = index + 1)
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1)
        bad = bad + 1;
    $display("before reset: %0d of 5 control outputs unknown", bad);
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #1 cfg_rst_n = 1'b1;
      end
    join

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < 5; index = index + 1)
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1)
          unknown[index] = unknown[index] + 1;
    end

    bad = 0;
    for (index = 4; index >= 0; index = index - 1) begin
      if (unknown[index] != 0) begin
        bad = bad + 1;
        $display("ERROR: %0s unknown in %0d of %0d cycles after reset", names[index], unknown[index], CHECK_CYCLES);
      end else begin
        $display("%0s known for %0d cycles after reset", names[index], CHECK_CYCLES);
      end
    end
    if (bad != 0) begin
      $display("FAIL reset: %0d of 5 control outputs unknown after reset", bad);
      $error("control output unknown after reset");
    end else begin
      $display("PASS reset: 5 control outputs known after reset");
    end
    $finish;
  end

endmodule

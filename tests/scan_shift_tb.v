`timescale 1ns/10ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [23:0] drv_data;
  wire drv_valid;
  wire drv_abort;
  wire [63:0] res_data;
  wire res_valid;
  wire res_last;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode: scan enable and test mode high, the tester holds both resets released
  tfa_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .smp_data  (96'd0),
    .smp_slot  (2'd0),
    .smp_valid (1'b0),
    .drv_data  (drv_data),
    .drv_valid (drv_valid),
    .drv_abort (drv_abort),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [7:0] stream [0:65535];
  reg [1023:0] stimulus;
  reg [1023:0] response;
  integer cycles;
  integer cycle;
  integer log;

  // both clocks at the 40 ns shift period, in phase; inputs change and outputs are read mid low phase
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +stimulus, +response and +cycles are needed");
      $finish;
    end
    $readmemb(stimulus, stream, 0, cycles - 1);
    log = $fopen(response, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #10;
      $fwrite(log, "%b\n", scan_out);
      scan_in = stream[cycle];
      #10;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #20;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
    #10;
    $fwrite(log, "%b\n", scan_out);
    $fclose(log);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule

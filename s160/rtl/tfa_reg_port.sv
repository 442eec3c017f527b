module tfa_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        done_q;
  logic        start;
  logic        capture;
  logic        finish;
  logic        request_clk;
  logic        rdata_clk;

  // port registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  always_ff @(posedge cfg_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // acknowledge from the core
  // The synchronizer resets to 1, so that after a reset of this side alone no request starts until the core's
  // acknowledge of an earlier request has been seen low.
  tfa_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (xfer_ack),
    .sync_out (ack_sync)
  );

  // handshake
  // The request follows reg_req down, so a core reset while the host still holds reg_req makes the core act again.
  assign start = req_q & ~xfer_req & ~done_q & ~ack_sync;
  assign capture = xfer_req & ack_sync & ~done_q;
  assign finish = done_q & ~xfer_req & ~ack_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      xfer_req <= 1'b0;
      done_q <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start)
        xfer_req <= 1'b1;
      else if (done_q & ~req_q)
        xfer_req <= 1'b0;

      if (capture)
        done_q <= 1'b1;
      else if (finish)
        done_q <= 1'b0;

      reg_ack <= done_q & ~finish;
    end
  end

  // held request, no reset
  tfa_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    xfer_we <= we_q;
    xfer_addr <= addr_q;
    xfer_wdata <= wdata_q;
  end

  // read data, taken one cycle ahead of reg_ack
  tfa_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= xfer_rdata;
  end

endmodule

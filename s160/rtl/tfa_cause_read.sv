module tfa_cause_read (
  input  logic [7:0]  xfer_addr,
  input  logic        sine_tbl_req,
  input  logic        sweep_tbl_req,
  input  logic        cause_valid,
  input  logic [15:0] cause_channels,
  input  logic [23:0] cause_level,
  output logic [31:0] cause_read
);

  localparam logic [7:0] ADDR_ABORT_CAUSE = 8'h17;
  localparam logic [7:0] ADDR_ABORT_LEVEL = 8'h18;

  always_comb begin
    cause_read = 32'h0;
    if (!sine_tbl_req && !sweep_tbl_req) begin
      case (xfer_addr)
        ADDR_ABORT_CAUSE: cause_read = {cause_valid, 15'h0, cause_channels};
        ADDR_ABORT_LEVEL: cause_read = {8'h0, cause_level};
        default: cause_read = 32'h0;
      endcase
    end
  end

endmodule

module tfa_div (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        comp_req,
    input  logic [63:0] comp_num,
    input  logic [63:0] comp_den,
    input  logic [5:0]  comp_count,
    output logic        comp_done,
    input  logic        xfer_req,
    input  logic [63:0] xfer_num,
    input  logic [63:0] xfer_den,
    input  logic [5:0]  xfer_count,
    output logic        xfer_done,
    output logic [32:0] quotient
);

    logic        busy;
    logic        owner_comp;
    logic        first;
    logic        rounding;
    logic [5:0]  steps;
    logic        start_comp;
    logic        start_xfer;
    logic        start;
    logic        finish;
    logic        gated_clk;
    logic [63:0] remainder;
    logic [63:0] divisor;
    logic [32:0] bits;
    logic [64:0] trial;
    logic [65:0] difference;
    logic        fits;
    logic        sticky;
    logic [31:0] truncated;
    logic        round_up;

    // arbitration
    // The compressor takes the divider even from a running record division, which restarts afterwards. This keeps
    // the compressor within its 64 cycles whatever the record side is doing.
    assign start_comp = comp_req & !comp_done & !(busy & owner_comp);
    assign start_xfer = xfer_req & !xfer_done & !busy & !start_comp;
    assign start = start_comp | start_xfer;
    assign finish = busy & rounding & !start_comp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comp_done <= 1'b0;
            xfer_done <= 1'b0;
        end else begin
            comp_done <= finish & owner_comp;
            xfer_done <= finish & !owner_comp;
        end
    end

    tfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            owner_comp <= 1'b0;
            first <= 1'b0;
            rounding <= 1'b0;
            steps <= 6'd0;
        end else if (start) begin
            busy <= 1'b1;
            owner_comp <= start_comp;
            first <= 1'b1;
            rounding <= 1'b0;
            steps <= start_comp ? comp_count : xfer_count;
        end else if (busy) begin
            first <= 1'b0;
            if (rounding) begin
                busy <= 1'b0;
                rounding <= 1'b0;
            end else if (steps == 6'd0) begin
                rounding <= 1'b1;
            end else begin
                steps <= steps - 6'd1;
            end
        end
    end

    // restoring steps, one quotient bit per cycle, then a guard bit
    assign trial = first ? {1'b0, remainder} : {remainder, 1'b0};
    assign difference = {1'b0, trial} - {2'b00, divisor};
    assign fits = !difference[65];

    // round to nearest, ties to even
    assign sticky = (remainder != 64'd0);
    assign truncated = bits[32:1];
    assign round_up = bits[0] & (sticky | truncated[0]);

    always_ff @(posedge gated_clk) begin
        if (start) begin
            remainder <= start_comp ? comp_num : xfer_num;
            divisor <= start_comp ? comp_den : xfer_den;
            bits <= 33'd0;
        end else if (rounding) begin
            quotient <= {1'b0, truncated} + {32'd0, round_up};
        end else begin
            remainder <= 64'(fits ? difference[64:0] : trial);
            bits <= {bits[31:0], fits};
        end
    end

endmodule

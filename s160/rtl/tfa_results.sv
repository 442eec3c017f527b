module tfa_results #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    input  logic        rec_last,
    output logic        rec_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    output logic        res_valid,
    input  logic        res_ready
);

    localparam int AW = $clog2(DEPTH);

    logic [AW:0]   write_ptr;
    logic [AW:0]   read_ptr;
    logic          empty;
    logic          full;
    logic          push;
    logic          load;
    logic          pop;
    logic [64:0]   entry [DEPTH];
    logic [DEPTH-1:0] entry_clk;
    logic          data_clk;

    assign empty = (write_ptr == read_ptr);
    assign full = (write_ptr[AW] != read_ptr[AW]) && (write_ptr[AW-1:0] == read_ptr[AW-1:0]);
    assign rec_ready = !full;
    assign push = rec_valid & !full;

    // record fifo
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        tfa_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_ptr[AW-1:0] == AW'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [64:0] word;

        always_ff @(posedge entry_clk[i]) begin
            word <= {rec_last, rec_data};
        end

        assign entry[i] = word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else if (push) begin
            write_ptr <= write_ptr + 1'b1;
        end
    end

    // output register
    // res_ready is not registered, because a registered ready would repeat or drop beats. It reaches the load enable
    // and the read pointer through two gates.
    assign load = res_ready | !res_valid;
    assign pop = load & !empty;

    // res_last is a control output, so it is reset and forced low while the fifo is empty
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
        end else begin
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            if (load) begin
                res_valid <= !empty;
                res_last <= !empty & entry[read_ptr[AW-1:0]][64];
            end
        end
    end

    // While the fifo is empty and res_valid is low, res_data already holds the entry at the read pointer, which
    // cannot change before the next push, so the gate keeps res_ready off its enable. It opens during reset to
    // load that entry.
    tfa_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (!empty | res_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (load) begin
            res_data <= entry[read_ptr[AW-1:0]][63:0];
        end
    end

endmodule

module tfa_frame_ctrl #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  buf_arrived,
    input  logic [1:0]  refs_ready,
    input  logic        result_space,
    input  logic [7:0]  frame_gen,
    input  logic [15:0] frame_arrno,
    input  logic [1:0]  frame_expired,
    output logic        lane_en,
    output logic [7:0]  step,
    output logic        rd_buf,
    output logic [2:0]  window,
    output logic        release_valid,
    output logic        release_buf,
    output logic [1:0]  release_slot,
    output logic        release_last,
    output logic        prev_valid,
    output logic        clear_en,
    output logic [6:0]  clear_addr,
    output logic [3:0]  cur_gen,
    output logic [7:0]  cur_arrno,
    output logic        cur_expired,
    output logic [3:0]  prev_gen,
    output logic [7:0]  prev_arrno,
    output logic        prev_expired
);

    localparam int WINDOWS = (16 + LANES - 1) / LANES;
    localparam int STEPS = 32 * WINDOWS;
    localparam int WORDS = 16 * WINDOWS;
    localparam logic [7:0] LAST = 8'(STEPS - 1);

    // slot s is released in the step after the last mix of the last window that reads one of its channels.
    // two slots that end in the same window (six lanes) are released one step apart.
    function automatic logic [7:0] release_step(input int slot);
        int last_window;
        int offset;
        last_window = (4 * slot + 3) / LANES;
        offset = 0;
        for (int s = 0; s < slot; s++) begin
            if ((4 * s + 3) / LANES == last_window) begin
                offset = offset + 1;
            end
        end
        return 8'(32 * last_window + 25 + offset);
    endfunction

    logic       frame_ready;
    logic       lane_en_next;
    logic       next_ready;
    logic       last_ahead;
    logic       frame_start;
    logic       started;
    logic [3:0] release_match;

    // lane enable
    // frame_ready is decided two cycles ahead of the step it allows, so it counts the steps that the current and
    // the next lane_en will take.
    assign lane_en_next = frame_ready & result_space;

    assign next_ready = buf_arrived[!rd_buf] & refs_ready[!rd_buf];

    assign last_ahead = (step == LAST && !lane_en && !lane_en_next)
                      | (step == LAST - 8'd1 && (lane_en ^ lane_en_next))
                      | (step == LAST - 8'd2 && lane_en && lane_en_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready <= 1'b0;
            lane_en <= 1'b0;
        end else begin
            frame_ready <= !clear_en & (!last_ahead | next_ready);
            lane_en <= lane_en_next;
        end
    end

    // step counter
    assign frame_start = lane_en & (step == LAST);
    assign window = step[7:5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= LAST;
            rd_buf <= 1'b1;
        end else if (lane_en) begin
            if (step == LAST) begin
                step <= 8'd0;
                rd_buf <= !rd_buf;
            end else begin
                step <= step + 8'd1;
            end
        end
    end

    // slot release
    for (genvar s = 0; s < 4; s++) begin : g_release
        localparam logic [7:0] AT = release_step(s) - 8'd1;
        assign release_match[s] = lane_en & (step == AT);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= |release_match;
        end
    end

    always_ff @(posedge clk) begin
        release_buf <= rd_buf;
        release_slot <= {release_match[3] | release_match[2], release_match[3] | release_match[1]};
        release_last <= release_match[3];
    end

    // frame tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            prev_valid <= 1'b0;
        end else if (frame_start) begin
            started <= 1'b1;
            prev_valid <= started;
        end
    end

    // lane_en is left off this enable to keep its load count, so the gate also opens while the lanes wait at the
    // last step.
    logic tag_clk;

    tfa_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (step == LAST),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        if (frame_start) begin
            cur_gen <= rd_buf ? frame_gen[3:0] : frame_gen[7:4];
            cur_arrno <= rd_buf ? frame_arrno[7:0] : frame_arrno[15:8];
            cur_expired <= rd_buf ? frame_expired[0] : frame_expired[1];
            prev_gen <= cur_gen;
            prev_arrno <= cur_arrno;
            prev_expired <= cur_expired;
        end
    end

    // state clear after reset
    // the gate also opens during reset, so that the reset reaches these flops in simulation from any start
    logic clear_clk;

    tfa_clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (clear_en | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_en <= 1'b1;
            clear_addr <= 7'd0;
        end else if (clear_en) begin
            clear_addr <= clear_addr + 7'd1;
            if (clear_addr == 7'(WORDS - 1)) begin
                clear_en <= 1'b0;
            end
        end
    end

endmodule

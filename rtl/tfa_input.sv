module tfa_input #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  srst_n,
    input  logic                  scan_en,
    input  logic [95:0]           smp_data,
    input  logic [1:0]            smp_slot,
    input  logic                  smp_valid,
    output logic [95:0]           beat_data,
    output logic [1:0]            beat_slot,
    output logic                  beat_valid,
    output logic                  arrival,
    output logic                  arrival_kept,
    output logic                  arrival_buf,
    output logic                  overrun_pulse,
    output logic                  slot_error_pulse,
    output logic [1:0]            buf_arrived,
    input  logic                  rd_buf,
    input  logic [2:0]            window,
    input  logic                  release_valid,
    input  logic                  release_buf,
    input  logic [1:0]            release_slot,
    input  logic                  release_last,
    output logic [24*LANES-1:0]   lane_sample
);

    localparam int WINDOWS = (16 + LANES - 1) / LANES;
    localparam int PADDED = 24 * LANES * WINDOWS;

    logic [1:0]  expected_slot;
    logic        drop_error;
    logic        drop_overrun;
    logic        write_buf;
    logic [7:0]  held;
    logic [7:0]  store_load;
    logic [95:0] store [8];

    logic        slot_mismatch;
    logic        slot_held;
    logic        frame_error;
    logic        frame_overrun;
    logic        last_beat;
    logic        keep;

    // port register
    always_ff @(posedge clk) begin
        beat_data <= smp_data;
        beat_slot <= smp_slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= smp_valid;
        end
    end

    // slot check and frame drop
    assign slot_mismatch = beat_slot != expected_slot;
    assign slot_held = held[{write_buf, beat_slot}];
    assign frame_error = drop_error | slot_mismatch;
    assign frame_overrun = drop_overrun | slot_held;

    assign last_beat = beat_valid & (beat_slot == 2'd3);
    assign keep = last_beat & !frame_error & !frame_overrun;

    // the arrival is registered, so that the abort stages have compared every beat up to the arrival's own by
    // the time a point change is taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_slot <= 2'd0;
            drop_error <= 1'b0;
            drop_overrun <= 1'b0;
            slot_error_pulse <= 1'b0;
            arrival_kept <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            slot_error_pulse <= beat_valid & slot_mismatch;
            arrival_kept <= keep;
            overrun_pulse <= last_beat & frame_overrun & !frame_error;
            if (beat_valid) begin
                expected_slot <= beat_slot + 2'd1;
                drop_error <= frame_error & !last_beat;
                drop_overrun <= frame_overrun & !last_beat;
            end
        end
    end

    // the arrival selects the quarter-wave table's address, so it is reset at clock edges
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            arrival <= 1'b0;
        end else begin
            arrival <= last_beat;
        end
    end

    always_ff @(posedge clk) begin
        arrival_buf <= write_buf;
    end

    // slot ownership
    // a slot is marked held for the whole frame at its arrival, so the beats of a frame that is later dropped
    // leave no flag behind. Until then its slots are free and are overwritten by the next frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buf <= 1'b0;
            held <= 8'd0;
            buf_arrived <= 2'b00;
        end else begin
            if (keep) begin
                write_buf <= !write_buf;
            end
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 4; s++) begin
                    if (keep && write_buf == b[0]) begin
                        held[4*b+s] <= 1'b1;
                    end else if (release_valid && release_buf == b[0] && release_slot == s[1:0]) begin
                        held[4*b+s] <= 1'b0;
                    end
                end
                if (keep && write_buf == b[0]) begin
                    buf_arrived[b] <= 1'b1;
                end else if (release_valid && release_last && release_buf == b[0]) begin
                    buf_arrived[b] <= 1'b0;
                end
            end
        end
    end

    // frame store
    for (genvar i = 0; i < 8; i++) begin : g_store
        logic store_clk;

        assign store_load[i] = beat_valid & (beat_slot == i[1:0]) & (write_buf == i[2]) & !held[i];

        tfa_clock_gate u_gate (
            .clk         (clk),
            .enable      (store_load[i]),
            .test_enable (scan_en),
            .gated_clk   (store_clk)
        );

        logic [95:0] word;

        always_ff @(posedge store_clk) begin
            word <= beat_data;
        end

        assign store[i] = word;
    end

    // lane samples
    logic [383:0]      channels;
    logic [PADDED-1:0] padded;

    for (genvar s = 0; s < 4; s++) begin : g_read
        assign channels[96*s +: 96] = rd_buf ? store[4+s] : store[s];
    end

    always_comb begin
        padded = '0;
        padded[383:0] = channels;
    end

    always_comb begin
        lane_sample = '0;
        for (int l = 0; l < LANES; l++) begin
            for (int w = 0; w < WINDOWS; w++) begin
                if (window == w[2:0]) begin
                    lane_sample[24*l +: 24] = padded[24*(w*LANES+l) +: 24];
                end
            end
        end
    end

endmodule

module tfa_dwell #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                est_valid,
    input  logic [2:0]          est_window,
    input  logic [2:0]          est_j,
    input  logic                est_prev,
    input  logic [49*LANES-1:0] est_value,
    input  logic [3:0]          cur_gen,
    input  logic [7:0]          cur_arrno,
    input  logic                cur_expired,
    input  logic [3:0]          prev_gen,
    input  logic [7:0]          prev_arrno,
    input  logic                prev_expired,
    input  logic                running,
    input  logic [3:0]          gen,
    input  logic [7:0]          point,
    input  logic [15:0]         gain,
    input  logic [15:0]         dwell_settle,
    input  logic [15:0]         dwell_spacing,
    input  logic [15:0]         conv_tol,
    input  logic [15:0]         harm_limit2,
    input  logic [15:0]         harm_limit3,
    input  logic [15:0]         harm_limit4,
    input  logic [3:0]          ctrl_channel,
    output logic                result_space,
    output logic                decide,
    output logic [7:0]          decide_arrno,
    output logic                decide_valid,
    output logic                timeout_pulse,
    output logic [31:0]         ctrl_a,
    output logic [31:0]         ctrl_b,
    output logic [4:0]          ctrl_r,
    output logic                snap_start,
    input  logic                snap_busy,
    output logic [511:0]        snap_a,
    output logic [511:0]        snap_b,
    output logic [79:0]         snap_r,
    output logic [7:0]          snap_point,
    output logic [15:0]         snap_gain,
    output logic [15:0]         snap_frames,
    output logic                snap_valid,
    output logic                snap_timeout
);

    localparam int WINDOWS = (16 + LANES - 1) / LANES;
    localparam bit SPARE = (WINDOWS * LANES > 16);

    logic [3:0]          est_gen;
    logic [7:0]          est_arrno;
    logic                est_expired;
    logic                frame_first;
    logic                frame_last;
    logic                first_event;
    logic [3:0]          first_gen;
    logic [3:0]          ctrl_held;
    logic [3:0]          ctrl_frame;
    logic [2:0]          last_stage;
    logic [3:0]          last_gen;
    logic [7:0]          last_arrno;
    logic                last_expired;
    logic                tag_clk;

    logic                fund_i_clk;
    logic                fund_q_clk;
    logic [49*LANES-1:0] fund_i;
    logic [49*LANES-1:0] fund_q;
    logic [49*8-1:0]     fund_i_wide;
    logic [49*8-1:0]     fund_q_wide;
    logic                engine_start;
    logic                engine_clk;
    logic                engine_busy;
    logic                engine_phase;
    logic [2:0]          engine_lane;
    logic [4:0]          engine_channel;
    logic [48:0]         engine_i;
    logic [48:0]         engine_q;
    logic [16:0]         spread;
    logic [4:0]          shift;
    logic [4:0]          shift_held;
    logic [31:0]         reduced_a;
    logic [31:0]         reduced_b;
    logic                engine_write;
    logic [15:0]         set_write;
    logic [15:0]         save_write;
    logic [15:0]         set_clk;
    logic [15:0]         saved_clk;
    logic [31:0]         set_a [16];
    logic [31:0]         set_b [16];
    logic [4:0]          set_r [16];
    logic [31:0]         saved_i [16];
    logic [31:0]         saved_q [16];
    logic                ctrl_clk;
    logic [31:0]         saved_pick_i;
    logic [31:0]         saved_pick_q;
    logic                diff_clk;
    logic                diff_valid;
    logic signed [32:0]  diff_i;
    logic signed [32:0]  diff_q;
    logic                conv_ok;

    logic [2:0]          ctrl_window;
    logic [2:0]          ctrl_lane;
    logic [31:0]         ctrl_value;
    logic                ctrl_hit;
    logic                harm_i_clk;
    logic                harm_q_clk;
    logic                abs_clk;
    logic                mag_clk;
    logic [31:0]         harm_i;
    logic [31:0]         harm_q;
    logic                mag_go;
    logic [1:0]          mag_index;
    logic [31:0]         abs_i;
    logic [31:0]         abs_q;
    logic                abs_go;
    logic [1:0]          abs_index;
    logic [31:0]         larger;
    logic [31:0]         smaller;
    logic [31:0]         mag_value;
    logic [31:0]         mag [4];
    logic                product_start;
    logic                product_clk;
    logic                product_busy;
    logic [3:0]          product_step;
    logic [15:0]         limit [3];
    logic [31:0]         product_high [3];
    logic [15:0]         product_low [3];
    logic [32:0]         product_sum [3];
    logic [2:0]          harm_pass;
    logic                harm_ok;

    logic [15:0]         settle;
    logic [15:0]         spacing;
    logic [15:0]         count;
    logic [15:0]         count_next;
    logic                count_top;
    logic [3:0]          count_gen;
    logic                new_point;
    logic signed [16:0]  offset;
    logic [16:0]         offset_odd;
    logic [16:0]         offset_even;
    logic signed [16:0]  offset_held;
    logic signed [16:0]  mod_offset;
    logic [15:0]         mod_spacing;
    logic [15:0]         mod_rem;
    logic                mod_digit;
    logic [15:0]         mod_rem_next [2];
    logic                mod_zero [2];
    logic [3:0]          mod_bit;
    logic                mod_busy;
    logic                mod_restart;
    logic                test_next;
    logic                test_frame;
    logic                decided;
    logic                saved_valid;
    logic                count_clk;

    logic                belongs;
    logic                pass;
    logic                decision;
    logic [7:0]          head_point;
    logic [15:0]         head_gain;
    logic [15:0]         head_frames;
    logic                head_valid;
    logic                head_clk;
    logic                copy_pending;
    logic                copy_wanted;
    logic                copy_now;
    logic                snap_clk;

    // frame tags of the estimate in the lanes' result registers
    assign est_gen = est_prev ? prev_gen : cur_gen;
    assign est_arrno = est_prev ? prev_arrno : cur_arrno;
    assign est_expired = est_prev ? prev_expired : cur_expired;
    assign frame_first = est_valid & (est_window == 3'd0) & (est_j == 3'd0);
    assign frame_last = est_valid & (est_window == 3'(WINDOWS - 1)) & (est_j == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_event <= 1'b0;
            last_stage <= 3'd0;
        end else begin
            first_event <= frame_first;
            last_stage <= {last_stage[1:0], frame_last};
        end
    end

    tfa_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (frame_first | frame_last),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        if (frame_first) begin
            first_gen <= est_gen;
            ctrl_held <= ctrl_channel;
        end
        if (frame_last) begin
            last_gen <= est_gen;
            last_arrno <= est_arrno;
            last_expired <= est_expired;
        end
    end

    // the control channel is taken once per frame, at its first estimate, so that a CHANNELS write while the
    // estimates stream cannot give one test the fundamental of one channel and the harmonics of another
    assign ctrl_frame = frame_first ? ctrl_channel : ctrl_held;

    // fundamental pairs of one window
    tfa_clock_gate u_fund_i_gate (
        .clk         (clk),
        .enable      (est_valid & (est_j == 3'd0)),
        .test_enable (scan_en),
        .gated_clk   (fund_i_clk)
    );

    tfa_clock_gate u_fund_q_gate (
        .clk         (clk),
        .enable      (est_valid & (est_j == 3'd1)),
        .test_enable (scan_en),
        .gated_clk   (fund_q_clk)
    );

    always_ff @(posedge fund_i_clk) begin
        fund_i <= est_value;
    end

    always_ff @(posedge fund_q_clk) begin
        fund_q <= est_value;
    end

    // reduction engine, two cycles per lane after the window's Q estimate
    // The shift is found in the first cycle and applied in the second, so the lane select is not in series with
    // the shifter.
    assign engine_start = est_valid & (est_j == 3'd1);

    tfa_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_start | engine_busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy <= 1'b0;
            engine_phase <= 1'b0;
            engine_lane <= 3'd0;
            engine_channel <= 5'd0;
        end else if (engine_start) begin
            engine_busy <= 1'b1;
            engine_phase <= 1'b0;
            engine_lane <= 3'd0;
            engine_channel <= 5'(est_window * LANES);
        end else if (engine_busy) begin
            engine_phase <= !engine_phase;
            if (engine_phase) begin
                engine_busy <= (engine_lane != 3'(LANES - 1));
                engine_lane <= engine_lane + 3'd1;
                engine_channel <= engine_channel + 5'd1;
            end
        end
    end

    // widened to every value of engine_lane, so that no index falls outside the vector
    assign fund_i_wide = {{(49*(8-LANES)){1'b0}}, fund_i};
    assign fund_q_wide = {{(49*(8-LANES)){1'b0}}, fund_q};
    assign engine_i = fund_i_wide[49*engine_lane +: 49];
    assign engine_q = fund_q_wide[49*engine_lane +: 49];
    assign spread = (engine_i[47:31] ^ {17{engine_i[48]}}) | (engine_q[47:31] ^ {17{engine_q[48]}});

    always_comb begin
        shift = 5'd0;
        for (int i = 0; i < 17; i++) begin
            if (spread[i]) begin
                shift = 5'(i + 1);
            end
        end
    end

    always_ff @(posedge engine_clk) begin
        shift_held <= shift;
    end

    assign reduced_a = 32'($signed(engine_i) >>> shift_held);
    assign reduced_b = 32'($signed(engine_q) >>> shift_held);
    assign engine_write = engine_busy & engine_phase & (!SPARE || engine_channel < 5'd16);

    // current set, saved values for the convergence test
    for (genvar c = 0; c < 16; c++) begin : g_channel
        assign set_write[c] = engine_write & (engine_channel[3:0] == 4'(c));
        assign save_write[c] = set_write[c] & test_frame;

        tfa_clock_gate u_set_gate (
            .clk         (clk),
            .enable      (set_write[c]),
            .test_enable (scan_en),
            .gated_clk   (set_clk[c])
        );

        tfa_clock_gate u_saved_gate (
            .clk         (clk),
            .enable      (save_write[c]),
            .test_enable (scan_en),
            .gated_clk   (saved_clk[c])
        );

        logic [31:0] entry_a;
        logic [31:0] entry_b;
        logic [4:0]  entry_r;
        logic [31:0] keep_i;
        logic [31:0] keep_q;

        always_ff @(posedge set_clk[c]) begin
            entry_a <= reduced_a;
            entry_b <= reduced_b;
            entry_r <= shift_held;
        end

        always_ff @(posedge saved_clk[c]) begin
            keep_i <= engine_i[48:17];
            keep_q <= engine_q[48:17];
        end

        assign set_a[c] = entry_a;
        assign set_b[c] = entry_b;
        assign set_r[c] = entry_r;
        assign saved_i[c] = keep_i;
        assign saved_q[c] = keep_q;
    end

    // control channel pair for the compressor
    tfa_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (engine_write & (engine_channel[3:0] == ctrl_held)),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
        ctrl_a <= reduced_a;
        ctrl_b <= reduced_b;
        ctrl_r <= shift_held;
    end

    // convergence
    assign saved_pick_i = saved_i[engine_channel[3:0]];
    assign saved_pick_q = saved_q[engine_channel[3:0]];

    // differences are read only behind diff_valid, so they load only with the set
    tfa_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (engine_write),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    always_ff @(posedge diff_clk) begin
        diff_i <= $signed({engine_i[48], engine_i[48:17]}) - $signed({saved_pick_i[31], saved_pick_i});
        diff_q <= $signed({engine_q[48], engine_q[48:17]}) - $signed({saved_pick_q[31], saved_pick_q});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_valid <= 1'b0;
            conv_ok <= 1'b0;
        end else begin
            diff_valid <= engine_write;
            if (first_event) begin
                conv_ok <= 1'b1;
            end else if (diff_valid) begin
                conv_ok <= conv_ok & tolerable(diff_i, conv_tol) & tolerable(diff_q, conv_tol);
            end
        end
    end

    function automatic logic tolerable(input logic signed [32:0] difference, input logic [15:0] tolerance);
        logic [32:0] size;
        size = difference[32] ? (~difference + 33'd1) : difference;
        return size <= {17'd0, tolerance};
    endfunction

    // control channel harmonics
    always_comb begin
        ctrl_window = 3'd0;
        ctrl_lane = 3'd0;
        for (int c = 0; c < 16; c++) begin
            if (ctrl_frame == 4'(c)) begin
                ctrl_window = 3'(c / LANES);
                ctrl_lane = 3'(c % LANES);
            end
        end
    end

    assign ctrl_value = est_value[49*ctrl_lane+17 +: 32];
    assign ctrl_hit = est_valid & (est_window == ctrl_window);

    tfa_clock_gate u_harm_i_gate (
        .clk         (clk),
        .enable      (ctrl_hit & !est_j[0]),
        .test_enable (scan_en),
        .gated_clk   (harm_i_clk)
    );

    tfa_clock_gate u_harm_q_gate (
        .clk         (clk),
        .enable      (ctrl_hit & est_j[0]),
        .test_enable (scan_en),
        .gated_clk   (harm_q_clk)
    );

    tfa_clock_gate u_abs_gate (
        .clk         (clk),
        .enable      (mag_go),
        .test_enable (scan_en),
        .gated_clk   (abs_clk)
    );

    tfa_clock_gate u_mag_gate (
        .clk         (clk),
        .enable      (abs_go),
        .test_enable (scan_en),
        .gated_clk   (mag_clk)
    );

    always_ff @(posedge harm_i_clk) begin
        if (ctrl_hit & !est_j[0]) begin
            harm_i <= ctrl_value;
        end
    end

    always_ff @(posedge harm_q_clk) begin
        if (ctrl_hit & est_j[0]) begin
            harm_q <= ctrl_value;
            mag_index <= est_j[2:1];
        end
    end

    always_ff @(posedge abs_clk) begin
        if (mag_go) begin
            abs_i <= harm_i[31] ? (~harm_i + 32'd1) : harm_i;
            abs_q <= harm_q[31] ? (~harm_q + 32'd1) : harm_q;
            abs_index <= mag_index;
        end
    end

    always_ff @(posedge mag_clk) begin
        if (abs_go) begin
            mag[abs_index] <= mag_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_go <= 1'b0;
            abs_go <= 1'b0;
        end else begin
            mag_go <= ctrl_hit & est_j[0];
            abs_go <= mag_go;
        end
    end

    assign larger = (abs_i > abs_q) ? abs_i : abs_q;
    assign smaller = (abs_i > abs_q) ? abs_q : abs_i;
    assign mag_value = larger + (smaller >> 2) + (smaller >> 3);

    // limit times fundamental, one bit of each limit per cycle once the fundamental is known
    assign product_start = abs_go & (abs_index == 2'd0);

    tfa_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_start | product_busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_busy <= 1'b0;
            product_step <= 4'd0;
        end else if (product_start) begin
            product_busy <= 1'b1;
            product_step <= 4'd0;
        end else if (product_busy) begin
            product_busy <= (product_step != 4'd15);
            product_step <= product_step + 4'd1;
        end
    end

    for (genvar h = 0; h < 3; h++) begin : g_harmonic
        assign product_sum[h] = {1'b0, product_high[h]} + (limit[h][0] ? {1'b0, mag[0]} : 33'd0);
        assign harm_pass[h] = ({4'd0, mag[h+1], 12'd0} <= {product_high[h], product_low[h]});

        always_ff @(posedge product_clk) begin
            if (product_start) begin
                product_high[h] <= 32'd0;
                product_low[h] <= 16'd0;
            end else if (product_busy) begin
                product_high[h] <= product_sum[h][32:1];
                product_low[h] <= {product_sum[h][0], product_low[h][15:1]};
            end
        end
    end

    always_ff @(posedge product_clk) begin
        if (product_start) begin
            limit[0] <= harm_limit2;
            limit[1] <= harm_limit3;
            limit[2] <= harm_limit4;
        end else if (product_busy) begin
            limit[0] <= {1'b0, limit[0][15:1]};
            limit[1] <= {1'b0, limit[1][15:1]};
            limit[2] <= {1'b0, limit[2][15:1]};
        end
    end

    assign harm_ok = &harm_pass;

    // frame count and test frames
    // The test of the next frame is worked out in the background, one remainder bit per cycle, and restarts when
    // the count or a setting moves.
    assign settle = (dwell_settle == 16'd0) ? 16'd1 : dwell_settle;
    assign spacing = (dwell_spacing == 16'd0) ? 16'd1 : dwell_spacing;
    assign count_top = (count == 16'hFFFF);
    assign count_next = count_top ? count : count + 16'd1;
    assign new_point = (first_gen != count_gen);

    // The offset is count + 1 - settle. Both sums leave out bit 0 of settle, which the zero setting makes late, and
    // that bit selects between them. At the top count the offset is 16'hFFFF - settle, which is the complement.
    assign offset_odd = {1'b0, count} - {1'b0, settle[15:1], 1'b0};
    assign offset_even = {1'b0, count} + 17'd1 - {1'b0, settle[15:1], 1'b0};
    assign offset = count_top ? {1'b0, ~settle} : (settle[0] ? offset_odd : offset_even);
    assign mod_restart = (offset_held != mod_offset) | (spacing != mod_spacing);

    // remainder step for either value of the dividend bit, the bit selects last
    assign mod_digit = mod_offset[{1'b0, mod_bit}];

    for (genvar b = 0; b < 2; b++) begin : g_digit
        logic [15:0] trial;
        logic        under;

        // under is bit 16 of {mod_rem, b} - mod_spacing, from the top remainder bit and a compare of the rest
        assign trial = {mod_rem[14:0], 1'(b)};
        assign under = mod_rem[15] ^ (trial < mod_spacing);
        assign mod_rem_next[b] = under ? trial : trial - mod_spacing;
        assign mod_zero[b] = under ? (trial == 16'd0) : (trial == mod_spacing);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_held <= 17'sd0;
            mod_offset <= 17'sd0;
            mod_spacing <= 16'd0;
            mod_rem <= 16'd0;
            mod_bit <= 4'd0;
            mod_busy <= 1'b0;
            test_next <= 1'b0;
        end else begin
            offset_held <= offset;
            if (mod_restart) begin
                mod_offset <= offset_held;
                mod_spacing <= spacing;
                mod_rem <= 16'd0;
                mod_bit <= 4'd15;
                mod_busy <= 1'b1;
            end else if (mod_busy) begin
                mod_rem <= mod_rem_next[mod_digit];
                mod_bit <= mod_bit - 4'd1;
                if (mod_bit == 4'd0) begin
                    mod_busy <= 1'b0;
                    test_next <= !mod_offset[16] & mod_zero[mod_digit];
                end
            end
        end
    end

    tfa_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (first_event | last_stage[2] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
            count_gen <= 4'd0;
            test_frame <= 1'b0;
            decided <= 1'b0;
            saved_valid <= 1'b0;
        end else if (first_event) begin
            count <= new_point ? 16'd1 : count_next;
            count_gen <= first_gen;
            test_frame <= new_point ? (settle == 16'd1) : test_next;
            if (new_point) begin
                decided <= 1'b0;
                saved_valid <= 1'b0;
            end
        end else if (last_stage[2]) begin
            decided <= decided | decision;
            saved_valid <= saved_valid | (belongs & test_frame);
        end
    end

    // decision at the end of the frame's stream
    assign belongs = running & (last_gen == gen) & !decided;
    assign pass = test_frame & saved_valid & conv_ok & harm_ok;
    assign decision = last_stage[2] & belongs & (pass | last_expired);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide <= 1'b0;
            decide_valid <= 1'b0;
            timeout_pulse <= 1'b0;
        end else begin
            decide <= decision;
            decide_valid <= decision & pass;
            timeout_pulse <= decision & !pass;
        end
    end

    // The gate opens at every frame end and the load keeps its condition, because decision is too deep for an enable.
    tfa_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (last_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (decision) begin
            decide_arrno <= last_arrno;
            head_point <= point;
            head_gain <= gain;
            head_frames <= count;
            head_valid <= pass;
        end
    end

    // snapshot copy
    // When the transfer unit still reads the last snapshot, result_space falls and the lanes stop before the
    // next frame's first estimate, so the current set stays intact until the copy.
    assign copy_wanted = decide | copy_pending;
    assign copy_now = copy_wanted & !snap_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_pending <= 1'b0;
            result_space <= 1'b1;
            snap_start <= 1'b0;
        end else begin
            copy_pending <= copy_wanted & snap_busy;
            result_space <= !(copy_wanted & snap_busy);
            snap_start <= copy_now;
        end
    end

    tfa_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (copy_now),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
        for (int c = 0; c < 16; c++) begin
            snap_a[32*c +: 32] <= set_a[c];
            snap_b[32*c +: 32] <= set_b[c];
            snap_r[5*c +: 5] <= set_r[c];
        end
        snap_point <= head_point;
        snap_gain <= head_gain;
        snap_frames <= head_frames;
        snap_valid <= head_valid;
        snap_timeout <= !head_valid;
    end

endmodule

module tfa_sine #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        arrival,
    input  logic        arrival_kept,
    input  logic        arrival_buf,
    input  logic [29:0] freq,
    input  logic [16:0] coef,
    input  logic [3:0]  gen,
    input  logic [15:0] gain,
    input  logic        expired,
    input  logic [7:0]  arrno,
    input  logic        lane_en,
    input  logic [7:0]  step,
    input  logic        rd_buf,
    input  logic        release_valid,
    input  logic        release_buf,
    input  logic        release_last,
    output logic [17:0] bcast_op,
    output logic [1:0]  refs_ready,
    output logic [7:0]  frame_gen,
    output logic [15:0] frame_arrno,
    output logic [1:0]  frame_expired,
    output logic        drive_valid,
    output logic [17:0] drive_sine,
    output logic [15:0] drive_gain,
    input  logic        tbl_req,
    input  logic        tbl_we,
    input  logic [7:0]  tbl_index,
    input  logic [31:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata
);

    localparam int WINDOWS = (16 + LANES - 1) / LANES;
    localparam logic [7:0] LAST = 8'(32 * WINDOWS - 1);

    // sign, table index and fraction of a phase
    function automatic logic [18:0] locate(input logic [19:0] upper);
        return {upper[19], upper[17:0] ^ {18{upper[18]}}};
    endfunction

    logic        arrival_clk;
    logic [29:0] phase;

    logic [18:0] drive_point;

    logic [29:0] tag_phase [2];
    logic [16:0] tag_coef [2];

    logic [1:0]  pending;
    logic        ref_start;
    logic        ref_busy;
    logic        ref_buf;
    logic        ref_order;
    logic [2:0]  ref_count;
    logic [29:0] ref_base;
    logic [19:0] ref_triple;
    logic [19:0] ref_phase;
    logic [18:0] ref_point;

    logic        lookup_load;
    logic        lookup_valid;
    logic [7:0]  lookup_addr;
    logic [9:0]  lookup_frac;
    logic        lookup_sign;
    logic [2:0]  lookup_j;
    logic        lookup_buf;

    logic        table_pending;
    logic        table_busy;
    logic        table_done;

    logic        sram_drive;
    logic        sram_ref;
    logic        sram_table;
    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [7:0]  sram_addr;
    logic [31:0] sram_dout;

    logic        access_drive;
    logic        access_ref;
    logic        access_table;
    logic        access_read;
    logic [2:0]  access_j;
    logic        access_buf;
    logic [9:0]  access_frac;
    logic        access_sign;

    logic [31:0] read_data;
    logic        data_drive;
    logic        data_ref;
    logic [2:0]  data_j;
    logic        data_buf;
    logic [9:0]  data_frac;
    logic        data_sign;

    logic [18:0] product_high;
    logic [18:0] product_low;
    logic [17:0] sample;
    logic        product_drive;
    logic        product_ref;
    logic [2:0]  product_j;
    logic        product_buf;
    logic        product_sign;

    logic [14:0] rounded;
    logic [17:0] level_sample;
    logic [17:0] level_negated;
    logic        level_drive;
    logic        level_ref;
    logic [2:0]  level_j;
    logic        level_buf;
    logic        level_sign;

    logic [23:0] joined;
    logic        round_up;
    logic [18:0] positive;
    logic [17:0] negative;
    logic        saturated;
    logic [17:0] signed_level;
    logic [17:0] refs [16];

    // phase accumulator
    // The drive address comes from the phase, so it is reset at clock edges by srst_n, as every register that forms
    // the table's enables and address. The gate also opens during reset, so that the reset reaches these flops in
    // simulation from any start.
    tfa_clock_gate u_arrival_gate (
        .clk         (clk),
        .enable      (arrival | ~srst_n),
        .test_enable (scan_en),
        .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
        if (!srst_n) begin
            phase <= 30'd0;
        end else begin
            phase <= phase + freq;
        end
    end

    assign drive_point = locate(phase[29:10]);

    // frame tags
    for (genvar b = 0; b < 2; b++) begin : g_tag
        logic tag_clk;

        tfa_clock_gate u_gate (
            .clk         (clk),
            .enable      (arrival_kept & (arrival_buf == b[0])),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        logic [29:0] phase_tag;
        logic [16:0] coef_tag;
        logic [3:0]  gen_tag;
        logic [7:0]  arrno_tag;
        logic        expired_tag;

        always_ff @(posedge tag_clk) begin
            phase_tag <= phase;
            coef_tag <= coef;
            gen_tag <= gen;
            arrno_tag <= arrno;
            expired_tag <= expired;
        end

        assign tag_phase[b] = phase_tag;
        assign tag_coef[b] = coef_tag;
        assign frame_gen[4*b +: 4] = gen_tag;
        assign frame_arrno[8*b +: 8] = arrno_tag;
        assign frame_expired[b] = expired_tag;
    end

    // reference series
    // both buffers can take a frame within a few cycles of each other, so a frame that arrives while the series
    // of the other buffer runs waits in pending. Buffers are served in turn, which is arrival order.
    assign ref_start = !ref_busy & pending[ref_order];
    assign lookup_load = ref_busy & (!lookup_valid | sram_ref);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'b00;
            ref_busy <= 1'b0;
            ref_order <= 1'b0;
            ref_count <= 3'd0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (arrival_kept && arrival_buf == b[0]) begin
                    pending[b] <= 1'b1;
                end else if (ref_start && ref_order == b[0]) begin
                    pending[b] <= 1'b0;
                end
            end
            if (ref_start) begin
                ref_busy <= 1'b1;
                ref_order <= !ref_order;
                ref_count <= 3'd0;
            end else if (lookup_load) begin
                ref_count <= ref_count + 3'd1;
                if (ref_count == 3'd7) begin
                    ref_busy <= 1'b0;
                end
            end
        end
    end

    logic base_clk;
    logic triple_clk;

    tfa_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (ref_start),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
        ref_buf <= ref_order;
        ref_base <= tag_phase[ref_order];
    end

    // the triple is read no earlier than the fifth lookup of a series, so it follows ref_base only while busy
    tfa_clock_gate u_triple_gate (
        .clk         (clk),
        .enable      (ref_busy),
        .test_enable (scan_en),
        .gated_clk   (triple_clk)
    );

    always_ff @(posedge triple_clk) begin
        ref_triple <= 20'((ref_base + {ref_base[28:0], 1'b0}) >> 10);
    end

    always_comb begin
        case (ref_count[2:1])
            2'd0: ref_phase = ref_base[29:10];
            2'd1: ref_phase = ref_base[28:9];
            2'd2: ref_phase = ref_triple;
            default: ref_phase = ref_base[27:8];
        endcase
        if (!ref_count[0]) begin
            ref_phase[19:18] = ref_phase[19:18] + 2'd1;
        end
    end

    assign ref_point = locate(ref_phase);

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            lookup_valid <= 1'b0;
        end else if (lookup_load) begin
            lookup_valid <= 1'b1;
        end else if (sram_ref) begin
            lookup_valid <= 1'b0;
        end
    end

    logic lookup_clk;

    tfa_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_load),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_sign <= ref_point[18] ^ ref_count[0];
        lookup_addr <= ref_point[17:10];
        lookup_frac <= ref_point[9:0];
        lookup_j <= ref_count;
        lookup_buf <= ref_buf;
    end

    // table port
    assign table_pending = tbl_req & !table_busy & !table_done;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            table_busy <= 1'b0;
            table_done <= 1'b0;
            access_table <= 1'b0;
            access_read <= 1'b0;
            tbl_ack <= 1'b0;
        end else begin
            access_table <= sram_table;
            access_read <= sram_drive | sram_ref | (sram_table & !tbl_we);
            tbl_ack <= access_table;
            if (sram_table) begin
                table_busy <= 1'b1;
            end else if (tbl_ack) begin
                table_busy <= 1'b0;
            end
            if (tbl_ack) begin
                table_done <= 1'b1;
            end else if (!tbl_req) begin
                table_done <= 1'b0;
            end
        end
    end

    // quarter-wave table, drive first
    assign sram_drive = arrival;
    assign sram_ref = lookup_valid & !arrival;
    assign sram_table = table_pending & !arrival & !lookup_valid;
    assign sram_men = arrival | lookup_valid | table_pending;
    assign sram_wen = sram_table & tbl_we;
    assign sram_ren = arrival | lookup_valid | (table_pending & !tbl_we);

    always_comb begin
        if (arrival) begin
            sram_addr = drive_point[17:10];
        end else if (lookup_valid) begin
            sram_addr = lookup_addr;
        end else begin
            sram_addr = tbl_index;
        end
    end

    tfa_sram_256x32 u_table (
        .clk  (clk),
        .men  (sram_men),
        .wen  (sram_wen),
        .ren  (sram_ren),
        .addr (sram_addr),
        .din  (tbl_wdata),
        .dout (sram_dout)
    );

    // interpolation pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_drive <= 1'b0;
            access_ref <= 1'b0;
            data_drive <= 1'b0;
            data_ref <= 1'b0;
            product_drive <= 1'b0;
            product_ref <= 1'b0;
            level_drive <= 1'b0;
            level_ref <= 1'b0;
        end else begin
            access_drive <= sram_drive;
            access_ref <= sram_ref;
            data_drive <= access_drive;
            data_ref <= access_ref;
            product_drive <= data_drive;
            product_ref <= data_ref;
            level_drive <= product_drive;
            level_ref <= product_ref;
        end
    end

    // each stage loads only behind a drive or reference lookup
    logic access_clk;
    logic data_clk;
    logic product_clk;
    logic level_clk;

    tfa_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (arrival | lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    tfa_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (access_drive | access_ref),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    tfa_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (data_drive | data_ref),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    tfa_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (product_drive | product_ref),
        .test_enable (scan_en),
        .gated_clk   (level_clk)
    );

    always_ff @(posedge access_clk) begin
        access_j <= lookup_j;
        access_buf <= lookup_buf;
        access_frac <= arrival ? drive_point[9:0] : lookup_frac;
        access_sign <= arrival ? drive_point[18] : lookup_sign;
    end

    always_ff @(posedge data_clk) begin
        data_j <= access_j;
        data_buf <= access_buf;
        data_frac <= access_frac;
        data_sign <= access_sign;
    end

    always_ff @(posedge product_clk) begin
        product_high <= read_data[31:18] * data_frac[9:5];
        product_low <= read_data[31:18] * data_frac[4:0];
        sample <= read_data[17:0];
        product_j <= data_j;
        product_buf <= data_buf;
        product_sign <= data_sign;
    end

    always_ff @(posedge level_clk) begin
        rounded <= {1'b0, joined[23:10]} + {14'd0, round_up};
        level_sample <= sample;
        level_negated <= -sample;
        level_j <= product_j;
        level_buf <= product_buf;
        level_sign <= product_sign;
    end

    // read data straight from the macro pins
    logic read_clk;

    tfa_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= sram_dout;
    end

    assign tbl_rdata = read_data;

    // the product is formed in two halves and joined in the next stage, with the rounding, to keep one
    // carry chain in each stage.
    assign joined = {product_high, 5'd0} + {5'd0, product_low};
    assign round_up = joined[9] & ((joined[8:0] != 9'd0) | joined[10]);

    // add, saturate at 0x1FFFF, sign
    // both signs of the sum are formed side by side, so that the sign is a select rather than a second chain.
    assign positive = {1'b0, level_sample} + {4'd0, rounded};
    assign negative = level_negated - {3'd0, rounded};
    assign saturated = positive[18:17] != 2'b00;

    always_comb begin
        if (saturated) begin
            signed_level = level_sign ? 18'h20001 : 18'h1FFFF;
        end else if (level_sign) begin
            signed_level = negative;
        end else begin
            signed_level = positive[17:0];
        end
    end

    // drive output
    logic        drive_clk;
    logic [15:0] access_gain;
    logic [15:0] data_gain;
    logic [15:0] product_gain;
    logic [15:0] level_gain;

    tfa_clock_gate u_drive_gate (
        .clk         (clk),
        .enable      (level_drive),
        .test_enable (scan_en),
        .gated_clk   (drive_clk)
    );

    // a slot error can bring slot-3 beats, and so arrivals, in consecutive cycles, so the gain travels
    // with its lookup rather than waiting in one register.
    always_ff @(posedge access_clk) begin
        access_gain <= gain;
    end

    always_ff @(posedge data_clk) begin
        data_gain <= access_gain;
    end

    always_ff @(posedge product_clk) begin
        product_gain <= data_gain;
    end

    always_ff @(posedge level_clk) begin
        level_gain <= product_gain;
    end

    always_ff @(posedge drive_clk) begin
        drive_sine <= signed_level;
        drive_gain <= level_gain;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drive_valid <= 1'b0;
        end else begin
            drive_valid <= level_drive;
        end
    end

    // reference sets
    for (genvar i = 0; i < 16; i++) begin : g_ref
        logic ref_clk;

        tfa_clock_gate u_gate (
            .clk         (clk),
            .enable      (level_ref & (level_buf == i[3]) & (level_j == i[2:0])),
            .test_enable (scan_en),
            .gated_clk   (ref_clk)
        );

        logic [17:0] value;

        always_ff @(posedge ref_clk) begin
            value <= signed_level;
        end

        assign refs[i] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refs_ready <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (level_ref && level_buf == b[0] && level_j == 3'd7) begin
                    refs_ready[b] <= 1'b1;
                end else if (release_valid && release_last && release_buf == b[0]) begin
                    refs_ready[b] <= 1'b0;
                end
            end
        end
    end

    // broadcast operand
    // the register is loaded in step u with the operand of step u + 1. Section issues at steps 1 and 3 finish the
    // previous frame's last window and take its coefficient.
    logic        frame_start;
    logic        coef_clk;
    logic        bcast_clk;
    logic [16:0] cur_coef;
    logic [16:0] prev_coef;
    logic        mix_next;
    logic [2:0]  mix_j;
    logic        mix_buf;
    logic [17:0] operand;

    assign frame_start = lane_en & (step == LAST);

    tfa_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (frame_start),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
        cur_coef <= rd_buf ? tag_coef[0] : tag_coef[1];
        prev_coef <= cur_coef;
    end

    always_comb begin
        mix_next = 1'b1;
        mix_j = 3'd0;
        case (step[4:0])
            5'd31: mix_j = 3'd0;
            5'd1: mix_j = 3'd1;
            5'd3: mix_j = 3'd2;
            5'd7: mix_j = 3'd3;
            5'd11: mix_j = 3'd4;
            5'd15: mix_j = 3'd5;
            5'd19: mix_j = 3'd6;
            5'd23: mix_j = 3'd7;
            default: mix_next = 1'b0;
        endcase
    end

    assign mix_buf = rd_buf ^ (step == LAST);

    always_comb begin
        if (mix_next) begin
            operand = refs[{mix_buf, mix_j}];
        end else if (step[0]) begin
            operand = 18'd0;
        end else if (step[7:2] == 6'd0) begin
            operand = {1'b0, prev_coef};
        end else begin
            operand = {1'b0, cur_coef};
        end
    end

    tfa_clock_gate u_bcast_gate (
        .clk         (clk),
        .enable      (lane_en),
        .test_enable (scan_en),
        .gated_clk   (bcast_clk)
    );

    always_ff @(posedge bcast_clk) begin
        bcast_op <= operand;
    end

endmodule

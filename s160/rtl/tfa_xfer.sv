module tfa_xfer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         snap_start,
    output logic         snap_busy,
    input  logic [511:0] snap_a,
    input  logic [511:0] snap_b,
    input  logic [79:0]  snap_r,
    input  logic [7:0]   snap_point,
    input  logic [15:0]  snap_gain,
    input  logic [15:0]  snap_frames,
    input  logic         snap_valid,
    input  logic         snap_timeout,
    input  logic [3:0]   ref_channel,
    output logic         div_req,
    output logic [63:0]  div_num,
    output logic [63:0]  div_den,
    output logic [5:0]   div_count,
    input  logic         div_done,
    input  logic [32:0]  div_quotient,
    output logic         rec_valid,
    output logic [63:0]  rec_data,
    output logic         rec_last,
    input  logic         rec_ready
);

    typedef enum logic [3:0] {
        IDLE,
        REF_LOAD,
        REF_PRODUCT,
        REF_COUNT,
        REF_NORMAL,
        LOAD,
        PRODUCT,
        MAGNITUDE,
        COUNT,
        NORMAL_RE,
        NORMAL_IM,
        SCALE,
        DIVIDE_RE,
        DIVIDE_IM,
        HEADER,
        DATA
    } state_t;

    state_t             state;
    logic [3:0]         channel;
    logic               gated_clk;
    logic [3:0]         reference;
    logic [3:0]         select;
    logic [31:0]        pair_a;
    logic [31:0]        pair_b;
    logic [4:0]         pair_r;
    logic signed [31:0] mult_a;
    logic signed [31:0] mult_b;
    logic [4:0]         shift_y;
    logic [31:0]        digits_c;
    logic [31:0]        digits_d;
    logic               below_c;
    logic               below_d;
    logic [4:0]         shift_r;
    logic [3:0]         product_steps;
    logic [67:0]        acc_re;
    logic [67:0]        acc_im;
    logic signed [36:0] sum_re;
    logic signed [36:0] sum_im;
    logic [2:0]         booth_c;
    logic [2:0]         booth_d;
    logic               ref_zero;
    logic [5:0]         zeros_d;
    logic [63:0]        norm_d;
    logic               neg_re;
    logic               neg_im;
    logic [5:0]         zeros_m;
    logic [5:0]         zeros;
    logic [63:0]        shift_in;
    logic [5:0]         shift_by;
    logic [63:0]        shifted;
    logic               wide;
    logic               wide_next;
    logic signed [8:0]  scale;
    logic [7:0]         exponent;
    logic [31:0]        part_re;
    logic [31:0]        part_im;
    logic [31:0]        clamped;

    // booth multiple without its sign, which the sums apply as an inversion and a carry
    function automatic logic [36:0] multiple(input logic [2:0] code, input logic signed [32:0] value);
        case (code)
            3'b001, 3'b010, 3'b101, 3'b110: return 37'(value);
            3'b011, 3'b100: return 37'(value) << 1;
            default: return 37'd0;
        endcase
    endfunction

    // leading zeros in groups of eight bits, to keep the priority chains short
    function automatic logic [5:0] leading_zeros(input logic [63:0] value);
        logic [2:0] group_count [8];
        logic [2:0] first;
        for (int g = 0; g < 8; g++) begin
            group_count[g] = 3'd0;
            for (int i = 0; i < 8; i++) begin
                if (value[8*g+i]) begin
                    group_count[g] = 3'(7 - i);
                end
            end
        end
        first = 3'd0;
        for (int g = 0; g < 8; g++) begin
            if (value[8*g +: 8] != 8'd0) begin
                first = 3'(7 - g);
            end
        end
        return {first, group_count[3'd7 - first]};
    endfunction

    assign snap_busy = (state != IDLE);

    // snapshot read
    assign select = (state == REF_LOAD) ? reference : channel;
    assign pair_a = snap_a[32*select +: 32];
    assign pair_b = snap_b[32*select +: 32];
    assign pair_r = snap_r[5*select +: 5];

    // sequencing
    tfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (snap_start | snap_busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            channel <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (snap_start) begin
                        state <= REF_LOAD;
                    end
                end
                REF_LOAD: begin
                    state <= REF_PRODUCT;
                end
                REF_PRODUCT: begin
                    if (product_steps == 4'd0) begin
                        state <= REF_COUNT;
                    end
                end
                REF_COUNT: begin
                    state <= REF_NORMAL;
                end
                REF_NORMAL: begin
                    channel <= 4'd0;
                    state <= LOAD;
                end
                LOAD: begin
                    state <= PRODUCT;
                end
                PRODUCT: begin
                    if (product_steps == 4'd0) begin
                        state <= MAGNITUDE;
                    end
                end
                MAGNITUDE: begin
                    state <= (acc_re == 68'd0 && acc_im == 68'd0) ? HEADER : COUNT;
                end
                COUNT: begin
                    state <= NORMAL_RE;
                end
                NORMAL_RE: begin
                    state <= NORMAL_IM;
                end
                NORMAL_IM: begin
                    state <= SCALE;
                end
                SCALE: begin
                    state <= DIVIDE_RE;
                end
                DIVIDE_RE: begin
                    if (div_done) begin
                        state <= DIVIDE_IM;
                    end
                end
                DIVIDE_IM: begin
                    if (div_done) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (rec_ready) begin
                        state <= DATA;
                    end
                end
                DATA: begin
                    if (rec_ready) begin
                        channel <= channel + 4'd1;
                        state <= (channel == 4'd15) ? IDLE : LOAD;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // products, two booth digits of the reference pair per cycle
    // Unit re forms a c + b d (c c + d d for the reference), unit im forms b c - a d.
    assign booth_c = {digits_c[1:0], below_c};
    assign booth_d = {digits_d[1:0], below_d};
    // unit im subtracts the d digit's multiple of a, so that digit's sign is turned
    assign sum_re = {acc_re[67], acc_re[67:32]}
                  + (multiple(booth_c, {mult_a[31], mult_a}) ^ {37{booth_c[2]}}) + 37'(booth_c[2])
                  + (multiple(booth_d, {mult_b[31], mult_b}) ^ {37{booth_d[2]}}) + 37'(booth_d[2]);
    assign sum_im = {acc_im[67], acc_im[67:32]}
                  + (multiple(booth_c, {mult_b[31], mult_b}) ^ {37{booth_c[2]}}) + 37'(booth_c[2])
                  + (multiple(booth_d, {mult_a[31], mult_a}) ^ {37{!booth_d[2]}}) + 37'(!booth_d[2]);

    // normalization
    // Unit im forms d c - c d = 0 in the reference pass, so one count of acc_re | acc_im serves D and M.
    assign zeros = leading_zeros(acc_re[63:0] | acc_im[63:0]);
    assign shift_in = (state == NORMAL_IM) ? acc_im[63:0] : acc_re[63:0];
    assign shift_by = (state == REF_NORMAL) ? zeros_d : zeros_m;
    assign shifted = shift_in << shift_by;

    // shared exponent
    assign wide_next = (acc_re[63:0] < norm_d) && (acc_im[63:0] < norm_d);
    assign scale = 9'sd30 + $signed({3'b000, zeros_m}) - $signed({3'b000, zeros_d}) + $signed({8'd0, wide_next});

    // division
    assign div_req = (state == DIVIDE_RE) | (state == DIVIDE_IM);
    assign div_num = (state == DIVIDE_IM) ? acc_im[63:0] : acc_re[63:0];
    assign div_den = norm_d;
    assign div_count = wide ? 6'd32 : 6'd31;
    assign clamped = div_quotient[32:31] != 2'b00 ? 32'h7FFF_FFFF : {1'b0, div_quotient[30:0]};

    always_ff @(posedge gated_clk) begin
        case (state)
            IDLE: begin
                reference <= ref_channel;
            end
            REF_LOAD: begin
                mult_a <= pair_a;
                mult_b <= pair_b;
                digits_c <= pair_a;
                digits_d <= pair_b;
                shift_r <= pair_r;
                below_c <= 1'b0;
                below_d <= 1'b0;
                acc_re <= 68'd0;
                acc_im <= 68'd0;
                product_steps <= 4'd15;
            end
            REF_COUNT: begin
                ref_zero <= (acc_re[63:0] == 64'd0);
                zeros_d <= zeros;
            end
            REF_NORMAL: begin
                norm_d <= shifted;
            end
            LOAD: begin
                mult_a <= pair_a;
                mult_b <= pair_b;
                shift_y <= pair_r;
                below_c <= 1'b0;
                below_d <= 1'b0;
                acc_re <= 68'd0;
                acc_im <= 68'd0;
                product_steps <= 4'd15;
                part_re <= 32'd0;
                part_im <= 32'd0;
                exponent <= 8'd0;
            end
            REF_PRODUCT, PRODUCT: begin
                acc_re <= {sum_re[36], sum_re[36:2], sum_re[1:0], acc_re[31:2]};
                acc_im <= {sum_im[36], sum_im[36:2], sum_im[1:0], acc_im[31:2]};
                digits_c <= {digits_c[1:0], digits_c[31:2]};
                digits_d <= {digits_d[1:0], digits_d[31:2]};
                below_c <= digits_c[1];
                below_d <= digits_d[1];
                product_steps <= product_steps - 4'd1;
            end
            MAGNITUDE: begin
                neg_re <= acc_re[67];
                neg_im <= acc_im[67];
                acc_re <= {4'd0, 64'(acc_re[67] ? (~acc_re + 68'd1) : acc_re)};
                acc_im <= {4'd0, 64'(acc_im[67] ? (~acc_im + 68'd1) : acc_im)};
            end
            COUNT: begin
                zeros_m <= zeros;
            end
            NORMAL_RE: begin
                acc_re[63:0] <= shifted;
            end
            NORMAL_IM: begin
                acc_im[63:0] <= shifted;
            end
            SCALE: begin
                wide <= wide_next;
                exponent <= 8'($signed({4'd0, shift_y}) - $signed({4'd0, shift_r}) - scale);
            end
            DIVIDE_RE: begin
                if (div_done) begin
                    part_re <= neg_re ? (~clamped + 32'd1) : clamped;
                end
            end
            DIVIDE_IM: begin
                if (div_done) begin
                    part_im <= neg_im ? (~clamped + 32'd1) : clamped;
                end
            end
            default: begin
            end
        endcase
    end

    // record beats
    assign rec_valid = (state == HEADER) | (state == DATA);
    assign rec_last = (state == DATA);
    assign rec_data = (state == DATA) ? {part_re, part_im}
                    : {snap_frames, snap_gain, 5'd0, ref_zero, snap_timeout, snap_valid, exponent, 4'd0, channel,
                       snap_point};

endmodule

module tfa_comp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        decide,
    input  logic        point_end,
    input  logic        comp_en,
    input  logic [15:0] gain,
    input  logic [15:0] gain_max,
    input  logic [23:0] comp_target,
    input  logic [31:0] ctrl_a,
    input  logic [31:0] ctrl_b,
    input  logic [4:0]  ctrl_r,
    output logic        div_req,
    output logic [63:0] div_num,
    output logic [63:0] div_den,
    output logic [5:0]  div_count,
    input  logic        div_done,
    input  logic [32:0] div_quotient,
    output logic [15:0] next_gain,
    output logic        next_gain_done
);

    typedef enum logic [2:0] {
        IDLE,
        ABSOLUTE,
        ORDER,
        MAGNITUDE,
        SCALE,
        CHECK,
        DIVIDE
    } state_t;

    state_t      state;
    logic        gated_clk;
    logic        control_clk;
    logic        active;
    logic        run;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [4:0]  shift_left;
    logic [15:0] limit;
    logic [23:0] target;
    logic [15:0] multiplier;
    logic [24:0] product_high;
    logic [15:0] product_low;
    logic [4:0]  product_steps;
    logic [24:0] product_sum;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [48:0] denominator;
    logic [47:0] numerator;
    logic        saturate;
    logic [15:0] quotient_gain;

    function automatic logic [31:0] absolute(input logic [31:0] value);
        return value[31] ? (~value + 32'd1) : value;
    endfunction

    assign run = decide & !point_end & comp_en;
    assign active = run | (state != IDLE);

    // control
    tfa_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (decide | (state != IDLE) | next_gain_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            next_gain <= 16'd0;
            next_gain_done <= 1'b0;
            div_req <= 1'b0;
        end else begin
            next_gain_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (run) begin
                        state <= ABSOLUTE;
                    end else if (decide) begin
                        next_gain <= gain;
                        next_gain_done <= 1'b1;
                    end
                end
                ABSOLUTE: begin
                    state <= ORDER;
                end
                ORDER: begin
                    state <= MAGNITUDE;
                end
                MAGNITUDE: begin
                    state <= SCALE;
                end
                SCALE: begin
                    if (shift_left == 5'd0 && product_steps == 5'd0) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (saturate) begin
                        next_gain <= limit;
                        next_gain_done <= 1'b1;
                        state <= IDLE;
                    end else begin
                        div_req <= 1'b1;
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (div_done) begin
                        div_req <= 1'b0;
                        next_gain <= quotient_gain;
                        next_gain_done <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // magnitude of the control channel pair
    assign larger = (value_a > value_b) ? value_a : value_b;
    assign smaller = (value_a > value_b) ? value_b : value_a;

    // gain times target, one bit of the gain per cycle
    assign product_sum = product_high + (multiplier[0] ? {1'b0, target} : 25'd0);

    tfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (state == IDLE) begin
            value_a <= ctrl_a;
            value_b <= ctrl_b;
            shift_left <= ctrl_r;
            limit <= gain_max;
            target <= comp_target;
            multiplier <= gain;
            product_high <= 25'd0;
            product_low <= 16'd0;
            product_steps <= 5'd16;
        end else begin
            if (product_steps != 5'd0) begin
                product_high <= {1'b0, product_sum[24:1]};
                product_low <= {product_sum[0], product_low[15:1]};
                multiplier <= {1'b0, multiplier[15:1]};
                product_steps <= product_steps - 5'd1;
            end
            if (state == ABSOLUTE) begin
                value_a <= absolute(value_a);
                value_b <= absolute(value_b);
            end
            if (state == ORDER) begin
                value_a <= larger;
                value_b <= smaller;
            end
            if (state == MAGNITUDE) begin
                denominator <= {17'd0, value_a + (value_b >> 2) + (value_b >> 3)};
            end
            if (state == SCALE && shift_left != 5'd0) begin
                denominator <= {denominator[47:0], 1'b0};
                shift_left <= shift_left - 5'd1;
            end
        end
    end

    // divider request
    // A quotient of 2^16 or more gives GAIN_MAX, and so does a zero magnitude, which fails the same compare. The
    // divider then always sees numerator < denominator.
    assign numerator = {product_high[23:0], product_low, 8'd0};
    assign saturate = ({1'b0, numerator} >= denominator);
    assign div_num = {16'd0, numerator};
    assign div_den = {15'd0, denominator};
    assign div_count = 6'd17;
    assign quotient_gain = (div_quotient > {17'd0, limit}) ? limit : div_quotient[15:0];

endmodule

module tfa_drive (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        drive_valid,
    input  logic [17:0] drive_sine,
    input  logic [15:0] drive_gain,
    input  logic        trip,
    input  logic        abort_clear,
    input  logic [22:0] ramp_step,
    input  logic [15:0] ramp_period,
    output logic [23:0] drv_data,
    output logic        drv_valid,
    output logic        drv_abort,
    output logic        aborted,
    output logic        abort_event,
    output logic        abort_take
);

    logic               entry_valid;
    logic signed [17:0] entry_sine;
    logic        [15:0] entry_gain;
    logic               product_valid;
    logic signed [26:0] product_high;
    logic signed [26:0] product_low;
    logic               product_odd;
    logic signed [35:0] rounding_sum;
    logic        [23:0] sample;
    logic signed [24:0] sample_above;
    logic signed [24:0] sample_below;
    logic        [23:0] ramp_of_sample;
    logic        [23:0] ramp_of_next;
    logic        [23:0] ramp_of_held;
    logic        [22:0] step_size;
    logic        [15:0] period;
    logic        [23:0] next_ramp;
    logic               armed;
    logic               clear_seen;
    logic               take;
    logic               sample_load;
    logic               ramp_active;
    logic        [15:0] ramp_count;
    logic               ramp_load;
    logic        [23:0] held_data;
    logic        [23:0] data_next;
    logic               valid_next;
    logic               abort_next;
    logic               ramp_active_next;

    // one step toward zero, on the ones' complement of a negative value so that one difference serves both signs
    function automatic logic [23:0] toward_zero(input logic [23:0] value, input logic [22:0] size);
        logic [23:0]        folded;
        logic signed [24:0] less;
        folded = value[23] ? ~value : value;
        less = $signed({1'b0, folded}) - $signed({2'b00, size});
        if (less[24] || (!value[23] && less == 25'sd0)) begin
            return 24'd0;
        end
        return value[23] ? ~less[23:0] : less[23:0];
    endfunction

    // gain multiply in two halves, three stages to the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            entry_valid <= drive_valid;
            product_valid <= entry_valid;
        end
    end

    logic entry_clk;
    logic product_clk;

    tfa_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (drive_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    tfa_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (entry_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_sine <= drive_sine;
        entry_gain <= drive_gain;
    end

    always_ff @(posedge product_clk) begin
        product_high <= entry_sine * $signed({1'b0, entry_gain[15:8]});
        product_low <= entry_sine * $signed({1'b0, entry_gain[7:0]});
    end

    // settings, zero acts as one
    // The step is registered here because it comes from the register file across the die and feeds the sums
    // below.
    always_ff @(posedge clk) begin
        step_size <= (ramp_step == 23'd0) ? 23'd1 : ramp_step;
    end

    assign period = (ramp_period == 16'd0) ? 16'd1 : ramp_period;

    // rounding, with the sample's ramp step folded into the same sums
    // The ramp of a new sample is rne(v, 10) -/+ RAMP_STEP, formed as (v + 511 + v[10] -/+ step * 1024) >> 10, so
    // the next_ramp path holds one carry chain after the products instead of three.
    assign product_odd = 1'(({product_high[2:0], 8'd0} + product_low[10:0]) >> 10);
    assign rounding_sum = $signed({product_high, 8'd0}) + 36'(product_low) + 36'sd511 + $signed({35'd0, product_odd});
    assign sample = 24'(rounding_sum >>> 10);
    assign sample_above = 25'((rounding_sum - $signed({3'b000, step_size, 10'd0})) >>> 10);
    assign sample_below = 25'((rounding_sum + $signed({3'b000, step_size, 10'd0})) >>> 10);

    always_comb begin
        if (!sample[23]) begin
            ramp_of_sample = (sample_above > 25'sd0) ? sample_above[23:0] : 24'd0;
        end else begin
            ramp_of_sample = (sample_below < 25'sd0) ? sample_below[23:0] : 24'd0;
        end
    end

    // abort select
    // armed is kept as a register so that trip passes one gate on its way to the output select.
    assign take = trip & armed;
    assign abort_take = take;
    assign sample_load = product_valid & !drv_abort;
    assign ramp_load = drv_abort & !clear_seen & ramp_active & (ramp_count == 16'd0);

    assign held_data = ramp_load ? next_ramp : drv_data;
    assign data_next = take ? next_ramp : (sample_load ? sample : held_data);
    assign valid_next = take | sample_load | ramp_load;
    assign abort_next = take | (drv_abort & !clear_seen);

    // next ramp sample, kept for the value that the output takes at this edge
    // Both ramp steps are formed apart and the pacing count only selects between them. A sample load needs
    // drv_abort low and a ramp load needs it high, so the ramp select can come last.
    assign ramp_of_next = toward_zero(next_ramp, step_size);
    assign ramp_of_held = toward_zero(drv_data, step_size);

    always_ff @(posedge clk) begin
        next_ramp <= (take | ramp_load) ? ramp_of_next : (sample_load ? ramp_of_sample : ramp_of_held);
    end

    // ramp pacing
    assign ramp_active_next = (take | ramp_load) ? (next_ramp != 24'd0) : (ramp_active & !clear_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_active <= 1'b0;
            ramp_count <= 16'd0;
        end else begin
            ramp_active <= ramp_active_next;
            if (take | ramp_load) begin
                ramp_count <= period - 16'd1;
            end else if (ramp_count != 16'd0) begin
                ramp_count <= ramp_count - 16'd1;
            end
        end
    end

    // output registers
    // drv_data is reset because the first ramp sample of an abort right after reset starts from it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drv_data <= 24'd0;
            drv_valid <= 1'b0;
            drv_abort <= 1'b0;
            abort_event <= 1'b0;
            clear_seen <= 1'b0;
            armed <= 1'b1;
        end else begin
            drv_data <= data_next;
            drv_valid <= valid_next;
            drv_abort <= abort_next;
            abort_event <= take;
            clear_seen <= abort_clear;
            armed <= !abort_next | abort_clear;
        end
    end

    assign aborted = drv_abort;

endmodule

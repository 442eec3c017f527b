module tfa_abort (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [95:0]  beat_data,
    input  logic [1:0]   beat_slot,
    input  logic         beat_valid,
    input  logic [383:0] limits,
    output logic         trip,
    output logic         limit_pending,
    output logic [3:0]   compare_hit
);

    logic [3:0] over;
    logic       reduce_hit;
    logic       middle_hit;

    // limit compare
    // the magnitude is never formed, to keep one carry chain in the stage. A negative x trips on ~x >= L, because
    // ~x = |x| - 1, and -2^23 then trips on any limit below 2^23.
    for (genvar k = 0; k < 4; k++) begin : g_channel
        logic [23:0] sample;
        logic [23:0] folded;
        logic [23:0] limit;

        assign sample = beat_data[24*k +: 24];
        assign folded = sample ^ {24{sample[23]}};

        always_comb begin
            case (beat_slot)
                2'd0: limit = limits[24*(k)    +: 24];
                2'd1: limit = limits[24*(k+4)  +: 24];
                2'd2: limit = limits[24*(k+8)  +: 24];
                default: limit = limits[24*(k+12) +: 24];
            endcase
        end

        assign over[k] = (folded > limit) | (sample[23] & (folded == limit));
    end

    // compare, reduce, mid-die and east stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_hit <= 4'd0;
            reduce_hit <= 1'b0;
            middle_hit <= 1'b0;
            trip <= 1'b0;
        end else begin
            compare_hit <= over & {4{beat_valid}};
            reduce_hit <= |compare_hit;
            middle_hit <= reduce_hit;
            trip <= middle_hit;
        end
    end

    // an over-limit beat still on its way to the drive
    assign limit_pending = reduce_hit | middle_hit | trip | (|compare_hit);

endmodule

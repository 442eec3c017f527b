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
    // ~x = |x| - 1, and -2^23 then trips on any limit below 2^23. The sign is appended below the folded sample,
    // so that only a negative sample trips at equality.
    // The slot picks one of four compare results rather than a limit, to keep beat_slot out of the compares. Each
    // compare is split into three parts that are worked out side by side, to keep the carry chains short.
    function automatic logic above(input logic [24:0] left, input logic [24:0] right);
        logic [2:0] greater;
        logic [2:1] equal;

        greater[0] = left[8:0] > right[8:0];
        greater[1] = left[16:9] > right[16:9];
        greater[2] = left[24:17] > right[24:17];
        equal[1] = left[16:9] == right[16:9];
        equal[2] = left[24:17] == right[24:17];
        above = greater[2] | (equal[2] & (greater[1] | (equal[1] & greater[0])));
    endfunction

    for (genvar k = 0; k < 4; k++) begin : g_channel
        logic [23:0] sample;
        logic [23:0] folded;
        logic [3:0]  slot_over;

        assign sample = beat_data[24*k +: 24];
        assign folded = sample ^ {24{sample[23]}};

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            assign slot_over[slot] = above({folded, sample[23]}, {limits[24*(k+4*slot) +: 24], 1'b0});
        end

        assign over[k] = slot_over[beat_slot];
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

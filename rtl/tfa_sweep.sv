module tfa_sweep (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        stop,
    input  logic [7:0]  start_point,
    input  logic [15:0] gain_start,
    input  logic [15:0] dwell_max,
    input  logic        abort_event,
    input  logic        limit_pending,
    input  logic        arrival,
    input  logic        decide,
    input  logic [7:0]  decide_arrno,
    input  logic [15:0] next_gain,
    input  logic        next_gain_done,
    output logic [29:0] freq,
    output logic [16:0] coef,
    output logic [3:0]  gen,
    output logic [15:0] gain,
    output logic [15:0] gain_now,
    output logic        expired,
    output logic [7:0]  arrno,
    output logic        running,
    output logic [7:0]  point,
    output logic        point_end,
    output logic        done_pulse,
    input  logic        tbl_req,
    input  logic        tbl_we,
    input  logic [7:0]  tbl_index,
    input  logic [47:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [47:0] tbl_rdata
);

    logic        wait_start;
    logic        wait_stop;
    logic        wait_next;
    logic        wait_end;

    logic        word_req;
    logic [7:0]  word_index;
    logic        word_issued;
    logic        word_returned;
    logic        word_ok;
    logic [47:0] next_word;
    logic        gain_ok;
    logic [15:0] gain_next;
    logic [7:0]  decided_arrno;

    logic [29:0] point_freq;
    logic [16:0] point_coef;
    logic [15:0] point_gain;
    logic [3:0]  point_gen;
    logic [15:0] dwell_index;

    logic        start_take;
    logic        stop_take;
    logic        next_take;
    logic        end_take;
    logic        new_word;
    logic        settled;
    logic        quiet;
    logic [7:0]  arrno_next;
    logic [7:0]  decided_next;
    logic        gap_ok;
    logic        ready_start;
    logic        ready_next;
    logic        ready_end;
    logic        change;
    logic        finish;
    logic        point_load;
    logic [15:0] dwell_last;

    logic        table_pending;
    logic        table_grant;
    logic        table_busy;
    logic        table_done;
    logic        access_table;
    logic        access_read;
    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [7:0]  sram_addr;
    logic [47:0] sram_dout;
    logic [47:0] read_data;

    // commands
    // a START or STOP pulse wins over a change due at an arrival in the same cycle, and the later command wins
    // over an earlier one still waiting. No change is taken while an over-limit beat is still on its way to the
    // drive, so that the abort it starts wins over a change at any later arrival.
    assign settled = !abort_event & !start & !stop;
    assign quiet = settled & !limit_pending;
    assign start_take = start & !stop & !abort_event;
    assign stop_take = stop & !abort_event;
    assign next_take = decide & running & settled & !wait_start & !wait_stop & !wait_next & !wait_end & !point_end;
    assign end_take = decide & running & settled & !wait_start & !wait_stop & !wait_next & !wait_end & point_end;
    assign new_word = start_take | next_take;

    // changes due at the next arrival
    assign ready_start = wait_start & word_ok;
    assign ready_next = wait_next & word_ok & gain_ok & gap_ok;
    assign ready_end = wait_end & gap_ok;
    assign change = quiet & (ready_start | ready_next);
    assign finish = quiet & (wait_stop | ready_end);
    assign point_load = arrival & change;

    assign dwell_last = dwell_max == 16'd0 ? 16'd0 : dwell_max - 16'd1;

    // point in effect for an arrival in this cycle
    assign freq = change ? next_word[29:0] : point_freq;
    assign coef = change ? next_word[46:30] : point_coef;
    assign gen = (change | finish) ? point_gen + 4'd1 : point_gen;
    assign expired = (change | finish) ? dwell_max[15:1] == 15'd0 : dwell_index >= dwell_last;

    always_comb begin
        if (finish) begin
            gain = 16'd0;
        end else if (change && ready_start) begin
            gain = gain_start;
        end else if (change) begin
            gain = gain_next;
        end else begin
            gain = point_gain;
        end
    end

    // gain in effect, for the GAIN register
    assign gain_now = point_gain;

    // sweep state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_start <= 1'b0;
            wait_stop <= 1'b0;
            wait_next <= 1'b0;
            wait_end <= 1'b0;
            running <= 1'b0;
            point <= 8'd0;
            point_end <= 1'b0;
            point_gain <= 16'd0;
            point_gen <= 4'd0;
            done_pulse <= 1'b0;
        end else begin
            done_pulse <= 1'b0;
            if (abort_event) begin
                wait_start <= 1'b0;
                wait_stop <= 1'b0;
                wait_next <= 1'b0;
                wait_end <= 1'b0;
                running <= 1'b0;
                point_gain <= 16'd0;
                point_gen <= point_gen + 4'd1;
            end else if (start_take) begin
                wait_start <= 1'b1;
                wait_stop <= 1'b0;
                wait_next <= 1'b0;
                wait_end <= 1'b0;
            end else if (stop_take) begin
                wait_start <= 1'b0;
                wait_stop <= running;
                wait_next <= 1'b0;
                wait_end <= 1'b0;
            end else if (arrival && (change || finish)) begin
                wait_start <= 1'b0;
                wait_stop <= 1'b0;
                wait_next <= 1'b0;
                wait_end <= 1'b0;
                running <= change;
                point_gain <= gain;
                point_gen <= point_gen + 4'd1;
                done_pulse <= ready_end;
                if (change) begin
                    point <= word_index;
                    point_end <= next_word[47];
                end
            end else begin
                if (next_take) begin
                    wait_next <= 1'b1;
                end
                if (end_take) begin
                    wait_end <= 1'b1;
                end
            end
        end
    end

    // arrival number and index within the point
    // gap_ok tells that the next arrival is at least the second after the decided one. It is registered from
    // the next-cycle values to keep the subtraction out of the change select.
    assign arrno_next = arrno + {7'd0, arrival};
    assign decided_next = (next_take | end_take) ? decide_arrno : decided_arrno;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrno <= 8'd0;
            gap_ok <= 1'b0;
            dwell_index <= 16'd0;
        end else begin
            arrno <= arrno_next;
            gap_ok <= arrno_next - decided_next >= 8'd2;
            if (arrival) begin
                if (change || finish) begin
                    dwell_index <= 16'd1;
                end else if (dwell_index != 16'hFFFF) begin
                    dwell_index <= dwell_index + 16'd1;
                end
            end
        end
    end

    // point words
    logic point_clk;

    // the gate also opens during reset, so that the reset reaches these flops in simulation from any start
    tfa_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (point_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_freq <= 30'd0;
            point_coef <= 17'd0;
        end else begin
            point_freq <= next_word[29:0];
            point_coef <= next_word[46:30];
        end
    end

    // word read for a start or the next point
    // the read request selects the table's address, so it is reset at clock edges
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            word_req <= 1'b0;
        end else if (abort_event) begin
            word_req <= 1'b0;
        end else begin
            word_req <= new_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_issued <= 1'b0;
            word_returned <= 1'b0;
            word_ok <= 1'b0;
            gain_ok <= 1'b0;
        end else if (abort_event) begin
            word_issued <= 1'b0;
            word_returned <= 1'b0;
            word_ok <= 1'b0;
            gain_ok <= 1'b0;
        end else begin
            word_issued <= word_req & !new_word;
            word_returned <= word_issued & !new_word;
            if (new_word) begin
                word_ok <= 1'b0;
            end else if (word_returned) begin
                word_ok <= 1'b1;
            end
            if (next_gain_done && (wait_next || next_take)) begin
                gain_ok <= 1'b1;
            end else if (next_take) begin
                gain_ok <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_take) begin
            word_index <= start_point;
        end else if (next_take) begin
            word_index <= point + 8'd1;
        end
        decided_arrno <= decided_next;
        if (next_gain_done) begin
            gain_next <= next_gain;
        end
    end

    logic word_clk;

    tfa_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_returned),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        next_word <= read_data;
    end

    // table port
    assign table_pending = tbl_req & !table_busy & !table_done;
    assign table_grant = table_pending & !word_req;

    // reset at clock edges, as the table's enables and address come from here
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            table_busy <= 1'b0;
            table_done <= 1'b0;
            access_table <= 1'b0;
            access_read <= 1'b0;
            tbl_ack <= 1'b0;
        end else begin
            access_table <= table_grant;
            access_read <= word_req | (table_grant & !tbl_we);
            tbl_ack <= access_table;
            if (table_grant) begin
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

    // sweep table, sequencer first
    assign sram_men = word_req | table_pending;
    assign sram_wen = table_grant & tbl_we;
    assign sram_ren = word_req | (table_grant & !tbl_we);
    assign sram_addr = word_req ? word_index : tbl_index;

    tfa_sram_256x48 u_table (
        .clk  (clk),
        .men  (sram_men),
        .wen  (sram_wen),
        .ren  (sram_ren),
        .addr (sram_addr),
        .din  (tbl_wdata),
        .dout (sram_dout)
    );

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

endmodule

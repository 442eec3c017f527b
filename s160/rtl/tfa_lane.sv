module tfa_lane #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_en,
  input  logic [7:0]  step,
  input  logic        prev_valid,
  input  logic        clear_en,
  input  logic [6:0]  clear_addr,
  input  logic [23:0] sample,
  input  logic [17:0] bcast_op,
  output logic        est_valid,
  output logic [48:0] est_value,
  output logic [2:0]  est_window,
  output logic [2:0]  est_j,
  output logic        est_prev
);

  localparam int WINDOWS = (16 + LANES - 1) / LANES;
  localparam int WINDOW_BITS = (WINDOWS > 4) ? 3 : 2;
  localparam int ADDR_BITS = WINDOW_BITS + 4;
  localparam int MACROS = (WINDOWS > 4) ? 2 : 1;

  typedef struct packed {
    logic [MACROS-1:0]    read;
    logic [MACROS-1:0]    write;
    logic                 previous;
    logic [ADDR_BITS-1:0] address;
    logic                 section;
    logic                 issue_s2;
    logic                 issue_hold;
    logic                 issue_high;
    logic [1:0]           hold_load;
    logic                 estimate;
    logic                 issue_used;
  } control_t;

  // state access of each step: {tail, section 2, j}
  function automatic logic [4:0] access_code(input logic [4:0] position);
    case (position)
      5'd0:    access_code = {1'b1, 1'b1, 3'd4};
      5'd1:    access_code = {1'b1, 1'b1, 3'd7};
      5'd2:    access_code = {1'b1, 1'b0, 3'd7};
      5'd3:    access_code = {1'b0, 1'b0, 3'd0};
      5'd4:    access_code = {1'b1, 1'b1, 3'd5};
      5'd5:    access_code = {1'b0, 1'b0, 3'd1};
      5'd6:    access_code = {1'b1, 1'b1, 3'd6};
      5'd7:    access_code = {1'b0, 1'b0, 3'd2};
      5'd8:    access_code = {1'b1, 1'b1, 3'd7};
      5'd9:    access_code = {1'b0, 1'b1, 3'd0};
      5'd10:   access_code = {1'b0, 1'b0, 3'd0};
      5'd11:   access_code = {1'b0, 1'b0, 3'd3};
      5'd12:   access_code = {1'b0, 1'b0, 3'd1};
      5'd13:   access_code = {1'b0, 1'b1, 3'd1};
      5'd14:   access_code = {1'b0, 1'b0, 3'd2};
      5'd15:   access_code = {1'b0, 1'b0, 3'd4};
      5'd16:   access_code = {1'b0, 1'b1, 3'd0};
      5'd17:   access_code = {1'b0, 1'b1, 3'd2};
      5'd18:   access_code = {1'b0, 1'b0, 3'd3};
      5'd19:   access_code = {1'b0, 1'b0, 3'd5};
      5'd20:   access_code = {1'b0, 1'b1, 3'd1};
      5'd21:   access_code = {1'b0, 1'b1, 3'd3};
      5'd22:   access_code = {1'b0, 1'b0, 3'd4};
      5'd23:   access_code = {1'b0, 1'b0, 3'd6};
      5'd24:   access_code = {1'b0, 1'b1, 3'd2};
      5'd25:   access_code = {1'b0, 1'b1, 3'd4};
      5'd26:   access_code = {1'b0, 1'b0, 3'd5};
      5'd27:   access_code = {1'b0, 1'b0, 3'd7};
      5'd28:   access_code = {1'b0, 1'b1, 3'd3};
      5'd29:   access_code = {1'b0, 1'b1, 3'd5};
      5'd30:   access_code = {1'b0, 1'b0, 3'd6};
      default: access_code = {1'b0, 1'b1, 3'd6};
    endcase
  endfunction

  // section update issued at each odd step: {tail, section 2, j mod 2}
  function automatic logic [2:0] issue_code(input logic [3:0] slot);
    case (slot)
      4'd0:    issue_code = {1'b1, 1'b1, 1'b0};
      4'd1:    issue_code = {1'b1, 1'b1, 1'b1};
      4'd2:    issue_code = {1'b0, 1'b0, 1'b0};
      4'd3:    issue_code = {1'b0, 1'b0, 1'b1};
      4'd4:    issue_code = {1'b0, 1'b0, 1'b0};
      4'd5:    issue_code = {1'b0, 1'b1, 1'b0};
      4'd6:    issue_code = {1'b0, 1'b0, 1'b1};
      4'd7:    issue_code = {1'b0, 1'b1, 1'b1};
      4'd8:    issue_code = {1'b0, 1'b0, 1'b0};
      4'd9:    issue_code = {1'b0, 1'b1, 1'b0};
      4'd10:   issue_code = {1'b0, 1'b0, 1'b1};
      4'd11:   issue_code = {1'b0, 1'b1, 1'b1};
      4'd12:   issue_code = {1'b0, 1'b0, 1'b0};
      4'd13:   issue_code = {1'b0, 1'b1, 1'b0};
      4'd14:   issue_code = {1'b0, 1'b0, 1'b1};
      default: issue_code = {1'b0, 1'b1, 1'b1};
    endcase
  endfunction

  function automatic control_t decode(input logic [4:0] position, input logic [2:0] window);
    logic [2:0] back;
    logic [4:0] access;
    logic [2:0] issue;
    logic [2:0] access_window;
    logic       issue_upper;
    logic       write;
    logic [MACROS-1:0] macro;

    back = (window == 3'd0) ? 3'(WINDOWS - 1) : window - 3'd1;
    access = access_code(position);
    issue = issue_code(position[4:1]);
    access_window = access[4] ? back : window;
    issue_upper = issue[2] ? back[2] : window[2];
    write = ~position[0];
    macro = (MACROS > 1) ? MACROS'({access_window[2], ~access_window[2]}) : MACROS'(1);

    decode.read = position[0] ? macro : '0;
    decode.write = write ? macro : '0;
    decode.previous = access[4] & (window == 3'd0);
    decode.address = {access_window[WINDOW_BITS-1:0], access[3:0]};
    decode.section = position[0];
    decode.issue_s2 = issue[1];
    decode.issue_hold = issue[0];
    decode.issue_high = (MACROS > 1) & issue_upper;
    decode.hold_load[0] = write & ~access[3] & ~access[0];
    decode.hold_load[1] = write & ~access[3] & access[0];
    decode.estimate = write & access[3];
    decode.issue_used = position[0] | (position < 5'd5) | ((position[1:0] == 2'd0) & (position < 5'd25));
  endfunction

  localparam control_t CONTROL_LAST = decode(5'd31, 3'(WINDOWS - 1));

  logic        control_clk;
  logic        operand_clk;
  logic        addend1_clk;
  logic        addend2_clk;
  logic        addend3_clk;
  logic        result_clk;
  logic        hold0_clk;
  logic        hold1_clk;
  logic [MACROS-1:0] read_clk;

  logic [4:0]  next_position;
  logic [2:0]  next_window;
  control_t    next_control;
  control_t    control;
  logic [3:0]  issue_valid;
  logic        estimate_pulse;
  logic        tail_allowed;

  logic [MACROS-1:0][63:0] sram_dout;
  logic [MACROS-1:0][48:0] read_data;
  logic [MACROS-1:0] read_issued;
  logic [MACROS-1:0] write_allowed;
  logic [MACROS-1:0] sram_wen;
  logic [MACROS-1:0] sram_ren;
  logic        sram_men;
  logic [5:0]  sram_addr;
  logic [63:0] sram_din;

  logic [48:0] hold0;
  logic [48:0] hold1;
  logic [48:0] hold_pick;
  logic [48:0] minuend;
  logic [48:0] read_pick;
  logic [48:0] addend_pick;
  logic [49:0] difference;
  logic [49:0] operand_a;
  logic [17:0] operand_b;
  logic        high_delayed;
  logic [48:0] addend1;
  logic [48:0] addend2;
  logic [48:0] addend3;
  logic [48:0] addend;
  logic [67:0] product;
  logic [50:0] quotient;
  logic        round_up;
  logic [50:0] total;
  logic        overflow;
  logic [48:0] result;

  logic        unused;

  // next-step decode
  always_comb begin
    if (step[4:0] != 5'd31) begin
      next_position = step[4:0] + 5'd1;
      next_window = step[7:5];
    end else if (step[7:5] == 3'(WINDOWS - 1)) begin
      next_position = 5'd0;
      next_window = 3'd0;
    end else begin
      next_position = 5'd0;
      next_window = step[7:5] + 3'd1;
    end
  end

  assign next_control = decode(next_position, next_window);

  // the gate also opens during reset, so that the reset reaches these flops in simulation from any start
  tfa_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (lane_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The decode resets to the last step of a frame, where the frame
  // controller's step counter starts after reset.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_LAST;
    end else begin
      control <= next_control;
    end
  end

  // The products issued in the even steps without a mix are never used.
  // A valid bit follows each issue down the multiplier, whose stages hold
  // for those products, and read_issued marks the step after a read.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '1;
      read_issued <= '0;
    end else begin
      issue_valid <= {issue_valid[2:0], control.issue_used};
      read_issued <= control.read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_pulse <= 1'b0;
    end else begin
      estimate_pulse <= lane_en & next_control.estimate;
    end
  end

  // Writes and estimates in steps 0 to 8 that belong to the previous frame
  // are qualified with prev_valid in the step itself, because prev_valid
  // changes on the edge into step 0.
  assign tail_allowed = ~control.previous | prev_valid;

  // state memory
  assign sram_men = lane_en | clear_en;
  assign sram_addr = clear_en ? clear_addr[5:0] : control.address[5:0];
  assign sram_din = clear_en ? 64'd0 : {{15{result[48]}}, result};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign write_allowed[m] = control.write[m] & tail_allowed;
    assign sram_wen[m] = (lane_en & write_allowed[m]) | clear_en;
    assign sram_ren[m] = lane_en & control.read[m];

    tfa_sram_64x64 u_sram (
      .clk  (clk),
      .men  (sram_men),
      .wen  (sram_wen[m]),
      .ren  (sram_ren[m]),
      .addr (sram_addr),
      .din  (sram_din),
      .dout (sram_dout[m])
    );

    // The macro output holds between reads, and the register at its pins
    // loads only in the step after one.
    tfa_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (lane_en & read_issued[m]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[m])
    );

    always_ff @(posedge read_clk[m]) begin
      read_data[m] <= sram_dout[m][48:0];
    end

    logic unused_bits;
    assign unused_bits = &{1'b0, sram_dout[m][63:49]};
  end

  // operand stage
  assign hold_pick = control.issue_hold ? hold1 : hold0;
  assign minuend = control.issue_s2 ? hold_pick : result;
  assign read_pick = control.issue_high ? read_data[MACROS-1] : read_data[0];
  assign difference = {minuend[48], minuend} - {read_pick[48], read_pick};

  tfa_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (lane_en & control.issue_used),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (control.section) begin
      operand_a <= difference;
    end else begin
      operand_a <= {sample[23], sample, 25'd0};
    end
    operand_b <= {bcast_op[17] & ~control.section, bcast_op[16:0]};
    high_delayed <= control.issue_high;
  end

  // The read register keeps the issue's state word through the next step
  // as well, so the addend is taken one step late.
  assign addend_pick = high_delayed ? read_data[MACROS-1] : read_data[0];

  // Only section issues (odd steps) need an addend, and a mix product takes
  // zero at the adder. Each addend stage loads on the step parity that a
  // section issue has when it reaches that stage.
  tfa_clock_gate u_gate_addend1 (
    .clk         (clk),
    .enable      (lane_en & ~control.section),
    .test_enable (scan_en),
    .gated_clk   (addend1_clk)
  );

  tfa_clock_gate u_gate_addend2 (
    .clk         (clk),
    .enable      (lane_en & control.section),
    .test_enable (scan_en),
    .gated_clk   (addend2_clk)
  );

  tfa_clock_gate u_gate_addend3 (
    .clk         (clk),
    .enable      (lane_en & ~control.section),
    .test_enable (scan_en),
    .gated_clk   (addend3_clk)
  );

  always_ff @(posedge addend1_clk) begin
    addend1 <= addend_pick;
  end

  always_ff @(posedge addend2_clk) begin
    addend2 <= addend1;
  end

  always_ff @(posedge addend3_clk) begin
    addend3 <= addend2;
  end

  // multiplier
  tfa_mul u_mul (
    .clk         (clk),
    .enable      ({lane_en & issue_valid[2], lane_en & issue_valid[1], lane_en & issue_valid[0]}),
    .test_enable (scan_en),
    .a           (operand_a),
    .b           (operand_b),
    .product     (product)
  );

  // round, add, saturate
  assign quotient = product[67:17];
  assign round_up = product[16] & (product[17] | (|product[15:0]));
  assign addend = control.section ? addend3 : 49'd0;
  assign total = {{2{addend[48]}}, addend} + quotient + 51'(round_up);
  assign overflow = (total[50] != total[48]) | (total[49] != total[48]);

  tfa_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (lane_en & issue_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (overflow) begin
      result <= {total[50], {48{~total[50]}}};
    end else begin
      result <= total[48:0];
    end
  end

  // section-1 results until their section-2 issue
  tfa_clock_gate u_gate_hold0 (
    .clk         (clk),
    .enable      (lane_en & control.hold_load[0]),
    .test_enable (scan_en),
    .gated_clk   (hold0_clk)
  );

  tfa_clock_gate u_gate_hold1 (
    .clk         (clk),
    .enable      (lane_en & control.hold_load[1]),
    .test_enable (scan_en),
    .gated_clk   (hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= result;
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= result;
  end

  // estimates
  assign est_valid = estimate_pulse & tail_allowed;
  assign est_value = result;
  assign est_window = 3'(control.address[ADDR_BITS-1:4]);
  assign est_j = control.address[2:0];
  assign est_prev = control.previous;

  assign unused = &{1'b0, clear_addr[6], control.estimate};

endmodule

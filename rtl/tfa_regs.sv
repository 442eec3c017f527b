module tfa_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         scan_en,

  // transfer from the configuration side
  input  logic         xfer_req,
  input  logic         xfer_we,
  input  logic [7:0]   xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  // unit state
  input  logic         running,
  input  logic         aborted,
  input  logic [7:0]   point,
  input  logic [15:0]  gain,
  input  logic         done_pulse,
  input  logic         overrun_pulse,
  input  logic         slot_error_pulse,
  input  logic         timeout_pulse,

  // control
  output logic         start,
  output logic         stop,
  output logic         abort_clear,
  output logic         comp_en,

  // settings
  output logic [7:0]   start_point,
  output logic [3:0]   ref_channel,
  output logic [3:0]   ctrl_channel,
  output logic [15:0]  gain_start,
  output logic [15:0]  gain_max,
  output logic [23:0]  comp_target,
  output logic [22:0]  ramp_step,
  output logic [15:0]  ramp_period,
  output logic [15:0]  dwell_settle,
  output logic [15:0]  dwell_spacing,
  output logic [15:0]  dwell_max,
  output logic [15:0]  conv_tol,
  output logic [15:0]  harm_limit2,
  output logic [15:0]  harm_limit3,
  output logic [15:0]  harm_limit4,
  output logic [383:0] limits,

  // quarter-wave table
  output logic         sine_tbl_req,
  output logic         sine_tbl_we,
  output logic [7:0]   sine_tbl_index,
  output logic [31:0]  sine_tbl_wdata,
  input  logic         sine_tbl_ack,
  input  logic [31:0]  sine_tbl_rdata,

  // sweep table
  output logic         sweep_tbl_req,
  output logic         sweep_tbl_we,
  output logic [7:0]   sweep_tbl_index,
  output logic [47:0]  sweep_tbl_wdata,
  input  logic         sweep_tbl_ack,
  input  logic [47:0]  sweep_tbl_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h03;
  localparam logic [7:0] ADDR_POINT = 8'h04;
  localparam logic [7:0] ADDR_GAIN = 8'h07;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h14;
  localparam logic [7:0] ADDR_TABLE_DATA_HI = 8'h15;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h16;
  localparam logic [31:0] ID_VALUE = 32'h5446_4101;

  // plain settings: fields 0 to 14 below, then LIMIT0 to LIMIT15
  localparam int FIELDS = 31;

  function automatic logic [7:0] field_addr(input int field);
    case (field)
      0: return 8'h05;
      1: return 8'h06;
      2: return 8'h06;
      3: return 8'h08;
      4: return 8'h09;
      5: return 8'h0A;
      6: return 8'h0B;
      7: return 8'h0C;
      8: return 8'h0D;
      9: return 8'h0E;
      10: return 8'h0F;
      11: return 8'h10;
      12: return 8'h11;
      13: return 8'h12;
      14: return 8'h13;
      default: return 8'h20 + 8'(field - 15);
    endcase
  endfunction

  function automatic int field_width(input int field);
    case (field)
      0: return 8;
      1: return 4;
      2: return 4;
      5: return 24;
      6: return 23;
      default: return field < 15 ? 16 : 24;
    endcase
  endfunction

  function automatic int field_lsb(input int field);
    return field == 2 ? 8 : 0;
  endfunction

  function automatic logic [23:0] field_reset(input int field);
    case (field)
      3: return 24'h001000;
      4: return 24'h008000;
      5: return 24'h100000;
      6: return 24'h001000;
      7: return 24'd16;
      8: return 24'd16;
      9: return 24'd16;
      10: return 24'h00FFFF;
      11: return 24'd16;
      12: return 24'h00FFFF;
      13: return 24'h00FFFF;
      14: return 24'h00FFFF;
      default: return field < 15 ? 24'h0 : 24'hFFFFFF;
    endcase
  endfunction

  function automatic int field_offset(input int field);
    int offset;
    offset = 0;
    for (int earlier = 0; earlier < field; earlier++)
      offset += field_width(earlier);
    return offset;
  endfunction

  localparam int FIELD_BITS = field_offset(FIELDS);

  logic                  req_sync;
  logic                  table_busy;
  logic                  table_ack;
  logic                  abandoned_q;
  logic                  hold_q;
  logic                  read_held_q;
  logic [1:0]            start_clear_q;
  logic                  access;
  logic                  write_access;
  logic                  read_access;
  logic                  table_access;
  logic                  table_done;
  logic                  table_read_done;
  logic                  rdata_load;
  logic                  rdata_clk;
  logic                  table_wdata_clk;
  logic [FIELD_BITS-1:0] field_q;
  logic [31:0]           field_read [FIELDS];
  logic [31:0]           read_value;
  logic [31:0]           table_wdata_q;
  logic                  table_we_q;
  logic                  table_select_q;
  logic [7:0]            table_index_q;
  logic [15:0]           table_data_hi_q;
  logic                  done_q;
  logic                  overrun_q;
  logic                  slot_error_q;
  logic                  timeout_q;
  logic [15:0]           overrun_count_q;
  logic                  write_control;
  logic                  write_status;

  // request from the configuration side
  // The synchronizer and the acknowledge below are kept through a core reset, so that after the reset the acknowledge
  // still tells a served request from a new one. Both follow the request, which cfg_rst_n clears.
  tfa_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (xfer_req),
    .sync_out (req_sync)
  );

  // access strobes
  // xfer_we, xfer_addr and xfer_wdata are held by the configuration side and used only under access.
  assign table_busy = sine_tbl_req | sweep_tbl_req;
  assign access = req_sync & ~xfer_ack & ~table_busy & ~hold_q & ~read_held_q;
  assign write_access = access & xfer_we;
  assign read_access = access & ~xfer_we;
  assign table_access = access & (xfer_addr == ADDR_TABLE_DATA);
  assign table_ack = (sine_tbl_req & sine_tbl_ack) | (sweep_tbl_req & sweep_tbl_ack);
  assign table_done = table_ack & ~abandoned_q;
  assign table_read_done = table_ack & ~table_we_q;

  // acknowledge
  // A request that falls while a table access is pending is abandoned: the access still completes, but it is not
  // acknowledged, because the next request may already be on its way.
  // No access is made in reset or in the first cycle after both resets have ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned_q <= 1'b0;
      hold_q <= 1'b1;
      read_held_q <= 1'b0;
    end else begin
      hold_q <= ~srst_n;
      read_held_q <= read_access & ~table_access;

      if (!table_busy)
        abandoned_q <= 1'b0;
      else if (!req_sync)
        abandoned_q <= 1'b1;
    end
  end

  // set only by an access, cleared only by the request falling
  // A register read is acknowledged in the cycle after its data is held, and not if a core reset came in between,
  // because the reset clears the read registers asynchronously and may have caught them changing at the capture.
  // A core reset asserted near a clock edge can catch the acknowledge changing. Either value is a legal outcome of a
  // transfer met by the reset, and hold_q masks the register until the reset has ended.
  always_ff @(posedge clk) begin
    if (!req_sync)
      xfer_ack <= 1'b0;
    else if ((write_access & ~table_access) | (read_held_q & ~hold_q) | table_done)
      xfer_ack <= 1'b1;
  end

  // table requests
  // The table SRAMs' enables and address come from these registers, so they change only at clock edges: their reset
  // is srst_n, asserted and released at an edge. An asynchronous clear could reach the SRAM inside its setup window
  // with a part-cleared address and write another entry.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sine_tbl_req <= 1'b0;
      sweep_tbl_req <= 1'b0;
    end else begin
      if (table_access & ~table_select_q)
        sine_tbl_req <= 1'b1;
      else if (sine_tbl_ack)
        sine_tbl_req <= 1'b0;

      if (table_access & table_select_q)
        sweep_tbl_req <= 1'b1;
      else if (sweep_tbl_ack)
        sweep_tbl_req <= 1'b0;
    end
  end

  // table write data, no reset
  tfa_clock_gate u_table_wdata_gate (
    .clk         (clk),
    .enable      (table_access),
    .test_enable (scan_en),
    .gated_clk   (table_wdata_clk)
  );

  always_ff @(posedge table_wdata_clk) begin
    table_we_q <= xfer_we;
    table_wdata_q <= xfer_wdata;
  end

  assign sine_tbl_we = table_we_q;
  assign sine_tbl_index = table_index_q;
  assign sine_tbl_wdata = table_wdata_q;
  assign sweep_tbl_we = table_we_q;
  assign sweep_tbl_index = table_index_q;
  assign sweep_tbl_wdata = {table_data_hi_q, table_wdata_q};

  // table address and upper data, reset at clock edges as the table requests
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      table_select_q <= 1'b0;
      table_index_q <= 8'h00;
      table_data_hi_q <= 16'h0000;
    end else begin
      if (write_access & (xfer_addr == ADDR_TABLE_ADDR)) begin
        table_select_q <= xfer_wdata[8];
        table_index_q <= xfer_wdata[7:0];
      end else if (table_ack) begin
        table_index_q <= table_index_q + 8'd1;
      end

      if (write_access & (xfer_addr == ADDR_TABLE_DATA_HI))
        table_data_hi_q <= xfer_wdata[15:0];
      else if (table_read_done & sweep_tbl_req)
        table_data_hi_q <= sweep_tbl_rdata[47:32];
    end
  end

  // control
  assign write_control = write_access & (xfer_addr == ADDR_CONTROL);

  // START acts in the write that clears an abort, and STOP wins over START.
  // START with ABORT_CLEAR is issued two cycles late, in the cycle in which the clear lowers drv_abort, so that an
  // abort that the same write ends cannot cancel it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_clear_q <= 2'b00;
      stop <= 1'b0;
      abort_clear <= 1'b0;
      comp_en <= 1'b0;
    end else begin
      start <= (write_control & xfer_wdata[0] & ~xfer_wdata[1] & ~xfer_wdata[2] & ~aborted) | start_clear_q[1];
      start_clear_q <= {start_clear_q[0], write_control & xfer_wdata[0] & ~xfer_wdata[1] & xfer_wdata[2]};
      stop <= write_control & xfer_wdata[1];
      abort_clear <= write_control & xfer_wdata[2];
      if (write_control)
        comp_en <= xfer_wdata[4];
    end
  end

  // sticky status, set wins over clear
  assign write_status = write_access & (xfer_addr == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      overrun_q <= 1'b0;
      slot_error_q <= 1'b0;
      timeout_q <= 1'b0;
    end else begin
      done_q <= done_pulse | (done_q & ~(write_status & xfer_wdata[2]));
      overrun_q <= overrun_pulse | (overrun_q & ~(write_status & xfer_wdata[3]));
      slot_error_q <= slot_error_pulse | (slot_error_q & ~(write_status & xfer_wdata[4]));
      timeout_q <= timeout_pulse | (timeout_q & ~(write_status & xfer_wdata[5]));
    end
  end

  // overrun counter, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overrun_count_q <= 16'h0000;
    else if (write_access & (xfer_addr == ADDR_OVERRUN_COUNT))
      overrun_count_q <= {15'h0000, overrun_pulse};
    else if (overrun_pulse & (overrun_count_q != 16'hFFFF))
      overrun_count_q <= overrun_count_q + 16'd1;
  end

  // plain settings, one clock gate each
  // The gates also open while rst_n is low. A simulation that starts with rst_n already low has no reset edge, and
  // these registers would otherwise never take their reset values.
  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int WIDTH = field_width(field);
    localparam int LSB = field_lsb(field);
    localparam int OFFSET = field_offset(field);
    localparam logic [7:0] ADDR = field_addr(field);
    localparam logic [WIDTH-1:0] RESET = WIDTH'(field_reset(field));

    logic             gated_clk;
    logic [WIDTH-1:0] value_q;

    tfa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_access & (xfer_addr == ADDR)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        value_q <= RESET;
      else
        value_q <= xfer_wdata[LSB +: WIDTH];
    end

    assign field_q[OFFSET +: WIDTH] = value_q;
    assign field_read[field] = (xfer_addr == ADDR) ? 32'(value_q) << LSB : 32'h0;
  end

  assign start_point = field_q[field_offset(0) +: 8];
  assign ref_channel = field_q[field_offset(1) +: 4];
  assign ctrl_channel = field_q[field_offset(2) +: 4];
  assign gain_start = field_q[field_offset(3) +: 16];
  assign gain_max = field_q[field_offset(4) +: 16];
  assign comp_target = field_q[field_offset(5) +: 24];
  assign conv_tol = field_q[field_offset(11) +: 16];
  assign harm_limit2 = field_q[field_offset(12) +: 16];
  assign harm_limit3 = field_q[field_offset(13) +: 16];
  assign harm_limit4 = field_q[field_offset(14) +: 16];
  assign limits = field_q[field_offset(15) +: 384];

  // a written 0 reads back as 0 but acts as 1
  assign ramp_step = field_q[field_offset(6) +: 23] | 23'(field_q[field_offset(6) +: 23] == 23'h0);
  assign ramp_period = field_q[field_offset(7) +: 16] | 16'(field_q[field_offset(7) +: 16] == 16'h0);
  assign dwell_settle = field_q[field_offset(8) +: 16] | 16'(field_q[field_offset(8) +: 16] == 16'h0);
  assign dwell_spacing = field_q[field_offset(9) +: 16] | 16'(field_q[field_offset(9) +: 16] == 16'h0);
  assign dwell_max = field_q[field_offset(10) +: 16] | 16'(field_q[field_offset(10) +: 16] == 16'h0);

  // read data
  always_comb begin
    case (xfer_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {27'h0, comp_en, 4'h0};
      ADDR_STATUS: read_value = {26'h0, timeout_q, slot_error_q, overrun_q, done_q, aborted, running};
      ADDR_OVERRUN_COUNT: read_value = {16'h0, overrun_count_q};
      ADDR_POINT: read_value = {24'h0, point};
      ADDR_GAIN: read_value = {16'h0, gain};
      ADDR_TABLE_ADDR: read_value = {23'h0, table_select_q, table_index_q};
      ADDR_TABLE_DATA_HI: read_value = {16'h0, table_data_hi_q};
      default: read_value = 32'h0;
    endcase
    for (int field = 0; field < FIELDS; field++)
      read_value = read_value | field_read[field];
  end

  // held read data, no reset
  assign rdata_load = (read_access & ~table_access) | table_read_done;

  tfa_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (table_read_done)
      xfer_rdata <= sweep_tbl_req ? sweep_tbl_rdata[31:0] : sine_tbl_rdata;
    else
      xfer_rdata <= read_value;
  end

endmodule

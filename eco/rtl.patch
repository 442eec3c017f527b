diff -ruN a/rtl/tfa_abort.sv b/rtl/tfa_abort.sv
--- a/rtl/tfa_abort.sv
+++ b/rtl/tfa_abort.sv
@@ -6,11 +6,11 @@
     input  logic         beat_valid,
     input  logic [383:0] limits,
     output logic         trip,
-    output logic         limit_pending
+    output logic         limit_pending,
+    output logic [3:0]   compare_hit
 );
 
     logic [3:0] over;
-    logic [3:0] compare_hit;
     logic       reduce_hit;
     logic       middle_hit;
 
diff -ruN a/rtl/tfa_abort_cause.sv b/rtl/tfa_abort_cause.sv
--- a/rtl/tfa_abort_cause.sv
+++ b/rtl/tfa_abort_cause.sv
@@ -0,0 +1,118 @@
+module tfa_abort_cause (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic [95:0] beat_data,
+  input  logic [1:0]  beat_slot,
+  input  logic        beat_valid,
+  input  logic [3:0]  compare_hit,
+  input  logic        abort_take,
+  input  logic        abort_clear,
+  output logic        cause_valid,
+  output logic [15:0] cause_channels,
+  output logic [23:0] cause_level
+);
+
+  logic        beat_clk;
+  logic [95:0] sample_q;
+  logic [1:0]  slot_q;
+  logic [23:0] magnitude [4];
+  logic [23:0] pair_max [2];
+  logic [23:0] beat_max;
+  logic [23:0] level_reduce;
+  logic [3:0]  hit_reduce;
+  logic [1:0]  slot_reduce;
+  logic [23:0] level_middle;
+  logic [3:0]  hit_middle;
+  logic [1:0]  slot_middle;
+  logic [23:0] level_trip;
+  logic [3:0]  hit_trip;
+  logic [1:0]  slot_trip;
+  logic        clear_taken;
+  logic        cause_clk;
+
+  // samples of each beat, beside the limit compare
+  tfa_clock_gate u_beat_gate (
+    .clk         (clk),
+    .enable      (beat_valid),
+    .test_enable (scan_en),
+    .gated_clk   (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
+    sample_q <= beat_data;
+    slot_q <= beat_slot;
+  end
+
+  // largest magnitude among the channels over their limit
+  for (genvar k = 0; k < 4; k++) begin : g_magnitude
+    logic [23:0] sample;
+
+    assign sample = sample_q[24*k +: 24];
+    assign magnitude[k] = compare_hit[k] ? (sample[23] ? ~sample + 24'd1 : sample) : 24'd0;
+  end
+
+  assign pair_max[0] = (magnitude[0] > magnitude[1]) ? magnitude[0] : magnitude[1];
+  assign pair_max[1] = (magnitude[2] > magnitude[3]) ? magnitude[2] : magnitude[3];
+  assign beat_max = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
+
+  // reduce, mid-die and east stages, in step with the abort pipeline
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      level_reduce <= 24'd0;
+      hit_reduce <= 4'd0;
+      slot_reduce <= 2'd0;
+      level_middle <= 24'd0;
+      hit_middle <= 4'd0;
+      slot_middle <= 2'd0;
+      level_trip <= 24'd0;
+      hit_trip <= 4'd0;
+      slot_trip <= 2'd0;
+    end else begin
+      level_reduce <= beat_max;
+      hit_reduce <= compare_hit;
+      slot_reduce <= slot_q;
+      level_middle <= level_reduce;
+      hit_middle <= hit_reduce;
+      slot_middle <= slot_reduce;
+      level_trip <= level_middle;
+      hit_trip <= hit_middle;
+      slot_trip <= slot_middle;
+    end
+  end
+
+  // cause registers
+  // They load in the cycle in which the drive takes the trip, so that only the beat that starts an abort is
+  // kept. The clear acts one cycle after the abort_clear pulse, as it does in the drive, so that VALID follows
+  // drv_abort in every cycle; a trip taken in that cycle starts a new abort and wins over the clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      clear_taken <= 1'b0;
+    else
+      clear_taken <= abort_clear;
+  end
+
+  tfa_clock_gate u_cause_gate (
+    .clk         (clk),
+    .enable      (abort_take | clear_taken | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (cause_clk)
+  );
+
+  always_ff @(posedge cause_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cause_valid <= 1'b0;
+      cause_channels <= 16'h0000;
+      cause_level <= 24'd0;
+    end else if (abort_take) begin
+      cause_valid <= 1'b1;
+      cause_channels <= {12'h000, hit_trip} << (4 * slot_trip);
+      cause_level <= level_trip;
+    end else begin
+      cause_valid <= 1'b0;
+      cause_channels <= 16'h0000;
+      cause_level <= 24'd0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tfa_cause_read.sv b/rtl/tfa_cause_read.sv
--- a/rtl/tfa_cause_read.sv
+++ b/rtl/tfa_cause_read.sv
@@ -0,0 +1,25 @@
+module tfa_cause_read (
+  input  logic [7:0]  xfer_addr,
+  input  logic        sine_tbl_req,
+  input  logic        sweep_tbl_req,
+  input  logic        cause_valid,
+  input  logic [15:0] cause_channels,
+  input  logic [23:0] cause_level,
+  output logic [31:0] cause_read
+);
+
+  localparam logic [7:0] ADDR_ABORT_CAUSE = 8'h17;
+  localparam logic [7:0] ADDR_ABORT_LEVEL = 8'h18;
+
+  always_comb begin
+    cause_read = 32'h0;
+    if (!sine_tbl_req && !sweep_tbl_req) begin
+      case (xfer_addr)
+        ADDR_ABORT_CAUSE: cause_read = {cause_valid, 15'h0, cause_channels};
+        ADDR_ABORT_LEVEL: cause_read = {8'h0, cause_level};
+        default: cause_read = 32'h0;
+      endcase
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tfa_drive.sv b/rtl/tfa_drive.sv
--- a/rtl/tfa_drive.sv
+++ b/rtl/tfa_drive.sv
@@ -12,7 +12,8 @@
     output logic        drv_valid,
     output logic        drv_abort,
     output logic        aborted,
-    output logic        abort_event
+    output logic        abort_event,
+    output logic        abort_take
 );
 
     logic               entry_valid;
@@ -103,6 +104,7 @@
     // abort select
     // armed is kept as a register so that trip passes one gate on its way to the output select.
     assign take = trip & armed;
+    assign abort_take = take;
     assign sample_load = product_valid & !drv_abort;
     assign ramp_load = drv_abort & !clear_seen & ramp_active & (ramp_count == 16'd0);
 
diff -ruN a/rtl/tfa_regs.sv b/rtl/tfa_regs.sv
--- a/rtl/tfa_regs.sv
+++ b/rtl/tfa_regs.sv
@@ -21,6 +21,9 @@
   input  logic         overrun_pulse,
   input  logic         slot_error_pulse,
   input  logic         timeout_pulse,
+  input  logic         cause_valid,
+  input  logic [15:0]  cause_channels,
+  input  logic [23:0]  cause_level,
 
   // control
   output logic         start,
@@ -160,6 +163,7 @@
   logic [FIELD_BITS-1:0] field_q;
   logic [31:0]           field_read [FIELDS];
   logic [31:0]           read_value;
+  logic [31:0]           cause_read;
   logic [31:0]           table_wdata_q;
   logic                  table_we_q;
   logic                  table_select_q;
@@ -405,6 +409,20 @@
       read_value = read_value | field_read[field];
   end
 
+  // abort cause words, ORed into the held read data
+  // The multiplexer above reads 0 at both addresses, so the cause words are added after it rather than in it, and
+  // the ECO keeps the signed-off multiplexer. They read 0 while a table access is pending, so table data is never
+  // mixed with them.
+  tfa_cause_read u_cause_read (
+    .xfer_addr       (xfer_addr),
+    .sine_tbl_req    (sine_tbl_req),
+    .sweep_tbl_req   (sweep_tbl_req),
+    .cause_valid     (cause_valid),
+    .cause_channels  (cause_channels),
+    .cause_level     (cause_level),
+    .cause_read      (cause_read)
+  );
+
   // held read data, no reset
   assign rdata_load = (read_access & ~table_access) | table_read_done;
 
@@ -417,9 +435,9 @@
 
   always_ff @(posedge rdata_clk) begin
     if (table_read_done)
-      xfer_rdata <= sweep_tbl_req ? sweep_tbl_rdata[31:0] : sine_tbl_rdata;
+      xfer_rdata <= (sweep_tbl_req ? sweep_tbl_rdata[31:0] : sine_tbl_rdata) | cause_read;
     else
-      xfer_rdata <= read_value;
+      xfer_rdata <= read_value | cause_read;
   end
 
 endmodule
diff -ruN a/rtl/tfa_top.sv b/rtl/tfa_top.sv
--- a/rtl/tfa_top.sv
+++ b/rtl/tfa_top.sv
@@ -98,6 +98,11 @@
   logic limit_pending;
   logic aborted;
   logic abort_event;
+  logic abort_take;
+  logic [3:0] compare_hit;
+  logic cause_valid;
+  logic [15:0] cause_channels;
+  logic [23:0] cause_level;
 
   // frame controller
   logic        lane_en;
@@ -247,6 +252,9 @@
     .overrun_pulse    (overrun_pulse),
     .slot_error_pulse (slot_error_pulse),
     .timeout_pulse    (timeout_pulse),
+    .cause_valid      (cause_valid),
+    .cause_channels   (cause_channels),
+    .cause_level      (cause_level),
     .start            (start),
     .stop             (stop),
     .abort_clear      (abort_clear),
@@ -318,7 +326,23 @@
     .beat_valid (beat_valid),
     .limits        (limits),
     .trip          (trip),
-    .limit_pending (limit_pending)
+    .limit_pending (limit_pending),
+    .compare_hit   (compare_hit)
+  );
+
+  tfa_abort_cause u_abort_cause (
+    .clk            (clk),
+    .rst_n          (rst_sync_n),
+    .scan_en        (scan_en),
+    .beat_data      (beat_data),
+    .beat_slot      (beat_slot),
+    .beat_valid     (beat_valid),
+    .compare_hit    (compare_hit),
+    .abort_take     (abort_take),
+    .abort_clear    (abort_clear),
+    .cause_valid    (cause_valid),
+    .cause_channels (cause_channels),
+    .cause_level    (cause_level)
   );
 
   // frame controller
@@ -582,7 +606,8 @@
     .drv_valid   (drv_valid),
     .drv_abort   (drv_abort),
     .aborted     (aborted),
-    .abort_event (abort_event)
+    .abort_event (abort_event),
+    .abort_take  (abort_take)
   );
 
   tfa_results u_results (

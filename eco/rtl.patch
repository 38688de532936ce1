diff -ru a/rtl/dsk_top.sv b/rtl/dsk_top.sv
--- a/rtl/dsk_top.sv	2026-12-26 07:29:33.899560828 +0000
+++ b/rtl/dsk_top.sv	2026-12-26 07:29:34.111333538 +0000
@@ -126,6 +126,7 @@
   logic [14:0]  epoch;
   logic [4:0]   build_state;
   logic [511:0] source_range;
+  logic [15:0]  window_miss;
   logic [3:0]   event_drop;
   logic [3:0]   event_late;
   logic [3:0]   event_probe_discard;
@@ -163,6 +164,7 @@
     .epoch(epoch),
     .build_state(build_state),
     .source_range(source_range),
+    .window_miss(window_miss),
     .event_drop(event_drop),
     .event_late(event_late),
     .event_probe_discard(event_probe_discard),
@@ -295,7 +297,8 @@
     .swap_done(swap_done),
     .build_overrun(build_overrun),
     .build_state(build_state),
-    .source_range(source_range)
+    .source_range(source_range),
+    .window_miss(window_miss)
   );
 
   // flow table and lookups
diff -ru a/rtl/dsk_top_builder.sv b/rtl/dsk_top_builder.sv
--- a/rtl/dsk_top_builder.sv	2026-12-26 07:29:33.899599320 +0000
+++ b/rtl/dsk_top_builder.sv	2026-12-26 07:43:29.446882694 +0000
@@ -29,7 +29,8 @@
   output logic         swap_done,
   output logic         build_overrun,
   output logic [4:0]   build_state,
-  output logic [511:0] source_range
+  output logic [511:0] source_range,
+  output logic [15:0]  window_miss
 );
 
   import dsk_pkg::*;
@@ -231,6 +232,7 @@
   logic [3:0][15:0] b3_max;
   logic [3:0]       b3_mask;
   logic [3:0]       b3_expired;
+  logic [3:0]       b3_live;
 
   dsk_clock_gate u_b3_gate (
     .clk(core_clk),
@@ -244,6 +246,7 @@
     b3_max <= candidate_max;
     b3_mask <= path_ok;
     b3_expired <= expired;
+    b3_live <= {bank_data[255], bank_data[191], bank_data[127], bank_data[63]};
   end
 
   // least and greatest of the row, two comparator levels
@@ -321,6 +324,27 @@
     mask <= {b3_mask, mask[PATHS-1:4]};
   end
 
+  // Whether the source being read has a live, not stale record, and whether any of its rows
+  // set a mask bit. Both are taken from the registered row results as the rows arrive, so
+  // that the hand-off reads two flip-flops rather than an OR of the 64 mask bits; the mask
+  // holds exactly the 16 rows of the source by then.
+  logic source_live;
+  logic source_path;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset | source_start) begin
+      source_live <= 1'b0;
+      source_path <= 1'b0;
+    end else if (b3_valid) begin
+      source_live <= source_live | (|(b3_live & ~b3_expired));
+      source_path <= source_path | (|b3_mask);
+    end
+  end
+
+  logic source_miss;
+
+  assign source_miss = source_live & ~source_path;
+
   // stale records, cleared as they are written back
   logic             stale_clk;
   logic [PATHS-1:0] stale;
@@ -412,6 +436,7 @@
   for (genvar s = 0; s < SOURCES; s++) begin : gen_source_range
     logic        source_range_clk;
     logic [31:0] source_range_value;
+    logic        window_miss_value;
 
     dsk_clock_gate u_source_range_gate (
       .clk(core_clk),
@@ -423,12 +448,15 @@
     always_ff @(posedge source_range_clk) begin
       if (core_reset) begin
         source_range_value <= 32'h0000FFFF;
+        window_miss_value <= 1'b0;
       end else begin
         source_range_value <= {range_max, range_min};
+        window_miss_value <= source_miss;
       end
     end
 
     assign source_range[32*s +: 32] = source_range_value;
+    assign window_miss[s] = window_miss_value;
   end
 
 endmodule
diff -ru a/rtl/dsk_top_registers.sv b/rtl/dsk_top_registers.sv
--- a/rtl/dsk_top_registers.sv	2026-12-26 07:29:33.899804745 +0000
+++ b/rtl/dsk_top_registers.sv	2026-12-26 07:47:57.199059272 +0000
@@ -28,6 +28,7 @@
   input  logic [14:0]  epoch,
   input  logic [4:0]   build_state,
   input  logic [511:0] source_range,
+  input  logic [15:0]  window_miss,
   input  logic [3:0]   event_drop,
   input  logic [3:0]   event_late,
   input  logic [3:0]   event_probe_discard,
@@ -50,6 +51,7 @@
   localparam logic [15:0] ADDRESS_BUILD_STATE = 16'h000A;
   localparam logic [15:0] ADDRESS_EPOCH = 16'h000B;
   localparam logic [15:0] ADDRESS_INIT_DISCARDS = 16'h000C;
+  localparam logic [15:0] ADDRESS_WINDOW_MISS = 16'h000D;
   localparam logic [15:0] ADDRESS_PATH_SELECT = 16'h0010;
   localparam logic [15:0] ADDRESS_PATH_LATENCY = 16'h0011;
   localparam logic [15:0] ADDRESS_PATH_STATE = 16'h0012;
@@ -178,7 +180,7 @@
 
   // restart shift and interrupt enables
   logic       control_clk;
-  logic [5:0] irq_enable;
+  logic [6:0] irq_enable;
 
   dsk_clock_gate u_control_gate (
     .clk(core_clk),
@@ -190,13 +192,13 @@
   always_ff @(posedge control_clk) begin
     if (core_reset) begin
       restart_shift <= 4'd2;
-      irq_enable <= 6'd0;
+      irq_enable <= 7'd0;
     end else begin
       if (write_restart_shift) begin
         restart_shift <= access_write_data[3:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= access_write_data[5:0];
+        irq_enable <= access_write_data[6:0];
       end
     end
   end
@@ -205,28 +207,33 @@
   logic [3:0] event_drop_seen;
   logic [3:0] event_late_seen;
   logic [3:0] event_probe_discard_seen;
-  logic [5:0] status;
-  logic [5:0] status_set;
-  logic [5:0] status_clear;
+  logic [6:0] status;
+  logic [6:0] status_set;
+  logic [6:0] status_clear;
+  logic [15:0] window_miss_seen;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       event_drop_seen <= 4'd0;
       event_late_seen <= 4'd0;
       event_probe_discard_seen <= 4'd0;
+      window_miss_seen <= 16'd0;
     end else begin
       event_drop_seen <= event_drop;
       event_late_seen <= event_late;
       event_probe_discard_seen <= event_probe_discard;
+      window_miss_seen <= window_miss;
     end
   end
 
-  assign status_set = {init_discard, build_overrun, swap_done, |event_probe_discard_seen, |event_late_seen, |event_drop_seen};
-  assign status_clear = write_status ? access_write_data[5:0] : 6'd0;
+  // window_miss is set by a bit of WINDOW_MISS that changed from 0 to 1
+  assign status_set = {|(window_miss & ~window_miss_seen), init_discard, build_overrun, swap_done,
+                       |event_probe_discard_seen, |event_late_seen, |event_drop_seen};
+  assign status_clear = write_status ? access_write_data[6:0] : 7'd0;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
-      status <= 6'd0;
+      status <= 7'd0;
       core_irq <= 1'b0;
     end else begin
       status <= (status & ~status_clear) | status_set;
@@ -285,8 +292,8 @@
       ADDRESS_AGE_LIMIT: top_read_value = {17'd0, age_limit};
       ADDRESS_RESTART_SHIFT: top_read_value = {28'd0, restart_shift};
       ADDRESS_DEPTH: top_read_value = DEPTH_VALUE;
-      ADDRESS_STATUS: top_read_value = {26'd0, status};
-      ADDRESS_IRQ_ENABLE: top_read_value = {26'd0, irq_enable};
+      ADDRESS_STATUS: top_read_value = {26'd0, status[5:0]};
+      ADDRESS_IRQ_ENABLE: top_read_value = {26'd0, irq_enable[5:0]};
       ADDRESS_BUILD_STATE: top_read_value = {27'd0, build_state};
       ADDRESS_EPOCH: top_read_value = {17'd0, epoch};
       ADDRESS_INIT_DISCARDS: top_read_value = {16'd0, init_discards};
@@ -301,6 +308,19 @@
     endcase
   end
 
+  // the window-miss register and status bit, read beside the mux above
+  logic [31:0] top_read_added;
+
+  always_comb begin
+    top_read_added = 32'd0;
+    case (access_address)
+      ADDRESS_STATUS: top_read_added[6] = status[6];
+      ADDRESS_IRQ_ENABLE: top_read_added[6] = irq_enable[6];
+      ADDRESS_WINDOW_MISS: top_read_added[15:0] = window_miss;
+      default: ;
+    endcase
+  end
+
   logic        top_read_clk;
   logic [31:0] top_read_data;
 
@@ -312,7 +332,7 @@
   );
 
   always_ff @(posedge top_read_clk) begin
-    top_read_data <= top_read_value;
+    top_read_data <= top_read_value | top_read_added;
   end
 
   assign access_read_data = top_read_data | cfg_read_data[31:0] | cfg_read_data[63:32] | cfg_read_data[95:64] | cfg_read_data[127:96];

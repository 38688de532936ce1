diff -ru a/rtl/dsk_top.sv b/rtl/dsk_top.sv
--- a/rtl/dsk_top.sv	2026-12-26 20:12:55.956669371 +0000
+++ b/rtl/dsk_top.sv	2026-12-26 20:12:59.545613512 +0000
@@ -171,6 +171,7 @@
     .swap_done(swap_done),
     .build_overrun(build_overrun),
     .init_discard(init_discard),
+    .lookup_invalid(lookup_invalid),
     .core_irq(core_irq)
   );
 
@@ -258,6 +259,7 @@
   // builder
   logic        lookup_pending;
   logic        lookup_pending_copy;
+  logic        lookup_invalid;
   logic        active_copy;
   logic [1:0]  copy_valid;
   logic [1:0]  writer_start;
@@ -314,6 +316,7 @@
     .copy_valid(copy_valid),
     .lookup_pending(lookup_pending),
     .lookup_pending_copy(lookup_pending_copy),
+    .lookup_invalid(lookup_invalid),
     .writer_start(writer_start),
     .writer_stop(writer_stop),
     .writer_source(writer_source),
diff -ru a/rtl/dsk_top_flow_table.sv b/rtl/dsk_top_flow_table.sv
--- a/rtl/dsk_top_flow_table.sv	2026-12-26 20:12:55.956819583 +0000
+++ b/rtl/dsk_top_flow_table.sv	2026-12-26 20:12:56.149119133 +0000
@@ -10,6 +10,7 @@
   input  logic [1:0]  copy_valid,
   output logic        lookup_pending,
   output logic        lookup_pending_copy,
+  output logic        lookup_invalid,
   input  logic [1:0]  writer_start,
   input  logic        writer_stop,
   input  logic [2:0]  writer_source,
@@ -41,6 +42,10 @@
   assign lookup_pending = request_read;
   assign lookup_pending_copy = request_copy;
 
+  // a request taken in the last cycle that reads a copy with no valid flag: it is answered with
+  // a zero mask one cycle later (ECO 2, STATUS bit 7); from the request registers alone
+  assign lookup_invalid = request_valid & ~request_read;
+
   // macro read cycle
   logic read_valid;
   logic read_enable;
diff -ru a/rtl/dsk_top_registers.sv b/rtl/dsk_top_registers.sv
--- a/rtl/dsk_top_registers.sv	2026-12-26 20:12:55.957606399 +0000
+++ b/rtl/dsk_top_registers.sv	2026-12-26 20:12:59.545328497 +0000
@@ -35,6 +35,7 @@
   input  logic         swap_done,
   input  logic         build_overrun,
   input  logic         init_discard,
+  input  logic         lookup_invalid,
   output logic         core_irq
 );
 
@@ -203,6 +204,27 @@
     end
   end
 
+  // interrupt enable bit 7 (ECO 2): a clock gate of its own, opened by a write of IRQ_ENABLE or
+  // the reset, so that a write of RESTART_SHIFT leaves it
+  logic irq_enable_lookup_clk;
+  logic irq_enable_lookup;
+  logic status_lookup;
+
+  dsk_clock_gate u_irq_enable_lookup_gate (
+    .clk(core_clk),
+    .enable(write_irq_enable | core_reset),
+    .test_enable(scan_en),
+    .gated_clk(irq_enable_lookup_clk)
+  );
+
+  always_ff @(posedge irq_enable_lookup_clk) begin
+    if (core_reset) begin
+      irq_enable_lookup <= 1'b0;
+    end else begin
+      irq_enable_lookup <= access_write_data[7];
+    end
+  end
+
   // status
   logic [3:0] event_drop_seen;
   logic [3:0] event_late_seen;
@@ -237,7 +259,17 @@
       core_irq <= 1'b0;
     end else begin
       status <= (status & ~status_clear) | status_set;
-      core_irq <= |(status & irq_enable);
+      core_irq <= |(status & irq_enable) | (status_lookup & irq_enable_lookup);
+    end
+  end
+
+  // lookup_invalid (ECO 2, STATUS bit 7): set by a lookup answered with a zero mask because the
+  // copy it read had no valid flag, one cycle before the answer; W1C, the set wins
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      status_lookup <= 1'b0;
+    end else begin
+      status_lookup <= (status_lookup & ~(write_status & access_write_data[7])) | lookup_invalid;
     end
   end
 
@@ -314,8 +346,8 @@
   always_comb begin
     top_read_added = 32'd0;
     case (access_address)
-      ADDRESS_STATUS: top_read_added[6] = status[6];
-      ADDRESS_IRQ_ENABLE: top_read_added[6] = irq_enable[6];
+      ADDRESS_STATUS: top_read_added[7:6] = {status_lookup, status[6]};
+      ADDRESS_IRQ_ENABLE: top_read_added[7:6] = {irq_enable_lookup, irq_enable[6]};
       ADDRESS_WINDOW_MISS: top_read_added[15:0] = window_miss;
       default: ;
     endcase

diff -ruN a/model/dsk_model_pkg.sv b/model/dsk_model_pkg.sv
--- a/model/dsk_model_pkg.sv	2026-12-26 20:14:24.406454484 +0000
+++ b/model/dsk_model_pkg.sv	2026-12-26 20:14:46.592405299 +0000
@@ -47,7 +47,8 @@
   localparam int STATUS_BUILD_OVERRUN = 4;
   localparam int STATUS_INIT_DISCARD = 5;
   localparam int STATUS_WINDOW_MISS = 6;
-  localparam int STATUS_BITS = 7;
+  localparam int STATUS_LOOKUP_INVALID = 7;
+  localparam int STATUS_BITS = 8;
 
   function automatic bit [15:0] slice_address(int slice, bit [7:0] offset);
     return REG_SLICE_BASE + 16'(slice * 256) + 16'(offset);
@@ -1143,6 +1144,14 @@
       return state.mask[state.active][source];
     endfunction
 
+    // the copy that a lookup reads: bit 0 when it may be valid, bit 1 when it may have no valid flag
+    function bit [1:0] copy_validity(flow_state_t state);
+      if (state.lost) begin
+        return 2'b11;
+      end
+      return state.valid[state.active] ? 2'b01 : 2'b10;
+    endfunction
+
     function void add_candidate(ref lookup_expect_t result, input bit [63:0] value, input bit known);
       if (!known) begin
         result.known = 0;
@@ -1165,6 +1174,7 @@
       bit known;
       bit [63:0] value;
       bit decided;
+      bit [1:0] copy_seen;
       int source;
       result.valid = 0;
       result.known = 1;
@@ -1183,6 +1193,7 @@
       source = int'(request.flow[8:5]);
       state = flow;
       decided = 0;
+      copy_seen = 0;
       foreach (history[i]) begin
         if (request.cycle > history[i].last) begin
           break;
@@ -1193,17 +1204,30 @@
         end
         value = flow_value(state, source, known);
         add_candidate(result, value, known);
+        copy_seen |= copy_validity(state);
         value = flow_value(history[i].earlier, source, known);
         add_candidate(result, value, known);
+        copy_seen |= copy_validity(history[i].earlier);
         decided = 1;
         break;
       end
       if (!decided) begin
         value = flow_value(state, source, known);
         add_candidate(result, value, known);
+        copy_seen |= copy_validity(state);
       end
       if (clear_pending && request.cycle >= clear_issue) begin
         add_candidate(result, 64'd0, 1'b1);
+        copy_seen[1] = 1;
+      end
+
+      // STATUS bit 7 rises one cycle before the answer
+      if (copy_seen == 2'b10) begin
+        set_status(STATUS_LOOKUP_INVALID);
+        status_event[STATUS_LOOKUP_INVALID] = cycle - 1;
+      end else if (copy_seen[1]) begin
+        maybe_status(STATUS_LOOKUP_INVALID);
+        status_event[STATUS_LOOKUP_INVALID] = cycle - 1;
       end
       return result;
     endfunction
diff -ruN a/tb/dsk_tb.sv b/tb/dsk_tb.sv
--- a/tb/dsk_tb.sv	2026-12-26 20:14:24.406012545 +0000
+++ b/tb/dsk_tb.sv	2026-12-26 21:46:30.222863003 +0000
@@ -164,6 +164,7 @@
       "init_discards": test_init_discards();
       "window_miss": test_window_miss();
       "register_map": test_register_map();
+      "lookup_invalid": test_lookup_invalid();
       default: begin
         fail($sformatf("bench: unknown test %s", name));
         $fatal(1, "bench failed");
@@ -2136,6 +2137,9 @@
     int latency;
     bit [14:0] epoch;
     power_up();
+
+    // the lookup after power-up sets STATUS bit 7, which would hold the interrupt up below
+    reg_write(REG_STATUS, 32'h80);
     reg_write(REG_EPOCH_LENGTH, 5000);
     reg_write(REG_AGE_LIMIT, 100);
 
@@ -2180,7 +2184,7 @@
     reg_write(REG_IRQ_ENABLE, 32'h37);
     expect_irq(0, "window_miss with the other enables");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
-    reg_expect(REG_IRQ_ENABLE, 32'h40, "interrupt enables");
+    reg_expect(REG_IRQ_ENABLE, 32'hC0, "interrupt enables");
     expect_irq(1, "window_miss with its enable");
 
     // after a clear, misses that persist through another pass do not set the bit again
@@ -2318,13 +2322,18 @@
     reg_read(address, value);
     if (address == REG_WINDOW_MISS) begin
       if (value != 32'(misses)) fail($sformatf("WINDOW_MISS %h, expected %h", value, misses));
+    end else if (address == REG_STATUS) begin
+      if (!value[STATUS_LOOKUP_INVALID]) fail($sformatf("STATUS %h, expected bit 7 set", value));
+    end else if (address == REG_IRQ_ENABLE) begin
+      if (value != 32'hD5) fail($sformatf("IRQ_ENABLE %h, expected 000000d5", value));
     end else if (unused_address(address) && value != 0) begin
       fail($sformatf("unused address %h read %h", address, value));
     end
   endtask
 
   // ECO 1: every top address from 0x0000 to 0x003F and the 16 addresses one bit away from
-  // WINDOW_MISS, with WINDOW_MISS not zero and the registers around it at other values
+  // WINDOW_MISS, with WINDOW_MISS not zero and the registers around it at other values; bit 7
+  // of STATUS and IRQ_ENABLE is set (ECO 2), STATUS by the lookup after power-up
   task automatic test_register_map();
     power_up();
     reg_write(REG_FABRIC_LATENCY, FIRST_LATENCY);
@@ -2339,12 +2348,228 @@
     send_probes();
     restart_build(FIRST_LATENCY, '1);
     u_core.wait_cycles(PASS_MAX + 40);
-    reg_write(REG_IRQ_ENABLE, 32'h55);
+    reg_write(REG_IRQ_ENABLE, 32'hD5);
     reg_write(REG_PATH_SELECT, 32'(13 * 64 + 41));
     reg_write(REG_WINDOW_MISS, 32'hFFFF_FFFF);
     expect_window_miss(16'h2010, "sources 4 and 13 with no path");
+    expect_lookup_status(1, "the lookup after power-up");
     for (int a = 0; a < 16'h40; a++) check_address(16'(a), 16'h2010);
     for (int b = 0; b < 16; b++) check_address(REG_WINDOW_MISS ^ (16'd1 << b), 16'h2010);
   endtask
 
+  // lookup-invalid status (ECO 2)
+
+  // STATUS bit 7 against a value worked out by hand, which the model must give too
+  task automatic expect_lookup_status(bit expected, string what);
+    bit [31:0] value;
+    if (!u_core.model.status_known[STATUS_LOOKUP_INVALID] || u_core.model.status_value[STATUS_LOOKUP_INVALID] != expected) begin
+      fail($sformatf("bench: the model predicts STATUS bit 7 %b (known %b), the test %b, %s",
+                     u_core.model.status_value[STATUS_LOOKUP_INVALID], u_core.model.status_known[STATUS_LOOKUP_INVALID],
+                     expected, what));
+    end
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_LOOKUP_INVALID] != expected) fail($sformatf("%s: STATUS %h, expected bit 7 %b", what, value, expected));
+  endtask
+
+  // one lookup of every source, in consecutive cycles from a cycle on, answered before the return
+  task automatic lookup_all_sources(longint start);
+    for (int s = 0; s < 16; s++) u_core.plan_lookup(start + s, {4'(s), 5'($urandom())});
+    u_core.wait_until(start + 16 + LOOKUP_LATENCY + 2);
+  endtask
+
+  // lookups that must stay clear of the next epoch boundary, where the copies may swap
+  function automatic void expect_epoch_room(int cycles, string what);
+    if (next_boundary() - u_core.model.cycle < cycles) begin
+      fail($sformatf("bench scenario: %s too close to an epoch boundary", what));
+    end
+  endfunction
+
+  // IRQ_ENABLE bit 7 and the others after writes of RESTART_SHIFT and of other registers
+  task automatic keep_enable(bit [31:0] enable, bit [31:0] data, string what);
+    reg_write(REG_IRQ_ENABLE, enable);
+    reg_write(REG_RESTART_SHIFT, data);
+    reg_write(REG_AGE_LIMIT, data);
+    reg_write(REG_PATH_SELECT, data);
+    reg_write(REG_INIT_DISCARDS, data);
+    reg_write(REG_STATUS, data & 32'h7F);
+    reg_write(REG_DEPTH, data);
+    reg_write(REG_WINDOW_MISS, data);
+    reg_expect(REG_IRQ_ENABLE, enable & 32'hFF, what);
+    reg_expect(REG_RESTART_SHIFT, data & 32'hF, what);
+    expect_irq(enable[STATUS_LOOKUP_INVALID], what);
+  endtask
+
+  // ECO 2 (STATUS bit 7): lookups before the first swap, after L and CHIP_TIME writes until the
+  // next swap, and on valid copies; the W1C clear, the interrupt and its enable, and core resets
+  task automatic test_lookup_invalid();
+    bit [31:0] value;
+    bit nonzero_seen;
+    bit zero_seen;
+    int swaps;
+    int seen [2];
+    int window;
+    longint issue;
+    longint done;
+    longint release_cycle;
+    longint request;
+    string sweep;
+    power_up();
+    reg_write(REG_FABRIC_LATENCY, 1000);
+
+    // the lookup in the first cycle after power-up reads copies with no valid flag
+    expect_lookup_status(1, "a lookup in the first cycle after reset");
+    expect_irq(0, "lookup_invalid with no enable");
+    reg_write(REG_STATUS, 32'h7F);
+    expect_lookup_status(1, "a clear of the other bits");
+    reg_write(REG_STATUS, 32'h80);
+    expect_lookup_status(0, "its clear");
+
+    // every request before the first swap sets it again
+    expect_epoch_room(600, "lookups before the first swap");
+    lookup_all_sources(u_core.model.cycle + 4);
+    if (u_core.model.swaps != 0) fail("bench scenario: a swap came before the lookups");
+    expect_lookup_status(1, "lookups before the first swap");
+
+    // the interrupt through IRQ_ENABLE bit 7 only
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
+    expect_irq(0, "lookup_invalid with the other enables");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FF80);
+    reg_expect(REG_IRQ_ENABLE, 32'h80, "interrupt enables");
+    expect_irq(1, "lookup_invalid with its enable");
+
+    // Bit 7 of IRQ_ENABLE has a clock gate of its own. Writes of RESTART_SHIFT and of other
+    // registers leave it, whether their bit 7 is 0 or 1.
+    keep_enable(32'h80, 32'h0000_0003, "IRQ_ENABLE bit 7 after writes whose bit 7 is 0");
+    keep_enable(32'h00, 32'h0000_0385, "IRQ_ENABLE bit 7 after writes whose bit 7 is 1");
+    keep_enable(32'hFF, 32'h0000_0000, "every enable after writes of zero");
+    reg_write(REG_RESTART_SHIFT, 2);
+    reg_write(REG_AGE_LIMIT, 8);
+    reg_write(REG_IRQ_ENABLE, 32'h80);
+    if (u_core.model.swaps != 0) fail("bench scenario: a swap came before the enables were written");
+
+    // a valid copy after the first swap: lookups of sources with no record and of two with a
+    // path, zero and non-zero masks alike, set nothing
+    enable_links('1);
+    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + MARK_SLACK);
+    add_probe(1, 3, 1000 - D_MIN - 10);
+    add_probe(1, 4, 1000 - D_MAX);
+    add_probe(6, 9, 1000 - 20);
+    add_probe(8, 10, 300);
+    send_probes();
+    if (next_boundary() - u_core.model.cycle < PASS_MAX + 400) begin
+      u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    end
+    restart_build(1000, '1);
+
+    // an L write clears both valid flags until the next swap
+    lookup_all_sources(u_core.model.cycle + 4);
+    expect_lookup_status(1, "lookups after an L write");
+    reg_write(REG_STATUS, 32'h80);
+    expect_lookup_status(0, "the clear after an L write");
+    swaps = u_core.model.swaps;
+    u_core.plan_lookup(next_boundary() - 40, 9'h20);
+    u_core.wait_until(next_boundary() + 40);
+    if (u_core.model.swaps != swaps + 1) fail("bench scenario: no swap after the L write");
+    expect_lookup_status(1, "a lookup 40 cycles before the swap");
+    expect_irq(1, "lookup_invalid after an L write");
+    reg_write(REG_STATUS, 32'h80);
+    expect_irq(0, "after the clear");
+    u_core.lookup_log.delete();
+    u_core.log_lookups = 1;
+    expect_epoch_room(200, "lookups after the swap");
+    lookup_all_sources(u_core.model.cycle + 4);
+    lookup_all_sources(u_core.model.cycle + 4);
+    u_core.log_lookups = 0;
+    nonzero_seen = 0;
+    zero_seen = 0;
+    foreach (u_core.lookup_log[i]) begin
+      if (u_core.lookup_log[i].mask != 0) nonzero_seen = 1;
+      else zero_seen = 1;
+    end
+    if (!nonzero_seen || !zero_seen) fail("bench scenario: the lookups on the valid copy missed a zero or a non-zero mask");
+    expect_lookup_status(0, "lookups on a valid copy");
+    expect_irq(0, "lookups on a valid copy");
+
+    // a CHIP_TIME write likewise, its marking and pass included
+    enable_links(0);
+    if (next_boundary() - u_core.model.cycle < MARK_CYCLES + MARK_SLACK + PASS_MAX + 400) begin
+      u_core.wait_until(next_boundary() + 40);
+    end
+    swaps = u_core.model.swaps;
+    reg_write(REG_CHIP_TIME, 16'h8000);
+    expect_lookup_status(0, "a CHIP_TIME write with no lookup");
+
+    // the model places a chip time load's clear anywhere up to the end of the marking
+    lookup_all_sources(u_core.model.cycle + MARK_CYCLES + MARK_SLACK);
+    expect_lookup_status(1, "lookups after a CHIP_TIME write");
+    reg_write(REG_STATUS, 32'h80);
+    u_core.plan_lookup(next_boundary() - 40, 9'h1FF);
+    u_core.wait_until(next_boundary() + 40);
+    if (u_core.model.swaps != swaps + 1) fail("bench scenario: no swap after the CHIP_TIME write");
+    expect_lookup_status(1, "a lookup 40 cycles before the swap after a CHIP_TIME write");
+    reg_write(REG_STATUS, 32'h80);
+    lookup_all_sources(u_core.model.cycle + 4);
+    expect_lookup_status(0, "lookups on the copy built after a CHIP_TIME write");
+
+    // The set wins over a clear in the same cycle. The cycle in which the core side carries out
+    // the clear is set by the crossing, so the bench cannot place the request's set in it; a
+    // request is swept across the write instead, from one that sets the bit before the clear to
+    // one that sets it after the write has ended. Epochs of 65,536 cycles keep the copies
+    // invalid through the sweep.
+    expect_epoch_room(400, "the EPOCH_LENGTH write");
+    reg_write(REG_EPOCH_LENGTH, 0);
+    u_core.wait_until(next_boundary() + 40);
+    reg_write(REG_FABRIC_LATENCY, 1000);
+    @(u_ring.cycle_done);
+    issue = u_core.model.cycle;
+    reg_write(REG_STATUS, 32'h80);
+    done = u_core.model.cycle;
+    window = int'(done - issue) + 8;
+    seen = '{0, 0};
+    sweep = "";
+    for (int k = -4; k < window; k++) begin
+      u_core.wait_cycles(8);
+      @(u_ring.cycle_done);
+      request = u_core.model.cycle + 5 + k;
+      u_core.plan_lookup(request, 9'($urandom()));
+      reg_write(REG_STATUS, 32'h80);
+      u_core.wait_cycles(8);
+      u_core.wait_until(request + LOOKUP_LATENCY + 2);
+      reg_read(REG_STATUS, value);
+      seen[value[STATUS_LOOKUP_INVALID]]++;
+      sweep = {sweep, $sformatf("%0d", value[STATUS_LOOKUP_INVALID])};
+      if (k == -4 && value[STATUS_LOOKUP_INVALID]) fail("STATUS bit 7 set after a clear that followed the request");
+      if (k == window - 1 && !value[STATUS_LOOKUP_INVALID]) fail("STATUS bit 7 clear after a request that followed the clear");
+      reg_write(REG_STATUS, 32'h80);
+    end
+    $display("lookup_invalid clear sweep: %s", sweep);
+    if (seen[0] == 0 || seen[1] == 0) fail("the sweep missed the cycle of the clear");
+    if (next_boundary() - u_core.model.cycle < 1000) fail("bench scenario: the sweep met an epoch boundary");
+
+    // A core reset clears STATUS bit 7 and IRQ_ENABLE bit 7. Requests in every reset cycle,
+    // the last one included, set nothing.
+    lookup_all_sources(u_core.model.cycle + 4);
+    reg_write(REG_IRQ_ENABLE, 32'h80);
+    expect_lookup_status(1, "before the core reset");
+    expect_irq(1, "before the core reset");
+    u_core.lookup_every_cycle = 1;
+    assert_core_reset($urandom_range(400, 10));
+    hold_core_reset();
+    u_core.lookup_every_cycle = 0;
+    release_cycle = u_core.model.cycle;
+    for (int c = 1; c < u_core.release_edges; c++) u_core.plan_lookup(release_cycle + c, 9'($urandom()));
+    wait_reset_end();
+    u_ring.wait_cycles(6);
+    reg_read_served(REG_STATUS, value);
+    if (value[STATUS_LOOKUP_INVALID]) fail($sformatf("STATUS %h after a core reset with requests up to its last cycle", value));
+    reg_read_served(REG_IRQ_ENABLE, value);
+    if (value != 0) fail($sformatf("IRQ_ENABLE %h after a core reset", value));
+    expect_irq(0, "after the core reset");
+    expect_lookup_status(0, "after the core reset");
+
+    // and the next request, still before the first swap, sets it
+    lookup_all_sources(u_core.model.cycle + 4);
+    expect_lookup_status(1, "a lookup after the core reset");
+  endtask
+
 endmodule

diff -ruN a/model/dsk_model_pkg.sv b/model/dsk_model_pkg.sv
--- a/model/dsk_model_pkg.sv	2026-12-26 07:33:58.192000640 +0000
+++ b/model/dsk_model_pkg.sv	2026-12-26 07:37:10.883029354 +0000
@@ -26,6 +26,7 @@
   localparam bit [15:0] REG_BUILD_STATE = 16'h000A;
   localparam bit [15:0] REG_EPOCH = 16'h000B;
   localparam bit [15:0] REG_INIT_DISCARDS = 16'h000C;
+  localparam bit [15:0] REG_WINDOW_MISS = 16'h000D;
   localparam bit [15:0] REG_PATH_SELECT = 16'h0010;
   localparam bit [15:0] REG_PATH_LATENCY = 16'h0011;
   localparam bit [15:0] REG_PATH_STATE = 16'h0012;
@@ -45,6 +46,8 @@
   localparam int STATUS_SWAP_DONE = 3;
   localparam int STATUS_BUILD_OVERRUN = 4;
   localparam int STATUS_INIT_DISCARD = 5;
+  localparam int STATUS_WINDOW_MISS = 6;
+  localparam int STATUS_BITS = 7;
 
   function automatic bit [15:0] slice_address(int slice, bit [7:0] offset);
     return REG_SLICE_BASE + 16'(slice * 256) + 16'(offset);
@@ -211,10 +214,10 @@
     bit [15:0] epoch_length;
     bit [14:0] age_limit;
     bit [3:0] restart_shift;
-    bit [5:0] irq_enable;
-    bit [5:0] status_value;
-    bit [5:0] status_known;
-    longint status_event [6];
+    bit [STATUS_BITS-1:0] irq_enable;
+    bit [STATUS_BITS-1:0] status_value;
+    bit [STATUS_BITS-1:0] status_known;
+    longint status_event [STATUS_BITS];
     dsk_counter init_discards;
 
     // links
@@ -266,6 +269,16 @@
     int swaps;
     longint swap_cycle [$];
     int overruns;
+    longint pass_end;
+
+    // WINDOW_MISS as the values each bit may have, now and at the start of the running pass
+    bit [15:0] miss_may_zero;
+    bit [15:0] miss_may_one;
+    bit [15:0] miss_base_zero;
+    bit [15:0] miss_base_one;
+    bit miss_rise_open;
+    bit miss_age_changed;
+    longint miss_clear_done;
 
     // lookups
     flow_state_t flow;
@@ -306,7 +319,7 @@
       irq_enable = 0;
       status_value = 0;
       status_known = '1;
-      for (int i = 0; i < 6; i++) begin
+      for (int i = 0; i < STATUS_BITS; i++) begin
         status_event[i] = -1;
       end
       init_discards.reset();
@@ -345,6 +358,14 @@
       swaps = 0;
       swap_cycle.delete();
       overruns = 0;
+      pass_end = -1;
+      miss_may_zero = '1;
+      miss_may_one = '0;
+      miss_base_zero = '1;
+      miss_base_one = '0;
+      miss_rise_open = 0;
+      miss_age_changed = 0;
+      miss_clear_done = -1;
       flow = '{default: 0};
       flow.mask_known = '1;
       history.delete();
@@ -390,6 +411,9 @@
       if (build_lost && !epoch_lost) begin
         age_lost_records();
       end
+      if (build_lost) begin
+        miss_open('1);
+      end
       track_selection();
     endfunction
 
@@ -442,6 +466,7 @@
         record[i].stale_since = -1;
       end
       source_known = 0;
+      miss_open('1);
       maybe_status(STATUS_BUILD_OVERRUN);
       maybe_status(STATUS_SWAP_DONE);
       history.push_front('{first: cycle, last: cycle, earlier: earlier});
@@ -534,6 +559,7 @@
       index = source * 64 + path;
       if (pass_on || build_lost) begin
         source_known[source] = 0;
+        miss_open(16'(1) << source);
       end
 
       // the queue ahead of this report bounds its wait
@@ -733,6 +759,8 @@
     function void start_pass(longint early, longint late);
       bit [15:0] least;
       bit [15:0] greatest;
+      bit [1:0] outcome;
+      bit rise;
       pass_on = 1;
       shadow_ready = 0;
       pass_start_early = early;
@@ -745,6 +773,22 @@
           source_known[src] = 0;
         end
       end
+
+      // a stopped pass may have set bits and the status bit before the write that stopped it
+      miss_base_zero = miss_may_zero;
+      miss_base_one = miss_may_one;
+      miss_age_changed = 0;
+      rise = miss_rise_open;
+      for (int src = 0; src < 16; src++) begin
+        outcome = miss_predict(src, early);
+        if (miss_may_zero[src] && outcome[1]) rise = 1;
+        miss_may_zero[src] |= outcome[0];
+        miss_may_one[src] |= outcome[1];
+      end
+      if (rise) begin
+        miss_rise_open = 1;
+        maybe_status(STATUS_WINDOW_MISS);
+      end
     endfunction
 
     function void complete_pass();
@@ -754,10 +798,15 @@
       bit [63:0] mask;
       bit [15:0] least;
       bit [15:0] greatest;
+      bit [15:0] live_found;
+      bit [15:0] miss;
       int index;
       pass_on = 0;
+      pass_end = cycle;
       shadow = ~flow.active;
       dirty = 0;
+      live_found = 0;
+      miss = 0;
       for (int s = 0; s < 16; s++) begin
         for (int p = 0; p < 64; p++) begin
           index = s * 64 + p;
@@ -789,12 +838,14 @@
             change_record(index, aged, pass_start_early, cycle);
             continue;
           end
+          live_found[s] = 1;
           if (record[index].min < least) least = record[index].min;
           if (record[index].max > greatest) greatest = record[index].max;
-          if (int'(record[index].min) + d_max >= int'(fabric_latency) && int'(record[index].max) + d_min <= int'(fabric_latency)) begin
+          if (in_window(record[index])) begin
             mask[p] = 1;
           end
         end
+        miss[s] = live_found[s] && mask == 0;
         flow.mask[shadow][s] = mask;
         flow.mask_known[shadow][s] = !dirty[s];
         source_min[s] = least;
@@ -804,6 +855,94 @@
       flow.valid[shadow] = 1;
       valid_known[shadow] = active_known;
       shadow_ready = 1;
+      miss_finish(miss_age_changed ? 16'hFFFF : dirty, miss);
+    endfunction
+
+    function bit in_window(record_t r);
+      return int'(r.min) + d_max >= int'(fabric_latency) && int'(r.max) + d_min <= int'(fabric_latency);
+    endfunction
+
+    // WINDOW_MISS
+
+    // what a pass that starts now finds for a source: bit 0 set when it may find no miss, bit 1
+    // when it may find one
+    function bit [1:0] miss_predict(int source, longint early);
+      int index;
+      int boundaries;
+      bit live;
+      bit path;
+      bit open;
+      bit stale_now;
+      if (epoch_lost) begin
+        return 2'b11;
+      end
+
+      // the pass may read a source after the next boundaries
+      boundaries = 0;
+      if (epoch_remaining <= PASS_START_MAX + PASS_MAX) begin
+        boundaries = 1 + (PASS_START_MAX + PASS_MAX) / ((epoch_length == 0) ? 65536 : int'(epoch_length));
+      end
+      live = 0;
+      path = 0;
+      open = 0;
+      for (int p = 0; p < 64; p++) begin
+        index = source * 64 + p;
+        if (record[index].unknown || record[index].touch_end >= early) begin
+          open = 1;
+          continue;
+        end
+        if (!record[index].live) begin
+          continue;
+        end
+        stale_now = stale(record[index], epoch);
+        if (stale_now != stale(record[index], epoch + 15'(boundaries))) begin
+          open = 1;
+          continue;
+        end
+        if (stale_now) begin
+          continue;
+        end
+        live = 1;
+        if (in_window(record[index])) path = 1;
+      end
+      if (path) return 2'b01;
+      if (open) return 2'b11;
+      return live ? 2'b10 : 2'b01;
+    endfunction
+
+    // bits whose hand-off may come at any time from now: either value, and a rise sets the status bit
+    function void miss_open(bit [15:0] sources);
+      if ((miss_may_zero & sources) != 0) begin
+        miss_rise_open = 1;
+        maybe_status(STATUS_WINDOW_MISS);
+      end
+      miss_may_zero |= sources;
+      miss_may_one |= sources;
+    endfunction
+
+    // the end of a pass: the status bit is set for certain by a bit known to rise, unless a clear
+    // may have landed after the rise
+    function void miss_finish(bit [15:0] open, bit [15:0] miss);
+      bit [15:0] now_zero;
+      bit [15:0] now_one;
+      bit possible;
+      bit certain;
+      now_zero = ~miss | open;
+      now_one = miss | open;
+      if (build_lost) begin
+        now_zero = '1;
+        now_one = '1;
+      end
+      possible = (miss_base_zero & now_one) != 0;
+      certain = (miss_base_zero & ~miss_base_one & now_one & ~now_zero) != 0;
+      miss_may_zero = now_zero;
+      miss_may_one = now_one;
+      miss_rise_open = 0;
+      if (certain && miss_clear_done < pass_start_early) begin
+        set_status(STATUS_WINDOW_MISS);
+      end else if (possible) begin
+        maybe_status(STATUS_WINDOW_MISS);
+      end
     endfunction
 
     // records left stale long enough while passes ran are written back
@@ -862,7 +1001,7 @@
     endfunction
 
     function void irq_expect(output bit value, output bit known);
-      bit [5:0] enabled_known;
+      bit [STATUS_BITS-1:0] enabled_known;
       enabled_known = status_value & status_known & irq_enable;
       if (irq_write_pending) begin
         value = 0;
@@ -1142,7 +1281,7 @@
         REG_DEPTH: result.value = {8'd0, 8'(d_max), 8'(d_min), 8'(depth)};
         REG_STATUS: begin
           result.value = 32'(status_value);
-          result.known = {26'h3FFFFFF, status_known};
+          result.known = {{(32 - STATUS_BITS){1'b1}}, status_known};
         end
         REG_IRQ_ENABLE: result.value = 32'(irq_enable);
         REG_BUILD_STATE: begin
@@ -1178,6 +1317,10 @@
           result.modulus = 32768;
         end
         REG_INIT_DISCARDS: return counter_expect(init_discards);
+        REG_WINDOW_MISS: begin
+          result.value = 32'(miss_may_one);
+          result.known = {16'hFFFF, ~(miss_may_zero & miss_may_one)};
+        end
         REG_PATH_SELECT: begin
           result.value = 32'(path_select);
           if (path_select_pending) result.known = 0;
@@ -1291,13 +1434,18 @@
           epoch_length = data[15:0];
           epoch_write_pending = 0;
         end
-        REG_AGE_LIMIT: age_limit = data[14:0];
+        REG_AGE_LIMIT: begin
+          age_limit = data[14:0];
+          if (pass_on) miss_age_changed = 1;
+          if (pass_on || pass_end >= issue) miss_open('1);
+        end
         REG_RESTART_SHIFT: restart_shift = data[3:0];
         REG_STATUS: begin
           irq_write_pending = 0;
-          for (int i = 0; i < 6; i++) begin
+          if (data[STATUS_WINDOW_MISS]) miss_clear_done = cycle;
+          for (int i = 0; i < STATUS_BITS; i++) begin
             if (data[i]) begin
-              if (status_event[i] >= issue) begin
+              if (status_event[i] >= issue || (i == STATUS_WINDOW_MISS && miss_rise_open)) begin
                 status_known[i] = 0;
               end else begin
                 status_value[i] = 0;
@@ -1307,7 +1455,7 @@
           end
         end
         REG_IRQ_ENABLE: begin
-          irq_enable = data[5:0];
+          irq_enable = data[STATUS_BITS-1:0];
           irq_write_pending = 0;
         end
         REG_INIT_DISCARDS: init_discards.clear_done();
diff -ruN a/tb/dsk_tb.sv b/tb/dsk_tb.sv
--- a/tb/dsk_tb.sv	2026-12-26 07:33:58.191629754 +0000
+++ b/tb/dsk_tb.sv	2026-12-26 09:04:28.921483288 +0000
@@ -132,10 +132,23 @@
     finish();
   end
 
+  // +test takes one test or a comma list, run in order, each from its own power-up
   initial begin : main
+    int first;
     void'($value$plusargs("test=%s", test_name));
     $display("TEST %s DELAY_DEPTH %0d", test_name, DELAY_DEPTH);
-    case (test_name)
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    finish();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "delay_line": test_delay_line();
       "wrap": test_wrap();
@@ -149,13 +162,14 @@
       "random": test_random();
       "write_back": test_write_back();
       "init_discards": test_init_discards();
+      "window_miss": test_window_miss();
+      "register_map": test_register_map();
       default: begin
-        fail($sformatf("bench: unknown test %s", test_name));
+        fail($sformatf("bench: unknown test %s", name));
         $fatal(1, "bench failed");
       end
     endcase
-    finish();
-  end
+  endtask
 
   task automatic finish();
     u_core.wait_cycles(4);
@@ -569,6 +583,7 @@
 
   // tests
 
+  // 0x000D is WINDOW_MISS, which reads 0 here because no record is live
   localparam bit [15:0] UNUSED [21] = '{16'h0006, 16'h0007, 16'h000D, 16'h000E, 16'h0013, 16'h001F, 16'h0030, 16'h0FFF,
                                         16'h1001, 16'h100F, 16'h1013, 16'h101F, 16'h1020, 16'h10FF, 16'h1113,
                                         16'h1201, 16'h13FF, 16'h1400, 16'h2000, 16'h8000, 16'hFFFF};
@@ -2018,4 +2033,318 @@
     reg_check(REG_STATUS);
   endtask
 
+  // window misses (ECO 1)
+
+  // Sources 2, 7 and 15 have paths only at the second latency, sources 6, 8, 11 and 12 at neither,
+  // the others at both or, for 3, 9 and 14, no record at all.
+  localparam bit [15:0] FIRST_LATENCY = 1000;
+  localparam bit [15:0] SECOND_LATENCY = 1060;
+  localparam bit [15:0] FIRST_MISSES = 16'h99C4;
+  localparam bit [15:0] SECOND_MISSES = 16'h1940;
+  localparam int SWEEP_POINTS = 8;
+  localparam int SWEEP_STEP = 10;
+
+  // WINDOW_MISS against a value worked out by hand, which the model must give too
+  task automatic expect_window_miss(bit [15:0] expected, string what);
+    bit [31:0] value;
+    read_expect_t predicted;
+    predicted = u_core.model.read_expect(REG_WINDOW_MISS);
+    if (predicted.known != '1 || predicted.value != 32'(expected)) begin
+      fail($sformatf("bench: the model predicts WINDOW_MISS %h (bits %h), the test %h, %s", predicted.value,
+                     predicted.known, expected, what));
+    end
+    reg_read(REG_WINDOW_MISS, value);
+    if (value != 32'(expected)) fail($sformatf("%s: WINDOW_MISS %h, expected %h", what, value, expected));
+  endtask
+
+  // STATUS bit 6 likewise
+  task automatic expect_miss_status(bit expected, string what);
+    bit [31:0] value;
+    if (!u_core.model.status_known[STATUS_WINDOW_MISS] || u_core.model.status_value[STATUS_WINDOW_MISS] != expected) begin
+      fail($sformatf("bench: the model predicts STATUS bit 6 %b (known %b), the test %b, %s",
+                     u_core.model.status_value[STATUS_WINDOW_MISS], u_core.model.status_known[STATUS_WINDOW_MISS],
+                     expected, what));
+    end
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_WINDOW_MISS] != expected) fail($sformatf("%s: STATUS %h, expected bit 6 %b", what, value, expected));
+  endtask
+
+  task automatic expect_irq(bit expected, string what);
+    u_ring.wait_cycles(8);
+    if (ring_irq !== expected) fail($sformatf("%s: ring_irq %b, expected %b", what, ring_irq, expected));
+  endtask
+
+  // a read that must be carried out, retried while the ring side may still see the core reset
+  task automatic reg_read_served(bit [15:0] address, output bit [31:0] value);
+    bit [63:0] response;
+    bit got;
+    read_expect_t earlier;
+    for (int tries = 0; tries < 4; tries++) begin
+      earlier = u_core.model.read_expect(address);
+      u_ring.transact(make_flit(OP_READ, NODE, MASTER, address, 0), response, got);
+      if (got && flit_opcode(response) == OP_READ_RESPONSE) begin
+        value = flit_data(response);
+        check_read(address, value, earlier, u_core.model.read_expect(address));
+        return;
+      end
+      u_ring.wait_cycles(2);
+    end
+    value = 0;
+    fail($sformatf("read of %h never carried out", address));
+  endtask
+
+  // An L write starts a pass. The model ends it PASS_MAX cycles later, and an epoch boundary
+  // before then would leave the model without the builder's state, so a pass that would meet
+  // one waits for the pass after it instead.
+  task automatic new_pass(bit [15:0] latency);
+    if (next_boundary() - u_core.model.cycle < PASS_MAX + 400) begin
+      u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    end
+    restart_build(latency, '1);
+    u_core.wait_cycles(PASS_MAX + 40);
+  endtask
+
+  // the end of a pass as the ports show it: a valid copy again after an L write cleared both
+  task automatic wait_pass_end();
+    bit [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(REG_BUILD_STATE, value);
+      polls++;
+    end while (value[2:1] == 0 && polls < 100);
+    if (value[2:1] == 0) fail("no pass ended after an L write");
+  endtask
+
+  // each bit that both latencies give the same value must read that value
+  task automatic expect_settled_misses(string what);
+    bit [31:0] value;
+    bit [15:0] settled;
+    settled = ~(FIRST_MISSES ^ SECOND_MISSES);
+    reg_read(REG_WINDOW_MISS, value);
+    if (((value[15:0] ^ FIRST_MISSES) & settled) != 0) begin
+      fail($sformatf("%s: WINDOW_MISS %h, expected %h in bits %h", what, value, FIRST_MISSES, settled));
+    end
+  endtask
+
+  // ECO 1 (WINDOW_MISS and STATUS bit 6): misses set, kept and cleared by passes at two values of
+  // L, the W1C clear and the interrupt, passes stopped by L writes, stale records, and a core
+  // reset in mid-pass
+  task automatic test_window_miss();
+    bit [31:0] value;
+    string sweep;
+    int latency;
+    bit [14:0] epoch;
+    power_up();
+    reg_write(REG_EPOCH_LENGTH, 5000);
+    reg_write(REG_AGE_LIMIT, 100);
+
+    // a pass after the marking finds no live record; L is written once the table is marked,
+    // because a pass that it starts earlier may meet records that are not yet marked
+    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + MARK_SLACK);
+    new_pass(FIRST_LATENCY);
+    expect_window_miss(0, "no live record");
+    expect_miss_status(0, "no live record");
+
+    // sources with every record outside the window (edges included), with some inside, and none
+    latency = FIRST_LATENCY;
+    add_probe(0, 0, latency - D_MIN);
+    add_probe(0, 1, latency + 50);
+    add_probe(1, 5, latency - 50);
+    add_probe(1, 6, latency + 50);
+    add_probe(2, 3, latency + 50);
+    add_probe(4, 17, latency - D_MAX);
+    add_probe(4, 18, latency + 50);
+    add_probe(5, 21, latency - 20);
+    add_probe(6, 44, latency - D_MAX - 1);
+    add_probe(7, 63, latency - D_MIN + 1);
+    add_probe(8, 30, 300);
+    add_probe(10, 9, latency - 10);
+    add_probe(11, 50, 65000);
+    add_probe(12, 2, 0);
+    add_probe(13, 12, latency - 30);
+    add_probe(13, 13, 100);
+    add_probe(15, 37, latency + 40);
+    send_probes();
+
+    // the pass after the next swap sets their bits and STATUS bit 6, which interrupts only
+    // through its own enable
+    u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    expect_window_miss(FIRST_MISSES, "records at the first latency");
+    for (int s = 0; s < 16; s++) reg_check_known(REG_SOURCE_RANGE + 16'(s));
+    reg_expect(REG_SOURCE_RANGE + 16'd3, 32'h0000_FFFF, "source range of an unused source");
+    reg_expect(REG_SOURCE_RANGE + 16'd9, 32'h0000_FFFF, "source range of an unused source");
+    reg_expect(REG_SOURCE_RANGE + 16'd14, 32'h0000_FFFF, "source range of an unused source");
+    expect_miss_status(1, "first misses");
+    expect_irq(0, "window_miss with no enable");
+    reg_write(REG_IRQ_ENABLE, 32'h37);
+    expect_irq(0, "window_miss with the other enables");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
+    reg_expect(REG_IRQ_ENABLE, 32'h40, "interrupt enables");
+    expect_irq(1, "window_miss with its enable");
+
+    // after a clear, misses that persist through another pass do not set the bit again
+    reg_write(REG_STATUS, 32'h40);
+    expect_miss_status(0, "after its clear");
+    expect_irq(0, "after the clear");
+    new_pass(FIRST_LATENCY);
+    expect_window_miss(FIRST_MISSES, "the same records in a later pass");
+    expect_miss_status(0, "misses that persist");
+    expect_irq(0, "misses that persist");
+
+    // at the second latency sources 2, 7 and 15 have a path: their bits fall, which sets nothing
+    new_pass(SECOND_LATENCY);
+    expect_window_miss(SECOND_MISSES, "records at the second latency");
+    expect_miss_status(0, "bits that fell");
+    expect_irq(0, "bits that fell");
+
+    // back at the first latency the three bits rise again, and STATUS bit 6 with them
+    new_pass(FIRST_LATENCY);
+    expect_window_miss(FIRST_MISSES, "records at the first latency again");
+    expect_miss_status(1, "bits that rose again");
+    expect_irq(1, "bits that rose again");
+    reg_write(REG_STATUS, 32'h40);
+    expect_miss_status(0, "after the second clear");
+
+    // An L write stops the running pass without a hand-off, so each bit keeps its value until
+    // the new pass reaches its source. Reads just after each of two writes may find a bit at its
+    // value before the writes or at the value of either latency, and the bits that both
+    // latencies give the same value can read only that.
+    if (next_boundary() - u_core.model.cycle < PASS_MAX + 800) u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    enable_links(0);
+    reg_write(REG_FABRIC_LATENCY, SECOND_LATENCY);
+    expect_settled_misses("a pass at the second latency");
+    reg_write(REG_FABRIC_LATENCY, FIRST_LATENCY);
+    expect_settled_misses("a pass that stopped one at the second latency");
+    enable_links('1);
+    u_core.wait_cycles(PASS_MAX + 40);
+    expect_window_miss(FIRST_MISSES, "after the stopped pass");
+    reg_write(REG_STATUS, 32'h40);
+    expect_miss_status(0, "a clear after the stopped pass");
+
+    // A source whose only path is stale has none, and one whose records are all stale is unused.
+    // A probe gives source 2 a path in one epoch, and its bit falls at the next swap; in the epoch
+    // after it, AGE_LIMIT 0 leaves only that epoch's records, and source 2 misses again with a new
+    // record outside the window while every other source is unused.
+    u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    add_probe(2, 7, latency - 20);
+    send_probes();
+    u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    epoch = u_core.model.epoch;
+    expect_window_miss(FIRST_MISSES & ~16'h0004, "a path of source 2 in the window");
+    expect_miss_status(0, "a bit that fell at a swap");
+    reg_write(REG_AGE_LIMIT, 0);
+    add_probe(2, 8, latency + 45);
+    send_probes();
+    new_pass(FIRST_LATENCY);
+    if (u_core.model.epoch != epoch) fail("bench scenario: the stale records' pass fell in the next epoch");
+    expect_window_miss(16'h0004, "stale records");
+    expect_miss_status(1, "source 2 with a stale path");
+    reg_expect(REG_SOURCE_RANGE + 16'd6, 32'h0000_FFFF, "source range of a source with stale records");
+    reg_expect(REG_SOURCE_RANGE + 16'd2, {16'(latency + 45), 16'(latency + 45)}, "source range of source 2");
+    reg_write(REG_AGE_LIMIT, 100);
+    reg_write(REG_STATUS, 32'h40);
+
+    // The set of STATUS bit 6 wins over a clear in the same cycle. That cycle follows from the
+    // order of the pass, which the ports do not show, so the bench cannot place a clear in it.
+    // The clear is swept across the pass that raises bit 2 instead: a clear before the L write
+    // leaves the bit set, one after the pass has ended clears it, and those between may do
+    // either. Epochs of 65,536 cycles keep swaps out of the sweep.
+    reg_write(REG_EPOCH_LENGTH, 0);
+    u_core.wait_until(next_boundary() + PASS_MAX + 20);
+    enable_links(0);
+    sweep = "";
+    for (int k = -1; k <= SWEEP_POINTS; k++) begin
+      reg_write(REG_FABRIC_LATENCY, SECOND_LATENCY);
+      wait_pass_end();
+      reg_write(REG_STATUS, 32'h40);
+      reg_write(REG_FABRIC_LATENCY, FIRST_LATENCY);
+      if (k >= 0 && k < SWEEP_POINTS) begin
+        u_ring.wait_cycles(SWEEP_STEP * k);
+        reg_write(REG_STATUS, 32'h40);
+      end
+      wait_pass_end();
+      if (k == SWEEP_POINTS) reg_write(REG_STATUS, 32'h40);
+      reg_read(REG_WINDOW_MISS, value);
+      if (value != 32'h0004) fail($sformatf("WINDOW_MISS %h in the sweep, expected 0004", value));
+      reg_read(REG_STATUS, value);
+      sweep = {sweep, value[STATUS_WINDOW_MISS] ? "1" : "0"};
+      if (k < 0 && !value[STATUS_WINDOW_MISS]) fail("STATUS bit 6 clear after a rise that followed its clear");
+      if (k == SWEEP_POINTS && value[STATUS_WINDOW_MISS]) fail("STATUS bit 6 set after a clear that followed the pass");
+    end
+    $display("window_miss clear sweep: %s", sweep);
+    enable_links('1);
+    u_core.wait_cycles(PASS_MAX + 40);
+
+    // a core reset in mid-pass clears WINDOW_MISS, STATUS bit 6 and IRQ_ENABLE bit 6
+    new_pass(SECOND_LATENCY);
+    reg_write(REG_STATUS, 32'h40);
+    new_pass(FIRST_LATENCY);
+    expect_window_miss(16'h0004, "before the core reset");
+    expect_miss_status(1, "before the core reset");
+    expect_irq(1, "before the core reset");
+    enable_links(0);
+    reg_write(REG_FABRIC_LATENCY, SECOND_LATENCY);
+    core_reset();
+    u_ring.wait_cycles(6);
+    reg_read_served(REG_WINDOW_MISS, value);
+    if (value != 0) fail($sformatf("WINDOW_MISS %h after a core reset", value));
+    reg_read_served(REG_STATUS, value);
+    if (value[STATUS_WINDOW_MISS]) fail($sformatf("STATUS %h after a core reset", value));
+    reg_read_served(REG_IRQ_ENABLE, value);
+    if (value != 0) fail($sformatf("IRQ_ENABLE %h after a core reset", value));
+    expect_irq(0, "after the core reset");
+    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + MARK_SLACK + PASS_START_MAX + PASS_MAX + 20);
+    expect_window_miss(0, "the first pass after the core reset");
+    expect_miss_status(0, "the first pass after the core reset");
+  endtask
+
+  function automatic bit unused_address(bit [15:0] address);
+    int offset;
+    if (address <= REG_DEPTH || (address >= REG_STATUS && address <= REG_WINDOW_MISS) ||
+        (address >= REG_PATH_SELECT && address <= REG_PATH_STATE) ||
+        (address >= REG_SOURCE_RANGE && address < REG_SOURCE_RANGE + 16)) begin
+      return 0;
+    end
+    if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 16'h0400) begin
+      offset = int'(address[7:0]);
+      return !(offset == OFFSET_LINK_ENABLE || (offset >= OFFSET_DROPS && offset < OFFSET_DROPS + 16 && offset % 4 != 3));
+    end
+    return 1;
+  endfunction
+
+  task automatic check_address(bit [15:0] address, bit [15:0] misses);
+    bit [31:0] value;
+    reg_read(address, value);
+    if (address == REG_WINDOW_MISS) begin
+      if (value != 32'(misses)) fail($sformatf("WINDOW_MISS %h, expected %h", value, misses));
+    end else if (unused_address(address) && value != 0) begin
+      fail($sformatf("unused address %h read %h", address, value));
+    end
+  endtask
+
+  // ECO 1: every top address from 0x0000 to 0x003F and the 16 addresses one bit away from
+  // WINDOW_MISS, with WINDOW_MISS not zero and the registers around it at other values
+  task automatic test_register_map();
+    power_up();
+    reg_write(REG_FABRIC_LATENCY, FIRST_LATENCY);
+    reg_write(REG_AGE_LIMIT, 32'h0123);
+    reg_write(REG_RESTART_SHIFT, 32'h5);
+    enable_links('1);
+    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + 120);
+    add_probe(4, 9, 100);
+    add_probe(13, 40, 2000);
+    add_probe(13, 41, 1500);
+    add_probe(1, 1, FIRST_LATENCY - 10);
+    send_probes();
+    restart_build(FIRST_LATENCY, '1);
+    u_core.wait_cycles(PASS_MAX + 40);
+    reg_write(REG_IRQ_ENABLE, 32'h55);
+    reg_write(REG_PATH_SELECT, 32'(13 * 64 + 41));
+    reg_write(REG_WINDOW_MISS, 32'hFFFF_FFFF);
+    expect_window_miss(16'h2010, "sources 4 and 13 with no path");
+    for (int a = 0; a < 16'h40; a++) check_address(16'(a), 16'h2010);
+    for (int b = 0; b < 16; b++) check_address(REG_WINDOW_MISS ^ (16'd1 << b), 16'h2010);
+  endtask
+
 endmodule

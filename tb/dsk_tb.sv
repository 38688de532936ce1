module dsk_tb;

  import dsk_pkg::*;
  import dsk_model_pkg::*;
  import dsk_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime WATCHDOG = 400us;
  localparam realtime LONG_WATCHDOG = 2500us;

  // clocks and resets
  real core_period = 0.941;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  logic [15:0] link_valid;
  logic [1599:0] link_data;
  logic [15:0] egress_valid;
  logic [1599:0] egress_data;
  logic lookup_req_valid;
  logic [8:0] lookup_req_flow;
  logic lookup_rsp_valid;
  logic [63:0] lookup_rsp_mask;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [39:0] scan_in = 0;
  logic [39:0] scan_out;

  logic domain_reset;
  logic irq_value;
  logic irq_known;
  logic [63:0] irq_since;

  string test_name = "workload";
  realtime window_start = 0;
  realtime window_end = 0;

  dsk_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_flow(lookup_req_flow),
    .lookup_rsp_valid(lookup_rsp_valid),
    .lookup_rsp_mask(lookup_rsp_mask),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_irq(ring_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dsk_tb_core u_core (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_flow(lookup_req_flow),
    .lookup_rsp_valid(lookup_rsp_valid),
    .lookup_rsp_mask(lookup_rsp_mask),
    .domain_reset(domain_reset),
    .irq_value(irq_value),
    .irq_known(irq_known),
    .irq_since(irq_since)
  );

  dsk_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_domain_reset(domain_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_irq(ring_irq),
    .irq_value(irq_value),
    .irq_known(irq_known),
    .irq_since(irq_since)
  );

  // the core period comes last on the command line
  initial begin : core_clock
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = core_period * 0.5 * 1ns;
    low = core_period * 1ns - high;
    #(0.3ns);
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  initial begin : ring_clock
    #(1.1ns);
    forever begin
      ring_clk = 1;
      #(2.5ns);
      ring_clk = 0;
      #(2.5ns);
    end
  end

  initial begin : watchdog
    #(1ns);
    #((test_name == "init_discards") ? LONG_WATCHDOG - 1ns : WATCHDOG - 1ns);
    fail("watchdog: the run did not finish");
    finish();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("TEST %s DELAY_DEPTH %0d", test_name, DELAY_DEPTH);
    case (test_name)
      "workload": test_workload();
      "delay_line": test_delay_line();
      "wrap": test_wrap();
      "probes": test_probes();
      "build": test_build();
      "epoch": test_epoch();
      "stale": test_stale();
      "ring": test_ring();
      "resets": test_resets();
      "crossing": test_crossing();
      "random": test_random();
      "write_back": test_write_back();
      "init_discards": test_init_discards();
      default: begin
        fail($sformatf("bench: unknown test %s", test_name));
        $fatal(1, "bench failed");
      end
    endcase
    finish();
  end

  task automatic finish();
    u_core.wait_cycles(4);
    $display("SUMMARY %0d core cycles, %0d egress words, %0d drops, %0d late, %0d probe discards, %0d swaps",
             u_core.model.cycle, u_core.egress_words, total_count(0), total_count(1), total_count(2), u_core.model.swaps);
    $display("SUMMARY lookups: %0d checked, %0d unknown; egress: %0d link cycles unknown",
             u_core.lookups_known, u_core.lookups_unknown, u_core.egress_unknown);
    $display("SUMMARY ring: %0d served, %0d busy, %0d error, %0d forwarded",
             u_ring.served_count, u_ring.busy_count, u_ring.error_count, u_ring.forwarded_count);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
      $fatal(1, "bench failed");
    end
    forever @(u_core.cycle_done);
  endtask

  // events counted by the model since the last reset
  function automatic longint total_count(int kind);
    longint total;
    total = 0;
    for (int i = 0; i < LINKS; i++) begin
      case (kind)
        0: total += u_core.model.link[i].drops.total;
        1: total += u_core.model.link[i].late.total;
        default: total += u_core.model.link[i].discards.total;
      endcase
    end
    return total;
  endfunction

  // resets

  // low across 8 rising core edges and 4 rising ring edges, the minimum
  task automatic hold_core_reset();
    int core_edges;
    int ring_edges;
    core_edges = 0;
    ring_edges = 0;
    fork
      begin
        while (core_edges < 8) begin
          @(posedge core_clk);
          core_edges++;
        end
      end
      begin
        while (ring_edges < 4) begin
          @(posedge ring_clk);
          ring_edges++;
        end
      end
    join
    @(negedge core_clk);
    #(10ps);
    core_rst_n = 1;
  endtask

  task automatic hold_ring_reset();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    #(10ps);
    ring_rst_n = 1;
  endtask

  // the lookups in the last reset cycle and the first cycle after it
  task automatic lookups_around_reset_end();
    longint release_cycle;
    release_cycle = u_core.model.cycle;
    if (u_core.release_edges > 1) u_core.plan_lookup(release_cycle + u_core.release_edges - 1, 9'($urandom()));
    u_core.plan_lookup(release_cycle + u_core.release_edges, 9'($urandom()));
  endtask

  task automatic assert_core_reset(int offset_ps);
    @(negedge core_clk);
    #(offset_ps * 1ps);
    core_rst_n = 0;
  endtask

  task automatic assert_ring_reset(int offset_ps);
    @(negedge ring_clk);
    #(offset_ps * 1ps);
    ring_rst_n = 0;
  endtask

  task automatic core_reset();
    assert_core_reset($urandom_range(400, 10));
    hold_core_reset();
    lookups_around_reset_end();
    wait_reset_end();
  endtask

  task automatic ring_reset();
    assert_ring_reset($urandom_range(2400, 10));
    hold_ring_reset();
    wait_reset_end();
  endtask

  task automatic both_resets();
    fork
      begin
        assert_core_reset($urandom_range(400, 10));
        hold_core_reset();
        lookups_around_reset_end();
      end
      begin
        assert_ring_reset($urandom_range(2400, 10));
        hold_ring_reset();
      end
    join
    wait_reset_end();
  endtask

  task automatic wait_reset_end();
    while (u_core.in_reset || u_ring.in_reset) begin
      @(u_core.cycle_done);
    end
  endtask

  // both resets from time zero at their minimum length
  task automatic power_up();
    #(0.05ns);
    core_rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        hold_core_reset();
        lookups_around_reset_end();
      end
      hold_ring_reset();
    join
    wait_reset_end();
    u_ring.wait_cycles(2);
  endtask

  // register access

  function automatic void check_read(bit [15:0] address, bit [31:0] value, read_expect_t earlier, read_expect_t later);
    bit [31:0] known;
    longint low;
    longint high;
    longint offset;
    longint span;
    bit matched;
    if (later.is_options) begin
      matched = (later.count == 0);
      for (int i = 0; i < later.count; i++) begin
        if (((value ^ later.option_value[i]) & later.option_known[i]) == 0) matched = 1;
      end
      if (!matched) begin
        fail($sformatf("register %h read %h, expected %h (bits %h)%s", address, value, later.option_value[0],
                       later.option_known[0], (later.count > 1) ? $sformatf(" or %h (bits %h)", later.option_value[1],
                       later.option_known[1]) : ""));
      end
      return;
    end
    if (earlier.is_range && later.is_range) begin
      if (earlier.modulus != 0) begin
        span = (later.hi - earlier.lo + earlier.modulus) % earlier.modulus;
        offset = (longint'(value) - earlier.lo + earlier.modulus) % earlier.modulus;
        if (offset > span) begin
          fail($sformatf("register %h read %0d, expected %0d to %0d", address, value, earlier.lo, later.hi % earlier.modulus));
        end
      end else begin
        low = (earlier.lo < later.lo) ? earlier.lo : later.lo;
        high = (earlier.hi > later.hi) ? earlier.hi : later.hi;
        if (longint'(value) < low || longint'(value) > high) begin
          fail($sformatf("register %h read %0d, expected %0d to %0d", address, value, low, high));
        end
      end
      return;
    end
    if (earlier.is_range || later.is_range) begin
      return;
    end
    known = earlier.known & later.known & ~(earlier.value ^ later.value);
    if (((value ^ later.value) & known) != 0) begin
      fail($sformatf("register %h read %h, expected %h (bits %h)", address, value, later.value, known));
    end
  endfunction

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [5:0] source = MASTER);
    bit [63:0] response;
    bit got;
    longint issue;
    issue = u_core.model.cycle;
    u_core.model.write_issue(address, data);
    forever begin
      u_ring.transact(make_flit(OP_WRITE, NODE, source, address, data), response, got);
      if (got && flit_opcode(response) == OP_BUSY) begin
        u_ring.wait_cycles(2);
        continue;
      end
      break;
    end
    if (got && flit_opcode(response) == OP_WRITE_RESPONSE) begin
      u_core.model.write_done(address, data, issue);
      if (address == REG_CHIP_TIME) begin
        u_core.note_chip_load(data[15:0], issue, u_core.model.cycle);
      end
    end else begin
      u_core.model.write_dropped(address);
    end
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value, input bit check = 1, input bit [5:0] source = MASTER);
    bit [63:0] response;
    bit got;
    read_expect_t earlier;
    read_expect_t later;
    earlier = u_core.model.read_expect(address);
    forever begin
      u_ring.transact(make_flit(OP_READ, NODE, source, address, 0), response, got);
      if (got && flit_opcode(response) == OP_BUSY) begin
        u_ring.wait_cycles(2);
        continue;
      end
      break;
    end
    value = flit_data(response);
    if (!got || flit_opcode(response) != OP_READ_RESPONSE) begin
      return;
    end
    later = u_core.model.read_expect(address);
    if (check) begin
      check_read(address, value, earlier, later);
    end
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  // a read that the model must predict in full
  task automatic reg_read_known(bit [15:0] address, output bit [31:0] value);
    read_expect_t expected;
    expected = u_core.model.read_expect(address);
    if (expected.is_options ? expected.count != 1 : (!expected.is_range && expected.known != '1)) begin
      fail($sformatf("bench scenario: register %h is not predictable here (bits %h)", address, expected.known));
    end
    reg_read(address, value);
  endtask

  task automatic reg_check_known(bit [15:0] address);
    bit [31:0] value;
    reg_read_known(address, value);
  endtask

  // the builder's state must be known where a test checks masks
  function automatic void expect_certain(string where);
    if (u_core.model.build_lost) begin
      fail($sformatf("bench scenario: the model lost the builder before %s", where));
    end
  endfunction

  // a read whose value the test checks itself
  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value, 0);
    if (value !== expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
    end
  endtask

  // select a record and read both of its registers, which the model must predict in full
  task automatic read_record(int source, int path, output bit [31:0] latency, output bit [31:0] state);
    reg_write(REG_PATH_SELECT, 32'(source * 64 + path));
    reg_read_known(REG_PATH_LATENCY, latency);
    reg_read_known(REG_PATH_STATE, state);
  endtask

  // the same against values worked out by hand, which the model must give too; a record that is not
  // live defines only its live flag
  task automatic expect_record(int source, int path, bit live, int least = 0, int greatest = 0, int filter = 0,
                               int epoch = 0);
    bit [31:0] latency;
    bit [31:0] state;
    bit [31:0] known;
    read_expect_t predicted [2];
    reg_write(REG_PATH_SELECT, 32'(source * 64 + path));
    predicted[0] = u_core.model.read_expect(REG_PATH_LATENCY);
    predicted[1] = u_core.model.read_expect(REG_PATH_STATE);
    latency = {16'(greatest), 16'(least)};
    state = {live, 15'(epoch), 16'(filter)};
    known = live ? '1 : 32'h8000_0000;
    if (predicted[1].count != 1 || ((predicted[1].option_value[0] ^ state) & known) != 0 ||
        (live && (predicted[0].count != 1 || predicted[0].option_value[0] != latency))) begin
      fail($sformatf("bench: the model predicts record (%0d, %0d) as %h %h, the test as %h %h", source, path,
                     predicted[0].option_value[0], predicted[1].option_value[0], latency, state));
    end
    reg_read_known(REG_PATH_LATENCY, latency);
    reg_read_known(REG_PATH_STATE, state);
    if (state[31] != live) begin
      fail($sformatf("record (%0d, %0d) live %b, expected %b", source, path, state[31], live));
    end else if (live && (latency != {16'(greatest), 16'(least)} || state[30:0] != {15'(epoch), 16'(filter)})) begin
      fail($sformatf("record (%0d, %0d) min %0d max %0d filtered %0d epoch %0d, expected %0d %0d %0d %0d", source, path,
                     latency[15:0], latency[31:16], state[15:0], state[30:16], least, greatest, filter, epoch));
    end
  endtask

  // a select whose record may be changing, checked against every state it had since the select
  task automatic check_record(int source, int path);
    reg_write(REG_PATH_SELECT, 32'(source * 64 + path));
    reg_check(REG_PATH_LATENCY);
    reg_check(REG_PATH_STATE);
  endtask

  task automatic enable_links(bit [15:0] mask);
    for (int k = 0; k < 4; k++) begin
      reg_write(slice_address(k, OFFSET_LINK_ENABLE), 32'(mask[4 * k +: 4]));
    end
  endtask

  task automatic check_counters();
    for (int i = 0; i < LINKS; i++) begin
      reg_check(counter_address(i, OFFSET_DROPS));
      reg_check(counter_address(i, OFFSET_LATE));
      reg_check(counter_address(i, OFFSET_PROBE_DISCARDS));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < LINKS; i++) begin
      reg_write(counter_address(i, OFFSET_DROPS), $urandom());
      reg_write(counter_address(i, OFFSET_LATE), $urandom());
      reg_write(counter_address(i, OFFSET_PROBE_DISCARDS), $urandom());
    end
  endtask

  function automatic longint next_boundary();
    return u_core.model.cycle + u_core.model.epoch_remaining;
  endfunction

  task automatic wait_swaps(int count);
    while (u_core.model.swaps < count) begin
      u_core.wait_cycles(1);
    end
  endtask

  // probes spread over the links, one a link every 70 cycles
  typedef struct {
    int source;
    int path;
    int latency;
  } probe_t;

  probe_t probe_list [$];

  function automatic void add_probe(int source, int path, int latency);
    probe_list.push_back('{source: source, path: path, latency: latency});
  endfunction

  task automatic send_probes(bit [15:0] links = '1);
    probe_t probes [$];
    longint start;
    int slot [LINKS];
    int index;
    int link_index;
    probes = probe_list;
    probe_list.delete();
    start = u_core.model.cycle + 4;
    for (int i = 0; i < LINKS; i++) slot[i] = 0;
    link_index = 0;
    foreach (probes[k]) begin
      while (!links[link_index]) link_index = (link_index + 1) % LINKS;
      u_core.send_probe(link_index, start + 70 * slot[link_index], probes[k].latency, 4'(probes[k].source), 6'(probes[k].path));
      slot[link_index]++;
      link_index = (link_index + 1) % LINKS;
    end
    index = 0;
    for (int i = 0; i < LINKS; i++) begin
      if (slot[i] > index) index = slot[i];
    end
    u_core.wait_until(start + 70 * index + 8);
  endtask

  // the build restarts when L is written, which needs the links off
  task automatic restart_build(bit [15:0] latency, bit [15:0] links);
    enable_links(0);
    reg_write(REG_FABRIC_LATENCY, latency);
    enable_links(links);
  endtask

  // lookups of one source around a boundary change at most once; returns the first request that saw the new mask
  function automatic longint switch_cycle(longint boundary, int source, int span = 40);
    bit [63:0] previous;
    bit have;
    longint changed;
    int changes;
    changes = 0;
    have = 0;
    changed = -1;
    foreach (u_core.lookup_log[i]) begin
      if (u_core.lookup_log[i].cycle < boundary - span || u_core.lookup_log[i].cycle > boundary + span) continue;
      if (int'(u_core.lookup_log[i].flow[8:5]) != source) continue;
      if (have && u_core.lookup_log[i].mask !== previous) begin
        changes++;
        changed = u_core.lookup_log[i].cycle;
      end
      previous = u_core.lookup_log[i].mask;
      have = 1;
    end
    if (changes > 1) begin
      fail($sformatf("lookups of source %0d changed %0d times around boundary %0d", source, changes, boundary));
    end
    return changed;
  endfunction

  // tests

  localparam bit [15:0] UNUSED [21] = '{16'h0006, 16'h0007, 16'h000D, 16'h000E, 16'h0013, 16'h001F, 16'h0030, 16'h0FFF,
                                        16'h1001, 16'h100F, 16'h1013, 16'h101F, 16'h1020, 16'h10FF, 16'h1113,
                                        16'h1201, 16'h13FF, 16'h1400, 16'h2000, 16'h8000, 16'hFFFF};
  localparam bit [3:0] OTHER_OPCODES [10] = '{4'h0, 4'h3, 4'h4, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hF};

  // R1 (late 0, drops 0 under full load), R3 (lookup in the first cycle after reset);
  // sustained throughput with a lookup every cycle against a built table
  task automatic test_workload();
    bit [31:0] value;
    longint drops;
    longint late;
    real gbps;
    power_up();
    reg_write(REG_FABRIC_LATENCY, 1000);
    enable_links('1);
    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + 120);

    // a path table with paths inside and outside the window
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        add_probe(s, 4 * k + s % 4, (k == 3) ? 1000 - D_MAX - 5 : 1000 - D_MIN - 20 * k);
      end
    end
    send_probes();
    restart_build(1000, '1);
    wait_swaps(1);

    u_core.lookup_every_cycle = 1;
    u_core.traffic = 1;
    u_core.wait_cycles(DELAY_DEPTH + 16);
    u_core.start_counting();
    window_start = $realtime;
    u_core.wait_cycles(2000);
    u_core.counting = 0;
    window_end = $realtime;
    u_core.traffic = 0;
    u_core.wait_lines_empty();
    u_core.lookup_every_cycle = 0;
    u_core.wait_cycles(8);

    drops = 0;
    late = 0;
    for (int i = 0; i < LINKS; i++) begin
      reg_read(counter_address(i, OFFSET_DROPS), value);
      drops += value;
      reg_read(counter_address(i, OFFSET_LATE), value);
      late += value;
    end
    gbps = real'(u_core.counted_words) * 100.0 / (real'(u_core.counted_cycles) * core_period);
    $display("FIGURE egress_gbps %.1f", gbps);
    $display("FIGURE egress_extra_cycles %0d", u_core.extra_max);
    $display("FIGURE lookup_cycles %0d", u_core.lookup_max);
    $display("FIGURE drops %0d", drops);
    $display("FIGURE late %0d", late);
    $display("FIGURE window_start_ns %.1f", window_start);
    $display("FIGURE window_end_ns %.1f", window_end);
    if (u_core.counted_words != 16 * u_core.counted_cycles) begin
      fail($sformatf("window carried %0d words in %0d cycles", u_core.counted_words, u_core.counted_cycles));
    end
  endtask

  // R2 (window edges at DELAY_DEPTH, entry reuse one cycle after the read); collisions, duplicates,
  // late and early words, disabled links, probes and idle words leaving nothing, counters
  task automatic test_delay_line();
    longint start;
    bit [15:0] release_time;
    bit [99:0] word;
    power_up();
    reg_write(REG_FABRIC_LATENCY, 500);
    enable_links('1);

    // each window edge and one beyond, on every link
    start = u_core.model.cycle + 4;
    for (int i = 0; i < LINKS; i++) begin
      void'(u_core.send_data(i, start, D_MIN - 1));
      void'(u_core.send_data(i, start + 1, D_MIN));
      void'(u_core.send_data(i, start + 2, D_MAX));
      void'(u_core.send_data(i, start + 3, D_MAX + 1));
      void'(u_core.send_data(i, start + 4, -1));
      void'(u_core.send_data(i, start + 5, -32768));
      void'(u_core.send_data(i, start + 6, 32767));
      void'(u_core.send_data(i, start + 7, 0));
      void'(u_core.send_data(i, start + 8, D_MAX + 1000));
      void'(u_core.send_data(i, start + 9, D_MIN + 1));
      void'(u_core.send_data(i, start + 10, D_MAX - 1));
    end
    u_core.wait_cycles(DELAY_DEPTH + 24);
    check_counters();

    // same release twice, one cycle apart and many cycles apart
    start = u_core.model.cycle + 4;
    release_time = u_core.send_data(0, start, 20);
    u_core.send_release(0, start + 1, release_time);
    release_time = u_core.send_data(1, start, D_MAX);
    u_core.send_release(1, start + D_MAX - D_MIN, release_time);
    release_time = u_core.send_data(2, start, 50);
    u_core.send_release(2, start + 1, release_time);
    u_core.send_release(2, start + 2, release_time);
    u_core.send_release(2, start + 40, release_time);
    u_core.send_release(2, start + 47, release_time);

    // a duplicate word
    word = make_word(KIND_DATA, 4'd3, 6'd9, u_core.chip_time_at(start) + 16'd30 - u_core.model.fabric_latency, random_payload());
    u_core.plan_word(3, start, word);
    u_core.plan_word(3, start + 1, word);
    u_core.plan_word(3, start + 9, word);

    // an entry written one cycle after its last word was read, and one cycle before
    release_time = u_core.send_data(4, start, D_MIN);
    u_core.send_release(4, start + 4, release_time + 16'(DELAY_DEPTH));
    release_time = u_core.send_data(5, start, D_MIN);
    u_core.send_release(5, start + 3, release_time + 16'(DELAY_DEPTH));
    release_time = u_core.send_data(6, start, 10);
    u_core.send_release(6, start + 11, release_time + 16'(DELAY_DEPTH));

    // four links of a slice with one release leave together; others stay apart
    for (int i = 8; i < 12; i++) begin
      u_core.send_release(i, start + i, u_core.chip_time_at(start) + 16'(D_MAX));
    end
    u_core.send_release(12, start, u_core.chip_time_at(start) + 16'(D_MAX));
    u_core.send_release(13, start, u_core.chip_time_at(start) + 16'(D_MAX - 1));

    // probes, idle and reserved words leave no egress word and count nowhere
    u_core.plan_word(14, start, make_word(KIND_IDLE, 0, 0, u_core.chip_time_at(start) + 16'd20 - u_core.model.fabric_latency, 0));
    u_core.plan_word(14, start + 1, make_word(KIND_RESERVED, 1, 1, u_core.chip_time_at(start) + 16'd20 - u_core.model.fabric_latency, 1));
    u_core.send_probe(14, start + 2, 300, 4'd4, 6'd4);
    void'(u_core.send_data(14, start + 3, D_MIN - 1));
    u_core.wait_cycles(DELAY_DEPTH + 64);
    check_counters();

    // a disabled link takes nothing, and its stored words still leave
    start = u_core.model.cycle + 4;
    void'(u_core.send_data(15, start, D_MAX));
    void'(u_core.send_data(15, start + 1, D_MAX - 30));
    u_core.wait_cycles(8);
    reg_write(slice_address(3, OFFSET_LINK_ENABLE), 32'h7);
    start = u_core.model.cycle + 4;
    void'(u_core.send_data(15, start, 40));
    void'(u_core.send_data(15, start + 1, D_MIN - 1));
    u_core.wait_cycles(DELAY_DEPTH + 16);
    reg_write(slice_address(3, OFFSET_LINK_ENABLE), 32'hF);
    check_counters();

    // every counter of every link past 256: probes, late words, then drops in blocks of one release
    clear_counters();
    start = u_core.model.cycle + 4;
    for (int i = 0; i < LINKS; i++) begin
      for (int n = 0; n < 300; n++) begin
        u_core.send_probe(i, start + n, 300 + i, 4'(i), 6'(i));
        void'(u_core.send_data(i, start + 300 + n, -5 - (n % 7)));
        u_core.send_release(i, start + 600 + n, u_core.chip_time_at(start + 600 + 100 * (n / 100)) + 16'(D_MAX));
      end
    end
    u_core.wait_cycles(900 + DELAY_DEPTH + 24);
    for (int i = 0; i < LINKS; i++) begin
      reg_check_known(counter_address(i, OFFSET_DROPS));
      reg_check_known(counter_address(i, OFFSET_LATE));
      reg_check_known(counter_address(i, OFFSET_PROBE_DISCARDS));
    end

    // a drop, a late word and a discarded probe on one link at a time set their status bits
    u_core.wait_cycles(70);
    reg_write(REG_STATUS, 32'h3F);
    for (int i = 0; i < LINKS; i++) begin
      bit [31:0] value;
      start = u_core.model.cycle + 4;
      release_time = u_core.send_data(i, start, 40);
      u_core.send_release(i, start + 1, release_time);
      void'(u_core.send_data(i, start + 2, D_MIN - 1));
      u_core.send_probe(i, start + 3, 200, 4'(i), 6'(20 + i));
      u_core.send_probe(i, start + 4, 201, 4'(i), 6'(20 + i));
      u_core.wait_cycles(24);
      reg_read(REG_STATUS, value, 0);
      if (value[2:0] != 3'b111) fail($sformatf("status %b after a drop, a late word and a probe discard on link %0d", value[2:0], i));
      reg_write(REG_STATUS, 32'h7);
      reg_read(REG_STATUS, value, 0);
      if (value[2:0] != 3'b000) fail($sformatf("status %b after the clear on link %0d", value[2:0], i));
      u_core.wait_cycles(60);
    end
    check_counters();

    // random mix of every case on all links
    u_core.random_percent = 80;
    u_core.random_probe_percent = 4;
    u_core.traffic = 2;
    u_core.wait_cycles(1500);
    u_core.traffic = 0;
    u_core.wait_lines_empty();
    check_counters();

    // a write clears a counter
    clear_counters();
    check_counters();
    reg_check(REG_STATUS);
  endtask

  // R2: a chip-time wrap under full load, with release times on both sides, loses nothing, and the
  // 16-bit counters then stop at 0xFFFF
  task automatic test_wrap();
    bit [31:0] value;
    power_up();
    reg_write(REG_FABRIC_LATENCY, 65000);
    reg_write(REG_CHIP_TIME, 65536 - 700);
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 1);
    u_core.calibrate(0);
    reg_check(REG_CHIP_TIME);
    enable_links('1);
    u_core.lookup_every_cycle = 1;
    u_core.traffic = 1;
    while (u_core.model.chip_time < 16'd500 || u_core.model.chip_time > 16'd1000) begin
      u_core.wait_cycles(1);
    end
    u_core.traffic = 0;
    u_core.wait_lines_empty();
    u_core.lookup_every_cycle = 0;
    check_counters();
    for (int i = 0; i < LINKS; i++) begin
      if (u_core.model.link[i].drops.hi != 0 || u_core.model.link[i].late.hi != 0) begin
        fail($sformatf("bench: link %0d lost words across the wrap", i));
      end
    end
    reg_read(REG_CHIP_TIME, value);

    saturate_counters();
  endtask

  // The counters stop at 0xFFFF. In each of three rounds every link carries one kind of word in every
  // cycle, and the kind moves on to the next link, so that each counter of every link reaches the limit
  // once. The events go on past it while status bits are cleared, and a counter is cleared at the limit
  // with the link quiet and with the events still going.
  task automatic saturate_counters();
    bit [31:0] value;
    fill_t kinds [3] = '{FILL_LATE, FILL_DROP, FILL_PROBE};
    bit [7:0] offsets [3] = '{OFFSET_LATE, OFFSET_DROPS, OFFSET_PROBE_DISCARDS};
    int quiet;
    int busy;
    reg_write(REG_IRQ_ENABLE, 32'h7);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < LINKS; i++) begin
        u_core.fill[i] = kinds[(i + round) % 3];
      end
      while (!counters_full(round)) begin
        u_core.wait_cycles(256);
      end
      u_core.wait_cycles(200);

      // events past the limit still set the status bits
      reg_write(REG_STATUS, 32'h7);
      u_core.wait_cycles(20);
      reg_read(REG_STATUS, value);
      if (value[2:0] != 3'b111) fail($sformatf("status %b with every counter at its limit", value[2:0]));

      // a clear at the limit on a quiet link, and on a link whose events go on
      quiet = 4 * round;
      busy = 4 * round + 1;
      u_core.fill[quiet] = FILL_NONE;
      u_core.wait_cycles(DELAY_DEPTH + 16);
      reg_write(counter_address(quiet, offsets[(quiet + round) % 3]), $urandom());
      reg_write(counter_address(busy, offsets[(busy + round) % 3]), $urandom());
      u_core.wait_cycles(100);
      for (int i = 0; i < LINKS; i++) begin
        u_core.fill[i] = FILL_NONE;
      end
      u_core.wait_lines_empty();
      for (int i = 0; i < LINKS; i++) begin
        reg_check_known(counter_address(i, offsets[(i + round) % 3]));
      end
      reg_read(counter_address(quiet, offsets[(quiet + round) % 3]), value);
      if (value != 0) fail($sformatf("counter %0d of link %0d read %0d after a clear at the limit", (quiet + round) % 3, quiet, value));
      reg_read(counter_address(busy, offsets[(busy + round) % 3]), value);
      if (value == 0 || value >= 16'hFFFF) begin
        fail($sformatf("counter %0d of link %0d read %0d after a clear at the limit among events", (busy + round) % 3, busy, value));
      end
      check_counters();
      reg_write(REG_STATUS, 32'h7);
      reg_read(REG_STATUS, value);
      if (value[2:0] != 3'b000) fail($sformatf("status %b after the links went quiet", value[2:0]));
    end
  endtask

  // INIT_DISCARDS to 0xFFFF and past it. Chip time may be loaded only while every link is disabled,
  // so each round loads it, enables slice 0 and sends a probe on its four links in every cycle until
  // the marking nears its end. Each link forwards its first probe after the enable and one more 64
  // cycles later, and both meet the marking. A later slice's enable would leave it too short a window.
  task automatic test_init_discards();
    bit [31:0] value;
    int rounds;
    power_up();
    reg_write(REG_FABRIC_LATENCY, 1000);
    reg_write(REG_IRQ_ENABLE, 32'h20);
    rounds = 0;
    while (u_core.model.init_discards.lo < COUNTER_MAX) begin
      marking_round();
      rounds++;
    end
    $display("INIT_DISCARDS at its limit after %0d rounds, %0d cycles", rounds, u_core.model.cycle);

    // reads at the limit between rounds that add more
    for (int n = 0; n < 4; n++) begin
      reg_check_known(REG_INIT_DISCARDS);
      repeat (n + 1) marking_round();
    end
    reg_read(REG_INIT_DISCARDS, value);
    if (value != 16'hFFFF) fail($sformatf("INIT_DISCARDS %0d past its limit", value));

    // the status bit, set again by discards at the limit
    reg_write(REG_STATUS, 32'h20);
    reg_read(REG_STATUS, value);
    if (value[5] != 1'b0) fail("init_discard status bit still set after its clear");
    marking_round();
    reg_read(REG_STATUS, value);
    if (value[5] != 1'b1) fail("init_discard status bit not set by discards at the limit");

    // a clear at the limit outside a marking, then one inside a round
    reg_write(REG_INIT_DISCARDS, $urandom());
    reg_read(REG_INIT_DISCARDS, value);
    if (value != 0) fail($sformatf("INIT_DISCARDS %0d after a clear at its limit", value));
    repeat (2) marking_round();
    marking_round(1);
    reg_check(REG_INIT_DISCARDS);
    reg_write(REG_STATUS, 32'h20);
  endtask

  // one chip time load, with slice 0 sending probes while the marking surely lasts
  task automatic marking_round(bit clear = 0);
    longint stop;
    reg_write(REG_CHIP_TIME, $urandom());
    stop = u_core.model.mark_start_early + MARK_CYCLES - PROBE_UPDATE_ALONE - 8 * PROBE_QUEUE_STEP - 2;
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'hF);
    for (int j = 0; j < 4; j++) u_core.fill[j] = FILL_PROBE;
    if (clear) reg_write(REG_INIT_DISCARDS, $urandom());
    u_core.wait_until(stop);
    for (int j = 0; j < 4; j++) u_core.fill[j] = FILL_NONE;
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'h0);
  endtask

  // each link's counter of this round's kind at the limit for certain
  function automatic bit counters_full(int round);
    for (int i = 0; i < LINKS; i++) begin
      case ((i + round) % 3)
        0: if (u_core.model.link[i].late.lo < COUNTER_MAX) return 0;
        1: if (u_core.model.link[i].drops.lo < COUNTER_MAX) return 0;
        default: if (u_core.model.link[i].discards.lo < COUNTER_MAX) return 0;
      endcase
    end
    return 1;
  endfunction

  // R7 (two probes 30 cycles apart: counter, status bit, interrupt once enabled), R3 (probes while the
  // table is marked after reset), R11 (a chip time load marks the table again); rate limit edges,
  // re-enabled link, sixteen reports in one cycle, path records read over PATH_SELECT, bursts of reports
  // in one bank that fill every probe queue entry from each push of a cycle
  task automatic test_probes();
    longint start;
    bit [31:0] value;
    power_up();
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'h1);

    // probes reaching the table while it is marked are discarded and counted
    start = u_core.model.cycle + 2;
    if (start + PROBE_UPDATE_MAX < u_core.chip_zero_cycle + MARK_CYCLES) begin
      u_core.send_probe(0, start, 100, 4'd1, 6'd1);
    end else begin
      fail("bench: link enable took too long to probe the marking");
    end
    reg_check(REG_BUILD_STATE);
    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + MARK_SLACK + 80);
    reg_check(REG_INIT_DISCARDS);
    reg_check(REG_STATUS);
    reg_check(REG_BUILD_STATE);
    reg_expect(REG_PATH_SELECT, 0, "path select after reset");
    reg_expect(REG_PATH_LATENCY, 0, "path latency after reset");
    reg_expect(REG_PATH_STATE, 0, "path state after reset");

    // two probes 30 cycles apart: one discard, its status bit, and the interrupt once enabled
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'hF);
    start = u_core.model.cycle + 4;
    u_core.send_probe(2, start, 200, 4'd2, 6'd5);
    u_core.send_probe(2, start + 30, 210, 4'd2, 6'd6);
    u_core.wait_cycles(40);
    reg_expect(counter_address(2, OFFSET_PROBE_DISCARDS), 1, "probe 30 cycles after the last");
    reg_check(REG_STATUS);
    u_ring.wait_cycles(8);
    if (ring_irq !== 1'b0) fail("interrupt raised with no enable");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    u_ring.wait_cycles(8);
    if (ring_irq !== 1'b1) fail("probe discard did not raise the enabled interrupt");
    reg_write(REG_STATUS, 32'h4);
    u_ring.wait_cycles(8);
    if (ring_irq !== 1'b0) fail("interrupt stayed up after the status bit was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // the limit counts from the last forwarded probe: 63 cycles discards, 64 forwards
    start = u_core.model.cycle + 4;
    u_core.send_probe(3, start, 400, 4'd3, 6'd0);
    u_core.send_probe(3, start + 63, 401, 4'd3, 6'd1);
    u_core.send_probe(1, start, 406, 4'd3, 6'd6);
    u_core.send_probe(1, start + 1, 407, 4'd3, 6'd7);
    u_core.wait_cycles(70);
    reg_check(counter_address(3, OFFSET_PROBE_DISCARDS));
    reg_check(counter_address(1, OFFSET_PROBE_DISCARDS));
    start = u_core.model.cycle + 4;
    u_core.send_probe(3, start, 402, 4'd3, 6'd2);
    u_core.send_probe(3, start + 64, 403, 4'd3, 6'd3);
    u_core.wait_cycles(70);
    reg_check(counter_address(3, OFFSET_PROBE_DISCARDS));
    start = u_core.model.cycle + 4;
    u_core.send_probe(3, start, 404, 4'd3, 6'd4);
    u_core.send_probe(3, start + 30, 405, 4'd3, 6'd5);
    u_core.send_probe(3, start + 64, 408, 4'd3, 6'd10);
    u_core.send_probe(3, start + 127, 409, 4'd3, 6'd11);
    u_core.wait_cycles(130);
    reg_check(counter_address(3, OFFSET_PROBE_DISCARDS));

    // the first probe after the link is enabled again is forwarded
    start = u_core.model.cycle + 4;
    u_core.send_probe(1, start, 500, 4'd3, 6'd8);
    u_core.wait_cycles(8);
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'hD);
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'hF);
    u_core.send_probe(1, u_core.model.cycle + 2, 501, 4'd3, 6'd9);
    u_core.wait_cycles(8);
    reg_check(counter_address(1, OFFSET_PROBE_DISCARDS));

    // sixteen links report in one cycle
    enable_links('1);
    start = u_core.model.cycle + 4;
    for (int i = 0; i < LINKS; i++) begin
      u_core.send_probe(i, start + 70, 300 + 7 * i, 4'(i), 6'd33);
      u_core.send_probe(i, start + 140, 600 - 5 * i, 4'(i), 6'd34);
    end
    u_core.wait_cycles(220);

    // the reports land in their records: the source ranges show each latency exactly
    restart_build(400, '1);
    u_core.wait_cycles(PASS_MAX + 40);
    for (int s = 0; s < 16; s++) begin
      reg_check_known(REG_SOURCE_RANGE + 16'(s));
    end
    check_counters();
    reg_check(REG_STATUS);
    path_records();

    // after a chip time load the table is marked again: a record read meanwhile is zero, and probes
    // of four links are counted
    enable_links(0);
    reg_write(REG_CHIP_TIME, 16'd12345);
    reg_write(REG_PATH_SELECT, 32'(11 * 64 + 40));
    reg_read_known(REG_PATH_STATE, value);
    if (value != 0) fail($sformatf("record read while the table is marked: state %h", value));
    reg_write(slice_address(2, OFFSET_LINK_ENABLE), 32'hF);
    for (int i = 8; i < 12; i++) begin
      u_core.plan_word(i, u_core.model.cycle + 2, make_word(KIND_PROBE, 4'd5, 6'(i), 16'($urandom()), 0));
    end
    u_core.wait_cycles(MARK_CYCLES + MARK_SLACK + 80);
    reg_read(REG_INIT_DISCARDS, value);
    if (value != 5) fail($sformatf("INIT_DISCARDS %0d after one probe in each marking and four in the second", value));
    expect_record(11, 40, 0);
    u_core.calibrate(8);
    reg_check(REG_CHIP_TIME);

    // bursts of reports in one bank
    probe_bursts();
    reg_write(REG_INIT_DISCARDS, 32'hFFFF);
    reg_check(REG_INIT_DISCARDS);
    reg_check(REG_STATUS);
  endtask

  // path records: the filtered latency rising and falling, also across most of the 16-bit range,
  // a restart, ageing, a record never probed; selects meet a probe burst and a running pass
  localparam int FILTER_PROBES [9] = '{1000, 1045, 1010, 998, 990, 1100, 40, 65000, 3};

  task automatic path_records();
    bit [14:0] first;
    longint start;
    longint boundary;
    if (next_boundary() - u_core.model.cycle < 100) u_core.wait_until(next_boundary() + 10);
    reg_write(REG_EPOCH_LENGTH, 2500);
    reg_write(REG_AGE_LIMIT, 1);
    reg_write(REG_RESTART_SHIFT, 0);
    reg_write(REG_PATH_SELECT, 32'hFFFF_F000 | 32'(11 * 64 + 40));
    reg_check(REG_PATH_SELECT);

    // epoch e: the filtered latency rises, then falls by less than 8 and by less than 16
    u_core.wait_until(next_boundary() + 20);
    first = u_core.model.epoch;
    start = u_core.model.cycle + 4;
    for (int k = 0; k < 5; k++) u_core.send_probe(0, start + 70 * k, FILTER_PROBES[k], 4'd6, 6'd17);
    u_core.send_probe(1, start, 65000, 4'd6, 6'd18);
    u_core.send_probe(1, start + 70, 100, 4'd6, 6'd18);
    u_core.send_probe(1, start + 140, 100, 4'd6, 6'd18);
    u_core.send_probe(2, start, 700, 4'd11, 6'd40);
    u_core.send_probe(2, start + 70, 760, 4'd11, 6'd40);
    u_core.send_probe(3, start, 900, 4'd12, 6'd9);
    u_core.wait_until(start + 70 * 4 + 60);
    expect_record(6, 17, 1, 990, 1045, 1002, first);
    expect_record(6, 18, 1, 100, 65000, 49788, first);
    expect_record(11, 40, 1, 700, 760, 707, first);
    expect_record(12, 9, 1, 900, 900, 900, first);
    expect_record(13, 50, 0);

    // differences beyond 16 bits signed, both ways
    start = u_core.model.cycle + 4;
    for (int k = 5; k < 9; k++) u_core.send_probe(0, start + 70 * (k - 5), FILTER_PROBES[k], 4'd6, 6'd17);
    u_core.wait_until(start + 70 * 3 + 60);
    expect_record(6, 17, 1, 3, 65000, 7792, first);

    // a select while sixteen reports of one record queue up, which take 64 cycles, is read in time
    start = u_core.model.cycle + 20;
    for (int i = 0; i < LINKS; i++) u_core.send_probe(i, start, 500, 4'd14, 6'd60);
    expect_record(11, 40, 1, 700, 760, 707, first);
    u_core.wait_cycles(40);
    expect_record(14, 60, 1, 500, 500, 500, first);
    if (u_core.model.epoch != first) fail("bench scenario: epoch e ended before its checks");

    // epoch e + 1: min and max of source 11's record restart, and source 12's record is still live
    u_core.wait_until(next_boundary() + 20);
    u_core.send_probe(2, u_core.model.cycle + 4, 650, 4'd11, 6'd40);
    u_core.wait_cycles(70);
    expect_record(11, 40, 1, 650, 650, 650, first + 1);
    expect_record(12, 9, 1, 900, 900, 900, first);

    // selects that meet an update of their own record, at several cycles of the crossing
    for (int k = 0; k < 10; k++) begin
      u_core.send_probe(4 + k % 2, u_core.model.cycle + 6 + 7 * k, 300 + 40 * k, 4'd10, 6'd33);
      check_record(10, 33);
    end
    if (u_core.model.epoch != first + 1) fail("bench scenario: epoch e + 1 ended before its checks");

    // epoch e + 2: selects in the pass that ages the records of epoch e
    boundary = next_boundary();
    u_core.wait_until(boundary + 10);
    expect_record(11, 40, 1, 650, 650, 650, first + 1);
    check_record(12, 9);
    u_core.wait_until(boundary + PASS_MAX + 40);
    expect_record(12, 9, 0);
    expect_record(6, 17, 0);
    expect_record(11, 40, 1, 650, 650, 650, first + 1);

    // both record registers ignore writes
    reg_write(REG_PATH_LATENCY, 32'hFFFF_FFFF);
    reg_write(REG_PATH_STATE, 32'hFFFF_FFFF);
    reg_check_known(REG_PATH_LATENCY);
    reg_check_known(REG_PATH_STATE);
  endtask

  // R1 (paths at both window edges and one just outside, comparisons without wrap), R12 (an L write
  // stops the pass and clears both copies), R11 (a chip time load builds again); swap with lookups
  // in flight
  task automatic test_build();
    longint start;
    bit [31:0] value;
    longint boundary;
    int low;
    int high;
    power_up();
    reg_write(REG_EPOCH_LENGTH, 3000);
    reg_write(REG_FABRIC_LATENCY, 1000);
    enable_links('1);
    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + 120);
    low = 1000 - D_MAX;
    high = 1000 - D_MIN;
    add_probe(3, 0, low);
    add_probe(3, 1, low - 1);
    add_probe(3, 2, high);
    add_probe(3, 3, high + 1);
    add_probe(3, 4, low);
    add_probe(3, 5, low - 1);
    add_probe(3, 6, low);
    add_probe(3, 63, (low + high) / 2);
    add_probe(7, 10, low);
    add_probe(7, 11, high + 1);
    add_probe(12, 40, 65500);
    add_probe(12, 41, 65535);
    add_probe(12, 42, 0);
    add_probe(12, 43, 3);
    add_probe(7, 12, high - 1);
    add_probe(7, 13, low + 1);
    add_probe(3, 4, high);
    add_probe(3, 5, high);
    add_probe(3, 6, high + 1);
    send_probes();
    enable_links(0);
    start = u_core.model.cycle;
    reg_write(REG_FABRIC_LATENCY, 1000);

    // the pass length, to within a register access
    do begin
      reg_read(REG_BUILD_STATE, value);
    end while (value[3] && u_core.model.cycle - start < 4 * PASS_MAX);
    $display("pass length: at most %0d cycles", u_core.model.cycle - start);
    enable_links('1);

    // first swap: the table becomes valid while lookups run every cycle
    u_core.lookup_sources = 16'h1088;
    u_core.log_lookups = 1;
    boundary = next_boundary();
    u_core.wait_until(boundary - 60);
    u_core.lookup_every_cycle = 1;
    observe_swap(boundary, 16'h1088);
    for (int s = 0; s < 16; s++) begin
      reg_check_known(REG_SOURCE_RANGE + 16'(s));
    end
    reg_check(REG_BUILD_STATE);
    reg_check(REG_STATUS);

    // an L write stops the running pass and clears both copies at once
    restart_build(1001, '1);
    reg_check(REG_BUILD_STATE);
    observe_swap(next_boundary(), 16'h1088);
    reg_check(REG_BUILD_STATE);

    // min + D_MAX is computed without wrap
    restart_build(65535, '1);
    observe_swap(next_boundary(), 16'h1088);
    reg_check_known(REG_SOURCE_RANGE + 16'd12);

    // max + D_MIN is computed without wrap
    restart_build(3, '1);
    observe_swap(next_boundary(), 16'h1088);

    // a chip time load marks the table not live and builds again
    enable_links(0);
    u_core.wait_lines_empty();
    reg_write(REG_CHIP_TIME, 16'd40000);
    reg_check(REG_BUILD_STATE);
    observe_swap(next_boundary(), 16'h1088);
    u_core.lookup_every_cycle = 0;
    reg_check(REG_BUILD_STATE);
    for (int s = 0; s < 16; s++) begin
      reg_check_known(REG_SOURCE_RANGE + 16'(s));
    end
    reg_check(REG_STATUS);
  endtask

  // lookups run across a boundary where the model knows both copies
  task automatic observe_swap(longint boundary, bit [15:0] sources);
    if (boundary - u_core.model.cycle < 60) begin
      fail("bench scenario: too close to the boundary");
    end
    u_core.wait_until(boundary - 50);
    expect_certain("a swap");
    u_core.wait_until(boundary + 50);
    expect_certain("the end of a swap");
    for (int s = 0; s < 16; s++) begin
      if (sources[s]) void'(switch_cycle(boundary, s));
    end
  endtask

  // R8: epoch length 5,000 across a chip-time wrap, swaps exactly 5,000 cycles apart, no overrun;
  // then a length of 0
  task automatic test_epoch();
    longint boundary [3];
    longint switched [3];
    bit [15:0] load;
    bit [31:0] value;
    power_up();
    reg_write(REG_EPOCH_LENGTH, 5000);
    reg_write(REG_RESTART_SHIFT, 0);
    load = 16'(65536 - 11500 + u_core.model.cycle - u_core.chip_zero_cycle + 40);
    reg_write(REG_CHIP_TIME, load);
    reg_write(REG_FABRIC_LATENCY, 1000);
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 1);
    u_core.calibrate(0);
    enable_links('1);
    u_core.wait_until(u_core.load_done + MARK_CYCLES + MARK_SLACK + 100);

    // the mask of source 5 turns on, off and on at three swaps
    add_probe(5, 7, 950);
    add_probe(5, 8, 800);
    send_probes();
    restart_build(1000, '1);
    u_core.lookup_sources = 16'h0020;
    u_core.log_lookups = 1;
    u_core.lookup_every_cycle = 1;
    boundary[0] = next_boundary();
    u_core.wait_until(boundary[0] - 800);
    add_probe(5, 7, 1100);
    send_probes();
    u_core.wait_until(boundary[0] + PASS_MAX + 100);
    boundary[1] = next_boundary();
    add_probe(5, 7, 960);
    send_probes();
    u_core.wait_until(boundary[1] + 10);
    boundary[2] = next_boundary();
    u_core.wait_until(boundary[2] + 50);
    u_core.lookup_every_cycle = 0;

    expect_certain("the last swap");
    for (int k = 0; k < 3; k++) begin
      switched[k] = switch_cycle(boundary[k], 5);
      if (switched[k] < 0) fail($sformatf("no swap seen at boundary %0d", k));
    end
    if (switched[1] - switched[0] != 5000 || switched[2] - switched[1] != 5000) begin
      fail($sformatf("swaps %0d and %0d cycles apart", switched[1] - switched[0], switched[2] - switched[1]));
    end
    if (u_core.model.chip_time > 16'd30000) begin
      fail("bench: the chip time did not wrap inside the run");
    end
    reg_check(REG_STATUS);
    reg_check(REG_EPOCH);
    reg_check(REG_BUILD_STATE);

    // EPOCH_LENGTH 0 reads as 0 and acts as 65,536: no boundary in the next 8,192 cycles
    reg_write(REG_EPOCH_LENGTH, 0);
    reg_check(REG_EPOCH_LENGTH);
    boundary[0] = next_boundary();
    u_core.wait_until(boundary[0] + 20);
    reg_read(REG_EPOCH, value);
    u_core.wait_until(boundary[0] + 8192 + 20);
    reg_expect(REG_EPOCH, value, "epoch 8,192 cycles into an epoch of length 0");
    reg_check(REG_EPOCH);
    reg_check(REG_STATUS);
  endtask

  // R9 (a path without probes loses its bit after the age limit and stays clear past a stamp wrap,
  // with one-cycle epochs), R11 (min and max restart with RESTART_SHIFT 1, 0 and 15)
  task automatic test_stale();
    longint boundary;
    longint target;
    longint switched;
    int latency;
    bit [31:0] value;
    bit [31:0] state;
    power_up();
    reg_write(REG_EPOCH_LENGTH, 2500);
    reg_write(REG_AGE_LIMIT, 2);
    reg_write(REG_RESTART_SHIFT, 1);
    reg_write(REG_FABRIC_LATENCY, 1000);
    enable_links('1);
    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + 120);
    u_core.lookup_sources = 16'h0700;
    u_core.log_lookups = 1;
    u_core.lookup_every_cycle = 1;

    // epoch 0
    add_probe(9, 20, 950);
    add_probe(9, 21, 960);
    add_probe(10, 0, 200);
    add_probe(9, 22, 970);
    send_probes();
    restart_build(1000, '1);
    u_core.wait_until(u_core.model.cycle + PASS_MAX + 40);
    reg_check_known(REG_SOURCE_RANGE + 16'd9);
    reg_check_known(REG_SOURCE_RANGE + 16'd10);

    // epochs 1 to 3, probes after each pass: path 21 kept alive, record of source 10 restarted
    for (int epoch = 1; epoch <= 3; epoch++) begin
      boundary = next_boundary();
      observe_swap(boundary, 16'h0200);
      u_core.wait_until(boundary + PASS_MAX + 30);
      reg_check_known(REG_SOURCE_RANGE + 16'd9);
      reg_check_known(REG_SOURCE_RANGE + 16'd10);
      read_record(10, 0, value, state);
      if (epoch == 3) read_record(9, 20, value, state);
      if (epoch == 3) begin
        reg_write(REG_RESTART_SHIFT, 0);
      end
      latency = (epoch == 1) ? 150 : (epoch == 2) ? 180 : 230;
      add_probe(9, 21, 960);
      add_probe(10, 0, latency);
      send_probes();
    end

    // epoch 4: the stale paths are gone; RESTART_SHIFT 15 never restarts
    boundary = next_boundary();
    observe_swap(boundary, 16'h0200);
    u_core.wait_until(boundary + PASS_MAX + 30);
    reg_check_known(REG_SOURCE_RANGE + 16'd9);
    reg_check_known(REG_SOURCE_RANGE + 16'd10);
    reg_write(REG_RESTART_SHIFT, 15);
    add_probe(10, 0, 100);
    add_probe(9, 22, 970);
    send_probes();
    boundary = next_boundary();
    u_core.wait_until(boundary + PASS_MAX + 30);
    reg_check_known(REG_SOURCE_RANGE + 16'd10);
    reg_check_known(REG_SOURCE_RANGE + 16'd9);
    read_record(10, 0, value, state);
    u_core.lookup_every_cycle = 0;

    // one-cycle epochs until the 15-bit stamp of path 22 comes round again
    reg_write(REG_AGE_LIMIT, 60);
    reg_write(REG_EPOCH_LENGTH, 1);
    boundary = next_boundary();
    u_core.wait_until(boundary + 4);
    target = u_core.model.cycle + 32768 + longint'(15'(u_core.model.record[9 * 64 + 22].epoch + 15'd20 - u_core.model.epoch)) - 20;
    if (target - u_core.model.cycle > 32768 + 100) target -= 32768;
    u_core.wait_until(target);
    u_core.model.lose_epoch();
    reg_write(REG_EPOCH_LENGTH, 3000);
    reg_read(REG_EPOCH, value, 0);
    if (15'(value - u_core.model.record[9 * 64 + 22].epoch) > 15'd60) begin
      fail($sformatf("bench: epoch %0d is not within the age limit of the stamp", value));
    end

    // a fresh path shows when the new table is swapped in; the stale ones must stay clear
    add_probe(8, 5, 950);
    send_probes();
    restart_build(1000, '1);
    u_core.lookup_sources = 16'h0300;
    u_core.lookup_every_cycle = 1;
    u_core.log_lookups = 1;
    u_core.lookup_log.delete();
    u_core.wait_cycles(3000 + PASS_MAX + 100);
    u_core.lookup_every_cycle = 0;
    switched = -1;
    foreach (u_core.lookup_log[i]) begin
      if (u_core.lookup_log[i].flow[8:5] == 4'd8 && u_core.lookup_log[i].mask !== 64'd0) begin
        if (u_core.lookup_log[i].mask !== 64'h20) fail($sformatf("source 8 mask %h", u_core.lookup_log[i].mask));
        if (switched < 0) switched = u_core.lookup_log[i].cycle;
      end
      if (u_core.lookup_log[i].flow[8:5] == 4'd9 && u_core.lookup_log[i].mask !== 64'd0) begin
        fail($sformatf("stale path of source 9 came back: mask %h", u_core.lookup_log[i].mask));
      end
    end
    if (switched < 0) fail("no swap after the epoch length was restored");
    reg_expect(REG_SOURCE_RANGE + 16'd9, 32'h0000_FFFF, "source range of the stale source");
    reg_expect(REG_SOURCE_RANGE + 16'd8, {16'd950, 16'd950}, "source range of the fresh source");
    reg_write(REG_PATH_SELECT, 32'(9 * 64 + 22));
    reg_read(REG_PATH_STATE, state);
    if (state[31]) fail("the record of a stale path is live again after its stamp came round");
  endtask

  // R14: a probe between the builder's read of a stale record and its write-back stands; the
  // re-probes of each source are spread over the whole pass, as its order is not seen at the ports
  task automatic test_write_back();
    longint boundary;
    longint start;
    int slot;
    power_up();
    reg_write(REG_EPOCH_LENGTH, 3000);
    reg_write(REG_AGE_LIMIT, 1);
    reg_write(REG_RESTART_SHIFT, 0);
    reg_write(REG_FABRIC_LATENCY, 1000);
    enable_links('1);

    // epoch 1: ten records a source
    boundary = next_boundary();
    u_core.wait_until(boundary + PASS_MAX + 20);
    for (int p = 0; p < 10; p++) begin
      for (int src = 0; src < 16; src++) add_probe(src, p, 900 + 4 * p + src);
    end
    send_probes();
    boundary = next_boundary();
    u_core.wait_until(boundary + PASS_MAX + 20);
    for (int src = 0; src < 16; src++) reg_check_known(REG_SOURCE_RANGE + 16'(src));

    // epoch 3: the pass finds them stale while fresh probes land across it
    boundary = next_boundary();
    u_core.wait_until(boundary - 8);
    start = boundary + 4;
    for (int p = 0; p < 10; p++) begin
      for (int src = 0; src < 16; src++) begin
        slot = 16 * p + src;
        u_core.send_probe(src, start + 4 * slot, 950 + 3 * p + src, 4'(src), 6'(p));
      end
    end
    u_core.wait_until(start + 4 * 160 + 100);
    expect_certain("the write-back race");

    // epoch 4: every record carries its fresh probe
    boundary = next_boundary();
    u_core.wait_until(boundary + PASS_MAX + 20);
    for (int src = 0; src < 16; src++) reg_check_known(REG_SOURCE_RANGE + 16'(src));
    reg_check(REG_STATUS);

    // epochs 5 and 6: the records go stale and each pass writes its stale records back, in odd rows
    // as in even ones, although updates of the sources before had touched those rows
    for (int e = 0; e < 2; e++) begin
      boundary = next_boundary();
      u_core.wait_until(boundary + PASS_MAX + 20);
    end
    for (int src = 0; src < 16; src++) begin
      for (int p = 0; p < 10; p++) check_record(src, p);
    end

    // Reports that arrive just after the builder has read row 0 of a source hold it off row 1
    // until their updates are written, and the write-back of those records must stay cancelled
    // when row 1 is read. Source 2's row 0 is read about 90 cycles into a pass, clear of the
    // epoch boundary, and each pass takes a burst at another cycle around then: four reports to
    // the records of row 0 of source 2, which the burst of the epoch before left live and which
    // are now stale, then eleven to other sources. The records are read before the next pass.
    reg_write(REG_AGE_LIMIT, 0);
    reg_write(REG_EPOCH_LENGTH, 1600);
    for (int o = 76; o <= 106; o++) begin
      boundary = next_boundary();
      if (boundary + o < u_core.model.cycle + 8) boundary += 1600;
      u_core.wait_until(boundary + o - 8);
      start = boundary + o;
      for (int i = 0; i < LINKS - 1; i++) begin
        u_core.send_probe(i, start, 500 + 16 * (o - 100) + i, (i < 4) ? 4'd2 : 4'(i), (i < 4) ? 6'(i) : 6'd20);
      end
      u_core.wait_until(boundary + 400);
      for (int p = 0; p < 4; p++) check_record(2, p);
    end
    reg_check(REG_STATUS);
  endtask

  // bursts of reports in one bank, with a record of that bank selected at a different cycle of
  // each burst: an update that waits for its bank, and a record read while the table's port is
  // busy. The first twelve bursts of sixteen reports create the records; the next twelve, of
  // fifteen, update them while they are live and move the probe queue's start back by one entry
  // each time, so that every entry is filled by each of the four pushes of one cycle.
  task automatic probe_bursts();
    longint start;
    reg_write(REG_EPOCH_LENGTH, 4096);
    reg_write(REG_AGE_LIMIT, 100);
    reg_write(REG_RESTART_SHIFT, 15);
    enable_links('1);
    for (int b = 0; b < 24; b++) begin
      start = u_core.model.cycle + 60;
      if (next_boundary() > start - 40 && next_boundary() < start + 150) start = next_boundary() + 40;
      for (int i = 0; i < LINKS - 1; i++) begin
        u_core.send_probe(i, start, (b < 12) ? 300 + 3 * i + b : 520 - 7 * i + b, 4'(i), 6'(40 + b % 12));
      end
      if (b < 12) u_core.send_probe(15, start + 35, 700 + b, 4'd15, 6'(40 + b));
      if (b % 12 >= 4) begin
        u_core.wait_until(start - 30 + 5 * (b % 12 - 4));
        check_record(15, 36 + b % 12);
      end
      u_core.wait_until(start + 70);
    end
    for (int b = 0; b < 12; b++) begin
      for (int i = 0; i < LINKS; i++) check_record(i, 40 + b);
    end
    check_counters();
    reg_check(REG_STATUS);
  endtask

  // R15 (back-to-back requests busy in their own slots and not carried out, a request behind a
  // waiting response, the first request's own data); reset values, masks, unused addresses,
  // forwarding, the first empty slot, counter and status clears with an event near them, interrupt
  // enables, build overrun
  task automatic test_ring();
    bit [15:0] unused [$];
    bit [15:0] address;
    bit [31:0] value;
    bit [63:0] response;
    bit got;
    int tag [4];
    longint first_empty;
    longint issue;
    longint done;
    int window;
    int seen [2];
    string sweep;
    longint start;
    power_up();

    // every register at its reset value
    for (int a = 0; a < 16'h0D; a++) reg_check(16'(a));
    for (int a = 16'h10; a < 16'h13; a++) reg_check(16'(a));
    for (int s = 0; s < 16; s++) reg_check(REG_SOURCE_RANGE + 16'(s));
    for (int k = 0; k < 4; k++) reg_check(slice_address(k, OFFSET_LINK_ENABLE));
    check_counters();

    // unused addresses read 0 and ignore writes
    foreach (UNUSED[i]) unused.push_back(UNUSED[i]);
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 0, "unused address");
    end

    // each register keeps only its own bits; read-only ones ignore writes
    reg_write(REG_FABRIC_LATENCY, 32'hFFFF_FFFF);
    reg_write(REG_EPOCH_LENGTH, 32'hFFFF_1000);
    reg_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
    reg_write(REG_RESTART_SHIFT, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
    reg_write(REG_DEPTH, 32'hFFFF_FFFF);
    reg_write(REG_BUILD_STATE, 32'hFFFF_FFFF);
    reg_write(REG_EPOCH, 32'hFFFF_FFFF);
    reg_write(REG_SOURCE_RANGE + 16'd5, 32'h1234_5678);
    reg_write(REG_PATH_SELECT, 32'hFFFF_FFFF);
    reg_write(REG_PATH_LATENCY, 32'hFFFF_FFFF);
    reg_write(REG_PATH_STATE, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) reg_write(slice_address(k, OFFSET_LINK_ENABLE), 32'hFFFF_FFF0 | (k + 1));
    for (int a = 0; a < 16'h0D; a++) reg_check(16'(a));
    for (int a = 16'h10; a < 16'h13; a++) reg_check(16'(a));
    reg_check(REG_SOURCE_RANGE + 16'd5);
    for (int k = 0; k < 4; k++) reg_check(slice_address(k, OFFSET_LINK_ENABLE));
    enable_links(0);
    reg_write(REG_FABRIC_LATENCY, 32'h1234);
    reg_write(REG_AGE_LIMIT, 32'h0123);
    reg_write(REG_RESTART_SHIFT, 32'h5);
    for (int a = 0; a < 16'h0D; a++) reg_check(16'(a));

    // flits for other nodes pass unchanged one cycle later; others addressed here are removed
    for (int k = 0; k < 40; k++) begin
      u_ring.send(make_flit(4'($urandom()), (k % 5 == 0) ? 6'd0 : 6'($urandom_range(63, 2)), 6'($urandom()),
                            16'($urandom()), $urandom()), tag[0]);
    end
    foreach (OTHER_OPCODES[i]) begin
      u_ring.send(make_flit(OTHER_OPCODES[i], NODE, 6'd0, REG_FABRIC_LATENCY, $urandom()), tag[0]);
    end
    u_ring.wait_cycles(60);

    // back-to-back requests: the later ones are busy in their own slots and not carried out
    u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_FABRIC_LATENCY, 0), tag[0]);
    u_ring.send(make_flit(OP_WRITE, NODE, 6'd2, REG_FABRIC_LATENCY, 32'h5555), tag[1]);
    u_ring.send(make_flit(OP_READ, NODE, 6'd3, REG_IRQ_ENABLE, 0), tag[2]);
    u_ring.send(make_flit(OP_WRITE, NODE, 6'd63, REG_AGE_LIMIT, 32'h7777), tag[3]);
    u_ring.await(tag[0], response, got);
    if (!got || response !== make_flit(OP_READ_RESPONSE, MASTER, NODE, REG_FABRIC_LATENCY, 32'h1234)) begin
      fail($sformatf("read before busy requests answered %h", response));
    end
    for (int k = 1; k < 4; k++) begin
      u_ring.await(tag[k], response, got);
      if (!got || flit_opcode(response) != OP_BUSY) fail($sformatf("request %0d not busy: %h", k, response));
    end
    reg_check(REG_FABRIC_LATENCY);
    reg_check(REG_AGE_LIMIT);

    // responses go to the requesting node
    reg_read(REG_AGE_LIMIT, value, 1, 6'd2);
    reg_read(REG_AGE_LIMIT, value, 1, 6'd63);
    reg_write(REG_RESTART_SHIFT, 32'h3, 6'd17);
    reg_check(REG_RESTART_SHIFT);

    // a waiting response takes the first empty slot
    u_ring.filler_percent = 100;
    u_ring.wait_cycles(2);
    u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_AGE_LIMIT, 0), tag[0]);
    u_ring.wait_cycles(50);
    u_ring.filler_percent = 0;
    first_empty = u_ring.cycle + 2;
    u_ring.await(tag[0], response, got);
    if (u_ring.last_response_slot != first_empty) begin
      fail($sformatf("waiting response left in ring cycle %0d, first empty slot %0d", u_ring.last_response_slot, first_empty));
    end

    // the slot of a removed flit counts as empty
    u_ring.filler_percent = 100;
    u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_RESTART_SHIFT, 0), tag[0]);
    u_ring.wait_cycles(50);
    u_ring.send(make_flit(OP_WRITE_RESPONSE, NODE, 6'd9, 16'h0, 0), tag[1]);
    first_empty = u_ring.cycle + 2;
    u_ring.await(tag[0], response, got);
    u_ring.filler_percent = 0;
    if (u_ring.last_response_slot != first_empty) begin
      fail($sformatf("waiting response left in ring cycle %0d, removed flit's slot %0d", u_ring.last_response_slot, first_empty));
    end

    // a busy response takes its own slot while another response waits
    u_ring.filler_percent = 100;
    u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_AGE_LIMIT, 0), tag[0]);
    u_ring.wait_cycles(50);
    u_ring.send(make_flit(OP_READ, NODE, 6'd4, REG_AGE_LIMIT, 0), tag[1]);
    u_ring.wait_cycles(4);
    u_ring.filler_percent = 0;
    u_ring.await(tag[1], response, got);
    if (!got || flit_opcode(response) != OP_BUSY) fail($sformatf("request behind a waiting response not busy: %h", response));
    u_ring.await(tag[0], response, got);
    if (!got || response !== make_flit(OP_READ_RESPONSE, MASTER, NODE, REG_AGE_LIMIT, 32'h0123)) begin
      fail($sformatf("waiting read answered %h", response));
    end

    // chip time and epoch reads fall inside the read
    reg_check(REG_CHIP_TIME);
    reg_check(REG_EPOCH);

    // a counter clear and a late word in each cycle of the write: the counter reads 0 or 1, never the old count
    reg_write(REG_FABRIC_LATENCY, 500);
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'h1);
    @(u_ring.cycle_done);
    issue = u_core.model.cycle;
    reg_write(counter_address(0, OFFSET_LATE), 0);
    done = u_core.model.cycle;
    window = int'(done - issue) + 8;
    seen = '{0, 0};
    sweep = "";
    for (int k = -4; k < window; k++) begin
      for (int n = 0; n < 5; n++) void'(u_core.send_data(0, u_core.model.cycle + 2 + n, D_MIN - 1));
      u_core.wait_cycles(16);
      @(u_ring.cycle_done);
      void'(u_core.send_data(0, u_core.model.cycle + 5 + k, -5));
      reg_write(counter_address(0, OFFSET_LATE), $urandom());
      u_core.wait_cycles(8);
      reg_read(counter_address(0, OFFSET_LATE), value);
      sweep = {sweep, $sformatf("%0d", value)};
      if (value > 1) fail($sformatf("counter cleared with an event %0d cycles in reads %0d", k, value));
      else seen[value]++;
    end
    $display("counter clear sweep: %s", sweep);
    if (seen[0] == 0 || seen[1] == 0) fail("the sweep missed the cycle of the counter clear");

    // a clear in the middle of a late word every cycle is never lost
    u_core.wait_cycles(60);
    start = u_core.model.cycle + 2;
    for (int n = 0; n < 200; n++) void'(u_core.send_data(0, start + n, -7));
    u_core.wait_until(start + 100);
    reg_write(counter_address(0, OFFSET_LATE), 0);
    u_core.wait_until(start + 220);
    reg_check(counter_address(0, OFFSET_LATE));

    // the same for a status bit
    seen = '{0, 0};
    sweep = "";
    for (int k = -4; k < window; k++) begin
      void'(u_core.send_data(0, u_core.model.cycle + 2, D_MIN - 1));
      u_core.wait_cycles(16);
      @(u_ring.cycle_done);
      void'(u_core.send_data(0, u_core.model.cycle + 5 + k, -5));
      reg_write(REG_STATUS, 32'h2);
      u_core.wait_cycles(8);
      reg_read(REG_STATUS, value);
      seen[value[1]]++;
      sweep = {sweep, $sformatf("%0d", value[1])};
    end
    $display("status clear sweep: %s", sweep);
    if (seen[0] == 0 || seen[1] == 0) fail("the sweep missed the cycle of the status clear");
    reg_write(REG_STATUS, 32'h3F);

    // each enable passes only its own status bit to the interrupt
    reg_write(slice_address(0, OFFSET_LINK_ENABLE), 32'hF);
    u_core.send_probe(1, u_core.model.cycle + 2, 100, 4'd1, 6'd1);
    u_core.send_probe(1, u_core.model.cycle + 3, 100, 4'd1, 6'd2);
    void'(u_core.send_data(2, u_core.model.cycle + 2, -3));
    value = u_core.send_data(3, u_core.model.cycle + 2, 30);
    u_core.send_release(3, u_core.model.cycle + 3, value[15:0]);
    u_core.wait_cycles(40);
    wait_swaps(1);
    for (int b = 0; b < 6; b++) begin
      reg_write(REG_IRQ_ENABLE, 32'(1 << b));
      u_ring.wait_cycles(8);
      if (ring_irq !== u_core.model.status_value[b] && u_core.model.status_known[b]) begin
        fail($sformatf("interrupt %b with only status bit %0d enabled", ring_irq, b));
      end
    end
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h3F);
    u_ring.wait_cycles(8);
    if (ring_irq !== 1'b0) fail("interrupt stayed up with all status bits cleared");

    // a boundary right after a swap overruns the pass
    u_core.wait_until(next_boundary() + 20);
    enable_links(0);
    reg_write(REG_FABRIC_LATENCY, 500);
    while (!u_core.model.shadow_ready) begin
      u_core.wait_cycles(1);
    end
    reg_write(REG_EPOCH_LENGTH, 8);
    repeat (20000) begin
      if (u_core.model.overruns > 0) break;
      u_core.wait_cycles(1);
    end
    if (u_core.model.overruns == 0) fail("bench: no overrun came");
    u_core.wait_cycles(20);
    reg_check(REG_STATUS);
    u_ring.wait_cycles(8);
    if (ring_irq !== 1'b1) fail("build overrun did not raise the interrupt");
    u_core.model.lose_epoch();
    reg_write(REG_EPOCH_LENGTH, 4096);
  endtask

  // R3 (lookups in the last reset cycle and the first after it), R5 (registers and links at their
  // reset values), R13 (resets at their minimum length); each reset alone in mid-traffic with
  // accesses in the first cycles after it, both together, a long core reset answered with errors,
  // and both resets passed straight through in test mode
  task automatic test_resets();
    int tag;
    int first_tag;
    int second_tag;
    int third_tag;
    bit [63:0] response;
    bit got;
    bit stop;
    power_up();

    // a long core reset: requests meanwhile get errors at once, other flits pass
    u_ring.filler_percent = 30;
    assert_core_reset(100);
    u_ring.wait_cycles(8);
    repeat (6) begin
      u_ring.transact(make_flit(OP_READ, NODE, MASTER, REG_FABRIC_LATENCY, 0), response, got);
      if (!got || flit_opcode(response) != OP_ERROR) fail($sformatf("request in a core reset answered %h", response));
    end
    hold_core_reset();
    lookups_around_reset_end();
    wait_reset_end();
    u_ring.filler_percent = 0;
    u_ring.wait_cycles(6);

    for (int round = 0; round < 3; round++) begin
      u_core.traffic = 0;
      reg_write(REG_FABRIC_LATENCY, 700 + round);
      reg_write(REG_IRQ_ENABLE, 32'h3F);
      reg_write(REG_AGE_LIMIT, $urandom_range(100));
      enable_links('1);
      u_core.lookup_every_cycle = 1;
      u_core.traffic = (round == 1) ? 2 : 1;
      u_ring.filler_percent = 30;
      u_core.wait_cycles(300);

      // core reset alone: the ring keeps forwarding, requests meanwhile get errors
      reg_write(REG_PATH_SELECT, 32'($urandom_range(1023)));
      stop = 0;
      fork
        begin
          core_reset();
          stop = 1;
        end
        begin
          bit [31:0] value;
          while (!stop) reg_read(REG_EPOCH_LENGTH, value);
        end
      join
      u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_FABRIC_LATENCY, 0), tag);
      u_ring.await(tag, response, got);
      u_core.wait_cycles(20);
      for (int a = 0; a < 16'h0D; a++) begin
        if (a != REG_BUILD_STATE) reg_check(16'(a));
      end
      for (int a = 16'h10; a < 16'h13; a++) reg_check(16'(a));
      for (int k = 0; k < 4; k++) reg_check(slice_address(k, OFFSET_LINK_ENABLE));
      check_counters();

      // ring reset alone: the core goes on; requests in the first two cycles after it
      u_core.traffic = 0;
      reg_write(REG_FABRIC_LATENCY, 900);
      enable_links('1);
      u_core.traffic = (round == 1) ? 2 : 1;
      u_core.wait_cycles(200);
      u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_EPOCH_LENGTH, 0), tag);
      u_ring.wait_cycles(1 + 2 * round);
      if (round == 1) begin
        u_ring.await(tag, response, got);
        u_ring.wait_cycles(12);
      end
      assert_ring_reset($urandom_range(2400, 10));
      u_ring.send(make_flit(OP_READ, NODE, 6'd2, REG_FABRIC_LATENCY, 0), first_tag);
      u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_FABRIC_LATENCY, 0), second_tag);
      u_ring.send(make_flit(OP_WRITE, 6'd7, 6'd3, 16'h1111, 32'h2222_3333), third_tag);
      hold_ring_reset();
      if (round != 1) u_ring.await(tag, response, got);
      u_ring.await(first_tag, response, got);
      if (!got || flit_opcode(response) != OP_BUSY) begin
        fail($sformatf("request in the first cycle after the ring reset answered %h", response));
      end
      u_ring.await(second_tag, response, got);
      if (!got || (response !== make_flit(OP_READ_RESPONSE, MASTER, NODE, REG_FABRIC_LATENCY, 900) &&
                   !(round != 1 && flit_opcode(response) == OP_BUSY))) begin
        fail($sformatf("request in the second cycle after the ring reset answered %h", response));
      end
      u_core.wait_cycles(100);
      reg_check(REG_FABRIC_LATENCY);
      check_counters();

      // both at the minimum length together
      u_core.wait_cycles(100);
      both_resets();
      u_ring.filler_percent = 0;
      u_core.wait_cycles(40);
      reg_check(REG_FABRIC_LATENCY);
      reg_check(REG_STATUS);
      u_core.traffic = 0;
      u_core.lookup_every_cycle = 0;
    end

    // with test_mode high and scan_en low each synchronizer passes its reset port, so the block runs
    // on unchanged and a reset ends at the first edge after its port rises
    u_core.wait_lines_empty();
    reg_write(REG_FABRIC_LATENCY, 800);
    enable_links('1);
    u_core.traffic = 1;
    u_core.lookup_every_cycle = 1;
    u_core.wait_cycles(100);
    test_mode = 1;
    u_core.wait_cycles(300);
    reg_check(REG_FABRIC_LATENCY);
    for (int k = 0; k < 4; k++) reg_check(slice_address(k, OFFSET_LINK_ENABLE));
    check_counters();
    u_core.traffic = 0;
    u_core.wait_lines_empty();
    u_core.release_edges = 1;
    u_ring.release_edges = 1;
    both_resets();
    u_core.wait_cycles(40);
    reg_check(REG_FABRIC_LATENCY);
    reg_write(REG_FABRIC_LATENCY, 800);
    enable_links('1);
    u_core.traffic = 1;
    u_core.wait_cycles(300);
    check_counters();
    u_core.traffic = 0;
    u_core.wait_lines_empty();
    test_mode = 0;
    u_core.release_edges = 3;
    u_ring.release_edges = 3;
    u_core.lookup_every_cycle = 0;
    u_core.wait_cycles(20);
    reg_check(REG_FABRIC_LATENCY);
  endtask

  // R4 (a core reset in each core cycle of a read and of a write crossing, a ring reset in each ring
  // cycle of both: no stale read data, no request carried out twice), R13 (minimum lengths)
  task automatic test_crossing();
    int tag;
    bit [63:0] response;
    bit got;
    longint issue;
    longint core_span;
    longint ring_span;
    longint ring_issue;
    bit [31:0] value;
    bit [31:0] written;
    int answers [2];
    answers = '{0, 0};
    power_up();

    // the length of a crossing in each clock
    reg_write(REG_FABRIC_LATENCY, 32'h1234);
    @(u_ring.cycle_done);
    issue = u_core.model.cycle;
    ring_issue = u_ring.cycle;
    reg_read(REG_FABRIC_LATENCY, value);
    core_span = u_core.model.cycle - issue + 2;
    ring_span = u_ring.cycle - ring_issue + 1;
    $display("crossing of a read: %0d core cycles, %0d ring cycles", core_span, ring_span);

    // core reset in each cycle of a read, then of a write, then of a read again in three more phases
    // of ring_clk against core_clk (each ring cycle of waiting moves it by 0.295 ns); a read of
    // another register just before each read leaves other data in the held read data, so that a
    // read answered from it before its access is done shows
    for (int kind = 0; kind < 5; kind++) begin
      for (longint k = 0; k <= core_span; k++) begin
        reg_write(REG_FABRIC_LATENCY, 32'h1234);
        if (kind != 1) reg_check(REG_EPOCH_LENGTH);
        if (kind > 1) u_ring.wait_cycles(kind - 1);
        @(u_ring.cycle_done);
        issue = u_core.model.cycle;
        if (kind != 1) u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_FABRIC_LATENCY, 0), tag);
        else u_ring.send(make_flit(OP_WRITE, NODE, MASTER, REG_FABRIC_LATENCY, 32'h5678), tag);
        u_core.wait_until(issue + k);
        assert_core_reset(50);
        fork
          u_ring.await(tag, response, got);
          begin
            hold_core_reset();
            lookups_around_reset_end();
          end
        join
        wait_reset_end();
        if (got) answers[flit_opcode(response) == OP_ERROR]++;
        if (!got) begin
          fail($sformatf("crossing with a core reset in cycle %0d: no response", k));
        end else if (flit_opcode(response) == OP_READ_RESPONSE && flit_data(response) != 32'h1234) begin
          fail($sformatf("read with a core reset in cycle %0d returned %h", k, flit_data(response)));
        end
        u_core.wait_cycles(4);
        reg_expect(REG_FABRIC_LATENCY, 0, $sformatf("after a core reset in cycle %0d of a %s", k, (kind == 1) ? "write" : "read"));
      end
    end

    $display("core resets in crossings: %0d normal and %0d error responses", answers[0], answers[1]);

    // ring reset in each ring cycle of a read, then of a write
    reg_write(REG_EPOCH_LENGTH, 32'h0ABC);
    reg_write(REG_AGE_LIMIT, 32'h0123);
    for (int kind = 0; kind < 2; kind++) begin
      for (longint k = 0; k <= ring_span; k++) begin
        written = 32'($urandom_range(32767));
        @(u_ring.cycle_done);
        if (kind == 0) u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_EPOCH_LENGTH, 0), tag);
        else u_ring.send(make_flit(OP_WRITE, NODE, MASTER, REG_AGE_LIMIT, written), tag);
        u_ring.wait_cycles(int'(k));
        assert_ring_reset(10);
        hold_ring_reset();
        wait_reset_end();
        u_ring.wait_cycles(1);
        if (kind == 0) begin
          reg_expect(REG_AGE_LIMIT, u_core.model.age_limit, $sformatf("read after a ring reset in cycle %0d of a read", k));
        end else begin
          reg_read(REG_AGE_LIMIT, value, 0);
          if (value != u_core.model.age_limit && value != written) begin
            fail($sformatf("age limit %h after a ring reset in a write of %h", value, written));
          end
          u_core.model.age_limit = 15'(value);
        end
        reg_expect(REG_EPOCH_LENGTH, 32'h0ABC, $sformatf("after a ring reset in cycle %0d", k));
      end
    end

    // a core reset that cuts a read short, released in a different phase of ring_clk each time,
    // then a read in every ring cycle from its end: each gets an error response until the ring
    // side sees the end of the reset, and then the first is served; none is busy unless a read
    // before it is being served
    for (int k = 0; k < 12; k++) begin
      int tags [8];
      @(u_ring.cycle_done);
      u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_EPOCH_LENGTH, 0), tag);
      u_ring.wait_cycles(2);
      assert_core_reset(10);
      fork
        u_ring.await(tag, response, got);
        begin
          repeat (24 + k) @(posedge core_clk);
          @(negedge core_clk);
          #(10ps);
          core_rst_n = 1;
        end
      join
      for (int j = 0; j < 8; j++) u_ring.send(make_flit(OP_READ, NODE, MASTER, REG_EPOCH_LENGTH, 0), tags[j]);
      for (int j = 0; j < 8; j++) begin
        u_ring.await(tags[j], response, got);
        if (!got) fail($sformatf("read %0d after a core reset released %0d cycles late: no response", j, k));
      end
      wait_reset_end();
      u_core.wait_cycles(4);
    end
  endtask

  // random traffic and register traffic against the model
  task automatic test_random();
    bit [31:0] value;
    bit [15:0] address;
    power_up();
    reg_write(REG_FABRIC_LATENCY, 16'($urandom_range(3000, 200)));
    reg_write(REG_IRQ_ENABLE, 32'h7);
    enable_links('1);
    u_core.wait_until(u_core.chip_zero_cycle + MARK_CYCLES + 120);
    u_core.random_percent = 70;
    u_core.random_probe_percent = 8;
    u_core.random_latency_low = int'(u_core.model.fabric_latency) - D_MAX - 10;
    u_core.random_latency_high = int'(u_core.model.fabric_latency) - D_MIN + 10;
    u_core.traffic = 2;
    u_core.lookup_every_cycle = 1;
    repeat (60) begin
      case ($urandom_range(7))
        0: reg_check(counter_address($urandom_range(15), OFFSET_DROPS + 8'($urandom_range(2))));
        1: reg_check(REG_STATUS);
        2: reg_write(REG_STATUS, $urandom());
        3: reg_write(counter_address($urandom_range(15), OFFSET_DROPS + 8'($urandom_range(2))), $urandom());
        4: reg_check(REG_SOURCE_RANGE + 16'($urandom_range(15)));
        5: reg_write(REG_PATH_SELECT, $urandom());
        6: reg_check(REG_PATH_LATENCY + 16'($urandom_range(1)));
        default: reg_check(REG_CHIP_TIME);
      endcase
      u_core.wait_cycles($urandom_range(40));
    end
    u_core.traffic = 0;
    u_core.wait_lines_empty();
    u_core.lookup_every_cycle = 0;
    check_counters();
    reg_check(REG_STATUS);
  endtask

endmodule

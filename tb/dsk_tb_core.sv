module dsk_tb_core
  import dsk_pkg::*;
  import dsk_model_pkg::*;
  import dsk_tb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic [15:0]   link_valid,
  output logic [1599:0] link_data,
  input  logic [15:0]   egress_valid,
  input  logic [1599:0] egress_data,
  output logic          lookup_req_valid,
  output logic [8:0]    lookup_req_flow,
  input  logic          lookup_rsp_valid,
  input  logic [63:0]   lookup_rsp_mask,
  output logic          domain_reset,
  output logic          irq_value,
  output logic          irq_known,
  output logic [63:0]   irq_since
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK = (DELAY_DEPTH - 4) / 2;

  typedef struct {
    longint cycle;
    bit [8:0] flow;
  } lookup_sent_t;

  typedef struct {
    longint cycle;
    bit [8:0] flow;
    logic [63:0] mask;
  } lookup_seen_t;

  dsk_model model;
  event cycle_done;

  // reset tracking
  bit in_reset = 1;
  int low_edges = 0;
  int high_edges = 0;
  bit end_pending = 0;
  longint chip_zero_cycle = 0;
  longint reset_fall_cycle = 0;
  int release_edges = 3;

  // planned traffic
  bit [99:0] plan [longint];
  bit [8:0] lookup_plan [longint];
  bit lookup_every_cycle = 0;
  bit [15:0] lookup_sources = '1;
  int traffic = 0;
  bit [15:0] traffic_links = '1;
  int random_percent = 60;
  int random_window_percent = 70;
  int random_probe_percent = 6;
  int random_latency_low = 0;
  int random_latency_high = 2000;
  fill_t fill [LINKS];
  bit [15:0] fill_release [LINKS];

  // full load with distinct release times
  int block_left [LINKS];
  int block_order [LINKS][$];
  bit [15:0] block_base [LINKS];
  bit [15:0] recent_release [LINKS][$];

  // chip time after a load
  bit calibrating = 0;
  int calibration_link = 0;
  longint calibration_cycle = 0;
  bit [99:0] calibration_word = 0;
  bit [15:0] load_value = 0;
  longint load_issue = 0;
  longint load_done = 0;

  // figures
  bit counting = 0;
  longint counted_words = 0;
  longint counted_cycles = 0;
  int extra_max = -1000000;
  int lookup_max = 0;
  lookup_sent_t lookup_times [$];
  longint egress_words = 0;
  longint egress_unknown = 0;
  longint lookups_known = 0;
  longint lookups_unknown = 0;

  // responses kept for switch analysis
  bit log_lookups = 0;
  lookup_seen_t lookup_log [$];

  initial begin
    model = new(DELAY_DEPTH);
    link_valid = 0;
    link_data = 0;
    lookup_req_valid = 0;
    lookup_req_flow = 0;
    domain_reset = 1;
    irq_value = 0;
    irq_known = 1;
    irq_since = 0;
    for (int i = 0; i < LINKS; i++) begin
      block_left[i] = 0;
      block_base[i] = 0;
      fill[i] = FILL_NONE;
    end
  end

  // reset as the design sees it
  always @(negedge core_rst_n) begin
    in_reset = 1;
    domain_reset = 1;
    low_edges = 0;
    high_edges = 0;
    end_pending = 0;
    reset_fall_cycle = model.cycle;
    model.reset_assert();
    calibrating = 0;
    lookup_times.delete();
    for (int i = 0; i < LINKS; i++) begin
      recent_release[i].delete();
      block_left[i] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      high_edges = 0;
      if (low_edges < 1000) low_edges++;
    end else if (in_reset) begin
      high_edges++;
      if (high_edges == release_edges) begin
        end_pending = 1;
      end
    end
  end

  // one cycle: outputs of the cycle, then its inputs
  always @(negedge core_clk) begin
    model.advance();
    if (end_pending) begin
      end_pending = 0;
      in_reset = 0;
      domain_reset = 0;
      model.reset_end();
      chip_zero_cycle = model.cycle;
    end
    check_outputs();
    drive_inputs();
    update_irq();
    while (model.complaint.size() > 0) begin
      fail($sformatf("bench scenario: %s", model.complaint.pop_front()));
    end
    -> cycle_done;
  end

  function automatic void check_outputs();
    logic valid;
    logic [99:0] word;
    bit expected_valid;
    bit [99:0] expected_word;
    bit known;
    bit matched;
    bit dont_care;
    bit zero_only;
    bit [15:0] send;
    int extra;
    lookup_expect_t response;
    dont_care = in_reset && low_edges < 2;
    zero_only = in_reset && low_edges >= 2;

    // egress
    for (int i = 0; i < LINKS; i++) begin
      valid = egress_valid[i];
      word = egress_data[i * 100 +: 100];
      if (dont_care) begin
        continue;
      end
      if (zero_only) begin
        if (valid !== 1'b0 || word !== '0) begin
          fail($sformatf("egress %0d not zero in reset (valid %b)", i, valid));
        end
        continue;
      end
      if (calibrating && i == calibration_link && valid === 1'b1 && word === calibration_word) begin
        send = calibration_word[SEND_MSB:SEND_LSB];
        model.set_chip_time(send + model.fabric_latency + 16'(EGRESS_OFFSET));
        calibrating = 0;
        continue;
      end
      model.egress_expect(i, expected_valid, expected_word, known);
      if (!known) egress_unknown++;
      if (known) begin
        if (valid !== expected_valid) begin
          fail($sformatf("egress %0d at chip time %0d: valid %b, expected %b%s", i, model.chip_time, valid,
                         expected_valid, expected_valid ? $sformatf(" (word send %0d)", expected_word[SEND_MSB:SEND_LSB]) : ""));
        end else if (expected_valid && word !== expected_word) begin
          fail($sformatf("egress %0d at chip time %0d: word %h, expected %h", i, model.chip_time, word, expected_word));
        end
      end
      if (valid !== 1'b1 && word !== '0) begin
        fail($sformatf("egress %0d data not zero while valid is %b", i, valid));
      end
      if (valid === 1'b1) begin
        egress_words++;
        if (counting) counted_words++;
        if (model.chip_time_known && word[KIND_MSB:KIND_LSB] == KIND_DATA) begin
          send = word[SEND_MSB:SEND_LSB];
          extra = int'($signed(16'(model.chip_time - (send + model.fabric_latency))));
          if (extra > extra_max) extra_max = extra;
        end
      end
    end
    if (counting) counted_cycles++;

    // lookup response
    if (dont_care) begin
      return;
    end
    if (zero_only) begin
      if (lookup_rsp_valid !== 1'b0 || lookup_rsp_mask !== '0) begin
        fail($sformatf("lookup response not zero in reset (valid %b)", lookup_rsp_valid));
      end
      return;
    end
    response = model.lookup_expect();
    if (lookup_rsp_valid !== response.valid) begin
      fail($sformatf("lookup response valid %b, expected %b", lookup_rsp_valid, response.valid));
    end else if (response.valid && !response.known) begin
      lookups_unknown++;
    end else if (response.valid && response.known) begin
      lookups_known++;
      matched = 0;
      for (int i = 0; i < response.count; i++) begin
        if (lookup_rsp_mask === response.candidate[i]) matched = 1;
      end
      if (!matched) begin
        fail($sformatf("lookup of cycle %0d: mask %h, expected %h%s", model.cycle - LOOKUP_LATENCY, lookup_rsp_mask,
                       response.candidate[0], response.count > 1 ? $sformatf(" or %h", response.candidate[1]) : ""));
      end
    end
    if (lookup_rsp_valid !== 1'b1 && lookup_rsp_mask !== '0) begin
      fail("lookup mask not zero while its valid is 0");
    end
    if (lookup_rsp_valid === 1'b1) begin
      if (lookup_times.size() == 0) begin
        fail("lookup response without a request");
      end else begin
        lookup_sent_t sent;
        sent = lookup_times.pop_front();
        if (model.cycle - sent.cycle > lookup_max) lookup_max = int'(model.cycle - sent.cycle);
        if (log_lookups) begin
          lookup_log.push_back('{cycle: sent.cycle, flow: sent.flow, mask: lookup_rsp_mask});
        end
      end
    end
  endfunction

  function automatic void drive_inputs();
    longint key;
    bit [99:0] word;
    bit present;
    bit [8:0] flow;
    bit request;
    link_valid = 0;
    link_data = 0;
    for (int i = 0; i < LINKS; i++) begin
      key = model.cycle * 16 + i;
      present = 0;
      if (plan.exists(key)) begin
        word = plan[key];
        plan.delete(key);
        present = 1;
      end else if (traffic == 1 && traffic_links[i] && !in_reset && model.chip_time_known) begin
        word = full_load_word(i);
        present = 1;
      end else if (traffic == 2 && traffic_links[i] && !in_reset && model.chip_time_known) begin
        if ($urandom_range(99) < random_percent) begin
          word = random_word(i);
          present = 1;
        end
      end else if (fill[i] != FILL_NONE && !in_reset && (model.chip_time_known || fill[i] == FILL_PROBE)) begin
        word = fill_word(i);
        present = 1;
      end
      if (!present) begin
        continue;
      end
      link_valid[i] = 1;
      link_data[i * 100 +: 100] = word;
      if (calibrating && i == calibration_link && model.cycle == calibration_cycle) begin
        continue;
      end
      model.link_word(i, word);
    end

    request = 0;
    flow = 0;
    if (lookup_plan.exists(model.cycle)) begin
      flow = lookup_plan[model.cycle];
      lookup_plan.delete(model.cycle);
      request = 1;
    end else if (lookup_every_cycle) begin
      flow = random_flow();
      request = 1;
    end
    lookup_req_valid = request;
    lookup_req_flow = flow;
    if (request && !in_reset) begin
      model.lookup_request(flow);
      lookup_times.push_back('{cycle: model.cycle, flow: flow});
    end
  endfunction

  function automatic void update_irq();
    bit value;
    bit known;
    model.irq_expect(value, known);
    if (value != irq_value || known != irq_known) begin
      irq_value = value;
      irq_known = known;
      irq_since = $time;
    end
  endfunction

  // traffic

  function automatic bit [8:0] random_flow();
    int source;
    do begin
      source = $urandom_range(15);
    end while (!lookup_sources[source]);
    return {4'(source), 5'($urandom_range(31))};
  endfunction

  function automatic bit [99:0] full_load_word(int index);
    bit [15:0] release_time;
    int position;
    if (block_left[index] == 0) begin
      block_base[index] = model.chip_time + 16'(BLOCK + 3);
      block_order[index].delete();
      for (int k = 0; k < BLOCK; k++) begin
        block_order[index].push_back(k);
      end
      block_order[index].shuffle();
      block_left[index] = BLOCK;
    end
    position = block_order[index][BLOCK - block_left[index]];
    block_left[index]--;
    release_time = block_base[index] + 16'(position);
    return make_word(KIND_DATA, 4'($urandom_range(15)), 6'($urandom_range(63)),
                     release_time - model.fabric_latency, random_payload());
  endfunction

  function automatic bit [99:0] random_word(int index);
    int choice;
    int distance;
    bit [15:0] release_time;
    choice = $urandom_range(99);
    if (choice < random_probe_percent) begin
      return make_word(KIND_PROBE, 4'($urandom_range(15)), 6'($urandom_range(63)),
                       model.chip_time - 16'($urandom_range(random_latency_high, random_latency_low)), random_payload());
    end
    if (choice < random_probe_percent + 4) begin
      return make_word(KIND_IDLE, 4'($urandom()), 6'($urandom()), 16'($urandom()), random_payload());
    end
    if (choice < random_probe_percent + 8) begin
      return make_word(KIND_RESERVED, 4'($urandom()), 6'($urandom()), 16'($urandom()), random_payload());
    end
    choice = $urandom_range(99);
    if (choice < random_window_percent) begin
      distance = $urandom_range(D_MAX, D_MIN);
      release_time = model.chip_time + 16'(distance);
    end else if (choice < random_window_percent + 12 && recent_release[index].size() > 0) begin
      release_time = recent_release[index][$urandom_range(recent_release[index].size() - 1)];
    end else if (choice < random_window_percent + 24) begin
      case ($urandom_range(5))
        0: distance = D_MIN - 1;
        1: distance = D_MIN;
        2: distance = D_MAX;
        3: distance = D_MAX + 1;
        4: distance = -$urandom_range(8);
        default: distance = D_MAX + 1 + $urandom_range(8);
      endcase
      release_time = model.chip_time + 16'(distance);
    end else begin
      release_time = 16'($urandom());
    end
    recent_release[index].push_back(release_time);
    if (recent_release[index].size() > 8) begin
      void'(recent_release[index].pop_front());
    end
    return make_word(KIND_DATA, 4'($urandom_range(15)), 6'($urandom_range(63)),
                     release_time - model.fabric_latency, random_payload());
  endfunction

  // late words miss the window by far, and drops aim at one release until it nears the window's end
  function automatic bit [99:0] fill_word(int index);
    bit [15:0] release_time;
    case (fill[index])
      FILL_LATE: begin
        release_time = model.chip_time - 16'(1000 + $urandom_range(DELAY_DEPTH));
      end
      FILL_DROP: begin
        if (int'(16'(fill_release[index] - model.chip_time)) < D_MIN + 2 ||
            int'(16'(fill_release[index] - model.chip_time)) > D_MAX) begin
          fill_release[index] = model.chip_time + 16'(D_MAX);
        end
        release_time = fill_release[index];
      end
      default: begin
        return make_word(KIND_PROBE, 4'(index), 6'($urandom_range(63)), model.chip_time - 16'($urandom_range(900, 100)),
                         random_payload());
      end
    endcase
    return make_word(KIND_DATA, 4'($urandom_range(15)), 6'($urandom_range(63)), release_time - model.fabric_latency,
                     random_payload());
  endfunction

  // helpers for the tests

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (model.cycle < target) @(cycle_done);
  endtask

  function automatic bit [15:0] chip_time_at(longint target);
    return model.chip_time + 16'(target - model.cycle);
  endfunction

  function automatic void plan_word(int index, longint target, bit [99:0] word);
    longint key;
    key = target * 16 + index;
    if (target <= model.cycle) begin
      fail($sformatf("bench planned a word for past cycle %0d", target));
    end
    if (plan.exists(key)) begin
      fail($sformatf("bench planned two words on link %0d in cycle %0d", index, target));
    end
    plan[key] = word;
  endfunction

  // a data word on a link in a cycle, by its distance
  function automatic bit [15:0] send_data(int index, longint target, int distance,
                                          bit [3:0] source = 0, bit [5:0] path = 0);
    bit [15:0] release_time;
    release_time = chip_time_at(target) + 16'(distance);
    plan_word(index, target, make_word(KIND_DATA, source, path, release_time - model.fabric_latency, random_payload()));
    return release_time;
  endfunction

  function automatic void send_release(int index, longint target, bit [15:0] release_time,
                                       bit [3:0] source = 0, bit [5:0] path = 0);
    plan_word(index, target, make_word(KIND_DATA, source, path, release_time - model.fabric_latency, random_payload()));
  endfunction

  function automatic void send_probe(int index, longint target, int latency, bit [3:0] source, bit [5:0] path);
    plan_word(index, target, make_word(KIND_PROBE, source, path, chip_time_at(target) - 16'(latency), random_payload()));
  endfunction

  function automatic void plan_lookup(longint target, bit [8:0] flow);
    lookup_plan[target] = flow;
  endfunction

  function automatic void note_chip_load(bit [15:0] value, longint issue, longint done);
    load_value = value;
    load_issue = issue;
    load_done = done;
  endfunction

  // chip time after a load is known to the crossing, so one word's egress fixes it
  task automatic calibrate(int index);
    longint target;
    bit [15:0] estimate;
    bit [15:0] send;
    target = model.cycle + 2;
    estimate = load_value + 16'(target - (load_issue + load_done) / 2 - 1);
    send = estimate + 16'(DELAY_DEPTH / 2) - model.fabric_latency;
    calibration_word = make_word(KIND_DATA, 4'd0, 6'd0, send, random_payload());
    calibration_link = index;
    calibration_cycle = target;
    calibrating = 1;
    plan_word(index, target, calibration_word);
    repeat (2 * DELAY_DEPTH + 64) begin
      @(cycle_done);
      if (!calibrating) break;
    end
    if (calibrating) begin
      fail($sformatf("calibration word on link %0d never left", index));
      calibrating = 0;
      model.set_chip_time(estimate + 16'(model.cycle - target));
    end
  endtask

  task automatic wait_lines_empty(int timeout = 4000);
    repeat (timeout) begin
      if (model.lines_empty() && plan.size() == 0) break;
      @(cycle_done);
    end
    if (!model.lines_empty()) begin
      fail("delay lines did not empty");
    end
    wait_cycles(8);
  endtask

  function automatic void start_counting();
    counting = 1;
    counted_words = 0;
    counted_cycles = 0;
  endfunction

endmodule

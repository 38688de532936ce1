module dsk_tb_ring
  import dsk_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_domain_reset,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data,
  input  logic        ring_irq,
  input  logic        irq_value,
  input  logic        irq_known,
  input  logic [63:0] irq_since
);

  timeunit 1ns;
  timeprecision 1ps;

  // bounds that the interface leaves open, in ring cycles
  localparam int RESPONSE_MAX = 64;
  localparam int BUSY_GRACE = 8;
  localparam int RESET_SEEN = 5;
  localparam int IRQ_SETTLE = 5;
  localparam realtime RING_PERIOD = 5.0ns;

  localparam int ALLOW_SERVE = 1;
  localparam int ALLOW_BUSY = 2;
  localparam int ALLOW_ERROR = 4;
  localparam int ALLOW_FORWARD = 8;
  localparam int ALLOW_NOTHING = 16;

  typedef struct {
    bit [63:0] flit;
    int tag;
  } queued_t;

  typedef struct {
    bit [63:0] flit;
    int tag;
    int allow;
  } sent_t;

  event cycle_done;
  longint cycle = 0;

  // reset tracking
  bit in_reset = 1;
  bit started = 0;
  int low_edges = 0;
  int high_edges = 0;
  int release_edges = 3;
  bit end_pending = 0;
  longint reset_end_cycle = 0;
  bit idle_at_reset = 1;
  bit [7:0] core_reset_history = '1;

  // flits to drive, one a cycle
  queued_t queue [$];
  int next_tag = 1;
  bit [63:0] outcome [int];
  bit lost [int];
  int filler_percent = 0;
  bit [5:0] filler_destination = 6'd5;

  // the flit driven in the previous cycle
  bit expect_pending = 0;
  sent_t expect_from;

  // the request being served
  bit outstanding = 0;
  sent_t served;
  longint served_cycle = 0;
  int served_wait = 0;
  bit served_error_ok = 0;
  longint last_response_cycle = -1000;
  // the last response of a request that the core side carried out; after an error response the
  // core reset has already dropped the acknowledge, so no busy time follows it
  longint last_done_cycle = -1000;
  longint last_empty_slot = 0;
  longint last_response_slot = 0;

  int busy_count = 0;
  int error_count = 0;
  int served_count = 0;
  int forwarded_count = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  always @(negedge ring_rst_n) begin
    in_reset = 1;
    low_edges = 0;
    high_edges = 0;
    end_pending = 0;
    idle_at_reset = !outstanding && !(expect_pending && expect_from.tag != 0) && cycle - last_response_cycle > BUSY_GRACE;
    if (outstanding) begin
      lost[served.tag] = 1;
      outstanding = 0;
    end
    if (expect_pending && expect_from.tag != 0) begin
      lost[expect_from.tag] = 1;
    end
    expect_pending = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      high_edges = 0;
      if (low_edges < 1000) low_edges++;
    end else if (in_reset) begin
      high_edges++;
      if (high_edges == release_edges) begin
        end_pending = 1;
      end
    end
    core_reset_history = {core_reset_history[6:0], core_domain_reset === 1'b1};
  end

  always @(negedge ring_clk) begin
    cycle++;
    if (end_pending) begin
      end_pending = 0;
      in_reset = 0;
      started = 1;
      reset_end_cycle = cycle;
    end
    if (outstanding && core_domain_reset === 1'b1) begin
      served_error_ok = 1;
    end
    check_output();
    check_irq();
    drive();
    -> cycle_done;
  end

  function automatic void check_output();
    logic valid;
    logic [63:0] data;
    sent_t from;
    bit [3:0] opcode;
    valid = ring_out_valid;
    data = ring_out_data;
    if (in_reset) begin
      if (low_edges >= 2 && (valid !== 1'b0 || data !== '0)) begin
        fail($sformatf("ring output not zero in ring reset (valid %b)", valid));
      end
      expect_pending = 0;
      return;
    end
    if (!started) begin
      return;
    end
    if (valid !== 1'b1 && data !== '0) begin
      fail($sformatf("ring data %h while valid is %b", data, valid));
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("ring output valid unknown");
      return;
    end

    // the flit that arrived last cycle
    if (expect_pending) begin
      expect_pending = 0;
      from = expect_from;
      if (from.allow == ALLOW_FORWARD) begin
        if (valid !== 1'b1 || data !== from.flit) begin
          fail($sformatf("flit %h not forwarded (seen %b %h)", from.flit, valid, data));
        end else begin
          forwarded_count++;
        end
        return;
      end
      if (from.allow != ALLOW_NOTHING) begin
        if ((from.allow & ALLOW_BUSY) && valid === 1'b1 && data === response_to(from.flit, OP_BUSY, 0)) begin
          outcome[from.tag] = data;
          busy_count++;
          return;
        end
        if ((from.allow & ALLOW_ERROR) && valid === 1'b1 && data === response_to(from.flit, OP_ERROR, 0)) begin
          outcome[from.tag] = data;
          error_count++;
          return;
        end
        if (!(from.allow & ALLOW_SERVE)) begin
          fail($sformatf("request %h answered %b %h in its own slot, expected %s%s", from.flit, valid, data,
                         (from.allow & ALLOW_BUSY) ? "busy " : "", (from.allow & ALLOW_ERROR) ? "error" : ""));
          lost[from.tag] = 1;
          return;
        end
        if (outstanding) begin
          fail("bench: a second request was taken while one was served");
        end
        outstanding = 1;
        served = from;
        served_cycle = cycle - 1;
        served_wait = 0;
        served_error_ok = core_domain_reset === 1'b1 || core_reset_history[RESET_SEEN - 1:0] != 0;
      end
    end

    // an empty slot, which a waiting response may take
    if (valid === 1'b1) begin
      if (!outstanding) begin
        fail($sformatf("unexpected flit %h on the ring", data));
        return;
      end
      opcode = flit_opcode(data);
      if (flit_destination(data) != flit_source(served.flit) || flit_source(data) != NODE ||
          flit_address(data) != flit_address(served.flit)) begin
        fail($sformatf("response %h does not match request %h", data, served.flit));
      end else if (opcode == OP_ERROR) begin
        if (!served_error_ok) begin
          fail($sformatf("error response %h to request %h without a core reset", data, served.flit));
        end
        if (flit_data(data) != 0) fail($sformatf("error response %h carries data", data));
        error_count++;
      end else if (flit_opcode(served.flit) == OP_READ) begin
        if (opcode != OP_READ_RESPONSE) fail($sformatf("read %h answered with %h", served.flit, data));
      end else begin
        if (opcode != OP_WRITE_RESPONSE) fail($sformatf("write %h answered with %h", served.flit, data));
        if (flit_data(data) != 0) fail($sformatf("write response %h carries data", data));
      end
      outcome[served.tag] = data;
      outstanding = 0;
      last_response_cycle = cycle;
      if (opcode != OP_ERROR) last_done_cycle = cycle;
      last_response_slot = cycle;
      served_count++;
    end else begin
      last_empty_slot = cycle;
      if (outstanding) begin
        served_wait++;
        if (served_wait > RESPONSE_MAX) begin
          fail($sformatf("no response to request %h", served.flit));
          lost[served.tag] = 1;
          outstanding = 0;
        end
      end
    end
  endfunction

  function automatic void check_irq();
    if (in_reset) begin
      if (low_edges >= 2 && ring_irq !== 1'b0) begin
        fail("ring_irq not zero in ring reset");
      end
      return;
    end
    if (!started || cycle - reset_end_cycle < IRQ_SETTLE) begin
      return;
    end
    if (ring_irq !== 1'b0 && ring_irq !== 1'b1) begin
      fail("ring_irq unknown");
      return;
    end
    if (irq_known === 1'b1 && $time - irq_since >= IRQ_SETTLE * RING_PERIOD && ring_irq !== irq_value) begin
      fail($sformatf("ring_irq %b, expected %b", ring_irq, irq_value));
    end
  endfunction

  function automatic void drive();
    queued_t entry;
    bit [63:0] flit;
    bit present;
    bit [3:0] opcode;
    bit reset_seen;
    bit reset_clear;
    int allow;
    present = 0;
    entry.tag = 0;
    // queued flits wait for the end of a ring reset
    if (queue.size() > 0 && !in_reset) begin
      entry = queue.pop_front();
      flit = entry.flit;
      present = 1;
    end else if (filler_percent > 0 && $urandom_range(99) < filler_percent) begin
      flit = make_flit(4'($urandom()), filler_destination, 6'($urandom()), 16'($urandom()), $urandom());
      present = 1;
    end
    ring_in_valid = present;
    ring_in_data = present ? flit : {$urandom(), $urandom()};
    if (!present) begin
      return;
    end
    if (in_reset) begin
      if (entry.tag != 0) lost[entry.tag] = 1;
      return;
    end
    opcode = flit_opcode(flit);
    if (flit_destination(flit) != NODE) begin
      allow = ALLOW_FORWARD;
    end else if (opcode == OP_READ || opcode == OP_WRITE) begin
      reset_seen = core_domain_reset === 1'b1 && core_reset_history[RESET_SEEN - 1:0] == '1;
      reset_clear = core_domain_reset === 1'b0 && core_reset_history[RESET_SEEN - 1:0] == '0;
      if (reset_seen) begin
        allow = outstanding ? (ALLOW_ERROR | ALLOW_BUSY) : ALLOW_ERROR;
      end else if (!reset_clear) begin
        // the ring side may not have seen the end of the core reset yet, so an error response
        // may still come; a busy one only while a request is being answered
        if (outstanding || cycle == reset_end_cycle) begin
          allow = ALLOW_ERROR | ALLOW_BUSY;
        end else begin
          allow = ALLOW_ERROR | ALLOW_SERVE;
          if (cycle - last_done_cycle <= BUSY_GRACE || (!idle_at_reset && cycle - reset_end_cycle <= BUSY_GRACE)) begin
            allow |= ALLOW_BUSY;
          end
        end
      end else if (outstanding || cycle == reset_end_cycle) begin
        allow = ALLOW_BUSY;
      end else begin
        allow = ALLOW_SERVE;
        if (cycle - last_done_cycle <= BUSY_GRACE || (!idle_at_reset && cycle - reset_end_cycle <= BUSY_GRACE)) begin
          allow |= ALLOW_BUSY;
        end
      end
    end else begin
      allow = ALLOW_NOTHING;
    end
    expect_pending = 1;
    expect_from = '{flit: flit, tag: entry.tag, allow: allow};
  endfunction

  // tasks for the tests

  task automatic send(bit [63:0] flit, output int tag);
    tag = next_tag++;
    queue.push_back('{flit: flit, tag: tag});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // got is 0 when a ring reset ended the request
  task automatic await(int tag, output bit [63:0] response, output bit got);
    got = 0;
    response = 0;
    repeat (RESPONSE_MAX * 8) begin
      @(cycle_done);
      if (outcome.exists(tag)) begin
        response = outcome[tag];
        outcome.delete(tag);
        got = 1;
        return;
      end
      if (lost.exists(tag)) begin
        lost.delete(tag);
        return;
      end
    end
    fail($sformatf("request %0d never finished", tag));
  endtask

  task automatic transact(bit [63:0] flit, output bit [63:0] response, output bit got);
    int tag;
    send(flit, tag);
    await(tag, response, got);
  endtask

endmodule

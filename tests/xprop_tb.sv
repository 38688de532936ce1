module xprop_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CORE_PERIOD = 0.941ns;
  localparam realtime RING_PERIOD = 5ns;

  // minimum reset lengths, in rising edges while low
  localparam int CORE_RESET_CORE_EDGES = 8;
  localparam int CORE_RESET_RING_EDGES = 4;
  localparam int RING_RESET_RING_EDGES = 4;

  localparam logic [5:0] RING_NODE = 6'd1;
  localparam logic [5:0] TESTER_NODE = 6'd9;
  localparam logic [3:0] OPCODE_READ = 4'h1;
  localparam logic [3:0] OPCODE_READ_RESPONSE = 4'h8;
  localparam logic [3:0] OPCODE_ERROR = 4'hA;
  localparam logic [3:0] OPCODE_BUSY = 4'hB;
  localparam int RESPONSE_WAIT = 64;
  localparam int READ_ATTEMPTS = 32;
  localparam int ERROR_LIMIT = 20;

  // lookups every cycle across the first epoch boundary, when the first built copy swaps in
  localparam int SWAP_LOOKUP_FIRST = 4000;
  localparam int SWAP_LOOKUP_LAST = 4300;
  localparam int RUN_CYCLES = 4400;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic [15:0]   link_valid = '0;
  logic [1599:0] link_data = 'x;
  logic [15:0]   egress_valid;
  logic [1599:0] egress_data;
  logic          lookup_req_valid = 1'b0;
  logic [8:0]    lookup_req_flow = 'x;
  logic          lookup_rsp_valid;
  logic [63:0]   lookup_rsp_mask;
  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data = 'x;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic          ring_irq;
  logic [39:0]   scan_in = 'x;
  logic [39:0]   scan_out;

  dsk_top #(
    .RING_NODE(RING_NODE)
  ) u_dut (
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s", message);
    end
  endfunction

  // clocks, the ring at a phase drawn from the seed
  realtime ring_phase;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_phase = RING_PERIOD * ($urandom % 1000) / 1000.0;
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  // Resets are unknown for a few cycles, then low for their minimum, then released. One of
  // them may start up to RESET_SKEW core cycles after the other, which keeps them overlapping
  // and lets either end first.
  localparam int RESET_SKEW = 8;

  int core_low_core_edges = 0;
  int core_low_ring_edges = 0;
  int ring_low_ring_edges = 0;
  int reset_skew;

  initial begin
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    reset_skew = int'($urandom % (2 * RESET_SKEW + 1)) - RESET_SKEW;
    repeat (3) @(posedge core_clk);
    $display("ring clock phase %.3f ns, %s reset asserted %0d core cycles after the %s reset", ring_phase,
             reset_skew >= 0 ? "ring" : "core", reset_skew >= 0 ? reset_skew : -reset_skew, reset_skew >= 0 ? "core" : "ring");
    #(CORE_PERIOD / 4);
    if (reset_skew >= 0) begin
      core_rst_n = 1'b0;
      #(reset_skew * CORE_PERIOD);
      ring_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
      #(-reset_skew * CORE_PERIOD);
      core_rst_n = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_core_edges++;
      if (core_low_core_edges >= CORE_RESET_CORE_EDGES && core_low_ring_edges >= CORE_RESET_RING_EDGES) begin
        core_rst_n <= #(CORE_PERIOD / 4) 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_ring_edges++;
      if (core_low_core_edges >= CORE_RESET_CORE_EDGES && core_low_ring_edges >= CORE_RESET_RING_EDGES) begin
        core_rst_n <= #(CORE_PERIOD / 4) 1'b1;
      end
    end
    if (ring_rst_n === 1'b0) begin
      ring_low_ring_edges++;
      if (ring_low_ring_edges >= RING_RESET_RING_EDGES) begin
        ring_rst_n <= #(CORE_PERIOD / 4) 1'b1;
      end
    end
  end

  // A reset ends in the cycle that begins at the third rising edge sampling it high. The
  // outputs of a domain are 0 from its second rising edge in reset until then.
  int  core_high_edges = 0;
  int  core_reset_edges = 0;
  bit  core_zero = 0;
  bit  core_running = 0;
  int  core_cycle = -1;
  int  ring_high_edges = 0;
  int  ring_reset_edges = 0;
  bit  ring_zero = 0;
  bit  ring_running = 0;
  int  ring_cycle = -1;
  int  lookup_sent [int];
  int  lookups = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_high_edges++;
      if (core_high_edges == 3 && core_reset_edges > 0) begin
        core_running = 1;
        core_zero = 0;
        core_cycle = 0;
      end else if (core_running) begin
        core_cycle++;
      end
    end else begin
      core_high_edges = 0;
      core_running = 0;
      if (core_rst_n === 1'b0) begin
        core_reset_edges++;
        core_zero = core_zero | (core_reset_edges >= 2);
      end
    end

    // lookups: one in the first cycle after reset, then a run across the first swap
    lookup_req_valid <= 1'b0;
    lookup_req_flow <= 'x;
    if (core_running && (core_cycle == 0 || (core_cycle >= SWAP_LOOKUP_FIRST && core_cycle <= SWAP_LOOKUP_LAST))) begin
      lookup_req_valid <= 1'b1;
      lookup_req_flow <= 9'($urandom);
      lookup_sent[core_cycle] = 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_high_edges++;
      if (ring_high_edges == 3 && ring_reset_edges > 0) begin
        ring_running = 1;
        ring_zero = 0;
        ring_cycle = 0;
      end else if (ring_running) begin
        ring_cycle++;
      end
    end else begin
      ring_high_edges = 0;
      ring_running = 0;
      if (ring_rst_n === 1'b0) begin
        ring_reset_edges++;
        ring_zero = ring_zero | (ring_reset_edges >= 2);
      end
    end
  end

  // core outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_zero) begin
      checks++;
      if (egress_valid !== '0) fail($sformatf("core reset, edge %0d: egress_valid is %h, not 0", core_reset_edges, egress_valid));
      if (egress_data !== '0) fail($sformatf("core reset, edge %0d: egress_data is not 0", core_reset_edges));
      if (lookup_rsp_valid !== 1'b0) fail($sformatf("core reset, edge %0d: lookup_rsp_valid is %b, not 0", core_reset_edges, lookup_rsp_valid));
      if (lookup_rsp_mask !== '0) fail($sformatf("core reset, edge %0d: lookup_rsp_mask is %h, not 0", core_reset_edges, lookup_rsp_mask));
    end
    if (core_running) begin
      checks++;
      if ($isunknown(egress_valid)) fail($sformatf("core cycle %0d: egress_valid is %b", core_cycle, egress_valid));
      if ($isunknown(lookup_rsp_valid)) fail($sformatf("core cycle %0d: lookup_rsp_valid is %b", core_cycle, lookup_rsp_valid));
      for (int link = 0; link < 16; link++) begin
        if ($isunknown(egress_data[100 * link +: 100])) begin
          fail($sformatf("core cycle %0d: egress_data of link %0d is unknown (%h)", core_cycle, link, egress_data[100 * link +: 100]));
        end else if (egress_valid[link] === 1'b0 && egress_data[100 * link +: 100] !== '0) begin
          fail($sformatf("core cycle %0d: egress_data of link %0d is %h without its valid", core_cycle, link, egress_data[100 * link +: 100]));
        end
      end
      if ($isunknown(lookup_rsp_mask)) begin
        fail($sformatf("core cycle %0d: lookup_rsp_mask is %h", core_cycle, lookup_rsp_mask));
      end else if (lookup_rsp_valid === 1'b0 && lookup_rsp_mask !== '0) begin
        fail($sformatf("core cycle %0d: lookup_rsp_mask is %h without lookup_rsp_valid", core_cycle, lookup_rsp_mask));
      end
    end
  end

  // ring outputs
  always @(negedge ring_clk) begin
    if (ring_zero) begin
      checks++;
      if (ring_out_valid !== 1'b0) fail($sformatf("ring reset, edge %0d: ring_out_valid is %b, not 0", ring_reset_edges, ring_out_valid));
      if (ring_out_data !== '0) fail($sformatf("ring reset, edge %0d: ring_out_data is %h, not 0", ring_reset_edges, ring_out_data));
      if (ring_irq !== 1'b0) fail($sformatf("ring reset, edge %0d: ring_irq is %b, not 0", ring_reset_edges, ring_irq));
    end
    if (ring_running) begin
      checks++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring cycle %0d: ring_out_valid is %b", ring_cycle, ring_out_valid));
      if ($isunknown(ring_irq)) fail($sformatf("ring cycle %0d: ring_irq is %b", ring_cycle, ring_irq));
      if ($isunknown(ring_out_data)) begin
        fail($sformatf("ring cycle %0d: ring_out_data is %h", ring_cycle, ring_out_data));
      end else if (ring_out_valid === 1'b0 && ring_out_data !== '0) begin
        fail($sformatf("ring cycle %0d: ring_out_data is %h without ring_out_valid", ring_cycle, ring_out_data));
      end
    end
  end

  // lookup responses
  always @(negedge core_clk) begin
    if (core_running && lookup_sent.exists(core_cycle - 3)) begin
      lookups++;
      if (lookup_rsp_valid !== 1'b1) begin
        fail($sformatf("core cycle %0d: no lookup_rsp_valid for the lookup of cycle %0d", core_cycle, core_cycle - 3));
      end else if (core_cycle == 3 && lookup_rsp_mask !== '0) begin
        fail($sformatf("core cycle 3: the lookup of the first cycle after reset returned mask %h, not a known 0", lookup_rsp_mask));
      end
    end
  end

  // ring accesses, retried while the node answers busy or error
  localparam logic [3:0] OPCODE_WRITE = 4'h2;
  localparam logic [3:0] OPCODE_WRITE_RESPONSE = 4'h9;

  task automatic ring_access(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] write_data,
                             output logic [31:0] data);
    bit answered;
    logic [3:0] response;
    response = opcode == OPCODE_WRITE ? OPCODE_WRITE_RESPONSE : OPCODE_READ_RESPONSE;
    for (int attempt = 0; attempt < READ_ATTEMPTS; attempt++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {opcode, RING_NODE, TESTER_NODE, address, write_data};
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 'x;
      answered = 0;
      for (int wait_cycle = 0; wait_cycle < RESPONSE_WAIT && !answered; wait_cycle++) begin
        @(negedge ring_clk);
        if (ring_out_valid === 1'b1 && ring_out_data[59:54] === TESTER_NODE) begin
          answered = 1;
        end
      end
      if (!answered) begin
        fail($sformatf("ring cycle %0d: no response to the access of %h", ring_cycle, address));
        data = 'x;
        return;
      end
      if ($isunknown(ring_out_data)) begin
        fail($sformatf("ring cycle %0d: the response to the access of %h is %h", ring_cycle, address, ring_out_data));
        data = 'x;
        return;
      end
      if (ring_out_data[63:60] == response) begin
        data = ring_out_data[31:0];
        $display("ring cycle %0d: %s %h = %h after %0d attempts", ring_cycle, opcode == OPCODE_WRITE ? "wrote" : "read",
                 address, opcode == OPCODE_WRITE ? write_data : data, attempt + 1);
        return;
      end
      if (ring_out_data[63:60] != OPCODE_BUSY && ring_out_data[63:60] != OPCODE_ERROR) begin
        fail($sformatf("ring cycle %0d: the access of %h got opcode %h", ring_cycle, address, ring_out_data[63:60]));
        data = 'x;
        return;
      end
      $display("ring cycle %0d: access of %h answered %s", ring_cycle, address, ring_out_data[63:60] == OPCODE_BUSY ? "busy" : "error");
      @(posedge ring_clk);
    end
    fail($sformatf("ring cycle %0d: the access of %h got no response in %0d attempts", ring_cycle, address, READ_ATTEMPTS));
    data = 'x;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(OPCODE_READ, address, 32'd0, data);
  endtask

  // No link is valid, so no source has a live record and WINDOW_MISS must stay 0. Every
  // interrupt enable is set after the first reads, so that ring_irq shows every STATUS bit; bit 7
  // reads 0 and ignores the write before ECO 2.
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0009;
  localparam logic [15:0] ADDRESS_WINDOW_MISS = 16'h000D;
  logic [15:0] first_reads [$] = '{16'h0001, 16'h0002, ADDRESS_STATUS, ADDRESS_IRQ_ENABLE, 16'h000A, ADDRESS_WINDOW_MISS,
                                   16'h1000, 16'h1312};
  logic [15:0] last_reads [$] = '{16'h000A, ADDRESS_STATUS, ADDRESS_IRQ_ENABLE, ADDRESS_WINDOW_MISS};

  bit reads_done = 0;

  task automatic check_window_miss(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDRESS_WINDOW_MISS && data !== '0) begin
      fail($sformatf("ring cycle %0d: WINDOW_MISS reads %h with no live record", ring_cycle, data));
    end
  endtask

  // the first read goes out in the first ring cycle after the ring reset
  initial begin
    logic [31:0] data;
    wait (ring_running);
    foreach (first_reads[index]) begin
      ring_read(first_reads[index], data);
      check_window_miss(first_reads[index], data);
    end
    ring_access(OPCODE_WRITE, ADDRESS_IRQ_ENABLE, 32'hFF, data);
    wait (core_running && core_cycle >= RUN_CYCLES - 200);
    @(posedge ring_clk);
    foreach (last_reads[index]) begin
      ring_read(last_reads[index], data);
      check_window_miss(last_reads[index], data);
    end
    reads_done = 1;
  end

  // end of run
  initial begin
    wait (core_running && core_cycle >= RUN_CYCLES && reads_done);
    if (lookups != SWAP_LOOKUP_LAST - SWAP_LOOKUP_FIRST + 2) begin
      fail($sformatf("%0d lookups answered, %0d sent", lookups, SWAP_LOOKUP_LAST - SWAP_LOOKUP_FIRST + 2));
    end
    $display("xprop: %0d core and %0d ring cycles after reset, %0d output checks, %0d lookups, %0d errors",
             core_cycle, ring_cycle, checks, lookups, errors);
    if (errors > 0) begin
      $error("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

  initial begin
    #(RUN_CYCLES * CORE_PERIOD * 2);
    $error("xprop: time out, core cycle %0d, ring cycle %0d", core_cycle, ring_cycle);
    $finish;
  end

endmodule

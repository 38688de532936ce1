module eco1_status_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CORE_PERIOD = 0.941ns;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0009;
  localparam int BIT = 6;

  logic         core_clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         access_start = 1'b0;
  logic         access_active = 1'b0;
  logic         request_write = 1'b0;
  logic [15:0]  request_address = '0;
  logic [31:0]  request_data = '0;
  logic [31:0]  access_read_data;
  logic [15:0]  window_miss = '0;
  logic         core_irq;

  dsk_top_registers u_dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .access_start(access_start),
    .access_active(access_active),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .access_read_data(access_read_data),
    .cfg_valid(),
    .cfg_write(),
    .cfg_address(),
    .cfg_write_data(),
    .cfg_read_data('0),
    .fabric_latency(),
    .epoch_length(),
    .age_limit(),
    .restart_shift(),
    .chip_time_load(),
    .chip_time_load_value(),
    .fabric_latency_written(),
    .chip_time_written(),
    .path_select_write(),
    .path_select(),
    .path_record('0),
    .chip_time('0),
    .epoch('0),
    .build_state('0),
    .source_range('0),
    .window_miss(window_miss),
    .event_drop('0),
    .event_late('0),
    .event_probe_discard('0),
    .swap_done(1'b0),
    .build_overrun(1'b0),
    .init_discard(1'b0),
    .core_irq(core_irq)
  );

  int errors = 0;
  int checks = 0;

  function automatic void expect_bit(string what, logic actual, logic expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $error("%s: %b, expected %b", what, actual, expected);
    end
  endfunction

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  // inputs change a quarter period after the rising edge, outputs are sampled just before it
  task automatic next_edge();
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
  endtask

  function automatic logic status_bit();
    return u_dut.status[BIT];
  endfunction

  // A write is captured at the edge that ends the cycle of access_start and acts in the cycle
  // after, while access_active is high. The task returns in that cycle, so the clear takes
  // effect at the next edge.
  task automatic start_write(input logic [15:0] address, input logic [31:0] data);
    access_start <= 1'b1;
    request_write <= 1'b1;
    request_address <= address;
    request_data <= data;
    next_edge();
    access_start <= 1'b0;
    request_write <= 1'b0;
    access_active <= 1'b1;
  endtask

  task automatic end_write();
    next_edge();
    access_active <= 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    start_write(address, data);
    end_write();
  endtask

  task automatic clear_status();
    write_register(ADDRESS_STATUS, 32'h7F);
    next_edge();
    expect_bit("STATUS bit 6 after its clear", status_bit(), 1'b0);
  endtask

  task automatic reset_block();
    core_reset <= 1'b1;
    window_miss <= '0;
    repeat (4) next_edge();
    core_reset <= 1'b0;
    next_edge();
  endtask

  // A bit of WINDOW_MISS rises at edge k. STATUS bit 6 must rise at edge k + 1, and a clear
  // acting at edge k + 1 + offset must leave it set for offset 0 (set wins) or earlier, and
  // clear it for a later offset.
  task automatic clear_against_set(input int offset, input int source);
    reset_block();
    write_register(ADDRESS_IRQ_ENABLE, 32'h40);

    // the clear's write starts two edges ahead of the edge at which it acts
    fork
      begin
        repeat (3) next_edge();
        window_miss[source] <= 1'b1;
        #(CORE_PERIOD / 2);
        expect_bit($sformatf("offset %0d: STATUS bit 6 before the edge after WINDOW_MISS rose", offset), status_bit(), 1'b0);
        next_edge();
        expect_bit($sformatf("offset %0d: STATUS bit 6 after the edge after WINDOW_MISS rose", offset), status_bit(), 1'b1);
      end
      begin
        repeat (2 + offset) next_edge();
        start_write(ADDRESS_STATUS, 32'h40);
        end_write();
      end
    join

    repeat (3) next_edge();
    expect_bit($sformatf("offset %0d: STATUS bit 6 after the clear", offset), status_bit(), offset >= 1 ? 1'b0 : 1'b1);
    expect_bit($sformatf("offset %0d: core_irq", offset), core_irq, offset >= 1 ? 1'b0 : 1'b1);
  endtask

  initial begin
    reset_block();
    expect_bit("STATUS bit 6 after reset", status_bit(), 1'b0);
    expect_bit("IRQ_ENABLE bit 6 after reset", u_dut.irq_enable[BIT], 1'b0);

    // set and clear in every relative cycle from two before to two after
    for (int offset = -2; offset <= 2; offset++) begin
      clear_against_set(offset, (offset + 2) * 3);
    end

    // a bit that stays 1 does not set it again; another bit that rises does
    reset_block();
    window_miss[4] <= 1'b1;
    repeat (2) next_edge();
    expect_bit("STATUS bit 6 after source 4 missed", status_bit(), 1'b1);
    clear_status();
    repeat (4) next_edge();
    expect_bit("STATUS bit 6 while source 4 keeps missing", status_bit(), 1'b0);
    window_miss[9] <= 1'b1;
    repeat (2) next_edge();
    expect_bit("STATUS bit 6 after source 9 missed beside source 4", status_bit(), 1'b1);

    // a bit that falls and rises again sets it again
    clear_status();
    window_miss[4] <= 1'b0;
    repeat (2) next_edge();
    expect_bit("STATUS bit 6 after source 4 recovered", status_bit(), 1'b0);
    window_miss[4] <= 1'b1;
    repeat (2) next_edge();
    expect_bit("STATUS bit 6 after source 4 missed again", status_bit(), 1'b1);

    // the interrupt follows only with bit 6 of IRQ_ENABLE
    write_register(ADDRESS_IRQ_ENABLE, 32'h3F);
    repeat (2) next_edge();
    expect_bit("core_irq with bit 6 disabled", core_irq, 1'b0);
    write_register(ADDRESS_IRQ_ENABLE, 32'h40);
    repeat (2) next_edge();
    expect_bit("core_irq with bit 6 enabled", core_irq, 1'b1);

    // a core reset clears it
    reset_block();
    expect_bit("STATUS bit 6 after a core reset", status_bit(), 1'b0);
    expect_bit("core_irq after a core reset", core_irq, 1'b0);

    $display("eco1_status: %0d checks, %0d errors", checks, errors);
    if (errors > 0) begin
      $error("eco1_status: FAIL");
    end else begin
      $display("eco1_status: PASS");
    end
    $finish;
  end

  initial begin
    #(2000 * CORE_PERIOD);
    $error("eco1_status: time out");
    $finish;
  end
endmodule

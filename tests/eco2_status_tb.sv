module eco2_status_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CORE_PERIOD = 0.941ns;
  localparam logic [15:0] ADDRESS_RESTART_SHIFT = 16'h0004;
  localparam logic [15:0] ADDRESS_AGE_LIMIT = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0009;
  localparam logic [15:0] ADDRESS_PATH_SELECT = 16'h0010;
  localparam int BIT = 7;

  logic         core_clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         access_start = 1'b0;
  logic         access_active = 1'b0;
  logic         request_write = 1'b0;
  logic [15:0]  request_address = '0;
  logic [31:0]  request_data = '0;
  logic [31:0]  access_read_data;
  logic [3:0]   restart_shift;
  logic         lookup_invalid = 1'b0;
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
    .restart_shift(restart_shift),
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
    .window_miss('0),
    .event_drop('0),
    .event_late('0),
    .event_probe_discard('0),
    .swap_done(1'b0),
    .build_overrun(1'b0),
    .init_discard(1'b0),
    .lookup_invalid(lookup_invalid),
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
    return u_dut.status_lookup;
  endfunction

  function automatic logic enable_bit();
    return u_dut.irq_enable_lookup;
  endfunction

  // A write is captured at the edge that ends the cycle of access_start and acts in the cycle
  // after, while access_active is high. The task returns in that cycle, so the write takes
  // effect at the next edge.
  task automatic start_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    access_start <= 1'b1;
    request_write <= write;
    request_address <= address;
    request_data <= data;
    next_edge();
    access_start <= 1'b0;
    request_write <= 1'b0;
    access_active <= 1'b1;
  endtask

  task automatic end_access();
    next_edge();
    access_active <= 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    start_access(1'b1, address, data);
    end_access();
  endtask

  // the read data is registered at the edge that ends the active cycle
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    start_access(1'b0, address, '0);
    end_access();
    value = access_read_data;
  endtask

  task automatic reset_block();
    core_reset <= 1'b1;
    lookup_invalid <= 1'b0;
    repeat (4) next_edge();
    core_reset <= 1'b0;
    next_edge();
  endtask

  // one cycle of lookup_invalid, high in the cycle that the next edge ends
  task automatic pulse_lookup_invalid();
    lookup_invalid <= 1'b1;
    next_edge();
    lookup_invalid <= 1'b0;
  endtask

  // lookup_invalid is high in the cycle after edge k. STATUS bit 7 must rise at edge k + 1, and
  // a clear acting at edge k + 1 + offset must leave it set for offset 0 (set wins) or earlier,
  // and clear it for a later offset.
  task automatic clear_against_set(input int offset);
    logic [31:0] value;
    reset_block();
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);

    // the clear's write starts two edges ahead of the edge at which it acts
    fork
      begin
        repeat (3) next_edge();
        lookup_invalid <= 1'b1;
        #(CORE_PERIOD / 2);
        expect_bit($sformatf("offset %0d: STATUS bit 7 before the edge that samples lookup_invalid", offset), status_bit(), 1'b0);
        next_edge();
        lookup_invalid <= 1'b0;
        expect_bit($sformatf("offset %0d: STATUS bit 7 after the edge that samples lookup_invalid", offset), status_bit(), 1'b1);
      end
      begin
        repeat (2 + offset) next_edge();
        start_access(1'b1, ADDRESS_STATUS, 32'h80);
        end_access();
      end
    join

    repeat (3) next_edge();
    expect_bit($sformatf("offset %0d: STATUS bit 7 after the clear", offset), status_bit(), offset >= 1 ? 1'b0 : 1'b1);
    expect_bit($sformatf("offset %0d: core_irq", offset), core_irq, offset >= 1 ? 1'b0 : 1'b1);
    read_register(ADDRESS_STATUS, value);
    expect_bit($sformatf("offset %0d: STATUS bit 7 read", offset), value[BIT], offset >= 1 ? 1'b0 : 1'b1);
  endtask

  // writes of RESTART_SHIFT and other registers with bit 7 at the value that would change it
  task automatic other_writes(input logic data_bit, input string what);
    logic [31:0] value;
    write_register(ADDRESS_RESTART_SHIFT, {24'd0, data_bit, 7'h05});
    next_edge();
    expect_bit($sformatf("IRQ_ENABLE bit 7 after a RESTART_SHIFT write with bit 7 %b (%s)", data_bit, what), enable_bit(), ~data_bit);
    expect_bit("RESTART_SHIFT took its write", restart_shift == 4'h5, 1'b1);
    write_register(ADDRESS_AGE_LIMIT, {24'd0, data_bit, 7'h11});
    write_register(ADDRESS_PATH_SELECT, {24'd0, data_bit, 7'h22});
    write_register(ADDRESS_STATUS, 32'h0);
    next_edge();
    expect_bit($sformatf("IRQ_ENABLE bit 7 after other writes with bit 7 %b (%s)", data_bit, what), enable_bit(), ~data_bit);
    read_register(ADDRESS_IRQ_ENABLE, value);
    expect_bit($sformatf("IRQ_ENABLE bit 7 read (%s)", what), value[BIT], ~data_bit);
    write_register(ADDRESS_RESTART_SHIFT, 32'h2);
  endtask

  initial begin
    logic [31:0] value;
    reset_block();
    expect_bit("STATUS bit 7 after reset", status_bit(), 1'b0);
    expect_bit("IRQ_ENABLE bit 7 after reset", enable_bit(), 1'b0);

    // set and clear in every relative cycle from two before to two after
    for (int offset = -2; offset <= 2; offset++) begin
      clear_against_set(offset);
    end

    // sticky: one cycle of lookup_invalid keeps the bit until its clear
    reset_block();
    pulse_lookup_invalid();
    repeat (6) next_edge();
    expect_bit("STATUS bit 7 six edges after one request", status_bit(), 1'b1);
    read_register(ADDRESS_STATUS, value);
    expect_bit("STATUS bit 7 read", value[BIT], 1'b1);
    expect_bit("STATUS bits 6:0 read", value[6:0] == 7'd0, 1'b1);
    write_register(ADDRESS_STATUS, 32'h7F);
    next_edge();
    expect_bit("STATUS bit 7 after a clear of the other bits", status_bit(), 1'b1);

    // the interrupt follows only with bit 7 of IRQ_ENABLE, one edge after the enable
    write_register(ADDRESS_IRQ_ENABLE, 32'h7F);
    repeat (2) next_edge();
    expect_bit("core_irq with bit 7 disabled", core_irq, 1'b0);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FF80);
    expect_bit("core_irq at the edge that loads the enable", core_irq, 1'b0);
    next_edge();
    expect_bit("core_irq one edge after the enable", core_irq, 1'b1);
    read_register(ADDRESS_IRQ_ENABLE, value);
    expect_bit("IRQ_ENABLE read", value == 32'h80, 1'b1);

    // the enable's own clock gate: other writes leave it, set or clear
    other_writes(1'b0, "enable set");
    expect_bit("core_irq after other writes", core_irq, 1'b1);
    write_register(ADDRESS_IRQ_ENABLE, 32'h00);
    other_writes(1'b1, "enable clear");
    expect_bit("core_irq after other writes with the enable clear", core_irq, 1'b0);

    // a core reset clears both, and lookup_invalid in reset sets nothing
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    pulse_lookup_invalid();
    repeat (2) next_edge();
    expect_bit("core_irq before the core reset", core_irq, 1'b1);
    core_reset <= 1'b1;
    lookup_invalid <= 1'b1;
    repeat (3) next_edge();
    lookup_invalid <= 1'b0;
    core_reset <= 1'b0;
    repeat (2) next_edge();
    expect_bit("STATUS bit 7 after a core reset", status_bit(), 1'b0);
    expect_bit("IRQ_ENABLE bit 7 after a core reset", enable_bit(), 1'b0);
    expect_bit("core_irq after a core reset", core_irq, 1'b0);

    $display("eco2_status: %0d checks, %0d errors", checks, errors);
    if (errors > 0) begin
      $error("eco2_status: FAIL");
    end else begin
      $display("eco2_status: PASS");
    end
    $finish;
  end

  initial begin
    #(2000 * CORE_PERIOD);
    $error("eco2_status: time out");
    $finish;
  end
endmodule

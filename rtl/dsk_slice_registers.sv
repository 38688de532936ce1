module dsk_slice_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [3:0]  cfg_write_data,
  output logic [31:0] cfg_read_data,
  input  logic [3:0]  link_drop,
  input  logic [3:0]  link_late,
  input  logic [3:0]  link_probe_discard,
  output logic [3:0]  link_enable
);

  localparam logic [7:0] LINK_ENABLE_ADDRESS = 8'h00;
  localparam logic [7:0] COUNTER_BASE = 8'h10;

  logic request_valid;
  logic request_write;
  logic [7:0] request_address;
  logic [3:0] request_data;
  logic request_clock;
  logic register_write;
  logic register_read;
  logic [2:0] link_event [4];
  logic [15:0] count [4][3];
  logic [15:0] read_value;
  logic read_held;
  logic read_load;
  logic read_clock;
  logic [15:0] read_data;

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  dsk_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= cfg_write;
    request_address <= cfg_address;
    request_data <= cfg_write_data;
  end

  assign register_write = request_valid & request_write;
  assign register_read = request_valid & ~request_write;

  // link enable
  always_ff @(posedge clk) begin
    if (reset) begin
      link_enable <= '0;
    end else if (register_write && request_address == LINK_ENABLE_ADDRESS) begin
      link_enable <= request_data;
    end
  end

  // drop, late and probe discard counters of each link
  for (genvar j = 0; j < 4; j++) begin : g_link
    assign link_event[j] = {link_probe_discard[j], link_late[j], link_drop[j]};

    for (genvar k = 0; k < 3; k++) begin : g_counter
      localparam logic [7:0] ADDRESS = COUNTER_BASE + 8'(4 * j + k);

      dsk_slice_counter u_counter (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .clear(register_write && request_address == ADDRESS),
        .count_event(link_event[j][k]),
        .count(count[j][k])
      );
    end
  end

  // read select
  always_comb begin
    read_value = '0;
    if (request_address == LINK_ENABLE_ADDRESS) begin
      read_value = {12'd0, link_enable};
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 3; k++) begin
        if (request_address == COUNTER_BASE + 8'(4 * j + k)) begin
          read_value = count[j][k];
        end
      end
    end
  end

  // read data register, zero but in the cycle of a read's data
  assign read_load = register_read | read_held | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_held <= 1'b0;
    end else begin
      read_held <= register_read;
    end
  end

  dsk_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset || !register_read) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  assign cfg_read_data = {16'd0, read_data};

endmodule

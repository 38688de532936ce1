module dsk_link #(
  parameter int DELAY_DEPTH = dsk_pkg::DELAY_DEPTH
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_enable,
  input  logic        link_valid,
  input  logic [99:0] link_data,
  input  logic [15:0] chip_time,
  input  logic [15:0] fabric_latency,
  input  logic        probe_grant,
  output logic        probe_pending,
  output logic [3:0]  probe_source,
  output logic [5:0]  probe_path,
  output logic [15:0] probe_latency,
  output logic        event_drop,
  output logic        event_late,
  output logic        event_probe_discard,
  output logic        egress_valid,
  output logic [99:0] egress_data
);

  localparam logic [5:0] HOLDOFF_START = 6'(dsk_pkg::PROBE_INTERVAL - 1);

  logic [15:0] link_time;
  logic [15:0] release_offset;
  logic receive_load;
  logic receive_clock;
  logic w0_valid;
  logic [99:0] w0_word;
  logic [1:0] kind;
  logic [15:0] send_time;
  logic is_data;
  logic is_probe;
  logic [15:0] distance;
  logic [15:0] latency;
  logic parse_clock;
  logic w1_valid;
  logic [15:0] w1_distance;
  logic [99:0] w1_word;
  logic [5:0] probe_holdoff;
  logic probe_ready;
  logic probe_forward;
  logic probe_clock;
  logic read_valid;
  logic [99:0] read_data;
  logic egress_load;
  logic egress_clock;

  // chip time copies hold the arrival time of the word in w0
  // the port lags the top by one cycle and the input and copy registers add two more
  always_ff @(posedge clk) begin
    link_time <= chip_time + 16'd2;
    release_offset <= fabric_latency - chip_time - 16'd2;
  end

  // w0: receive register
  assign receive_load = link_valid & link_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      w0_valid <= 1'b0;
    end else begin
      w0_valid <= receive_load;
    end
  end

  dsk_clock_gate u_receive_gate (
    .clk(clk),
    .enable(receive_load),
    .test_enable(scan_en),
    .gated_clk(receive_clock)
  );

  always_ff @(posedge receive_clock) begin
    w0_word <= link_data;
  end

  // w1: header parse
  assign kind = w0_word[dsk_pkg::KIND_MSB:dsk_pkg::KIND_LSB];
  assign send_time = w0_word[dsk_pkg::SEND_MSB:dsk_pkg::SEND_LSB];
  assign is_data = w0_valid && kind == dsk_pkg::KIND_DATA;
  assign is_probe = w0_valid && kind == dsk_pkg::KIND_PROBE;
  assign distance = send_time + release_offset;
  assign latency = link_time - send_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= is_data;
    end
  end

  dsk_clock_gate u_parse_gate (
    .clk(clk),
    .enable(is_data),
    .test_enable(scan_en),
    .gated_clk(parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    w1_distance <= distance;
    w1_word <= w0_word;
  end

  // probe rate limit, restarted while the link is disabled
  // a probe that finds the buffer entry still full, which only re-enabling the link can cause, is discarded too
  assign probe_ready = probe_holdoff == 6'd0 && (!probe_pending || probe_grant);
  assign probe_forward = is_probe & probe_ready;

  always_ff @(posedge clk) begin
    if (reset || !link_enable) begin
      probe_holdoff <= 6'd0;
    end else if (probe_forward) begin
      probe_holdoff <= HOLDOFF_START;
    end else if (probe_holdoff != 6'd0) begin
      probe_holdoff <= probe_holdoff - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_probe_discard <= 1'b0;
    end else begin
      event_probe_discard <= is_probe & ~probe_ready;
    end
  end

  // probe buffer entry
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pending <= 1'b0;
    end else begin
      probe_pending <= probe_forward | (probe_pending & ~probe_grant);
    end
  end

  dsk_clock_gate u_probe_gate (
    .clk(clk),
    .enable(probe_forward),
    .test_enable(scan_en),
    .gated_clk(probe_clock)
  );

  always_ff @(posedge probe_clock) begin
    probe_source <= w0_word[dsk_pkg::SOURCE_MSB:dsk_pkg::SOURCE_LSB];
    probe_path <= w0_word[dsk_pkg::PATH_MSB:dsk_pkg::PATH_LSB];
    probe_latency <= latency;
  end

  // w2 to r1
  dsk_delay_line #(
    .DELAY_DEPTH(DELAY_DEPTH)
  ) u_delay_line (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(w1_valid),
    .word_distance(w1_distance),
    .word_data(w1_word),
    .late(event_late),
    .drop(event_drop),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // r2: egress register, zero while not valid
  assign egress_load = read_valid | egress_valid | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= read_valid;
    end
  end

  dsk_clock_gate u_egress_gate (
    .clk(clk),
    .enable(egress_load),
    .test_enable(scan_en),
    .gated_clk(egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    if (reset || !read_valid) begin
      egress_data <= '0;
    end else begin
      egress_data <= read_data;
    end
  end

endmodule

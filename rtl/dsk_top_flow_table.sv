module dsk_top_flow_table (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        lookup_req_valid,
  input  logic [8:0]  lookup_req_flow,
  output logic        lookup_rsp_valid,
  output logic [63:0] lookup_rsp_mask,
  input  logic        active_copy,
  input  logic [1:0]  copy_valid,
  output logic        lookup_pending,
  output logic        lookup_pending_copy,
  input  logic [1:0]  writer_start,
  input  logic        writer_stop,
  input  logic [2:0]  writer_source,
  input  logic [63:0] writer_mask,
  output logic [1:0]  writer_busy
);

  // request register, the copy is chosen here
  logic       request_valid;
  logic       request_read;
  logic       request_copy;
  logic [8:0] request_flow;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_valid <= lookup_req_valid;
      request_read <= lookup_req_valid & copy_valid[active_copy];
    end
  end

  always_ff @(posedge core_clk) begin
    request_copy <= active_copy;
    request_flow <= lookup_req_flow;
  end

  assign lookup_pending = request_read;
  assign lookup_pending_copy = request_copy;

  // macro read cycle
  logic read_valid;
  logic read_enable;
  logic read_copy;
  logic read_half;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_enable <= request_read;
    end
  end

  always_ff @(posedge core_clk) begin
    read_copy <= request_copy;
    read_half <= request_flow[8];
  end

  // shadow writers, one per half, 32 flows each
  logic [1:0]       writer_active;
  logic [1:0][4:0]  writer_count;
  logic [1:0][2:0]  writer_row_source;
  logic [1:0][63:0] writer_data;

  assign writer_busy = writer_active;

  for (genvar h = 0; h < 2; h++) begin : gen_writer
    logic        active;
    logic [4:0]  count;
    logic        data_clk;
    logic [2:0]  row_source;
    logic [63:0] data;

    always_ff @(posedge core_clk) begin
      if (core_reset | writer_stop) begin
        active <= 1'b0;
        count <= 5'd0;
      end else if (writer_start[h]) begin
        active <= 1'b1;
        count <= 5'd0;
      end else if (active) begin
        count <= count + 5'd1;
        if (count == 5'd31) begin
          active <= 1'b0;
        end
      end
    end

    dsk_clock_gate u_data_gate (
      .clk(core_clk),
      .enable(writer_start[h]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      row_source <= writer_source;
      data <= writer_mask;
    end

    assign writer_active[h] = active;
    assign writer_count[h] = count;
    assign writer_row_source[h] = row_source;
    assign writer_data[h] = data;
  end

  // copies: lookups read the active one, the writers fill the shadow one
  logic [1:0][1:0][63:0] macro_read_data;

  for (genvar c = 0; c < 2; c++) begin : gen_copy
    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic       read_hit;
      logic       write_hit;
      logic [7:0] address;

      assign read_hit = request_read & (request_copy == 1'(c)) & (request_flow[8] == 1'(h));
      assign write_hit = writer_active[h] & (active_copy != 1'(c));
      assign address = write_hit ? {writer_row_source[h], writer_count[h]} : request_flow[7:0];

      dsk_ram_256x64 u_flow (
        .clk(core_clk),
        .enable(read_hit | write_hit),
        .write(write_hit),
        .address(address),
        .write_data(writer_data[h]),
        .read_data(macro_read_data[c][h])
      );
    end
  end

  // response register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_rsp_valid <= 1'b0;
      lookup_rsp_mask <= 64'd0;
    end else begin
      lookup_rsp_valid <= read_valid;
      lookup_rsp_mask <= read_enable ? macro_read_data[read_copy][read_half] : 64'd0;
    end
  end

endmodule

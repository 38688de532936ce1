module dsk_top_ring_target (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        request,
  output logic        access_start,
  output logic        access_active,
  input  logic [31:0] access_read_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data
);

  import dsk_pkg::*;

  logic                 request_sync;
  logic                 access_done;
  logic                 request_seen_low;
  logic [CFG_LATENCY:0] access_stage;

  dsk_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  // a request still up from before the reset is not taken again
  assign access_start = request_sync & request_seen_low & ~acknowledge & ~(|access_stage);
  assign access_active = access_stage[0];
  assign access_done = access_stage[CFG_LATENCY];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_seen_low <= 1'b0;
      access_stage <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (~request_sync) begin
        request_seen_low <= 1'b1;
      end
      access_stage <= {access_stage[CFG_LATENCY-1:0], access_start};
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held read data, kept through a core reset
  logic data_clk;

  dsk_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(access_done),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    acknowledge_data <= access_read_data;
  end

endmodule

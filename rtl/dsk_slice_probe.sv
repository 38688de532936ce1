module dsk_slice_probe (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  pending,
  input  logic [3:0]  source [4],
  input  logic [5:0]  path [4],
  input  logic [15:0] latency [4],
  output logic [3:0]  grant,
  output logic        probe_valid,
  output logic [1:0]  probe_link,
  output logic [3:0]  probe_source,
  output logic [5:0]  probe_path,
  output logic [15:0] probe_latency
);

  logic any_pending;
  logic [1:0] link;
  logic [3:0] selected_source;
  logic [5:0] selected_path;
  logic [15:0] selected_latency;
  logic report_load;
  logic report_clock;

  // lowest pending link first
  assign any_pending = |pending;
  assign grant[0] = pending[0];
  assign grant[1] = pending[1] & ~pending[0];
  assign grant[2] = pending[2] & ~|pending[1:0];
  assign grant[3] = pending[3] & ~|pending[2:0];
  assign link[0] = grant[1] | grant[3];
  assign link[1] = grant[2] | grant[3];

  always_comb begin
    selected_source = '0;
    selected_path = '0;
    selected_latency = '0;
    for (int j = 0; j < 4; j++) begin
      selected_source |= source[j] & {4{grant[j]}};
      selected_path |= path[j] & {6{grant[j]}};
      selected_latency |= latency[j] & {16{grant[j]}};
    end
  end

  // report register, zero while not valid
  assign report_load = any_pending | probe_valid | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= any_pending;
    end
  end

  dsk_clock_gate u_report_gate (
    .clk(clk),
    .enable(report_load),
    .test_enable(scan_en),
    .gated_clk(report_clock)
  );

  always_ff @(posedge report_clock) begin
    if (reset) begin
      probe_link <= '0;
      probe_source <= '0;
      probe_path <= '0;
      probe_latency <= '0;
    end else begin
      probe_link <= link;
      probe_source <= selected_source;
      probe_path <= selected_path;
      probe_latency <= selected_latency;
    end
  end

endmodule

module dsk_slice #(
  parameter int DELAY_DEPTH = dsk_pkg::DELAY_DEPTH
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   link_valid,
  input  logic [399:0] link_data,
  output logic [3:0]   egress_valid,
  output logic [399:0] egress_data,
  input  logic [15:0]  chip_time,
  input  logic [15:0]  fabric_latency,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cfg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  cfg_read_data,
  output logic         probe_valid,
  output logic [1:0]   probe_link,
  output logic [3:0]   probe_source,
  output logic [5:0]   probe_path,
  output logic [15:0]  probe_latency,
  output logic         event_drop,
  output logic         event_late,
  output logic         event_probe_discard,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic reset_n_sync;
  logic core_reset;
  logic [15:0] time_now;
  logic [15:0] latency;
  logic [3:0] link_enable;
  logic [3:0] link_drop;
  logic [3:0] link_late;
  logic [3:0] link_probe_discard;
  logic [3:0] probe_pending;
  logic [3:0] probe_grant;
  logic [3:0] pending_source [4];
  logic [5:0] pending_path [4];
  logic [15:0] pending_latency [4];

  // reset
  dsk_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= ~reset_n_sync;
  end

  // chip time and latency inputs
  always_ff @(posedge core_clk) begin
    time_now <= chip_time;
    latency <= fabric_latency;
  end

  // slice registers
  dsk_slice_registers u_registers (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data[3:0]),
    .cfg_read_data(cfg_read_data),
    .link_drop(link_drop),
    .link_late(link_late),
    .link_probe_discard(link_probe_discard),
    .link_enable(link_enable)
  );

  // links
  for (genvar j = 0; j < 4; j++) begin : g_link
    dsk_link #(
      .DELAY_DEPTH(DELAY_DEPTH)
    ) u_link (
      .clk(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .link_enable(link_enable[j]),
      .link_valid(link_valid[j]),
      .link_data(link_data[100*j +: 100]),
      .chip_time(time_now),
      .fabric_latency(latency),
      .probe_grant(probe_grant[j]),
      .probe_pending(probe_pending[j]),
      .probe_source(pending_source[j]),
      .probe_path(pending_path[j]),
      .probe_latency(pending_latency[j]),
      .event_drop(link_drop[j]),
      .event_late(link_late[j]),
      .event_probe_discard(link_probe_discard[j]),
      .egress_valid(egress_valid[j]),
      .egress_data(egress_data[100*j +: 100])
    );
  end

  // probe reports
  dsk_slice_probe u_probe (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .pending(probe_pending),
    .source(pending_source),
    .path(pending_path),
    .latency(pending_latency),
    .grant(probe_grant),
    .probe_valid(probe_valid),
    .probe_link(probe_link),
    .probe_source(probe_source),
    .probe_path(probe_path),
    .probe_latency(probe_latency)
  );

  // events
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_drop <= 1'b0;
      event_late <= 1'b0;
      event_probe_discard <= 1'b0;
    end else begin
      event_drop <= |link_drop;
      event_late <= |link_late;
      event_probe_discard <= |link_probe_discard;
    end
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

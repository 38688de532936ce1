module dsk_top #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [15:0]   link_valid,
  input  logic [1599:0] link_data,
  output logic [15:0]   egress_valid,
  output logic [1599:0] egress_data,
  input  logic          lookup_req_valid,
  input  logic [8:0]    lookup_req_flow,
  output logic          lookup_rsp_valid,
  output logic [63:0]   lookup_rsp_mask,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,
  output logic          ring_irq,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // core reset
  logic core_rst_n_sync;
  logic core_reset;

  dsk_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n_sync;
  end

  // ring reset
  logic ring_rst_n_sync;
  logic ring_reset;

  dsk_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n_sync;
  end

  // ring node and crossing
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        core_irq;

  dsk_top_ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_irq(ring_irq),
    .core_irq(core_irq),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  logic        access_start;
  logic        access_active;
  logic [31:0] access_read_data;

  dsk_top_ring_target u_ring_target (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .request(request),
    .access_start(access_start),
    .access_active(access_active),
    .access_read_data(access_read_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  // registers
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_address;
  logic [31:0]  cfg_write_data;
  logic [127:0] cfg_read_data;
  logic [15:0]  fabric_latency;
  logic [15:0]  epoch_length;
  logic [14:0]  age_limit;
  logic [3:0]   restart_shift;
  logic         chip_time_load;
  logic [15:0]  chip_time_load_value;
  logic         fabric_latency_written;
  logic         chip_time_written;
  logic         path_select_write;
  logic [9:0]   path_select;
  logic [63:0]  path_record;
  logic [15:0]  chip_time;
  logic [15:0]  slice_chip_time;
  logic         epoch_boundary;
  logic [14:0]  epoch;
  logic [4:0]   build_state;
  logic [511:0] source_range;
  logic [3:0]   event_drop;
  logic [3:0]   event_late;
  logic [3:0]   event_probe_discard;
  logic         swap_done;
  logic         build_overrun;
  logic         init_discard;

  dsk_top_registers u_registers (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_active(access_active),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .access_read_data(access_read_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .fabric_latency(fabric_latency),
    .epoch_length(epoch_length),
    .age_limit(age_limit),
    .restart_shift(restart_shift),
    .chip_time_load(chip_time_load),
    .chip_time_load_value(chip_time_load_value),
    .fabric_latency_written(fabric_latency_written),
    .chip_time_written(chip_time_written),
    .path_select_write(path_select_write),
    .path_select(path_select),
    .path_record(path_record),
    .chip_time(chip_time),
    .epoch(epoch),
    .build_state(build_state),
    .source_range(source_range),
    .event_drop(event_drop),
    .event_late(event_late),
    .event_probe_discard(event_probe_discard),
    .swap_done(swap_done),
    .build_overrun(build_overrun),
    .init_discard(init_discard),
    .core_irq(core_irq)
  );

  // chip time and epochs
  dsk_top_chip_time u_chip_time (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .load(chip_time_load),
    .load_value(chip_time_load_value),
    .epoch_length(epoch_length),
    .chip_time(chip_time),
    .slice_chip_time(slice_chip_time),
    .epoch_boundary(epoch_boundary),
    .epoch(epoch)
  );

  // probe reports
  logic [3:0]   probe_valid;
  logic [15:0]  probe_source;
  logic [23:0]  probe_path;
  logic [63:0]  probe_latency;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   probe_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_valid;
  logic [3:0]   head_source;
  logic [5:0]   head_path;
  logic [15:0]  head_latency;
  logic         head_pop;

  dsk_top_probe_queue u_probe_queue (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .probe_valid(probe_valid),
    .probe_source(probe_source),
    .probe_path(probe_path),
    .probe_latency(probe_latency),
    .head_valid(head_valid),
    .head_source(head_source),
    .head_path(head_path),
    .head_latency(head_latency),
    .head_pop(head_pop)
  );

  // path-latency table
  logic         marking;
  logic         builder_grant;
  logic         builder_read;
  logic [3:0]   builder_write;
  logic [7:0]   builder_row;
  logic [255:0] bank_data;
  logic [2:0]   update_valid;
  logic [11:0]  update_source;
  logic [17:0]  update_path;

  dsk_top_latency_table u_latency_table (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .chip_time_written(chip_time_written),
    .epoch(epoch),
    .restart_shift(restart_shift),
    .head_valid(head_valid),
    .head_source(head_source),
    .head_path(head_path),
    .head_latency(head_latency),
    .head_pop(head_pop),
    .init_discard(init_discard),
    .marking(marking),
    .builder_grant(builder_grant),
    .builder_read(builder_read),
    .builder_write(builder_write),
    .builder_row(builder_row),
    .path_select_write(path_select_write),
    .path_select(path_select),
    .path_record(path_record),
    .bank_data(bank_data),
    .update_valid(update_valid),
    .update_source(update_source),
    .update_path(update_path)
  );

  // builder
  logic        lookup_pending;
  logic        lookup_pending_copy;
  logic        active_copy;
  logic [1:0]  copy_valid;
  logic [1:0]  writer_start;
  logic        writer_stop;
  logic [2:0]  writer_source;
  logic [63:0] writer_mask;
  logic [1:0]  writer_busy;

  dsk_top_builder u_builder (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .marking(marking),
    .chip_time_written(chip_time_written),
    .fabric_latency_written(fabric_latency_written),
    .fabric_latency(fabric_latency),
    .age_limit(age_limit),
    .epoch(epoch),
    .epoch_boundary(epoch_boundary),
    .builder_grant(builder_grant),
    .builder_read(builder_read),
    .builder_write(builder_write),
    .builder_row(builder_row),
    .bank_data(bank_data),
    .update_valid(update_valid),
    .update_source(update_source),
    .update_path(update_path),
    .lookup_pending(lookup_pending),
    .lookup_pending_copy(lookup_pending_copy),
    .active_copy(active_copy),
    .copy_valid(copy_valid),
    .writer_start(writer_start),
    .writer_stop(writer_stop),
    .writer_source(writer_source),
    .writer_mask(writer_mask),
    .writer_busy(writer_busy),
    .swap_done(swap_done),
    .build_overrun(build_overrun),
    .build_state(build_state),
    .source_range(source_range)
  );

  // flow table and lookups
  dsk_top_flow_table u_flow_table (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_flow(lookup_req_flow),
    .lookup_rsp_valid(lookup_rsp_valid),
    .lookup_rsp_mask(lookup_rsp_mask),
    .active_copy(active_copy),
    .copy_valid(copy_valid),
    .lookup_pending(lookup_pending),
    .lookup_pending_copy(lookup_pending_copy),
    .writer_start(writer_start),
    .writer_stop(writer_stop),
    .writer_source(writer_source),
    .writer_mask(writer_mask),
    .writer_busy(writer_busy)
  );

  // slices
  dsk_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid[3:0]),
    .link_data(link_data[399:0]),
    .egress_valid(egress_valid[3:0]),
    .egress_data(egress_data[399:0]),
    .chip_time(slice_chip_time),
    .fabric_latency(fabric_latency),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data[31:0]),
    .probe_valid(probe_valid[0]),
    .probe_link(probe_link[1:0]),
    .probe_source(probe_source[3:0]),
    .probe_path(probe_path[5:0]),
    .probe_latency(probe_latency[15:0]),
    .event_drop(event_drop[0]),
    .event_late(event_late[0]),
    .event_probe_discard(event_probe_discard[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  dsk_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid[7:4]),
    .link_data(link_data[799:400]),
    .egress_valid(egress_valid[7:4]),
    .egress_data(egress_data[799:400]),
    .chip_time(slice_chip_time),
    .fabric_latency(fabric_latency),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data[63:32]),
    .probe_valid(probe_valid[1]),
    .probe_link(probe_link[3:2]),
    .probe_source(probe_source[7:4]),
    .probe_path(probe_path[11:6]),
    .probe_latency(probe_latency[31:16]),
    .event_drop(event_drop[1]),
    .event_late(event_late[1]),
    .event_probe_discard(event_probe_discard[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  dsk_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid[11:8]),
    .link_data(link_data[1199:800]),
    .egress_valid(egress_valid[11:8]),
    .egress_data(egress_data[1199:800]),
    .chip_time(slice_chip_time),
    .fabric_latency(fabric_latency),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data[95:64]),
    .probe_valid(probe_valid[2]),
    .probe_link(probe_link[5:4]),
    .probe_source(probe_source[11:8]),
    .probe_path(probe_path[17:12]),
    .probe_latency(probe_latency[47:32]),
    .event_drop(event_drop[2]),
    .event_late(event_late[2]),
    .event_probe_discard(event_probe_discard[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  dsk_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid[15:12]),
    .link_data(link_data[1599:1200]),
    .egress_valid(egress_valid[15:12]),
    .egress_data(egress_data[1599:1200]),
    .chip_time(slice_chip_time),
    .fabric_latency(fabric_latency),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data[127:96]),
    .probe_valid(probe_valid[3]),
    .probe_link(probe_link[7:6]),
    .probe_source(probe_source[15:12]),
    .probe_path(probe_path[23:18]),
    .probe_latency(probe_latency[63:48]),
    .event_drop(event_drop[3]),
    .event_late(event_late[3]),
    .event_probe_discard(event_probe_discard[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  // top chains are stitched in the layout
  assign scan_out[7:0] = 8'd0;

endmodule

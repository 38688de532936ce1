module dsk_top_registers (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         access_start,
  input  logic         access_active,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic [31:0]  access_read_data,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_address,
  output logic [31:0]  cfg_write_data,
  input  logic [127:0] cfg_read_data,
  output logic [15:0]  fabric_latency,
  output logic [15:0]  epoch_length,
  output logic [14:0]  age_limit,
  output logic [3:0]   restart_shift,
  output logic         chip_time_load,
  output logic [15:0]  chip_time_load_value,
  output logic         fabric_latency_written,
  output logic         chip_time_written,
  output logic         path_select_write,
  output logic [9:0]   path_select,
  input  logic [63:0]  path_record,
  input  logic [15:0]  chip_time,
  input  logic [14:0]  epoch,
  input  logic [4:0]   build_state,
  input  logic [511:0] source_range,
  input  logic [3:0]   event_drop,
  input  logic [3:0]   event_late,
  input  logic [3:0]   event_probe_discard,
  input  logic         swap_done,
  input  logic         build_overrun,
  input  logic         init_discard,
  output logic         core_irq
);

  import dsk_pkg::*;

  localparam logic [15:0] ADDRESS_FABRIC_LATENCY = 16'h0000;
  localparam logic [15:0] ADDRESS_CHIP_TIME = 16'h0001;
  localparam logic [15:0] ADDRESS_EPOCH_LENGTH = 16'h0002;
  localparam logic [15:0] ADDRESS_AGE_LIMIT = 16'h0003;
  localparam logic [15:0] ADDRESS_RESTART_SHIFT = 16'h0004;
  localparam logic [15:0] ADDRESS_DEPTH = 16'h0005;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0009;
  localparam logic [15:0] ADDRESS_BUILD_STATE = 16'h000A;
  localparam logic [15:0] ADDRESS_EPOCH = 16'h000B;
  localparam logic [15:0] ADDRESS_INIT_DISCARDS = 16'h000C;
  localparam logic [15:0] ADDRESS_PATH_SELECT = 16'h0010;
  localparam logic [15:0] ADDRESS_PATH_LATENCY = 16'h0011;
  localparam logic [15:0] ADDRESS_PATH_STATE = 16'h0012;

  localparam logic [31:0] DEPTH_VALUE = {8'd0, 8'(D_MAX), 8'(D_MIN), 8'(DELAY_DEPTH)};

  // access capture
  logic        access_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;

  dsk_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(access_start),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_data;
  end

  // slice register bus
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_reset) begin
        cfg_valid[k] <= 1'b0;
      end else begin
        cfg_valid[k] <= access_start & (request_address[15:8] == 8'h10 + 8'(k));
      end
    end
  end

  assign cfg_write = access_write;
  assign cfg_address = access_address[7:0];
  assign cfg_write_data = access_write_data;

  // write strobes
  logic write_access;
  logic write_fabric_latency;
  logic write_epoch_length;
  logic write_age_limit;
  logic write_restart_shift;
  logic write_status;
  logic write_irq_enable;
  logic write_init_discards;

  assign write_access = access_active & access_write;
  assign write_fabric_latency = write_access & (access_address == ADDRESS_FABRIC_LATENCY);
  assign chip_time_load = write_access & (access_address == ADDRESS_CHIP_TIME);
  assign write_epoch_length = write_access & (access_address == ADDRESS_EPOCH_LENGTH);
  assign write_age_limit = write_access & (access_address == ADDRESS_AGE_LIMIT);
  assign write_restart_shift = write_access & (access_address == ADDRESS_RESTART_SHIFT);
  assign write_status = write_access & (access_address == ADDRESS_STATUS);
  assign write_irq_enable = write_access & (access_address == ADDRESS_IRQ_ENABLE);
  assign write_init_discards = write_access & (access_address == ADDRESS_INIT_DISCARDS);
  assign path_select_write = write_access & (access_address == ADDRESS_PATH_SELECT);
  assign chip_time_load_value = access_write_data[15:0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fabric_latency_written <= 1'b0;
      chip_time_written <= 1'b0;
    end else begin
      fabric_latency_written <= write_fabric_latency;
      chip_time_written <= chip_time_load;
    end
  end

  // fabric latency
  logic fabric_latency_clk;

  dsk_clock_gate u_fabric_latency_gate (
    .clk(core_clk),
    .enable(write_fabric_latency | core_reset),
    .test_enable(scan_en),
    .gated_clk(fabric_latency_clk)
  );

  always_ff @(posedge fabric_latency_clk) begin
    if (core_reset) begin
      fabric_latency <= 16'd0;
    end else begin
      fabric_latency <= access_write_data[15:0];
    end
  end

  // epoch length
  logic epoch_length_clk;

  dsk_clock_gate u_epoch_length_gate (
    .clk(core_clk),
    .enable(write_epoch_length | core_reset),
    .test_enable(scan_en),
    .gated_clk(epoch_length_clk)
  );

  always_ff @(posedge epoch_length_clk) begin
    if (core_reset) begin
      epoch_length <= 16'd4096;
    end else begin
      epoch_length <= access_write_data[15:0];
    end
  end

  // age limit
  logic age_limit_clk;

  dsk_clock_gate u_age_limit_gate (
    .clk(core_clk),
    .enable(write_age_limit | core_reset),
    .test_enable(scan_en),
    .gated_clk(age_limit_clk)
  );

  always_ff @(posedge age_limit_clk) begin
    if (core_reset) begin
      age_limit <= 15'd8;
    end else begin
      age_limit <= access_write_data[14:0];
    end
  end

  // restart shift and interrupt enables
  logic       control_clk;
  logic [5:0] irq_enable;

  dsk_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(write_restart_shift | write_irq_enable | core_reset),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      restart_shift <= 4'd2;
      irq_enable <= 6'd0;
    end else begin
      if (write_restart_shift) begin
        restart_shift <= access_write_data[3:0];
      end
      if (write_irq_enable) begin
        irq_enable <= access_write_data[5:0];
      end
    end
  end

  // status
  logic [3:0] event_drop_seen;
  logic [3:0] event_late_seen;
  logic [3:0] event_probe_discard_seen;
  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_drop_seen <= 4'd0;
      event_late_seen <= 4'd0;
      event_probe_discard_seen <= 4'd0;
    end else begin
      event_drop_seen <= event_drop;
      event_late_seen <= event_late;
      event_probe_discard_seen <= event_probe_discard;
    end
  end

  assign status_set = {init_discard, build_overrun, swap_done, |event_probe_discard_seen, |event_late_seen, |event_drop_seen};
  assign status_clear = write_status ? access_write_data[5:0] : 6'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status <= 6'd0;
      core_irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      core_irq <= |(status & irq_enable);
    end
  end

  // record number for the path record read
  logic path_select_clk;

  dsk_clock_gate u_path_select_gate (
    .clk(core_clk),
    .enable(path_select_write | core_reset),
    .test_enable(scan_en),
    .gated_clk(path_select_clk)
  );

  always_ff @(posedge path_select_clk) begin
    if (core_reset) begin
      path_select <= 10'd0;
    end else begin
      path_select <= access_write_data[9:0];
    end
  end

  // init discard counter
  logic        init_discards_clk;
  logic [15:0] init_discards;

  dsk_clock_gate u_init_discards_gate (
    .clk(core_clk),
    .enable(init_discard | write_init_discards | core_reset),
    .test_enable(scan_en),
    .gated_clk(init_discards_clk)
  );

  always_ff @(posedge init_discards_clk) begin
    if (core_reset) begin
      init_discards <= 16'd0;
    end else if (write_init_discards) begin
      init_discards <= {15'd0, init_discard};
    end else if (init_discards != 16'hFFFF) begin
      init_discards <= init_discards + 16'd1;
    end
  end

  // read mux
  logic [31:0] top_read_value;

  always_comb begin
    top_read_value = 32'd0;
    case (access_address)
      ADDRESS_FABRIC_LATENCY: top_read_value = {16'd0, fabric_latency};
      ADDRESS_CHIP_TIME: top_read_value = {16'd0, chip_time};
      ADDRESS_EPOCH_LENGTH: top_read_value = {16'd0, epoch_length};
      ADDRESS_AGE_LIMIT: top_read_value = {17'd0, age_limit};
      ADDRESS_RESTART_SHIFT: top_read_value = {28'd0, restart_shift};
      ADDRESS_DEPTH: top_read_value = DEPTH_VALUE;
      ADDRESS_STATUS: top_read_value = {26'd0, status};
      ADDRESS_IRQ_ENABLE: top_read_value = {26'd0, irq_enable};
      ADDRESS_BUILD_STATE: top_read_value = {27'd0, build_state};
      ADDRESS_EPOCH: top_read_value = {17'd0, epoch};
      ADDRESS_INIT_DISCARDS: top_read_value = {16'd0, init_discards};
      ADDRESS_PATH_SELECT: top_read_value = {22'd0, path_select};
      ADDRESS_PATH_LATENCY: top_read_value = path_record[31:0];
      ADDRESS_PATH_STATE: top_read_value = path_record[63:32];
      default: begin
        if (access_address[15:4] == 12'h002) begin
          top_read_value = source_range[32 * access_address[3:0] +: 32];
        end
      end
    endcase
  end

  logic        top_read_clk;
  logic [31:0] top_read_data;

  dsk_clock_gate u_top_read_gate (
    .clk(core_clk),
    .enable(access_active),
    .test_enable(scan_en),
    .gated_clk(top_read_clk)
  );

  always_ff @(posedge top_read_clk) begin
    top_read_data <= top_read_value;
  end

  assign access_read_data = top_read_data | cfg_read_data[31:0] | cfg_read_data[63:32] | cfg_read_data[95:64] | cfg_read_data[127:96];

endmodule

module dsk_top_latency_table (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         chip_time_written,
  input  logic [14:0]  epoch,
  input  logic [3:0]   restart_shift,
  input  logic         head_valid,
  input  logic [3:0]   head_source,
  input  logic [5:0]   head_path,
  input  logic [15:0]  head_latency,
  output logic         head_pop,
  output logic         init_discard,
  output logic         marking,
  output logic         builder_grant,
  input  logic         builder_read,
  input  logic [3:0]   builder_write,
  input  logic [7:0]   builder_row,
  input  logic         path_select_write,
  input  logic [9:0]   path_select,
  output logic [63:0]  path_record,
  output logic [255:0] bank_data,
  output logic [2:0]   update_valid,
  output logic [11:0]  update_source,
  output logic [17:0]  update_path
);

  // marking sweep
  logic       marking_clk;
  logic [7:0] marking_row;

  always_ff @(posedge core_clk) begin
    if (core_reset | chip_time_written) begin
      marking <= 1'b1;
    end else if (marking_row == 8'hFF) begin
      marking <= 1'b0;
    end
  end

  dsk_clock_gate u_marking_gate (
    .clk(core_clk),
    .enable(marking | chip_time_written | core_reset),
    .test_enable(scan_en),
    .gated_clk(marking_clk)
  );

  always_ff @(posedge marking_clk) begin
    if (core_reset | chip_time_written) begin
      marking_row <= 8'd0;
    end else begin
      marking_row <= marking_row + 8'd1;
    end
  end

  // update pipeline: issue (u0 on the macro pins), read (u1), compute (u2), write (u3)
  logic        u0_valid;
  logic [3:0]  u0_source;
  logic [5:0]  u0_path;
  logic [15:0] u0_latency;
  logic        u1_valid;
  logic [3:0]  u1_source;
  logic [5:0]  u1_path;
  logic [15:0] u1_latency;
  logic        u2_valid;
  logic [3:0]  u2_source;
  logic [5:0]  u2_path;
  logic [15:0] u2_latency;
  logic        u3_valid;
  logic [1:0]  u3_bank;
  logic [7:0]  u3_row;
  logic [63:0] write_record;

  // a report waits while its record is between read and write
  logic closed;
  logic hazard;
  logic bank_conflict;
  logic issue;
  logic path_pending;
  logic path_urgent;

  assign closed = marking | chip_time_written;
  assign hazard = (u0_valid & ({u0_source, u0_path} == {head_source, head_path}))
                | (u1_valid & ({u1_source, u1_path} == {head_source, head_path}))
                | (u2_valid & ({u2_source, u2_path} == {head_source, head_path}));
  assign bank_conflict = u2_valid & (u2_path[1:0] == head_path[1:0]);
  assign issue = head_valid & ~closed & ~hazard & ~bank_conflict & ~path_urgent;
  assign head_pop = head_valid & (issue | closed);
  assign init_discard = head_valid & closed;

  // the builder yields to any waiting report or record read, which keeps the issue decision off its path
  assign builder_grant = ~head_valid & ~u2_valid & ~marking & ~path_pending;

  always_ff @(posedge core_clk) begin
    if (core_reset | chip_time_written) begin
      u0_valid <= 1'b0;
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
    end else begin
      u0_valid <= issue;
      u1_valid <= u0_valid;
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
    end
  end

  logic u0_clk;
  logic u1_clk;
  logic u2_clk;

  dsk_clock_gate u_u0_gate (
    .clk(core_clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(u0_clk)
  );

  dsk_clock_gate u_u1_gate (
    .clk(core_clk),
    .enable(u0_valid),
    .test_enable(scan_en),
    .gated_clk(u1_clk)
  );

  dsk_clock_gate u_u2_gate (
    .clk(core_clk),
    .enable(u1_valid),
    .test_enable(scan_en),
    .gated_clk(u2_clk)
  );

  always_ff @(posedge u0_clk) begin
    u0_source <= head_source;
    u0_path <= head_path;
    u0_latency <= head_latency;
  end

  always_ff @(posedge u1_clk) begin
    u1_source <= u0_source;
    u1_path <= u0_path;
    u1_latency <= u0_latency;
  end

  always_ff @(posedge u2_clk) begin
    u2_source <= u1_source;
    u2_path <= u1_path;
    u2_latency <= u1_latency;
  end

  assign update_valid = {u2_valid, u1_valid, u0_valid};
  assign update_source = {u2_source, u1_source, u0_source};
  assign update_path = {u2_path, u1_path, u0_path};

  // record update
  logic [63:0] record;
  logic        record_live;
  logic [14:0] record_epoch;
  logic [15:0] record_filtered;
  logic [15:0] record_max;
  logic [15:0] record_min;
  logic [14:0] restart_mask;
  logic        restart;
  logic [18:0] filter_sum;
  logic [15:0] next_filtered;
  logic [15:0] next_max;
  logic [15:0] next_min;
  logic [3:0][3:0] record_select;

  // bank mux, one-hot with a select copy per field, so that neither a decode nor a 64-pin net
  // follows the select register
  always_comb begin
    record = 64'd0;
    for (int f = 0; f < 4; f++) begin
      for (int b = 0; b < 4; b++) begin
        record[16*f +: 16] = record[16*f +: 16] | (bank_data[64*b + 16*f +: 16] & {16{record_select[f][b]}});
      end
    end
  end

  assign {record_live, record_epoch, record_filtered, record_max, record_min} = record;

  // epoch bits from restart_shift up
  assign restart_mask = 15'h7fff << restart_shift;

  assign restart = ~record_live | (|((record_epoch ^ epoch) & restart_mask));

  // f + ((x - f) >>> 3) is floor((7f + x) / 8), one adder deep
  assign filter_sum = {record_filtered, 3'd0} - {3'd0, record_filtered} + {3'd0, u2_latency};
  assign next_filtered = restart ? u2_latency : 16'(filter_sum >> 3);
  assign next_max = (restart | (u2_latency > record_max)) ? u2_latency : record_max;
  assign next_min = (restart | (u2_latency < record_min)) ? u2_latency : record_min;

  logic write_clk;

  dsk_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(u2_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_record <= {1'b1, epoch, next_filtered, next_max, next_min};
    u3_bank <= u2_path[1:0];
    u3_row <= {u2_source, u2_path[5:2]};
  end

  // record read for PATH_SELECT: issue (p0 on the macro pins), read (p1), latch (p2)
  logic       path_in_flight;
  logic       path_port_busy;
  logic       path_snoop;
  logic       path_issue;
  logic       path_clear;
  logic [2:0] path_wait;
  logic       p0_valid;
  logic       p1_valid;
  logic       p2_valid;

  // A read takes a cycle in which no report issues and no update writes its bank. A record that an
  // update has already read is taken from that update's write register in u3 instead. After seven
  // cycles of waiting the reports are held, so that the record is latched within 16 cycles of the
  // write. Only reports issuing about every other cycle hold a read that long, never the one-record
  // stream that keeps the engine busy in every cycle, so the held cycles never overflow the queue.
  assign path_in_flight = (u0_valid & ({u0_source, u0_path} == path_select))
                        | (u1_valid & ({u1_source, u1_path} == path_select));
  assign path_port_busy = issue | (u2_valid & (u2_path[1:0] == path_select[1:0]));
  assign path_snoop = path_pending & ~closed & u3_valid & ({u3_row, u3_bank} == path_select);
  assign path_issue = path_pending & ~closed & ~path_snoop & ~path_in_flight & ~path_port_busy;
  assign path_urgent = path_pending & (path_wait == 3'd7);

  // the sweep rewrites every record as zero, which is what a read during it returns
  assign path_clear = path_pending & closed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      path_pending <= 1'b0;
      path_wait <= 3'd0;
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      if (path_select_write) begin
        path_pending <= 1'b1;
        path_wait <= 3'd0;
      end else begin
        if (path_issue | path_snoop | path_clear) begin
          path_pending <= 1'b0;
        end
        if (path_pending & ~path_urgent) begin
          path_wait <= path_wait + 3'd1;
        end
      end
      p0_valid <= path_issue;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end
  end

  // no report issues with a read, so p2 and u2 never meet on the bank mux
  always_ff @(posedge core_clk) begin
    for (int f = 0; f < 4; f++) begin
      record_select[f] <= 4'b0001 << (p1_valid ? path_select[1:0] : u1_path[1:0]);
    end
  end

  logic path_record_clk;

  dsk_clock_gate u_path_record_gate (
    .clk(core_clk),
    .enable(p2_valid | path_snoop | path_clear | core_reset),
    .test_enable(scan_en),
    .gated_clk(path_record_clk)
  );

  always_ff @(posedge path_record_clk) begin
    if (core_reset | path_clear) begin
      path_record <= 64'd0;
    end else if (path_snoop) begin
      path_record <= write_record;
    end else begin
      path_record <= record;
    end
  end

  // banks: sweep, update write, update read, record read, then the builder
  logic [3:0] read_last;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        u0_hit;
    logic        u3_hit;
    logic        p0_hit;
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_read_data;
    logic        data_clk;
    logic [63:0] data_value;

    assign u0_hit = u0_valid & (u0_path[1:0] == 2'(b));
    assign u3_hit = u3_valid & (u3_bank == 2'(b));
    assign p0_hit = p0_valid & (path_select[1:0] == 2'(b));
    assign bank_enable = marking | u3_hit | u0_hit | p0_hit | builder_write[b] | builder_read;
    assign bank_write = marking | u3_hit | builder_write[b];
    assign bank_write_data = u3_hit ? write_record : 64'd0;

    always_comb begin
      if (marking) begin
        bank_address = marking_row;
      end else if (u3_hit) begin
        bank_address = u3_row;
      end else if (u0_hit) begin
        bank_address = {u0_source, u0_path[5:2]};
      end else if (p0_hit) begin
        bank_address = path_select[9:2];
      end else begin
        bank_address = builder_row;
      end
    end

    dsk_ram_256x64 u_bank (
      .clk(core_clk),
      .enable(bank_enable),
      .write(bank_write),
      .address(bank_address),
      .write_data(bank_write_data),
      .read_data(bank_read_data)
    );

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        read_last[b] <= 1'b0;
      end else begin
        read_last[b] <= bank_enable & ~bank_write;
      end
    end

    dsk_clock_gate u_data_gate (
      .clk(core_clk),
      .enable(read_last[b]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= bank_read_data;
    end

    assign bank_data[64*b +: 64] = data_value;
  end

endmodule

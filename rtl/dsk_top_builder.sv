module dsk_top_builder (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         marking,
  input  logic         chip_time_written,
  input  logic         fabric_latency_written,
  input  logic [15:0]  fabric_latency,
  input  logic [14:0]  age_limit,
  input  logic [14:0]  epoch,
  input  logic         epoch_boundary,
  input  logic         builder_grant,
  output logic         builder_read,
  output logic [3:0]   builder_write,
  output logic [7:0]   builder_row,
  input  logic [255:0] bank_data,
  input  logic [2:0]   update_valid,
  input  logic [11:0]  update_source,
  input  logic [17:0]  update_path,
  input  logic         lookup_pending,
  input  logic         lookup_pending_copy,
  output logic         active_copy,
  output logic [1:0]   copy_valid,
  output logic [1:0]   writer_start,
  output logic         writer_stop,
  output logic [2:0]   writer_source,
  output logic [63:0]  writer_mask,
  input  logic [1:0]   writer_busy,
  output logic         swap_done,
  output logic         build_overrun,
  output logic [4:0]   build_state,
  output logic [511:0] source_range
);

  import dsk_pkg::*;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READ = 3'd1;
  localparam logic [2:0] STATE_DRAIN = 3'd2;
  localparam logic [2:0] STATE_CLEAN = 3'd3;
  localparam logic [2:0] STATE_HANDOFF = 3'd4;
  localparam logic [2:0] STATE_FINISH = 3'd5;

  logic             abort;
  logic [2:0]       state;
  logic             pass_request;
  logic [3:0]       source_index;
  logic [3:0]       row_count;
  logic [3:0]       source;
  logic             running;
  logic             lookup_clear;
  logic             pass_start;
  logic             swap;
  logic             pipeline_busy;
  logic             handoff;
  logic             read_issue;
  logic             clean_issue;
  logic             clean_any;
  logic [3:0]       clean_row;
  logic [3:0]       clean_write;
  logic [PATHS-1:0] pending;

  assign abort = chip_time_written | fabric_latency_written;

  // sources alternate between the two flow-table halves
  assign source = {source_index[0], source_index[3:1]};
  assign running = (state != STATE_IDLE);

  // wait until a lookup that chose the new shadow copy has read it
  assign lookup_clear = ~(lookup_pending & (lookup_pending_copy != active_copy));
  assign pass_start = (state == STATE_IDLE) & pass_request & ~marking & lookup_clear & ~abort;
  assign swap = epoch_boundary & ~running & copy_valid[~active_copy] & ~abort;
  assign swap_done = swap;
  assign build_overrun = epoch_boundary & running;
  assign handoff = (state == STATE_HANDOFF) & ~writer_busy[source[3]] & ~abort;
  assign read_issue = (state == STATE_READ) & builder_grant;
  assign clean_issue = (state == STATE_CLEAN) & clean_any & builder_grant;

  assign build_state = {marking, running, copy_valid[1], copy_valid[0], active_copy};

  // pass control
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      pass_request <= 1'b1;
      active_copy <= 1'b0;
      copy_valid <= 2'b00;
      source_index <= 4'd0;
      row_count <= 4'd0;
    end else if (abort) begin
      state <= STATE_IDLE;
      pass_request <= 1'b1;
      copy_valid <= 2'b00;
    end else begin
      if (swap) begin
        active_copy <= ~active_copy;
        copy_valid[active_copy] <= 1'b0;
        pass_request <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (pass_start) begin
            state <= STATE_READ;
            pass_request <= 1'b0;
            source_index <= 4'd0;
            row_count <= 4'd0;
          end
        end
        STATE_READ: begin
          if (builder_grant) begin
            row_count <= row_count + 4'd1;
            if (row_count == 4'd15) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (~pipeline_busy) begin
            state <= STATE_CLEAN;
          end
        end
        STATE_CLEAN: begin
          if (~clean_any) begin
            state <= STATE_HANDOFF;
          end
        end
        STATE_HANDOFF: begin
          if (handoff) begin
            source_index <= source_index + 4'd1;
            row_count <= 4'd0;
            state <= (source_index == 4'd15) ? STATE_FINISH : STATE_READ;
          end
        end
        STATE_FINISH: begin
          if (~(|writer_busy)) begin
            copy_valid[~active_copy] <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // table access, on the macro pins in the next cycle
  logic b1_valid;
  logic b2_valid;
  logic b3_valid;
  logic b4_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset | abort) begin
      builder_read <= 1'b0;
      builder_write <= 4'd0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
    end else begin
      builder_read <= read_issue;
      builder_write <= clean_issue ? clean_write : 4'd0;
      b1_valid <= builder_read;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    builder_row <= {source, (state == STATE_CLEAN) ? clean_row : row_count};
  end

  assign pipeline_busy = builder_read | b1_valid | b2_valid | b3_valid | b4_valid;

  // window bounds, signed and without wrap
  logic signed [16:0] window_low;
  logic signed [16:0] window_high;

  always_ff @(posedge core_clk) begin
    window_low <= $signed({1'b0, fabric_latency}) - $signed(17'(D_MAX));
    window_high <= $signed({1'b0, fabric_latency}) - $signed(17'(D_MIN));
  end

  // epochs counted as fresh, newest back to oldest, modulo 32,768
  logic [14:0] newest_epoch;
  logic [14:0] oldest_epoch;
  logic        epochs_wrap;

  always_ff @(posedge core_clk) begin
    newest_epoch <= epoch;
    oldest_epoch <= epoch - age_limit;
    epochs_wrap <= (age_limit > epoch);
  end

  // record checks
  logic [3:0][15:0] candidate_min;
  logic [3:0][15:0] candidate_max;
  logic [3:0]       path_ok;
  logic [3:0]       expired;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic        live;
      logic [14:0] record_epoch;
      logic [15:0] record_max;
      logic [15:0] record_min;
      logic        after_oldest;
      logic        before_newest;
      logic        fresh;

      live = bank_data[64*b + 63];
      record_epoch = bank_data[64*b + 48 +: 15];
      record_max = bank_data[64*b + 16 +: 16];
      record_min = bank_data[64*b +: 16];
      after_oldest = (record_epoch >= oldest_epoch);
      before_newest = (record_epoch <= newest_epoch);
      fresh = live & (epochs_wrap ? (after_oldest | before_newest) : (after_oldest & before_newest));
      expired[b] = live & ~fresh;
      candidate_min[b] = fresh ? record_min : 16'hFFFF;
      candidate_max[b] = fresh ? record_max : 16'h0000;
      path_ok[b] = fresh
                 & ($signed({1'b0, record_min}) >= window_low)
                 & ($signed({1'b0, record_max}) <= window_high);
    end
  end

  logic             b3_clk;
  logic [3:0][15:0] b3_min;
  logic [3:0][15:0] b3_max;
  logic [3:0]       b3_mask;
  logic [3:0]       b3_expired;

  dsk_clock_gate u_b3_gate (
    .clk(core_clk),
    .enable(b2_valid),
    .test_enable(scan_en),
    .gated_clk(b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_min <= candidate_min;
    b3_max <= candidate_max;
    b3_mask <= path_ok;
    b3_expired <= expired;
  end

  // least and greatest of the row, two comparator levels
  logic [15:0] pair_min_low;
  logic [15:0] pair_min_high;
  logic [15:0] pair_max_low;
  logic [15:0] pair_max_high;
  logic [15:0] row_min;
  logic [15:0] row_max;

  assign pair_min_low = (b3_min[1] < b3_min[0]) ? b3_min[1] : b3_min[0];
  assign pair_min_high = (b3_min[3] < b3_min[2]) ? b3_min[3] : b3_min[2];
  assign pair_max_low = (b3_max[1] > b3_max[0]) ? b3_max[1] : b3_max[0];
  assign pair_max_high = (b3_max[3] > b3_max[2]) ? b3_max[3] : b3_max[2];
  assign row_min = (pair_min_high < pair_min_low) ? pair_min_high : pair_min_low;
  assign row_max = (pair_max_high > pair_max_low) ? pair_max_high : pair_max_low;

  logic        b4_clk;
  logic [15:0] b4_min;
  logic [15:0] b4_max;

  dsk_clock_gate u_b4_gate (
    .clk(core_clk),
    .enable(b3_valid),
    .test_enable(scan_en),
    .gated_clk(b4_clk)
  );

  always_ff @(posedge b4_clk) begin
    b4_min <= row_min;
    b4_max <= row_max;
  end

  // source accumulator, one comparator level
  logic        source_start;
  logic        range_clk;
  logic [15:0] range_min;
  logic [15:0] range_max;

  assign source_start = pass_start | handoff;

  dsk_clock_gate u_range_gate (
    .clk(core_clk),
    .enable(b4_valid | source_start | core_reset),
    .test_enable(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (core_reset | source_start) begin
      range_min <= 16'hFFFF;
      range_max <= 16'h0000;
    end else begin
      if (b4_min < range_min) begin
        range_min <= b4_min;
      end
      if (b4_max > range_max) begin
        range_max <= b4_max;
      end
    end
  end

  // path mask, row 0 ends in bits 3:0
  logic             mask_clk;
  logic [PATHS-1:0] mask;

  dsk_clock_gate u_mask_gate (
    .clk(core_clk),
    .enable(b3_valid),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= {b3_mask, mask[PATHS-1:4]};
  end

  // stale records, cleared as they are written back
  logic             stale_clk;
  logic [PATHS-1:0] stale;
  logic [PATHS-1:0] clean_clear;

  dsk_clock_gate u_stale_gate (
    .clk(core_clk),
    .enable(b3_valid | clean_issue),
    .test_enable(scan_en),
    .gated_clk(stale_clk)
  );

  always_ff @(posedge stale_clk) begin
    if (b3_valid) begin
      stale <= {b3_expired, stale[PATHS-1:4]};
    end else begin
      stale <= stale & ~clean_clear;
    end
  end

  // records a probe update started on since the builder read them
  logic [PATHS-1:0] touched;
  logic [PATHS-1:0] touched_set;
  logic [PATHS-1:0] touched_keep;
  logic [PATHS-1:0] touched_row;

  always_comb begin
    touched_set = '0;
    touched_keep = '0;
    if (update_valid[0] & (update_source[3:0] == source)) begin
      touched_set[update_path[5:0]] = 1'b1;
    end
    if (update_valid[1] & (update_source[7:4] == source)) begin
      touched_keep[update_path[11:6]] = 1'b1;
    end
    if (update_valid[2] & (update_source[11:8] == source)) begin
      touched_keep[update_path[17:12]] = 1'b1;
    end
    // Row masks are decoded a row at a time. A part-select written at a variable offset becomes a
    // shift by a negative amount in the flattened netlist, which two-state simulation reads as zero.
    for (int q = 0; q < 16; q++) begin
      touched_row[4*q +: 4] = {4{builder_read & (builder_row[3:0] == 4'(q))}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      touched <= '0;
    end else begin
      touched <= (touched & ~touched_row) | touched_set | (touched_keep & touched_row);
    end
  end

  // write-back, first row with a stale record that no update touched
  logic [15:0] row_pending;
  logic [15:0] row_first;

  assign pending = stale & ~touched;

  always_comb begin
    clean_row = 4'd0;
    for (int q = 15; q >= 0; q--) begin
      row_pending[q] = |pending[4*q +: 4];
      if (row_pending[q]) begin
        clean_row = 4'(q);
      end
    end
  end

  // lowest such row, one-hot, for the write enables and the stale clear
  always_comb begin
    clean_write = 4'd0;
    for (int q = 0; q < 16; q++) begin
      row_first[q] = row_pending[q] & ~(|(row_pending & ((16'd1 << q) - 16'd1)));
      clean_clear[4*q +: 4] = {4{row_first[q]}};
      clean_write = clean_write | (pending[4*q +: 4] & {4{row_first[q]}});
    end
  end

  assign clean_any = |row_pending;

  // hand the mask to the flow table
  assign writer_start = {handoff & source[3], handoff & ~source[3]};
  assign writer_stop = abort;
  assign writer_source = source[2:0];
  assign writer_mask = mask;

  // source ranges
  for (genvar s = 0; s < SOURCES; s++) begin : gen_source_range
    logic        source_range_clk;
    logic [31:0] source_range_value;

    dsk_clock_gate u_source_range_gate (
      .clk(core_clk),
      .enable((handoff & (source == 4'(s))) | core_reset),
      .test_enable(scan_en),
      .gated_clk(source_range_clk)
    );

    always_ff @(posedge source_range_clk) begin
      if (core_reset) begin
        source_range_value <= 32'h0000FFFF;
      end else begin
        source_range_value <= {range_max, range_min};
      end
    end

    assign source_range[32*s +: 32] = source_range_value;
  end

endmodule

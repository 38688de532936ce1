module dsk_delay_line #(
  parameter int DELAY_DEPTH = dsk_pkg::DELAY_DEPTH
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [15:0] word_distance,
  input  logic [99:0] word_data,
  output logic        late,
  output logic        drop,
  output logic        read_valid,
  output logic [99:0] read_data
);

  localparam logic [15:0] DISTANCE_MIN = 16'(dsk_pkg::D_MIN);
  localparam logic [15:0] DISTANCE_MAX = 16'(DELAY_DEPTH - 1);
  localparam logic [7:0] DEPTH = 8'(DELAY_DEPTH);
  localparam logic [6:0] DEPTH_MODULO = 7'(DELAY_DEPTH % 128);
  localparam logic [6:0] SLOT_LAST = 7'(DELAY_DEPTH - 1);
  localparam logic [63:0] LOW_MASK = '1;
  localparam logic [63:0] HIGH_MASK = {28'd0, 36'hf_ffff_ffff};

  logic [6:0] slot;
  logic in_window;
  logic [7:0] entry_sum;
  logic [6:0] entry_wrapped;
  logic [6:0] entry;
  logic w2_clock;
  logic w2_valid;
  logic [6:0] w2_entry;
  logic [99:0] w2_word;
  logic [127:0] occupancy_table;
  logic entry_occupied;
  logic w3_clock;
  logic w3_write;
  logic [6:0] w3_entry;
  logic [99:0] w3_word;
  logic [DELAY_DEPTH-1:0] occupancy;
  logic [DELAY_DEPTH-1:0] occupancy_set;
  logic [DELAY_DEPTH-1:0] occupancy_clear;
  logic slot_occupied;
  logic fetch_valid;
  logic [6:0] fetch_entry;
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [63:0] bank_low_data [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] bank_high_data [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [99:0] bank_word [2];
  logic read_clock;

  // slot counter, also the read address
  always_ff @(posedge clk) begin
    if (reset || slot == SLOT_LAST) begin
      slot <= '0;
    end else begin
      slot <= slot + 7'd1;
    end
  end

  // window check and entry
  assign in_window = word_distance >= DISTANCE_MIN && word_distance <= DISTANCE_MAX;
  assign entry_sum = {1'b0, slot} + {1'b0, word_distance[6:0]};
  assign entry_wrapped = entry_sum[6:0] - DEPTH_MODULO;
  assign entry = entry_sum >= DEPTH ? entry_wrapped : entry_sum[6:0];

  // w2
  always_ff @(posedge clk) begin
    if (reset) begin
      w2_valid <= 1'b0;
      late <= 1'b0;
    end else begin
      w2_valid <= word_valid & in_window;
      late <= word_valid & ~in_window;
    end
  end

  dsk_clock_gate u_w2_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(w2_clock)
  );

  always_ff @(posedge w2_clock) begin
    w2_entry <= entry;
    w2_word <= word_data;
  end

  // occupancy read with bypass from w3
  assign occupancy_table = 128'(occupancy);
  assign entry_occupied = occupancy_table[w2_entry] | (w3_write & (w3_entry == w2_entry));

  // w3
  always_ff @(posedge clk) begin
    if (reset) begin
      w3_write <= 1'b0;
      drop <= 1'b0;
    end else begin
      w3_write <= w2_valid & ~entry_occupied;
      drop <= w2_valid & entry_occupied;
    end
  end

  dsk_clock_gate u_w3_gate (
    .clk(clk),
    .enable(w2_valid),
    .test_enable(scan_en),
    .gated_clk(w3_clock)
  );

  always_ff @(posedge w3_clock) begin
    w3_entry <= w2_entry;
    w3_word <= w2_word;
  end

  // occupancy, set by w3 and cleared behind the read
  always_comb begin
    for (int i = 0; i < DELAY_DEPTH; i++) begin
      occupancy_set[i] = w3_write && w3_entry == 7'(i);
      occupancy_clear[i] = fetch_entry == 7'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_set | (occupancy & ~occupancy_clear);
    end
  end

  // r0: an entry is never set again before its clear, so its bit is read with the
  // read address, where it also enables the bank read
  assign slot_occupied = occupancy_table[slot];
  assign bank_read[0] = slot_occupied & ~slot[6];
  assign bank_read[1] = slot_occupied & slot[6];
  assign bank_write[0] = w3_write & ~w3_entry[6];
  assign bank_write[1] = w3_write & w3_entry[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= slot_occupied;
    end
  end

  always_ff @(posedge clk) begin
    fetch_entry <= slot;
  end

  // banks of two macros side by side
  for (genvar b = 0; b < 2; b++) begin : g_bank
    dsk_regfile_64x64 u_low (
      .clk(clk),
      .read_enable(bank_read[b]),
      .read_address(slot[5:0]),
      .read_data(bank_low_data[b]),
      .write_enable(bank_write[b]),
      .write_address(w3_entry[5:0]),
      .write_data(w3_word[63:0]),
      .write_mask(LOW_MASK)
    );

    dsk_regfile_64x64 u_high (
      .clk(clk),
      .read_enable(bank_read[b]),
      .read_address(slot[5:0]),
      .read_data(bank_high_data[b]),
      .write_enable(bank_write[b]),
      .write_address(w3_entry[5:0]),
      .write_data({28'd0, w3_word[99:64]}),
      .write_mask(HIGH_MASK)
    );

    assign bank_word[b] = {bank_high_data[b][35:0], bank_low_data[b]};
  end

  // r1: bank select into the read register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
    end
  end

  dsk_clock_gate u_read_gate (
    .clk(clk),
    .enable(fetch_valid),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= fetch_entry[6] ? bank_word[1] : bank_word[0];
  end

endmodule

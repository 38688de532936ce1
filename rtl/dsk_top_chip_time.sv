module dsk_top_chip_time (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] load_value,
  input  logic [15:0] epoch_length,
  output logic [15:0] chip_time,
  output logic [15:0] slice_chip_time,
  output logic        epoch_boundary,
  output logic [14:0] epoch
);

  // chip time counter
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      chip_time <= 16'd0;
    end else if (load) begin
      chip_time <= load_value;
    end else begin
      chip_time <= chip_time + 16'd1;
    end
  end

  // one register to all four slices, a cycle behind
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_chip_time <= 16'hFFFF;
    end else begin
      slice_chip_time <= chip_time;
    end
  end

  // epoch counter, a length of 0 counts 65,536 cycles
  logic [15:0] epoch_remaining;

  assign epoch_boundary = (epoch_remaining == 16'd1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      epoch_remaining <= 16'd4096;
    end else if (epoch_boundary) begin
      epoch_remaining <= epoch_length;
    end else begin
      epoch_remaining <= epoch_remaining - 16'd1;
    end
  end

  // epoch number
  logic epoch_clk;

  dsk_clock_gate u_epoch_gate (
    .clk(core_clk),
    .enable(epoch_boundary | core_reset),
    .test_enable(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (core_reset) begin
      epoch <= 15'd0;
    end else begin
      epoch <= epoch + 15'd1;
    end
  end

endmodule

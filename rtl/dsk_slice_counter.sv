module dsk_slice_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        count_event,
  output logic [15:0] count
);

  logic count_load;
  logic count_clock;

  assign count_load = count_event | clear | reset;

  dsk_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  // an event in the cycle of a clear counts after it
  always_ff @(posedge count_clock) begin
    if (reset) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, count_event};
    end else if (count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule

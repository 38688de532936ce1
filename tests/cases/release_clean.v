module dsk_delay_line_bank (clk, read_enable, read_address, read_data, write_enable, write_address, write_data);
  input clk;
  input read_enable;
  input [5:0] read_address;
  output [63:0] read_data;
  input write_enable;
  input [5:0] write_address;
  input [63:0] write_data;
  wire read_enable_buffered;

  BUFx2_ASAP7_75t_L u_read_enable_buffer (
    .A(read_enable),
    .Y(read_enable_buffered)
  );

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable_buffered),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );
endmodule

module dsk_link_stage (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input [1:0] d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire \stage[0].held ;

  NAND2x1_ASAP7_75t_SL u_nand (.A(d[0]), .B(d[1]), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv_back (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(\stage[0].held ));
  (* keep *)
  SDFHx1_ASAP7_75t_L \stage[0].u_flop (.CLK(clk), .D(\stage[0].held ), .SE(scan_en), .SI(scan_in), .QN(q));
  TAPCELL_ASAP7_75t_SL u_tap ();
endmodule

module mixed_top (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input [5:0] d;
  output [2:0] q;
  wire [2:0] chain;
  wire n3;
  wire n4;
  wire [63:0] read_data;

  assign chain[0] = scan_in;

  dsk_link_stage u_stage0 (.clk(clk), .scan_en(scan_en), .scan_in(chain[0]), .d(d[1:0]), .q(q[0])),
                 u_stage1 (.clk(clk), .scan_en(scan_en), .scan_in(q[0]), .d(d[3:2]), .q(q[1]));
  dsk_link_stage u_stage2 (.clk(clk), .scan_en(scan_en), .scan_in(q[1]), .d(d[5:4]), .q(q[2]));
  BUFx4_ASAP7_75t_SL u_clock_buffer (.A(q[2]), .Y(n3));
  INVx2_ASAP7_75t_SL u_inverter (.A(n3), .Y(n4));
  NOR2x1_ASAP7_75t_R u_nor (.A(n4), .B(d[0]), .Y());
  AND2x2_ASAP7_75t_R u_and (.A(n4), .B(d[1]), .Y());
  fakeregfile_64x64 u_macro (.rclk(clk), .ren_in(1'b1), .raddr_in(6'b000000), .rdata_out(read_data),
                             .wclk(clk), .wen_in(1'b0), .waddr_in(6'h00), .wdata_in(64'h0), .wmask_in(64'h0));
  FILLER_ASAP7_75t_SL u_fill_0 ();
  DECAPx2_ASAP7_75t_SL u_fill_1 ();
endmodule

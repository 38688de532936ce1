module slvt_spare_clock (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input [1:0] d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire spare_r00_low;

  NAND2x1_ASAP7_75t_SL u_nand (.A(d[0]), .B(d[1]), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_L u_nor (.A(n3), .B(d[0]), .Y(n4));
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(d[1]), .Y(n5));
  INVx1_ASAP7_75t_L u_inv_out (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf_out (.A(n6), .Y(n7));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .SE(scan_en), .SI(scan_in), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap_0 ();

  // a spare group: the inverter and flop 0 stay in spare state, flop 1 is clocked by clk
  TIELOx1_ASAP7_75t_L spare_r00_tie0 (.L(spare_r00_low));
  INVx1_ASAP7_75t_L spare_r00_inv0 (.A(spare_r00_low), .Y());
  SDFHx1_ASAP7_75t_L spare_r00_flop0 (.CLK(spare_r00_low), .D(spare_r00_low), .SE(spare_r00_low),
                                      .SI(spare_r00_low), .QN());
  SDFHx1_ASAP7_75t_SL spare_r00_flop1 (.CLK(clk), .D(spare_r00_low), .SE(spare_r00_low),
                                       .SI(spare_r00_low), .QN());
endmodule

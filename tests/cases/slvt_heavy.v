module dsk_slice_heavy (clk, scan_en, scan_in, d, q);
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

  NAND2x1_ASAP7_75t_SL u_nand (.A(d[0]), .B(d[1]), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_L u_nor (.A(n3), .B(d[0]), .Y(n4));
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(d[1]), .Y(n5));
  INVx1_ASAP7_75t_R u_inv_out (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf_out (.A(n6), .Y(n7));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .SE(scan_en), .SI(scan_in), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
endmodule

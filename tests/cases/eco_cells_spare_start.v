module eco_block (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;

 wire _001_;
 wire _002_;
 wire net1;
 wire spare_r00_low;
 wire net2;
 wire \u_core.state[0] ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 DECAPx4_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_8 ();
 BUFx2_ASAP7_75t_R input1 (.A(data_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(data_in[1]),
    .Y(net2));
 INVx1_ASAP7_75t_R _101_ (.A(net1),
    .Y(_001_));
 NAND2xp5_ASAP7_75t_R _102_ (.A(_001_),
    .B(net2),
    .Y(_002_));
 DFFHQNx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk),
    .D(_002_),
    .QN(\u_core.state[0] ));
 mini_macro u_macro (.clk(clk),
    .d({net2, net1}),
    .q(data_out));
 // spare group
 TIELOx1_ASAP7_75t_R spare_r00_tie0 (.L(spare_r00_low));
 INVx1_ASAP7_75t_R spare_r00_inv0 (.A(spare_r00_low),
    .Y());
 SDFHx1_ASAP7_75t_R spare_r00_flop0 (.CLK(spare_r00_low),
    .D(spare_r00_low),
    .SE(spare_r00_low),
    .SI(spare_r00_low),
    .QN());
 assign data_out[1] = \u_core.state[0] ;
endmodule

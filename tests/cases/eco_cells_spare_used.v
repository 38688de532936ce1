module eco_block (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;

 wire _001_;
 wire _002_;
 wire _003_;
 wire net1;
 wire spare_r00_low;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire \u_core.state[0] ;
 wire \u_core.miss[0] ;
 wire \u_core.miss[1] ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 DECAPx4_ASAP7_75t_R FILLER_0_0 ();
 DECAPx2_ASAP7_75t_R FILLER_0_4 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_9 ();
 BUFx4_ASAP7_75t_R input1 (.A(data_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_SL input2 (.A(data_in[1]),
    .Y(net2));
 NAND2xp5_ASAP7_75t_R _102_ (.A(net3),
    .B(net2),
    .Y(_002_));
 AND2x2_ASAP7_75t_R _201_ (.A(_002_),
    .B(\u_core.miss[0] ),
    .Y(_003_));
 // repair and hold cells
 BUFx2_ASAP7_75t_R rebuffer1 (.A(net1),
    .Y(net4));
 BUFx3_ASAP7_75t_R split2 (.A(net4),
    .Y(net3));
 HB1xp67_ASAP7_75t_R hold1 (.A(_003_),
    .Y(net5));
 HB2xp67_ASAP7_75t_R hold2 (.A(net5),
    .Y(net6));
 DFFHQNx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk),
    .D(_002_),
    .QN(\u_core.state[0] ));
 SDFHx1_ASAP7_75t_R \u_core.miss[0]$_DFF_P_  (.CLK(clk),
    .D(net6),
    .SE(1'b0),
    .SI(\u_core.miss[1] ),
    .QN(\u_core.miss[0] ));
 SDFHx1_ASAP7_75t_R \u_core.miss[1]$_DFF_P_  (.CLK(clk),
    .D(_003_),
    .SE(1'b0),
    .SI(\u_core.state[0] ),
    .QN(\u_core.miss[1] ));
 mini_macro u_macro (.clk(clk),
    .d({net2, net1}),
    .q(data_out));
 // spare group
 TIELOx1_ASAP7_75t_R spare_r00_tie0 (.L(spare_r00_low));
 INVx1_ASAP7_75t_R spare_r00_inv0 (.A(spare_r00_low),
    .Y());
 SDFHx1_ASAP7_75t_R spare_r00_flop0 (.CLK(clk),
    .D(spare_r00_low),
    .SE(spare_r00_low),
    .SI(spare_r00_low),
    .QN());
 assign data_out[1] = \u_core.state[0] ;
endmodule

module ports_block (core_clk,
    spare,
    data_in,
    data_out,
    ready,
    scan_out);
 input core_clk;
 input spare;
 input [1:0] data_in;
 output [1:0] data_out;
 output ready;
 output scan_out;

 wire clk_root;
 wire data_in_0;
 wire data_in_1;
 wire held_0;
 wire sum;
 wire state_n;
 wire block_out;
 wire data_out_1;
 wire scan_out_port;
 wire spare_r00_low;

 BUFx4f_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R input1 (.A(data_in[0]),
    .Y(data_in_0));
 BUFx2_ASAP7_75t_R input2 (.A(data_in[1]),
    .Y(data_in_1));
 HB2xp67_ASAP7_75t_R hold1 (.A(data_in_0),
    .Y(held_0));
 AND2x2_ASAP7_75t_R _1_ (.A(held_0),
    .B(data_in_1),
    .Y(sum));
 DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk_root),
    .D(sum),
    .QN(state_n));
 mini_slice u_block (.chip_time(state_n),
    .core_clk(clk_root),
    .scan_in(sum),
    .scan_out(block_out));
 BUFx2_ASAP7_75t_R output1 (.A(state_n),
    .Y(data_out[0]));
 BUFx4f_ASAP7_75t_R output2 (.A(block_out),
    .Y(data_out_1));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(sum),
    .Y(scan_out_port));
 TIEHIx1_ASAP7_75t_R tie_high (.H(ready));
 // spare group
 TIELOx1_ASAP7_75t_R spare_r00_tie0 (.L(spare_r00_low));
 HB1xp67_ASAP7_75t_R spare_r00_hold0 (.A(spare_r00_low),
    .Y());
 SDFHx1_ASAP7_75t_R spare_r00_flop0 (.CLK(spare_r00_low),
    .D(spare_r00_low),
    .SE(spare_r00_low),
    .SI(spare_r00_low),
    .QN());
 assign data_out[1] = data_out_1;
 assign scan_out = scan_out_port;
endmodule

module scan_spare_clock (core_clk,
    core_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire low;
 wire scan_chain_0_0;
 wire scan_chain_0_1;
 wire scan_chain_0_2;
 wire scan_chain_1_0;
 wire scan_chain_1_1;
 wire scan_chain_1_2;
 wire data_0;
 wire data_1;
 wire spare_r00_low;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(core_clk),
    .ENA(low),
    .SE(scan_en),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_L data_inverter_0 (.A(scan_chain_0_2),
    .Y(data_0));
 INVx1_ASAP7_75t_SL data_inverter_1 (.A(scan_chain_1_2),
    .Y(data_1));
 SDFHx1_ASAP7_75t_L chain_0_flop_0 (.CLK(core_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(scan_chain_0_0));
 SDFHx1_ASAP7_75t_L chain_0_flop_1 (.CLK(gated_clk),
    .D(scan_chain_0_0),
    .SE(scan_en),
    .SI(scan_chain_0_0),
    .QN(scan_chain_0_1));
 SDFHx2_ASAP7_75t_SL chain_0_flop_2 (.CLK(core_clk),
    .D(scan_chain_0_1),
    .SE(scan_en),
    .SI(scan_chain_0_1),
    .QN(scan_chain_0_2));
 BUFx2_ASAP7_75t_L output_0 (.A(scan_chain_0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain_1_flop_0 (.CLK(core_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(scan_chain_1_0));
 SDFHx1_ASAP7_75t_L chain_1_flop_1 (.CLK(gated_clk),
    .D(scan_chain_1_0),
    .SE(scan_en),
    .SI(scan_chain_1_0),
    .QN(scan_chain_1_1));
 SDFHx1_ASAP7_75t_L chain_1_flop_2 (.CLK(core_clk),
    .D(scan_chain_1_1),
    .SE(scan_en),
    .SI(scan_chain_1_1),
    .QN(scan_chain_1_2));
 BUFx2_ASAP7_75t_L output_1 (.A(scan_chain_1_2),
    .Y(scan_out[1]));
 // a spare group: flop 0 is left in spare state, flop 1 is clocked by the core clock
 TIELOx1_ASAP7_75t_L spare_r00_tie0 (.L(spare_r00_low));
 SDFHx1_ASAP7_75t_L spare_r00_flop0 (.CLK(spare_r00_low),
    .D(spare_r00_low),
    .SE(spare_r00_low),
    .SI(spare_r00_low),
    .QN());
 SDFHx1_ASAP7_75t_L spare_r00_flop1 (.CLK(core_clk),
    .D(spare_r00_low),
    .SE(spare_r00_low),
    .SI(spare_r00_low),
    .QN());
endmodule

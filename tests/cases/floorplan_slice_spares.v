module mini_slice (link_valid, link_data, egress_valid, egress_data, cfg_valid, chip_time, event_drop, core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
 input [1:0] link_valid;
 input [3:0] link_data;
 output [1:0] egress_valid;
 output [3:0] egress_data;
 input cfg_valid;
 input [0:0] chip_time;
 output event_drop;
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire clk_root;
 wire clk_gated;
 wire se_tree;
 wire si_0;
 wire c0_q0;
 wire c0_q1;
 wire c1_q0;
 wire c1_q1;
 wire c1_q2;
 wire nand_out;
 wire sync_q0;
 wire sync_q1;
 wire spare_r00_low;

 fakeregfile_64x64 u_link0_low_bank0 ();
 fakeregfile_64x64 u_link0_low_bank1 ();
 fakeregfile_64x64 u_link0_high_bank0 ();
 fakeregfile_64x64 u_link0_high_bank1 ();
 SDFHx1_ASAP7_75t_L c0_f0 (.CLK(clk_root),
    .D(link_data[0]),
    .QN(c0_q0),
    .SE(se_tree),
    .SI(si_0));
 SDFHx1_ASAP7_75t_L c0_f1 (.CLK(clk_root),
    .D(nand_out),
    .QN(c0_q1),
    .SE(se_tree),
    .SI(c0_q0));
 SDFHx1_ASAP7_75t_L c0_f2 (.CLK(clk_root),
    .D(c0_q1),
    .QN(scan_out[0]),
    .SE(se_tree),
    .SI(c0_q1));
 SDFHx1_ASAP7_75t_L c1_f0 (.CLK(clk_gated),
    .D(scan_out[0]),
    .QN(c1_q0),
    .SE(se_tree),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L c1_f1 (.CLK(clk_gated),
    .D(c1_q0),
    .QN(c1_q1),
    .SE(se_tree),
    .SI(c1_q0));
 SDFHx1_ASAP7_75t_L c1_f2 (.CLK(clk_gated),
    .D(c1_q1),
    .QN(c1_q2),
    .SE(se_tree),
    .SI(c1_q1));
 BUFx4_ASAP7_75t_L clkbuf (.A(core_clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk_root),
    .ENA(nand_out),
    .GCLK(clk_gated),
    .SE(scan_en));
 BUFx2_ASAP7_75t_L se_buf (.A(scan_en),
    .Y(se_tree));
 BUFx2_ASAP7_75t_L in_buf0 (.A(scan_in[0]),
    .Y(si_0));
 BUFx2_ASAP7_75t_L out_buf1 (.A(c1_q2),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_L sync_0 (.CLK(clk_root),
    .D(core_rst_n),
    .QN(sync_q0));
 DFFHQNx1_ASAP7_75t_L sync_1 (.CLK(clk_root),
    .D(sync_q0),
    .QN(sync_q1));
 NAND2x1_ASAP7_75t_L nand0 (.A(c0_q0),
    .B(sync_q1),
    .Y(nand_out));
 TIELOx1_ASAP7_75t_L spare_r00_tie0 (.L(spare_r00_low));
 SDFHx1_ASAP7_75t_L spare_r00_flop0 (.CLK(spare_r00_low),
    .D(spare_r00_low),
    .SE(spare_r00_low),
    .SI(spare_r00_low));
 ICGx1_ASAP7_75t_L spare_r00_gate0 (.CLK(spare_r00_low),
    .ENA(spare_r00_low),
    .SE(spare_r00_low));
 INVx1_ASAP7_75t_L spare_r00_inv0 (.A(spare_r00_low));
 assign egress_data[0] = c1_q2;
endmodule

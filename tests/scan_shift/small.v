module muleta_dpd (axi_clk,
    axi_rst_n,
    clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input axi_clk;
 input axi_rst_n;
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_0;
 wire clk_1;
 wire clk_2;
 wire clk_3;
 wire gated_clk;
 wire enable;
 wire \u_core/q0 ;
 wire link_1;
 wire q1;
 wire q2;
 wire link_3;
 wire q3;
 wire link_4;
 wire q4;
 wire q5;
 wire d0;
 wire d1;
 wire high;

 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
 TIELOx1_ASAP7_75t_R tie_enable (.L(enable));
 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_0));
 BUFx4_ASAP7_75t_SL clkbuf_1 (.A(clk_0),
    .Y(clk_1));
 INVx2_ASAP7_75t_R clkinv_2 (.A(clk_1),
    .Y(clk_2));
 INVx2_ASAP7_75t_L clkinv_3 (.A(clk_2),
    .Y(clk_3));
 ICGx1_ASAP7_75t_R \u_core/u_icg  (.CLK(clk_3),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 AND2x2_ASAP7_75t_L \u_core/and_0  (.A(data_in[0]),
    .B(q3),
    .Y(d0));
 XOR2x2_ASAP7_75t_SL \u_core/xor_1  (.A(data_in[1]),
    .B(\u_core/q0 ),
    .Y(d1));
 SDFHx1_ASAP7_75t_R \u_core/f0  (.CLK(clk),
    .QN(\u_core/q0 ),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R link_inv_1 (.A(\u_core/q0 ),
    .Y(link_1));
 SDFHx1_ASAP7_75t_R \u_core/f1  (.CLK(clk_0),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(link_1));
 SDFHx1_ASAP7_75t_R \u_core/f2  (.CLK(gated_clk),
    .QN(q2),
    .D(high),
    .SE(scan_en),
    .SI(q1));
 HB1xp67_ASAP7_75t_L hold_3 (.A(q2),
    .Y(link_3));
 SDFHx1_ASAP7_75t_R \u_core/f3  (.CLK(gated_clk),
    .QN(q3),
    .D(d0),
    .SE(scan_en),
    .SI(link_3));
 INVx1_ASAP7_75t_SL link_inv_4 (.A(scan_in[1]),
    .Y(link_4));
 SDFHx1_ASAP7_75t_R \u_axi/f4  (.CLK(axi_clk),
    .QN(q4),
    .D(d1),
    .SE(scan_en),
    .SI(link_4));
 SDFHx1_ASAP7_75t_R \u_axi/f5  (.CLK(axi_clk),
    .QN(q5),
    .D(q4),
    .SE(scan_en),
    .SI(q4));
 INVx2_ASAP7_75t_L link_inv_5 (.A(q5),
    .Y(scan_out[1]));
 assign scan_out[0] = q3;
 assign data_out = q5;
endmodule

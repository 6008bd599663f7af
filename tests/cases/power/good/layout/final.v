module dsce (clk,
    scan_en,
    din,
    dout);
 input clk;
 input scan_en;
 input din;
 output dout;

 wire clknet_0_clk;
 wire gclk;
 wire clknet_leaf_0__gclk;
 wire en;
 wire n1;
 wire q0;
 wire q1;
 wire q2;
 wire sq;
 wire din_d;
 wire [1:0] rd;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.ENA(en),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0__gclk (.A(gclk),
    .Y(clknet_leaf_0__gclk));
 SDFHx1_ASAP7_75t_R \u_core.data_q[0]$_DFF_P_  (.CLK(clknet_leaf_0__gclk),
    .QN(q0),
    .D(n1),
    .SE(scan_en),
    .SI(din_d));
 SDFHx1_ASAP7_75t_R \u_core.data_q[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_SL \u_core.valid_q$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(en),
    .D(din_d),
    .SE(scan_en),
    .SI(q1));
 SDFHx1_ASAP7_75t_R spare_g00_flop0 (.CLK(clknet_0_clk),
    .QN(sq),
    .D(sq),
    .SE(scan_en),
    .SI(sq));
 INVx1_ASAP7_75t_L _000101_ (.A(q1),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold101 (.A(din),
    .Y(din_d));
 BUFx2_ASAP7_75t_R output5 (.A(q1),
    .Y(dout));
 NAND2x1_ASAP7_75t_L spare_g00_nand0 (.A(sq),
    .B(sq));
 fakeram_256x64 \u_mem.u_macro  (.clk(clknet_0_clk),
    .ce_in(en),
    .we_in(q0),
    .addr_in({q1,
    q0}),
    .rd_out({rd[1],
    rd[0]}));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
endmodule

module lichen (core_clk,
    fabric_clk,
    fabric_rst_n,
    enable,
    scan_en,
    mesh_in,
    mesh_out);
 input core_clk;
 input fabric_clk;
 input fabric_rst_n;
 input enable;
 input scan_en;
 input [0:0] mesh_in;
 output [0:0] mesh_out;

 BUFx12f_ASAP7_75t_R clkbuf_0_fabric_clk (.A(fabric_clk),
    .Y(clknet_0_fabric_clk));
 ICGx1_ASAP7_75t_R _5_ (.ENA(enable),
    .SE(scan_en),
    .CLK(core_clk),
    .GCLK(gated_clk));
 BUFx12f_ASAP7_75t_R clkbuf_gate_0 (.A(gated_clk),
    .Y(clknet_gate_0));
 SDFHx1_ASAP7_75t_L \u_deskew.a_q$_DFFE_PP_  (.CLK(clknet_gate_0),
    .D(a_d),
    .SE(scan_en),
    .SI(net1),
    .QN(a_qn));
 SDFHx1_ASAP7_75t_L \u_deskew.b_q$_DFFE_PP_  (.CLK(clknet_gate_0),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_qn),
    .QN(b_qn));
 SDFHx1_ASAP7_75t_SL \u_readout.c_q$_SDFF_PNN_  (.CLK(core_clk),
    .D(c_d),
    .SE(scan_en),
    .SI(b_qn),
    .QN(c_qn));
 BUFx2_ASAP7_75t_R hold4 (.A(b_qn),
    .Y(c_d));
 BUFx2_ASAP7_75t_R place5 (.A(c_qn),
    .Y(a_d));
 BUFx12f_ASAP7_75t_R wire1 (.A(mesh_in[0]),
    .Y(net1));
 AND2x2_ASAP7_75t_R _1_ (.A(net1),
    .B(fabric_rst_n),
    .Y(mesh_d));
 SDFHx1_ASAP7_75t_L \mesh_out[0]$_SDFF_PN0_  (.CLK(clknet_0_fabric_clk),
    .D(mesh_d),
    .SE(scan_en),
    .SI(c_qn),
    .QN(mesh_qn));
 INVx1_ASAP7_75t_R _2_ (.A(mesh_qn),
    .Y(net2));
 BUFx2_ASAP7_75t_L output3 (.A(net2),
    .Y(mesh_out[0]));
 fakeram_256x128 \u_record_store.u_memory  (.clk(core_clk),
    .ce_in(enable),
    .we_in(scan_en),
    .addr_in({a_qn,
    b_qn}),
    .rd_out({read0,
    read1}));
endmodule

module hold_good (clk,
    din,
    dout,
    scan_en,
    scan_in,
    sel,
    wdata);
 input clk;
 input din;
 output dout;
 input scan_en;
 input scan_in;
 input sel;
 input [7:0] wdata;

 wire n_din;
 wire n_din_held;
 wire n_din_q;
 wire n_sel;
 wire n_sel_a;
 wire n_sel_b;
 wire n_sel_n;
 wire [7:0] n_wdata;
 wire [7:0] n_mux;
 wire n_wdata0_held;
 wire n_wdata0_held2;
 wire [7:0] n_q;

 BUFx2_ASAP7_75t_R input1 (.A(din),
    .Y(n_din));
 BUFx2_ASAP7_75t_R hold1 (.A(n_din),
    .Y(n_din_held));
 SDFHx1_ASAP7_75t_R r_din (.CLK(clk),
    .D(n_din_held),
    .QN(n_din_q),
    .SE(scan_en),
    .SI(scan_in));
 AND2x2_ASAP7_75t_R _001_ (.A(n_din),
    .B(n_din_q),
    .Y(dout));

 BUFx2_ASAP7_75t_R input2 (.A(sel),
    .Y(n_sel));
 BUFx4_ASAP7_75t_R rebuffer1 (.A(n_sel),
    .Y(n_sel_a));
 BUFx4_ASAP7_75t_R rebuffer2 (.A(n_sel),
    .Y(n_sel_b));
 INVx2_ASAP7_75t_R rebuffer3 (.A(n_sel),
    .Y(n_sel_n));

 BUFx2_ASAP7_75t_R input10 (.A(wdata[0]),
    .Y(n_wdata[0]));
 BUFx2_ASAP7_75t_R input11 (.A(wdata[1]),
    .Y(n_wdata[1]));
 BUFx2_ASAP7_75t_R input12 (.A(wdata[2]),
    .Y(n_wdata[2]));
 BUFx2_ASAP7_75t_R input13 (.A(wdata[3]),
    .Y(n_wdata[3]));
 BUFx2_ASAP7_75t_R input14 (.A(wdata[4]),
    .Y(n_wdata[4]));
 BUFx2_ASAP7_75t_R input15 (.A(wdata[5]),
    .Y(n_wdata[5]));
 BUFx2_ASAP7_75t_R input16 (.A(wdata[6]),
    .Y(n_wdata[6]));
 BUFx2_ASAP7_75t_R input17 (.A(wdata[7]),
    .Y(n_wdata[7]));

 BUFx2_ASAP7_75t_R hold2 (.A(n_wdata[0]),
    .Y(n_wdata0_held));
 BUFx4_ASAP7_75t_R hold3 (.A(n_wdata0_held),
    .Y(n_wdata0_held2));
 AO22x1_ASAP7_75t_R mux0 (.A1(n_sel_a),
    .A2(n_wdata0_held2),
    .B1(n_sel_n),
    .B2(n_q[0]),
    .Y(n_mux[0]));
 AO22x1_ASAP7_75t_R mux1 (.A1(n_sel_a),
    .A2(n_wdata[1]),
    .B1(n_sel_n),
    .B2(n_q[1]),
    .Y(n_mux[1]));
 AO22x1_ASAP7_75t_R mux2 (.A1(n_sel_a),
    .A2(n_wdata[2]),
    .B1(n_sel_n),
    .B2(n_q[2]),
    .Y(n_mux[2]));
 AO22x1_ASAP7_75t_R mux3 (.A1(n_sel_a),
    .A2(n_wdata[3]),
    .B1(n_sel_n),
    .B2(n_q[3]),
    .Y(n_mux[3]));
 AO22x1_ASAP7_75t_R mux4 (.A1(n_sel_b),
    .A2(n_wdata[4]),
    .B1(n_sel_n),
    .B2(n_q[4]),
    .Y(n_mux[4]));
 AO22x1_ASAP7_75t_R mux5 (.A1(n_sel_b),
    .A2(n_wdata[5]),
    .B1(n_sel_n),
    .B2(n_q[5]),
    .Y(n_mux[5]));
 AO22x1_ASAP7_75t_R mux6 (.A1(n_sel_b),
    .A2(n_wdata[6]),
    .B1(n_sel_n),
    .B2(n_q[6]),
    .Y(n_mux[6]));
 AO22x1_ASAP7_75t_R mux7 (.A1(n_sel_b),
    .A2(n_wdata[7]),
    .B1(n_sel_n),
    .B2(n_q[7]),
    .Y(n_mux[7]));

 SDFHx1_ASAP7_75t_R r_data_0 (.CLK(clk),
    .D(n_mux[0]),
    .QN(n_q[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_1 (.CLK(clk),
    .D(n_mux[1]),
    .QN(n_q[1]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_2 (.CLK(clk),
    .D(n_mux[2]),
    .QN(n_q[2]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_3 (.CLK(clk),
    .D(n_mux[3]),
    .QN(n_q[3]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_4 (.CLK(clk),
    .D(n_mux[4]),
    .QN(n_q[4]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_5 (.CLK(clk),
    .D(n_mux[5]),
    .QN(n_q[5]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_6 (.CLK(clk),
    .D(n_mux[6]),
    .QN(n_q[6]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_data_7 (.CLK(clk),
    .D(n_mux[7]),
    .QN(n_q[7]),
    .SE(scan_en),
    .SI(scan_in));
endmodule

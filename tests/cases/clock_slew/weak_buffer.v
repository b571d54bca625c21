// Clock-tree slew case: one weak buffer drives every register clock pin

module clock_slew_case (clk, test_clk, test_mode, clk_en, rst_n, d, q);
  input clk;
  input test_clk;
  input test_mode;
  input clk_en;
  input rst_n;
  input [31:0] d;
  output [31:0] q;
  wire clk_muxed;
  wire clk_gated;
  wire clk_leaf;

  sg13g2_mux2_1 u_clock_mux (.A0(clk), .A1(test_clk), .S(test_mode), .X(clk_muxed));
  sg13g2_slgcp_1 u_clock_gate (.CLK(clk_muxed), .GATE(clk_en), .SCE(test_mode), .GCLK(clk_gated));
  sg13g2_buf_1 u_weak_buffer (.A(clk_gated), .X(clk_leaf));

  sg13g2_dfrbpq_1 u_register_0 (.CLK(clk_leaf), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_register_1 (.CLK(clk_leaf), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_register_2 (.CLK(clk_leaf), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_register_3 (.CLK(clk_leaf), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 u_register_4 (.CLK(clk_leaf), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 u_register_5 (.CLK(clk_leaf), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_dfrbpq_1 u_register_6 (.CLK(clk_leaf), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbpq_1 u_register_7 (.CLK(clk_leaf), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
  sg13g2_dfrbpq_1 u_register_8 (.CLK(clk_leaf), .D(d[8]), .RESET_B(rst_n), .Q(q[8]));
  sg13g2_dfrbpq_1 u_register_9 (.CLK(clk_leaf), .D(d[9]), .RESET_B(rst_n), .Q(q[9]));
  sg13g2_dfrbpq_1 u_register_10 (.CLK(clk_leaf), .D(d[10]), .RESET_B(rst_n), .Q(q[10]));
  sg13g2_dfrbpq_1 u_register_11 (.CLK(clk_leaf), .D(d[11]), .RESET_B(rst_n), .Q(q[11]));
  sg13g2_dfrbpq_1 u_register_12 (.CLK(clk_leaf), .D(d[12]), .RESET_B(rst_n), .Q(q[12]));
  sg13g2_dfrbpq_1 u_register_13 (.CLK(clk_leaf), .D(d[13]), .RESET_B(rst_n), .Q(q[13]));
  sg13g2_dfrbpq_1 u_register_14 (.CLK(clk_leaf), .D(d[14]), .RESET_B(rst_n), .Q(q[14]));
  sg13g2_dfrbpq_1 u_register_15 (.CLK(clk_leaf), .D(d[15]), .RESET_B(rst_n), .Q(q[15]));
  sg13g2_dfrbpq_1 u_register_16 (.CLK(clk_leaf), .D(d[16]), .RESET_B(rst_n), .Q(q[16]));
  sg13g2_dfrbpq_1 u_register_17 (.CLK(clk_leaf), .D(d[17]), .RESET_B(rst_n), .Q(q[17]));
  sg13g2_dfrbpq_1 u_register_18 (.CLK(clk_leaf), .D(d[18]), .RESET_B(rst_n), .Q(q[18]));
  sg13g2_dfrbpq_1 u_register_19 (.CLK(clk_leaf), .D(d[19]), .RESET_B(rst_n), .Q(q[19]));
  sg13g2_dfrbpq_1 u_register_20 (.CLK(clk_leaf), .D(d[20]), .RESET_B(rst_n), .Q(q[20]));
  sg13g2_dfrbpq_1 u_register_21 (.CLK(clk_leaf), .D(d[21]), .RESET_B(rst_n), .Q(q[21]));
  sg13g2_dfrbpq_1 u_register_22 (.CLK(clk_leaf), .D(d[22]), .RESET_B(rst_n), .Q(q[22]));
  sg13g2_dfrbpq_1 u_register_23 (.CLK(clk_leaf), .D(d[23]), .RESET_B(rst_n), .Q(q[23]));
  sg13g2_dfrbpq_1 u_register_24 (.CLK(clk_leaf), .D(d[24]), .RESET_B(rst_n), .Q(q[24]));
  sg13g2_dfrbpq_1 u_register_25 (.CLK(clk_leaf), .D(d[25]), .RESET_B(rst_n), .Q(q[25]));
  sg13g2_dfrbpq_1 u_register_26 (.CLK(clk_leaf), .D(d[26]), .RESET_B(rst_n), .Q(q[26]));
  sg13g2_dfrbpq_1 u_register_27 (.CLK(clk_leaf), .D(d[27]), .RESET_B(rst_n), .Q(q[27]));
  sg13g2_dfrbpq_1 u_register_28 (.CLK(clk_leaf), .D(d[28]), .RESET_B(rst_n), .Q(q[28]));
  sg13g2_dfrbpq_1 u_register_29 (.CLK(clk_leaf), .D(d[29]), .RESET_B(rst_n), .Q(q[29]));
  sg13g2_dfrbpq_1 u_register_30 (.CLK(clk_leaf), .D(d[30]), .RESET_B(rst_n), .Q(q[30]));
  sg13g2_dfrbpq_1 u_register_31 (.CLK(clk_leaf), .D(d[31]), .RESET_B(rst_n), .Q(q[31]));
endmodule

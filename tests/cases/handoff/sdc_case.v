// SDC read-back case

module sdc_case (clk, in_a, out_y);
 input clk;
 input in_a;
 output out_y;

 wire clk_0;
 wire clk_1;
 wire high;
 wire q_first;
 wire d_second;

 sg13g2_buf_1 u_clk_0 (.A(clk), .X(clk_0));
 sg13g2_buf_1 u_clk_1 (.A(clk_0), .X(clk_1));
 sg13g2_tiehi u_high (.L_HI(high));
 sg13g2_dfrbpq_1 u_first (.CLK(clk_1), .D(in_a), .RESET_B(high), .Q(q_first));
 sg13g2_inv_1 u_inv (.A(q_first), .Y(d_second));
 sg13g2_dfrbpq_1 u_second (.CLK(clk_1), .D(d_second), .RESET_B(high), .Q(out_y));
endmodule

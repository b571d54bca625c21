// Read-data cone, good case: no asynchronous clear reaches the read data
// Written for the read-data cone check; the check must pass on it.
module cone_case (clk, rst_n, valid, rdata_in, rdata_out);
  input clk, rst_n, valid, rdata_in;
  output rdata_out;
  wire hi0, hi1, hi2;
  wire \u_regfile.access_done ;
  wire \u_regfile.access_rdata[0] ;
  wire \u_reg_port.held_rdata[0] ;
  wire held_d, rdata_d;
  sg13g2_tiehi tie0 (.L_HI(hi0));
  sg13g2_tiehi tie1 (.L_HI(hi1));
  sg13g2_tiehi tie2 (.L_HI(hi2));
  sg13g2_dfrbp_1 \u_regfile.access_done$_DFF_PP0_  (.Q(\u_regfile.access_done ), .CLK(clk), .D(valid), .RESET_B(hi2));
  sg13g2_mux2_1 rdata_mux (.X(rdata_d), .A0(\u_regfile.access_rdata[0] ), .A1(rdata_in), .S(valid));
  sg13g2_dfrbp_1 \u_regfile.access_rdata[0]$_DFFE_PP_  (.Q(\u_regfile.access_rdata[0] ), .CLK(clk), .D(rdata_d), .RESET_B(hi0));
  sg13g2_mux2_1 held_mux (.X(held_d), .A0(\u_reg_port.held_rdata[0] ), .A1(\u_regfile.access_rdata[0] ), .S(\u_regfile.access_done ));
  sg13g2_dfrbp_1 \u_reg_port.held_rdata[0]$_DFFE_PP_  (.Q(\u_reg_port.held_rdata[0] ), .CLK(clk), .D(held_d), .RESET_B(hi1));
  assign rdata_out = \u_reg_port.held_rdata[0] ;
endmodule

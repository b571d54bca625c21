// Top netlist that defines the engine

module davos_ctr (clk);
 input clk;

 ctr_engine u_engine0 (.clk(clk));
 ctr_engine u_engine1 (.clk(clk));
endmodule
module ctr_engine (clk);
 input clk;

 sg13g2_buf_1 u_buf (.A(clk));
endmodule

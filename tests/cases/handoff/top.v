// Top netlist with the engine as a cell

module davos_ctr (clk);
 input clk;

 ctr_engine u_engine0 (.clk(clk));
 ctr_engine u_engine1 (.clk(clk));
endmodule

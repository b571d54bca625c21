// Two-flop synchronizer

module ctr_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RESET_FIRST = 1'b1,
  parameter bit RESET_OUTPUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // A first stage without reset samples a reset level as data, so the clear leaves the output at a clock edge.
  if (RESET_FIRST) begin : g_first_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        meta <= RESET_VALUE;
      else
        meta <= d;
    end
  end else begin : g_first_free
    always_ff @(posedge clk)
      meta <= d;
  end

  // An output stage without reset passes an asynchronous clear of the first stage on at a clock edge.
  if (RESET_OUTPUT) begin : g_output_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        q <= RESET_VALUE;
      else
        q <= meta;
    end
  end else begin : g_output_free
    always_ff @(posedge clk)
      q <= meta;
  end

endmodule

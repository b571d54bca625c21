// Symbol derotator

module ctr_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic signed [10:0] in_cos,
  input  logic signed [10:0] in_sin,
  output logic               out_valid,
  output logic signed [9:0]  out_i,
  output logic signed [9:0]  out_q
);

  localparam int SHIFT = 11;

  logic               valid_table;
  logic               valid_product;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [10:0] cosine;
  logic signed [10:0] sine;
  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;

  // Register sample and table value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_table <= 1'b0;
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_table <= in_valid;
      valid_product <= valid_table;
      out_valid <= valid_product;
    end
  end

  // clock each stage only behind a valid symbol
  logic table_clk;
  logic product_clk;
  logic round_clk;

  ctr_clock_gate u_table_gate (
    .clk(clk),
    .enable(in_valid),
    .test_en(scan_en),
    .gated_clk(table_clk)
  );

  ctr_clock_gate u_product_gate (
    .clk(clk),
    .enable(valid_table),
    .test_en(scan_en),
    .gated_clk(product_clk)
  );

  ctr_clock_gate u_round_gate (
    .clk(clk),
    .enable(valid_product),
    .test_en(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge table_clk) begin
    x_i <= in_i;
    x_q <= in_q;
    cosine <= in_cos;
    sine <= in_sin;
  end

  // Multiply
  always_ff @(posedge product_clk) begin
    product_ic <= x_i * cosine;
    product_qs <= x_q * sine;
    product_qc <= x_q * cosine;
    product_is <= x_i * sine;
  end

  // Add, round and saturate
  assign sum_i = 25'(product_ic) + 25'(product_qs) + 25'(1 << (SHIFT - 1));
  assign sum_q = 25'(product_qc) - 25'(product_is) + 25'(1 << (SHIFT - 1));
  assign round_i = 14'(sum_i >>> SHIFT);
  assign round_q = 14'(sum_q >>> SHIFT);

  always_ff @(posedge round_clk) begin
    out_i <= saturate(round_i);
    out_q <= saturate(round_q);
  end

  function automatic logic signed [9:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd511)
      return 10'sd511;
    if (value < -14'sd511)
      return -10'sd511;
    return 10'(value);
  endfunction

endmodule

// Decision-directed phase detector

module ctr_phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_coast,
  input  logic signed [9:0]  in_i,
  input  logic signed [9:0]  in_q,
  input  logic signed [9:0]  decision_i,
  input  logic signed [9:0]  decision_q,
  output logic               out_valid,
  output logic               out_coast,
  output logic signed [18:0] error,
  output logic [21:0]        error_energy
);

  logic               valid_product;
  logic               coast_product;
  logic signed [18:0] product_qi;
  logic signed [18:0] product_iq;
  logic signed [10:0] miss_i;
  logic signed [10:0] miss_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_product <= in_valid;
      out_valid <= valid_product;
    end
  end

  // clock each stage only behind a valid symbol
  logic product_clk;
  logic error_clk;

  ctr_clock_gate u_product_gate (
    .clk(clk),
    .enable(in_valid),
    .test_en(scan_en),
    .gated_clk(product_clk)
  );

  ctr_clock_gate u_error_gate (
    .clk(clk),
    .enable(valid_product),
    .test_en(scan_en),
    .gated_clk(error_clk)
  );

  // Multiply for the cross product, subtract for the miss distance
  always_ff @(posedge product_clk) begin
    coast_product <= in_coast;
    product_qi <= in_q * decision_i;
    product_iq <= in_i * decision_q;
    miss_i <= 11'(in_i) - 11'(decision_i);
    miss_q <= 11'(in_q) - 11'(decision_q);
  end

  // Take Im(y * conj(d)); hold it at zero while coasting
  always_ff @(posedge error_clk) begin
    out_coast <= coast_product;
    error <= coast_product ? 19'sd0 : product_qi - product_iq;
    error_energy <= 22'(miss_i * miss_i) + 22'(miss_q * miss_q);
  end

endmodule

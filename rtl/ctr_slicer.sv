// Constellation slicer

module ctr_slicer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic signed [9:0] in_i,
  input  logic signed [9:0] in_q,
  input  logic [1:0]        in_modulation,
  output logic              out_valid,
  output logic signed [9:0] out_i,
  output logic signed [9:0] out_q,
  output logic signed [9:0] decision_i,
  output logic signed [9:0] decision_q
);

  // Sector boundaries as tan(angle) * 1024, ring boundaries as squared radius
  localparam logic [10:0] TAN_11 = 11'd204;
  localparam logic [10:0] TAN_22 = 11'd424;
  localparam logic [10:0] TAN_30 = 11'd591;
  localparam logic [10:0] TAN_34 = 11'd684;
  localparam logic [18:0] APSK16_RING = 19'd29929;
  localparam logic [18:0] APSK32_RING1 = 19'd8742;
  localparam logic [18:0] APSK32_RING2 = 19'd38809;

  localparam logic [1:0] QPSK = 2'd0;
  localparam logic [1:0] PSK8 = 2'd1;
  localparam logic [1:0] APSK16 = 2'd2;

  logic              valid_fold;
  logic              valid_compare;
  logic signed [9:0] fold_y_i;
  logic signed [9:0] fold_y_q;
  logic [1:0]        fold_modulation;
  logic [9:0]        magnitude_i;
  logic [9:0]        magnitude_q;
  logic              fold_swapped;
  logic [9:0]        high;
  logic [9:0]        low;
  logic [18:0]       magnitude2;

  logic signed [9:0] compare_y_i;
  logic signed [9:0] compare_y_q;
  logic [1:0]        compare_modulation;
  logic              swapped;
  logic [3:0]        above;
  logic              inner;
  logic              middle;
  logic              inner16;

  logic [8:0]        point_hi;
  logic [8:0]        point_lo;
  logic [9:0]        point_i;
  logic [9:0]        point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_fold <= 1'b0;
      valid_compare <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_fold <= in_valid;
      valid_compare <= valid_fold;
      out_valid <= valid_compare;
    end
  end

  // Fold into the first octant and take the squared radius
  assign magnitude_i = in_i[9] ? 10'(-in_i) : 10'(in_i);
  assign magnitude_q = in_q[9] ? 10'(-in_q) : 10'(in_q);

  // clock each stage only behind a valid symbol
  logic fold_clk;
  logic compare_clk;
  logic decide_clk;

  ctr_clock_gate u_fold_gate (
    .clk(clk),
    .enable(in_valid),
    .test_en(scan_en),
    .gated_clk(fold_clk)
  );

  ctr_clock_gate u_compare_gate (
    .clk(clk),
    .enable(valid_fold),
    .test_en(scan_en),
    .gated_clk(compare_clk)
  );

  ctr_clock_gate u_decide_gate (
    .clk(clk),
    .enable(valid_compare),
    .test_en(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_y_i <= in_i;
    fold_y_q <= in_q;
    fold_modulation <= in_modulation;
    fold_swapped <= magnitude_q > magnitude_i;
    high <= (magnitude_q > magnitude_i) ? magnitude_q : magnitude_i;
    low <= (magnitude_q > magnitude_i) ? magnitude_i : magnitude_q;
    magnitude2 <= 19'(in_i * in_i) + 19'(in_q * in_q);
  end

  // Compare against sector and ring boundaries
  always_ff @(posedge compare_clk) begin
    compare_y_i <= fold_y_i;
    compare_y_q <= fold_y_q;
    compare_modulation <= fold_modulation;
    swapped <= fold_swapped;
    above <= {tangent_above(low, high, TAN_34), tangent_above(low, high, TAN_30),
              tangent_above(low, high, TAN_22), tangent_above(low, high, TAN_11)};
    inner16 <= magnitude2 < APSK16_RING;
    inner <= magnitude2 < APSK32_RING1;
    middle <= magnitude2 < APSK32_RING2;
  end

  // Pick the point in the folded octant
  always_comb begin
    point_hi = 9'd181;
    point_lo = 9'd181;
    case (compare_modulation)
      QPSK: begin
        point_hi = 9'd181;
        point_lo = 9'd181;
      end
      PSK8: begin
        point_hi = above[1] ? 9'd181 : 9'd256;
        point_lo = above[1] ? 9'd181 : 9'd0;
      end
      APSK16: begin
        if (inner16) begin
          point_hi = 9'd64;
          point_lo = 9'd64;
        end else begin
          point_hi = above[2] ? 9'd181 : 9'd247;
          point_lo = above[2] ? 9'd181 : 9'd66;
        end
      end
      default: begin
        if (inner) begin
          point_hi = 9'd35;
          point_lo = 9'd35;
        end else if (middle) begin
          point_hi = above[2] ? 9'd98 : 9'd133;
          point_lo = above[2] ? 9'd98 : 9'd36;
        end else if (above[3]) begin
          point_hi = 9'd181;
          point_lo = 9'd181;
        end else begin
          point_hi = above[0] ? 9'd237 : 9'd256;
          point_lo = above[0] ? 9'd98 : 9'd0;
        end
      end
    endcase
  end

  // Unfold into the symbol's quadrant
  assign point_i = swapped ? {1'b0, point_lo} : {1'b0, point_hi};
  assign point_q = swapped ? {1'b0, point_hi} : {1'b0, point_lo};

  always_ff @(posedge decide_clk) begin
    out_i <= compare_y_i;
    out_q <= compare_y_q;
    decision_i <= compare_y_i[9] ? 10'(-point_i) : point_i;
    decision_q <= compare_y_q[9] ? 10'(-point_q) : point_q;
  end

  // Test lo * 1024 > hi * tan for the folded angle
  function automatic logic tangent_above(input logic [9:0] opposite, input logic [9:0] adjacent,
                                         input logic [10:0] tangent);
    return {1'b0, opposite, 10'd0} > 21'(adjacent * tangent);
  endfunction

endmodule

// Farrow interpolator

module ctr_farrow
  import ctr_pkg::*;
#(
  parameter int MU_W = 10,
  parameter int OUT_W = 12,
  parameter int STAMP_W = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            in_valid,
  input  logic                            in_first,
  input  logic signed [1:0][SAMPLE_W-1:0] in_sample,

  input  logic signed [2:0][1:0][SAMPLE_W-1:0] state_taps_in,
  output logic signed [2:0][1:0][SAMPLE_W-1:0] state_taps,

  input  logic                            emit,
  input  logic [MU_W-1:0]                 emit_mu,
  input  logic                            emit_strobe,
  input  logic [LCTX_W-1:0]               emit_ctx,
  input  logic [STAMP_W-1:0]              emit_stamp,

  output logic                            out_valid,
  output logic                            out_strobe,
  output logic signed [1:0][OUT_W-1:0]    out_sample,
  output logic [LCTX_W-1:0]               out_ctx,
  output logic [STAMP_W-1:0]              out_stamp,

  output logic                            busy
);

  localparam int K_W = 12;
  localparam int K0_W = 11;
  localparam int H1_W = 13;
  localparam int H2_W = 13;
  localparam int H3_W = 15;
  localparam int SUM1_W = K_W + MU_W + 1;
  localparam int SUM_W = H1_W + MU_W + 1;
  localparam int HALF = 1 << (MU_W - 1);

  // Pipeline control, one bit of each per stage
  logic [4:1]              valid;
  logic [4:1]              strobe;
  logic [4:1][LCTX_W-1:0]  ctx;
  logic [4:1][STAMP_W-1:0] stamp;
  logic [3:1][MU_W-1:0]    mu;

  logic signed [2:0][1:0][SAMPLE_W-1:0] taps;
  logic signed [2:0][1:0][SAMPLE_W-1:0] taps_now;

  logic signed [K_W-1:0] k3 [2];
  logic signed [K_W-1:0] k2 [2];
  logic signed [K_W-1:0] k1 [2];
  logic signed [K0_W-1:0] k0 [2];
  logic signed [K_W-1:0] k3_next [2];
  logic signed [K_W-1:0] k2_next [2];
  logic signed [K_W-1:0] k1_next [2];
  logic signed [K0_W-1:0] k0_next [2];

  logic signed [K_W-1:0] k1_d2 [2];
  logic signed [K0_W-1:0] k0_d2 [2];
  logic signed [K0_W-1:0] k0_d3 [2];
  logic signed [H1_W-1:0] h1 [2];
  logic signed [H2_W-1:0] h2 [2];
  logic signed [H3_W-1:0] h3 [2];
  logic signed [H1_W-1:0] h1_next [2];
  logic signed [H2_W-1:0] h2_next [2];
  logic signed [H3_W-1:0] h3_next [2];
  logic signed [OUT_W-1:0] y_next [2];

  // Take the incoming context's history in the swap cycle
  assign taps_now = (in_valid && in_first) ? state_taps_in : taps;
  assign state_taps = taps;

  // Shift the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (in_valid) begin
      taps[0] <= in_sample;
      taps[1] <= taps_now[0];
      taps[2] <= taps_now[1];
    end
  end

  // Form the cubic Lagrange coefficients
  // Points are x[-1] = taps[2], x[0] = taps[1], x[1] = taps[0], x[2] = in.
  // The coefficients are six times the Lagrange ones to stay in integers,
  // and k1 reuses k3 because k1 + k3 = 3 (x[1] - x[-1]).
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [K_W-1:0] a;
      logic signed [K_W-1:0] b;
      logic signed [K_W-1:0] c;
      logic signed [K_W-1:0] d;
      logic signed [K_W-1:0] inner;
      logic signed [K_W-1:0] outer;
      logic signed [K_W-1:0] bend;
      logic signed [K_W-1:0] span;
      a = K_W'($signed(taps_now[2][lane]));
      b = K_W'($signed(taps_now[1][lane]));
      c = K_W'($signed(taps_now[0][lane]));
      d = K_W'($signed(in_sample[lane]));
      inner = b - c;
      outer = d - a;
      bend = a + c - (b <<< 1);
      span = c - a;
      k3_next[lane] = outer + inner + (inner <<< 1);
      k2_next[lane] = bend + (bend <<< 1);
      k1_next[lane] = span + (span <<< 1) - k3_next[lane];
      k0_next[lane] = K0_W'((b <<< 2) + (b <<< 1));
    end
  end

  // Hold the coefficients through the second interpolant of a hold
  always_ff @(posedge clk) begin
    if (in_valid) begin
      k3 <= k3_next;
      k2 <= k2_next;
      k1 <= k1_next;
      k0 <= k0_next;
    end
  end

  // Run the three Horner steps, one multiply-add each
  // Each step rounds to the nearest integer; the last keeps one fraction
  // bit, so the interpolant is 12 times the input scale.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [SUM1_W-1:0] sum1;
      logic signed [SUM_W-1:0]  sum2;
      logic signed [SUM_W-1:0]  sum3;
      sum1 = k3[lane] * $signed({1'b0, mu[1]}) + (SUM1_W'(k2[lane]) <<< MU_W) + SUM1_W'(HALF);
      h1_next[lane] = H1_W'(sum1 >>> MU_W);
      sum2 = h1[lane] * $signed({1'b0, mu[2]}) + (SUM_W'(k1_d2[lane]) <<< MU_W) + SUM_W'(HALF);
      h2_next[lane] = H2_W'(sum2 >>> MU_W);
      sum3 = h2[lane] * $signed({1'b0, mu[3]}) + (SUM_W'(k0_d3[lane]) <<< MU_W) + SUM_W'(HALF / 2);
      h3_next[lane] = H3_W'(sum3 >>> (MU_W - 1));
      if (h3[lane] > H3_W'((1 << (OUT_W - 1)) - 1)) begin
        y_next[lane] = OUT_W'((1 << (OUT_W - 1)) - 1);
      end else if (h3[lane] < -H3_W'(1 << (OUT_W - 1))) begin
        y_next[lane] = OUT_W'(-(1 << (OUT_W - 1)));
      end else begin
        y_next[lane] = OUT_W'(h3[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    h1 <= h1_next;
    k1_d2 <= k1;
    k0_d2 <= k0;
    h2 <= h2_next;
    k0_d3 <= k0_d2;
    h3 <= h3_next;
    mu[1] <= emit_mu;
    mu[2] <= mu[1];
    mu[3] <= mu[2];
    if (valid[4]) begin
      out_sample[0] <= y_next[0];
      out_sample[1] <= y_next[1];
    end
  end

  // Move the valid flags and tags down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      strobe <= '0;
      ctx <= '0;
      stamp <= '0;
      out_valid <= 1'b0;
      out_strobe <= 1'b0;
      out_ctx <= '0;
      out_stamp <= '0;
    end else begin
      valid <= {valid[3:1], emit};
      strobe <= {strobe[3:1], emit_strobe};
      ctx <= {ctx[3:1], emit_ctx};
      stamp <= {stamp[3:1], emit_stamp};
      out_valid <= valid[4];
      out_strobe <= strobe[4];
      out_ctx <= ctx[4];
      out_stamp <= stamp[4];
    end
  end

  assign busy = |valid | out_valid;

endmodule

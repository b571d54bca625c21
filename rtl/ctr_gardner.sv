// Gardner timing error detector

module ctr_gardner
  import ctr_pkg::*;
#(
  parameter int IN_W = 12,
  parameter int MID_W = 8,
  parameter int ERR_W = 2 * MID_W + 2,
  parameter int STAMP_W = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          swap,
  input  logic signed [1:0][IN_W-1:0]   state_prev_in,
  input  logic signed [1:0][IN_W-1:0]   state_mid_in,
  output logic signed [1:0][IN_W-1:0]   state_prev,
  output logic signed [1:0][IN_W-1:0]   state_mid,

  input  logic                          in_valid,
  input  logic                          in_strobe,
  input  logic signed [1:0][IN_W-1:0]   in_sample,
  input  logic [LCTX_W-1:0]             in_ctx,
  input  logic [STAMP_W-1:0]            in_stamp,

  output logic                          err_valid,
  output logic signed [ERR_W-1:0]       err,
  output logic [LCTX_W-1:0]             err_ctx,
  output logic [STAMP_W-1:0]            err_stamp,

  output logic                          busy
);

  localparam int CUT = IN_W - MID_W;
  localparam int DIFF_W = MID_W + 1;
  localparam int PROD_W = MID_W + DIFF_W;

  logic signed [1:0][IN_W-1:0] prev;
  logic signed [1:0][IN_W-1:0] mid;

  logic                        diff_valid;
  logic signed [MID_W-1:0]     diff_mid [2];
  logic signed [DIFF_W-1:0]    diff [2];
  logic [LCTX_W-1:0]           diff_ctx;
  logic [STAMP_W-1:0]          diff_stamp;

  logic                        prod_valid;
  logic signed [PROD_W-1:0]    prod [2];
  logic [LCTX_W-1:0]           prod_ctx;
  logic [STAMP_W-1:0]          prod_stamp;

  // Keep the last strobe and midpoint
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev <= '0;
      mid <= '0;
    end else if (in_valid && in_strobe) begin
      prev <= in_sample;
    end else if (in_valid) begin
      mid <= in_sample;
    end else if (swap) begin
      prev <= state_prev_in;
      mid <= state_mid_in;
    end
  end

  assign state_prev = prev;
  assign state_mid = mid;

  // Difference of the strobes around the midpoint
  // Both operands keep only their top bits, which is ample for the error
  // and makes the products a quarter of the size.
  always_ff @(posedge clk) begin
    if (in_valid && in_strobe) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic signed [IN_W:0] full_diff;
        full_diff = (IN_W + 1)'($signed(in_sample[lane])) - (IN_W + 1)'($signed(prev[lane]));
        diff[lane] <= DIFF_W'(full_diff >>> CUT);
        diff_mid[lane] <= MID_W'($signed(mid[lane]) >>> CUT);
      end
      diff_ctx <= in_ctx;
      diff_stamp <= in_stamp;
    end
  end

  // Multiply each lane by the midpoint
  always_ff @(posedge clk) begin
    if (diff_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        prod[lane] <= diff_mid[lane] * diff[lane];
      end
      prod_ctx <= diff_ctx;
      prod_stamp <= diff_stamp;
    end
  end

  // Sum the lanes
  always_ff @(posedge clk) begin
    if (prod_valid) begin
      err <= ERR_W'(prod[0]) + ERR_W'(prod[1]);
      err_ctx <= prod_ctx;
      err_stamp <= prod_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      prod_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid & in_strobe;
      prod_valid <= diff_valid;
      err_valid <= prod_valid;
    end
  end

  assign busy = diff_valid | prod_valid | err_valid;

  // Check that no interpolant meets a state swap
  assert property (@(posedge clk) disable iff (!rst_n)
    !swap || (!in_valid && !busy))
    else $error("state swap with the Gardner detector busy");

endmodule

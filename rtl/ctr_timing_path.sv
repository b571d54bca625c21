// Timing recovery path

module ctr_timing_path
  import ctr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [SAMPLE_W-1:0]   in_i,
  input  logic [SAMPLE_W-1:0]   in_q,
  output logic                  hold,

  input  logic [LCTX_W-1:0]     ctx_in,
  input  logic [7:0]            cfg_in,
  input  logic [TSTATE_W-1:0]   state_in,
  output logic [TSTATE_W-1:0]   state_out,

  output logic                  sym_valid,
  output logic [11:0]           sym_i,
  output logic [11:0]           sym_q,
  output logic [LCTX_W-1:0]     sym_ctx,
  output logic                  c_swap,
  output logic                  c_swap_next,
  output logic                  c_last,

  output logic                  busy
);

  localparam int MU_W = 10;
  localparam int POS_FRAC = 24;
  localparam int POS_W = POS_FRAC + 2;
  localparam int LOOP_W = 21;
  localparam int OUT_W = 12;
  localparam int MID_W = 8;
  localparam int ERR_W = 2 * MID_W + 2;
  localparam int ERR_SHIFT = 2 * (OUT_W - MID_W);
  localparam int STAMP_W = 4;
  localparam int TAPS_W = 6 * SAMPLE_W;
  localparam int PAIR_W = 2 * OUT_W;
  localparam int USED_W = POS_W + 2 * LOOP_W + 1 + TAPS_W + 2 * PAIR_W;

  logic                               swap;

  logic [POS_W-1:0]                   pos_in;
  logic signed [LOOP_W-1:0]           v_in;
  logic signed [LOOP_W-1:0]           integ_in;
  logic                               strobe_in;
  logic signed [2:0][1:0][SAMPLE_W-1:0] taps_in;
  logic signed [1:0][OUT_W-1:0]       prev_in;
  logic signed [1:0][OUT_W-1:0]       mid_in;

  logic [POS_W-1:0]                   pos_live;
  logic signed [LOOP_W-1:0]           v_live;
  logic signed [LOOP_W-1:0]           integ_live;
  logic                               strobe_live;
  logic signed [2:0][1:0][SAMPLE_W-1:0] taps_live;
  logic signed [1:0][OUT_W-1:0]       prev_live;
  logic signed [1:0][OUT_W-1:0]       mid_live;

  logic                               emit;
  logic [MU_W-1:0]                    emit_mu;
  logic                               emit_strobe;
  logic [LCTX_W-1:0]                  emit_ctx;
  logic [STAMP_W-1:0]                 emit_stamp;

  logic                               interp_valid;
  logic                               interp_strobe;
  logic signed [1:0][OUT_W-1:0]       interp;
  logic [LCTX_W-1:0]                  interp_ctx;
  logic [STAMP_W-1:0]                 interp_stamp;

  logic                               err_valid;
  logic signed [ERR_W-1:0]            err;
  logic [LCTX_W-1:0]                  err_ctx;
  logic [STAMP_W-1:0]                 err_stamp;

  logic [FARROW_LATENCY-1:0]          swap_delay;
  logic [FARROW_LATENCY-1:0]          last_delay;
  logic                               loop_busy;
  logic                               farrow_busy;
  logic                               gardner_busy;

  assign swap = in_valid & in_first;

  // Unpack the loop state, lowest field first
  assign {mid_in, prev_in, taps_in, strobe_in, integ_in, v_in, pos_in} = state_in[USED_W-1:0];
  assign state_out = {(TSTATE_W - USED_W)'(0),
                      mid_live, prev_live, taps_live, strobe_live, integ_live, v_live, pos_live};

  ctr_timing_loop #(
    .MU_W      (MU_W),
    .POS_FRAC  (POS_FRAC),
    .POS_W     (POS_W),
    .LOOP_W    (LOOP_W),
    .ERR_W     (ERR_W),
    .ERR_SHIFT (ERR_SHIFT),
    .STAMP_W   (STAMP_W)
  ) u_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .hold            (hold),
    .ctx_in          (ctx_in),
    .cfg_in          (cfg_in),
    .state_pos_in    (pos_in),
    .state_v_in      (v_in),
    .state_integ_in  (integ_in),
    .state_strobe_in (strobe_in),
    .state_pos       (pos_live),
    .state_v         (v_live),
    .state_integ     (integ_live),
    .state_strobe    (strobe_live),
    .emit            (emit),
    .emit_mu         (emit_mu),
    .emit_strobe     (emit_strobe),
    .emit_ctx        (emit_ctx),
    .emit_stamp      (emit_stamp),
    .err_valid       (err_valid),
    .err             (err),
    .err_ctx         (err_ctx),
    .err_stamp       (err_stamp),
    .busy            (loop_busy)
  );

  ctr_farrow #(
    .MU_W    (MU_W),
    .OUT_W   (OUT_W),
    .STAMP_W (STAMP_W)
  ) u_farrow (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_sample     ({in_q, in_i}),
    .state_taps_in (taps_in),
    .state_taps    (taps_live),
    .emit          (emit),
    .emit_mu       (emit_mu),
    .emit_strobe   (emit_strobe),
    .emit_ctx      (emit_ctx),
    .emit_stamp    (emit_stamp),
    .out_valid     (interp_valid),
    .out_strobe    (interp_strobe),
    .out_sample    (interp),
    .out_ctx       (interp_ctx),
    .out_stamp     (interp_stamp),
    .busy          (farrow_busy)
  );

  ctr_gardner #(
    .IN_W    (OUT_W),
    .MID_W   (MID_W),
    .ERR_W   (ERR_W),
    .STAMP_W (STAMP_W)
  ) u_gardner (
    .clk           (clk),
    .rst_n         (rst_n),
    .swap          (swap),
    .state_prev_in (prev_in),
    .state_mid_in  (mid_in),
    .state_prev    (prev_live),
    .state_mid     (mid_live),
    .in_valid      (interp_valid),
    .in_strobe     (interp_strobe),
    .in_sample     (interp),
    .in_ctx        (interp_ctx),
    .in_stamp      (interp_stamp),
    .err_valid     (err_valid),
    .err           (err),
    .err_ctx       (err_ctx),
    .err_stamp     (err_stamp),
    .busy          (gardner_busy)
  );

  // Pass strobes to the carrier path
  assign sym_valid = interp_valid & interp_strobe;
  assign sym_i = interp[0];
  assign sym_q = interp[1];
  assign sym_ctx = interp_ctx;

  // Delay the burst marks by the Farrow latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_delay <= '0;
      last_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[FARROW_LATENCY-2:0], swap};
      last_delay <= {last_delay[FARROW_LATENCY-2:0], in_valid & in_last};
    end
  end

  assign c_swap = swap_delay[FARROW_LATENCY-1];
  assign c_swap_next = swap_delay[FARROW_LATENCY-2];
  assign c_last = last_delay[FARROW_LATENCY-1];

  assign busy = in_valid | loop_busy | farrow_busy | gardner_busy | (|swap_delay) | (|last_delay);

endmodule

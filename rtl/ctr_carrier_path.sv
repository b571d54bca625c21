// Carrier recovery path

module ctr_carrier_path
  import ctr_pkg::*;
(
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // strobes from the timing path
  input  logic                       sym_valid,
  input  logic signed [11:0]         sym_i,
  input  logic signed [11:0]         sym_q,
  input  logic [LCTX_W-1:0]          sym_ctx,
  input  logic                       c_swap,
  input  logic                       c_swap_next,
  input  logic                       c_last,

  // context swap
  input  logic [LCTX_W-1:0]          ctx_in,
  input  logic [38:0]                cfg_in,
  input  logic [CSTATE_W-1:0]        state_in,
  output logic [CSTATE_W-1:0]        state_out,
  input  logic [CONTEXTS-1:0]        fresh_clear,

  // frame-start messages, on free_clk
  input  logic                       frm_valid,
  input  logic [LCTX_W-1:0]          frm_ctx,
  input  logic [4:0]                 frm_modcod,
  input  logic                       frm_short,
  input  logic                       frm_pilots,
  input  logic                       frm_lock,
  input  logic [11:0]                frm_tag,

  // symbols to the symbol buffer
  output logic                       out_valid,
  output logic signed [SYMBOL_W-1:0] out_i,
  output logic signed [SYMBOL_W-1:0] out_q,
  output logic                       out_sof,
  output logic                       out_pilot,
  output logic [LCTX_W-1:0]          out_ctx,

  // burst status
  output logic                       sts_valid,
  output logic [LCTX_W-1:0]          sts_ctx,
  output logic [7:0]                 sts_data,

  output logic                       busy
);

  // Carrier loop latency is 11 cycles against the limit of 12. The update of a symbol at the
  // derotator input in cycle t lands in the phase register at the end of cycle t+10, and the
  // table reads it in cycle t+11 for the symbol that entered in cycle t+10.
  localparam int UPDATE_STAGE = 10;
  localparam int LOOP_LATENCY = UPDATE_STAGE + 1;

  // pipeline flag positions
  localparam int FLAG_SOF = 0;
  localparam int FLAG_PILOT = 1;
  localparam int FLAG_FIRST = 2;
  localparam int FLAG_LAST = 3;
  localparam int FLAG_ESTIMATE = 4;
  localparam int FLAG_ROTATION = 5;
  localparam int FLAG_COAST = 7;
  localparam int FLAG_MODULATION = 8;
  localparam int FLAG_PSK8 = 10;
  localparam int FLAG_CTX = 11;
  localparam int FLAG_W = FLAG_CTX + LCTX_W;

  // saved state slices
  localparam int LOOP_LSB = 0;
  localparam int FRAME_LSB = 96;
  localparam int GOLD_LSB = FRAME_LSB + 81;
  localparam int PILOT_LSB = GOLD_LSB + 37;
  localparam int STATS_LSB = PILOT_LSB + 32;
  localparam int USED_W = STATS_LSB + 7;

  logic [LCTX_W-1:0]  ctx;
  logic [38:0]        cfg;
  logic               burst_first;

  logic               input_valid;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic [LCTX_W-1:0]  input_ctx;
  logic [UPDATE_STAGE-1:0] input_history;

  logic [31:0]        phase;
  logic signed [31:0] frequency;
  logic signed [10:0] cosine;
  logic signed [10:0] sine;
  logic               update_valid;

  logic               sof;
  logic               pilot;
  logic               pilot_first;
  logic               pilot_last;
  logic               coast;
  logic               late;
  logic [1:0]         slice_modulation;
  logic [1:0]         frame_modulation;
  logic               restart;
  logic               jump;
  logic               invalidate;
  logic               body;
  logic               framed;
  logic [1:0]         modulation;
  logic               overwrite_seen;
  logic [1:0]         scramble_rotation;
  logic               sequence_valid;

  logic [FLAG_W-1:0]  flags_now;
  logic [4:2][FLAG_W-1:0] flags;
  logic [LCTX_W:0]    late_flags [5:UPDATE_STAGE];

  logic               symbol_valid;
  logic signed [9:0]  symbol_i;
  logic signed [9:0]  symbol_q;
  logic               sliced_valid;
  logic signed [9:0]  sliced_i;
  logic signed [9:0]  sliced_q;
  logic signed [9:0]  decision_i;
  logic signed [9:0]  decision_q;
  logic               error_valid;
  logic               error_coast;
  logic signed [18:0] error;
  logic [21:0]        error_energy;
  logic [31:0]        pilot_rotation;
  logic               stats_busy;

  logic [95:0]        loop_state;
  logic [80:0]        frame_state;
  logic [36:0]        gold_state;
  logic [31:0]        pilot_state;
  logic [6:0]         stats_state;

  // Latch context and configuration at the swap
  // Their flops are clocked only at a swap. The enable follows the swap delay line a cycle
  // ahead and resets to 1, so the flops also see a clock edge while the reset is held.
  logic cfg_load;
  logic cfg_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_load <= 1'b1;
    else
      cfg_load <= c_swap_next;
  end

  ctr_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_load),
    .test_en(scan_en),
    .gated_clk(cfg_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !c_swap || cfg_load)
    else $error("carrier configuration loaded with its clock gated");

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx <= '0;
      cfg <= '0;
    end else if (c_swap) begin
      ctx <= ctx_in;
      cfg <= cfg_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_first <= 1'b0;
    end else if (c_swap) begin
      burst_first <= 1'b1;
    end else if (input_valid) begin
      burst_first <= 1'b0;
    end
  end

  // Register the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_history <= '0;
    end else begin
      input_valid <= sym_valid;
      input_history <= {input_history[UPDATE_STAGE-2:0], sym_valid};
    end
  end

  always_ff @(posedge clk) begin
    input_i <= sym_i;
    input_q <= sym_q;
    input_ctx <= sym_ctx;
  end

  // Read the table and derotate
  ctr_sincos u_sincos (
    .phase   (phase[31:22]),
    .cos_out (cosine),
    .sin_out (sine)
  );

  ctr_derotator u_derotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (input_valid),
    .in_i      (input_i),
    .in_q      (input_q),
    .in_cos    (cosine),
    .in_sin    (sine),
    .out_valid (symbol_valid),
    .out_i     (symbol_i),
    .out_q     (symbol_q)
  );

  // Place the symbol in its frame
  ctr_frame_tracker u_frame_tracker (
    .clk              (clk),
    .free_clk         (free_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .swap             (c_swap),
    .swap_ctx         (ctx_in),
    .state_in         (state_in[FRAME_LSB +: 81]),
    .state_out        (frame_state),
    .ctx              (ctx),
    .overwrite_seen   (overwrite_seen),
    .fresh_clear      (fresh_clear),
    .frm_valid        (frm_valid),
    .frm_ctx          (frm_ctx),
    .frm_modcod       (frm_modcod),
    .frm_short        (frm_short),
    .frm_pilots       (frm_pilots),
    .frm_lock         (frm_lock),
    .frm_tag          (frm_tag),
    .symbol           (input_valid),
    .first            (burst_first),
    .sof              (sof),
    .pilot            (pilot),
    .pilot_first      (pilot_first),
    .pilot_last       (pilot_last),
    .coast            (coast),
    .late             (late),
    .slice_modulation (slice_modulation),
    .frame_modulation (frame_modulation),
    .restart          (restart),
    .jump             (jump),
    .invalidate       (invalidate),
    .body             (body),
    .framed           (framed),
    .modulation       (modulation)
  );

  ctr_pl_descrambler u_pl_descrambler (
    .clk            (clk),
    .rst_n          (rst_n),
    .swap           (c_swap),
    .state_in       (state_in[GOLD_LSB +: 37]),
    .state_out      (gold_state),
    .x_start        (cfg[29:12]),
    .symbol         (input_valid),
    .restart        (restart),
    .jump           (jump),
    .invalidate     (invalidate),
    .advance        (body),
    .rotation       (scramble_rotation),
    .sequence_valid (sequence_valid)
  );

  // Carry the flags along with the symbol
  assign flags_now = {ctx, frame_modulation == 2'd1, slice_modulation, coast, scramble_rotation,
                      pilot && sequence_valid, pilot_last, pilot_first, pilot, sof};

  // clock each flag stage with the derotator stage beside it
  logic table_flags_clk;
  logic product_flags_clk;
  logic round_flags_clk;

  ctr_clock_gate u_table_flags_gate (
    .clk(clk),
    .enable(input_valid),
    .test_en(scan_en),
    .gated_clk(table_flags_clk)
  );

  ctr_clock_gate u_product_flags_gate (
    .clk(clk),
    .enable(input_history[1]),
    .test_en(scan_en),
    .gated_clk(product_flags_clk)
  );

  ctr_clock_gate u_round_flags_gate (
    .clk(clk),
    .enable(input_history[2]),
    .test_en(scan_en),
    .gated_clk(round_flags_clk)
  );

  always_ff @(posedge table_flags_clk) begin
    flags[2] <= flags_now;
  end

  always_ff @(posedge product_flags_clk) begin
    flags[3] <= flags[2];
  end

  always_ff @(posedge round_flags_clk) begin
    flags[4] <= flags[3];
  end

  // Keep only the context and the coast flag past the derotator
  always_ff @(posedge clk) begin
    late_flags[5] <= {flags[4][FLAG_CTX +: LCTX_W], flags[4][FLAG_COAST]};
    for (int stage = 6; stage <= UPDATE_STAGE; stage++)
      late_flags[stage] <= late_flags[stage - 1];
  end

  assign out_valid = symbol_valid;
  assign out_i = symbol_i;
  assign out_q = symbol_q;
  assign out_sof = flags[4][FLAG_SOF];
  assign out_pilot = flags[4][FLAG_PILOT];
  assign out_ctx = flags[4][FLAG_CTX +: LCTX_W];

  // Slice and detect
  ctr_slicer u_slicer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (symbol_valid),
    .in_i          (symbol_i),
    .in_q          (symbol_q),
    .in_modulation (flags[4][FLAG_MODULATION +: 2]),
    .out_valid     (sliced_valid),
    .out_i         (sliced_i),
    .out_q         (sliced_q),
    .decision_i    (decision_i),
    .decision_q    (decision_q)
  );

  ctr_phase_detector u_phase_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (sliced_valid),
    .in_coast     (late_flags[7][0]),
    .in_i         (sliced_i),
    .in_q         (sliced_q),
    .decision_i   (decision_i),
    .decision_q   (decision_q),
    .out_valid    (error_valid),
    .out_coast    (error_coast),
    .error        (error),
    .error_energy (error_energy)
  );

  ctr_pilot_estimate u_pilot_estimate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .swap        (c_swap),
    .state_in    (state_in[PILOT_LSB +: 32]),
    .state_out   (pilot_state),
    .in_valid    (symbol_valid),
    .in_estimate (flags[4][FLAG_ESTIMATE]),
    .in_first    (flags[4][FLAG_FIRST]),
    .in_last     (flags[4][FLAG_LAST]),
    .in_rotation (flags[4][FLAG_ROTATION +: 2]),
    .in_psk8     (flags[4][FLAG_PSK8]),
    .in_i        (symbol_i),
    .in_q        (symbol_q),
    .rotation    (pilot_rotation)
  );

  // Filter and steer the NCO
  ctr_carrier_loop u_carrier_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .swap         (c_swap),
    .state_in     (state_in[LOOP_LSB +: 96]),
    .state_out    (loop_state),
    .kp_shift     (cfg[3:0]),
    .ki_shift     (cfg[7:4]),
    .kf_shift     (cfg[11:8]),
    .advance      (input_valid),
    .error_valid  (error_valid),
    .error        (error),
    .rotation     (pilot_rotation),
    .update_valid (update_valid),
    .phase        (phase),
    .frequency    (frequency)
  );

  // Measure lock and error energy, report the burst
  ctr_engine_stats u_engine_stats (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .swap           (c_swap),
    .state_in       (state_in[STATS_LSB +: 7]),
    .state_out      (stats_state),
    .lock_threshold (cfg[37:30]),
    .ctx            (ctx),
    .in_valid       (error_valid),
    .in_coast       (error_coast),
    .error          (error),
    .error_energy   (error_energy),
    .late           (late),
    .overwrite_seen (overwrite_seen),
    .framed         (framed),
    .modulation     (framed ? modulation : 2'd0),
    .frequency_high (frequency[31:16]),
    .last           (c_last),
    .sts_valid      (sts_valid),
    .sts_ctx        (sts_ctx),
    .sts_data       (sts_data),
    .busy           (stats_busy)
  );

  // Leave the spare configuration and state bits and the phase fraction unread
  logic unused_bits;

  assign unused_bits = ^{cfg[38], phase[21:0], frequency[15:0], state_in[CSTATE_W-1:USED_W]};

  // Pack the saved state
  assign state_out = {{(CSTATE_W - USED_W){1'b0}}, stats_state, pilot_state, gold_state,
                      frame_state, loop_state};

  assign busy = sym_valid || c_swap || input_valid || (|input_history) || update_valid || stats_busy;

  logic [LCTX_W-1:0] update_ctx;

  assign update_ctx = late_flags[UPDATE_STAGE][LCTX_W:1];

  // Hold the loop latency to the limit and keep every update in its own context
  assert property (@(posedge clk) disable iff (!rst_n) LOOP_LATENCY <= CARRIER_LATENCY)
    else $error("carrier loop latency %0d above limit", LOOP_LATENCY);
  assert property (@(posedge clk) disable iff (!rst_n) USED_W <= CSTATE_SAVED_WORDS * STATE_WORD_W)
    else $error("carrier state of %0d bits does not fit the saved words", USED_W);
  assert property (@(posedge clk) disable iff (!rst_n) update_valid == input_history[UPDATE_STAGE-1])
    else $error("carrier update out of step with its symbol");
  assert property (@(posedge clk) disable iff (!rst_n) !update_valid || update_ctx == ctx)
    else $error("carrier update from another context");
  assert property (@(posedge clk) disable iff (!rst_n)
    !c_swap || (!input_valid && input_history == '0 && !update_valid))
    else $error("carrier swap with updates in flight");
  assert property (@(posedge clk) disable iff (!rst_n) !input_valid || input_ctx == ctx)
    else $error("strobe context differs from the loop context");

endmodule

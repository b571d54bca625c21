// Timing NCO and loop filter

module ctr_timing_loop
  import ctr_pkg::*;
#(
  parameter int MU_W = 10,
  parameter int POS_FRAC = 24,
  parameter int POS_W = POS_FRAC + 2,
  parameter int LOOP_W = 21,
  parameter int ERR_W = 18,
  parameter int ERR_SHIFT = 8,
  parameter int KI_BASE = 4,
  parameter int STAMP_W = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic                        in_first,
  output logic                        hold,

  input  logic [LCTX_W-1:0]           ctx_in,
  input  logic [7:0]                  cfg_in,
  input  logic [POS_W-1:0]            state_pos_in,
  input  logic signed [LOOP_W-1:0]    state_v_in,
  input  logic signed [LOOP_W-1:0]    state_integ_in,
  input  logic                        state_strobe_in,
  output logic [POS_W-1:0]            state_pos,
  output logic signed [LOOP_W-1:0]    state_v,
  output logic signed [LOOP_W-1:0]    state_integ,
  output logic                        state_strobe,

  output logic                        emit,
  output logic [MU_W-1:0]             emit_mu,
  output logic                        emit_strobe,
  output logic [LCTX_W-1:0]           emit_ctx,
  output logic [STAMP_W-1:0]          emit_stamp,

  input  logic                        err_valid,
  input  logic signed [ERR_W-1:0]     err,
  input  logic [LCTX_W-1:0]           err_ctx,
  input  logic [STAMP_W-1:0]          err_stamp,

  output logic                        busy
);

  localparam logic [POS_W-1:0] ONE = POS_W'(1) << POS_FRAC;
  localparam int SCALED_W = ERR_W + ERR_SHIFT;
  localparam int SUM_W = SCALED_W + 2;
  localparam logic signed [SUM_W-1:0] V_MAX = SUM_W'((1 << (LOOP_W - 2)) - 1);

  logic                      swap;
  logic [POS_W-1:0]          pos;
  logic signed [LOOP_W-1:0]  v;
  logic signed [LOOP_W-1:0]  integ;
  logic                      strobe_next;
  logic                      second;
  logic [LCTX_W-1:0]         ctx;
  logic [3:0]                kp_shift;
  logic [3:0]                ki_shift;
  logic [STAMP_W-1:0]        stamp;

  logic [POS_W-1:0]          pos_now;
  logic                      strobe_now;
  logic [POS_W-1:0]          step_live;
  logic [POS_W-1:0]          step_swap;
  logic [POS_W-1:0]          advanced;
  logic                      due;
  logic                      due_twice;
  logic                      twice;
  logic signed [LOOP_W-1:0]  v_next;
  logic [POS_W-1:0]          pos_next;
  logic                      second_next;

  logic                      prop_valid;
  logic signed [SCALED_W-1:0] err_scaled;
  logic signed [SCALED_W-1:0] prop;
  logic [LCTX_W-1:0]         prop_ctx;
  logic [STAMP_W-1:0]        prop_stamp;
  logic signed [SUM_W-1:0]   integ_sum;
  logic signed [SUM_W-1:0]   v_sum;

  assign swap = in_valid & in_first;

  // Take the incoming context's state in the swap cycle
  assign pos_now = swap ? state_pos_in : pos;
  assign strobe_now = swap ? state_strobe_in : strobe_next;

  // Step the NCO by one interpolant spacing
  // Both sums are formed before the swap select, which keeps in_valid off
  // the adder.
  assign step_live = ONE - POS_W'(v);
  assign step_swap = ONE - POS_W'(state_v_in);
  assign advanced = swap ? state_pos_in + step_swap : pos + step_live;

  // Find a second interpolant without the adder, to keep hold short
  // The next position is below one sample exactly when the position is
  // below v. Outside the swap cycle the answer was registered a cycle early.
  function automatic logic below_v(input logic [POS_W-1:0] position,
                                   input logic signed [LOOP_W-1:0] spacing);
    return !spacing[LOOP_W-1] && (position[POS_W-1:LOOP_W-1] == '0)
           && (position[LOOP_W-2:0] < spacing[LOOP_W-2:0]);
  endfunction

  assign due = pos_now < ONE;
  assign due_twice = swap ? below_v(state_pos_in, state_v_in) : twice;

  // Decide the interpolants of this sample
  // An interpolant is due while the position is below one sample. A second
  // one in the same interval holds the input for a cycle. A third can never
  // be due because v is clamped to 1/32 of a sample.
  always_comb begin
    emit = 1'b0;
    hold = 1'b0;
    second_next = 1'b0;
    pos_next = pos;
    emit_mu = pos_now[POS_FRAC-1 -: MU_W];
    if (in_valid) begin
      if (due) begin
        emit = 1'b1;
        if (due_twice) begin
          hold = 1'b1;
          second_next = 1'b1;
          pos_next = advanced;
        end else begin
          pos_next = advanced - ONE;
        end
      end else begin
        pos_next = pos_now - ONE;
      end
    end else if (second) begin
      emit = 1'b1;
      pos_next = advanced - ONE;
    end
  end

  assign emit_strobe = strobe_now;
  assign emit_ctx = swap ? ctx_in : ctx;
  assign emit_stamp = stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
      strobe_next <= 1'b0;
      second <= 1'b0;
      ctx <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
      stamp <= '0;
    end else begin
      pos <= pos_next;
      strobe_next <= strobe_now ^ emit;
      second <= second_next;
      stamp <= stamp + 1'b1;
      if (swap) begin
        ctx <= ctx_in;
        kp_shift <= cfg_in[3:0];
        ki_shift <= cfg_in[7:4];
      end
    end
  end

  // Scale the error and integrate it
  assign err_scaled = {err, ERR_SHIFT'(0)};

  always_comb begin
    integ_sum = SUM_W'(integ) + SUM_W'(err_scaled >>> (ki_shift + 5'(KI_BASE)));
    if (integ_sum > V_MAX) begin
      integ_sum = V_MAX;
    end else if (integ_sum < -V_MAX) begin
      integ_sum = -V_MAX;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prop_valid <= 1'b0;
      prop <= '0;
      prop_ctx <= '0;
      prop_stamp <= '0;
      integ <= '0;
    end else begin
      prop_valid <= err_valid;
      if (err_valid) begin
        prop <= err_scaled >>> kp_shift;
        prop_ctx <= err_ctx;
        prop_stamp <= err_stamp;
        integ <= LOOP_W'(integ_sum);
      end else if (swap) begin
        integ <= state_integ_in;
      end
    end
  end

  // Add the proportional term
  always_comb begin
    v_sum = SUM_W'(prop) + SUM_W'(integ);
    if (v_sum > V_MAX) begin
      v_sum = V_MAX;
    end else if (v_sum < -V_MAX) begin
      v_sum = -V_MAX;
    end
  end

  always_comb begin
    v_next = v;
    if (prop_valid) begin
      v_next = LOOP_W'(v_sum);
    end else if (swap) begin
      v_next = state_v_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v <= '0;
      twice <= 1'b0;
    end else begin
      v <= v_next;
      twice <= below_v(pos_next, v_next);
    end
  end

  assign state_pos = pos;
  assign state_v = v;
  assign state_integ = integ;
  assign state_strobe = strobe_next;
  assign busy = second | prop_valid;

  // Check the loop bounds
  // The corrected spacing is used in the cycle after v is written, so the
  // latency from the Farrow input is the stamp age plus one. It is 10 cycles
  // by construction and must never exceed TIMING_LATENCY (12).
  assert property (@(posedge clk) disable iff (!rst_n)
    !prop_valid || 32'(STAMP_W'(stamp - prop_stamp)) + 1 <= TIMING_LATENCY)
    else $error("timing loop latency exceeds %0d cycles", TIMING_LATENCY);

  assert property (@(posedge clk) disable iff (!rst_n)
    !prop_valid || prop_ctx == ctx)
    else $error("loop update of context %0d in the loop of context %0d", prop_ctx, ctx);

  assert property (@(posedge clk) disable iff (!rst_n)
    !err_valid || err_ctx == ctx)
    else $error("integrator update of context %0d in the loop of context %0d", err_ctx, ctx);

  assert property (@(posedge clk) disable iff (!rst_n)
    !swap || (!err_valid && !prop_valid && !second))
    else $error("state swap with a loop update outstanding");

  assert property (@(posedge clk) disable iff (!rst_n)
    twice == below_v(pos, v))
    else $error("registered second-interpolant flag is stale");

  assert property (@(posedge clk) disable iff (!rst_n)
    !second || !in_valid)
    else $error("sample presented in the cycle after hold");

endmodule

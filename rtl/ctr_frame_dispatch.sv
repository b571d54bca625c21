// Frame-start message dispatch

module ctr_frame_dispatch
  import ctr_pkg::*;
#(
  parameter int LANES = 2,
  parameter int COUNT_W = 12
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 hold,
  input  logic                                 clear_counts,

  // frame-start message port
  input  logic                                 frm_valid,
  output logic                                 frm_ready,
  input  logic [GCTX_W+MODCOD_W+2:0]           frm_msg,

  // symbol lane transfers
  input  logic [LANES-1:0]                     symbol_taken,
  input  logic [LANES-1:0][GCTX_W-1:0]         symbol_ctx,

  // engine frame-start ports
  output logic [ENGINES-1:0]                   eng_frm_valid,
  output logic [ENGINES-1:0][LCTX_W-1:0]       eng_frm_ctx,
  output logic [ENGINES-1:0][MODCOD_W-1:0]     eng_frm_modcod,
  output logic [ENGINES-1:0]                   eng_frm_short,
  output logic [ENGINES-1:0]                   eng_frm_pilots,
  output logic [ENGINES-1:0]                   eng_frm_lock,
  output logic [ENGINES-1:0][COUNT_W-1:0]      eng_frm_tag,

  // dropped message this cycle
  output logic                                 drop
);

  localparam int TOTAL = ENGINES * CONTEXTS;
  localparam int ENGINE_W = $clog2(ENGINES);

  logic [COUNT_W-1:0] delivered [TOTAL];

  logic accept;
  logic [GCTX_W-1:0] msg_ctx;
  logic [MODCOD_W-1:0] msg_modcod;
  logic msg_short;
  logic msg_pilots;
  logic msg_lock;
  logic in_range;
  logic forward;
  logic [ENGINE_W-1:0] msg_engine;
  logic [COUNT_W-1:0] msg_tag;
  logic [LANES-1:0] taken_q;
  logic [LANES-1:0][GCTX_W-1:0] taken_ctx_q;
  logic clear_q;
  logic [TOTAL-1:0] bump_q;
  logic [COUNT_W-1:0] count_now [TOTAL];

  // split the message
  assign msg_ctx = frm_msg[GCTX_W+MODCOD_W+2 -: GCTX_W];
  assign msg_modcod = frm_msg[MODCOD_W+2:3];
  assign msg_short = frm_msg[2];
  assign msg_pilots = frm_msg[1];
  assign msg_lock = frm_msg[0];

  assign accept = frm_valid & frm_ready;
  assign in_range = 32'(msg_ctx) < TOTAL;
  assign forward = accept & in_range & ~hold;
  assign msg_engine = ENGINE_W'(msg_ctx % ENGINES);
  assign drop = accept & ~in_range & ~hold;

  // tag with the count before any symbol of this cycle
  assign msg_tag = in_range ? count_now[msg_ctx] : '0;

  // accept whenever out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frm_ready <= 1'b0;
    else
      frm_ready <= 1'b1;
  end

  // Register the lane transfers, so that symN_ready reaches a flop here and nothing else. The stored counts
  // then follow the lanes by one cycle, and count_now adds the registered transfer (or the registered clear) to
  // give each context's count before any symbol of this cycle, as the tag needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
      clear_q <= 1'b0;
    end else begin
      taken_q <= symbol_taken;
      clear_q <= clear_counts;
    end
  end

  always_ff @(posedge clk)
    taken_ctx_q <= symbol_ctx;

  always_comb begin
    for (int g = 0; g < TOTAL; g++) begin
      bump_q[g] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (taken_q[lane] && 32'(taken_ctx_q[lane]) == g)
          bump_q[g] = 1'b1;
      if (clear_q)
        count_now[g] = '0;
      else if (bump_q[g])
        count_now[g] = delivered[g] + 1'b1;
      else
        count_now[g] = delivered[g];
    end
  end

  // count delivered symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < TOTAL; g++)
        delivered[g] <= '0;
    end else begin
      for (int g = 0; g < TOTAL; g++) begin
        if (clear_q)
          delivered[g] <= '0;
        else if (bump_q[g])
          delivered[g] <= delivered[g] + 1'b1;
      end
    end
  end

  // engine port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_frm_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++)
        eng_frm_valid[e] <= forward && (32'(msg_engine) == e);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (forward && (32'(msg_engine) == e)) begin
        eng_frm_ctx[e] <= LCTX_W'(msg_ctx / ENGINES);
        eng_frm_modcod[e] <= msg_modcod;
        eng_frm_short[e] <= msg_short;
        eng_frm_pilots[e] <= msg_pilots;
        eng_frm_lock[e] <= msg_lock;
        eng_frm_tag[e] <= msg_tag;
      end
    end
  end

endmodule

// Frame dispatch against release 1.3.1's

module frame_dispatch_equiv
  import ctr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,
  input  logic                             clear_counts,
  input  logic                             frm_valid,
  input  logic [GCTX_W+MODCOD_W+2:0]       frm_msg,
  input  logic [1:0]                       symbol_taken,
  input  logic [1:0][GCTX_W-1:0]           symbol_ctx
);

  localparam int TOTAL = ENGINES * CONTEXTS;

  logic new_ready, old_ready, new_drop, old_drop;
  logic [ENGINES-1:0] new_valid, old_valid;
  logic [ENGINES-1:0][LCTX_W-1:0] new_ctx, old_ctx;
  logic [ENGINES-1:0][MODCOD_W-1:0] new_modcod, old_modcod;
  logic [ENGINES-1:0] new_short, old_short, new_pilots, old_pilots, new_lock, old_lock;
  logic [ENGINES-1:0][11:0] new_tag, old_tag;

  ctr_frame_dispatch u_new (
    .clk(clk), .rst_n(rst_n), .hold(hold), .clear_counts(clear_counts),
    .frm_valid(frm_valid), .frm_ready(new_ready), .frm_msg(frm_msg),
    .symbol_taken(symbol_taken), .symbol_ctx(symbol_ctx),
    .eng_frm_valid(new_valid), .eng_frm_ctx(new_ctx), .eng_frm_modcod(new_modcod), .eng_frm_short(new_short),
    .eng_frm_pilots(new_pilots), .eng_frm_lock(new_lock), .eng_frm_tag(new_tag), .drop(new_drop)
  );

  ctr_frame_dispatch_r131 u_old (
    .clk(clk), .rst_n(rst_n), .hold(hold), .clear_counts(clear_counts),
    .frm_valid(frm_valid), .frm_ready(old_ready), .frm_msg(frm_msg),
    .symbol_taken(symbol_taken), .symbol_ctx(symbol_ctx),
    .eng_frm_valid(old_valid), .eng_frm_ctx(old_ctx), .eng_frm_modcod(old_modcod), .eng_frm_short(old_short),
    .eng_frm_pilots(old_pilots), .eng_frm_lock(old_lock), .eng_frm_tag(old_tag), .drop(old_drop)
  );

  // start in reset
  logic started = 1'b0;
  always_ff @(posedge clk)
    started <= 1'b1;
  always_comb
    if (!started)
      assume (!rst_n);

  // same ports every cycle, and the new count of each context is the old one
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (new_ready == old_ready);
      assert (new_drop == old_drop);
      assert (new_valid == old_valid);
      for (int e = 0; e < ENGINES; e++) begin
        if (old_valid[e]) begin
          assert (new_ctx[e] == old_ctx[e]);
          assert (new_modcod[e] == old_modcod[e]);
          assert (new_short[e] == old_short[e]);
          assert (new_pilots[e] == old_pilots[e]);
          assert (new_lock[e] == old_lock[e]);
          assert (new_tag[e] == old_tag[e]);
        end
      end
      for (int g = 0; g < TOTAL; g++)
        assert (u_new.count_now[g] == u_old.delivered[g]);
    end
  end

endmodule

// Frame tracker and frame-start message table

module ctr_frame_tracker
  import ctr_pkg::*;
(
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // context swap
  input  logic                swap,
  input  logic [LCTX_W-1:0]   swap_ctx,
  input  logic [80:0]         state_in,
  output logic [80:0]         state_out,
  input  logic [LCTX_W-1:0]   ctx,
  output logic                overwrite_seen,

  // frame-start messages, on free_clk
  input  logic [CONTEXTS-1:0] fresh_clear,
  input  logic                frm_valid,
  input  logic [LCTX_W-1:0]   frm_ctx,
  input  logic [4:0]          frm_modcod,
  input  logic                frm_short,
  input  logic                frm_pilots,
  input  logic                frm_lock,
  input  logic [11:0]         frm_tag,

  // symbol step
  input  logic                symbol,
  input  logic                first,
  output logic                sof,
  output logic                pilot,
  output logic                pilot_first,
  output logic                pilot_last,
  output logic                coast,
  output logic                late,
  output logic [1:0]          slice_modulation,
  output logic [1:0]          frame_modulation,
  output logic                restart,
  output logic                jump,
  output logic                invalidate,
  output logic                body,

  // status
  output logic                framed,
  output logic [1:0]          modulation
);

  localparam logic [11:0] APPLY_DELAY = 12'd512;
  localparam logic [15:0] HEADER_LEN = 16'd90;
  localparam logic [10:0] PILOT_START = 11'd1440;
  localparam logic [10:0] PILOT_PERIOD = 11'd1476;
  localparam logic [10:0] COAST_LIMIT = 11'd1024;

  // table entry: {short, pilots, modulation, tag + 512}
  localparam int ENTRY_W = 1 + 1 + 2 + 12;

  // pending message table
  logic [CONTEXTS-1:0] pending;
  logic [CONTEXTS-1:0] overwritten;
  logic [ENTRY_W-1:0]  entry [CONTEXTS];
  logic [CONTEXTS-1:0] pending_next;
  logic [CONTEXTS-1:0] overwritten_next;
  logic [ENTRY_W-1:0]  entry_next [CONTEXTS];
  logic [LCTX_W-1:0]   ctx_next;
  logic                current_pending;
  logic [ENTRY_W-1:0]  current_entry;
  logic [CONTEXTS-1:0] clear_apply;
  logic [CONTEXTS-1:0] clear_overwrite;
  logic [1:0]          message_modulation;
  logic                message_known;

  // frame state
  logic [11:0] index;
  logic        pilots;
  logic [15:0] frame_len;
  logic [4:0]  blocks;
  logic [15:0] pos;
  logic [10:0] seg;
  logic [4:0]  block;
  logic        coasting;
  logic [10:0] coast_count;

  // late message captured at the swap
  logic              late_ready;
  logic [11:0]       late_distance;
  logic [ENTRY_W-1:0] late_entry;
  logic [11:0]       swap_index;
  logic [11:0]       swap_behind;

  // current symbol
  logic [ENTRY_W-1:0] live_entry;
  logic [ENTRY_W-1:0] apply_entry;
  logic [20:0]        apply_shape;
  logic        on_time;
  logic        late_now;
  logic        apply;
  logic [15:0] apply_pos;
  logic [10:0] apply_seg;
  logic [4:0]  apply_block;
  logic        wrap;
  logic        now_framed;
  logic [1:0]  now_modulation;
  logic        now_pilots;
  logic [15:0] now_frame_len;
  logic [4:0]  now_blocks;
  logic [15:0] now_pos;
  logic [10:0] now_seg;
  logic [4:0]  now_block;
  logic [10:0] now_coast_count;
  logic [10:0] next_seg;
  logic [10:0] next_coast_count;
  logic        revert;

  assign state_out = {coast_count, coasting, block, seg, pos, blocks, frame_len, pilots,
                      modulation, framed, index};

  // Decode the message
  always_comb begin
    message_known = 1'b1;
    message_modulation = 2'd0;
    if (frm_modcod >= 5'd1 && frm_modcod <= 5'd11)
      message_modulation = 2'd0;
    else if (frm_modcod >= 5'd12 && frm_modcod <= 5'd17)
      message_modulation = 2'd1;
    else if (frm_modcod >= 5'd18 && frm_modcod <= 5'd23)
      message_modulation = 2'd2;
    else if (frm_modcod >= 5'd24 && frm_modcod <= 5'd28)
      message_modulation = 2'd3;
    else
      message_known = 1'b0;
  end

  // Look up the frame length and pilot block count
  always_comb begin
    case ({apply_entry[15], apply_entry[13:12], apply_entry[14]})
      4'b0000: apply_shape = {16'd32490, 5'd0};
      4'b0001: apply_shape = {16'd33282, 5'd22};
      4'b0010: apply_shape = {16'd21690, 5'd0};
      4'b0011: apply_shape = {16'd22194, 5'd14};
      4'b0100: apply_shape = {16'd16290, 5'd0};
      4'b0101: apply_shape = {16'd16686, 5'd11};
      4'b0110: apply_shape = {16'd13050, 5'd0};
      4'b0111: apply_shape = {16'd13338, 5'd8};
      4'b1000: apply_shape = {16'd8190, 5'd0};
      4'b1001: apply_shape = {16'd8370, 5'd5};
      4'b1010: apply_shape = {16'd5490, 5'd0};
      4'b1011: apply_shape = {16'd5598, 5'd3};
      4'b1100: apply_shape = {16'd4140, 5'd0};
      4'b1101: apply_shape = {16'd4212, 5'd2};
      4'b1110: apply_shape = {16'd3330, 5'd0};
      default: apply_shape = {16'd3402, 5'd2};
    endcase
  end

  // Hold one message per context; a second one overwrites it and is flagged
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      pending_next[c] = pending[c] & ~clear_apply[c];
      overwritten_next[c] = overwritten[c] & ~clear_overwrite[c];
      entry_next[c] = entry[c];
      if (fresh_clear[c]) begin
        pending_next[c] = 1'b0;
        overwritten_next[c] = 1'b0;
      end else if (frm_valid && frm_lock && message_known && frm_ctx == LCTX_W'(c)) begin
        pending_next[c] = 1'b1;
        overwritten_next[c] = overwritten_next[c] | (pending[c] & ~clear_apply[c]);
        entry_next[c] = {frm_short, frm_pilots, message_modulation, frm_tag + APPLY_DELAY};
      end
    end
  end

  // Keep a copy of the served context's entry so that the symbol step reads a flop
  assign ctx_next = swap ? swap_ctx : ctx;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      overwritten <= '0;
      current_pending <= 1'b0;
    end else begin
      pending <= pending_next;
      overwritten <= overwritten_next;
      current_pending <= pending_next[ctx_next];
    end
  end

  // clock the held messages only when a message arrives
  logic entry_clk;

  ctr_clock_gate u_entry_gate (
    .clk(free_clk),
    .enable(frm_valid),
    .test_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int c = 0; c < CONTEXTS; c++)
      entry[c] <= entry_next[c];
  end

  always_ff @(posedge free_clk) begin
    current_entry <= entry_next[ctx_next];
  end

  // Clear the applied message and the overwrite flag read at the swap
  always_comb begin
    clear_apply = '0;
    clear_overwrite = '0;
    clear_apply[ctx] = apply;
    if (swap)
      clear_overwrite[swap_ctx] = 1'b1;
  end

  // Check at the swap whether a pending message is already past its symbol
  assign swap_index = state_in[11:0];
  assign swap_behind = swap_index - entry[swap_ctx][11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_ready <= 1'b0;
      overwrite_seen <= 1'b0;
    end else if (swap) begin
      late_ready <= pending[swap_ctx] && swap_behind != 12'd0 && !swap_behind[11];
      overwrite_seen <= overwritten[swap_ctx];
    end
  end

  // clock the late message copy only at a swap
  logic late_clk;

  ctr_clock_gate u_late_gate (
    .clk(clk),
    .enable(swap),
    .test_en(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    if (swap) begin
      late_distance <= swap_index - entry[swap_ctx][11:0] + APPLY_DELAY;
      late_entry <= entry[swap_ctx];
    end
  end

  // Apply the message on time, or at the first symbol of the burst when late
  assign live_entry = current_entry;
  assign on_time = current_pending && index == live_entry[11:0];
  assign late_now = first && late_ready && current_pending && !on_time;
  assign apply = symbol && (on_time || late_now);
  assign late = symbol && late_now;
  assign jump = symbol && on_time;
  assign invalidate = late;
  assign apply_entry = late_now ? late_entry : live_entry;

  // Leave the due index of the applied entry unread, the distance already holds it
  logic unused_tag;

  assign unused_tag = ^apply_entry[11:0];

  // Place the symbol in the frame from its distance to the tag
  always_comb begin
    if (!late_now) begin
      apply_seg = 11'(APPLY_DELAY);
      apply_block = 5'd0;
    end else if (late_distance >= 12'(2 * PILOT_PERIOD)) begin
      apply_seg = 11'(late_distance - 12'(2 * PILOT_PERIOD));
      apply_block = 5'd2;
    end else if (late_distance >= 12'(PILOT_PERIOD)) begin
      apply_seg = 11'(late_distance - 12'(PILOT_PERIOD));
      apply_block = 5'd1;
    end else begin
      apply_seg = 11'(late_distance);
      apply_block = 5'd0;
    end
  end

  assign apply_pos = late_now ? 16'(late_distance) + HEADER_LEN : 16'(APPLY_DELAY) + HEADER_LEN;

  // Predict the next header at the end of the frame
  assign wrap = framed && !apply && pos >= frame_len;

  always_comb begin
    now_framed = framed | apply;
    now_modulation = apply ? apply_entry[13:12] : modulation;
    now_pilots = apply ? apply_entry[14] : pilots;
    now_blocks = apply ? apply_shape[4:0] : blocks;
    now_frame_len = apply ? apply_shape[20:5] : frame_len;
    now_pos = apply ? apply_pos : (wrap ? 16'd0 : pos);
    now_seg = apply ? apply_seg : (wrap ? 11'd0 : seg);
    now_block = apply ? apply_block : (wrap ? 5'd0 : block);
    now_coast_count = (apply || wrap) ? 11'd0 : coast_count;
    coast = wrap || (!apply && coasting);
  end

  // Flag the symbol
  assign sof = symbol && wrap;
  assign restart = (apply && late_now && late_distance == 12'd0)
                || (!apply && !wrap && framed && pos == HEADER_LEN);
  assign body = now_framed && now_pos >= HEADER_LEN;
  assign pilot = body && now_pilots && now_seg >= PILOT_START && now_block < now_blocks;
  assign pilot_first = pilot && now_seg == PILOT_START;
  assign pilot_last = pilot && now_seg == PILOT_PERIOD - 11'd1;
  assign slice_modulation = (!now_framed || pilot) ? 2'd0 : now_modulation;
  assign frame_modulation = now_modulation;

  // Step to the next symbol
  assign next_seg = now_seg + 11'd1;
  assign next_coast_count = now_coast_count + 11'd1;
  assign revert = coast && next_coast_count == COAST_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      framed <= 1'b0;
      modulation <= '0;
      pilots <= 1'b0;
      frame_len <= '0;
      blocks <= '0;
      pos <= '0;
      seg <= '0;
      block <= '0;
      coasting <= 1'b0;
      coast_count <= '0;
    end else if (swap) begin
      {coast_count, coasting, block, seg, pos, blocks, frame_len, pilots,
       modulation, framed, index} <= state_in;
    end else if (symbol) begin
      index <= index + 12'd1;
      framed <= now_framed && !revert;
      modulation <= revert ? 2'd0 : now_modulation;
      pilots <= now_pilots && !revert;
      frame_len <= now_frame_len;
      blocks <= now_blocks;
      pos <= now_framed ? now_pos + 16'd1 : now_pos;
      if (body && next_seg == PILOT_PERIOD) begin
        seg <= 11'd0;
        block <= now_block + 5'd1;
      end else begin
        seg <= body ? next_seg : now_seg;
        block <= now_block;
      end
      coasting <= coast && !revert;
      coast_count <= revert ? 11'd0 : (coast ? next_coast_count : now_coast_count);
    end
  end

endmodule

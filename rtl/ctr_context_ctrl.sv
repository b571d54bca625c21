// Context controller

module ctr_context_ctrl
  import ctr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // burst buffer
  input  logic [CONTEXTS-1:0] slot_ready,
  input  logic                reading,
  input  logic                first_waiting,
  input  logic                buffer_empty,
  output logic                start,
  output logic [LCTX_W-1:0]   start_ctx,
  output logic                first_allow,
  output logic                clear,

  // samples at the Farrow input
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,

  // timing path
  output logic [LCTX_W-1:0]   t_ctx,
  output logic [7:0]          t_cfg,
  output logic [TSTATE_W-1:0] t_state_in,
  input  logic [TSTATE_W-1:0] t_state_out,
  input  logic                t_sym_valid,
  input  logic                t_busy,
  input  logic                c_swap,
  input  logic                c_swap_next,

  // carrier path
  output logic [LCTX_W-1:0]   c_ctx,
  output logic [38:0]         c_cfg,
  output logic [CSTATE_W-1:0] c_state_in,
  input  logic [CSTATE_W-1:0] c_state_out,
  input  logic                c_out_valid,
  input  logic                c_busy,
  output logic [CONTEXTS-1:0] fresh_clear,

  // symbol buffer
  input  logic [8:0]          sym_free,
  input  logic                sym_empty,

  // configuration
  output logic                cfg_req,
  output logic [LCTX_W-1:0]   cfg_ctx,
  input  logic                cfg_valid,
  input  logic [7:0]          cfg_data,

  // test drain
  input  logic                bist_req,
  output logic                bist_ready,

  // memory test
  input  logic                mem_quiet,
  input  logic                mem_bist_en,
  input  logic                single_men,
  input  logic                single_wen,
  input  logic                single_ren,
  input  logic [5:0]          single_addr,
  input  logic                single_data,
  output logic [63:0]         state_rdata
);

  localparam int CFG_BEATS_ENGINE = 6;
  localparam int SWITCH_IDLE = 12;
  localparam logic [8:0] BURST_RESERVE = 9'(BURST_SYMBOLS_MAX);
  localparam logic signed [10:0] START_HEADROOM = 11'(BURST_SYMBOLS_MAX);
  localparam int SAVED_WORDS = TSTATE_SAVED_WORDS + CSTATE_SAVED_WORDS;
  localparam logic [3:0] LAST_WORD = 4'(SAVED_WORDS - 1);

  // loop-state macro sequencer
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WRITEBACK,
    STATE_PREFETCH,
    STATE_DONE
  } state_phase_t;

  logic t_swap;

  // context bookkeeping
  logic [CONTEXTS-1:0] fresh;
  logic [LCTX_W-1:0]   last_chosen;
  logic                live_valid;
  logic [LCTX_W-1:0]   live_ctx;
  logic                live_c_valid;
  logic [LCTX_W-1:0]   live_c_ctx;

  // shadow registers, timing words first
  logic [STATE_WORD_W-1:0] shadow [SAVED_WORDS];
  logic                    shadow_valid;
  logic                    shadow_dirty;
  logic [LCTX_W-1:0]       shadow_ctx;
  logic [LCTX_W-1:0]       shadow_t_ctx;
  logic [LCTX_W-1:0]       shadow_c_ctx;

  // next burst
  logic              next_valid;
  logic [LCTX_W-1:0] next_ctx;
  logic              next_zero;
  logic              next_keep;
  logic              next_hit;
  logic              swap_pending;
  logic              choose;
  logic [LCTX_W-1:0] choice;
  logic              choice_found;

  // configuration beats
  logic [8*CFG_BEATS_ENGINE-1:0] cfg_word;
  logic [2:0]                    cfg_count;
  logic                          cfg_wait;

  // loop-state macro traffic
  state_phase_t phase;
  logic [3:0]   word;
  logic         state_men;
  logic         state_wen;
  logic         state_ren;
  logic [5:0]   state_addr;
  logic [1:0]   fetch_pending;
  logic         writeback;
  logic         zero_fill;
  logic         shift;
  logic [63:0]  fill;
  logic         state_ready;
  logic         fetch_issued;

  // switch gap
  logic [3:0] gap;
  logic [4:0] idle_run;

  // symbol buffer reservation
  logic [8:0]  in_carrier;
  logic [8:0]  active_reserve;
  logic signed [10:0] headroom;

  // test drain
  logic bist_seen;
  logic bist_end;
  logic init_pulse;

  assign t_swap = in_valid && in_first;

  // pick the next context round robin
  always_comb begin
    choice = last_chosen;
    choice_found = 1'b0;
    for (int step = 1; step <= CONTEXTS; step++) begin
      logic [LCTX_W:0] candidate;
      candidate = {1'b0, last_chosen} + (LCTX_W + 1)'(step);
      if (candidate >= (LCTX_W + 1)'(CONTEXTS)) begin
        candidate = candidate - (LCTX_W + 1)'(CONTEXTS);
      end
      if (!choice_found && slot_ready[candidate[LCTX_W-1:0]]) begin
        choice = candidate[LCTX_W-1:0];
        choice_found = 1'b1;
      end
    end
  end

  assign choose = !next_valid && !swap_pending && choice_found && !bist_req && !bist_end;

  // reserve symbol buffer room for bursts in progress
  assign headroom = $signed({2'b0, sym_free}) - $signed({2'b0, in_carrier}) - $signed({2'b0, active_reserve});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_carrier <= '0;
      active_reserve <= '0;
    end else begin
      // resynchronize the count whenever both paths are empty
      if (!t_busy && !c_busy) begin
        in_carrier <= '0;
      end else begin
        in_carrier <= in_carrier + {8'd0, t_sym_valid} - {8'd0, c_out_valid};
      end
      if (c_swap) begin
        active_reserve <= BURST_RESERVE - {8'd0, t_sym_valid};
      end else if (t_sym_valid && active_reserve != 9'd0) begin
        active_reserve <= active_reserve - 9'd1;
      end
    end
  end

  // commit the prepared burst
  assign state_ready = (phase == STATE_DONE);
  assign start = next_valid && !swap_pending && !cfg_wait && state_ready && !reading
                 && !bist_req && (headroom >= START_HEADROOM);
  assign start_ctx = next_ctx;

  // track the chosen burst up to its carrier swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ctx <= '0;
      next_zero <= 1'b0;
      next_keep <= 1'b0;
      next_hit <= 1'b0;
      last_chosen <= LCTX_W'(CONTEXTS - 1);
      swap_pending <= 1'b0;
    end else if (bist_end) begin
      next_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (choose) begin
        next_valid <= 1'b1;
        next_ctx <= choice;
        last_chosen <= choice;
        next_zero <= fresh[choice];
        next_keep <= !fresh[choice] && live_valid && (live_ctx == choice);
        next_hit <= !fresh[choice] && !(live_valid && (live_ctx == choice)) && shadow_valid && (shadow_ctx == choice);
      end else if (start) begin
        next_valid <= 1'b0;
      end

      if (start) begin
        swap_pending <= 1'b1;
      end else if (c_swap) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // request and collect the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      cfg_ctx <= '0;
      cfg_count <= '0;
      cfg_wait <= 1'b0;
    end else begin
      cfg_req <= choose;
      if (choose) begin
        cfg_ctx <= choice;
        cfg_wait <= 1'b1;
        cfg_count <= '0;
      end else if (cfg_valid && cfg_wait) begin
        cfg_count <= cfg_count + 3'd1;
        if (cfg_count == 3'(CFG_BEATS_ENGINE - 1)) begin
          cfg_wait <= 1'b0;
        end
      end
    end
  end

  // Write each beat at a constant offset. Synthesis turns a part select at 8*cfg_count
  // into a shift by a negative amount, which the simulator reads as out of range.
  // clock the configuration words only while beats are awaited
  logic cfg_clk;

  ctr_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_wait),
    .test_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    for (int beat = 0; beat < CFG_BEATS_ENGINE; beat++) begin
      if (cfg_valid && cfg_wait && cfg_count == 3'(beat)) begin
        cfg_word[8*beat +: 8] <= cfg_data;
      end
    end
  end

  assign t_ctx = next_ctx;
  assign c_ctx = next_ctx;
  assign t_cfg = cfg_word[8:1];
  assign c_cfg = cfg_word[47:9];

  // enable is reported by the status, not used here
  logic unused_enable;

  assign unused_enable = cfg_word[0];

  // map a shadow word to its loop-state macro word
  function automatic logic [3:0] memory_word(logic [3:0] index);
    if (index < 4'(TSTATE_SAVED_WORDS)) begin
      return index;
    end
    return index - 4'(TSTATE_SAVED_WORDS) + 4'(TSTATE_WORDS);
  endfunction

  // write back the shadow, then prefetch the next context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= STATE_IDLE;
      word <= '0;
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      state_addr <= '0;
      fetch_issued <= 1'b0;
    end else if (bist_end) begin
      phase <= STATE_IDLE;
      fetch_issued <= 1'b0;
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
    end else begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      case (phase)
        STATE_IDLE: begin
          word <= '0;
          fetch_issued <= 1'b0;
          if (choose) begin
            phase <= STATE_WRITEBACK;
          end
        end
        STATE_WRITEBACK: begin
          if (!writeback) begin
            phase <= STATE_PREFETCH;
            word <= '0;
          end else begin
            state_men <= 1'b1;
            state_wen <= 1'b1;
            state_addr <= {shadow_ctx, memory_word(word)};
            word <= word + 4'd1;
            if (word == LAST_WORD) begin
              phase <= STATE_PREFETCH;
              word <= '0;
            end
          end
        end
        STATE_PREFETCH: begin
          if (next_keep || next_hit) begin
            phase <= STATE_DONE;
          end else if (zero_fill) begin
            word <= word + 4'd1;
            if (word == LAST_WORD) begin
              phase <= STATE_DONE;
            end
          end else if (!fetch_issued && !next_zero) begin
            state_men <= 1'b1;
            state_ren <= 1'b1;
            state_addr <= {next_ctx, memory_word(word)};
            word <= word + 4'd1;
            fetch_issued <= word == LAST_WORD;
          end else if (fetch_issued && !state_ren && fetch_pending == 2'b00) begin
            phase <= STATE_DONE;
          end
        end
        default: begin
          if (start) begin
            phase <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // follow prefetch reads to the macro output flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= {fetch_pending[0], state_men && state_ren && !mem_quiet};
    end
  end

  // shift the shadow by one word for each access
  // Write-back drives word 0 straight to the macro and rotates it to the end as the
  // write reaches the pins, so the shadow keeps its content. Prefetch and the zero fill
  // of a fresh context shift new words in at the end, so every word lands in place after
  // one pass and no word-select multiplexer is needed.
  assign writeback = (phase == STATE_WRITEBACK) && shadow_dirty && !next_hit;
  assign zero_fill = (phase == STATE_PREFETCH) && next_zero && !state_wen;
  assign shift = state_wen || zero_fill || fetch_pending[1];
  assign fill = state_wen ? shadow[0] : zero_fill ? '0 : state_rdata;

  // swap loop state with the shadow registers
  always_comb begin
    t_state_in = next_keep ? t_state_out : '0;
    c_state_in = next_keep ? c_state_out : '0;
    for (int k = 0; k < TSTATE_SAVED_WORDS; k++) begin
      t_state_in[STATE_WORD_W*k +: STATE_WORD_W] = next_keep ? t_state_out[STATE_WORD_W*k +: STATE_WORD_W] : shadow[k];
    end
    for (int k = 0; k < CSTATE_SAVED_WORDS; k++) begin
      c_state_in[STATE_WORD_W*k +: STATE_WORD_W] = next_keep ? c_state_out[STATE_WORD_W*k +: STATE_WORD_W]
        : shadow[TSTATE_SAVED_WORDS + k];
    end
  end

  // clock the shadow only around a switch
  // The enable covers every cycle that can load the shadow: the write-back and prefetch
  // phases with the two cycles of read latency after them, and the cycle after a waiting
  // first sample may go or a carrier swap is one cycle away.
  logic shadow_load;
  logic shadow_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shadow_load <= 1'b0;
    else
      shadow_load <= phase == STATE_WRITEBACK || phase == STATE_PREFETCH || fetch_pending[0]
                     || (first_waiting && first_allow) || c_swap_next;
  end

  ctr_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load),
    .test_en(scan_en),
    .gated_clk(shadow_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(shift || t_swap || c_swap) || shadow_load)
    else $error("shadow loaded with its clock gated");

  always_ff @(posedge shadow_clk) begin
    for (int k = 0; k < SAVED_WORDS; k++) begin
      if (shift) begin
        shadow[k] <= (k == SAVED_WORDS - 1) ? fill : shadow[(k + 1) % SAVED_WORDS];
      end else if (k < TSTATE_SAVED_WORDS && t_swap && !next_keep) begin
        shadow[k] <= t_state_out[STATE_WORD_W*k +: STATE_WORD_W];
      end else if (k >= TSTATE_SAVED_WORDS && c_swap && !next_keep) begin
        shadow[k] <= c_state_out[STATE_WORD_W*(k - TSTATE_SAVED_WORDS) +: STATE_WORD_W];
      end
    end
  end

  // keep the shadow and live context tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
      live_valid <= 1'b0;
      live_ctx <= '0;
      live_c_valid <= 1'b0;
      live_c_ctx <= '0;
      shadow_valid <= 1'b0;
      shadow_dirty <= 1'b0;
      shadow_ctx <= '0;
      shadow_t_ctx <= '0;
      shadow_c_ctx <= '0;
    end else if (bist_end) begin
      fresh <= '1;
      live_valid <= 1'b0;
      live_c_valid <= 1'b0;
      shadow_valid <= 1'b0;
      shadow_dirty <= 1'b0;
    end else begin
      if (writeback && word == LAST_WORD) begin
        shadow_dirty <= 1'b0;
      end
      if (phase == STATE_PREFETCH && !next_keep && !next_hit && word == 4'd0 && !fetch_issued) begin
        shadow_valid <= 1'b0;
        shadow_ctx <= next_ctx;
        shadow_t_ctx <= next_ctx;
        shadow_c_ctx <= next_ctx;
      end

      if (t_swap) begin
        fresh[next_ctx] <= 1'b0;
        live_valid <= 1'b1;
        live_ctx <= next_ctx;
        if (!next_keep) begin
          shadow_valid <= live_valid;
          shadow_dirty <= live_valid;
          shadow_ctx <= live_ctx;
          shadow_t_ctx <= live_ctx;
        end
      end

      if (c_swap) begin
        live_c_valid <= 1'b1;
        live_c_ctx <= next_ctx;
        if (!next_keep) begin
          shadow_c_ctx <= live_c_ctx;
        end
      end
    end
  end

  // check that the paths keep their state within the saved words
  assert property (@(posedge clk) disable iff (!rst_n)
    !t_swap || t_state_out[TSTATE_W-1:STATE_WORD_W*TSTATE_SAVED_WORDS] == '0)
    else $error("timing state wider than the saved words");
  assert property (@(posedge clk) disable iff (!rst_n)
    !c_swap || c_state_out[CSTATE_W-1:STATE_WORD_W*CSTATE_SAVED_WORDS] == '0)
    else $error("carrier state wider than the saved words");

  // check that each swap loads the state of the context it starts
  assert property (@(posedge clk) disable iff (!rst_n) !t_swap || next_keep || shadow_t_ctx == next_ctx)
    else $error("timing state swapped in for the wrong context");
  assert property (@(posedge clk) disable iff (!rst_n) !c_swap || next_keep || shadow_c_ctx == next_ctx)
    else $error("carrier state swapped in for the wrong context");
  assert property (@(posedge clk) disable iff (!rst_n) !t_swap || !next_keep || (live_valid && live_ctx == next_ctx && !next_zero))
    else $error("live timing state kept for the wrong context");
  assert property (@(posedge clk) disable iff (!rst_n) !c_swap || !next_keep || (live_c_valid && live_c_ctx == next_ctx && !next_zero))
    else $error("live carrier state kept for the wrong context");

  // hold off the next first sample for the switch gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
      idle_run <= '0;
    end else begin
      if (in_valid && in_last) begin
        gap <= 4'(SWITCH_IDLE);
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
      if (in_valid) begin
        idle_run <= '0;
      end else if (idle_run != 5'd31) begin
        idle_run <= idle_run + 5'd1;
      end
    end
  end

  assign first_allow = (gap <= 4'd1) && !(in_valid && in_last);

  // check the switch gap
  assert property (@(posedge clk) disable iff (!rst_n) !t_swap || !live_valid || idle_run >= 5'(SWITCH_IDLE))
    else $error("switch gap shorter than the fixed idle cycles");
  assert property (@(posedge clk) disable iff (!rst_n) !$past(gap == 4'd1 && first_waiting) || (in_valid && in_first))
    else $error("ready burst did not start after the fixed idle cycles");

  // drain for the memory test and clear afterwards
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      init_pulse <= 1'b1;
    end else begin
      bist_seen <= bist_req;
      init_pulse <= 1'b0;
    end
  end

  assign bist_end = bist_seen && !bist_req;
  assign clear = bist_end;
  assign fresh_clear = (bist_end || init_pulse) ? '1 : '0;

  assign bist_ready = bist_req && !reading && buffer_empty && !in_valid
                      && !t_busy && !c_busy && sym_empty && !swap_pending && !cfg_wait
                      && (phase == STATE_IDLE || phase == STATE_DONE) && (fetch_pending == 2'b00)
                      && (in_carrier == 9'd0);

  // loop-state macro at {context, word}
  ctr_sram_1p u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(state_men && !mem_quiet),
    .wen(state_wen && !mem_quiet),
    .ren(state_ren && !mem_quiet),
    .addr(state_addr),
    .din(shadow[0]),
    .bm('1),
    .rdata(state_rdata),
    .bist_en(mem_bist_en),
    .bist_men(single_men),
    .bist_wen(single_wen),
    .bist_ren(single_ren),
    .bist_addr(single_addr),
    .bist_din({64{single_data}}),
    .bist_bm('1)
  );

endmodule

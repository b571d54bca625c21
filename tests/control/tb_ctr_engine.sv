// Engine control testbench

`timescale 1ns/1ps

module tb_ctr_engine;

  import ctr_pkg::*;

  localparam int SWITCH_IDLE = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = !clk;

  // engine pins
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [3:0]          scan_in = '0;
  logic [3:0]          scan_out;
  logic                smp_valid = 1'b0;
  logic [7:0]          smp_i = '0;
  logic [7:0]          smp_q = '0;
  logic [1:0]          smp_ctx = '0;
  logic [3:0]          smp_ready;
  logic                frm_valid = 1'b0;
  logic [1:0]          frm_ctx = '0;
  logic [4:0]          frm_modcod = '0;
  logic                frm_short = 1'b0;
  logic                frm_pilots = 1'b0;
  logic                frm_lock = 1'b0;
  logic [11:0]         frm_tag = '0;
  logic                sym_valid;
  logic                sym_ready = 1'b0;
  logic [9:0]          sym_i;
  logic [9:0]          sym_q;
  logic [1:0]          sym_ctx;
  logic                sym_sof;
  logic                sym_pilot;
  logic                cfg_req;
  logic [1:0]          cfg_ctx;
  logic                cfg_valid = 1'b0;
  logic [7:0]          cfg_data = '0;
  logic                sts_valid;
  logic [1:0]          sts_ctx;
  logic [7:0]          sts_data;
  logic                bist_req = 1'b0;
  logic                bist_ready;
  logic                bist_en = 1'b0;
  logic [2:0]          bist_cmd = '0;
  logic                bist_go = 1'b0;
  logic                bist_busy;
  logic [3:0]          bist_fail;

  ctr_engine dut (.*);

  // run state
  int errors = 0;
  int cycle = 0;
  bit traffic_on = 1'b0;
  bit bad_sample = 1'b0;
  int rate [CONTEXTS];
  int sink_rate = 85;
  int free_low = 256;

  // scoreboards
  logic [15:0] sent [CONTEXTS][$];
  logic [47:0] cfg_table [CONTEXTS];
  logic [23:0] symbols [$];
  logic [TSTATE_W-1:0] saved_t [CONTEXTS];
  logic [CSTATE_W-1:0] saved_c [CONTEXTS];
  bit   fresh_t [CONTEXTS];
  bit   fresh_c [CONTEXTS];
  int   live_t = -1;
  int   live_c = -1;

  // statistics
  int bursts = 0;
  int bursts_ctx [CONTEXTS];
  int gaps_exact = 0;
  int gaps_long = 0;
  int swaps_zero = 0;
  int swaps_keep = 0;
  int swaps_shadow = 0;
  int swaps_macro = 0;
  int swaps_checked = 0;
  int symbols_out = 0;
  int status_beats = 0;

  task automatic fail(string text);
    errors++;
    $display("[%0d] ERROR %s", cycle, text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // send samples on the registered copy of smp_ready
  logic [3:0] ready_copy = '0;

  always @(posedge clk) begin
    ready_copy <= smp_ready;
    smp_valid <= 1'b0;
    if (traffic_on) begin
      int c;
      int offset;
      bit found;
      offset = $urandom_range(0, CONTEXTS - 1);
      found = 1'b0;
      c = 0;
      for (int step = 0; step < CONTEXTS; step++) begin
        int candidate;
        candidate = (offset + step) % CONTEXTS;
        if (!found && ready_copy[candidate] && rate[candidate] > 0) begin
          c = candidate;
          found = 1'b1;
        end
      end
      if (found && $urandom_range(0, 99) < rate[c]) begin
        logic [15:0] value;
        value = 16'($urandom);
        smp_valid <= 1'b1;
        smp_ctx <= 2'(c);
        smp_i <= value[15:8];
        smp_q <= value[7:0];
        sent[c].push_back(value);
      end
    end
  end

  // answer configuration requests
  always @(posedge clk) begin
    if (cfg_req) begin
      automatic int c = cfg_ctx;
      automatic int delay = $urandom_range(2, 8);
      fork
        begin
          repeat (delay - 1) @(posedge clk);
          for (int beat = 0; beat < 6; beat++) begin
            cfg_valid <= 1'b1;
            cfg_data <= cfg_table[c][8*beat +: 8];
            @(posedge clk);
          end
          cfg_valid <= 1'b0;
        end
      join_none
    end
  end

  // take symbols, dropping the space credit now and then
  logic [1:0] ready_history = '0;

  always @(posedge clk) begin
    ready_history <= {ready_history[0], sym_ready};
    sym_ready <= $urandom_range(0, 99) < sink_rate;
    if (dut.sym_free < free_low) begin
      free_low = dut.sym_free;
    end
    if (sym_valid) begin
      symbols_out++;
      if (!ready_history[1]) begin
        fail("symbol sent without space credit");
      end
      if (symbols.size() == 0) begin
        fail("symbol at the pins that the carrier path never produced");
      end else begin
        logic [23:0] expect_entry;
        expect_entry = symbols.pop_front();
        if (expect_entry != {sym_ctx, sym_pilot, sym_sof, sym_q, sym_i}) begin
          fail($sformatf("symbol mismatch: got %h expected %h", {sym_ctx, sym_pilot, sym_sof, sym_q, sym_i}, expect_entry));
        end
      end
    end
    if (sts_valid) begin
      status_beats++;
    end
  end

  // follow symbols leaving the carrier path
  always @(posedge clk) begin
    if (dut.c_out_valid && dut.datapath_clocked) begin
      symbols.push_back({dut.c_out_ctx, dut.c_out_pilot, dut.c_out_sof, dut.c_out_q, dut.c_out_i});
    end
  end

  // check bursts at the Farrow input
  int burst_ctx = -1;
  int burst_index = 0;
  int idle_run = 0;
  bit seen_burst = 1'b0;

  always @(posedge clk) begin
    if (dut.farrow_valid) begin
      if (dut.farrow_first) begin
        if (burst_ctx >= 0 && burst_index != BURST_SAMPLES) begin
          fail($sformatf("burst of context %0d cut at %0d samples", burst_ctx, burst_index));
        end
        burst_ctx = dut.t_ctx;
        burst_index = 0;
        bursts++;
        bursts_ctx[burst_ctx]++;
        if (seen_burst) begin
          if (idle_run < SWITCH_IDLE) begin
            fail($sformatf("switch gap of %0d idle cycles", idle_run));
          end else if (idle_run == SWITCH_IDLE) begin
            gaps_exact++;
          end else begin
            gaps_long++;
          end
        end
        seen_burst = 1'b1;
        if (dut.t_cfg != cfg_table[burst_ctx][8:1]) begin
          fail($sformatf("timing configuration of context %0d wrong", burst_ctx));
        end
      end
      if (burst_ctx < 0) begin
        fail("sample presented outside a burst");
      end else begin
        logic [15:0] expect_value;
        if (sent[burst_ctx].size() == 0) begin
          fail($sformatf("context %0d presented a sample never sent", burst_ctx));
          expect_value = 'x;
        end else begin
          expect_value = sent[burst_ctx].pop_front();
          if (bad_sample && bursts == 3 && burst_index == 5) begin
            expect_value = ~expect_value;
          end
        end
        if ({dut.farrow_i, dut.farrow_q} !== expect_value) begin
          fail($sformatf("context %0d sample %0d: got %h expected %h", burst_ctx, burst_index,
                         {dut.farrow_i, dut.farrow_q}, expect_value));
        end
        if (dut.farrow_last != (burst_index == BURST_SAMPLES - 1)) begin
          fail($sformatf("last flag wrong at sample %0d", burst_index));
        end
        burst_index++;
      end
      idle_run = 0;
    end else begin
      idle_run++;
    end
  end

  // count loop-state macro accesses between swaps
  localparam int SAVED_WORDS = TSTATE_SAVED_WORDS + CSTATE_SAVED_WORDS;
  int state_writes = 0;
  int state_reads = 0;

  always @(posedge clk) begin
    if (dut.u_context_ctrl.u_sram.men && dut.u_context_ctrl.u_sram.wen) begin
      state_writes++;
    end
    if (dut.u_context_ctrl.u_sram.men && dut.u_context_ctrl.u_sram.ren) begin
      state_reads++;
    end
    if (dut.farrow_valid && dut.farrow_first) begin
      if (!(state_writes inside {0, SAVED_WORDS}) || !(state_reads inside {0, SAVED_WORDS})) begin
        fail($sformatf("%0d loop-state writes and %0d reads before a swap, expected 0 or %0d each",
                       state_writes, state_reads, SAVED_WORDS));
      end
      state_writes = 0;
      state_reads = 0;
    end
  end

  // check the loop state at each swap
  always @(posedge clk) begin
    if (dut.farrow_valid && dut.farrow_first) begin
      automatic int n = dut.t_ctx;
      automatic logic [TSTATE_W-1:0] expect_state;
      if (live_t >= 0) begin
        saved_t[live_t] = dut.t_state_out;
      end
      expect_state = fresh_t[n] ? '0 : saved_t[n];
      if (fresh_t[n]) begin
        swaps_zero++;
      end else if (dut.u_context_ctrl.next_keep) begin
        swaps_keep++;
      end else if (dut.u_context_ctrl.next_hit) begin
        swaps_shadow++;
      end else begin
        swaps_macro++;
      end
      swaps_checked++;
      if (dut.t_state_in !== expect_state) begin
        fail($sformatf("timing state loaded for context %0d differs from its last saved state", n));
      end
      fresh_t[n] = 1'b0;
      live_t = n;
    end
    if (dut.c_swap && dut.datapath_clocked) begin
      automatic int n = dut.c_ctx;
      automatic logic [CSTATE_W-1:0] expect_state;
      if (live_c >= 0) begin
        saved_c[live_c] = dut.c_state_out;
      end
      expect_state = fresh_c[n] ? '0 : saved_c[n];
      if (dut.c_state_in !== expect_state) begin
        fail($sformatf("carrier state loaded for context %0d differs from its last saved state", n));
      end
      if (dut.c_cfg != cfg_table[n][47:9]) begin
        fail($sformatf("carrier configuration of context %0d wrong", n));
      end
      fresh_c[n] = 1'b0;
      live_c = n;
    end
  end

  // forget unpresented samples when the memory test empties the slots
  always @(posedge clk) begin
    if (dut.buffer_clear) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        sent[c].delete();
        fresh_t[c] = 1'b1;
        fresh_c[c] = 1'b1;
      end
      live_t = -1;
      live_c = -1;
      burst_ctx = -1;
      seen_burst = 1'b0;
    end
  end

  // send frame-start messages now and then
  always @(posedge clk) begin
    frm_valid <= traffic_on && ($urandom_range(0, 999) == 0);
    frm_ctx <= 2'($urandom);
    frm_modcod <= 5'($urandom_range(1, 28));
    frm_lock <= 1'b1;
    frm_tag <= 12'($urandom);
  end

  // run one March C- pass
  task automatic run_march(bit inject);
    $display("[%0d] memory test: drain", cycle);
    bist_req <= 1'b1;
    fork
      begin
        wait (bist_ready);
      end
      begin
        repeat (4000) @(posedge clk);
        fail("bist_ready never came");
      end
    join_any
    disable fork;
    @(posedge clk);
    if (smp_ready != '0) begin
      fail("smp_ready still high during the drain");
    end
    // start an element with the enable and abort it halfway
    bist_en <= 1'b1;
    bist_cmd <= 3'd1;
    bist_go <= 1'b1;
    @(posedge clk);
    bist_go <= 1'b0;
    repeat (3) @(posedge clk);
    bist_go <= 1'b1;
    @(posedge clk);
    bist_go <= 1'b0;
    repeat (40) @(posedge clk);
    bist_en <= 1'b0;
    repeat (6) @(posedge clk);
    bist_en <= 1'b1;
    repeat (4) @(posedge clk);
    if (bist_fail != '0) begin
      fail("bist_fail not cleared by bist_en");
    end
    for (int cmd = 0; cmd < 6; cmd++) begin
      if (inject && cmd == 1) begin
        dut.u_burst_buffer.u_sram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17] = 32'h0000_0100;
        dut.u_context_ctrl.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[40] = 64'h8000_0000_0000_0000;
      end
      bist_cmd <= 3'(cmd);
      bist_go <= 1'b1;
      @(posedge clk);
      bist_go <= 1'b0;
      repeat (3) @(posedge clk);
      if (!bist_busy) begin
        fail($sformatf("element %0d did not start", cmd));
      end
      wait (!bist_busy);
      @(posedge clk);
      $display("[%0d] memory test: element %0d done, fail %b", cycle, cmd, bist_fail);
    end
    if (inject) begin
      if (bist_fail != 4'b0101) begin
        fail($sformatf("injected faults gave bist_fail %b, expected 0101", bist_fail));
      end
    end else if (bist_fail != '0) begin
      fail($sformatf("memory test failed on clean macros: %b", bist_fail));
    end
    bist_en <= 1'b0;
    repeat (5) @(posedge clk);
    bist_req <= 1'b0;
    repeat (5) @(posedge clk);
  endtask

  initial begin
    if ($test$plusargs("bad_sample")) begin
      bad_sample = 1'b1;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      cfg_table[c] = {1'b0, 47'({$urandom, $urandom})};
      fresh_t[c] = 1'b1;
      fresh_c[c] = 1'b1;
      bursts_ctx[c] = 0;
    end
    rate[0] = 100;
    rate[1] = 100;
    rate[2] = 100;
    rate[3] = 100;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // run all contexts at full load
    $display("[%0d] traffic: four contexts, full load", cycle);
    traffic_on = 1'b1;
    repeat (6000) @(posedge clk);

    // run one context alone, so bursts follow the same context
    $display("[%0d] traffic: context 2 alone", cycle);
    rate[0] = 0;
    rate[1] = 0;
    rate[3] = 0;
    rate[2] = 100;
    repeat (3000) @(posedge clk);

    // alternate two contexts and leave one idle
    $display("[%0d] traffic: contexts 0 and 3, context 1 slow", cycle);
    rate[2] = 0;
    rate[0] = 100;
    rate[3] = 100;
    rate[1] = 10;
    repeat (4000) @(posedge clk);

    // slow the symbol sink so the symbol buffer fills
    $display("[%0d] traffic: four contexts, slow symbol sink", cycle);
    rate[1] = 100;
    rate[2] = 100;
    sink_rate = 25;
    repeat (6000) @(posedge clk);
    sink_rate = 85;
    repeat (1000) @(posedge clk);

    // test the memories, then with faults, then run again
    traffic_on = 1'b0;
    run_march(1'b0);
    run_march(1'b1);
    $display("[%0d] traffic: after the memory test", cycle);
    rate[0] = 90;
    rate[1] = 90;
    rate[2] = 90;
    rate[3] = 90;
    traffic_on = 1'b1;
    repeat (5000) @(posedge clk);
    traffic_on = 1'b0;
    repeat (500) @(posedge clk);

    // report
    $display("bursts %0d (per context %0d %0d %0d %0d), gaps of exactly %0d idle cycles %0d, longer %0d",
             bursts, bursts_ctx[0], bursts_ctx[1], bursts_ctx[2], bursts_ctx[3], SWITCH_IDLE, gaps_exact, gaps_long);
    $display("swaps checked %0d: fresh %0d, kept live %0d, from shadow %0d, from memory %0d",
             swaps_checked, swaps_zero, swaps_keep, swaps_shadow, swaps_macro);
    $display("symbols out %0d, left %0d, status beats %0d, lowest free symbol buffer entries %0d",
             symbols_out, symbols.size(), status_beats, free_low);
    if (bursts < 100) begin
      fail("too few bursts");
    end
    if (gaps_exact < bursts / 2) begin
      fail("too few switches at exactly the fixed gap");
    end
    if (swaps_keep == 0 || swaps_shadow == 0 || swaps_macro == 0) begin
      fail("a loop-state source was never used");
    end
    if (free_low > 64) begin
      fail("the symbol buffer never came close to full");
    end
    if (status_beats % 8 != 0) begin
      fail("status beats not a multiple of 8");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

// Timing path testbench

module tb_timing_path;
  import ctr_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_last = 1'b0;
  logic [7:0]          in_i = '0;
  logic [7:0]          in_q = '0;
  logic                hold;
  logic [LCTX_W-1:0]   ctx_in = '0;
  logic [7:0]          cfg_in = '0;
  logic [TSTATE_W-1:0] state_in;
  logic [TSTATE_W-1:0] state_out;
  logic                sym_valid;
  logic [11:0]         sym_i;
  logic [11:0]         sym_q;
  logic [LCTX_W-1:0]   sym_ctx;
  logic                c_swap;
  logic                c_last;
  logic                busy;

  ctr_timing_path dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .hold      (hold),
    .ctx_in    (ctx_in),
    .cfg_in    (cfg_in),
    .state_in  (state_in),
    .state_out (state_out),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_ctx   (sym_ctx),
    .c_swap    (c_swap),
    .c_last    (c_last),
    .busy      (busy)
  );

  always #5 clk = ~clk;

  // Context store, as the context controller keeps it
  logic [TSTATE_W-1:0] saved [CONTEXTS];
  logic                served_valid = 1'b0;
  logic [LCTX_W-1:0]   served = '0;

  assign state_in = (served_valid && ctx_in == served) ? state_out : saved[ctx_in];

  int unsigned cycle = 0;
  int          in_burst = -1;
  int          out_burst = -1;
  int unsigned start [$];
  int          log_file;
  int          errors = 0;
  logic                busy_before = 1'b1;
  logic                input_before = 1'b0;
  logic [TSTATE_W-1:0] state_before;

  // Log every event against its burst
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_first) begin
        in_burst++;
        start.push_back(cycle);
        $fdisplay(log_file, "T %0d %0d %h", in_burst, ctx_in, state_out);
        if (served_valid) begin
          saved[served] <= state_out;
        end
        served <= ctx_in;
        served_valid <= 1'b1;
      end
      if (hold) begin
        $fdisplay(log_file, "H %0d %0d", in_burst, cycle - start[in_burst]);
      end
      if (c_swap) begin
        out_burst++;
        $fdisplay(log_file, "W %0d %0d", out_burst, cycle - start[out_burst]);
      end
      if (c_last) begin
        $fdisplay(log_file, "L %0d %0d", out_burst, cycle - start[out_burst]);
      end
      if (sym_valid) begin
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d", out_burst, cycle - start[out_burst],
                  $signed(sym_i), $signed(sym_q), sym_ctx);
      end

      // Check that nothing moves once busy has dropped
      if (!busy_before && !input_before) begin
        if (sym_valid || c_swap || c_last || state_out != state_before) begin
          $display("ERROR: activity at cycle %0d after busy was low", cycle);
          errors++;
        end
      end
      busy_before <= busy;
      input_before <= in_valid;
      state_before <= state_out;
      cycle <= cycle + 1;
    end
  end

  // Read the case
  int          bursts = 0;
  int          burst_ctx [$];
  int          burst_cfg [$];
  int          case_i [$];
  int          case_q [$];
  logic        running = 1'b0;
  logic        finished = 1'b0;
  int          next_burst = 0;
  int          next_sample = 0;
  int          gap = 0;
  int          switch_idle = 12;

  initial begin
    string case_path;
    string log_path;
    int    case_file;
    int    ctx;
    int    kp;
    int    ki;
    int    sample_i;
    int    sample_q;
    int    count;

    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case= given");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log= given");
    end

    // Shorten the switch gap only to see the swap assertions fire
    if ($value$plusargs("idle=%d", switch_idle)) begin
      $display("idle cycles between bursts: %0d", switch_idle);
    end
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    count = $fscanf(case_file, "%d", bursts);
    for (int burst = 0; burst < bursts; burst++) begin
      count = $fscanf(case_file, "%d %d %d", ctx, kp, ki);
      if (count != 3) begin
        $fatal(1, "case file ends early at burst %0d", burst);
      end
      burst_ctx.push_back(ctx);
      burst_cfg.push_back(ki * 16 + kp);
      for (int n = 0; n < BURST_SAMPLES; n++) begin
        count = $fscanf(case_file, "%d %d", sample_i, sample_q);
        case_i.push_back(sample_i);
        case_q.push_back(sample_q);
      end
    end
    $fclose(case_file);
    $display("read %0d bursts from %s", bursts, case_path);

    log_file = $fopen(log_path, "w");
    for (int c = 0; c < CONTEXTS; c++) begin
      saved[c] = '0;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    running <= 1'b1;
    wait (finished);
    repeat (40) @(posedge clk);
    $fclose(log_file);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("done: %0d bursts, %0d cycles", bursts, cycle);
    $finish;
  end

  // Present the bursts, with a bubble after each hold and idle cycles between bursts
  always @(posedge clk) begin
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_last <= 1'b0;
    if (running && !finished) begin
      if (in_valid && hold && !in_last) begin
        in_valid <= 1'b0;
      end else if (gap > 0) begin
        gap <= gap - 1;
      end else if (next_burst == bursts) begin
        finished <= 1'b1;
      end else begin
        in_valid <= 1'b1;
        in_first <= (next_sample == 0);
        in_last <= (next_sample == BURST_SAMPLES - 1);
        in_i <= 8'(case_i[next_burst * BURST_SAMPLES + next_sample]);
        in_q <= 8'(case_q[next_burst * BURST_SAMPLES + next_sample]);
        if (next_sample == 0) begin
          ctx_in <= LCTX_W'(burst_ctx[next_burst]);
          cfg_in <= 8'(burst_cfg[next_burst]);
        end
        if (next_sample == BURST_SAMPLES - 1) begin
          next_sample <= 0;
          next_burst <= next_burst + 1;
          gap <= switch_idle;
          if (next_burst % 16 == 15) begin
            $display("burst %0d of %0d presented", next_burst + 1, bursts);
          end
        end else begin
          next_sample <= next_sample + 1;
        end
      end
    end
  end

endmodule

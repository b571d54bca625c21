// Bursts at the timing loop's limit into stalled symbol lanes

  // contexts 0 to 3, one on each engine and each on a lane of its own
  localparam int LIMIT_CONTEXTS = 4;

  // most symbols of a burst, with 133 interpolants from a strobe
  localparam int LIMIT_BURST_SYMBOLS = 67;

  // both symbol lanes stall and release at random once every context holds its loop at the clamp
  localparam int LIMIT_HOLD_MIN = 150;
  localparam int LIMIT_HOLD_MAX = 600;
  localparam int LIMIT_RELEASE_MIN = 5;
  localparam int LIMIT_RELEASE_MAX = 60;

  task automatic select_symbol_limit();
    case_name = "loop_limit";
    for (int g = 0; g < GLOBAL; g++) begin
      case_map[g] = g < LIMIT_CONTEXTS ? g : -1;
      lane_of[g] = g < LIMIT_CONTEXTS ? g : 0;
    end
  endtask

  // reset the core and the register port, then load and configure the contexts
  task automatic symbol_limit_restart();
    traffic_on = 0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    select_symbol_limit();
    for (int g = 0; g < GLOBAL; g++) if (active(g)) load_context(0, g);
    #(REG_PERIOD_NS * REG_RESET_CYCLES);
    start_epoch(0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    configure_contexts();
  endtask

  task automatic run_symbol_limit();
    int stalls;
    longint held;
    longint started;
    int full_bursts [GLOBAL];
    int burst_symbols;
    symbol_limit_restart();
    traffic_on = 1;

    // the new LOOP for each context once its integrator sits at the clamp
    run_reconfiguration();
    $display("symbol limit: every context runs at the clamp from cycle %0d", cycle);

    // stall both symbol lanes until every symbol is out
    stalls = 0;
    held = 0;
    started = cycle;
    while (!all_done()) begin
      sinks_held = 1;
      stalls++;
      for (int k = random_range(LIMIT_HOLD_MIN, LIMIT_HOLD_MAX); k > 0; k--) begin
        wait_cycles(1);
        held++;
      end
      sinks_held = 0;
      wait_cycles(random_range(LIMIT_RELEASE_MIN, LIMIT_RELEASE_MAX));
    end

    // report the bursts at the clamp and the symbols checked
    for (int g = 0; g < LIMIT_CONTEXTS; g++) begin
      full_bursts[g] = 0;
      for (int b = int'(info(epoch, g, 9)); b < bursts_of(g); b++) begin
        burst_symbols = int'(burst_of(g, b)[7:0]);
        if (burst_symbols == LIMIT_BURST_SYMBOLS) full_bursts[g]++;
      end
      $display("symbol limit: context %0d, %0d of %0d symbols checked, %0d bursts at the clamp, %0d of them with %0d symbols",
               g, rx[g], symbols_of(g), bursts_of(g) - int'(info(epoch, g, 9)), full_bursts[g], LIMIT_BURST_SYMBOLS);
    end
    $display("symbol limit: %0d stalls held both symbol lanes for %0d of %0d cycles", stalls, held, cycle - started);
  endtask

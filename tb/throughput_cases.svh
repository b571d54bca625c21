// Contexts that follow themselves at the full input rate

  // contexts 0 to 3, one on each engine and each on a lane of its own
  localparam int THROUGHPUT_CONTEXTS = 4;
  localparam int THROUGHPUT_SWITCH_IDLE = 12;

  // the first switches wait for the first slots to fill
  localparam int THROUGHPUT_SETTLE_BURSTS = 3;

  // the second pass offers a sample in about 94% of cycles, and its last switches are judged
  localparam int THROUGHPUT_GAP_PERCENT = 6;
  localparam int THROUGHPUT_JUDGED_SWITCHES = 10;

  int throughput_seen [GLOBAL];
  longint throughput_first_t0 [GLOBAL];
  longint throughput_last_t0 [GLOBAL];
  longint throughput_end [GLOBAL];
  int throughput_symbols [GLOBAL];
  int throughput_idle [GLOBAL][BURST_MAX];
  bit throughput_counting = 0;
  logic [3:0] lane_valid;
  longint throughput_closed [4];
  longint throughput_offered [4];

  assign lane_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};

  // count the cycles in which each lane offers a sample and in which it is closed
  always @(posedge clk) begin
    if (throughput_counting) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane]) throughput_offered[lane]++;
        if (lane_valid[lane] && !lane_ready[lane]) throughput_closed[lane]++;
      end
    end
  end

  task automatic select_throughput();
    case_name = "peak";
    for (int g = 0; g < GLOBAL; g++) begin
      case_map[g] = g < THROUGHPUT_CONTEXTS ? g : -1;
      lane_of[g] = g < THROUGHPUT_CONTEXTS ? g : 0;
    end
  endtask

  // reset the core and the register port, then load and configure the contexts
  task automatic throughput_restart();
    traffic_on = 0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    select_throughput();
    for (int g = 0; g < GLOBAL; g++) if (active(g)) load_context(0, g);
    #(REG_PERIOD_NS * REG_RESET_CYCLES);
    start_epoch(0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    configure_contexts();
  endtask

  function automatic bit feed_done();
    for (int g = 0; g < GLOBAL; g++) begin
      if (active(g) && fed[g] < bursts_of(g) * 128) return 0;
    end
    return 1;
  endfunction

  // follow the bursts of every context until all symbols are out
  task automatic throughput_pass(int gap_percent);
    int b;
    int idle;
    for (int g = 0; g < GLOBAL; g++) begin
      throughput_seen[g] = 0;
      throughput_symbols[g] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      throughput_closed[lane] = 0;
      throughput_offered[lane] = 0;
    end
    lanes_held = 0;
    traffic_on = 1;
    throughput_counting = 1;
    while (!all_done()) begin
      wait_cycles(1);
      lanes_held = gap_percent > 0 && random_range(0, 99) < gap_percent;
      if (feed_done()) throughput_counting = 0;
      for (int g = 0; g < THROUGHPUT_CONTEXTS; g++) begin
        if (rx_burst[g] == throughput_seen[g]) continue;
        b = throughput_seen[g];
        throughput_seen[g]++;
        if (b > 0) begin
          idle = int'(burst_t0[g] - throughput_end[g] - 1);
          throughput_idle[g][b] = idle;
        end
        if (b == THROUGHPUT_SETTLE_BURSTS) throughput_first_t0[g] = burst_t0[g];
        if (b > THROUGHPUT_SETTLE_BURSTS) throughput_last_t0[g] = burst_t0[g];
        if (b >= THROUGHPUT_SETTLE_BURSTS && b < bursts_of(g) - 1) throughput_symbols[g] += int'(burst_of(g, b)[7:0]);
        throughput_end[g] = burst_t0[g] + longint'(burst_of(g, b)[31:24]);
      end
    end
    lanes_held = 0;
    wait_cycles(100);
  endtask

  // report one pass and judge its switches
  task automatic throughput_report(string pass_name, int judged_from_end);
    real cycles_per_burst;
    real engine_rate;
    real bank_rate;
    int idle_max;
    int idle_min;
    int over;
    int first;
    string line;
    bank_rate = 0.0;
    for (int g = 0; g < THROUGHPUT_CONTEXTS; g++) begin
      first = judged_from_end > 0 ? bursts_of(g) - judged_from_end : THROUGHPUT_SETTLE_BURSTS + 1;
      idle_max = -1;
      idle_min = 1 << 20;
      over = 0;
      line = "";
      for (int b = 1; b < bursts_of(g); b++) line = {line, $sformatf(" %0d", throughput_idle[g][b])};
      $display("throughput %s: engine %0d idle cycles a switch:%s", pass_name, g, line);
      for (int b = first; b < bursts_of(g); b++) begin
        if (throughput_idle[g][b] > idle_max) idle_max = throughput_idle[g][b];
        if (throughput_idle[g][b] < idle_min) idle_min = throughput_idle[g][b];
        if (throughput_idle[g][b] != THROUGHPUT_SWITCH_IDLE) over++;
      end
      cycles_per_burst = real'(throughput_last_t0[g] - throughput_first_t0[g])
                         / real'(bursts_of(g) - 1 - THROUGHPUT_SETTLE_BURSTS);
      engine_rate = real'(throughput_symbols[g]) * 1000.0
                    / (real'(throughput_last_t0[g] - throughput_first_t0[g]) * period_ns);
      bank_rate += engine_rate;
      $display("throughput %s: engine %0d, switches %0d to %0d: idle %0d to %0d, %0.2f cycles a burst, %0.2f Msym/s",
               pass_name, g, first, bursts_of(g) - 1, idle_min, idle_max, cycles_per_burst, engine_rate);
      if (over > 0) begin
        fail($sformatf("throughput %s: engine %0d has %0d switches of other than %0d idle cycles, up to %0d",
                       pass_name, g, over, THROUGHPUT_SWITCH_IDLE, idle_max));
      end
    end
    for (int lane = 0; lane < THROUGHPUT_CONTEXTS; lane++) begin
      $display("throughput %s: lane %0d offered a sample in %0d cycles and was closed in %0d of them, %0.1f a burst",
               pass_name, lane, throughput_offered[lane], throughput_closed[lane],
               real'(throughput_closed[lane]) / real'(bursts_of(lane)));
    end
    $display("throughput %s: bank %0.2f Msym/s", pass_name, bank_rate);
  endtask

  // a full-rate pass, then one with gaps on every lane
  task automatic run_throughput();
    throughput_restart();
    throughput_pass(0);
    throughput_report("full rate", 0);
    throughput_restart();
    throughput_pass(THROUGHPUT_GAP_PERCENT);
    throughput_report("with gaps", THROUGHPUT_JUDGED_SWITCHES);
  endtask

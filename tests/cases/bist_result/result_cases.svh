// RUNBIST result across an rst_n fall

// Engine 2's fail output is forced inside a March element, so every run below fails in engine 2, and rst_n
// falls at a sweep of offsets before the Capture-DR edge. The force reaches inside the design, so these tasks
// run in a copy of the bench and not in its own runs.
localparam logic [3:0] FORCED_FAIL = 4'b0101;
localparam logic [4:0] FAILED_RESULT = 5'b01001;
localparam logic [31:0] FAILED_STATUS = 32'h0001_0500;
localparam int FORCE_AFTER = 400;
localparam real FALL_FIRST_NS = 3.0;
localparam real FALL_STEP_NS = 8.0;
localparam int FALL_STEPS = 20;
localparam int FALL_EDGES = 5;

int fall_whole [FALL_EDGES];
int fall_cleared [FALL_EDGES];

// a run that completes with engine 2 failing
task automatic failing_run(string name);
  logic [31:0] status;
  int polls;
  int waited;
  start_bist();

  // wait for the run, then force inside a March element
  polls = 0;
  do begin
    poll_bist(status);
    polls++;
  end while (status[17] !== 1'b1 && polls < 200);
  if (status[17] !== 1'b1) fail($sformatf("%s: BIST_STATUS %08x never shows the run", name, status));
  waited = 0;
  while (dut.u_engine2.bist_en !== 1'b1 && waited < WAIT_LIMIT) begin
    wait_cycles(1);
    waited++;
  end
  wait_cycles(FORCE_AFTER);
  if (dut.u_engine2.bist_en !== 1'b1) fail($sformatf("%s: engine 2 is not in a March element at the force", name));
  force dut.u_engine2.bist_fail = FORCED_FAIL;

  // The controller takes the fail flags as the last element ends, so the force holds until done shows.
  polls = 0;
  do begin
    reg_read(REG_BIST_STATUS, status);
    polls++;
  end while (status[16] !== 1'b1 && polls < 2000);
  release dut.u_engine2.bist_fail;
  bist_window = 0;
  if (status !== FAILED_STATUS) fail($sformatf("%s: BIST_STATUS %08x after engine 2 failed, expected %08x", name,
                                               status, FAILED_STATUS));
  $display("%s: engine 2 forced to fail, BIST_STATUS %08x after %0d polls at %0.1f ns", name, status, polls,
           $realtime);
endtask

// Capture-DR with rst_n falling offset_ns before the capture edge; ends in Select-DR-Scan
task automatic capture_across_reset(real offset_ns, output logic [4:0] value, output realtime lead);
  bit out;
  realtime fall;
  realtime capture;

  // align to a falling edge; the capture is the fourth rising edge from here
  @(negedge tck);
  fork
    begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      capture = $realtime;
      for (int k = 0; k < BIST_RESULT_W; k++) begin
        tap_step(k == BIST_RESULT_W - 1, 1'b0, out);
        value[k] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
    end
    begin
      #(TCK_PERIOD_NS * 3.5 - offset_ns);
      fall = $realtime;
      rst_n = 1'b0;
      #(period_ns * RESET_CYCLES);
      start_epoch(1);
      rst_n = 1'b1;
    end
  join
  lead = capture - fall;
endtask

// one failing run, then the capture with rst_n falling before it
task automatic result_reset_run(int run, real offset_ns);
  logic [IR_W-1:0] captured;
  logic [31:0] status;
  logic [4:0] value;
  realtime lead;
  real gap;
  int edge_count;
  string name;
  name = $sformatf("rst_n sweep %0d", run);
  failing_run(name);
  wait_cycles(20);
  capture_across_reset(offset_ns, value, lead);
  tap_shift_ir(IR_BYPASS, captured, 0);

  // count the rising edges of tck after the fall, up to the capture
  edge_count = int'($floor(lead / TCK_PERIOD_NS)) + 1;
  gap = lead - TCK_PERIOD_NS * real'(edge_count - 1);
  if (edge_count >= FALL_EDGES || gap < 0.5 || gap > TCK_PERIOD_NS - 0.5) begin
    fail($sformatf("%s: bench: rst_n falls %0.1f ns before the capture, on or near a tck edge", name, lead));
    return;
  end
  $display("%s: rst_n falls %0.1f ns before Capture-DR, capture at tck edge %0d after it, RUNBIST result %b", name, lead,
           edge_count, value);

  // judge the capture
  if (value === 5'b00000) fall_cleared[edge_count]++;
  else if (value === FAILED_RESULT) fall_whole[edge_count]++;
  else if (value[0] === 1'b1) fail($sformatf("%s: RUNBIST result %b after rst_n, done without engine 2's fail flag alone",
                                             name, value));
  else fail($sformatf("%s: RUNBIST result %b after rst_n", name, value));
  if (edge_count >= 3 && value !== 5'b00000) fail($sformatf(
      "%s: RUNBIST result %b at tck edge %0d after the rst_n fall, expected 00000", name, value, edge_count));

  // check that rst_n cleared BIST_STATUS
  reg_read(REG_BIST_STATUS, status);
  if (status !== 32'h0) fail($sformatf("%s: BIST_STATUS %08x after rst_n, expected 00000000", name, status));
endtask

task automatic run_result_resets();
  logic [IR_W-1:0] captured;
  logic [63:0] result;
  int whole;
  int cleared;
  for (int k = 0; k < FALL_EDGES; k++) begin
    fall_whole[k] = 0;
    fall_cleared[k] = 0;
  end

  // a failing run read in the usual way
  wait_cycles(1500);
  close_lanes();
  failing_run("failing run");
  tap_shift_dr(BIST_RESULT_W, 64'h0, result, 0);
  tap_shift_ir(IR_BYPASS, captured, 0);
  if (result[BIST_RESULT_W-1:0] !== FAILED_RESULT) fail($sformatf("RUNBIST result %b after engine 2 failed, expected %b",
                                                                  result[BIST_RESULT_W-1:0], FAILED_RESULT));
  $display("failing run: RUNBIST result %b at %0.1f ns", result[BIST_RESULT_W-1:0], $realtime);

  // The lanes stay held and no messages go out, since every run and reset restarts the contexts.
  traffic_on = 0;
  wait_cycles(20);
  start_epoch(1);

  // sweep the fall from just before the capture edge to three tck periods before it
  for (int run = 0; run < FALL_STEPS; run++) result_reset_run(run, FALL_FIRST_NS + FALL_STEP_NS * real'(run));
  whole = 0;
  cleared = 0;
  for (int k = 1; k < FALL_EDGES; k++) begin
    $display("rst_n sweep: fall before tck edge %0d, %0d whole results, %0d cleared", k, fall_whole[k], fall_cleared[k]);
    whole += fall_whole[k];
    cleared += fall_cleared[k];
  end
  if (whole == 0 || cleared == 0) fail("the rst_n sweep does not reach both outcomes");
  $display("rst_n sweep: %0d captures gave the whole result, %0d gave 00000", whole, cleared);

  // end runs at the last element
  for (int kind = 0; kind < 4; kind++) late_end_run(kind);

  // restart the traffic
  start_epoch(1);
  traffic_on = 1;
  lanes_held = 0;
  $display("RUNBIST result across rst_n done, traffic restarts at %0.1f ns", $realtime);
endtask

// Capture-DR from Pause-DR through Update-DR and Select-DR-Scan; ends in Select-DR-Scan
task automatic capture_from_pause(output logic [4:0] value);
  bit out;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int k = 0; k < BIST_RESULT_W; k++) begin
    tap_step(k == BIST_RESULT_W - 1, 1'b0, out);
    value[k] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
endtask

// An exit, reg_rst_n or trst_n as the last March element ends, or an exit inside it
task automatic late_end_run(int kind);
  string names [4] = '{"exit from Run-Test/Idle", "reg_rst_n", "trst_n", "exit inside the last element"};
  logic [IR_W-1:0] captured;
  logic [63:0] result;
  logic [31:0] status;
  logic [31:0] expected_status;
  logic [4:0] value;
  logic [4:0] expected_result;
  bit out;
  int polls;
  int waited;
  string name;
  name = $sformatf("late end by %s", names[kind]);
  start_bist();

  // make engine 2 fail from the first March element
  waited = 0;
  while (dut.u_engine2.bist_en !== 1'b1 && waited < WAIT_LIMIT) begin
    wait_cycles(1);
    waited++;
  end
  if (dut.u_engine2.bist_en !== 1'b1) fail($sformatf("%s: the March elements never start", name));
  force dut.u_engine2.bist_fail = FORCED_FAIL;

  // The controller drops bist_en at the clk edge that takes the last element's flags, and not before.
  if (kind == 3) begin
    waited = 0;
    while (dut.u_engine2.bist_cmd !== 3'd5 && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(100);
    if (dut.u_engine2.bist_en !== 1'b1) fail($sformatf("%s: the last element has ended before the exit", name));
  end else begin
    @(negedge dut.u_engine2.bist_en);
  end
  release dut.u_engine2.bist_fail;
  $display("%s at %0.1f ns", name, $realtime);

  // end the run; an exit waits in Pause-DR
  case (kind)
    1: pulse_reg_reset();
    2: pulse_tap_reset();
    default: begin
      tap_step(1'b1, 1'b0, out);
      bist_window = 0;
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end
  endcase

  // a completed run shows done with its flags, and one cut short keeps the last run's flags without done
  expected_status = kind == 3 ? 32'h0000_0500 : FAILED_STATUS;
  expected_result = kind == 3 ? 5'b00000 : FAILED_RESULT;
  polls = 0;
  do begin
    reg_read(REG_BIST_STATUS, status);
    polls++;
  end while (status !== expected_status && polls < 200);
  if (status !== expected_status) fail($sformatf("%s: BIST_STATUS %08x, expected %08x", name, status, expected_status));

  // read the result without entering Run-Test/Idle with RUNBIST, which would start a run
  case (kind)
    1: begin
      tap_shift_dr(BIST_RESULT_W, 64'h0, result, 0);
      value = result[BIST_RESULT_W-1:0];
      tap_shift_ir(IR_BYPASS, captured, 0);
      configure_contexts();
    end
    2: begin
      tap_idle(1);
      value = expected_result;
    end
    default: begin
      capture_from_pause(value);
      tap_shift_ir(IR_BYPASS, captured, 0);
    end
  endcase
  if (value !== expected_result) fail($sformatf("%s: RUNBIST result %b, expected %b", name, value, expected_result));
  $display("%s: BIST_STATUS %08x, RUNBIST result %s", name, status,
           kind == 2 ? "not read after the TAP reset" : $sformatf("%b", value));
endtask

// Four-state reset bench

`timescale 1ns / 1ps

module tb;

  // clock periods
  localparam real CLK_PERIOD = 7.2727;
  localparam real REG_CLK_PERIOD = 37.037;
  localparam real TCK_PERIOD = 50.0;

  // minimum reset lengths, overridden by the run script from the interface document
  int rst_cycles = 8;
  int reg_rst_cycles = 4;
  int reg_rst_core_cycles = 8;
  int trst_periods = 1;
  int run_cycles = 3000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n;

  logic [3:0] smp_valid;
  logic [3:0][7:0] smp_i;
  logic [3:0][7:0] smp_q;
  logic [3:0][3:0] smp_ctx;
  logic [3:0] smp_ready;
  logic [1:0] sym_valid;
  logic [1:0] sym_ready;
  logic [1:0][9:0] sym_i;
  logic [1:0][9:0] sym_q;
  logic [1:0][3:0] sym_ctx;
  logic [1:0] sym_sof;
  logic [1:0] sym_pilot;
  logic frm_valid;
  logic frm_ready;
  logic [11:0] frm_msg;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic [19:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  davos_ctr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp0_valid(smp_valid[0]),
    .smp0_ready(smp_ready[0]),
    .smp0_i(smp_i[0]),
    .smp0_q(smp_q[0]),
    .smp0_ctx(smp_ctx[0]),
    .smp1_valid(smp_valid[1]),
    .smp1_ready(smp_ready[1]),
    .smp1_i(smp_i[1]),
    .smp1_q(smp_q[1]),
    .smp1_ctx(smp_ctx[1]),
    .smp2_valid(smp_valid[2]),
    .smp2_ready(smp_ready[2]),
    .smp2_i(smp_i[2]),
    .smp2_q(smp_q[2]),
    .smp2_ctx(smp_ctx[2]),
    .smp3_valid(smp_valid[3]),
    .smp3_ready(smp_ready[3]),
    .smp3_i(smp_i[3]),
    .smp3_q(smp_q[3]),
    .smp3_ctx(smp_ctx[3]),
    .sym0_valid(sym_valid[0]),
    .sym0_ready(sym_ready[0]),
    .sym0_i(sym_i[0]),
    .sym0_q(sym_q[0]),
    .sym0_ctx(sym_ctx[0]),
    .sym0_sof(sym_sof[0]),
    .sym0_pilot(sym_pilot[0]),
    .sym1_valid(sym_valid[1]),
    .sym1_ready(sym_ready[1]),
    .sym1_i(sym_i[1]),
    .sym1_q(sym_q[1]),
    .sym1_ctx(sym_ctx[1]),
    .sym1_sof(sym_sof[1]),
    .sym1_pilot(sym_pilot[1]),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_msg(frm_msg),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // engine control outputs
  logic [3:0][3:0] engine_smp_ready;
  logic [3:0] engine_sym_valid;
  logic [3:0] engine_sts_valid;
  logic [3:0] engine_cfg_req;
  logic [3:0] engine_bist_ready;
  logic [3:0] engine_bist_busy;

  assign engine_smp_ready = {dut.u_engine3.smp_ready, dut.u_engine2.smp_ready, dut.u_engine1.smp_ready, dut.u_engine0.smp_ready};
  assign engine_sym_valid = {dut.u_engine3.sym_valid, dut.u_engine2.sym_valid, dut.u_engine1.sym_valid, dut.u_engine0.sym_valid};
  assign engine_sts_valid = {dut.u_engine3.sts_valid, dut.u_engine2.sts_valid, dut.u_engine1.sts_valid, dut.u_engine0.sts_valid};
  assign engine_cfg_req = {dut.u_engine3.cfg_req, dut.u_engine2.cfg_req, dut.u_engine1.cfg_req, dut.u_engine0.cfg_req};
  assign engine_bist_ready = {dut.u_engine3.bist_ready, dut.u_engine2.bist_ready, dut.u_engine1.bist_ready, dut.u_engine0.bist_ready};
  assign engine_bist_busy = {dut.u_engine3.bist_busy, dut.u_engine2.bist_busy, dut.u_engine1.bist_busy, dut.u_engine0.bist_busy};

  // checks armed once each domain has seen its reset
  bit core_armed = 1'b0;
  bit port_armed = 1'b0;
  bit tap_armed = 1'b0;
  int unknowns = 0;
  int checks = 0;

  task automatic report_unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("X at %0t: %s = %b", $time, name, value);
    end
  endtask

  // sample the core outputs half a cycle after each edge
  always @(negedge clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(smp_ready)) report_unknown("smpN_ready", 64'(smp_ready));
      if ($isunknown(sym_valid)) report_unknown("symN_valid", 64'(sym_valid));
      if ($isunknown(frm_ready)) report_unknown("frm_ready", 64'(frm_ready));
      if ($isunknown(engine_smp_ready)) report_unknown("u_engineN.smp_ready", 64'(engine_smp_ready));
      if ($isunknown(engine_sym_valid)) report_unknown("u_engineN.sym_valid", 64'(engine_sym_valid));
      if ($isunknown(engine_sts_valid)) report_unknown("u_engineN.sts_valid", 64'(engine_sts_valid));
      if ($isunknown(engine_cfg_req)) report_unknown("u_engineN.cfg_req", 64'(engine_cfg_req));
      if ($isunknown(engine_bist_ready)) report_unknown("u_engineN.bist_ready", 64'(engine_bist_ready));
      if ($isunknown(engine_bist_busy)) report_unknown("u_engineN.bist_busy", 64'(engine_bist_busy));
    end
  end

  always @(negedge reg_clk) begin
    if (port_armed) begin
      checks++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", 64'(reg_ack));
    end
  end

  // tdo_en changes on the falling edge of tck, so it is sampled on the rising one
  always @(posedge tck) begin
    if (tap_armed) begin
      checks++;
      if ($isunknown(tdo_en)) report_unknown("tdo_en", 64'(tdo_en));
    end
  end

  // hold each reset low for its minimum length
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (rst_cycles) @(posedge clk);
    #1 rst_n = 1'b1;
    core_armed = 1'b1;
  endtask

  task automatic port_reset();
    fork
      repeat (reg_rst_cycles) @(posedge reg_clk);
      repeat (reg_rst_core_cycles) @(posedge clk);
    join
    #1 reg_rst_n = 1'b1;
    port_armed = 1'b1;
  endtask

  task automatic tap_reset();
    tms = 1'b1;
    repeat (trst_periods) @(posedge tck);
    #1 trst_n = 1'b1;
    tap_armed = 1'b1;
  endtask

  // write one register through the four-phase port
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_wdata <= data;
    reg_we <= 1'b1;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // offer samples of context N on lane N, one context for each engine
  bit sampling = 1'b0;
  int sample_count = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sampling && smp_ready[lane] === 1'b1) begin
        sample_count++;
        smp_i[lane] <= 8'($urandom);
        smp_q[lane] <= 8'($urandom);
      end
    end
  end

  // hold the symbol lanes back now and then
  always @(posedge clk) begin
    if (sampling) begin
      sym_ready <= ($urandom % 8 == 0) ? 2'b00 : 2'b11;
    end
  end

  // count the symbols delivered
  int symbol_count = 0;

  always @(posedge clk) begin
    if (sym_valid[0] === 1'b1 && sym_ready[0] === 1'b1) symbol_count++;
    if (sym_valid[1] === 1'b1 && sym_ready[1] === 1'b1) symbol_count++;
  end

  initial begin
    $timeformat(-9, 1, " ns", 1);
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("reg_rst_cycles=%d", reg_rst_cycles));
    void'($value$plusargs("reg_rst_core_cycles=%d", reg_rst_core_cycles));
    void'($value$plusargs("trst_periods=%d", trst_periods));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    $display("fourstate: rst_n %0d clk cycles, reg_rst_n %0d reg_clk and %0d clk cycles, trst_n %0d tck periods",
             rst_cycles, reg_rst_cycles, reg_rst_core_cycles, trst_periods);

    // drive every input to a known idle value
    // The resets start unknown and fall at time 0, so that the asynchronous clears see an edge.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    smp_valid = '0;
    smp_i = '0;
    smp_q = '0;
    smp_ctx = '0;
    sym_ready = '1;
    frm_valid = 1'b0;
    frm_msg = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;

    // apply every reset from power-up
    $display("fourstate: power-up resets");
    fork
      core_reset();
      port_reset();
      tap_reset();
    join
    repeat (run_cycles / 4) @(posedge clk);

    // enable context 0 and send samples through engine 0
    $display("fourstate: traffic on every lane, contexts 0 to 3");
    for (int context_index = 0; context_index < 4; context_index++) begin
      register_write(12'h400 + 12'(context_index * 32), 32'h0002_4889);
      smp_ctx[context_index] = 4'(context_index);
    end
    @(posedge clk);
    sampling = 1'b1;
    smp_valid <= 4'b1111;
    repeat (run_cycles) @(posedge clk);

    // reset each domain alone while traffic runs
    $display("fourstate: rst_n alone");
    core_reset();
    repeat (run_cycles / 2) @(posedge clk);
    $display("fourstate: reg_rst_n alone");
    reg_rst_n = 1'b0;
    port_reset();
    repeat (run_cycles / 2) @(posedge clk);
    $display("fourstate: trst_n alone");
    trst_n = 1'b0;
    tap_reset();
    repeat (run_cycles / 4) @(posedge clk);

    $display("fourstate: %0d samples sent, %0d symbols delivered, %0d checks, %0d unknown",
             sample_count, symbol_count, checks, unknowns);
    if (unknowns != 0 || checks == 0) begin
      $error("FAIL fourstate: control outputs unknown after reset");
    end else begin
      $display("PASS fourstate");
    end
    $finish;
  end

endmodule

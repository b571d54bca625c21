// Top-level smoke test with the real engines

`timescale 1ps/1ps

module engine_smoke_tb;
  import ctr_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  always #3636 clk = ~clk;
  always #18518 reg_clk = ~reg_clk;
  always #25000 tck = ~tck;

  logic [3:0] smp_valid = '0;
  logic [3:0] smp_ready;
  logic [3:0][7:0] smp_i;
  logic [3:0][7:0] smp_q;
  logic [3:0][3:0] smp_ctx;
  logic [1:0] sym_valid;
  logic [1:0][9:0] sym_i;
  logic [1:0][9:0] sym_q;
  logic [1:0][3:0] sym_ctx;
  logic [1:0] sym_sof;
  logic [1:0] sym_pilot;
  logic frm_ready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic [19:0] scan_out;

  davos_ctr dut (
    .clk(clk), .rst_n(rst_n),
    .smp0_valid(smp_valid[0]), .smp0_ready(smp_ready[0]), .smp0_i(smp_i[0]), .smp0_q(smp_q[0]), .smp0_ctx(smp_ctx[0]),
    .smp1_valid(smp_valid[1]), .smp1_ready(smp_ready[1]), .smp1_i(smp_i[1]), .smp1_q(smp_q[1]), .smp1_ctx(smp_ctx[1]),
    .smp2_valid(smp_valid[2]), .smp2_ready(smp_ready[2]), .smp2_i(smp_i[2]), .smp2_q(smp_q[2]), .smp2_ctx(smp_ctx[2]),
    .smp3_valid(smp_valid[3]), .smp3_ready(smp_ready[3]), .smp3_i(smp_i[3]), .smp3_q(smp_q[3]), .smp3_ctx(smp_ctx[3]),
    .sym0_valid(sym_valid[0]), .sym0_ready(1'b1), .sym0_i(sym_i[0]), .sym0_q(sym_q[0]), .sym0_ctx(sym_ctx[0]),
    .sym0_sof(sym_sof[0]), .sym0_pilot(sym_pilot[0]),
    .sym1_valid(sym_valid[1]), .sym1_ready(1'b1), .sym1_i(sym_i[1]), .sym1_q(sym_q[1]), .sym1_ctx(sym_ctx[1]),
    .sym1_sof(sym_sof[1]), .sym1_pilot(sym_pilot[1]),
    .frm_valid(1'b0), .frm_ready(frm_ready), .frm_msg(12'd0),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL  %0t ps: %s", $time, text);
    errors++;
  endtask

  // QPSK-like samples, contexts 4L..4L+3 on lane L
  logic traffic = 1'b0;
  longint accepted = 0;
  int symbols [16];

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (smp_valid[lane] && smp_ready[lane])
        accepted++;
      if (!smp_valid[lane] || smp_ready[lane]) begin
        smp_valid[lane] <= traffic;
        smp_ctx[lane] <= 4'(4 * lane + $urandom_range(0, 3));
        smp_i[lane] <= $urandom_range(0, 1) ? 8'sd40 : -8'sd40;
        smp_q[lane] <= $urandom_range(0, 1) ? 8'sd40 : -8'sd40;
      end
    end
    for (int lane = 0; lane < 2; lane++)
      if (rst_n && sym_valid[lane])
        symbols[sym_ctx[lane]]++;
  end

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_shift(input logic ir, input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;

    tap_step(1'b1, 1'b0, out);
    if (ir)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  initial begin
    logic [31:0] got;
    logic [63:0] shifted;
    logic unused;
    int polls;
    longint start;

    // reset every domain
    $display("step: reset");
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);

    // enable every context with moderate gains
    $display("step: configuration");
    for (int g = 0; g < 16; g++) begin
      reg_access(1'b1, 12'h400 + 12'(32 * g), {11'd0, 4'd9, 4'd12, 4'd6, 4'd12, 4'd6, 1'b1}, got);
      reg_access(1'b1, 12'h404 + 12'(32 * g), {8'd40, 6'd0, 18'd1}, got);
    end

    // traffic through the engines
    $display("step: traffic");
    traffic = 1'b1;
    repeat (4000) @(posedge clk);
    start = accepted;
    repeat (20000) @(posedge clk);
    $display("lane throughput %.3f samples a cycle", real'(accepted - start) / 20000.0);
    for (int g = 0; g < 16; g++)
      if (g < 4 * ctr_pkg::CONTEXTS && symbols[g] == 0)
        fail($sformatf("no symbols from context %0d", g));
      else if (g >= 4 * ctr_pkg::CONTEXTS && symbols[g] != 0)
        fail($sformatf("symbols from context %0d, which does not exist", g));

    // RUNBIST through the TAP during traffic, polled through the register port
    $display("step: RUNBIST");
    tap_shift(1'b1, 4, 64'h7, shifted);
    polls = 0;
    do begin
      repeat (1000) @(posedge clk);
      reg_access(1'b0, 12'h010, '0, got);
      polls++;
    end while (!got[16] && polls < 40);
    $display("BIST_STATUS 0x%08h after %0d polls", got, polls);
    if (got !== 32'h0001_0000)
      fail("BIST did not pass");
    tap_shift(1'b0, 5, '0, shifted);
    if (shifted[4:0] !== 5'b00001)
      fail($sformatf("RUNBIST result 0x%02h", shifted[4:0]));
    tap_shift(1'b1, 4, 64'hf, shifted);

    // traffic again after BIST
    for (int g = 0; g < 16; g++)
      symbols[g] = 0;
    repeat (20000) @(posedge clk);
    for (int g = 0; g < 16; g++)
      if (g < 4 * ctr_pkg::CONTEXTS && symbols[g] == 0)
        fail($sformatf("no symbols from context %0d after BIST", g));
      else if (g >= 4 * ctr_pkg::CONTEXTS && symbols[g] != 0)
        fail($sformatf("symbols from context %0d after BIST, which does not exist", g));

    if (errors == 0)
      $display("PASS engine_smoke_tb");
    else
      $display("FAIL engine_smoke_tb: %0d errors", errors);
    $finish;
  end

endmodule

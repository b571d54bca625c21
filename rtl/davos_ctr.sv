// Davos-CTR top level

module davos_ctr
  import ctr_pkg::*;
(
  // core
  input  logic        clk,
  input  logic        rst_n,

  // sample lanes
  input  logic        smp0_valid,
  output logic        smp0_ready,
  input  logic [7:0]  smp0_i,
  input  logic [7:0]  smp0_q,
  input  logic [3:0]  smp0_ctx,
  input  logic        smp1_valid,
  output logic        smp1_ready,
  input  logic [7:0]  smp1_i,
  input  logic [7:0]  smp1_q,
  input  logic [3:0]  smp1_ctx,
  input  logic        smp2_valid,
  output logic        smp2_ready,
  input  logic [7:0]  smp2_i,
  input  logic [7:0]  smp2_q,
  input  logic [3:0]  smp2_ctx,
  input  logic        smp3_valid,
  output logic        smp3_ready,
  input  logic [7:0]  smp3_i,
  input  logic [7:0]  smp3_q,
  input  logic [3:0]  smp3_ctx,

  // symbol lanes
  output logic        sym0_valid,
  input  logic        sym0_ready,
  output logic [9:0]  sym0_i,
  output logic [9:0]  sym0_q,
  output logic [3:0]  sym0_ctx,
  output logic        sym0_sof,
  output logic        sym0_pilot,
  output logic        sym1_valid,
  input  logic        sym1_ready,
  output logic [9:0]  sym1_i,
  output logic [9:0]  sym1_q,
  output logic [3:0]  sym1_ctx,
  output logic        sym1_sof,
  output logic        sym1_pilot,

  // frame-start message
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [11:0] frm_msg,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in[19:16] feed the top's own chains, stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  localparam int TAG_BITS = 12;
  localparam int BEAT_BITS = 8;

  // reset synchronizers, bypassed in test mode
  logic core_rst_sync;
  logic core_rst_n;
  logic port_rst_sync;
  logic port_rst_n;
  logic cfg_rst_sync;
  logic cfg_rst_n;

  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_rst_sync)
  );

  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_port_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(1'b1),
    .q(port_rst_sync)
  );

  // The configuration registers sit in the core clock but belong to the register port reset. The reset is
  // sampled as data, so the words clear just after a clk edge and every read at one edge sees one value of them.
  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .RESET_FIRST(1'b0),
    .RESET_OUTPUT(1'b0)
  ) u_cfg_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(reg_rst_n),
    .q(cfg_rst_sync)
  );

  assign core_rst_n = test_mode ? rst_n : core_rst_sync;
  assign port_rst_n = test_mode ? reg_rst_n : port_rst_sync;
  assign cfg_rst_n = test_mode ? reg_rst_n : cfg_rst_sync;

  // engine-side nets
  logic [ENGINES-1:0] eng_smp_valid;
  logic [ENGINES-1:0][SAMPLE_W-1:0] eng_smp_i;
  logic [ENGINES-1:0][SAMPLE_W-1:0] eng_smp_q;
  logic [ENGINES-1:0][LCTX_W-1:0] eng_smp_ctx;
  logic [ENGINES-1:0][CONTEXTS-1:0] eng_smp_ready;
  logic [ENGINES-1:0] eng_frm_valid;
  logic [ENGINES-1:0][LCTX_W-1:0] eng_frm_ctx;
  logic [ENGINES-1:0][MODCOD_W-1:0] eng_frm_modcod;
  logic [ENGINES-1:0] eng_frm_short;
  logic [ENGINES-1:0] eng_frm_pilots;
  logic [ENGINES-1:0] eng_frm_lock;
  logic [ENGINES-1:0][TAG_BITS-1:0] eng_frm_tag;
  logic [ENGINES-1:0] eng_sym_valid;
  logic [ENGINES-1:0] eng_sym_ready;
  logic [ENGINES-1:0][SYMBOL_W-1:0] eng_sym_i;
  logic [ENGINES-1:0][SYMBOL_W-1:0] eng_sym_q;
  logic [ENGINES-1:0][LCTX_W-1:0] eng_sym_ctx;
  logic [ENGINES-1:0] eng_sym_sof;
  logic [ENGINES-1:0] eng_sym_pilot;
  logic [ENGINES-1:0] eng_cfg_req;
  logic [ENGINES-1:0][LCTX_W-1:0] eng_cfg_ctx;
  logic [ENGINES-1:0] eng_cfg_valid;
  logic [ENGINES-1:0][BEAT_BITS-1:0] eng_cfg_data;
  logic [ENGINES-1:0] eng_sts_valid;
  logic [ENGINES-1:0][LCTX_W-1:0] eng_sts_ctx;
  logic [ENGINES-1:0][BEAT_BITS-1:0] eng_sts_data;
  logic bist_req;
  logic [ENGINES-1:0] eng_bist_ready;
  logic bist_en;
  logic [2:0] bist_cmd;
  logic bist_go;
  logic [ENGINES-1:0] eng_bist_busy;
  logic [ENGINES-1:0][3:0] eng_bist_fail;
  logic [ENGINES-1:0][3:0] eng_scan_out;

  // engines
  ctr_engine u_engine0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(eng_scan_out[0]),
    .smp_valid(eng_smp_valid[0]),
    .smp_i(eng_smp_i[0]),
    .smp_q(eng_smp_q[0]),
    .smp_ctx(eng_smp_ctx[0]),
    .smp_ready(eng_smp_ready[0]),
    .frm_valid(eng_frm_valid[0]),
    .frm_ctx(eng_frm_ctx[0]),
    .frm_modcod(eng_frm_modcod[0]),
    .frm_short(eng_frm_short[0]),
    .frm_pilots(eng_frm_pilots[0]),
    .frm_lock(eng_frm_lock[0]),
    .frm_tag(eng_frm_tag[0]),
    .sym_valid(eng_sym_valid[0]),
    .sym_ready(eng_sym_ready[0]),
    .sym_i(eng_sym_i[0]),
    .sym_q(eng_sym_q[0]),
    .sym_ctx(eng_sym_ctx[0]),
    .sym_sof(eng_sym_sof[0]),
    .sym_pilot(eng_sym_pilot[0]),
    .cfg_req(eng_cfg_req[0]),
    .cfg_ctx(eng_cfg_ctx[0]),
    .cfg_valid(eng_cfg_valid[0]),
    .cfg_data(eng_cfg_data[0]),
    .sts_valid(eng_sts_valid[0]),
    .sts_ctx(eng_sts_ctx[0]),
    .sts_data(eng_sts_data[0]),
    .bist_req(bist_req),
    .bist_ready(eng_bist_ready[0]),
    .bist_en(bist_en),
    .bist_cmd(bist_cmd),
    .bist_go(bist_go),
    .bist_busy(eng_bist_busy[0]),
    .bist_fail(eng_bist_fail[0])
  );

  ctr_engine u_engine1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(eng_scan_out[1]),
    .smp_valid(eng_smp_valid[1]),
    .smp_i(eng_smp_i[1]),
    .smp_q(eng_smp_q[1]),
    .smp_ctx(eng_smp_ctx[1]),
    .smp_ready(eng_smp_ready[1]),
    .frm_valid(eng_frm_valid[1]),
    .frm_ctx(eng_frm_ctx[1]),
    .frm_modcod(eng_frm_modcod[1]),
    .frm_short(eng_frm_short[1]),
    .frm_pilots(eng_frm_pilots[1]),
    .frm_lock(eng_frm_lock[1]),
    .frm_tag(eng_frm_tag[1]),
    .sym_valid(eng_sym_valid[1]),
    .sym_ready(eng_sym_ready[1]),
    .sym_i(eng_sym_i[1]),
    .sym_q(eng_sym_q[1]),
    .sym_ctx(eng_sym_ctx[1]),
    .sym_sof(eng_sym_sof[1]),
    .sym_pilot(eng_sym_pilot[1]),
    .cfg_req(eng_cfg_req[1]),
    .cfg_ctx(eng_cfg_ctx[1]),
    .cfg_valid(eng_cfg_valid[1]),
    .cfg_data(eng_cfg_data[1]),
    .sts_valid(eng_sts_valid[1]),
    .sts_ctx(eng_sts_ctx[1]),
    .sts_data(eng_sts_data[1]),
    .bist_req(bist_req),
    .bist_ready(eng_bist_ready[1]),
    .bist_en(bist_en),
    .bist_cmd(bist_cmd),
    .bist_go(bist_go),
    .bist_busy(eng_bist_busy[1]),
    .bist_fail(eng_bist_fail[1])
  );

  ctr_engine u_engine2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(eng_scan_out[2]),
    .smp_valid(eng_smp_valid[2]),
    .smp_i(eng_smp_i[2]),
    .smp_q(eng_smp_q[2]),
    .smp_ctx(eng_smp_ctx[2]),
    .smp_ready(eng_smp_ready[2]),
    .frm_valid(eng_frm_valid[2]),
    .frm_ctx(eng_frm_ctx[2]),
    .frm_modcod(eng_frm_modcod[2]),
    .frm_short(eng_frm_short[2]),
    .frm_pilots(eng_frm_pilots[2]),
    .frm_lock(eng_frm_lock[2]),
    .frm_tag(eng_frm_tag[2]),
    .sym_valid(eng_sym_valid[2]),
    .sym_ready(eng_sym_ready[2]),
    .sym_i(eng_sym_i[2]),
    .sym_q(eng_sym_q[2]),
    .sym_ctx(eng_sym_ctx[2]),
    .sym_sof(eng_sym_sof[2]),
    .sym_pilot(eng_sym_pilot[2]),
    .cfg_req(eng_cfg_req[2]),
    .cfg_ctx(eng_cfg_ctx[2]),
    .cfg_valid(eng_cfg_valid[2]),
    .cfg_data(eng_cfg_data[2]),
    .sts_valid(eng_sts_valid[2]),
    .sts_ctx(eng_sts_ctx[2]),
    .sts_data(eng_sts_data[2]),
    .bist_req(bist_req),
    .bist_ready(eng_bist_ready[2]),
    .bist_en(bist_en),
    .bist_cmd(bist_cmd),
    .bist_go(bist_go),
    .bist_busy(eng_bist_busy[2]),
    .bist_fail(eng_bist_fail[2])
  );

  ctr_engine u_engine3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(eng_scan_out[3]),
    .smp_valid(eng_smp_valid[3]),
    .smp_i(eng_smp_i[3]),
    .smp_q(eng_smp_q[3]),
    .smp_ctx(eng_smp_ctx[3]),
    .smp_ready(eng_smp_ready[3]),
    .frm_valid(eng_frm_valid[3]),
    .frm_ctx(eng_frm_ctx[3]),
    .frm_modcod(eng_frm_modcod[3]),
    .frm_short(eng_frm_short[3]),
    .frm_pilots(eng_frm_pilots[3]),
    .frm_lock(eng_frm_lock[3]),
    .frm_tag(eng_frm_tag[3]),
    .sym_valid(eng_sym_valid[3]),
    .sym_ready(eng_sym_ready[3]),
    .sym_i(eng_sym_i[3]),
    .sym_q(eng_sym_q[3]),
    .sym_ctx(eng_sym_ctx[3]),
    .sym_sof(eng_sym_sof[3]),
    .sym_pilot(eng_sym_pilot[3]),
    .cfg_req(eng_cfg_req[3]),
    .cfg_ctx(eng_cfg_ctx[3]),
    .cfg_valid(eng_cfg_valid[3]),
    .cfg_data(eng_cfg_data[3]),
    .sts_valid(eng_sts_valid[3]),
    .sts_ctx(eng_sts_ctx[3]),
    .sts_data(eng_sts_data[3]),
    .bist_req(bist_req),
    .bist_ready(eng_bist_ready[3]),
    .bist_en(bist_en),
    .bist_cmd(bist_cmd),
    .bist_go(bist_go),
    .bist_busy(eng_bist_busy[3]),
    .bist_fail(eng_bist_fail[3])
  );

  // The top's own four chains are stitched in the layout.
  assign scan_out = {4'b0000, eng_scan_out[3], eng_scan_out[2], eng_scan_out[1], eng_scan_out[0]};

  // BIST control
  logic bist_hold;
  logic symbol_lanes_idle;
  logic bist_done;
  logic [4*ENGINES-1:0] bist_fail;
  logic tap_bist_run;
  logic bist_run;
  logic [ENGINES-1:0] bist_result;
  logic [ENGINES:0] tap_result;
  logic tap_done;

  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_bist_run_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(tap_bist_run),
    .q(bist_run)
  );

  // see a register port reset as a level in the core clock
  logic port_running;

  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_port_running_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(cfg_rst_sync),
    .q(port_running)
  );

  ctr_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(bist_run),
    .abort(~port_running),
    .lanes_idle(symbol_lanes_idle),
    .bist_req(bist_req),
    .bist_ready(eng_bist_ready),
    .bist_en(bist_en),
    .bist_cmd(bist_cmd),
    .bist_go(bist_go),
    .bist_busy(eng_bist_busy),
    .bist_fail(eng_bist_fail),
    .hold(bist_hold),
    .done(bist_done),
    .fail(bist_fail),
    .result(bist_result)
  );

  // return the result to the TAP, data held while done crosses
  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_bist_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(tap_done)
  );

  // The fail flags come from the copy that changes only as done rises and that no reset clears, so
  // a capture reads either done = 0 or done with the fail flags of the run that set it. After rst_n,
  // the last result shows until the synchronized done falls.
  always_comb begin
    tap_result[0] = tap_done;
    for (int e = 0; e < ENGINES; e++)
      tap_result[e + 1] = tap_done & bist_result[e];
  end

  ctr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_run(tap_bist_run),
    .bist_result(tap_result)
  );

  // sample lanes
  logic [2:0] sample_drops;
  logic [ENGINES*CONTEXTS-1:0] context_enable;
  logic [ENGINES*CONTEXTS-1:0] lane_enable;

  // The enables clear asynchronously with the register port reset, so they are synchronized
  // before they steer the lanes. The first stage clears with the configuration, and the output
  // stage passes that on at the next clk edge, so the lanes close one edge after the reset falls
  // and every lane decision in a cycle sees one value. Neither stage takes the core reset, which
  // keeps the enables valid through it, so the lanes can open as soon as it ends.
  ctr_sync #(
    .WIDTH(ENGINES * CONTEXTS),
    .RESET_VALUE('0),
    .RESET_OUTPUT(1'b0)
  ) u_enable_sync (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .d(context_enable),
    .q(lane_enable)
  );

  ctr_lane_dispatch u_lane_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(bist_hold),
    .context_enable(lane_enable),
    .lane_valid({smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .lane_ready({smp3_ready, smp2_ready, smp1_ready, smp0_ready}),
    .lane_i({smp3_i, smp2_i, smp1_i, smp0_i}),
    .lane_q({smp3_q, smp2_q, smp1_q, smp0_q}),
    .lane_ctx({smp3_ctx, smp2_ctx, smp1_ctx, smp0_ctx}),
    .smp_valid(eng_smp_valid),
    .smp_i(eng_smp_i),
    .smp_q(eng_smp_q),
    .smp_ctx(eng_smp_ctx),
    .smp_ready(eng_smp_ready),
    .drop_count(sample_drops)
  );

  // symbol lanes
  logic [1:0] lane_valid;
  logic [1:0] lane_ready;
  logic [1:0][SYMBOL_W-1:0] lane_i;
  logic [1:0][SYMBOL_W-1:0] lane_q;
  logic [1:0][GCTX_W-1:0] lane_ctx;
  logic [1:0] lane_sof;
  logic [1:0] lane_pilot;

  ctr_symbol_arbiter u_symbol_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sym_valid(eng_sym_valid),
    .sym_i(eng_sym_i),
    .sym_q(eng_sym_q),
    .sym_ctx(eng_sym_ctx),
    .sym_sof(eng_sym_sof),
    .sym_pilot(eng_sym_pilot),
    .sym_ready(eng_sym_ready),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_i(lane_i),
    .lane_q(lane_q),
    .lane_ctx(lane_ctx),
    .lane_sof(lane_sof),
    .lane_pilot(lane_pilot),
    .idle(symbol_lanes_idle)
  );

  assign lane_ready = {sym1_ready, sym0_ready};
  assign sym0_valid = lane_valid[0];
  assign sym0_i = lane_i[0];
  assign sym0_q = lane_q[0];
  assign sym0_ctx = lane_ctx[0];
  assign sym0_sof = lane_sof[0];
  assign sym0_pilot = lane_pilot[0];
  assign sym1_valid = lane_valid[1];
  assign sym1_i = lane_i[1];
  assign sym1_q = lane_q[1];
  assign sym1_ctx = lane_ctx[1];
  assign sym1_sof = lane_sof[1];
  assign sym1_pilot = lane_pilot[1];

  // frame-start messages
  logic message_drop;

  ctr_frame_dispatch u_frame_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(bist_hold),
    .clear_counts(bist_hold),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_msg(frm_msg),
    .symbol_taken(lane_valid & lane_ready),
    .symbol_ctx(lane_ctx),
    .eng_frm_valid(eng_frm_valid),
    .eng_frm_ctx(eng_frm_ctx),
    .eng_frm_modcod(eng_frm_modcod),
    .eng_frm_short(eng_frm_short),
    .eng_frm_pilots(eng_frm_pilots),
    .eng_frm_lock(eng_frm_lock),
    .eng_frm_tag(eng_frm_tag),
    .drop(message_drop)
  );

  // register port and register file
  logic access_valid;
  logic access_we;
  logic [REG_ADDR_W-1:2] access_addr;
  logic [REG_DATA_W-1:0] access_wdata;
  logic access_done;
  logic [REG_DATA_W-1:0] access_rdata;

  ctr_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  ctr_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .sample_drops(sample_drops),
    .message_drop(message_drop),
    .bist_running(bist_hold),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .context_enable(context_enable),
    .cfg_req(eng_cfg_req),
    .cfg_ctx(eng_cfg_ctx),
    .cfg_valid(eng_cfg_valid),
    .cfg_data(eng_cfg_data),
    .sts_valid(eng_sts_valid),
    .sts_ctx(eng_sts_ctx),
    .sts_data(eng_sts_data)
  );

endmodule

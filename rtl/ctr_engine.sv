// Recovery engine

module ctr_engine
  import ctr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // test controls
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // samples
  input  logic                smp_valid,
  input  logic [SAMPLE_W-1:0] smp_i,
  input  logic [SAMPLE_W-1:0] smp_q,
  input  logic [LCTX_W-1:0]   smp_ctx,
  output logic [CONTEXTS-1:0] smp_ready,

  // frame-start messages
  input  logic                frm_valid,
  input  logic [LCTX_W-1:0]   frm_ctx,
  input  logic [4:0]          frm_modcod,
  input  logic                frm_short,
  input  logic                frm_pilots,
  input  logic                frm_lock,
  input  logic [11:0]         frm_tag,

  // symbols
  output logic                sym_valid,
  input  logic                sym_ready,
  output logic [SYMBOL_W-1:0] sym_i,
  output logic [SYMBOL_W-1:0] sym_q,
  output logic [LCTX_W-1:0]   sym_ctx,
  output logic                sym_sof,
  output logic                sym_pilot,

  // configuration
  output logic                cfg_req,
  output logic [LCTX_W-1:0]   cfg_ctx,
  input  logic                cfg_valid,
  input  logic [7:0]          cfg_data,

  // status
  output logic                sts_valid,
  output logic [LCTX_W-1:0]   sts_ctx,
  output logic [7:0]          sts_data,

  // memory test
  input  logic                bist_req,
  output logic                bist_ready,
  input  logic                bist_en,
  input  logic [2:0]          bist_cmd,
  input  logic                bist_go,
  output logic                bist_busy,
  output logic [3:0]          bist_fail
);

  logic rst_sync_n;
  logic core_rst_n;
  logic datapath_clk;
  logic datapath_enable;
  logic datapath_clocked;

  // input pin registers
  logic                smp_valid_r;
  logic [SAMPLE_W-1:0] smp_i_r;
  logic [SAMPLE_W-1:0] smp_q_r;
  logic [LCTX_W-1:0]   smp_ctx_r;
  logic                frm_valid_r;
  logic [LCTX_W-1:0]   frm_ctx_r;
  logic [4:0]          frm_modcod_r;
  logic                frm_short_r;
  logic                frm_pilots_r;
  logic                frm_lock_r;
  logic [11:0]         frm_tag_r;
  logic                sym_ready_r;
  logic                cfg_valid_r;
  logic [7:0]          cfg_data_r;
  logic                bist_req_r;
  logic                bist_en_r;
  logic [2:0]          bist_cmd_r;
  logic                bist_go_r;

  // burst buffer
  logic [CONTEXTS-1:0] smp_room;
  logic [CONTEXTS-1:0] slot_ready;
  logic                burst_start;
  logic [LCTX_W-1:0]   burst_ctx;
  logic                reading;
  logic                first_waiting;
  logic                first_allow;
  logic                buffer_clear;
  logic                buffer_empty;
  logic                farrow_valid;
  logic [SAMPLE_W-1:0] farrow_i;
  logic [SAMPLE_W-1:0] farrow_q;
  logic                farrow_first;
  logic                farrow_last;

  // timing path
  logic                hold;
  logic [LCTX_W-1:0]   t_ctx;
  logic [7:0]          t_cfg;
  logic [TSTATE_W-1:0] t_state_in;
  logic [TSTATE_W-1:0] t_state_out;
  logic                t_sym_valid;
  logic [11:0]         t_sym_i;
  logic [11:0]         t_sym_q;
  logic [LCTX_W-1:0]   t_sym_ctx;
  logic                c_swap;
  logic                c_swap_next;
  logic                c_last;
  logic                t_busy;

  // carrier path
  logic [LCTX_W-1:0]   c_ctx;
  logic [38:0]         c_cfg;
  logic [CSTATE_W-1:0] c_state_in;
  logic [CSTATE_W-1:0] c_state_out;
  logic [CONTEXTS-1:0] fresh_clear;
  logic                c_out_valid;
  logic [SYMBOL_W-1:0] c_out_i;
  logic [SYMBOL_W-1:0] c_out_q;
  logic                c_out_sof;
  logic                c_out_pilot;
  logic [LCTX_W-1:0]   c_out_ctx;
  logic                c_sts_valid;
  logic [LCTX_W-1:0]   c_sts_ctx;
  logic [7:0]          c_sts_data;
  logic                c_busy;

  // symbol buffer
  logic [8:0] sym_free;
  logic       sym_empty;

  // memory test
  logic        mem_bist_en;
  logic        mem_quiet;
  logic        dual_write;
  logic        dual_read;
  logic [7:0]  dual_addr;
  logic        dual_data;
  logic        single_men;
  logic        single_wen;
  logic        single_ren;
  logic [5:0]  single_addr;
  logic        single_data;
  logic [31:0] burst0_rdata;
  logic [31:0] burst1_rdata;
  logic [63:0] state_rdata;
  logic [31:0] symbol_rdata;
  logic        bist_ready_next;
  logic        bist_busy_next;

  // leave scan to the layout, which stitches the chains
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // synchronize the reset release
  // In test mode the raw reset is used, so scan controls every reset.
  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(rst_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : rst_sync_n;

  // register the input pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid_r <= 1'b0;
      frm_valid_r <= 1'b0;
      sym_ready_r <= 1'b0;
      cfg_valid_r <= 1'b0;
      bist_req_r <= 1'b0;
      bist_en_r <= 1'b0;
      bist_go_r <= 1'b0;
    end else begin
      smp_valid_r <= smp_valid;
      frm_valid_r <= frm_valid;
      sym_ready_r <= sym_ready;
      cfg_valid_r <= cfg_valid;
      bist_req_r <= bist_req;
      bist_en_r <= bist_en;
      bist_go_r <= bist_go;
    end
  end

  always_ff @(posedge clk) begin
    smp_i_r <= smp_i;
    smp_q_r <= smp_q;
    smp_ctx_r <= smp_ctx;
    frm_ctx_r <= frm_ctx;
    frm_modcod_r <= frm_modcod;
    frm_short_r <= frm_short;
    frm_pilots_r <= frm_pilots;
    frm_lock_r <= frm_lock;
    frm_tag_r <= frm_tag;
    cfg_data_r <= cfg_data;
    bist_cmd_r <= bist_cmd;
  end

  // register the output pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_ready <= '0;
      sts_valid <= 1'b0;
      sts_ctx <= '0;
      sts_data <= '0;
      bist_ready <= 1'b0;
      bist_busy <= 1'b0;
    end else begin
      smp_ready <= smp_room & {CONTEXTS{!bist_req_r}};
      sts_valid <= c_sts_valid && datapath_clocked;
      sts_ctx <= c_sts_ctx;
      sts_data <= c_sts_data;
      bist_ready <= bist_ready_next;
      bist_busy <= bist_busy_next;
    end
  end

  // gate the datapath clock between bursts
  // Outputs of the gated paths are taken only after a clocked cycle, so a stopped
  // clock never repeats a pulse into the free-running logic.
  assign datapath_enable = reading || !buffer_empty || farrow_valid || t_busy || c_busy || bist_en_r;

  ctr_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_en(scan_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_clocked <= 1'b0;
    end else begin
      datapath_clocked <= datapath_enable || scan_en;
    end
  end

  // burst buffer
  ctr_burst_buffer u_burst_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid_r),
    .smp_i(smp_i_r),
    .smp_q(smp_q_r),
    .smp_ctx(smp_ctx_r),
    .smp_room(smp_room),
    .slot_ready(slot_ready),
    .start(burst_start),
    .start_ctx(burst_ctx),
    .reading(reading),
    .first_waiting(first_waiting),
    .first_allow(first_allow),
    .clear(buffer_clear),
    .hold(hold),
    .out_valid(farrow_valid),
    .out_i(farrow_i),
    .out_q(farrow_q),
    .out_first(farrow_first),
    .out_last(farrow_last),
    .empty(buffer_empty),
    .mem_quiet(mem_quiet),
    .mem_bist_en(mem_bist_en),
    .dual_write(dual_write),
    .dual_read(dual_read),
    .dual_addr(dual_addr),
    .dual_data(dual_data),
    .burst0_rdata(burst0_rdata),
    .burst1_rdata(burst1_rdata)
  );

  // context controller
  ctr_context_ctrl u_context_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_ready(slot_ready),
    .reading(reading),
    .first_waiting(first_waiting),
    .buffer_empty(buffer_empty),
    .start(burst_start),
    .start_ctx(burst_ctx),
    .first_allow(first_allow),
    .clear(buffer_clear),
    .in_valid(farrow_valid),
    .in_first(farrow_first),
    .in_last(farrow_last),
    .t_ctx(t_ctx),
    .t_cfg(t_cfg),
    .t_state_in(t_state_in),
    .t_state_out(t_state_out),
    .t_sym_valid(t_sym_valid && datapath_clocked),
    .t_busy(t_busy),
    .c_swap(c_swap && datapath_clocked),
    .c_swap_next(c_swap_next),
    .c_ctx(c_ctx),
    .c_cfg(c_cfg),
    .c_state_in(c_state_in),
    .c_state_out(c_state_out),
    .c_out_valid(c_out_valid && datapath_clocked),
    .c_busy(c_busy),
    .fresh_clear(fresh_clear),
    .sym_free(sym_free),
    .sym_empty(sym_empty),
    .cfg_req(cfg_req),
    .cfg_ctx(cfg_ctx),
    .cfg_valid(cfg_valid_r),
    .cfg_data(cfg_data_r),
    .bist_req(bist_req_r),
    .bist_ready(bist_ready_next),
    .mem_quiet(mem_quiet),
    .mem_bist_en(mem_bist_en),
    .single_men(single_men),
    .single_wen(single_wen),
    .single_ren(single_ren),
    .single_addr(single_addr),
    .single_data(single_data),
    .state_rdata(state_rdata)
  );

  // timing recovery
  ctr_timing_path u_timing_path (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .in_valid(farrow_valid),
    .in_first(farrow_first),
    .in_last(farrow_last),
    .in_i(farrow_i),
    .in_q(farrow_q),
    .hold(hold),
    .ctx_in(t_ctx),
    .cfg_in(t_cfg),
    .state_in(t_state_in),
    .state_out(t_state_out),
    .sym_valid(t_sym_valid),
    .sym_i(t_sym_i),
    .sym_q(t_sym_q),
    .sym_ctx(t_sym_ctx),
    .c_swap(c_swap),
    .c_swap_next(c_swap_next),
    .c_last(c_last),
    .busy(t_busy)
  );

  // carrier recovery
  ctr_carrier_path u_carrier_path (
    .clk(datapath_clk),
    .free_clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sym_valid(t_sym_valid),
    .sym_i(t_sym_i),
    .sym_q(t_sym_q),
    .sym_ctx(t_sym_ctx),
    .c_swap(c_swap),
    .c_swap_next(c_swap_next),
    .c_last(c_last),
    .ctx_in(c_ctx),
    .cfg_in(c_cfg),
    .state_in(c_state_in),
    .state_out(c_state_out),
    .fresh_clear(fresh_clear),
    .frm_valid(frm_valid_r),
    .frm_ctx(frm_ctx_r),
    .frm_modcod(frm_modcod_r),
    .frm_short(frm_short_r),
    .frm_pilots(frm_pilots_r),
    .frm_lock(frm_lock_r),
    .frm_tag(frm_tag_r),
    .out_valid(c_out_valid),
    .out_i(c_out_i),
    .out_q(c_out_q),
    .out_sof(c_out_sof),
    .out_pilot(c_out_pilot),
    .out_ctx(c_out_ctx),
    .sts_valid(c_sts_valid),
    .sts_ctx(c_sts_ctx),
    .sts_data(c_sts_data),
    .busy(c_busy)
  );

  // symbol buffer
  ctr_symbol_buffer u_symbol_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(c_out_valid && datapath_clocked),
    .in_i(c_out_i),
    .in_q(c_out_q),
    .in_sof(c_out_sof),
    .in_pilot(c_out_pilot),
    .in_ctx(c_out_ctx),
    .sym_ready(sym_ready_r),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_sof(sym_sof),
    .sym_pilot(sym_pilot),
    .sym_ctx(sym_ctx),
    .free_entries(sym_free),
    .empty(sym_empty),
    .mem_quiet(mem_quiet),
    .mem_bist_en(mem_bist_en),
    .dual_write(dual_write),
    .dual_read(dual_read),
    .dual_addr(dual_addr),
    .dual_data(dual_data),
    .symbol_rdata(symbol_rdata)
  );

  // memory test collar
  ctr_engine_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en_r),
    .bist_cmd(bist_cmd_r),
    .bist_go(bist_go_r),
    .bist_busy(bist_busy_next),
    .bist_fail(bist_fail),
    .mem_bist_en(mem_bist_en),
    .mem_quiet(mem_quiet),
    .dual_write(dual_write),
    .dual_read(dual_read),
    .dual_addr(dual_addr),
    .dual_data(dual_data),
    .single_men(single_men),
    .single_wen(single_wen),
    .single_ren(single_ren),
    .single_addr(single_addr),
    .single_data(single_data),
    .burst0_rdata(burst0_rdata),
    .burst1_rdata(burst1_rdata),
    .state_rdata(state_rdata),
    .symbol_rdata(symbol_rdata)
  );

endmodule

// Register file

module ctr_regfile
  import ctr_pkg::*;
#(
  parameter int CFG_BEAT_COUNT = 6,
  parameter int BEAT_W = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_rst_n,
  input  logic                                 scan_en,

  // access from the register port
  input  logic                                 access_valid,
  input  logic                                 access_we,
  input  logic [REG_ADDR_W-1:2]                access_addr,
  // bits 23:21 belong to no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0]                access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 access_done,
  output logic [REG_DATA_W-1:0]                access_rdata,

  // event counts and BIST result
  input  logic [2:0]                           sample_drops,
  input  logic                                 message_drop,
  input  logic                                 bist_running,
  input  logic                                 bist_done,
  input  logic [4*ENGINES-1:0]                 bist_fail,

  // per-context enables for the lanes
  output logic [ENGINES*CONTEXTS-1:0]          context_enable,

  // engine configuration ports
  input  logic [ENGINES-1:0]                   cfg_req,
  input  logic [ENGINES-1:0][LCTX_W-1:0]       cfg_ctx,
  output logic [ENGINES-1:0]                   cfg_valid,
  output logic [ENGINES-1:0][BEAT_W-1:0]       cfg_data,

  // engine status ports
  input  logic [ENGINES-1:0]                   sts_valid,
  input  logic [ENGINES-1:0][LCTX_W-1:0]       sts_ctx,
  input  logic [ENGINES-1:0][BEAT_W-1:0]       sts_data
);

  localparam int TOTAL = ENGINES * CONTEXTS;
  localparam int LOOP_W = 21;
  localparam int CFG_BITS = CFG_BEAT_COUNT * BEAT_W;
  localparam int BEAT_CNT_W = $clog2(CFG_BEAT_COUNT);

  // word offsets
  localparam logic [2:0] GLOBAL_ID = 3'd0;
  localparam logic [2:0] GLOBAL_CONTROL = 3'd1;
  localparam logic [2:0] GLOBAL_SAMPLE_DROPS = 3'd2;
  localparam logic [2:0] GLOBAL_MESSAGE_DROPS = 3'd3;
  localparam logic [2:0] GLOBAL_BIST = 3'd4;
  localparam logic [2:0] GLOBAL_MER_SUM = 3'd5;
  localparam logic [2:0] CONTEXT_LOOP = 3'd0;
  localparam logic [2:0] CONTEXT_FRAME = 3'd1;
  localparam logic [2:0] CONTEXT_EVENTS = 3'd3;
  localparam logic [2:0] CONTEXT_MER_COUNT = 3'd4;

  logic global_space;
  logic context_space;
  logic [2:0] word;
  logic [GCTX_W-1:0] ctx;
  logic write;
  logic clear;
  logic events_close;
  logic window_close;
  logic [31:0] sample_drop_count;
  logic [31:0] message_drop_count;
  logic [LOOP_W-1:0] loop_word [TOTAL];
  logic [17:0] scramble_start [TOTAL];
  logic [7:0] lock_threshold [TOTAL];
  logic [REG_DATA_W-1:0] stats_data;
  logic [31:0] window_sum;

  // decode the address
  assign global_space = access_addr[11:5] == 7'b000_0000;
  assign context_space = access_addr[11:9] == 3'b010;
  assign word = access_addr[4:2];
  assign ctx = access_addr[8:5];

  // context numbers past the last context read as zero and take no writes
  logic ctx_known;
  logic [GCTX_W-1:0] ctx_index;

  assign ctx_known = 32'(ctx) < TOTAL;
  assign ctx_index = ctx_known ? ctx : '0;
  assign write = access_valid & access_we;
  assign clear = write & global_space & (word == GLOBAL_CONTROL) & access_wdata[0];
  assign events_close = access_valid & ~access_we & context_space & (word == CONTEXT_EVENTS);
  assign window_close = access_valid & ~access_we & context_space & (word == CONTEXT_MER_COUNT);

  // context configuration banks, each behind its own gate
  for (genvar g = 0; g < TOTAL; g++) begin : g_context
    logic loop_write;
    logic frame_write;
    logic loop_clk;
    logic frame_clk;
    logic [LOOP_W-1:0] loop_bank;
    logic [17:0] scramble_bank;
    logic [7:0] threshold_bank;

    assign loop_write = write & context_space & (32'(ctx) == g) & (word == CONTEXT_LOOP);
    assign frame_write = write & context_space & (32'(ctx) == g) & (word == CONTEXT_FRAME);

    ctr_clock_gate u_loop_gate (
      .clk(clk),
      .enable(loop_write),
      .test_en(scan_en),
      .gated_clk(loop_clk)
    );

    ctr_clock_gate u_frame_gate (
      .clk(clk),
      .enable(frame_write),
      .test_en(scan_en),
      .gated_clk(frame_clk)
    );

    always_ff @(posedge loop_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n)
        loop_bank <= '0;
      else
        loop_bank <= access_wdata[LOOP_W-1:0];
    end

    always_ff @(posedge frame_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        scramble_bank <= '0;
        threshold_bank <= '0;
      end else begin
        scramble_bank <= access_wdata[17:0];
        threshold_bank <= access_wdata[31:24];
      end
    end

    assign loop_word[g] = loop_bank;
    assign scramble_start[g] = scramble_bank;
    assign lock_threshold[g] = threshold_bank;
    assign context_enable[g] = loop_bank[0];
  end

  // count dropped samples and messages, saturating, a cycle after the drop
  logic [2:0] sample_drops_late;
  logic message_drop_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_drops_late <= '0;
      message_drop_late <= 1'b0;
      sample_drop_count <= '0;
      message_drop_count <= '0;
    end else begin
      sample_drops_late <= sample_drops;
      message_drop_late <= message_drop;
      if (clear) begin
        sample_drop_count <= '0;
        message_drop_count <= '0;
      end else begin
        logic [32:0] samples_next;

        samples_next = {1'b0, sample_drop_count} + 33'(sample_drops_late);
        sample_drop_count <= samples_next[32] ? '1 : samples_next[31:0];
        if (message_drop_late && message_drop_count != '1)
          message_drop_count <= message_drop_count + 1'b1;
      end
    end
  end

  // statistics
  ctr_stats u_stats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sts_valid(sts_valid),
    .sts_ctx(sts_ctx),
    .sts_data(sts_data),
    .read_ctx(ctx),
    .read_word(word),
    .events_close(events_close),
    .window_close(window_close),
    .read_data(stats_data),
    .window_sum_data(window_sum)
  );

  // read data, one cycle after the access
  // The completion has no reset, so it changes only at clk edges: the register port's read data and its
  // acknowledge, which both load from it, then always agree, even when rst_n falls at that edge. rst_n clears
  // access_valid, so the completion is 0 from the second edge of the reset on, and the acknowledge, which rst_n
  // clears, stays 0 until the reset ends.
  always_ff @(posedge clk) begin
    access_done <= access_valid;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= '0;
      if (global_space) begin
        case (word)
          GLOBAL_ID: access_rdata <= IDCODE_VALUE;
          GLOBAL_SAMPLE_DROPS: access_rdata <= sample_drop_count;
          GLOBAL_MESSAGE_DROPS: access_rdata <= message_drop_count;
          GLOBAL_BIST: access_rdata <= {14'd0, bist_running, bist_done, bist_fail};
          GLOBAL_MER_SUM: access_rdata <= window_sum;
          default: access_rdata <= '0;
        endcase
      end else if (context_space) begin
        case (word)
          CONTEXT_LOOP: access_rdata <= ctx_known ? {11'd0, loop_word[ctx_index]} : '0;
          CONTEXT_FRAME: access_rdata <= ctx_known ? {lock_threshold[ctx_index], 6'd0, scramble_start[ctx_index]} : '0;
          default: access_rdata <= stats_data;
        endcase
      end
    end
  end

  // answer configuration requests in beats
  logic [ENGINES-1:0] request_pin;
  logic [ENGINES-1:0][LCTX_W-1:0] request_ctx;
  logic [ENGINES-1:0][CFG_BITS-BEAT_W-1:0] beats_left_data;
  logic [ENGINES-1:0][BEAT_CNT_W-1:0] beats_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pin <= '0;
      cfg_valid <= '0;
      beats_left <= '0;
    end else begin
      request_pin <= cfg_req;
      for (int e = 0; e < ENGINES; e++) begin
        if (request_pin[e]) begin
          cfg_valid[e] <= 1'b1;
          beats_left[e] <= BEAT_CNT_W'(CFG_BEAT_COUNT - 1);
        end else if (beats_left[e] != '0) begin
          cfg_valid[e] <= 1'b1;
          beats_left[e] <= beats_left[e] - 1'b1;
        end else begin
          cfg_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    request_ctx <= cfg_ctx;
    for (int e = 0; e < ENGINES; e++) begin
      logic [CFG_BITS-1:0] snapshot;

      snapshot = '0;
      for (int c = 0; c < CONTEXTS; c++)
        if (32'(request_ctx[e]) == c)
          snapshot = CFG_BITS'({1'b0, lock_threshold[c * ENGINES + e], scramble_start[c * ENGINES + e],
                                loop_word[c * ENGINES + e]});
      if (request_pin[e]) begin
        cfg_data[e] <= snapshot[BEAT_W-1:0];
        beats_left_data[e] <= snapshot[CFG_BITS-1:BEAT_W];
      end else if (beats_left[e] != '0) begin
        cfg_data[e] <= beats_left_data[e][BEAT_W-1:0];
        beats_left_data[e] <= beats_left_data[e] >> BEAT_W;
      end
    end
  end

endmodule

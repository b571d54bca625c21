// Symbol lane arbiter

module ctr_symbol_arbiter
  import ctr_pkg::*;
#(
  parameter int LANES = 2,
  parameter int DEPTH = 10,
  parameter int SLACK = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // engine symbol ports
  input  logic [ENGINES-1:0]                   sym_valid,
  input  logic [ENGINES-1:0][SYMBOL_W-1:0]     sym_i,
  input  logic [ENGINES-1:0][SYMBOL_W-1:0]     sym_q,
  input  logic [ENGINES-1:0][LCTX_W-1:0]       sym_ctx,
  input  logic [ENGINES-1:0]                   sym_sof,
  input  logic [ENGINES-1:0]                   sym_pilot,
  output logic [ENGINES-1:0]                   sym_ready,

  // symbol lanes
  output logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0]                     lane_ready,
  output logic [LANES-1:0][SYMBOL_W-1:0]       lane_i,
  output logic [LANES-1:0][SYMBOL_W-1:0]       lane_q,
  output logic [LANES-1:0][GCTX_W-1:0]         lane_ctx,
  output logic [LANES-1:0]                     lane_sof,
  output logic [LANES-1:0]                     lane_pilot,

  // nothing held between the engine pins and the lanes
  output logic                                 idle
);

  localparam int ENTRY_W = 2 + LCTX_W + 2 * SYMBOL_W;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PER_LANE = ENGINES / LANES;
  localparam int SOURCE_W = $clog2(PER_LANE);

  logic [ENGINES-1:0] pin_valid;
  logic [ENGINES-1:0][ENTRY_W-1:0] pin_entry;

  logic [ENTRY_W-1:0] entry [ENGINES][DEPTH];
  logic [PTR_W-1:0] write_ptr [ENGINES];
  logic [PTR_W-1:0] read_ptr [ENGINES];
  logic [COUNT_W-1:0] count [ENGINES];
  logic [COUNT_W-1:0] count_next [ENGINES];
  logic [ENGINES-1:0] pop;

  logic [LANES-1:0] load;
  logic [LANES-1:0] out_free;
  logic [LANES-1:0] skid_valid;
  logic [LANES-1:0] skid_sof;
  logic [LANES-1:0] skid_pilot;
  logic [LANES-1:0][GCTX_W-1:0] skid_ctx;
  logic [LANES-1:0][SYMBOL_W-1:0] skid_i;
  logic [LANES-1:0][SYMBOL_W-1:0] skid_q;
  logic [LANES-1:0] head_sof;
  logic [LANES-1:0] head_pilot;
  logic [LANES-1:0][GCTX_W-1:0] head_ctx;
  logic [LANES-1:0][SYMBOL_W-1:0] head_i;
  logic [LANES-1:0][SYMBOL_W-1:0] head_q;
  logic [LANES-1:0] pick_any;
  logic [LANES-1:0][SOURCE_W-1:0] pick;
  logic [LANES-1:0][SOURCE_W-1:0] last_pick;

  // register the engine pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pin_valid <= '0;
    else
      pin_valid <= sym_valid;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++)
      pin_entry[e] <= {sym_sof[e], sym_pilot[e], sym_ctx[e], sym_i[e], sym_q[e]};
  end

  // Each lane has two entries: its output register, which drives the port, and a skid register behind it. A lane
  // picks a symbol whenever its skid register is empty, so the pick, the queues and the engines' credit depend on
  // flops alone, and lane_ready reaches only the two entries' enables and the output register's input select.
  assign out_free = ~lane_valid | lane_ready;

  // pick the next engine of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load[lane] = ~skid_valid[lane];
      pick_any[lane] = 1'b0;
      pick[lane] = '0;
      for (int step = PER_LANE; step >= 1; step--) begin
        logic [SOURCE_W-1:0] candidate;

        candidate = SOURCE_W'((32'(last_pick[lane]) + step) % PER_LANE);
        if (count[lane * PER_LANE + 32'(candidate)] != '0) begin
          pick_any[lane] = 1'b1;
          pick[lane] = candidate;
        end
      end
    end

    for (int e = 0; e < ENGINES; e++)
      pop[e] = load[e / PER_LANE] & pick_any[e / PER_LANE] && (32'(pick[e / PER_LANE]) == e % PER_LANE);

    for (int e = 0; e < ENGINES; e++)
      count_next[e] = count[e] + COUNT_W'(pin_valid[e]) - COUNT_W'(pop[e]);
  end

  // receive queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        write_ptr[e] <= '0;
        read_ptr[e] <= '0;
        count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (pin_valid[e])
          write_ptr[e] <= (32'(write_ptr[e]) == DEPTH - 1) ? '0 : write_ptr[e] + 1'b1;
        if (pop[e])
          read_ptr[e] <= (32'(read_ptr[e]) == DEPTH - 1) ? '0 : read_ptr[e] + 1'b1;
        count[e] <= count_next[e];
      end
    end
  end

  // store queue entries, each clocked only when written
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_W-1:0] entry_bank;

      ctr_clock_gate u_entry_gate (
        .clk(clk),
        .enable(pin_valid[e] && (32'(write_ptr[e]) == k)),
        .test_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_bank <= pin_entry[e];

      assign entry[e][k] = entry_bank;
    end
  end

  // grant credit while SLACK entries are free, which covers the symbols in flight and four more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++)
        sym_ready[e] <= 32'(count_next[e]) <= DEPTH - SLACK;
    end
  end

  // report the path empty
  always_comb begin
    idle = (pin_valid == '0) && (lane_valid == '0) && (skid_valid == '0);
    for (int e = 0; e < ENGINES; e++)
      if (count[e] != '0)
        idle = 1'b0;
  end

  // the picked queue entry of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int source;
      logic [ENTRY_W-1:0] head;

      source = lane * PER_LANE + 32'(pick[lane]);
      head = entry[source][read_ptr[source]];
      head_sof[lane] = head[ENTRY_W-1];
      head_pilot[lane] = head[ENTRY_W-2];
      head_ctx[lane] = GCTX_W'(32'(head[2*SYMBOL_W +: LCTX_W]) * ENGINES + source);
      head_i[lane] = head[SYMBOL_W +: SYMBOL_W];
      head_q[lane] = head[SYMBOL_W-1:0];
    end
  end

  // lane output and skid registers: a picked symbol goes to the output register when that is free in this cycle,
  // else to the skid register; a held skid entry moves to the output register as soon as that is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      skid_valid <= '0;
      last_pick <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_free[lane]) begin
          lane_valid[lane] <= skid_valid[lane] | (load[lane] & pick_any[lane]);
          skid_valid[lane] <= 1'b0;
        end else if (load[lane] && pick_any[lane]) begin
          skid_valid[lane] <= 1'b1;
        end
        if (load[lane] && pick_any[lane])
          last_pick[lane] <= pick[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_free[lane] && skid_valid[lane]) begin
        lane_sof[lane] <= skid_sof[lane];
        lane_pilot[lane] <= skid_pilot[lane];
        lane_ctx[lane] <= skid_ctx[lane];
        lane_i[lane] <= skid_i[lane];
        lane_q[lane] <= skid_q[lane];
      end else if (out_free[lane] && load[lane] && pick_any[lane]) begin
        lane_sof[lane] <= head_sof[lane];
        lane_pilot[lane] <= head_pilot[lane];
        lane_ctx[lane] <= head_ctx[lane];
        lane_i[lane] <= head_i[lane];
        lane_q[lane] <= head_q[lane];
      end
      if (!out_free[lane] && load[lane] && pick_any[lane]) begin
        skid_sof[lane] <= head_sof[lane];
        skid_pilot[lane] <= head_pilot[lane];
        skid_ctx[lane] <= head_ctx[lane];
        skid_i[lane] <= head_i[lane];
        skid_q[lane] <= head_q[lane];
      end
    end
  end

endmodule

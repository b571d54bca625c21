// Sample lane dispatch

module ctr_lane_dispatch
  import ctr_pkg::*;
#(
  parameter int LANES = 4,
  parameter int DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 hold,
  input  logic [ENGINES*CONTEXTS-1:0]          context_enable,

  // sample lanes
  input  logic [LANES-1:0]                     lane_valid,
  output logic [LANES-1:0]                     lane_ready,
  input  logic [LANES-1:0][SAMPLE_W-1:0]       lane_i,
  input  logic [LANES-1:0][SAMPLE_W-1:0]       lane_q,
  input  logic [LANES-1:0][GCTX_W-1:0]         lane_ctx,

  // engine sample ports
  output logic [ENGINES-1:0]                   smp_valid,
  output logic [ENGINES-1:0][SAMPLE_W-1:0]     smp_i,
  output logic [ENGINES-1:0][SAMPLE_W-1:0]     smp_q,
  output logic [ENGINES-1:0][LCTX_W-1:0]       smp_ctx,
  input  logic [ENGINES-1:0][CONTEXTS-1:0]     smp_ready,

  // dropped samples this cycle
  output logic [$clog2(LANES+1)-1:0]           drop_count
);

  localparam int ENTRY_W = LCTX_W + 2 * SAMPLE_W;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int LANE_W = $clog2(LANES);
  localparam int ENGINE_W = $clog2(ENGINES);

  logic [ENGINES-1:0][CONTEXTS-1:0] credit;

  logic [ENTRY_W-1:0] entry [LANES][ENGINES][DEPTH];
  logic [PTR_W-1:0] write_ptr [LANES][ENGINES];
  logic [PTR_W-1:0] read_ptr [LANES][ENGINES];
  logic [COUNT_W-1:0] count [LANES][ENGINES];
  logic [COUNT_W-1:0] count_next [LANES][ENGINES];

  logic [LANES-1:0] accept;
  logic [LANES-1:0] dropped;
  logic [LANES-1:0][ENGINES-1:0] push;
  logic [LANES-1:0][ENGINES-1:0] pop;
  logic [LANES-1:0][ENTRY_W-1:0] lane_entry;

  logic [ENGINES-1:0][LANES-1:0] request;
  logic [ENGINES-1:0] grant_any;
  logic [ENGINES-1:0][LANE_W-1:0] grant_lane;
  logic [ENGINES-1:0][LANE_W-1:0] last_lane;

  // register the engines' credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= '0;
    else
      credit <= smp_ready;
  end

  // decode lane transfers
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic in_range;
      logic [ENGINE_W-1:0] engine;
      logic [LCTX_W-1:0] local_ctx;

      in_range = 32'(lane_ctx[lane]) < ENGINES * CONTEXTS;
      engine = ENGINE_W'(lane_ctx[lane] % ENGINES);
      local_ctx = LCTX_W'(32'(lane_ctx[lane]) / ENGINES);
      accept[lane] = lane_valid[lane] & lane_ready[lane];
      dropped[lane] = accept[lane] & ~(in_range && context_enable[lane_ctx[lane]]);
      lane_entry[lane] = {local_ctx, lane_i[lane], lane_q[lane]};
      for (int e = 0; e < ENGINES; e++)
        push[lane][e] = accept[lane] & ~dropped[lane] & ~hold & (32'(engine) == e);
    end
  end

  // count drops
  always_comb begin
    drop_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (dropped[lane] && !hold)
        drop_count = drop_count + 1'b1;
  end

  // arbitrate each engine over the lanes
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [LCTX_W-1:0] head_ctx;

        head_ctx = entry[lane][e][read_ptr[lane][e]][ENTRY_W-1 -: LCTX_W];
        request[e][lane] = (count[lane][e] != '0) & credit[e][head_ctx] & ~hold;
      end

      grant_any[e] = 1'b0;
      grant_lane[e] = '0;
      for (int step = LANES; step >= 1; step--) begin
        logic [LANE_W-1:0] candidate;

        candidate = LANE_W'((32'(last_lane[e]) + step) % LANES);
        if (request[e][candidate]) begin
          grant_any[e] = 1'b1;
          grant_lane[e] = candidate;
        end
      end

      for (int lane = 0; lane < LANES; lane++)
        pop[lane][e] = grant_any[e] && (32'(grant_lane[e]) == lane);
    end
  end

  // track queue occupancy
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int e = 0; e < ENGINES; e++)
        count_next[lane][e] = count[lane][e] + COUNT_W'(push[lane][e]) - COUNT_W'(pop[lane][e]);
  end

  // update queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int e = 0; e < ENGINES; e++) begin
          write_ptr[lane][e] <= '0;
          read_ptr[lane][e] <= '0;
          count[lane][e] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (hold) begin
            write_ptr[lane][e] <= '0;
            read_ptr[lane][e] <= '0;
            count[lane][e] <= '0;
          end else begin
            if (push[lane][e])
              write_ptr[lane][e] <= PTR_W'((32'(write_ptr[lane][e]) + 1) % DEPTH);
            if (pop[lane][e])
              read_ptr[lane][e] <= PTR_W'((32'(read_ptr[lane][e]) + 1) % DEPTH);
            count[lane][e] <= count_next[lane][e];
          end
        end
      end
    end
  end

  // store queue entries, each clocked only when written
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic entry_clk;
        logic [ENTRY_W-1:0] entry_bank;

        ctr_clock_gate u_entry_gate (
          .clk(clk),
          .enable(push[lane][e] && (32'(write_ptr[lane][e]) == k)),
          .test_en(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk)
          entry_bank <= lane_entry[lane];

        assign entry[lane][e][k] = entry_bank;
      end
    end
  end

  // open a lane only when every one of its queues has room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic room;

        room = 1'b1;
        for (int e = 0; e < ENGINES; e++)
          if (32'(count_next[lane][e]) >= DEPTH)
            room = 1'b0;
        lane_ready[lane] <= room & ~hold;
      end
    end
  end

  // engine port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
      last_lane <= '0;
    end else begin
      smp_valid <= grant_any;
      for (int e = 0; e < ENGINES; e++)
        if (grant_any[e])
          last_lane[e] <= grant_lane[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [ENTRY_W-1:0] head;

      head = entry[grant_lane[e]][e][read_ptr[grant_lane[e]][e]];
      if (grant_any[e]) begin
        smp_ctx[e] <= head[ENTRY_W-1 -: LCTX_W];
        smp_i[e] <= head[2*SAMPLE_W-1 -: SAMPLE_W];
        smp_q[e] <= head[SAMPLE_W-1:0];
      end
    end
  end

endmodule

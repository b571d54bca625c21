// Symbol buffer

module ctr_symbol_buffer
  import ctr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // symbols from the carrier path
  input  logic                in_valid,
  input  logic [SYMBOL_W-1:0] in_i,
  input  logic [SYMBOL_W-1:0] in_q,
  input  logic                in_sof,
  input  logic                in_pilot,
  input  logic [LCTX_W-1:0]   in_ctx,

  // symbol pins, registered here
  input  logic                sym_ready,
  output logic                sym_valid,
  output logic [SYMBOL_W-1:0] sym_i,
  output logic [SYMBOL_W-1:0] sym_q,
  output logic                sym_sof,
  output logic                sym_pilot,
  output logic [LCTX_W-1:0]   sym_ctx,

  // fill level for the scheduler
  output logic [8:0]          free_entries,
  output logic                empty,

  // memory test
  input  logic                mem_quiet,
  input  logic                mem_bist_en,
  input  logic                dual_write,
  input  logic                dual_read,
  input  logic [7:0]          dual_addr,
  input  logic                dual_data,
  output logic [31:0]         symbol_rdata
);

  localparam int ENTRY_W = 2 * SYMBOL_W + 2 + LCTX_W;
  localparam int QUEUE_DEPTH = 6;

  // macro write stage
  logic               write_en;
  logic [7:0]         write_addr;
  logic [ENTRY_W-1:0] write_entry;
  logic [8:0]         stored;

  // macro read stage
  logic       issue;
  logic       read_en;
  logic [7:0] read_addr;
  logic [1:0] read_pending;
  logic [2:0] in_flight;

  // output queue
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] queue;
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [2:0]         queue_count;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] head_entry;

  // count stored entries, including the one at the write stage
  assign issue = (stored != 9'd0) && ({1'b0, queue_count} + {1'b0, in_flight} < 4'(QUEUE_DEPTH));
  assign in_flight = {2'b0, read_en} + {2'b0, read_pending[0]} + {2'b0, read_pending[1]};
  assign free_entries = 9'd256 - stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      write_en <= 1'b0;
      write_addr <= '0;
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      stored <= stored + {8'd0, in_valid} - {8'd0, issue};
      write_en <= in_valid;
      if (write_en) begin
        write_addr <= write_addr + 8'd1;
      end
      read_en <= issue;
      if (read_en) begin
        read_addr <= read_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= {in_ctx, in_pilot, in_sof, in_q, in_i};
  end

  // check that the carrier path never overfills the buffer
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || stored != 9'd256)
    else $error("symbol buffer overflow");

  // follow reads through the macro and its output flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read_en};
    end
  end

  // queue entries for the pins
  assign head_entry = (queue_head < 3'(QUEUE_DEPTH)) ? queue[queue_head] : '0;
  assign push = read_pending[1];
  assign pop = (queue_count != 3'd0) && sym_ready;
  assign empty = (stored == 9'd0) && (in_flight == 3'd0) && (queue_count == 3'd0) && !write_en && !sym_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // clock each queue entry only in the cycle that writes it
  // A read reaches the queue two cycles after read_pending[0], and the tail then stands
  // where the next cycle leaves it, so each entry's enable is known one cycle ahead.
  logic [2:0]             tail_next;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  always_comb begin
    tail_next = queue_tail;
    if (push)
      tail_next = (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_load <= '0;
    else
      for (int e = 0; e < QUEUE_DEPTH; e++)
        entry_load[e] <= read_pending[0] && tail_next == 3'(e);
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    ctr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk[e]) begin
      if (push && queue_tail == 3'(e)) begin
        value <= symbol_rdata[ENTRY_W-1:0];
      end
    end

    assign queue[e] = value;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !push || entry_load[queue_tail])
    else $error("queue entry written with its clock gated");

  // drive the symbol pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
      sym_sof <= 1'b0;
      sym_pilot <= 1'b0;
      sym_ctx <= '0;
    end else begin
      sym_valid <= pop;
      if (pop) begin
        {sym_ctx, sym_pilot, sym_sof, sym_q, sym_i} <= head_entry;
      end
    end
  end

  logic [31:0] unused_port_a;

  // symbol buffer macro, written on port A and read on port B
  ctr_sram_2p u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_men(write_en && !mem_quiet),
    .a_wen(write_en && !mem_quiet),
    .a_ren(1'b0),
    .a_addr(write_addr),
    .a_din({{(32 - ENTRY_W){1'b0}}, write_entry}),
    .a_bm('1),
    .a_rdata(unused_port_a),
    .b_men(read_en && !mem_quiet),
    .b_wen(1'b0),
    .b_ren(read_en && !mem_quiet),
    .b_addr(read_addr),
    .b_din('0),
    .b_bm('0),
    .b_rdata(symbol_rdata),
    .bist_en(mem_bist_en),
    .bist_a_men(dual_write),
    .bist_a_wen(dual_write),
    .bist_a_ren(1'b0),
    .bist_a_addr(dual_addr),
    .bist_a_din({32{dual_data}}),
    .bist_a_bm('1),
    .bist_b_men(dual_read),
    .bist_b_wen(1'b0),
    .bist_b_ren(dual_read),
    .bist_b_addr(dual_addr),
    .bist_b_din('0),
    .bist_b_bm('0)
  );

endmodule

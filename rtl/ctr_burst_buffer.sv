// Burst buffer

module ctr_burst_buffer
  import ctr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // samples from the pin registers
  input  logic                smp_valid,
  input  logic [SAMPLE_W-1:0] smp_i,
  input  logic [SAMPLE_W-1:0] smp_q,
  input  logic [LCTX_W-1:0]   smp_ctx,
  output logic [CONTEXTS-1:0] smp_room,

  // burst control
  output logic [CONTEXTS-1:0] slot_ready,
  input  logic                start,
  input  logic [LCTX_W-1:0]   start_ctx,
  output logic                reading,
  output logic                first_waiting,
  input  logic                first_allow,
  input  logic                clear,

  // samples to the Farrow input
  input  logic                hold,
  output logic                out_valid,
  output logic [SAMPLE_W-1:0] out_i,
  output logic [SAMPLE_W-1:0] out_q,
  output logic                out_first,
  output logic                out_last,
  output logic                empty,

  // memory test
  input  logic                mem_quiet,
  input  logic                mem_bist_en,
  input  logic                dual_write,
  input  logic                dual_read,
  input  logic [7:0]          dual_addr,
  input  logic                dual_data,
  output logic [31:0]         burst0_rdata,
  output logic [31:0]         burst1_rdata
);

  localparam int SLOT_SAMPLES = BURST_SAMPLES;
  localparam int QUEUE_DEPTH = 6;
  localparam int ENTRY_W = 2 * SAMPLE_W + 2;

  // With two contexts or fewer each context gets a macro of its own, so both macros work.
  localparam bit MACRO_BY_LOW_BIT = CONTEXTS <= 2;

  // per-context slot bookkeeping
  logic [1:0] full_count [CONTEXTS];
  logic       write_slot [CONTEXTS];
  logic       read_slot [CONTEXTS];
  logic [6:0] write_count [CONTEXTS];

  // context index kept inside the tables
  logic [LCTX_W-1:0] write_ctx;
  logic [LCTX_W-1:0] start_index;

  assign write_ctx = (int'(smp_ctx) < CONTEXTS) ? smp_ctx : '0;
  assign start_index = (int'(start_ctx) < CONTEXTS) ? start_ctx : '0;

  // write stage at the macro pins
  logic                  write_en;
  logic                  write_macro;
  logic [7:0]            write_addr;
  logic                  write_high;
  logic [2*SAMPLE_W-1:0] write_sample;

  // read side
  logic              reader_active;
  logic [LCTX_W-1:0] reader_ctx;
  logic              reader_slot;
  logic [6:0]        reader_index;
  logic              issue;
  logic              issue_last;

  logic       read_en;
  logic       read_macro;
  logic [7:0] read_addr;
  logic [2:0] read_tag;
  logic [1:0] read_pending;
  logic [1:0] read_macro_pipe;
  logic [2:0] read_tag_pipe [2];

  logic [31:0] word_data;
  logic [15:0] sample_data;

  // sample queue in front of the Farrow
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] queue;
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [2:0]         queue_count;
  logic [2:0]         in_flight;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] head_entry;

  // report room and full slots
  // Room is reported only with 8 free entries. Up to four samples are already on their
  // way when the top sees smp_ready fall, and the top relies on room for four more.
  // The words of the slot under read count as free once both their reads have issued, so
  // the two slots of a context form one ring and a write never meets a read of its word.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [8:0] space;
      logic [6:0] taken;
      taken = (reader_active && reader_ctx == c[LCTX_W-1:0]) ? {reader_index[6:1], 1'b0} : 7'd0;
      space = 9'd256 - {full_count[c], 7'd0} - {2'd0, write_count[c]} + {2'd0, taken};
      smp_room[c] = space >= 9'd8;
      slot_ready[c] = (full_count[c] != 2'd0) && !(reader_active && reader_ctx == c[LCTX_W-1:0] && full_count[c] == 2'd1);
    end
  end

  // write each sample into its half word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        full_count[c] <= '0;
        write_slot[c] <= 1'b0;
        read_slot[c] <= 1'b0;
        write_count[c] <= '0;
      end
      write_en <= 1'b0;
      write_macro <= 1'b0;
      write_addr <= '0;
      write_high <= 1'b0;
    end else if (clear) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        full_count[c] <= '0;
        write_slot[c] <= 1'b0;
        read_slot[c] <= 1'b0;
        write_count[c] <= '0;
      end
      write_en <= 1'b0;
    end else begin
      write_en <= smp_valid;
      write_macro <= MACRO_BY_LOW_BIT ? write_ctx[0] : write_ctx[1];
      write_addr <= {MACRO_BY_LOW_BIT ? 1'b0 : write_ctx[0], write_slot[write_ctx], write_count[write_ctx][6:1]};
      write_high <= write_count[write_ctx][0];

      // count the sample and close a filled slot
      if (smp_valid) begin
        write_count[write_ctx] <= write_count[write_ctx] + 7'd1;
        if (write_count[write_ctx] == 7'(SLOT_SAMPLES - 1)) begin
          write_slot[write_ctx] <= !write_slot[write_ctx];
        end
      end

      // free a slot when its last read is issued
      for (int c = 0; c < CONTEXTS; c++) begin
        logic filled;
        logic freed;
        filled = smp_valid && smp_ctx == c[LCTX_W-1:0] && write_count[c] == 7'(SLOT_SAMPLES - 1);
        freed = issue_last && reader_ctx == c[LCTX_W-1:0];
        full_count[c] <= full_count[c] + {1'b0, filled} - {1'b0, freed};
        if (freed) begin
          read_slot[c] <= !read_slot[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_sample <= {smp_i, smp_q};
  end

  // check that a sample lands only in a free slot or behind the reads of the slot under read
  assert property (@(posedge clk) disable iff (!rst_n) !smp_valid || clear || full_count[write_ctx] != 2'd2
                   || (reader_active && reader_ctx == write_ctx && reader_slot == write_slot[write_ctx]
                       && write_count[write_ctx] < {reader_index[6:1], 1'b0}))
    else $error("sample accepted into a full burst slot");

  // read one sample a cycle while the queue has room
  assign issue = reader_active && ({1'b0, queue_count} + {1'b0, in_flight} < 4'(QUEUE_DEPTH));
  assign issue_last = issue && reader_index == 7'(SLOT_SAMPLES - 1);
  assign in_flight = {2'b0, read_en} + {2'b0, read_pending[0]} + {2'b0, read_pending[1]};
  assign reading = reader_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_ctx <= '0;
      reader_slot <= 1'b0;
      reader_index <= '0;
      read_en <= 1'b0;
      read_macro <= 1'b0;
      read_addr <= '0;
      read_tag <= '0;
    end else if (clear) begin
      reader_active <= 1'b0;
      read_en <= 1'b0;
    end else begin
      if (start && !reader_active) begin
        reader_active <= 1'b1;
        reader_ctx <= start_ctx;
        reader_slot <= read_slot[start_index];
        reader_index <= '0;
      end else if (issue) begin
        reader_index <= reader_index + 7'd1;
        if (issue_last) begin
          reader_active <= 1'b0;
        end
      end

      read_en <= issue;
      read_macro <= MACRO_BY_LOW_BIT ? reader_ctx[0] : reader_ctx[1];
      read_addr <= {MACRO_BY_LOW_BIT ? 1'b0 : reader_ctx[0], reader_slot, reader_index[6:1]};
      read_tag <= {reader_index == 7'd0, issue_last, reader_index[0]};
    end
  end

  // follow reads through the macro and its output flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_macro_pipe <= '0;
      read_tag_pipe[0] <= '0;
      read_tag_pipe[1] <= '0;
    end else begin
      read_pending <= {read_pending[0], read_en && !clear};
      read_macro_pipe <= {read_macro_pipe[0], read_macro};
      read_tag_pipe[0] <= read_tag;
      read_tag_pipe[1] <= read_tag_pipe[0];
    end
  end

  assign word_data = read_macro_pipe[1] ? burst1_rdata : burst0_rdata;
  assign sample_data = read_tag_pipe[1][0] ? word_data[31:16] : word_data[15:0];

  // queue samples for presentation
  assign head_entry = (queue_head < 3'(QUEUE_DEPTH)) ? queue[queue_head] : '0;
  assign push = read_pending[1];
  assign pop = (queue_count != 3'd0) && !hold && (!head_entry[ENTRY_W-1] || first_allow);
  assign first_waiting = (queue_count != 3'd0) && head_entry[ENTRY_W-1];
  assign empty = (queue_count == 3'd0) && (in_flight == 3'd0) && !reader_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (clear) begin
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
    if (clear)
      tail_next = '0;
    else if (push)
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
        value <= {read_tag_pipe[1][2], read_tag_pipe[1][1], sample_data};
      end
    end

    assign queue[e] = value;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !push || entry_load[queue_tail])
    else $error("queue entry written with its clock gated");

  // present one sample to the Farrow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= pop;
      out_first <= pop && head_entry[ENTRY_W-1];
      out_last <= pop && head_entry[ENTRY_W-2];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_i <= head_entry[2*SAMPLE_W-1:SAMPLE_W];
      out_q <= head_entry[SAMPLE_W-1:0];
    end
  end

  logic [31:0] unused_port_a0;
  logic [31:0] unused_port_a1;

  // burst buffer macros, one context bit selects the macro
  ctr_sram_2p u_sram0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_men(write_en && !write_macro && !mem_quiet),
    .a_wen(write_en && !write_macro && !mem_quiet),
    .a_ren(1'b0),
    .a_addr(write_addr),
    .a_din({write_sample, write_sample}),
    .a_bm(write_high ? 32'hFFFF_0000 : 32'h0000_FFFF),
    .a_rdata(unused_port_a0),
    .b_men(read_en && !read_macro && !mem_quiet),
    .b_wen(1'b0),
    .b_ren(read_en && !read_macro && !mem_quiet),
    .b_addr(read_addr),
    .b_din('0),
    .b_bm('0),
    .b_rdata(burst0_rdata),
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

  ctr_sram_2p u_sram1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_men(write_en && write_macro && !mem_quiet),
    .a_wen(write_en && write_macro && !mem_quiet),
    .a_ren(1'b0),
    .a_addr(write_addr),
    .a_din({write_sample, write_sample}),
    .a_bm(write_high ? 32'hFFFF_0000 : 32'h0000_FFFF),
    .a_rdata(unused_port_a1),
    .b_men(read_en && read_macro && !mem_quiet),
    .b_wen(1'b0),
    .b_ren(read_en && read_macro && !mem_quiet),
    .b_addr(read_addr),
    .b_din('0),
    .b_bm('0),
    .b_rdata(burst1_rdata),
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

// Per-context lock and MER statistics

module ctr_stats
  import ctr_pkg::*;
#(
  parameter int STATUS_BEATS = 8,
  parameter int BEAT_W = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // engine status ports
  input  logic [ENGINES-1:0]                   sts_valid,
  input  logic [ENGINES-1:0][LCTX_W-1:0]       sts_ctx,
  input  logic [ENGINES-1:0][BEAT_W-1:0]       sts_data,

  // register read, with the windows closed by reading
  input  logic [GCTX_W-1:0]                    read_ctx,
  input  logic [2:0]                           read_word,
  input  logic                                 events_close,
  input  logic                                 window_close,
  output logic [REG_DATA_W-1:0]                read_data,
  output logic [31:0]                          window_sum_data
);

  localparam int TOTAL = ENGINES * CONTEXTS;
  localparam int STATUS_W = STATUS_BEATS * BEAT_W;
  localparam int BEAT_CNT_W = $clog2(STATUS_BEATS);

  // status pin registers and beat assembly
  logic [ENGINES-1:0] pin_valid;
  logic [ENGINES-1:0][LCTX_W-1:0] pin_ctx;
  logic [ENGINES-1:0][BEAT_W-1:0] pin_data;
  logic [ENGINES-1:0][BEAT_CNT_W-1:0] beat;
  logic [ENGINES-1:0][LCTX_W-1:0] status_ctx;
  logic [ENGINES-1:0][STATUS_W-BEAT_W-1:0] collected;

  // per-context results
  logic [TOTAL-1:0] carrier_lock;
  logic [TOTAL-1:0] frame_lock;
  logic [1:0] modulation [TOTAL];
  logic [15:0] frequency [TOTAL];
  logic [7:0] late_count [TOTAL];
  logic [7:0] overwrite_count [TOTAL];
  logic [31:0] error_sum [TOTAL];
  logic [15:0] symbol_count [TOTAL];

  // context numbers past the last context read as zero
  logic read_known;
  logic [GCTX_W-1:0] read_index;

  assign read_known = 32'(read_ctx) < TOTAL;
  assign read_index = read_known ? read_ctx : '0;
  logic [31:0] window_sum;

  logic [ENGINES-1:0] status_done;
  logic [ENGINES-1:0][STATUS_W-1:0] status;
  logic [ENGINES-1:0] events_restart;
  logic [ENGINES-1:0] window_restart;
  logic [ENGINES-1:0][31:0] sum_next;
  logic [ENGINES-1:0][15:0] count_next;
  logic [ENGINES-1:0][7:0] late_next;
  logic [ENGINES-1:0][7:0] overwrite_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      beat <= '0;
    end else begin
      pin_valid <= sts_valid;
      for (int e = 0; e < ENGINES; e++)
        if (pin_valid[e])
          beat[e] <= beat[e] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pin_ctx <= sts_ctx;
    pin_data <= sts_data;
    for (int e = 0; e < ENGINES; e++) begin
      if (pin_valid[e]) begin
        collected[e] <= {pin_data[e], collected[e][STATUS_W-BEAT_W-1:BEAT_W]};
        if (beat[e] == '0)
          status_ctx[e] <= pin_ctx[e];
      end
    end
  end

  // add a finished status word to its context, saturating
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [LCTX_W-1:0] c;
      logic [GCTX_W-1:0] g;
      logic [31:0] sum_old;
      logic [15:0] count_old;
      logic [7:0] late_old;
      logic [7:0] overwrite_old;
      logic [32:0] sum_wide;
      logic [16:0] count_wide;
      logic [7:0] late_add;
      logic [7:0] overwrite_add;

      c = status_ctx[e];
      g = GCTX_W'(32'(c) * ENGINES + e);
      status_done[e] = pin_valid[e] && (32'(beat[e]) == STATUS_BEATS - 1);
      status[e] = {pin_data[e], collected[e]};
      events_restart[e] = events_close && (read_ctx == g);
      window_restart[e] = window_close && (read_ctx == g);

      sum_old = '0;
      count_old = '0;
      late_old = '0;
      overwrite_old = '0;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (32'(c) == k) begin
          sum_old = error_sum[k * ENGINES + e];
          count_old = symbol_count[k * ENGINES + e];
          late_old = late_count[k * ENGINES + e];
          overwrite_old = overwrite_count[k * ENGINES + e];
        end
      end
      sum_wide = {1'b0, sum_old} + {1'b0, status[e][47:16]};
      count_wide = {1'b0, count_old} + 17'(status[e][10:4]);
      late_add = late_old + 8'(status[e][2] && late_old != '1);
      overwrite_add = overwrite_old + 8'(status[e][3] && overwrite_old != '1);

      // A read of the same context in this cycle starts the window with this burst alone.
      sum_next[e] = window_restart[e] ? status[e][47:16] : sum_wide[32] ? '1 : sum_wide[31:0];
      count_next[e] = window_restart[e] ? 16'(status[e][10:4]) : count_wide[16] ? '1 : count_wide[15:0];
      late_next[e] = events_restart[e] ? 8'(status[e][2]) : late_add;
      overwrite_next[e] = events_restart[e] ? 8'(status[e][3]) : overwrite_add;
    end
  end

  // per-context banks, each clocked only when it changes
  for (genvar g = 0; g < TOTAL; g++) begin : g_context
    localparam int E = g % ENGINES;
    localparam int C = g / ENGINES;

    logic update;
    logic events_read;
    logic window_read;
    logic status_clk;
    logic events_clk;
    logic window_clk;

    assign update = status_done[E] && (32'(status_ctx[E]) == C);
    assign events_read = events_close && (32'(read_ctx) == g);
    assign window_read = window_close && (32'(read_ctx) == g);

    ctr_clock_gate u_status_gate (
      .clk(clk),
      .enable(update),
      .test_en(scan_en),
      .gated_clk(status_clk)
    );

    ctr_clock_gate u_events_gate (
      .clk(clk),
      .enable(update | events_read),
      .test_en(scan_en),
      .gated_clk(events_clk)
    );

    ctr_clock_gate u_window_gate (
      .clk(clk),
      .enable(update | window_read),
      .test_en(scan_en),
      .gated_clk(window_clk)
    );

    logic carrier_lock_bank;
    logic frame_lock_bank;
    logic [1:0] modulation_bank;
    logic [15:0] frequency_bank;
    logic [7:0] late_bank;
    logic [7:0] overwrite_bank;
    logic [31:0] sum_bank;
    logic [15:0] count_bank;

    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_lock_bank <= 1'b0;
        frame_lock_bank <= 1'b0;
        modulation_bank <= '0;
        frequency_bank <= '0;
      end else begin
        carrier_lock_bank <= status[E][0];
        frame_lock_bank <= status[E][1];
        modulation_bank <= status[E][13:12];
        frequency_bank <= status[E][63:48];
      end
    end

    // a read clears the counts, and a burst finishing in that cycle starts the new window
    always_ff @(posedge events_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_bank <= '0;
        overwrite_bank <= '0;
      end else if (update) begin
        late_bank <= late_next[E];
        overwrite_bank <= overwrite_next[E];
      end else begin
        late_bank <= '0;
        overwrite_bank <= '0;
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_bank <= '0;
        count_bank <= '0;
      end else if (update) begin
        sum_bank <= sum_next[E];
        count_bank <= count_next[E];
      end else begin
        sum_bank <= '0;
        count_bank <= '0;
      end
    end

    assign carrier_lock[g] = carrier_lock_bank;
    assign frame_lock[g] = frame_lock_bank;
    assign modulation[g] = modulation_bank;
    assign frequency[g] = frequency_bank;
    assign late_count[g] = late_bank;
    assign overwrite_count[g] = overwrite_bank;
    assign error_sum[g] = sum_bank;
    assign symbol_count[g] = count_bank;
  end

  // hold the closed window's error sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_sum <= '0;
    else if (window_close)
      window_sum <= read_known ? error_sum[read_index] : '0;
  end

  // read one context word
  always_comb begin
    read_data = '0;
    case (read_word)
      3'd2: begin
        read_data[0] = carrier_lock[read_index];
        read_data[1] = frame_lock[read_index];
        read_data[5:4] = modulation[read_index];
        read_data[31:16] = frequency[read_index];
      end
      3'd3: begin
        read_data[7:0] = late_count[read_index];
        read_data[15:8] = overwrite_count[read_index];
      end
      3'd4: read_data[15:0] = symbol_count[read_index];
      default: read_data = '0;
    endcase
    if (!read_known) begin
      read_data = '0;
    end
  end

  assign window_sum_data = window_sum;

endmodule

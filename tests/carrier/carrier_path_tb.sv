// Carrier path testbench

module carrier_path_tb;
  import ctr_pkg::*;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_SYMBOLS = 100000;
  localparam int MAX_STATUS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // case files
  logic [63:0] stimulus [MAX_CYCLES];
  logic [39:0] config_words [CONTEXTS];
  logic [23:0] symbols [MAX_SYMBOLS];
  logic [67:0] status_words [MAX_STATUS];
  logic [31:0] counts [3];
  string       folder;

  // unit ports
  logic                       sym_valid;
  logic signed [11:0]         sym_i;
  logic signed [11:0]         sym_q;
  logic [LCTX_W-1:0]          sym_ctx;
  logic                       c_swap;
  logic                       c_last;
  logic [LCTX_W-1:0]          ctx_in;
  logic [38:0]                cfg_in;
  logic [CSTATE_W-1:0]        state_in;
  logic [CSTATE_W-1:0]        state_out;
  logic [CONTEXTS-1:0]        fresh_clear;
  logic                       frm_valid;
  logic [LCTX_W-1:0]          frm_ctx;
  logic [4:0]                 frm_modcod;
  logic                       frm_short;
  logic                       frm_pilots;
  logic                       frm_lock;
  logic [11:0]                frm_tag;
  logic                       out_valid;
  logic signed [SYMBOL_W-1:0] out_i;
  logic signed [SYMBOL_W-1:0] out_q;
  logic                       out_sof;
  logic                       out_pilot;
  logic [LCTX_W-1:0]          out_ctx;
  logic                       sts_valid;
  logic [LCTX_W-1:0]          sts_ctx;
  logic [7:0]                 sts_data;
  logic                       busy;

  ctr_carrier_path dut (
    .clk         (clk),
    .free_clk    (clk),
    .rst_n       (rst_n),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_ctx     (sym_ctx),
    .c_swap      (c_swap),
    .c_last      (c_last),
    .ctx_in      (ctx_in),
    .cfg_in      (cfg_in),
    .state_in    (state_in),
    .state_out   (state_out),
    .fresh_clear (fresh_clear),
    .frm_valid   (frm_valid),
    .frm_ctx     (frm_ctx),
    .frm_modcod  (frm_modcod),
    .frm_short   (frm_short),
    .frm_pilots  (frm_pilots),
    .frm_lock    (frm_lock),
    .frm_tag     (frm_tag),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_sof     (out_sof),
    .out_pilot   (out_pilot),
    .out_ctx     (out_ctx),
    .sts_valid   (sts_valid),
    .sts_ctx     (sts_ctx),
    .sts_data    (sts_data),
    .busy        (busy)
  );

  // Keep each context's state as the context controller would
  logic [CSTATE_W-1:0] saved [CONTEXTS];
  logic [LCTX_W-1:0]   live_ctx;

  assign state_in = (ctx_in == live_ctx) ? state_out : saved[ctx_in];
  assign cfg_in = config_words[ctx_in][38:0];

  always @(posedge clk) begin
    if (rst_n && c_swap) begin
      saved[live_ctx] <= state_out;
      live_ctx <= ctx_in;
    end
  end

  // Drive one stimulus word
  task automatic drive(input logic [63:0] word);
    sym_valid = word[0];
    sym_i = word[12:1];
    sym_q = word[24:13];
    sym_ctx = word[26:25];
    c_swap = word[27];
    c_last = word[28];
    ctx_in = word[27] ? word[30:29] : live_ctx;
    frm_valid = word[31];
    frm_ctx = word[33:32];
    frm_modcod = word[38:34];
    frm_short = word[39];
    frm_pilots = word[40];
    frm_lock = word[41];
    frm_tag = word[53:42];
    fresh_clear = word[57:54];
  endtask

  int symbol_count;
  int status_count;
  int beat_count;
  int errors;
  logic [63:0] status_value;

  // Compare every symbol and every status word in order
  task automatic check_outputs();
    logic [23:0] expected;
    logic [67:0] expected_status;
    if (out_valid) begin
      expected = symbols[symbol_count];
      if (symbol_count >= counts[1]) begin
        errors++;
        if (errors <= 10)
          $display("ERROR extra symbol %0d: ctx %0d i %0d q %0d", symbol_count, out_ctx, out_i, out_q);
      end else if ({out_ctx, out_sof, out_pilot, out_i, out_q} != expected) begin
        errors++;
        if (errors <= 10)
          $display("ERROR symbol %0d: got ctx %0d sof %0d pilot %0d i %0d q %0d, expected ctx %0d sof %0d pilot %0d i %0d q %0d",
                   symbol_count, out_ctx, out_sof, out_pilot, out_i, out_q, expected[23:22], expected[21],
                   expected[20], $signed(expected[19:10]), $signed(expected[9:0]));
      end
      symbol_count++;
    end
    if (sts_valid) begin
      status_value[beat_count*8 +: 8] = sts_data;
      beat_count++;
      if (beat_count == 8) begin
        expected_status = status_words[status_count];
        if (status_count >= counts[2] || {2'b00, sts_ctx, status_value} != expected_status) begin
          errors++;
          if (errors <= 10)
            $display("ERROR status %0d: got ctx %0d %016h, expected ctx %0d %016h", status_count, sts_ctx,
                     status_value, expected_status[65:64], expected_status[63:0]);
        end
        status_count++;
        beat_count = 0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("ERROR no +case=FOLDER given");
      $fatal(1);
    end
    counts[0] = 0;
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/symbols.hex"}, symbols);
    $readmemh({folder, "/status.hex"}, status_words);
    if (counts[0] == 0) begin
      $display("ERROR case %s has no stimulus", folder);
      $fatal(1);
    end
    $display("case %s: %0d stimulus words, %0d symbols, %0d status words", folder, counts[0], counts[1],
             counts[2]);

    for (int c = 0; c < CONTEXTS; c++)
      saved[c] = '0;
    live_ctx = '0;
    drive('0);
    symbol_count = 0;
    status_count = 0;
    beat_count = 0;
    errors = 0;

    // Reset, then play the case
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int word = 0; word < int'(counts[0]); word++) begin
      repeat (int'(stimulus[word][63:59])) begin
        @(negedge clk);
        check_outputs();
        drive('0);
      end
      @(negedge clk);
      check_outputs();
      drive({5'd0, stimulus[word][58:0]});
      if (word % 10000 == 0)
        $display("word %0d: %0d symbols, %0d status words checked, %0d errors", word, symbol_count,
                 status_count, errors);
    end
    repeat (30) begin
      @(negedge clk);
      check_outputs();
      drive('0);
    end

    if (symbol_count != int'(counts[1]) || status_count != int'(counts[2])) begin
      errors++;
      $display("ERROR saw %0d symbols and %0d status words, expected %0d and %0d", symbol_count,
               status_count, counts[1], counts[2]);
    end
    if (busy) begin
      errors++;
      $display("ERROR unit still busy at the end");
    end
    if (errors == 0)
      $display("CASE PASS %s", folder);
    else
      $display("CASE FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule

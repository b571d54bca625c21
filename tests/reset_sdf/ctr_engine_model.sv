// Engine bench model

// The routed top holds four ctr_engine macros. Each is replaced by this model, because the sweep checks the top's
// own reset and configuration logic and four 33,000-cell engines would make every step far slower. The model has
// the ports of the macro, asks for a configuration when the testbench tells it to, and records what reaches it.
module ctr_engine (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire       smp_valid,
  input  wire [7:0] smp_i,
  input  wire [7:0] smp_q,
  input  wire [1:0] smp_ctx,
  output wire [1:0] smp_ready,
  input  wire       frm_valid,
  input  wire [1:0] frm_ctx,
  input  wire [4:0] frm_modcod,
  input  wire       frm_short,
  input  wire       frm_pilots,
  input  wire       frm_lock,
  input  wire [11:0] frm_tag,
  output wire       sym_valid,
  input  wire       sym_ready,
  output wire [9:0] sym_i,
  output wire [9:0] sym_q,
  output wire [1:0] sym_ctx,
  output wire       sym_sof,
  output wire       sym_pilot,
  output wire       cfg_req,
  output wire [1:0] cfg_ctx,
  input  wire       cfg_valid,
  input  wire [7:0] cfg_data,
  output wire       sts_valid,
  output wire [1:0] sts_ctx,
  output wire [7:0] sts_data,
  input  wire       bist_req,
  output wire       bist_ready,
  input  wire       bist_en,
  input  wire [2:0] bist_cmd,
  input  wire       bist_go,
  output wire       bist_busy,
  output wire [3:0] bist_fail
);

  // request, driven by the testbench
  reg request = 1'b0;
  reg [1:0] request_ctx = 2'd0;

  assign cfg_req = request;
  assign cfg_ctx = request_ctx;

  // idle outputs, room for every context
  assign smp_ready = 2'b11;
  assign scan_out = 4'd0;
  assign sym_valid = 1'b0;
  assign sym_i = 10'd0;
  assign sym_q = 10'd0;
  assign sym_ctx = 2'd0;
  assign sym_sof = 1'b0;
  assign sym_pilot = 1'b0;
  assign sts_valid = 1'b0;
  assign sts_ctx = 2'd0;
  assign sts_data = 8'd0;
  assign bist_ready = 1'b0;
  assign bist_busy = 1'b0;
  assign bist_fail = 4'd0;

  // captured configuration
  reg [47:0] config_word;
  integer beats;
  integer load_edge;

  // samples seen, by the tag in smp_i
  reg [255:0] sample_seen;
  integer unknown_samples;

  task clear;
    begin
      config_word = 48'd0;
      beats = 0;
      load_edge = -1000;
      sample_seen = 256'd0;
      unknown_samples = 0;
    end
  endtask

  initial clear;

  // The edge count of the testbench is sampled at this pin, whose clock arrives less than a period after the clk
  // port. The snapshot is loaded one edge before its first beat arrives.
  always @(posedge clk) begin
    if (cfg_valid === 1'b1) begin
      if (beats == 0)
        load_edge = reset_sdf_tb.port_edge - 1;
      if (beats < 6)
        config_word[8*beats +: 8] = cfg_data;
      beats = beats + 1;
    end
    if (smp_valid === 1'b1) begin
      if (^smp_i === 1'bx)
        unknown_samples = unknown_samples + 1;
      else
        sample_seen[smp_i] = 1'b1;
    end
  end

endmodule

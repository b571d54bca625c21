// Single-port 64x64 SRAM

module ctr_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] rdata,

  // test port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic [63:0] dout;

  // macro, delay select tied high as the datasheet asks
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // register read data at the macro pins
  // The macro leaves about 1.3 ns of the cycle, so nothing may sit before these flops.
  // They are clocked only in the cycle after an access, which is when the macro's output
  // can change.
  logic access;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access <= 1'b0;
    else
      access <= men || bist_men;
  end

  ctr_clock_gate u_read_gate (
    .clk(clk),
    .enable(access),
    .test_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  // check the quiet cycle around each change of the test enable
  // The datasheet forbids any access in the cycle before and the cycle after the change.
  logic enables_active;

  assign enables_active = men || bist_men;

  assert property (@(posedge clk) disable iff (!rst_n) bist_en == $past(bist_en) || (!enables_active && !$past(enables_active)))
    else $error("macro accessed next to a change of the test enable");

endmodule

// Two-port 256x32 SRAM

module ctr_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_rdata,

  // port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_rdata,

  // test port
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // macro, delay select tied high as the datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_a_men),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN(bist_a_din),
    .A_BIST_BM(bist_a_bm),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_b_men),
    .B_BIST_WEN(bist_b_wen),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN(bist_b_din),
    .B_BIST_BM(bist_b_bm)
  );

  // register read data at the macro pins
  // The macro leaves about 1.3 ns of the cycle, so nothing may sit before these flops.
  // Port B's flops are clocked only in the cycle after an access on that port, which is
  // when the macro's output can change. Port A is never read, so its flops are dropped.
  logic b_access;
  logic b_read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b_access <= 1'b0;
    else
      b_access <= b_men || bist_b_men;
  end

  ctr_clock_gate u_read_gate (
    .clk(clk),
    .enable(b_access),
    .test_en(scan_en),
    .gated_clk(b_read_clk)
  );

  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
  end

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

  // check the quiet cycle around each change of the test enable
  // The datasheet forbids any access in the cycle before and the cycle after the change.
  logic enables_active;

  assign enables_active = a_men || b_men || bist_a_men || bist_b_men;

  assert property (@(posedge clk) disable iff (!rst_n) bist_en == $past(bist_en) || (!enables_active && !$past(enables_active)))
    else $error("macro accessed next to a change of the test enable");

endmodule

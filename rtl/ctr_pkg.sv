// Davos-CTR package

package ctr_pkg;

  // sizing
  localparam int CONTEXTS = 2;
  localparam int ENGINES = 4;
  localparam int LCTX_W = 2;
  localparam int GCTX_W = 4;

  // burst and switch
  localparam int BURST_SAMPLES = 128;
  // 133 interpolants at the spacing's clamp of 31/32 sample, 67 of them strobes
  localparam int BURST_SYMBOLS_MAX = 67;
  localparam int TIMING_LATENCY = 12;
  localparam int CARRIER_LATENCY = 12;
  localparam int FARROW_LATENCY = 5;

  // sample and symbol formats
  localparam int SAMPLE_W = 8;
  localparam int SYMBOL_W = 10;
  localparam int TAG_W = 12;

  // loop-state layout, 16 words of 64 bits for each context
  localparam int STATE_WORD_W = 64;
  localparam int STATE_WORDS = 16;
  localparam int TSTATE_WORDS = 4;
  localparam int CSTATE_WORDS = 12;
  localparam int TSTATE_W = TSTATE_WORDS * STATE_WORD_W;
  localparam int CSTATE_W = CSTATE_WORDS * STATE_WORD_W;

  // per-context configuration, moved to the engine in beats
  localparam int CFG_BEAT_W = 8;
  localparam int CFG_BEATS = 6;
  localparam int CFG_W = CFG_BEAT_W * CFG_BEATS;

  // per-burst status, moved to the top in beats
  localparam int STS_BEAT_W = 8;
  localparam int STS_BEATS = 8;
  localparam int STS_W = STS_BEAT_W * STS_BEATS;

  // frame-start message fields
  localparam int MODCOD_W = 5;

  // register map
  localparam int REG_ADDR_W = 12;
  localparam int REG_DATA_W = 32;

  // TAP
  localparam int IR_W = 4;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D4C_0C75;

  // loop-state words held in the engine's shadow registers, the rest is zero
  localparam int TSTATE_SAVED_WORDS = 3;
  localparam int CSTATE_SAVED_WORDS = 4;

endpackage

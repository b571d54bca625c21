// Physical-layer descrambler sequence

module ctr_pl_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap,
  input  logic [36:0] state_in,
  output logic [36:0] state_out,
  input  logic [17:0] x_start,
  input  logic        symbol,
  input  logic        restart,
  input  logic        jump,
  input  logic        invalidate,
  input  logic        advance,
  output logic [1:0]  rotation,
  output logic        sequence_valid
);

  // Gold sequence taps and masks, DVB-S2 standard, section 5.5.4. The shift masks give
  // x(i+131072) and y(i+131072) from the registers, the jump rows step x by 512.
  localparam logic [17:0] X_SHIFT_MASK = 18'h08050;
  localparam logic [17:0] Y_SHIFT_MASK = 18'h0ff60;
  localparam logic [17:0] Y_JUMP = 18'h068c5;
  localparam logic [18*18-1:0] X_JUMP_ROWS = {
    18'h0fab4, 18'h07d5a, 18'h03ead, 18'h21f16, 18'h10f8b, 18'h28785,
    18'h34382, 18'h1a1c1, 18'h2d0a0, 18'h16850, 18'h0b428, 18'h05a14,
    18'h02d0a, 18'h01685, 18'h20b02, 18'h10581, 18'h28280, 18'h14140
  };

  logic [17:0] x_state;
  logic [17:0] y_state;
  logic        valid_state;
  logic [17:0] x_jump;
  logic [17:0] x_now;
  logic [17:0] y_now;
  logic [1:0]  rotation_state;
  logic [1:0]  rotation_restart;
  logic [1:0]  rotation_jump;

  assign state_out = {valid_state, y_state, x_state};

  // Jump x by 512 symbols from the configured start
  always_comb begin
    for (int bit_index = 0; bit_index < 18; bit_index++)
      x_jump[bit_index] = ^(x_start & X_JUMP_ROWS[bit_index*18 +: 18]);
  end

  // Form R for the register contents and for both reload values
  assign rotation_state = scramble_index(x_state, y_state);
  assign rotation_restart = scramble_index(x_start, 18'h3ffff);
  assign rotation_jump = scramble_index(x_jump, Y_JUMP);

  assign rotation = restart ? rotation_restart : (jump ? rotation_jump : rotation_state);
  assign sequence_valid = restart | (jump | (valid_state & ~invalidate));

  assign x_now = restart ? x_start : (jump ? x_jump : x_state);
  assign y_now = restart ? 18'h3ffff : (jump ? Y_JUMP : y_state);

  // Step both registers once per body symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= '0;
      y_state <= '0;
      valid_state <= 1'b0;
    end else if (swap) begin
      x_state <= state_in[17:0];
      y_state <= state_in[35:18];
      valid_state <= state_in[36];
    end else if (symbol) begin
      valid_state <= sequence_valid;
      if (advance) begin
        x_state <= {x_now[0] ^ x_now[7], x_now[17:1]};
        y_state <= {y_now[0] ^ y_now[5] ^ y_now[7] ^ y_now[10], y_now[17:1]};
      end else begin
        x_state <= x_now;
        y_state <= y_now;
      end
    end
  end

  function automatic logic [1:0] scramble_index(input logic [17:0] x_value, input logic [17:0] y_value);
    return {^(x_value & X_SHIFT_MASK) ^ ^(y_value & Y_SHIFT_MASK), x_value[0] ^ y_value[0]};
  endfunction

endmodule

// IEEE 1149.1 test access port

module ctr_tap
  import ctr_pkg::*;
#(
  parameter int RESULT_W = 1 + ENGINES
) (
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                tdo_en,

  // RUNBIST
  output logic                bist_run,
  input  logic [RESULT_W-1:0] bist_result
);

  localparam logic [IR_W-1:0] INSTR_IDCODE = 4'b0001;
  localparam logic [IR_W-1:0] INSTR_RUNBIST = 4'b0111;
  localparam logic [IR_W-1:0] INSTR_BYPASS = 4'b1111;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [IR_W-1:0] ir;
  logic [IR_W-1:0] ir_next;
  logic [IR_W-1:0] ir_shift;
  logic bypass_bit;
  logic [31:0] idcode_shift;
  logic [RESULT_W-1:0] result_shift;
  logic serial_out;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_comb begin
    if (state == TEST_LOGIC_RESET)
      ir_next = INSTR_IDCODE;
    else if (state == UPDATE_IR)
      ir_next = ir_shift;
    else
      ir_next = ir;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= INSTR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[IR_W-1:1]};
      ir <= ir_next;
    end
  end

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_bit <= 1'b0;
      idcode_shift <= '0;
      result_shift <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        bypass_bit <= 1'b0;
        idcode_shift <= IDCODE_VALUE;
        result_shift <= bist_result;
      end else if (state == SHIFT_DR) begin
        bypass_bit <= tdi;
        idcode_shift <= {tdi, idcode_shift[31:1]};
        result_shift <= {tdi, result_shift[RESULT_W-1:1]};
      end
    end
  end

  // keep BIST running while RUNBIST sits in Run-Test/Idle
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_run <= 1'b0;
    else
      bist_run <= (state_next == RUN_TEST_IDLE) && (ir_next == INSTR_RUNBIST);
  end

  // select the serial output
  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = ir_shift[0];
    end else begin
      case (ir)
        INSTR_IDCODE: serial_out = idcode_shift[0];
        INSTR_RUNBIST: serial_out = result_shift[0];
        INSTR_BYPASS: serial_out = bypass_bit;
        default: serial_out = bypass_bit;
      endcase
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= serial_out;
      tdo_en <= (state == SHIFT_DR) || (state == SHIFT_IR);
    end
  end

endmodule

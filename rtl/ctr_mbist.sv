// March C- controller

module ctr_mbist
  import ctr_pkg::*;
#(
  parameter int ELEMENTS = 6,
  parameter int SETTLE_CYCLES = 4,
  parameter int BUSY_LATENCY = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 run,
  input  logic                                 abort,
  input  logic                                 lanes_idle,

  // engine BIST ports
  output logic                                 bist_req,
  input  logic [ENGINES-1:0]                   bist_ready,
  output logic                                 bist_en,
  output logic [2:0]                           bist_cmd,
  output logic                                 bist_go,
  input  logic [ENGINES-1:0]                   bist_busy,
  input  logic [ENGINES-1:0][3:0]              bist_fail,

  // state and result
  output logic                                 hold,
  output logic                                 done,
  output logic [4*ENGINES-1:0]                 fail,

  // the fail flags of the last completed run, one for each engine, for the TAP
  output logic [ENGINES-1:0]                   result
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENABLE,
    ELEMENT,
    DISABLE,
    RELEASE
  } bist_state_t;

  bist_state_t state;
  logic run_last;
  logic [ENGINES-1:0] ready_pin;
  logic [ENGINES-1:0] busy_pin;
  logic [ENGINES-1:0][3:0] fail_pin;
  logic [3:0] timer;
  logic [2:0] element;
  logic completed;
  logic abort_held;
  logic stop;

  // register the engine pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin <= '0;
      busy_pin <= '0;
      fail_pin <= '0;
    end else begin
      ready_pin <= bist_ready;
      busy_pin <= bist_busy;
      fail_pin <= bist_fail;
    end
  end

  // A reset pulse can be over before the drain ends, so stop reads the held abort and not the level.
  assign stop = ~run | abort_held;
  assign hold = state != IDLE;

  // sequence drain, enable, six elements, disable and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run_last <= 1'b1;
      bist_req <= 1'b0;
      bist_en <= 1'b0;
      bist_cmd <= '0;
      bist_go <= 1'b0;
      timer <= '0;
      element <= '0;
      completed <= 1'b0;
      abort_held <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      run_last <= run;
      bist_go <= 1'b0;
      if (timer != '0)
        timer <= timer - 1'b1;

      // hold a reset request until the next start
      if (abort)
        abort_held <= 1'b1;

      case (state)
        IDLE: begin
          if (run && !run_last && !abort) begin
            bist_req <= 1'b1;
            done <= 1'b0;
            completed <= 1'b0;
            abort_held <= 1'b0;
            state <= DRAIN;
          end
        end

        // A run cut short here still waits for every engine to drain, so that no engine
        // sees bist_req fall in the middle of a burst. The drain also waits for the symbol
        // lanes to empty, because hold clears the delivered-symbol counts and a symbol of
        // the old run taken after hold falls would be counted. Leaving Run-Test/Idle is read
        // only as the drain ends, so a return before then lets the run go on, but a reset
        // taken at any time in the drain ends it.
        DRAIN: begin
          if (&ready_pin && lanes_idle) begin
            if (stop) begin
              state <= RELEASE;
            end else begin
              bist_en <= 1'b1;
              element <= '0;
              state <= ENABLE;
            end
            timer <= 4'(SETTLE_CYCLES);
          end
        end

        ENABLE: begin
          if (stop) begin
            bist_en <= 1'b0;
            timer <= 4'(SETTLE_CYCLES);
            state <= DISABLE;
          end else if (timer == '0) begin
            bist_cmd <= element;
            bist_go <= 1'b1;
            timer <= 4'(BUSY_LATENCY);
            state <= ELEMENT;
          end
        end

        ELEMENT: begin
          if (stop) begin
            bist_en <= 1'b0;
            timer <= 4'(SETTLE_CYCLES);
            state <= DISABLE;
          end else if (timer == '0 && busy_pin == '0) begin
            if (32'(element) == ELEMENTS - 1) begin
              fail <= fail_pin;
              completed <= 1'b1;
              bist_en <= 1'b0;
              timer <= 4'(SETTLE_CYCLES);
              state <= DISABLE;
            end else begin
              element <= element + 1'b1;
              bist_cmd <= element + 1'b1;
              bist_go <= 1'b1;
              timer <= 4'(BUSY_LATENCY);
            end
          end
        end

        DISABLE: begin
          if (timer == '0) begin
            bist_req <= 1'b0;
            timer <= 4'(SETTLE_CYCLES);
            state <= RELEASE;
          end
        end

        default: begin
          bist_req <= 1'b0;
          if (timer == '0) begin
            done <= completed;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The TAP's copy changes only as done rises, and no reset clears it, so the TAP, which takes it
  // qualified by its synchronized done, never sees fail flags that a reset cleared under a done of 1.
  always_ff @(posedge clk) begin
    if (state == RELEASE && timer == '0 && completed) begin
      for (int e = 0; e < ENGINES; e++)
        result[e] <= |fail[4*e +: 4];
    end
  end

endmodule

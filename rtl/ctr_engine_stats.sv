// Lock detector and burst status

module ctr_engine_stats
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               swap,
  input  logic [6:0]         state_in,
  output logic [6:0]         state_out,
  input  logic [7:0]         lock_threshold,
  input  logic [LCTX_W-1:0]  ctx,

  // detector output
  input  logic               in_valid,
  input  logic               in_coast,
  input  logic signed [18:0] error,
  input  logic [21:0]        error_energy,

  // burst flags and live state
  input  logic               late,
  input  logic               overwrite_seen,
  input  logic               framed,
  input  logic [1:0]         modulation,
  input  logic [15:0]        frequency_high,
  input  logic               last,

  output logic               sts_valid,
  output logic [LCTX_W-1:0]  sts_ctx,
  output logic [7:0]         sts_data,
  output logic               busy
);

  localparam logic [5:0] LOCK_ON = 6'd48;
  localparam logic [5:0] LOCK_OFF = 6'd16;
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  logic [5:0]  lock_count;
  logic        lock;
  logic [18:0] error_magnitude;
  logic        error_small;
  logic [5:0]  next_count;
  logic [6:0]  symbol_count;
  logic [31:0] energy_sum;
  logic        late_seen;
  logic [3:0]  drain;
  logic [3:0]  beat;
  logic [63:0] status;

  assign state_out = {lock, lock_count};

  // Count small phase errors up and large ones down; lock with hysteresis
  assign error_magnitude = error[18] ? 19'(-error) : 19'(error);
  assign error_small = (error_magnitude >> 8) < 19'(lock_threshold);
  assign next_count = error_small ? (lock_count == 6'd63 ? lock_count : lock_count + 6'd1)
                                  : (lock_count == 6'd0 ? lock_count : lock_count - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
      lock <= 1'b0;
    end else if (swap) begin
      lock_count <= state_in[5:0];
      lock <= state_in[6];
    end else if (in_valid && !in_coast) begin
      lock_count <= next_count;
      if (next_count >= LOCK_ON)
        lock <= 1'b1;
      else if (next_count < LOCK_OFF)
        lock <= 1'b0;
    end
  end

  // Sum the error energy of the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      energy_sum <= '0;
      late_seen <= 1'b0;
    end else if (swap) begin
      symbol_count <= '0;
      energy_sum <= '0;
      late_seen <= 1'b0;
    end else begin
      if (in_valid && !in_coast) begin
        symbol_count <= symbol_count + 7'd1;
        energy_sum <= energy_sum + 32'(error_energy);
      end
      if (late)
        late_seen <= 1'b1;
    end
  end

  // Wait for the last update of the burst to land, then send the status beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      beat <= '0;
      sts_valid <= 1'b0;
      sts_data <= '0;
    end else begin
      if (last)
        drain <= 4'd1;
      else if (drain == DRAIN_CYCLES)
        drain <= '0;
      else if (drain != 4'd0)
        drain <= drain + 4'd1;

      if (drain == DRAIN_CYCLES)
        beat <= 4'd1;
      else if (beat != 4'd0)
        beat <= (beat == 4'd8) ? 4'd0 : beat + 4'd1;

      sts_valid <= beat != 4'd0;
      sts_data <= status[7:0];
    end
  end

  // clock the status word only while it is captured and shifted out
  // The enable is the next cycle's drain and beat decode, so it comes from a flop. It resets
  // to 1, so the word also sees a clock edge while the reset is held.
  logic status_load;
  logic status_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_load <= 1'b1;
    else
      status_load <= (!last && drain == DRAIN_CYCLES - 4'd1) || drain == DRAIN_CYCLES
                     || (beat != 4'd0 && beat != 4'd8);
  end

  ctr_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_load),
    .test_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      sts_ctx <= '0;
    end else if (drain == DRAIN_CYCLES) begin
      status <= {frequency_high, energy_sum, 2'd0, modulation, 1'b0, symbol_count,
                 overwrite_seen, late_seen, framed, lock};
      sts_ctx <= ctx;
    end else if (beat != 4'd0) begin
      status <= {8'd0, status[63:8]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(drain == DRAIN_CYCLES || beat != 4'd0) || status_load)
    else $error("status loaded with its clock gated");

  assign busy = last || drain != 4'd0 || beat != 4'd0 || sts_valid;

  // A symbol after the drain has started would miss the status
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || drain < 4'd11)
    else $error("symbol reached the detector after the status drain");

endmodule

// Carrier loop filter and phase NCO

module ctr_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               swap,
  input  logic [95:0]        state_in,
  output logic [95:0]        state_out,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [3:0]         kf_shift,
  input  logic               advance,
  input  logic               error_valid,
  input  logic signed [18:0] error,
  input  logic [31:0]        rotation,
  output logic               update_valid,
  output logic [31:0]        phase,
  output logic signed [31:0] frequency
);

  localparam int ERROR_SHIFT = 13;

  logic signed [31:0] integral;
  logic signed [31:0] correction;
  logic signed [31:0] scaled;
  logic [31:0]        step;

  assign state_out = {integral, frequency, phase};

  // Filter: proportional path plus the integral before this symbol
  assign scaled = 32'(error) <<< ERROR_SHIFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      integral <= '0;
    end else if (swap) begin
      update_valid <= 1'b0;
      integral <= state_in[95:64];
    end else begin
      update_valid <= error_valid;
      if (error_valid)
        integral <= integral + (scaled >>> ki_shift);
    end
  end

  // clock the correction only behind a valid error, since only the next update reads it
  logic correction_clk;

  ctr_clock_gate u_correction_gate (
    .clk(clk),
    .enable(error_valid),
    .test_en(scan_en),
    .gated_clk(correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction <= (scaled >>> kp_shift) + integral;
  end

  // Advance the NCO by the frequency for each symbol and by the correction for each update
  assign step = (advance ? frequency : 32'd0) + (update_valid ? 32'(correction) + rotation : 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
    end else if (swap) begin
      phase <= state_in[31:0];
      frequency <= state_in[63:32];
    end else begin
      phase <= phase + step;
      if (update_valid)
        frequency <= frequency + (correction >>> kf_shift);
    end
  end

endmodule

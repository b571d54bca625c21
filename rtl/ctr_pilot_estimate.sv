// Pilot block phase estimate

module ctr_pilot_estimate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              swap,
  input  logic [31:0]       state_in,
  output logic [31:0]       state_out,
  input  logic              in_valid,
  input  logic              in_estimate,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [1:0]        in_rotation,
  input  logic              in_psk8,
  input  logic signed [9:0] in_i,
  input  logic signed [9:0] in_q,
  output logic [31:0]       rotation
);

  localparam logic [10:0] TAN_22 = 11'd424;

  logic signed [9:0]  pilot_i;
  logic signed [9:0]  pilot_q;
  logic               accumulate;
  logic               restart;
  logic [4:0]         last_line;
  logic [4:0]         psk8_line;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;
  logic [16:0]        magnitude_re;
  logic [16:0]        magnitude_im;
  logic               negative_re;
  logic               negative_im;
  logic               swapped;
  logic               above_re_axis;
  logic               above_im_axis;
  logic               compare_negative_re;
  logic               compare_negative_im;
  logic               above;
  logic [2:0]         octant;
  logic [2:0]         step;

  assign state_out = {sum_q, sum_i};

  // Remove the scrambling rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      last_line <= '0;
    end else begin
      accumulate <= in_valid && in_estimate;
      last_line <= {last_line[3:0], in_valid && in_estimate && in_last};
    end
  end

  always_ff @(posedge clk) begin
    restart <= in_first;
    psk8_line <= {psk8_line[3:0], in_psk8};
    case (in_rotation)
      2'd0: begin
        pilot_i <= in_i;
        pilot_q <= in_q;
      end
      2'd1: begin
        pilot_i <= in_q;
        pilot_q <= -in_i;
      end
      2'd2: begin
        pilot_i <= -in_i;
        pilot_q <= -in_q;
      end
      default: begin
        pilot_i <= -in_q;
        pilot_q <= in_i;
      end
    endcase
  end

  // Sum the 36 pilots of the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (swap) begin
      sum_i <= state_in[15:0];
      sum_q <= state_in[31:16];
    end else if (accumulate) begin
      sum_i <= (restart ? 16'sd0 : sum_i) + 16'(pilot_i);
      sum_q <= (restart ? 16'sd0 : sum_q) + 16'(pilot_q);
    end
  end

  // clock the angle stages only in the cycles after the sum changes
  // Each stage reads only the one before it, so a stage that is not clocked already holds
  // what a clock would give it. The enables reset to 1, so the stages settle and the rotation
  // takes its reset at a clock edge too, which a reset held from power-up needs in simulation.
  logic [2:0] sum_changed;
  logic       rotation_load;
  logic       turn_clk;
  logic       fold_clk;
  logic       compare_clk;
  logic       rotation_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_changed <= '1;
      rotation_load <= 1'b1;
    end else begin
      sum_changed <= {sum_changed[1:0], swap || accumulate};
      rotation_load <= last_line[3] || last_line[4];
    end
  end

  ctr_clock_gate u_turn_gate (
    .clk(clk),
    .enable(sum_changed[0]),
    .test_en(scan_en),
    .gated_clk(turn_clk)
  );

  ctr_clock_gate u_fold_gate (
    .clk(clk),
    .enable(sum_changed[1]),
    .test_en(scan_en),
    .gated_clk(fold_clk)
  );

  ctr_clock_gate u_compare_gate (
    .clk(clk),
    .enable(sum_changed[2]),
    .test_en(scan_en),
    .gated_clk(compare_clk)
  );

  ctr_clock_gate u_rotation_gate (
    .clk(clk),
    .enable(rotation_load),
    .test_en(scan_en),
    .gated_clk(rotation_clk)
  );

  // Turn the sum by -45 degrees so that a locked loop reads zero
  always_ff @(posedge turn_clk) begin
    turned_re <= 17'(sum_i) + 17'(sum_q);
    turned_im <= 17'(sum_q) - 17'(sum_i);
  end

  // Fold into the first octant
  always_ff @(posedge fold_clk) begin
    negative_re <= turned_re[16];
    negative_im <= turned_im[16];
    magnitude_re <= turned_re[16] ? 17'(-turned_re) : 17'(turned_re);
    magnitude_im <= turned_im[16] ? 17'(-turned_im) : 17'(turned_im);
  end

  always_ff @(posedge compare_clk) begin
    compare_negative_re <= negative_re;
    compare_negative_im <= negative_im;
    swapped <= magnitude_im > magnitude_re;
    above_re_axis <= {magnitude_im, 10'd0} > 27'(magnitude_re * TAN_22);
    above_im_axis <= {magnitude_re, 10'd0} > 27'(magnitude_im * TAN_22);
  end

  // Round the phase to the ambiguity step: 90 degrees, or 45 for 8PSK
  assign above = swapped ? above_im_axis : above_re_axis;
  assign octant = swapped ? (above ? 3'd1 : 3'd2) : (above ? 3'd1 : 3'd0);

  always_comb begin
    if (!psk8_line[4]) begin
      if (swapped)
        step = compare_negative_im ? 3'd6 : 3'd2;
      else
        step = compare_negative_re ? 3'd4 : 3'd0;
    end else if (!compare_negative_re && !compare_negative_im) begin
      step = octant;
    end else if (compare_negative_re && !compare_negative_im) begin
      step = 3'd4 - octant;
    end else if (compare_negative_re) begin
      step = 3'd4 + octant;
    end else begin
      step = 3'd0 - octant;
    end
  end

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n)
      rotation <= '0;
    else
      rotation <= last_line[4] ? {step, 29'd0} : 32'd0;
  end

endmodule

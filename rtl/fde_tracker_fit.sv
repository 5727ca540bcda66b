// Loop filter of the pilot tracker: phase and slope from one pilot pair, first-order update.
// The measured phase is the midpoint of the two pilot angles and the slope is their difference
// over the pilot span. Both estimates move by their error shifted down by the gain shift, and the
// slope is clamped to the delay limit.
module fde_tracker_fit (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        record_start,
  input  logic [15:0] span_inv,
  input  logic [2:0]  gain_shift,
  input  logic [14:0] delay_limit,
  input  logic        in_valid,
  input  logic [15:0] in_difference,
  input  logic [15:0] in_first,
  input  logic [15:0] in_block,
  output logic [15:0] estimate_phase,
  output logic [15:0] estimate_slope,
  output logic [15:0] estimate_block,
  output logic        estimate_valid
);

  // Midpoint and measured slope take two stages. The first adds the low bytes of the midpoint and
  // forms the products of the difference with each byte of span_inv; the second adds the carry into
  // the high byte and the two products into one. One stage for both missed the clock at placement
  // by 54 ps, as the runs record "Fit pipeline" shows.
  logic               part_valid;
  logic               part_clock;
  logic [15:0]        half_difference;
  logic [8:0]         part_phase_low;
  logic [7:0]         part_first_high;
  logic [7:0]         part_half_high;
  logic signed [24:0] part_slope_high;
  logic signed [24:0] part_slope_low;

  assign half_difference = {in_difference[15], in_difference[15:1]};

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      part_valid <= 1'b0;
    else
      part_valid <= in_valid;
  end

  fde_clock_gate u_part_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (part_clock)
  );

  always_ff @(posedge part_clock) begin
    part_phase_low <= {1'b0, in_first[7:0]} + {1'b0, half_difference[7:0]};
    part_first_high <= in_first[15:8];
    part_half_high <= half_difference[15:8];
    part_slope_high <= $signed(in_difference) * $signed({1'b0, span_inv[15:8]});
    part_slope_low <= $signed(in_difference) * $signed({1'b0, span_inv[7:0]});
  end

  logic               measured_valid;
  logic               measured_clock;
  logic [15:0]        measured_phase;
  logic signed [15:0] measured_slope;
  logic signed [31:0] slope_product;

  assign slope_product = {part_slope_high[23:0], 8'd0} + {{7{part_slope_low[24]}}, part_slope_low};

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      measured_valid <= 1'b0;
    else
      measured_valid <= part_valid;
  end

  fde_clock_gate u_measured_gate (
    .clk         (core_clk),
    .enable      (part_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (measured_clock)
  );

  always_ff @(posedge measured_clock) begin
    measured_phase[7:0] <= part_phase_low[7:0];
    measured_phase[15:8] <= part_first_high + part_half_high + {7'd0, part_phase_low[8]};
    measured_slope <= slope_product[31:16];
  end

  // errors shifted by the loop gain
  logic               step_valid;
  logic               step_clock;
  logic signed [15:0] phase_error;
  logic signed [16:0] slope_error;
  logic signed [15:0] phase_step;
  logic signed [16:0] slope_step;

  assign phase_error = measured_phase - estimate_phase;
  assign slope_error = 17'(measured_slope) - 17'($signed(estimate_slope));

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      step_valid <= 1'b0;
    else
      step_valid <= measured_valid;
  end

  fde_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (measured_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    phase_step <= phase_error >>> gain_shift;
    slope_step <= slope_error >>> gain_shift;
  end

  // Both clamp tests are sums of their own, so they run beside the slope sum instead of after it.
  logic signed [17:0] slope_sum;
  logic signed [17:0] slope_above;
  logic signed [17:0] slope_below;
  logic               estimate_clock;

  assign slope_sum = 18'($signed(estimate_slope)) + 18'(slope_step);
  assign slope_above = 18'($signed(estimate_slope)) + 18'(slope_step) - 18'(delay_limit);
  assign slope_below = 18'($signed(estimate_slope)) + 18'(slope_step) + 18'(delay_limit);

  fde_clock_gate u_estimate_gate (
    .clk         (core_clk),
    .enable      (step_valid | rst | record_start),
    .test_enable (scan_en),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    if (rst || record_start) begin
      estimate_phase <= 16'd0;
      estimate_slope <= 16'd0;
      estimate_block <= 16'd0;
    end else begin
      estimate_phase <= estimate_phase + phase_step;
      estimate_block <= in_block;
      if (slope_above > 0)
        estimate_slope <= {1'b0, delay_limit};
      else if (slope_below < 0)
        estimate_slope <= -{1'b0, delay_limit};
      else
        estimate_slope <= slope_sum[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      estimate_valid <= 1'b0;
    else if (step_valid)
      estimate_valid <= 1'b1;
  end

endmodule

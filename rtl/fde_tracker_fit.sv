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

  // midpoint and measured slope
  logic               measured_valid;
  logic               measured_clock;
  logic [15:0]        measured_phase;
  logic signed [15:0] measured_slope;
  logic signed [31:0] slope_product;

  assign slope_product = $signed(in_difference) * $signed({1'b0, span_inv});

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      measured_valid <= 1'b0;
    else
      measured_valid <= in_valid;
  end

  fde_clock_gate u_measured_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (measured_clock)
  );

  always_ff @(posedge measured_clock) begin
    measured_phase <= in_first + {in_difference[15], in_difference[15:1]};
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

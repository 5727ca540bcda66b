// Pilot tracker: measures the phase of the low band against the high band at both pilot bins of
// every block and steers the rotation estimate.
// Each calibrated pilot pair gives Lc * conj(Hc), whose angle comes from a CORDIC in vectoring
// mode. The first angle of a block is stored, and when the second arrives, their difference and
// midpoint feed the loop filter that updates the phase and slope estimates.
module fde_pilot_tracker
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                record_start,
  input  logic [7:0]          pilot1,
  input  logic [7:0]          pilot2,
  input  logic [15:0]         span_inv,
  input  logic [2:0]          gain_shift,
  input  logic [14:0]         delay_limit,
  input  logic                pilot_valid,
  input  logic                pilot_second,
  input  logic [15:0]         pilot_block,
  input  logic signed [W-1:0] pilot_l_re,
  input  logic signed [W-1:0] pilot_l_im,
  input  logic signed [W-1:0] pilot_h_re,
  input  logic signed [W-1:0] pilot_h_im,
  output logic [15:0]         estimate_phase,
  output logic [15:0]         estimate_slope,
  output logic [15:0]         estimate_block,
  output logic                estimate_valid
);

  localparam int TAG_STAGES = 9;

  // Pairing is decided on arrival. Its block is held for the whole measurement, because the
  // next block's pair arrives only a block later.
  logic        arrived_first;
  logic        arrived_second;
  logic [15:0] arrived_block;
  logic        completes;
  logic [15:0] pair_block;

  assign completes = pilot_valid && (arrived_block == pilot_block)
                     && (pilot_second ? arrived_first : arrived_second);

  always_ff @(posedge core_clk) begin
    if (rst || record_start) begin
      arrived_first <= 1'b0;
      arrived_second <= 1'b0;
      arrived_block <= 16'd0;
    end else if (pilot_valid) begin
      if (completes) begin
        arrived_first <= 1'b0;
        arrived_second <= 1'b0;
      end else begin
        arrived_first <= ~pilot_second | (arrived_first & (arrived_block == pilot_block));
        arrived_second <= pilot_second | (arrived_second & (arrived_block == pilot_block));
        arrived_block <= pilot_block;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (completes)
      pair_block <= pilot_block;
  end

  // tags beside the measurement
  logic tag_valid     [TAG_STAGES:0];
  logic tag_second    [TAG_STAGES:0];
  logic tag_completes [TAG_STAGES:0];

  assign tag_valid[0] = pilot_valid;
  assign tag_second[0] = pilot_second;
  assign tag_completes[0] = completes;

  always_ff @(posedge core_clk) begin
    for (int s = 1; s <= TAG_STAGES; s++) begin
      if (rst || record_start)
        tag_valid[s] <= 1'b0;
      else
        tag_valid[s] <= tag_valid[s-1];
      tag_second[s] <= tag_second[s-1];
      tag_completes[s] <= tag_completes[s-1];
    end
  end

  // Lc * conj(Hc), exact
  logic signed [2*W+1:0] cross_re;
  logic signed [2*W+1:0] cross_im;
  logic signed [2*W+1:0] next_cross_re;
  logic signed [2*W+1:0] next_cross_im;
  logic                  cross_clock;

  fde_complex_multiply #(
    .A_BITS    (W),
    .B_BITS    (W),
    .SHIFT     (0),
    .OUT_BITS  (2 * W + 2),
    .CONJUGATE (1'b1)
  ) u_cross (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (pilot_valid),
    .a_re     (pilot_l_re),
    .a_im     (pilot_l_im),
    .b_re     (pilot_h_re),
    .b_im     (pilot_h_im),
    .out_re   (next_cross_re),
    .out_im   (next_cross_im)
  );

  fde_clock_gate u_cross_gate (
    .clk         (core_clk),
    .enable      (tag_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (cross_clock)
  );

  always_ff @(posedge cross_clock) begin
    cross_re <= next_cross_re;
    cross_im <= next_cross_im;
  end

  // angle
  logic [15:0] angle;

  fde_cordic_vector #(
    .W (W)
  ) u_angle (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (tag_valid[2]),
    .in_re     (cross_re),
    .in_im     (cross_im),
    .out_valid (),
    .out_angle (angle)
  );

  // first angle of the pair
  logic        angle_valid;
  logic        store_first;
  logic        store_second;
  logic        first_clock;
  logic        second_clock;
  logic [15:0] angle_first;
  logic [15:0] angle_second;

  assign angle_valid = tag_valid[TAG_STAGES];
  assign store_first = angle_valid & ~tag_completes[TAG_STAGES] & ~tag_second[TAG_STAGES];
  assign store_second = angle_valid & ~tag_completes[TAG_STAGES] & tag_second[TAG_STAGES];

  fde_clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (store_first | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    angle_first <= angle;
  end

  fde_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (store_second | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    angle_second <= angle;
  end

  // difference of the pilot angles, then the loop filter
  logic        difference_valid;
  logic        difference_clock;
  logic        measure;
  logic [15:0] difference;
  logic [15:0] difference_first;

  assign measure = angle_valid & tag_completes[TAG_STAGES];

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      difference_valid <= 1'b0;
    else
      difference_valid <= measure;
  end

  fde_clock_gate u_difference_gate (
    .clk         (core_clk),
    .enable      (measure | rst),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    if (tag_second[TAG_STAGES]) begin
      difference <= angle - angle_first;
      difference_first <= angle_first;
    end else begin
      difference <= angle_second - angle;
      difference_first <= angle;
    end
  end

  fde_tracker_fit u_fit (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .record_start   (record_start),
    .span_inv       (span_inv),
    .gain_shift     (gain_shift),
    .delay_limit    (delay_limit),
    .in_valid       (difference_valid),
    .in_difference  (difference),
    .in_first       (difference_first),
    .in_block       (pair_block),
    .estimate_phase (estimate_phase),
    .estimate_slope (estimate_slope),
    .estimate_block (estimate_block),
    .estimate_valid (estimate_valid)
  );

endmodule

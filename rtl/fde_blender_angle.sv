// Rotation angle of each bin from the tracked phase and slope.
// The estimate is latched as slot 0 of each block passes and held for the whole block, with zero
// for block 0 of a record. The angle is referenced to the midpoint of the two pilot bins.
module fde_blender_angle (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        record_start,
  input  logic        in_valid,
  input  logic        in_bin_valid,
  input  logic        in_first,
  input  logic        in_flush,
  input  logic [7:0]  in_bin,
  input  logic [7:0]  pilot1,
  input  logic [7:0]  pilot2,
  input  logic [15:0] estimate_phase,
  input  logic [15:0] estimate_slope,
  input  logic [15:0] estimate_block,
  input  logic        estimate_valid,
  output logic        out_valid,
  output logic [15:0] theta
);

  // estimate latch
  logic        block_start;
  logic        block_started;
  logic [15:0] rotation_phase;
  logic [15:0] rotation_slope;

  assign block_start = in_valid & in_first & ~in_flush;

  always_ff @(posedge core_clk) begin
    if (rst || record_start) begin
      block_started <= 1'b0;
      rotation_phase <= 16'd0;
      rotation_slope <= 16'd0;
    end else if (block_start) begin
      block_started <= 1'b1;
      if (block_started) begin
        rotation_phase <= estimate_phase;
        rotation_slope <= estimate_slope;
      end
    end
  end

  // bin offset from the pilot midpoint
  logic               valid_offset;
  logic               offset_clock;
  logic signed [10:0] offset;

  always_ff @(posedge core_clk) begin
    if (rst)
      valid_offset <= 1'b0;
    else
      valid_offset <= in_valid & in_bin_valid;
  end

  fde_clock_gate u_offset_gate (
    .clk         (core_clk),
    .enable      ((in_valid & in_bin_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset <= $signed({2'b00, in_bin, 1'b0}) - $signed({3'b000, pilot1}) - $signed({3'b000, pilot2});
  end

  // Only the low 17 bits of offset * slope reach the 16-bit angle after the halving.
  logic        valid_product;
  logic        product_clock;
  logic [16:0] product;
  logic [15:0] product_phase;

  always_ff @(posedge core_clk) begin
    if (rst)
      valid_product <= 1'b0;
    else
      valid_product <= valid_offset;
  end

  fde_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (valid_offset | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product <= offset * $signed(rotation_slope);
    product_phase <= rotation_phase;
  end

  // angle
  logic theta_clock;

  always_ff @(posedge core_clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_product;
  end

  fde_clock_gate u_theta_gate (
    .clk         (core_clk),
    .enable      (valid_product | rst),
    .test_enable (scan_en),
    .gated_clk   (theta_clock)
  );

  always_ff @(posedge theta_clock) begin
    theta <= product_phase + product[16:1];
  end

  // assertions
  logic [15:0] block_number;

  always_ff @(posedge core_clk) begin
    if (rst || record_start)
      block_number <= 16'd0;
    else if (block_start && block_started)
      block_number <= block_number + 16'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst && !record_start && block_start && block_started && estimate_valid)
      assert (estimate_block == block_number)
        else $error("block %0d rotated with the estimate of block %0d", block_number + 16'd1, estimate_block);
  end

endmodule

// Crossover weight: both components times an unsigned weight (1.0 = 128), rounded and saturated.
// The result is combinational from the product registers, so the caller registers it.
module fde_blender_weight
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [7:0]          weight,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int PRODUCT_BITS = W + 9;
  localparam int SCALED_BITS = PRODUCT_BITS + 1 - 7;

  function automatic logic signed [W-1:0] saturate(input logic signed [SCALED_BITS-1:0] value);
    if (value > SCALED_BITS'((2 ** (W - 1)) - 1))
      saturate = {1'b0, {(W - 1){1'b1}}};
    else if (value < -SCALED_BITS'(2 ** (W - 1)))
      saturate = {1'b1, {(W - 1){1'b0}}};
    else
      saturate = value[W-1:0];
  endfunction

  // products
  logic                           product_clock;
  logic signed [PRODUCT_BITS-1:0] product_re;
  logic signed [PRODUCT_BITS-1:0] product_im;
  logic signed [8:0]              weight_signed;

  assign weight_signed = {1'b0, weight};

  fde_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_re <= in_re * weight_signed;
    product_im <= in_im * weight_signed;
  end

  // rounding and saturation
  logic signed [PRODUCT_BITS:0] rounded_re;
  logic signed [PRODUCT_BITS:0] rounded_im;

  assign rounded_re = (PRODUCT_BITS + 1)'(product_re) + (PRODUCT_BITS + 1)'(64);
  assign rounded_im = (PRODUCT_BITS + 1)'(product_im) + (PRODUCT_BITS + 1)'(64);
  assign out_re = saturate(SCALED_BITS'(rounded_re >>> 7));
  assign out_im = saturate(SCALED_BITS'(rounded_im >>> 7));

endmodule

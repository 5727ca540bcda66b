// Complex product a*b (or a*conj(b)) from registered products, rounded by SHIFT bits and saturated.
// The result is combinational from the product registers, so the caller registers it.
module fde_complex_multiply #(
  parameter int A_BITS    = 12,
  parameter int B_BITS    = 12,
  parameter int SHIFT     = 10,
  parameter int OUT_BITS  = 12,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                       core_clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic signed [A_BITS-1:0]   a_re,
  input  logic signed [A_BITS-1:0]   a_im,
  input  logic signed [B_BITS-1:0]   b_re,
  input  logic signed [B_BITS-1:0]   b_im,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im
);

  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 2;
  localparam int SCALED_BITS = SUM_BITS - SHIFT;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'((2 ** SHIFT) / 2);

  localparam int WIDE_BITS = ((SCALED_BITS > OUT_BITS) ? SCALED_BITS : OUT_BITS) + 1;
  localparam logic signed [WIDE_BITS-1:0] HIGHEST = {{(WIDE_BITS - OUT_BITS + 1){1'b0}}, {(OUT_BITS - 1){1'b1}}};
  localparam logic signed [WIDE_BITS-1:0] LOWEST = {{(WIDE_BITS - OUT_BITS + 1){1'b1}}, {(OUT_BITS - 1){1'b0}}};

  function automatic logic signed [OUT_BITS-1:0] saturate(input logic signed [SCALED_BITS-1:0] value);
    logic signed [WIDE_BITS-1:0] wide;
    wide = WIDE_BITS'(value);
    if (wide > HIGHEST)
      saturate = HIGHEST[OUT_BITS-1:0];
    else if (wide < LOWEST)
      saturate = LOWEST[OUT_BITS-1:0];
    else
      saturate = wide[OUT_BITS-1:0];
  endfunction

  // products
  logic                           product_clock;
  logic signed [PRODUCT_BITS-1:0] product_rr;
  logic signed [PRODUCT_BITS-1:0] product_ii;
  logic signed [PRODUCT_BITS-1:0] product_ri;
  logic signed [PRODUCT_BITS-1:0] product_ir;

  fde_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
  end

  // sums, rounding and saturation
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;

  if (CONJUGATE) begin : conjugate_sum
    assign sum_re = SUM_BITS'(product_rr) + SUM_BITS'(product_ii) + HALF;
    assign sum_im = SUM_BITS'(product_ir) - SUM_BITS'(product_ri) + HALF;
  end else begin : plain_sum
    assign sum_re = SUM_BITS'(product_rr) - SUM_BITS'(product_ii) + HALF;
    assign sum_im = SUM_BITS'(product_ri) + SUM_BITS'(product_ir) + HALF;
  end

  assign out_re = saturate(SCALED_BITS'(sum_re >>> SHIFT));
  assign out_im = saturate(SCALED_BITS'(sum_im >>> SHIFT));

endmodule

// Twiddle multiplier between the butterfly pairs of a radix-2^2 FFT, group GROUP (0: W256 from
// the twiddle SRAM, 1: W64 and 2: W16 from fixed constants). The quarter turns (-j per quadrant,
// +j for the inverse) are exact, so we swap the parts before the multipliers and fold the signs
// into the adder after them. The stage takes four cycles: coefficient fetch, products, rounded
// sum, saturation.
module fde_sdf_twiddle
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS,
  parameter int GROUP = 0,
  parameter bit INVERSE = 1'b0
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                busy,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_flush,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_flush,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  input  logic                table_enable,
  input  logic                table_write,
  input  logic [5:0]          table_address,
  input  logic [27:0]         table_wdata,
  output logic [27:0]         table_rdata
);

  localparam int SPAN1 = 128 >> (2 * GROUP);
  localparam int SPAN2 = 64 >> (2 * GROUP);
  localparam int P = W + 13;
  localparam int S = W + 14;

  // Twiddle exponent of the element at a position: (position mod SPAN2) * (k1 + 2*k2) * 4^GROUP
  function automatic logic [7:0] exponent(input logic [7:0] position);
    logic [7:0] base;
    logic [7:0] product;
    base = position & 8'(SPAN2 - 1);
    case ({(position & 8'(SPAN2)) != 8'd0, (position & 8'(SPAN1)) != 8'd0})
      2'b00:   product = 8'd0;
      2'b01:   product = base;
      2'b10:   product = base << 1;
      default: product = base + (base << 1);
    endcase
    exponent = product << (2 * GROUP);
  endfunction

  // Saturate a W+2-bit value to W bits
  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111)
      saturate = value[W-1:0];
    else
      saturate = {value[W+1], {(W - 1){~value[W+1]}}};
  endfunction

  // exponents of the element at the input and the one after it
  logic [7:0] position_ahead;
  logic [7:0] exponent_now;
  logic [7:0] exponent_next;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      position_ahead <= 8'd2;
      exponent_now <= 8'd0;
      exponent_next <= 8'd0;
    end else if (in_valid) begin
      position_ahead <= position_ahead + 8'd1;
      exponent_now <= exponent_next;
      exponent_next <= exponent(position_ahead);
    end
  end

  // coefficient source
  logic [27:0] coefficient;

  if (GROUP == 0) begin : table_ram
    logic [5:0] fetch_index;

    // A step reads the entry of the element after it; a refresh reads that of the element due.
    assign fetch_index = in_valid ? exponent_next[5:0] : exponent_now[5:0];

    fde_ram_twiddle u_ram (
      .core_clk       (core_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .busy           (busy),
      .engine_step    (in_valid),
      .engine_address (fetch_index),
      .engine_data    (coefficient),
      .table_enable   (table_enable),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_wdata    (table_wdata),
      .table_rdata    (table_rdata)
    );
  end else begin : table_constants
    logic [3:0] index;

    // W16 uses only every fourth entry of the W64 set.
    assign index = (GROUP == 2) ? {exponent_now[5:4], 2'b00} : exponent_now[5:2];

    fde_sdf_twiddle_constants u_constants (
      .index       (index),
      .coefficient (coefficient)
    );

    assign table_rdata = 28'd0;
  end

  // fetch stage
  logic                fetch_clock;
  logic signed [W-1:0] fetch_u;
  logic signed [W-1:0] fetch_v;
  logic [13:0]         fetch_cosine;
  logic [13:0]         fetch_sine;
  logic [1:0]          fetch_quadrant;
  logic                fetch_valid;
  logic                fetch_first;
  logic                fetch_flush;

  fde_clock_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_u <= exponent_now[6] ? in_im : in_re;
    fetch_v <= exponent_now[6] ? in_re : in_im;
    fetch_cosine <= coefficient[27:14];
    fetch_sine <= coefficient[13:0];
    fetch_quadrant <= exponent_now[7:6];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_flush <= 1'b0;
    end else begin
      fetch_valid <= in_valid;
      fetch_first <= in_first;
      fetch_flush <= in_flush;
    end
  end

  // product stage
  logic                product_clock;
  logic signed [P-1:0] product_uc;
  logic signed [P-1:0] product_vs;
  logic signed [P-1:0] product_vc;
  logic signed [P-1:0] product_us;
  logic [1:0]          product_quadrant;
  logic                product_valid;
  logic                product_first;
  logic                product_flush;

  fde_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (fetch_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_uc <= fetch_u * $signed({1'b0, fetch_cosine});
    product_vs <= fetch_v * $signed({1'b0, fetch_sine});
    product_vc <= fetch_v * $signed({1'b0, fetch_cosine});
    product_us <= fetch_u * $signed({1'b0, fetch_sine});
    product_quadrant <= fetch_quadrant;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_flush <= 1'b0;
    end else begin
      product_valid <= fetch_valid;
      product_first <= fetch_first;
      product_flush <= fetch_flush;
    end
  end

  // sum stage
  // Signs of the two products of each part by quadrant 0 to 3: the forward real part and the
  // inverse imaginary part take (+,+) (+,-) (-,-) (-,+), and the other two parts take the same
  // signs one quadrant later.
  logic       quadrant_low;
  logic       quadrant_high;
  logic [1:0] sign_even;
  logic [1:0] sign_odd;
  logic [1:0] sign_re;
  logic [1:0] sign_im;

  assign quadrant_low = product_quadrant[0];
  assign quadrant_high = product_quadrant[1];
  assign sign_even = {quadrant_high, quadrant_high ^ quadrant_low};
  assign sign_odd = {quadrant_high ^ quadrant_low, ~quadrant_high};
  assign sign_re = INVERSE ? sign_odd : sign_even;
  assign sign_im = INVERSE ? sign_even : sign_odd;

  // Rounding constant 2^12 plus the carry-in of each inverted product
  logic signed [S-1:0] term_re1;
  logic signed [S-1:0] term_re2;
  logic signed [S-1:0] term_im1;
  logic signed [S-1:0] term_im2;
  logic signed [S-1:0] total_re;
  logic signed [S-1:0] total_im;

  assign term_re1 = S'(product_uc) ^ {S{sign_re[1]}};
  assign term_re2 = S'(product_vs) ^ {S{sign_re[0]}};
  assign term_im1 = S'(product_vc) ^ {S{sign_im[1]}};
  assign term_im2 = S'(product_us) ^ {S{sign_im[0]}};
  assign total_re = term_re1 + term_re2 + S'(4096 + sign_re[1] + sign_re[0]);
  assign total_im = term_im1 + term_im2 + S'(4096 + sign_im[1] + sign_im[0]);

  logic                sum_clock;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic                sum_valid;
  logic                sum_first;
  logic                sum_flush;

  fde_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_re <= total_re[W+13:13];
    sum_im <= total_im[W+13:13];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_flush <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_flush <= product_flush;
    end
  end

  // saturation stage
  logic output_clock;

  fde_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_re <= saturate((W+2)'(sum_re));
    out_im <= saturate((W+2)'(sum_im));
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      out_first <= sum_first;
      out_flush <= sum_flush;
    end
  end

  // assertions
  always_ff @(posedge core_clk) begin
    if (!rst && in_valid)
      assert (in_first == (position_ahead == 8'd2))
        else $error("twiddle group %0d: block start out of place", GROUP);
  end

endmodule

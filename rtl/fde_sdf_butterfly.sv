// Radix-2 butterfly stage of a single-path delay feedback FFT, a BF2II stage when ROTATE is set.
// Of each group of 2*SPAN elements the first SPAN go into the delay line while the differences of
// the group before leave it, and the next SPAN meet their partners at the line head, leave as sums
// and leave their differences in the line. Every step is taken on in_valid, so gaps of any length
// between blocks change nothing. The line keeps exact W+1-bit values and the rounding and
// saturation are done in a second register stage, so the feedback path holds only one adder.
module fde_sdf_butterfly
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS,
  parameter int SPAN = 1,
  parameter bit ROTATE = 1'b0,
  parameter bit INVERSE = 1'b0
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_flush,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_flush,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int D = W + 1;
  localparam int PHASE_BIT = $clog2(SPAN);
  localparam int GROUP_BIT = (PHASE_BIT < 7) ? PHASE_BIT + 1 : 7;

  // Saturate a W+2-bit value to W bits
  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111)
      saturate = value[W-1:0];
    else
      saturate = {value[W+1], {(W - 1){~value[W+1]}}};
  endfunction

  // Symmetric limit, for a difference that was saturated before it was negated
  function automatic logic signed [W-1:0] limit(input logic signed [W+1:0] value);
    if (value[W+1] && (value[W:W-1] != 2'b11 || value[W-2:0] == '0))
      limit = {1'b1, {(W - 2){1'b0}}, 1'b1};
    else
      limit = saturate(value);
  endfunction

  // element position
  logic [7:0] position;

  always_ff @(posedge core_clk) begin
    if (rst)
      position <= 8'd0;
    else if (in_valid)
      position <= position + 8'd1;
  end

  logic phase;
  logic rotate_input;
  logic rotate_output;

  assign phase = position[PHASE_BIT];
  assign rotate_input = ROTATE & ~INVERSE & position[GROUP_BIT];
  // A difference leaves SPAN elements after it was formed, by when the group bit has flipped.
  assign rotate_output = ROTATE & INVERSE & ~phase & ~position[GROUP_BIT];

  // tags of the leaving element
  logic same_block;
  logic started;
  logic previous_flush;
  logic leaving_valid;
  logic leaving_first;
  logic leaving_flush;

  assign same_block = position >= 8'(SPAN);
  assign leaving_valid = in_valid & (same_block | started);
  assign leaving_first = in_valid & (position == 8'(SPAN));
  assign leaving_flush = same_block ? in_flush : previous_flush;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      started <= 1'b0;
      previous_flush <= 1'b0;
    end else if (in_valid && position == 8'd255) begin
      started <= 1'b1;
      previous_flush <= in_flush;
    end
  end

  // element clock
  logic element_clock;

  fde_clock_gate u_element_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (element_clock)
  );

  // butterfly
  logic signed [D-1:0] head_re;
  logic signed [D-1:0] head_im;
  logic signed [D-1:0] operand_re;
  logic signed [D-1:0] operand_im;
  logic signed [D-1:0] sum_re;
  logic signed [D-1:0] sum_im;
  logic signed [D-1:0] difference_re;
  logic signed [D-1:0] difference_im;
  logic [2*D-1:0]      line_in;
  logic [2*D-1:0]      line_out;

  // Multiplying the incoming element by -j swaps its parts and moves the sign into the adders.
  assign operand_re = rotate_input ? D'(in_im) : D'(in_re);
  assign operand_im = rotate_input ? D'(in_re) : D'(in_im);

  assign sum_re = head_re + operand_re;
  assign difference_re = head_re - operand_re;
  assign sum_im = rotate_input ? head_im - operand_im : head_im + operand_im;
  assign difference_im = rotate_input ? head_im + operand_im : head_im - operand_im;

  assign line_in = phase ? {difference_im, difference_re} : {D'(in_im), D'(in_re)};
  assign head_re = line_out[D-1:0];
  assign head_im = line_out[2*D-1:D];

  // delay line
  if (SPAN >= 64) begin : ram_line
    fde_sdf_ram_delay #(
      .WIDTH (2 * D),
      .PAIRS (SPAN == 128)
    ) u_line (
      .core_clk      (core_clk),
      .element_clock (element_clock),
      .rst           (rst),
      .in_valid      (in_valid),
      .in_data       (line_in),
      .out_data      (line_out)
    );
  end else begin : flop_line
    fde_sdf_flop_delay #(
      .DEPTH (SPAN),
      .WIDTH (2 * D)
    ) u_line (
      .element_clock (element_clock),
      .in_data       (line_in),
      .out_data      (line_out)
    );
  end

  // raw result
  logic signed [D-1:0] raw_re;
  logic signed [D-1:0] raw_im;
  logic                raw_rotate;
  logic                raw_valid;
  logic                raw_first;
  logic                raw_flush;

  always_ff @(posedge element_clock) begin
    raw_re <= phase ? sum_re : head_re;
    raw_im <= phase ? sum_im : head_im;
    raw_rotate <= rotate_output;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
      raw_first <= 1'b0;
      raw_flush <= 1'b0;
    end else begin
      raw_valid <= leaving_valid;
      raw_first <= leaving_first;
      raw_flush <= leaving_flush;
    end
  end

  // rounding and saturation
  logic signed [W+1:0] wide_re;
  logic signed [W+1:0] wide_im;
  logic signed [W-1:0] finished_re;
  logic signed [W-1:0] finished_im;
  logic                output_clock;

  assign wide_re = (W+2)'(raw_re);
  assign wide_im = (W+2)'(raw_im);

  always_comb begin
    if (!INVERSE) begin
      finished_re = saturate((wide_re + (W+2)'(1)) >>> 1);
      finished_im = saturate((wide_im + (W+2)'(1)) >>> 1);
    end else if (raw_rotate) begin
      finished_re = limit(-wide_im);
      finished_im = saturate(wide_re);
    end else begin
      finished_re = saturate(wide_re);
      finished_im = saturate(wide_im);
    end
  end

  fde_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (raw_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_re <= finished_re;
    out_im <= finished_im;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_valid <= raw_valid;
      out_first <= raw_first;
      out_flush <= raw_flush;
    end
  end

  // assertions
  always_ff @(posedge core_clk) begin
    if (!rst && in_valid)
      assert (in_first == (position == 8'd0))
        else $error("butterfly %0d: block start at position %0d", SPAN, position);
  end

endmodule

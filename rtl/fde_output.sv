// Output stage: real part of IFFT positions 64 to 255 of each record block, as 12-bit samples
module fde_output
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_flush,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_block_start,
  output logic signed [11:0]  out_sample,
  output logic                clip_sample,
  output logic                clip_block
);

  // block position
  logic [7:0] next_position;
  logic [7:0] position;
  logic       keep;

  assign position = in_first ? 8'd0 : next_position;
  assign keep = in_valid & ~in_flush & (position >= 8'(OVERLAP));

  always_ff @(posedge core_clk) begin
    if (rst)
      next_position <= 8'd0;
    else if (in_valid)
      next_position <= position + 8'd1;
  end

  // scaling to 12 bits, and the limit of the output range: the two values of out_sample that the word's limits
  // map to. For W up to 12 the mapping is one to one, so the word is compared with its own limits. For W above 12
  // the rounding and saturation map several words to each end, so the 12-bit sample is compared with 2047 and
  // -2048.
  logic signed [11:0] sample;
  logic               at_limit;

  if (W <= 12) begin : widen
    assign sample = 12'(in_re) <<< (12 - W);
    assign at_limit = in_re[W-2:0] == {(W - 1){~in_re[W-1]}};
  end else begin : narrow
    logic signed [W:0]  rounded;
    logic signed [12:0] shifted;

    assign rounded = (W + 1)'(in_re) + (W + 1)'(2 ** (W - 13));
    assign shifted = 13'(rounded >>> (W - 12));
    assign sample = (shifted[12] == shifted[11]) ? shifted[11:0] : {shifted[12], {11{~shifted[12]}}};
    assign at_limit = sample[10:0] == {11{~sample[11]}};
  end

  // outputs
  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
    end else begin
      out_valid <= keep;
      out_block_start <= keep & (position == 8'(OVERLAP));
    end
  end

  always_ff @(posedge core_clk) begin
    if (keep)
      out_sample <= sample;
  end

  // kept samples at the limit, and the first of each block
  logic limit_hit;
  logic block_head;
  logic block_clipped;

  assign limit_hit = keep & at_limit;
  assign block_head = position == 8'(OVERLAP);

  always_ff @(posedge core_clk) begin
    if (rst)
      block_clipped <= 1'b0;
    else if (keep)
      block_clipped <= limit_hit | (block_clipped & ~block_head);
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      clip_sample <= 1'b0;
      clip_block <= 1'b0;
    end else begin
      clip_sample <= limit_hit;
      clip_block <= limit_hit & (block_head | ~block_clipped);
    end
  end

endmodule

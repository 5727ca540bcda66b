// Input register of an FFT, with the checks on the incoming block stream
module fde_sdf_input
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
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
  output logic signed [W-1:0] out_im
);

  logic input_clock;

  fde_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    out_re <= in_re;
    out_im <= in_im;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first & in_valid;
      out_flush <= in_flush & in_valid;
    end
  end

  // assertions
  logic [7:0] position;
  logic       block_flush;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      position <= 8'd0;
      block_flush <= 1'b0;
    end else if (in_valid) begin
      position <= position + 8'd1;
      if (position == 8'd0)
        block_flush <= in_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst) begin
      assert (in_valid || position == 8'd0)
        else $error("gap in the input stream at block position %0d", position);
      assert (!in_valid || in_first == (position == 8'd0))
        else $error("block start flag at block position %0d", position);
      assert (!in_valid || position == 8'd0 || in_flush == block_flush)
        else $error("flush flag changes inside a block");
      assert (!in_valid || busy)
        else $error("element accepted while the slice is not busy");
    end
  end

endmodule

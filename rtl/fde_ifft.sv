// Inverse 256-point FFT, radix-2^2 single-path delay feedback, decimation in time, one complex
// sample per cycle in bit-reversed order and out in natural order. The butterfly pairs run with
// spans 1 and 2, 4 and 8, 16 and 32, 64 and 128, unscaled and saturating, with the conjugate
// W16, W64 and W256 twiddles ahead of the last three pairs. As in the forward FFT, the last block
// of a burst leaves only when the next block pushes it out.
module fde_ifft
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
  output logic signed [W-1:0] out_im,
  output logic                clip_event,
  input  logic                table_enable,
  input  logic                table_write,
  input  logic [5:0]          table_address,
  input  logic [27:0]         table_wdata,
  output logic [27:0]         table_rdata
);

  // A value at +2^(W-1)-1 or -2^(W-1)
  function automatic logic at_limit(input logic signed [W-1:0] value);
    at_limit = value[W-1] ? value[W-2:0] == '0 : &value[W-2:0];
  endfunction

  // Group 3 - i takes stream N on: twiddle (groups 2 to 0), BF2II, BF2I. Stream 11 leaves.
  logic                valid [12];
  logic                first [12];
  logic                flush [12];
  logic signed [W-1:0] re    [12];
  logic signed [W-1:0] im    [12];
  logic [27:0]         table_data [3];

  fde_sdf_input #(
    .W (W)
  ) u_input (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .busy      (busy),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_flush  (in_flush),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (valid[0]),
    .out_first (first[0]),
    .out_flush (flush[0]),
    .out_re    (re[0]),
    .out_im    (im[0])
  );

  for (genvar i = 0; i < 4; i++) begin : group
    localparam int GROUP = 3 - i;
    localparam int SPAN1 = 128 >> (2 * GROUP);
    localparam int SPAN2 = 64 >> (2 * GROUP);
    localparam int N = (GROUP == 3) ? 0 : 3 * i - 1;
    localparam int B = (GROUP == 3) ? N : N + 1;

    if (GROUP < 3) begin : twiddle
      fde_sdf_twiddle #(
        .W       (W),
        .GROUP   (GROUP),
        .INVERSE (1'b1)
      ) u_twiddle (
        .core_clk      (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .busy          (busy),
        .in_valid      (valid[N]),
        .in_first      (first[N]),
        .in_flush      (flush[N]),
        .in_re         (re[N]),
        .in_im         (im[N]),
        .out_valid     (valid[N+1]),
        .out_first     (first[N+1]),
        .out_flush     (flush[N+1]),
        .out_re        (re[N+1]),
        .out_im        (im[N+1]),
        .table_enable  (table_enable),
        .table_write   (table_write),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_rdata   (table_data[GROUP])
      );
    end

    fde_sdf_butterfly #(
      .W       (W),
      .SPAN    (SPAN2),
      .ROTATE  (1'b1),
      .INVERSE (1'b1)
    ) u_bf2ii (
      .core_clk  (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (valid[B]),
      .in_first  (first[B]),
      .in_flush  (flush[B]),
      .in_re     (re[B]),
      .in_im     (im[B]),
      .out_valid (valid[B+1]),
      .out_first (first[B+1]),
      .out_flush (flush[B+1]),
      .out_re    (re[B+1]),
      .out_im    (im[B+1])
    );

    fde_sdf_butterfly #(
      .W       (W),
      .SPAN    (SPAN1),
      .ROTATE  (1'b0),
      .INVERSE (1'b1)
    ) u_bf2i (
      .core_clk  (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (valid[B+1]),
      .in_first  (first[B+1]),
      .in_flush  (flush[B+1]),
      .in_re     (re[B+1]),
      .in_im     (im[B+1]),
      .out_valid (valid[B+2]),
      .out_first (first[B+2]),
      .out_flush (flush[B+2]),
      .out_re    (re[B+2]),
      .out_im    (im[B+2])
    );
  end

  // saturation flags of the ten streams ahead of the last butterfly
  // Stream registers hold their values through gaps and a core reset, so each compare takes the
  // stream's own valid and flush tags.
  logic [10:1] stream_clip;

  for (genvar s = 1; s <= 10; s++) begin : clip_flag
    logic clip;

    always_ff @(posedge core_clk) begin
      if (rst)
        clip <= 1'b0;
      else
        clip <= valid[s] && !flush[s] && (at_limit(re[s]) || at_limit(im[s]));
    end

    assign stream_clip[s] = clip;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      clip_event <= 1'b0;
    else
      clip_event <= stream_clip != 10'd0;
  end

  assign table_rdata = table_data[0];
  assign out_valid = valid[11];
  assign out_first = first[11];
  assign out_flush = flush[11];
  assign out_re = re[11];
  assign out_im = im[11];

endmodule

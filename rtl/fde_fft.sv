// Forward 256-point FFT, radix-2^2 single-path delay feedback, decimation in frequency, one
// complex sample per cycle in natural order and out in bit-reversed order. Four butterfly pairs
// with spans 128 and 64, 32 and 16, 8 and 4, 2 and 1 halve the values at every butterfly, with the
// W256, W64 and W16 twiddles between the pairs. Elements step on in_valid, so the last block of a
// burst leaves only when the next block, real or flush, pushes it out.
module fde_fft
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
  input  logic                table_enable,
  input  logic                table_write,
  input  logic [5:0]          table_address,
  input  logic [27:0]         table_wdata,
  output logic [27:0]         table_rdata
);

  // Group q takes stream 3q on: BF2I, BF2II, twiddle (q < 3). Stream 11 leaves.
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

  for (genvar q = 0; q < 4; q++) begin : group
    localparam int SPAN1 = 128 >> (2 * q);
    localparam int SPAN2 = 64 >> (2 * q);
    localparam int N = 3 * q;

    fde_sdf_butterfly #(
      .W       (W),
      .SPAN    (SPAN1),
      .ROTATE  (1'b0),
      .INVERSE (1'b0)
    ) u_bf2i (
      .core_clk  (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (valid[N]),
      .in_first  (first[N]),
      .in_flush  (flush[N]),
      .in_re     (re[N]),
      .in_im     (im[N]),
      .out_valid (valid[N+1]),
      .out_first (first[N+1]),
      .out_flush (flush[N+1]),
      .out_re    (re[N+1]),
      .out_im    (im[N+1])
    );

    fde_sdf_butterfly #(
      .W       (W),
      .SPAN    (SPAN2),
      .ROTATE  (1'b1),
      .INVERSE (1'b0)
    ) u_bf2ii (
      .core_clk  (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (valid[N+1]),
      .in_first  (first[N+1]),
      .in_flush  (flush[N+1]),
      .in_re     (re[N+1]),
      .in_im     (im[N+1]),
      .out_valid (valid[N+2]),
      .out_first (first[N+2]),
      .out_flush (flush[N+2]),
      .out_re    (re[N+2]),
      .out_im    (im[N+2])
    );

    if (q < 3) begin : twiddle
      fde_sdf_twiddle #(
        .W       (W),
        .GROUP   (q),
        .INVERSE (1'b0)
      ) u_twiddle (
        .core_clk      (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .busy          (busy),
        .in_valid      (valid[N+2]),
        .in_first      (first[N+2]),
        .in_flush      (flush[N+2]),
        .in_re         (re[N+2]),
        .in_im         (im[N+2]),
        .out_valid     (valid[N+3]),
        .out_first     (first[N+3]),
        .out_flush     (flush[N+3]),
        .out_re        (re[N+3]),
        .out_im        (im[N+3]),
        .table_enable  (table_enable),
        .table_write   (table_write),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_rdata   (table_data[q])
      );
    end
  end

  assign table_rdata = table_data[0];
  assign out_valid = valid[11];
  assign out_first = first[11];
  assign out_flush = flush[11];
  assign out_re = re[11];
  assign out_im = im[11];

endmodule

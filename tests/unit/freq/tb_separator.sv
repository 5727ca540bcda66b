`timescale 1ns / 1ps
// Separator bench: spectra from the reference model in, slots compared one by one
module tb_separator;
  import fde_pkg::*;

  localparam int W = WORD_BITS;

  logic                core_clk = 1'b0;
  logic                rst = 1'b1;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_flush = 1'b0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic                out_valid;
  logic                out_first;
  logic                out_flush;
  logic [7:0]          out_slot;
  logic                out_bin_valid;
  logic [7:0]          out_bin;
  logic signed [W-1:0] out_l_re;
  logic signed [W-1:0] out_l_im;
  logic signed [W-1:0] out_h_re;
  logic signed [W-1:0] out_h_im;

  fde_separator dut (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_flush      (in_flush),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_flush     (out_flush),
    .out_slot      (out_slot),
    .out_bin_valid (out_bin_valid),
    .out_bin       (out_bin),
    .out_l_re      (out_l_re),
    .out_l_im      (out_l_im),
    .out_h_re      (out_h_re),
    .out_h_im      (out_h_im)
  );

  always #0.5 core_clk = ~core_clk;

  logic [39:0] stimulus [8192];
  logic [87:0] expected [8192];
  logic [31:0] meta [3];
  string       folder;
  int          cycle = 0;
  int          edge_count = 0;
  int          checked = 0;
  int          errors = 0;
  int          position = 0;
  int          last_input_edge = -1;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder given");
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] == 0 || meta[1] == 0)
      $fatal(1, "no vectors in %s", folder);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    rst = 1'b0;
  end

  // drive on the falling edge
  always @(negedge core_clk) begin
    if (!rst) begin
      if (cycle < int'(meta[0])) begin
        in_valid <= stimulus[cycle][34];
        in_first <= stimulus[cycle][33];
        in_flush <= stimulus[cycle][32];
        in_re <= stimulus[cycle][W+15:16];
        in_im <= stimulus[cycle][W-1:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]))
          $fatal(1, "separator: %0d of %0d slots seen", checked, meta[1]);
        if (errors != 0)
          $fatal(1, "separator: %0d mismatches", errors);
        $display("PASS separator W=%0d: %0d slots, latency %0d", W, checked, meta[2]);
        $finish;
      end
    end
  end

  // check on the rising edge
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (!rst && in_valid) begin
      if (in_first)
        position = 0;
      if (position == 255)
        last_input_edge <= edge_count;
      position = position + 1;
    end
    if (!rst && out_valid) begin
      logic [87:0] want;
      want = expected[checked];
      if (out_first != want[82] || out_flush != want[81] || out_bin_valid != want[80]
          || out_slot != want[79:72] || out_bin != want[71:64]
          || out_l_re != want[W+47:48] || out_l_im != want[W+31:32]
          || out_h_re != want[W+15:16] || out_h_im != want[W-1:0]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("separator slot %0d: got first %0d flush %0d bin %0d/%0d L (%0d, %0d) H (%0d, %0d), want %h",
                   checked, out_first, out_flush, out_bin_valid, out_bin, out_l_re, out_l_im, out_h_re,
                   out_h_im, want);
      end
      if (out_first && edge_count - last_input_edge != int'(meta[2])) begin
        errors <= errors + 1;
        $display("separator slot 0 after %0d cycles", edge_count - last_input_edge);
      end
      checked <= checked + 1;
    end
  end

endmodule

`timescale 1ns / 1ps
// Output stage bench: kept samples, block starts and flush blocks against the reference model
module tb_output;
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
  logic                out_block_start;
  logic signed [11:0]  out_sample;

  fde_output dut (
    .core_clk        (core_clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_flush        (in_flush),
    .in_re           (in_re),
    .in_im           (in_im),
    .out_valid       (out_valid),
    .out_block_start (out_block_start),
    .out_sample      (out_sample)
  );

  always #0.5 core_clk = ~core_clk;

  logic [35:0] stimulus [4096];
  logic [19:0] expected [4096];
  logic [31:0] meta [3];
  string       folder;
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;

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

  always @(negedge core_clk) begin
    if (!rst) begin
      if (cycle < int'(meta[0])) begin
        in_valid <= stimulus[cycle][35];
        in_first <= stimulus[cycle][34];
        in_flush <= stimulus[cycle][33];
        in_re <= stimulus[cycle][W+15:16];
        in_im <= stimulus[cycle][W-1:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]))
          $fatal(1, "output: %0d of %0d samples seen", checked, meta[1]);
        if (errors != 0)
          $fatal(1, "output: %0d mismatches", errors);
        $display("PASS output W=%0d: %0d samples", W, checked);
        $finish;
      end
    end
  end

  always @(posedge core_clk) begin
    if (rst)
      assert (!out_valid && !out_block_start);
    if (!rst && out_valid) begin
      if (out_sample != expected[checked][11:0] || out_block_start != expected[checked][16]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("output %0d: got %0d start %0d, want %h", checked, out_sample, out_block_start,
                   expected[checked]);
      end
      checked <= checked + 1;
    end
    if (!rst && !out_valid && out_block_start)
      $fatal(1, "block start without a sample");
  end

endmodule

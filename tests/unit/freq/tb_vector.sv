`timescale 1ns / 1ps
// Vectoring CORDIC bench: random and extreme values against the angle of the reference model
module tb_vector;
  import fde_pkg::*;

  localparam int W = WORD_BITS;

  logic                  core_clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  in_valid = 1'b0;
  logic signed [2*W+1:0] in_re = '0;
  logic signed [2*W+1:0] in_im = '0;
  logic                  out_valid;
  logic [15:0]           out_angle;

  fde_cordic_vector dut (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_angle (out_angle)
  );

  always #0.5 core_clk = ~core_clk;

  logic [67:0] stimulus [40000];
  logic [15:0] expected [40000];
  logic [31:0] meta [3];
  string       folder;
  int          cycle = 0;
  int          edge_count = 0;
  int          checked = 0;
  int          errors = 0;
  int          input_edges [$];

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
        in_valid <= stimulus[cycle][64];
        in_re <= stimulus[cycle][2*W+33:32];
        in_im <= stimulus[cycle][2*W+1:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]))
          $fatal(1, "vector: %0d of %0d results seen", checked, meta[1]);
        if (errors != 0)
          $fatal(1, "vector: %0d mismatches", errors);
        $display("PASS vector W=%0d: %0d angles, latency %0d", W, checked, meta[2]);
        $finish;
      end
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (!rst && in_valid)
      input_edges.push_back(edge_count);
    if (!rst && out_valid) begin
      int sent;
      sent = input_edges.pop_front();
      if (out_angle != expected[checked] || edge_count - sent != int'(meta[2])) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("vector %0d: got %0d after %0d cycles, want %0d", checked, out_angle,
                   edge_count - sent, expected[checked]);
      end
      checked <= checked + 1;
    end
  end

endmodule

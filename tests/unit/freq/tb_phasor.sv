`timescale 1ns / 1ps
// Phasor bench: every angle and random ones against the CORDIC of the reference model
module tb_phasor;

  logic               core_clk = 1'b0;
  logic               rst = 1'b1;
  logic               in_valid = 1'b0;
  logic [15:0]        theta = '0;
  logic               out_valid;
  logic signed [14:0] out_re;
  logic signed [14:0] out_im;

  fde_phasor dut (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .theta     (theta),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #0.5 core_clk = ~core_clk;

  logic [19:0] stimulus [80000];
  logic [31:0] expected [80000];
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
        in_valid <= stimulus[cycle][16];
        theta <= stimulus[cycle][15:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]))
          $fatal(1, "phasor: %0d of %0d results seen", checked, meta[1]);
        if (errors != 0)
          $fatal(1, "phasor: %0d mismatches", errors);
        $display("PASS phasor: %0d angles, latency %0d", checked, meta[2]);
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
      if (out_re != 15'(expected[checked][31:16]) || out_im != 15'(expected[checked][15:0])
          || edge_count - sent != int'(meta[2])) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("phasor %0d: got (%0d, %0d) after %0d cycles, want %h", checked, out_re, out_im,
                   edge_count - sent, expected[checked]);
      end
      checked <= checked + 1;
    end
  end

endmodule

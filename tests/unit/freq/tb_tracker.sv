`timescale 1ns / 1ps
// Pilot tracker bench: synthetic pilot pairs with known phase and delay, estimates compared
// after every block with the loop of the reference model
module tb_tracker;
  import fde_pkg::*;

  localparam int W = WORD_BITS;

  logic                core_clk = 1'b0;
  logic                rst = 1'b1;
  logic                record_start = 1'b0;
  logic [15:0]         span_inv = '0;
  logic [2:0]          gain_shift = '0;
  logic [14:0]         delay_limit = '0;
  logic                pilot_valid = 1'b0;
  logic                pilot_second = 1'b0;
  logic [15:0]         pilot_block = '0;
  logic signed [W-1:0] pilot_l_re = '0;
  logic signed [W-1:0] pilot_l_im = '0;
  logic signed [W-1:0] pilot_h_re = '0;
  logic signed [W-1:0] pilot_h_im = '0;
  logic [15:0]         estimate_phase;
  logic [15:0]         estimate_slope;
  logic [15:0]         estimate_block;
  logic                estimate_valid;

  fde_pilot_tracker dut (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .record_start   (record_start),
    .pilot1         (8'd0),
    .pilot2         (8'd0),
    .span_inv       (span_inv),
    .gain_shift     (gain_shift),
    .delay_limit    (delay_limit),
    .pilot_valid    (pilot_valid),
    .pilot_second   (pilot_second),
    .pilot_block    (pilot_block),
    .pilot_l_re     (pilot_l_re),
    .pilot_l_im     (pilot_l_im),
    .pilot_h_re     (pilot_h_re),
    .pilot_h_im     (pilot_h_im),
    .estimate_phase (estimate_phase),
    .estimate_slope (estimate_slope),
    .estimate_block (estimate_block),
    .estimate_valid (estimate_valid)
  );

  always #0.5 core_clk = ~core_clk;

  logic [135:0] stimulus [65536];
  logic [47:0]  expected [1024];
  logic [31:0]  meta [3];
  string        folder;
  int           cycle = 0;
  int           edge_count = 0;
  int           checked = 0;
  int           errors = 0;
  int           completing_edge = 0;
  logic         seen_valid = 1'b0;
  logic [15:0]  seen_block = '0;
  logic         completing = 1'b0;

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
        record_start <= stimulus[cycle][131];
        pilot_valid <= stimulus[cycle][130];
        pilot_second <= stimulus[cycle][129];
        completing <= stimulus[cycle][128];
        pilot_block <= stimulus[cycle][127:112];
        span_inv <= stimulus[cycle][111:96];
        gain_shift <= stimulus[cycle][82:80];
        delay_limit <= stimulus[cycle][78:64];
        pilot_l_re <= stimulus[cycle][W+47:48];
        pilot_l_im <= stimulus[cycle][W+31:32];
        pilot_h_re <= stimulus[cycle][W+15:16];
        pilot_h_im <= stimulus[cycle][W-1:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]))
          $fatal(1, "tracker: %0d of %0d updates seen", checked, meta[1]);
        if (errors != 0)
          $fatal(1, "tracker: %0d mismatches", errors);
        $display("PASS tracker W=%0d: %0d updates, latency %0d", W, checked, meta[2]);
        $finish;
      end
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (!rst && pilot_valid && completing)
      completing_edge <= edge_count;
    if (rst || record_start) begin
      seen_valid <= 1'b0;
    end else if (estimate_valid && (!seen_valid || estimate_block != seen_block)) begin
      seen_valid <= 1'b1;
      seen_block <= estimate_block;
      if ({estimate_block, estimate_phase, estimate_slope} != expected[checked]
          || edge_count - completing_edge != int'(meta[2])) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("tracker update %0d: got block %0d phase %0d slope %0d after %0d cycles, want %h",
                   checked, estimate_block, estimate_phase, $signed(estimate_slope),
                   edge_count - completing_edge, expected[checked]);
      end
      checked <= checked + 1;
    end
  end

  // estimates are cleared by a record start
  always @(posedge core_clk) begin
    if (!rst && $past(record_start))
      assert (!estimate_valid && estimate_phase == 16'd0 && estimate_slope == 16'd0)
        else $error("estimate not cleared by record start");
  end

endmodule

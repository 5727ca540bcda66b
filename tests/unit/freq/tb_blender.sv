`timescale 1ns / 1ps
// Blender bench: table port load and read-back, then slot streams with a scheduled estimate,
// outputs and pilot taps compared with the reference model
module tb_blender;
  import fde_pkg::*;

  localparam int W = WORD_BITS;

  logic                core_clk = 1'b0;
  logic                rst = 1'b1;
  logic                busy = 1'b0;
  logic                record_start = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_flush = 1'b0;
  logic [7:0]          in_slot = '0;
  logic                in_bin_valid = 1'b0;
  logic [7:0]          in_bin = '0;
  logic signed [W-1:0] in_l_re = '0;
  logic signed [W-1:0] in_l_im = '0;
  logic signed [W-1:0] in_h_re = '0;
  logic signed [W-1:0] in_h_im = '0;
  logic [7:0]          pilot1 = 8'd64;
  logic [7:0]          pilot2 = 8'd96;
  logic [15:0]         estimate_phase = '0;
  logic [15:0]         estimate_slope = '0;
  logic [15:0]         estimate_block = '0;
  logic                estimate_valid = 1'b0;
  logic                pilot_valid;
  logic                pilot_second;
  logic [15:0]         pilot_block;
  logic signed [W-1:0] pilot_l_re;
  logic signed [W-1:0] pilot_l_im;
  logic signed [W-1:0] pilot_h_re;
  logic signed [W-1:0] pilot_h_im;
  logic                out_valid;
  logic                out_first;
  logic                out_flush;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                table_enable = 1'b0;
  logic                table_write = 1'b0;
  logic [7:0]          table_address = '0;
  logic [63:0]         table_wdata = '0;
  logic [63:0]         table_rdata;

  fde_blender dut (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .busy           (busy),
    .record_start   (record_start),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_flush       (in_flush),
    .in_slot        (in_slot),
    .in_bin_valid   (in_bin_valid),
    .in_bin         (in_bin),
    .in_l_re        (in_l_re),
    .in_l_im        (in_l_im),
    .in_h_re        (in_h_re),
    .in_h_im        (in_h_im),
    .pilot1         (pilot1),
    .pilot2         (pilot2),
    .estimate_phase (estimate_phase),
    .estimate_slope (estimate_slope),
    .estimate_block (estimate_block),
    .estimate_valid (estimate_valid),
    .pilot_valid    (pilot_valid),
    .pilot_second   (pilot_second),
    .pilot_block    (pilot_block),
    .pilot_l_re     (pilot_l_re),
    .pilot_l_im     (pilot_l_im),
    .pilot_h_re     (pilot_h_re),
    .pilot_h_im     (pilot_h_im),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_flush      (out_flush),
    .out_re         (out_re),
    .out_im         (out_im),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata)
  );

  always #0.5 core_clk = ~core_clk;

  logic [151:0] stimulus [16384];
  logic [35:0]  expected [16384];
  logic [83:0]  taps [128];
  logic [63:0]  table_words [256];
  logic [31:0]  meta [4];
  string        folder;
  int           cycle = 0;
  int           edge_count = 0;
  int           checked = 0;
  int           tapped = 0;
  int           errors = 0;
  int           first_edges [$];
  logic         streaming = 1'b0;

  // table port: load every row, check a write while busy is ignored, read every row back
  task automatic load_table();
    for (int r = 0; r < 256; r++) begin
      @(negedge core_clk);
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_address <= 8'(r);
      table_wdata <= table_words[r];
    end
    @(negedge core_clk);
    busy <= 1'b1;
    table_address <= 8'd5;
    table_wdata <= ~table_words[5];
    @(negedge core_clk);
    busy <= 1'b0;
    table_enable <= 1'b0;
    table_write <= 1'b0;
    for (int r = 0; r < 256; r++) begin
      @(negedge core_clk);
      table_enable <= 1'b1;
      table_address <= 8'(r);
      @(negedge core_clk);
      table_enable <= 1'b0;
      table_address <= 8'(r + 1);
      @(negedge core_clk);
      // sampled before the second rising edge after the one that took the request
      if (table_rdata !== table_words[r]) begin
        errors++;
        $display("table row %0d read back %h, want %h", r, table_rdata, table_words[r]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder given");
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] == 0 || meta[1] == 0)
      $fatal(1, "no vectors in %s", folder);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/taps.hex"}, taps);
    $readmemh({folder, "/table.hex"}, table_words);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    rst = 1'b0;
    load_table();
    streaming = 1'b1;
  end

  always @(negedge core_clk) begin
    if (streaming) begin
      if (cycle < int'(meta[0])) begin
        logic [151:0] line;
        line = stimulus[cycle];
        record_start <= line[151];
        in_valid <= line[150];
        in_first <= line[149];
        in_flush <= line[148];
        in_bin_valid <= line[147];
        busy <= line[146];
        estimate_valid <= line[145];
        in_slot <= line[143:136];
        in_bin <= line[135:128];
        pilot1 <= line[127:120];
        pilot2 <= line[119:112];
        estimate_phase <= line[111:96];
        estimate_slope <= line[95:80];
        estimate_block <= line[79:64];
        in_l_re <= line[W+47:48];
        in_l_im <= line[W+31:32];
        in_h_re <= line[W+15:16];
        in_h_im <= line[W-1:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]) || tapped != int'(meta[2]))
          $fatal(1, "blender: %0d of %0d slots and %0d of %0d taps seen", checked, meta[1], tapped, meta[2]);
        if (errors != 0)
          $fatal(1, "blender: %0d mismatches", errors);
        $display("PASS blender W=%0d (%s): %0d slots, %0d pilot taps, table read back, latency %0d", W, folder,
                 checked, tapped, meta[3]);
        $finish;
      end
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (!rst && in_valid && in_first)
      first_edges.push_back(edge_count);
    if (!rst && out_valid) begin
      logic [35:0] want;
      want = expected[checked];
      if (out_first != want[35] || out_flush != want[34] || out_re != want[W+15:16] || out_im != want[W-1:0]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("blender slot %0d: got first %0d flush %0d (%0d, %0d), want %h", checked, out_first,
                   out_flush, out_re, out_im, want);
      end
      if (out_first) begin
        int sent;
        sent = first_edges.pop_front();
        if (edge_count - sent != int'(meta[3])) begin
          errors <= errors + 1;
          $display("blender slot 0 after %0d cycles", edge_count - sent);
        end
      end
      checked <= checked + 1;
    end
    if (!rst && pilot_valid) begin
      logic [83:0] want;
      want = taps[tapped];
      if (pilot_second != want[80] || pilot_block != want[79:64] || pilot_l_re != want[W+47:48]
          || pilot_l_im != want[W+31:32] || pilot_h_re != want[W+15:16] || pilot_h_im != want[W-1:0]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("pilot tap %0d: got second %0d block %0d L (%0d, %0d) H (%0d, %0d), want %h", tapped,
                   pilot_second, pilot_block, pilot_l_re, pilot_l_im, pilot_h_re, pilot_h_im, want);
      end
      tapped <= tapped + 1;
    end
  end

endmodule

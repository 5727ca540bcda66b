`timescale 1ns / 1ps
// Separator, blender and pilot tracker together: spectra in, blended slots and the estimate of
// every block compared with the reference model, the pilot loop timed, and a core reset in
// mid-block followed by a record start in its first free cycle
module tb_chain;
  import fde_pkg::*;

  localparam int W = WORD_BITS;

  logic                core_clk = 1'b0;
  logic                rst = 1'b1;
  logic                busy = 1'b0;
  logic                record_start = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_flush = 1'b0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic [7:0]          pilot1 = 8'd64;
  logic [7:0]          pilot2 = 8'd96;
  logic [15:0]         span_inv = 16'd2048;
  logic [2:0]          gain_shift = 3'd3;
  logic [14:0]         delay_limit = 15'd4096;
  logic                table_enable = 1'b0;
  logic                table_write = 1'b0;
  logic [7:0]          table_address = '0;
  logic [63:0]         table_wdata = '0;
  logic [63:0]         table_rdata;

  // separator to blender
  logic                slot_valid;
  logic                slot_first;
  logic                slot_flush;
  logic [7:0]          slot_number;
  logic                slot_bin_valid;
  logic [7:0]          slot_bin;
  logic signed [W-1:0] slot_l_re;
  logic signed [W-1:0] slot_l_im;
  logic signed [W-1:0] slot_h_re;
  logic signed [W-1:0] slot_h_im;

  // blender and tracker
  logic                pilot_valid;
  logic                pilot_second;
  logic [15:0]         pilot_block;
  logic signed [W-1:0] pilot_l_re;
  logic signed [W-1:0] pilot_l_im;
  logic signed [W-1:0] pilot_h_re;
  logic signed [W-1:0] pilot_h_im;
  logic [15:0]         estimate_phase;
  logic [15:0]         estimate_slope;
  logic [15:0]         estimate_block;
  logic                estimate_valid;
  logic                out_valid;
  logic                out_first;
  logic                out_flush;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;

  fde_separator u_separator (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_flush      (in_flush),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_valid     (slot_valid),
    .out_first     (slot_first),
    .out_flush     (slot_flush),
    .out_slot      (slot_number),
    .out_bin_valid (slot_bin_valid),
    .out_bin       (slot_bin),
    .out_l_re      (slot_l_re),
    .out_l_im      (slot_l_im),
    .out_h_re      (slot_h_re),
    .out_h_im      (slot_h_im)
  );

  fde_blender u_blender (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .busy           (busy),
    .record_start   (record_start),
    .in_valid       (slot_valid),
    .in_first       (slot_first),
    .in_flush       (slot_flush),
    .in_slot        (slot_number),
    .in_bin_valid   (slot_bin_valid),
    .in_bin         (slot_bin),
    .in_l_re        (slot_l_re),
    .in_l_im        (slot_l_im),
    .in_h_re        (slot_h_re),
    .in_h_im        (slot_h_im),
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

  fde_pilot_tracker u_tracker (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .record_start   (record_start),
    .pilot1         (pilot1),
    .pilot2         (pilot2),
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

  logic [95:0] stimulus [32768];
  logic [35:0] expected [32768];
  logic [47:0] estimates [256];
  logic [63:0] table_words [256];
  logic [31:0] meta [4];
  string       folder;
  int          cycle = 0;
  int          edge_count = 0;
  int          checked = 0;
  int          updates = 0;
  int          errors = 0;
  logic        streaming = 1'b0;
  logic        ignoring = 1'b0;
  logic        seen_valid = 1'b0;
  logic [15:0] seen_block = '0;
  int          pilots_seen = 0;
  int          later_pilot_edge = 0;
  int          loop_longest = 0;
  int          loop_shortest = 1000;
  int          first_edges [$];

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder given");
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] == 0 || meta[1] == 0)
      $fatal(1, "no vectors in %s", folder);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/estimates.hex"}, estimates);
    $readmemh({folder, "/table.hex"}, table_words);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    rst = 1'b0;
    for (int r = 0; r < 256; r++) begin
      @(negedge core_clk);
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = 8'(r);
      table_wdata = table_words[r];
    end
    @(negedge core_clk);
    table_enable = 1'b0;
    table_write = 1'b0;
    streaming = 1'b1;
  end

  always @(negedge core_clk) begin
    if (streaming) begin
      if (cycle < int'(meta[0])) begin
        logic [95:0] line;
        line = stimulus[cycle];
        record_start <= line[95];
        in_valid <= line[94];
        in_first <= line[93];
        in_flush <= line[92];
        busy <= line[91];
        rst <= line[90];
        ignoring <= line[89];
        pilot1 <= line[87:80];
        pilot2 <= line[79:72];
        gain_shift <= line[66:64];
        span_inv <= line[63:48];
        delay_limit <= line[46:32];
        in_re <= line[W+15:16];
        in_im <= line[W-1:0];
        cycle <= cycle + 1;
      end else begin
        if (checked != int'(meta[1]) || updates != int'(meta[2]))
          $fatal(1, "chain: %0d of %0d slots and %0d of %0d estimates seen", checked, meta[1], updates, meta[2]);
        if (errors != 0)
          $fatal(1, "chain: %0d mismatches", errors);
        $display("PASS chain W=%0d: %0d slots, %0d estimates, blender latency %0d, pilot loop %0d to %0d cycles",
                 W, checked, updates, meta[3], loop_shortest, loop_longest);
        $finish;
      end
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;

    // pilot loop, from the later pilot slot leaving the separator to its estimate
    if (record_start) begin
      pilots_seen <= 0;
    end else if (slot_valid && slot_first) begin
      pilots_seen <= 0;
    end else if (slot_valid && slot_bin_valid && !slot_flush && (slot_bin == pilot1 || slot_bin == pilot2)) begin
      pilots_seen <= pilots_seen + 1;
      if (pilots_seen == 1)
        later_pilot_edge <= edge_count;
    end

    if (rst)
      first_edges.delete();
    else if (slot_valid && slot_first && !ignoring)
      first_edges.push_back(edge_count);

    if (rst || record_start) begin
      seen_valid <= 1'b0;
    end else if (estimate_valid && (!seen_valid || estimate_block != seen_block) && !ignoring) begin
      int loop;
      loop = edge_count - later_pilot_edge;
      seen_valid <= 1'b1;
      seen_block <= estimate_block;
      if (loop > loop_longest)
        loop_longest <= loop;
      if (loop < loop_shortest)
        loop_shortest <= loop;
      if ({estimate_block, estimate_phase, estimate_slope} != estimates[updates]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("estimate %0d: got block %0d phase %0d slope %0d, want %h", updates, estimate_block,
                   estimate_phase, $signed(estimate_slope), estimates[updates]);
      end
      updates <= updates + 1;
    end

    if (!rst && out_valid && !ignoring) begin
      logic [35:0] want;
      want = expected[checked];
      if (out_first != want[35] || out_flush != want[34] || out_re != want[W+15:16] || out_im != want[W-1:0]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("chain slot %0d: got first %0d flush %0d (%0d, %0d), want %h", checked, out_first, out_flush,
                   out_re, out_im, want);
      end
      if (out_first) begin
        int sent;
        sent = first_edges.pop_front();
        if (edge_count - sent != int'(meta[3])) begin
          errors <= errors + 1;
          $display("chain slot 0 after %0d cycles in the blender", edge_count - sent);
        end
      end
      checked <= checked + 1;
    end
  end

endmodule

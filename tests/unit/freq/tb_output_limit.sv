`timescale 1ns / 1ps
// Output stage bench: kept samples at the limit of the output range, at every word length
module tb_output_limit;
  import fde_pkg::*;

  localparam int W = WORD_BITS;
  localparam int WORD_HIGH = 2 ** (W - 1) - 1;
  localparam int WORD_LOW = -(2 ** (W - 1));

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
  logic                clip_sample;
  logic                clip_block;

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
    .out_sample      (out_sample),
    .clip_sample     (clip_sample),
    .clip_block      (clip_block)
  );

  always #0.5 core_clk = ~core_clk;

  // out_sample of a word: shifted up to 12 bits, or sat_12(rnd(re, W - 12)) above 12
  function automatic int output_value(int re);
    int value;
    if (W <= 12)
      return re * (2 ** (12 - W));
    value = (re + 2 ** (W - 13)) >>> (W - 12);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  int output_high;
  int output_low;

  function automatic bit at_limit(int re);
    int value;
    value = output_value(re);
    return value == output_high || value == output_low;
  endfunction

  // words at each end of the output range, and words just inside it
  int at_high [$];
  int at_low [$];
  int near_limit [$];
  int interior [$];
  int last_only [$];

  // expected outputs, in the order the kept samples leave
  int expected_sample [$];
  bit expected_start [$];
  bit expected_clip [$];
  bit expected_block [$];
  int block_samples;
  int block_clips;
  int sample_clips;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns: %s", $realtime, message);
  endtask

  // Drives one block of 256 positions, the values on the first kept positions and words inside the limits on
  // the rest. The head positions 0 to 63 carry the word's limits, which must never count. gap_every > 0
  // drops in_valid for a cycle after every gap_every positions.
  task automatic send_block(int values [$], bit flush, int gap_every);
    bit clipped;
    clipped = 1'b0;
    for (int p = 0; p < BLOCK_SIZE; p++) begin
      int re;
      if (p < OVERLAP)
        re = p[0] ? WORD_HIGH : WORD_LOW;
      else if (p - OVERLAP < values.size())
        re = values[p - OVERLAP];
      else
        re = interior[p % interior.size()];

      @(negedge core_clk);
      in_valid <= 1'b1;
      in_first <= p == 0;
      in_flush <= flush;
      in_re <= re;
      in_im <= p[1] ? WORD_HIGH : WORD_LOW;

      if (!flush && p >= OVERLAP) begin
        expected_sample.push_back(output_value(re));
        expected_start.push_back(p == OVERLAP);
        expected_clip.push_back(at_limit(re));
        expected_block.push_back(at_limit(re) && !clipped);
        clipped |= at_limit(re);
      end

      if (gap_every > 0 && p % gap_every == gap_every - 1) begin
        @(negedge core_clk);
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_re <= WORD_HIGH;
      end
    end
    @(negedge core_clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_flush <= 1'b0;
  endtask

  // check every output cycle
  int checked = 0;

  always @(posedge core_clk) begin
    if (!rst) begin
      if (out_valid) begin
        if (checked >= expected_sample.size()) begin
          fail("kept sample beyond the expected ones");
        end else begin
          if (out_sample != expected_sample[checked] || out_block_start != expected_start[checked])
            fail($sformatf("sample %0d: out_sample %0d start %0d, expected %0d start %0d", checked, out_sample,
                           out_block_start, expected_sample[checked], expected_start[checked]));
          if (clip_sample != expected_clip[checked])
            fail($sformatf("sample %0d: out_sample %0d with clip_sample %0d, expected %0d", checked, out_sample,
                           clip_sample, expected_clip[checked]));
          if (clip_block != expected_block[checked])
            fail($sformatf("sample %0d: out_sample %0d with clip_block %0d, expected %0d", checked, out_sample,
                           clip_block, expected_block[checked]));
        end
        checked++;
      end else if (clip_sample || clip_block) begin
        fail($sformatf("clip_sample %0d clip_block %0d without a kept sample", clip_sample, clip_block));
      end
      sample_clips += clip_sample;
      block_clips += clip_block;
    end
  end

  initial begin
    output_high = output_value(WORD_HIGH);
    output_low = output_value(WORD_LOW);
    sample_clips = 0;
    block_clips = 0;

    // Words that map to each end of the output range. At W = 14 these are 8186 to 8191 and -8192 and
    // -8191, and the bench's own arithmetic is held to that first.
    for (int re = WORD_HIGH; output_value(re) == output_high; re--)
      at_high.push_back(re);
    for (int re = WORD_LOW; output_value(re) == output_low; re++)
      at_low.push_back(re);
    $display("W=%0d: out_sample limits %0d and %0d, from %0d words at the top and %0d at the bottom", W,
             output_high, output_low, at_high.size(), at_low.size());
    if (output_high != (W == 11 ? 2046 : 2047) || output_low != -2048)
      fail($sformatf("output range limits %0d and %0d", output_high, output_low));
    if (W == 14 && (at_high.size() != 6 || at_high[5] != 8186 || at_low.size() != 2 || at_low[1] != -8191))
      fail("W=14: the words at the limit are not 8186 to 8191 and -8192 to -8191");
    if (W <= 12 && (at_high.size() != 1 || at_low.size() != 1))
      fail("a word length up to 12 maps more than one word to a limit");

    // the limits, and the words just interior them
    near_limit = {at_high, at_low};
    interior = {at_high[$] - 1, at_high[$] - 2, at_low[$] + 1, at_low[$] + 2, 0, 1, -1, WORD_HIGH / 2};

    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    rst = 1'b0;

    // every word at the limit among words just interior
    send_block({near_limit, interior}, 1'b0, 0);
    send_block({interior[0], at_high[$], interior[2], at_low[$]}, 1'b0, 7);

    // nothing at the limit, in a kept block and a flush block
    send_block(interior, 1'b0, 0);
    send_block({near_limit, at_high[0]}, 1'b1, 0);

    // the last kept position only, then the first
    repeat (KEPT - 1)
      last_only.push_back(interior[0]);
    last_only.push_back(at_low[0]);
    send_block(last_only, 1'b0, 0);
    send_block({at_high[0]}, 1'b0, 5);

    repeat (8) @(negedge core_clk);
    if (checked != expected_sample.size())
      fail($sformatf("%0d of %0d kept samples seen", checked, expected_sample.size()));
    if (sample_clips != expected_clip.sum() with (int'(item)))
      fail($sformatf("%0d clip_sample pulses, expected %0d", sample_clips, expected_clip.sum() with (int'(item))));
    if (block_clips != expected_block.sum() with (int'(item)))
      fail($sformatf("%0d clip_block pulses, expected %0d", block_clips, expected_block.sum() with (int'(item))));
    if (sample_clips == 0 || block_clips < 4)
      fail("the bench drove too few limits to check anything");
    if (errors != 0)
      $fatal(1, "output limit W=%0d: %0d errors", W, errors);
    $display("PASS output limit W=%0d: %0d kept samples, %0d at the limit, in %0d blocks with one", W, checked,
             sample_clips, block_clips);
    $finish;
  end

endmodule

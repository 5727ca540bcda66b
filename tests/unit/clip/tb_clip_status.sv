// Unit bench of the saturation status: sticky bits, both counts and their stops at 0xFFFF
`timescale 1ns/1ps

module tb_clip_status;

  logic        core_clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        spectrum_event = 1'b0;
  logic        output_event = 1'b0;
  logic        sample_event = 1'b0;
  logic        block_event = 1'b0;
  logic        clear_write = 1'b0;
  logic [1:0]  clear_bits = 2'b00;
  logic [1:0]  sticky;
  logic [31:0] clip_count;

  always #0.5 core_clk = ~core_clk;

  fde_clip_status dut (
    .core_clk       (core_clk),
    .rst            (rst),
    .start          (start),
    .spectrum_event (spectrum_event),
    .output_event   (output_event),
    .sample_event   (sample_event),
    .block_event    (block_event),
    .clear_write    (clear_write),
    .clear_bits     (clear_bits),
    .sticky         (sticky),
    .clip_count     (clip_count)
  );

  // reference state, advanced at every rising edge from the inputs as they stood before it
  logic [1:0]  model_sticky;
  logic [15:0] model_samples;
  logic [15:0] model_blocks;
  int          errors = 0;
  longint      checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns: %s", $realtime, message);
  endtask

  function automatic logic [15:0] saturating_increment(logic [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  always @(posedge core_clk) begin
    logic [1:0] set_bits;
    set_bits = {output_event, spectrum_event};
    if (rst) begin
      model_sticky <= 2'b00;
      model_samples <= 16'd0;
      model_blocks <= 16'd0;
    end else begin
      if (clear_write)
        model_sticky <= (model_sticky & ~clear_bits) | set_bits;
      else
        model_sticky <= model_sticky | set_bits;
      if (start) begin
        model_samples <= 16'd0;
        model_blocks <= 16'd0;
      end else begin
        if (sample_event)
          model_samples <= saturating_increment(model_samples);
        if (block_event)
          model_blocks <= saturating_increment(model_blocks);
      end
    end
  end

  // outputs judged half a cycle after each edge, once the reset has acted
  bit judging = 1'b0;

  always @(negedge core_clk) begin
    if (judging) begin
      checks++;
      if (sticky !== model_sticky || clip_count !== {model_blocks, model_samples})
        fail($sformatf("sticky %b clip_count %08h, expected sticky %b clip_count %04h%04h", sticky, clip_count,
                       model_sticky, model_blocks, model_samples));
    end
  end

  // inputs change a quarter cycle after a rising edge
  task automatic step(int cycles = 1);
    repeat (cycles)
      @(posedge core_clk);
    #0.25;
  endtask

  task automatic idle_inputs();
    rst = 1'b0;
    start = 1'b0;
    spectrum_event = 1'b0;
    output_event = 1'b0;
    sample_event = 1'b0;
    block_event = 1'b0;
    clear_write = 1'b0;
    clear_bits = 2'b00;
  endtask

  task automatic expect_count(logic [31:0] expected, string what);
    if (clip_count !== expected)
      fail($sformatf("%s: clip_count %08h, expected %08h", what, clip_count, expected));
    else
      $display("%s: clip_count %08h", what, clip_count);
  endtask

  task automatic expect_sticky(logic [1:0] expected, string what);
    if (sticky !== expected)
      fail($sformatf("%s: sticky %b, expected %b", what, sticky, expected));
  endtask

  // Drives one count to its stop and then well past it, the other count left alone.
  task automatic run_to_stop(bit blocks, string what);
    start = 1'b1;
    step();
    start = 1'b0;
    if (blocks)
      block_event = 1'b1;
    else
      sample_event = 1'b1;
    step(65534);
    expect_count(blocks ? 32'hFFFE_0000 : 32'h0000_FFFE, {what, ", one event short of the stop"});
    step();
    expect_count(blocks ? 32'hFFFF_0000 : 32'h0000_FFFF, {what, " at the stop"});
    step(300);
    expect_count(blocks ? 32'hFFFF_0000 : 32'h0000_FFFF, {what, " 300 events past the stop"});
    block_event = 1'b0;
    sample_event = 1'b0;
    step();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // reset
    step(3);
    idle_inputs();
    step();
    judging = 1'b1;
    expect_count(32'h0, "after reset");
    expect_sticky(2'b00, "after reset");

    // one event of each kind
    sample_event = 1'b1;
    step();
    sample_event = 1'b0;
    block_event = 1'b1;
    step();
    block_event = 1'b0;
    step();
    expect_count(32'h0001_0001, "one sample and one block event");
    spectrum_event = 1'b1;
    step();
    spectrum_event = 1'b0;
    expect_sticky(2'b01, "spectrum event");
    output_event = 1'b1;
    step();
    output_event = 1'b0;
    expect_sticky(2'b11, "output event");

    // W1C: a zero leaves its bit, a one clears it, and a set in the same cycle wins
    clear_write = 1'b1;
    clear_bits = 2'b00;
    step();
    expect_sticky(2'b11, "write of zeros");
    clear_bits = 2'b01;
    spectrum_event = 1'b1;
    step();
    spectrum_event = 1'b0;
    expect_sticky(2'b11, "spectrum_clip cleared in the cycle of its set");
    clear_bits = 2'b10;
    output_event = 1'b1;
    step();
    output_event = 1'b0;
    expect_sticky(2'b11, "output_clip cleared in the cycle of its set");
    clear_bits = 2'b11;
    spectrum_event = 1'b1;
    step();
    spectrum_event = 1'b0;
    expect_sticky(2'b01, "both cleared, spectrum_clip set in that cycle");
    output_event = 1'b1;
    step();
    output_event = 1'b0;
    expect_sticky(2'b10, "both cleared, output_clip set in that cycle");
    step();
    expect_sticky(2'b00, "both cleared with no event");
    clear_write = 1'b0;
    clear_bits = 2'b00;

    // start clears both counts and leaves both bits; an event in its cycle is not counted
    spectrum_event = 1'b1;
    output_event = 1'b1;
    sample_event = 1'b1;
    block_event = 1'b1;
    step(5);
    spectrum_event = 1'b0;
    output_event = 1'b0;
    block_event = 1'b0;
    start = 1'b1;
    step();
    start = 1'b0;
    sample_event = 1'b0;
    expect_count(32'h0, "start with a sample event in its cycle");
    expect_sticky(2'b11, "start");
    sample_event = 1'b1;
    step();
    sample_event = 1'b0;
    expect_count(32'h0000_0001, "sample event after the start");

    // clear_bits without clear_write do nothing
    clear_bits = 2'b11;
    step(2);
    expect_sticky(2'b11, "clear_bits without clear_write");
    clear_bits = 2'b00;

    // both stops, each count on its own, then both together
    run_to_stop(1'b0, "samples");
    run_to_stop(1'b1, "blocks");
    sample_event = 1'b1;
    block_event = 1'b1;
    step(70000);
    sample_event = 1'b0;
    block_event = 1'b0;
    step();
    expect_count(32'hFFFF_FFFF, "both counts 70000 events on");

    // a count at its stop still clears with a start
    start = 1'b1;
    step();
    start = 1'b0;
    expect_count(32'h0, "start at the stops");

    // random traffic, every cycle against the reference
    for (int cycle = 0; cycle < 200000; cycle++) begin
      int draw;
      draw = $urandom_range(0, 999);
      start = draw < 3;
      spectrum_event = $urandom_range(0, 15) == 0;
      output_event = $urandom_range(0, 15) == 0;
      sample_event = $urandom_range(0, 3) != 0;
      block_event = $urandom_range(0, 7) == 0;
      clear_write = $urandom_range(0, 7) == 0;
      clear_bits = 2'($urandom_range(0, 3));
      step();
    end
    idle_inputs();
    rst = 1'b1;
    step();
    rst = 1'b0;
    expect_count(32'h0, "reset after random traffic");
    expect_sticky(2'b00, "reset after random traffic");

    // a reset in the middle of events clears both bits and both counts
    sample_event = 1'b1;
    block_event = 1'b1;
    spectrum_event = 1'b1;
    output_event = 1'b1;
    step(10);
    rst = 1'b1;
    step();
    rst = 1'b0;
    spectrum_event = 1'b0;
    output_event = 1'b0;
    sample_event = 1'b0;
    block_event = 1'b0;
    expect_count(32'h0, "reset with events in its cycle");
    expect_sticky(2'b00, "reset with events in its cycle");
    step(2);

    $display("%0d cycles checked against the reference", checks);
    if (errors == 0 && checks > 390000)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule

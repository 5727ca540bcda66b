// Overlap assembly bench: two receive chains into the overlap buffer, pairing, block stream, stop and flush
module tb_overlap;

  localparam int W = fde_pkg::WORD_BITS;

  logic                core_clk;
  logic                core_rst_n;
  logic                rxa_rst_n;
  logic                rxb_rst_n;
  logic                core_rst;
  logic                rxa_rst;
  logic                rxb_rst;
  logic                rxa_clk;
  logic                rxb_clk;
  logic [7:0]          rxa_data;
  logic [7:0]          rxb_data;
  logic                rxa_frame;
  logic                rxb_frame;
  logic                word_valid_a;
  logic                word_valid_b;
  logic [17:0]         word_a;
  logic [17:0]         word_b;
  logic                flushing_a;
  logic                flushing_b;
  logic                rx_reset_a;
  logic                rx_reset_b;
  logic                overflow_a;
  logic                overflow_b;
  logic                lock_a;
  logic                lock_b;
  logic                frame_valid_a;
  logic                frame_valid_b;
  logic [79:0]         frame_samples_a;
  logic [79:0]         frame_samples_b;
  logic [15:0]         frame_number_a;
  logic                start_request;
  logic                stop_request;
  logic                armed;
  logic                busy;
  logic                record_start;
  logic                record_error;
  logic                paired;
  logic [7:0]          pair_offset;
  logic [15:0]         first_frame;
  logic [15:0]         block_count;
  logic                drain_valid;
  logic                drain_flush;
  logic                output_valid;
  logic                output_block_start;
  logic                out_valid;
  logic                out_first;
  logic                out_flush;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;

  band_source u_source_a (
    .clk   (rxa_clk),
    .data  (rxa_data),
    .frame (rxa_frame)
  );

  band_source u_source_b (
    .clk   (rxb_clk),
    .data  (rxb_data),
    .frame (rxb_frame)
  );

  fde_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  fde_reset_sync u_rxa_reset_sync (
    .clk   (rxa_clk),
    .rst_n (rxa_rst_n),
    .rst   (rxa_rst)
  );

  fde_reset_sync u_rxb_reset_sync (
    .clk   (rxb_clk),
    .rst_n (rxb_rst_n),
    .rst   (rxb_rst)
  );

  fde_rx u_rx_a (
    .rx_clk        (rxa_clk),
    .rx_rst        (rxa_rst),
    .rx_rst_n      (rxa_rst_n),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .rx_data       (rxa_data),
    .rx_frame      (rxa_frame),
    .word_valid    (word_valid_a),
    .word          (word_a),
    .flushing      (flushing_a),
    .rx_reset_core (rx_reset_a),
    .overflow      (overflow_a)
  );

  fde_rx u_rx_b (
    .rx_clk        (rxb_clk),
    .rx_rst        (rxb_rst),
    .rx_rst_n      (rxb_rst_n),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .rx_data       (rxb_data),
    .rx_frame      (rxb_frame),
    .word_valid    (word_valid_b),
    .word          (word_b),
    .flushing      (flushing_b),
    .rx_reset_core (rx_reset_b),
    .overflow      (overflow_b)
  );

  fde_deframer u_deframer_a (
    .core_clk      (core_clk),
    .rst           (core_rst | flushing_a),
    .scan_en       (1'b0),
    .armed         (armed),
    .word_valid    (word_valid_a),
    .word          (word_a),
    .locked        (lock_a),
    .frame_valid   (frame_valid_a),
    .frame_samples (frame_samples_a),
    .frame_number  (frame_number_a)
  );

  fde_deframer u_deframer_b (
    .core_clk      (core_clk),
    .rst           (core_rst | flushing_b),
    .scan_en       (1'b0),
    .armed         (armed),
    .word_valid    (word_valid_b),
    .word          (word_b),
    .locked        (lock_b),
    .frame_valid   (frame_valid_b),
    .frame_samples (frame_samples_b),
    .frame_number  ()
  );

  fde_overlap u_overlap (
    .core_clk        (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .armed           (armed),
    .busy            (busy),
    .record_start    (record_start),
    .record_error    (record_error),
    .paired          (paired),
    .pair_offset     (pair_offset),
    .first_frame     (first_frame),
    .block_count     (block_count),
    .rx_reset_a      (rx_reset_a),
    .rx_reset_b      (rx_reset_b),
    .lock_a          (lock_a),
    .lock_b          (lock_b),
    .frame_valid_a   (frame_valid_a),
    .frame_valid_b   (frame_valid_b),
    .frame_samples_a (frame_samples_a),
    .frame_samples_b (frame_samples_b),
    .frame_number_a  (frame_number_a),
    .drain_valid        (drain_valid),
    .drain_flush        (drain_flush),
    .output_valid       (output_valid),
    .output_block_start (output_block_start),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_flush       (out_flush),
    .out_re          (out_re),
    .out_im          (out_im)
  );

  // settings
  int    errors = 0;
  int    seed = 1;
  int    ui_ps = 1111;
  int    band_skew_ps = 0;
  int    parity_a = 0;
  int    parity_b = 0;
  int    late_band = 0;
  int    blocks = 14;
  int    core_phase_ps = 0;
  string scenario = "record";
  int    launch_ps = 0;
  int    wobble_ps = 0;

  function automatic int frame_now();
    return (int'($time) - launch_ps) / (10 * ui_ps);
  endfunction

  task automatic fail(string message);
    $display("[%0t] ERROR %s", $time, message);
    errors++;
  endtask

  // A record that never ends must fail, not hang.
  initial begin
    int limit_us;
    bit trace;
    limit_us = 60;
    trace = $test$plusargs("trace");
    void'($value$plusargs("limit_us=%d", limit_us));
    for (int step = 0; step < limit_us; step++) begin
      #1000000;
      if (trace)
        $display("[%0t] locks %b%b paired %b blocks %0d busy %b", $time, lock_a, lock_b, paired, block_count, busy);
    end
    $fatal(1, "FAIL tb_overlap: time limit of %0d us", limit_us);
  end

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("core_phase=%d", core_phase_ps));
    #(core_phase_ps);
    forever #500 core_clk = !core_clk;
  end

  // Downstream stand-in: like the delay-feedback FFT and IFFT, a block leaves the blender, and later the output
  // stage, only once the next block has started to enter, so the flush blocks stay inside until the next record.
  // The output stage gives 192 samples of each real block.
  int  engine_delay = 300;
  int  output_delay = 20;
  int  cycle = 0;
  int  emit_start [$];
  bit  emit_flush [$];
  bit  held_block = 1'b0;
  bit  held_flush = 1'b0;
  int  emit_left = 0;
  bit  emit_flag = 1'b0;
  int  deliver_start [$];
  bit  held_output = 1'b0;
  bit  held_output_flush = 1'b0;
  int  deliver_left = 0;

  always @(posedge core_clk) begin
    cycle++;
    drain_valid <= 1'b0;
    drain_flush <= 1'b0;
    output_valid <= 1'b0;
    output_block_start <= 1'b0;
    if (out_valid && out_first) begin
      if (held_block) begin
        emit_start.push_back(cycle + engine_delay);
        emit_flush.push_back(held_flush);
      end
      held_block = 1'b1;
      held_flush = out_flush;
    end
    if (emit_left == 0 && emit_start.size() != 0 && emit_start[0] <= cycle) begin
      void'(emit_start.pop_front());
      emit_flag = emit_flush.pop_front();
      emit_left = 256;
      if (held_output && !held_output_flush)
        deliver_start.push_back(cycle + output_delay);
      held_output = 1'b1;
      held_output_flush = emit_flag;
    end
    if (emit_left != 0) begin
      drain_valid <= 1'b1;
      drain_flush <= emit_flag;
      emit_left--;
    end
    if (deliver_left == 0 && deliver_start.size() != 0 && deliver_start[0] <= cycle) begin
      void'(deliver_start.pop_front());
      deliver_left = 192;
      output_block_start <= 1'b1;
    end
    if (deliver_left != 0) begin
      output_valid <= 1'b1;
      deliver_left--;
    end
  end

  // busy must stay high until the last output sample of the record
  int  delivered_samples = 0;
  longint last_output_time = 0;

  always @(posedge core_clk) begin
    if (output_valid) begin
      delivered_samples++;
      last_output_time = $time;
      if (!busy)
        fail("output sample after busy dropped");
    end
  end

  // block checker
  // Record sample s is band A's and band B's sample s of the sent stream from the first paired frame on.
  int first_sent = -1;
  int block_index = 0;
  int position = -1;
  int flush_blocks = 0;
  int real_blocks = 0;
  int element_index;
  bit in_block = 1'b0;
  bit block_is_flush = 1'b0;
  int record_errors_seen = 0;

  function automatic int find_frame(int band, logic [79:0] samples_a_or_b);
    int sent;
    sent = int'($time / (10 * ui_ps)) + 4;
    for (int f = 0; f <= sent; f++) begin
      bit same;
      same = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (band == 0 && samples_a_or_b[10 * lane +: 10] !== u_source_a.sample(f, lane))
          same = 1'b0;
        if (band == 1 && samples_a_or_b[10 * lane +: 10] !== u_source_b.sample(f, lane))
          same = 1'b0;
      end
      if (same)
        return f;
    end
    return -1;
  endfunction

  logic [79:0] first_a;
  logic [79:0] first_b;

  always @(posedge core_clk) begin
    if (record_error)
      record_errors_seen++;
    if (overflow_a || overflow_b)
      fail("receiver overflow");
    if (in_block && !out_valid)
      fail($sformatf("gap inside block %0d at position %0d", block_index, position));
    if (out_valid) begin
      if (out_first) begin
        if (in_block)
          fail("block start inside a block");
        in_block = 1'b1;
        position = 0;
        block_is_flush = out_flush;
      end else if (!in_block) begin
        fail("valid outside a block");
      end
      if (out_flush != block_is_flush)
        fail("flush tag changes inside a block");
      if (block_is_flush) begin
        if (out_re !== '0 || out_im !== '0)
          fail("flush block carries data");
      end else begin
        element_index = 192 * block_index + position;
        if (block_index == 0 && position < 8) begin
          first_a[10 * position +: 10] = 10'(out_re >>> (W - 11));
          first_b[10 * position +: 10] = 10'(out_im >>> (W - 11));
          if (position == 7) begin
            first_sent = find_frame(0, first_a);
            if (first_sent < 0)
              fail("first band-A frame of the record was never sent");
            else if (find_frame(1, first_b) != first_sent)
              fail($sformatf("band B frame %0d paired with band A frame %0d", find_frame(1, first_b), first_sent));
          end
        end else if (first_sent >= 0) begin
          if (out_re !== W'($signed(u_source_a.sample(first_sent + element_index / 8, element_index % 8))) <<< (W - 11))
            fail($sformatf("block %0d position %0d: re %0d", block_index, position, out_re));
          if (out_im !== W'($signed(u_source_b.sample(first_sent + element_index / 8, element_index % 8))) <<< (W - 11))
            fail($sformatf("block %0d position %0d: im %0d", block_index, position, out_im));
        end
      end
      position++;
      if (position == 256) begin
        in_block = 1'b0;
        if (block_is_flush) begin
          flush_blocks++;
        end else begin
          real_blocks++;
          block_index++;
        end
      end
    end
  end

  task automatic pulse_start();
    @(negedge core_clk);
    start_request = 1'b1;
    @(negedge core_clk);
    start_request = 1'b0;
  endtask

  task automatic pulse_stop();
    @(negedge core_clk);
    stop_request = 1'b1;
    @(negedge core_clk);
    stop_request = 1'b0;
  endtask

  task automatic wait_idle(int limit_ns);
    int waited;
    waited = 0;
    while (busy && waited < limit_ns) begin
      #1000;
      waited++;
    end
    if (busy)
      fail($sformatf("still busy %0d ns after the record ended", limit_ns));
  endtask

  // One record: arm, let the given band lock late, run until the block count, stop or disturb, then drain.
  task automatic run_record(int record, string ending);
    int arm_frame;
    int real_before;
    int flush_before;
    int final_count;
    int samples_before;
    int order;
    bit a_first;
    bit b_first;

    real_before = real_blocks;
    flush_before = flush_blocks;
    samples_before = delivered_samples;
    record_errors_seen = 0;
    block_index = 0;
    first_sent = -1;
    arm_frame = frame_now();
    u_source_a.corrupt_frame = -1;
    u_source_b.corrupt_frame = -1;
    if (late_band == 1)
      u_source_a.corrupt_frame = arm_frame + 3;
    if (late_band == 2)
      u_source_b.corrupt_frame = arm_frame + 3;
    pulse_start();

    a_first = 1'b0;
    b_first = 1'b0;
    while (!(lock_a && lock_b)) begin
      @(posedge core_clk);
      if (lock_a && !lock_b)
        a_first = 1'b1;
      if (lock_b && !lock_a)
        b_first = 1'b1;
    end
    order = a_first ? 1 : (b_first ? 2 : 0);
    if (late_band == 1 && order != 2)
      fail("band A was disturbed but did not lock last");
    if (late_band == 2 && order != 1)
      fail("band B was disturbed but did not lock last");

    if (ending == "rxreset" || ending == "lockloss") begin
      wait (block_count == 3 || !busy);
      #(int'($urandom_range(200000)));
      if (ending == "rxreset") begin
        if ($urandom_range(1) == 1)
          rxa_rst_n = 1'b0;
        else
          rxb_rst_n = 1'b0;
        #10000;
        rxa_rst_n = 1'b1;
        rxb_rst_n = 1'b1;
      end else begin
        if ($urandom_range(1) == 1)
          u_source_a.corrupt_frame = frame_now() + 3;
        else
          u_source_b.corrupt_frame = frame_now() + 3;
      end
      #1000000;
      if (record_errors_seen != 1)
        fail($sformatf("%s gave %0d record errors", ending, record_errors_seen));
    end else if (ending == "early") begin
      wait (paired || !busy);
      #(int'($urandom_range(100000)));
      pulse_stop();
    end else begin
      wait (block_count == 16'(blocks) || !busy);
      if (!busy)
        fail("record ended before the stop");
      #(int'($urandom_range(200000)));
      pulse_stop();
    end

    wait_idle(3000);
    final_count = int'(block_count);
    #2000;
    if (real_blocks - real_before != final_count)
      fail($sformatf("record %0d: %0d blocks started, %0d delivered", record, final_count, real_blocks - real_before));
    if (flush_blocks - flush_before != 2)
      fail($sformatf("record %0d: %0d flush blocks", record, flush_blocks - flush_before));
    if (in_block)
      fail("record ended inside a block");
    if (delivered_samples - samples_before != 192 * final_count)
      fail($sformatf("record %0d: %0d output samples for %0d blocks", record, delivered_samples - samples_before, final_count));
    $display("record %0d (%s): offset %0d, first frame %0d, sent frame %0d, %0d blocks, lock order %0d",
             record, ending, $signed(pair_offset), first_frame, first_sent, final_count, order);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ui=%d", ui_ps));
    void'($value$plusargs("band_skew=%d", band_skew_ps));
    void'($value$plusargs("parity_a=%d", parity_a));
    void'($value$plusargs("parity_b=%d", parity_b));
    void'($value$plusargs("late=%d", late_band));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("wobble=%d", wobble_ps));
    void'($urandom(seed));

    // Both bands launch frame 0 together, band B shifted by the band skew.
    u_source_a.ui_ps = ui_ps;
    u_source_b.ui_ps = ui_ps;
    u_source_a.seed = seed;
    u_source_b.seed = seed + 1000;
    u_source_a.start_ui = 40 + parity_a;
    u_source_b.start_ui = 40 + parity_b;
    for (int lane = 0; lane < 9; lane++) begin
      u_source_a.skew_ps[lane] = int'($urandom_range(400)) - 200;
      u_source_b.skew_ps[lane] = int'($urandom_range(400)) - 200;
    end

    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    start_request = 1'b0;
    stop_request = 1'b0;
    launch_ps = int'($time) + 60000;
    fork
      u_source_a.start(10000 - (40 + parity_a) * ui_ps + 50000);
      u_source_b.start(10000 - (40 + parity_b) * ui_ps + 50000 + band_skew_ps);
    join
    // With a wobble, both forwarded clocks swing together around their rate, so the input runs in turn faster
    // and slower than the block reader and the row writer has to wait for it.
    if (wobble_ps != 0) begin
      fork
        forever begin
          #250000;
          u_source_a.ui_ps = ui_ps + wobble_ps;
          u_source_b.ui_ps = ui_ps + wobble_ps;
          #250000;
          u_source_a.ui_ps = ui_ps - wobble_ps;
          u_source_b.ui_ps = ui_ps - wobble_ps;
        end
      join_none
    end
    #30000;
    core_rst_n = 1'b1;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    #(40000 + int'($urandom_range(20000)));

    if (scenario == "record") begin
      run_record(0, "stop");
      #(int'($urandom_range(300000)));
      run_record(1, "stop");
    end else begin
      run_record(0, scenario);
      #(int'($urandom_range(300000)));
      run_record(1, "stop");
    end

    $display("tb_overlap %s seed=%0d ui=%0d skew=%0d parity=%0d/%0d late=%0d: %0d blocks, %0d flush blocks",
             scenario, seed, ui_ps, band_skew_ps, parity_a, parity_b, late_band, real_blocks, flush_blocks);
    if (errors != 0)
      $fatal(1, "FAIL tb_overlap %s: %0d errors", scenario, errors);
    $display("PASS tb_overlap %s", scenario);
    $finish;
  end

endmodule

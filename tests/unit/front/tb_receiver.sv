// Receiver and deframer bench: DDR capture, frame alignment, lock, and the FIFO flush on each reset alone
module tb_receiver;

  logic        core_clk;
  logic        core_rst_n;
  logic        rx_rst_n;
  logic        core_rst;
  logic        rx_rst;
  logic        rx_clk;
  logic [7:0]  rx_data;
  logic        rx_frame;
  logic        armed;
  logic        word_valid;
  logic [17:0] word;
  logic        flushing;
  logic        rx_reset_core;
  logic        overflow;
  logic        locked;
  logic        frame_valid;
  logic [79:0] frame_samples;
  logic [15:0] frame_number;

  band_source u_source (
    .clk   (rx_clk),
    .data  (rx_data),
    .frame (rx_frame)
  );

  fde_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  fde_reset_sync u_rx_reset_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .rst   (rx_rst)
  );

  fde_rx u_rx (
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_rst_n      (rx_rst_n),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .rx_data       (rx_data),
    .rx_frame      (rx_frame),
    .word_valid    (word_valid),
    .word          (word),
    .flushing      (flushing),
    .rx_reset_core (rx_reset_core),
    .overflow      (overflow)
  );

  fde_deframer u_deframer (
    .core_clk      (core_clk),
    .rst           (core_rst | flushing),
    .scan_en       (1'b0),
    .armed         (armed),
    .word_valid    (word_valid),
    .word          (word),
    .locked        (locked),
    .frame_valid   (frame_valid),
    .frame_samples (frame_samples),
    .frame_number  (frame_number)
  );

  // settings
  int    errors = 0;
  int    seed = 1;
  int    ui_ps = 1111;
  int    parity = 0;
  int    skew_ps = 0;
  int    core_phase_ps = 0;
  int    resets = 4;
  string scenario = "lock";

  task automatic fail(string message);
    $display("[%0t] ERROR %s", $time, message);
    errors++;
  endtask

  // core clock
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("core_phase=%d", core_phase_ps));
    #(core_phase_ps);
    forever #500 core_clk = !core_clk;
  end

  // FIFO scoreboard
  // Every word read must be the oldest word written and not yet read. When the core side starts a flush, the
  // words still queued are dropped, and so is every word written until the rx side has been through its own flush.
  logic [17:0] written [$];
  logic [17:0] expected_word;
  bit          stale = 1'b0;
  bit          stale_flush_seen = 1'b0;
  bit          read_flush_previous = 1'b0;
  int          words_read = 0;

  always @(posedge rx_clk) begin
    if (u_rx.u_fifo.write_flush)
      stale_flush_seen = 1'b1;
    else if (stale_flush_seen)
      stale = 1'b0;
    if (u_rx.u_fifo.write_enable && !stale)
      written.push_back(u_rx.u_fifo.write_data);
  end

  always @(posedge core_clk) begin
    if (word_valid) begin
      words_read++;
      if (written.size() == 0) begin
        fail($sformatf("FIFO: word %h read with none pending", word));
      end else begin
        expected_word = written.pop_front();
        if (word !== expected_word) begin
          fail($sformatf("FIFO: read %h, expected %h", word, expected_word));
        end
      end
    end
    if (flushing && !read_flush_previous) begin
      written.delete();
      stale = 1'b1;
      stale_flush_seen = 1'b0;
    end
    read_flush_previous = flushing;
    if (overflow) begin
      fail($sformatf("FIFO: overflow reported"));
    end
  end

  // frame checker
  int frames_sent;
  int expected_frame = -1;
  int number_offset = 0;
  int frames_seen = 0;
  int lock_gains = 0;
  int lock_losses = 0;
  bit locked_previous = 1'b0;

  function automatic bit frame_matches(int frame_index);
    for (int lane = 0; lane < 8; lane++) begin
      if (frame_samples[10 * lane +: 10] !== u_source.sample(frame_index, lane))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (locked && !locked_previous) begin
      lock_gains++;
      expected_frame = -1;
    end
    if (!locked && locked_previous)
      lock_losses++;
    locked_previous = locked;
    if (frame_valid) begin
      frames_seen++;
      if (expected_frame < 0) begin
        frames_sent = int'($time / (10 * ui_ps)) + 2;
        for (int f = 0; f <= frames_sent && expected_frame < 0; f++) begin
          if (frame_matches(f))
            expected_frame = f;
        end
        if (expected_frame < 0) begin
          fail($sformatf("deframer: frame %0d matches no frame sent", frame_number));
        end else begin
          number_offset = expected_frame - int'(frame_number);
        end
      end else if (!frame_matches(expected_frame)) begin
        fail($sformatf("deframer: frame %0d differs from sent frame %0d", frame_number, expected_frame));
      end else if (int'(frame_number) + number_offset != expected_frame) begin
        fail($sformatf("deframer: frame number %0d, sent frame %0d", frame_number, expected_frame));
      end
      if (expected_frame == u_source.corrupt_frame) begin
        fail($sformatf("deframer: the disturbed frame %0d was delivered", expected_frame));
      end
      if (expected_frame >= 0)
        expected_frame++;
    end
  end

  // Wait for lock, failing after the given time.
  task automatic wait_lock(int limit_ns, string what);
    int waited;
    waited = 0;
    while (!locked && waited < limit_ns) begin
      #1000;
      waited++;
    end
    if (!locked) begin
      fail($sformatf("no lock %s within %0d ns", what, limit_ns));
    end
  endtask

  initial begin
    int lock_gains_before;
    int frames_before;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ui=%d", ui_ps));
    void'($value$plusargs("parity=%d", parity));
    void'($value$plusargs("skew=%d", skew_ps));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("scenario=%s", scenario));
    void'($urandom(seed));

    u_source.ui_ps = ui_ps;
    u_source.seed = seed;
    u_source.start_ui = 40 + parity;
    for (int lane = 0; lane < 9; lane++)
      u_source.skew_ps[lane] = skew_ps == 0 ? 0 : int'($urandom_range(2 * skew_ps)) - skew_ps;

    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    armed = 1'b0;
    u_source.start(3000 + int'($urandom_range(2000)));
    #30000;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #(40000 + int'($urandom_range(5000)));
    armed = 1'b1;
    wait_lock(200, "after arming");

    if (scenario == "lock") begin
      #3000000;
      if (lock_losses != 0) begin
        fail($sformatf("lock lost %0d times in steady traffic", lock_losses));
      end
    end else if (scenario == "lockloss") begin
      u_source.corrupt_frame = int'($time / (10 * ui_ps)) + 20;
      #1000000;
      if (lock_losses != 1 || lock_gains != 2) begin
        fail($sformatf("disturbed frame gave %0d losses and %0d gains of lock", lock_losses, lock_gains));
      end
      wait_lock(300, "after the disturbed frame");
    end else begin
      for (int pulse = 0; pulse < resets; pulse++) begin
        #(400000 + int'($urandom_range(100000)));
        lock_gains_before = lock_gains;
        frames_before = frames_seen;
        if (scenario == "rxreset")
          rx_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
        #10000;
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        #50000;
        wait_lock(400, $sformatf("after reset %0d", pulse));
        #200000;
        if (lock_gains != lock_gains_before + 1) begin
          fail($sformatf("reset %0d: lock regained %0d times", pulse, lock_gains - lock_gains_before));
        end
        if (frames_seen - frames_before < 10) begin
          fail($sformatf("reset %0d: only %0d frames after the reset", pulse, frames_seen - frames_before));
        end
      end
      #100000;
    end

    if (frames_seen < 50) begin
      fail($sformatf("only %0d frames delivered", frames_seen));
    end
    $display("tb_receiver %s seed=%0d ui=%0d parity=%0d skew=%0d phase=%0d: %0d frames, %0d words, %0d lock gains, %0d losses",
             scenario, seed, ui_ps, parity, skew_ps, core_phase_ps, frames_seen, words_read, lock_gains, lock_losses);
    if (errors != 0)
      $fatal(1, "FAIL tb_receiver %s: %0d errors", scenario, errors);
    $display("PASS tb_receiver %s", scenario);
    $finish;
  end

endmodule

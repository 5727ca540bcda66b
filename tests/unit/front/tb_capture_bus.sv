// Capture bus bench: two-cycle latency with gaps and back-to-back words, and mem reset in mid-traffic
module tb_capture_bus;

  logic         mem_clk;
  logic         mem_rst_n;
  logic         mem_rst;
  logic [255:0] cap_in_data;
  logic         cap_in_valid;
  logic [255:0] cap_out_data;
  logic         cap_out_valid;

  fde_reset_sync u_mem_reset_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .rst   (mem_rst)
  );

  fde_capture_bus u_capture_bus (
    .mem_clk       (mem_clk),
    .rst           (mem_rst),
    .scan_en       (1'b0),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(string message);
    $display("[%0t] ERROR %s", $time, message);
    errors++;
  endtask

  initial begin
    mem_clk = 1'b0;
    forever #500 mem_clk = !mem_clk;
  end

  // Pin-level view of reset: edge numbers count rising edges after the pin changed.
  int edge_count = 0;
  int edges_since_assert = 0;
  int edges_since_release = 100;
  bit pin_low = 1'b0;

  // scoreboard: each accepted word must leave exactly two edges after it was taken
  typedef struct {
    int           due;
    logic [255:0] data;
  } word_t;

  word_t  pending [$];
  word_t  head;
  int     taken = 0;
  int     delivered = 0;
  int     dropped_in_reset = 0;
  int     accepted_first_edge = 0;
  logic [255:0] random_word;

  always @(posedge mem_clk) begin
    bit logic_in_reset;

    edge_count++;
    if (!mem_rst_n) begin
      edges_since_assert++;
      edges_since_release = 0;
    end else begin
      edges_since_assert = 0;
      edges_since_release++;
    end
    logic_in_reset = mem_rst_n ? edges_since_release <= 2 : edges_since_assert >= 3;

    // output side, as it stood before this edge
    if (cap_out_valid) begin
      if (pending.size() == 0) begin
        fail("output word with none pending");
      end else begin
        head = pending.pop_front();
        if (head.due != edge_count)
          fail($sformatf("word due at edge %0d seen at edge %0d", head.due, edge_count));
        if (cap_out_data !== head.data)
          fail("output data differs");
        delivered++;
      end
    end
    if (edges_since_assert > 3 && cap_out_valid)
      fail("cap_out_valid high from the third edge of a mem reset");

    // A reset edge empties both stages.
    if (logic_in_reset) begin
      while (pending.size() != 0 && pending[$].due > edge_count)
        void'(pending.pop_back());
    end

    // input side
    if (cap_in_valid) begin
      if (logic_in_reset) begin
        dropped_in_reset++;
      end else begin
        if (edges_since_release == 3)
          accepted_first_edge++;
        pending.push_back('{due: edge_count + 2, data: cap_in_data});
        taken++;
      end
    end
  end

  initial begin
    int pattern;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cap_in_valid = 1'b0;
    cap_in_data = '0;
    mem_rst_n = 1'b0;
    #20000;
    @(negedge mem_clk);
    mem_rst_n = 1'b1;

    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge mem_clk);
      pattern = (cycle / 500) % 4;
      case (pattern)
        0: cap_in_valid = 1'b1;
        1: cap_in_valid = $urandom_range(1) == 1;
        2: cap_in_valid = $urandom_range(7) == 0;
        default: cap_in_valid = (cycle % 3) != 0;
      endcase
      for (int part = 0; part < 8; part++)
        random_word[32 * part +: 32] = $urandom();
      cap_in_data = random_word;

      // mem reset pulses of 10 ns at random phases
      if (cycle % 997 == 400) begin
        fork
          begin
            #(int'($urandom_range(999)));
            mem_rst_n = 1'b0;
            #10000;
            mem_rst_n = 1'b1;
          end
        join_none
      end
    end
    @(negedge mem_clk);
    cap_in_valid = 1'b0;
    repeat (4) @(negedge mem_clk);

    if (pending.size() != 0)
      fail($sformatf("%0d words never delivered", pending.size()));
    if (delivered < 3000)
      fail($sformatf("only %0d words delivered", delivered));
    if (accepted_first_edge == 0)
      fail("no word was offered on the first edge after a reset");
    $display("tb_capture_bus seed=%0d: %0d taken, %0d delivered, %0d dropped in reset, %0d on the first edge after reset",
             seed, taken, delivered, dropped_in_reset, accepted_first_edge);
    if (errors != 0)
      $fatal(1, "FAIL tb_capture_bus: %0d errors", errors);
    $display("PASS tb_capture_bus");
    $finish;
  end

endmodule

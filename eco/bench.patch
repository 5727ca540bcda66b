diff --git a/design.json b/design.json
index bf3dd85..a447450 100644
--- a/design.json
+++ b/design.json
@@ -97,7 +97,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -111,7 +111,8 @@
       "+test=framing",
       "+test=fullscale",
       "+test=stop_flush",
-      "+test=scan_clock"
+      "+test=scan_clock",
+      "+test=clip"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/fde_tb.sv b/tb/fde_tb.sv
index 034d2a9..80605d9 100644
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -24,6 +24,7 @@ module fde_tb;
   localparam logic [9:0] PAIR_OFFSET = 10'h00A;
   localparam logic [9:0] FIRST_FRAME = 10'h00B;
   localparam logic [9:0] BLOCK_COUNT = 10'h00C;
+  localparam logic [9:0] CLIP_COUNT = 10'h00D;
   localparam logic [9:0] ID = 10'h00F;
   localparam logic [9:0] TWIDDLE_FFT = 10'h100;
   localparam logic [9:0] TWIDDLE_IFFT = 10'h140;
@@ -38,6 +39,15 @@ module fde_tb;
   localparam int TABLE_ERROR = 5;
   localparam int RECORD_ERROR = 6;
   localparam int PAIRED = 7;
+  localparam int SPECTRUM_CLIP = 8;
+  localparam int OUTPUT_CLIP = 9;
+  localparam logic [31:0] CLIP_BITS = 32'h0000_0300;
+
+  // out_sample values that the limit of the word maps to
+  localparam logic [11:0] OUTPUT_HIGH = 12'h7FE;
+  localparam logic [11:0] OUTPUT_LOW = 12'h800;
+
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
 
   // ports
   logic         core_clk;
@@ -462,6 +472,7 @@ module fde_tb;
   logic [47:0] config_words [0:MAX_CONFIG-1];
   logic [15:0] expect_samples [0:MAX_EXPECT-1];
   logic [35:0] estimates [0:255];
+  logic [35:0] clip_expect [0:2];
   string case_name;
   int    case_frames;
   int    first_candidate;
@@ -470,11 +481,38 @@ module fde_tb;
   int    config_count;
   int    candidate_samples;
 
+  // CLIP_COUNT that the model's first blocks of a candidate give: kept samples at the limit, and blocks with one
+  function automatic logic [31:0] model_clip_count(int index, int blocks);
+    int samples;
+    int clipped_blocks;
+    samples = 0;
+    clipped_blocks = 0;
+    for (int block = 0; block < blocks; block++) begin
+      bit clipped;
+      clipped = 1'b0;
+      for (int m = 0; m < BLOCK_SAMPLES; m++) begin
+        logic [11:0] value;
+        value = expect_samples[index * candidate_samples + block * BLOCK_SAMPLES + m][11:0];
+        if (value == OUTPUT_HIGH || value == OUTPUT_LOW) begin
+          samples++;
+          clipped = 1'b1;
+        end
+      end
+      if (clipped)
+        clipped_blocks++;
+    end
+    if (samples > 16'hFFFF)
+      samples = 16'hFFFF;
+    if (clipped_blocks > 16'hFFFF)
+      clipped_blocks = 16'hFFFF;
+    return {16'(clipped_blocks), 16'(samples)};
+  endfunction
+
   task automatic load_case(string name);
     string folder;
     bit    complete_a;
     bit    complete_b;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     case_name = name;
     candidates = 0;
     case_blocks = 0;
@@ -522,6 +560,18 @@ module fde_tb;
       fail({"case ", name, ": estimate.hex is short"});
     if (!complete_a || !complete_b)
       fail({"case ", name, ": band_a.hex or band_b.hex is short"});
+
+    // saturation status of the whole record, which must agree with the model's own output samples
+    for (int i = 0; i < 3; i++)
+      clip_expect[i] = 36'hF_0000_0000;
+    $readmemh({folder, "clip.hex"}, clip_expect);
+    if (clip_expect[2][35:32] != 4'h0)
+      fail({"case ", name, ": clip.hex is missing or short"});
+    else if (clip_expect[0][35:1] != '0 || clip_expect[1][35:1] != '0)
+      fail({"case ", name, ": clip.hex gives a sticky bit other than 0 or 1"});
+    else if (model_clip_count(0, case_blocks) !== clip_expect[2][31:0])
+      fail($sformatf("case %s: clip.hex gives CLIP_COUNT %s, the model's output samples %s", name,
+                     hex32(clip_expect[2][31:0]), hex32(model_clip_count(0, case_blocks))));
     $display("case %s: %0d frames, candidates F0 %0d to %0d, %0d blocks, %0d register writes",
              name, case_frames, first_candidate, first_candidate + candidates - 1, case_blocks, config_count);
   endtask
@@ -559,6 +609,18 @@ module fde_tb;
   int  first_frame;
   int  pair_offset;
 
+  // Clip bits read set during the record, which must still be set at its end; whether the bench cleared
+  // them during the record; whether the end-of-record check leaves them set for the next step.
+  logic [1:0] clip_seen;
+  bit         clip_cleared;
+  bit         keep_clip_bits;
+
+  initial begin
+    clip_seen = 2'b00;
+    clip_cleared = 1'b0;
+    keep_clip_bits = 1'b0;
+  end
+
   function automatic string edge_kind(bit falling);
     if (falling)
       return "falling";
@@ -616,6 +678,8 @@ module fde_tb;
     candidate = -1;
     first_frame = -1;
     pair_offset = 0;
+    clip_seen = 2'b00;
+    clip_cleared = 1'b0;
     accept_outputs = 1'b1;
     reg_write32(CTRL, 32'h1);
     read_status(status);
@@ -623,6 +687,7 @@ module fde_tb;
       fail($sformatf("arming: STATUS %s with idle lanes, only busy expected", hex32(status)));
     check_register(CTRL, 32'h1, "CTRL after the start");
     check_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT cleared by the start");
+    check_register(CLIP_COUNT, 32'h0, "CLIP_COUNT cleared by the start");
     check_register(PHASE, 32'h0, "PHASE cleared by the start");
     check_register(SLOPE, 32'h0, "SLOPE cleared by the start");
     check_register(FIRST_FRAME, 32'h0, "FIRST_FRAME cleared by the start");
@@ -721,6 +786,50 @@ module fde_tb;
     else
       $display("%s: %0d output samples in %0d blocks match the model (candidate F0 %0d)", what, seen_count,
                blocks_seen, first_frame);
+    check_clip_status(started, what);
+  endtask
+
+  // Saturation status at the end of a record. A whole record must give clip.hex. A record cut short must
+  // give the count of its own blocks' samples, and only bits that the whole record sets.
+  task automatic check_clip_status(int started, string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] expected_count;
+    logic [1:0]  bits;
+    logic [1:0]  record_bits;
+    reg_read32(CLIP_COUNT, count);
+    read_status(status);
+    bits = status[OUTPUT_CLIP:SPECTRUM_CLIP];
+    record_bits = {clip_expect[1][0], clip_expect[0][0]};
+    expected_count = model_clip_count(candidate, started);
+    if (count !== expected_count)
+      fail($sformatf("%s: CLIP_COUNT %s for %0d blocks, the model gives %s", what, hex32(count), started,
+                     hex32(expected_count)));
+    if (started == case_blocks && !clip_cleared) begin
+      if (bits !== record_bits)
+        fail($sformatf("%s: STATUS %s, the model gives spectrum_clip %0d and output_clip %0d", what, hex32(status),
+                       record_bits[0], record_bits[1]));
+    end else begin
+      if ((bits & ~record_bits) != 2'b00)
+        fail($sformatf("%s: STATUS %s sets a clip bit that the model's whole record leaves clear", what,
+                       hex32(status)));
+      if (expected_count[15:0] != 16'd0 && bits[1] !== 1'b1)
+        fail($sformatf("%s: STATUS %s, output_clip clear with %0d kept samples at the limit", what, hex32(status),
+                       expected_count[15:0]));
+    end
+    if ((bits & clip_seen) !== clip_seen)
+      fail($sformatf("%s: STATUS %s lost clip bits %b that were set during the record", what, hex32(status),
+                     clip_seen));
+    if (expected_count != 32'h0 || record_bits != 2'b00)
+      $display("%s: CLIP_COUNT %s, spectrum_clip %0d, output_clip %0d", what, hex32(count), bits[0], bits[1]);
+
+    // clear both for the next record; nothing can set them while idle
+    if (!keep_clip_bits && bits != 2'b00) begin
+      reg_write32(STATUS, CLIP_BITS);
+      read_status(status);
+      if ((status & CLIP_BITS) != 32'h0)
+        fail($sformatf("%s: STATUS %s after writing ones to both clip bits while idle", what, hex32(status)));
+    end
   endtask
 
   task automatic check_estimates(string what);
@@ -743,6 +852,8 @@ module fde_tb;
   task automatic check_clean_status(string what);
     logic [31:0] status;
     read_status(status);
+    if (keep_clip_bits)
+      status = status & ~CLIP_BITS;
     if (status !== 32'h1 << PAIRED)
       fail($sformatf("%s: STATUS %s after the record, expected %s", what, hex32(status), hex32(32'h1 << PAIRED)));
     check_register(CTRL, 32'h0, {what, ": CTRL after the record"});
@@ -876,12 +987,13 @@ module fde_tb;
     check_register(PAIR_OFFSET, 32'h0, "reset value");
     check_register(FIRST_FRAME, 32'h0, "reset value");
     check_register(BLOCK_COUNT, 32'h0, "reset value");
+    check_register(CLIP_COUNT, 32'h0, "reset value");
     check_register(ID, 32'h4644_0001, "reset value");
 
     // unlisted addresses read zero and ignore writes
     begin
       logic [9:0] unlisted [8];
-      unlisted = '{10'h006, 10'h007, 10'h00D, 10'h00E, 10'h010, 10'h0FF, 10'h180, 10'h1FF};
+      unlisted = '{10'h006, 10'h007, 10'h00E, 10'h01D, 10'h010, 10'h0FF, 10'h180, 10'h1FF};
       foreach (unlisted[i]) begin
         check_register(unlisted[i], 32'h0, "unlisted address");
         reg_write32(unlisted[i], 32'hFFFF_FFFF);
@@ -913,10 +1025,10 @@ module fde_tb;
 
     // read-only registers ignore writes, STATUS its live bits
     begin
-      logic [9:0]  address [7];
-      logic [31:0] expected [7];
-      address = '{PHASE, SLOPE, PAIR_OFFSET, FIRST_FRAME, BLOCK_COUNT, ID, STATUS};
-      expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h4644_0001, 32'h0};
+      logic [9:0]  address [8];
+      logic [31:0] expected [8];
+      address = '{PHASE, SLOPE, PAIR_OFFSET, FIRST_FRAME, BLOCK_COUNT, CLIP_COUNT, ID, STATUS};
+      expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h4644_0001, 32'h0};
       foreach (address[i]) begin
         reg_write32(address[i], 32'hFFFF_FF87);
         check_register(address[i], expected[i], "read-only register after a write");
@@ -1134,6 +1246,7 @@ module fde_tb;
     check_register(PAIR_OFFSET, 32'h0, what);
     check_register(FIRST_FRAME, 32'h0, what);
     check_register(BLOCK_COUNT, 32'h0, what);
+    check_register(CLIP_COUNT, 32'h0, what);
   endtask
 
   // wait until the record is emitting, somewhere inside an output block
@@ -1232,6 +1345,67 @@ module fde_tb;
     clear_outputs();
     apply_config(1'b1);
     full_record("record after core resets", 1'b0, 1'b0, -0.4, case_blocks);
+
+    // E1: core reset while a record clips, then a read in the first cycle after the reset ends
+    load_case("fullscale");
+    apply_config(1'b0);
+    arm_record();
+    start_frames(1'b0, 1'b0, 0.3);
+    wait_paired();
+    wait_blocks(3);
+    wait_clipped_output(2000.0);
+    core_reset_minimum();
+    check_prefix("clipping record cut by a core reset");
+    begin
+      logic [31:0] value;
+      read_after_core_reset(STATUS, value);
+      if (value !== 32'h0)
+        fail($sformatf("STATUS %s in the first access after a core reset in a clipping record", hex32(value)));
+      reg_read32(CLIP_COUNT, value);
+      if (value !== 32'h0)
+        fail($sformatf("CLIP_COUNT %s straight after a core reset in a clipping record", hex32(value)));
+      for (int i = 0; i < 40; i++) begin
+        reg_read32(i % 2 == 0 ? STATUS : CLIP_COUNT, value);
+        if (value !== 32'h0)
+          fail($sformatf("%s reads %s at %0.1f ns after a core reset in a clipping record",
+                         i % 2 == 0 ? "STATUS" : "CLIP_COUNT", hex32(value), $realtime));
+      end
+    end
+    accept_outputs = 1'b0;
+    stop_frames();
+    check_core_reset_values("after a core reset in a clipping record");
+  endtask
+
+  // waits for a kept sample at the limit on out_sample
+  task automatic wait_clipped_output(real timeout_ns);
+    real limit;
+    limit = $realtime + timeout_ns;
+    do
+      @(negedge core_clk);
+    while (!(out_valid === 1'b1 && (out_sample === OUTPUT_HIGH || out_sample === OUTPUT_LOW)) && $realtime < limit);
+    if ($realtime >= limit)
+      fail("no kept sample at the limit on out_sample");
+  endtask
+
+  // A read whose request rises just after the second edge following the core reset's release, so that
+  // the port samples it in the first cycle after the reset ends.
+  task automatic read_after_core_reset(logic [9:0] address, output logic [31:0] value);
+    bit acknowledged;
+    @(posedge core_clk);
+    @(posedge core_clk);
+    #0.1;
+    reg_write = 1'b0;
+    reg_addr = address;
+    #(core_period / 2.0 - 0.1);
+    reg_req = 1'b1;
+    wait_ack(1'b1, 100.0, acknowledged);
+    #0.1;
+    value = reg_rdata;
+    reg_req = 1'b0;
+    if (!acknowledged)
+      fail($sformatf("no reg_ack for the read of 0x%03h first sampled on the third edge after a core reset", address));
+    wait_ack(1'b0, 100.0, acknowledged);
+    #0.1;
   endtask
 
   // first cycle of a pause in the output after a long run of samples
@@ -1355,6 +1529,24 @@ module fde_tb;
     // A start right after an rx reset: both bands lock again, with nothing stale in either FIFO.
     rx_reset_pulse(1'b0, 10.0);
     full_record("record right after an rxa reset", 1'b0, 1'b0, 0.2, case_blocks);
+
+    // An rx reset in a clipping record leaves the saturation status, and the blocks that complete are counted.
+    load_case("fullscale");
+    apply_config(1'b0);
+    arm_record();
+    start_frames(1'b0, 1'b0, 0.4);
+    wait_paired();
+    wait_blocks(4);
+    wait_clipped_output(2000.0);
+    #20.0;
+    read_status(value);
+    clip_seen = value[OUTPUT_CLIP:SPECTRUM_CLIP];
+    reg_read32(CLIP_COUNT, value);
+    if (clip_seen[1] !== 1'b1 || value[15:0] == 16'h0)
+      fail($sformatf("clipping record before an rxb reset: output_clip %b, CLIP_COUNT %s", clip_seen[1],
+                     hex32(value)));
+    rx_reset_pulse(1'b1, 10.0);
+    check_record_error_end("clipping record cut by an rxb reset");
   endtask
 
   task automatic test_reset_mem();
@@ -1570,6 +1762,326 @@ module fde_tb;
     full_record("stop after 3 blocks", 1'b0, 1'b0, -0.25, 3);
   endtask
 
+  task automatic test_fullscale();
+    load_case("fullscale");
+    apply_config(1'b0);
+    full_record("fullscale", 1'b0, 1'b1, 0.6, case_blocks);
+
+    // E3: the full-scale square wave drives the last butterfly's imaginary part to the limit, which is never kept
+    load_case("square");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b0 || clip_expect[2][31:0] !== 32'h0)
+      fail("case square: the model's record sets a clip bit or a count");
+    full_record("square", 1'b0, 1'b0, 0.3, case_blocks);
+
+    load_case("fullscale");
+    apply_config(1'b0);
+    test_clip_gaps();
+  endtask
+
+  // E1: clips just before an idle gap. Forwarded clocks at half rate leave the engine idle for about
+  // 270 cycles a block, and 80 cycles without out_valid are longer than the 64 positions that are never
+  // kept, so the whole engine is idle then. In gaps that follow a kept sample at the limit the clip bits
+  // are cleared and must stay clear, and CLIP_COUNT must already hold every kept sample at the limit
+  // that came out before the gap.
+  task automatic test_clip_gaps();
+    real nominal;
+    int  started;
+    int  gaps;
+    int  quiet;
+    real limit;
+
+    nominal = rx_period;
+    rx_period = 2.0 * nominal;
+    band_a.retime(rx_period / 2.0);
+    band_b.retime(rx_period / 2.0);
+    align_skew(1'b0, 1'b0, 0.3);
+    arm_record();
+    start_frames(1'b0, 1'b0, 0.3);
+    wait_paired();
+
+    gaps = 0;
+    quiet = 0;
+    limit = $realtime + 1000.0 * case_blocks;
+    while (blocks_seen < case_blocks - 5 && $realtime < limit) begin
+      @(negedge core_clk);
+      quiet = out_valid === 1'b1 ? 0 : quiet + 1;
+      if (quiet == 80 && (held_sample === OUTPUT_HIGH || held_sample === OUTPUT_LOW)) begin
+        int          samples_before;
+        logic [31:0] status;
+        logic [31:0] count;
+        logic [31:0] expected_count;
+        samples_before = seen_count;
+        expected_count = seen_clip_count();
+        reg_write32(STATUS, CLIP_BITS);
+        read_status(status);
+        reg_read32(CLIP_COUNT, count);
+        if (seen_count == samples_before) begin
+          gaps++;
+          clip_cleared = 1'b1;
+          $display("idle gap at %0.1f ns after output sample %0d of block %0d, CLIP_COUNT %s", $realtime,
+                   valid_in_block - 1, blocks_seen - 1, hex32(count));
+          if ((status & CLIP_BITS) != 32'h0)
+            fail($sformatf("STATUS %s in an idle gap after a kept sample at the limit, clip bits cleared in the gap",
+                           hex32(status)));
+          if (count !== expected_count)
+            fail($sformatf("CLIP_COUNT %s in an idle gap, the %0d samples so far give %s", hex32(count),
+                           seen_count, hex32(expected_count)));
+          read_status(status);
+          if (seen_count == samples_before && (status & CLIP_BITS) != 32'h0)
+            fail($sformatf("STATUS %s later in the same idle gap", hex32(status)));
+        end
+        quiet = 0;
+      end
+    end
+    if (gaps < 2)
+      fail($sformatf("only %0d idle gaps after a kept sample at the limit were checked, at least 2 needed", gaps));
+    else
+      $display("clip bits cleared and checked in %0d idle gaps after a kept sample at the limit", gaps);
+
+    stop_record(case_blocks, started);
+    wait_idle(12000.0);
+    check_outputs(started, "fullscale at half rate");
+    check_estimates("fullscale at half rate");
+    check_clean_status("fullscale at half rate");
+    accept_outputs = 1'b0;
+    stop_frames();
+    rx_period = nominal;
+    band_a.retime(rx_period / 2.0);
+    band_b.retime(rx_period / 2.0);
+  endtask
+
+  // CLIP_COUNT of the record's output so far
+  function automatic logic [31:0] seen_clip_count();
+    int samples;
+    int clipped_blocks;
+    int last_block;
+    samples = 0;
+    clipped_blocks = 0;
+    last_block = -1;
+    for (int i = 0; i < seen_count && i < MAX_EXPECT; i++) begin
+      if (seen_samples[i] == OUTPUT_HIGH || seen_samples[i] == OUTPUT_LOW) begin
+        samples++;
+        if (i / BLOCK_SAMPLES != last_block)
+          clipped_blocks++;
+        last_block = i / BLOCK_SAMPLES;
+      end
+    end
+    return {16'(clipped_blocks), 16'(samples)};
+  endfunction
+
+  task automatic test_clip();
+    int          stop_block;
+    logic [31:0] status;
+    logic [31:0] record_status;
+
+    // E2: both counts and both bits of a clipping workload against the model
+    load_case("clip");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b1 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:16] == 16'h0
+        || clip_expect[2][15:0] == 16'h0)
+      fail("case clip: the model's record does not set both bits and both counts");
+    full_record("clip", 1'b0, 1'b0, 0.3, case_blocks);
+
+    // flush blocks not counted: a stop after a block whose last kept samples clip, so that the flush
+    // pushes them out, with the bits left for the start that follows
+    stop_block = flush_stop_block();
+    if (stop_block == 0) begin
+      fail("case clip: no block but the last has a kept sample at the limit in its second half");
+      stop_block = case_blocks - 1;
+    end
+    keep_clip_bits = 1'b1;
+    full_record($sformatf("clip stopped after %0d blocks", stop_block), 1'b1, 1'b0, -0.3, stop_block);
+    keep_clip_bits = 1'b0;
+
+    // a start clears both counts and leaves both bits
+    read_status(record_status);
+    record_status = record_status & CLIP_BITS;
+    if (record_status[OUTPUT_CLIP] !== 1'b1)
+      fail($sformatf("STATUS %s after a record with kept samples at the limit", hex32(record_status)));
+    reg_write32(CTRL, 32'h1);
+    read_status(status);
+    if (status !== (32'h1 << BUSY | record_status))
+      fail($sformatf("STATUS %s after a start, expected busy and the clip bits of the record before", hex32(status)));
+    check_register(CLIP_COUNT, 32'h0, "CLIP_COUNT after a start that follows a clipping record");
+    reg_write32(CTRL, 32'h0);
+    poll_status(32'h1 << BUSY, 32'h0, 6000.0, "flush of a record stopped before pairing", status);
+    if (status !== record_status)
+      fail($sformatf("STATUS %s after a record with no block, expected the clip bits alone", hex32(status)));
+    check_register(CLIP_COUNT, 32'h0, "CLIP_COUNT after a record with no block");
+    reg_write32(STATUS, CLIP_BITS);
+    check_register(STATUS, 32'h0, "STATUS after clearing both clip bits");
+
+    // E3: a clip in an inverse-FFT twiddle stage alone
+    load_case("twiddle_clip");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:0] !== 32'h0)
+      fail("case twiddle_clip: the model's record must set output_clip alone, with no count");
+    full_record("twiddle_clip", 1'b0, 1'b0, 0.3, case_blocks);
+
+    // E7: a clip at the blender's rotation alone
+    load_case("rotation_clip");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b1)
+      fail("case rotation_clip: the model's record must set spectrum_clip");
+    full_record("rotation_clip", 1'b1, 1'b1, -0.2, case_blocks);
+    probe_set_cycle(SPECTRUM_CLIP, "rotation_clip");
+
+    // The clipping cases set output_clip again within about 15 cycles, so a W1C write a cycle late
+    // leaves the bit set as well. This case has one kept sample at the limit in the whole record and
+    // nothing else that output_clip looks at.
+    load_case("single_clip");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:0] !== 32'h0001_0001)
+      fail("case single_clip: the model's record must set output_clip alone, with one sample in one block");
+    full_record("single_clip", 1'b0, 1'b0, 0.3, case_blocks);
+    probe_set_cycle(OUTPUT_CLIP, "single_clip");
+
+    // Every inverse-FFT stage from the second on holds parts one bit away from the limit, and nothing
+    // reaches it, so both bits and both counts must stay 0.
+    load_case("near_limit");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b0 || clip_expect[2][31:0] !== 32'h0)
+      fail("case near_limit: the model's record sets a clip bit or a count");
+    full_record("near_limit", 1'b0, 1'b0, 0.3, case_blocks);
+
+    // One block whose only value at the limit leaves the span-32 butterfly with the next block's flush
+    // tag, so output_clip is set only if that tag is right. clip.hex holds F0 4, the frame that pairs here.
+    load_case("flush_tag");
+    apply_config(1'b0);
+    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:0] !== 32'h0)
+      fail("case flush_tag: the model's record must set output_clip alone, with no count");
+    full_record("flush_tag", 1'b0, 1'b0, 0.3, case_blocks);
+  endtask
+
+  // last block count short of the whole record after which the flush carries kept samples at the limit
+  function automatic int flush_stop_block();
+    for (int count = case_blocks - 1; count >= 1; count--)
+      for (int m = BLOCK_SAMPLES / 2; m < BLOCK_SAMPLES; m++) begin
+        logic [11:0] value;
+        value = expect_samples[(count - 1) * BLOCK_SAMPLES + m][11:0];
+        if (value == OUTPUT_HIGH || value == OUTPUT_LOW)
+          return count;
+      end
+    return 0;
+  endfunction
+
+  // Passes of one record, each from resets of the core and both bands on a 20 ns grid (20 core_clk
+  // periods, 9 forwarded-clock periods), so that every pass sees the same edges at the same offsets.
+  realtime pass_origin;
+
+  task automatic begin_pass();
+    realtime grid;
+    grid = 20.0 * $ceil($realtime / 20.0) + 20.0;
+    #(grid - $realtime);
+    core_rst_n = 1'b0;
+    rxa_rst_n = 1'b0;
+    rxb_rst_n = 1'b0;
+    #20.0;
+    rxa_rst_n = 1'b1;
+    rxb_rst_n = 1'b1;
+    #20.0;
+    core_rst_n = 1'b1;
+    #20.0;
+    pass_origin = grid;
+    apply_config(1'b1);
+    arm_record();
+    start_frames(1'b0, 1'b0, 0.3);
+    wait_paired();
+  endtask
+
+  task automatic wait_pass(real offset_ns);
+    if (pass_origin + offset_ns < $realtime)
+      fail($sformatf("a pass reached %0.1f ns after its origin before the access due at %0.1f ns",
+                     $realtime - pass_origin, offset_ns));
+    else
+      #(pass_origin + offset_ns - $realtime);
+  endtask
+
+  task automatic end_pass(real offset_ns, string what);
+    wait_pass(offset_ns);
+    check_prefix(what);
+    stop_frames();
+  endtask
+
+  // A sticky bit set in the cycle of its W1C write stays set (the interface specification, section Where
+  // requests meet). The first event that sets the bit is found at the ports: reads at successive cycles
+  // of identical passes, the earliest read that shows the bit sampling the cycle after the event. A W1C
+  // write requested one cycle earlier is sampled in the event's cycle and must leave the bit set. The
+  // same write a cycle later must clear it, or the event was not alone.
+  task automatic probe_set_cycle(int bit_index, string what);
+    logic [31:0] mask;
+    logic [31:0] status;
+    real         first;
+    real         last_clear;
+    real         pass_end;
+    real         limit;
+    int          low;
+    int          high;
+    int          passes;
+
+    mask = 32'h1 << bit_index;
+    begin_pass();
+    first = -1.0;
+    last_clear = -1.0;
+    limit = $realtime + 8000.0;
+    while (first < 0.0 && $realtime < limit) begin
+      real offset;
+      offset = $realtime - pass_origin;
+      read_status(status);
+      if ((status & mask) != 32'h0)
+        first = offset;
+      else
+        last_clear = offset;
+    end
+    if (first < 0.0 || last_clear < 0.0) begin
+      fail($sformatf("%s: STATUS bit %0d never set in the probe pass", what, bit_index));
+      stop_frames();
+      core_reset_minimum();
+      return;
+    end
+    pass_end = first + 400.0;
+    end_pass(pass_end, {what, " probe pass"});
+
+    low = int'($floor(last_clear / core_period)) - 1;
+    high = int'($ceil(first / core_period)) + 1;
+    passes = 1;
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      begin_pass();
+      wait_pass(middle * core_period);
+      read_status(status);
+      end_pass(pass_end, {what, " probe pass"});
+      passes++;
+      if ((status & mask) != 32'h0)
+        high = middle;
+      else
+        low = middle;
+    end
+    $display("%s: STATUS bit %0d first shows in a read requested %0d cycles after the pass origin (%0d passes)",
+             what, bit_index, high, passes);
+
+    for (int shift = 0; shift < 2; shift++) begin
+      begin_pass();
+      wait_pass((high - 1 + shift) * core_period);
+      reg_write32(STATUS, mask);
+      read_status(status);
+      end_pass(pass_end, {what, " W1C pass"});
+      if (shift == 0 && (status & mask) == 32'h0)
+        fail($sformatf("%s: a W1C write sampled in the cycle that sets STATUS bit %0d cleared it", what, bit_index));
+      $display("%s: W1C write %0d cycles after the pass origin, then STATUS %s", what, high - 1 + shift, hex32(status));
+      if (shift == 1 && (status & mask) != 32'h0)
+        fail($sformatf("%s: a W1C write one cycle after the event left STATUS bit %0d set, so the event was not alone",
+                       what, bit_index));
+    end
+
+    // back to an idle slice with no sticky bit
+    core_reset_minimum();
+    #50.0;
+    check_register(STATUS, 32'h0, {what, ": STATUS after the probe passes"});
+  endtask
+
   // In scan mode the register port's outputs move only with a rising edge of scan_clk.
   realtime scan_rise_time;
   int      scan_port_changes;
@@ -1739,15 +2251,14 @@ module fde_tb;
       end
       "framing":
         test_framing();
-      "fullscale": begin
-        load_case("fullscale");
-        apply_config(1'b0);
-        full_record("fullscale", 1'b0, 1'b1, 0.6, case_blocks);
-      end
+      "fullscale":
+        test_fullscale();
       "stop_flush":
         test_stop_flush();
       "scan_clock":
         test_scan_clock();
+      "clip":
+        test_clip();
       default:
         fail({"unknown test ", test_name});
     endcase
diff --git a/tb/fde_tb_band.sv b/tb/fde_tb_band.sv
index 3a61a30..1bd7cd8 100644
--- a/tb/fde_tb_band.sv
+++ b/tb/fde_tb_band.sv
@@ -83,6 +83,12 @@ module fde_tb_band (
     base_ns = base_ns + ns;
   endtask
 
+  // new rate from the next edge on, also only while the lanes are idle
+  task automatic retime(real half);
+    base_ns = edge_time(next_edge) - real'(next_edge) * half;
+    half_ns = half;
+  endtask
+
   // A line missing from the file leaves the fill value, which no 10-bit sample can have.
   task automatic load(string path, int count, output bit complete);
     for (int i = 0; i < MAX_SAMPLES; i++)
diff --git a/tests/unit/clip/run.sh b/tests/unit/clip/run.sh
new file mode 100755
index 0000000..3414253
--- /dev/null
+++ b/tests/unit/clip/run.sh
@@ -0,0 +1,21 @@
+#!/bin/sh
+# Build and run the saturation status unit bench; CLIP_BUILD moves its build folder
+set -eu
+
+repository=$(cd "$(dirname "$0")/../../.." && pwd)
+cd "$repository"
+build=${CLIP_BUILD:-$repository/build/clip}
+mkdir -p "$build"
+
+verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
+  --top-module tb_clip_status -Mdir "$build/obj" \
+  rtl/fde_clip_status.sv tests/unit/clip/tb_clip_status.sv > "$build/verilator.log" 2>&1 \
+  || { echo "build failed, see $build/verilator.log"; exit 1; }
+
+status=0
+for seed in 1 2; do
+  "$build/obj/Vtb_clip_status" "+seed=$seed" > "$build/seed$seed.log" 2>&1 || true
+  grep -E "^(PASS|FAIL|ERROR)|%Error|Assertion" "$build/seed$seed.log" | head -20
+  grep -q "^PASS" "$build/seed$seed.log" || status=1
+done
+exit $status
diff --git a/tests/unit/clip/tb_clip_status.sv b/tests/unit/clip/tb_clip_status.sv
new file mode 100644
index 0000000..c83b2bf
--- /dev/null
+++ b/tests/unit/clip/tb_clip_status.sv
@@ -0,0 +1,286 @@
+// Unit bench of the saturation status: sticky bits, both counts and their stops at 0xFFFF
+`timescale 1ns/1ps
+
+module tb_clip_status;
+
+  logic        core_clk = 1'b0;
+  logic        rst = 1'b1;
+  logic        start = 1'b0;
+  logic        spectrum_event = 1'b0;
+  logic        output_event = 1'b0;
+  logic        sample_event = 1'b0;
+  logic        block_event = 1'b0;
+  logic        clear_write = 1'b0;
+  logic [1:0]  clear_bits = 2'b00;
+  logic [1:0]  sticky;
+  logic [31:0] clip_count;
+
+  always #0.5 core_clk = ~core_clk;
+
+  fde_clip_status dut (
+    .core_clk       (core_clk),
+    .rst            (rst),
+    .start          (start),
+    .spectrum_event (spectrum_event),
+    .output_event   (output_event),
+    .sample_event   (sample_event),
+    .block_event    (block_event),
+    .clear_write    (clear_write),
+    .clear_bits     (clear_bits),
+    .sticky         (sticky),
+    .clip_count     (clip_count)
+  );
+
+  // reference state, advanced at every rising edge from the inputs as they stood before it
+  logic [1:0]  model_sticky;
+  logic [15:0] model_samples;
+  logic [15:0] model_blocks;
+  int          errors = 0;
+  longint      checks = 0;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR: %0.1f ns: %s", $realtime, message);
+  endtask
+
+  function automatic logic [15:0] saturating_increment(logic [15:0] value);
+    return value == 16'hFFFF ? value : value + 16'd1;
+  endfunction
+
+  always @(posedge core_clk) begin
+    logic [1:0] set_bits;
+    set_bits = {output_event, spectrum_event};
+    if (rst) begin
+      model_sticky <= 2'b00;
+      model_samples <= 16'd0;
+      model_blocks <= 16'd0;
+    end else begin
+      if (clear_write)
+        model_sticky <= (model_sticky & ~clear_bits) | set_bits;
+      else
+        model_sticky <= model_sticky | set_bits;
+      if (start) begin
+        model_samples <= 16'd0;
+        model_blocks <= 16'd0;
+      end else begin
+        if (sample_event)
+          model_samples <= saturating_increment(model_samples);
+        if (block_event)
+          model_blocks <= saturating_increment(model_blocks);
+      end
+    end
+  end
+
+  // outputs judged half a cycle after each edge, once the reset has acted
+  bit judging = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (judging) begin
+      checks++;
+      if (sticky !== model_sticky || clip_count !== {model_blocks, model_samples})
+        fail($sformatf("sticky %b clip_count %08h, expected sticky %b clip_count %04h%04h", sticky, clip_count,
+                       model_sticky, model_blocks, model_samples));
+    end
+  end
+
+  // inputs change a quarter cycle after a rising edge
+  task automatic step(int cycles = 1);
+    repeat (cycles)
+      @(posedge core_clk);
+    #0.25;
+  endtask
+
+  task automatic idle_inputs();
+    rst = 1'b0;
+    start = 1'b0;
+    spectrum_event = 1'b0;
+    output_event = 1'b0;
+    sample_event = 1'b0;
+    block_event = 1'b0;
+    clear_write = 1'b0;
+    clear_bits = 2'b00;
+  endtask
+
+  task automatic expect_count(logic [31:0] expected, string what);
+    if (clip_count !== expected)
+      fail($sformatf("%s: clip_count %08h, expected %08h", what, clip_count, expected));
+    else
+      $display("%s: clip_count %08h", what, clip_count);
+  endtask
+
+  task automatic expect_sticky(logic [1:0] expected, string what);
+    if (sticky !== expected)
+      fail($sformatf("%s: sticky %b, expected %b", what, sticky, expected));
+  endtask
+
+  // Drives one count to its stop and then well past it, the other count left alone.
+  task automatic run_to_stop(bit blocks, string what);
+    start = 1'b1;
+    step();
+    start = 1'b0;
+    if (blocks)
+      block_event = 1'b1;
+    else
+      sample_event = 1'b1;
+    step(65534);
+    expect_count(blocks ? 32'hFFFE_0000 : 32'h0000_FFFE, {what, ", one event short of the stop"});
+    step();
+    expect_count(blocks ? 32'hFFFF_0000 : 32'h0000_FFFF, {what, " at the stop"});
+    step(300);
+    expect_count(blocks ? 32'hFFFF_0000 : 32'h0000_FFFF, {what, " 300 events past the stop"});
+    block_event = 1'b0;
+    sample_event = 1'b0;
+    step();
+  endtask
+
+  initial begin
+    int seed;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+
+    // reset
+    step(3);
+    idle_inputs();
+    step();
+    judging = 1'b1;
+    expect_count(32'h0, "after reset");
+    expect_sticky(2'b00, "after reset");
+
+    // one event of each kind
+    sample_event = 1'b1;
+    step();
+    sample_event = 1'b0;
+    block_event = 1'b1;
+    step();
+    block_event = 1'b0;
+    step();
+    expect_count(32'h0001_0001, "one sample and one block event");
+    spectrum_event = 1'b1;
+    step();
+    spectrum_event = 1'b0;
+    expect_sticky(2'b01, "spectrum event");
+    output_event = 1'b1;
+    step();
+    output_event = 1'b0;
+    expect_sticky(2'b11, "output event");
+
+    // W1C: a zero leaves its bit, a one clears it, and a set in the same cycle wins
+    clear_write = 1'b1;
+    clear_bits = 2'b00;
+    step();
+    expect_sticky(2'b11, "write of zeros");
+    clear_bits = 2'b01;
+    spectrum_event = 1'b1;
+    step();
+    spectrum_event = 1'b0;
+    expect_sticky(2'b11, "spectrum_clip cleared in the cycle of its set");
+    clear_bits = 2'b10;
+    output_event = 1'b1;
+    step();
+    output_event = 1'b0;
+    expect_sticky(2'b11, "output_clip cleared in the cycle of its set");
+    clear_bits = 2'b11;
+    spectrum_event = 1'b1;
+    step();
+    spectrum_event = 1'b0;
+    expect_sticky(2'b01, "both cleared, spectrum_clip set in that cycle");
+    output_event = 1'b1;
+    step();
+    output_event = 1'b0;
+    expect_sticky(2'b10, "both cleared, output_clip set in that cycle");
+    step();
+    expect_sticky(2'b00, "both cleared with no event");
+    clear_write = 1'b0;
+    clear_bits = 2'b00;
+
+    // start clears both counts and leaves both bits; an event in its cycle is not counted
+    spectrum_event = 1'b1;
+    output_event = 1'b1;
+    sample_event = 1'b1;
+    block_event = 1'b1;
+    step(5);
+    spectrum_event = 1'b0;
+    output_event = 1'b0;
+    block_event = 1'b0;
+    start = 1'b1;
+    step();
+    start = 1'b0;
+    sample_event = 1'b0;
+    expect_count(32'h0, "start with a sample event in its cycle");
+    expect_sticky(2'b11, "start");
+    sample_event = 1'b1;
+    step();
+    sample_event = 1'b0;
+    expect_count(32'h0000_0001, "sample event after the start");
+
+    // clear_bits without clear_write do nothing
+    clear_bits = 2'b11;
+    step(2);
+    expect_sticky(2'b11, "clear_bits without clear_write");
+    clear_bits = 2'b00;
+
+    // both stops, each count on its own, then both together
+    run_to_stop(1'b0, "samples");
+    run_to_stop(1'b1, "blocks");
+    sample_event = 1'b1;
+    block_event = 1'b1;
+    step(70000);
+    sample_event = 1'b0;
+    block_event = 1'b0;
+    step();
+    expect_count(32'hFFFF_FFFF, "both counts 70000 events on");
+
+    // a count at its stop still clears with a start
+    start = 1'b1;
+    step();
+    start = 1'b0;
+    expect_count(32'h0, "start at the stops");
+
+    // random traffic, every cycle against the reference
+    for (int cycle = 0; cycle < 200000; cycle++) begin
+      int draw;
+      draw = $urandom_range(0, 999);
+      start = draw < 3;
+      spectrum_event = $urandom_range(0, 15) == 0;
+      output_event = $urandom_range(0, 15) == 0;
+      sample_event = $urandom_range(0, 3) != 0;
+      block_event = $urandom_range(0, 7) == 0;
+      clear_write = $urandom_range(0, 7) == 0;
+      clear_bits = 2'($urandom_range(0, 3));
+      step();
+    end
+    idle_inputs();
+    rst = 1'b1;
+    step();
+    rst = 1'b0;
+    expect_count(32'h0, "reset after random traffic");
+    expect_sticky(2'b00, "reset after random traffic");
+
+    // a reset in the middle of events clears both bits and both counts
+    sample_event = 1'b1;
+    block_event = 1'b1;
+    spectrum_event = 1'b1;
+    output_event = 1'b1;
+    step(10);
+    rst = 1'b1;
+    step();
+    rst = 1'b0;
+    spectrum_event = 1'b0;
+    output_event = 1'b0;
+    sample_event = 1'b0;
+    block_event = 1'b0;
+    expect_count(32'h0, "reset with events in its cycle");
+    expect_sticky(2'b00, "reset with events in its cycle");
+    step(2);
+
+    $display("%0d cycles checked against the reference", checks);
+    if (errors == 0 && checks > 390000)
+      $display("PASS");
+    else
+      $display("FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule

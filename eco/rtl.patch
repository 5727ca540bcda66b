diff --git a/design.json b/design.json
index bf3dd85..04a53e1 100644
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/fde_blender_delay.sv",
     "rtl/fde_blender_weight.sv",
     "rtl/fde_capture_bus.sv",
+    "rtl/fde_clip_status.sv",
     "rtl/fde_clock_gate.sv",
     "rtl/fde_clock_mux.sv",
     "rtl/fde_complex_multiply.sv",
diff --git a/rtl/fde_blender.sv b/rtl/fde_blender.sv
index a392caa..0e9b0f3 100644
--- a/rtl/fde_blender.sv
+++ b/rtl/fde_blender.sv
@@ -42,6 +42,7 @@ module fde_blender
   output logic                out_flush,
   output logic signed [W-1:0] out_re,
   output logic signed [W-1:0] out_im,
+  output logic                clip_event,
   input  logic                table_enable,
   input  logic                table_write,
   input  logic [7:0]          table_address,
@@ -76,6 +77,11 @@ module fde_blender
       saturate = value[W-1:0];
   endfunction
 
+  // A value at +2^(W-1)-1 or -2^(W-1)
+  function automatic logic at_limit(input logic signed [W-1:0] value);
+    at_limit = value[W-1] ? value[W-2:0] == '0 : &value[W-2:0];
+  endfunction
+
   // slot tags
   logic             slot_valid     [0:STAGE_TAGS];
   logic             slot_bin_valid [0:STAGE_TAGS];
@@ -521,6 +527,36 @@ module fde_blender
     end
   end
 
+  // saturation flags
+  // The stage registers hold their values through slots without a bin, gaps and a core reset, so
+  // every compare is taken only with its own stage's bin and record tags. The weighted products are
+  // compared where they leave their delay line for the rotation.
+  logic calibrated_clip;
+  logic weighted_clip;
+  logic rotated_clip;
+  logic sum_clip;
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      calibrated_clip <= 1'b0;
+      weighted_clip <= 1'b0;
+      rotated_clip <= 1'b0;
+      sum_clip <= 1'b0;
+      clip_event <= 1'b0;
+    end else begin
+      calibrated_clip <= data_valid[STAGE_CALIBRATED] && !slot_flush[STAGE_CALIBRATED]
+                         && (at_limit(calibrated_l_re) || at_limit(calibrated_l_im)
+                             || at_limit(calibrated_h_re) || at_limit(calibrated_h_im));
+      weighted_clip <= data_valid[STAGE_ROTATION] && !slot_flush[STAGE_ROTATION]
+                       && (at_limit(waiting_l_re) || at_limit(waiting_l_im)
+                           || at_limit(waiting_h_re) || at_limit(waiting_h_im));
+      rotated_clip <= data_valid[STAGE_SUM] && !slot_flush[STAGE_SUM]
+                      && (at_limit(rotated_re) || at_limit(rotated_im));
+      sum_clip <= out_valid && !out_flush && (at_limit(out_re) || at_limit(out_im));
+      clip_event <= calibrated_clip || weighted_clip || rotated_clip || sum_clip;
+    end
+  end
+
   // assertions
   // The pilot loop is timed from the later pilot slot of a block arriving here to the first cycle
   // in which the estimate of that block is seen at the estimate inputs.
diff --git a/rtl/fde_clip_status.sv b/rtl/fde_clip_status.sv
new file mode 100644
index 0000000..a158f23
--- /dev/null
+++ b/rtl/fde_clip_status.sv
@@ -0,0 +1,51 @@
+// Saturation status: the two sticky clip bits and the record's clip counts
+module fde_clip_status (
+  input  logic        core_clk,
+  input  logic        rst,
+  input  logic        start,
+  input  logic        spectrum_event,
+  input  logic        output_event,
+  input  logic        sample_event,
+  input  logic        block_event,
+  input  logic        clear_write,
+  input  logic [1:0]  clear_bits,
+  output logic [1:0]  sticky,
+  output logic [31:0] clip_count
+);
+
+  // sticky bits
+  // A bit set in the same cycle as a clearing write stays set.
+  logic [1:0] sticky_set;
+
+  assign sticky_set = {output_event, spectrum_event};
+
+  always_ff @(posedge core_clk) begin
+    if (rst)
+      sticky <= 2'd0;
+    else if (clear_write)
+      sticky <= (sticky & ~clear_bits) | sticky_set;
+    else
+      sticky <= sticky | sticky_set;
+  end
+
+  // counts, both stopping at 0xFFFF
+  logic [15:0] sample_count;
+  logic [15:0] block_count;
+
+  always_ff @(posedge core_clk) begin
+    if (rst || start)
+      sample_count <= 16'd0;
+    else if (sample_event && sample_count != 16'hffff)
+      sample_count <= sample_count + 16'd1;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (rst || start)
+      block_count <= 16'd0;
+    else if (block_event && block_count != 16'hffff)
+      block_count <= block_count + 16'd1;
+  end
+
+  assign clip_count = {block_count, sample_count};
+
+endmodule
diff --git a/rtl/fde_ifft.sv b/rtl/fde_ifft.sv
index a40c0ae..7bf2ac7 100644
--- a/rtl/fde_ifft.sv
+++ b/rtl/fde_ifft.sv
@@ -22,6 +22,7 @@ module fde_ifft
   output logic                out_flush,
   output logic signed [W-1:0] out_re,
   output logic signed [W-1:0] out_im,
+  output logic                clip_event,
   input  logic                table_enable,
   input  logic                table_write,
   input  logic [5:0]          table_address,
@@ -29,6 +30,11 @@ module fde_ifft
   output logic [27:0]         table_rdata
 );
 
+  // A value at +2^(W-1)-1 or -2^(W-1)
+  function automatic logic at_limit(input logic signed [W-1:0] value);
+    at_limit = value[W-1] ? value[W-2:0] == '0 : &value[W-2:0];
+  endfunction
+
   // Group 3 - i takes stream N on: twiddle (groups 2 to 0), BF2II, BF2I. Stream 11 leaves.
   logic                valid [12];
   logic                first [12];
@@ -134,6 +140,31 @@ module fde_ifft
     );
   end
 
+  // saturation flags of the ten streams ahead of the last butterfly
+  // Stream registers hold their values through gaps and a core reset, so each compare takes the
+  // stream's own valid and flush tags.
+  logic [10:1] stream_clip;
+
+  for (genvar s = 1; s <= 10; s++) begin : clip_flag
+    logic clip;
+
+    always_ff @(posedge core_clk) begin
+      if (rst)
+        clip <= 1'b0;
+      else
+        clip <= valid[s] && !flush[s] && (at_limit(re[s]) || at_limit(im[s]));
+    end
+
+    assign stream_clip[s] = clip;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (rst)
+      clip_event <= 1'b0;
+    else
+      clip_event <= stream_clip != 10'd0;
+  end
+
   assign table_rdata = table_data[0];
   assign out_valid = valid[11];
   assign out_first = first[11];
diff --git a/rtl/fde_output.sv b/rtl/fde_output.sv
index 6a0c545..2264bfe 100644
--- a/rtl/fde_output.sv
+++ b/rtl/fde_output.sv
@@ -13,7 +13,9 @@ module fde_output
   input  logic signed [W-1:0] in_im,
   output logic                out_valid,
   output logic                out_block_start,
-  output logic signed [11:0]  out_sample
+  output logic signed [11:0]  out_sample,
+  output logic                clip_sample,
+  output logic                clip_block
 );
 
   // block position
@@ -61,4 +63,30 @@ module fde_output
       out_sample <= sample;
   end
 
+  // kept samples at the limit, and the first of each block
+  // The compare is on the word, whose limits map to exactly the output range's limits for W up to 12.
+  logic limit_hit;
+  logic block_head;
+  logic block_clipped;
+
+  assign limit_hit = keep & (in_re[W-2:0] == {(W - 1){~in_re[W-1]}});
+  assign block_head = position == 8'(OVERLAP);
+
+  always_ff @(posedge core_clk) begin
+    if (rst)
+      block_clipped <= 1'b0;
+    else if (keep)
+      block_clipped <= limit_hit | (block_clipped & ~block_head);
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      clip_sample <= 1'b0;
+      clip_block <= 1'b0;
+    end else begin
+      clip_sample <= limit_hit;
+      clip_block <= limit_hit & (block_head | ~block_clipped);
+    end
+  end
+
 endmodule
diff --git a/rtl/fde_regport.sv b/rtl/fde_regport.sv
index ca777ee..9d54dfc 100644
--- a/rtl/fde_regport.sv
+++ b/rtl/fde_regport.sv
@@ -28,6 +28,10 @@ module fde_regport (
   input  logic [15:0] block_count,
   input  logic [15:0] estimate_phase,
   input  logic [15:0] estimate_slope,
+  input  logic        spectrum_clip_event,
+  input  logic        output_clip_event,
+  input  logic        sample_clip_event,
+  input  logic        block_clip_event,
   output logic [7:0]  pilot1,
   output logic [7:0]  pilot2,
   output logic [15:0] span_inv,
@@ -55,6 +59,7 @@ module fde_regport (
   localparam logic [9:0] ADDRESS_PAIR_OFFSET = 10'h00a;
   localparam logic [9:0] ADDRESS_FIRST_FRAME = 10'h00b;
   localparam logic [9:0] ADDRESS_BLOCK_COUNT = 10'h00c;
+  localparam logic [9:0] ADDRESS_CLIP_COUNT = 10'h00d;
   localparam logic [9:0] ADDRESS_ID = 10'h00f;
   localparam logic [31:0] ID_VALUE = 32'h4644_0001;
 
@@ -221,6 +226,45 @@ module fde_regport (
       sticky <= sticky | sticky_set;
   end
 
+  // saturation status
+  // The events come from the blender, the inverse FFT and the output stage, far from this port, so
+  // each passes one relay flop on its way.
+  logic        spectrum_relay;
+  logic        output_relay;
+  logic        sample_relay;
+  logic        block_relay;
+  logic [1:0]  clip_sticky;
+  logic [31:0] clip_count;
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      spectrum_relay <= 1'b0;
+      output_relay <= 1'b0;
+      sample_relay <= 1'b0;
+      block_relay <= 1'b0;
+    end else begin
+      spectrum_relay <= spectrum_clip_event;
+      output_relay <= output_clip_event;
+      sample_relay <= sample_clip_event;
+      block_relay <= block_clip_event;
+    end
+  end
+
+  // A kept sample at the limit also sets output_clip.
+  fde_clip_status u_clip_status (
+    .core_clk       (core_clk),
+    .rst            (rst),
+    .start          (start_request),
+    .spectrum_event (spectrum_relay),
+    .output_event   (output_relay | sample_relay),
+    .sample_event   (sample_relay),
+    .block_event    (block_relay),
+    .clear_write    (status_clear),
+    .clear_bits     (access_wdata[9:8]),
+    .sticky         (clip_sticky),
+    .clip_count     (clip_count)
+  );
+
   // table access
   logic        table_access;
   logic        table_granted;
@@ -291,6 +335,8 @@ module fde_regport (
   logic        register_read;
   logic        read_data_load;
   logic        read_data_clk;
+  logic [31:0] read_value;
+  logic [31:0] clip_read_value;
 
   always_comb begin
     case (access_address)
@@ -334,13 +380,27 @@ module fde_regport (
     .gated_clk   (read_data_clk)
   );
 
-  always_ff @(posedge read_data_clk) begin
+  always_comb begin
     if (rst)
-      reg_rdata <= 32'd0;
+      read_value = 32'd0;
     else if (table_read)
-      reg_rdata <= table_granted ? table_value : 32'd0;
+      read_value = table_granted ? table_value : 32'd0;
     else
-      reg_rdata <= register_space ? register_value : 32'd0;
+      read_value = register_space ? register_value : 32'd0;
+  end
+
+  // The saturation fields join the read data in a stage of their own at the register's input, which
+  // leaves the value of every other address as it was.
+  always_comb begin
+    clip_read_value = 32'd0;
+    if (!rst && register_read && access_address == ADDRESS_STATUS)
+      clip_read_value[9:8] = clip_sticky;
+    if (!rst && register_read && access_address == ADDRESS_CLIP_COUNT)
+      clip_read_value = clip_count;
+  end
+
+  always_ff @(posedge read_data_clk) begin
+    reg_rdata <= read_value | clip_read_value;
   end
 
 endmodule
diff --git a/rtl/fde_slice.sv b/rtl/fde_slice.sv
index 2d45d21..2100291 100644
--- a/rtl/fde_slice.sv
+++ b/rtl/fde_slice.sv
@@ -255,6 +255,10 @@ module fde_slice
   logic [27:0] fft_table_rdata;
   logic [27:0] ifft_table_rdata;
   logic [63:0] calibration_table_rdata;
+  logic        spectrum_clip_event;
+  logic        output_clip_event;
+  logic        sample_clip_event;
+  logic        block_clip_event;
 
   fde_regport u_regport (
     .core_clk                 (core_clock),
@@ -281,6 +285,10 @@ module fde_slice
     .block_count              (block_count),
     .estimate_phase           (estimate_phase),
     .estimate_slope           (estimate_slope),
+    .spectrum_clip_event      (spectrum_clip_event),
+    .output_clip_event        (output_clip_event),
+    .sample_clip_event        (sample_clip_event),
+    .block_clip_event         (block_clip_event),
     .pilot1                   (pilot1),
     .pilot2                   (pilot2),
     .span_inv                 (span_inv),
@@ -402,6 +410,7 @@ module fde_slice
     .out_flush      (blend_flush),
     .out_re         (blend_re),
     .out_im         (blend_im),
+    .clip_event     (spectrum_clip_event),
     .table_enable   (calibration_table_enable),
     .table_write    (table_write),
     .table_address  (table_address),
@@ -454,6 +463,7 @@ module fde_slice
     .out_flush     (time_flush),
     .out_re        (time_re),
     .out_im        (time_im),
+    .clip_event    (output_clip_event),
     .table_enable  (ifft_table_enable),
     .table_write   (table_write),
     .table_address (table_address[5:0]),
@@ -471,7 +481,9 @@ module fde_slice
     .in_im           (time_im),
     .out_valid       (out_valid),
     .out_block_start (out_block_start),
-    .out_sample      (out_sample)
+    .out_sample      (out_sample),
+    .clip_sample     (sample_clip_event),
+    .clip_block      (block_clip_event)
   );
 
   // capture bus

// Blender: equalizes both bands of each bin, rotates the high band and sums the bands.
// Each slot with a bin reads its calibration row, multiplies both bands by their transfer functions
// and crossover weights, and passes the calibrated pilot bins to the tracker. The rotation uses the
// estimate latched as slot 0 of the block reaches stage 19, which gives the pilot loop time to
// deliver the previous block's estimate, and the bands wait in a delay line until the phasor is
// ready. Slots without a bin leave as zero.
module fde_blender
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                busy,
  input  logic                record_start,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_flush,
  input  logic [7:0]          in_slot,
  input  logic                in_bin_valid,
  input  logic [7:0]          in_bin,
  input  logic signed [W-1:0] in_l_re,
  input  logic signed [W-1:0] in_l_im,
  input  logic signed [W-1:0] in_h_re,
  input  logic signed [W-1:0] in_h_im,
  input  logic [7:0]          pilot1,
  input  logic [7:0]          pilot2,
  input  logic [15:0]         estimate_phase,
  input  logic [15:0]         estimate_slope,
  input  logic [15:0]         estimate_block,
  input  logic                estimate_valid,
  output logic                pilot_valid,
  output logic                pilot_second,
  output logic [15:0]         pilot_block,
  output logic signed [W-1:0] pilot_l_re,
  output logic signed [W-1:0] pilot_l_im,
  output logic signed [W-1:0] pilot_h_re,
  output logic signed [W-1:0] pilot_h_im,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_flush,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                clip_event,
  input  logic                table_enable,
  input  logic                table_write,
  input  logic [7:0]          table_address,
  input  logic [63:0]         table_wdata,
  output logic [63:0]         table_rdata
);

  // Stage n holds a slot n cycles after it arrived.
  localparam int LOOP_LIMIT = 21;
  localparam int STAGE_CALIBRATION = 3;
  localparam int STAGE_CALIBRATED = 5;
  localparam int STAGE_WEIGHTED = 7;
  localparam int STAGE_ROTATION = 29;
  localparam int STAGE_SUM = 31;
  localparam int STAGE_TAGS = STAGE_SUM;

  // The latest pilot slot is 254, so an estimate that takes LOOP_LIMIT cycles is in place when
  // slot 0 of a block that follows without a gap reaches this stage.
  localparam int STAGE_ANGLE = LOOP_LIMIT - 2;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > (W + 2)'((2 ** (W - 1)) - 1))
      saturate = {1'b0, {(W - 1){1'b1}}};
    else if (value < -(W + 2)'(2 ** (W - 1)))
      saturate = {1'b1, {(W - 1){1'b0}}};
    else
      saturate = value[W-1:0];
  endfunction

  // A value at +2^(W-1)-1 or -2^(W-1)
  function automatic logic at_limit(input logic signed [W-1:0] value);
    at_limit = value[W-1] ? value[W-2:0] == '0 : &value[W-2:0];
  endfunction

  // slot tags
  logic             slot_valid     [0:STAGE_TAGS];
  logic             slot_bin_valid [0:STAGE_TAGS];
  logic             slot_first     [0:STAGE_TAGS];
  logic             slot_flush     [0:STAGE_TAGS];
  logic             slot_double    [0:STAGE_TAGS];
  logic             slot_pilot     [0:STAGE_CALIBRATED-1];
  logic             slot_second    [0:STAGE_CALIBRATED-1];
  logic [STAGE_TAGS:0] data_valid;

  assign slot_valid[0] = in_valid;
  assign slot_bin_valid[0] = in_bin_valid;
  assign slot_first[0] = in_first;
  assign slot_flush[0] = in_flush;
  assign slot_double[0] = in_bin_valid & (in_bin[6:0] != 7'd0);
  assign slot_pilot[0] = in_valid & in_bin_valid & ~in_flush & ((in_bin == pilot1) | (in_bin == pilot2));
  assign slot_second[0] = (in_bin == pilot2);

  for (genvar j = 0; j <= STAGE_TAGS; j++) begin : data_flag
    assign data_valid[j] = slot_valid[j] & slot_bin_valid[j];
  end

  // A single clock gate serves all tag stages and stays open while any slot is in the pipeline.
  logic [4:0] drain_count;
  logic       tag_clock;

  always_ff @(posedge core_clk) begin
    if (rst)
      drain_count <= 5'd0;
    else if (in_valid)
      drain_count <= 5'(STAGE_TAGS);
    else if (drain_count != 5'd0)
      drain_count <= drain_count - 5'd1;
  end

  fde_clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (in_valid | (drain_count != 5'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  for (genvar j = 1; j <= STAGE_TAGS; j++) begin : tag_stage
    logic       valid;
    logic       bin_valid;
    logic       first;
    logic       flush;
    logic       double;

    always_ff @(posedge core_clk) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= slot_valid[j-1];
    end

    always_ff @(posedge tag_clock) begin
      bin_valid <= slot_bin_valid[j-1];
      first <= slot_first[j-1];
      flush <= slot_flush[j-1];
      double <= slot_double[j-1];
    end

    assign slot_valid[j] = valid;
    assign slot_bin_valid[j] = bin_valid;
    assign slot_first[j] = first;
    assign slot_flush[j] = flush;
    assign slot_double[j] = double;

    if (j < STAGE_CALIBRATED) begin : pilot
      logic hit;
      logic second;

      always_ff @(posedge tag_clock) begin
        hit <= slot_pilot[j-1];
        second <= slot_second[j-1];
      end

      assign slot_pilot[j] = hit;
      assign slot_second[j] = second;
    end
  end

  // calibration table, shared with the table port while the slice is idle
  logic        engine_enable;
  logic [7:0]  engine_address;
  logic        table_access;
  logic [63:0] calibration_row;

  always_ff @(posedge core_clk) begin
    if (rst)
      engine_enable <= 1'b0;
    else
      engine_enable <= data_valid[0];
  end

  always_ff @(posedge core_clk) begin
    engine_address <= in_bin;
  end

  // The table port reaches the macro pins without a register, so a read is in the wrapper's data
  // register one edge after the request is taken and stays there for the register port.
  assign table_access = table_enable & ~busy;

  fde_ram_calibration u_ram (
    .core_clk   (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (engine_enable | table_access),
    .write      (~engine_enable & table_access & table_write),
    .address    (engine_enable ? engine_address : table_address),
    .write_data (table_wdata),
    .read_data  (calibration_row)
  );

  assign table_rdata = calibration_row;

  // bands wait for the calibration row
  logic signed [W-1:0] band_l_re;
  logic signed [W-1:0] band_l_im;
  logic signed [W-1:0] band_h_re;
  logic signed [W-1:0] band_h_im;

  fde_blender_delay #(
    .WIDTH (4 * W),
    .DEPTH (STAGE_CALIBRATION)
  ) u_band_delay (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (data_valid[STAGE_CALIBRATION-1:0]),
    .in_data      ({in_l_re, in_l_im, in_h_re, in_h_im}),
    .out_data     ({band_l_re, band_l_im, band_h_re, band_h_im})
  );

  // calibration
  logic signed [W-1:0] calibrated_l_re;
  logic signed [W-1:0] calibrated_l_im;
  logic signed [W-1:0] calibrated_h_re;
  logic signed [W-1:0] calibrated_h_im;
  logic signed [W-1:0] next_l_re;
  logic signed [W-1:0] next_l_im;
  logic signed [W-1:0] next_h_re;
  logic signed [W-1:0] next_h_im;
  logic                calibrated_clock;

  fde_complex_multiply #(
    .A_BITS   (W),
    .B_BITS   (12),
    .SHIFT    (10),
    .OUT_BITS (W)
  ) u_low_calibration (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (data_valid[STAGE_CALIBRATION]),
    .a_re     (band_l_re),
    .a_im     (band_l_im),
    .b_re     (calibration_row[11:0]),
    .b_im     (calibration_row[23:12]),
    .out_re   (next_l_re),
    .out_im   (next_l_im)
  );

  fde_complex_multiply #(
    .A_BITS   (W),
    .B_BITS   (12),
    .SHIFT    (10),
    .OUT_BITS (W)
  ) u_high_calibration (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (data_valid[STAGE_CALIBRATION]),
    .a_re     (band_h_re),
    .a_im     (band_h_im),
    .b_re     (calibration_row[35:24]),
    .b_im     (calibration_row[47:36]),
    .out_re   (next_h_re),
    .out_im   (next_h_im)
  );

  fde_clock_gate u_calibrated_gate (
    .clk         (core_clk),
    .enable      (data_valid[STAGE_CALIBRATED-1] | rst),
    .test_enable (scan_en),
    .gated_clk   (calibrated_clock)
  );

  always_ff @(posedge calibrated_clock) begin
    calibrated_l_re <= next_l_re;
    calibrated_l_im <= next_l_im;
    calibrated_h_re <= next_h_re;
    calibrated_h_im <= next_h_im;
  end

  // pilot taps
  logic        tap_started;
  logic [15:0] tap_block;
  logic        pilot_clock;

  always_ff @(posedge core_clk) begin
    if (rst || record_start) begin
      tap_started <= 1'b0;
      tap_block <= 16'd0;
    end else if (slot_valid[STAGE_CALIBRATED-1] && slot_first[STAGE_CALIBRATED-1]
                 && !slot_flush[STAGE_CALIBRATED-1]) begin
      tap_started <= 1'b1;
      tap_block <= tap_started ? tap_block + 16'd1 : 16'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      pilot_valid <= 1'b0;
    else
      pilot_valid <= slot_pilot[STAGE_CALIBRATED-1];
  end

  fde_clock_gate u_pilot_gate (
    .clk         (core_clk),
    .enable      (slot_pilot[STAGE_CALIBRATED-1] | rst),
    .test_enable (scan_en),
    .gated_clk   (pilot_clock)
  );

  // Pilot bins never sit in slot 0, so the tap block count already holds their block.
  always_ff @(posedge pilot_clock) begin
    pilot_second <= slot_second[STAGE_CALIBRATED-1];
    pilot_block <= tap_block;
    pilot_l_re <= next_l_re;
    pilot_l_im <= next_l_im;
    pilot_h_re <= next_h_re;
    pilot_h_im <= next_h_im;
  end

  // crossover weights
  logic [15:0]         weights;
  logic signed [W-1:0] weighted_l_re;
  logic signed [W-1:0] weighted_l_im;
  logic signed [W-1:0] weighted_h_re;
  logic signed [W-1:0] weighted_h_im;

  fde_blender_delay #(
    .WIDTH (16),
    .DEPTH (STAGE_CALIBRATED - STAGE_CALIBRATION)
  ) u_weight_delay (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (data_valid[STAGE_CALIBRATED-1:STAGE_CALIBRATION]),
    .in_data      (calibration_row[63:48]),
    .out_data     (weights)
  );

  fde_blender_weight #(
    .W (W)
  ) u_low_weight (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (data_valid[STAGE_CALIBRATED]),
    .in_re    (calibrated_l_re),
    .in_im    (calibrated_l_im),
    .weight   (weights[7:0]),
    .out_re   (weighted_l_re),
    .out_im   (weighted_l_im)
  );

  fde_blender_weight #(
    .W (W)
  ) u_high_weight (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (data_valid[STAGE_CALIBRATED]),
    .in_re    (calibrated_h_re),
    .in_im    (calibrated_h_im),
    .weight   (weights[15:8]),
    .out_re   (weighted_h_re),
    .out_im   (weighted_h_im)
  );

  // weighted bands wait for the phasor
  logic signed [W-1:0] waiting_l_re;
  logic signed [W-1:0] waiting_l_im;
  logic signed [W-1:0] waiting_h_re;
  logic signed [W-1:0] waiting_h_im;
  logic signed [W-1:0] summing_l_re;
  logic signed [W-1:0] summing_l_im;

  fde_blender_delay #(
    .WIDTH (4 * W),
    .DEPTH (STAGE_ROTATION - STAGE_WEIGHTED + 1)
  ) u_weighted_delay (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (data_valid[STAGE_ROTATION-1:STAGE_WEIGHTED-1]),
    .in_data      ({weighted_l_re, weighted_l_im, weighted_h_re, weighted_h_im}),
    .out_data     ({waiting_l_re, waiting_l_im, waiting_h_re, waiting_h_im})
  );

  fde_blender_delay #(
    .WIDTH (2 * W),
    .DEPTH (STAGE_SUM - STAGE_ROTATION)
  ) u_low_delay (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (data_valid[STAGE_SUM-1:STAGE_ROTATION]),
    .in_data      ({waiting_l_re, waiting_l_im}),
    .out_data     ({summing_l_re, summing_l_im})
  );

  // Slots of a block arrive on consecutive cycles, so the bin at the angle stage is recovered
  // from a slot count there rather than carried down the pipeline.
  logic [7:0] angle_next_slot;
  logic [7:0] angle_slot;
  logic [7:0] angle_bin;

  assign angle_slot = slot_first[STAGE_ANGLE] ? 8'd0 : angle_next_slot;
  assign angle_bin = (angle_slot == 8'd1) ? 8'd128 : reverse8(angle_slot);

  always_ff @(posedge core_clk) begin
    if (rst)
      angle_next_slot <= 8'd0;
    else if (slot_valid[STAGE_ANGLE])
      angle_next_slot <= angle_slot + 8'd1;
  end

  // rotation angle and phasor
  logic               angle_valid;
  logic [15:0]        theta;
  logic signed [14:0] phasor_re;
  logic signed [14:0] phasor_im;

  fde_blender_angle u_angle (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .record_start   (record_start),
    .in_valid       (slot_valid[STAGE_ANGLE]),
    .in_bin_valid   (slot_bin_valid[STAGE_ANGLE]),
    .in_first       (slot_first[STAGE_ANGLE]),
    .in_flush       (slot_flush[STAGE_ANGLE]),
    .in_bin         (angle_bin),
    .pilot1         (pilot1),
    .pilot2         (pilot2),
    .estimate_phase (estimate_phase),
    .estimate_slope (estimate_slope),
    .estimate_block (estimate_block),
    .estimate_valid (estimate_valid),
    .out_valid      (angle_valid),
    .theta          (theta)
  );

  fde_phasor u_phasor (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (angle_valid),
    .theta     (theta),
    .out_valid (),
    .out_re    (phasor_re),
    .out_im    (phasor_im)
  );

  // high band rotation
  logic signed [W-1:0] rotated_re;
  logic signed [W-1:0] rotated_im;
  logic signed [W-1:0] next_rotated_re;
  logic signed [W-1:0] next_rotated_im;
  logic                rotated_clock;

  fde_complex_multiply #(
    .A_BITS   (W),
    .B_BITS   (15),
    .SHIFT    (13),
    .OUT_BITS (W)
  ) u_rotation (
    .core_clk (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (data_valid[STAGE_ROTATION]),
    .a_re     (waiting_h_re),
    .a_im     (waiting_h_im),
    .b_re     (phasor_re),
    .b_im     (phasor_im),
    .out_re   (next_rotated_re),
    .out_im   (next_rotated_im)
  );

  fde_clock_gate u_rotated_gate (
    .clk         (core_clk),
    .enable      (data_valid[STAGE_SUM-1] | rst),
    .test_enable (scan_en),
    .gated_clk   (rotated_clock)
  );

  always_ff @(posedge rotated_clock) begin
    rotated_re <= next_rotated_re;
    rotated_im <= next_rotated_im;
  end

  // band sum, doubled for the one-sided spectrum except at bins 0 and 128
  logic signed [W+1:0] sum_re;
  logic signed [W+1:0] sum_im;
  logic                output_clock;

  always_comb begin
    sum_re = (W + 2)'(summing_l_re) + (W + 2)'(rotated_re);
    sum_im = (W + 2)'(summing_l_im) + (W + 2)'(rotated_im);
    if (slot_double[STAGE_SUM]) begin
      sum_re = sum_re <<< 1;
      sum_im = sum_im <<< 1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= slot_valid[STAGE_SUM];
  end

  fde_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (slot_valid[STAGE_SUM] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_first <= slot_first[STAGE_SUM];
    out_flush <= slot_flush[STAGE_SUM];
    if (slot_bin_valid[STAGE_SUM]) begin
      out_re <= saturate(sum_re);
      out_im <= saturate(sum_im);
    end else begin
      out_re <= '0;
      out_im <= '0;
    end
  end

  // saturation flags
  // The stage registers hold their values through slots without a bin, gaps and a core reset, so
  // every compare is taken only with its own stage's bin and record tags. The weighted products are
  // compared where they leave their delay line for the rotation.
  logic calibrated_clip;
  logic weighted_clip;
  logic rotated_clip;
  logic sum_clip;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      calibrated_clip <= 1'b0;
      weighted_clip <= 1'b0;
      rotated_clip <= 1'b0;
      sum_clip <= 1'b0;
      clip_event <= 1'b0;
    end else begin
      calibrated_clip <= data_valid[STAGE_CALIBRATED] && !slot_flush[STAGE_CALIBRATED]
                         && (at_limit(calibrated_l_re) || at_limit(calibrated_l_im)
                             || at_limit(calibrated_h_re) || at_limit(calibrated_h_im));
      weighted_clip <= data_valid[STAGE_ROTATION] && !slot_flush[STAGE_ROTATION]
                       && (at_limit(waiting_l_re) || at_limit(waiting_l_im)
                           || at_limit(waiting_h_re) || at_limit(waiting_h_im));
      rotated_clip <= data_valid[STAGE_SUM] && !slot_flush[STAGE_SUM]
                      && (at_limit(rotated_re) || at_limit(rotated_im));
      sum_clip <= out_valid && !out_flush && (at_limit(out_re) || at_limit(out_im));
      clip_event <= calibrated_clip || weighted_clip || rotated_clip || sum_clip;
    end
  end

  // assertions
  // The pilot loop is timed from the later pilot slot of a block arriving here to the first cycle
  // in which the estimate of that block is seen at the estimate inputs.
  logic        loop_started;
  logic [15:0] loop_block;
  logic [1:0]  loop_pilots;
  logic        loop_pending;
  logic [15:0] loop_pending_block;
  logic [4:0]  loop_cycles;
  logic        loop_updated;

  assign loop_updated = estimate_valid && (estimate_block == loop_pending_block);

  always_ff @(posedge core_clk) begin
    if (rst || record_start) begin
      loop_started <= 1'b0;
      loop_block <= 16'd0;
      loop_pilots <= 2'd0;
      loop_pending <= 1'b0;
      loop_pending_block <= 16'd0;
      loop_cycles <= 5'd0;
    end else begin
      if (in_valid && in_first && !in_flush) begin
        loop_started <= 1'b1;
        loop_block <= loop_started ? loop_block + 16'd1 : 16'd0;
        loop_pilots <= 2'd0;
      end else if (slot_pilot[0]) begin
        loop_pilots <= loop_pilots + 2'd1;
      end
      if (slot_pilot[0] && loop_pilots == 2'd1) begin
        loop_pending <= 1'b1;
        loop_pending_block <= loop_block;
        loop_cycles <= 5'd1;
      end else if (loop_pending && loop_updated) begin
        loop_pending <= 1'b0;
      end else if (loop_pending && loop_cycles != 5'd31) begin
        loop_cycles <= loop_cycles + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst && loop_pending)
      assert (loop_updated || loop_cycles < 5'(LOOP_LIMIT))
        else $error("pilot loop of block %0d longer than %0d cycles", loop_pending_block, LOOP_LIMIT);
    if (!rst && in_valid && in_bin_valid)
      assert (in_bin == ((in_slot == 8'd1) ? 8'd128 : reverse8(in_slot)))
        else $error("bin %0d arrived in slot %0d", in_bin, in_slot);
    if (!rst && in_valid && slot_pilot[0])
      assert (in_slot > 8'd1)
        else $error("pilot bin in slot %0d", in_slot);
  end

endmodule

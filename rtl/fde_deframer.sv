// Deframer: turns one band's receive words into frames of eight 10-bit samples.
// While the record is armed it hunts for a rising edge of the frame lane. A frame that starts in the second UI
// of a word is realigned by one UI, so that every frame covers five aligned words. Each frame's frame lane must
// read 1111100000. Four good frames in a row give lock, and the first bad one drops it and restarts the hunt.
module fde_deframer (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        armed,
  input  logic        word_valid,
  input  logic [17:0] word,
  output logic        locked,
  output logic        frame_valid,
  output logic [79:0] frame_samples,
  output logic [15:0] frame_number
);

  logic [8:0]  first_ui;
  logic [8:0]  second_ui;
  logic        previous_frame_bit;
  logic [7:0]  previous_data;
  logic        hunting;
  logic        align;
  logic [2:0]  phase;
  logic [1:0]  good_frames;
  logic        frame_good;
  logic [15:0] frame_count;

  logic        start_rising;
  logic        start_falling;
  logic        use_align;
  logic        in_frame;
  logic [2:0]  word_phase;
  logic [8:0]  aligned_first;
  logic [8:0]  aligned_second;
  logic [1:0]  expected_frame_bits;
  logic        word_good;
  logic        frame_good_next;
  logic        frame_end;
  logic        emit;

  assign first_ui = word[17:9];
  assign second_ui = word[8:0];

  // frame start and alignment
  assign start_rising = hunting && !previous_frame_bit && first_ui[8];
  assign start_falling = hunting && !first_ui[8] && second_ui[8];
  assign use_align = !hunting && align;
  assign in_frame = !hunting || start_rising;
  assign word_phase = hunting ? 3'd0 : phase;

  assign aligned_first = use_align ? {previous_frame_bit, previous_data} : first_ui;
  assign aligned_second = use_align ? first_ui : second_ui;

  // frame lane check
  always_comb begin
    case (word_phase)
      3'd0, 3'd1: expected_frame_bits = 2'b11;
      3'd2: expected_frame_bits = 2'b10;
      default: expected_frame_bits = 2'b00;
    endcase
  end

  assign word_good = {aligned_first[8], aligned_second[8]} == expected_frame_bits;
  assign frame_good_next = word_good && (word_phase == 3'd0 || frame_good);
  assign frame_end = word_valid && in_frame && word_phase == 3'd4;
  assign emit = frame_end && locked && frame_good_next;

  always_ff @(posedge core_clk) begin
    if (rst)
      previous_frame_bit <= 1'b1;
    else if (word_valid)
      previous_frame_bit <= second_ui[8];
  end

  // hunt, check and lock
  always_ff @(posedge core_clk) begin
    if (rst || !armed) begin
      hunting <= 1'b1;
      align <= 1'b0;
      phase <= 3'd0;
      good_frames <= 2'd0;
      locked <= 1'b0;
      frame_good <= 1'b0;
      frame_count <= 16'd0;
    end else if (word_valid) begin
      if (start_falling) begin
        hunting <= 1'b0;
        align <= 1'b1;
        phase <= 3'd0;
      end else if (in_frame) begin
        hunting <= 1'b0;
        if (start_rising)
          align <= 1'b0;
        frame_good <= frame_good_next;
        if (word_phase == 3'd4) begin
          phase <= 3'd0;
          if (frame_count != 16'hffff)
            frame_count <= frame_count + 16'd1;
          if (!frame_good_next) begin
            hunting <= 1'b1;
            locked <= 1'b0;
            good_frames <= 2'd0;
          end else if (!locked) begin
            good_frames <= good_frames + 2'd1;
            if (good_frames == 2'd3)
              locked <= 1'b1;
          end
        end else begin
          phase <= word_phase + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      frame_valid <= 1'b0;
    else
      frame_valid <= emit;
  end

  // lane shift registers
  logic       word_clk;
  logic [7:0] lane_shift [8];

  fde_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    previous_data <= second_ui[7:0];
    for (int lane = 0; lane < 8; lane++)
      lane_shift[lane] <= {lane_shift[lane][5:0], aligned_first[lane], aligned_second[lane]};
  end

  // frame output, most significant bit first on each lane
  logic frame_clk;

  fde_clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (emit | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_number <= frame_count;
    for (int lane = 0; lane < 8; lane++)
      frame_samples[10 * lane +: 10] <= {lane_shift[lane], aligned_first[lane], aligned_second[lane]};
  end

endmodule

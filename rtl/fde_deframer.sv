// Deframer: turns one band's receive words into frames of eight 10-bit samples.
// While the record is armed and the deframer hunts, it looks at every UI position for a frame start: a 0 to 1
// transition of the frame lane followed by exactly five ones and five zeros, with the transition's UI 0 in a word
// received while armed. A frame start is known when the frame's tenth UI arrives, so a frame found by the hunt
// has completed and is the first of the four good frames that lock. From there the deframer follows frames of
// 10 UI, realigned by one UI when they start on a falling edge, so that every frame covers five aligned words.
// Each followed frame's frame lane must read 1111100000. The first bad one drops lock and restarts the hunt,
// which still finds a frame that completes in the second UI of the word where the bad one ends. The frame count
// counts every frame found or followed since the record was armed, except a followed frame that ends bad while
// a found frame takes its last nine UIs.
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
  logic [7:0]  previous_data;
  logic        hunting;
  logic        align;
  logic [2:0]  phase;
  logic [1:0]  good_frames;
  logic        frame_good;
  logic [15:0] frame_count;
  logic [9:0]  frame_history;
  logic [2:0]  armed_words;

  logic        found_first;
  logic        found_second;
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
  logic        frame_bad_end;
  logic        found_after_bad;
  logic [15:0] frame_count_one;

  assign first_ui = word[17:9];
  assign second_ui = word[8:0];

  // Frame starts. frame_history holds the frame lane's last ten UIs before this word, [0] the latest. A frame
  // found at first_ui starts on a falling edge (UI 0 in the second UI of a word), one found at second_ui on a
  // rising edge. armed_words counts the words received while armed, up to 5.
  assign found_first = !frame_history[9] && (&frame_history[8:4]) && !(|frame_history[3:0]) && !first_ui[8]
                       && armed_words == 3'd5;
  assign found_second = !frame_history[8] && (&frame_history[7:3]) && !(|frame_history[2:0]) && !first_ui[8]
                        && !second_ui[8] && armed_words >= 3'd4;

  assign use_align = !hunting && align;
  assign in_frame = !hunting;
  assign word_phase = hunting ? 3'd0 : phase;

  assign aligned_first = use_align ? {frame_history[0], previous_data} : first_ui;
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

  // A followed frame that ends bad in the first UI of a word leaves the word's second UI to the hunt. A frame
  // found there starts one UI after the followed one, so only the found frame is counted.
  assign frame_bad_end = frame_end && !frame_good_next;
  assign found_after_bad = frame_bad_end && align && found_second;

  assign frame_count_one = (frame_count == 16'hffff) ? 16'hffff : frame_count + 16'd1;

  always_ff @(posedge core_clk) begin
    if (rst)
      frame_history <= '1;
    else if (word_valid)
      frame_history <= {frame_history[7:0], first_ui[8], second_ui[8]};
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
      armed_words <= 3'd0;
    end else if (word_valid) begin
      if (armed_words != 3'd5)
        armed_words <= armed_words + 3'd1;
      if (hunting) begin
        if (found_first || found_second) begin
          hunting <= 1'b0;
          align <= found_first;
          phase <= 3'd0;
          good_frames <= 2'd1;
          frame_count <= frame_count_one;
        end
      end else begin
        frame_good <= frame_good_next;
        if (word_phase == 3'd4) begin
          phase <= 3'd0;
          frame_count <= frame_count_one;
          if (found_after_bad) begin
            align <= 1'b0;
            good_frames <= 2'd1;
            locked <= 1'b0;
          end else if (!frame_good_next) begin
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

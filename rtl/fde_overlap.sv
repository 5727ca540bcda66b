// Overlap assembly and record control.
// Once both bands are locked, each band-A frame is paired with the band-B frame that completes within five cycles
// of it, and each pair goes, two samples of each band to a row, into a 128-row circular buffer. A 256-sample block
// starts when its last row is written and is read one row every two cycles, while row writes wait so that they
// never overwrite a row still to be read. A stop, an rx reset or a loss of lock ends the record: no new block
// starts, and two zero blocks tagged as flush push the last ones through the engine.
module fde_overlap
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                start_request,
  input  logic                stop_request,
  output logic                armed,
  output logic                busy,
  output logic                record_start,
  output logic                record_error,
  output logic                paired,
  output logic [7:0]          pair_offset,
  output logic [15:0]         first_frame,
  output logic [15:0]         block_count,
  input  logic                rx_reset_a,
  input  logic                rx_reset_b,
  input  logic                lock_a,
  input  logic                lock_b,
  input  logic                frame_valid_a,
  input  logic                frame_valid_b,
  input  logic [79:0]         frame_samples_a,
  input  logic [79:0]         frame_samples_b,
  input  logic [15:0]         frame_number_a,
  input  logic                drain_valid,
  input  logic                drain_flush,
  input  logic                output_valid,
  input  logic                output_block_start,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_flush,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int SHIFT = W - 11;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_ARMED,
    RECORD_STOPPING,
    RECORD_DRAINING
  } record_state_t;

  record_state_t state;
  logic          start_accept;
  logic          record_fault;
  logic          lock_a_previous;
  logic          lock_b_previous;
  logic          flush_issued;
  logic          drain_done;

  // record control
  assign start_accept = state == RECORD_IDLE && start_request;
  assign record_fault = rx_reset_a || rx_reset_b || (lock_a_previous && !lock_a) || (lock_b_previous && !lock_b);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= RECORD_IDLE;
    end else begin
      case (state)
        RECORD_IDLE: begin
          if (start_request)
            state <= RECORD_ARMED;
        end
        RECORD_ARMED: begin
          if (stop_request || record_fault)
            state <= RECORD_STOPPING;
        end
        RECORD_STOPPING: begin
          if (flush_issued)
            state <= RECORD_DRAINING;
        end
        default: begin
          if (drain_done)
            state <= RECORD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lock_a_previous <= 1'b0;
      lock_b_previous <= 1'b0;
      record_start <= 1'b0;
      record_error <= 1'b0;
    end else begin
      lock_a_previous <= lock_a;
      lock_b_previous <= lock_b;
      record_start <= start_accept;
      record_error <= state == RECORD_ARMED && record_fault;
    end
  end

  assign armed = state == RECORD_ARMED;
  assign busy = state != RECORD_IDLE;

  // pairing
  logic       searching;
  logic [2:0] b_age;
  logic       a_waiting;
  logic [2:0] a_age;
  logic       pair_now;
  logic [7:0] offset_now;

  assign searching = armed && !paired && lock_a && lock_b;

  always_comb begin
    pair_now = 1'b0;
    offset_now = 8'd0;
    if (searching) begin
      if (a_waiting && frame_valid_b) begin
        pair_now = 1'b1;
        offset_now = {5'd0, a_age};
      end else if (frame_valid_a && frame_valid_b) begin
        pair_now = 1'b1;
      end else if (frame_valid_a && b_age <= 3'd5) begin
        pair_now = 1'b1;
        offset_now = 8'd0 - {5'd0, b_age};
      end
    end
  end

  // b_age counts cycles since the last band-B frame; 7 means none within reach.
  always_ff @(posedge core_clk) begin
    if (rst || !armed)
      b_age <= 3'd7;
    else if (frame_valid_b)
      b_age <= 3'd1;
    else if (b_age != 3'd7)
      b_age <= b_age + 3'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst || !searching || pair_now) begin
      a_waiting <= 1'b0;
      a_age <= 3'd1;
    end else if (frame_valid_a) begin
      a_waiting <= 1'b1;
      a_age <= 3'd1;
    end else if (a_waiting) begin
      a_waiting <= a_age != 3'd5;
      a_age <= a_age + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst || start_accept) begin
      paired <= 1'b0;
      pair_offset <= 8'd0;
      first_frame <= 16'd0;
    end else if (pair_now) begin
      paired <= 1'b1;
      pair_offset <= offset_now;
      first_frame <= frame_number_a;
    end
  end

  // frame queues, two frames per band
  logic        push_a;
  logic        push_b;
  logic        pop;
  logic [79:0] queue_a [2];
  logic [79:0] queue_b [2];
  logic        head_a;
  logic        head_b;
  logic        tail_a;
  logic        tail_b;
  logic [1:0]  count_a;
  logic [1:0]  count_b;

  // At the pairing cycle both frames still stand in the deframers' output registers.
  assign push_a = pair_now || (armed && paired && frame_valid_a);
  assign push_b = pair_now || (armed && paired && frame_valid_b);

  always_ff @(posedge core_clk) begin
    if (rst || !armed) begin
      head_a <= 1'b0;
      head_b <= 1'b0;
      tail_a <= 1'b0;
      tail_b <= 1'b0;
      count_a <= 2'd0;
      count_b <= 2'd0;
    end else begin
      if (push_a)
        tail_a <= !tail_a;
      if (push_b)
        tail_b <= !tail_b;
      if (pop) begin
        head_a <= !head_a;
        head_b <= !head_b;
      end
      count_a <= count_a + {1'b0, push_a} - {1'b0, pop};
      count_b <= count_b + {1'b0, push_b} - {1'b0, pop};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic        entry_a_clk;
    logic        entry_b_clk;
    logic [79:0] entry_a;
    logic [79:0] entry_b;

    fde_clock_gate u_gate_a (
      .clk         (core_clk),
      .enable      ((push_a && tail_a == entry) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_a_clk)
    );

    fde_clock_gate u_gate_b (
      .clk         (core_clk),
      .enable      ((push_b && tail_b == entry) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_b_clk)
    );

    always_ff @(posedge entry_a_clk) begin
      entry_a <= frame_samples_a;
    end

    always_ff @(posedge entry_b_clk) begin
      entry_b <= frame_samples_b;
    end

    assign queue_a[entry] = entry_a;
    assign queue_b[entry] = entry_b;
  end

  // row writer
  logic        write_now;
  logic        write_room;
  logic [1:0]  write_slot;
  logic [6:0]  write_row;
  logic [6:0]  rows_to_final;
  logic        final_write;
  logic        block_pending;
  logic [7:0]  read_count;
  logic [7:0]  progress;
  logic [7:0]  room_sum;
  logic        final_room;
  logic        room_if_hold;
  logic        room_if_write;
  logic [79:0] head_frame_a;
  logic [79:0] head_frame_b;
  logic [39:0] row_data;

  assign write_now = armed && write_room && count_a != 2'd0 && count_b != 2'd0;
  assign final_write = write_now && rows_to_final == 7'd0;
  assign pop = write_now && write_slot == 2'd3;

  // Row rows_to_final ahead is the next block's last. A row overwrites the row 128 back, which belongs to the
  // last started (or pending) block at index 95 - rows_to_final, and that index must already have been read.
  // A block's last row also waits for row 126 of the current read, so the block starts within three cycles of it.
  // The room flag is registered and takes this cycle's write into account but not this cycle's read, so it can
  // only be late by a cycle, never early.
  assign progress = block_pending ? 8'd0 : read_count;
  assign room_sum = {1'b0, rows_to_final} + progress;
  assign final_room = !block_pending && read_count >= 8'd127;
  assign room_if_hold = rows_to_final == 7'd0 ? final_room : room_sum >= 8'd96;

  always_comb begin
    if (rows_to_final == 7'd0)
      room_if_write = 1'b0;
    else if (rows_to_final == 7'd1)
      room_if_write = final_room;
    else
      room_if_write = room_sum >= 8'd97;
  end

  always_ff @(posedge core_clk) begin
    if (rst || !armed)
      write_room <= 1'b0;
    else if (write_now)
      write_room <= room_if_write;
    else
      write_room <= room_if_hold;
  end

  always_ff @(posedge core_clk) begin
    if (rst || state == RECORD_IDLE) begin
      write_slot <= 2'd0;
      write_row <= 7'd0;
      rows_to_final <= 7'd127;
    end else if (write_now) begin
      write_slot <= write_slot + 2'd1;
      write_row <= write_row + 7'd1;
      if (rows_to_final == 7'd0)
        rows_to_final <= 7'd95;
      else
        rows_to_final <= rows_to_final - 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst || start_accept)
      block_count <= 16'd0;
    else if (final_write)
      block_count <= block_count + 16'd1;
  end

  // Row layout: a[2k] in bits 9:0, b[2k] in 19:10, a[2k+1] in 29:20, b[2k+1] in 39:30.
  assign head_frame_a = queue_a[head_a];
  assign head_frame_b = queue_b[head_b];
  assign row_data = {head_frame_b[20 * write_slot + 10 +: 10],
                     head_frame_a[20 * write_slot + 10 +: 10],
                     head_frame_b[20 * write_slot +: 10],
                     head_frame_a[20 * write_slot +: 10]};

  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [39:0] ram_write_data;
  logic        write_clk;

  always_ff @(posedge core_clk) begin
    if (rst)
      ram_write_enable <= 1'b0;
    else
      ram_write_enable <= write_now;
  end

  fde_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_now | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_address <= write_row;
    ram_write_data <= row_data;
  end

  // block reader
  logic       read_phase;
  logic [6:0] read_row;
  logic [6:0] block_base;
  logic       reading_flush;
  logic [1:0] flush_left;
  logic       start_block;
  logic       start_flush;
  logic       continue_block;
  logic       issue;
  logic       issue_flush;
  logic [6:0] issue_row;

  assign start_block = block_pending && read_count[7] && !read_phase;
  assign start_flush = state == RECORD_STOPPING && !block_pending && read_count[7] && !read_phase && flush_left != 2'd0;
  assign continue_block = !read_count[7] && !read_phase;
  assign issue = start_block || start_flush || continue_block;
  assign issue_flush = start_flush || (continue_block && reading_flush);
  assign issue_row = start_block ? block_base : read_row;
  assign flush_issued = flush_left == 2'd0 && read_count[7] && !block_pending;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_phase <= 1'b0;
      read_count <= 8'd128;
      reading_flush <= 1'b0;
    end else begin
      read_phase <= issue;
      if (start_block || start_flush) begin
        read_count <= 8'd1;
        reading_flush <= start_flush;
      end else if (continue_block) begin
        read_count <= read_count + 8'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst || state == RECORD_IDLE)
      block_base <= 7'd0;
    else if (start_block)
      block_base <= block_base + 7'd96;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      block_pending <= 1'b0;
    else if (start_block)
      block_pending <= 1'b0;
    else if (final_write)
      block_pending <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      flush_left <= 2'd0;
    else if (armed)
      flush_left <= 2'd2;
    else if (start_flush)
      flush_left <= flush_left - 2'd1;
  end

  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [39:0] ram_read_data;
  logic        issue_clk;

  always_ff @(posedge core_clk) begin
    if (rst)
      ram_read_enable <= 1'b0;
    else
      ram_read_enable <= issue && !issue_flush;
  end

  fde_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_row <= issue_row + 7'd1;
    ram_read_address <= issue_row;
  end

  fde_ram_overlap u_ram (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // output pipeline: macro access, macro data, registered row, then one sample per cycle
  logic [4:1] stage_valid;
  logic [3:1] stage_first;
  logic [4:1] stage_flush;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_valid <= 4'd0;
      stage_first <= 3'd0;
      stage_flush <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], issue};
      stage_first <= {stage_first[2:1], start_block || start_flush};
      stage_flush <= {stage_flush[3:1], issue_flush};
    end
  end

  logic                even_sample;
  logic [9:0]          sample_a;
  logic [9:0]          sample_b;
  logic                sample_flush;
  logic                sample_valid;
  logic signed [W-1:0] scaled_a;
  logic signed [W-1:0] scaled_b;
  logic                out_clk;

  assign even_sample = stage_valid[3];
  assign sample_valid = stage_valid[3] || stage_valid[4];
  assign sample_a = even_sample ? ram_read_data[9:0] : ram_read_data[29:20];
  assign sample_b = even_sample ? ram_read_data[19:10] : ram_read_data[39:30];
  assign sample_flush = even_sample ? stage_flush[3] : stage_flush[4];
  assign scaled_a = {{(W - 10){sample_a[9]}}, sample_a} <<< SHIFT;
  assign scaled_b = {{(W - 10){sample_b[9]}}, sample_b} <<< SHIFT;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_valid <= sample_valid;
      out_first <= even_sample && stage_first[3];
      out_flush <= sample_valid && sample_flush;
    end
  end

  fde_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (sample_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (sample_flush) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= scaled_a;
      out_im <= scaled_b;
    end
  end

  // The flush is done once every block started in the record has left the output stage, a whole flush block has
  // left the blender, and both have then been idle for DRAIN_CYCLES cycles. A delay-feedback FFT lets a block go
  // only when the next one pushes it, so of the two flush blocks only the first ever leaves the blender. Counting
  // starts at the stop, since a flush block held in the forward FFT since the last record comes out first.
  logic [8:0]  drain_count;
  logic [3:0]  drain_quiet;
  logic [15:0] delivered_count;

  always_ff @(posedge core_clk) begin
    if (rst || start_accept)
      delivered_count <= 16'd0;
    else if (output_block_start)
      delivered_count <= delivered_count + 16'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst || state == RECORD_IDLE || state == RECORD_ARMED) begin
      drain_count <= 9'd0;
      drain_quiet <= 4'd0;
    end else begin
      if (drain_valid && drain_flush && !drain_count[8])
        drain_count <= drain_count + 9'd1;
      if (drain_valid || output_valid)
        drain_quiet <= 4'd0;
      else if (drain_quiet != DRAIN_CYCLES)
        drain_quiet <= drain_quiet + 4'd1;
    end
  end

  assign drain_done = drain_count[8] && delivered_count == block_count && drain_quiet == DRAIN_CYCLES;

  // assertions
  logic [15:0] check_write_row;
  logic [15:0] check_block_row;
  logic [15:0] check_floor;
  logic [15:0] check_distance;
  logic [1:0]  check_pending_age;

  // Absolute row counts: a write of row R is legal only if row R - 128 is no longer needed by the block being
  // read nor by the next one.
  always_ff @(posedge core_clk) begin
    if (rst || state == RECORD_IDLE) begin
      check_write_row <= 16'd0;
      check_block_row <= 16'hffa0;
    end else begin
      if (write_now)
        check_write_row <= check_write_row + 16'd1;
      if (start_block)
        check_block_row <= check_block_row + 16'd96;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst || !block_pending)
      check_pending_age <= 2'd0;
    else if (check_pending_age != 2'd3)
      check_pending_age <= check_pending_age + 2'd1;
  end

  assign check_floor = check_block_row + (read_count < 8'd96 ? {8'd0, read_count} : 16'd96);
  assign check_distance = check_write_row - check_floor;

  always_ff @(posedge core_clk) begin
    if (!rst) begin
      if (write_now)
        assert ($signed(check_distance) < 128)
        else $error("overlap buffer: write of row %0d hits a row not yet read", check_write_row);
      assert (!(push_a && count_a == 2'd2 && !pop))
      else $error("overlap buffer: band A frame queue overflow");
      assert (!(push_b && count_b == 2'd2 && !pop))
      else $error("overlap buffer: band B frame queue overflow");
      assert (!(block_pending && check_pending_age == 2'd3))
      else $error("overlap buffer: block not started within 3 cycles of its last row write");
    end
  end

endmodule

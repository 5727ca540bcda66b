// Receive FIFO from a forwarded-clock domain into core_clk, eight 18-bit words with Gray pointers.
// A reset on either side flushes both sides, and each side holds its pointer at zero while it flushes.
// The core side leaves its flush only when it sees the rx side in flush with a zero pointer, and the rx side leaves
// after that, once it has seen the core side's flush rise and fall, so neither side starts from a stale pointer.
module fde_rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [17:0] write_data,
  output logic        read_valid,
  output logic [17:0] read_data,
  output logic        read_flush,
  output logic        rx_reset_core,
  output logic        overflow
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  logic [17:0] storage [8];
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_gray;

  // write side
  logic       read_flush_rx;
  logic [3:0] read_pointer_rx;
  logic       write_flush;
  logic       flush_seen;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_gray;
  logic       write_open;
  logic       full;
  logic       write_enable;
  logic       overflow_rx;
  logic [7:0] entry_enable;

  // This synchronizer keeps sampling through the rx reset. The core side may raise and drop its flush while
  // this side is still held in reset, and the write side must not miss that.
  fde_sync #(
    .WIDTH (1)
  ) u_read_flush_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .d   (read_flush),
    .q   (read_flush_rx)
  );

  fde_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (read_pointer_gray),
    .q   (read_pointer_rx)
  );

  assign write_open = !rx_rst && !write_flush && !read_flush_rx;
  assign full = write_pointer_gray == {~read_pointer_rx[3:2], read_pointer_rx[1:0]};
  assign write_enable = write_open && !full;

  always_ff @(posedge rx_clk) begin
    write_flush <= rx_rst || read_flush_rx || (write_flush && !flush_seen);
    flush_seen <= read_flush_rx || (flush_seen && write_flush);
  end

  always_ff @(posedge rx_clk) begin
    if (!write_open) begin
      write_pointer <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 4'd1;
      write_pointer_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  // A dropped word marks overflow for one rx period, which is longer than two core cycles.
  always_ff @(posedge rx_clk) begin
    overflow_rx <= write_open && full;
  end

  // storage
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry_data;

    assign entry_enable[entry] = (write_enable && write_pointer[2:0] == entry) || rx_rst;

    fde_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // read side
  logic       write_flush_core;
  logic [3:0] write_pointer_core;
  logic       flush_done;
  logic [1:0] flush_age;
  logic       empty;
  logic       read_enable;
  logic       read_data_clk;

  fde_sync #(
    .WIDTH (1)
  ) u_rx_reset_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (~rx_rst_n),
    .q   (rx_reset_core)
  );

  fde_sync #(
    .WIDTH (1)
  ) u_write_flush_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (write_flush),
    .q   (write_flush_core)
  );

  fde_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (write_pointer_gray),
    .q   (write_pointer_core)
  );

  fde_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (overflow_rx),
    .q   (overflow)
  );

  assign flush_done = write_flush_core && write_pointer_core == 4'd0;

  always_ff @(posedge core_clk) begin
    read_flush <= core_rst || rx_reset_core || (read_flush && !flush_done);
    flush_age <= {flush_age[0], read_flush};
  end

  assign empty = read_pointer_gray == write_pointer_core;
  assign read_enable = !core_rst && !read_flush && !empty;

  // The read pointer is cleared three cycles into a flush. The cleared pointer then reaches the rx side at least
  // one rx period after the flush itself, so the rx side never takes the jump for a full FIFO.
  always_ff @(posedge core_clk) begin
    if (read_flush && flush_age[1]) begin
      read_pointer <= 4'd0;
      read_pointer_gray <= 4'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 4'd1;
      read_pointer_gray <= to_gray(read_pointer + 4'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    read_valid <= read_enable;
  end

  fde_clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (read_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= storage[read_pointer[2:0]];
  end

endmodule

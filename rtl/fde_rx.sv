// Band receiver: DDR capture of eight lanes and the frame lane, retiming, FIFO into core_clk
module fde_rx (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  output logic        word_valid,
  output logic [17:0] word,
  output logic        flushing,
  output logic        rx_reset_core,
  output logic        overflow
);

  logic [8:0]  rise_capture;
  logic [8:0]  fall_capture;
  logic [17:0] retimed_word;

  // capture on both edges
  always_ff @(posedge rx_clk) begin
    rise_capture <= {rx_frame, rx_data};
  end

  always_ff @(negedge rx_clk) begin
    fall_capture <= {rx_frame, rx_data};
  end

  // Each word holds one rx period, the rising-edge UI first.
  always_ff @(posedge rx_clk) begin
    retimed_word <= {rise_capture, fall_capture};
  end

  fde_rx_fifo u_fifo (
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_rst_n      (rx_rst_n),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .write_data    (retimed_word),
    .read_valid    (word_valid),
    .read_data     (word),
    .read_flush    (flushing),
    .rx_reset_core (rx_reset_core),
    .overflow      (overflow)
  );

endmodule

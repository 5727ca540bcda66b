// Overlap buffer: 128 rows of two complex samples in the 128x64 two-port register file
module fde_ram_overlap (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [39:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [39:0] write_data
);

  logic [63:0] macro_read_data;
  logic        read_pending;
  logic        read_data_clk;

  // Rows use 40 of the 64 bits, the rest is written as zero.
  fakeregfile_128x64 u_macro (
    .rclk      (core_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (core_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({24'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  // read data register
  always_ff @(posedge core_clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  fde_clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_read_data[39:0];
  end

endmodule

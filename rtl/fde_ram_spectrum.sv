// Separator spectrum bank: 256x32 single-port SRAM with registered read data
module fde_ram_spectrum (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_pending;
  logic        data_clock;

  fakeram7_256x32 u_macro (
    .clk     (core_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge core_clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= enable & ~write;
  end

  // read data register
  fde_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data <= macro_data;
  end

endmodule

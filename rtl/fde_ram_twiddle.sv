// Twiddle table memory: 64x28 single-port SRAM, read by the engine and reached from the register
// port while the slice is idle
module fde_ram_twiddle (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        engine_step,
  input  logic [5:0]  engine_address,
  output logic [27:0] engine_data,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [5:0]  table_address,
  input  logic [27:0] table_wdata,
  output logic [27:0] table_rdata
);

  // access arbitration
  logic table_access;
  logic stale;
  logic refresh;

  // The engine reads at its element steps and its read data must then stand until the next
  // step, so after a reset or a register port access we read the entry due next once more.
  assign table_access = table_enable & ~busy & ~engine_step;
  assign refresh = stale & ~engine_step & ~table_access;

  always_ff @(posedge core_clk) begin
    if (rst)
      stale <= 1'b1;
    else
      stale <= table_access | (stale & ~engine_step & ~refresh);
  end

  // macro
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [27:0] macro_data;

  assign macro_enable = engine_step | table_access | refresh;
  assign macro_write = table_access & table_write;
  assign macro_address = table_access ? table_address : engine_address;

  fakeram7_64x28 u_macro (
    .clk     (core_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (table_wdata),
    .rd_out  (macro_data)
  );

  assign engine_data = macro_data;

  // register port read data
  logic read_pending;
  logic read_clock;

  always_ff @(posedge core_clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= table_access & ~table_write;
  end

  fde_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst)
      table_rdata <= 28'd0;
    else
      table_rdata <= macro_data;
  end

endmodule

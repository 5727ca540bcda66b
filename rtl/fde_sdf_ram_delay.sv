// Delay line of 64 or 128 elements in a register file, read and written only at element steps.
// The element pushed into slot n is popped from slot n when the element count comes round again;
// at each step the macro reads the slot two steps on, and the head register takes the next slot
// from the read before, which the macro holds however long the gap. With PAIRS set, a row holds two
// elements and is read and written every second step.
module fde_sdf_ram_delay #(
  parameter int WIDTH = 26,
  parameter bit PAIRS = 1'b0
) (
  input  logic             core_clk,
  input  logic             element_clock,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLOT_BITS = PAIRS ? 7 : 6;
  localparam int ROW_WIDTH = PAIRS ? 2 * WIDTH : WIDTH;

  // slot counters
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_after;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      slot <= SLOT_BITS'(0);
      slot_after <= SLOT_BITS'(2);
    end else if (in_valid) begin
      slot <= slot + SLOT_BITS'(1);
      slot_after <= slot_after + SLOT_BITS'(1);
    end
  end

  // read side
  logic                 read_enable;
  logic [5:0]           read_row;
  logic [63:0]          read_data;
  logic [WIDTH-1:0]     head;

  // A pair row is read at its even element and used at the two steps after.
  assign read_enable = in_valid & (~PAIRS | ~slot[0]);
  assign read_row = 6'(slot_after >> PAIRS);

  always_ff @(posedge element_clock) begin
    if (PAIRS && !slot[0])
      head <= read_data[2*WIDTH-1:WIDTH];
    else
      head <= read_data[WIDTH-1:0];
  end

  assign out_data = head;

  // write side
  logic                 write_enable;
  logic [5:0]           write_row;
  logic [ROW_WIDTH-1:0] write_data;

  always_ff @(posedge core_clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= in_valid & (~PAIRS | slot[0]);
  end

  // A pair row is written the cycle after its odd element, from the last two elements.
  always_ff @(posedge element_clock) begin
    write_row <= 6'(slot >> PAIRS);
    if (PAIRS)
      write_data <= ROW_WIDTH'({in_data, write_data[ROW_WIDTH-1 -: WIDTH]});
    else
      write_data <= ROW_WIDTH'(in_data);
  end

  fde_ram_delay u_ram (
    .core_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (64'(write_data))
  );

endmodule

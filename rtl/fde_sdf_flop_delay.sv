// Delay line of flops that steps once per edge of its element clock
module fde_sdf_flop_delay #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 1
) (
  input  logic             element_clock,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge element_clock) begin
    line[0] <= in_data;
    for (int i = 1; i < DEPTH; i++)
      line[i] <= line[i-1];
  end

  assign out_data = line[DEPTH-1];

endmodule

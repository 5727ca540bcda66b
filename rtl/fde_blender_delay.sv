// Blender delay line, with each stage clocked only when the slot entering it carries a bin
module fde_blender_delay #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] stage_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] data [DEPTH + 1];

  assign data[0] = in_data;

  for (genvar i = 1; i <= DEPTH; i++) begin : stage
    logic             stage_clock;
    logic [WIDTH-1:0] held;

    fde_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_enable[i-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      held <= data[i-1];
    end

    assign data[i] = held;
  end

  assign out_data = data[DEPTH];

endmodule

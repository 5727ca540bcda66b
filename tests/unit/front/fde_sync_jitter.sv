// Bench replacement for fde_sync that models metastability: a bit that changes may arrive one cycle late
module fde_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] held;

  // Each changed bit is taken late at random, but never twice in a row, as a real first stage resolves within
  // a cycle. Bits of a multi-bit jump are decided independently, so a jump can arrive as a mixed value.
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
      held <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != sync_stage1[i] && !held[i] && $urandom_range(1) == 1) begin
          held[i] <= 1'b1;
        end else begin
          sync_stage1[i] <= d[i];
          held[i] <= 1'b0;
        end
      end
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule

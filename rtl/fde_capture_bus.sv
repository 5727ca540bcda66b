// Capture bus pass-through: two register stages on mem_clk, data loaded only with valid
module fde_capture_bus (
  input  logic         mem_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] cap_in_data,
  input  logic         cap_in_valid,
  output logic [255:0] cap_out_data,
  output logic         cap_out_valid
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // valid
  always_ff @(posedge mem_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      cap_out_valid <= 1'b0;
    end else begin
      stage1_valid <= cap_in_valid;
      cap_out_valid <= stage1_valid;
    end
  end

  // west stage
  fde_clock_gate u_stage1_gate (
    .clk         (mem_clk),
    .enable      (cap_in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= cap_in_data;
  end

  // east stage
  fde_clock_gate u_stage2_gate (
    .clk         (mem_clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    cap_out_data <= stage1_data;
  end

endmodule

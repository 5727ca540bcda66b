// Angle of a complex value: CORDIC vectoring, 14 iterations, result in turns of 65536.
// A value in the left half plane is first turned by half a turn. That step and iteration 0 are
// merged, with the four candidate sums of both components formed at once and picked by the signs
// of the input, so the first stage still has two adders in series.
module fde_cordic_vector
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic signed [2*W+1:0]  in_re,
  input  logic signed [2*W+1:0]  in_im,
  output logic                   out_valid,
  output logic [15:0]            out_angle
);

  localparam int BITS = 2 * W + 4;
  localparam logic [15:0] ANGLE [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  typedef struct packed {
    logic signed [BITS-1:0] x;
    logic signed [BITS-1:0] y;
    logic [15:0]            z;
  } state_t;

  function automatic state_t iterate(input state_t state, input int i);
    iterate = state;
    if (!state.y[BITS-1]) begin
      iterate.x = state.x + (state.y >>> i);
      iterate.y = state.y - (state.x >>> i);
      iterate.z = state.z + ANGLE[i];
    end else begin
      iterate.x = state.x - (state.y >>> i);
      iterate.y = state.y + (state.x >>> i);
      iterate.z = state.z - ANGLE[i];
    end
  endfunction

  // half turn and iteration 0
  logic signed [BITS-1:0] re;
  logic signed [BITS-1:0] im;
  logic signed [BITS-1:0] sum;
  logic signed [BITS-1:0] difference;
  logic signed [BITS-1:0] sum_negated;
  logic signed [BITS-1:0] difference_negated;
  state_t                 first;

  assign re = BITS'(in_re);
  assign im = BITS'(in_im);
  assign sum = re + im;
  assign difference = im - re;
  assign sum_negated = -re - im;
  assign difference_negated = re - im;

  always_comb begin
    if (!re[BITS-1] && !im[BITS-1]) begin
      first.x = sum;
      first.y = difference;
      first.z = 16'd8192;
    end else if (!re[BITS-1]) begin
      first.x = difference_negated;
      first.y = sum;
      first.z = -16'd8192;
    end else if (im <= 0) begin
      first.x = sum_negated;
      first.y = difference_negated;
      first.z = 16'd40960;
    end else begin
      first.x = difference;
      first.y = sum_negated;
      first.z = 16'd24576;
    end
  end

  // pipeline
  state_t stage_state [1:6];
  state_t stage_next  [1:7];
  logic   stage_valid [7:0];

  assign stage_valid[0] = in_valid;
  assign stage_next[1] = iterate(first, 1);

  for (genvar s = 2; s <= 7; s++) begin : pair
    assign stage_next[s] = iterate(iterate(stage_state[s-1], 2 * s - 2), 2 * s - 1);
  end

  always_ff @(posedge core_clk) begin
    for (int s = 1; s <= 7; s++) begin
      if (rst)
        stage_valid[s] <= 1'b0;
      else
        stage_valid[s] <= stage_valid[s-1];
    end
  end

  for (genvar s = 1; s <= 6; s++) begin : stage
    logic   stage_clock;
    state_t held;

    fde_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_valid[s-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      held <= stage_next[s];
    end

    assign stage_state[s] = held;
  end

  logic output_clock;

  fde_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (stage_valid[6] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_angle <= stage_next[7].z;
  end

  assign out_valid = stage_valid[7];

endmodule

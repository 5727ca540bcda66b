// Rotation phasor: CORDIC rotation of the vector (4975, 0) by a 16-bit angle, 14 iterations.
// The quadrant is split off first so that the iterations see -1/8 to +1/8 turn, and it is put back
// on the result exactly. The first stage takes three iterations, since iteration 0 only selects a
// constant by the sign of the angle and iteration 1 always turns the other way.
module fde_phasor (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [15:0]        theta,
  output logic               out_valid,
  output logic signed [14:0] out_re,
  output logic signed [14:0] out_im
);

  localparam logic signed [15:0] ANGLE [14] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326, 16'sd163,
    16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5, 16'sd3, 16'sd1
  };
  localparam logic signed [15:0] START = 16'sd4975;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
    logic [1:0]         quadrant;
  } state_t;

  function automatic state_t iterate(input state_t state, input int i);
    iterate = state;
    if (!state.z[15]) begin
      iterate.x = state.x - (state.y >>> i);
      iterate.y = state.y + (state.x >>> i);
      iterate.z = state.z - ANGLE[i];
    end else begin
      iterate.x = state.x + (state.y >>> i);
      iterate.y = state.y - (state.x >>> i);
      iterate.z = state.z + ANGLE[i];
    end
  endfunction

  // iterations 0 and 1 from the angle alone
  state_t first;
  logic   positive;

  assign positive = ~theta[13];

  always_comb begin
    first.quadrant = theta[15:14] + {1'b0, theta[13]};
    first.x = positive ? START + (START >>> 1) : START - (-START >>> 1);
    first.y = positive ? START - (START >>> 1) : -START + (START >>> 1);
    first.z = {{3{positive}}, theta[12:0]} + (positive ? ANGLE[1] : -ANGLE[1]);
  end

  // pipeline
  state_t stage_state [1:6];
  state_t stage_next  [1:7];
  logic   stage_valid [7:0];

  assign stage_valid[0] = in_valid;

  assign stage_next[1] = iterate(first, 2);

  for (genvar s = 2; s <= 6; s++) begin : pair
    assign stage_next[s] = iterate(iterate(stage_state[s-1], 2 * s - 1), 2 * s);
  end

  assign stage_next[7] = iterate(stage_state[6], 13);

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

  // last iteration and the quadrant
  logic output_clock;

  fde_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (stage_valid[6] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    case (stage_next[7].quadrant)
      2'd0: begin
        out_re <= stage_next[7].x[14:0];
        out_im <= stage_next[7].y[14:0];
      end
      2'd1: begin
        out_re <= -stage_next[7].y[14:0];
        out_im <= stage_next[7].x[14:0];
      end
      2'd2: begin
        out_re <= -stage_next[7].x[14:0];
        out_im <= -stage_next[7].y[14:0];
      end
      default: begin
        out_re <= stage_next[7].y[14:0];
        out_im <= -stage_next[7].x[14:0];
      end
    endcase
  end

  assign out_valid = stage_valid[7];

endmodule

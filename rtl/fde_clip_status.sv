// Saturation status: the two sticky clip bits and the record's clip counts
module fde_clip_status (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        start,
  input  logic        spectrum_event,
  input  logic        output_event,
  input  logic        sample_event,
  input  logic        block_event,
  input  logic        clear_write,
  input  logic [1:0]  clear_bits,
  output logic [1:0]  sticky,
  output logic [31:0] clip_count
);

  // sticky bits
  // A bit set in the same cycle as a clearing write stays set.
  logic [1:0] sticky_set;

  assign sticky_set = {output_event, spectrum_event};

  always_ff @(posedge core_clk) begin
    if (rst)
      sticky <= 2'd0;
    else if (clear_write)
      sticky <= (sticky & ~clear_bits) | sticky_set;
    else
      sticky <= sticky | sticky_set;
  end

  // counts, both stopping at 0xFFFF
  logic [15:0] sample_count;
  logic [15:0] block_count;

  always_ff @(posedge core_clk) begin
    if (rst || start)
      sample_count <= 16'd0;
    else if (sample_event && sample_count != 16'hffff)
      sample_count <= sample_count + 16'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst || start)
      block_count <= 16'd0;
    else if (block_event && block_count != 16'hffff)
      block_count <= block_count + 16'd1;
  end

  assign clip_count = {block_count, sample_count};

endmodule

// Separator: splits each packed spectrum into the bins of the low and the high band.
// Spectra are written into two single-port banks in turn, element p at address p. The cycle after
// a spectrum's last write, its bank is read for 256 cycles, X[k] in even cycles and X[256-k] in odd
// ones, and each pair of reads gives L[k] and H[k] in the even slot. Slot 1 carries bin 128, the
// other odd slots carry no bin.
module fde_separator
  import fde_pkg::*;
#(
  parameter int W = WORD_BITS
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_flush,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_flush,
  output logic [7:0]          out_slot,
  output logic                out_bin_valid,
  output logic [7:0]          out_bin,
  output logic signed [W-1:0] out_l_re,
  output logic signed [W-1:0] out_l_im,
  output logic signed [W-1:0] out_h_re,
  output logic signed [W-1:0] out_h_im
);

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  // halving, rounded half up and saturated to W bits
  function automatic logic signed [W-1:0] halve(input logic signed [W+1:0] value);
    logic signed [W+1:0] rounded;
    rounded = (value + 1) >>> 1;
    if (rounded > (2 ** (W - 1)) - 1)
      halve = {1'b0, {(W - 1){1'b1}}};
    else if (rounded < -(2 ** (W - 1)))
      halve = {1'b1, {(W - 1){1'b0}}};
    else
      halve = rounded[W-1:0];
  endfunction

  // write side
  logic [7:0] write_position;
  logic       write_bank;
  logic       write_last;

  assign write_last = in_valid & (write_position == 8'd255);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_position <= 8'd0;
      write_bank <= 1'b0;
    end else if (in_valid) begin
      write_position <= write_position + 8'd1;
      if (write_last)
        write_bank <= ~write_bank;
    end
  end

  // read sequencing
  logic       read_start;
  logic       read_start_flush;
  logic       read_active;
  logic       read_bank;
  logic [7:0] read_slot;
  logic       read_flush;
  logic       issue_valid;
  logic       issue_bank;
  logic       issue_flush;
  logic [7:0] issue_slot;
  logic [7:0] issue_pair;
  logic [7:0] issue_address;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_start <= 1'b0;
      read_active <= 1'b0;
    end else begin
      read_start <= write_last;
      read_active <= read_start | (read_active & (read_slot != 8'd255));
    end
  end

  always_ff @(posedge core_clk) begin
    read_start_flush <= in_flush;
    if (issue_valid) begin
      read_slot <= issue_slot + 8'd1;
      read_bank <= issue_bank;
      read_flush <= issue_flush;
    end
  end

  // The bank just completed is the one the write side has left.
  assign issue_valid = read_start | read_active;
  assign issue_slot = read_start ? 8'd0 : read_slot;
  assign issue_bank = read_start ? ~write_bank : read_bank;
  assign issue_flush = read_start ? read_start_flush : read_flush;

  // Odd slots read X[256-k]. In bit-reversed addresses that is a negation with the carry running
  // from the top bit down.
  assign issue_pair = reverse8(8'd0 - reverse8({issue_slot[7:1], 1'b0}));
  assign issue_address = (issue_slot[0] && issue_slot[7:1] != 7'd0) ? issue_pair : issue_slot;

  // bank ports
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [7:0]         bank_address [2];
  logic [2*W-1:0]     bank_write_data;
  logic [31:0]        bank_read_data [2];
  logic               write_data_clock;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic read_here;
    logic write_here;

    assign read_here = issue_valid & (issue_bank == 1'(b));
    assign write_here = in_valid & (write_bank == 1'(b));

    always_ff @(posedge core_clk) begin
      if (rst)
        bank_enable[b] <= 1'b0;
      else
        bank_enable[b] <= read_here | write_here;
    end

    always_ff @(posedge core_clk) begin
      bank_write[b] <= ~read_here;
      bank_address[b] <= read_here ? issue_address : write_position;
    end

    fde_ram_spectrum u_ram (
      .core_clk   (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data ({{(32 - 2 * W){1'b0}}, bank_write_data}),
      .read_data  (bank_read_data[b])
    );

    // assertions
    always_ff @(posedge core_clk) begin
      if (!rst)
        assert (!(read_here && write_here))
          else $error("separator bank %0d read and written in one cycle", b);
    end
  end

  fde_clock_gate u_write_data_gate (
    .clk         (core_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    bank_write_data <= {in_im, in_re};
  end

  // Read tags: stage 1 is the cycle at the bank ports, stage 3 the one with the read in the read
  // data register, and stage 4 forms the slot from that read and the one after it.
  logic       tag_valid [1:4];
  logic       tag_bank  [1:4];
  logic       tag_flush [1:4];
  logic [7:0] tag_slot  [1:4];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int i = 1; i <= 4; i++)
        tag_valid[i] <= 1'b0;
    end else begin
      tag_valid[1] <= issue_valid;
      for (int i = 2; i <= 4; i++)
        tag_valid[i] <= tag_valid[i-1];
    end
  end

  always_ff @(posedge core_clk) begin
    tag_bank[1] <= issue_bank;
    tag_flush[1] <= issue_flush;
    tag_slot[1] <= issue_slot;
    for (int i = 2; i <= 4; i++) begin
      tag_bank[i] <= tag_bank[i-1];
      tag_flush[i] <= tag_flush[i-1];
      tag_slot[i] <= tag_slot[i-1];
    end
  end

  // even read of each pair
  logic [2*W-1:0] current_read;
  logic [2*W-1:0] previous_read;
  logic           previous_clock;

  assign current_read = tag_bank[3] ? bank_read_data[1][2*W-1:0] : bank_read_data[0][2*W-1:0];

  fde_clock_gate u_previous_gate (
    .clk         (core_clk),
    .enable      (tag_valid[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_read <= current_read;
  end

  // band split, with bins 0 and 128 paired with themselves
  logic signed [W-1:0] xk_re;
  logic signed [W-1:0] xk_im;
  logic signed [W-1:0] xm_re;
  logic signed [W-1:0] xm_im;
  logic                self_paired;
  logic                slot_has_bin;
  logic [7:0]          slot_bin;

  assign self_paired = (tag_slot[4][7:1] == 7'd0);
  assign xk_re = previous_read[W-1:0];
  assign xk_im = previous_read[2*W-1:W];
  assign xm_re = self_paired ? previous_read[W-1:0] : current_read[W-1:0];
  assign xm_im = self_paired ? previous_read[2*W-1:W] : current_read[2*W-1:W];
  assign slot_has_bin = ~tag_slot[4][0] | self_paired;
  assign slot_bin = (tag_slot[4] == 8'd1) ? 8'd128 : reverse8(tag_slot[4]);

  // output registers
  logic output_clock;

  always_ff @(posedge core_clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= tag_valid[4];
  end

  fde_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (tag_valid[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_first <= (tag_slot[4] == 8'd0);
    out_flush <= tag_flush[4];
    out_slot <= tag_slot[4];
    out_bin_valid <= slot_has_bin;
    if (slot_has_bin) begin
      out_bin <= slot_bin;
      out_l_re <= halve((W + 2)'(xk_re) + (W + 2)'(xm_re));
      out_l_im <= halve((W + 2)'(xk_im) - (W + 2)'(xm_im));
      out_h_re <= halve((W + 2)'(xk_im) + (W + 2)'(xm_im));
      out_h_im <= halve((W + 2)'(xm_re) - (W + 2)'(xk_re));
    end else begin
      out_bin <= 8'd0;
      out_l_re <= '0;
      out_l_im <= '0;
      out_h_re <= '0;
      out_h_im <= '0;
    end
  end

  // assertions
  always_ff @(posedge core_clk) begin
    if (!rst) begin
      if (in_valid)
        assert (in_first == (write_position == 8'd0))
          else $error("separator input out of step with its block");
      assert (!(read_start && read_active))
        else $error("separator spectrum completed while the previous one is read");
    end
  end

endmodule

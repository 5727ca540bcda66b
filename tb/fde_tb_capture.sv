// Capture bus traffic and its two-stage scoreboard on mem_clk
`timescale 1ns/1ps

module fde_tb_capture (
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  output logic [255:0] cap_in_data,
  output logic         cap_in_valid,
  input  logic [255:0] cap_out_data,
  input  logic         cap_out_valid
);

  // traffic shape
  int  mode;
  int  mode_left;
  bit  force_valid;

  // reference pipeline, stepped on the rising edge
  logic sync_first;
  logic sync_second;
  bit   known;
  logic valid_first;
  logic valid_second;
  logic [255:0] data_first;
  logic [255:0] data_second;
  bit   data_first_known;
  bit   data_second_known;

  // transfers offered at the edges around a release
  bit   leaving_reset;
  int   dropped_after_release;
  int   taken_first_after_release;

  int   transfers;
  int   held_checks;
  int   errors;

  initial begin
    cap_in_data = '0;
    cap_in_valid = 1'b0;
    mode = 0;
    mode_left = 0;
    force_valid = 1'b0;
    sync_first = 1'b0;
    sync_second = 1'b0;
    known = 1'b0;
    valid_first = 1'b0;
    valid_second = 1'b0;
    data_first = '0;
    data_second = '0;
    data_first_known = 1'b0;
    data_second_known = 1'b0;
    leaving_reset = 1'b0;
    dropped_after_release = 0;
    taken_first_after_release = 0;
    transfers = 0;
    held_checks = 0;
    errors = 0;
  end

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // Mode 0 is back-to-back, 1 random, 2 sparse, 3 idle. Each lasts a few dozen cycles.
  function automatic bit next_valid();
    if (mode_left == 0) begin
      mode = $urandom_range(3);
      mode_left = $urandom_range(8, 60);
    end
    mode_left--;
    case (mode)
      0: return 1'b1;
      1: return $urandom_range(1) == 1;
      2: return $urandom_range(9) == 0;
      default: return 1'b0;
    endcase
  endfunction

  // The reference takes the reset through two flops of its own, so it resets on edge 3 as the bus does.
  always @(posedge mem_clk) begin
    logic in_reset;
    in_reset = sync_second;

    if (in_reset) begin
      known = 1'b1;
      if (mem_rst_n === 1'b1 && cap_in_valid === 1'b1)
        dropped_after_release++;
      valid_first = 1'b0;
      valid_second = 1'b0;
      data_first_known = 1'b0;
      data_second_known = 1'b0;
      leaving_reset = 1'b1;
    end else begin
      if (leaving_reset && cap_in_valid === 1'b1)
        taken_first_after_release++;
      leaving_reset = 1'b0;
      valid_second = valid_first;
      if (valid_first) begin
        data_second = data_first;
        data_second_known = data_first_known;
      end
      valid_first = cap_in_valid;
      if (cap_in_valid === 1'b1) begin
        data_first = cap_in_data;
        data_first_known = 1'b1;
      end
    end

    sync_second = sync_first;
    sync_first = !mem_rst_n;
  end

  // outputs are judged half a cycle after the edge, inputs change there too
  always @(negedge mem_clk) begin
    if (known) begin
      if (cap_out_valid !== valid_second) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: %0.3f ns: capture bus: cap_out_valid %b, expected %b", $realtime, cap_out_valid,
                   valid_second);
      end else if (valid_second) begin
        transfers++;
        if (!data_second_known || cap_out_data !== data_second) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: %0.3f ns: capture bus: cap_out_data %h, expected %h", $realtime, cap_out_data,
                     data_second);
        end
      end else if (data_second_known) begin
        held_checks++;
        if (cap_out_data !== data_second) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: %0.3f ns: capture bus: idle cap_out_data %h, expected to hold %h", $realtime,
                     cap_out_data, data_second);
        end
      end
    end

    cap_in_valid = force_valid || next_valid();
    cap_in_data = random_word();
  end

endmodule

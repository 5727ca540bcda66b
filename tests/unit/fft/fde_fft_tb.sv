// Unit bench of the forward and inverse FFT, checked element by element against model vectors
module fde_fft_tb;
  import fde_pkg::*;

  localparam int W = WORD_BITS;
  localparam int STIMULUS_LIMIT = 1 << 15;
  localparam int EXPECT_LIMIT = 1 << 15;
  localparam int SEGMENT_LIMIT = 8;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 600;
  // Outputs still inside the register pipeline when a reset hits are lost.
  localparam int LOST_LIMIT = 40;

  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic busy = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // vectors
  logic [63:0] stimulus [STIMULUS_LIMIT];
  logic [39:0] expected [EXPECT_LIMIT];
  logic [31:0] counts [3 + SEGMENT_LIMIT];
  logic [27:0] twiddle [64];
  string       directory;
  string       unit_name;
  int          unit;

  // forward FFT
  logic                fft_in_valid = 1'b0;
  logic                fft_in_first = 1'b0;
  logic                fft_in_flush = 1'b0;
  logic signed [W-1:0] fft_in_re = '0;
  logic signed [W-1:0] fft_in_im = '0;
  logic                fft_out_valid;
  logic                fft_out_first;
  logic                fft_out_flush;
  logic signed [W-1:0] fft_out_re;
  logic signed [W-1:0] fft_out_im;
  logic                fft_table_enable = 1'b0;
  logic                fft_table_write = 1'b0;
  logic [5:0]          fft_table_address = '0;
  logic [27:0]         fft_table_wdata = '0;
  logic [27:0]         fft_table_rdata;

  fde_fft u_fft (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .busy          (busy),
    .in_valid      (fft_in_valid),
    .in_first      (fft_in_first),
    .in_flush      (fft_in_flush),
    .in_re         (fft_in_re),
    .in_im         (fft_in_im),
    .out_valid     (fft_out_valid),
    .out_first     (fft_out_first),
    .out_flush     (fft_out_flush),
    .out_re        (fft_out_re),
    .out_im        (fft_out_im),
    .table_enable  (fft_table_enable),
    .table_write   (fft_table_write),
    .table_address (fft_table_address),
    .table_wdata   (fft_table_wdata),
    .table_rdata   (fft_table_rdata)
  );

  // inverse FFT
  logic                ifft_in_valid = 1'b0;
  logic                ifft_in_first = 1'b0;
  logic                ifft_in_flush = 1'b0;
  logic signed [W-1:0] ifft_in_re = '0;
  logic signed [W-1:0] ifft_in_im = '0;
  logic                ifft_out_valid;
  logic                ifft_out_first;
  logic                ifft_out_flush;
  logic signed [W-1:0] ifft_out_re;
  logic signed [W-1:0] ifft_out_im;
  logic                ifft_table_enable = 1'b0;
  logic                ifft_table_write = 1'b0;
  logic [5:0]          ifft_table_address = '0;
  logic [27:0]         ifft_table_wdata = '0;
  logic [27:0]         ifft_table_rdata;

  fde_ifft u_ifft (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .busy          (busy),
    .in_valid      (ifft_in_valid),
    .in_first      (ifft_in_first),
    .in_flush      (ifft_in_flush),
    .in_re         (ifft_in_re),
    .in_im         (ifft_in_im),
    .out_valid     (ifft_out_valid),
    .out_first     (ifft_out_first),
    .out_flush     (ifft_out_flush),
    .out_re        (ifft_out_re),
    .out_im        (ifft_out_im),
    .table_enable  (ifft_table_enable),
    .table_write   (ifft_table_write),
    .table_address (ifft_table_address),
    .table_wdata   (ifft_table_wdata),
    .table_rdata   (ifft_table_rdata)
  );

  // observed stream
  logic                observed_valid;
  logic                observed_first;
  logic                observed_flush;
  logic signed [W-1:0] observed_re;
  logic signed [W-1:0] observed_im;

  assign observed_valid = (unit == 0) ? fft_out_valid : ifft_out_valid;
  assign observed_first = (unit == 0) ? fft_out_first : ifft_out_first;
  assign observed_flush = (unit == 0) ? fft_out_flush : ifft_out_flush;
  assign observed_re = (unit == 0) ? fft_out_re : ifft_out_re;
  assign observed_im = (unit == 0) ? fft_out_im : ifft_out_im;

  // checker
  int errors = 0;
  int checked = 0;
  int received = 0;
  int segment = 0;
  int segment_start = 0;
  int segment_end = 0;

  // The first output is element 0 of block 0, which can leave only with element 255.
  longint cycle = 0;
  longint first_input_cycle = -1;
  longint first_output_cycle = -1;

  always @(posedge core_clk) begin
    cycle++;
    if (!rst && first_input_cycle < 0 && (unit == 1 ? ifft_in_valid : fft_in_valid))
      first_input_cycle = cycle;
    if (!rst && first_output_cycle < 0 && observed_valid) begin
      first_output_cycle = cycle;
      $display("latency: first output %0d cycles after the first input", cycle - first_input_cycle);
    end
  end

  always @(posedge core_clk) begin
    if (!rst && observed_valid) begin
      if (received >= segment_end) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: unexpected output %0d (%0d, %0d)", received, observed_re, observed_im);
      end else begin
        logic [39:0]         entry;
        logic signed [W-1:0] expect_re;
        logic signed [W-1:0] expect_im;

        entry = expected[received];
        checked++;
        expect_re = W'($signed(entry[15:0]));
        expect_im = W'($signed(entry[31:16]));
        if (observed_re !== expect_re || observed_im !== expect_im
            || observed_first !== entry[33] || observed_flush !== entry[32]) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: output %0d (block %0d position %0d): got (%0d, %0d) first %b flush %b, expected (%0d, %0d) first %b flush %b",
                     received, (received - segment_start) / 256, (received - segment_start) % 256,
                     observed_re, observed_im, observed_first, observed_flush,
                     expect_re, expect_im, entry[33], entry[32]);
        end
      end
      received++;
    end
  end

  // Forward spectra go on to the inverse FFT in whole blocks, as the separator passes them on.
  logic [2*W+1:0] chain_queue [$];
  int             chain_remaining = 0;

  always @(posedge core_clk) begin
    if (rst)
      chain_queue.delete();
    else if (unit == 2 && fft_out_valid)
      chain_queue.push_back({fft_out_first, fft_out_flush, fft_out_im, fft_out_re});
  end

  always @(negedge core_clk) begin
    if (unit == 2) begin
      logic [2*W+1:0] element;

      if (rst)
        chain_remaining = 0;
      else if (chain_remaining == 0 && chain_queue.size() >= 256)
        chain_remaining = 256;
      if (chain_remaining > 0) begin
        element = chain_queue.pop_front();
        {ifft_in_first, ifft_in_flush, ifft_in_im, ifft_in_re} = element;
        ifft_in_valid = 1'b1;
        chain_remaining--;
      end else begin
        ifft_in_valid = 1'b0;
      end
    end
  end

  // table port
  task automatic table_access(input bit inverse, input bit write, input logic [5:0] address,
                              input logic [27:0] data);
    @(negedge core_clk);
    if (inverse) begin
      ifft_table_enable = 1'b1;
      ifft_table_write = write;
      ifft_table_address = address;
      ifft_table_wdata = data;
    end else begin
      fft_table_enable = 1'b1;
      fft_table_write = write;
      fft_table_address = address;
      fft_table_wdata = data;
    end
    @(negedge core_clk);
    fft_table_enable = 1'b0;
    ifft_table_enable = 1'b0;
  endtask

  // Reads every entry and checks that the data changes on the edge after the one that sampled the
  // request, so that it stands at the second edge.
  task automatic check_table(input bit inverse);
    logic [27:0] previous;
    logic [27:0] now;

    for (int i = 0; i < 64; i++) begin
      previous = inverse ? ifft_table_rdata : fft_table_rdata;
      table_access(inverse, 1'b0, 6'(i), 28'd0);
      now = inverse ? ifft_table_rdata : fft_table_rdata;
      if (now !== previous) begin
        errors++;
        $display("ERROR: table %0d entry %0d read data early", inverse, i);
      end
      @(negedge core_clk);
      now = inverse ? ifft_table_rdata : fft_table_rdata;
      if (now !== twiddle[i]) begin
        errors++;
        $display("ERROR: table %0d entry %0d reads %h, expected %h", inverse, i, now, twiddle[i]);
      end
    end
  endtask

  task automatic load_tables();
    for (int i = 0; i < 64; i++) begin
      table_access(1'b0, 1'b1, 6'(i), twiddle[i]);
      table_access(1'b1, 1'b1, 6'(i), twiddle[i]);
    end
    check_table(1'b0);
    check_table(1'b1);
  endtask

  // input driver
  task automatic drive_idle();
    if (unit == 1) begin
      ifft_in_valid = 1'b0;
    end else begin
      fft_in_valid = 1'b0;
    end
  endtask

  task automatic drive(input logic [63:0] entry);
    if (unit == 1) begin
      ifft_in_valid = 1'b1;
      ifft_in_first = entry[41];
      ifft_in_flush = entry[40];
      ifft_in_re = W'($signed(entry[15:0]));
      ifft_in_im = W'($signed(entry[31:16]));
    end else begin
      fft_in_valid = 1'b1;
      fft_in_first = entry[41];
      fft_in_flush = entry[40];
      fft_in_re = W'($signed(entry[15:0]));
      fft_in_im = W'($signed(entry[31:16]));
    end
  endtask

  task automatic close_segment(input bit final_segment);
    int count;
    int got;

    count = counts[3 + segment];
    got = received - segment_start;
    if (final_segment ? (got != count) : (got > count || got < count - LOST_LIMIT)) begin
      errors++;
      $display("ERROR: segment %0d gave %0d outputs, expected %0d", segment, got, count);
    end
    $display("segment %0d: %0d outputs checked of %0d", segment, got, count);
    segment_start += count;
    received = segment_start;
    segment++;
    if (!final_segment)
      segment_end = segment_start + counts[3 + segment];
  endtask

  // No control output may be unknown once the reset is through.
  always @(posedge core_clk) begin
    if (!rst && $isunknown({fft_out_valid, fft_out_first, fft_out_flush, fft_table_rdata,
                            ifft_out_valid, ifft_out_first, ifft_out_flush, ifft_table_rdata})) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: unknown control output at cycle %0d", cycle);
    end
  end

  initial begin
    int stimulus_count;
    int total;

    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "no +vectors=DIRECTORY");
    if (!$value$plusargs("unit=%s", unit_name))
      $fatal(1, "no +unit=fft|ifft|chain");
    case (unit_name)
      "fft":   unit = 0;
      "ifft":  unit = 1;
      "chain": unit = 2;
      default: $fatal(1, "unknown unit %s", unit_name);
    endcase

    $readmemh({directory, "/counts.hex"}, counts);
    stimulus_count = counts[0];
    if (counts[1] != W)
      $fatal(1, "vectors are for W = %0d, the package has %0d", counts[1], W);
    if (stimulus_count > STIMULUS_LIMIT || counts[2] > SEGMENT_LIMIT)
      $fatal(1, "vectors too long");
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    total = 0;
    for (int s = 0; s < counts[2]; s++)
      total += counts[3 + s];
    if (total > EXPECT_LIMIT)
      $fatal(1, "expected list too long");
    if (total > 0)
      $readmemh({directory, "/expect.hex"}, expected, 0, total - 1);
    $readmemh({directory, "/twiddle.hex"}, twiddle);
    segment_end = counts[3];

    repeat (RESET_CYCLES) @(negedge core_clk);
    rst = 1'b0;
    load_tables();

    @(negedge core_clk);
    busy = 1'b1;

    // Table writes while busy must change nothing.
    table_access(1'b0, 1'b1, 6'd5, 28'h5a5a5a5);
    table_access(1'b1, 1'b1, 6'd9, 28'ha5a5a5a);
    repeat (3) @(negedge core_clk);

    for (int i = 0; i < stimulus_count; i++) begin
      logic [63:0] entry;

      entry = stimulus[i];
      if (entry[42]) begin
        // core reset in the middle of a block
        drive_idle();
        rst = 1'b1;
        busy = 1'b0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        close_segment(1'b0);
        rst = 1'b0;
        @(negedge core_clk);
        busy = 1'b1;
      end
      for (int g = 0; g < int'(entry[63:48]); g++) begin
        drive_idle();
        @(negedge core_clk);
      end
      drive(entry);
      @(negedge core_clk);
    end
    drive_idle();

    repeat (DRAIN_CYCLES) @(negedge core_clk);
    close_segment(1'b1);
    busy = 1'b0;
    @(negedge core_clk);
    check_table(1'b0);
    check_table(1'b1);

    if (errors == 0)
      $display("PASS %s W=%0d: %0d outputs checked", unit_name, W, checked);
    else
      $display("FAIL %s W=%0d: %0d errors", unit_name, W, errors);
    $finish;
  end

endmodule

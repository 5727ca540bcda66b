// Shift test of every scan chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  // bits compared beyond the longest chain
  localparam int TAIL = 64;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs held quiet; scan_mode selects scan_clk at every clock root
  fde_slice dut (
    .core_clk        (1'b0),
    .mem_clk         (1'b0),
    .scan_clk        (scan_clk),
    .rxa_clk         (1'b0),
    .rxb_clk         (1'b0),
    .core_rst_n      (1'b0),
    .rxa_rst_n       (1'b0),
    .rxb_rst_n       (1'b0),
    .mem_rst_n       (1'b0),
    .rxa_data        (8'd0),
    .rxa_frame       (1'b0),
    .rxb_data        (8'd0),
    .rxb_frame       (1'b0),
    .out_sample      (),
    .out_valid       (),
    .out_block_start (),
    .cap_in_data     (256'd0),
    .cap_in_valid    (1'b0),
    .cap_out_data    (),
    .cap_out_valid   (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (10'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2) scan_clk = !scan_clk;

  // chain list
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  int    longest;

  task automatic read_chains(string path);
    int file;
    int index;
    int length;
    string clock;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chain list %s", path);
    while ($fscanf(file, "%d %s %d", index, clock, length) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || length < 1)
        $fatal(1, "chain list %s: bad line for chain %0d", path, index);
      seen[index] = 1'b1;
      chain_clock[index] = clock;
      chain_length[index] = length;
    end
    $fclose(file);
    foreach (seen[chain])
      if (!seen[chain])
        $fatal(1, "chain list %s has no chain %0d", path, chain);
  endtask

  // stimulus: 0011 0101, the chain's length as 16 bits, then a 16-bit LFSR seeded by the chain
  bit stimulus [CHAINS][];

  function automatic void build_stimulus(int chain, int cycles);
    logic [15:0] lfsr;
    logic [7:0]  opening;
    logic [15:0] marker;
    opening = 8'b0011_0101;
    marker = 16'(chain_length[chain]);
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1D35);
    stimulus[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < 8) begin
        stimulus[chain][cycle] = opening[7 - cycle];
      end else if (cycle < 24) begin
        stimulus[chain][cycle] = marker[15 - (cycle - 8)];
      end else begin
        stimulus[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // shift and compare
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];

  initial begin
    string chain_file;
    string report_file;
    int report;
    int cycles;
    int failed;
    int flops;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("report=%s", report_file))
      $fatal(1, "no +report=FILE");
    read_chains(chain_file);

    longest = 0;
    foreach (chain_length[chain])
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    cycles = longest + TAIL;
    foreach (chain_length[chain]) begin
      build_stimulus(chain, cycles);
      first_miss[chain] = -1;
    end

    // Every scan flop passes its bit on inverted at QN, so a chain of odd length returns its input
    // inverted. Inputs change and scan_out is sampled a quarter period before the rising edge. A chain
    // led by falling-edge flops then also moves each bit by one place a period.
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length[chain];
        if (cycle >= length) begin
          expected = stimulus[chain][cycle - length] ^ length[0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle - length;
          end
        end
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD_NS);
    end

    // report
    report = $fopen(report_file, "w");
    if (report == 0)
      $fatal(1, "cannot write the report %s", report_file);
    $fdisplay(report, "chain  clock      length  compared  mismatches  unknown  first miss  result");
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = (mismatches[chain] == 0) && (compared[chain] >= TAIL);
      failed += passed ? 0 : 1;
      flops += chain_length[chain];
      $fdisplay(report, "%s %s %6d %9d %11d %8d %11s  %s", pad($sformatf("%0d", chain), 6), pad(chain_clock[chain], 9),
                chain_length[chain], compared[chain], mismatches[chain], unknown[chain],
                first_miss[chain] < 0 ? "-" : $sformatf("%0d", first_miss[chain]), passed ? "pass" : "FAIL");
    end
    if (failed == 0)
      $fdisplay(report, "scan shift: PASS, %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else
      $fdisplay(report, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $fclose(report);

    if (failed != 0)
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

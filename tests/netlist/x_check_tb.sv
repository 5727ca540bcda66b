// Control outputs of a netlist from an unknown start, through a common reset, idle and register accesses
`timescale 1ns/1ps

module x_check_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real MEM_PERIOD_NS = 1.0;
  localparam real RX_PERIOD_NS = 2.222;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real ASSERT_NS = 20.05;
  localparam real RESET_NS = 12.0;
  localparam real IDLE_NS = 40.0;
  localparam real SAMPLE_NS = 0.1;
  localparam real ACK_TIMEOUT_NS = 60.0;

  localparam logic [9:0]  PILOT = 10'h002;
  localparam logic [9:0]  ID = 10'h00F;
  localparam logic [31:0] ID_VALUE = 32'h4644_0001;

  // clocks, each with a phase of its own
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.5;
    forever #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  end

  initial begin
    #0.2;
    forever #(MEM_PERIOD_NS / 2) mem_clk = !mem_clk;
  end

  initial begin
    #0.7;
    forever #(RX_PERIOD_NS / 2) rxa_clk = !rxa_clk;
  end

  initial begin
    #1.3;
    forever #(RX_PERIOD_NS / 2) rxb_clk = !rxb_clk;
  end

  always #(SCAN_PERIOD_NS / 2) scan_clk = !scan_clk;

  // pins
  logic        resets_n = 1'b1;
  // The capture bus valid stays unknown until the release, so the mem reset must mask it.
  logic        cap_in_valid = 1'bx;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         out_valid;
  wire         out_block_start;
  wire         cap_out_valid;

  fde_slice dut (
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .scan_clk        (scan_clk),
    .rxa_clk         (rxa_clk),
    .rxb_clk         (rxb_clk),
    .core_rst_n      (resets_n),
    .rxa_rst_n       (resets_n),
    .rxb_rst_n       (resets_n),
    .mem_rst_n       (resets_n),
    .rxa_data        (8'd0),
    .rxa_frame       (1'b0),
    .rxb_data        (8'd0),
    .rxb_frame       (1'b0),
    .out_sample      (),
    .out_valid       (out_valid),
    .out_block_start (out_block_start),
    .cap_in_data     (256'd0),
    .cap_in_valid    (cap_in_valid),
    .cap_out_data    (),
    .cap_out_valid   (cap_out_valid),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  // findings
  int    errors = 0;
  string findings [$];

  task automatic finding(string text);
    errors++;
    if (findings.size() < 20)
      findings.push_back($sformatf("%0.3f ns: %s", $realtime, text));
  endtask

  // edges counted from the resets' assertion and release
  logic asserted = 1'b0;
  logic released = 1'b0;
  int   core_edges = 0;
  int   core_edges_released = 0;
  int   mem_edges = 0;
  int   mem_edges_released = 0;
  int   core_checks = 0;
  int   mem_checks = 0;
  logic [3:0] before_reset;

  // Outputs are read a moment after each edge. From the third edge after assertion up to the second
  // after release the domain is in reset, and its outputs must be low. Later they must be known, and
  // the valids stay low because no traffic comes in.
  always @(posedge core_clk) begin
    if (asserted) begin
      core_edges++;
      if (released)
        core_edges_released++;
      if (core_edges >= 3) begin
        #(SAMPLE_NS);
        core_checks++;
        if ($isunknown({out_valid, out_block_start, reg_ack}))
          finding($sformatf("core edge %0d: out_valid %b, out_block_start %b, reg_ack %b", core_edges, out_valid,
                            out_block_start, reg_ack));
        else if (out_valid || out_block_start)
          finding($sformatf("core edge %0d: output valid with no input", core_edges));
        else if (core_edges_released <= 2 && reg_ack)
          finding($sformatf("core edge %0d: reg_ack high in reset", core_edges));
      end
    end
  end

  always @(posedge mem_clk) begin
    if (asserted) begin
      mem_edges++;
      if (released)
        mem_edges_released++;
      if (mem_edges >= 3) begin
        #(SAMPLE_NS);
        mem_checks++;
        if ($isunknown(cap_out_valid))
          finding($sformatf("mem edge %0d: cap_out_valid %b", mem_edges, cap_out_valid));
        else if (cap_out_valid)
          finding($sformatf("mem edge %0d: cap_out_valid high with no input", mem_edges));
      end
    end
  end

  // four-phase register access
  task automatic access(bit write, logic [9:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    real started;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    #2.0;
    reg_req = 1'b1;
    started = $realtime;
    while (reg_ack !== 1'b1 && $realtime - started < ACK_TIMEOUT_NS)
      @(posedge core_clk);
    if (reg_ack !== 1'b1)
      finding($sformatf("no reg_ack for address 0x%03h", address));
    #(SAMPLE_NS);
    rdata = reg_rdata;
    reg_req = 1'b0;
    started = $realtime;
    while (reg_ack !== 1'b0 && $realtime - started < ACK_TIMEOUT_NS)
      @(posedge core_clk);
    if (reg_ack !== 1'b0)
      finding($sformatf("reg_ack stayed high for address 0x%03h", address));
    #2.0;
  endtask

  initial begin
    string report_file;
    string netlist;
    int report;
    logic [31:0] value;

    if (!$value$plusargs("report=%s", report_file))
      $fatal(1, "no +report=FILE");
    if (!$value$plusargs("netlist=%s", netlist))
      netlist = "netlist";

    #(ASSERT_NS);
    before_reset = {out_valid, out_block_start, cap_out_valid, reg_ack};
    resets_n = 1'b0;
    asserted = 1'b1;
    #(RESET_NS);
    resets_n = 1'b1;
    released = 1'b1;
    cap_in_valid = 1'b0;
    #(IDLE_NS);

    access(1'b0, ID, 32'd0, value);
    if (value !== ID_VALUE)
      finding($sformatf("ID read 0x%08h", value));
    access(1'b1, PILOT, 32'h0000_5A3C, value);
    access(1'b0, PILOT, 32'd0, value);
    if (value !== 32'h0000_5A3C)
      finding($sformatf("PILOT read back 0x%08h", value));
    #(IDLE_NS);

    report = $fopen(report_file, "w");
    if (report == 0)
      $fatal(1, "cannot write the report %s", report_file);
    $fdisplay(report, "netlist: %s", netlist);
    $fdisplay(report, "before reset: out_valid %b, out_block_start %b, cap_out_valid %b, reg_ack %b",
              before_reset[3], before_reset[2], before_reset[1], before_reset[0]);
    $fdisplay(report, "checked: %0d core_clk edges (out_valid, out_block_start, reg_ack), %0d mem_clk edges (cap_out_valid)",
              core_checks, mem_checks);
    foreach (findings[index])
      $fdisplay(report, "%s", findings[index]);
    if (errors == 0 && core_checks > 0 && mem_checks > 0)
      $fdisplay(report, "x check: PASS, %s", netlist);
    else
      $fdisplay(report, "x check: FAIL, %s, %0d findings", netlist, errors);
    $fclose(report);

    if (errors != 0)
      $error("%0d findings on %s", errors, netlist);
    $finish;
  end

endmodule

// Register port bench: four-phase handshake, register map, sticky bits, tables, and core reset around a request
module tb_regport;

  logic        core_clk;
  logic        core_rst_n;
  logic        core_rst;
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        busy;
  logic        armed;
  logic        start_request;
  logic        stop_request;
  logic        lock_a;
  logic        lock_b;
  logic        overflow_a;
  logic        overflow_b;
  logic        record_error;
  logic        paired;
  logic [7:0]  pair_offset;
  logic [15:0] first_frame;
  logic [15:0] block_count;
  logic [15:0] estimate_phase;
  logic [15:0] estimate_slope;
  logic [7:0]  pilot1;
  logic [7:0]  pilot2;
  logic [15:0] span_inv;
  logic [2:0]  gain_shift;
  logic [14:0] delay_limit;
  logic        fft_table_enable;
  logic        ifft_table_enable;
  logic        calibration_table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_wdata;
  logic [27:0] fft_table_rdata;
  logic [27:0] ifft_table_rdata;
  logic [63:0] calibration_table_rdata;

  fde_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  fde_regport u_regport (
    .core_clk                 (core_clk),
    .rst                      (core_rst),
    .scan_en                  (1'b0),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack),
    .reg_rdata                (reg_rdata),
    .busy                     (busy),
    .armed                    (armed),
    .start_request            (start_request),
    .stop_request             (stop_request),
    .lock_a                   (lock_a),
    .lock_b                   (lock_b),
    .overflow_a               (overflow_a),
    .overflow_b               (overflow_b),
    .record_error             (record_error),
    .paired                   (paired),
    .pair_offset              (pair_offset),
    .first_frame              (first_frame),
    .block_count              (block_count),
    .estimate_phase           (estimate_phase),
    .estimate_slope           (estimate_slope),
    .pilot1                   (pilot1),
    .pilot2                   (pilot2),
    .span_inv                 (span_inv),
    .gain_shift               (gain_shift),
    .delay_limit              (delay_limit),
    .fft_table_enable         (fft_table_enable),
    .ifft_table_enable        (ifft_table_enable),
    .calibration_table_enable (calibration_table_enable),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_wdata              (table_wdata),
    .fft_table_rdata          (fft_table_rdata),
    .ifft_table_rdata         (ifft_table_rdata),
    .calibration_table_rdata  (calibration_table_rdata)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(string message);
    $display("[%0t] ERROR %s", $time, message);
    errors++;
  endtask

  initial begin
    core_clk = 1'b0;
    forever #500 core_clk = !core_clk;
  end

  // table owners: enable sampled on one edge, registered read data usable on the second edge after it
  logic [27:0] fft_table [64];
  logic [27:0] ifft_table [64];
  logic [63:0] calibration_table [256];
  logic [27:0] fft_read_stage;
  logic [27:0] ifft_read_stage;
  logic [63:0] calibration_read_stage;
  int          table_enables_while_busy = 0;

  always @(posedge core_clk) begin
    if ((fft_table_enable || ifft_table_enable || calibration_table_enable) && busy)
      table_enables_while_busy++;
    if (fft_table_enable) begin
      if (table_write)
        fft_table[table_address[5:0]] <= table_wdata[27:0];
      else
        fft_read_stage <= fft_table[table_address[5:0]];
    end
    if (ifft_table_enable) begin
      if (table_write)
        ifft_table[table_address[5:0]] <= table_wdata[27:0];
      else
        ifft_read_stage <= ifft_table[table_address[5:0]];
    end
    if (calibration_table_enable) begin
      if (table_write)
        calibration_table[table_address] <= table_wdata;
      else
        calibration_read_stage <= calibration_table[table_address];
    end
    fft_table_rdata <= fft_read_stage;
    ifft_table_rdata <= ifft_read_stage;
    calibration_table_rdata <= calibration_read_stage;
  end

  // record control stand-in
  int start_pulses = 0;
  int stop_pulses = 0;

  always @(posedge core_clk) begin
    if (start_request)
      start_pulses++;
    if (stop_request)
      stop_pulses++;
  end

  // four-phase master, asynchronous to core_clk
  bit immediate = 1'b0;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (!immediate)
      #(100 + int'($urandom_range(2000)));
    immediate = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      #(300 + int'($urandom_range(700)));
      waited++;
    end
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %h", address));
    result = reg_rdata;
    #(int'($urandom_range(1500)));
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack && waited < 200) begin
      #(300 + int'($urandom_range(700)));
      waited++;
    end
    if (reg_ack)
      fail($sformatf("acknowledge stuck after address %h", address));
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_read(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected)
      fail($sformatf("%s: address %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic pulse_core_reset(int width_ps);
    core_rst_n = 1'b0;
    #(width_ps);
    core_rst_n = 1'b1;
  endtask

  logic [31:0] value;
  logic [31:0] row_word0;
  logic [31:0] row_word1;
  logic [63:0] model_row;
  int          pulses_before;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 1'b0;
    armed = 1'b0;
    lock_a = 1'b0;
    lock_b = 1'b1;
    overflow_a = 1'b0;
    overflow_b = 1'b0;
    record_error = 1'b0;
    paired = 1'b1;
    pair_offset = 8'hfd;
    first_frame = 16'd1234;
    block_count = 16'd77;
    estimate_phase = 16'hbeef;
    estimate_slope = 16'hff80;
    core_rst_n = 1'b0;
    #(20000 + int'($urandom_range(1000)));
    core_rst_n = 1'b1;

    // reset values and read-only registers
    check_read(10'h00f, 32'h4644_0001, "ID");
    check_read(10'h000, 32'd0, "CTRL");
    check_read(10'h001, 32'h0000_0084, "STATUS");
    check_read(10'h002, 32'h0000_6040, "PILOT");
    check_read(10'h003, 32'd2048, "SPAN_INV");
    check_read(10'h004, 32'd3, "LOOP");
    check_read(10'h005, 32'd4096, "DELAY_LIMIT");
    check_read(10'h008, 32'h0000_beef, "PHASE");
    check_read(10'h009, 32'h0000_ff80, "SLOPE");
    check_read(10'h00a, 32'h0000_00fd, "PAIR_OFFSET");
    check_read(10'h00b, 32'd1234, "FIRST_FRAME");
    check_read(10'h00c, 32'd77, "BLOCK_COUNT");
    check_read(10'h006, 32'd0, "unlisted");
    check_read(10'h0ff, 32'd0, "unlisted");
    check_read(10'h1c0, 32'd0, "unlisted");

    // control registers keep their fields only
    write_register(10'h002, 32'hffff_2a15);
    write_register(10'h003, 32'hffff_0ccd);
    write_register(10'h004, 32'hffff_fff5);
    write_register(10'h005, 32'hffff_ffff);
    write_register(10'h006, 32'hffff_ffff);
    check_read(10'h002, 32'h0000_2a15, "PILOT");
    check_read(10'h003, 32'h0000_0ccd, "SPAN_INV");
    check_read(10'h004, 32'd5, "LOOP");
    check_read(10'h005, 32'h0000_7fff, "DELAY_LIMIT");
    check_read(10'h006, 32'd0, "unlisted after write");
    if (pilot1 != 8'h15 || pilot2 != 8'h2a || span_inv != 16'h0ccd || gain_shift != 3'd5 || delay_limit != 15'h7fff)
      fail("control outputs differ from the registers");

    // twiddle tables and calibration rows
    for (int entry = 0; entry < 64; entry++) begin
      write_register(10'h100 + 10'(entry), 32'(entry * 32'h0123457 + 5) & 32'h0fff_ffff);
      write_register(10'h140 + 10'(entry), 32'(entry * 32'h0765433 + 9) & 32'h0fff_ffff);
    end
    for (int entry = 0; entry < 64; entry++) begin
      check_read(10'h100 + 10'(entry), 32'(entry * 32'h0123457 + 5) & 32'h0fff_ffff, "FFT twiddle");
      check_read(10'h140 + 10'(entry), 32'(entry * 32'h0765433 + 9) & 32'h0fff_ffff, "IFFT twiddle");
    end
    for (int row = 0; row < 129; row += 8) begin
      row_word0 = $urandom();
      row_word1 = $urandom();
      write_register(10'h200 + 10'(2 * row), row_word0);
      write_register(10'h201 + 10'(2 * row), row_word1);
      if (calibration_table[row] !== {row_word1, row_word0})
        fail($sformatf("calibration row %0d holds %h", row, calibration_table[row]));
      check_read(10'h200 + 10'(2 * row), row_word0, "calibration word 0");
      check_read(10'h201 + 10'(2 * row), row_word1, "calibration word 1");
    end

    // Word 1 before word 0: the row takes the word staged last, and word 0 alone writes nothing.
    model_row = calibration_table[5];
    write_register(10'h200 + 10'(2 * 9), 32'h1111_0000);
    write_register(10'h201 + 10'(2 * 5), 32'h2222_0005);
    if (calibration_table[5] !== {32'h2222_0005, 32'h1111_0000})
      fail("row written with word 1 did not take the staged word");
    write_register(10'h200 + 10'(2 * 5), 32'h3333_0005);
    check_read(10'h200 + 10'(2 * 5), 32'h1111_0000, "word 0 alone");
    check_read(10'h201 + 10'(2 * 5), 32'h2222_0005, "word 1 after word 0 alone");

    // record start and stop
    write_register(10'h000, 32'd1);
    if (start_pulses != 1)
      fail("CTRL write of 1 when idle gave no start");
    busy = 1'b1;
    armed = 1'b1;
    check_read(10'h000, 32'd1, "CTRL while armed");
    write_register(10'h000, 32'd1);
    if (start_pulses != 1)
      fail("CTRL write of 1 while busy started again");

    // tables while busy: the handshake completes, nothing moves, table_error is set
    write_register(10'h100 + 10'd3, 32'h0aaa_aaaa);
    write_register(10'h201 + 10'(2 * 16), 32'hdead_beef);
    check_read(10'h140 + 10'd3, 32'd0, "IFFT twiddle while busy");
    check_read(10'h200 + 10'(2 * 16), 32'd0, "calibration while busy");
    if (table_enables_while_busy != 0)
      fail("table enable while busy");
    if (fft_table[3] !== (32'(3 * 32'h0123457 + 5) & 32'h0fff_ffff))
      fail("twiddle written while busy");
    check_read(10'h001, 32'h0000_00a5, "STATUS with table_error");
    write_register(10'h000, 32'd0);
    if (stop_pulses != 1)
      fail("CTRL write of 0 gave no stop");
    armed = 1'b0;
    busy = 1'b0;

    // sticky bits and their clearing
    @(negedge core_clk);
    overflow_a = 1'b1;
    @(negedge core_clk);
    overflow_a = 1'b0;
    overflow_b = 1'b1;
    record_error = 1'b1;
    @(negedge core_clk);
    overflow_b = 1'b0;
    record_error = 1'b0;
    check_read(10'h001, 32'h0000_00fc, "STATUS sticky");
    write_register(10'h001, 32'h0000_0028);
    check_read(10'h001, 32'h0000_00d4, "STATUS after clearing bits 3 and 5");

    // A set in the clearing cycle wins.
    fork
      write_register(10'h001, 32'h0000_0050);
      begin
        wait (u_regport.state == u_regport.PORT_DECODE);
        record_error = 1'b1;
        @(posedge core_clk);
        #1;
        record_error = 1'b0;
      end
    join
    check_read(10'h001, 32'h0000_00c4, "STATUS after a set during the clear");
    write_register(10'h001, 32'h0000_0078);
    check_read(10'h001, 32'h0000_0084, "STATUS cleared");

    // Core reset during a handshake with the request held high across it: never executed.
    reg_write = 1'b1;
    reg_addr = 10'h003;
    reg_wdata = 32'h0000_1357;
    #1000;
    reg_req = 1'b1;
    #(1500 + int'($urandom_range(1000)));
    pulse_core_reset(10000);
    #50000;
    if (reg_ack)
      fail("request held across a core reset was acknowledged");
    reg_req = 1'b0;
    #5000;
    check_read(10'h003, 32'd2048, "SPAN_INV after a core reset with a held request");
    check_read(10'h002, 32'h0000_6040, "PILOT back to its reset value");

    // Core reset while acknowledge is high: acknowledge drops and the port is ready again.
    fork
      begin
        reg_write = 1'b1;
        reg_addr = 10'h004;
        reg_wdata = 32'd6;
        #700;
        reg_req = 1'b1;
        wait (reg_ack);
        #(int'($urandom_range(900)));
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        #1;
        if (reg_ack)
          fail("acknowledge high from the third edge of a core reset");
        #10000;
        core_rst_n = 1'b1;
        #3000;
        if (reg_ack)
          fail("acknowledge high after a core reset");
        reg_req = 1'b0;
      end
    join
    #3000;
    check_read(10'h004, 32'd3, "LOOP after a core reset");

    // An access presented in the first cycle after the reset ends.
    for (int phase = 0; phase < 1000; phase += 250) begin
      @(posedge core_clk);
      #(phase);
      core_rst_n = 1'b0;
      #10000;
      core_rst_n = 1'b1;
      immediate = 1'b1;
      write_register(10'h005, 32'(100 + phase));
      check_read(10'h005, 32'(100 + phase), "DELAY_LIMIT right after a core reset");
    end

    $display("tb_regport seed=%0d: %0d start and %0d stop pulses", seed, start_pulses, stop_pulses);
    if (errors != 0)
      $fatal(1, "FAIL tb_regport: %0d errors", errors);
    $display("PASS tb_regport");
    $finish;
  end

endmodule

// Self-checking top-level testbench of fde_slice against the reference model's vectors
`timescale 1ns/1ps

module fde_tb;

  localparam int MAX_EXPECT = 1 << 18;
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_BLOCKS = 4096;
  localparam int BLOCK_SAMPLES = 192;

  // Both bands lock on their frame 3, within a period of each other, so band A's frame 4 is the
  // first to complete with both locked.
  localparam int FIRST_PAIRED_FRAME = 4;

  // register map
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] PILOT = 10'h002;
  localparam logic [9:0] SPAN_INV = 10'h003;
  localparam logic [9:0] LOOP = 10'h004;
  localparam logic [9:0] DELAY_LIMIT = 10'h005;
  localparam logic [9:0] PHASE = 10'h008;
  localparam logic [9:0] SLOPE = 10'h009;
  localparam logic [9:0] PAIR_OFFSET = 10'h00A;
  localparam logic [9:0] FIRST_FRAME = 10'h00B;
  localparam logic [9:0] BLOCK_COUNT = 10'h00C;
  localparam logic [9:0] CLIP_COUNT = 10'h00D;
  localparam logic [9:0] ID = 10'h00F;
  localparam logic [9:0] TWIDDLE_FFT = 10'h100;
  localparam logic [9:0] TWIDDLE_IFFT = 10'h140;
  localparam logic [9:0] CAL = 10'h200;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int LOCK_A = 1;
  localparam int LOCK_B = 2;
  localparam int OVERFLOW_A = 3;
  localparam int OVERFLOW_B = 4;
  localparam int TABLE_ERROR = 5;
  localparam int RECORD_ERROR = 6;
  localparam int PAIRED = 7;
  localparam int SPECTRUM_CLIP = 8;
  localparam int OUTPUT_CLIP = 9;
  localparam logic [31:0] CLIP_BITS = 32'h0000_0300;

  // out_sample values that the limit of the word maps to
  localparam logic [11:0] OUTPUT_HIGH = 12'h7FE;
  localparam logic [11:0] OUTPUT_LOW = 12'h800;

  localparam string CASE_FOLDER = "tests/cases/";

  // ports
  logic         core_clk;
  logic         mem_clk;
  logic         scan_clk;
  logic         rxa_clk;
  logic         rxb_clk;
  logic         core_rst_n;
  logic         rxa_rst_n;
  logic         rxb_rst_n;
  logic         mem_rst_n;
  logic [7:0]   rxa_data;
  logic         rxa_frame;
  logic [7:0]   rxb_data;
  logic         rxb_frame;
  logic [11:0]  out_sample;
  logic         out_valid;
  logic         out_block_start;
  logic [255:0] cap_in_data;
  logic         cap_in_valid;
  logic [255:0] cap_out_data;
  logic         cap_out_valid;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // the clocks that the core and the capture bus run on, scan_clk in scan mode
  logic         core_root;
  logic         bus_clock;

  assign core_root = scan_mode ? scan_clk : core_clk;
  assign bus_clock = scan_mode ? scan_clk : mem_clk;

  fde_slice dut (
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .scan_clk        (scan_clk),
    .rxa_clk         (rxa_clk),
    .rxb_clk         (rxb_clk),
    .core_rst_n      (core_rst_n),
    .rxa_rst_n       (rxa_rst_n),
    .rxb_rst_n       (rxb_rst_n),
    .mem_rst_n       (mem_rst_n),
    .rxa_data        (rxa_data),
    .rxa_frame       (rxa_frame),
    .rxb_data        (rxb_data),
    .rxb_frame       (rxb_frame),
    .out_sample      (out_sample),
    .out_valid       (out_valid),
    .out_block_start (out_block_start),
    .cap_in_data     (cap_in_data),
    .cap_in_valid    (cap_in_valid),
    .cap_out_data    (cap_out_data),
    .cap_out_valid   (cap_out_valid),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  fde_tb_band band_a (
    .clk   (rxa_clk),
    .data  (rxa_data),
    .frame (rxa_frame)
  );

  fde_tb_band band_b (
    .clk   (rxb_clk),
    .data  (rxb_data),
    .frame (rxb_frame)
  );

  fde_tb_capture capture (
    .mem_clk       (bus_clock),
    .mem_rst_n     (mem_rst_n),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid)
  );

  // run settings
  string test_name;
  real   core_period;
  real   mem_period;
  real   rx_period;
  real   scan_period;
  real   root_period;
  bit    clocks_on;
  int    errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0.3f ns: %s", $realtime, message);
  endtask

  function automatic string hex32(logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  // mem_clk runs slightly fast and off phase so that its edges drift past core_clk
  initial begin
    real start;
    longint edge_number;
    mem_clk = 1'b0;
    wait (clocks_on);
    start = $realtime + 0.3137;
    edge_number = 0;
    forever begin
      real next;
      next = start + real'(edge_number) * mem_period / 2.0;
      if (next > $realtime)
        #(next - $realtime);
      mem_clk = !edge_number[0];
      edge_number++;
    end
  end

  // scan_clk only in scan mode, with its rising edges well clear of core_clk's
  initial begin
    scan_clk = 1'b0;
    wait (clocks_on);
    if (scan_mode) begin
      #2.25;
      forever begin
        scan_clk = 1'b1;
        #(scan_period / 2.0);
        scan_clk = 1'b0;
        #(scan_period / 2.0);
      end
    end
  end

  // core reset as the logic sees it: two synchronizer edges, then reset from the third
  logic core_sync_first;
  logic core_sync_second;
  bit   core_in_reset;
  bit   core_known;

  initial begin
    core_sync_first = 1'b0;
    core_sync_second = 1'b0;
    core_in_reset = 1'b0;
    core_known = 1'b0;
  end

  always @(posedge core_root) begin
    core_in_reset = core_sync_second;
    if (core_in_reset)
      core_known = 1'b1;
    core_sync_second = core_sync_first;
    core_sync_first = !core_rst_n;
  end

  // output capture of the current record
  logic [11:0] seen_samples [0:MAX_EXPECT-1];
  realtime     seen_times [0:MAX_EXPECT-1];
  realtime     block_times [0:MAX_BLOCKS-1];
  int          seen_count;
  int          blocks_seen;
  int          valid_in_block;
  bit          accept_outputs;
  int          protocol_errors;
  logic [11:0] held_sample;
  bit          held_known;

  initial begin
    seen_count = 0;
    blocks_seen = 0;
    valid_in_block = 0;
    accept_outputs = 1'b0;
    protocol_errors = 0;
    held_known = 1'b0;
  end

  task automatic clear_outputs();
    seen_count = 0;
    blocks_seen = 0;
    valid_in_block = 0;
  endtask

  task automatic protocol_error(string message);
    protocol_errors++;
    if (protocol_errors <= 10)
      fail(message);
    else
      errors++;
  endtask

  // out_sample holds the last sample while out_valid is low. A core reset may load it with a
  // sample that never shows, so the held value is known again only from the next sample.
  always @(negedge core_root) begin
    if (core_rst_n !== 1'b1 || core_in_reset) begin
      held_known = 1'b0;
    end else if (out_valid === 1'b1) begin
      held_sample = out_sample;
      held_known = 1'b1;
    end else if (held_known && out_sample !== held_sample) begin
      protocol_error($sformatf("out_sample changed from %h to %h while out_valid was low", held_sample, out_sample));
      held_sample = out_sample;
    end
  end

  // output port, judged half a cycle after each edge
  always @(negedge core_root) begin
    if (core_known && core_in_reset) begin
      accept_outputs = 1'b0;
      if (out_valid !== 1'b0 || out_block_start !== 1'b0)
        protocol_error($sformatf("out_valid %b, out_block_start %b while core reset is in effect", out_valid,
                                 out_block_start));
      if (reg_ack !== 1'b0)
        protocol_error($sformatf("reg_ack is %b while core reset is in effect", reg_ack));
    end else if (core_known) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        protocol_error($sformatf("out_valid is %b", out_valid));
      if (out_block_start !== 1'b0 && out_block_start !== 1'b1)
        protocol_error($sformatf("out_block_start is %b", out_block_start));
      if (out_block_start === 1'b1 && out_valid !== 1'b1)
        protocol_error("out_block_start without out_valid");

      if (out_valid === 1'b1 && !accept_outputs)
        protocol_error($sformatf("out_valid outside a record (sample %h)", out_sample));

      if (out_valid === 1'b1 && accept_outputs) begin
        if (out_block_start === 1'b1) begin
          if (blocks_seen > 0 && valid_in_block != BLOCK_SAMPLES)
            protocol_error($sformatf("block %0d had %0d valid samples", blocks_seen - 1, valid_in_block));
          if (blocks_seen < MAX_BLOCKS)
            block_times[blocks_seen] = $realtime;
          blocks_seen++;
          valid_in_block = 0;
        end
        if (blocks_seen == 0) begin
          protocol_error("out_valid before the first out_block_start of the record");
        end else begin
          valid_in_block++;
          if (valid_in_block > BLOCK_SAMPLES)
            protocol_error($sformatf("block %0d has more than %0d valid samples", blocks_seen - 1, BLOCK_SAMPLES));
        end
        if (seen_count < MAX_EXPECT) begin
          seen_samples[seen_count] = out_sample;
          seen_times[seen_count] = $realtime;
        end
        seen_count++;
      end
    end
  end

  // register port handshake rules
  bit request_acknowledged;

  initial begin
    request_acknowledged = 1'b0;
  end

  always @(posedge reg_req) begin
    request_acknowledged = 1'b0;
  end

  always @(posedge reg_ack) begin
    if (core_known && !core_in_reset) begin
      if (reg_req !== 1'b1)
        protocol_error("reg_ack rose without reg_req");
      if (request_acknowledged)
        protocol_error("reg_ack rose twice for one request");
    end
    request_acknowledged = 1'b1;
  end

  always @(negedge reg_ack) begin
    if (core_known && !core_in_reset && reg_req !== 1'b0)
      protocol_error("reg_ack fell while reg_req was still high");
  end

  // register master, asynchronous four-phase, one process that the tests hand each access to
  logic        tick;
  event        master_request;
  event        master_done;
  bit          master_write;
  logic [9:0]  master_address;
  logic [31:0] master_wdata;
  real         master_timeout;
  logic [31:0] master_rdata;
  bit          master_acknowledged;
  int          accesses;
  int          timed_accesses;
  real         access_time_sum;
  real         access_time_max;

  initial begin
    tick = 1'b0;
    forever
      #5.0 tick = !tick;
  end

  task automatic wait_ack(logic level, real timeout_ns, output bit seen);
    real limit;
    limit = $realtime + timeout_ns;
    while (reg_ack !== level && $realtime < limit)
      @(reg_ack or tick);
    seen = reg_ack === level;
  endtask

  initial begin
    forever begin
      bit      released;
      realtime request_time;
      @(master_request);
      accesses++;
      master_rdata = 'x;
      reg_write = master_write;
      reg_addr = master_address;
      reg_wdata = master_wdata;
      #0.2;
      reg_req = 1'b1;
      request_time = $realtime;
      wait_ack(1'b1, master_timeout, master_acknowledged);
      if (master_acknowledged) begin
        timed_accesses++;
        access_time_sum += $realtime - request_time;
        if ($realtime - request_time > access_time_max)
          access_time_max = $realtime - request_time;
      end
      #0.1;
      if (master_acknowledged)
        master_rdata = reg_rdata;
      reg_req = 1'b0;

      // read data holds until reg_ack falls, which is at least two core_clk edges away
      #(1.5 * core_period);
      if (master_acknowledged && !master_write && reg_ack === 1'b1 && reg_rdata !== master_rdata)
        fail($sformatf("reg_rdata of the read of 0x%03h changed from %s to %s while reg_ack was high",
                       master_address, hex32(master_rdata), hex32(reg_rdata)));

      if (master_acknowledged) begin
        wait_ack(1'b0, master_timeout, released);
        if (!released)
          fail($sformatf("reg_ack stayed high after reg_req fell (address 0x%03h)", master_address));
      end
      #0.1;
      -> master_done;
    end
  end

  task automatic reg_transfer(bit write, logic [9:0] address, logic [31:0] wdata, real timeout_ns,
                              output logic [31:0] rdata, output bit acknowledged);
    master_write = write;
    master_address = address;
    master_wdata = wdata;
    master_timeout = timeout_ns;
    -> master_request;
    @(master_done);
    rdata = master_rdata;
    acknowledged = master_acknowledged;
  endtask

  task automatic reg_write32(logic [9:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit acknowledged;
    reg_transfer(1'b1, address, value, 200.0, unused, acknowledged);
    if (!acknowledged)
      fail($sformatf("no reg_ack for the write of %s to 0x%03h", hex32(value), address));
  endtask

  task automatic reg_read32(logic [9:0] address, output logic [31:0] value);
    bit acknowledged;
    reg_transfer(1'b0, address, '0, 200.0, value, acknowledged);
    if (!acknowledged)
      fail($sformatf("no reg_ack for the read of 0x%03h", address));
  endtask

  task automatic check_register(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads %s, expected %s", what, address, hex32(value), hex32(expected)));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read32(STATUS, value);
  endtask

  // STATUS polling until (STATUS & mask) == match
  task automatic poll_status(logic [31:0] mask, logic [31:0] match, real timeout_ns, string what,
                             output logic [31:0] value);
    real limit;
    limit = $realtime + timeout_ns;
    read_status(value);
    while ((value & mask) !== match && $realtime < limit)
      read_status(value);
    if ((value & mask) !== match)
      fail($sformatf("%s: STATUS %s after %0.0f ns", what, hex32(value), timeout_ns));
  endtask

  // Reference vectors of one case. Each array is one digit wider than its values and filled
  // beforehand with a value no line can hold, so that a short file shows.
  logic [35:0] meta [0:7];
  logic [47:0] config_words [0:MAX_CONFIG-1];
  logic [15:0] expect_samples [0:MAX_EXPECT-1];
  logic [35:0] estimates [0:255];
  logic [35:0] clip_expect [0:2];
  string case_name;
  int    case_frames;
  int    first_candidate;
  int    candidates;
  int    case_blocks;
  int    config_count;
  int    candidate_samples;

  // CLIP_COUNT that the model's first blocks of a candidate give: kept samples at the limit, and blocks with one
  function automatic logic [31:0] model_clip_count(int index, int blocks);
    int samples;
    int clipped_blocks;
    samples = 0;
    clipped_blocks = 0;
    for (int block = 0; block < blocks; block++) begin
      bit clipped;
      clipped = 1'b0;
      for (int m = 0; m < BLOCK_SAMPLES; m++) begin
        logic [11:0] value;
        value = expect_samples[index * candidate_samples + block * BLOCK_SAMPLES + m][11:0];
        if (value == OUTPUT_HIGH || value == OUTPUT_LOW) begin
          samples++;
          clipped = 1'b1;
        end
      end
      if (clipped)
        clipped_blocks++;
    end
    if (samples > 16'hFFFF)
      samples = 16'hFFFF;
    if (clipped_blocks > 16'hFFFF)
      clipped_blocks = 16'hFFFF;
    return {16'(clipped_blocks), 16'(samples)};
  endfunction

  task automatic load_case(string name);
    string folder;
    bit    complete_a;
    bit    complete_b;
    folder = {CASE_FOLDER, name, "/"};
    case_name = name;
    candidates = 0;
    case_blocks = 0;
    config_count = 0;
    candidate_samples = 0;
    for (int i = 0; i < 8; i++)
      meta[i] = 36'hF_0000_0000;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[7][35:32] != 4'h0) begin
      fail({"case ", name, ": meta.hex is missing or short"});
      return;
    end
    case_frames = meta[0];
    first_candidate = meta[1];
    candidates = meta[2];
    case_blocks = meta[3];
    config_count = meta[4];
    candidate_samples = meta[5];
    if (candidate_samples != BLOCK_SAMPLES * case_blocks || candidates < 1 || candidates > 256 || config_count < 1
        || config_count > MAX_CONFIG || candidates * candidate_samples > MAX_EXPECT || case_frames < 1
        || 8 * case_frames > (1 << 16)) begin
      fail($sformatf("case %s: meta.hex does not fit the bench (NF %0d, NC %0d, NB %0d, NW %0d, samples %0d)",
                     name, case_frames, candidates, case_blocks, config_count, candidate_samples));
      candidates = 0;
      config_count = 0;
      return;
    end

    for (int i = 0; i < config_count; i++)
      config_words[i] = 48'hF000_0000_0000;
    for (int i = 0; i < candidates * candidate_samples; i++)
      expect_samples[i] = 16'hF000;
    for (int i = 0; i < candidates; i++)
      estimates[i] = 36'hF_0000_0000;
    $readmemh({folder, "config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "expect.hex"}, expect_samples, 0, candidates * candidate_samples - 1);
    $readmemh({folder, "estimate.hex"}, estimates, 0, candidates - 1);
    band_a.load({folder, "band_a.hex"}, 8 * case_frames, complete_a);
    band_b.load({folder, "band_b.hex"}, 8 * case_frames, complete_b);
    if (config_words[config_count - 1][47:42] != 6'd0)
      fail({"case ", name, ": config.hex is short"});
    if (expect_samples[candidates * candidate_samples - 1][15:12] != 4'h0)
      fail({"case ", name, ": expect.hex is short"});
    if (estimates[candidates - 1][35:32] != 4'h0)
      fail({"case ", name, ": estimate.hex is short"});
    if (!complete_a || !complete_b)
      fail({"case ", name, ": band_a.hex or band_b.hex is short"});

    // saturation status of the whole record, which must agree with the model's own output samples
    for (int i = 0; i < 3; i++)
      clip_expect[i] = 36'hF_0000_0000;
    $readmemh({folder, "clip.hex"}, clip_expect);
    if (clip_expect[2][35:32] != 4'h0)
      fail({"case ", name, ": clip.hex is missing or short"});
    else if (clip_expect[0][35:1] != '0 || clip_expect[1][35:1] != '0)
      fail({"case ", name, ": clip.hex gives a sticky bit other than 0 or 1"});
    else if (model_clip_count(0, case_blocks) !== clip_expect[2][31:0])
      fail($sformatf("case %s: clip.hex gives CLIP_COUNT %s, the model's output samples %s", name,
                     hex32(clip_expect[2][31:0]), hex32(model_clip_count(0, case_blocks))));
    $display("case %s: %0d frames, candidates F0 %0d to %0d, %0d blocks, %0d register writes",
             name, case_frames, first_candidate, first_candidate + candidates - 1, case_blocks, config_count);
  endtask

  // table words as the configurations of this run left them
  logic [31:0] table_words [10'h100:10'h3FF];
  bit          table_known [10'h100:10'h3FF];

  task automatic config_write(logic [47:0] word);
    reg_write32(word[41:32], word[31:0]);
    if (word[41:32] >= 10'h100) begin
      table_words[word[41:32]] = word[31:0];
      table_known[word[41:32]] = 1'b1;
    end
  endtask

  function automatic bit table_differs(logic [47:0] word);
    return !table_known[word[41:32]] || table_words[word[41:32]] !== word[31:0];
  endfunction

  // The configuration's own register writes; control_only leaves the tables as they are.
  task automatic apply_config(bit control_only);
    for (int i = 0; i < config_count; i++) begin
      logic [47:0] word;
      word = config_words[i];
      if (word[47:42] != 6'd0) begin
        fail($sformatf("case %s: config.hex line %0d is missing or not an address", case_name, i + 1));
        return;
      end
      if (!control_only || word[41:32] < 10'h100)
        config_write(word);
    end
  endtask

  // Writes the control registers, and only the table words that differ from what an earlier configuration
  // of this run wrote, so it must follow apply_config in the same run. A calibration row is written whole,
  // word 0 and then word 1, because word 1 takes word 0 from the staging register.
  task automatic apply_changed_config();
    int i;
    int writes;
    i = 0;
    writes = 0;
    while (i < config_count) begin
      logic [47:0] word;
      word = config_words[i];
      if (word[47:42] != 6'd0) begin
        fail($sformatf("case %s: config.hex line %0d is missing or not an address", case_name, i + 1));
        return;
      end
      if (word[41:32] >= CAL && !word[32] && i + 1 < config_count
          && config_words[i + 1][41:32] == (word[41:32] | 10'h001)) begin
        if (table_differs(word) || table_differs(config_words[i + 1])) begin
          config_write(word);
          config_write(config_words[i + 1]);
          writes += 2;
        end
        i += 2;
      end else begin
        if (word[41:32] < 10'h100 || table_differs(word)) begin
          config_write(word);
          writes++;
        end
        i++;
      end
    end
    $display("case %s: %0d of %0d register writes, the other table words already hold their values", case_name,
             writes, config_count);
  endtask

  // value a table address holds after the configuration, if the configuration writes it
  function automatic bit configured_value(logic [9:0] address, output logic [31:0] value);
    bit found;
    found = 1'b0;
    value = '0;
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][41:32] == address) begin
        value = config_words[i][31:0];
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // record state
  int  candidate;
  int  first_frame;
  int  pair_offset;
  int  expected_first_frame;

  // Clip bits read set during the record, which must still be set at its end; whether the bench cleared
  // them during the record; whether the end-of-record check leaves them set for the next step.
  logic [1:0] clip_seen;
  bit         clip_cleared;
  bit         keep_clip_bits;

  initial begin
    expected_first_frame = FIRST_PAIRED_FRAME;
    clip_seen = 2'b00;
    clip_cleared = 1'b0;
    keep_clip_bits = 1'b0;
  end

  function automatic string edge_kind(bit falling);
    if (falling)
      return "falling";
    return "rising";
  endfunction

  // Start of frame 0 on both bands: band A on its first edge of the given kind after now,
  // band B on the edge of its kind nearest to band A's plus the skew (positive: band B later).
  task automatic start_frames(bit a_falling, bit b_falling, real skew_ns);
    longint edge_a;
    longint edge_b;
    real    start;
    start = $realtime + 2.0 * rx_period + 5.0 * rx_period * band_b.lead_frames;
    edge_a = band_a.edge_at_or_after(start, a_falling);
    edge_b = band_b.edge_nearest(band_a.edge_time(edge_a) + skew_ns, b_falling);
    band_a.start_at(edge_a);
    band_b.start_at(edge_b);
    $display("frames start: band A at %0.3f ns on a %s edge, band B at %0.3f ns on a %s edge (skew %0.3f ns)",
             band_a.edge_time(edge_a), edge_kind(a_falling), band_b.edge_time(edge_b), edge_kind(b_falling),
             band_b.edge_time(edge_b) - band_a.edge_time(edge_a));
  endtask

  // Moves band B's clock later, while both bands are idle, so that the nearest edges give the skew.
  task automatic align_skew(bit a_falling, bit b_falling, real skew_ns);
    longint edge_a;
    longint edge_b;
    real    start;
    real    shift;
    start = $realtime + 2.0 * rx_period;
    edge_a = band_a.edge_at_or_after(start, a_falling);
    edge_b = band_b.edge_nearest(band_a.edge_time(edge_a) + skew_ns, b_falling);
    shift = band_a.edge_time(edge_a) + skew_ns - band_b.edge_time(edge_b);
    while (shift < 0.0)
      shift = shift + rx_period;
    if (shift > 0.02 && shift < rx_period - 0.02)
      band_b.stretch(shift);
  endtask

  task automatic stop_frames();
    band_a.stop_after_frame();
    band_b.stop_after_frame();
    while (!band_a.idle() || !band_b.idle())
      #(rx_period);
    #(3.0 * rx_period);
  endtask

  task automatic arm_record();
    logic [31:0] status;
    read_status(status);
    if (status[BUSY] !== 1'b0)
      fail($sformatf("arming: slice still busy, STATUS %s", hex32(status)));
    if (status[RECORD_ERROR:OVERFLOW_A] !== 4'b0000)
      fail($sformatf("arming: sticky error bits set before the record, STATUS %s", hex32(status)));
    clear_outputs();
    candidate = -1;
    first_frame = -1;
    pair_offset = 0;
    clip_seen = 2'b00;
    clip_cleared = 1'b0;
    accept_outputs = 1'b1;
    reg_write32(CTRL, 32'h1);
    read_status(status);
    if (status !== 32'h1 << BUSY)
      fail($sformatf("arming: STATUS %s with idle lanes, only busy expected", hex32(status)));
    check_register(CTRL, 32'h1, "CTRL after the start");
    check_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT cleared by the start");
    check_register(CLIP_COUNT, 32'h0, "CLIP_COUNT cleared by the start");
    check_register(PHASE, 32'h0, "PHASE cleared by the start");
    check_register(SLOPE, 32'h0, "SLOPE cleared by the start");
    check_register(FIRST_FRAME, 32'h0, "FIRST_FRAME cleared by the start");
    check_register(PAIR_OFFSET, 32'h0, "PAIR_OFFSET cleared by the start");
  endtask

  task automatic wait_paired();
    logic [31:0] status;
    logic [31:0] value;
    poll_status(32'h1 << PAIRED, 32'h1 << PAIRED, 3000.0, "waiting for the bands to pair", status);
    if (status[PAIRED] !== 1'b1)
      return;
    reg_read32(FIRST_FRAME, value);
    first_frame = value[15:0];
    if (value[31:16] !== 16'h0)
      fail($sformatf("FIRST_FRAME reads %s, bits 31:16 set", hex32(value)));
    reg_read32(PAIR_OFFSET, value);
    pair_offset = $signed(value[7:0]);
    if (value[31:8] !== 24'h0)
      fail($sformatf("PAIR_OFFSET reads %s, bits 31:8 set", hex32(value)));
    if (pair_offset < -5 || pair_offset > 5)
      fail($sformatf("PAIR_OFFSET %0d is outside +/-5 core cycles", pair_offset));
    if (first_frame >= first_candidate && first_frame < first_candidate + candidates)
      candidate = first_frame - first_candidate;
    else
      fail($sformatf("FIRST_FRAME %0d is outside the model's candidates %0d to %0d", first_frame,
                     first_candidate, first_candidate + candidates - 1));
    if (first_frame != expected_first_frame)
      fail($sformatf("FIRST_FRAME %0d, expected band A's frame %0d, the first to complete after both bands locked",
                     first_frame, expected_first_frame));
    $display("paired: FIRST_FRAME %0d, PAIR_OFFSET %0d", first_frame, pair_offset);
  endtask

  task automatic wait_blocks(int count);
    logic [31:0] value;
    int reached;
    real limit;
    limit = $realtime + 1500.0 + 300.0 * count;
    reg_read32(BLOCK_COUNT, value);
    while (value[15:0] < count && $realtime < limit)
      reg_read32(BLOCK_COUNT, value);
    reached = value[15:0];
    if (reached < count)
      fail($sformatf("BLOCK_COUNT %0d after waiting for %0d blocks", reached, count));
  endtask

  // stop once BLOCK_COUNT reaches the count, then wait out the flush
  task automatic stop_record(int count, output int started);
    logic [31:0] value;
    wait_blocks(count);
    reg_write32(CTRL, 32'h0);
    reg_read32(BLOCK_COUNT, value);
    started = value[15:0];
    if (started != count)
      fail($sformatf("BLOCK_COUNT %0d after the stop, expected %0d", started, count));
  endtask

  task automatic wait_idle(real timeout_ns);
    logic [31:0] status;
    poll_status(32'h1 << BUSY, 32'h0, timeout_ns, "waiting for the flush to end", status);
    #400.0;
  endtask

  // compare the record's output with the model
  task automatic check_outputs(int started, string what);
    int mismatches;
    int expected_count;
    expected_count = BLOCK_SAMPLES * started;
    if (seen_count != expected_count)
      fail($sformatf("%s: %0d output samples for BLOCK_COUNT %0d, expected %0d", what, seen_count, started,
                     expected_count));
    if (blocks_seen != started)
      fail($sformatf("%s: %0d out_block_start pulses for BLOCK_COUNT %0d", what, blocks_seen, started));
    if (blocks_seen > 0 && valid_in_block != BLOCK_SAMPLES)
      fail($sformatf("%s: last block had %0d valid samples", what, valid_in_block));
    if (started > case_blocks)
      fail($sformatf("%s: BLOCK_COUNT %0d beyond the model's %0d blocks", what, started, case_blocks));
    if (candidate < 0) begin
      fail($sformatf("%s: no candidate to compare the output with", what));
      return;
    end

    mismatches = 0;
    for (int i = 0; i < seen_count && i < candidate_samples && i < MAX_EXPECT; i++) begin
      logic [11:0] expected;
      expected = expect_samples[candidate * candidate_samples + i][11:0];
      if (seen_samples[i] !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: output %0d (block %0d, sample %0d) at %0.3f ns is %h, expected %h", what, i,
                         i / BLOCK_SAMPLES, i % BLOCK_SAMPLES, seen_times[i], seen_samples[i], expected));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d output samples differ from the model", what, mismatches, seen_count));
    else
      $display("%s: %0d output samples in %0d blocks match the model (candidate F0 %0d)", what, seen_count,
               blocks_seen, first_candidate + candidate);
    check_clip_status(started, what);
  endtask

  // Saturation status at the end of a record. A whole record must give clip.hex. A record cut short must
  // give the count of its own blocks' samples, and only bits that the whole record sets.
  task automatic check_clip_status(int started, string what);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] expected_count;
    logic [1:0]  bits;
    logic [1:0]  record_bits;
    reg_read32(CLIP_COUNT, count);
    read_status(status);
    bits = status[OUTPUT_CLIP:SPECTRUM_CLIP];
    record_bits = {clip_expect[1][0], clip_expect[0][0]};
    expected_count = model_clip_count(candidate, started);
    if (count !== expected_count)
      fail($sformatf("%s: CLIP_COUNT %s for %0d blocks, the model gives %s", what, hex32(count), started,
                     hex32(expected_count)));
    if (started == case_blocks && !clip_cleared) begin
      if (bits !== record_bits)
        fail($sformatf("%s: STATUS %s, the model gives spectrum_clip %0d and output_clip %0d", what, hex32(status),
                       record_bits[0], record_bits[1]));
    end else begin
      if ((bits & ~record_bits) != 2'b00)
        fail($sformatf("%s: STATUS %s sets a clip bit that the model's whole record leaves clear", what,
                       hex32(status)));
      if (expected_count[15:0] != 16'd0 && bits[1] !== 1'b1)
        fail($sformatf("%s: STATUS %s, output_clip clear with %0d kept samples at the limit", what, hex32(status),
                       expected_count[15:0]));
    end
    if ((bits & clip_seen) !== clip_seen)
      fail($sformatf("%s: STATUS %s lost clip bits %b that were set during the record", what, hex32(status),
                     clip_seen));
    if (expected_count != 32'h0 || record_bits != 2'b00)
      $display("%s: CLIP_COUNT %s, spectrum_clip %0d, output_clip %0d", what, hex32(count), bits[0], bits[1]);

    // clear both for the next record; nothing can set them while idle
    if (!keep_clip_bits && bits != 2'b00) begin
      reg_write32(STATUS, CLIP_BITS);
      read_status(status);
      if ((status & CLIP_BITS) != 32'h0)
        fail($sformatf("%s: STATUS %s after writing ones to both clip bits while idle", what, hex32(status)));
    end
  endtask

  task automatic check_estimates(string what);
    logic [31:0] phase;
    logic [31:0] slope;
    logic [31:0] expected;
    if (candidate < 0)
      return;
    expected = estimates[candidate][31:0];
    reg_read32(PHASE, phase);
    reg_read32(SLOPE, slope);
    if (phase !== {16'h0, expected[31:16]} || slope !== {16'h0, expected[15:0]})
      fail($sformatf("%s: PHASE %s SLOPE %s, expected PHASE 0x%04h SLOPE 0x%04h", what, hex32(phase), hex32(slope),
                     expected[31:16], expected[15:0]));
    else
      $display("%s: PHASE 0x%04h SLOPE 0x%04h match the model", what, phase[15:0], slope[15:0]);
  endtask

  // After a record: idle, no sticky bit, both locks off since nothing is armed, still paired.
  task automatic check_clean_status(string what);
    logic [31:0] status;
    read_status(status);
    if (keep_clip_bits)
      status = status & ~CLIP_BITS;
    if (status !== 32'h1 << PAIRED)
      fail($sformatf("%s: STATUS %s after the record, expected %s", what, hex32(status), hex32(32'h1 << PAIRED)));
    check_register(CTRL, 32'h0, {what, ": CTRL after the record"});
  endtask

  // Rate over the blocks whose output is paced by the input: the last two are pushed out by the flush.
  task automatic report_rate(string figure);
    int last;
    real elapsed;
    real rate;
    last = blocks_seen - 3;
    if (last < 12) begin
      fail($sformatf("%s: only %0d whole blocks between out_block_start pulses, at least 12 needed", figure, last));
      return;
    end
    elapsed = block_times[last] - block_times[0];
    rate = real'(BLOCK_SAMPLES * last) / elapsed * 1000.0;
    $display("%s: %0d blocks in %0.3f ns", figure, last, elapsed);
    $display("FIGURE %s %0.3f", figure, rate);

    // the streaming window, for the activity that power analysis takes from the workload
    if (figure == "output_msps") begin
      $display("FIGURE stream_start_ns %0.3f", block_times[0]);
      $display("FIGURE stream_end_ns %0.3f", block_times[last]);
    end
  endtask

  // From the centre of a block's last input UI at the pins to its out_block_start edge. Only blocks
  // pushed out by input blocks count, since the flush pushes out the last two.
  task automatic report_latency();
    real first;
    real shortest;
    real longest;
    if (candidate < 0 || blocks_seen < 3)
      return;
    first = 0.0;
    shortest = 0.0;
    longest = 0.0;
    for (int block = 0; block < blocks_seen - 2; block++) begin
      longint last_edge;
      real latency;
      last_edge = band_a.start_edge + 10 * (longint'(first_frame) + 24 * block + 31) + 9;
      latency = block_times[block] - core_period / 2.0 - band_a.edge_time(last_edge);
      if (block == 0) begin
        first = latency;
        shortest = latency;
        longest = latency;
      end
      if (latency < shortest)
        shortest = latency;
      if (latency > longest)
        longest = latency;
    end
    $display("block latency: last input sample at the pins to out_block_start, %0.1f ns for block 0, %0.1f to %0.1f ns",
             first, shortest, longest);
  endtask

  // one whole record of the loaded case: arm, frames, stop after the model's blocks, flush, compare
  task automatic full_record(string what, bit a_falling, bit b_falling, real skew_ns, int stop_blocks);
    int started;
    arm_record();
    start_frames(a_falling, b_falling, skew_ns);
    wait_paired();
    stop_record(stop_blocks, started);
    wait_idle(6000.0);
    check_outputs(started, what);
    if (stop_blocks == case_blocks)
      check_estimates(what);
    check_clean_status(what);
    accept_outputs = 1'b0;
    stop_frames();
  endtask

  // resets at a quarter cycle after an edge of their own clock, so that edge counts are exact
  task automatic core_reset_assert();
    @(posedge core_root);
    #(root_period / 4.0);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_root);
    #(root_period / 4.0);
    core_rst_n = 1'b1;
  endtask

  // the shortest pulse allowed, 10 ns rounded up to whole cycles so that it ends at the phase it began
  task automatic core_reset_minimum();
    int cycles;
    core_reset_assert();
    cycles = int'($ceil(10.0 / core_period - 0.001));
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic rx_reset_pulse(bit band_is_b, real width_ns);
    if (band_is_b) begin
      @(posedge rxb_clk);
      #(rx_period / 4.0);
      rxb_rst_n = 1'b0;
      #(width_ns);
      rxb_rst_n = 1'b1;
    end else begin
      @(posedge rxa_clk);
      #(rx_period / 4.0);
      rxa_rst_n = 1'b0;
      #(width_ns);
      rxa_rst_n = 1'b1;
    end
  endtask

  // register writes and read-back of everything the port holds
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] twiddle_fft [0:63];
    logic [31:0] twiddle_ifft [0:63];
    logic [63:0] rows [0:255];
    logic [31:0] staged;
    bit          acknowledged;
    int          row_list [$];

    // reset values
    check_register(CTRL, 32'h0, "reset value");
    check_register(STATUS, 32'h0, "reset value");
    check_register(PILOT, 32'h0000_6040, "reset value");
    check_register(SPAN_INV, 32'h0000_0800, "reset value");
    check_register(LOOP, 32'h0000_0003, "reset value");
    check_register(DELAY_LIMIT, 32'h0000_1000, "reset value");
    check_register(PHASE, 32'h0, "reset value");
    check_register(SLOPE, 32'h0, "reset value");
    check_register(PAIR_OFFSET, 32'h0, "reset value");
    check_register(FIRST_FRAME, 32'h0, "reset value");
    check_register(BLOCK_COUNT, 32'h0, "reset value");
    check_register(CLIP_COUNT, 32'h0, "reset value");
    check_register(ID, 32'h4644_0001, "reset value");

    // unlisted addresses read zero and ignore writes
    begin
      logic [9:0] unlisted [8];
      unlisted = '{10'h006, 10'h007, 10'h00E, 10'h01D, 10'h010, 10'h0FF, 10'h180, 10'h1FF};
      foreach (unlisted[i]) begin
        check_register(unlisted[i], 32'h0, "unlisted address");
        reg_write32(unlisted[i], 32'hFFFF_FFFF);
        check_register(unlisted[i], 32'h0, "unlisted address after a write");
      end
    end

    // read-write fields
    begin
      logic [9:0]  address [4];
      logic [31:0] mask [4];
      logic [31:0] reset_value [4];
      logic [31:0] patterns [4];
      address = '{PILOT, SPAN_INV, LOOP, DELAY_LIMIT};
      mask = '{32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_0007, 32'h0000_7FFF};
      reset_value = '{32'h0000_6040, 32'h0000_0800, 32'h0000_0003, 32'h0000_1000};
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      foreach (patterns[p]) begin
        foreach (address[i])
          reg_write32(address[i], patterns[p] ^ (32'h0101_0101 * i));
        foreach (address[i])
          check_register(address[i], (patterns[p] ^ (32'h0101_0101 * i)) & mask[i], "read-write field");
      end
      foreach (address[i]) begin
        reg_write32(address[i], reset_value[i]);
        check_register(address[i], reset_value[i], "restored field");
      end
    end

    // read-only registers ignore writes, STATUS its live bits
    begin
      logic [9:0]  address [8];
      logic [31:0] expected [8];
      address = '{PHASE, SLOPE, PAIR_OFFSET, FIRST_FRAME, BLOCK_COUNT, CLIP_COUNT, ID, STATUS};
      expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h4644_0001, 32'h0};
      foreach (address[i]) begin
        reg_write32(address[i], 32'hFFFF_FF87);
        check_register(address[i], expected[i], "read-only register after a write");
      end
      reg_write32(CTRL, 32'hFFFF_FFFE);
      check_register(CTRL, 32'h0, "CTRL with only reserved bits written");
    end

    // twiddle tables
    for (int i = 0; i < 64; i++) begin
      twiddle_fft[i] = $urandom;
      twiddle_ifft[i] = $urandom;
      reg_write32(TWIDDLE_FFT + 10'(i), twiddle_fft[i]);
      reg_write32(TWIDDLE_IFFT + 10'(i), twiddle_ifft[i]);
    end
    for (int i = 0; i < 64; i++) begin
      check_register(TWIDDLE_FFT + 10'(i), twiddle_fft[i] & 32'h0FFF_FFFF, "FFT twiddle read-back");
      check_register(TWIDDLE_IFFT + 10'(i), twiddle_ifft[i] & 32'h0FFF_FFFF, "IFFT twiddle read-back");
    end

    // Calibration rows, even rows word 0 first, odd rows word 1 first. Word 1 writes the row with
    // whatever word 0 was staged last, so an odd row takes the previous row's word 0.
    for (int row = 0; row <= 128; row++)
      row_list.push_back(row);
    row_list.push_back(129);
    row_list.push_back(200);
    row_list.push_back(255);
    staged = 'x;
    foreach (row_list[i]) begin
      int row;
      logic [31:0] low;
      logic [31:0] high;
      row = row_list[i];
      low = $urandom;
      high = $urandom;
      if (row % 2 == 0 || i == 0) begin
        reg_write32(CAL + 10'(2 * row), low);
        staged = low;
        reg_write32(CAL + 10'(2 * row + 1), high);
        rows[row] = {high, staged};
      end else begin
        reg_write32(CAL + 10'(2 * row + 1), high);
        rows[row] = {high, staged};
        reg_write32(CAL + 10'(2 * row), low);
        staged = low;
      end
    end
    foreach (row_list[i]) begin
      int row;
      row = row_list[i];
      check_register(CAL + 10'(2 * row), rows[row][31:0], $sformatf("calibration row %0d word 0", row));
      check_register(CAL + 10'(2 * row + 1), rows[row][63:32], $sformatf("calibration row %0d word 1", row));
    end

    // table accesses while running: the handshake completes, nothing changes, table_error is set
    reg_write32(CTRL, 32'h1);
    check_register(CTRL, 32'h1, "CTRL while armed");
    read_status(value);
    if (value !== 32'h1 << BUSY)
      fail($sformatf("STATUS %s while armed with idle lanes, only busy expected", hex32(value)));
    reg_write32(TWIDDLE_FFT + 10'd5, ~twiddle_fft[5]);
    read_status(value);
    if (value[TABLE_ERROR] !== 1'b1)
      fail($sformatf("STATUS %s after a twiddle write while busy, table_error expected", hex32(value)));
    reg_write32(STATUS, 32'h0000_0058);
    read_status(value);
    if (value[TABLE_ERROR] !== 1'b1)
      fail($sformatf("STATUS %s: table_error cleared by a write of 0 to its bit", hex32(value)));
    reg_write32(STATUS, 32'h0000_0020);
    read_status(value);
    if (value[TABLE_ERROR] !== 1'b0)
      fail($sformatf("STATUS %s: table_error not cleared by a write of 1", hex32(value)));
    check_register(CAL + 10'd7, 32'h0, "calibration read while busy");
    check_register(TWIDDLE_IFFT + 10'd9, 32'h0, "twiddle read while busy");
    reg_write32(CAL + 10'd20, 32'h1234_5678);
    reg_write32(CAL + 10'd21, 32'h9ABC_DEF0);
    reg_write32(TWIDDLE_IFFT + 10'd9, ~twiddle_ifft[9]);
    read_status(value);
    if (value !== (32'h1 << TABLE_ERROR | 32'h1 << BUSY))
      fail($sformatf("STATUS %s after table accesses while busy", hex32(value)));

    // A stop before pairing flushes with no block. The tables are the port's again from the first read
    // that shows busy low, so writes straight after it must all land.
    reg_write32(CTRL, 32'h0);
    poll_status(32'h1 << BUSY, 32'h0, 6000.0, "waiting for the flush of a record that never paired", value);
    reg_write32(CAL + 10'd41, 32'h0F0F_0F0F);
    rows[20] = {32'h0F0F_0F0F, staged};
    for (int row = 50; row < 58; row++) begin
      rows[row] = {$urandom, $urandom};
      reg_write32(CAL + 10'(2 * row), rows[row][31:0]);
      reg_write32(CAL + 10'(2 * row + 1), rows[row][63:32]);
    end
    for (int i = 20; i < 24; i++) begin
      twiddle_fft[i] = $urandom;
      twiddle_ifft[i] = $urandom;
      reg_write32(TWIDDLE_FFT + 10'(i), twiddle_fft[i]);
      reg_write32(TWIDDLE_IFFT + 10'(i), twiddle_ifft[i]);
    end
    #400.0;
    check_register(CTRL, 32'h0, "CTRL after the stop");
    check_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a record that never paired");
    check_register(TWIDDLE_FFT + 10'd5, twiddle_fft[5] & 32'h0FFF_FFFF, "FFT twiddle after a refused write");
    check_register(TWIDDLE_IFFT + 10'd9, twiddle_ifft[9] & 32'h0FFF_FFFF, "IFFT twiddle after a refused write");
    check_register(CAL + 10'd20, rows[10][31:0], "calibration row 10 word 0 after a refused write");
    check_register(CAL + 10'd21, rows[10][63:32], "calibration row 10 word 1 after a refused write");
    read_status(value);
    if (value !== 32'h1 << TABLE_ERROR)
      fail($sformatf("STATUS %s after the record, only table_error expected", hex32(value)));
    reg_write32(STATUS, 32'hFFFF_FFFF);
    check_register(STATUS, 32'h0, "STATUS after clearing every sticky bit");

    // A core clock at a third of its rate reads fewer words than either band writes, so both FIFOs
    // must drop words. The receivers write whether or not a record is armed.
    begin
      real nominal;
      nominal = core_period;
      core_period = 3.0 * nominal;
      #600.0;
      core_period = nominal;
      #(10.0 * nominal);
      read_status(value);
      if (value !== (32'h1 << OVERFLOW_A | 32'h1 << OVERFLOW_B))
        fail($sformatf("STATUS %s after the core clock ran slower than the forwarded clocks, both overflows expected",
                       hex32(value)));
      reg_write32(STATUS, 32'h1 << OVERFLOW_A);
      check_register(STATUS, 32'h1 << OVERFLOW_B, "STATUS after clearing overflow_a");
      reg_write32(STATUS, 32'h1 << OVERFLOW_B);
      #200.0;
      check_register(STATUS, 32'h0, "STATUS after clearing overflow_b, with the core clock at its rate again");
    end

    // the refused word-0 write left the staging register alone, and every write after the flush landed
    check_register(CAL + 10'd40, staged, "row 20 word 0 staged before the refused write");
    check_register(CAL + 10'd41, 32'h0F0F_0F0F, "row 20 word 1");
    for (int row = 50; row < 58; row++) begin
      check_register(CAL + 10'(2 * row), rows[row][31:0], "calibration word 0 written as the flush ended");
      check_register(CAL + 10'(2 * row + 1), rows[row][63:32], "calibration word 1 written as the flush ended");
    end
    for (int i = 20; i < 24; i++) begin
      check_register(TWIDDLE_FFT + 10'(i), twiddle_fft[i] & 32'h0FFF_FFFF, "FFT twiddle written as the flush ended");
      check_register(TWIDDLE_IFFT + 10'(i), twiddle_ifft[i] & 32'h0FFF_FFFF,
                     "IFFT twiddle written as the flush ended");
    end

    // A request raised during a core reset and held high across its release is never executed.
    core_reset_assert();
    #(5.0 * core_period);
    reg_write = 1'b1;
    reg_addr = PILOT;
    reg_wdata = 32'h0000_2010;
    #0.2;
    reg_req = 1'b1;
    #(5.0 * core_period);
    core_reset_release();
    wait_ack(1'b1, 100.0, acknowledged);
    reg_req = 1'b0;
    if (acknowledged) begin
      fail("reg_ack for a request held high across a core reset");
      wait_ack(1'b0, 100.0, acknowledged);
    end
    #(5.0 * core_period);
    check_register(PILOT, 32'h0000_6040, "PILOT after a request held across a core reset");

    // The staging register is 0 after a core reset.
    reg_write32(CAL + 10'd61, 32'h7777_1111);
    check_register(CAL + 10'd60, 32'h0, "row 30 word 0 written from the staging register after a core reset");
    check_register(CAL + 10'd61, 32'h7777_1111, "row 30 word 1 after a core reset");
    rows[30] = {32'h7777_1111, 32'h0};

    // A request that rises between the release and the second edge is either executed or held off
    // until reg_req falls and rises again.
    core_reset_minimum();
    #0.1;
    reg_write = 1'b1;
    reg_addr = LOOP;
    reg_wdata = 32'h0000_0006;
    #0.1;
    reg_req = 1'b1;
    wait_ack(1'b1, 100.0, acknowledged);
    #0.1;
    reg_req = 1'b0;
    if (acknowledged) begin
      wait_ack(1'b0, 100.0, acknowledged);
      check_register(LOOP, 32'h0000_0006, "LOOP after an acknowledged request raised before the second edge");
    end else begin
      #(5.0 * core_period);
      check_register(LOOP, 32'h0000_0003, "LOOP after a held-off request raised before the second edge");
    end

    // tables survive a core reset
    for (int i = 0; i < 64; i += 9) begin
      check_register(TWIDDLE_FFT + 10'(i), twiddle_fft[i] & 32'h0FFF_FFFF, "FFT twiddle after core resets");
      check_register(TWIDDLE_IFFT + 10'(i), twiddle_ifft[i] & 32'h0FFF_FFFF, "IFFT twiddle after core resets");
    end
    foreach (row_list[i]) begin
      int row;
      row = row_list[i];
      if (i % 16 == 3) begin
        check_register(CAL + 10'(2 * row), rows[row][31:0], "calibration word 0 after core resets");
        check_register(CAL + 10'(2 * row + 1), rows[row][63:32], "calibration word 1 after core resets");
      end
    end
    check_register(ID, 32'h4644_0001, "ID after core resets");
  endtask

  // reset values after a core reset, other than what the test wrote since
  task automatic check_core_reset_values(string what);
    check_register(CTRL, 32'h0, what);
    check_register(STATUS, 32'h0, what);
    check_register(PILOT, 32'h0000_6040, what);
    check_register(SPAN_INV, 32'h0000_0800, what);
    check_register(DELAY_LIMIT, 32'h0000_1000, what);
    check_register(PHASE, 32'h0, what);
    check_register(SLOPE, 32'h0, what);
    check_register(PAIR_OFFSET, 32'h0, what);
    check_register(FIRST_FRAME, 32'h0, what);
    check_register(BLOCK_COUNT, 32'h0, what);
    check_register(CLIP_COUNT, 32'h0, what);
  endtask

  // wait until the record is emitting, somewhere inside an output block
  task automatic wait_mid_output(int block);
    real limit;
    limit = $realtime + 6000.0;
    while (blocks_seen < block + 1 && $realtime < limit)
      @(negedge core_clk);
    if (blocks_seen < block + 1)
      fail($sformatf("no output block %0d to reset in", block));
    repeat (40)
      @(negedge core_clk);
  endtask

  task automatic test_reset_core();
    bit acknowledged;

    load_case("workload");
    apply_config(1'b0);

    // core reset in mid-record, with the outputs running
    arm_record();
    start_frames(1'b0, 1'b0, 0.3);
    wait_paired();
    wait_blocks(3);
    wait_mid_output(0);
    core_reset_minimum();

    // A request first sampled on the third edge after the release is taken.
    @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    reg_write = 1'b1;
    reg_addr = LOOP;
    reg_wdata = 32'h0000_0005;
    #(core_period / 2.0 - 0.1);
    reg_req = 1'b1;
    wait_ack(1'b1, 100.0, acknowledged);
    #0.1;
    reg_req = 1'b0;
    if (!acknowledged)
      fail("no reg_ack for a request first sampled on the third core_clk edge after the reset");
    wait_ack(1'b0, 100.0, acknowledged);
    check_register(LOOP, 32'h0000_0005, "LOOP written on the third edge after a core reset");

    // the interrupted record: what came out before the reset is a prefix of the model's output
    if (seen_count > candidate_samples)
      fail($sformatf("interrupted record: %0d output samples", seen_count));
    if (seen_count == 0)
      fail("interrupted record: no output before the core reset");
    check_prefix("record cut by a core reset");
    check_core_reset_values("after a core reset in mid-record");

    // no stale word and no false overflow while the lanes keep running
    #2000.0;
    check_register(STATUS, 32'h0, "STATUS with lanes running after a core reset");
    stop_frames();
    check_register(STATUS, 32'h0, "STATUS after the lanes went idle");

    // a core reset in a pause of the output, while every stage waits for the next block
    apply_config(1'b1);
    arm_record();
    start_frames(1'b0, 1'b0, 0.1);
    wait_paired();
    wait_blocks(3);
    wait_output_pause();
    core_reset_minimum();
    check_prefix("record cut by a core reset in an output pause");
    accept_outputs = 1'b0;
    stop_frames();
    #100.0;
    check_core_reset_values("after a core reset in an output pause");

    // a core reset while a calibration read is in flight, with the request held across it
    begin
      logic [31:0] row_word;
      if (!configured_value(CAL + 10'd81, row_word))
        fail("the workload configuration does not write calibration row 40");
      reg_write = 1'b0;
      reg_addr = CAL + 10'd81;
      #0.2;
      reg_req = 1'b1;
      @(posedge core_clk);
      @(posedge core_clk);
      core_reset_minimum();
      wait_ack(1'b1, 100.0, acknowledged);
      if (acknowledged)
        fail("reg_ack for a calibration read held across a core reset");
      reg_req = 1'b0;
      #(5.0 * core_period);
      check_register(CAL + 10'd81, row_word, "calibration row 40 word 1 after a read cut by a core reset");
      check_core_reset_values("after a core reset during a calibration read");
    end

    // a fresh record with the tables kept from before the resets
    clear_outputs();
    apply_config(1'b1);
    full_record("record after core resets", 1'b0, 1'b0, -0.4, case_blocks);

    // E1: core reset while a record clips, then a read in the first cycle after the reset ends
    load_case("fullscale");
    apply_config(1'b0);
    arm_record();
    start_frames(1'b0, 1'b0, 0.3);
    wait_paired();
    wait_blocks(3);
    wait_clipped_output(2000.0);
    core_reset_minimum();
    check_prefix("clipping record cut by a core reset");
    begin
      logic [31:0] value;
      read_after_core_reset(STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS %s in the first access after a core reset in a clipping record", hex32(value)));
      reg_read32(CLIP_COUNT, value);
      if (value !== 32'h0)
        fail($sformatf("CLIP_COUNT %s straight after a core reset in a clipping record", hex32(value)));
      for (int i = 0; i < 40; i++) begin
        reg_read32(i % 2 == 0 ? STATUS : CLIP_COUNT, value);
        if (value !== 32'h0)
          fail($sformatf("%s reads %s at %0.1f ns after a core reset in a clipping record",
                         i % 2 == 0 ? "STATUS" : "CLIP_COUNT", hex32(value), $realtime));
      end
    end
    accept_outputs = 1'b0;
    stop_frames();
    check_core_reset_values("after a core reset in a clipping record");
  endtask

  // waits for a kept sample at the limit on out_sample
  task automatic wait_clipped_output(real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    do
      @(negedge core_clk);
    while (!(out_valid === 1'b1 && (out_sample === OUTPUT_HIGH || out_sample === OUTPUT_LOW)) && $realtime < limit);
    if ($realtime >= limit)
      fail("no kept sample at the limit on out_sample");
  endtask

  // A read whose request rises just after the second edge following the core reset's release, so that
  // the port samples it in the first cycle after the reset ends.
  task automatic read_after_core_reset(logic [9:0] address, output logic [31:0] value);
    bit acknowledged;
    @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    reg_write = 1'b0;
    reg_addr = address;
    #(core_period / 2.0 - 0.1);
    reg_req = 1'b1;
    wait_ack(1'b1, 100.0, acknowledged);
    #0.1;
    value = reg_rdata;
    reg_req = 1'b0;
    if (!acknowledged)
      fail($sformatf("no reg_ack for the read of 0x%03h first sampled on the third edge after a core reset", address));
    wait_ack(1'b0, 100.0, acknowledged);
    #0.1;
  endtask

  // first cycle of a pause in the output after a long run of samples
  task automatic wait_output_pause();
    int run;
    real limit;
    run = 0;
    limit = $realtime + 3000.0;
    while ($realtime < limit) begin
      @(negedge core_clk);
      if (out_valid === 1'b1)
        run++;
      else if (run >= 32)
        break;
      else
        run = 0;
    end
    if (run < 32 || out_valid !== 1'b0)
      fail("no pause in the output to reset in");
  endtask

  // every sample so far must match the model, however many there are
  task automatic check_prefix(string what);
    int mismatches;
    if (candidate < 0) begin
      fail($sformatf("%s: no candidate to compare the output with", what));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < seen_count && i < candidate_samples; i++) begin
      logic [11:0] expected;
      expected = expect_samples[candidate * candidate_samples + i][11:0];
      if (seen_samples[i] !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: output %0d (block %0d, sample %0d) at %0.3f ns is %h, expected %h", what, i,
                         i / BLOCK_SAMPLES, i % BLOCK_SAMPLES, seen_times[i], seen_samples[i], expected));
      end
    end
    if (mismatches == 0)
      $display("%s: %0d output samples match the model", what, seen_count);
  endtask

  // a record ended by the slice itself: error bit, flush, whole blocks out
  task automatic check_record_error_end(string what);
    logic [31:0] status;
    logic [31:0] value;
    int started;
    poll_status(32'h1 << RECORD_ERROR, 32'h1 << RECORD_ERROR, 1000.0, {what, ": record_error"}, status);
    poll_status(32'h1 << BUSY, 32'h0, 6000.0, {what, ": flush after the error"}, status);
    #400.0;
    reg_read32(BLOCK_COUNT, value);
    started = value[15:0];
    check_outputs(started, what);
    read_status(status);
    if (status !== (32'h1 << RECORD_ERROR | 32'h1 << PAIRED))
      fail($sformatf("%s: STATUS %s after the flush, expected record_error and paired", what, hex32(status)));
    check_register(CTRL, 32'h0, {what, ": CTRL after a record_error"});
    accept_outputs = 1'b0;
    stop_frames();
    reg_write32(STATUS, 32'h0000_0058 & ~(32'h1 << RECORD_ERROR));
    read_status(status);
    if (status[RECORD_ERROR] !== 1'b1)
      fail($sformatf("%s: record_error cleared by a write of 0 to its bit, STATUS %s", what, hex32(status)));
    reg_write32(STATUS, 32'h1 << RECORD_ERROR);
    read_status(status);
    if (status !== 32'h1 << PAIRED)
      fail($sformatf("%s: STATUS %s after clearing record_error", what, hex32(status)));
  endtask

  task automatic test_reset_rx();
    logic [31:0] value;

    load_case("workload");
    apply_config(1'b0);

    // rxa reset in mid-record: the register port keeps working during it
    arm_record();
    start_frames(1'b0, 1'b1, 0.7);
    wait_paired();
    wait_blocks(3);
    fork
      rx_reset_pulse(1'b0, 10.0);
      begin
        #1.0;
        check_register(ID, 32'h4644_0001, "ID read during an rxa reset");
      end
    join
    check_record_error_end("record cut by an rxa reset");

    // rxb reset in mid-record
    arm_record();
    start_frames(1'b1, 1'b0, -0.7);
    wait_paired();
    wait_blocks(2);
    rx_reset_pulse(1'b1, 10.0);
    check_record_error_end("record cut by an rxb reset");

    // rx resets while idle touch no status
    rx_reset_pulse(1'b0, 10.0);
    rx_reset_pulse(1'b1, 10.0);
    #200.0;
    read_status(value);
    if (value !== 32'h1 << PAIRED)
      fail($sformatf("STATUS %s after rx resets while idle", hex32(value)));

    // a start while a band's rx reset is held ends at once with record_error
    @(posedge rxb_clk);
    #(rx_period / 4.0);
    rxb_rst_n = 1'b0;
    #20.0;
    reg_write32(CTRL, 32'h1);
    poll_status(32'h1 << RECORD_ERROR, 32'h1 << RECORD_ERROR, 1000.0, "start with rxb in reset", value);
    poll_status(32'h1 << BUSY, 32'h0, 6000.0, "flush after a start with rxb in reset", value);
    check_register(CTRL, 32'h0, "CTRL after a start with rxb in reset");
    check_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a start with rxb in reset");
    check_register(STATUS, 32'h1 << RECORD_ERROR, "STATUS after a start with rxb in reset");
    rxb_rst_n = 1'b1;
    reg_write32(STATUS, 32'h1 << RECORD_ERROR);

    // A start right after an rx reset: both bands lock again, with nothing stale in either FIFO.
    rx_reset_pulse(1'b0, 10.0);
    full_record("record right after an rxa reset", 1'b0, 1'b0, 0.2, case_blocks);

    // An rx reset in a clipping record leaves the saturation status, and the blocks that complete are counted.
    load_case("fullscale");
    apply_config(1'b0);
    arm_record();
    start_frames(1'b0, 1'b0, 0.4);
    wait_paired();
    wait_blocks(4);
    wait_clipped_output(2000.0);
    #20.0;
    read_status(value);
    clip_seen = value[OUTPUT_CLIP:SPECTRUM_CLIP];
    reg_read32(CLIP_COUNT, value);
    if (clip_seen[1] !== 1'b1 || value[15:0] == 16'h0)
      fail($sformatf("clipping record before an rxb reset: output_clip %b, CLIP_COUNT %s", clip_seen[1],
                     hex32(value)));
    rx_reset_pulse(1'b1, 10.0);
    check_record_error_end("clipping record cut by an rxb reset");
  endtask

  task automatic test_reset_mem();
    int dropped_before;
    int taken_before;

    load_case("workload");
    apply_config(1'b0);
    arm_record();
    start_frames(1'b0, 1'b0, 0.5);
    wait_paired();
    wait_blocks(3);
    wait_mid_output(0);

    // transfers presented on every edge around the reset, so that edges 1 to 3 after it are covered
    dropped_before = capture.dropped_after_release;
    taken_before = capture.taken_first_after_release;
    @(negedge mem_clk);
    capture.force_valid = 1'b1;
    repeat (4)
      @(posedge mem_clk);
    #(mem_period / 4.0);
    mem_rst_n = 1'b0;
    fork
      begin
        #10.0;
        mem_rst_n = 1'b1;
      end
      begin
        #1.0;
        check_register(ID, 32'h4644_0001, "ID read during a mem reset");
      end
    join
    repeat (6)
      @(posedge mem_clk);
    @(negedge mem_clk);
    capture.force_valid = 1'b0;
    if (capture.dropped_after_release - dropped_before != 2 || capture.taken_first_after_release - taken_before != 1)
      fail("the mem reset did not present transfers on edges 1 to 3 after its release");

    // the record goes on undisturbed
    begin
      int started;
      stop_record(case_blocks, started);
      wait_idle(6000.0);
      check_outputs(started, "record across a mem reset");
      check_estimates("record across a mem reset");
      check_clean_status("record across a mem reset");
      accept_outputs = 1'b0;
      stop_frames();
    end
  endtask

  task automatic test_framing();
    load_case("impulse");
    apply_config(1'b0);

    // band A leads by most of a period and locks first; band B frames on falling edges
    align_skew(1'b0, 1'b1, 0.85 * rx_period);
    full_record("band B late, band A locks first", 1'b0, 1'b1, 0.85 * rx_period, case_blocks);

    // band B leads and locks first; band A frames on falling edges
    align_skew(1'b1, 1'b0, -0.85 * rx_period);
    full_record("band B early, band B locks first", 1'b1, 1'b0, -0.85 * rx_period, case_blocks);

    // both on falling edges, nearly aligned
    align_skew(1'b1, 1'b1, 0.1);
    full_record("both bands on falling edges", 1'b1, 1'b1, 0.1, case_blocks);

    // Band B sends one frame of zeros ahead of frame 0, so its frame count runs one ahead of band A's
    // and it locks a frame earlier. Its frames arrive late, so the first one after band A's lock is the
    // partner of band A's frame 3, which brought that lock and is not paired.
    align_skew(1'b0, 1'b0, 0.85 * rx_period);
    band_b.lead_frames = 1;
    full_record("band B one frame ahead in count", 1'b0, 1'b0, 0.85 * rx_period, case_blocks);
    band_b.lead_frames = 0;

    // a frame with a wrong frame-lane pattern loses lock and ends the record
    arm_record();
    start_frames(1'b0, 1'b0, 0.3);
    wait_paired();
    wait_blocks(1);
    band_a.disturb_frame = band_a.frame_index + 30;
    check_record_error_end("record cut by a frame-lane disturbance");
    band_a.disturb_frame = -1;

    // and the next record locks again
    full_record("record after a loss of lock", 1'b0, 1'b0, 0.3, case_blocks);

    check_lock_count(1'b0);
    check_lock_count(1'b1);
  endtask

  // One record with a frame-lane pattern on one frame of the chosen bands and 1111100000 on every other frame.
  // FIRST_FRAME must read paired_frame, and the output must start with band A's frame record_frame as the
  // sender numbers it.
  task automatic pattern_record(string what, bit on_a, bit on_b, int frame, logic [9:0] pattern, bit a_falling,
                                bit b_falling, real skew_ns, int paired_frame, int record_frame);
    int started;
    string label;
    label = $sformatf("%s, pattern %b, band A %s, band B %s", what, pattern, edge_kind(a_falling),
                      edge_kind(b_falling));
    band_a.pattern_frame = on_a ? frame : -1;
    band_b.pattern_frame = on_b ? frame : -1;
    band_a.frame_pattern = pattern;
    band_b.frame_pattern = pattern;
    expected_first_frame = paired_frame;

    align_skew(a_falling, b_falling, skew_ns);
    arm_record();
    start_frames(a_falling, b_falling, skew_ns);
    wait_paired();

    // The output is compared with the frame that the lock rule gives, whatever FIRST_FRAME reads.
    if (record_frame < first_candidate || record_frame >= first_candidate + candidates)
      fail($sformatf("%s: the model has no candidate for band A's frame %0d", label, record_frame));
    else if (candidate >= 0)
      candidate = record_frame - first_candidate;

    stop_record(1, started);
    wait_idle(6000.0);
    check_outputs(started, label);
    check_clean_status(label);
    accept_outputs = 1'b0;
    stop_frames();

    band_a.pattern_frame = -1;
    band_b.pattern_frame = -1;
    expected_first_frame = FIRST_PAIRED_FRAME;
  endtask

  // A bad frame 2 on one band, on either edge of its forwarded clock. The hunt must find frame 3, so that
  // frames 3 to 6 lock that band and band A's frame 7 starts the record. Frame 6 brings the lock and is not
  // paired, so band A's frame 6 is not paired either.
  task automatic test_lock_search();
    logic [9:0] patterns [3];
    patterns = '{10'b1111000000, 10'b0000000000, 10'b1011100000};
    load_case("impulse");
    apply_config(1'b0);

    foreach (patterns[i]) begin
      pattern_record("band B frame 2 bad", 1'b0, 1'b1, 2, patterns[i], 1'b0, 1'b1, 0.85 * rx_period, 7, 7);
      pattern_record("band B frame 2 bad", 1'b0, 1'b1, 2, patterns[i], 1'b1, 1'b0, -0.4 * rx_period, 7, 7);
    end
    foreach (patterns[i]) begin
      pattern_record("band A frame 2 bad", 1'b1, 1'b0, 2, patterns[i], 1'b1, 1'b0, 0.3, 7, 7);
      pattern_record("band A frame 2 bad", 1'b1, 1'b0, 2, patterns[i], 1'b0, 1'b1, -0.85 * rx_period, 7, 7);
    end
  endtask

  // Frame 0 of both bands starts with one to four idle UIs, so it has no frame start and is not counted.
  // The sender's frame 1 is frame 0 of the count, its frames 1 to 4 lock, and its frame 5 starts the record
  // with FIRST_FRAME 4.
  task automatic test_partial_frame();
    logic [9:0] patterns [4];
    patterns = '{10'b0111100000, 10'b0011100000, 10'b0001100000, 10'b0000100000};
    load_case("impulse");
    apply_config(1'b0);

    foreach (patterns[i]) begin
      pattern_record("partial frame 0", 1'b1, 1'b1, 0, patterns[i], 1'b0, 1'b0, 0.3, 4, 5);
      pattern_record("partial frame 0", 1'b1, 1'b1, 0, patterns[i], 1'b1, 1'b1, -0.6 * rx_period, 4, 5);
    end
    pattern_record("partial frame 0", 1'b1, 1'b1, 0, patterns[0], 1'b1, 1'b0, 0.85 * rx_period, 4, 5);
    pattern_record("partial frame 0", 1'b1, 1'b1, 0, patterns[3], 1'b0, 1'b1, 0.4 * rx_period, 4, 5);
  endtask

  // One band sends an idle UI between its frames 1 and 2, which start on falling edges before it and on rising
  // edges after it. The deframer follows a bad frame made of that UI and frame 2's first nine UIs, and the hunt
  // must find frame 2 in the word where that one ends. Frames 2 to 5 lock the band, and the bad frame is no frame
  // of the sender, so it is not counted and band A's frame 6 starts the record with FIRST_FRAME 6. FIRST_FRAME is
  // band A's count, so a band-B slip shows only in the later lock.
  task automatic test_frame_slip();
    logic [9:0] good;
    good = 10'b1111100000;
    load_case("impulse");
    apply_config(1'b0);

    // band A slips
    band_a.slip_frame = 1;
    pattern_record("band A slip after frame 1", 1'b0, 1'b0, 0, good, 1'b1, 1'b0, 0.3, 6, 6);
    pattern_record("band A slip after frame 1", 1'b0, 1'b0, 0, good, 1'b1, 1'b1, -0.85 * rx_period, 6, 6);
    band_a.slip_frame = -1;

    // band B slips
    band_b.slip_frame = 1;
    pattern_record("band B slip after frame 1", 1'b0, 1'b0, 0, good, 1'b0, 1'b1, 0.85 * rx_period, 6, 6);
    pattern_record("band B slip after frame 1", 1'b0, 1'b0, 0, good, 1'b1, 1'b1, -0.4 * rx_period, 6, 6);
    band_b.slip_frame = -1;
  endtask

  // bursts of frames on one band, the other band idle
  function automatic longint burst_edge(bit band_is_b, real after_ns);
    if (band_is_b)
      return band_b.edge_at_or_after(after_ns, 1'b0);
    return band_a.edge_at_or_after(after_ns, 1'b0);
  endfunction

  task automatic send_burst(bit band_is_b, longint edge_number, int count);
    if (band_is_b)
      band_b.send_frames(edge_number, count);
    else
      band_a.send_frames(edge_number, count);
    while (band_is_b ? !band_b.idle() : !band_a.idle())
      #(rx_period);
  endtask

  // Lock comes with the fourth good frame and no earlier. Three good frames followed by idle lanes
  // lock nothing, whether the deframer hunted through an even or an odd number of words before
  // them, and four lock and then lose lock on the idle frame after them, which ends the record.
  task automatic check_lock_count(bit band_is_b);
    string what;
    longint first;
    logic [31:0] status;
    what = band_is_b ? "band B" : "band A";

    // burst starts 30 and then 31 periods apart
    arm_record();
    first = burst_edge(band_is_b, $realtime + 2.0 * rx_period);
    send_burst(band_is_b, first, 3);
    send_burst(band_is_b, first + 60, 3);
    send_burst(band_is_b, first + 122, 3);
    #(10.0 * rx_period);
    read_status(status);
    if (status !== 32'h1 << BUSY)
      fail($sformatf("%s: STATUS %s after bursts of three frames, only busy expected", what, hex32(status)));

    send_burst(band_is_b, burst_edge(band_is_b, $realtime + 2.0 * rx_period), 4);
    poll_status(32'h1 << RECORD_ERROR, 32'h1 << RECORD_ERROR, 1000.0,
                {what, ": lock on the fourth frame, lost on the idle frame after it"}, status);
    poll_status(32'h1 << BUSY, 32'h0, 6000.0, {what, ": flush after the loss of lock"}, status);
    read_status(status);
    if (status !== 32'h1 << RECORD_ERROR)
      fail($sformatf("%s: STATUS %s after the loss of lock, only record_error expected", what, hex32(status)));
    check_register(CTRL, 32'h0, {what, ": CTRL after the loss of lock"});
    check_register(BLOCK_COUNT, 32'h0, {what, ": BLOCK_COUNT of a record that never paired"});
    reg_write32(STATUS, 32'h1 << RECORD_ERROR);
    accept_outputs = 1'b0;
    $display("%s: no lock after three good frames, lock on the fourth", what);
  endtask

  task automatic test_stop_flush();
    int started;
    logic [31:0] status;
    logic [31:0] original_low;
    logic [31:0] original_high;
    logic [31:0] original_twiddle;
    bit have_low;
    bit have_high;
    bit have_twiddle;

    load_case("pilot_high");
    apply_config(1'b0);
    have_low = configured_value(CAL + 10'd24, original_low);
    have_high = configured_value(CAL + 10'd25, original_high);
    have_twiddle = configured_value(TWIDDLE_FFT + 10'd3, original_twiddle);

    // stop after the model's blocks, with table writes refused during the flush
    arm_record();
    start_frames(1'b0, 1'b0, 0.25);
    wait_paired();

    // a start while the record runs changes nothing
    wait_blocks(2);
    reg_write32(CTRL, 32'h1);
    check_register(CTRL, 32'h1, "CTRL after a start written while running");
    check_register(FIRST_FRAME, 32'(first_frame), "FIRST_FRAME after a start written while running");
    check_register(PAIR_OFFSET, 32'(pair_offset & 8'hFF), "PAIR_OFFSET after a start written while running");
    reg_read32(BLOCK_COUNT, status);
    if (status < 2)
      fail($sformatf("BLOCK_COUNT %0d after a start written while running, the record's count restarted",
                     status));
    read_status(status);
    if (status !== (32'h1 << BUSY | 32'h1 << LOCK_A | 32'h1 << LOCK_B | 32'h1 << PAIRED))
      fail($sformatf("STATUS %s after a start written while running", hex32(status)));

    stop_record(case_blocks, started);
    read_status(status);
    if (status[BUSY] !== 1'b1)
      fail($sformatf("STATUS %s right after the stop, busy expected during the flush", hex32(status)));
    reg_write32(CTRL, 32'h1);
    check_register(CTRL, 32'h0, "CTRL after a start written during the flush");
    reg_write32(CAL + 10'd24, ~original_low);
    reg_write32(CAL + 10'd25, ~original_high);
    reg_write32(TWIDDLE_FFT + 10'd3, ~original_twiddle);
    check_register(CAL + 10'd25, 32'h0, "calibration read during the flush");
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[TABLE_ERROR] !== 1'b1)
      fail($sformatf("STATUS %s after table accesses during the flush", hex32(status)));
    wait_idle(6000.0);
    check_outputs(started, "stop after the model's blocks");
    check_estimates("stop after the model's blocks");
    check_register(CTRL, 32'h0, "CTRL after the flush, the start written during it not remembered");
    check_register(BLOCK_COUNT, 32'(started), "BLOCK_COUNT after a start written during the flush");
    read_status(status);
    if (status !== (32'h1 << TABLE_ERROR | 32'h1 << PAIRED))
      fail($sformatf("STATUS %s after the flush, table_error expected", hex32(status)));
    accept_outputs = 1'b0;
    stop_frames();
    if (have_low)
      check_register(CAL + 10'd24, original_low, "calibration row 12 after a write during the flush");
    if (have_high)
      check_register(CAL + 10'd25, original_high, "calibration row 12 after a write during the flush");
    if (have_twiddle)
      check_register(TWIDDLE_FFT + 10'd3, original_twiddle & 32'h0FFF_FFFF, "twiddle after a write during the flush");
    if (!have_low || !have_high || !have_twiddle)
      fail("pilot_high's configuration does not write calibration row 12 and twiddle 3");
    reg_write32(STATUS, 32'h1 << TABLE_ERROR);

    // stop early: exactly the first blocks of the model's output
    full_record("stop after 3 blocks", 1'b0, 1'b0, -0.25, 3);
  endtask

  task automatic test_fullscale();
    load_case("fullscale");
    apply_config(1'b0);
    full_record("fullscale", 1'b0, 1'b1, 0.6, case_blocks);

    // E3: the full-scale square wave drives the last butterfly's imaginary part to the limit, which is never kept
    load_case("square");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b0 || clip_expect[2][31:0] !== 32'h0)
      fail("case square: the model's record sets a clip bit or a count");
    full_record("square", 1'b0, 1'b0, 0.3, case_blocks);

    load_case("fullscale");
    apply_config(1'b0);
    test_clip_gaps(1'b1, "fullscale at half rate");

    test_limit_bits();
  endtask

  // Bin 0 alone reaches the compares, and its products, its band sum and every inverse-FFT stage and
  // output sample (all equal to that sum) take each value one LSB off the limit, in each bit and sign,
  // in one block or another of these records. Nothing reaches a limit, so both bits and counts stay 0.
  task automatic test_limit_bits();
    for (int index = 1; index <= 4; index++) begin
      string name;
      name = $sformatf("limit_bits_%0d", index);
      load_case(name);
      if (index == 1)
        apply_config(1'b0);
      else
        apply_changed_config();
      if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b0 || clip_expect[2][31:0] !== 32'h0)
        fail({"case ", name, ": the model's record sets a clip bit or a count"});
      full_record(name, 1'b0, 1'b0, 0.3, case_blocks);
    end
  endtask

  // E1: clips just before an idle gap. Forwarded clocks at half rate leave the engine idle for about
  // 270 cycles a block, and 80 cycles without out_valid are longer than the 64 positions that are never
  // kept, so the whole engine is idle then. In gaps after the first block (with after_clip_sample, only
  // those that follow a kept sample at the limit) the clip bits are cleared and must stay clear, and
  // CLIP_COUNT must already hold every kept sample at the limit that came out before the gap.
  task automatic test_clip_gaps(bit after_clip_sample, string what);
    real nominal;
    int  started;
    int  gaps;
    int  quiet;
    real limit;

    nominal = rx_period;
    rx_period = 2.0 * nominal;
    band_a.retime(rx_period / 2.0);
    band_b.retime(rx_period / 2.0);
    align_skew(1'b0, 1'b0, 0.3);
    arm_record();
    start_frames(1'b0, 1'b0, 0.3);
    wait_paired();

    gaps = 0;
    quiet = 0;
    limit = $realtime + 1000.0 * case_blocks;
    while (blocks_seen < case_blocks - 5 && $realtime < limit) begin
      @(negedge core_clk);
      quiet = out_valid === 1'b1 ? 0 : quiet + 1;
      if (quiet == 80 && (after_clip_sample ? held_sample === OUTPUT_HIGH || held_sample === OUTPUT_LOW
                                            : blocks_seen > 0)) begin
        int          samples_before;
        logic [31:0] status;
        logic [31:0] count;
        logic [31:0] expected_count;
        samples_before = seen_count;
        expected_count = seen_clip_count();
        reg_write32(STATUS, CLIP_BITS);
        read_status(status);
        reg_read32(CLIP_COUNT, count);
        if (seen_count == samples_before) begin
          gaps++;
          clip_cleared = 1'b1;
          $display("idle gap at %0.1f ns after output sample %0d of block %0d, CLIP_COUNT %s", $realtime,
                   valid_in_block - 1, blocks_seen - 1, hex32(count));
          if ((status & CLIP_BITS) != 32'h0)
            fail($sformatf("%s: STATUS %s in an idle gap, clip bits cleared in the gap", what, hex32(status)));
          if (count !== expected_count)
            fail($sformatf("CLIP_COUNT %s in an idle gap, the %0d samples so far give %s", hex32(count),
                           seen_count, hex32(expected_count)));
          read_status(status);
          if (seen_count == samples_before && (status & CLIP_BITS) != 32'h0)
            fail($sformatf("%s: STATUS %s later in the same idle gap", what, hex32(status)));
        end
        quiet = 0;
      end
    end
    if (gaps < 2)
      fail($sformatf("%s: only %0d idle gaps were checked, at least 2 needed", what, gaps));
    else
      $display("%s: clip bits cleared and checked in %0d idle gaps", what, gaps);

    stop_record(case_blocks, started);
    wait_idle(12000.0);
    check_outputs(started, what);
    check_estimates(what);
    check_clean_status(what);
    accept_outputs = 1'b0;
    stop_frames();
    rx_period = nominal;
    band_a.retime(rx_period / 2.0);
    band_b.retime(rx_period / 2.0);
  endtask

  // CLIP_COUNT of the record's output so far
  function automatic logic [31:0] seen_clip_count();
    int samples;
    int clipped_blocks;
    int last_block;
    samples = 0;
    clipped_blocks = 0;
    last_block = -1;
    for (int i = 0; i < seen_count && i < MAX_EXPECT; i++) begin
      if (seen_samples[i] == OUTPUT_HIGH || seen_samples[i] == OUTPUT_LOW) begin
        samples++;
        if (i / BLOCK_SAMPLES != last_block)
          clipped_blocks++;
        last_block = i / BLOCK_SAMPLES;
      end
    end
    return {16'(clipped_blocks), 16'(samples)};
  endfunction

  task automatic test_clip();
    int          stop_block;
    logic [31:0] status;
    logic [31:0] record_status;

    // E2: both counts and both bits of a clipping workload against the model
    load_case("clip");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b1 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:16] == 16'h0
        || clip_expect[2][15:0] == 16'h0)
      fail("case clip: the model's record does not set both bits and both counts");
    full_record("clip", 1'b0, 1'b0, 0.3, case_blocks);

    // flush blocks not counted: a stop after a block whose last kept samples clip, so that the flush
    // pushes them out, with the bits left for the start that follows
    stop_block = flush_stop_block();
    if (stop_block == 0) begin
      fail("case clip: no block but the last has a kept sample at the limit in its second half");
      stop_block = case_blocks - 1;
    end
    keep_clip_bits = 1'b1;
    full_record($sformatf("clip stopped after %0d blocks", stop_block), 1'b1, 1'b0, -0.3, stop_block);
    keep_clip_bits = 1'b0;

    // a start clears both counts and leaves both bits
    read_status(record_status);
    record_status = record_status & CLIP_BITS;
    if (record_status[OUTPUT_CLIP] !== 1'b1)
      fail($sformatf("STATUS %s after a record with kept samples at the limit", hex32(record_status)));
    reg_write32(CTRL, 32'h1);
    read_status(status);
    if (status !== (32'h1 << BUSY | record_status))
      fail($sformatf("STATUS %s after a start, expected busy and the clip bits of the record before", hex32(status)));
    check_register(CLIP_COUNT, 32'h0, "CLIP_COUNT after a start that follows a clipping record");
    reg_write32(CTRL, 32'h0);
    poll_status(32'h1 << BUSY, 32'h0, 6000.0, "flush of a record stopped before pairing", status);
    if (status !== record_status)
      fail($sformatf("STATUS %s after a record with no block, expected the clip bits alone", hex32(status)));
    check_register(CLIP_COUNT, 32'h0, "CLIP_COUNT after a record with no block");
    reg_write32(STATUS, CLIP_BITS);
    check_register(STATUS, 32'h0, "STATUS after clearing both clip bits");

    // E3: a clip in an inverse-FFT twiddle stage alone
    load_case("twiddle_clip");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:0] !== 32'h0)
      fail("case twiddle_clip: the model's record must set output_clip alone, with no count");
    full_record("twiddle_clip", 1'b0, 1'b0, 0.3, case_blocks);

    // E7: a clip at the blender's rotation alone
    load_case("rotation_clip");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b1)
      fail("case rotation_clip: the model's record must set spectrum_clip");
    full_record("rotation_clip", 1'b1, 1'b1, -0.2, case_blocks);
    probe_set_cycle(SPECTRUM_CLIP, "rotation_clip");

    // The clipping cases set output_clip again within about 15 cycles, so a W1C write a cycle late
    // leaves the bit set as well. This case has one kept sample at the limit in the whole record and
    // nothing else that output_clip looks at.
    load_case("single_clip");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:0] !== 32'h0001_0001)
      fail("case single_clip: the model's record must set output_clip alone, with one sample in one block");
    full_record("single_clip", 1'b0, 1'b0, 0.3, case_blocks);
    probe_set_cycle(OUTPUT_CLIP, "single_clip");

    // Every inverse-FFT stage from the second on holds parts one bit away from the limit, and nothing
    // reaches it, so both bits and both counts must stay 0.
    load_case("near_limit");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b0 || clip_expect[2][31:0] !== 32'h0)
      fail("case near_limit: the model's record sets a clip bit or a count");
    full_record("near_limit", 1'b0, 1'b0, 0.3, case_blocks);

    // One block whose only value at the limit leaves the span-32 butterfly with the next block's flush
    // tag, so output_clip is set only if that tag is right. clip.hex holds F0 4, the frame that pairs here.
    load_case("flush_tag");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b0 || clip_expect[1][0] !== 1'b1 || clip_expect[2][31:0] !== 32'h0)
      fail("case flush_tag: the model's record must set output_clip alone, with no count");
    full_record("flush_tag", 1'b0, 1'b0, 0.3, case_blocks);

    // The weighted product of bin 127, the last bin of each block, saturates in every block and is held
    // through the idle gap after it, where spectrum_clip is cleared and must stay clear.
    load_case("held_clip");
    apply_config(1'b0);
    if (clip_expect[0][0] !== 1'b1)
      fail("case held_clip: the model's record must set spectrum_clip");
    test_clip_gaps(1'b0, "held_clip at half rate");
  endtask

  // last block count short of the whole record after which the flush carries kept samples at the limit
  function automatic int flush_stop_block();
    for (int count = case_blocks - 1; count >= 1; count--)
      for (int m = BLOCK_SAMPLES / 2; m < BLOCK_SAMPLES; m++) begin
        logic [11:0] value;
        value = expect_samples[(count - 1) * BLOCK_SAMPLES + m][11:0];
        if (value == OUTPUT_HIGH || value == OUTPUT_LOW)
          return count;
      end
    return 0;
  endfunction

  // Passes of one record, each from resets of the core and both bands on a 20 ns grid (20 core_clk
  // periods, 9 forwarded-clock periods), so that every pass sees the same edges at the same offsets.
  realtime pass_origin;

  task automatic begin_pass();
    realtime grid;
    grid = 20.0 * $ceil($realtime / 20.0) + 20.0;
    #(grid - $realtime);
    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    #20.0;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    #20.0;
    core_rst_n = 1'b1;
    #20.0;
    pass_origin = grid;
    apply_config(1'b1);
    arm_record();
    start_frames(1'b0, 1'b0, 0.3);
    wait_paired();
  endtask

  task automatic wait_pass(real offset_ns);
    if (pass_origin + offset_ns < $realtime)
      fail($sformatf("a pass reached %0.1f ns after its origin before the access due at %0.1f ns",
                     $realtime - pass_origin, offset_ns));
    else
      #(pass_origin + offset_ns - $realtime);
  endtask

  task automatic end_pass(real offset_ns, string what);
    wait_pass(offset_ns);
    check_prefix(what);
    stop_frames();
  endtask

  // A sticky bit set in the cycle of its W1C write stays set (the interface specification, section Where
  // requests meet). The first event that sets the bit is found at the ports: reads at successive cycles
  // of identical passes, the earliest read that shows the bit sampling the cycle after the event. A W1C
  // write requested one cycle earlier is sampled in the event's cycle and must leave the bit set. The
  // same write a cycle later must clear it, or the event was not alone.
  task automatic probe_set_cycle(int bit_index, string what);
    logic [31:0] mask;
    logic [31:0] status;
    real         first;
    real         last_clear;
    real         pass_end;
    real         limit;
    int          low;
    int          high;
    int          passes;

    mask = 32'h1 << bit_index;
    begin_pass();
    first = -1.0;
    last_clear = -1.0;
    limit = $realtime + 8000.0;
    while (first < 0.0 && $realtime < limit) begin
      real offset;
      offset = $realtime - pass_origin;
      read_status(status);
      if ((status & mask) != 32'h0)
        first = offset;
      else
        last_clear = offset;
    end
    if (first < 0.0 || last_clear < 0.0) begin
      fail($sformatf("%s: STATUS bit %0d never set in the probe pass", what, bit_index));
      stop_frames();
      core_reset_minimum();
      return;
    end
    pass_end = first + 400.0;
    end_pass(pass_end, {what, " probe pass"});

    low = int'($floor(last_clear / core_period)) - 1;
    high = int'($ceil(first / core_period)) + 1;
    passes = 1;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      begin_pass();
      wait_pass(middle * core_period);
      read_status(status);
      end_pass(pass_end, {what, " probe pass"});
      passes++;
      if ((status & mask) != 32'h0)
        high = middle;
      else
        low = middle;
    end
    $display("%s: STATUS bit %0d first shows in a read requested %0d cycles after the pass origin (%0d passes)",
             what, bit_index, high, passes);

    for (int shift = 0; shift < 2; shift++) begin
      begin_pass();
      wait_pass((high - 1 + shift) * core_period);
      reg_write32(STATUS, mask);
      read_status(status);
      end_pass(pass_end, {what, " W1C pass"});
      if (shift == 0 && (status & mask) == 32'h0)
        fail($sformatf("%s: a W1C write sampled in the cycle that sets STATUS bit %0d cleared it", what, bit_index));
      $display("%s: W1C write %0d cycles after the pass origin, then STATUS %s", what, high - 1 + shift, hex32(status));
      if (shift == 1 && (status & mask) != 32'h0)
        fail($sformatf("%s: a W1C write one cycle after the event left STATUS bit %0d set, so the event was not alone",
                       what, bit_index));
    end

    // back to an idle slice with no sticky bit
    core_reset_minimum();
    #50.0;
    check_register(STATUS, 32'h0, {what, ": STATUS after the probe passes"});
  endtask

  // In scan mode the register port's outputs move only with a rising edge of scan_clk.
  realtime scan_rise_time;
  int      scan_port_changes;

  initial begin
    scan_rise_time = 0.0;
    scan_port_changes = 0;
  end

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
  end

  always @(reg_ack or reg_rdata) begin
    if (scan_mode && core_known) begin
      scan_port_changes++;
      if ($realtime - scan_rise_time > 0.2)
        fail($sformatf("reg_ack %b, reg_rdata %s changed %0.3f ns after the last rising edge of scan_clk", reg_ack,
                       hex32(reg_rdata), $realtime - scan_rise_time));
    end
  end

  // register accesses and capture bus traffic with every clock taken from scan_clk
  task automatic test_scan_clock();
    real limit;

    check_register(CTRL, 32'h0, "reset value in scan mode");
    check_register(STATUS, 32'h0, "reset value in scan mode");
    check_register(PILOT, 32'h0000_6040, "reset value in scan mode");
    check_register(LOOP, 32'h0000_0003, "reset value in scan mode");

    reg_write32(PILOT, 32'hFFFF_7A05);
    check_register(PILOT, 32'h0000_7A05, "PILOT written in scan mode");
    reg_write32(DELAY_LIMIT, 32'h0000_9234);
    check_register(DELAY_LIMIT, 32'h0000_1234, "DELAY_LIMIT written in scan mode");
    reg_write32(TWIDDLE_IFFT + 10'd17, 32'hF123_4567);
    check_register(TWIDDLE_IFFT + 10'd17, 32'h0123_4567, "IFFT twiddle written in scan mode");
    reg_write32(CAL + 10'd154, 32'h1357_9BDF);
    reg_write32(CAL + 10'd155, 32'h2468_ACE0);
    check_register(CAL + 10'd154, 32'h1357_9BDF, "calibration row 77 word 0 written in scan mode");
    check_register(CAL + 10'd155, 32'h2468_ACE0, "calibration row 77 word 1 written in scan mode");
    reg_write32(STATUS, 32'hFFFF_FFFF);
    check_register(STATUS, 32'h0, "STATUS in scan mode");
    check_register(ID, 32'h4644_0001, "ID in scan mode");

    limit = $realtime + 5000.0;
    while (capture.transfers < 150 && $realtime < limit)
      #(10.0 * scan_period);
    if (scan_port_changes < 20)
      fail($sformatf("only %0d changes of reg_ack and reg_rdata checked against scan_clk", scan_port_changes));
    $display("scan mode: %0d changes of reg_ack and reg_rdata checked against scan_clk", scan_port_changes);
  endtask

  // test sequence
  initial begin
    clocks_on = 1'b0;
    errors = 0;
    accesses = 0;
    timed_accesses = 0;
    access_time_sum = 0.0;
    access_time_max = 0.0;
    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    mem_period = 0.9995;
    rx_period = 1000.0 / 450.0;
    if (test_name == "capacity")
      rx_period = 1000.0 / 468.0;
    $display("test %s: core_clk %0.4f ns, mem_clk %0.4f ns, forwarded clocks %0.4f ns", test_name, core_period,
             mem_period, rx_period);

    // the scan clock run takes every clock from scan_clk, with the functional clocks left running
    scan_period = 10.0;
    scan_mode = test_name == "scan_clock";
    root_period = scan_mode ? scan_period : core_period;
    if (scan_mode)
      $display("scan mode: every domain on scan_clk, %0.4f ns", scan_period);

    #0.01;
    band_a.configure(rx_period / 2.0, 0.1234);
    band_b.configure(rx_period / 2.0, 0.1234 + 0.37 * rx_period);
    clocks_on = 1'b1;

    // every domain in reset with its clock running, then released off its edges
    #40.0;
    fork
      core_reset_release();
      begin
        @(posedge mem_clk);
        #(mem_period / 4.0);
        mem_rst_n = 1'b1;
      end
      begin
        @(posedge rxa_clk);
        #(rx_period / 4.0);
        rxa_rst_n = 1'b1;
      end
      begin
        @(posedge rxb_clk);
        #(rx_period / 4.0);
        rxb_rst_n = 1'b1;
      end
    join
    #20.0;
    if (scan_mode)
      repeat (3)
        @(posedge scan_clk);
    check_register(ID, 32'h4644_0001, "ID");

    case (test_name)
      "workload", "capacity": begin
        load_case("workload");
        apply_config(1'b0);
        begin
          int started;
          logic [31:0] status;
          realtime stop_time;
          arm_record();
          start_frames(1'b0, 1'b0, 0.3);
          wait_paired();
          stop_record(case_blocks, started);
          stop_time = $realtime;
          poll_status(32'h1 << BUSY, 32'h0, 6000.0, "waiting for the flush to end", status);
          $display("stop to idle: %0.1f ns, STATUS polled every %0.1f ns or so", $realtime - stop_time,
                   access_time_sum / (timed_accesses > 0 ? timed_accesses : 1) + 4.0 * core_period);
          #400.0;
          check_outputs(started, test_name);
          report_latency();
          check_estimates(test_name);
          check_clean_status(test_name);
          accept_outputs = 1'b0;
          report_rate(test_name == "capacity" ? "capacity_msps" : "output_msps");
          stop_frames();
        end
      end
      "registers":
        test_registers();
      "reset_core":
        test_reset_core();
      "reset_rx":
        test_reset_rx();
      "reset_mem":
        test_reset_mem();
      "pilot": begin
        load_case("pilot_low");
        apply_config(1'b0);
        full_record("pilot_low", 1'b0, 1'b0, 0.3, case_blocks);
        load_case("pilot_high");
        apply_config(1'b0);
        full_record("pilot_high", 1'b1, 1'b0, -0.5, case_blocks);
        load_case("pilot_reversed");
        apply_config(1'b0);
        full_record("pilot_reversed", 1'b0, 1'b0, 0.4, case_blocks);
      end
      "framing": begin
        test_framing();
        test_lock_search();
        test_partial_frame();
        test_frame_slip();
      end
      "lock_search":
        test_lock_search();
      "partial_frame":
        test_partial_frame();
      "frame_slip":
        test_frame_slip();
      "fullscale":
        test_fullscale();
      "stop_flush":
        test_stop_flush();
      "scan_clock":
        test_scan_clock();
      "clip":
        test_clip();
      default:
        fail({"unknown test ", test_name});
    endcase

    // capture bus verdict
    #20.0;
    errors += capture.errors;
    if (capture.transfers < 100)
      fail($sformatf("capture bus: only %0d transfers checked", capture.transfers));
    $display("register port: %0d accesses, reg_req to reg_ack %0.1f ns on average and %0.1f ns at most", accesses,
             access_time_sum / (timed_accesses > 0 ? timed_accesses : 1), access_time_max);
    $display("capture bus: %0d transfers and %0d idle cycles checked, %0d errors", capture.transfers,
             capture.held_checks, capture.errors);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #120000.0;
    $display("ERROR: watchdog: the run did not end within 120 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

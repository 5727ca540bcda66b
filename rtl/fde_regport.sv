// Register port: asynchronous four-phase handshake, control and status registers, table access.
// The request is synchronized, and address and data, stable by then, are sampled once it is seen high.
// Every access takes the same few cycles, which cover the tables' two-cycle read latency, before acknowledge
// rises, and acknowledge falls once the request is seen low. After a core reset a request is taken only once the
// request has been sampled low, so a request left high across the reset is never executed.
module fde_regport (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        busy,
  input  logic        armed,
  output logic        start_request,
  output logic        stop_request,
  input  logic        lock_a,
  input  logic        lock_b,
  input  logic        overflow_a,
  input  logic        overflow_b,
  input  logic        record_error,
  input  logic        paired,
  input  logic [7:0]  pair_offset,
  input  logic [15:0] first_frame,
  input  logic [15:0] block_count,
  input  logic [15:0] estimate_phase,
  input  logic [15:0] estimate_slope,
  input  logic        spectrum_clip_event,
  input  logic        output_clip_event,
  input  logic        sample_clip_event,
  input  logic        block_clip_event,
  output logic [7:0]  pilot1,
  output logic [7:0]  pilot2,
  output logic [15:0] span_inv,
  output logic [2:0]  gain_shift,
  output logic [14:0] delay_limit,
  output logic        fft_table_enable,
  output logic        ifft_table_enable,
  output logic        calibration_table_enable,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_wdata,
  input  logic [27:0] fft_table_rdata,
  input  logic [27:0] ifft_table_rdata,
  input  logic [63:0] calibration_table_rdata
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_PILOT = 10'h002;
  localparam logic [9:0] ADDRESS_SPAN_INV = 10'h003;
  localparam logic [9:0] ADDRESS_LOOP = 10'h004;
  localparam logic [9:0] ADDRESS_DELAY_LIMIT = 10'h005;
  localparam logic [9:0] ADDRESS_PHASE = 10'h008;
  localparam logic [9:0] ADDRESS_SLOPE = 10'h009;
  localparam logic [9:0] ADDRESS_PAIR_OFFSET = 10'h00a;
  localparam logic [9:0] ADDRESS_FIRST_FRAME = 10'h00b;
  localparam logic [9:0] ADDRESS_BLOCK_COUNT = 10'h00c;
  localparam logic [9:0] ADDRESS_CLIP_COUNT = 10'h00d;
  localparam logic [9:0] ADDRESS_ID = 10'h00f;
  localparam logic [31:0] ID_VALUE = 32'h4644_0001;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_WAIT1,
    PORT_WAIT2,
    PORT_WAIT3,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic        request;
  logic        request_seen_low;
  logic        capture;

  // request synchronizer
  // It runs through the core reset, so its output is a real sample of the pin as soon as the reset ends.
  fde_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (reg_req),
    .q   (request)
  );

  always_ff @(posedge core_clk) begin
    if (rst)
      request_seen_low <= !request;
    else if (!request)
      request_seen_low <= 1'b1;
  end

  assign capture = state == PORT_IDLE && request && request_seen_low;

  // access capture
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        capture_clk;

  fde_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= reg_write;
    access_address <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // handshake
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (capture)
            state <= PORT_DECODE;
        end
        PORT_DECODE: begin
          state <= PORT_WAIT1;
        end
        PORT_WAIT1: begin
          state <= PORT_WAIT2;
        end
        PORT_WAIT2: begin
          state <= PORT_WAIT3;
        end
        PORT_WAIT3: begin
          state <= PORT_ACK;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // decode
  logic decode;
  logic register_space;
  logic fft_table_space;
  logic ifft_table_space;
  logic calibration_space;
  logic table_space;
  logic table_refused;
  logic register_write;

  assign decode = state == PORT_DECODE;
  assign register_space = access_address[9:4] == 6'd0;
  assign fft_table_space = access_address[9:6] == 4'b0100;
  assign ifft_table_space = access_address[9:6] == 4'b0101;
  assign calibration_space = access_address[9];
  assign table_space = fft_table_space || ifft_table_space || calibration_space;
  assign table_refused = decode && table_space && busy;
  assign register_write = decode && access_write && register_space;

  // control registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      pilot1 <= 8'd64;
      pilot2 <= 8'd96;
      span_inv <= 16'd2048;
      gain_shift <= 3'd3;
      delay_limit <= 15'd4096;
    end else if (register_write) begin
      case (access_address)
        ADDRESS_PILOT: begin
          pilot1 <= access_wdata[7:0];
          pilot2 <= access_wdata[15:8];
        end
        ADDRESS_SPAN_INV: begin
          span_inv <= access_wdata[15:0];
        end
        ADDRESS_LOOP: begin
          gain_shift <= access_wdata[2:0];
        end
        ADDRESS_DELAY_LIMIT: begin
          delay_limit <= access_wdata[14:0];
        end
        default: begin
        end
      endcase
    end
  end

  // record start and stop
  always_ff @(posedge core_clk) begin
    if (rst) begin
      start_request <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      start_request <= register_write && access_address == ADDRESS_CTRL && access_wdata[0] && !busy;
      stop_request <= register_write && access_address == ADDRESS_CTRL && !access_wdata[0];
    end
  end

  // A sticky bit set in the same cycle as a clearing write stays set.
  logic       status_clear;
  logic [3:0] sticky_set;
  logic [3:0] sticky;

  assign status_clear = register_write && access_address == ADDRESS_STATUS;
  assign sticky_set = {record_error, table_refused, overflow_b, overflow_a};

  always_ff @(posedge core_clk) begin
    if (rst)
      sticky <= 4'd0;
    else if (status_clear)
      sticky <= (sticky & ~access_wdata[6:3]) | sticky_set;
    else
      sticky <= sticky | sticky_set;
  end

  // saturation status
  // The events come from the blender, the inverse FFT and the output stage, far from this port, so
  // each passes one relay flop on its way.
  logic        spectrum_relay;
  logic        output_relay;
  logic        sample_relay;
  logic        block_relay;
  logic [1:0]  clip_sticky;
  logic [31:0] clip_count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      spectrum_relay <= 1'b0;
      output_relay <= 1'b0;
      sample_relay <= 1'b0;
      block_relay <= 1'b0;
    end else begin
      spectrum_relay <= spectrum_clip_event;
      output_relay <= output_clip_event;
      sample_relay <= sample_clip_event;
      block_relay <= block_clip_event;
    end
  end

  // A kept sample at the limit also sets output_clip.
  fde_clip_status u_clip_status (
    .core_clk       (core_clk),
    .rst            (rst),
    .start          (start_request),
    .spectrum_event (spectrum_relay),
    .output_event   (output_relay | sample_relay),
    .sample_event   (sample_relay),
    .block_event    (block_relay),
    .clear_write    (status_clear),
    .clear_bits     (access_wdata[9:8]),
    .sticky         (clip_sticky),
    .clip_count     (clip_count)
  );

  // table access
  logic        table_access;
  logic        table_granted;
  logic [7:0]  next_table_address;
  logic        staging_write;
  logic [31:0] staged_word;
  logic        table_clk;
  logic        staging_clk;

  assign table_access = decode && table_space && !busy;
  assign next_table_address = calibration_space ? access_address[8:1] : {2'b00, access_address[5:0]};
  assign staging_write = table_access && calibration_space && access_write && !access_address[0];

  always_ff @(posedge core_clk) begin
    if (rst)
      table_granted <= 1'b0;
    else if (decode)
      table_granted <= table_access;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fft_table_enable <= 1'b0;
      ifft_table_enable <= 1'b0;
      calibration_table_enable <= 1'b0;
    end else begin
      fft_table_enable <= table_access && fft_table_space;
      ifft_table_enable <= table_access && ifft_table_space;
      calibration_table_enable <= table_access && calibration_space && !staging_write;
    end
  end

  fde_clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (table_access | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // A calibration row is written whole with its second word, on top of the staged first word.
  always_ff @(posedge table_clk) begin
    table_write <= access_write;
    table_address <= next_table_address;
    if (calibration_space)
      table_wdata <= {access_wdata, staged_word};
    else
      table_wdata <= {32'd0, access_wdata};
  end

  fde_clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      (staging_write | rst),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (rst)
      staged_word <= '0;
    else
      staged_word <= access_wdata;
  end

  // read data
  logic [31:0] register_value;
  logic [31:0] table_value;
  logic        table_read;
  logic        register_read;
  logic        read_data_load;
  logic        read_data_clk;
  logic [31:0] read_value;
  logic [31:0] clip_read_value;

  always_comb begin
    case (access_address)
      ADDRESS_CTRL: register_value = {31'd0, armed};
      ADDRESS_STATUS: register_value = {24'd0, paired, sticky[3], sticky[2], sticky[1], sticky[0], lock_b, lock_a, busy};
      ADDRESS_PILOT: register_value = {16'd0, pilot2, pilot1};
      ADDRESS_SPAN_INV: register_value = {16'd0, span_inv};
      ADDRESS_LOOP: register_value = {29'd0, gain_shift};
      ADDRESS_DELAY_LIMIT: register_value = {17'd0, delay_limit};
      ADDRESS_PHASE: register_value = {16'd0, estimate_phase};
      ADDRESS_SLOPE: register_value = {16'd0, estimate_slope};
      ADDRESS_PAIR_OFFSET: register_value = {24'd0, pair_offset};
      ADDRESS_FIRST_FRAME: register_value = {16'd0, first_frame};
      ADDRESS_BLOCK_COUNT: register_value = {16'd0, block_count};
      ADDRESS_ID: register_value = ID_VALUE;
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    if (fft_table_space)
      table_value = {4'd0, fft_table_rdata};
    else if (ifft_table_space)
      table_value = {4'd0, ifft_table_rdata};
    else if (access_address[0])
      table_value = calibration_table_rdata[63:32];
    else
      table_value = calibration_table_rdata[31:0];
  end

  // Table data is taken on the second edge after the owner sampled the enable, at the end of PORT_WAIT3.
  // A refused table read returns zero.
  assign register_read = decode && !access_write;
  assign table_read = state == PORT_WAIT3 && !access_write && table_space;
  assign read_data_load = register_read || table_read;

  fde_clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (read_data_load | rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_comb begin
    if (rst)
      read_value = 32'd0;
    else if (table_read)
      read_value = table_granted ? table_value : 32'd0;
    else
      read_value = register_space ? register_value : 32'd0;
  end

  // The saturation fields join the read data in a stage of their own at the register's input, which
  // leaves the value of every other address as it was.
  always_comb begin
    clip_read_value = 32'd0;
    if (!rst && register_read && access_address == ADDRESS_STATUS)
      clip_read_value[9:8] = clip_sticky;
    if (!rst && register_read && access_address == ADDRESS_CLIP_COUNT)
      clip_read_value = clip_count;
  end

  always_ff @(posedge read_data_clk) begin
    reg_rdata <= read_value | clip_read_value;
  end

endmodule

// One band of forwarded-clock lanes as the ADC receive block sends them
`timescale 1ns/1ps

module fde_tb_band (
  output logic       clk,
  output logic [7:0] data,
  output logic       frame
);

  localparam int MAX_SAMPLES = 1 << 16;

  // clock schedule: edge n at base_ns + n * half_ns, even edges rise
  real   half_ns;
  real   base_ns;
  bit    running;
  longint next_edge;

  // frame source
  logic [15:0] samples [0:MAX_SAMPLES-1];
  int    sample_count;
  bit    start_pending;
  longint start_edge;
  bit    stop_pending;
  int    frame_limit;
  bit    sending;
  int    frame_index;
  int    ui;
  int    disturb_frame;
  int    lead_frames;
  int    slip_frame;
  bit    slip_pending;

  // frame lane of one frame, UI 0 in bit 9
  int    pattern_frame;
  logic [9:0] frame_pattern;

  initial begin
    clk = 1'b0;
    data = '0;
    frame = 1'b0;
    half_ns = 1.0;
    base_ns = 0.0;
    running = 1'b0;
    next_edge = 0;
    sample_count = 0;
    start_pending = 1'b0;
    start_edge = 0;
    stop_pending = 1'b0;
    frame_limit = -1;
    sending = 1'b0;
    frame_index = 0;
    ui = 0;
    disturb_frame = -1;
    lead_frames = 0;
    slip_frame = -1;
    slip_pending = 1'b0;
    pattern_frame = -1;
    frame_pattern = 10'b1111100000;
  end

  function automatic real edge_time(longint n);
    return base_ns + real'(n) * half_ns;
  endfunction

  // first edge of the given kind at or after time t
  function automatic longint edge_at_or_after(real t, bit falling);
    longint n;
    n = longint'((t - base_ns) / half_ns) - 1;
    if (n < next_edge + 1)
      n = next_edge + 1;
    while (edge_time(n) < t || n[0] != falling)
      n++;
    return n;
  endfunction

  // edge of the given kind nearest to time t, not earlier than a UI from now
  function automatic longint edge_nearest(real t, bit falling);
    longint n;
    n = edge_at_or_after(t, falling);
    if (n - 2 > next_edge && t - edge_time(n - 2) < edge_time(n) - t)
      n = n - 2;
    return n;
  endfunction

  task automatic configure(real half, real base);
    half_ns = half;
    base_ns = base;
    running = 1'b1;
  endtask

  // Stretching is used only while the lanes are idle, and only lengthens a clock phase.
  task automatic stretch(real ns);
    base_ns = base_ns + ns;
  endtask

  // new rate from the next edge on, also only while the lanes are idle
  task automatic retime(real half);
    base_ns = edge_time(next_edge) - real'(next_edge) * half;
    half_ns = half;
  endtask

  // A line missing from the file leaves the fill value, which no 10-bit sample can have.
  task automatic load(string path, int count, output bit complete);
    for (int i = 0; i < MAX_SAMPLES; i++)
      samples[i] = 16'hFFFF;
    $readmemh(path, samples, 0, count - 1);
    sample_count = count;
    complete = count > 0 && samples[count - 1] <= 16'h03FF;
  endtask

  // Frame 0 starts at the edge, after lead_frames frames of zeros.
  task automatic start_at(longint edge_number);
    start_edge = edge_number - 10 * lead_frames;
    start_pending = 1'b1;
    frame_limit = -1;
  endtask

  // exactly count frames from the edge, then idle lanes
  task automatic send_frames(longint edge_number, int count);
    start_at(edge_number);
    frame_limit = count;
  endtask

  task automatic stop_after_frame();
    if (sending)
      stop_pending = 1'b1;
  endtask

  function automatic bit idle();
    return !sending && !start_pending;
  endfunction

  function automatic logic [9:0] sample_of(int index);
    if (index >= 0 && index < sample_count)
      return samples[index][9:0];
    return '0;
  endfunction

  // lanes for UI n change half a UI before edge n
  task automatic drive_ui(longint n);
    logic [7:0] bits;
    if (!sending && start_pending && n == start_edge) begin
      sending = 1'b1;
      start_pending = 1'b0;
      frame_index = -lead_frames;
      ui = 0;
      slip_pending = 1'b0;
    end

    if (!sending) begin
      data = '0;
      frame = 1'b0;
      return;
    end

    // One idle UI after frame slip_frame moves every later frame a UI later. It drives the data lanes high, a
    // value that idle lanes never have.
    if (slip_pending) begin
      data = '1;
      frame = 1'b0;
      slip_pending = 1'b0;
      return;
    end

    for (int lane = 0; lane < 8; lane++) begin
      logic [9:0] value;
      value = sample_of(8 * frame_index + lane);
      bits[lane] = value[9 - ui];
    end
    data = bits;
    frame = (ui < 5);
    if (frame_index == pattern_frame)
      frame = frame_pattern[9 - ui];
    if (disturb_frame >= 0 && frame_index == disturb_frame && ui == 7)
      frame = 1'b1;

    ui++;
    if (ui == 10) begin
      ui = 0;
      slip_pending = slip_frame >= 0 && frame_index == slip_frame;
      frame_index++;
      if (stop_pending || frame_index == frame_limit) begin
        sending = 1'b0;
        stop_pending = 1'b0;
      end
    end
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  initial begin
    wait (running);
    forever begin
      wait_until(edge_time(next_edge) - half_ns / 2.0);
      drive_ui(next_edge);
      wait_until(edge_time(next_edge));
      clk = !next_edge[0];
      next_edge++;
    end
  end

endmodule

// Bench model of one band's transmitter: forwarded clock, eight DDR lanes and the frame lane
module band_source (
  output logic       clk,
  output logic [7:0] data,
  output logic       frame
);

  // Edge n of the forwarded clock is rising for even n. UI n is centred on edge n, so each lane changes half a
  // UI before its edge, shifted by its own skew. Frame 0 starts on UI start_ui.
  int          ui_ps = 1111;
  int          start_ui = 2;
  int          skew_ps [9];
  int unsigned seed = 1;
  int          corrupt_frame = -1;
  int          first_edge_ps = 0;
  bit          running = 1'b0;

  initial begin
    clk = 1'b0;
    for (int lane = 0; lane < 9; lane++)
      skew_ps[lane] = 0;
  end

  function automatic logic [9:0] sample(int frame_index, int lane);
    int unsigned hash;
    hash = seed * 32'h9e3779b1;
    hash = hash ^ (frame_index * 32'h85ebca77);
    hash = hash ^ ((lane + 1) * 32'hc2b2ae3d);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 13);
    return hash[9:0];
  endfunction

  function automatic logic ui_bit(int lane, int ui);
    int frame_index;
    int position;
    if (ui < start_ui)
      return 1'b0;
    frame_index = (ui - start_ui) / 10;
    position = (ui - start_ui) % 10;
    if (lane == 8) begin
      if (frame_index == corrupt_frame && position == 7)
        return 1'b1;
      return position < 5;
    end
    return sample(frame_index, lane)[9 - position];
  endfunction

  // Start the band so that edge 0 comes first_delay_ps from now.
  task automatic start(int first_delay_ps);
    first_edge_ps = int'($time) + first_delay_ps;
    running = 1'b1;
  endtask

  initial begin
    wait (running);
    #(first_edge_ps - int'($time));
    forever begin
      clk = 1'b1;
      #(ui_ps);
      clk = 1'b0;
      #(ui_ps);
    end
  end

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    logic value;

    initial begin
      int ui;
      value = 1'b0;
      wait (running);
      #(first_edge_ps - int'($time) - ui_ps / 2 + skew_ps[lane]);
      ui = 0;
      forever begin
        value = ui_bit(lane, ui);
        ui++;
        #(ui_ps);
      end
    end

    if (lane == 8) begin : g_frame
      assign frame = value;
    end else begin : g_data
      assign data[lane] = value;
    end
  end

endmodule

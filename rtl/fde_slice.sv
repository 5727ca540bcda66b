// Mustardseed-FDE slice: band receivers, overlap-save equalizer engine, register port and capture bus
module fde_slice
  import fde_pkg::*;
(
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         scan_clk,
  input  logic         rxa_clk,
  input  logic         rxb_clk,
  input  logic         core_rst_n,
  input  logic         rxa_rst_n,
  input  logic         rxb_rst_n,
  input  logic         mem_rst_n,
  input  logic [7:0]   rxa_data,
  input  logic         rxa_frame,
  input  logic [7:0]   rxb_data,
  input  logic         rxb_frame,
  output logic [11:0]  out_sample,
  output logic         out_valid,
  output logic         out_block_start,
  input  logic [255:0] cap_in_data,
  input  logic         cap_in_valid,
  output logic [255:0] cap_out_data,
  output logic         cap_out_valid,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int W = WORD_BITS;

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // clock roots
  logic core_clock;
  logic mem_clock;
  logic rxa_clock;
  logic rxb_clock;

  fde_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  fde_clock_mux u_mem_clock_mux (
    .clk_func  (mem_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_clock)
  );

  fde_clock_mux u_rxa_clock_mux (
    .clk_func  (rxa_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rxa_clock)
  );

  fde_clock_mux u_rxb_clock_mux (
    .clk_func  (rxb_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rxb_clock)
  );

  // resets
  logic core_rst;
  logic mem_rst;
  logic rxa_rst;
  logic rxb_rst;

  fde_reset_sync u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  fde_reset_sync u_mem_reset_sync (
    .clk   (mem_clock),
    .rst_n (mem_rst_n),
    .rst   (mem_rst)
  );

  fde_reset_sync u_rxa_reset_sync (
    .clk   (rxa_clock),
    .rst_n (rxa_rst_n),
    .rst   (rxa_rst)
  );

  fde_reset_sync u_rxb_reset_sync (
    .clk   (rxb_clock),
    .rst_n (rxb_rst_n),
    .rst   (rxb_rst)
  );

  // receivers and deframers
  logic        word_valid_a;
  logic        word_valid_b;
  logic [17:0] word_a;
  logic [17:0] word_b;
  logic        flushing_a;
  logic        flushing_b;
  logic        rx_reset_a;
  logic        rx_reset_b;
  logic        overflow_a;
  logic        overflow_b;
  logic        lock_a;
  logic        lock_b;
  logic        frame_valid_a;
  logic        frame_valid_b;
  logic [79:0] frame_samples_a;
  logic [79:0] frame_samples_b;
  logic [15:0] frame_number_a;
  logic        armed;

  fde_rx u_rx_a (
    .rx_clk        (rxa_clock),
    .rx_rst        (rxa_rst),
    .rx_rst_n      (rxa_rst_n),
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .rx_data       (rxa_data),
    .rx_frame      (rxa_frame),
    .word_valid    (word_valid_a),
    .word          (word_a),
    .flushing      (flushing_a),
    .rx_reset_core (rx_reset_a),
    .overflow      (overflow_a)
  );

  fde_rx u_rx_b (
    .rx_clk        (rxb_clock),
    .rx_rst        (rxb_rst),
    .rx_rst_n      (rxb_rst_n),
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .rx_data       (rxb_data),
    .rx_frame      (rxb_frame),
    .word_valid    (word_valid_b),
    .word          (word_b),
    .flushing      (flushing_b),
    .rx_reset_core (rx_reset_b),
    .overflow      (overflow_b)
  );

  fde_deframer u_deframer_a (
    .core_clk      (core_clock),
    .rst           (core_rst | flushing_a),
    .scan_en       (scan_en),
    .armed         (armed),
    .word_valid    (word_valid_a),
    .word          (word_a),
    .locked        (lock_a),
    .frame_valid   (frame_valid_a),
    .frame_samples (frame_samples_a),
    .frame_number  (frame_number_a)
  );

  fde_deframer u_deframer_b (
    .core_clk      (core_clock),
    .rst           (core_rst | flushing_b),
    .scan_en       (scan_en),
    .armed         (armed),
    .word_valid    (word_valid_b),
    .word          (word_b),
    .locked        (lock_b),
    .frame_valid   (frame_valid_b),
    .frame_samples (frame_samples_b),
    .frame_number  ()
  );

  // overlap assembly and record control
  logic                busy;
  logic                record_start;
  logic                record_error;
  logic                paired;
  logic [7:0]          pair_offset;
  logic [15:0]         first_frame;
  logic [15:0]         block_count;
  logic                start_request;
  logic                stop_request;
  logic                block_valid;
  logic                block_first;
  logic                block_flush;
  logic signed [W-1:0] block_re;
  logic signed [W-1:0] block_im;
  logic                blend_valid;
  logic                blend_first;
  logic                blend_flush;
  logic signed [W-1:0] blend_re;
  logic signed [W-1:0] blend_im;

  fde_overlap u_overlap (
    .core_clk           (core_clock),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .start_request      (start_request),
    .stop_request       (stop_request),
    .armed              (armed),
    .busy               (busy),
    .record_start       (record_start),
    .record_error       (record_error),
    .paired             (paired),
    .pair_offset        (pair_offset),
    .first_frame        (first_frame),
    .block_count        (block_count),
    .rx_reset_a         (rx_reset_a),
    .rx_reset_b         (rx_reset_b),
    .lock_a             (lock_a),
    .lock_b             (lock_b),
    .frame_valid_a      (frame_valid_a),
    .frame_valid_b      (frame_valid_b),
    .frame_samples_a    (frame_samples_a),
    .frame_samples_b    (frame_samples_b),
    .frame_number_a     (frame_number_a),
    .drain_valid        (blend_valid),
    .drain_flush        (blend_flush),
    .output_valid       (out_valid),
    .output_block_start (out_block_start),
    .out_valid          (block_valid),
    .out_first          (block_first),
    .out_flush          (block_flush),
    .out_re             (block_re),
    .out_im             (block_im)
  );

  // register port
  logic [7:0]  pilot1;
  logic [7:0]  pilot2;
  logic [15:0] span_inv;
  logic [2:0]  gain_shift;
  logic [14:0] delay_limit;
  logic [15:0] estimate_phase;
  logic [15:0] estimate_slope;
  logic [15:0] estimate_block;
  logic        estimate_valid;
  logic        fft_table_enable;
  logic        ifft_table_enable;
  logic        calibration_table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_wdata;
  logic [27:0] fft_table_rdata;
  logic [27:0] ifft_table_rdata;
  logic [63:0] calibration_table_rdata;
  logic        spectrum_clip_event;
  logic        output_clip_event;
  logic        sample_clip_event;
  logic        block_clip_event;

  fde_regport u_regport (
    .core_clk                 (core_clock),
    .rst                      (core_rst),
    .scan_en                  (scan_en),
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
    .spectrum_clip_event      (spectrum_clip_event),
    .output_clip_event        (output_clip_event),
    .sample_clip_event        (sample_clip_event),
    .block_clip_event         (block_clip_event),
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

  // forward FFT
  logic                spectrum_valid;
  logic                spectrum_first;
  logic                spectrum_flush;
  logic signed [W-1:0] spectrum_re;
  logic signed [W-1:0] spectrum_im;

  fde_fft u_fft (
    .core_clk      (core_clock),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .busy          (busy),
    .in_valid      (block_valid),
    .in_first      (block_first),
    .in_flush      (block_flush),
    .in_re         (block_re),
    .in_im         (block_im),
    .out_valid     (spectrum_valid),
    .out_first     (spectrum_first),
    .out_flush     (spectrum_flush),
    .out_re        (spectrum_re),
    .out_im        (spectrum_im),
    .table_enable  (fft_table_enable),
    .table_write   (table_write),
    .table_address (table_address[5:0]),
    .table_wdata   (table_wdata[27:0]),
    .table_rdata   (fft_table_rdata)
  );

  // separator
  logic                slot_valid;
  logic                slot_first;
  logic                slot_flush;
  logic [7:0]          slot;
  logic                bin_valid;
  logic [7:0]          bin;
  logic signed [W-1:0] low_re;
  logic signed [W-1:0] low_im;
  logic signed [W-1:0] high_re;
  logic signed [W-1:0] high_im;

  fde_separator u_separator (
    .core_clk      (core_clock),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (spectrum_valid),
    .in_first      (spectrum_first),
    .in_flush      (spectrum_flush),
    .in_re         (spectrum_re),
    .in_im         (spectrum_im),
    .out_valid     (slot_valid),
    .out_first     (slot_first),
    .out_flush     (slot_flush),
    .out_slot      (slot),
    .out_bin_valid (bin_valid),
    .out_bin       (bin),
    .out_l_re      (low_re),
    .out_l_im      (low_im),
    .out_h_re      (high_re),
    .out_h_im      (high_im)
  );

  // blender and pilot tracker
  logic                pilot_valid;
  logic                pilot_second;
  logic [15:0]         pilot_block;
  logic signed [W-1:0] pilot_l_re;
  logic signed [W-1:0] pilot_l_im;
  logic signed [W-1:0] pilot_h_re;
  logic signed [W-1:0] pilot_h_im;

  fde_blender u_blender (
    .core_clk       (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .busy           (busy),
    .record_start   (record_start),
    .in_valid       (slot_valid),
    .in_first       (slot_first),
    .in_flush       (slot_flush),
    .in_slot        (slot),
    .in_bin_valid   (bin_valid),
    .in_bin         (bin),
    .in_l_re        (low_re),
    .in_l_im        (low_im),
    .in_h_re        (high_re),
    .in_h_im        (high_im),
    .pilot1         (pilot1),
    .pilot2         (pilot2),
    .estimate_phase (estimate_phase),
    .estimate_slope (estimate_slope),
    .estimate_block (estimate_block),
    .estimate_valid (estimate_valid),
    .pilot_valid    (pilot_valid),
    .pilot_second   (pilot_second),
    .pilot_block    (pilot_block),
    .pilot_l_re     (pilot_l_re),
    .pilot_l_im     (pilot_l_im),
    .pilot_h_re     (pilot_h_re),
    .pilot_h_im     (pilot_h_im),
    .out_valid      (blend_valid),
    .out_first      (blend_first),
    .out_flush      (blend_flush),
    .out_re         (blend_re),
    .out_im         (blend_im),
    .clip_event     (spectrum_clip_event),
    .table_enable   (calibration_table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .table_rdata    (calibration_table_rdata)
  );

  fde_pilot_tracker u_pilot_tracker (
    .core_clk       (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .record_start   (record_start),
    .pilot1         (pilot1),
    .pilot2         (pilot2),
    .span_inv       (span_inv),
    .gain_shift     (gain_shift),
    .delay_limit    (delay_limit),
    .pilot_valid    (pilot_valid),
    .pilot_second   (pilot_second),
    .pilot_block    (pilot_block),
    .pilot_l_re     (pilot_l_re),
    .pilot_l_im     (pilot_l_im),
    .pilot_h_re     (pilot_h_re),
    .pilot_h_im     (pilot_h_im),
    .estimate_phase (estimate_phase),
    .estimate_slope (estimate_slope),
    .estimate_block (estimate_block),
    .estimate_valid (estimate_valid)
  );

  // inverse FFT and output stage
  logic                time_valid;
  logic                time_first;
  logic                time_flush;
  logic signed [W-1:0] time_re;
  logic signed [W-1:0] time_im;

  fde_ifft u_ifft (
    .core_clk      (core_clock),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .busy          (busy),
    .in_valid      (blend_valid),
    .in_first      (blend_first),
    .in_flush      (blend_flush),
    .in_re         (blend_re),
    .in_im         (blend_im),
    .out_valid     (time_valid),
    .out_first     (time_first),
    .out_flush     (time_flush),
    .out_re        (time_re),
    .out_im        (time_im),
    .clip_event    (output_clip_event),
    .table_enable  (ifft_table_enable),
    .table_write   (table_write),
    .table_address (table_address[5:0]),
    .table_wdata   (table_wdata[27:0]),
    .table_rdata   (ifft_table_rdata)
  );

  fde_output u_output (
    .core_clk        (core_clock),
    .rst             (core_rst),
    .in_valid        (time_valid),
    .in_first        (time_first),
    .in_flush        (time_flush),
    .in_re           (time_re),
    .in_im           (time_im),
    .out_valid       (out_valid),
    .out_block_start (out_block_start),
    .out_sample      (out_sample),
    .clip_sample     (sample_clip_event),
    .clip_block      (block_clip_event)
  );

  // capture bus
  fde_capture_bus u_capture_bus (
    .mem_clk       (mem_clock),
    .rst           (mem_rst),
    .scan_en       (scan_en),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid)
  );

endmodule

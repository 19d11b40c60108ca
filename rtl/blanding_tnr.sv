// ============================================================================
// blanding_tnr.sv           Top of the temporal denoise and remosaic engine
// ============================================================================

module blanding_tnr
  import tnr_pkg::*;
#(
  parameter int SPATIAL_WIDTH = 7
) (
  input  logic        clk_pix,
  input  logic        clk_reg,
  input  logic        rst_pix_n,
  input  logic        rst_reg_n,
  input  logic        s_raw_tvalid,
  input  logic [11:0] s_raw_tdata,
  input  logic        s_raw_tuser,
  input  logic        s_raw_tlast,
  input  logic        s_prev_tvalid,
  output logic        s_prev_tready,
  input  logic [15:0] s_prev_tdata,
  input  logic        s_prev_tuser,
  input  logic        s_prev_tlast,
  output logic        m_white_tvalid,
  input  logic        m_white_tready,
  output logic [15:0] m_white_tdata,
  output logic        m_white_tuser,
  output logic        m_white_tlast,
  output logic        m_bayer_tvalid,
  output logic [11:0] m_bayer_tdata,
  output logic        m_bayer_tuser,
  output logic        m_bayer_tlast,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Stages are counted from the slot register, one edge after the port
  // register. Output (x, y) is taken by the output registers 2L +
  // LATENCY_EXTRA edges after raw (x, y) is taken by the port register,
  // because it completes with raw (x + 5, y + 2).
  localparam int SLOT_STAGE    = 1;
  localparam int WINDOW_STAGE  = 4;
  localparam int EARLY_STAGE   = -1;
  localparam int MOTION_STAGE  = WINDOW_STAGE + LAT_MOTION;
  localparam int BLEND_STAGE   = MOTION_STAGE + LAT_SPATIAL;
  localparam int MOSAIC_STAGE  = BLEND_STAGE + LAT_BLEND;
  localparam int OUTPUT_STAGE  = MOSAIC_STAGE + 1;  // remosaic registers wf + D once
  localparam int LATENCY_EXTRA = 5 + SLOT_STAGE + OUTPUT_STAGE;
  localparam int DELAY_D       = MOSAIC_STAGE - EARLY_STAGE - 4;

  // ==========================================================================
  // Resets and clocks
  // ==========================================================================

  logic rst_pix;
  logic rst_pix_early;
  logic rst_reg;
  logic rst_reg_early;
  logic rst_reg_pix;
  logic clk_core;
  logic root_enable_q;
  logic seq_busy;
  logic prev_drop_busy;
  logic white_filler_owed;

  tnr_reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n),
    .rst       (rst_pix),
    .rst_early (rst_pix_early)
  );

  tnr_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .rst       (rst_reg),
    .rst_early (rst_reg_early)
  );

  tnr_sync #(.WIDTH(1)) u_reg_reset_sync (
    .clk (clk_pix),
    .d   (rst_reg),
    .q   (rst_reg_pix)
  );

  // The enable flop samples tvalid at the port, so the gated clock has its
  // first edge together with the first beat leaving the port register.
  always_ff @(posedge clk_pix) begin
    root_enable_q <= rst_pix | s_raw_tvalid | seq_busy | prev_drop_busy | white_filler_owed;
  end

  tnr_clock_gate u_root_gate (
    .clk         (clk_pix),
    .enable      (root_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  assign scan_out = 8'h00;

  // ==========================================================================
  // Registers
  // ==========================================================================

  config_t                              applied;
  logic                                 config_lost;
  logic                                 config_accept;
  logic                                 line_error;
  logic                                 frame_error;
  logic                                 prev_underrun;
  logic                                 prev_marker;
  logic                                 white_overflow;
  logic                                 stats_done;
  logic [STATS_BITS-1:0]                motion_count;
  logic [HIST_BINS-1:0][STATS_BITS-1:0] histogram;

  tnr_regs u_regs (
    .clk_reg        (clk_reg),
    .rst_reg        (rst_reg),
    .rst_reg_early  (rst_reg_early),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_pix        (clk_pix),
    .rst_pix        (rst_pix),
    .applied_config (applied),
    .config_lost    (config_lost),
    .config_accept  (config_accept),
    .config_update  (),
    .line_error     (line_error),
    .frame_error    (frame_error),
    .prev_underrun  (prev_underrun),
    .prev_marker    (prev_marker),
    .white_overflow (white_overflow),
    .stats_done     (stats_done),
    .motion_count   (motion_count),
    .histogram      (histogram)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        slot_valid;
  logic        span_valid;
  logic        span_first;
  logic [13:0] slot_column;
  logic [11:0] slot_row;
  logic [11:0] slot_pixel;
  logic        consume;
  logic        first_row;
  logic        frame_start;
  logic        frame_history;
  logic        raw_start;
  logic        raw_abandon;

  tnr_seq #(.DRAIN(OUTPUT_STAGE + 2)) u_seq (
    .clk            (clk_pix),
    .rst            (rst_pix),
    .s_raw_tvalid   (s_raw_tvalid),
    .s_raw_tdata    (s_raw_tdata),
    .s_raw_tuser    (s_raw_tuser),
    .s_raw_tlast    (s_raw_tlast),
    .active_width   (applied.active_width),
    .active_height  (applied.active_height),
    .line_length    (applied.line_length),
    .frame_lines    (applied.frame_lines),
    .config_lost    (config_lost),
    .config_accept  (config_accept),
    .slot_valid     (slot_valid),
    .span_valid     (span_valid),
    .span_first     (span_first),
    .slot_column    (slot_column),
    .slot_row       (slot_row),
    .slot_pixel     (slot_pixel),
    .consume        (consume),
    .first_row      (first_row),
    .frame_start    (frame_start),
    .white_overflow (white_overflow),
    .frame_history  (frame_history),
    .raw_start      (raw_start),
    .abandon        (raw_abandon),
    .busy           (seq_busy),
    .line_error     (line_error),
    .frame_error    (frame_error)
  );

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [4:0][11:0] column_pixels;
  logic [2:0][12:0] column_whites;
  logic             prev_empty;
  logic [12:0]      prev_head_data;
  logic             prev_head_user;
  logic             prev_head_last;
  logic             prev_pop;
  logic             underrun;
  logic             marker_error;
  logic             history_abandoned;

  tnr_raw_lines u_raw_lines (
    .clk           (clk_core),
    .rst           (rst_pix),
    .test_enable   (scan_en),
    .width         (applied.active_width),
    .span_valid    (span_valid),
    .span_first    (span_first),
    .slot_valid    (slot_valid),
    .slot_column   (slot_column),
    .slot_pixel    (slot_pixel),
    .column_pixels (column_pixels)
  );

  tnr_prev_fifo u_prev_fifo (
    .clk_pix       (clk_pix),
    .clk_core      (clk_core),
    .rst_pix       (rst_pix),
    .rst_pix_early (rst_pix_early),
    .rst_reg       (rst_reg_pix),
    .core_enable   (root_enable_q),
    .config_lost   (config_lost),
    .active_width  (applied.active_width),
    .active_height (applied.active_height),
    .s_prev_tvalid (s_prev_tvalid),
    .s_prev_tready (s_prev_tready),
    .s_prev_tdata  (s_prev_tdata),
    .s_prev_tuser  (s_prev_tuser),
    .s_prev_tlast  (s_prev_tlast),
    .raw_start     (raw_start),
    .abandon       (raw_abandon),
    .drop_busy     (prev_drop_busy),
    .underrun      (underrun),
    .marker_error  (marker_error),
    .pop           (prev_pop),
    .empty         (prev_empty),
    .head_data     (prev_head_data),
    .head_user     (prev_head_user),
    .head_last     (prev_head_last)
  );

  tnr_white_lines u_white_lines (
    .clk           (clk_core),
    .rst           (rst_pix),
    .test_enable   (scan_en),
    .width         (applied.active_width),
    .span_valid    (span_valid),
    .span_first    (span_first),
    .slot_column   (slot_column),
    .consume       (consume),
    .first_row     (first_row),
    .frame_start   (frame_start),
    .head_valid    (!prev_empty),
    .head_data     (prev_head_data),
    .head_user     (prev_head_user),
    .head_last     (prev_head_last),
    .pop           (prev_pop),
    .underrun      (underrun),
    .marker_error  (marker_error),
    .abandoned     (history_abandoned),
    .column_whites (column_whites)
  );

  // Position errors are counted only in cycles that end in a core edge
  assign prev_underrun = underrun & root_enable_q;
  assign prev_marker   = marker_error & root_enable_q;

  // ==========================================================================
  // Windows
  // ==========================================================================

  logic                          early_valid;
  logic [24:0][11:0]             early_window;
  logic [12:0]                   early_white;
  logic [4:0]                    early_column_inside;
  logic [4:0]                    early_row_inside;
  logic [1:0]                    early_x;
  logic [1:0]                    early_y;
  logic                          window_valid;
  logic                          window_first;
  logic                          window_last;
  logic                          window_frame_last;
  logic                          window_history;
  logic [24*13-1:0]              current_window;
  logic [24*13-1:0]              previous_window;
  logic [12:0]                   current_centre;
  logic [12:0]                   previous_centre;
  logic [5*SPATIAL_WIDTH*12-1:0] spatial_window;
  logic                          spatial_centre_white;

  tnr_window #(.SPATIAL_WIDTH(SPATIAL_WIDTH)) u_window (
    .clk                  (clk_core),
    .rst                  (rst_pix),
    .width                (applied.active_width),
    .height               (applied.active_height),
    .slot_valid           (slot_valid),
    .slot_column          (slot_column),
    .slot_row             (slot_row),
    .column_pixels        (column_pixels),
    .column_whites        (column_whites),
    .frame_history        (frame_history),
    .abandoned            (history_abandoned),
    .early_valid          (early_valid),
    .early_window         (early_window),
    .early_white          (early_white),
    .early_column_inside  (early_column_inside),
    .early_row_inside     (early_row_inside),
    .early_x              (early_x),
    .early_y              (early_y),
    .window_valid         (window_valid),
    .window_first         (window_first),
    .window_last          (window_last),
    .window_frame_last    (window_frame_last),
    .window_history       (window_history),
    .current_window       (current_window),
    .previous_window      (previous_window),
    .current_centre       (current_centre),
    .previous_centre      (previous_centre),
    .spatial_window       (spatial_window),
    .spatial_centre_white (spatial_centre_white)
  );

  // ==========================================================================
  // Pixel side band
  // ==========================================================================

  // Valid bit and line markers of the pixel from the window stage to the
  // output, the frame marker and history to the statistics, and its own
  // current and previous white to the blend.
  logic [OUTPUT_STAGE:WINDOW_STAGE+1]       pixel_valid_q;
  logic [OUTPUT_STAGE:WINDOW_STAGE+1]       first_q;
  logic [OUTPUT_STAGE:WINDOW_STAGE+1]       last_q;
  logic [MOTION_STAGE:WINDOW_STAGE+1]       frame_last_q;
  logic [MOTION_STAGE:WINDOW_STAGE+1]       history_q;
  logic [BLEND_STAGE:WINDOW_STAGE+1][12:0]  current_q;
  logic [BLEND_STAGE:WINDOW_STAGE+1][12:0]  previous_q;

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      pixel_valid_q <= '0;
    end else begin
      pixel_valid_q <= {pixel_valid_q[OUTPUT_STAGE-1:WINDOW_STAGE+1], window_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_valid) begin
      first_q[WINDOW_STAGE+1]      <= window_first;
      last_q[WINDOW_STAGE+1]       <= window_last;
      frame_last_q[WINDOW_STAGE+1] <= window_frame_last;
      history_q[WINDOW_STAGE+1]    <= window_history;
      current_q[WINDOW_STAGE+1]    <= current_centre;
      previous_q[WINDOW_STAGE+1]   <= previous_centre;
    end
  end

  for (genvar stage = WINDOW_STAGE + 2; stage <= OUTPUT_STAGE; stage++) begin : g_pixel
    always_ff @(posedge clk_core) begin
      if (pixel_valid_q[stage-1]) begin
        first_q[stage] <= first_q[stage-1];
        last_q[stage]  <= last_q[stage-1];
      end
    end

    if (stage <= MOTION_STAGE) begin : g_statistics
      always_ff @(posedge clk_core) begin
        if (pixel_valid_q[stage-1]) begin
          frame_last_q[stage] <= frame_last_q[stage-1];
          history_q[stage]    <= history_q[stage-1];
        end
      end
    end

    if (stage <= BLEND_STAGE) begin : g_white
      always_ff @(posedge clk_core) begin
        if (pixel_valid_q[stage-1]) begin
          current_q[stage]  <= current_q[stage-1];
          previous_q[stage] <= previous_q[stage-1];
        end
      end
    end
  end

  // ==========================================================================
  // Motion and noise
  // ==========================================================================

  logic [15:0] thr;
  logic        motion_valid;
  logic [4:0]  weight;
  logic        moving;

  tnr_noise u_noise (
    .clk       (clk_core),
    .rst       (rst_pix),
    .valid     (window_valid),
    .level     (current_centre),
    .knots     (applied.knot),
    .out_valid (),
    .thr       (thr)
  );

  tnr_motion u_motion (
    .clk               (clk_core),
    .rst               (rst_pix),
    .valid             (window_valid),
    .current           (current_window),
    .previous          (previous_window),
    .history_valid     (window_history),
    .thr               (thr),
    .wmin              (applied.wmin),
    .slope             (applied.slope),
    .out_valid         (motion_valid),
    .weight            (weight),
    .moving            (moving),
    .centre_difference ()
  );

  // Weight and motion flag travel on to the blend
  logic [BLEND_STAGE:MOTION_STAGE+1][4:0] weight_q;
  logic [BLEND_STAGE:MOTION_STAGE+1]      moving_q;

  always_ff @(posedge clk_core) begin
    if (motion_valid) begin
      weight_q[MOTION_STAGE+1] <= weight;
      moving_q[MOTION_STAGE+1] <= moving;
    end
  end

  for (genvar stage = MOTION_STAGE + 2; stage <= BLEND_STAGE; stage++) begin : g_motion
    always_ff @(posedge clk_core) begin
      if (pixel_valid_q[stage-1]) begin
        weight_q[stage] <= weight_q[stage-1];
        moving_q[stage] <= moving_q[stage-1];
      end
    end
  end

  // ==========================================================================
  // Statistics
  // ==========================================================================

  tnr_stats u_stats (
    .clk_core      (clk_core),
    .rst_pix       (rst_pix),
    .core_enable   (root_enable_q),
    .hist_shift    (applied.hist_shift),
    .valid         (motion_valid),
    .first         (first_q[MOTION_STAGE]),
    .last          (frame_last_q[MOTION_STAGE]),
    .history_valid (history_q[MOTION_STAGE]),
    .moving        (moving),
    .current       (current_q[MOTION_STAGE]),
    .previous      (previous_q[MOTION_STAGE]),
    .motion_count  (motion_count),
    .histogram     (histogram),
    .done          (stats_done)
  );

  // ==========================================================================
  // Spatial filter and blend
  // ==========================================================================

  // Operands load only for moving pixels, so a still scene leaves the
  // filter idle.
  logic [12:0] spatial;
  logic        blend_valid;
  logic [12:0] wf;

  tnr_spatial #(.SPATIAL_WIDTH(SPATIAL_WIDTH)) u_spatial (
    .clk             (clk_core),
    .rst             (rst_pix),
    .valid           (motion_valid & moving),
    .centre          (current_q[MOTION_STAGE]),
    .centre_is_white (spatial_centre_white),
    .window          (spatial_window),
    .sp_thr          (applied.sp_thr),
    .out_valid       (),
    .spatial         (spatial)
  );

  tnr_blend u_blend (
    .clk       (clk_core),
    .rst       (rst_pix),
    .valid     (pixel_valid_q[BLEND_STAGE]),
    .prev      (previous_q[BLEND_STAGE]),
    .current   (current_q[BLEND_STAGE]),
    .spatial   (spatial),
    .moving    (moving_q[BLEND_STAGE]),
    .weight    (weight_q[BLEND_STAGE]),
    .out_valid (blend_valid),
    .wf        (wf)
  );

  // ==========================================================================
  // Remosaic and outputs
  // ==========================================================================

  logic [11:0] bayer;
  logic [12:0] wf_q;

  tnr_remosaic #(.DELAY_D(DELAY_D)) u_remosaic (
    .clk              (clk_core),
    .rst              (rst_pix),
    .window_valid     (early_valid),
    .window           (early_window),
    .column_inside    (early_column_inside),
    .row_inside       (early_row_inside),
    .phase_x          (early_x),
    .phase_y          (early_y),
    .centre           (early_white),
    .difference_valid (),
    .valid            (blend_valid),
    .wf               (wf),
    .out_valid        (),
    .bayer            (bayer)
  );

  always_ff @(posedge clk_core) begin
    if (blend_valid) begin
      wf_q <= wf;
    end
  end

  // Output hold in reset
  // The output register is on the gated clock, which need not run on the
  // edge that raises the reset (at power-up its gate can open a cycle
  // later), so a free-running register holds the stream low from the first
  // cycle of a pixel reset.
  logic bayer_hold_q;
  logic bayer_valid;

  always_ff @(posedge clk_pix) begin
    bayer_hold_q <= rst_pix_early;
  end

  assign bayer_valid = pixel_valid_q[OUTPUT_STAGE] & ~bayer_hold_q;

  // The side band has no reset, so it is qualified by the valid bit to keep
  // tuser and tlast known after a reset.
  assign m_bayer_tvalid = bayer_valid;
  assign m_bayer_tdata  = bayer;
  assign m_bayer_tuser  = bayer_valid & first_q[OUTPUT_STAGE];
  assign m_bayer_tlast  = bayer_valid & last_q[OUTPUT_STAGE];

  tnr_white_fifo u_white_fifo (
    .clk_pix        (clk_pix),
    .clk_core       (clk_core),
    .rst_pix        (rst_pix),
    .rst_pix_early  (rst_pix_early),
    .core_enable    (root_enable_q),
    .active_width   (applied.active_width),
    .word_valid     (pixel_valid_q[OUTPUT_STAGE]),
    .word_data      (wf_q),
    .word_user      (first_q[OUTPUT_STAGE]),
    .word_last      (last_q[OUTPUT_STAGE]),
    .filler_owed    (white_filler_owed),
    .overflow       (white_overflow),
    .m_white_tvalid (m_white_tvalid),
    .m_white_tready (m_white_tready),
    .m_white_tdata  (m_white_tdata),
    .m_white_tuser  (m_white_tuser),
    .m_white_tlast  (m_white_tlast)
  );

endmodule

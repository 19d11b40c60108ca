// ============================================================================
// tnr_tb.sv                 Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tnr_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int MAX_PIXELS       = 720 * 72 * 4;
  localparam int MAX_FRAMES       = 96;
  localparam int MAX_ROWS         = 16384;
  localparam int RECORD_WORDS     = 32;
  localparam int STATS_WORDS      = 17;
  localparam int CONFIG_REGISTERS = 23;
  localparam int MAX_REPORTS      = 20;
  localparam int LATENCY_LIMIT    = 48;

  // Power-on reset lengths, in cycles of each clock
  localparam int POWER_ON_PIXEL_RESET    = 40;
  localparam int POWER_ON_REGISTER_RESET = 8;

  // Register map
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT       = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_FRAME_COUNT  = 12'h00C;
  localparam logic [11:0] ADDRESS_CONFIG       = 12'h010;
  localparam logic [11:0] ADDRESS_KNOT         = 12'h040;
  localparam logic [11:0] ADDRESS_MOTION_COUNT = 12'h080;
  localparam logic [11:0] ADDRESS_HIST         = 12'h0C0;
  localparam logic [31:0] ID_VALUE             = 32'h544E_5201;

  // STATUS bits
  localparam int LINE_ERROR      = 0;
  localparam int FRAME_ERROR     = 1;
  localparam int PREV_UNDERRUN   = 2;
  localparam int PREV_MARKER     = 3;
  localparam int WHITE_OVERFLOW  = 4;
  localparam int CONFIG_RELOADED = 5;
  localparam int COMMIT_IGNORED  = 6;
  localparam int STATS_LOST      = 7;
  localparam int COMMIT_PENDING  = 16;

  // Scenario codes of frame.hex word 27
  localparam int SCENARIO_NONE             = 0;
  localparam int SCENARIO_PREV_STALL       = 1;
  localparam int SCENARIO_WHITE_OVERFLOW   = 2;
  localparam int SCENARIO_PREV_LATE        = 3;
  localparam int SCENARIO_PIXEL_RESET      = 4;
  localparam int SCENARIO_PIXEL_RESET_FAST = 5;
  localparam int SCENARIO_REGISTER_RESET   = 6;
  localparam int SCENARIO_LINE_SHORT       = 7;
  localparam int SCENARIO_LINE_LONG        = 8;
  localparam int SCENARIO_FRAME_EARLY      = 9;
  localparam int SCENARIO_CADENCE_SHORT    = 10;
  localparam int SCENARIO_LINE_EXTRA       = 11;
  localparam int SCENARIO_COMMIT_IN_FRAME  = 12;
  localparam int SCENARIO_COMMIT_IN_IDLE   = 13;
  localparam int SCENARIO_RESET_IN_BLANK   = 14;
  localparam int SCENARIO_DMA_PAUSES       = 15;
  localparam int SCENARIO_STAGED_RESET     = 16;
  localparam int SCENARIO_PREV_STALL_END   = 17;
  localparam int SCENARIO_OVERFLOW_END     = 18;
  localparam int SCENARIO_OVERFLOW_SPAN    = 19;
  localparam int SCENARIO_RESET_AT_START   = 20;
  localparam int SCENARIO_RESET_AT_END     = 21;
  localparam int SCENARIO_PREV_MARKER      = 22;
  localparam int SCENARIO_LINE_STRAY       = 23;
  localparam int SCENARIO_OVERFLOW_DRAIN   = 24;
  localparam int SCENARIO_OVERFLOW_LONG    = 25;
  localparam int SCENARIO_RESEND_DEFAULTS  = 26;
  localparam int SCENARIO_PARKED_RESET     = 27;
  localparam int SCENARIO_PARKED_RESTART   = 28;
  localparam int SCENARIO_RESIZE_IN_BLANK  = 29;
  localparam int SCENARIO_RESET_HANDSHAKES = 30;
  localparam int SCENARIO_REQUEST_IN_RESET = 31;
  localparam int SCENARIO_START_TLAST      = 32;
  localparam int SCENARIO_PARKED_DROPPING  = 33;
  localparam int SCENARIO_PARKED_TWICE     = 34;
  localparam int SCENARIO_RESTART_IN_BLANK = 35;
  localparam int SCENARIO_HANDOVER_RESET   = 36;
  localparam int SCENARIO_PREV_CUT         = 37;
  localparam int SCENARIO_PREV_RESIZE      = 38;
  localparam int SCENARIO_OVERFLOW_FRAMES  = 39;

  // Scenario timing
  localparam int PREV_STALL_CYCLES  = 2000;
  localparam int PREV_LATE_CYCLES   = 1080;
  localparam int WHITE_STALL_CYCLES = 3000;
  localparam int DMA_PAUSE_CYCLES   = 60;
  localparam int WHITE_TLAST_WAIT   = 8;
  localparam int HELD_WHITE_WORDS   = 24;
  localparam int CADENCE_SHORTFALL  = 40;
  localparam int STRAY_BEATS        = 6;
  localparam int GATE_CLOSED_CYCLES = 60;
  localparam int MARKER_ROW         = 5;
  localparam int STRAY_ROW          = 3;
  localparam int STRAY_LEAD         = 20;
  localparam int STAGED_KNOTS       = 8;
  localparam int COMMIT_LEAD_CYCLES = 20;
  localparam int RESET_LEAD_CYCLES  = 4;
  localparam int END_RESET_LEAD     = 5;
  localparam int END_RESET_LENGTH   = 4;
  localparam int PROBE_RESET_ROW    = 3;
  localparam int PARKED_RESET_LEAD  = 10;
  localparam int RESIZE_COMMIT_LEAD = 526;
  localparam int HANDSHAKE_ROW      = 3;
  localparam int SHORT_RESET        = 4;
  localparam int PARK_TO_RESET      = 26;
  localparam int DROPPED_BEFORE     = 16;
  localparam int DROP_RESET_AT      = 40;
  localparam int START_AFTER_OFFER  = 6;
  localparam int REGISTER_RESET_LOW = 6;
  localparam int PREV_CUT_BEATS     = 38;
  localparam int PREV_RESIZE_BEATS  = 234;
  localparam int PREV_RESUME_LAG    = 100;
  localparam int OWED_STALL_ROW     = 5;
  localparam int OWED_RELEASE_BEATS = 4;

  // Statistics a frame must deliver
  localparam int STATS_NONE     = 0;
  localparam int STATS_OPTIONAL = 1;
  localparam int STATS_EXACT    = 2;
  localparam int STATS_COUNT    = 3;

  // White start of a frame where frame.hex word 29 does not tell it (word 30)
  localparam int WHITE_OWED     = 1;
  localparam int WHITE_LEFT_OUT = 2;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real    pixel_period_ns = 0.9259;
  int     pixel_cycle     = 0;
  int     register_cycle  = 0;

  logic        clk_pix        = 1'b0;
  logic        clk_reg        = 1'b0;
  logic        rst_pix_n      = 1'b0;
  logic        rst_reg_n      = 1'b0;
  logic        s_raw_tvalid   = 1'b0;
  logic [11:0] s_raw_tdata    = 12'hFFF;
  logic        s_raw_tuser    = 1'b1;
  logic        s_raw_tlast    = 1'b1;
  logic        s_prev_tvalid  = 1'b0;
  logic        s_prev_tready;
  logic [15:0] s_prev_tdata   = 16'hFFFF;
  logic        s_prev_tuser   = 1'b1;
  logic        s_prev_tlast   = 1'b1;
  logic        m_white_tvalid;
  logic        m_white_tready = 1'b1;
  logic [15:0] m_white_tdata;
  logic        m_white_tuser;
  logic        m_white_tlast;
  logic        m_bayer_tvalid;
  logic [11:0] m_bayer_tdata;
  logic        m_bayer_tuser;
  logic        m_bayer_tlast;
  logic        reg_req        = 1'b0;
  logic        reg_we         = 1'b0;
  logic [11:0] reg_addr       = 12'h000;
  logic [31:0] reg_wdata      = 32'h0000_0000;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
  logic [7:0]  scan_out;

  initial begin : pixel_clock
    string text;
    if ($value$plusargs("period_ns=%s", text))
      pixel_period_ns = text.atoreal();
    forever begin
      #(pixel_period_ns / 2.0);
      clk_pix = 1'b1;
      pixel_cycle = pixel_cycle + 1;
      #(pixel_period_ns / 2.0);
      clk_pix = 1'b0;
    end
  end

  // The register clock starts at an odd offset so that its edges drift across the pixel clock
  initial begin : register_clock
    #1.37;
    forever begin
      clk_reg = 1'b1;
      register_cycle = register_cycle + 1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  blanding_tnr dut (
    .clk_pix        (clk_pix),
    .clk_reg        (clk_reg),
    .rst_pix_n      (rst_pix_n),
    .rst_reg_n      (rst_reg_n),
    .s_raw_tvalid   (s_raw_tvalid),
    .s_raw_tdata    (s_raw_tdata),
    .s_raw_tuser    (s_raw_tuser),
    .s_raw_tlast    (s_raw_tlast),
    .s_prev_tvalid  (s_prev_tvalid),
    .s_prev_tready  (s_prev_tready),
    .s_prev_tdata   (s_prev_tdata),
    .s_prev_tuser   (s_prev_tuser),
    .s_prev_tlast   (s_prev_tlast),
    .m_white_tvalid (m_white_tvalid),
    .m_white_tready (m_white_tready),
    .m_white_tdata  (m_white_tdata),
    .m_white_tuser  (m_white_tuser),
    .m_white_tlast  (m_white_tlast),
    .m_bayer_tvalid (m_bayer_tvalid),
    .m_bayer_tdata  (m_bayer_tdata),
    .m_bayer_tuser  (m_bayer_tuser),
    .m_bayer_tlast  (m_bayer_tlast),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string test_name;
  string case_directory;
  bit    case_loaded = 1'b0;

  logic [11:0] raw_pixels     [MAX_PIXELS];
  logic [15:0] prev_white     [MAX_PIXELS];
  logic [11:0] bayer_expected [MAX_PIXELS];
  logic [15:0] white_expected [MAX_PIXELS];
  logic [23:0] stats_expected [MAX_FRAMES * STATS_WORDS];
  logic [31:0] frame_records  [MAX_FRAMES * RECORD_WORDS];

  int          frame_total;
  int          frame_width      [MAX_FRAMES];
  int          frame_height     [MAX_FRAMES];
  int          line_length      [MAX_FRAMES];
  int          frame_lines      [MAX_FRAMES];
  int          frame_idle       [MAX_FRAMES];
  int          frame_scenario   [MAX_FRAMES];
  int          dma_start_lag    [MAX_FRAMES];
  int          stall_frames     [MAX_FRAMES];
  int          white_start      [MAX_FRAMES];
  bit          frame_compare    [MAX_FRAMES];
  int          pixel_base       [MAX_FRAMES];
  int          row_base         [MAX_FRAMES];
  logic [31:0] frame_config     [MAX_FRAMES][CONFIG_REGISTERS];

  // What each frame is held to
  bit          data_checked     [MAX_FRAMES];
  bit          filler_allowed   [MAX_FRAMES];
  bit          filler_owed      [MAX_FRAMES];
  bit          white_left_out   [MAX_FRAMES];
  bit          start_exact      [MAX_FRAMES];
  bit          bayer_required   [MAX_FRAMES];
  bit          white_required   [MAX_FRAMES];
  bit          output_forbidden [MAX_FRAMES];
  bit          back_to_back     [MAX_FRAMES];
  int          stats_mode       [MAX_FRAMES];
  logic [7:0]  status_expected  [MAX_FRAMES];

  int          stall_limit;
  int          cycle_budget;

  // ==========================================================================
  // Run state
  // ==========================================================================

  int     error_count    = 0;
  bit     run_finished   = 1'b0;
  int     last_progress  = 0;

  // Raw side
  int     frame_start    [MAX_FRAMES];
  int     row_start      [MAX_ROWS];
  bit     rows_done      [MAX_FRAMES];
  bit     span_done      [MAX_FRAMES];
  int     planned_start  [MAX_FRAMES];
  int     latest_frame   = -1;
  int     raw_beats_sent = 0;
  int     schedule_slip  = 0;

  // Pixel reset agent
  int     pixel_reset_request_at     = -1;
  int     pixel_reset_request_length = 0;
  int     pixel_reset_first          = 1;
  int     pixel_reset_last           = -1;
  int     pixel_reset_remaining      = POWER_ON_PIXEL_RESET - 1;
  bit     streams_cut                = 1'b0;
  bit     monitor_armed              = 1'b0;
  bit     prev_ready_reported        = 1'b0;

  // Bayer sink
  bit     bayer_active       = 1'b0;
  int     bayer_frame        = 0;
  int     bayer_x            = 0;
  int     bayer_y            = 0;
  int     bayer_next_frame   = 0;
  bit     bayer_gap_reported = 1'b0;
  bit     bayer_started      [MAX_FRAMES];
  bit     bayer_done         [MAX_FRAMES];
  int     bayer_done_at      [MAX_FRAMES];
  bit     bayer_cut          [MAX_FRAMES];
  int     bayer_order        [MAX_FRAMES];
  int     bayer_order_count  = 0;
  int     bayer_beats        = 0;

  // Latency
  bit     latency_known      = 1'b0;
  int     latency_extra      = 0;
  int     latency_reports    = 0;

  // White sink
  bit          white_active      = 1'b0;
  int          white_frame       = 0;
  int          white_x           = 0;
  int          white_y           = 0;
  int          white_order_count = 0;
  int          white_stall       = 0;
  int          white_tlast_wait  = 0;
  bit          white_waiting     = 1'b0;
  logic [17:0] white_held        = '0;
  bit          white_done        [MAX_FRAMES];
  bit          white_cut         [MAX_FRAMES];
  bit          white_stall_done  [MAX_FRAMES];
  bit          white_holding     = 1'b0;
  int          white_hold_frame  = 0;
  int          filler_state      = 0;
  bit          filler_seen       [MAX_FRAMES];
  int          white_beats       = 0;

  // Previous-white source
  int     dma_frame         = 0;
  int     dma_position      = 0;
  int     dma_pause         = 0;
  bit     dma_offered       = 1'b0;
  bit     dma_stall_done    [MAX_FRAMES];
  bit     prev_handshake    = 1'b0;
  bit     prev_ready_sample = 1'b0;
  bit     dma_restart       = 1'b0;
  int     dma_restart_frame = 0;
  bit     dma_after_setup   = 1'b0;
  bit     drop_resets_done  = 1'b0;
  int     prev_beats        = 0;

  // Register side
  int          register_reset_first = 1;
  int          register_reset_last  = -1;
  bit          registers_ready      = 1'b0;
  bit          register_done        [MAX_FRAMES];
  logic [7:0]  status_provoked      = 8'h00;
  logic [31:0] staging_shadow       [CONFIG_REGISTERS];
  logic [31:0] committed_shadow     [CONFIG_REGISTERS];
  logic [31:0] applied_shadow       [CONFIG_REGISTERS];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;

    if (test_name == "workload") begin
      if (raw_beats_sent == 0 || !latency_known) begin
        report_error("workload figures could not be measured");
      end else begin
        $display("FIGURE pixels_per_cycle %0.4f", real'(bayer_beats) / real'(raw_beats_sent));
        $display("FIGURE latency_extra_cycles %0d", latency_extra);
      end
    end
    $display("FIGURE cycles %0d", pixel_cycle);
    if (schedule_slip > 0)
      $display("NOTE frame starts waited %0d cycles for the register side", schedule_slip);
    if (error_count > MAX_REPORTS)
      $display("%0d more errors not shown", error_count - MAX_REPORTS);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void abort_run(string text);
    report_error(text);
    finish_run();
  endfunction

  // ==========================================================================
  // Register image of a configuration
  // ==========================================================================

  function automatic logic [11:0] config_address(int index);
    if (index < 7)
      return ADDRESS_CONFIG + 12'(4 * index);
    return ADDRESS_KNOT + 12'(4 * (index - 7));
  endfunction

  function automatic logic [31:0] config_mask(int index);
    case (index)
      0, 1, 3: return 32'h0000_0FFF;
      2, 5:    return 32'h0000_1FFF;
      4:       return 32'h0000_0F1F;
      6:       return 32'h0000_000F;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_default(int index);
    case (index)
      0:       return 32'd3840;
      1:       return 32'd2160;
      2:       return 32'd4000;
      3:       return 32'd2250;
      4:       return 32'h0000_0302;
      5:       return 32'd48;
      6:       return 32'd3;
      default: return 32'(200 + 40 * (index - 7));
    endcase
  endfunction

  function automatic string config_name(int index);
    case (index)
      0:       return "ACTIVE_WIDTH";
      1:       return "ACTIVE_HEIGHT";
      2:       return "LINE_LENGTH";
      3:       return "FRAME_LINES";
      4:       return "MOTION";
      5:       return "SPATIAL";
      6:       return "HISTOGRAM";
      default: return $sformatf("NOISE_KNOT[%0d]", index - 7);
    endcase
  endfunction

  function automatic bit committed_as(int k);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      if (committed_shadow[i] != frame_config[k][i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit config_applied(int k);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      if (committed_shadow[i] != frame_config[k][i] || applied_shadow[i] != frame_config[k][i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [7:0] scenario_status(int scenario);
    case (scenario)
      SCENARIO_LINE_SHORT, SCENARIO_LINE_LONG, SCENARIO_CADENCE_SHORT, SCENARIO_LINE_STRAY,
      SCENARIO_START_TLAST:
        return 8'(1 << LINE_ERROR);
      SCENARIO_FRAME_EARLY, SCENARIO_LINE_EXTRA:
        return 8'(1 << FRAME_ERROR);
      SCENARIO_PREV_STALL, SCENARIO_PREV_LATE, SCENARIO_PREV_STALL_END, SCENARIO_PREV_CUT,
      SCENARIO_PREV_RESIZE:
        return 8'(1 << PREV_UNDERRUN);
      SCENARIO_PREV_MARKER:
        return 8'(1 << PREV_MARKER);
      SCENARIO_WHITE_OVERFLOW, SCENARIO_OVERFLOW_END, SCENARIO_OVERFLOW_SPAN, SCENARIO_OVERFLOW_DRAIN,
      SCENARIO_OVERFLOW_LONG, SCENARIO_OVERFLOW_FRAMES:
        return 8'(1 << WHITE_OVERFLOW);
      SCENARIO_PIXEL_RESET, SCENARIO_PIXEL_RESET_FAST, SCENARIO_RESET_IN_BLANK, SCENARIO_STAGED_RESET,
      SCENARIO_RESET_AT_END, SCENARIO_PARKED_RESET, SCENARIO_PARKED_RESTART, SCENARIO_RESET_HANDSHAKES,
      SCENARIO_HANDOVER_RESET:
        return 8'(1 << CONFIG_RELOADED);
      SCENARIO_PARKED_DROPPING, SCENARIO_PARKED_TWICE:
        return 8'((1 << PREV_UNDERRUN) | (1 << CONFIG_RELOADED));
      SCENARIO_RESEND_DEFAULTS:
        return 8'((1 << LINE_ERROR) | (1 << CONFIG_RELOADED));
      default:
        return 8'h00;
    endcase
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit file_readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit pixel_reset_scenario(int scenario);
    return scenario inside {SCENARIO_PIXEL_RESET, SCENARIO_PIXEL_RESET_FAST, SCENARIO_RESET_IN_BLANK,
                            SCENARIO_STAGED_RESET, SCENARIO_RESET_AT_END, SCENARIO_PARKED_RESET,
                            SCENARIO_PARKED_RESTART, SCENARIO_RESET_HANDSHAKES, SCENARIO_HANDOVER_RESET};
  endfunction

  function automatic bit resets_while_dropping_scenario(int scenario);
    return scenario inside {SCENARIO_RESET_HANDSHAKES, SCENARIO_HANDOVER_RESET};
  endfunction

  function automatic bit resets_before_start(int scenario);
    return scenario inside {SCENARIO_PARKED_DROPPING, SCENARIO_PARKED_TWICE};
  endfunction

  function automatic bit commit_in_blank(int scenario);
    return scenario inside {SCENARIO_RESIZE_IN_BLANK, SCENARIO_PREV_RESIZE};
  endfunction

  function automatic bit overflow_scenario(int scenario);
    return scenario inside {SCENARIO_WHITE_OVERFLOW, SCENARIO_OVERFLOW_END, SCENARIO_OVERFLOW_SPAN,
                            SCENARIO_OVERFLOW_DRAIN, SCENARIO_OVERFLOW_LONG, SCENARIO_OVERFLOW_FRAMES};
  endfunction

  function automatic bit overflow_into_next(int scenario);
    return scenario inside {SCENARIO_OVERFLOW_SPAN, SCENARIO_OVERFLOW_DRAIN, SCENARIO_OVERFLOW_LONG};
  endfunction

  function automatic void clear_state();
    for (int k = 0; k < MAX_FRAMES; k++) begin
      frame_start[k]      = -1;
      planned_start[k]    = -1;
      bayer_done_at[k]    = -1;
      filler_seen[k]      = 1'b0;
      rows_done[k]        = 1'b0;
      span_done[k]        = 1'b0;
      register_done[k]    = 1'b0;
      bayer_started[k]    = 1'b0;
      bayer_done[k]       = 1'b0;
      bayer_cut[k]        = 1'b0;
      bayer_order[k]      = 0;
      white_done[k]       = 1'b0;
      white_cut[k]        = 1'b0;
      white_stall_done[k] = 1'b0;
      dma_stall_done[k]   = 1'b0;
    end
    for (int r = 0; r < MAX_ROWS; r++)
      row_start[r] = -1;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      staging_shadow[i]   = config_default(i);
      committed_shadow[i] = config_default(i);
      applied_shadow[i]   = config_default(i);
    end
  endfunction

  function automatic void load_case();
    string files [6] = '{"frames.hex", "prev.hex", "bayer.hex", "white.hex", "stats.hex", "frame.hex"};
    int pixels;
    int rows;
    int period;
    int total_period;
    int longest_period;
    int scenario;
    int previous;
    int owed_through;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      abort_run("no +test=NAME given");
      return;
    end
    case_directory = {"tests/cases/", test_name};
    foreach (files[i])
      if (!file_readable({case_directory, "/", files[i]})) begin
        abort_run($sformatf("cannot read %s/%s", case_directory, files[i]));
        return;
      end

    for (int i = 0; i < MAX_FRAMES * RECORD_WORDS; i++)
      frame_records[i] = 32'hFFFF_FFFF;
    $readmemh({case_directory, "/frames.hex"}, raw_pixels);
    $readmemh({case_directory, "/prev.hex"},   prev_white);
    $readmemh({case_directory, "/bayer.hex"},  bayer_expected);
    $readmemh({case_directory, "/white.hex"},  white_expected);
    $readmemh({case_directory, "/stats.hex"},  stats_expected);
    $readmemh({case_directory, "/frame.hex"},  frame_records);

    frame_total = 0;
    while (frame_total < MAX_FRAMES && frame_records[frame_total * RECORD_WORDS] != 32'hFFFF_FFFF)
      frame_total++;
    if (frame_total == 0) begin
      abort_run($sformatf("%s/frame.hex holds no frame", case_directory));
      return;
    end

    // Frame tables
    pixels = 0;
    rows = 0;
    total_period = 0;
    longest_period = 0;
    owed_through = -1;
    for (int k = 0; k < frame_total; k++) begin
      int base;
      base = k * RECORD_WORDS;
      frame_width[k]    = int'(frame_records[base + 0]);
      frame_height[k]   = int'(frame_records[base + 1]);
      line_length[k]    = int'(frame_records[base + 2]);
      frame_lines[k]    = int'(frame_records[base + 3]);
      frame_compare[k]  = frame_records[base + 25][0];
      frame_idle[k]     = int'(frame_records[base + 26]);
      frame_scenario[k] = int'(frame_records[base + 27]);
      dma_start_lag[k]  = int'(frame_records[base + 28]);
      stall_frames[k]   = int'(frame_records[base + 29]);
      white_start[k]    = int'(frame_records[base + 30]);
      pixel_base[k]     = pixels;
      row_base[k]       = rows;

      frame_config[k][0] = frame_records[base + 0];
      frame_config[k][1] = frame_records[base + 1];
      frame_config[k][2] = frame_records[base + 2];
      frame_config[k][3] = frame_records[base + 3];
      frame_config[k][4] = (frame_records[base + 5] << 8) | frame_records[base + 4];
      frame_config[k][5] = frame_records[base + 6];
      frame_config[k][6] = frame_records[base + 7];
      for (int i = 0; i < 16; i++)
        frame_config[k][7 + i] = frame_records[base + 8 + i];

      if (frame_width[k] < 16 || frame_height[k] < 8 || line_length[k] < frame_width[k] + 16 ||
          frame_lines[k] < frame_height[k] + 3) begin
        abort_run($sformatf("frame %0d: %0d x %0d in %0d x %0d is not a legal size", k,
                            frame_width[k], frame_height[k], line_length[k], frame_lines[k]));
        return;
      end

      // Filler is owed at every start that an OVERFLOW_FRAMES stall spans and at each later start
      // that word 30 marks owed. A frame that it marks left out, because seven owed starts were
      // waiting, has no white at all. The frame after the last of them must start on time and clean.
      scenario          = frame_scenario[k];
      previous          = k > 0 ? frame_scenario[k - 1] : SCENARIO_NONE;
      white_left_out[k] = white_start[k] == WHITE_LEFT_OUT;
      filler_owed[k]    = overflow_into_next(previous) || k <= owed_through || white_start[k] != 0;
      start_exact[k]    = owed_through >= 0 && k <= owed_through + 1;
      if (white_start[k] != 0) begin
        if (!start_exact[k] || !(white_start[k] inside {WHITE_OWED, WHITE_LEFT_OUT})) begin
          abort_run($sformatf("frame %0d: white start %0d follows no stall or owed frame", k,
                              white_start[k]));
          return;
        end
        if (k > owed_through)
          owed_through = k;
      end
      if (scenario == SCENARIO_OVERFLOW_FRAMES) begin
        if (stall_frames[k] < 1 || k + stall_frames[k] + 1 >= frame_total) begin
          abort_run($sformatf("frame %0d: a stall over %0d frame starts needs that many frames and one more",
                              k, stall_frames[k]));
          return;
        end
        owed_through = k + stall_frames[k];
      end

      // Frames that lose part of their output are still checked where the outcome is exact
      data_checked[k]   = frame_compare[k] || overflow_scenario(scenario) || pixel_reset_scenario(scenario);
      filler_allowed[k] = overflow_scenario(scenario) || filler_owed[k];
      white_required[k] = (frame_compare[k] || overflow_scenario(scenario)) && !white_left_out[k];
      output_forbidden[k] = scenario == SCENARIO_START_TLAST;

      // A frame that sends no statistics can start F x L after the one before, ahead of that frame's checks
      back_to_back[k] = k > 0 && scenario == SCENARIO_START_TLAST;
      bayer_required[k] = white_required[k] || white_left_out[k] ||
                          scenario inside {SCENARIO_RESET_IN_BLANK, SCENARIO_RESET_AT_END};
      if (white_required[k] || white_left_out[k])
        stats_mode[k] = STATS_EXACT;
      else if (scenario inside {SCENARIO_RESET_IN_BLANK, SCENARIO_RESET_AT_END})
        stats_mode[k] = STATS_OPTIONAL;
      else if (scenario inside {SCENARIO_PREV_STALL, SCENARIO_PREV_STALL_END, SCENARIO_PREV_MARKER,
                                SCENARIO_PREV_CUT, SCENARIO_PREV_RESIZE})
        stats_mode[k] = STATS_COUNT;
      else
        stats_mode[k] = STATS_NONE;

      // Filler owed across a start of frame overflows the next frame as well
      status_expected[k] = scenario_status(scenario);
      if (filler_owed[k])
        status_expected[k][WHITE_OVERFLOW] = 1'b1;

      // The previous white of the frame after a lost start never comes
      if (previous inside {SCENARIO_PARKED_RESET, SCENARIO_PARKED_TWICE, SCENARIO_HANDOVER_RESET})
        status_expected[k][PREV_UNDERRUN] = 1'b1;

      pixels += frame_width[k] * frame_height[k];
      rows += frame_height[k];
      period = line_length[k] * frame_lines[k] + frame_idle[k];
      total_period += period;
      if (period > longest_period)
        longest_period = period;
    end

    // DMA is started once the engine is configured, so that the port parks the first start while idle
    dma_after_setup = resets_before_start(frame_scenario[0]);

    if (pixels > MAX_PIXELS || rows > MAX_ROWS) begin
      abort_run($sformatf("case holds %0d pixels in %0d rows, more than the bench holds", pixels, rows));
      return;
    end

    stall_limit  = 2 * longest_period + 20000;
    cycle_budget = 2 * total_period + 20000 * frame_total + 50000;
    $display("NOTE case %s: %0d frames, %0d pixels, %0d frame cycles", test_name, frame_total, pixels,
             total_period);
  endfunction

  // ==========================================================================
  // Pixel reset agent
  // ==========================================================================

  // The domain is in reset from edge E + 2, where E is the first edge that samples the pin low, to
  // five edges after the first edge that samples it high. A value seen at the falling edge of cycle
  // n is sampled at edge n + 1, so outputs are judged from the sample of E + 3 to the last one in
  // reset.
  function automatic bit in_pixel_reset(int cycle_index);
    return cycle_index >= pixel_reset_first + 2 &&
           (pixel_reset_last < 0 || cycle_index <= pixel_reset_last + 5);
  endfunction

  function automatic bit near_pixel_reset(int cycle_index);
    return cycle_index >= pixel_reset_first &&
           (pixel_reset_last < 0 || cycle_index <= pixel_reset_last + 8);
  endfunction

  function automatic void drive_pixel_reset();
    if (pixel_reset_request_at == pixel_cycle + 1) begin
      rst_pix_n              = 1'b0;
      pixel_reset_first      = pixel_cycle + 1;
      pixel_reset_last       = -1;
      pixel_reset_remaining  = pixel_reset_request_length - 1;
      pixel_reset_request_at = -1;
      streams_cut            = 1'b0;
      prev_ready_reported    = 1'b0;

      // DMA starts the frame it was sending again
      if (dma_restart) begin
        check_previous_sent(dma_restart_frame);
        dma_restart  = 1'b0;
        dma_frame    = dma_restart_frame;
        dma_position = 0;
        dma_offered  = 1'b0;
      end
    end else if (!rst_pix_n) begin
      if (pixel_reset_remaining > 0) begin
        pixel_reset_remaining--;
      end else begin
        rst_pix_n        = 1'b1;
        pixel_reset_last = pixel_cycle;
      end
    end
  endfunction

  // Whatever was in flight when the reset took hold is lost, and both sinks wait for a new frame
  function automatic void cut_streams();
    streams_cut   = 1'b1;
    monitor_armed = 1'b1;
    if (bayer_active)
      bayer_cut[bayer_frame] = 1'b1;
    if (white_active)
      white_cut[white_frame] = 1'b1;
    bayer_active = 1'b0;
    white_active = 1'b0;
    if (latest_frame >= 0) begin
      if (!bayer_done[latest_frame])
        bayer_cut[latest_frame] = 1'b1;
      if (!white_done[latest_frame])
        white_cut[latest_frame] = 1'b1;
    end
    for (int j = white_order_count; j < bayer_order_count; j++)
      white_cut[bayer_order[j]] = 1'b1;
    white_order_count = bayer_order_count;
    white_stall       = 0;
    white_holding     = 1'b0;
    white_waiting     = 1'b0;
  endfunction

  function automatic void check_reset_outputs();
    int sample;
    sample = pixel_cycle + 1;
    if (in_pixel_reset(pixel_cycle)) begin
      if (m_bayer_tvalid)
        report_error($sformatf("m_bayer_tvalid high at edge %0d, E+%0d of the pixel reset: a Bayer beat left",
                               sample, sample - pixel_reset_first));
      if (m_white_tvalid)
        report_error($sformatf("m_white_tvalid high at edge %0d, E+%0d of the pixel reset: a white beat left",
                               sample, sample - pixel_reset_first));
    end
    if (in_pixel_reset(pixel_cycle - 1) && prev_ready_sample && !prev_ready_reported) begin
      report_error($sformatf("s_prev_tready high at edge %0d, E+%0d of the pixel reset%s", sample - 1,
                             sample - 1 - pixel_reset_first,
                             prev_handshake ? ": a previous-white beat was taken" : ""));
      prev_ready_reported = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Bayer sink
  // ==========================================================================

  function automatic void end_bayer_frame_early();
    if (bayer_required[bayer_frame] && !bayer_cut[bayer_frame])
      report_error($sformatf("Bayer frame %0d ended at row %0d column %0d of %0d x %0d", bayer_frame,
                             bayer_y, bayer_x, frame_width[bayer_frame], frame_height[bayer_frame]));
    bayer_active = 1'b0;
  endfunction

  function automatic void start_bayer_frame();
    int k;
    k = latest_frame;
    if (bayer_active)
      end_bayer_frame_early();
    if (k < 0 || bayer_started[k]) begin
      report_error($sformatf("Bayer start of frame at cycle %0d follows no new raw frame", pixel_cycle));
      bayer_active = 1'b0;
      return;
    end
    if (output_forbidden[k])
      report_error($sformatf("Bayer frame %0d leaves, although the tlast on its first beat abandoned it", k));
    for (int j = bayer_next_frame; j < k; j++)
      if (bayer_required[j] && !bayer_cut[j])
        report_error($sformatf("no Bayer output for frame %0d", j));
    bayer_next_frame               = k + 1;
    bayer_started[k]               = 1'b1;
    bayer_order[bayer_order_count] = k;
    bayer_order_count++;
    bayer_frame  = k;
    bayer_x      = 0;
    bayer_y      = 0;
    bayer_active = 1'b1;
  endfunction

  function automatic void watch_bayer();
    int k;
    int index;
    int latency;

    if (in_pixel_reset(pixel_cycle))
      return;
    if (!m_bayer_tvalid) begin
      if (bayer_active && bayer_x != 0 && !bayer_gap_reported && !near_pixel_reset(pixel_cycle)) begin
        report_error($sformatf("Bayer frame %0d row %0d: gap after %0d beats", bayer_frame, bayer_y, bayer_x));
        bayer_gap_reported = 1'b1;
      end
      return;
    end

    last_progress = pixel_cycle;
    bayer_beats++;
    if (m_bayer_tuser) begin
      start_bayer_frame();
      if (!bayer_active)
        return;
    end else if (!bayer_active) begin
      report_error($sformatf("Bayer beat outside a frame at cycle %0d", pixel_cycle));
      return;
    end

    k = bayer_frame;
    if (bayer_x == 0)
      bayer_gap_reported = 1'b0;
    if (m_bayer_tlast != (bayer_x == frame_width[k] - 1))
      report_error($sformatf("Bayer frame %0d (%0d, %0d): tlast %0b", k, bayer_x, bayer_y, m_bayer_tlast));

    if (data_checked[k]) begin
      index = pixel_base[k] + bayer_y * frame_width[k] + bayer_x;
      if (m_bayer_tdata !== bayer_expected[index])
        report_error($sformatf("Bayer frame %0d (%0d, %0d): expected %03h, seen %03h", k, bayer_x, bayer_y,
                               bayer_expected[index], m_bayer_tdata));

      latency = pixel_cycle - row_start[row_base[k] + bayer_y] - bayer_x - 2 * line_length[k];
      if (!latency_known) begin
        latency_known = 1'b1;
        latency_extra = latency;
        if (latency > LATENCY_LIMIT || latency < 0)
          report_error($sformatf("latency is 2L + %0d cycles, outside 0 to %0d", latency, LATENCY_LIMIT));
      end else if (latency != latency_extra && latency_reports < 4) begin
        latency_reports++;
        report_error($sformatf("Bayer frame %0d (%0d, %0d): latency 2L + %0d cycles, first pixel 2L + %0d",
                               k, bayer_x, bayer_y, latency, latency_extra));
      end
    end

    bayer_x++;
    if (bayer_x == frame_width[k]) begin
      bayer_x = 0;
      bayer_y++;
      if (bayer_y == frame_height[k]) begin
        bayer_active     = 1'b0;
        bayer_done[k]    = 1'b1;
        bayer_done_at[k] = pixel_cycle;
      end
    end
  endfunction

  // ==========================================================================
  // White sink
  // ==========================================================================

  // A hold over the last rows of a frame ends once the root gate would have closed, for
  // OVERFLOW_LONG only after the next frame as well. One that reaches into the next frame ends
  // half way through its first output row, or for OVERFLOW_DRAIN just before its first word, so
  // that filler is being written when that word comes. An OVERFLOW_FRAMES hold ends a few beats
  // into the first Bayer row of the last frame that it spans.
  function automatic bit white_hold_over();
    int k;
    int next;
    int last;
    int release_at;
    k = white_hold_frame;
    next = k + 1;
    if (frame_scenario[k] == SCENARIO_OVERFLOW_FRAMES) begin
      last = k + stall_frames[k];
      return bayer_started[last] &&
             (bayer_frame != last || !bayer_active || bayer_y > 0 || bayer_x >= OWED_RELEASE_BEATS);
    end
    if (frame_scenario[k] == SCENARIO_OVERFLOW_END)
      return bayer_done[k] && pixel_cycle >= bayer_done_at[k] + GATE_CLOSED_CYCLES;
    if (next >= frame_total)
      return 1'b1;
    if (frame_scenario[k] == SCENARIO_OVERFLOW_LONG)
      return bayer_done[next] && pixel_cycle >= bayer_done_at[next] + GATE_CLOSED_CYCLES;
    release_at = frame_start[next] + 2 * line_length[next];
    if (frame_scenario[k] == SCENARIO_OVERFLOW_SPAN)
      release_at += frame_width[next] / 2;
    return frame_start[next] >= 0 && pixel_cycle >= release_at;
  endfunction

  function automatic bit white_ready();
    int k;
    int position;
    if (white_stall > 0) begin
      white_stall--;
      return 1'b0;
    end
    if (white_holding) begin
      if (!white_hold_over())
        return 1'b0;
      white_holding = 1'b0;
    end
    if (!white_active)
      return 1'b1;

    k = white_frame;
    position = white_y * frame_width[k] + white_x;
    case (frame_scenario[k])
      SCENARIO_WHITE_OVERFLOW:
        if (white_x == 0 && white_y == 4 && !white_stall_done[k]) begin
          white_stall_done[k] = 1'b1;
          white_stall = WHITE_STALL_CYCLES - 1;
          return 1'b0;
        end
      SCENARIO_OVERFLOW_END, SCENARIO_OVERFLOW_SPAN, SCENARIO_OVERFLOW_DRAIN, SCENARIO_OVERFLOW_LONG:
        if (white_x == 0 && white_y == frame_height[k] - 2 && !white_stall_done[k]) begin
          white_stall_done[k] = 1'b1;
          white_holding       = 1'b1;
          white_hold_frame    = k;
          return 1'b0;
        end
      SCENARIO_OVERFLOW_FRAMES:
        if (white_x == 0 && white_y == OWED_STALL_ROW && !white_stall_done[k]) begin
          white_stall_done[k] = 1'b1;
          white_holding       = 1'b1;
          white_hold_frame    = k;
          return 1'b0;
        end
      SCENARIO_RESET_IN_BLANK:
        if (position >= frame_width[k] * frame_height[k] -
                        (frame_width[k] < HELD_WHITE_WORDS ? frame_width[k] : HELD_WHITE_WORDS))
          return 1'b0;
      SCENARIO_DMA_PAUSES:
        if (white_x == frame_width[k] - 1 && m_white_tvalid && white_tlast_wait < WHITE_TLAST_WAIT) begin
          white_tlast_wait++;
          return 1'b0;
        end
      default: ;
    endcase
    return 1'b1;
  endfunction

  function automatic void end_white_frame_early();
    if (white_required[white_frame] && !white_cut[white_frame])
      report_error($sformatf("white frame %0d ended at row %0d column %0d of %0d x %0d", white_frame,
                             white_y, white_x, frame_width[white_frame], frame_height[white_frame]));
    white_active = 1'b0;
  endfunction

  // Frames left out of the white stream are passed over in the Bayer order
  function automatic void pass_left_out();
    while (white_order_count < bayer_order_count && white_left_out[bayer_order[white_order_count]])
      white_order_count++;
  endfunction

  function automatic void start_white_frame();
    int k;
    k = bayer_order[white_order_count];
    white_order_count++;
    white_frame  = k;
    white_x      = 0;
    white_y      = 0;
    white_active = 1'b1;

    // Filler owed from the frame before must carry on into this one
    if (filler_owed[k]) begin
      if (filler_state != 1)
        report_error($sformatf("white frame %0d starts with real words while filler is owed", k));
    end else begin
      filler_state = 0;
    end
  endfunction

  function automatic void take_white();
    int k;
    int index;

    last_progress = pixel_cycle;
    white_beats++;
    white_tlast_wait = 0;
    if (m_white_tuser) begin
      if (white_active)
        end_white_frame_early();
      pass_left_out();
      if (white_order_count >= bayer_order_count) begin
        report_error($sformatf("white start of frame at cycle %0d before its Bayer frame", pixel_cycle));
        return;
      end
      start_white_frame();
    end else if (!white_active) begin
      pass_left_out();
      if (white_order_count >= bayer_order_count) begin
        report_error($sformatf("white beat outside a frame at cycle %0d", pixel_cycle));
        return;
      end

      // The word after a whole frame is the next frame's first, so the frame is followed from
      // there and the rest of its words are still checked in place
      report_error($sformatf("white frame %0d (0, 0): tuser 0 on its first word",
                             bayer_order[white_order_count]));
      start_white_frame();
    end

    k = white_frame;
    index = pixel_base[k] + white_y * frame_width[k] + white_x;
    if (m_white_tlast != (white_x == frame_width[k] - 1))
      report_error($sformatf("white frame %0d (%0d, %0d): tlast %0b", k, white_x, white_y, m_white_tlast));
    if (m_white_tdata[15:13] != 3'b000)
      report_error($sformatf("white frame %0d (%0d, %0d): bits 15:13 set in %04h", k, white_x, white_y,
                             m_white_tdata));
    if (data_checked[k] && m_white_tdata !== white_expected[index] &&
        !(filler_allowed[k] && m_white_tdata == 16'h0000))
      report_error($sformatf("white frame %0d (%0d, %0d): expected %04h, seen %04h", k, white_x, white_y,
                             white_expected[index], m_white_tdata));

    // Filler takes one unbroken run of places, after which real words never give way again
    if (filler_allowed[k] && white_expected[index] != 16'h0000) begin
      if (m_white_tdata == 16'h0000) begin
        if (filler_state == 2)
          report_error($sformatf("white frame %0d (%0d, %0d): filler after real words resumed", k,
                                 white_x, white_y));
        filler_state   = 1;
        filler_seen[k] = 1'b1;
      end else begin
        if (filler_owed[k] && white_x == 0 && white_y == 0)
          report_error($sformatf("white frame %0d (0, 0): real word %04h while filler is owed", k,
                                 m_white_tdata));
        if (filler_state == 1)
          filler_state = 2;
      end
    end

    white_x++;
    if (white_x == frame_width[k]) begin
      white_x = 0;
      white_y++;
      if (white_y == frame_height[k]) begin
        white_active  = 1'b0;
        white_done[k] = 1'b1;
        if (overflow_scenario(frame_scenario[k]) && !filler_seen[k])
          report_error($sformatf("white frame %0d holds no filler after its overflow", k));
      end
    end
  endfunction

  function automatic void watch_white();
    bit ready;
    if (in_pixel_reset(pixel_cycle)) begin
      m_white_tready = 1'b1;
      white_waiting  = 1'b0;
      return;
    end

    // A stalled beat must stay offered and unchanged
    if (white_waiting && !near_pixel_reset(pixel_cycle)) begin
      if (!m_white_tvalid)
        report_error("m_white_tvalid dropped before the beat was taken");
      else if ({m_white_tdata, m_white_tuser, m_white_tlast} != white_held)
        report_error("m_white beat changed while m_white_tready was low");
    end

    ready = white_ready();
    m_white_tready = ready;
    white_waiting  = m_white_tvalid && !ready;
    white_held     = {m_white_tdata, m_white_tuser, m_white_tlast};
    if (m_white_tvalid && ready)
      take_white();
  endfunction

  // ==========================================================================
  // Previous-white source
  // ==========================================================================

  function automatic void check_previous_sent(int k);
    if (dma_frame < k)
      report_error($sformatf("DMA still holds previous-white frame %0d from beat %0d", dma_frame,
                             dma_position));
  endfunction

  function automatic void offer_previous_beat();
    int k;
    int width;
    s_prev_tvalid = 1'b0;
    s_prev_tdata  = 16'hFFFF;
    s_prev_tuser  = 1'b1;
    s_prev_tlast  = 1'b1;
    k = dma_frame;
    if (k >= frame_total)
      return;
    if (dma_after_setup && !registers_ready)
      return;
    if (dma_pause > 0) begin
      dma_pause--;
      return;
    end

    width = frame_width[k];
    if (frame_scenario[k] == SCENARIO_PREV_STALL && dma_position == 5 * width && !dma_stall_done[k]) begin
      dma_stall_done[k] = 1'b1;
      dma_pause = PREV_STALL_CYCLES - 1;
      return;
    end
    if (frame_scenario[k] == SCENARIO_PREV_LATE && dma_position == 0 &&
        (frame_start[k] < 0 || pixel_cycle + 1 < frame_start[k] + PREV_LATE_CYCLES))
      return;
    if (dma_start_lag[k] > 0 && dma_position == 0 &&
        (frame_start[k] < 0 || pixel_cycle + 1 < frame_start[k] + dma_start_lag[k]))
      return;

    // The rest of the frame comes once it has drained and the next frame's set is applied
    if (frame_scenario[k] == SCENARIO_PREV_RESIZE && dma_position == PREV_RESIZE_BEATS &&
        !dma_stall_done[k]) begin
      if (!register_done[k])
        return;
      dma_stall_done[k] = 1'b1;
      dma_pause = PREV_RESUME_LAG - 1;
      if (pixel_cycle + PREV_RESUME_LAG + width * frame_height[k] - dma_position >=
          frame_start[k] + frame_lines[k] * line_length[k] + frame_idle[k])
        report_error($sformatf("frame %0d: the rest of its previous white ends after the next raw start", k));
      return;
    end

    // The last two rows come only once the frame is out and the root gate has closed
    if (frame_scenario[k] == SCENARIO_PREV_STALL_END && dma_position == (frame_height[k] - 2) * width &&
        !dma_stall_done[k]) begin
      if (!bayer_done[k] || pixel_cycle < bayer_done_at[k] + GATE_CLOSED_CYCLES)
        return;
      dma_stall_done[k] = 1'b1;
    end

    s_prev_tvalid = 1'b1;
    s_prev_tdata  = prev_white[pixel_base[k] + dma_position];
    s_prev_tuser  = dma_position == 0;
    s_prev_tlast  = dma_position % width == width - 1;
    if (frame_scenario[k] == SCENARIO_PREV_MARKER && dma_position / width == MARKER_ROW)
      s_prev_tlast = dma_position % width == width - 2;
    dma_offered   = 1'b1;
  endfunction

  function automatic void drive_previous_white();
    if (prev_handshake && dma_offered) begin
      last_progress = pixel_cycle;
      prev_beats++;
      if (frame_scenario[dma_frame] == SCENARIO_DMA_PAUSES && s_prev_tlast)
        dma_pause = DMA_PAUSE_CYCLES;
      dma_position++;
      if (dma_position == frame_width[dma_frame] * frame_height[dma_frame] ||
          (frame_scenario[dma_frame] == SCENARIO_PREV_CUT && dma_position == PREV_CUT_BEATS)) begin
        dma_frame++;
        dma_position = 0;
      end
      dma_offered = 1'b0;
    end
    if (!dma_offered)
      offer_previous_beat();
  endfunction

  // s_prev_tready may follow the offered beat's tuser, so it is sampled once the beat has settled
  always @(negedge clk_pix) begin : previous_ready_sampler
    #0.001;
    prev_handshake    = s_prev_tvalid && s_prev_tready;
    prev_ready_sample = s_prev_tready;
  end

  // ==========================================================================
  // Pixel-side monitor
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge, away from the design's own edge
  always @(negedge clk_pix) begin : pixel_monitor
    if (case_loaded && !run_finished) begin
      drive_pixel_reset();
      if (pixel_cycle >= pixel_reset_first + 2 && !streams_cut)
        cut_streams();
      if (monitor_armed) begin
        check_reset_outputs();
        watch_bayer();
        watch_white();
        drive_previous_white();
        if (pixel_cycle - last_progress > stall_limit)
          abort_run($sformatf("watchdog: no progress for %0d cycles", stall_limit));
        else if (pixel_cycle > cycle_budget)
          abort_run($sformatf("watchdog: run passed its budget of %0d cycles", cycle_budget));
      end
    end
  end

  // ==========================================================================
  // Raw driver
  // ==========================================================================

  function automatic void raw_idle();
    s_raw_tvalid = 1'b0;
    s_raw_tdata  = 12'hFFF;
    s_raw_tuser  = 1'b1;
    s_raw_tlast  = 1'b1;
  endfunction

  task automatic raw_wait_cycle();
    raw_idle();
    @(negedge clk_pix);
  endtask

  // Returns at the falling edge before the rising edge numbered slot
  task automatic wait_slot(int slot);
    if (pixel_cycle + 1 > slot)
      report_error($sformatf("raw schedule slipped: slot %0d at cycle %0d", slot, pixel_cycle + 1));
    while (pixel_cycle + 1 < slot)
      raw_wait_cycle();
  endtask

  task automatic send_row(int k, int y, int beats, bit early_tlast = 1'b0);
    int width;
    width = frame_width[k];
    for (int x = 0; x < beats; x++) begin
      s_raw_tvalid = 1'b1;
      s_raw_tdata  = x < width ? raw_pixels[pixel_base[k] + y * width + x] : 12'($urandom);
      s_raw_tuser  = y == 0 && x == 0;
      s_raw_tlast  = x == beats - 1 || (early_tlast && x == 0);
      if (x == 0) begin
        row_start[row_base[k] + y] = pixel_cycle + 1;
        if (y == 0) begin
          frame_start[k] = pixel_cycle + 1;
          latest_frame   = k;
        end
      end
      raw_beats_sent++;
      last_progress = pixel_cycle;
      @(negedge clk_pix);
    end
    raw_idle();
  endtask

  task automatic send_random_row(int beats, bit first, bit last);
    for (int x = 0; x < beats; x++) begin
      s_raw_tvalid = 1'b1;
      s_raw_tdata  = 12'($urandom);
      s_raw_tuser  = first && x == 0;
      s_raw_tlast  = last && x == beats - 1;
      last_progress = pixel_cycle;
      @(negedge clk_pix);
    end
    raw_idle();
  endtask

  task automatic raw_driver();
    int next_start;
    int start;
    int slot;
    int step;
    int limit;
    int width;
    int height;
    int length;
    int scenario;
    int beats;
    int offered;

    @(negedge clk_pix);
    raw_idle();

    // Beats offered at once after the power-on reset must be discarded
    wait_slot(POWER_ON_PIXEL_RESET + 1);
    send_random_row(STRAY_BEATS, 1'b0, 1'b0);

    while (!registers_ready)
      raw_wait_cycle();
    next_start = pixel_cycle + 1 + 16;

    for (int k = 0; k < frame_total; k++) begin
      width    = frame_width[k];
      height   = frame_height[k];
      length   = line_length[k];
      scenario = frame_scenario[k];

      if (k > 0)
        while (!register_done[k - 1] && !back_to_back[k])
          raw_wait_cycle();

      // The frame starts just after DMA offers the start that follows the lost ones
      if (resets_before_start(scenario)) begin
        reset_parked_starts(k, offered);
        if (offered + START_AFTER_OFFER > next_start)
          next_start = offered + START_AFTER_OFFER;
      end

      start = next_start;
      if (pixel_cycle + 1 > start) begin
        if (k > 0 && commit_in_blank(frame_scenario[k - 1]))
          report_error($sformatf("frame %0d starts %0d cycles later than F x L after frame %0d", k,
                                 pixel_cycle + 1 - start, k - 1));
        if (start_exact[k])
          report_error($sformatf("frame %0d starts %0d cycles late, which moves the filler owed across it", k,
                                 pixel_cycle + 1 - start));
        schedule_slip += pixel_cycle + 1 - start;
        start = pixel_cycle + 1;
      end
      planned_start[k] = start;

      // DMA must have every white line of an overflowed frame, filler included, before the next one
      if (k > 0 && filler_allowed[k - 1] && !filler_owed[k]) begin
        wait_slot(start);
        if (!white_done[k - 1] && !white_cut[k - 1])
          report_error($sformatf("white frame %0d incomplete at the next start of frame", k - 1));
      end

      // Active rows, back to back in the short cadence when L - 40 is shorter than a line
      step = length;
      if (scenario == SCENARIO_CADENCE_SHORT)
        step = length - CADENCE_SHORTFALL > width ? length - CADENCE_SHORTFALL : width;
      for (int y = 0; y < height; y++) begin
        slot = start + y * step;
        beats = width;
        if (scenario == SCENARIO_LINE_SHORT && y == 3)
          beats = width - 2;
        if (scenario == SCENARIO_LINE_LONG && y == 3)
          beats = width + 2;
        wait_slot(slot);
        if ((scenario == SCENARIO_PIXEL_RESET || scenario == SCENARIO_PIXEL_RESET_FAST ||
             scenario == SCENARIO_PARKED_RESET || scenario == SCENARIO_PARKED_RESTART) && y == height / 2) begin
          pixel_reset_request_length = scenario == SCENARIO_PIXEL_RESET_FAST ? 4 : 20;
          pixel_reset_request_at     = slot + width / 2;
        end

        // The default width has made the first row a line error, and the reset ends the frame
        if (scenario == SCENARIO_RESEND_DEFAULTS && y == PROBE_RESET_ROW) begin
          pixel_reset_request_length = 20;
          pixel_reset_request_at     = slot + width / 2;
        end

        // The reset takes hold as Bayer pixel W/2 of an early row leaves, and two more follow while
        // the port drops the rest of the previous white
        if (resets_while_dropping_scenario(scenario) && y == HANDSHAKE_ROW + 2) begin
          if (!latency_known)
            report_error("the reset at a Bayer row needs a measured latency");
          pixel_reset_request_length = 20;
          pixel_reset_request_at     = slot + latency_extra + width / 2 - 2;
          drop_resets_done           = 1'b0;
          fork
            resets_while_dropping(k, slot + latency_extra + width / 2 - 2);
          join_none
        end
        send_row(k, y, beats, scenario == SCENARIO_START_TLAST && y == 0);

        // One stray beat late in the blanking, after the pipeline has drained, abandons the frame
        if (scenario == SCENARIO_LINE_STRAY && y == STRAY_ROW) begin
          wait_slot(slot + length - STRAY_LEAD);
          send_random_row(1, 1'b0, 1'b0);
        end
      end
      rows_done[k] = 1'b1;

      // Disturbances after the active rows
      if (scenario == SCENARIO_LINE_EXTRA) begin
        wait_slot(start + height * length);
        send_random_row(width, 1'b0, 1'b1);
      end
      if (scenario == SCENARIO_FRAME_EARLY) begin
        for (int y = 0; y < height; y++) begin
          wait_slot(start + (frame_lines[k] - 2 + y) * length);
          send_random_row(width, y == 0, 1'b1);
        end
      end
      if (scenario == SCENARIO_RESET_IN_BLANK) begin
        limit = start + (height + 3) * length;
        while (!bayer_done[k] && pixel_cycle < limit)
          raw_wait_cycle();
        if (!bayer_done[k])
          report_error($sformatf("Bayer frame %0d incomplete at the end of its frame time", k));
        slot = pixel_cycle + 1 + 20;
        pixel_reset_request_length = 20;
        pixel_reset_request_at     = slot;
        wait_slot(slot + 20);
        send_random_row(STRAY_BEATS, 1'b0, 1'b0);
      end

      // A second pixel reset while the next previous-white start is parked in the port
      if (scenario == SCENARIO_PARKED_RESET) begin
        limit = start + frame_lines[k] * length + frame_idle[k] - 2 * frame_width[k] * height;
        while (!(dma_frame == k + 1 && dma_position > 0) && pixel_cycle < limit)
          raw_wait_cycle();
        if (dma_frame != k + 1 || dma_position == 0)
          report_error($sformatf("frame %0d: no previous-white start parked before the second reset", k));
        slot = pixel_cycle + 1 + PARKED_RESET_LEAD;
        pixel_reset_request_length = 20;
        pixel_reset_request_at     = slot;
        wait_slot(slot + 20);
      end

      if (resets_while_dropping_scenario(scenario))
        while (!drop_resets_done || pixel_reset_request_at >= 0 || pixel_reset_last < 0)
          raw_wait_cycle();

      // The statistics request of the frame is cut short by the reset, a few ns after it rises
      if (scenario == SCENARIO_RESET_AT_END) begin
        if (!latency_known)
          report_error("the reset at the end of a frame needs a measured latency");
        slot = row_start[row_base[k] + height - 1] + width - 1 + 2 * length + latency_extra - END_RESET_LEAD;
        pixel_reset_request_length = END_RESET_LENGTH;
        pixel_reset_request_at     = slot;
        wait_slot(slot + 20);
        send_random_row(STRAY_BEATS, 1'b0, 1'b0);
      end
      span_done[k] = 1'b1;
      next_start = start + frame_lines[k] * length + frame_idle[k];
    end

    // Let the last frame's time run out
    wait_slot(next_start);
  endtask

  // ==========================================================================
  // Resets against the previous-white port
  // ==========================================================================

  // Falling edge after the monitor, the DMA source and the ready sampler have run
  task automatic settle_cycle();
    @(negedge clk_pix);
    #0.01;
  endtask

  function automatic bit pixel_reset_over();
    return pixel_reset_request_at < 0 && pixel_reset_last >= 0 && pixel_cycle > pixel_reset_last + 5;
  endfunction

  // The port is dropping beats when DMA offers one and s_prev_tready is high
  function automatic bit dropping(int k);
    return pixel_reset_over() && dma_frame == k && s_prev_tvalid && prev_ready_sample;
  endfunction

  // Waits for the reset to end and sends a raw start of frame in the first cycle out of it
  task automatic end_of_pixel_reset();
    while (pixel_reset_request_at >= 0 || pixel_reset_last < 0)
      raw_wait_cycle();
    wait_slot(pixel_reset_last + 7);
    send_random_row(1, 1'b1, 1'b0);
  endtask

  task automatic pulse_pixel_reset(int first, int length);
    pixel_reset_request_length = length;
    pixel_reset_request_at     = first;
    end_of_pixel_reset();
  endtask

  // Returns once the port has taken DMA's start of frame j and holds it with s_prev_tready low
  task automatic wait_start_parked(int j, int limit, output int taken);
    while (!(dma_frame == j && dma_position > 0) && pixel_cycle < limit)
      settle_cycle();
    taken = pixel_cycle;
    repeat (3)
      settle_cycle();
    if (dma_frame != j || dma_position == 0 || dma_position > 2 || prev_ready_sample)
      report_error($sformatf("previous-white start %0d not parked: DMA at frame %0d beat %0d, tready %0b", j,
                             dma_frame, dma_position, prev_ready_sample));
  endtask

  // Pixel resets before frame k starts. The first finds DMA's start of frame k parked. The second
  // comes while the port drops the rest of that frame, or once it has parked the start of frame
  // k + 1 as well. Returns the edge at which DMA first offers the start that follows.
  task automatic reset_parked_starts(int k, output int offered);
    int limit;
    int taken;
    int next;

    limit = pixel_cycle + 20000;
    raw_idle();

    // After a frame the port waits with nothing taken, and a reset leaves it seeking
    if (k > 0)
      pulse_pixel_reset(pixel_cycle + 2, SHORT_RESET);

    wait_start_parked(k, limit, taken);
    pulse_pixel_reset(taken + PARK_TO_RESET, SHORT_RESET);

    if (frame_scenario[k] == SCENARIO_PARKED_DROPPING) begin
      while (!(dropping(k) && dma_position >= DROP_RESET_AT) && pixel_cycle < limit)
        settle_cycle();
      if (!dropping(k))
        report_error($sformatf("frame %0d: the port never drops the rest of the lost previous-white frame", k));
      pulse_pixel_reset(pixel_cycle + 2, SHORT_RESET);
      next = k + 1;
    end else begin
      wait_start_parked(k + 1, limit, taken);
      pulse_pixel_reset(taken + PARK_TO_RESET, SHORT_RESET);
      next = k + 2;
    end

    while (!(dma_frame == next && dma_position == 0 && s_prev_tvalid) && pixel_cycle < limit)
      settle_cycle();
    if (pixel_cycle >= limit)
      report_error($sformatf("frame %0d: DMA never offers the previous-white start of frame %0d", k, next));
    offered = pixel_cycle + 1;
  endtask

  // Checks that a reset requested at edge first meets the port taking beats at edge first + 2 and
  // DMA offering beat position of frame j at edge first + offset (any beat but the start when
  // position is negative)
  task automatic check_reset_offer(int first, int offset, int j, int position, string what);
    bit ready;
    bit offered;
    while (pixel_cycle < first + 1)
      settle_cycle();
    ready = prev_ready_sample;
    while (pixel_cycle < first + offset - 1)
      settle_cycle();
    offered = s_prev_tvalid && dma_frame == j && (position < 0 ? dma_position != 0 : dma_position == position);
    if (!ready || !offered)
      report_error($sformatf("%s not reproduced: DMA offers %0d/%0d (tvalid %0b) at %0d, tready %0b at E+2",
                             what, dma_frame, dma_position, s_prev_tvalid, first + offset, ready));
  endtask

  // Runs beside the raw driver once the reset in mid-frame k is requested at edge first
  task automatic resets_while_dropping(int k, int first);
    int beats;
    int limit;
    int reset_at;
    int run;
    int offset;

    beats = frame_width[k] * frame_height[k];
    limit = first + 2 * frame_lines[k] * line_length[k];

    // A Bayer row is leaving when the reset takes hold
    while (pixel_cycle < first + 1)
      settle_cycle();
    if (!m_bayer_tvalid)
      report_error($sformatf("frame %0d: no Bayer row leaving at edge E+2 = %0d of the reset", k, first + 2));

    // Reset at a beat that the port drops
    run = 0;
    while (run < DROPPED_BEFORE && pixel_cycle < limit) begin
      settle_cycle();
      run = dropping(k) ? run + 1 : 0;
    end
    reset_at = pixel_cycle + 4;
    pixel_reset_request_length = SHORT_RESET;
    pixel_reset_request_at     = reset_at;
    check_reset_offer(reset_at, 3, k, -1, "pixel reset at a dropped previous-white beat");

    // Reset at DMA's start of frame k + 1, which the port would take and park. The port drops a beat
    // every cycle, so the reset is placed for that start to be offered at edge E + 3, where it must
    // wait, or at E + 2, where it is taken just before the reset and must be counted.
    offset = frame_scenario[k] == SCENARIO_HANDOVER_RESET ? 2 : 3;
    while (!(dropping(k) && beats - dma_position <= 6) && dma_frame == k && pixel_cycle < limit)
      settle_cycle();
    if (!dropping(k) || beats - dma_position < 4) begin
      report_error($sformatf("frame %0d: no dropped beats left for a reset at the next start", k));
    end else begin
      reset_at = pixel_cycle + beats - dma_position + 1 - offset;
      pixel_reset_request_length = SHORT_RESET;
      pixel_reset_request_at     = reset_at;
      check_reset_offer(reset_at, offset, k + 1, 0, "pixel reset at a previous-white start");
    end
    drop_resets_done = 1'b1;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Judged like the pixel outputs, from the sample of edge E + 3 to the last one in reset
  function automatic bit in_register_reset(int cycle_index);
    return cycle_index >= register_reset_first + 2 &&
           (register_reset_last < 0 || cycle_index <= register_reset_last + 5);
  endfunction

  task automatic register_tick();
    @(negedge clk_reg);
    if (register_cycle > register_reset_first + 3 && reg_ack)
      report_error($sformatf("reg_ack high with no request pending (cycle %0d)", register_cycle));
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input int ack_limit = 4);
    int waited;
    string kind;
    kind      = write ? "write" : "read";
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom;
    read_data = 32'hDEAD_BEEF;
    waited    = 0;
    forever begin
      @(negedge clk_reg);
      waited++;
      if (reg_ack) begin
        if (in_register_reset(register_cycle))
          report_error("reg_ack during register reset");
        read_data = reg_rdata;
        last_progress = pixel_cycle;
        break;
      end
      if (waited >= ack_limit) begin
        report_error($sformatf("no reg_ack within %0d cycles for %s of 0x%03h", ack_limit, kind, address));
        break;
      end
    end
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
    register_tick();
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s reads %08h, expected %08h", name, value & mask, expected & mask));
  endtask

  task automatic wait_pixel_cycle(int target);
    while (pixel_cycle < target)
      register_tick();
  endtask

  task automatic wait_commit_idle();
    logic [31:0] value;
    for (int i = 0; i < 64; i++) begin
      register_read(ADDRESS_STATUS, value);
      if (!value[COMMIT_PENDING])
        return;
    end
    report_error("commit_pending stays set");
  endtask

  // ==========================================================================
  // Register sequences
  // ==========================================================================

  task automatic stage_config(int k, bit read_back);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      if (staging_shadow[i] != frame_config[k][i]) begin
        register_write(config_address(i), frame_config[k][i]);
        staging_shadow[i] = frame_config[k][i];
      end
    end
    if (read_back)
      for (int i = 0; i < CONFIG_REGISTERS; i++)
        register_expect(config_address(i), staging_shadow[i], config_mask(i), config_name(i));
  endtask

  task automatic commit_config();
    wait_commit_idle();
    register_write(ADDRESS_COMMIT, 32'h1);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      committed_shadow[i] = staging_shadow[i];
      applied_shadow[i]   = staging_shadow[i];
    end
  endtask

  task automatic check_statistics_cleared();
    register_expect(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT");
    register_expect(ADDRESS_MOTION_COUNT, 32'h0, 32'hFFFF_FFFF, "MOTION_COUNT");
    for (int b = 0; b < 16; b++)
      register_expect(ADDRESS_HIST + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, $sformatf("HIST[%0d]", b));
  endtask

  task automatic check_defaults();
    check_statistics_cleared();
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      register_expect(config_address(i), config_default(i), config_mask(i), config_name(i));
  endtask

  task automatic check_status(string when, logic [7:0] expected);
    logic [31:0] value;
    register_read(ADDRESS_STATUS, value);
    if (value[7:0] !== expected)
      report_error($sformatf("STATUS %s: sticky bits %08b, expected %08b", when, value[7:0], expected));
    if (value[7:0] != 8'h00) begin
      register_write(ADDRESS_STATUS, {24'h0, value[7:0]});
      register_read(ADDRESS_STATUS, value);
      if (value[7:0] != 8'h00)
        report_error($sformatf("STATUS %s: %08b left after write-1-to-clear", when, value[7:0]));
    end
  endtask

  task automatic power_on_registers();
    int waited;
    bit answered;

    // A read held across the end of the reset is answered after it
    repeat (5)
      register_tick();
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = ADDRESS_ID;
    repeat (POWER_ON_REGISTER_RESET - 5) begin
      @(negedge clk_reg);
      if (reg_ack)
        report_error("reg_ack during register reset");
    end
    rst_reg_n = 1'b1;
    register_reset_last = register_cycle;
    answered = 1'b0;
    for (waited = 0; waited < 16 && !answered; waited++) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        answered = 1'b1;
        if (in_register_reset(register_cycle))
          report_error("reg_ack during register reset");
        if (reg_rdata !== ID_VALUE)
          report_error($sformatf("ID reads %08h after reset", reg_rdata));
      end
    end
    if (!answered)
      report_error("read held across the register reset never acknowledged");
    reg_req = 1'b0;
    register_tick();

    check_defaults();

    // Unmapped and read-only addresses
    register_write(12'hFFC, 32'hFFFF_FFFF);
    register_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    register_expect(12'h02C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x02C");
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    register_write(ADDRESS_FRAME_COUNT, 32'hFFFF);
    register_expect(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");

    // The pixel side leaves reset without a configuration and has the defaults sent again
    wait_commit_idle();
    check_status("after power-on", 8'(1 << CONFIG_RELOADED));

    stage_config(0, 1'b1);
    commit_config();
    wait_commit_idle();
    registers_ready = 1'b1;
  endtask

  task automatic register_reset_pulse();
    logic [31:0] value;
    rst_reg_n = 1'b0;
    register_reset_first = register_cycle + 1;
    register_reset_last  = -1;
    repeat (6)
      register_tick();
    rst_reg_n = 1'b1;
    register_reset_last = register_cycle;

    // Read in the first cycle after the reset input rises
    register_access(1'b0, ADDRESS_ID, 32'h0, value, 12);
    if (value !== ID_VALUE)
      report_error($sformatf("ID reads %08h in the first cycle after register reset", value));
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      staging_shadow[i]   = config_default(i);
      committed_shadow[i] = config_default(i);
    end
  endtask

  // Register reset with a read of ID first sampled at the second clk_reg edge after the first low
  // sample. The read must wait out the reset and be served in the first cycles after it.
  task automatic request_across_register_reset();
    bit answered;

    rst_reg_n = 1'b0;
    register_reset_first = register_cycle + 1;
    register_reset_last  = -1;
    repeat (2)
      register_tick();
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = ADDRESS_ID;

    answered = 1'b0;
    while (register_reset_last < 0 || register_cycle < register_reset_last + 8 ||
           (!answered && register_cycle < register_reset_last + 16)) begin
      @(negedge clk_reg);
      if (reg_ack && reg_req) begin
        answered = 1'b1;
        reg_req  = 1'b0;
        if (register_reset_last < 0 || in_register_reset(register_cycle))
          report_error($sformatf("reg_ack at clk_reg edge E+%0d of the register reset: read served in reset",
                                 register_cycle + 1 - register_reset_first));
        else if (register_cycle > register_reset_last + 8)
          report_error($sformatf("read held across the register reset acknowledged %0d cycles after it",
                                 register_cycle + 1 - (register_reset_last + 6)));
        if (reg_rdata !== ID_VALUE)
          report_error($sformatf("ID reads %08h when held across the register reset", reg_rdata));
      end
      if (register_reset_last < 0 && register_cycle == register_reset_first + REGISTER_RESET_LOW - 1) begin
        rst_reg_n = 1'b1;
        register_reset_last = register_cycle;
      end
    end
    if (!answered)
      report_error("read held across the register reset never acknowledged");
    reg_req  = 1'b0;
    reg_addr = 12'($urandom);
    register_tick();
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      staging_shadow[i]   = config_default(i);
      committed_shadow[i] = config_default(i);
    end
  endtask

  // COMMIT late in the blanking, after the frame has drained, so that the new set is applied at once
  // while the frame period still runs. The next frame starts exactly F x L after this one.
  task automatic commit_after_drain(int k);
    int next_start;
    next_start = frame_start[k] + frame_lines[k] * line_length[k] + frame_idle[k];
    while (!bayer_done[k] || !white_done[k])
      register_tick();
    wait_pixel_cycle(next_start - RESIZE_COMMIT_LEAD);
    commit_config();
    wait_commit_idle();
    if (pixel_cycle >= next_start)
      report_error($sformatf("frame %0d: the commit in the blanking was pending at the next start of frame", k));
  endtask

  task automatic check_statistics(int k, logic [15:0] base, int mode, output logic [15:0] count);
    logic [31:0] value;
    int          limit;

    limit = frame_start[k] + (frame_height[k] + 3) * line_length[k] + 2000;
    do begin
      register_read(ADDRESS_FRAME_COUNT, value);
      count = value[15:0];
    end while (count == base && pixel_cycle < limit);
    if (count == base) begin
      if (mode == STATS_OPTIONAL)
        $display("NOTE statistics of frame %0d lost in the pixel reset", k);
      else
        report_error($sformatf("statistics of frame %0d never arrived, FRAME_COUNT stays %0d", k, base));
      return;
    end
    if (count != base + 16'd1)
      report_error($sformatf("FRAME_COUNT went from %0d to %0d after frame %0d", base, count, k));
    if (mode == STATS_COUNT)
      return;

    register_expect(ADDRESS_MOTION_COUNT, 32'(stats_expected[k * STATS_WORDS]), 32'hFFFF_FFFF,
                    $sformatf("frame %0d MOTION_COUNT", k));
    for (int b = 0; b < 16; b++)
      register_expect(ADDRESS_HIST + 12'(4 * b), 32'(stats_expected[k * STATS_WORDS + 1 + b]), 32'hFFFF_FFFF,
                      $sformatf("frame %0d HIST[%0d]", k, b));
    register_expect(ADDRESS_FRAME_COUNT, 32'(count), 32'h0000_FFFF, $sformatf("FRAME_COUNT after frame %0d", k));
  endtask

  // Staging writes that follow a commit must not reach the set in flight
  task automatic commit_in_idle(int target);
    logic [31:0] value;
    commit_config();
    register_write(ADDRESS_COMMIT, 32'h1);
    status_provoked[COMMIT_IGNORED] = 1'b1;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      register_write(config_address(i), ~frame_config[target][i]);
      register_expect(config_address(i), ~frame_config[target][i], config_mask(i), config_name(i));
    end
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      register_write(config_address(i), frame_config[target][i]);
      register_expect(config_address(i), frame_config[target][i], config_mask(i), config_name(i));
    end
    for (int i = 0; i < 16; i++) begin
      register_read(ADDRESS_STATUS, value);
      if (!value[COMMIT_PENDING])
        return;
    end
    report_error("commit made while idle still pending after the following writes");
  endtask

  // Half of a new noise curve is in staging, uncommitted, when a pixel reset hits in mid-frame
  task automatic stage_half_then_reset(int k);
    int later;
    int reset_at;

    later = k + 1;
    while (later < frame_total && committed_as(later))
      later++;
    if (later == frame_total) begin
      report_error($sformatf("frame %0d: no later set to stage", k));
      return;
    end
    for (int i = 7; i < 7 + STAGED_KNOTS; i++) begin
      register_write(config_address(i), frame_config[later][i]);
      staging_shadow[i] = frame_config[later][i];
    end

    reset_at = frame_start[k] + (frame_height[k] / 2) * line_length[k] + frame_width[k] / 2;
    if (pixel_cycle + 2 > reset_at)
      report_error($sformatf("frame %0d: staging writes ran past the pixel reset", k));
    wait_pixel_cycle(reset_at);
    pixel_reset_request_length = 20;
    pixel_reset_request_at     = pixel_cycle + 2;
  endtask

  // COMMIT in the blanking, then the register reset input falls a few ns before the next start of
  // frame while the transfer is still pending. The set reaches the pixel side before the frame starts.
  task automatic reset_before_start(int k);
    int start;

    wait_commit_idle();
    register_done[k] = 1'b1;
    while (planned_start[k + 1] < 0)
      register_tick();
    start = planned_start[k + 1];
    if (pixel_cycle + COMMIT_LEAD_CYCLES + 8 > start) begin
      report_error($sformatf("frame %0d: no time left to commit before the start of frame", k));
      return;
    end

    wait_pixel_cycle(start - COMMIT_LEAD_CYCLES);
    register_write(ADDRESS_COMMIT, 32'h1);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      committed_shadow[i] = staging_shadow[i];
      applied_shadow[i]   = staging_shadow[i];
    end
    if (pixel_cycle >= start - RESET_LEAD_CYCLES)
      report_error($sformatf("frame %0d: COMMIT ended %0d cycles before the start of frame", k,
                             start - pixel_cycle));
    while (pixel_cycle < start - RESET_LEAD_CYCLES)
      @(negedge clk_pix);
    register_reset_pulse();

    // Neither the old statistics nor a stale transfer may show after the reset
    wait_commit_idle();
    check_statistics_cleared();
    check_status("after the register reset before a start of frame", 8'h00);
  endtask

  // Register reset after a commit, then a pixel reset before any new one. The resend carries the
  // defaults, so the next frame, sized as the set committed before, meets a line error.
  task automatic reset_for_defaults(int k);
    while (!white_done[k] || !bayer_done[k])
      register_tick();
    register_reset_pulse();
    check_defaults();
    check_status("after the register reset before the defaults", 8'h00);

    pixel_reset_request_length = 20;
    pixel_reset_request_at     = pixel_cycle + 2;
    while (pixel_reset_request_at >= 0 || pixel_reset_last < 0 || pixel_cycle < pixel_reset_last + 8)
      register_tick();
    wait_commit_idle();
    check_status("after the defaults were resent", 8'(1 << CONFIG_RELOADED));
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      applied_shadow[i] = config_default(i);
  endtask

  // Both resets together while the next previous-white start is parked, as at power-up. DMA starts
  // that frame again, which pairs with the next raw frame.
  task automatic restart_while_parked(int k);
    int limit;

    limit = pixel_cycle + 4 * frame_lines[k] * line_length[k];
    while (!(dma_frame == k + 1 && dma_position > 0) && pixel_cycle < limit)
      register_tick();
    if (dma_frame != k + 1 || dma_position == 0) begin
      report_error($sformatf("frame %0d: no previous-white start parked before the restart", k));
      return;
    end
    restart_pairing(k);
  endtask

  // Both resets together after frame k, with DMA starting the previous white of frame k + 1 again
  // from its start. The pairing starts afresh whatever state an earlier case left it in.
  task automatic restart_pairing(int k);
    dma_restart_frame          = k + 1;
    dma_restart                = 1'b1;
    pixel_reset_request_length = 40;
    pixel_reset_request_at     = pixel_cycle + 2;
    register_reset_pulse();
    check_defaults();
    while (pixel_reset_request_at >= 0 || pixel_reset_last < 0 || pixel_cycle < pixel_reset_last + 8)
      register_tick();
    wait_commit_idle();
    check_status("after both resets", 8'(1 << CONFIG_RELOADED));
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      applied_shadow[i] = config_default(i);

    stage_config(k + 1, 1'b0);
    commit_config();
    wait_commit_idle();
  endtask

  task automatic frame_registers(int k);
    logic [31:0] value;
    logic [15:0] base;
    logic [15:0] delivered;
    int          width;
    int          height;
    int          length;
    int          scenario;
    int          target;

    width    = frame_width[k];
    height   = frame_height[k];
    length   = line_length[k];
    scenario = frame_scenario[k];
    target   = k + 1 < frame_total ? k + 1 : k;

    // Statistics of the earlier frame have settled once row 1 has started
    while (frame_start[k] < 0)
      register_tick();
    wait_pixel_cycle(frame_start[k] + length);
    register_read(ADDRESS_FRAME_COUNT, value);
    base = value[15:0];

    // A new set is staged only when the next frame needs one
    if (!committed_as(target))
      stage_config(target, 1'b0);

    if (scenario == SCENARIO_STAGED_RESET)
      stage_half_then_reset(k);

    // Register reset in mid-frame
    if (scenario == SCENARIO_REGISTER_RESET || scenario == SCENARIO_REQUEST_IN_RESET) begin
      wait_pixel_cycle(frame_start[k] + (height / 2) * length + width / 2);
      if (scenario == SCENARIO_REQUEST_IN_RESET)
        request_across_register_reset();
      else
        register_reset_pulse();
      check_defaults();
      check_status("after register reset", 8'h00);
      base = 16'h0000;
      stage_config(target, 1'b1);
    end

    // Commit in mid-frame, then one while it is pending
    if (scenario == SCENARIO_COMMIT_IN_FRAME) begin
      wait_pixel_cycle(frame_start[k] + (height / 2) * length + width / 2);
      commit_config();
      register_write(ADDRESS_COMMIT, 32'h1);
      status_provoked[COMMIT_IGNORED] = 1'b1;
    end

    while (!rows_done[k])
      register_tick();

    // Configuration of the next frame
    if (scenario == SCENARIO_COMMIT_IN_IDLE) begin
      wait_pixel_cycle(frame_start[k] + (height + 2) * length + 64);
      commit_in_idle(target);
    end else if (scenario != SCENARIO_RESET_AT_START && !commit_in_blank(scenario) &&
                 frame_scenario[target] != SCENARIO_RESEND_DEFAULTS && !config_applied(target)) begin
      commit_config();
    end

    // Statistics
    delivered = base;
    if (stats_mode[k] != STATS_NONE && (!bayer_cut[k] || stats_mode[k] == STATS_OPTIONAL))
      check_statistics(k, base, stats_mode[k], delivered);

    // Sticky status once the frame's disturbances are over
    while (!span_done[k])
      register_tick();
    repeat (12)
      register_tick();
    if (k + 1 < frame_total && back_to_back[k + 1]) begin
      status_provoked |= status_expected[k];
    end else begin
      check_status($sformatf("after frame %0d", k), status_expected[k] | status_provoked);
      status_provoked = 8'h00;
    end

    // A frame cut or abandoned delivers no statistics, and none arrive twice
    if (stats_mode[k] inside {STATS_NONE, STATS_OPTIONAL} || !bayer_cut[k])
      register_expect(ADDRESS_FRAME_COUNT, 32'(delivered), 32'h0000_FFFF,
                      $sformatf("FRAME_COUNT at the end of frame %0d", k));

    if (pixel_reset_scenario(scenario))
      for (int i = 0; i < CONFIG_REGISTERS; i++)
        applied_shadow[i] = committed_shadow[i];

    // The set resent after the pixel reset leaves staging as software wrote it
    if (scenario == SCENARIO_STAGED_RESET)
      for (int i = 0; i < CONFIG_REGISTERS; i++)
        register_expect(config_address(i), staging_shadow[i], config_mask(i), config_name(i));

    if (scenario == SCENARIO_RESET_AT_START && k + 1 < frame_total)
      reset_before_start(k);
    if (k + 1 < frame_total && frame_scenario[k + 1] == SCENARIO_RESEND_DEFAULTS)
      reset_for_defaults(k);
    if (scenario == SCENARIO_PARKED_RESTART && k + 1 < frame_total)
      restart_while_parked(k);
    if (scenario == SCENARIO_RESTART_IN_BLANK && k + 1 < frame_total)
      restart_pairing(k);
    if (commit_in_blank(scenario) && k + 1 < frame_total)
      commit_after_drain(k);
    register_done[k] = 1'b1;
  endtask

  task automatic register_sequencer();
    power_on_registers();
    for (int k = 0; k < frame_total; k++)
      frame_registers(k);
    check_status("at the end of the run", 8'h00);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic bit streams_settled();
    for (int k = 0; k < frame_total; k++) begin
      if (bayer_required[k] && !bayer_done[k] && !bayer_cut[k])
        return 1'b0;
      if (white_required[k] && !white_done[k] && !white_cut[k])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin : run_control
    int limit;

    clear_state();
    load_case();
    if (!run_finished) begin
      case_loaded = 1'b1;
      fork
        raw_driver();
        register_sequencer();
      join

      limit = pixel_cycle + 4000;
      while (!streams_settled() && pixel_cycle < limit)
        @(negedge clk_pix);

      for (int k = 0; k < frame_total; k++) begin
        if (bayer_required[k] && !bayer_done[k] && !bayer_cut[k])
          report_error($sformatf("Bayer frame %0d incomplete or missing", k));
        if (white_required[k] && !white_done[k] && !white_cut[k])
          report_error($sformatf("white frame %0d incomplete or missing", k));
      end
      check_previous_sent(frame_total);
      finish_run();
    end
  end

endmodule

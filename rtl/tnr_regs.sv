// ============================================================================
// tnr_regs.sv               Register file and its pixel-side crossings
// ============================================================================

module tnr_regs
  import tnr_pkg::*;
(
  // Register port (clk_reg)
  input  logic                               clk_reg,
  input  logic                               rst_reg,
  input  logic                               rst_reg_early,
  input  logic                               reg_req,
  input  logic                               reg_we,
  input  logic [11:0]                        reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic                               reg_ack,
  output logic [31:0]                        reg_rdata,

  // Pixel side (free clk_pix)
  input  logic                               clk_pix,
  input  logic                               rst_pix,
  output config_t                            applied_config,
  output logic                               config_lost,
  input  logic                               config_accept,
  output logic                               config_update,
  input  logic                               line_error,
  input  logic                               frame_error,
  input  logic                               prev_underrun,
  input  logic                               prev_marker,
  input  logic                               white_overflow,
  input  logic                               stats_done,
  input  logic [STATS_BITS-1:0]              motion_count,
  input  logic [HIST_BINS-1:0][STATS_BITS-1:0] histogram
);

  localparam int ERROR_BITS  = 6;
  localparam int STATS_WORDS = HIST_BINS + 1;

  // Crossing recovery
  // After a source reset a crossing waits out one round trip, four
  // destination periods and three source periods, before it starts again.
  // The pixel-side sources wait the part that their own four-cycle reset
  // does not cover. The register reset (20 ns) covers its round trip
  // (18.7 ns) alone.
  localparam int PIXEL_PERIOD_PS    = 926;
  localparam int REGISTER_PERIOD_PS = 5000;
  localparam int RESET_CYCLES       = 4;
  localparam int ROUND_TRIP_PIXEL   = (4 * REGISTER_PERIOD_PS + 3 * PIXEL_PERIOD_PS + PIXEL_PERIOD_PS - 1) / PIXEL_PERIOD_PS;
  localparam int PIXEL_RECOVERY     = ROUND_TRIP_PIXEL - RESET_CYCLES;

  // ==========================================================================
  // Register domain
  // ==========================================================================

  logic                               ack_q;
  logic [31:0]                        rdata_q;
  logic                               access;
  logic                               write;
  logic                               read;
  logic                               knot_hit;
  logic                               hist_hit;
  logic [3:0]                         index;
  logic [31:0]                        read_value;

  logic [11:0]                        active_width_q;
  logic [11:0]                        active_height_q;
  logic [12:0]                        line_length_q;
  logic [11:0]                        frame_lines_q;
  logic [4:0]                         wmin_q;
  logic [3:0]                         slope_q;
  logic [12:0]                        sp_thr_q;
  logic [3:0]                         hist_shift_q;
  logic [15:0]                        knot_q [16];
  logic [255:0]                       knot_flat;
  config_t                            staging;
  logic                               committed;
  logic [7:0]                         sticky;
  logic [7:0]                         sticky_set;
  logic [7:0]                         sticky_clear;
  logic [15:0]                        frame_count;
  logic [STATS_BITS-1:0]              motion_count_q;
  logic [STATS_BITS-1:0]              histogram_q [HIST_BINS];

  logic                               lost_sync;
  logic                               commit_write;
  logic                               config_busy;
  logic                               config_load;
  logic                               resend;
  config_t                            config_source;
  config_t                            config_held;
  logic                               config_taken;

  logic                               stats_received;
  logic [STATS_WORDS*STATS_BITS-1:0]  stats_held;
  logic                               errors_received;
  logic [ERROR_BITS-1:0]              errors_held;

  logic                               stats_busy;
  logic                               stats_lost;
  logic                               errors_busy;
  logic                               errors_send;
  logic [ERROR_BITS-1:0]              errors_new;
  logic [ERROR_BITS-1:0]              errors_pending;

  // Request decode
  // A request is taken on the edge that raises ack, and the requester holds
  // it through the ack cycle, so ack_q masks that second cycle. None is
  // taken on the edge that starts a register reset.
  assign access = reg_req & ~ack_q & ~rst_reg_early;
  assign write  = access & reg_we;
  assign read   = access & ~reg_we;

  assign knot_hit = (reg_addr[11:6] == ADDR_NOISE_KNOT[11:6]) & (reg_addr[1:0] == 2'b00);
  assign hist_hit = (reg_addr[11:6] == ADDR_HIST[11:6]) & (reg_addr[1:0] == 2'b00);
  assign index    = reg_addr[5:2];

  always_ff @(posedge clk_reg) begin
    if (rst_reg_early) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access;
    end
  end

  // Staging registers
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      active_width_q  <= ACTIVE_WIDTH_DEFAULT;
      active_height_q <= ACTIVE_HEIGHT_DEFAULT;
      line_length_q   <= LINE_LENGTH_DEFAULT;
      frame_lines_q   <= FRAME_LINES_DEFAULT;
      wmin_q          <= WMIN_DEFAULT;
      slope_q         <= SLOPE_DEFAULT;
      sp_thr_q        <= SP_THR_DEFAULT;
      hist_shift_q    <= HIST_SHIFT_DEFAULT;
    end else if (write) begin
      case (reg_addr)
        ADDR_ACTIVE_WIDTH:  active_width_q  <= reg_wdata[11:0];
        ADDR_ACTIVE_HEIGHT: active_height_q <= reg_wdata[11:0];
        ADDR_LINE_LENGTH:   line_length_q   <= reg_wdata[12:0];
        ADDR_FRAME_LINES:   frame_lines_q   <= reg_wdata[11:0];
        ADDR_MOTION: begin
          wmin_q  <= reg_wdata[4:0];
          slope_q <= reg_wdata[11:8];
        end
        ADDR_SPATIAL:       sp_thr_q        <= reg_wdata[12:0];
        ADDR_HISTOGRAM:     hist_shift_q    <= reg_wdata[3:0];
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_knot
    always_ff @(posedge clk_reg) begin
      if (rst_reg) begin
        knot_q[i] <= KNOT_DEFAULT[16*i +: 16];
      end else if (write & knot_hit & (index == i)) begin
        knot_q[i] <= reg_wdata[15:0];
      end
    end

    assign knot_flat[16*i +: 16] = knot_q[i];
  end

  assign staging = {knot_flat, hist_shift_q, sp_thr_q, slope_q, wmin_q,
                    frame_lines_q, line_length_q, active_height_q, active_width_q};

  // Commit and resend
  // A commit while a transfer is in flight is dropped and flagged. A resend
  // after a pixel reset carries the committed set, or the defaults when
  // nothing has been committed since the last register reset.
  tnr_sync #(.WIDTH(1)) u_lost_sync (
    .clk (clk_reg),
    .d   (config_lost),
    .q   (lost_sync)
  );

  assign commit_write  = write & (reg_addr == ADDR_COMMIT);
  assign resend        = lost_sync & ~config_busy & ~commit_write & ~rst_reg;
  assign config_load   = (commit_write & ~config_busy) | resend;
  assign config_source = commit_write ? staging : (committed ? config_held : CONFIG_DEFAULT);

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      committed <= 1'b0;
    end else if (commit_write & ~config_busy) begin
      committed <= 1'b1;
    end
  end

  // Status
  // Bits 7 to 0: stats_lost, commit_ignored, config_reloaded, then the
  // pixel-side errors white_overflow to line_error.
  assign sticky_set = {errors_received & errors_held[5],
                       commit_write & config_busy,
                       resend,
                       errors_received ? errors_held[4:0] : 5'b00000};

  assign sticky_clear = (write & (reg_addr == ADDR_STATUS)) ? reg_wdata[7:0] : 8'h00;

  // An event in the same cycle as a clearing write leaves its bit set.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      sticky <= '0;
    end else if ((|sticky_set) | (|sticky_clear)) begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Statistics
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      frame_count    <= '0;
      motion_count_q <= '0;
    end else if (stats_received) begin
      frame_count    <= frame_count + 16'd1;
      motion_count_q <= stats_held[STATS_BITS-1:0];
    end
  end

  for (genvar b = 0; b < HIST_BINS; b++) begin : g_hist
    always_ff @(posedge clk_reg) begin
      if (rst_reg) begin
        histogram_q[b] <= '0;
      end else if (stats_received) begin
        histogram_q[b] <= stats_held[STATS_BITS*(b+1) +: STATS_BITS];
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:            read_value        = ID_VALUE;
      ADDR_STATUS: begin
        read_value[7:0]                   = sticky;
        read_value[STATUS_COMMIT_PENDING] = config_busy;
      end
      ADDR_FRAME_COUNT:   read_value[15:0]  = frame_count;
      ADDR_ACTIVE_WIDTH:  read_value[11:0]  = active_width_q;
      ADDR_ACTIVE_HEIGHT: read_value[11:0]  = active_height_q;
      ADDR_LINE_LENGTH:   read_value[12:0]  = line_length_q;
      ADDR_FRAME_LINES:   read_value[11:0]  = frame_lines_q;
      ADDR_MOTION: begin
        read_value[4:0]                   = wmin_q;
        read_value[11:8]                  = slope_q;
      end
      ADDR_SPATIAL:       read_value[12:0]  = sp_thr_q;
      ADDR_HISTOGRAM:     read_value[3:0]   = hist_shift_q;
      ADDR_MOTION_COUNT:  read_value[23:0]  = motion_count_q;
      default: begin
        if (knot_hit) begin
          read_value[15:0] = knot_q[index];
        end
        if (hist_hit) begin
          read_value[23:0] = histogram_q[index];
        end
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (read) begin
      rdata_q <= read_value;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  tnr_xfer #(.WIDTH(CONFIG_WIDTH), .RECOVERY_CYCLES(0)) u_config_xfer (
    .src_clk      (clk_reg),
    .src_rst      (rst_reg),
    .src_load     (config_load),
    .src_data     (config_source),
    .src_busy     (config_busy),
    .held_data    (config_held),
    .dst_clk      (clk_pix),
    .dst_rst      (rst_pix),
    .dst_valid    (),
    .dst_accept   (config_accept),
    .dst_received (config_taken)
  );

  tnr_xfer #(.WIDTH(STATS_WORDS * STATS_BITS), .RECOVERY_CYCLES(PIXEL_RECOVERY)) u_stats_xfer (
    .src_clk      (clk_pix),
    .src_rst      (rst_pix),
    .src_load     (stats_done),
    .src_data     ({histogram, motion_count}),
    .src_busy     (stats_busy),
    .held_data    (stats_held),
    .dst_clk      (clk_reg),
    .dst_rst      (rst_reg),
    .dst_valid    (),
    .dst_accept   (1'b1),
    .dst_received (stats_received)
  );

  tnr_xfer #(.WIDTH(ERROR_BITS), .RECOVERY_CYCLES(PIXEL_RECOVERY)) u_errors_xfer (
    .src_clk      (clk_pix),
    .src_rst      (rst_pix),
    .src_load     (errors_send),
    .src_data     (errors_pending),
    .src_busy     (errors_busy),
    .held_data    (errors_held),
    .dst_clk      (clk_reg),
    .dst_rst      (rst_reg),
    .dst_valid    (),
    .dst_accept   (1'b1),
    .dst_received (errors_received)
  );

  // ==========================================================================
  // Pixel domain
  // ==========================================================================

  // Applied set
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      applied_config <= CONFIG_DEFAULT;
    end else if (config_taken) begin
      applied_config <= config_held;
    end
  end

  // Lost flag
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      config_lost <= 1'b1;
    end else if (config_taken) begin
      config_lost <= 1'b0;
    end
  end

  assign config_update = config_taken;

  // Error collection
  // Events gather here while a transfer is in flight and go out together.
  assign stats_lost  = stats_done & stats_busy;
  assign errors_new  = {stats_lost, white_overflow, prev_marker, prev_underrun, frame_error, line_error};
  assign errors_send = (|errors_pending) & ~errors_busy;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      errors_pending <= '0;
    end else if (errors_send | (|errors_new)) begin
      errors_pending <= (errors_send ? '0 : errors_pending) | errors_new;
    end
  end

endmodule

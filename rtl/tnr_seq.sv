// ============================================================================
// tnr_seq.sv                Raw capture, frame position and column slots
// ============================================================================

module tnr_seq #(
  parameter int DRAIN = 20
) (
  input  logic        clk,
  input  logic        rst,

  // Raw port
  input  logic        s_raw_tvalid,
  input  logic [11:0] s_raw_tdata,
  input  logic        s_raw_tuser,
  input  logic        s_raw_tlast,

  // Applied configuration
  input  logic [11:0] active_width,
  input  logic [11:0] active_height,
  input  logic [12:0] line_length,
  input  logic [11:0] frame_lines,
  input  logic        config_lost,
  output logic        config_accept,

  // Column slots
  output logic        slot_valid,
  output logic        span_valid,
  output logic        span_first,
  output logic [13:0] slot_column,
  output logic [11:0] slot_row,
  output logic [11:0] slot_pixel,
  output logic        consume,
  output logic        first_row,
  output logic        frame_start,

  // Frame state
  input  logic        white_overflow,
  output logic        frame_history,
  output logic        raw_start,
  output logic        abandon,
  output logic        busy,
  output logic        line_error,
  output logic        frame_error
);

  // Columns of the line buffers' read ahead before column 0
  localparam logic [12:0] LEAD = 13'd4;

  // ==========================================================================
  // Raw input register
  // ==========================================================================

  logic        raw_valid_q;
  logic [11:0] raw_data_q;
  logic        raw_user_q;
  logic        raw_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= s_raw_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_raw_tvalid) begin
      raw_data_q <= s_raw_tdata;
      raw_user_q <= s_raw_tuser;
      raw_last_q <= s_raw_tlast;
    end
  end

  // ==========================================================================
  // Frame and line position
  // ==========================================================================

  // The counters give the position of the beat in the raw register. The
  // frame period (F lines of L clocks) runs from the accepted tuser beat
  // whether or not the frame is abandoned, and a new frame can start only
  // once it has passed.
  logic        period_q;
  logic        rows_q;
  logic        abandoned_q;
  logic [11:0] line_q;
  logic [12:0] column_q;
  logic [12:0] period_length_q;
  logic [11:0] period_lines_q;
  logic [5:0]  drain_q;

  logic        start;
  logic        in_period;
  logic        line_end;
  logic        period_end;
  logic        last_row;
  logic        active_line;
  logic        in_line;
  logic        last_column;
  logic        slot_column_end;
  logic        lead_column;
  logic        lead_first;

  // Positions are compared as held in the counters, and a start (row 0,
  // column 0) overrides them afterwards, to keep the tuser decode off the
  // comparators.
  assign start           = raw_valid_q && raw_user_q && !period_q && !config_lost;
  assign in_period       = period_q || start;
  assign line_end        = !start && column_q >= period_length_q - 13'd1;
  assign period_end      = line_end && line_q >= period_lines_q - 12'd1;
  assign last_row        = line_q == active_height + 12'd1;
  assign active_line     = line_q < active_height;
  assign in_line         = column_q < 13'(active_width);
  assign last_column     = column_q == 13'(active_width) - 13'd1;
  assign slot_column_end = column_q <= 13'(active_width) + 13'd4;
  assign lead_column     = column_q >= line_length - LEAD;
  assign lead_first      = column_q == line_length - LEAD;

  // ==========================================================================
  // Cadence checks
  // ==========================================================================

  // In the active rows a beat must come exactly in columns 0 .. W-1 with
  // tlast on W-1. After the rows, or with tuser before the period is over,
  // any beat is a frame error. Beats of an abandoned frame are dropped
  // silently up to the next tuser.
  logic active_row;
  logic expected;
  logic missing;
  logic extra;
  logic misplaced_last;
  logic early_user;
  logic extra_line;
  logic line_fault;
  logic frame_fault;
  logic abandon_now;

  assign active_row     = start || (rows_q && !abandoned_q && active_line);
  assign expected       = start || (rows_q && !abandoned_q && active_line && in_line);
  assign missing        = expected && !raw_valid_q;
  assign extra          = active_row && !expected && raw_valid_q;
  assign misplaced_last = expected && raw_valid_q && raw_last_q != (last_column && !start);
  assign early_user     = period_q && raw_valid_q && raw_user_q;
  assign extra_line     = period_q && !active_row && !abandoned_q && raw_valid_q;

  assign line_fault  = missing || extra || misplaced_last;
  assign frame_fault = early_user || extra_line;
  assign abandon_now = active_row && (line_fault || early_user);

  // ==========================================================================
  // Sequencing state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      period_q    <= 1'b0;
      rows_q      <= 1'b0;
      abandoned_q <= 1'b0;
    end else if (in_period) begin
      period_q <= !period_end;
      if (start) begin
        rows_q <= 1'b1;
      end else if (line_end) begin
        rows_q <= rows_q && !abandoned_q && !abandon_now && !last_row;
      end
      abandoned_q <= (abandoned_q && !start) || abandon_now;
    end
  end

  // Period of the running frame
  // A set can be applied in the blanking once the frame has drained, while
  // the period still runs on the L and F of the frame that started it. The
  // copies follow the applied set until then and hold from the first cycle
  // that can take a new one. After a start they lag the applied set by one
  // cycle, which no line end can fall in.
  always_ff @(posedge clk) begin
    if (!period_q || rows_q || drain_q != 6'd0) begin
      period_length_q <= line_length;
      period_lines_q  <= frame_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line_q   <= 12'd0;
      column_q <= 13'd1;
    end else if (period_q) begin
      if (line_end) begin
        line_q   <= line_q + 12'd1;
        column_q <= 13'd0;
      end else begin
        column_q <= column_q + 13'd1;
      end
    end
  end

  // ==========================================================================
  // Column slots
  // ==========================================================================

  // Slots 0 .. W+4 of each row follow the beats at once. Rows after the
  // first open their span LEAD columns early, so that the line buffers can
  // read their first word before column 0.
  logic        in_slots;
  logic        lead_in;
  logic [11:0] row_d;

  assign in_slots = start || (rows_q && slot_column_end);
  assign lead_in  = rows_q && !abandoned_q && !abandon_now && !last_row && lead_column;
  assign row_d    = start ? 12'd0 : lead_in ? line_q + 12'd1 : line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid  <= 1'b0;
      span_valid  <= 1'b0;
      span_first  <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      slot_valid  <= in_slots;
      span_valid  <= in_slots || lead_in;
      span_first  <= start || (lead_in && lead_first);
      frame_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_slots || lead_in) begin
      slot_column <= start ? 14'd0 : lead_in ? 14'(column_q) - 14'(line_length) : 14'(column_q);
      slot_row    <= row_d;
      slot_pixel  <= raw_data_q;
      consume     <= row_d >= 12'd1 && row_d <= active_height && !abandoned_q && !abandon_now;
      first_row   <= row_d == 12'd1;
    end
  end

  // ==========================================================================
  // History
  // ==========================================================================

  // A frame has history unless it is the first after a reset or the frame
  // before it did not produce all its filtered white. An abandon or an
  // overflow in the start cycle counts against the frame that starts.
  logic first_frame_q;
  logic incomplete_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_frame_q <= 1'b1;
      incomplete_q  <= 1'b0;
      frame_history <= 1'b0;
    end else if (start) begin
      first_frame_q <= 1'b0;
      incomplete_q  <= abandon_now || white_overflow;
      frame_history <= !first_frame_q && !incomplete_q && !abandon_now;
    end else if (abandon_now || white_overflow) begin
      incomplete_q  <= 1'b1;
      frame_history <= frame_history && !abandon_now;
    end
  end

  // ==========================================================================
  // Gate, configuration and events
  // ==========================================================================

  // The gate stays open for DRAIN cycles after the last slot, while the
  // pipeline empties.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= 6'd0;
    end else if (in_slots || lead_in) begin
      drain_q <= 6'(DRAIN);
    end else if (drain_q != 6'd0) begin
      drain_q <= drain_q - 6'd1;
    end
  end

  assign busy          = in_slots || lead_in || drain_q != 6'd0;
  assign config_accept = start || !(rows_q || drain_q != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_start   <= 1'b0;
      abandon     <= 1'b0;
      line_error  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      raw_start   <= start;
      abandon     <= abandon_now;
      line_error  <= line_fault;
      frame_error <= frame_fault;
    end
  end

endmodule

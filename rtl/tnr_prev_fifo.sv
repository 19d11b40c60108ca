// ============================================================================
// tnr_prev_fifo.sv          Previous-white input FIFO and frame pairing
// ============================================================================

module tnr_prev_fifo (
  input  logic        clk_pix,
  input  logic        clk_core,
  input  logic        rst_pix,
  input  logic        rst_pix_early,
  input  logic        rst_reg,
  input  logic        core_enable,
  input  logic        config_lost,
  input  logic [11:0] active_width,
  input  logic [11:0] active_height,

  // Previous-white port (clk_pix)
  input  logic        s_prev_tvalid,
  output logic        s_prev_tready,
  input  logic [15:0] s_prev_tdata,
  input  logic        s_prev_tuser,
  input  logic        s_prev_tlast,

  // Sequencer (clk_pix)
  input  logic        raw_start,
  input  logic        abandon,
  output logic        drop_busy,

  // Engine (clk_core)
  input  logic        underrun,
  input  logic        marker_error,
  input  logic        pop,
  output logic        empty,
  output logic [12:0] head_data,
  output logic        head_user,
  output logic        head_last
);

  localparam int DEPTH      = 32;
  localparam int ENTRY_BITS = 15;

  // Port modes
  localparam logic [1:0] STREAM = 2'd0;
  localparam logic [1:0] WAIT   = 2'd1;
  localparam logic [1:0] SEEK   = 2'd2;

  // Port side
  logic                              ready_q;
  logic [1:0]                        mode;
  logic [1:0]                        mode_next;
  logic [11:0]                       columns_left;
  logic [11:0]                       rows_left;
  logic [11:0]                       frame_columns;
  logic [11:0]                       width_less_one;
  logic [11:0]                       width_less_two;
  logic [11:0]                       width_less_three;
  logic [11:0]                       restart_columns;
  logic                              beat_valid;
  logic [12:0]                       beat_data;
  logic                              beat_user;
  logic                              beat_last;
  logic [3:0]                        raw_seq;
  logic [3:0]                        prev_seq;
  logic [3:0]                        frame_ahead;
  logic                              drop;
  logic                              abandoned;
  logic                              holding;
  logic                              reset_seen;
  logic [3:0]                        starts_ahead;
  logic [3:0]                        starts_ahead_next;
  logic                              flush_pending;
  logic [5:0]                        write_pointer;
  logic [ENTRY_BITS-1:0]             entries [DEPTH];
  logic [ENTRY_BITS-1:0]             head;

  logic                              handshake;
  logic                              last_beat;
  logic                              start_out;
  logic                              count_restart;
  logic                              wait_exit;
  logic                              count_request;
  logic                              seek_request;
  logic                              flush_request;
  logic                              abandoned_now;
  logic                              is_ahead;
  logic                              is_current;
  logic                              stall;
  logic                              consume;
  logic                              judge_new;
  logic                              judge_held;
  logic                              judge;
  logic                              keep_frame;
  logic                              park;
  logic                              store;
  logic                              advance;
  logic                              holding_next;
  logic                              flush_pending_next;
  logic [5:0]                        fill_next;
  logic                              room;
  logic                              beat_valid_next;

  // Read side
  logic [5:0]                        read_pointer;
  logic                              fifo_empty;

  // ==========================================================================
  // Port side (free clock)
  // ==========================================================================

  // Input register
  assign handshake       = s_prev_tvalid & ready_q;
  assign beat_valid_next = ready_q ? s_prev_tvalid : (beat_valid & ~consume);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (handshake) begin
      beat_data <= s_prev_tdata[12:0];
      beat_user <= s_prev_tuser;
      beat_last <= s_prev_tlast;
    end
  end

  // Error requests
  // An underrun or a raw abandon leaves the beat count valid, so the rest of
  // the frame is dropped by count. After a marker error the position is
  // unknown and the port seeks the next frame start. Engine requests count
  // only in cycles that end in a clk_core edge.
  assign count_request = (underrun & core_enable) | abandon;
  assign seek_request  = marker_error & core_enable;
  assign flush_request = count_request | seek_request;

  // Frame pairing
  // A frame start is judged against the raw frame count when it leaves the
  // input register. One for a raw frame that has not started comes in while
  // seeking or when DMA ends a frame early. It is parked in the slot at the
  // write pointer without advancing it, and is judged again each cycle until
  // that frame starts.
  assign abandoned_now = abandoned | flush_request;
  assign frame_ahead   = prev_seq + 4'd1 - raw_seq;
  assign is_current    = (frame_ahead == 4'd0);
  assign is_ahead      = ~frame_ahead[3] & ~is_current;

  assign stall      = holding | flush_pending;
  assign consume    = beat_valid & ~stall;
  assign judge_new  = consume & beat_user & ~is_ahead;
  assign judge_held = holding & ~flush_pending & ~is_ahead;
  assign judge      = judge_new | judge_held;
  assign keep_frame = is_current & ~abandoned_now;
  assign park       = consume & beat_user & is_ahead;

  assign store   = consume & (park | (beat_user ? keep_frame : ~drop));
  assign advance = (consume & ~park & store) | (judge_held & keep_frame);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      raw_seq <= '0;
    end else if (raw_start) begin
      raw_seq <= raw_seq + 4'd1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      prev_seq <= starts_ahead;
    end else if (judge) begin
      prev_seq <= prev_seq + 4'd1;
    end
  end

  // Frame count
  // The port counts the beats of the frame it is taking, and after the last
  // one holds tready low until the next raw frame has started, so a frame
  // start is normally taken only when it can be judged at once. Every frame
  // start that leaves the input register restarts the count, also one that
  // comes before the old count has ended, and the restart replaces that end.
  // The start is beat 0, and a beat taken in the same cycle is beat 1. A
  // parked frame start restarts the count again when its raw frame starts,
  // because only then is the applied size that frame's (after a reset the
  // defaults are applied until software commits). Each count keeps the width
  // that it started with, so a set applied while the rest of a late frame
  // arrives leaves it unchanged. tready is low while a start is parked, so
  // at most the one beat taken behind it waits in the input register.
  assign last_beat = (columns_left == 12'd0) & (rows_left == 12'd0);
  assign start_out = consume & beat_user;
  assign wait_exit = (mode == WAIT) & ~is_ahead & ~seek_request;

  always_comb begin
    mode_next = mode;
    if (seek_request) begin
      mode_next = SEEK;
    end else if (start_out) begin
      mode_next = STREAM;
    end else if ((mode == STREAM) & handshake & last_beat) begin
      mode_next = WAIT;
    end else if (wait_exit) begin
      mode_next = STREAM;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      mode <= SEEK;
    end else begin
      mode <= mode_next;
    end
  end

  // The restart value is picked by an AND-OR rather than a multiplexer so
  // that synthesis keeps tvalid out of the subtractor's borrow chain.
  assign width_less_two   = active_width - 12'd2;
  assign width_less_three = active_width - 12'd3;
  assign restart_columns  = ({12{handshake}} & width_less_three) | ({12{~handshake}} & width_less_two);

  assign width_less_one = active_width - 12'd1;
  assign count_restart  = start_out | judge_held | wait_exit;

  always_ff @(posedge clk_pix) begin
    if (count_restart) begin
      frame_columns <= width_less_one;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (start_out) begin
      columns_left <= restart_columns;
      rows_left    <= active_height - 12'd1;
    end else if (judge_held) begin
      columns_left <= beat_valid ? width_less_three : width_less_two;
      rows_left    <= active_height - 12'd1;
    end else if (wait_exit) begin
      columns_left <= width_less_one;
      rows_left    <= active_height - 12'd1;
    end else if ((mode == STREAM) & handshake) begin
      if (columns_left == 12'd0) begin
        columns_left <= frame_columns;
        rows_left    <= rows_left - 12'd1;
      end else begin
        columns_left <= columns_left - 12'd1;
      end
    end
  end

  // Drop and abandon state
  // An engine flush in the cycle of a raw frame start belongs to the frame
  // that just ended, and a raw abandon to the frame that just started.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      drop <= 1'b1;
    end else if (flush_request) begin
      drop <= 1'b1;
    end else if (judge) begin
      drop <= ~keep_frame;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      abandoned <= 1'b0;
    end else if (raw_start) begin
      abandoned <= abandon;
    end else if (flush_request) begin
      abandoned <= 1'b1;
    end
  end

  assign holding_next = park | (holding & ~judge_held);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      holding <= 1'b0;
    end else begin
      holding <= holding_next;
    end
  end

  // Starts lost in a pixel reset
  // A pixel reset clears a parked frame start, or one still in the input
  // register, but DMA goes on with the rest of that frame. The count keeps
  // every start taken for a raw frame that has not started, over any number
  // of pixel resets, and prev_seq leaves each reset at it, so the next start
  // waits for the raw frame after those. It is last updated on the first
  // edge of a reset, from the state that the reset clears. Only the register
  // reset clears it, because both resets are asserted at power-up.
  assign starts_ahead_next = prev_seq + {3'b000, holding} + {3'b000, beat_valid & beat_user}
                           - raw_seq - {3'b000, raw_start};

  always_ff @(posedge clk_pix) begin
    reset_seen <= rst_pix;
  end

  always_ff @(posedge clk_pix) begin
    if (rst_reg) begin
      starts_ahead <= '0;
    end else if (~reset_seen) begin
      starts_ahead <= starts_ahead_next[3] ? 4'd0 : starts_ahead_next;
    end
  end

  // Flush handshake
  // The read side moves its pointer to the write pointer on the first
  // clk_core edge that sees flush_pending. core_enable marks the cycles that
  // end in such an edge, so the request is cleared exactly when served.
  // Nothing is stored while it waits, so every beat stored before the
  // request is flushed and none after it.
  assign flush_pending_next = flush_request | (flush_pending & ~core_enable);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_pending_next;
    end
  end

  // Storage
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      write_pointer <= '0;
    end else if (advance) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (store) begin
      entries[write_pointer[4:0]] <= {beat_last, beat_user, beat_data};
    end
  end

  // Ready
  // tready is registered, so it is decided a cycle ahead. It is low while the
  // port waits for a raw frame, a frame start is parked or a flush waits, and
  // when this beat and the next could not both be stored. It is also low until
  // the configuration has been sent again after a pixel reset, because the
  // beat count of the next frame restarts from the applied size.
  assign fill_next = write_pointer - read_pointer + {5'd0, advance};
  assign room      = (fill_next <= 6'd30) | ((fill_next == 6'd31) & ~beat_valid_next);

  always_ff @(posedge clk_pix) begin
    if (rst_pix_early) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (mode_next != WAIT) & ~holding_next & ~flush_pending_next & room & ~config_lost;
    end
  end

  assign s_prev_tready = ready_q;
  assign drop_busy     = flush_pending;

  // ==========================================================================
  // Read side (gated clock)
  // ==========================================================================

  assign fifo_empty = (read_pointer == write_pointer);

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      read_pointer <= '0;
    end else if (flush_pending) begin
      read_pointer <= write_pointer;
    end else if (pop & ~fifo_empty) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // Entries ahead of a waiting flush are stale, so they are hidden.
  assign empty     = fifo_empty | flush_pending;
  assign head      = entries[read_pointer[4:0]];
  assign head_data = head[12:0];
  assign head_user = head[13];
  assign head_last = head[14];

endmodule

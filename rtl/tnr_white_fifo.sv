// ============================================================================
// tnr_white_fifo.sv         Filtered-white output FIFO with overflow filler
// ============================================================================

module tnr_white_fifo (
  input  logic        clk_pix,
  input  logic        clk_core,
  input  logic        rst_pix,
  input  logic        rst_pix_early,
  input  logic        core_enable,
  input  logic [11:0] active_width,

  // Engine (clk_core)
  input  logic        word_valid,
  input  logic [12:0] word_data,
  input  logic        word_user,
  input  logic        word_last,
  output logic        filler_owed,
  output logic        overflow,

  // Filtered-white port (clk_pix)
  output logic        m_white_tvalid,
  input  logic        m_white_tready,
  output logic [15:0] m_white_tdata,
  output logic        m_white_tuser,
  output logic        m_white_tlast
);

  localparam int DEPTH       = 32;
  localparam int ENTRY_BITS  = 15;
  localparam int OWED_BITS   = 26;
  localparam int RUN_BITS    = 23;
  localparam int QUEUE_DEPTH = 6;

  // Write side
  logic [5:0]                       write_pointer;
  logic [ENTRY_BITS-1:0]            entries [DEPTH];
  logic [ENTRY_BITS-1:0]            head;
  logic [OWED_BITS-1:0]             owed;
  logic                             owing;
  logic                             owed_is_one;
  logic                             start_owed;
  logic                             start_due;
  logic [RUN_BITS-1:0]              start_offset;
  logic [RUN_BITS-1:0]              run_length;
  logic [11:0]                      column;
  logic [11:0]                      last_column;
  logic [11:0]                      last_column_owed;
  logic                             dropping;

  // Owed frame starts behind the first
  logic [RUN_BITS-1:0]              queue_offset [QUEUE_DEPTH];
  logic                             queue_due [QUEUE_DEPTH];
  logic [11:0]                      queue_last_column [QUEUE_DEPTH];
  logic [2:0]                       queue_read;
  logic [2:0]                       queue_write;
  logic [2:0]                       queue_count;
  logic                             queue_empty;
  logic                             starts_full;

  logic                             full;
  logic                             drop_word;
  logic                             take;
  logic                             filler_write;
  logic                             word_write;
  logic                             owe;
  logic                             written;
  logic                             written_user;
  logic                             written_last;
  logic [12:0]                      written_data;
  logic                             filler_last;
  logic                             start_record;
  logic                             start_pass;
  logic                             start_count;
  logic                             head_record;
  logic                             queue_push;
  logic                             queue_pop;
  logic [OWED_BITS-1:0]             owed_plus;
  logic [OWED_BITS-1:0]             owed_minus;
  logic [RUN_BITS-1:0]              offset_minus;
  logic                             offset_is_one;
  logic                             owed_up;
  logic                             owed_down;
  logic [11:0]                      width_last;

  // Read side
  logic [5:0]                       read_pointer;
  logic                             fifo_empty;
  logic                             out_valid;
  logic                             out_load;
  logic [12:0]                      out_data;
  logic                             out_user;
  logic                             out_last;

  // ==========================================================================
  // Write side (gated clock)
  // ==========================================================================

  assign full = (write_pointer[5] != read_pointer[5]) & (write_pointer[4:0] == read_pointer[4:0]);

  // Frames left out
  // A frame that starts while seven owed starts wait is left out whole, up to
  // the next start that finds room. The limit bounds the owed count and the
  // start queue, since DMA may stall for any time.
  assign queue_empty = (queue_count == 3'd0);
  assign starts_full = start_owed & (queue_count == QUEUE_DEPTH[2:0]);
  assign drop_word   = word_valid & (word_user ? starts_full : dropping);
  assign take        = word_valid & ~drop_word;

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      dropping <= 1'b0;
    end else if (word_valid & word_user) begin
      dropping <= starts_full;
    end
  end

  // Overflow and filler
  // Once a word has found the FIFO full, it and every later word are owed,
  // and filler words take their places in order as space frees. Real words
  // resume only when nothing is owed.
  assign filler_write = owing & ~full;
  assign word_write   = take & ~owing & ~full;
  assign owe          = take & (owing | full);

  // Counter arithmetic
  // Every candidate value and its zero test is formed from the registers
  // alone, and full only selects among them. The select is an AND-OR so that
  // synthesis does not fold the two constants into one adder behind full.
  assign owed_plus     = owed + 1'b1;
  assign owed_minus    = owed - 1'b1;
  assign owed_is_one   = (owed == {{(OWED_BITS-1){1'b0}}, 1'b1});
  assign offset_minus  = start_offset - 1'b1;
  assign offset_is_one = (start_offset == {{(RUN_BITS-1){1'b0}}, 1'b1});
  assign owed_up       = owe & ~filler_write;
  assign owed_down     = filler_write & ~owe;

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      owed <= '0;
    end else if (owed_up | owed_down) begin
      owed <= ({OWED_BITS{owed_up}} & owed_plus) | ({OWED_BITS{owed_down}} & owed_minus);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      owing <= 1'b0;
    end else begin
      owing <= owe | (owing & ~(filler_write & owed_is_one));
    end
  end

  // Frame starts among the owed words
  // Filler takes its tlast from the column count and its tuser from the
  // recorded place of each owed frame start, so no frame height is needed and
  // a frame cut short by a raw error is followed correctly. The first owed
  // start counts down the filler words ahead of it. Each later one is queued
  // with the owed words between it and the start before, and with its width.
  assign start_record = owe & word_user;
  assign start_pass   = filler_write & start_due;
  assign start_count  = filler_write & start_owed & ~start_pass;
  assign head_record  = start_record & (~start_owed | (start_pass & queue_empty));
  assign queue_push   = start_record & ~head_record;
  assign queue_pop    = start_pass & ~queue_empty;

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      start_owed <= 1'b0;
    end else if (start_record | start_pass) begin
      start_owed <= start_record | ~queue_empty;
    end
  end

  // Words owed ahead of the first start, and whether that is none
  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      start_due <= 1'b0;
    end else if (head_record) begin
      start_due <= filler_write ? owed_is_one : ~owing;
    end else if (queue_pop) begin
      start_due <= queue_due[queue_read];
    end else if (start_pass) begin
      start_due <= 1'b0;
    end else if (start_count) begin
      start_due <= offset_is_one;
    end
  end

  // Owed words ahead of the first start all belong to one frame, so they fit
  // in RUN_BITS.
  always_ff @(posedge clk_core) begin
    if (head_record) begin
      start_offset <= filler_write ? owed_minus[RUN_BITS-1:0] : owed[RUN_BITS-1:0];
    end else if (queue_pop) begin
      start_offset <= queue_offset[queue_read];
    end else if (start_count) begin
      start_offset <= offset_minus;
    end
  end

  // Words owed since the last owed start
  always_ff @(posedge clk_core) begin
    if (start_record) begin
      run_length <= '0;
    end else if (owe) begin
      run_length <= run_length + 1'b1;
    end
  end

  // Start queue
  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_offset[queue_write]      <= run_length;
      queue_due[queue_write]         <= (run_length == '0);
      queue_last_column[queue_write] <= width_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      queue_write <= '0;
    end else if (queue_push) begin
      queue_write <= (queue_write == QUEUE_DEPTH[2:0] - 3'd1) ? 3'd0 : queue_write + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      queue_read <= '0;
    end else if (queue_pop) begin
      queue_read <= (queue_read == QUEUE_DEPTH[2:0] - 3'd1) ? 3'd0 : queue_read + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      queue_count <= '0;
    end else if (queue_push & ~queue_pop) begin
      queue_count <= queue_count + 3'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count <= queue_count - 3'd1;
    end
  end

  // Column position of the next word to be written
  assign width_last  = active_width - 12'd1;
  assign filler_last = (column == last_column);

  assign written      = filler_write | word_write;
  assign written_user = filler_write ? start_due : word_user;
  assign written_last = filler_write ? filler_last : word_last;
  assign written_data = filler_write ? 13'd0 : word_data;

  always_ff @(posedge clk_core) begin
    if (written) begin
      if (written_last) begin
        column <= 12'd0;
      end else if (written_user) begin
        column <= 12'd1;
      end else begin
        column <= column + 12'd1;
      end
    end
  end

  // The width of an owed frame is caught with its start, because the
  // applied set may change between frames while filler is still owed.
  always_ff @(posedge clk_core) begin
    if (head_record) begin
      last_column_owed <= width_last;
    end else if (queue_pop) begin
      last_column_owed <= queue_last_column[queue_read];
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_write & word_user) begin
      last_column <= width_last;
    end else if (start_pass) begin
      last_column <= last_column_owed;
    end
  end

  // Storage
  always_ff @(posedge clk_core) begin
    if (rst_pix) begin
      write_pointer <= '0;
    end else if (written) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (written) begin
      entries[write_pointer[4:0]] <= {written_last, written_user, written_data};
    end
  end

  assign filler_owed = owing;
  assign overflow    = (owe | drop_word) & core_enable;

  // ==========================================================================
  // Read side (free clock)
  // ==========================================================================

  assign fifo_empty = (read_pointer == write_pointer);
  assign out_load   = ~fifo_empty & (~out_valid | m_white_tready);
  assign head       = entries[read_pointer[4:0]];

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      read_pointer <= '0;
    end else if (out_load) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix_early) begin
      out_valid <= 1'b0;
    end else if (~out_valid | m_white_tready) begin
      out_valid <= ~fifo_empty;
    end
  end

  // Sidebands are reset so that the port shows no unknown after reset.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      out_user <= 1'b0;
      out_last <= 1'b0;
    end else if (out_load) begin
      out_user <= head[13];
      out_last <= head[14];
    end
  end

  always_ff @(posedge clk_pix) begin
    if (out_load) begin
      out_data <= head[12:0];
    end
  end

  assign m_white_tvalid = out_valid;
  assign m_white_tdata  = {3'b000, out_data};
  assign m_white_tuser  = out_user;
  assign m_white_tlast  = out_last;

endmodule

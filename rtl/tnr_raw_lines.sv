// ============================================================================
// tnr_raw_lines.sv          Four raw line buffers in cascade
// ============================================================================

module tnr_raw_lines (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [11:0]      width,

  // Slot stage
  input  logic             span_valid,
  input  logic             span_first,
  input  logic             slot_valid,
  input  logic [13:0]      slot_column,
  input  logic [11:0]      slot_pixel,

  // Column of rows r, r-1 .. r-4, one cycle after the slot
  output logic [4:0][11:0] column_pixels
);

  localparam int PIXELS    = 21;
  localparam int WORD_BITS = PIXELS * 12;

  // ==========================================================================
  // Word position of the slot column
  // ==========================================================================

  // The span opens either a few columns before column 0 (rows after the
  // first, which follow the line cadence) or at column 0 itself (row 0,
  // which starts on the tuser beat).
  logic signed [13:0] column;
  logic [4:0]         phase_q;
  logic signed [8:0]  word_q;
  logic signed [13:0] remaining_q;
  logic [4:0]         phase_now;
  logic signed [8:0]  word_now;
  logic signed [13:0] remaining_now;
  logic [4:0]         phase_next;
  logic signed [8:0]  word_next;
  logic signed [13:0] remaining_next;
  logic               phase_read_now;
  logic               phase_last_now;
  logic               phase_top_now;
  logic signed [13:0] last_column;

  assign column = $signed(slot_column);

  always_comb begin
    if (span_first) begin
      if (column < 0) begin
        phase_now     = 5'(column + 14'sd21);
        word_now      = -9'sd1;
        remaining_now = $signed({2'b00, width}) + 14'sd21;
      end else begin
        phase_now     = 5'd0;
        word_now      = 9'sd0;
        remaining_now = $signed({2'b00, width});
      end
    end else begin
      phase_now     = phase_q;
      word_now      = word_q;
      remaining_now = remaining_q;
    end
  end

  // Phase tests
  // The schedule tests phase_now against 18, 20 and 31. At a span's first
  // slot phase_now is the column plus 21, so the tests read the column's low
  // bits against 29, 31 and 10 instead, which keeps the adder off the paths
  // from slot_column to the access enables.
  always_comb begin
    if (span_first) begin
      phase_read_now = (column < 0) && column[4:0] == 5'd29;
      phase_last_now = (column < 0) && column[4:0] == 5'd31;
      phase_top_now  = (column < 0) && column[4:0] == 5'd10;
    end else begin
      phase_read_now = phase_q == 5'(PIXELS - 3);
      phase_last_now = phase_q == 5'(PIXELS - 1);
      phase_top_now  = phase_q == 5'd31;
    end
  end

  always_comb begin
    if (phase_last_now) begin
      phase_next     = 5'd0;
      word_next      = word_now + 9'sd1;
      remaining_next = remaining_now - 14'sd21;
    end else begin
      phase_next     = phase_now + 5'd1;
      word_next      = word_now;
      remaining_next = remaining_now;
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      phase_q     <= phase_next;
      word_q      <= word_next;
      remaining_q <= remaining_next;
    end
  end

  // ==========================================================================
  // Access schedule
  // ==========================================================================

  // Every macro reads word k at column 21k-2 and is written at column 21k,
  // R1 to R3 with the word that R0 to R2 returned, R0 with word k-1 of the
  // incoming row. The last, partial word of R0 is written at column W, in
  // the flush columns.
  logic       read_next;
  logic       cascade_next;
  logic       gather_next;
  logic       line_access_q;
  logic       line_write_q;
  logic [7:0] line_address_q;
  logic       gather_access_q;
  logic       gather_write_q;
  logic [7:0] gather_address_q;

  // phase_next is PIXELS - 2 exactly after phase PIXELS - 3, and 0 after the
  // last phase or after 31, where the 5-bit count wraps.
  assign last_column  = $signed({2'b00, width}) - 14'sd1;
  assign read_next    = span_valid && phase_read_now && remaining_next > 14'sd21;
  assign cascade_next = span_valid && (phase_last_now || phase_top_now) && word_next >= 0 && remaining_next > 0;
  assign gather_next  = span_valid && (((phase_last_now || phase_top_now) && word_next >= 9'sd1 && remaining_next > 0)
                                       || column == last_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_access_q   <= 1'b0;
      gather_access_q <= 1'b0;
    end else begin
      line_access_q   <= read_next || cascade_next;
      gather_access_q <= read_next || gather_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next || cascade_next) begin
      line_write_q   <= cascade_next;
      line_address_q <= read_next ? 8'(word_next + 9'sd1) : 8'(word_next);
    end
  end

  always_ff @(posedge clk) begin
    if (read_next || gather_next) begin
      gather_write_q   <= gather_next;
      gather_address_q <= read_next ? 8'(word_next + 9'sd1) : 8'(word_now);
    end
  end

  // ==========================================================================
  // Incoming row
  // ==========================================================================

  logic [PIXELS-1:0][11:0] gather_q;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_gather
    always_ff @(posedge clk) begin
      if (slot_valid && phase_now == 5'(pixel)) begin
        gather_q[pixel] <= slot_pixel;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [3:0][WORD_BITS-1:0] word;
  logic [3:0][255:0]         write_data;

  assign write_data[0] = {4'b0000, gather_q};
  assign write_data[1] = {4'b0000, word[0]};
  assign write_data[2] = {4'b0000, word[1]};
  assign write_data[3] = {4'b0000, word[2]};

  sram_line #(.WORD_BITS(WORD_BITS)) u_raw_line0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .access      (gather_access_q),
    .write       (gather_write_q),
    .address     (gather_address_q),
    .write_data  (write_data[0]),
    .word        (word[0])
  );

  sram_line #(.WORD_BITS(WORD_BITS)) u_raw_line1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .access      (line_access_q),
    .write       (line_write_q),
    .address     (line_address_q),
    .write_data  (write_data[1]),
    .word        (word[1])
  );

  sram_line #(.WORD_BITS(WORD_BITS)) u_raw_line2 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .access      (line_access_q),
    .write       (line_write_q),
    .address     (line_address_q),
    .write_data  (write_data[2]),
    .word        (word[2])
  );

  sram_line #(.WORD_BITS(WORD_BITS)) u_raw_line3 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .access      (line_access_q),
    .write       (line_write_q),
    .address     (line_address_q),
    .write_data  (write_data[3]),
    .word        (word[3])
  );

  // ==========================================================================
  // Pixel select
  // ==========================================================================

  // phase_q is stale only in the first cycle of a span, where the word
  // registers hold nothing of use either.
  always_ff @(posedge clk) begin
    if (slot_valid) begin
      column_pixels[0] <= slot_pixel;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_select
    always_ff @(posedge clk) begin
      if (slot_valid) begin
        column_pixels[line+1] <= word[line][12*phase_q +: 12];
      end
    end
  end

endmodule

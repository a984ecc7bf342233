// Row pointer fetch and the hand-out of rows to free lanes in row order.
module spgemm_row_sequencer
  import spgemm_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // JOB
  input  logic         start,
  input  logic [31:0]  row_first,
  input  logic [31:0]  row_count,

  // POINTER READS
  output logic         read_valid,
  output logic         read_is_m,
  output logic [OFFSET_W-1:0] read_offset,   // pointer beat
  input  logic         read_take,
  input  logic         return_a,
  input  logic         return_m,
  input  logic [511:0] return_data,
  input  logic         return_error,

  // LANES
  input  logic [LANE_COUNT-1:0] lane_free,
  output logic         assign_valid,
  output logic [LANE_W-1:0] assign_lane,
  output logic [31:0]  assign_row,
  output logic [31:0]  assign_m_start,
  output logic [31:0]  assign_m_end,
  output logic [31:0]  assign_a_start,
  output logic [31:0]  assign_a_end,

  // EMPTY ROWS
  output logic         empty_valid,
  output logic [31:0]  empty_row,
  input  logic         empty_ready
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_FIRST  = 2'd1;  // pointers of the first row
  localparam logic [1:0] STATE_NEXT   = 2'd2;  // end pointers of the current row
  localparam logic [1:0] STATE_DECIDE = 2'd3;

  logic [1:0]   state;
  logic [31:0]  row;
  logic [31:0]  rows_left;
  logic [32:0]  index;         // pointer index wanted, 2^32 for the end of row 0xFFFFFFFF
  logic [31:0]  a_prev;
  logic [31:0]  m_prev;
  logic         a_prev_error;
  logic         m_prev_error;
  logic [31:0]  a_next;
  logic [31:0]  m_next;
  logic         a_next_error;
  logic         m_next_error;

  // One-beat pointer caches
  logic         a_cache_valid;
  logic [OFFSET_W-1:0] a_cache_beat;
  logic [511:0] a_cache_data_n;  // complement, to save an inverter a bit
  logic         a_cache_error;
  logic         a_pending;
  logic         m_cache_valid;
  logic [OFFSET_W-1:0] m_cache_beat;
  logic [511:0] m_cache_data_n;
  logic         m_cache_error;
  logic         m_pending;

  logic         a_hit;
  logic         m_hit;
  logic [31:0]  a_word;
  logic [31:0]  m_word;
  logic         fetching;
  logic         both_hit;
  logic         row_empty;
  logic         advance;
  logic [LANE_COUNT-1:0] free_order;
  logic [LANE_COUNT-1:0] free_rotated;
  logic [LANE_W-1:0] pick_order;
  logic         pick_found;
  logic [LANE_W-1:0] rotate;
  logic         a_cache_clk;
  logic         m_cache_clk;

  // CACHE LOOKUP
  assign a_hit = a_cache_valid & (a_cache_beat == index[32:4]);
  assign m_hit = m_cache_valid & (m_cache_beat == index[32:4]);
  assign a_word = ~a_cache_data_n[{index[3:0], 5'd0} +: 32];
  assign m_word = ~m_cache_data_n[{index[3:0], 5'd0} +: 32];
  assign fetching = (state == STATE_FIRST) | (state == STATE_NEXT);
  assign both_hit = fetching & a_hit & m_hit;

  // A miss asks for the beat holding the wanted pointer; A goes first.
  assign read_valid = fetching & ((~a_hit & ~a_pending) | (~m_hit & ~m_pending));
  assign read_is_m = a_hit | a_pending;
  assign read_offset = index[32:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_cache_valid <= 1'b0;
      a_cache_beat <= '0;
      a_cache_error <= 1'b0;
      a_pending <= 1'b0;
      m_cache_valid <= 1'b0;
      m_cache_beat <= '0;
      m_cache_error <= 1'b0;
      m_pending <= 1'b0;
    end else if (start) begin
      a_cache_valid <= 1'b0;
      m_cache_valid <= 1'b0;
    end else begin
      if (read_take && !read_is_m) begin
        a_pending <= 1'b1;
        a_cache_valid <= 1'b0;
        a_cache_beat <= index[32:4];
      end
      if (read_take && read_is_m) begin
        m_pending <= 1'b1;
        m_cache_valid <= 1'b0;
        m_cache_beat <= index[32:4];
      end
      if (return_a) begin
        a_pending <= 1'b0;
        a_cache_valid <= 1'b1;
        a_cache_error <= return_error;
      end
      if (return_m) begin
        m_pending <= 1'b0;
        m_cache_valid <= 1'b1;
        m_cache_error <= return_error;
      end
    end
  end

  // Cached beats hold no reset; the valid bits qualify them. They are kept
  // as the complement, which the R register's flip-flops give directly.
  spgemm_clock_gate u_a_cache_gate (
    .clk         (clk),
    .enable      (return_a),
    .test_enable (scan_en),
    .gated_clk   (a_cache_clk)
  );

  spgemm_clock_gate u_m_cache_gate (
    .clk         (clk),
    .enable      (return_m),
    .test_enable (scan_en),
    .gated_clk   (m_cache_clk)
  );

  always_ff @(posedge a_cache_clk) begin
    a_cache_data_n <= ~return_data;
  end

  always_ff @(posedge m_cache_clk) begin
    m_cache_data_n <= ~return_data;
  end

  // LANE CHOICE
  // Lanes are visited partition by partition, lane 0 of every partition first.
  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_order
    assign free_order[i] = lane_free[(i % 8) * LANES + i / 8];
  end

  assign free_rotated = (free_order >> rotate) | (free_order << (LANE_COUNT - 32'(rotate)));

  always_comb begin
    pick_found = 1'b0;
    pick_order = '0;
    for (int i = LANE_COUNT - 1; i >= 0; i--) begin
      if (free_rotated[i]) begin
        pick_found = 1'b1;
        pick_order = rotate + LANE_W'(i);
      end
    end
  end

  // ROW DECISION
  // A row is empty when either fiber is empty, decreasing or came from an errored beat.
  assign row_empty = a_prev_error | a_next_error | m_prev_error | m_next_error
                   | (a_next <= a_prev) | (m_next <= m_prev);
  assign empty_valid = (state == STATE_DECIDE) & row_empty;
  assign empty_row = row;
  assign assign_valid = (state == STATE_DECIDE) & ~row_empty & pick_found;
  assign assign_lane = (LANES == 1) ? pick_order : LANE_W'({pick_order[2:0], pick_order[LANE_W-1]});
  assign assign_row = row;
  assign assign_m_start = m_prev;
  assign assign_m_end = m_next;
  assign assign_a_start = a_prev;
  assign assign_a_end = a_next;
  assign advance = (empty_valid & empty_ready) | assign_valid;

  // ROW WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row <= 32'd0;
      rows_left <= 32'd0;
      index <= '0;
      a_prev <= 32'd0;
      m_prev <= 32'd0;
      a_prev_error <= 1'b0;
      m_prev_error <= 1'b0;
      a_next <= 32'd0;
      m_next <= 32'd0;
      a_next_error <= 1'b0;
      m_next_error <= 1'b0;
      rotate <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start && row_count != 32'd0) begin
            state <= STATE_FIRST;
            row <= row_first;
            rows_left <= row_count;
            index <= {1'b0, row_first};
          end
        end
        STATE_FIRST: begin
          if (both_hit) begin
            a_prev <= a_word;
            m_prev <= m_word;
            a_prev_error <= a_cache_error;
            m_prev_error <= m_cache_error;
            index <= index + 33'd1;
            state <= STATE_NEXT;
          end
        end
        STATE_NEXT: begin
          if (both_hit) begin
            a_next <= a_word;
            m_next <= m_word;
            a_next_error <= a_cache_error;
            m_next_error <= m_cache_error;
            state <= STATE_DECIDE;
          end
        end
        default: begin
          if (advance) begin
            a_prev <= a_next;
            m_prev <= m_next;
            a_prev_error <= a_next_error;
            m_prev_error <= m_next_error;
            row <= row + 32'd1;
            rows_left <= rows_left - 32'd1;
            index <= index + 33'd1;
            state <= (rows_left == 32'd1) ? STATE_IDLE : STATE_NEXT;
          end
          if (assign_valid) begin
            rotate <= pick_order + LANE_W'(1);
          end
        end
      endcase
    end
  end

endmodule

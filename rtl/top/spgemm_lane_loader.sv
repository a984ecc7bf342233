// Mask tile and A segment read sequence of one lane's row.
module spgemm_lane_loader
  import spgemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ROW ASSIGNMENT
  input  logic        assign_valid,
  input  logic [31:0] assign_m_start,
  input  logic [31:0] assign_m_end,
  input  logic [31:0] row_m_end,      // end of the row being loaded, from the row queue
  input  logic [31:0] assign_a_start,
  input  logic [31:0] assign_a_end,
  output logic        idle,

  // STORE CREDITS
  input  logic        mask_credit_return,
  input  logic        a_credit_return,

  // NEXT BEAT
  output logic        beat_valid,
  output logic        beat_is_a,
  output logic [28:0] beat_offset,    // element index of the beat over 8
  output logic [2:0]  beat_first,
  output logic [2:0]  beat_last,
  output logic        beat_chunk_last,
  output logic [2:0]  beat_kind,
  input  logic        beat_take
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_MASK = 2'd1;
  localparam logic [1:0] PHASE_A    = 2'd2;

  logic [1:0]  phase;
  logic [31:0] cursor;
  logic [8:0]  remaining;      // elements left in the chunk, 1 to 256
  logic [2:0]  kind;
  logic        started;
  logic [31:0] m_next;         // first mask entry of the next tile
  logic [31:0] a_start;
  logic [31:0] a_end;
  logic [1:0]  mask_credit;
  logic [1:0]  a_credit;
  logic        mask_return_q;  // registered again at the spine centre
  logic        a_return_q;

  logic [3:0]  room;
  logic [3:0]  count;
  logic        has_credit;
  logic        spend_mask;
  logic        spend_a;
  logic [31:0] beat_end;

  // Next chunk
  logic        setup;
  logic [1:0]  setup_phase;
  logic [31:0] setup_start;
  logic [31:0] setup_end;
  logic [31:0] setup_length;
  logic        setup_whole;
  logic [31:0] setup_m_next;

  // BEAT
  assign room = 4'd8 - {1'b0, cursor[2:0]};
  assign count = (remaining < {5'd0, room}) ? remaining[3:0] : room;
  assign beat_chunk_last = (remaining <= {5'd0, room});
  assign beat_first = cursor[2:0];
  assign beat_last = cursor[2:0] + count[2:0] - 3'd1;
  assign beat_offset = cursor[31:3];
  assign beat_is_a = (phase == PHASE_A);
  assign beat_kind = kind;
  assign beat_end = cursor + {28'd0, count};
  assign has_credit = beat_is_a ? (a_credit != 2'd0) : (mask_credit != 2'd0);
  assign beat_valid = (phase != PHASE_IDLE) & (started | has_credit);
  assign idle = (phase == PHASE_IDLE);

  assign spend_mask = beat_take & ~started & (phase == PHASE_MASK);
  assign spend_a = beat_take & ~started & (phase == PHASE_A);

  // CHUNK SEQUENCE
  // A tile is its mask chunk followed by every A segment of the row.
  always_comb begin
    setup = 1'b0;
    setup_phase = PHASE_IDLE;
    setup_start = assign_m_start;
    setup_end = assign_m_end;
    setup_m_next = m_next;
    if (assign_valid) begin
      setup = 1'b1;
      setup_phase = PHASE_MASK;
    end else if (beat_take && beat_chunk_last) begin
      setup = 1'b1;
      if (phase == PHASE_MASK) begin
        setup_phase = PHASE_A;
        setup_start = a_start;
        setup_end = a_end;
        setup_m_next = beat_end;
      end else if (beat_end != a_end) begin
        setup_phase = PHASE_A;
        setup_start = beat_end;
        setup_end = a_end;
      end else if (m_next != row_m_end) begin
        setup_phase = PHASE_MASK;
        setup_start = m_next;
        setup_end = row_m_end;
      end else begin
        setup_phase = PHASE_IDLE;
      end
    end
  end

  assign setup_length = setup_end - setup_start;
  assign setup_whole = (setup_length <= 32'd256);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      remaining <= 9'd0;
      kind <= 3'd0;
      started <= 1'b0;
    end else if (setup) begin
      phase <= setup_phase;
      remaining <= setup_whole ? setup_length[8:0] : 9'd256;
      started <= 1'b0;
      if (setup_phase == PHASE_MASK) begin
        kind <= setup_whole ? DN_MASK_LAST : DN_MASK;
      end else begin
        kind <= setup_whole ? DN_A_LAST : DN_A;
      end
    end else if (beat_take) begin
      remaining <= remaining - {5'd0, count};
      started <= 1'b1;
    end
  end

  // Row positions hold no reset; the phase qualifies them.
  always_ff @(posedge clk) begin
    if (assign_valid) begin
      a_start <= assign_a_start;
      a_end <= assign_a_end;
    end
    if (setup) begin
      cursor <= setup_start;
      m_next <= setup_m_next;
    end else if (beat_take) begin
      cursor <= beat_end;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_credit <= 2'(LIST_BUFFERS);
      a_credit <= 2'(LIST_BUFFERS);
      mask_return_q <= 1'b0;
      a_return_q <= 1'b0;
    end else begin
      mask_return_q <= mask_credit_return;
      a_return_q <= a_credit_return;
      mask_credit <= mask_credit - {1'b0, spend_mask} + {1'b0, mask_return_q};
      a_credit <= a_credit - {1'b0, spend_a} + {1'b0, a_return_q};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (mask_credit <= 2'(LIST_BUFFERS));
      assert (a_credit <= 2'(LIST_BUFFERS));
      assert (!(assign_valid && phase != PHASE_IDLE));
      assert (!(beat_take && !beat_valid));
    end
  end

endmodule

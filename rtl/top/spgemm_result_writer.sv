// Result rows packed into full-beat AXI writes, row lengths, and write responses.
module spgemm_result_writer
  import spgemm_pkg::*;
  import spgemm_top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [33:0]        c_elem_base,
  input  logic [33:0]        c_len_base,

  // ROW ASSIGNMENT
  input  logic               assign_valid,
  input  logic [LANE_W-1:0]  assign_lane,
  input  logic [31:0]        assign_row,
  input  logic [31:0]        assign_m_start,
  input  logic [31:0]        assign_m_end,
  output logic [LANE_COUNT-1:0]       row_space,

  // EMPTY ROWS
  input  logic               empty_valid,
  input  logic [31:0]        empty_row,
  output logic               empty_ready,

  // RESULT FLITS
  input  logic [7:0]         result_valid,
  input  logic [7:0][127:0]  result_data,
  input  logic [7:0][1:0]    result_elements,
  input  logic [7:0]         result_lane,
  input  logic [7:0]         result_last_row,
  output logic [7:0]         result_pop,

  // WRITES TO THE AXI SLICE
  output logic               write_valid,
  input  logic               write_ready,
  output logic [33:0]        write_addr,
  output logic [15:0]        write_words,
  output logic [WRITE_BEATS-1:0] write_beat,       // beat that holds the data, one-hot
  output logic [WRITE_BEATS-1:0][511:0] beat_data,
  input  logic               write_done,        // the slice's head write has gone out
  input  logic [WRITE_BEATS-1:0] write_done_beat,
  input  logic               response_valid,
  input  logic [1:0]         response_status,

  // STATUS
  output logic               row_written,
  output logic               idle,
  output logic               write_error,
  output logic [2:0]         write_error_base,
  output logic [OFFSET_W-1:0] write_error_offset
);

  localparam int WRITES      = 16;
  localparam int HOLD_CYCLES = 15;   // an idle open beat waits this long before a waiting lane takes it
  localparam int FREE_W      = $clog2(WRITE_BEATS + 1);

  localparam logic [1:0] WRITE_ELEMENTS = 2'd0;
  localparam logic [1:0] WRITE_STRADDLE = 2'd1;   // second element, past a beat boundary
  localparam logic [1:0] WRITE_LENGTH   = 2'd2;

  // Row queue of each lane: the row receiving results, then the next one
  logic [LANE_COUNT-1:0]       current_valid;
  logic [LANE_COUNT-1:0][31:0] current_row;
  logic [LANE_COUNT-1:0][31:0] current_start;
  logic [LANE_COUNT-1:0][31:0] current_end;
  logic [LANE_COUNT-1:0][31:0] position;
  logic [LANE_COUNT-1:0]       next_valid;

  // Flit in work
  logic                      work_valid;
  logic                      work_empty;      // a length-0 write for an empty row
  logic [LANE_W-1:0]         work_lane;
  logic [127:0]              work_data;
  logic [1:0]                work_elements;
  logic                      work_last_row;
  logic                      empty_held;      // an empty row waits for the work stage
  logic                      empty_take;
  logic [31:0]               empty_held_row;
  logic                      empty_clk;
  logic [1:0]                work_step;
  logic                      work_clk;

  logic [7:0]                offer;
  logic [7:0]                offer_rotated;
  logic [2:0]                offer_next;
  logic                      pick_found;
  logic [2:0]                pick;
  logic                      work_load;
  logic                      work_finish;

  logic [31:0]               pos;
  logic [31:0]               pos_second;
  logic [31:0]               row_end;
  logic                      write_first;
  logic                      write_second;
  logic                      straddle;
  logic [2:0]                need;
  logic [2:0]                need_now;
  logic [1:0]                chosen;
  logic                      emit;
  logic [31:0]               pos_after;
  logic [31:0]               length_row;
  logic                      pop_row;
  logic                      pop_done;        // a lane finished its row in the last cycle
  logic [LANE_W-1:0]         pop_lane;
  logic [7:0]                closing;         // receiver whose last-of-row flit is in work

  logic [63:0]               element_first;
  logic [63:0]               element_second;
  logic [31:0]               length;

  // Beats, each an AXI write that collects a lane's elements while it is open
  logic [WRITE_BEATS-1:0]               beat_valid;
  logic [WRITE_BEATS-1:0]               beat_open;
  logic [WRITE_BEATS-1:0]               beat_sent;        // in the slice, data still on the bus
  logic [WRITE_BEATS-1:0][3:0]          beat_idle;        // cycles open without a new element
  logic [WRITE_BEATS-1:0][1:0]          beat_kind;
  logic [WRITE_BEATS-1:0][LANE_W-1:0]   beat_lane;
  logic [WRITE_BEATS-1:0][OFFSET_W-1:0] beat_offset;
  logic [WRITE_BEATS-1:0][15:0]         beat_words;
  logic [WRITE_BEATS-1:0]               beat_done;
  logic [WRITE_BEATS-1:0]               beat_match;
  logic [WRITE_BEATS-1:0]               beat_free;
  logic [WRITE_BEATS-1:0]               free_first;
  logic [WRITE_BEATS-1:0]               beat_target;
  logic [WRITE_BEATS-1:0]               beat_open_next;
  logic [WRITE_BEATS-1:0]               beat_pending;
  logic [WRITE_BEATS-1:0]               beat_send;
  logic                      step_merge;
  logic                      step_start;
  logic                      step_done;
  logic                      step_close;
  logic [15:0]               step_words;
  logic [2:0]                slot_first;
  logic                      last_slot;
  logic [7:0]                element_load;
  logic [7:0][63:0]          element_data;
  logic [OFFSET_W-1:0]       next_offset;
  logic [7:0]                open_receivers;    // receivers of lanes with an open beat
  logic                      work_has_beat;     // the flit in work has its lane's open beat
  logic [FREE_W-1:0]         free_count;
  logic                      room;              // a beat is free for a new lane
  logic                      waiting;           // a flit or an empty row waits for a beat

  // Output stage
  logic                      out_ready;
  logic                      out_load;
  logic [WRITE_BEATS-1:0]    out_first;
  logic [1:0]                out_kind;
  logic [OFFSET_W-1:0]       out_offset;

  logic [WRITES-1:0][OFFSET_W:0] outstanding_addr;   // length write, beat offset
  logic [3:0]                outstanding_write;
  logic [3:0]                outstanding_read;
  logic [4:0]                outstanding_count;
  logic                      b_handshake;

  // PICK
  // An empty-row length goes ahead of result flits. A receiver's head is
  // stale in the cycle its pop is on the way. A lane's row moves up a cycle
  // after its last flit, so its receiver sits out the pick until then.
  assign closing = (work_valid & ~work_empty & work_last_row) ? (8'd1 << (work_lane >> (LANES - 1))) : 8'd0;

  // A flit of a lane without an open beat is picked only while a beat is
  // free for it, so that it seldom holds the work stage against the open
  // beats' lanes. The pick reads the registered beats and counts the flit
  // in work as taking one, unless its lane has an open beat. A straddle or
  // length step of the flit in work can still take the last free beat, and
  // the picked flit then waits until a beat closes.
  always_comb begin
    open_receivers = '0;
    work_has_beat = 1'b0;
    free_count = '0;
    for (int k = 0; k < WRITE_BEATS; k++) begin
      if (beat_open[k]) begin
        open_receivers = open_receivers | (8'd1 << (beat_lane[k] >> (LANES - 1)));
        work_has_beat = work_has_beat | (~work_empty & (beat_lane[k] == work_lane));
      end
      free_count = free_count + FREE_W'(!beat_valid[k]);
    end
  end

  assign room = (free_count > FREE_W'(work_valid && !work_has_beat));
  assign offer = result_valid & ~result_pop & ~closing & (room ? 8'hFF : open_receivers);
  assign offer_rotated = (offer >> offer_next) | (offer << (4'd8 - {1'b0, offer_next}));

  always_comb begin
    pick_found = 1'b0;
    pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (offer_rotated[i]) begin
        pick_found = 1'b1;
        pick = offer_next + 3'(i);
      end
    end
  end

  assign work_load = ~work_valid | work_finish;
  assign empty_take = empty_held & room;

  // An empty row is held here, so that the sequencer sees a registered ready.
  // Its row number stays until its length has entered a beat.
  assign empty_ready = ~empty_held & ~(work_valid & work_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_held <= 1'b0;
    end else begin
      empty_held <= (empty_held & ~(work_load & empty_take)) | (empty_valid & empty_ready);
    end
  end

  spgemm_clock_gate u_empty_gate (
    .clk         (clk),
    .enable      (empty_valid & empty_ready),
    .test_enable (scan_en),
    .gated_clk   (empty_clk)
  );

  always_ff @(posedge empty_clk) begin
    empty_held_row <= empty_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_empty <= 1'b0;
      work_lane <= '0;
      work_elements <= 2'd0;
      work_last_row <= 1'b0;
      work_step <= 2'd0;
      offer_next <= 3'd0;
      result_pop <= 8'd0;
    end else begin
      result_pop <= 8'd0;
      if (work_load) begin
        work_step <= 2'd0;
        work_valid <= empty_take | pick_found;
        work_empty <= empty_take;
        if (!empty_take && pick_found) begin
          work_lane <= (LANES == 1) ? LANE_W'(pick) : LANE_W'({pick, result_lane[pick]});
          work_elements <= result_elements[pick];
          work_last_row <= result_last_row[pick];
          offer_next <= pick + 3'd1;
          result_pop[pick] <= 1'b1;
        end
      end else if (step_done) begin
        work_step <= chosen + 2'd1;
      end
    end
  end

  // Flit data holds no reset; work_valid qualifies it.
  spgemm_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_data <= result_data[pick];
  end

  // WORK
  // Offsets are clamped at the mask row's end, so a row never writes past its space.
  assign pos = position[work_lane];
  assign pos_second = pos + 32'd1;
  assign row_end = current_end[work_lane];
  assign write_first = ~work_empty & (work_elements != 2'd0) & (pos < row_end);
  assign write_second = ~work_empty & (work_elements == 2'd3) & (pos_second < row_end);
  assign straddle = (pos[2:0] == 3'd7);
  assign pos_after = pos + {31'd0, write_first} + {31'd0, write_second};
  assign length_row = work_empty ? empty_held_row : current_row[work_lane];
  assign element_first = work_elements[0] ? work_data[63:0] : work_data[127:64];
  assign element_second = work_data[127:64];
  assign length = work_empty ? 32'd0 : pos_after - current_start[work_lane];

  // Steps of one flit: its elements, the element past a beat boundary, the row length.
  assign need = {work_empty | work_last_row, write_second & straddle, write_first};
  assign need_now = need & ~((3'd1 << work_step) - 3'd1);
  assign chosen = need_now[0] ? WRITE_ELEMENTS : need_now[1] ? WRITE_STRADDLE : WRITE_LENGTH;
  assign emit = work_valid & (need_now != 3'd0);

  // A flit's elements join their lane's open beat when they fall in it, and
  // any other step takes a free beat. A beat of the flit's lane that the
  // flit does not join closes.
  for (genvar k = 0; k < WRITE_BEATS; k++) begin : g_match
    assign beat_match[k] = beat_valid[k] & beat_open[k] & (beat_kind[k] == WRITE_ELEMENTS)
                         & (beat_lane[k] == work_lane) & (beat_offset[k] == pos[31:3]);
    assign beat_done[k] = write_done & write_done_beat[k];
    assign beat_free[k] = ~beat_valid[k] | beat_done[k];
  end

  assign free_first = beat_free & (~beat_free + WRITE_BEATS'(1));

  assign step_merge = emit & (chosen == WRITE_ELEMENTS) & (beat_match != '0);
  assign step_start = emit & ~step_merge & (beat_free != '0);
  assign step_done = step_merge | step_start;
  assign beat_target = step_merge ? beat_match : step_start ? free_first : '0;

  assign work_finish = work_valid & ((need_now == 3'd0) | (step_done & ((need_now & ~(3'd1 << chosen)) == 3'd0)));
  assign pop_row = work_finish & ~work_empty & work_last_row;

  // A beat closes once its last slot is written or its row ends. While
  // another receiver waits for a beat, an open beat whose lane has sent
  // nothing for HOLD_CYCLES closes as it stands.
  assign waiting = (emit & ~step_done) | (~room & (((result_valid & ~open_receivers) != 8'd0) | empty_held));
  assign slot_first = pos[2:0];
  assign last_slot = (write_second & ~straddle) ? (slot_first == 3'd6) : straddle;
  assign step_close = (chosen == WRITE_ELEMENTS) ? (last_slot | work_last_row) : work_last_row;

  for (genvar k = 0; k < WRITE_BEATS; k++) begin : g_close
    logic lane_in_work;
    logic stale;
    logic timeout;

    assign lane_in_work = work_valid & ~work_empty & (work_lane == beat_lane[k]);
    assign stale = emit & lane_in_work & ~beat_target[k];
    assign timeout = ~lane_in_work & (beat_idle[k] == 4'(HOLD_CYCLES)) & waiting;
    assign beat_open_next[k] = beat_target[k] ? ((chosen != WRITE_LENGTH) & ~step_close)
                             : beat_valid[k] & beat_open[k] & ~stale & ~timeout;
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      element_load[e] = 1'b0;
      element_data[e] = element_second;
      if (chosen == WRITE_ELEMENTS) begin
        if (slot_first == 3'(e)) begin
          element_load[e] = 1'b1;
          element_data[e] = element_first;
        end else if (write_second && !straddle && slot_first + 3'd1 == 3'(e)) begin
          element_load[e] = 1'b1;
        end
      end else if (chosen == WRITE_STRADDLE) begin
        element_load[e] = (e == 0);
      end else begin
        element_load[e] = 1'b1;
        element_data[e] = {2{length}};
      end
    end
  end

  always_comb begin
    step_words = '0;
    case (chosen)
      WRITE_ELEMENTS: begin
        step_words = 16'd3 << {slot_first, 1'b0};
        if (write_second && !straddle) begin
          step_words = step_words | (16'd12 << {slot_first, 1'b0});
        end
      end
      WRITE_STRADDLE: step_words = 16'd3;
      default: step_words = 16'd1 << length_row[3:0];
    endcase
  end

  always_comb begin
    case (chosen)
      WRITE_ELEMENTS: next_offset = pos[31:3];
      WRITE_STRADDLE: next_offset = pos_second[31:3];
      default: next_offset = {1'b0, length_row[31:4]};
    endcase
  end

  // BEAT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_sent <= '0;
      beat_open <= '0;
      beat_idle <= '0;
      row_written <= 1'b0;
    end else begin
      beat_valid <= beat_target | (beat_valid & ~beat_done);
      beat_sent <= (beat_sent | beat_send) & ~beat_done;
      beat_open <= beat_open_next;
      for (int k = 0; k < WRITE_BEATS; k++) begin
        if (beat_target[k] || !beat_open[k]) begin
          beat_idle[k] <= 4'd0;
        end else if (beat_idle[k] != 4'(HOLD_CYCLES)) begin
          beat_idle[k] <= beat_idle[k] + 4'd1;
        end
      end
      row_written <= step_done & (chosen == WRITE_LENGTH);
    end
  end

  // Element slots not written hold stale data under a clear strobe.
  for (genvar k = 0; k < WRITE_BEATS; k++) begin : g_beat
    logic beat_clk;

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_target[k]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_words[k] <= (step_merge ? beat_words[k] : 16'd0) | step_words;
      if (step_start) begin
        beat_kind[k] <= (chosen == WRITE_LENGTH) ? WRITE_LENGTH : WRITE_ELEMENTS;
        beat_lane[k] <= work_lane;
        beat_offset[k] <= next_offset;
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_element
      logic        element_clk;
      logic [63:0] element_q;

      spgemm_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_target[k] & element_load[e]),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
      );

      always_ff @(posedge element_clk) begin
        element_q <= element_data[e];
      end

      assign beat_data[k][64*e +: 64] = element_q;
    end
  end

  // ROW STATE
  // A lane's last-of-row flit moves its next row up in the cycle after it
  // finishes. Row data holds no reset, and each lane's row registers have
  // clock gates in place of load multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_done <= 1'b0;
      pop_lane <= '0;
    end else begin
      pop_done <= pop_row;
      pop_lane <= work_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= '0;
      next_valid <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        logic pop;
        logic fill;
        pop = pop_done && pop_lane == LANE_W'(l);
        fill = assign_valid && assign_lane == LANE_W'(l);
        if (pop) begin
          current_valid[l] <= next_valid[l] | fill;
          next_valid[l] <= 1'b0;
        end else if (fill) begin
          current_valid[l] <= 1'b1;
          next_valid[l] <= current_valid[l];
        end
      end
    end
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_row
    logic        pop;
    logic        fill;
    logic        to_current;
    logic        current_load;
    logic        next_load;
    logic        position_load;
    logic        current_clk;
    logic        next_clk;
    logic        position_clk;
    logic [31:0] row_q;
    logic [31:0] start_q;
    logic [31:0] end_q;
    logic [31:0] position_q;
    logic [31:0] next_row_q;
    logic [31:0] next_start_q;
    logic [31:0] next_end_q;

    assign pop = pop_done & (pop_lane == LANE_W'(l));
    assign fill = assign_valid & (assign_lane == LANE_W'(l));
    // A lane is given a row only while its next row is free, so a fill
    // always writes the next registers, and also the current ones when the
    // lane has no row in work or finishes one in this cycle.
    assign to_current = fill & (pop | ~current_valid[l]);
    assign current_load = to_current | pop;
    assign next_load = fill;
    assign position_load = current_load | (work_finish & ~work_empty & (work_lane == LANE_W'(l)));

    spgemm_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_load),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    spgemm_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    spgemm_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_load),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge current_clk) begin
      row_q <= to_current ? assign_row : next_row_q;
      start_q <= to_current ? assign_m_start : next_start_q;
      end_q <= to_current ? assign_m_end : next_end_q;
    end

    always_ff @(posedge position_clk) begin
      position_q <= to_current ? assign_m_start : pop ? next_start_q : pos_after;
    end

    always_ff @(posedge next_clk) begin
      next_row_q <= assign_row;
      next_start_q <= assign_m_start;
      next_end_q <= assign_m_end;
    end

    assign current_row[l] = row_q;
    assign current_start[l] = start_q;
    assign current_end[l] = end_q;
    assign position[l] = position_q;
  end

  assign row_space = ~next_valid;

  // OUTPUT STAGE
  // A closed beat goes to the slice, lowest first, since writes may complete
  // in any order, and keeps its data until the slice has sent it. A write
  // counts as outstanding from the cycle it enters the slice.
  assign out_ready = write_ready & (outstanding_count < 5'(WRITES));
  assign beat_pending = beat_valid & ~beat_open & ~beat_sent;

  assign out_first = beat_pending & (~beat_pending + WRITE_BEATS'(1));
  assign out_load = (beat_pending != '0) & out_ready;
  assign beat_send = out_load ? out_first : '0;

  always_comb begin
    out_kind = '0;
    out_offset = '0;
    write_words = '0;
    for (int k = 0; k < WRITE_BEATS; k++) begin
      out_kind = out_kind | (beat_kind[k] & {2{out_first[k]}});
      out_offset = out_offset | (beat_offset[k] & {OFFSET_W{out_first[k]}});
      write_words = write_words | (beat_words[k] & {16{out_first[k]}});
    end
  end

  assign write_valid = (beat_pending != '0) & (outstanding_count < 5'(WRITES));
  assign write_addr = ((out_kind == WRITE_LENGTH) ? c_len_base : c_elem_base) + {5'd0, out_offset};
  assign write_beat = out_first;

  // RESPONSES
  // Writes complete in order, so the offset of each outstanding write is kept for the error report.
  assign b_handshake = response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_write <= 4'd0;
      outstanding_read <= 4'd0;
      outstanding_count <= 5'd0;
      write_error <= 1'b0;
      write_error_base <= BASE_C_ELEM;
      write_error_offset <= '0;
    end else begin
      write_error <= 1'b0;
      if (out_load) begin
        outstanding_write <= outstanding_write + 4'd1;
      end
      if (b_handshake && outstanding_count != 5'd0) begin
        outstanding_read <= outstanding_read + 4'd1;
        write_error <= response_status[1];
        write_error_base <= outstanding_addr[outstanding_read][OFFSET_W] ? BASE_C_LEN : BASE_C_ELEM;
        write_error_offset <= outstanding_addr[outstanding_read][OFFSET_W-1:0];
      end
      outstanding_count <= outstanding_count + {4'd0, out_load}
                         - {4'd0, b_handshake & (outstanding_count != 5'd0)};
    end
  end

  for (genvar i = 0; i < WRITES; i++) begin : g_outstanding
    logic              entry_clk;
    logic [OFFSET_W:0] entry;

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load & (outstanding_write == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {out_kind == WRITE_LENGTH, out_offset};
    end

    assign outstanding_addr[i] = entry;
  end

  assign idle = ~empty_held & ~work_valid & (beat_valid == '0) & (outstanding_count == 5'd0);

  // CHECKS
  // From power-up, the synchronizers of both levels may read as released
  // for their first cycles, before the reset at the pins reaches them. The
  // checks start once this level's reset has been seen asserted for three
  // cycles in a row, by which time every register behind it is reset.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed;
  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= rst_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end
  assign checks_armed = reset_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(work_valid && !work_empty && !current_valid[work_lane]));
      assert (!(assign_valid && next_valid[assign_lane]));
      for (int k = 0; k < WRITE_BEATS; k++) begin
        assert (!(step_merge && beat_target[k] && (beat_words[k] & step_words) != 16'd0));
        assert (!(beat_open[k] && beat_kind[k] != WRITE_ELEMENTS));
      end
      assert ($countones(beat_target) <= 1);
      assert ((beat_done & ~beat_sent) == '0);
      assert (LANES == 2 || (result_lane & result_valid) == 8'd0);
    end
  end

endmodule

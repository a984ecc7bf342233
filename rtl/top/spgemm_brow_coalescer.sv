// B-row request intake, fetch table with shared fetches, and B FIFO credits.
module spgemm_brow_coalescer
  import spgemm_pkg::*;
  import spgemm_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [31:0]           b_rows,

  // LANE REQUESTS
  input  logic [7:0]            request_valid,
  input  logic [7:0]            request_lane,
  input  logic [7:0][31:0]      request_row,
  output logic [7:0]            request_pop,

  // B FIFO CREDITS
  input  logic [LANE_COUNT-1:0] credit_return,
  input  logic                  refund_valid,
  input  logic [LANE_COUNT-1:0] refund_lanes,
  input  logic [3:0]            refund_count,

  // POINTER BEATS
  input  logic                  pointer_b,
  input  logic [FETCH_W-1:0]    pointer_fetch,
  input  logic                  pointer_has_lo,
  input  logic                  pointer_has_hi,
  input  logic                  pointer_error,
  input  logic [511:0]          beat_data,

  // POINTER READS
  output logic                  bptr_valid,
  output logic [OFFSET_W-1:0]   bptr_offset,      // pointer beat
  output logic [FETCH_W-1:0]    bptr_fetch,
  output logic                  bptr_has_lo,
  output logic                  bptr_has_hi,
  input  logic                  bptr_take,

  // ELEMENT READS
  output logic                  bdata_valid,
  output logic [28:0]           bdata_beat,       // element index over 8
  output logic [LANE_COUNT-1:0] bdata_lanes,
  output logic [2:0]            bdata_first,
  output logic [2:0]            bdata_last,
  output logic                  bdata_chunk_last,
  output logic                  bdata_empty,
  input  logic                  bdata_take,
  input  logic [LANE_COUNT-1:0] cool_lanes        // lanes whose link may take a beat now
);

  // Fetch table
  logic [FETCHES-1:0]                   fetch_valid;
  logic [FETCHES-1:0][31:0]             fetch_row;
  logic [FETCHES-1:0][LANE_COUNT-1:0]   fetch_lanes;       // destinations still to serve
  logic [FETCHES-1:0][1:0]              fetch_todo;        // pointer reads not yet issued
  logic [FETCHES-1:0]                   fetch_known;       // both pointers returned
  logic [FETCHES-1:0]                   fetch_started;     // a beat has been read
  logic [FETCHES-1:0]                   fetch_lo_error;
  logic [FETCHES-1:0]                   fetch_empty;
  logic [FETCHES-1:0][31:0]             fetch_start;       // first element
  logic [FETCHES-1:0][31:0]             fetch_last;        // last element
  logic [FETCHES-1:0][3:0]              fetch_first_count; // elements in the first beat
  logic [FETCHES-1:0]                   fetch_single;      // one beat only

  // Fetches of each lane in request order
  logic [LANE_COUNT-1:0][B_REQUESTS-1:0][FETCH_W-1:0] lane_queue;
  logic [LANE_COUNT-1:0][2:0]           lane_read;
  logic [LANE_COUNT-1:0][2:0]           lane_write;
  logic [LANE_COUNT-1:0][3:0]           lane_count;
  logic [LANE_COUNT-1:0]                lane_first;        // at the first beat of its fetch
  logic [LANE_COUNT-1:0]                lane_at_last;      // next beat is the last one
  logic [LANE_COUNT-1:0][28:0]          lane_beat;         // next beat after the first
  logic [LANE_COUNT-1:0][8:0]           credit;
  logic [LANE_COUNT-1:0]                credit_return_q;   // registered again at the spine centre

  logic [LANE_COUNT-1:0][FETCH_W-1:0]   head;
  logic [LANE_COUNT-1:0]                head_known;
  logic [LANE_COUNT-1:0]                head_empty;
  logic [LANE_COUNT-1:0][3:0]           need;
  logic [LANE_COUNT-1:0]                ready;
  logic [LANE_COUNT-1:0]                room;

  // Intake
  logic                                 intake_valid;
  logic [LANE_W-1:0]                    intake_lane;
  logic [31:0]                          intake_row;
  logic [2:0]                           intake_next;
  logic [7:0]                           offer;
  logic [7:0]                           offer_rotated;
  logic                                 pick_found;
  logic [2:0]                           pick;
  logic                                 intake_ready;
  logic                                 intake_empty_row;
  logic [FETCHES-1:0]                   match;
  logic                                 join_found;
  logic [FETCH_W-1:0]                   join_slot;
  logic                                 alloc_found;
  logic [FETCH_W-1:0]                   alloc_slot;
  logic                                 place;
  logic [FETCH_W-1:0]                   place_slot;

  // Element beat
  logic                                 leader_valid;
  logic [LANE_W-1:0]                    leader;
  logic [LANE_W-1:0]                    leader_next;
  logic                                 leader_next_valid;
  logic [LANE_W-1:0]                    turn;
  logic [LANE_COUNT-1:0]                same;              // head is the offered fetch
  logic [LANE_COUNT-1:0]                candidate;
  logic [LANE_COUNT-1:0]                ready_rotated;
  logic [FETCH_W-1:0]                   fetch;
  logic                                 at_first;
  logic                                 at_last;
  logic [28:0]                          beat;
  logic [LANE_COUNT-1:0]                served;

  // Taken beat, acted on a cycle after the take
  logic                                 taken;
  logic [FETCH_W-1:0]                   taken_fetch;
  logic [LANE_COUNT-1:0]                taken_lanes;
  logic [28:0]                          taken_beat;
  logic                                 taken_chunk_last;
  logic                                 taken_empty;
  logic                                 retire;

  // Pointer beat
  logic [FETCHES-1:0]                   wants_pointer;
  logic [FETCH_W-1:0]                   pointer_slot;
  logic [3:0]                           pointer_word;
  logic                                 returned;          // pointer words taken from the beat
  logic [FETCH_W-1:0]                   returned_fetch;
  logic                                 returned_has_lo;
  logic                                 returned_has_hi;
  logic                                 returned_error;
  logic                                 words_clk;
  logic [31:0]                          lo_word;
  logic [31:0]                          hi_word;
  logic [31:0]                          lo_value;
  logic                                 lo_error;
  logic [31:0]                          last_value;
  logic [3:0]                           length;    // elements of a one-beat row
  logic                                 bad_pair;
  logic                                 single;

  // LANE STATE
  // A lane's need is the size of its next beat, so it never waits for room
  // that a beat does not use.
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    assign head[l] = lane_queue[l][lane_read[l]];
    assign head_known[l] = (lane_count[l] != 4'd0) & fetch_known[head[l]];
    assign head_empty[l] = fetch_empty[head[l]];
    assign need[l] = lane_first[l] ? fetch_first_count[head[l]]
                   : lane_at_last[l] ? {1'b0, fetch_last[head[l]][2:0]} + 4'd1
                   : 4'd8;
    assign ready[l] = head_known[l] & (head_empty[l] | (credit[l] >= {5'd0, need[l]}));
    assign room[l] = (credit[l] >= 9'd8) & ~(taken & taken_lanes[l]);
  end

  // INTAKE
  // A receiver's head is stale in the cycle its pop is on the way.
  assign offer = request_valid & ~request_pop;
  assign offer_rotated = (offer >> intake_next) | (offer << (4'd8 - {1'b0, intake_next}));

  always_comb begin
    pick_found = 1'b0;
    pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (offer_rotated[i]) begin
        pick_found = 1'b1;
        pick = intake_next + 3'(i);
      end
    end
  end

  assign intake_ready = ~intake_valid | place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_lane <= '0;
      intake_next <= 3'd0;
      request_pop <= 8'd0;
    end else begin
      request_pop <= 8'd0;
      if (intake_ready) begin
        intake_valid <= pick_found;
        if (pick_found) begin
          intake_lane <= (LANES == 1) ? LANE_W'(pick) : LANE_W'({pick, request_lane[pick]});
          intake_next <= pick + 3'd1;
          request_pop[pick] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_ready) begin
      intake_row <= request_row[pick];
    end
  end

  // JOIN OR NEW FETCH
  // A request joins an unstarted fetch of its row when it and every
  // destination have room for a full beat; otherwise it gets its own fetch.
  assign intake_empty_row = (intake_row >= b_rows);

  for (genvar s = 0; s < FETCHES; s++) begin : g_match
    assign match[s] = fetch_valid[s] & ~fetch_started[s] & (fetch_row[s] == intake_row)
                    & ~fetch_lanes[s][intake_lane]
                    & ~(leader_valid & (fetch == FETCH_W'(s))) & ~(taken & (taken_fetch == FETCH_W'(s)))
                    & room[intake_lane] & ((fetch_lanes[s] & ~room) == '0);
  end

  always_comb begin
    join_found = 1'b0;
    join_slot = '0;
    alloc_found = 1'b0;
    alloc_slot = '0;
    for (int s = FETCHES - 1; s >= 0; s--) begin
      if (match[s]) begin
        join_found = 1'b1;
        join_slot = FETCH_W'(s);
      end
      if (!fetch_valid[s]) begin
        alloc_found = 1'b1;
        alloc_slot = FETCH_W'(s);
      end
    end
  end

  assign place = intake_valid & (join_found | alloc_found) & (lane_count[intake_lane] != 4'(B_REQUESTS));
  assign place_slot = join_found ? join_slot : alloc_slot;

  // ELEMENT BEAT
  // A leader lane is chosen a cycle ahead, so the offer to the read arbiter
  // is a register qualified by the leader's cooling, and a take is acted on
  // in the next cycle. The beat goes to
  // every lane that has this fetch at the head of its order, has room and is
  // at the same beat; a lane left behind gets its own read of the beat later.
  // A take changes only the state of the lanes it serves, so the lanes at
  // the offered fetch and the lanes of a take still to be acted on sit out
  // the choice, and a lane that was ready when chosen is still ready when it
  // leads. For the same reason no request joins either fetch meanwhile.
  // Only lanes whose link may take a beat now lead or share a beat, so that
  // no beat returns to a link that is still busy and holds the R register.
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_same
    assign same[l] = (lane_count[l] != 4'd0) & (head[l] == fetch);
  end

  assign candidate = ready & cool_lanes & ~(leader_valid ? same : '0) & ~(taken ? taken_lanes : '0);
  assign ready_rotated = (candidate >> turn) | (candidate << (LANE_COUNT - 32'(turn)));

  always_comb begin
    leader_next_valid = 1'b0;
    leader_next = '0;
    for (int i = LANE_COUNT - 1; i >= 0; i--) begin
      if (ready_rotated[i]) begin
        leader_next_valid = 1'b1;
        leader_next = LANE_W'((32'(turn) + i) % LANE_COUNT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_valid <= 1'b0;
      leader <= '0;
      turn <= '0;
    end else begin
      leader_valid <= leader_next_valid;
      leader <= leader_next;
      if (leader_valid) begin
        turn <= LANE_W'((32'(leader) + 1) % LANE_COUNT);
      end
    end
  end

  assign fetch = head[leader];
  assign at_first = lane_first[leader];
  assign beat = at_first ? fetch_start[fetch][31:3] : lane_beat[leader];
  assign at_last = at_first ? fetch_single[fetch] : lane_at_last[leader];

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_served
    assign served[l] = ready[l] & cool_lanes[l] & (head[l] == fetch)
                     & (fetch_empty[fetch] | ((lane_first[l] == at_first) & (at_first | (lane_beat[l] == beat))));
  end

  assign bdata_valid = leader_valid & cool_lanes[leader];
  assign bdata_beat = beat;
  assign bdata_lanes = served;
  assign bdata_empty = fetch_empty[fetch];
  assign bdata_first = (bdata_empty || !at_first) ? 3'd0 : fetch_start[fetch][2:0];
  assign bdata_last = bdata_empty ? 3'd0 : at_last ? fetch_last[fetch][2:0] : 3'd7;
  assign bdata_chunk_last = bdata_empty | at_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= bdata_take;
    end
  end

  // Taken beat fields hold no reset; taken qualifies them.
  always_ff @(posedge clk) begin
    taken_fetch <= fetch;
    taken_lanes <= served;
    taken_beat <= beat;
    taken_chunk_last <= bdata_chunk_last;
    taken_empty <= bdata_empty;
  end

  assign retire = taken_chunk_last & ((fetch_lanes[taken_fetch] & ~taken_lanes) == '0);

  // POINTER READ
  // B.ptr[k+1] sits in the next beat when k is the last word of its beat.
  for (genvar s = 0; s < FETCHES; s++) begin : g_pointer
    assign wants_pointer[s] = fetch_valid[s] & (fetch_todo[s] != 2'd0);
  end

  always_comb begin
    pointer_slot = '0;
    for (int s = FETCHES - 1; s >= 0; s--) begin
      if (wants_pointer[s]) begin
        pointer_slot = FETCH_W'(s);
      end
    end
  end

  assign bptr_valid = (wants_pointer != '0);
  assign bptr_fetch = pointer_slot;
  assign bptr_has_lo = fetch_todo[pointer_slot][0];
  assign bptr_has_hi = ~fetch_todo[pointer_slot][0] | (fetch_row[pointer_slot][3:0] != 4'hF);
  assign bptr_offset = {1'b0, fetch_row[pointer_slot][31:4]} + {28'd0, ~fetch_todo[pointer_slot][0]};

  // POINTER RETURN
  // Errored or decreasing pointers make the row empty.
  // The two words are taken from the beat in its cycle and checked in the next.
  assign pointer_word = fetch_row[pointer_fetch][3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= pointer_b;
    end
  end

  // Returned words hold no reset; returned qualifies them.
  always_ff @(posedge clk) begin
    returned_fetch <= pointer_fetch;
    returned_has_lo <= pointer_has_lo;
    returned_has_hi <= pointer_has_hi;
    returned_error <= pointer_error;
  end

  spgemm_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (pointer_b),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    lo_word <= beat_data[{pointer_word, 5'd0} +: 32];
    hi_word <= beat_data[{pointer_word + 4'd1, 5'd0} +: 32];
  end

  assign lo_value = returned_has_lo ? lo_word : fetch_start[returned_fetch];
  assign lo_error = returned_has_lo ? returned_error : fetch_lo_error[returned_fetch];
  assign bad_pair = lo_error | returned_error | (hi_word <= lo_value);
  assign last_value = hi_word - 32'd1;
  assign length = hi_word[3:0] - lo_value[3:0];
  assign single = (lo_value[31:3] == last_value[31:3]);

  // FETCH TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_lanes <= '0;
      fetch_todo <= '0;
      fetch_known <= '0;
      fetch_started <= '0;
    end else begin
      if (taken) begin
        fetch_started[taken_fetch] <= 1'b1;
        if (taken_chunk_last) begin
          fetch_lanes[taken_fetch] <= fetch_lanes[taken_fetch] & ~taken_lanes;
        end
        if (retire) begin
          fetch_valid[taken_fetch] <= 1'b0;
        end
      end
      if (bptr_take) begin
        if (fetch_todo[pointer_slot][0]) begin
          fetch_todo[pointer_slot][0] <= 1'b0;
        end else begin
          fetch_todo[pointer_slot][1] <= 1'b0;
        end
      end
      if (returned && returned_has_hi) begin
        fetch_known[returned_fetch] <= 1'b1;
      end
      if (place) begin
        if (join_found) begin
          fetch_lanes[join_slot][intake_lane] <= 1'b1;
        end else begin
          fetch_valid[alloc_slot] <= 1'b1;
          fetch_lanes[alloc_slot] <= LANE_COUNT'(1) << intake_lane;
          fetch_started[alloc_slot] <= 1'b0;
          fetch_todo[alloc_slot] <= intake_empty_row ? 2'b00 : (intake_row[3:0] == 4'hF) ? 2'b11 : 2'b01;
          fetch_known[alloc_slot] <= intake_empty_row;
        end
      end
    end
  end

  // Fetch rows and pointers hold no reset; the valid bits qualify them. The
  // wide fields have clock gates in place of load multiplexers.
  always_ff @(posedge clk) begin
    if (returned) begin
      if (returned_has_hi) begin
        fetch_empty[returned_fetch] <= bad_pair;
      end else begin
        fetch_lo_error[returned_fetch] <= returned_error;
      end
    end
    if (place && !join_found) begin
      fetch_empty[alloc_slot] <= intake_empty_row;
    end
  end

  for (genvar f = 0; f < FETCHES; f++) begin : g_fetch
    logic        row_clk;
    logic        start_clk;
    logic        last_clk;
    logic [31:0] row_q;
    logic [31:0] start_q;
    logic [31:0] last_q;
    logic        single_q;
    logic [3:0]  first_count_q;

    spgemm_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (place & ~join_found & (alloc_slot == FETCH_W'(f))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    spgemm_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (returned & returned_has_lo & (returned_fetch == FETCH_W'(f))),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    spgemm_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (returned & returned_has_hi & (returned_fetch == FETCH_W'(f))),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= intake_row;
    end

    always_ff @(posedge start_clk) begin
      start_q <= lo_word;
    end

    always_ff @(posedge last_clk) begin
      last_q <= last_value;
      single_q <= single;
      first_count_q <= single ? length : 4'd8 - {1'b0, lo_value[2:0]};
    end

    assign fetch_row[f] = row_q;
    assign fetch_start[f] = start_q;
    assign fetch_last[f] = last_q;
    assign fetch_single[f] = single_q;
    assign fetch_first_count[f] = first_count_q;
  end

  // LANE ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read <= '0;
      lane_write <= '0;
      lane_count <= '0;
      lane_first <= '1;
      lane_at_last <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        logic push;
        logic pop;
        push = place && (intake_lane == LANE_W'(l));
        pop = taken && taken_lanes[l] && taken_chunk_last;
        if (push) begin
          lane_write[l] <= lane_write[l] + 3'd1;
        end
        if (pop) begin
          lane_read[l] <= lane_read[l] + 3'd1;
        end
        lane_count[l] <= lane_count[l] + {3'd0, push} - {3'd0, pop};
        if (taken && taken_lanes[l]) begin
          lane_first[l] <= taken_chunk_last;
          lane_at_last[l] <= (taken_beat + 29'd1 == fetch_last[taken_fetch][31:3]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (place && intake_lane == LANE_W'(l)) begin
        lane_queue[l][lane_write[l]] <= place_slot;
      end
    end
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_beat
    logic        beat_clk;
    logic [28:0] beat_q;

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken & taken_lanes[l]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= taken_beat + 29'd1;
    end

    assign lane_beat[l] = beat_q;
  end

  // B FIFO CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        credit[l] <= 9'(B_CREDITS);
      end
    end else begin
      credit_return_q <= credit_return;
      for (int l = 0; l < LANE_COUNT; l++) begin
        credit[l] <= credit[l]
                   - ((taken && taken_lanes[l] && !taken_empty) ? {5'd0, need[l]} : 9'd0)
                   + {8'd0, credit_return_q[l]}
                   + ((refund_valid && refund_lanes[l]) ? {5'd0, refund_count} : 9'd0);
      end
    end
  end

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
      for (int l = 0; l < LANE_COUNT; l++) begin
        assert (credit[l] <= 9'(B_CREDITS));
        assert (lane_count[l] <= 4'(B_REQUESTS));
      end
      assert (!(bdata_take && !bdata_valid));
      assert (!(leader_valid && !ready[leader]));
      assert (!(pointer_b && !fetch_valid[pointer_fetch]));
      assert (!(intake_valid && !place && lane_count[intake_lane] == 4'(B_REQUESTS)));
      assert (LANES == 2 || request_valid == 8'd0 || (request_lane & request_valid) == 8'd0);
    end
  end

endmodule

// Read arbitration, AR issue and the queue of issued reads.
module spgemm_read_issue
  import spgemm_top_pkg::*;
#(
  parameter int QUEUE_DEPTH = 62
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,          // job start, sends the configuration first
  input  logic [5:0][33:0]  read_bases,     // by base code

  // SEQUENCER POINTERS
  input  logic              seq_valid,
  input  logic              seq_is_m,
  input  logic [OFFSET_W-1:0] seq_offset,
  output logic              seq_take,

  // B ROW POINTERS
  input  logic              bptr_valid,
  input  logic [OFFSET_W-1:0] bptr_offset,
  input  logic [FETCH_W-1:0] bptr_fetch,
  input  logic              bptr_has_lo,
  input  logic              bptr_has_hi,
  output logic              bptr_take,

  // B ROW ELEMENTS
  input  logic              bdata_valid,
  input  logic [28:0]       bdata_beat,
  input  logic [LANE_COUNT-1:0] bdata_lanes,
  input  logic [2:0]        bdata_first,
  input  logic [2:0]        bdata_last,
  input  logic              bdata_chunk_last,
  input  logic              bdata_empty,
  output logic              bdata_take,
  output logic [LANE_COUNT-1:0] cool_lanes,   // lanes that may take a beat now

  // MASK AND A ELEMENTS
  input  logic [LANE_COUNT-1:0]       list_valid,
  input  logic [LANE_COUNT-1:0][28:0] list_beat,
  input  logic [LANE_COUNT-1:0][2:0]  list_first,
  input  logic [LANE_COUNT-1:0][2:0]  list_last,
  input  logic [LANE_COUNT-1:0]       list_chunk_last,
  input  logic [LANE_COUNT-1:0][2:0]  list_kind,
  output logic [LANE_COUNT-1:0]       list_take,

  // READ ADDRESSES TO THE AR SLICE
  output logic              ar_push,
  output logic [33:0]       ar_addr,
  input  logic [1:0]        ar_count,

  // ISSUED READS
  input  logic              queue_pop,
  output logic              queue_head_valid,
  output logic [ENTRY_W-1:0] queue_head,
  output logic              queue_next_valid,
  output logic [TYPE_W-1:0] queue_next_type
);

  localparam int QUEUE_TOTAL = QUEUE_DEPTH + 2;
  localparam int AR_DEPTH = 3;
  localparam int CANDIDATES = LANE_COUNT + 1;   // lane loaders, then the B-row fetch
  localparam int GRANT_W = 5;

  // Registered grant
  logic [LANE_COUNT-1:0] grant_list;   // lane loader granted in the last cycle, one-hot
  logic [LANE_COUNT-1:0] grant_list_old;   // and the one before
  logic [LANE_COUNT-1:0] list_offered;     // loader offers, registered at the spine centre
  logic              list_pending;     // its read enters the issue stage in this cycle
  logic [LANE_COUNT-1:0] granted_lanes;   // lanes served by the last grant, for cooling
  logic [7:0]        granted_parts;
  logic [7:0]        granted_both;

  // Loader fields chosen by the registered grant
  logic [2:0]        list_kind_won;
  logic [2:0]        list_first_won;
  logic [2:0]        list_last_won;
  logic              list_chunk_last_won;
  logic [28:0]       list_beat_won;

  // Issue stage
  logic              issue_valid;
  logic              issue_real;       // goes out on AR
  logic [TYPE_W-1:0] issue_type;
  logic [LANE_COUNT-1:0] issue_lanes;
  logic [2:0]        issue_first;
  logic [2:0]        issue_last;
  logic              issue_chunk_last;
  logic [OFFSET_W-1:0] issue_offset;
  logic [33:0]       issue_addr;
  logic [ENTRY_W-1:0] issue_entry;

  logic [6:0]        queue_count;
  logic              queue_room;
  logic              read_room;
  logic [LANE_COUNT-1:0][2:0] lane_wait;
  logic [7:0][2:0]   part_wait;
  logic [LANE_COUNT-1:0] lane_cool;
  logic [7:0]        part_cool;
  logic [CANDIDATES-1:0] data_ok;
  logic [CANDIDATES-1:0] data_cool;
  logic [CANDIDATES-1:0] data_choice;
  logic [CANDIDATES-1:0] data_masked;
  logic [CANDIDATES-1:0] data_grant;
  logic [GRANT_W-1:0] data_last_grant;
  logic [CANDIDATES-1:0] above_last;
  logic              config_pending;
  logic              config_take;
  logic              seq_ok;
  logic              bptr_ok;
  logic              any_data;
  logic [GRANT_W-1:0] grant_index;
  logic [LANE_COUNT-1:0] grant_lanes;

  // ROOM
  // A lane loader's read holds a reservation for one more cycle than the others.
  assign queue_room = ({1'b0, queue_count} + {7'd0, issue_valid} + {7'd0, list_pending}) < 8'(QUEUE_TOTAL);
  assign read_room = queue_room
                   & (({1'b0, ar_count} + {2'd0, issue_valid & issue_real} + {2'd0, list_pending}) < 3'(AR_DEPTH));

  // COOLING
  // A partition waits four cycles between beats and a lane eight, the time
  // its link and its receive buffer take for a beat. The counters start from
  // the registered grant, a cycle late and one lower, and the registered
  // grant itself covers the cycle in between.
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane_cool
    assign lane_cool[l] = (lane_wait[l] == 3'd0) & ~granted_lanes[l];
    assign cool_lanes[l] = lane_cool[l] & part_cool[l/LANES];
  end
  for (genvar p = 0; p < 8; p++) begin : g_part_cool
    assign part_cool[p] = (part_wait[p] == 3'd0) & ~granted_parts[p];
    assign granted_parts[p] = (granted_lanes[p*LANES +: LANES] != '0);
    assign granted_both[p] = (granted_lanes[p*LANES +: LANES] == '1) & (LANES == 2);
  end

  // CANDIDATES
  // The configuration flit of a job goes ahead of every read of that job.
  // The issue stage takes a lane loader's read in the cycle after its grant,
  // and nothing else then.
  assign config_take = config_pending & queue_room & ~list_pending;
  assign seq_ok = seq_valid & read_room & ~config_pending & ~list_pending;
  assign bptr_ok = bptr_valid & read_room & ~config_pending & ~list_pending;
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_list_ok
    assign data_ok[l] = list_offered[l] & ~grant_list[l] & ~grant_list_old[l] & read_room & ~config_pending;
    assign data_cool[l] = cool_lanes[l];
  end
  assign data_ok[LANE_COUNT] = bdata_valid & (bdata_empty ? queue_room : read_room) & ~config_pending & ~list_pending;
  assign data_cool[LANE_COUNT] = 1'b1;   // the coalescer offers beats for cool lanes only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else if (start) begin
      config_pending <= 1'b1;
    end else if (config_take) begin
      config_pending <= 1'b0;
    end
  end

  // ROUND ROBIN
  // A beat for a lane that is still cooling would only hold the R register
  // when it returns, and every beat behind it, so it waits here instead.
  assign data_choice = data_ok & data_cool;
  assign above_last = {CANDIDATES{1'b1}} << ({1'b0, data_last_grant} + 6'd1);
  assign data_masked = ((data_choice & above_last) != '0) ? (data_choice & above_last) : data_choice;

  always_comb begin
    grant_index = '0;
    for (int i = CANDIDATES - 1; i >= 0; i--) begin
      if (data_masked[i]) begin
        grant_index = GRANT_W'(i);
      end
    end
  end

  assign any_data = (data_choice != '0);
  assign seq_take = seq_ok;
  assign bptr_take = bptr_ok & ~seq_ok;
  assign data_grant = (any_data & ~seq_ok & ~bptr_ok) ? (CANDIDATES'(1) << grant_index) : '0;
  assign list_take = grant_list;
  assign bdata_take = data_grant[LANE_COUNT];
  assign grant_lanes = data_grant[LANE_COUNT] ? bdata_lanes : data_grant[LANE_COUNT-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_last_grant <= GRANT_W'(CANDIDATES - 1);
    end else if (data_grant != '0) begin
      data_last_grant <= grant_index;
    end
  end

  // COOLING COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wait <= '0;
      part_wait <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (granted_lanes[l]) begin
          lane_wait[l] <= 3'd6;
        end else if (lane_wait[l] != 3'd0) begin
          lane_wait[l] <= lane_wait[l] - 3'd1;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (granted_both[p]) begin
          part_wait[p] <= 3'd6;
        end else if (granted_parts[p]) begin
          part_wait[p] <= 3'd2;
        end else if (part_wait[p] != 3'd0) begin
          part_wait[p] <= part_wait[p] - 3'd1;
        end
      end
    end
  end

  // REGISTERED GRANT
  // The lane loaders sit along the spine, so their offers and takes are
  // registered at the spine centre. An offer seen here is a cycle old, so
  // a granted loader is held out for the two cycles until its withdrawal
  // shows. A loader keeps its beat for the cycle in which it sees the take,
  // so its fields are chosen then, by the registered grant. The other candidates
  // move on at once and enter the issue stage in the cycle of their grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_offered <= '0;
      grant_list <= '0;
      grant_list_old <= '0;
      granted_lanes <= '0;
    end else begin
      list_offered <= list_valid;
      grant_list <= data_grant[LANE_COUNT-1:0];
      grant_list_old <= grant_list;
      granted_lanes <= grant_lanes;
    end
  end

  assign list_pending = (grant_list != '0);

  always_comb begin
    list_kind_won = '0;
    list_first_won = '0;
    list_last_won = '0;
    list_chunk_last_won = 1'b0;
    list_beat_won = '0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      list_kind_won = list_kind_won | (list_kind[l] & {3{grant_list[l]}});
      list_first_won = list_first_won | (list_first[l] & {3{grant_list[l]}});
      list_last_won = list_last_won | (list_last[l] & {3{grant_list[l]}});
      list_chunk_last_won = list_chunk_last_won | (list_chunk_last[l] & grant_list[l]);
      list_beat_won = list_beat_won | (list_beat[l] & {29{grant_list[l]}});
    end
  end

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= list_pending | config_take | seq_take | bptr_take | bdata_take;
    end
  end

  // Stage fields hold no reset; issue_valid qualifies them.
  always_ff @(posedge clk) begin
    issue_real <= 1'b1;
    issue_first <= 3'd0;
    issue_last <= 3'd0;
    issue_chunk_last <= 1'b0;
    if (list_pending) begin
      issue_type <= READ_LIST | {1'b0, list_kind_won};
      issue_lanes <= grant_list;
      issue_first <= list_first_won;
      issue_last <= list_last_won;
      issue_chunk_last <= list_chunk_last_won;
      issue_offset <= list_beat_won;
    end else if (config_take) begin
      issue_type <= READ_CONFIG;
      issue_real <= 1'b0;
      issue_lanes <= '1;
      issue_chunk_last <= 1'b1;
      issue_offset <= '0;
    end else if (seq_take) begin
      issue_type <= seq_is_m ? READ_PTR_M : READ_PTR_A;
      issue_lanes <= '0;
      issue_offset <= seq_offset;
    end else if (bptr_take) begin
      issue_type <= READ_PTR_B;
      issue_lanes <= LANE_COUNT'({bptr_has_hi, bptr_has_lo, bptr_fetch});
      issue_offset <= bptr_offset;
    end else begin
      issue_type <= bdata_empty ? READ_EMPTY : READ_BROW;
      issue_real <= ~bdata_empty;
      issue_lanes <= bdata_lanes;
      issue_first <= bdata_first;
      issue_last <= bdata_last;
      issue_chunk_last <= bdata_chunk_last;
      issue_offset <= bdata_beat;
    end
  end

  // The job's bases stay still while it runs, so the base is chosen after the stage register.
  assign issue_addr = read_bases[read_base(issue_type)] + {5'd0, issue_offset};

  always_comb begin
    issue_entry = '0;
    issue_entry[ENTRY_OFFSET +: OFFSET_W] = issue_offset;
    issue_entry[ENTRY_TYPE +: TYPE_W] = issue_type;
    issue_entry[ENTRY_LANES +: LANE_COUNT] = issue_lanes;
    issue_entry[ENTRY_FIRST +: 3] = issue_first;
    issue_entry[ENTRY_LAST +: 3] = issue_last;
    issue_entry[ENTRY_CHUNK] = issue_chunk_last;
  end

  // AR SLICE
  assign ar_push = issue_valid & issue_real;
  assign ar_addr = issue_addr;

  // QUEUE OF ISSUED READS
  spgemm_read_queue #(
    .DEPTH    (QUEUE_DEPTH),
    .WIDTH    (ENTRY_W),
    .TYPE_LSB (ENTRY_TYPE),
    .TYPE_W   (TYPE_W)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (issue_valid),
    .push_entry (issue_entry),
    .pop        (queue_pop),
    .head_valid (queue_head_valid),
    .head       (queue_head),
    .next_valid (queue_next_valid),
    .next_type  (queue_next_type),
    .count      (queue_count)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
    end
  end

endmodule

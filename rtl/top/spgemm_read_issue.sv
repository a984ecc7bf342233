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
  input  logic [27:0]       seq_offset,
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
  input  logic [LANE_COUNT-1:0] bdata_sharers,
  output logic              bdata_take,

  // MASK AND A ELEMENTS
  input  logic [LANE_COUNT-1:0]       list_valid,
  input  logic [LANE_COUNT-1:0][28:0] list_beat,
  input  logic [LANE_COUNT-1:0][2:0]  list_first,
  input  logic [LANE_COUNT-1:0][2:0]  list_last,
  input  logic [LANE_COUNT-1:0]       list_chunk_last,
  input  logic [LANE_COUNT-1:0][2:0]  list_kind,
  output logic [LANE_COUNT-1:0]       list_take,

  // AXI READ ADDRESS
  output logic              axi_arvalid,
  output logic [33:0]       axi_araddr,
  input  logic              axi_arready,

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

  // Address FIFO
  logic                ar_valid;
  logic                ar_free;
  logic                ar_load;
  logic                ar_push;
  logic                ar_clk;
  logic [1:0][33:0]    spare_addr;
  logic                spare_write;
  logic                spare_read;
  logic [1:0]          spare_count;
  logic                spare_push;
  logic                spare_pop;
  logic [1:0]          ar_count;

  logic [6:0]        queue_count;
  logic              queue_room;
  logic              read_room;
  logic [LANE_COUNT-1:0][2:0] lane_wait;
  logic [7:0][2:0]   part_wait;
  logic [LANE_COUNT-1:0] lane_cool;
  logic [7:0]        part_cool;
  logic [7:0]        bdata_parts;
  logic [7:0]        grant_parts;
  logic [7:0]        grant_both;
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
  logic [LANE_W-1:0] grant_lane;
  logic [LANE_COUNT-1:0] grant_lanes;

  // ROOM
  assign queue_room = ({1'b0, queue_count} + {7'd0, issue_valid}) < 8'(QUEUE_TOTAL);
  assign read_room = queue_room & (({1'b0, ar_count} + {2'd0, issue_valid & issue_real}) < 3'(AR_DEPTH));

  // COOLING
  // A partition waits four cycles between beats and a lane eight, unless
  // no other destination has a beat to take.
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane_cool
    assign lane_cool[l] = (lane_wait[l] == 3'd0);
  end
  for (genvar p = 0; p < 8; p++) begin : g_part_cool
    assign part_cool[p] = (part_wait[p] == 3'd0);
    assign bdata_parts[p] = (bdata_sharers[p*LANES +: LANES] != '0);
    assign grant_parts[p] = (grant_lanes[p*LANES +: LANES] != '0);
    assign grant_both[p] = (grant_lanes[p*LANES +: LANES] == '1) & (LANES == 2);
  end

  // CANDIDATES
  // The configuration flit of a job goes ahead of every read of that job.
  assign config_take = config_pending & queue_room;
  assign seq_ok = seq_valid & read_room & ~config_pending;
  assign bptr_ok = bptr_valid & read_room & ~config_pending;
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_list_ok
    assign data_ok[l] = list_valid[l] & read_room & ~config_pending;
    assign data_cool[l] = lane_cool[l] & part_cool[l/LANES];
  end
  assign data_ok[LANE_COUNT] = bdata_valid & (bdata_empty ? queue_room : read_room) & ~config_pending;
  assign data_cool[LANE_COUNT] = ((bdata_sharers & ~lane_cool) == '0) & ((bdata_parts & ~part_cool) == 8'd0);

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
  assign data_choice = ((data_ok & data_cool) != '0) ? (data_ok & data_cool) : data_ok;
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

  assign grant_lane = LANE_W'(grant_index);
  assign any_data = (data_choice != '0);
  assign seq_take = seq_ok;
  assign bptr_take = bptr_ok & ~seq_ok;
  assign data_grant = (any_data & ~seq_ok & ~bptr_ok) ? (CANDIDATES'(1) << grant_index) : '0;
  assign list_take = data_grant[LANE_COUNT-1:0];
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
        if (grant_lanes[l]) begin
          lane_wait[l] <= 3'd7;
        end else if (lane_wait[l] != 3'd0) begin
          lane_wait[l] <= lane_wait[l] - 3'd1;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (grant_both[p]) begin
          part_wait[p] <= 3'd7;
        end else if (grant_parts[p]) begin
          part_wait[p] <= 3'd3;
        end else if (part_wait[p] != 3'd0) begin
          part_wait[p] <= part_wait[p] - 3'd1;
        end
      end
    end
  end

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= config_take | seq_take | bptr_take | (data_grant != '0);
    end
  end

  // Stage fields hold no reset; issue_valid qualifies them.
  always_ff @(posedge clk) begin
    issue_real <= 1'b1;
    issue_first <= 3'd0;
    issue_last <= 3'd0;
    issue_chunk_last <= 1'b0;
    if (config_take) begin
      issue_type <= READ_CONFIG;
      issue_real <= 1'b0;
      issue_lanes <= '1;
      issue_chunk_last <= 1'b1;
      issue_offset <= '0;
    end else if (seq_take) begin
      issue_type <= seq_is_m ? READ_PTR_M : READ_PTR_A;
      issue_lanes <= '0;
      issue_offset <= {1'b0, seq_offset};
    end else if (bptr_take) begin
      issue_type <= READ_PTR_B;
      issue_lanes <= LANE_COUNT'({bptr_has_hi, bptr_has_lo, bptr_fetch});
      issue_offset <= bptr_offset;
    end else if (bdata_take) begin
      issue_type <= bdata_empty ? READ_EMPTY : READ_BROW;
      issue_real <= ~bdata_empty;
      issue_lanes <= bdata_lanes;
      issue_first <= bdata_first;
      issue_last <= bdata_last;
      issue_chunk_last <= bdata_chunk_last;
      issue_offset <= bdata_beat;
    end else begin
      issue_type <= READ_LIST | {1'b0, list_kind[grant_lane]};
      issue_lanes <= data_grant[LANE_COUNT-1:0];
      issue_first <= list_first[grant_lane];
      issue_last <= list_last[grant_lane];
      issue_chunk_last <= list_chunk_last[grant_lane];
      issue_offset <= list_beat[grant_lane];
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

  // AR FIFO
  // An output register with two spare entries behind it. Only the register's
  // load and the spare count depend on arready, which comes late from the port.
  assign ar_push = issue_valid & issue_real;
  assign ar_free = ~ar_valid | axi_arready;
  assign ar_load = ar_free & ((spare_count != 2'd0) | ar_push);
  assign spare_push = ar_push & ~(ar_free & (spare_count == 2'd0));
  assign spare_pop = ar_free & (spare_count != 2'd0);
  assign ar_count = {1'b0, ar_valid} + spare_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      spare_write <= 1'b0;
      spare_read <= 1'b0;
      spare_count <= 2'd0;
    end else begin
      ar_valid <= ar_load | (ar_valid & ~axi_arready);
      if (spare_push) begin
        spare_write <= ~spare_write;
      end
      if (spare_pop) begin
        spare_read <= ~spare_read;
      end
      spare_count <= spare_count + {1'b0, spare_push} - {1'b0, spare_pop};
    end
  end

  // The address shown while arvalid is low is the last one sent.
  spgemm_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= (spare_count != 2'd0) ? spare_addr[spare_read] : issue_addr;
  end

  for (genvar i = 0; i < 2; i++) begin : g_spare
    logic        spare_clk;
    logic [33:0] entry;

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_push & (spare_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      entry <= issue_addr;
    end

    assign spare_addr[i] = entry;
  end

  assign axi_arvalid = ar_valid;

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
      assert (!(spare_push && spare_count == 2'd2 && !spare_pop));
    end
  end

endmodule

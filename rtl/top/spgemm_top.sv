// Engine top: memory port, row scheduling, B-row crossbar, links, ring and test clocks.
module spgemm_top
  import spgemm_pkg::*;
  import spgemm_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // AXI WRITE ADDRESS
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI WRITE DATA
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI WRITE RESPONSE
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI READ ADDRESS
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI READ DATA
  input  logic [5:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // RING
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         shift_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         shift_clk_out
);

  // CLOCKS AND RESETS
  logic [3:0]          shift_phase;
  logic                shift_gate_enable;
  logic [3:0]          shift_clk;          // gated shift clocks
  logic                shift_select;
  logic                core_clk;
  logic                core_ring_clk;
  logic                core_rst_n;
  logic                ring_reset_n;
  logic [7:0]          part_clk;
  logic [7:0]          part_ring_clk;

  // RING
  logic [8:0]          ring_valid;
  logic [8:0][1:0]     ring_kind;
  logic [8:0][3:0]     ring_hop;
  logic [8:0][7:0]     ring_addr;
  logic [8:0][31:0]    ring_data;
  logic                reg_req;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;

  // JOB
  logic                start;
  logic [1:0]          semiring;
  logic [31:0]         row_first;
  logic [31:0]         row_count;
  logic [31:0]         b_rows;
  logic [33:0]         a_ptr_base;
  logic [33:0]         a_elem_base;
  logic [33:0]         m_ptr_base;
  logic [33:0]         m_elem_base;
  logic [33:0]         b_ptr_base;
  logic [33:0]         b_elem_base;
  logic [33:0]         c_elem_base;
  logic [33:0]         c_len_base;
  logic                row_written;
  logic                writes_idle;
  logic                read_error;
  logic [2:0]          read_error_base;
  logic [OFFSET_W-1:0] read_error_offset;
  logic                write_error;
  logic [2:0]          write_error_base;
  logic [OFFSET_W-1:0] write_error_offset;
  logic [5:0][33:0]    read_bases;

  // ROW SEQUENCE
  logic                seq_read_valid;
  logic                seq_read_is_m;
  logic [OFFSET_W-1:0] seq_read_offset;
  logic                seq_read_take;
  logic [LANE_COUNT-1:0]       lane_free;
  logic [LANE_COUNT-1:0]       lane_idle;
  logic [LANE_COUNT-1:0]       row_space;
  logic                assign_valid;
  logic [LANE_W-1:0]   assign_lane;
  logic [31:0]         assign_row;
  logic [31:0]         assign_m_start;
  logic [31:0]         assign_m_end;
  logic [31:0]         assign_a_start;
  logic [31:0]         assign_a_end;
  logic                empty_valid;
  logic [31:0]         empty_row;
  logic                empty_ready;

  // LIST READS
  logic [LANE_COUNT-1:0]       list_valid;
  logic [LANE_COUNT-1:0][28:0] list_beat;
  logic [LANE_COUNT-1:0][2:0]  list_first;
  logic [LANE_COUNT-1:0][2:0]  list_last;
  logic [LANE_COUNT-1:0]       list_chunk_last;
  logic [LANE_COUNT-1:0][2:0]  list_kind;
  logic [LANE_COUNT-1:0]       list_take;

  // B ROWS
  logic                bptr_valid;
  logic [OFFSET_W-1:0] bptr_offset;
  logic [FETCH_W-1:0]  bptr_fetch;
  logic                bptr_has_lo;
  logic                bptr_has_hi;
  logic                bptr_take;
  logic                bdata_valid;
  logic [28:0]         bdata_beat;
  logic [LANE_COUNT-1:0] bdata_lanes;
  logic [2:0]          bdata_first;
  logic [2:0]          bdata_last;
  logic                bdata_chunk_last;
  logic                bdata_empty;
  logic [LANE_COUNT-1:0] cool_lanes;
  logic                bdata_take;
  logic [LANE_COUNT-1:0] b_credit_return;
  logic [LANE_COUNT-1:0] mask_credit_return;
  logic [LANE_COUNT-1:0] a_credit_return;
  logic                refund_valid;
  logic [LANE_COUNT-1:0] refund_lanes;
  logic [3:0]          refund_count;

  // ISSUED READS AND THE R REGISTER
  logic [33:0]         araddr_beat;
  logic                ar_push;
  logic [33:0]         ar_addr;
  logic [1:0]          ar_count;
  logic                queue_pop;
  logic                queue_head_valid;
  logic [ENTRY_W-1:0]  queue_head;
  logic                queue_next_valid;
  logic [TYPE_W-1:0]   queue_next_type;
  logic [511:0]        beat_data;
  logic [2:0]          beat_kind;
  logic [LANE_COUNT-1:0] beat_lanes;
  logic [7:0]          beat_slot_valid;
  logic [3:0]          beat_send;
  logic [1:0]          beat_first;
  logic [1:0]          beat_final;
  logic                beat_chunk_last;
  logic [7:0]          beat_go;
  logic [7:0]          transmitter_done;
  logic                pointer_a;
  logic                pointer_m;
  logic                pointer_b;
  logic [FETCH_W-1:0]  pointer_fetch;
  logic                pointer_has_lo;
  logic                pointer_has_hi;
  logic                pointer_error;

  // LINKS
  logic [7:0]          dn_valid;
  logic [7:0][127:0]   dn_data;
  logic [7:0][7:0]     dn_side;
  logic [7:0][7:0]     dn_credit;
  logic [7:0]          up_valid;
  logic [7:0][127:0]   up_data;
  logic [7:0][7:0]     up_side;
  logic [7:0][1:0]     up_credit;
  logic [7:0][3:0]     part_scan_out;      // stitched by the flow

  logic [7:0]          request_valid;
  logic [7:0]          request_lane;
  logic [7:0][31:0]    request_row;
  logic [7:0]          request_pop;
  logic [7:0]          result_valid;
  logic [7:0][127:0]   result_data;
  logic [7:0][1:0]     result_elements;
  logic [7:0]          result_lane;
  logic [7:0]          result_last_row;
  logic [7:0]          result_pop;
  logic [33:0]         awaddr_beat;
  logic                write_valid;
  logic                write_ready;
  logic [33:0]         write_addr;
  logic [WRITE_BEATS-1:0]  write_beat;
  logic [WRITE_BEATS-1:0][511:0] beat_store;
  logic                write_done;
  logic [WRITE_BEATS-1:0]  write_done_beat;
  logic [15:0]         write_words;
  logic                response_valid;
  logic [1:0]          response_status;

  // SHIFT CLOCK DIVIDER
  spgemm_shift_divider u_shift_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .shift_en    (shift_en),
    .phase       (shift_phase),
    .gate_enable (shift_gate_enable)
  );

  spgemm_clock_gate u_shift_gate0 (
    .clk         (shift_phase[0]),
    .enable      (shift_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[0])
  );

  spgemm_clock_gate u_shift_gate1 (
    .clk         (shift_phase[1]),
    .enable      (shift_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[1])
  );

  spgemm_clock_gate u_shift_gate2 (
    .clk         (shift_phase[2]),
    .enable      (shift_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[2])
  );

  spgemm_clock_gate u_shift_gate3 (
    .clk         (shift_phase[3]),
    .enable      (shift_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[3])
  );

  assign shift_clk_out = shift_clk[0];
  assign shift_select = test_mode & scan_en;

  // TOP CLOCKS
  spgemm_clock_mux u_clk_mux_top (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (shift_select),
    .clk_out (core_clk)
  );

  spgemm_clock_mux u_ring_mux_top (
    .clk0    (ring_clk),
    .clk1    (shift_clk[0]),
    .select  (shift_select),
    .clk_out (core_ring_clk)
  );

  spgemm_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n)
  );

  spgemm_reset_sync u_ring_reset_sync (
    .clk         (core_ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // PARTITION CLOCKS
  // Columns 0 to 3 take shift clocks 0 to 3, in both partition rows.
  spgemm_clock_mux u_clk_mux_part0 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (shift_select),
    .clk_out (part_clk[0])
  );

  spgemm_clock_mux u_ring_mux_part0 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[0]),
    .select  (shift_select),
    .clk_out (part_ring_clk[0])
  );

  spgemm_clock_mux u_clk_mux_part1 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (shift_select),
    .clk_out (part_clk[1])
  );

  spgemm_clock_mux u_ring_mux_part1 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[1]),
    .select  (shift_select),
    .clk_out (part_ring_clk[1])
  );

  spgemm_clock_mux u_clk_mux_part2 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (shift_select),
    .clk_out (part_clk[2])
  );

  spgemm_clock_mux u_ring_mux_part2 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[2]),
    .select  (shift_select),
    .clk_out (part_ring_clk[2])
  );

  spgemm_clock_mux u_clk_mux_part3 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (shift_select),
    .clk_out (part_clk[3])
  );

  spgemm_clock_mux u_ring_mux_part3 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[3]),
    .select  (shift_select),
    .clk_out (part_ring_clk[3])
  );

  spgemm_clock_mux u_clk_mux_part4 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (shift_select),
    .clk_out (part_clk[4])
  );

  spgemm_clock_mux u_ring_mux_part4 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[0]),
    .select  (shift_select),
    .clk_out (part_ring_clk[4])
  );

  spgemm_clock_mux u_clk_mux_part5 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (shift_select),
    .clk_out (part_clk[5])
  );

  spgemm_clock_mux u_ring_mux_part5 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[1]),
    .select  (shift_select),
    .clk_out (part_ring_clk[5])
  );

  spgemm_clock_mux u_clk_mux_part6 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (shift_select),
    .clk_out (part_clk[6])
  );

  spgemm_clock_mux u_ring_mux_part6 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[2]),
    .select  (shift_select),
    .clk_out (part_ring_clk[6])
  );

  spgemm_clock_mux u_clk_mux_part7 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (shift_select),
    .clk_out (part_clk[7])
  );

  spgemm_clock_mux u_ring_mux_part7 (
    .clk0    (ring_clk),
    .clk1    (shift_clk[3]),
    .select  (shift_select),
    .clk_out (part_ring_clk[7])
  );

  // TOP STATION
  spgemm_ring_station u_station (
    .ring_clk       (core_ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_kind  (ring_kind[0]),
    .ring_out_hop   (ring_hop[0]),
    .ring_out_addr  (ring_addr[0]),
    .ring_out_data  (ring_data[0]),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  spgemm_job_control u_job (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .start            (start),
    .semiring         (semiring),
    .row_first        (row_first),
    .row_count        (row_count),
    .b_rows           (b_rows),
    .a_ptr_base       (a_ptr_base),
    .a_elem_base      (a_elem_base),
    .m_ptr_base       (m_ptr_base),
    .m_elem_base      (m_elem_base),
    .b_ptr_base       (b_ptr_base),
    .b_elem_base      (b_elem_base),
    .c_elem_base      (c_elem_base),
    .c_len_base       (c_len_base),
    .row_written      (row_written),
    .writes_idle      (writes_idle),
    .read_error         (read_error),
    .read_error_base    (read_error_base),
    .read_error_offset  (read_error_offset),
    .write_error        (write_error),
    .write_error_base   (write_error_base),
    .write_error_offset (write_error_offset)
  );

  assign read_bases[BASE_A_PTR] = a_ptr_base;
  assign read_bases[BASE_M_PTR] = m_ptr_base;
  assign read_bases[BASE_B_PTR] = b_ptr_base;
  assign read_bases[BASE_A_ELEM] = a_elem_base;
  assign read_bases[BASE_M_ELEM] = m_elem_base;
  assign read_bases[BASE_B_ELEM] = b_elem_base;

  // RING OUTPUT REGISTER
  always_ff @(posedge core_ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_kind <= 2'd0;
      ring_out_hop <= 4'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_valid[8];
      ring_out_kind <= ring_kind[8];
      ring_out_hop <= ring_hop[8];
      ring_out_addr <= ring_addr[8];
      ring_out_data <= ring_data[8];
    end
  end

  // ROW SEQUENCER
  assign lane_free = lane_idle & row_space;

  spgemm_row_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .row_first      (row_first),
    .row_count      (row_count),
    .read_valid     (seq_read_valid),
    .read_is_m      (seq_read_is_m),
    .read_offset    (seq_read_offset),
    .read_take      (seq_read_take),
    .return_a       (pointer_a),
    .return_m       (pointer_m),
    .return_data    (beat_data),
    .return_error   (pointer_error),
    .lane_free      (lane_free),
    .assign_valid   (assign_valid),
    .assign_lane    (assign_lane),
    .assign_row     (assign_row),
    .assign_m_start (assign_m_start),
    .assign_m_end   (assign_m_end),
    .assign_a_start (assign_a_start),
    .assign_a_end   (assign_a_end),
    .empty_valid    (empty_valid),
    .empty_row      (empty_row),
    .empty_ready    (empty_ready)
  );

  // LANE LOADERS
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    spgemm_lane_loader u_loader (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .assign_valid       (assign_valid & (assign_lane == LANE_W'(l))),
      .assign_m_start     (assign_m_start),
      .assign_m_end       (assign_m_end),
      .assign_a_start     (assign_a_start),
      .assign_a_end       (assign_a_end),
      .idle               (lane_idle[l]),
      .mask_credit_return (mask_credit_return[l]),
      .a_credit_return    (a_credit_return[l]),
      .beat_valid         (list_valid[l]),
      .beat_offset        (list_beat[l]),
      .beat_first         (list_first[l]),
      .beat_last          (list_last[l]),
      .beat_chunk_last    (list_chunk_last[l]),
      .beat_kind          (list_kind[l]),
      .beat_take          (list_take[l])
    );
  end

  // B-ROW COALESCER
  spgemm_brow_coalescer u_coalescer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .b_rows           (b_rows),
    .request_valid    (request_valid),
    .request_lane     (request_lane),
    .request_row      (request_row),
    .request_pop      (request_pop),
    .credit_return    (b_credit_return),
    .refund_valid     (refund_valid),
    .refund_lanes     (refund_lanes),
    .refund_count     (refund_count),
    .pointer_b        (pointer_b),
    .pointer_fetch    (pointer_fetch),
    .pointer_has_lo   (pointer_has_lo),
    .pointer_has_hi   (pointer_has_hi),
    .pointer_error    (pointer_error),
    .beat_data        (beat_data),
    .bptr_valid       (bptr_valid),
    .bptr_offset      (bptr_offset),
    .bptr_fetch       (bptr_fetch),
    .bptr_has_lo      (bptr_has_lo),
    .bptr_has_hi      (bptr_has_hi),
    .bptr_take        (bptr_take),
    .bdata_valid      (bdata_valid),
    .bdata_beat       (bdata_beat),
    .bdata_lanes      (bdata_lanes),
    .bdata_first      (bdata_first),
    .bdata_last       (bdata_last),
    .bdata_chunk_last (bdata_chunk_last),
    .bdata_empty      (bdata_empty),
    .bdata_take       (bdata_take),
    .cool_lanes       (cool_lanes)
  );

  // READ ISSUE
  spgemm_read_issue u_read_issue (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .read_bases       (read_bases),
    .seq_valid        (seq_read_valid),
    .seq_is_m         (seq_read_is_m),
    .seq_offset       (seq_read_offset),
    .seq_take         (seq_read_take),
    .bptr_valid       (bptr_valid),
    .bptr_offset      (bptr_offset),
    .bptr_fetch       (bptr_fetch),
    .bptr_has_lo      (bptr_has_lo),
    .bptr_has_hi      (bptr_has_hi),
    .bptr_take        (bptr_take),
    .bdata_valid      (bdata_valid),
    .bdata_beat       (bdata_beat),
    .bdata_lanes      (bdata_lanes),
    .bdata_first      (bdata_first),
    .bdata_last       (bdata_last),
    .bdata_chunk_last (bdata_chunk_last),
    .bdata_empty      (bdata_empty),
    .bdata_take       (bdata_take),
    .cool_lanes       (cool_lanes),
    .list_valid       (list_valid),
    .list_beat        (list_beat),
    .list_first       (list_first),
    .list_last        (list_last),
    .list_chunk_last  (list_chunk_last),
    .list_kind        (list_kind),
    .list_take        (list_take),
    .ar_push          (ar_push),
    .ar_addr          (ar_addr),
    .ar_count         (ar_count),
    .queue_pop        (queue_pop),
    .queue_head_valid (queue_head_valid),
    .queue_head       (queue_head),
    .queue_next_valid (queue_next_valid),
    .queue_next_type  (queue_next_type)
  );

  // AXI READ ADDRESS SLICE
  spgemm_axi_ar_slice u_ar_slice (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (ar_push),
    .push_addr   (ar_addr),
    .count       (ar_count),
    .axi_arvalid (axi_arvalid),
    .axi_araddr  (araddr_beat),
    .axi_arready (axi_arready)
  );

  assign axi_arid = 6'd0;
  assign axi_araddr = {araddr_beat, 6'd0};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;

  // R REGISTER
  spgemm_read_return u_read_return (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .semiring         (semiring),
    .axi_rvalid       (axi_rvalid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rid          (axi_rid),
    .axi_rready       (axi_rready),
    .queue_head_valid (queue_head_valid),
    .queue_head       (queue_head),
    .queue_next_valid (queue_next_valid),
    .queue_next_type  (queue_next_type),
    .queue_pop        (queue_pop),
    .beat_data        (beat_data),
    .beat_kind        (beat_kind),
    .beat_lanes       (beat_lanes),
    .beat_slot_valid  (beat_slot_valid),
    .beat_send        (beat_send),
    .beat_first       (beat_first),
    .beat_final       (beat_final),
    .beat_chunk_last  (beat_chunk_last),
    .beat_go          (beat_go),
    .transmitter_done (transmitter_done),
    .pointer_a        (pointer_a),
    .pointer_m        (pointer_m),
    .pointer_b        (pointer_b),
    .pointer_fetch    (pointer_fetch),
    .pointer_has_lo   (pointer_has_lo),
    .pointer_has_hi   (pointer_has_hi),
    .pointer_error    (pointer_error),
    .read_error        (read_error),
    .read_error_base   (read_error_base),
    .read_error_offset (read_error_offset),
    .refund_valid     (refund_valid),
    .refund_lanes     (refund_lanes),
    .refund_count     (refund_count)
  );

  // LINK ENDS, ONE PAIR PER COLUMN
  // The crossbar is the R register fanned out to every transmitter unchanged.
  for (genvar p = 0; p < 8; p++) begin : g_link
    spgemm_dn_transmitter u_dn_transmitter (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .beat_go            (beat_go[p]),
      .beat_data          (beat_data),
      .beat_kind          (beat_kind),
      .beat_lanes         (beat_lanes[p*LANES +: LANES]),
      .beat_slot_valid    (beat_slot_valid),
      .beat_send          (beat_send),
      .beat_first         (beat_first),
      .beat_final         (beat_final),
      .beat_chunk_last    (beat_chunk_last),
      .done               (transmitter_done[p]),
      .dn_valid           (dn_valid[p]),
      .dn_data            (dn_data[p]),
      .dn_side            (dn_side[p]),
      .dn_credit          (dn_credit[p]),
      .b_credit_return    (b_credit_return[p*LANES +: LANES]),
      .mask_credit_return (mask_credit_return[p*LANES +: LANES]),
      .a_credit_return    (a_credit_return[p*LANES +: LANES])
    );

    spgemm_up_receiver u_up_receiver (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .up_valid         (up_valid[p]),
      .up_data          (up_data[p]),
      .up_side          (up_side[p]),
      .up_credit        (up_credit[p]),
      .request_valid    (request_valid[p]),
      .request_lane     (request_lane[p]),
      .request_row      (request_row[p]),
      .request_pop      (request_pop[p]),
      .result_valid     (result_valid[p]),
      .result_data      (result_data[p]),
      .result_elements  (result_elements[p]),
      .result_lane      (result_lane[p]),
      .result_last_row  (result_last_row[p]),
      .result_pop       (result_pop[p])
    );
  end

  // RESULT WRITER
  spgemm_result_writer u_writer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .c_elem_base      (c_elem_base),
    .c_len_base       (c_len_base),
    .assign_valid     (assign_valid),
    .assign_lane      (assign_lane),
    .assign_row       (assign_row),
    .assign_m_start   (assign_m_start),
    .assign_m_end     (assign_m_end),
    .row_space        (row_space),
    .empty_valid      (empty_valid),
    .empty_row        (empty_row),
    .empty_ready      (empty_ready),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_elements  (result_elements),
    .result_lane      (result_lane),
    .result_last_row  (result_last_row),
    .result_pop       (result_pop),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_addr       (write_addr),
    .write_words      (write_words),
    .write_beat       (write_beat),
    .beat_data        (beat_store),
    .write_done       (write_done),
    .write_done_beat  (write_done_beat),
    .response_valid   (response_valid),
    .response_status  (response_status),
    .row_written      (row_written),
    .idle             (writes_idle),
    .write_error        (write_error),
    .write_error_base   (write_error_base),
    .write_error_offset (write_error_offset)
  );

  // AXI WRITE SLICE
  spgemm_axi_write_slice u_write_slice (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_addr      (write_addr),
    .write_words     (write_words),
    .write_beat      (write_beat),
    .beat_data       (beat_store),
    .write_done      (write_done),
    .write_done_beat (write_done_beat),
    .response_valid  (response_valid),
    .response_status (response_status),
    .axi_awvalid     (axi_awvalid),
    .axi_awaddr      (awaddr_beat),
    .axi_awready     (axi_awready),
    .axi_wvalid      (axi_wvalid),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wready      (axi_wready),
    .axi_bvalid      (axi_bvalid),
    .axi_bresp       (axi_bresp),
    .axi_bid         (axi_bid),
    .axi_bready      (axi_bready)
  );

  assign axi_awid = 6'd0;
  assign axi_awaddr = {awaddr_beat, 6'd0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_wlast = 1'b1;

  // PARTITIONS
  spgemm_partition u_part0 (
    .clk            (part_clk[0]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[0]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[0]),
    .dn_data        (dn_data[0]),
    .dn_side        (dn_side[0]),
    .dn_credit      (dn_credit[0]),
    .up_valid       (up_valid[0]),
    .up_data        (up_data[0]),
    .up_side        (up_side[0]),
    .up_credit      (up_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_kind   (ring_kind[0]),
    .ring_in_hop    (ring_hop[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_kind  (ring_kind[1]),
    .ring_out_hop   (ring_hop[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[0])
  );

  spgemm_partition u_part1 (
    .clk            (part_clk[1]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[1]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[1]),
    .dn_data        (dn_data[1]),
    .dn_side        (dn_side[1]),
    .dn_credit      (dn_credit[1]),
    .up_valid       (up_valid[1]),
    .up_data        (up_data[1]),
    .up_side        (up_side[1]),
    .up_credit      (up_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_kind   (ring_kind[1]),
    .ring_in_hop    (ring_hop[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_kind  (ring_kind[2]),
    .ring_out_hop   (ring_hop[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[1])
  );

  spgemm_partition u_part2 (
    .clk            (part_clk[2]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[2]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[2]),
    .dn_data        (dn_data[2]),
    .dn_side        (dn_side[2]),
    .dn_credit      (dn_credit[2]),
    .up_valid       (up_valid[2]),
    .up_data        (up_data[2]),
    .up_side        (up_side[2]),
    .up_credit      (up_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_kind   (ring_kind[2]),
    .ring_in_hop    (ring_hop[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_kind  (ring_kind[3]),
    .ring_out_hop   (ring_hop[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[2])
  );

  spgemm_partition u_part3 (
    .clk            (part_clk[3]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[3]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[3]),
    .dn_data        (dn_data[3]),
    .dn_side        (dn_side[3]),
    .dn_credit      (dn_credit[3]),
    .up_valid       (up_valid[3]),
    .up_data        (up_data[3]),
    .up_side        (up_side[3]),
    .up_credit      (up_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_kind   (ring_kind[3]),
    .ring_in_hop    (ring_hop[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_kind  (ring_kind[4]),
    .ring_out_hop   (ring_hop[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[3])
  );

  spgemm_partition u_part4 (
    .clk            (part_clk[4]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[4]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[4]),
    .dn_data        (dn_data[4]),
    .dn_side        (dn_side[4]),
    .dn_credit      (dn_credit[4]),
    .up_valid       (up_valid[4]),
    .up_data        (up_data[4]),
    .up_side        (up_side[4]),
    .up_credit      (up_credit[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_kind   (ring_kind[4]),
    .ring_in_hop    (ring_hop[4]),
    .ring_in_addr   (ring_addr[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_kind  (ring_kind[5]),
    .ring_out_hop   (ring_hop[5]),
    .ring_out_addr  (ring_addr[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[4])
  );

  spgemm_partition u_part5 (
    .clk            (part_clk[5]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[5]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[5]),
    .dn_data        (dn_data[5]),
    .dn_side        (dn_side[5]),
    .dn_credit      (dn_credit[5]),
    .up_valid       (up_valid[5]),
    .up_data        (up_data[5]),
    .up_side        (up_side[5]),
    .up_credit      (up_credit[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_kind   (ring_kind[5]),
    .ring_in_hop    (ring_hop[5]),
    .ring_in_addr   (ring_addr[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_kind  (ring_kind[6]),
    .ring_out_hop   (ring_hop[6]),
    .ring_out_addr  (ring_addr[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[5])
  );

  spgemm_partition u_part6 (
    .clk            (part_clk[6]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[6]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[6]),
    .dn_data        (dn_data[6]),
    .dn_side        (dn_side[6]),
    .dn_credit      (dn_credit[6]),
    .up_valid       (up_valid[6]),
    .up_data        (up_data[6]),
    .up_side        (up_side[6]),
    .up_credit      (up_credit[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_kind   (ring_kind[6]),
    .ring_in_hop    (ring_hop[6]),
    .ring_in_addr   (ring_addr[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_kind  (ring_kind[7]),
    .ring_out_hop   (ring_hop[7]),
    .ring_out_addr  (ring_addr[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[6])
  );

  spgemm_partition u_part7 (
    .clk            (part_clk[7]),
    .rst_n          (rst_n),
    .ring_clk       (part_ring_clk[7]),
    .ring_rst_n     (ring_rst_n),
    .dn_valid       (dn_valid[7]),
    .dn_data        (dn_data[7]),
    .dn_side        (dn_side[7]),
    .dn_credit      (dn_credit[7]),
    .up_valid       (up_valid[7]),
    .up_data        (up_data[7]),
    .up_side        (up_side[7]),
    .up_credit      (up_credit[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_kind   (ring_kind[7]),
    .ring_in_hop    (ring_hop[7]),
    .ring_in_addr   (ring_addr[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_kind  (ring_kind[8]),
    .ring_out_hop   (ring_hop[8]),
    .ring_out_addr  (ring_addr[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[7])
  );

  // SCAN
  // Chains are stitched by the flow, so the RTL ties the outputs low.
  assign scan_out = 16'd0;

endmodule

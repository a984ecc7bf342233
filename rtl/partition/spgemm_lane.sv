// One lane: A walker, streams, merge, fold pipeline and list writer.
module spgemm_lane #(
  parameter int AW     = 7,
  parameter int CACHE  = 8,
  parameter int PASSES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 my_slot,
  input  logic [1:0]           semiring,

  // RECEIVER STATE
  input  logic [1:0]           mask_ready,
  input  logic [1:0][8:0]      mask_count,
  input  logic [1:0]           mask_row_last,
  input  logic [1:0][3:0][31:0] mask_prefix,
  output logic [1:0]           mask_release,
  input  logic [1:0]           a_ready,
  input  logic [1:0][8:0]      a_count,
  input  logic [1:0]           a_seg_last,
  output logic [1:0]           a_release,
  input  logic [AW:0]          b_wr_ptr,
  output logic [AW:0]          b_rd_ptr,
  input  logic                 end_push,
  input  logic [AW:0]          end_ptr,
  output logic                 b_taken,

  // B FIFO READ
  output logic                 b_ren,
  output logic [AW-1:0]        b_raddr,
  input  logic [63:0]          b_rdata,

  // LIST BUFFERS
  output logic                 m_re,
  output logic                 m_rbuf,
  output logic [6:0]           m_raddr,
  input  logic [1:0][127:0]    mask_rdata,
  output logic                 a_re,
  output logic                 a_rbuf,
  output logic [6:0]           a_raddr,
  input  logic [1:0][127:0]    a_rdata,
  output logic                 w_we,
  output logic                 w_buf,
  output logic [6:0]           w_addr,
  output logic [127:0]         w_wdata,
  output logic                 c_re,
  output logic                 c_rbuf,
  output logic [6:0]           c_raddr,
  input  logic [1:0][127:0]    acc_rdata,

  // UP LINK
  output logic                 req_push,
  output logic [31:0]          req_row,
  input  logic                 req_full,
  output logic                 res_push,
  output logic [131:0]         res_flit,
  input  logic [2:0]           res_count,

  // COUNTERS
  output logic                 step,
  output logic                 row_done
);

  logic        stall;
  logic        advance;

  logic        meta_valid;
  logic [31:0] meta_a_value;
  logic        meta_has_row;
  logic        meta_tile_last;
  logic        meta_pop;

  logic        p_valid;
  logic        p_end;
  logic        p_last;
  logic [31:0] p_col;
  logic [31:0] p_value;
  logic        p_pop;

  logic        m_loaded;
  logic        m_valid;
  logic [31:0] m_col;
  logic        m_fin;
  logic        row_last;
  logic        m_pop;

  logic        c_valid;
  logic [31:0] c_col;
  logic        c_last;
  logic        c_cache;
  logic [3:0]  c_idx;
  logic [31:0] c_value;
  logic        c_fin;
  logic        c_pop;

  logic [2:0]      young_out;
  logic [2:0]      young_par;
  logic [2:0][8:0] young_idx;

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [31:0] op_col;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic        op_c_cache;
  logic [3:0]  op_c_idx;
  logic [8:0]  op_out_idx;
  logic        op_out_par;
  logic        op_pass_end;
  logic        op_final;
  logic        op_row_last;

  logic        col_we;
  logic        col_par;
  logic [3:0]  col_idx;
  logic [31:0] col_data;
  logic        pass_end;
  logic        tile_end;
  logic        list_par;
  logic [8:0]  list_len;
  logic        first_bypass;

  logic        rd1_par;
  logic [3:0]  rd1_idx;
  logic [31:0] rd1_val;
  logic        rd4_par;
  logic [3:0]  rd4_idx;
  logic [31:0] rd4_val;

  logic        r5_valid;
  logic        r5_out;
  logic [31:0] r5_col;
  logic [31:0] r5_value;
  logic [8:0]  r5_idx;
  logic        r5_par;
  logic        r5_pass_end;
  logic        r5_final;
  logic        r5_row_last;

  logic        val_we;
  logic        val_par;
  logic [3:0]  val_idx;
  logic [31:0] val_data;
  logic [1:0]  write_busy;
  logic [1:0][7:0] written_words;

  // The lane holds while the result queue cannot take what the pipeline carries
  assign stall = (res_count >= 3'd3);
  assign advance = !stall;

  spgemm_walker #(.PASSES(PASSES)) u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .my_slot        (my_slot),
    .a_ready        (a_ready),
    .a_count        (a_count),
    .a_seg_last     (a_seg_last),
    .a_release      (a_release),
    .a_re           (a_re),
    .a_rbuf         (a_rbuf),
    .a_raddr        (a_raddr),
    .a_rdata0       (a_rdata[0]),
    .a_rdata1       (a_rdata[1]),
    .req_push       (req_push),
    .req_row        (req_row),
    .req_full       (req_full),
    .meta_valid     (meta_valid),
    .meta_a_value   (meta_a_value),
    .meta_has_row   (meta_has_row),
    .meta_tile_last (meta_tile_last),
    .meta_pop       (meta_pop)
  );

  spgemm_product_stream #(.AW(AW), .PASSES(PASSES)) u_products (
    .clk      (clk),
    .rst_n    (rst_n),
    .end_push (end_push),
    .end_ptr  (end_ptr),
    .b_wr_ptr (b_wr_ptr),
    .b_rd_ptr (b_rd_ptr),
    .b_ren    (b_ren),
    .b_raddr  (b_raddr),
    .b_rdata  (b_rdata),
    .b_taken  (b_taken),
    .p_valid  (p_valid),
    .p_end    (p_end),
    .p_last   (p_last),
    .p_col    (p_col),
    .p_value  (p_value),
    .p_pop    (p_pop)
  );

  spgemm_mask_stream u_mask (
    .clk           (clk),
    .rst_n         (rst_n),
    .my_slot       (my_slot),
    .mask_ready    (mask_ready),
    .mask_count    (mask_count),
    .mask_row_last (mask_row_last),
    .mask_prefix   (mask_prefix),
    .mask_release  (mask_release),
    .m_re          (m_re),
    .m_rbuf        (m_rbuf),
    .m_raddr       (m_raddr),
    .m_rdata0      (mask_rdata[0]),
    .m_rdata1      (mask_rdata[1]),
    .pass_end      (pass_end),
    .tile_end      (tile_end),
    .tile_last     (meta_tile_last),
    .m_pop         (m_pop),
    .m_loaded      (m_loaded),
    .m_valid       (m_valid),
    .m_col         (m_col),
    .m_fin         (m_fin),
    .row_last      (row_last)
  );

  spgemm_acc_stream #(.CACHE(CACHE)) u_acc (
    .clk           (clk),
    .rst_n         (rst_n),
    .my_slot       (my_slot),
    .col_we        (col_we),
    .col_par       (col_par),
    .col_idx       (col_idx),
    .col_data      (col_data),
    .pass_end      (pass_end),
    .tile_end      (tile_end),
    .list_par      (list_par),
    .list_len      (list_len),
    .first_bypass  (first_bypass),
    .first_col     (col_data),
    .val_we        (val_we),
    .val_par       (val_par),
    .val_idx       (val_idx),
    .val_data      (val_data),
    .rd1_par       (rd1_par),
    .rd1_idx       (rd1_idx),
    .rd1_val       (rd1_val),
    .rd4_par       (rd4_par),
    .rd4_idx       (rd4_idx),
    .rd4_val       (rd4_val),
    .c_re          (c_re),
    .c_rbuf        (c_rbuf),
    .c_raddr       (c_raddr),
    .c_rdata0      (acc_rdata[0]),
    .c_rdata1      (acc_rdata[1]),
    .write_busy    (write_busy),
    .written_words (written_words),
    .c_pop         (c_pop),
    .c_valid       (c_valid),
    .c_col         (c_col),
    .c_last        (c_last),
    .c_cache       (c_cache),
    .c_idx         (c_idx),
    .c_value       (c_value),
    .c_fin         (c_fin)
  );

  spgemm_merge #(.CACHE(CACHE)) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall          (stall),
    .meta_valid     (meta_valid),
    .meta_a_value   (meta_a_value),
    .meta_has_row   (meta_has_row),
    .meta_tile_last (meta_tile_last),
    .meta_pop       (meta_pop),
    .p_valid        (p_valid),
    .p_end          (p_end),
    .p_last         (p_last),
    .p_col          (p_col),
    .p_value        (p_value),
    .p_pop          (p_pop),
    .m_loaded       (m_loaded),
    .m_valid        (m_valid),
    .m_col          (m_col),
    .m_fin          (m_fin),
    .row_last       (row_last),
    .m_pop          (m_pop),
    .c_valid        (c_valid),
    .c_col          (c_col),
    .c_last         (c_last),
    .c_cache        (c_cache),
    .c_idx          (c_idx),
    .c_value        (c_value),
    .c_fin          (c_fin),
    .c_pop          (c_pop),
    .young_out      (young_out),
    .young_par      (young_par),
    .young_idx      (young_idx),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_col         (op_col),
    .op_a           (op_a),
    .op_b           (op_b),
    .op_c           (op_c),
    .op_c_cache     (op_c_cache),
    .op_c_idx       (op_c_idx),
    .op_out_idx     (op_out_idx),
    .op_out_par     (op_out_par),
    .op_pass_end    (op_pass_end),
    .op_final       (op_final),
    .op_row_last    (op_row_last),
    .col_we         (col_we),
    .col_par        (col_par),
    .col_idx        (col_idx),
    .col_data       (col_data),
    .pass_end       (pass_end),
    .tile_end       (tile_end),
    .list_par       (list_par),
    .list_len       (list_len),
    .first_bypass   (first_bypass),
    .step           (step),
    .row_done       (row_done)
  );

  spgemm_fold u_fold (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .semiring    (semiring),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_col      (op_col),
    .op_a        (op_a),
    .op_b        (op_b),
    .op_c        (op_c),
    .op_c_cache  (op_c_cache),
    .op_c_idx    (op_c_idx),
    .op_out_idx  (op_out_idx),
    .op_out_par  (op_out_par),
    .op_pass_end (op_pass_end),
    .op_final    (op_final),
    .op_row_last (op_row_last),
    .rd1_par     (rd1_par),
    .rd1_idx     (rd1_idx),
    .rd1_val     (rd1_val),
    .rd4_par     (rd4_par),
    .rd4_idx     (rd4_idx),
    .rd4_val     (rd4_val),
    .young_out   (young_out),
    .young_par   (young_par),
    .young_idx   (young_idx),
    .r5_valid    (r5_valid),
    .r5_out      (r5_out),
    .r5_col      (r5_col),
    .r5_value    (r5_value),
    .r5_idx      (r5_idx),
    .r5_par      (r5_par),
    .r5_pass_end (r5_pass_end),
    .r5_final    (r5_final),
    .r5_row_last (r5_row_last)
  );

  // The list that starts next has the other parity, and its word count restarts
  spgemm_acc_writer #(.CACHE(CACHE)) u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .my_slot       (my_slot),
    .advance       (advance),
    .r5_valid      (r5_valid),
    .r5_out        (r5_out),
    .r5_col        (r5_col),
    .r5_value      (r5_value),
    .r5_idx        (r5_idx),
    .r5_par        (r5_par),
    .r5_pass_end   (r5_pass_end),
    .r5_final      (r5_final),
    .r5_row_last   (r5_row_last),
    .list_start    (pass_end),
    .list_par      (!list_par),
    .val_we        (val_we),
    .val_par       (val_par),
    .val_idx       (val_idx),
    .val_data      (val_data),
    .w_we          (w_we),
    .w_buf         (w_buf),
    .w_addr        (w_addr),
    .w_wdata       (w_wdata),
    .write_busy    (write_busy),
    .written_words (written_words),
    .res_push      (res_push),
    .res_flit      (res_flit)
  );

endmodule

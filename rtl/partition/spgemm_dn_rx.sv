// Down link receiver: pin-edge register, lane receive buffers and credit returns.
module spgemm_dn_rx #(
  parameter int LANES = 2,
  parameter int AW    = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            my_slot,

  // LINK
  input  logic                        dn_valid,
  input  logic [127:0]                dn_data,
  input  logic [7:0]                  dn_side,
  output logic [7:0]                  dn_credit,

  // CREDIT EVENTS FROM THE LANES
  input  logic [LANES-1:0]            b_taken,
  input  logic [LANES-1:0][1:0]       mask_release,
  input  logic [LANES-1:0][1:0]       a_release,

  // B FIFOS
  output logic [LANES-1:0]            b_wen,
  output logic [LANES-1:0][AW-1:0]    b_waddr,
  output logic [LANES-1:0][63:0]      b_wdata,
  output logic [LANES-1:0][AW:0]      b_wr_ptr,
  input  logic [LANES-1:0][AW:0]      b_rd_ptr,
  output logic [LANES-1:0]            end_push,
  output logic [LANES-1:0][AW:0]      end_ptr,

  // LIST BUFFER WRITES
  output logic [LANES-1:0]            list_we,
  output logic [LANES-1:0]            list_a,
  output logic [LANES-1:0]            list_buf,
  output logic [LANES-1:0][6:0]       list_addr,
  output logic [LANES-1:0][127:0]     list_wdata,

  // BUFFER STATE
  output logic [LANES-1:0][1:0]       mask_ready,
  output logic [LANES-1:0][1:0][8:0]  mask_count,
  output logic [LANES-1:0][1:0]       mask_row_last,
  output logic [LANES-1:0][1:0][3:0][31:0] mask_prefix,
  output logic [LANES-1:0][1:0]       a_ready,
  output logic [LANES-1:0][1:0][8:0]  a_count,
  output logic [LANES-1:0][1:0]       a_seg_last,
  output logic [LANES-1:0][1:0]       semiring
);

  import spgemm_pkg::*;

  logic         in_valid;
  logic [127:0] in_data;
  logic [7:0]   in_side;
  logic [LANES-1:0] credit_flit;
  logic [7:0]   credit_next;

  // PIN-EDGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_side <= '0;
    end else begin
      in_valid <= dn_valid;
      in_side <= dn_side;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dn_data;
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic for_lane;

    if (LANES == 1) begin : g_single
      assign for_lane = in_valid;
    end else begin : g_dual
      assign for_lane = in_valid && (in_side[DN_SIDE_LANE] == 1'(l));
    end

    spgemm_rx_lane #(.AW(AW)) u_rx (
      .clk             (clk),
      .rst_n           (rst_n),
      .my_slot         (my_slot[l]),
      .flit_valid      (for_lane),
      .flit_data       (in_data),
      .flit_kind       (in_side[DN_SIDE_KIND +: 3]),
      .flit_elem_valid (in_side[DN_SIDE_VALID +: 2]),
      .flit_last       (in_side[DN_SIDE_LAST]),
      .credit_flit     (credit_flit[l]),
      .b_wen           (b_wen[l]),
      .b_waddr         (b_waddr[l]),
      .b_wdata         (b_wdata[l]),
      .b_wr_ptr        (b_wr_ptr[l]),
      .b_rd_ptr        (b_rd_ptr[l]),
      .end_push        (end_push[l]),
      .end_ptr         (end_ptr[l]),
      .list_we         (list_we[l]),
      .list_a          (list_a[l]),
      .list_buf        (list_buf[l]),
      .list_addr       (list_addr[l]),
      .list_wdata      (list_wdata[l]),
      .mask_ready      (mask_ready[l]),
      .mask_count      (mask_count[l]),
      .mask_row_last   (mask_row_last[l]),
      .mask_prefix     (mask_prefix[l]),
      .mask_release    (mask_release[l]),
      .a_ready         (a_ready[l]),
      .a_count         (a_count[l]),
      .a_seg_last      (a_seg_last[l]),
      .a_release       (a_release[l]),
      .semiring        (semiring[l])
    );
  end

  // CREDIT RETURNS
  always_comb begin
    credit_next = '0;
    for (int l = 0; l < LANES; l++) begin
      credit_next[4*l + CREDIT_RX] = credit_flit[l];
      credit_next[4*l + CREDIT_B] = b_taken[l];
      credit_next[4*l + CREDIT_MASK] = |mask_release[l];
      credit_next[4*l + CREDIT_A] = |a_release[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_credit <= '0;
    end else begin
      dn_credit <= credit_next;
    end
  end

endmodule

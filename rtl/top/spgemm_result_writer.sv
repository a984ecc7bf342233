// Result rows into single-beat AXI writes, row lengths, and write responses.
module spgemm_result_writer
  import spgemm_pkg::*;
  import spgemm_top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [33:0]        c_elem_base,
  input  logic [33:0]        c_len_base,

  // ROW ASSIGNMENT
  input  logic               assign_valid,
  input  logic [LANE_W-1:0]  assign_lane,
  input  logic [31:0]        assign_row,
  input  logic [31:0]        assign_m_start,
  input  logic [31:0]        assign_m_end,
  output logic [LANE_COUNT-1:0]       row_space,
  output logic [LANE_COUNT-1:0][31:0] loading_end,   // mask end of each lane's youngest row

  // EMPTY ROWS
  input  logic               empty_valid,
  input  logic [31:0]        empty_row,
  output logic               empty_ready,

  // RESULT FLITS
  input  logic [7:0]         result_valid,
  input  logic [7:0][127:0]  result_data,
  input  logic [7:0][1:0]    result_elements,
  input  logic [7:0]         result_lane,
  input  logic [7:0]         result_last_tile,
  input  logic [7:0]         result_last_row,
  output logic [7:0]         result_pop,

  // AXI WRITE
  output logic               axi_awvalid,
  output logic [33:0]        axi_awaddr,
  input  logic               axi_awready,
  output logic               axi_wvalid,
  output logic [511:0]       axi_wdata,
  output logic [63:0]        axi_wstrb,
  input  logic               axi_wready,
  input  logic               axi_bvalid,
  input  logic [1:0]         axi_bresp,
  input  logic [5:0]         axi_bid,
  output logic               axi_bready,

  // STATUS
  output logic               row_written,
  output logic               idle,
  output logic               write_error,
  output logic [33:0]        write_error_addr
);

  localparam int WRITES = 16;

  // Row queue of each lane: the row receiving results, then the next one
  logic [LANE_COUNT-1:0]       current_valid;
  logic [LANE_COUNT-1:0][31:0] current_row;
  logic [LANE_COUNT-1:0][31:0] current_start;
  logic [LANE_COUNT-1:0][31:0] current_end;
  logic [LANE_COUNT-1:0][31:0] position;
  logic [LANE_COUNT-1:0]       next_valid;
  logic [LANE_COUNT-1:0][31:0] next_row;
  logic [LANE_COUNT-1:0][31:0] next_start;
  logic [LANE_COUNT-1:0][31:0] next_end;

  // Flit in work
  logic                      work_valid;
  logic                      work_empty;      // a length-0 write for an empty row
  logic [LANE_W-1:0]         work_lane;
  logic [127:0]              work_data;
  logic [1:0]                work_elements;
  logic                      work_last_row;
  logic [31:0]               work_row;
  logic [1:0]                work_step;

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
  logic [63:0]               element_first;
  logic [63:0]               element_second;
  logic                      write_first;
  logic                      write_second;
  logic                      straddle;
  logic [2:0]                need;
  logic [2:0]                need_now;
  logic [1:0]                chosen;
  logic                      emit;
  logic [31:0]               pos_after;
  logic [31:0]               length;
  logic [31:0]               length_row;
  logic [33:0]               write_addr;
  logic [127:0]              write_data;
  logic [63:0]               write_strb;
  logic [2:0]                slot;
  logic                      pop_row;

  // Output stages
  logic                      aw_valid;
  logic [127:0]              aw_data;
  logic [63:0]               aw_strb;
  logic [1:0]                w_valid;
  logic [1:0][127:0]         w_data;
  logic [1:0][63:0]          w_strb;
  logic [1:0]                w_count;
  logic [1:0]                w_count_next;
  logic                      aw_handshake;
  logic                      w_handshake;
  logic                      out_load;
  logic [33:0]               outstanding_addr [WRITES];
  logic [3:0]                outstanding_write;
  logic [3:0]                outstanding_read;
  logic [4:0]                outstanding_count;
  logic                      b_handshake;

  // PICK
  // An empty-row length goes ahead of result flits. A receiver's head is
  // stale in the cycle its pop is on the way.
  assign offer = result_valid & ~result_pop;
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
  assign empty_ready = work_load;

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
        work_valid <= empty_valid | pick_found;
        work_empty <= empty_valid;
        if (!empty_valid && pick_found) begin
          work_lane <= (LANES == 1) ? LANE_W'(pick) : LANE_W'({pick, result_lane[pick]});
          work_elements <= result_elements[pick];
          work_last_row <= result_last_row[pick];
          offer_next <= pick + 3'd1;
          result_pop[pick] <= 1'b1;
        end
      end else if (emit && out_load) begin
        work_step <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (work_load) begin
      work_row <= empty_row;
      work_data <= result_data[pick];
    end
  end

  // ELEMENT PLACEMENT
  // Offsets are clamped at the mask row's end, so a row never writes past its space.
  assign pos = position[work_lane];
  assign pos_second = pos + 32'd1;
  assign row_end = current_end[work_lane];
  assign element_first = work_elements[0] ? work_data[63:0] : work_data[127:64];
  assign element_second = work_data[127:64];
  assign write_first = ~work_empty & (work_elements != 2'd0) & (pos < row_end);
  assign write_second = ~work_empty & (work_elements == 2'd3) & (pos_second < row_end);
  assign straddle = (pos[2:0] == 3'd7);
  assign pos_after = pos + {31'd0, write_first} + {31'd0, write_second};
  assign length = work_empty ? 32'd0 : pos_after - current_start[work_lane];
  assign length_row = work_empty ? work_row : current_row[work_lane];

  // Writes of one flit: elements, the element past a beat boundary, the row length.
  assign need = {work_empty | work_last_row, write_second & straddle, write_first};
  assign need_now = need & ~((3'd1 << work_step) - 3'd1);
  assign chosen = need_now[0] ? 2'd0 : need_now[1] ? 2'd1 : 2'd2;
  assign emit = work_valid & (need_now != 3'd0);
  assign work_finish = work_valid & ((need_now == 3'd0) | (out_load & ((need_now & ~(3'd1 << chosen)) == 3'd0)));
  assign pop_row = work_finish & ~work_empty & work_last_row;

  always_comb begin
    slot = pos[2:0];
    write_data = 128'd0;
    write_strb = 64'd0;
    write_addr = c_elem_base + {5'd0, pos[31:3]};
    case (chosen)
      2'd0: begin
        if (slot[0]) begin
          write_data[127:64] = element_first;
          write_data[63:0] = element_second;
        end else begin
          write_data[63:0] = element_first;
          write_data[127:64] = element_second;
        end
        write_strb = 64'hFF << {slot, 3'd0};
        if (write_second && !straddle) begin
          write_strb = write_strb | (64'hFF << {slot + 3'd1, 3'd0});
        end
      end
      2'd1: begin
        write_addr = c_elem_base + {5'd0, pos_second[31:3]};
        write_data[63:0] = element_second;
        write_strb = 64'hFF;
      end
      default: begin
        write_addr = c_len_base + {6'd0, length_row[31:4]};
        write_data = {4{length}};
        write_strb = 64'hF << {length_row[3:0], 2'd0};
      end
    endcase
  end

  // ROW STATE
  // A lane's last-of-row flit moves its next row up. Row data holds no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= '0;
      next_valid <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        logic pop;
        logic fill;
        pop = pop_row && work_lane == LANE_W'(l);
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

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      logic pop;
      logic fill;
      logic to_current;
      pop = pop_row && work_lane == LANE_W'(l);
      fill = assign_valid && assign_lane == LANE_W'(l);
      to_current = fill && (pop ? !next_valid[l] : !current_valid[l]);
      if (to_current) begin
        current_row[l] <= assign_row;
        current_start[l] <= assign_m_start;
        current_end[l] <= assign_m_end;
        position[l] <= assign_m_start;
      end else if (pop) begin
        current_row[l] <= next_row[l];
        current_start[l] <= next_start[l];
        current_end[l] <= next_end[l];
        position[l] <= next_start[l];
      end else if (work_finish && !work_empty && work_lane == LANE_W'(l)) begin
        position[l] <= pos_after;
      end
      if (fill && !to_current) begin
        next_row[l] <= assign_row;
        next_start[l] <= assign_m_start;
        next_end[l] <= assign_m_end;
      end
    end
  end

  assign row_space = ~next_valid;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_loading
    assign loading_end[l] = next_valid[l] ? next_end[l] : current_end[l];
  end

  // AXI WRITE STAGES
  // The W beat waits in its own queue until its AW has been accepted, so W never leads AW.
  assign aw_handshake = aw_valid & axi_awready;
  assign w_handshake = w_valid[0] & axi_wready;
  assign w_count = {1'b0, w_valid[0]} + {1'b0, w_valid[1]};
  assign w_count_next = w_count + {1'b0, aw_handshake} - {1'b0, w_handshake};
  assign out_load = (~aw_valid | aw_handshake) & (w_count_next <= 2'd1)
                  & (outstanding_count < 5'(WRITES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      axi_awaddr <= 34'd0;
    end else if (emit && out_load) begin
      aw_valid <= 1'b1;
      axi_awaddr <= write_addr;
    end else if (aw_handshake) begin
      aw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && out_load) begin
      aw_data <= write_data;
      aw_strb <= write_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 2'd0;
    end else begin
      if (w_handshake) begin
        w_valid <= {1'b0, w_valid[1]};
      end
      if (aw_handshake) begin
        if (w_handshake ? !w_valid[1] : !w_valid[0]) begin
          w_valid[0] <= 1'b1;
        end else begin
          w_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_handshake) begin
      w_data[0] <= w_data[1];
      w_strb[0] <= w_strb[1];
    end
    if (aw_handshake) begin
      if (w_handshake ? !w_valid[1] : !w_valid[0]) begin
        w_data[0] <= aw_data;
        w_strb[0] <= aw_strb;
      end else begin
        w_data[1] <= aw_data;
        w_strb[1] <= aw_strb;
      end
    end
  end

  assign axi_awvalid = aw_valid;
  assign axi_wvalid = w_valid[0];
  assign axi_wdata = {4{w_data[0]}};
  assign axi_wstrb = w_strb[0];

  // RESPONSES
  // Writes complete in order, so the address of each outstanding write is kept for the error report.
  assign b_handshake = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      outstanding_write <= 4'd0;
      outstanding_read <= 4'd0;
      outstanding_count <= 5'd0;
      write_error <= 1'b0;
      write_error_addr <= 34'd0;
      row_written <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      row_written <= emit & out_load & (chosen == 2'd2);
      write_error <= 1'b0;
      if (emit && out_load) begin
        outstanding_write <= outstanding_write + 4'd1;
      end
      if (b_handshake && outstanding_count != 5'd0) begin
        outstanding_read <= outstanding_read + 4'd1;
        write_error <= axi_bresp[1];
        write_error_addr <= outstanding_addr[outstanding_read];
      end
      outstanding_count <= outstanding_count + {4'd0, emit & out_load}
                         - {4'd0, b_handshake & (outstanding_count != 5'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (emit && out_load) begin
      outstanding_addr[outstanding_write] <= write_addr;
    end
  end

  assign idle = ~work_valid & ~aw_valid & (w_valid == 2'd0) & (outstanding_count == 5'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(work_valid && !work_empty && !current_valid[work_lane]));
      assert (!(assign_valid && next_valid[assign_lane]));
      for (int p = 0; p < 8; p++) begin
        assert (!(result_valid[p] && result_last_row[p] && !result_last_tile[p]));
      end
      assert (!(b_handshake && axi_bid != 6'd0));
      assert (!(b_handshake && axi_bresp == 2'b01));
      assert (LANES == 2 || (result_lane & result_valid) == 8'd0);
    end
  end

endmodule

// Up link receiver: pin-edge register and a four-flit buffer per message class.
module spgemm_up_receiver
  import spgemm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // UP LINK
  input  logic         up_valid,
  input  logic [127:0] up_data,
  input  logic [7:0]   up_side,
  output logic [1:0]   up_credit,

  // B-ROW REQUESTS
  output logic         request_valid,
  output logic         request_lane,
  output logic [31:0]  request_row,
  input  logic         request_pop,

  // RESULTS
  output logic         result_valid,
  output logic [127:0] result_data,
  output logic [1:0]   result_elements,
  output logic         result_lane,
  output logic         result_last_tile,
  output logic         result_last_row,
  input  logic         result_pop
);

  localparam int RESULT_W = 133;

  logic         push_request;
  logic         push_result;

  logic [32:0]         request_buffer [UP_CREDITS];
  logic [1:0]          request_write;
  logic [1:0]          request_read;
  logic [2:0]          request_count;
  logic [RESULT_W-1:0] result_buffer [UP_CREDITS];
  logic [1:0]          result_write;
  logic [1:0]          result_read;
  logic [2:0]          result_count;
  logic [RESULT_W-1:0] result_head;

  // PIN EDGE
  // The class buffers are the input registers, so a flit is written where it lands.
  assign push_request = up_valid & (up_side[UP_SIDE_CLASS] == UP_REQUEST);
  assign push_result = up_valid & (up_side[UP_SIDE_CLASS] == UP_RESULT);

  // REQUEST BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= 2'd0;
      request_read <= 2'd0;
      request_count <= 3'd0;
    end else begin
      if (push_request) begin
        request_write <= request_write + 2'd1;
      end
      if (request_pop) begin
        request_read <= request_read + 2'd1;
      end
      request_count <= request_count + {2'd0, push_request} - {2'd0, request_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_request) begin
      request_buffer[request_write] <= {up_side[UP_SIDE_LANE], up_data[31:0]};
    end
  end

  assign request_valid = (request_count != 3'd0);
  assign request_lane = request_buffer[request_read][32];
  assign request_row = request_buffer[request_read][31:0];

  // RESULT BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 2'd0;
      result_read <= 2'd0;
      result_count <= 3'd0;
    end else begin
      if (push_result) begin
        result_write <= result_write + 2'd1;
      end
      if (result_pop) begin
        result_read <= result_read + 2'd1;
      end
      result_count <= result_count + {2'd0, push_result} - {2'd0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_result) begin
      result_buffer[result_write] <= {up_side[UP_SIDE_LAST_ROW], up_side[UP_SIDE_LAST_TILE],
                                      up_side[UP_SIDE_LANE], up_side[UP_SIDE_VALID +: 2], up_data};
    end
  end

  assign result_head = result_buffer[result_read];
  assign result_valid = (result_count != 3'd0);
  assign result_data = result_head[127:0];
  assign result_elements = result_head[129:128];
  assign result_lane = result_head[130];
  assign result_last_tile = result_head[131];
  assign result_last_row = result_head[132];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_credit <= 2'd0;
    end else begin
      up_credit[UP_REQUEST] <= request_pop;
      up_credit[UP_RESULT] <= result_pop;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_request && request_count == 3'(UP_CREDITS) && !request_pop));
      assert (!(push_result && result_count == 3'(UP_CREDITS) && !result_pop));
      assert (!(request_pop && request_count == 3'd0));
      assert (!(result_pop && result_count == 3'd0));
      assert (up_side[7:6] == 2'd0 || !up_valid);
    end
  end

endmodule

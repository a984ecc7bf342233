// Configuration ring station with a handshake into the core clock domain.
module spgemm_ring_station (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // RING SIDE
  logic        request;         // held until the acknowledge is seen
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        response_pending;
  logic [31:0] response_data;
  logic        ack_ring;
  logic        busy;
  logic        flit_is_request;
  logic        take;

  // CORE SIDE
  logic        request_core;
  logic        capture;
  logic        captured;        // request fields held in the core domain
  logic        ack;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic [31:0] read_hold;

  assign busy = request | response_pending | ack_ring;
  assign flit_is_request = ring_in_valid & ~ring_in_kind[1];
  assign take = flit_is_request & (ring_in_hop == 4'd0) & ~busy;

  // Handshake, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 8'd0;
      request_wdata <= 32'd0;
      response_pending <= 1'b0;
      response_data <= 32'd0;
    end else begin
      if (take) begin
        request <= 1'b1;
        request_write <= ring_in_kind[0];
        request_addr <= ring_in_addr;
        request_wdata <= ring_in_data;
      end else if (request && ack_ring) begin
        request <= 1'b0;
        response_pending <= 1'b1;
        response_data <= request_write ? 32'd0 : read_hold;
      end else if (response_pending && !ack_ring && !ring_in_valid) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Flit output
  // A flit to pass goes ahead of a waiting response, which takes the next free cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_kind <= 2'd0;
      ring_out_hop <= 4'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else if (take) begin
      ring_out_valid <= 1'b0;
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_kind <= ring_in_kind;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
      // A request for this station while it is busy leaves with hop 15, so
      // that no later station can take it and it leaves the ring unanswered.
      if (flit_is_request && ring_in_hop != 4'd0) begin
        ring_out_hop <= ring_in_hop - 4'd1;
      end else if (flit_is_request) begin
        ring_out_hop <= 4'hF;
      end else begin
        ring_out_hop <= ring_in_hop;
      end
    end else if (response_pending && !ack_ring) begin
      ring_out_valid <= 1'b1;
      ring_out_kind <= request_write ? 2'd3 : 2'd2;
      ring_out_hop <= 4'd0;
      ring_out_addr <= request_addr;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  spgemm_sync #(.WIDTH(1)) u_sync_ack (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  // Handshake, core side
  spgemm_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // The held request fields are first copied into core registers, and the
  // access is made from those in the next cycle, so that the crossing ends
  // on a register and the register file's read mux stays within the core.
  assign capture = request_core & ~captured & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (captured) begin
      captured <= 1'b0;
    end
  end

  // ack and read_hold take no core reset, so that an access already made is
  // answered with its data across a core reset, and ack falls only once the
  // ring side has dropped the request. An access not yet made waits for the
  // end of the reset.
  always_ff @(posedge clk) begin
    if (reg_req) begin
      ack <= 1'b1;
      read_hold <= reg_rdata;
    end else if (!request_core) begin
      ack <= 1'b0;
    end
  end

  // Request fields hold no reset; captured qualifies them.
  always_ff @(posedge clk) begin
    if (capture) begin
      core_write <= request_write;
      core_addr <= request_addr;
      core_wdata <= request_wdata;
    end
  end

  assign reg_req = captured & rst_n;
  assign reg_write = core_write;
  assign reg_addr = core_addr;
  assign reg_wdata = core_wdata;

endmodule

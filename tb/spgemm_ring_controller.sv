`timescale 1ns/1ps
module spgemm_ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [1:0]  ring_in_kind,
  output logic [3:0]  ring_in_hop,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [1:0]  ring_out_kind,
  input  logic [3:0]  ring_out_hop,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);
  import spgemm_ref_pkg::*;

  typedef struct {
    bit [1:0]  kind;
    bit [3:0]  hop;
    bit [7:0]  addr;
    bit [31:0] data;
  } flit_t;

  int    timeout_cycles = 400;
  flit_t seen[$];
  longint unsigned ring_cycle = '0;
  longint unsigned accesses = '0;
  int    low_age = '0;
  int    high_age = '0;
  bit    trace = 1'b0;

  initial
    trace = $test$plusargs("ring_trace");

  initial begin
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  // RING OUTPUT MONITOR
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      high_age = 0;
      if (low_age < 1000)
        low_age++;
    end else begin
      low_age = 0;
      if (high_age < 1000)
        high_age++;
    end
    // allow the two-flop synchronizer both ways
    if (!ring_rst_n) begin
      if (ring_out_valid && low_age > 3)
        fail("ring_out_valid high during ring reset");
    end else if (high_age <= 3) begin
      if (ring_out_valid)
        fail("ring_out_valid high while the ring leaves reset");
    end else if (ring_out_valid) begin
      flit_t flit;
      if (trace)
        $display("%t ring_out kind %0d hop %0d addr %02h data %08h", $realtime, ring_out_kind, ring_out_hop,
                 ring_out_addr, ring_out_data);
      flit.kind = ring_out_kind;
      flit.hop = ring_out_hop;
      flit.addr = ring_out_addr;
      flit.data = ring_out_data;
      seen.push_back(flit);
    end
  end

  // ONE FLIT ONTO THE RING
  // The flit is driven on the falling edge, half a cycle before the ring
  // samples it, so no simulator can order it against the rising edge.
  task automatic send(bit [1:0] kind, bit [3:0] hop, bit [7:0] addr, bit [31:0] data);
    @(negedge ring_clk);
    if (trace)
      $display("%t ring_in kind %0d hop %0d addr %02h data %08h", $realtime, kind, hop, addr, data);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_hop = hop;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // FLIT HELD AT THE RING INPUT
  // In shift mode the top station samples ring_in on shift_clk_out, so the
  // caller times the flit itself.
  task automatic drive(bit valid, bit [1:0] kind, bit [3:0] hop, bit [7:0] addr, bit [31:0] data);
    ring_in_valid = valid;
    ring_in_kind = kind;
    ring_in_hop = hop;
    ring_in_addr = addr;
    ring_in_data = data;
  endtask

  // WAIT FOR A FLIT AT THE RING OUTPUT
  task automatic expect_flit(bit [1:0] kind, bit [7:0] addr, int cycles, output bit found,
                             output bit [31:0] data, input bit [3:0] hop = 4'd0);
    found = 1'b0;
    data = '0;
    for (int n = 0; n < cycles && !found; n++) begin
      foreach (seen[i]) begin
        if (!found && seen[i].kind == kind && seen[i].addr == addr && seen[i].hop == hop) begin
          found = 1'b1;
          data = seen[i].data;
          seen.delete(i);
        end
      end
      if (!found)
        @(posedge ring_clk);
    end
  endtask

  // REGISTER ACCESS
  // One process runs every access, one at a time: a single request is on
  // the ring and its response must come back.
  typedef struct {
    bit        write;
    bit [3:0]  hop;
    bit [7:0]  addr;
    bit [31:0] data;
    bit        may_be_lost;
    int        ticket;
  } request_t;

  request_t  requests[$];
  bit [31:0] answer_data[int];
  bit        answer_found[int];
  int        next_ticket = '0;
  event      answered;

  initial begin
    forever begin
      request_t request;
      bit found;
      bit [31:0] rdata;
      while (requests.size() == 0)
        @(posedge ring_clk);
      request = requests.pop_front();
      if (seen.size() != 0) begin
        fail($sformatf("ring: %0d unexpected flits at ring_out, first kind %0d hop %0d addr %02h",
                       seen.size(), seen[0].kind, seen[0].hop, seen[0].addr));
        seen.delete();
      end
      accesses++;
      send(request.write ? 2'd1 : 2'd0, request.hop, request.addr, request.data);
      expect_flit(request.write ? 2'd3 : 2'd2, request.addr, timeout_cycles, found, rdata);
      if (!found && !request.may_be_lost)
        fail($sformatf("ring: no response to %s of hop %0d address %02h", request.write ? "write" : "read",
                       request.hop, request.addr));
      if (found && request.write && rdata != 0)
        fail($sformatf("ring: write response data %08h, expected 0", rdata));
      answer_data[request.ticket] = rdata;
      answer_found[request.ticket] = found;
      ->answered;
    end
  end

  task automatic access(bit write, bit [3:0] hop, bit [7:0] addr, bit [31:0] wdata,
                        output bit [31:0] rdata, input bit may_be_lost, output bit found);
    request_t request;
    request.write = write;
    request.hop = hop;
    request.addr = addr;
    request.data = wdata;
    request.may_be_lost = may_be_lost;
    request.ticket = next_ticket;
    next_ticket++;
    requests.push_back(request);
    while (!answer_found.exists(request.ticket))
      @(answered);
    rdata = answer_data[request.ticket];
    found = answer_found[request.ticket];
    answer_data.delete(request.ticket);
    answer_found.delete(request.ticket);
  endtask

  task automatic write(bit [3:0] hop, bit [7:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    bit answered;
    access(1'b1, hop, addr, wdata, unused, 1'b0, answered);
  endtask

  task automatic read(bit [3:0] hop, bit [7:0] addr, output bit [31:0] rdata);
    bit answered;
    access(1'b0, hop, addr, '0, rdata, 1'b0, answered);
  endtask

  task automatic flush_seen();
    seen.delete();
  endtask

endmodule

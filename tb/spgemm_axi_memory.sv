`timescale 1ns/1ps
module spgemm_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [5:0]   axi_rid,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);
  import spgemm_ref_pkg::*;

  // SETTINGS
  memory mem;
  rng    random;
  int    latency_min = 40;
  int    latency_max = 40;
  int    ar_stall_pct = 0;      // percent of cycles with each ready low or each valid held back
  int    r_gap_pct = 0;
  int    aw_stall_pct = 0;
  int    w_stall_pct = 0;
  int    b_gap_pct = 0;
  int    b_delay = 4;
  bit    check_addresses = 1'b0;
  bit    read_allowed[line_t];
  bit    write_allowed[bit [37:0]];   // 32-bit word addresses
  bit    write_error[line_t];         // B responses with SLVERR
  bit    write_error_armed = 1'b0;
  longint unsigned write_error_number = '0;   // SLVERR for this write, counted from reset
  bit    write_error_spared[line_t];          // lines that the numbered error skips, 16 writes on
  bit    stray_response = 1'b0;       // drive R and B valid in the first cycle after reset

  // RECORD
  int unsigned word_writes[bit [37:0]];
  int unsigned line_reads[line_t];
  bit          error_seen = '0;
  addr_t       error_addr = '0;
  longint unsigned reads = '0;
  longint unsigned writes = '0;
  longint unsigned writes_since_reset = '0;
  longint unsigned r_stall_cycles = '0;    // RVALID high, RREADY low
  longint unsigned cycle = '0;
  int unsigned     max_reads_outstanding = '0;
  int unsigned     max_writes_outstanding = '0;

  // QUEUES
  typedef struct {
    addr_t          address;
    bit [511:0]     data;
    bit [1:0]       resp;
    longint unsigned due;
  } read_entry_t;

  typedef struct {
    addr_t          address;
    bit [1:0]       resp;
    bit             held;
    longint unsigned due;
  } write_entry_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strobe;
  } wbeat_t;

  read_entry_t  read_queue[$];
  addr_t        aw_queue[$];
  wbeat_t       w_queue[$];
  write_entry_t b_queue[$];

  longint unsigned last_due = '0;
  int unsigned     reads_outstanding = '0;
  int unsigned     writes_outstanding = '0;
  int unsigned     aw_presented = '0;       // AW handshakes so far
  int unsigned     w_accepted = '0;
  int              reset_age = '0;
  int              low_age = '0;
  bit              stray_pending;

  // previous-cycle view for the stability checks
  bit         ar_wait = '0;
  bit [39:0]  ar_hold = '0;
  bit         aw_wait = '0;
  bit [39:0]  aw_hold = '0;
  bit         w_wait = '0;
  bit [511:0] w_hold = '0;
  bit [63:0]  w_strobe_hold = '0;

  function automatic void clear_record();
    word_writes.delete();
    line_reads.delete();
    error_seen = 1'b0;
    error_addr = '0;
    reads = 0;
    writes = 0;
    r_stall_cycles = 0;
    max_reads_outstanding = 0;
    max_writes_outstanding = 0;
  endfunction

  function automatic bit draw(int percent);
    if (percent <= 0 || random == null)
      return 1'b0;
    return random.chance(percent);
  endfunction

  function automatic int draw_latency();
    if (random == null)
      return latency_min;
    return random.range(latency_min, latency_max);
  endfunction

  function automatic void note_error(addr_t address);
    if (!error_seen) begin
      error_seen = 1'b1;
      error_addr = address;
    end
  endfunction

  // MANAGER CHECKS
  task automatic check_manager();
    // The engine's synchronizer takes two edges to assert and two to release.
    if (!rst_n && low_age <= 3)
      return;
    if (reset_age < 3) begin
      if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
        fail($sformatf("axi valid or ready high during core reset (age %0d): ar %b aw %b w %b r %b b %b",
                       reset_age, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      return;
    end

    if (ar_wait && (!axi_arvalid || axi_araddr != ar_hold))
      fail($sformatf("axi AR changed before ARREADY: %010h", ar_hold));
    if (aw_wait && (!axi_awvalid || axi_awaddr != aw_hold))
      fail($sformatf("axi AW changed before AWREADY: %010h", aw_hold));
    if (w_wait && (!axi_wvalid || axi_wdata != w_hold || axi_wstrb != w_strobe_hold))
      fail("axi W changed before WREADY");

    if (axi_arvalid) begin
      if (axi_arid != 0 || axi_arlen != 0 || axi_arsize != 3'd6 || axi_arburst != 2'd1)
        fail($sformatf("axi AR attributes id %0d len %0d size %0d burst %0d", axi_arid, axi_arlen,
                       axi_arsize, axi_arburst));
      if (axi_araddr[5:0] != 0)
        fail($sformatf("axi AR address %010h not aligned", axi_araddr));
    end
    if (axi_awvalid) begin
      if (axi_awid != 0 || axi_awlen != 0 || axi_awsize != 3'd6 || axi_awburst != 2'd1)
        fail($sformatf("axi AW attributes id %0d len %0d size %0d burst %0d", axi_awid, axi_awlen,
                       axi_awsize, axi_awburst));
      if (axi_awaddr[5:0] != 0)
        fail($sformatf("axi AW address %010h not aligned", axi_awaddr));
    end
    if (axi_wvalid) begin
      if (!axi_wlast)
        fail("axi WLAST low");
      if (w_accepted >= aw_presented + (axi_awvalid ? 1 : 0))
        fail("axi W beat before its AW");
      for (int i = 0; i < 16; i++)
        if (axi_wstrb[4*i +: 4] != 4'h0 && axi_wstrb[4*i +: 4] != 4'hF)
          fail($sformatf("axi WSTRB %016h splits a 32-bit word", axi_wstrb));
      if (axi_wstrb == 0)
        fail("axi W beat with no strobe");
    end
  endtask

  // WRITE INTO MEMORY
  task automatic perform_write(addr_t address, wbeat_t beat);
    for (int i = 0; i < 16; i++) begin
      if (beat.strobe[4*i]) begin
        bit [37:0] word = {address[39:6], 4'(i)};
        if (check_addresses && !write_allowed.exists(word))
          fail($sformatf("axi write to %010h outside the job's C rows", {word, 2'b00}));
        if (word_writes.exists(word))
          word_writes[word]++;
        else
          word_writes[word] = 1;
      end
    end
    if (mem != null)
      mem.write_strobe(address, beat.data, beat.strobe);
    writes++;
  endtask

  // CHANNELS
  always @(posedge clk) begin : channels
    bit ar_take;
    bit aw_take;
    bit w_take;
    bit r_done;
    bit b_done;

    if (!rst_n) begin
      read_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      reads_outstanding = 0;
      writes_outstanding = 0;
      aw_presented = 0;
      w_accepted = 0;
      writes_since_reset = 0;
      last_due = 0;
      reset_age = 0;
      ar_wait = 1'b0;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      stray_pending = stray_response;
      if (low_age < 1000)
        low_age++;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rid <= '0;
      axi_rdata <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b1;
      axi_bid <= '0;
      axi_bresp <= '0;
      check_manager();
    end else begin
      cycle++;
      low_age = 0;
      check_manager();
      if (reset_age < 1000)
        reset_age++;

      ar_take = axi_arvalid && axi_arready;
      aw_take = axi_awvalid && axi_awready;
      w_take = axi_wvalid && axi_wready;
      r_done = axi_rvalid && axi_rready;
      b_done = axi_bvalid && axi_bready;

      if (axi_rvalid && !axi_rready)
        r_stall_cycles++;

      // stray responses of the first cycle are withdrawn unanswered
      if (reset_age == 2 && stray_pending) begin
        if (r_done || b_done)
          fail("axi response taken in the first cycle after core reset");
        r_done = 1'b0;
        b_done = 1'b0;
        stray_pending = 1'b0;
        axi_rvalid <= 1'b0;
        axi_bvalid <= 1'b0;
      end

      // R completion
      if (r_done) begin
        automatic read_entry_t head = read_queue.pop_front();
        if (head.resp != 0)
          note_error(head.address);
        reads_outstanding--;
      end

      // AR
      if (ar_take) begin
        read_entry_t entry;
        automatic line_t index = axi_araddr[39:6];
        automatic longint unsigned due = cycle + longint'(draw_latency());
        if (due < last_due)
          due = last_due;
        last_due = due;
        if (check_addresses && !read_allowed.exists(index))
          fail($sformatf("axi read of %010h outside the job's arrays", axi_araddr));
        if (line_reads.exists(index))
          line_reads[index]++;
        else
          line_reads[index] = 1;
        entry.address = axi_araddr;
        entry.data = (mem != null) ? mem.read_line(axi_araddr) : '0;
        entry.resp = (mem != null && mem.is_error(axi_araddr)) ? 2'b10 : 2'b00;
        entry.due = due;
        read_queue.push_back(entry);
        reads_outstanding++;
        reads++;
        if (reads_outstanding > max_reads_outstanding)
          max_reads_outstanding = reads_outstanding;
        if (reads_outstanding > 64)
          fail($sformatf("axi %0d reads outstanding", reads_outstanding));
      end

      // AW and W
      if (aw_take) begin
        aw_queue.push_back(axi_awaddr);
        aw_presented++;
        writes_outstanding++;
        if (writes_outstanding > max_writes_outstanding)
          max_writes_outstanding = writes_outstanding;
        if (writes_outstanding > 16)
          fail($sformatf("axi %0d writes outstanding", writes_outstanding));
      end
      if (w_take) begin
        wbeat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        w_queue.push_back(beat);
        w_accepted++;
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write_entry_t entry;
        automatic addr_t address = aw_queue.pop_front();
        automatic wbeat_t beat = w_queue.pop_front();
        perform_write(address, beat);
        entry.address = address;
        entry.resp = write_error.exists(address[39:6]) ? 2'b10 : 2'b00;
        entry.held = 1'b0;
        entry.due = cycle + longint'(b_delay);
        // The numbered write is answered once 15 later writes wait behind it,
        // so that the engine has used every other slot since issuing it.
        if (write_error_armed && writes_since_reset == write_error_number &&
            write_error_spared.exists(address[39:6]))
          write_error_number += 16;
        else if (write_error_armed && writes_since_reset == write_error_number) begin
          entry.resp = 2'b10;
          entry.held = 1'b1;
          entry.due = cycle + 2000;
        end
        writes_since_reset++;
        b_queue.push_back(entry);
      end

      // B completion
      if (b_done) begin
        automatic write_entry_t head = b_queue.pop_front();
        if (head.resp != 0)
          note_error(head.address);
        writes_outstanding--;
      end

      // stability record
      ar_wait = axi_arvalid && !axi_arready;
      ar_hold = axi_araddr;
      aw_wait = axi_awvalid && !axi_awready;
      aw_hold = axi_awaddr;
      w_wait = axi_wvalid && !axi_wready;
      w_hold = axi_wdata;
      w_strobe_hold = axi_wstrb;

      // next R beat
      if (reset_age == 1 && stray_pending) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= {16{32'hDEAD_BEEF}};
        axi_rresp <= 2'b10;
        axi_bvalid <= 1'b1;
        axi_bresp <= 2'b10;
      end else if (!(reset_age == 2 && stray_pending)) begin
        if (!axi_rvalid || r_done) begin
          if (read_queue.size() > 0 && read_queue[0].due <= cycle && !draw(r_gap_pct)) begin
            axi_rvalid <= 1'b1;
            axi_rdata <= read_queue[0].data;
            axi_rresp <= read_queue[0].resp;
          end else begin
            axi_rvalid <= 1'b0;
          end
        end
        if (!axi_bvalid || b_done) begin
          if (b_queue.size() > 0 && (b_queue[0].due <= cycle || (b_queue[0].held && b_queue.size() >= 16)) &&
              !draw(b_gap_pct)) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= b_queue[0].resp;
          end else begin
            axi_bvalid <= 1'b0;
          end
        end
      end
      axi_rid <= '0;
      axi_rlast <= 1'b1;
      axi_bid <= '0;

      axi_arready <= !draw(ar_stall_pct);
      axi_awready <= !draw(aw_stall_pct);
      axi_wready <= !draw(w_stall_pct);
    end
  end

endmodule

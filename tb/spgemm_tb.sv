`timescale 1ns/1ps
module spgemm_tb;
  import spgemm_ref_pkg::*;
  import spgemm_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  real  ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   clk_hold = 1'b0;         // clock stays low while set
  bit   ring_clk_hold = 1'b0;
  real  ring_stretch_ns = 0.0;   // added once to the next ring_clk half period

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    if ($value$plusargs("ring_period_ns=%f", value))
      ring_period_ns = value;
    forever #(period_ns / 2.0) clk = ~clk & ~clk_hold;
  end

  // The ring clock starts at an odd offset, so that its rising edges fall
  // 245 ps after those of clk.
  initial begin
    real half_ns;
    #3.37;
    forever begin
      half_ns = ring_period_ns / 2.0 + ring_stretch_ns;
      ring_stretch_ns = 0.0;
      #(half_ns);
      ring_clk = ~ring_clk & ~ring_clk_hold;
    end
  end

  // DUT
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         ring_in_valid;
  logic [1:0]   ring_in_kind;
  logic [3:0]   ring_in_hop;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_kind;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         shift_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         shift_clk_out;

  spgemm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_en       (shift_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shift_clk_out  (shift_clk_out)
  );

  spgemm_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  spgemm_ring_controller u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // STATE OF THE BENCH
  localparam bit [31:0] TOP_ID = 32'h5350_4731;
  localparam bit [31:0] PART_ID = 32'h5350_4750;

  memory mem;
  rng    random;
  layout lay;
  string test_name = "workload";
  int    seed = 1;
  int    lanes = 2;
  longint unsigned core_cycle = '0;
  longint unsigned job_start_cycle = '0;
  bit [31:0] steps[16];
  bit [31:0] rows_done[16];
  longint unsigned step_cycle[16];

  always @(posedge clk)
    core_cycle++;

  longint unsigned ar_valid_cycles = '0;

  always @(posedge clk)
    if (axi_arvalid === 1'b1)
      ar_valid_cycles++;

  // WATCHDOG
  initial begin
    real limit_us = 500.0;
    real value;
    if ($value$plusargs("watchdog_us=%f", value))
      limit_us = value;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", limit_us, test_name);
    $fatal(1, "watchdog");
  end

  // REGISTER ACCESS
  task automatic reg_write(int hop, bit [7:0] addr, bit [31:0] data);
    u_ring.write(4'(hop), addr, data);
  endtask

  task automatic reg_read(int hop, bit [7:0] addr, output bit [31:0] data);
    u_ring.read(4'(hop), addr, data);
  endtask

  task automatic expect_reg(int hop, bit [7:0] addr, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(hop, addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: hop %0d register %02h reads %08h, expected %08h (mask %08h)", what, hop, addr,
                     data, want, mask));
  endtask

  // PARTITION COUNTERS
  task automatic clear_counters();
    for (int p = 0; p < 8; p++) begin
      reg_write(p + 1, 8'h01, 32'd0);
      reg_write(p + 1, 8'h02, 32'd0);
      reg_write(p + 1, 8'h04, 32'd0);
      reg_write(p + 1, 8'h05, 32'd0);
    end

    // Each station is left holding a read of a counter that must go on
    // counting, STEPS0 in one half and ROWS0 in the other.
    for (int p = 0; p < 8; p++) begin
      expect_reg(p + 1, (p % 2 == 0) ? 8'h04 : 8'h01, 32'd0, '1, "counter after clearing");
      expect_reg(p + 1, (p % 2 == 0) ? 8'h01 : 8'h04, 32'd0, '1, "counter after clearing");
    end
  endtask

  task automatic read_steps();
    for (int p = 0; p < 8; p++) begin
      reg_read(p + 1, 8'h01, steps[2 * p]);
      step_cycle[2 * p] = core_cycle;
      reg_read(p + 1, 8'h02, steps[2 * p + 1]);
      step_cycle[2 * p + 1] = core_cycle;
    end
  endtask

  task automatic read_rows();
    for (int p = 0; p < 8; p++) begin
      reg_read(p + 1, 8'h04, rows_done[2 * p]);
      reg_read(p + 1, 8'h05, rows_done[2 * p + 1]);
    end
  endtask

  function automatic longint unsigned steps_total();
    longint unsigned total = 0;
    foreach (steps[i])
      total += steps[i];
    return total;
  endfunction

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // JOB REGISTERS
  task automatic write_job(job j);
    reg_write(0, 8'h03, {30'd0, j.semiring});
    reg_write(0, 8'h04, j.row_first);
    reg_write(0, 8'h05, j.row_count);
    reg_write(0, 8'h06, j.b_rows);
    reg_write(0, 8'h08, j.a_ptr[31:0]);
    reg_write(0, 8'h09, {24'd0, j.a_ptr[39:32]});
    reg_write(0, 8'h0A, j.a_elem[31:0]);
    reg_write(0, 8'h0B, {24'd0, j.a_elem[39:32]});
    reg_write(0, 8'h0C, j.m_ptr[31:0]);
    reg_write(0, 8'h0D, {24'd0, j.m_ptr[39:32]});
    reg_write(0, 8'h0E, j.m_elem[31:0]);
    reg_write(0, 8'h0F, {24'd0, j.m_elem[39:32]});
    reg_write(0, 8'h10, j.b_ptr[31:0]);
    reg_write(0, 8'h11, {24'd0, j.b_ptr[39:32]});
    reg_write(0, 8'h12, j.b_elem[31:0]);
    reg_write(0, 8'h13, {24'd0, j.b_elem[39:32]});
    reg_write(0, 8'h14, j.c_elem[31:0]);
    reg_write(0, 8'h15, {24'd0, j.c_elem[39:32]});
    reg_write(0, 8'h16, j.c_len[31:0]);
    reg_write(0, 8'h17, {24'd0, j.c_len[39:32]});
  endtask

  // MEMORY MODEL FOR ONE JOB
  task automatic arm_memory(job j, result res);
    u_memory.clear_record();
    u_memory.read_allowed = res.read_allowed;
    u_memory.write_allowed.delete();
    for (int r = 0; r < int'(j.row_count); r++) begin
      bit [31:0] row = j.row_first + 32'(r);
      int i = int'(row);
      addr_t len_at = j.c_len + addr_t'({row, 2'b00});
      u_memory.write_allowed[len_at[39:2]] = 1'b1;
      for (int n = 0; n < res.row_elems[i].size(); n++) begin
        addr_t at = j.c_elem + addr_t'(8 * (longint'(res.row_offset[i]) + n));
        u_memory.write_allowed[at[39:2]] = 1'b1;
        u_memory.write_allowed[at[39:2] + 1] = 1'b1;
      end
    end
    u_memory.check_addresses = 1'b1;
  endtask

  // START, WAIT FOR DONE
  task automatic start_job(job j);
    write_job(j);
    job_start_cycle = core_cycle;
    reg_write(0, 8'h01, 32'd1);
  endtask

  task automatic wait_done(longint unsigned limit, output bit [31:0] status);
    status = 0;
    while (status[1] == 1'b0) begin
      reg_read(0, 8'h02, status);
      if (core_cycle - job_start_cycle > limit) begin
        fail($sformatf("job not done after %0d cycles, STATUS %08h", limit, status));
        return;
      end
    end
  endtask

  // SCOREBOARD
  task automatic check_result(test_case t, result res, bit [31:0] status, longint unsigned elapsed,
                              output bit [31:0] cycles);
    bit [31:0] err_lo;
    bit [31:0] err_hi;
    bit [31:0] rows_reg;
    int mismatches = 0;
    int duplicates = 0;
    job j = t.j;

    // status and job registers
    if (status[0] || !status[1])
      fail($sformatf("%s: STATUS %08h after done, expected busy 0 and done 1", t.name, status));
    if (status[2] != u_memory.error_seen)
      fail($sformatf("%s: STATUS.error %0d but the memory returned %0s error", t.name, status[2],
                     u_memory.error_seen ? "an" : "no"));
    reg_read(0, 8'h18, err_lo);
    reg_read(0, 8'h19, err_hi);
    if (u_memory.error_seen && {err_hi[7:0], err_lo} != u_memory.error_addr)
      fail($sformatf("%s: ERR_ADDR %02h%08h, first errored transaction %010h", t.name, err_hi[7:0], err_lo,
                     u_memory.error_addr));
    if (!u_memory.error_seen && {err_hi, err_lo} != 0)
      fail($sformatf("%s: ERR_ADDR %08h%08h without an error", t.name, err_hi, err_lo));
    reg_read(0, 8'h1A, cycles);
    if (j.row_count != 0 && (cycles == 0 || cycles > elapsed))
      fail($sformatf("%s: CYCLES %0d, bench saw %0d cycles from start to done", t.name, cycles, elapsed));
    reg_read(0, 8'h1B, rows_reg);
    if (rows_reg != j.row_count)
      fail($sformatf("%s: ROWS_DONE %0d, expected %0d", t.name, rows_reg, j.row_count));
    if (u_memory.writes_outstanding != 0)
      fail($sformatf("%s: done with %0d writes outstanding", t.name, u_memory.writes_outstanding));

    // rows
    for (int r = 0; r < int'(j.row_count); r++) begin
      bit [31:0] row = j.row_first + 32'(r);
      int i = int'(row);
      addr_t len_at = j.c_len + addr_t'({row, 2'b00});
      int want = res.row_elems[i].size();
      bit [31:0] got_len = mem.read32(len_at);
      if (!u_memory.word_writes.exists(len_at[39:2])) begin
        fail($sformatf("%s: row %0d length never written (expected %0d)", t.name, row, want));
        mismatches++;
        continue;
      end
      if (got_len != want) begin
        mismatches++;
        fail($sformatf("%s: row %0d length %0d, expected %0d", t.name, row, got_len, want));
      end
      for (int n = 0; n < want; n++) begin
        addr_t at = j.c_elem + addr_t'(8 * (longint'(res.row_offset[i]) + n));
        bit [63:0] got = mem.read64(at);
        bit [63:0] expected = res.row_elems[i][n];
        if (!u_memory.word_writes.exists(at[39:2]) || !u_memory.word_writes.exists(at[39:2] + 1)) begin
          mismatches++;
          if (mismatches < 12)
            fail($sformatf("%s: row %0d element %0d not written (expected column %0d value %08h)", t.name, row,
                           n, expected[31:0], expected[63:32]));
        end else if (got != expected) begin
          mismatches++;
          if (mismatches < 12)
            fail($sformatf("%s: row %0d element %0d is column %0d value %08h, expected column %0d value %08h",
                           t.name, row, n, got[31:0], got[63:32], expected[31:0], expected[63:32]));
        end
      end
    end
    if (mismatches >= 12)
      fail($sformatf("%s: %0d mismatches in all", t.name, mismatches));

    // every write inside the rows' C areas
    foreach (u_memory.word_writes[word]) begin
      if (!u_memory.write_allowed.exists(word))
        fail($sformatf("%s: write to %010h outside the rows' C areas", t.name, {word, 2'b00}));
      if (u_memory.word_writes[word] > 1)
        duplicates++;
    end
    $display("%s: %0d rows, %0d products, %0d reads, %0d writes (%0d words written twice), CYCLES %0d, error %0d",
             t.name, j.row_count, res.products, u_memory.reads, u_memory.writes, duplicates, cycles, status[2]);
  endtask

  // MERGE STEPS OF A JOB
  task automatic check_steps(test_case t);
    bit known;
    longint unsigned want = model::job_steps(mem, t.j, known);
    longint unsigned got;
    if (!known) begin
      fail($sformatf("%s: merge steps asked for a job whose step count is open", t.name));
      return;
    end
    read_steps();
    got = steps_total();
    if (got != want)
      fail($sformatf("%s: lanes' STEPS add to %0d, the decision table gives %0d", t.name, got, want));
  endtask

  // WHOLE JOB
  // One process runs every queued job: it computes the expected result,
  // runs the job and checks it.
  test_case  job_queue[$];
  bit        job_clear[$];
  bit [31:0] job_cycles[int];
  int        jobs_queued = '0;
  int        jobs_started = '0;
  event      job_finished;

  initial begin
    forever begin
      test_case t;
      bit clear;
      int ticket;
      result res;
      bit [31:0] status;
      bit [31:0] cycles;
      longint unsigned longest;
      longint unsigned total;
      longint unsigned limit;
      while (job_queue.size() == 0)
        @(posedge clk);
      t = job_queue.pop_front();
      clear = job_clear.pop_front();
      ticket = jobs_started;
      jobs_started++;
      res = model::run(mem, t.j);
      arm_memory(t.j, res);
      total = t.work(longest);
      limit = 40000 + total / 4 + 2 * longest;
      if (clear || t.check_steps)
        clear_counters();
      start_job(t.j);
      wait_done(limit, status);
      check_result(t, res, status, core_cycle - job_start_cycle, cycles);
      u_memory.check_addresses = 1'b0;
      if (t.check_steps)
        check_steps(t);
      job_cycles[ticket] = cycles;
      ->job_finished;
    end
  end

  task automatic run_case(test_case t, output bit [31:0] cycles, input bit clear = 1'b0);
    int ticket = jobs_queued;
    jobs_queued++;
    job_queue.push_back(t);
    job_clear.push_back(clear);
    while (!job_cycles.exists(ticket))
      @(job_finished);
    cycles = job_cycles[ticket];
  endtask

  task automatic run_simple(test_case t);
    bit [31:0] cycles;
    run_case(t, cycles);
  endtask

  // FIXED ROWS
  function automatic elem_q mask_of(int columns[$]);
    elem_q row;
    foreach (columns[i])
      row.push_back(element(columns[i], 32'h0));
    return row;
  endfunction

  // FP32 bits of a value that BF16 holds exactly
  function automatic bit [31:0] bf(real x);
    bit [63:0] d = $realtobits(x);
    if (x == 0.0)
      return {d[63], 31'd0};
    return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:29]};
  endfunction

  //=====================================================================
  // TESTS
  //=====================================================================

  // SUSTAINED PLUS-TIMES WORKLOAD
  task automatic test_workload();
    test_case t;
    shape_t s;
    bit [31:0] cycles;
    longint unsigned total;
    int rows_per_lane = 3;
    real figure;
    bit [31:0] rows_sum;

    void'($value$plusargs("rows_per_lane=%d", rows_per_lane));
    // reads and write responses after 100 ns
    u_memory.latency_min = 80;
    u_memory.latency_max = 80;
    u_memory.b_delay = 80;
    void'($value$plusargs("latency_min=%d", u_memory.latency_min));
    void'($value$plusargs("latency_max=%d", u_memory.latency_max));

    // Row lengths vary around 240 and 32, so that packed rows start at every
    // element offset of a beat, as in the rows of a real matrix.
    s = '{rows: 16 * rows_per_lane, b_rows: 256, columns: 512, mask_min: 236, mask_max: 244,
          a_min: 12, a_max: 12, b_min: 28, b_max: 36, empty_pct: 0, outside_pct: 0,
          repeat_pct: 0, special_pct: 0};
    t = generator::random_case("workload", random, 2'd0, s);
    t.check_steps = 1'b1;
    t.place_all(mem, lay, random);
    run_case(t, cycles, 1'b1);
    read_steps();
    read_rows();
    total = steps_total();
    rows_sum = 0;
    foreach (rows_done[i])
      rows_sum += rows_done[i];
    if (rows_sum != t.j.row_count)
      fail($sformatf("workload: lanes' ROWS counters add to %0d, expected %0d", rows_sum, t.j.row_count));
    for (int i = 0; i < 16; i++)
      $display("workload: lane %0d steps %0d rows %0d", i, steps[i], rows_done[i]);
    figure = (cycles == 0) ? 0.0 : real'(total) / real'(cycles);
    $display("workload: R stalled %0d cycles, at most %0d reads and %0d writes outstanding",
             u_memory.r_stall_cycles, u_memory.max_reads_outstanding, u_memory.max_writes_outstanding);
    $display("FIGURE merge_steps_per_cycle %0.3f", figure);
    $display("FIGURE cycles %0d", cycles);
  endtask

  // SHORT PASSES OVER MANY B ROWS
  // Passes of about 170 steps, B rows rarely shared, and the latencies of the
  // sustained workload. The lanes must still make 90% of a merge step a
  // cycle.
  task automatic test_short_passes();
    test_case t;
    shape_t s;
    bit [31:0] cycles;
    bit [31:0] steps_before[16];
    longint unsigned total = 0;
    real figure;
    real bound = 0.9 * 8 * lanes;

    u_memory.latency_min = 80;
    u_memory.latency_max = 80;
    u_memory.b_delay = 80;
    s = '{rows: 128, b_rows: 4096, columns: 1024, mask_min: 120, mask_max: 136,
          a_min: 10, a_max: 14, b_min: 24, b_max: 40, empty_pct: 0, outside_pct: 0,
          repeat_pct: 0, special_pct: 0};
    t = generator::random_case("short passes", random, 2'd0, s);
    t.place_all(mem, lay, random);
    read_steps();
    steps_before = steps;
    run_case(t, cycles);
    read_steps();
    foreach (steps[i]) begin
      bit [31:0] lane_steps = steps[i] - steps_before[i];
      total += lane_steps;
    end
    figure = (cycles == 0) ? 0.0 : real'(total) / real'(cycles);
    $display("short passes: R stalled %0d cycles, at most %0d reads and %0d writes outstanding",
             u_memory.r_stall_cycles, u_memory.max_reads_outstanding, u_memory.max_writes_outstanding);
    $display("FIGURE short_pass_steps_per_cycle %0.3f", figure);
    if (figure < bound)
      fail($sformatf("short passes: %0.3f merge steps a cycle, below %0.1f", figure, bound));
  endtask

  // REGISTERS OF THE RING
  task automatic test_registers();
    bit [31:0] data;
    bit found;
    bit answered;
    bit [7:0] rw_addr[16] = '{8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E,
                              8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
    bit [31:0] pattern;
    bit [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h0F0F_5555};

    expect_reg(0, 8'h00, TOP_ID, '1, "top ID");
    expect_reg(0, 8'h02, 32'd0, 32'h7, "STATUS after reset");
    for (int p = 1; p <= 8; p++) begin
      expect_reg(p, 8'h00, PART_ID, '1, "partition ID");
      reg_read(p, 8'h03, data);
      if (data != lanes)
        fail($sformatf("partition %0d LANES %0d, first partition has %0d", p - 1, data, lanes));
    end

    // RW registers hold what is written
    reg_write(0, 8'h03, 32'hFFFF_FFFE);
    expect_reg(0, 8'h03, 32'h2, 32'h3, "SEMIRING");
    foreach (rw_addr[i]) begin
      pattern = 32'hA5C3_9600 ^ (32'h0101_0101 * i);
      reg_write(0, rw_addr[i], pattern);
    end
    foreach (rw_addr[i]) begin
      bit hi = rw_addr[i] >= 8'h08 && rw_addr[i][0];
      bit lo = rw_addr[i] >= 8'h08 && !rw_addr[i][0];
      pattern = 32'hA5C3_9600 ^ (32'h0101_0101 * i);
      expect_reg(0, rw_addr[i], hi ? {24'd0, pattern[7:0]} : pattern, lo ? 32'hFFFF_FFC0 : 32'hFFFF_FFFF,
                 "RW register");
    end
    reg_write(0, 8'h15, 32'h0000_0077);
    reg_write(0, 8'h16, 32'h1234_5678);
    reg_write(0, 8'h17, 32'h0000_00EE);
    expect_reg(0, 8'h15, 32'h77, '1, "C_ELEM_HI");
    expect_reg(0, 8'h16, 32'h1234_5678, 32'hFFFF_FFC0, "C_LEN_LO");
    expect_reg(0, 8'h17, 32'hEE, '1, "C_LEN_HI");

    // every bit of every RW register holds a one and a zero
    foreach (patterns[n]) begin
      for (int addr = 8'h04; addr <= 8'h17; addr++)
        if (addr != 8'h07)
          reg_write(0, 8'(addr), (addr % 2 == 0) ? patterns[n] : ~patterns[n]);
      for (int addr = 8'h04; addr <= 8'h17; addr++) begin
        bit [31:0] want = (addr % 2 == 0) ? patterns[n] : ~patterns[n];
        bit [31:0] mask = '1;
        if (addr == 8'h07)
          continue;
        if (addr >= 8'h08 && addr % 2 == 1)
          want[31:8] = '0;
        if (addr >= 8'h08 && addr % 2 == 0)
          mask = 32'hFFFF_FFC0;
        expect_reg(0, 8'(addr), want, mask, "RW register pattern");
      end
      reg_write(0, 8'h03, patterns[n]);
      expect_reg(0, 8'h03, patterns[n], 32'h3, "SEMIRING pattern");
    end
    reg_write(0, 8'h03, 32'h2);

    // read-only and unlisted addresses
    expect_reg(0, 8'h01, 32'd0, '1, "CONTROL reads 0");
    reg_write(0, 8'h00, 32'h1111_1111);
    expect_reg(0, 8'h00, TOP_ID, '1, "ID after a write");
    reg_write(0, 8'h1A, 32'h1111_1111);
    expect_reg(0, 8'h1A, 32'd0, '1, "CYCLES after a write");
    reg_write(0, 8'h07, 32'h1234_5678);
    expect_reg(0, 8'h07, 32'd0, '1, "unlisted address");
    reg_write(0, 8'hFF, 32'h1234_5678);
    expect_reg(0, 8'hFF, 32'd0, '1, "unlisted address");
    reg_write(3, 8'h40, 32'h1234_5678);
    expect_reg(3, 8'h40, 32'd0, '1, "unlisted partition address");
    reg_write(3, 8'h03, 32'h7);
    expect_reg(3, 8'h03, lanes, '1, "LANES after a write");

    // partition counters take writes
    for (int p = 1; p <= 8; p++) begin
      reg_write(p, 8'h01, 32'h1000_0000 + p);
      reg_write(p, 8'h04, 32'h2000_0000 + p);
    end
    for (int p = 1; p <= 8; p++) begin
      expect_reg(p, 8'h01, 32'h1000_0000 + p, '1, "STEPS0");
      expect_reg(p, 8'h04, 32'h2000_0000 + p, '1, "ROWS0");
    end
    clear_counters();
    expect_reg(8, 8'h02, 32'd0, '1, "STEPS1 cleared");

    // hop 9 and above leave the ring unanswered
    u_ring.send(2'd0, 4'd9, 8'h00, 32'd0);
    u_ring.expect_flit(2'd0, 8'h00, 40, found, data);
    if (!found)
      fail("ring: a read for hop 9 did not leave the ring as a request with hop 0");
    u_ring.send(2'd1, 4'd15, 8'h03, 32'd1);
    repeat (40) @(posedge ring_clk);
    if (u_ring.seen.size() != 1 || u_ring.seen[0].kind != 2'd1 || u_ring.seen[0].hop != 4'd6)
      fail($sformatf("ring: a write for hop 15 should leave as a write with hop 6 (%0d flits)",
                     u_ring.seen.size()));
    u_ring.flush_seen();
    expect_reg(0, 8'h03, 32'h2, 32'h3, "SEMIRING after a write to hop 15");

    // a second request for a waiting station passes unanswered, with hop 15
    // from that station on, so it leaves with hop 15 less the stations after it
    fork
      u_ring.send(2'd0, 4'd0, 8'h00, 32'd0);
      begin
        @(posedge ring_clk);
        u_ring.send(2'd0, 4'd0, 8'h02, 32'd0);
      end
    join
    repeat (60) @(posedge ring_clk);
    u_ring.expect_flit(2'd2, 8'h00, 1, found, data);
    if (!found || data != TOP_ID)
      fail("ring: first of two back-to-back requests to the top not answered");
    u_ring.expect_flit(2'd0, 8'h02, 1, found, data, 4'd7);
    if (!found)
      fail("ring: second of two back-to-back requests to the top did not pass unanswered");
    fork
      u_ring.send(2'd0, 4'd5, 8'h00, 32'd0);
      begin
        @(posedge ring_clk);
        u_ring.send(2'd0, 4'd5, 8'h03, 32'd0);
      end
    join
    repeat (60) @(posedge ring_clk);
    u_ring.expect_flit(2'd2, 8'h00, 1, found, data);
    if (!found || data != PART_ID)
      fail("ring: first of two back-to-back requests to partition 4 not answered");
    u_ring.expect_flit(2'd0, 8'h03, 1, found, data, 4'd12);
    if (!found)
      fail("ring: second of two back-to-back requests to partition 4 did not pass unanswered");
    if (u_ring.seen.size() != 0)
      fail($sformatf("ring: %0d extra flits after back-to-back requests", u_ring.seen.size()));
    u_ring.flush_seen();

    // a job of no rows is done at once
    begin
      test_case t = new("no rows", 2'd0);
      t.m.add_row(mask_of('{1, 2}));
      t.a.add_row('{element(0, bf(1.0))});
      t.b.add_row('{element(1, bf(1.0))});
      t.place(mem, lay, random, 0, 0);
      run_simple(t);
      if (u_memory.reads != 0 || u_memory.writes != 0)
        fail($sformatf("no rows: %0d reads and %0d writes", u_memory.reads, u_memory.writes));
    end
  endtask

  // WRITES WHILE BUSY
  task automatic test_busy_writes(test_case t);
    result res;
    bit [31:0] status;
    bit [31:0] cycles;
    bit [31:0] data;

    res = model::run(mem, t.j);
    arm_memory(t.j, res);
    start_job(t.j);
    reg_read(0, 8'h02, status);
    if (!status[0] && !status[1])
      fail($sformatf("busy writes: STATUS %08h right after the start", status));
    reg_write(0, 8'h03, {30'd0, ~t.j.semiring});
    reg_write(0, 8'h05, t.j.row_count + 5);
    reg_write(0, 8'h12, 32'h0);
    reg_write(0, 8'h01, 32'd1);
    expect_reg(0, 8'h03, {30'd0, t.j.semiring}, 32'h3, "SEMIRING written while busy");
    expect_reg(0, 8'h05, t.j.row_count, '1, "ROW_COUNT written while busy");
    wait_done(200000, status);
    check_result(t, res, status, core_cycle - job_start_cycle, cycles);
    u_memory.check_addresses = 1'b0;
  endtask

  // OTHER SEMIRINGS AND SPECIAL VALUES
  task automatic test_semirings();
    test_case t;
    shape_t s;
    s = '{rows: 24, b_rows: 40, columns: 96, mask_min: 1, mask_max: 40, a_min: 1, a_max: 10,
          b_min: 1, b_max: 24, empty_pct: 5, outside_pct: 5, repeat_pct: 15, special_pct: 10};

    t = generator::random_case("min-plus", random, 2'd1, s);
    t.place_all(mem, lay, random);
    run_simple(t);

    t = generator::random_case("or-and", random, 2'd2, s);
    t.place_all(mem, lay, random);
    run_simple(t);

    s.special_pct = 35;
    t = generator::random_case("plus-times specials", random, 2'd0, s);
    t.place_all(mem, lay, random);
    run_simple(t);

    s.special_pct = 10;
    t = generator::random_case("reserved code", random, 2'd3, s);
    t.place_all(mem, lay, random);
    test_busy_writes(t);

    // ties, cancellation and overflow in A order
    t = new("plus-times rounding", 2'd0);
    for (int k = 0; k < 6; k++)
      t.b.add_row('{element(4, 32'h3F80_0000), element(9, 32'h3F80_0000), element(17, 32'h7F00_0000)});
    t.m.add_row(mask_of('{4, 9, 17}));
    // 1 + 2^-24 + 2^-24: each sum ties to even and stays 1
    t.a.add_row('{element(0, 32'h3F80_0000), element(1, 32'h3380_0000), element(2, 32'h3380_0000),
                  element(3, 32'h4000_0000), element(4, 32'hC000_0000)});
    t.m.add_row(mask_of('{4, 17}));
    // signed zeros and an infinity minus an infinity
    t.a.add_row('{element(0, 32'h8000_0000), element(1, 32'h8000_0000), element(2, 32'h4000_0000),
                  element(3, 32'hC000_0000)});
    t.m.add_row(mask_of('{9}));
    t.a.add_row('{element(5, 32'h0040_0000), element(4, 32'h8000_0000)});
    // two finite products whose sum overflows, then a finite sum below the largest value
    t.m.add_row(mask_of('{4, 17}));
    t.a.add_row('{element(0, 32'h3F80_0000), element(1, 32'h3F80_0000)});
    t.m.add_row(mask_of('{17}));
    t.a.add_row('{element(2, 32'h3F00_0000), element(3, 32'h3EFF_0000)});
    // infinities and NaNs on either side of the multiply, in every lane
    t.b.add_row('{element(4, 32'h0000_0000), element(9, 32'h7F80_0000), element(17, 32'h7FC1_0000)});
    repeat (8) begin
      t.m.add_row(mask_of('{4, 9, 17}));
      t.a.add_row('{element(0, 32'h7F80_0000)});
      t.m.add_row(mask_of('{4, 9, 17}));
      t.a.add_row('{element(1, 32'hFFC1_0000)});
      t.m.add_row(mask_of('{4, 9, 17}));
      t.a.add_row('{element(6, 32'h3F80_0000)});
      t.m.add_row(mask_of('{4, 9, 17}));
      t.a.add_row('{element(6, 32'hFF80_0000)});
      t.m.add_row(mask_of('{4, 9, 17}));
      t.a.add_row('{element(6, 32'h0000_0000)});
    end
    t.place_all(mem, lay, random);
    run_simple(t);
  endtask

  // FP32 CORNER SUMS
  // Columns c and 1000+c of every row receive the products series[c] in A
  // order, each scaled by the row's A value, so every lane folds every
  // series once in each of the row's two mask tiles.
  function automatic bit [31:0] power_of_two(int e, bit negative = 1'b0, bit half = 1'b0);
    return {negative, 8'(127 + e), half, 22'd0};
  endfunction

  function automatic test_case fp_corners();
    test_case t = new("plus-times corners", 2'd0);
    bit [31:0] series[$][$];
    bit [31:0] one = 32'h3F80_0000;
    bit [31:0] minus_one = 32'hBF80_0000;
    bit [31:0] inf = 32'h7F80_0000;
    bit [31:0] minus_inf = 32'hFF80_0000;
    bit [31:0] nan = 32'h7FC1_0000;
    bit [31:0] minus_nan = 32'hFF81_0000;
    int columns[$];
    int longest = 0;

    // cancellation down to each bit of the sum
    for (int k = 1; k <= 24; k++) begin
      series.push_back('{one, power_of_two(-k), minus_one});
      series.push_back('{minus_one, power_of_two(-k, 1'b1, k % 2 == 1), one});
    end
    series.push_back('{32'h3F81_0000, minus_one});
    series.push_back('{32'h4001_0000, 32'hC000_0000});

    // NaN and infinity on either side of the add
    series.push_back('{one, nan});
    series.push_back('{power_of_two(-3, 1'b1), minus_nan});
    series.push_back('{inf, nan});
    series.push_back('{minus_inf, nan});
    series.push_back('{32'h0000_0000, nan});
    series.push_back('{32'h8000_0000, minus_nan});
    series.push_back('{power_of_two(-100), nan});
    series.push_back('{nan, nan});
    series.push_back('{nan, one});
    series.push_back('{one, power_of_two(-20), nan});
    series.push_back('{inf, minus_inf});
    series.push_back('{minus_inf, inf, one});
    series.push_back('{inf, inf});
    series.push_back('{one, minus_inf});
    series.push_back('{32'h0000_0000, inf});
    series.push_back('{inf, 32'h8000_0000});

    // exponents 24 to 28 apart, where the smaller operand decides the rounding
    for (int d = 24; d <= 28; d++) begin
      series.push_back('{one, power_of_two(-d, 1'b1)});
      series.push_back('{one, power_of_two(-d, 1'b1, 1'b1)});
      series.push_back('{one, power_of_two(-d, 1'b0, 1'b1)});
      series.push_back('{one, power_of_two(-23), power_of_two(-d)});
      series.push_back('{one, power_of_two(-23), power_of_two(-d, 1'b1, 1'b1)});
      series.push_back('{power_of_two(-d, 1'b1, 1'b1), 32'h3FFF_0000});
    end

    // a lone low bit of either operand breaks a tie 24 binades down
    for (int k = 3; k <= 23; k++)
      series.push_back('{one, power_of_two(-k), power_of_two(24)});
    for (int k = 1; k <= 7; k++)
      series.push_back('{power_of_two(24), {1'b0, 8'd127, 7'(1 << (7 - k)), 16'd0}});

    foreach (series[c]) begin
      columns.push_back(c);
      if (series[c].size() > longest)
        longest = series[c].size();
    end
    for (int c = 500; c < 600; c++)
      columns.push_back(c);
    foreach (series[c])
      columns.push_back(1000 + c);
    for (int n = 0; n < longest; n++) begin
      elem_q row;
      foreach (series[c])
        if (n < series[c].size())
          row.push_back(element(c, series[c][n]));
      foreach (series[c])
        if (n < series[c].size())
          row.push_back(element(1000 + c, series[c][n]));
      t.b.add_row(row);
    end
    for (int i = 0; i < 32; i++) begin
      elem_q arow;
      bit [31:0] scale = power_of_two((i % 7) - 3, i % 4 == 3);
      for (int n = 0; n < longest; n++)
        arow.push_back(element(n, scale));
      t.m.add_row(mask_of(columns));
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);
    return t;
  endfunction

  // COLUMN TILES AND A SEGMENTS
  task automatic test_tiles();
    test_case t;
    int picked[$];
    bit [31:0] spread[64];
    int both = 1;
    void'($value$plusargs("both=%d", both));

    t = new("tiles", 2'd0);
    for (int k = 0; k < 64; k++)
      t.b.add_row(generator::random_row(random, random.range(1, (k < 48) ? 3 : 60), 1024, 2'd0, 2));
    for (int i = 0; i < 16; i++) begin
      elem_q arow;
      int mask_count;
      int a_count;
      if (i % 2 == 0) begin
        mask_count = (i == 0) ? 600 : random.range(300, 600);
        a_count = random.range(6, 12);
        for (int n = 0; n < a_count; n++)
          arow.push_back(element(48 + random.range(0, 15), generator::random_value(random, 2'd0, 2)));
      end else begin
        mask_count = random.range(4, 12);
        a_count = (i == 1) ? 520 : random.range(300, 400);
        for (int n = 0; n < a_count; n++)
          arow.push_back(element(random.range(0, 47), generator::random_value(random, 2'd0, 2)));
      end
      if (i == 3 && both != 0) begin
        mask_count = 257;
        a_count = 257;
        arow = {};
        for (int n = 0; n < a_count; n++)
          arow.push_back(element(random.range(0, 47), generator::random_value(random, 2'd0, 2)));
      end
      generator::pick_columns(random, mask_count, 1024, picked);
      begin
        elem_q mrow;
        foreach (picked[q])
          mrow.push_back(element(picked[q], 0));
        t.m.add_row(mrow);
      end
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);
    run_simple(t);

    run_simple(fp_corners());

    // merge steps by the decision table over one and two tiles; every tile
    // starts with a pass over an empty B row and an empty list
    t = new("tile steps", 2'd1);
    for (int k = 0; k < 12; k++)
      t.b.add_row((k % 4 == 0) ? none_row() : generator::random_row(random, random.range(1, 40), 600, 2'd1, 0));
    for (int i = 0; i < 24; i++) begin
      elem_q arow;
      arow.push_back(element((i % 2 == 0) ? 4 * random.range(0, 2) : 12 + i, 32'd1));
      for (int n = 0; n < random.range(2, 8); n++)
        arow.push_back(element(random.range(0, 13), 32'(random.range(0, 50))));
      t.m.add_row(generator::random_row(random, random.range(1, 400), 600, 2'd1, 0));
      t.a.add_row(arow);
    end
    t.check_steps = 1'b1;
    t.place_all(mem, lay, random);
    run_simple(t);

    // long last passes of both tiles against a slow write channel, so the
    // lanes stall with folds of both signs inside the adder
    t = new("tiles against write stalls", 2'd0);
    for (int k = 0; k < 4; k++) begin
      elem_q row;
      for (int c = 0; c < 100; c++)
        row.push_back(element(4 * c, generator::random_value(random, 2'd0, 0)));
      t.b.add_row(row);
    end
    for (int i = 0; i < 16; i++) begin
      elem_q arow;
      for (int n = 0; n < 4; n++)
        arow.push_back(element(n, generator::random_value(random, 2'd0, 0)));
      t.m.add_row(generator::random_row(random, 300, 400, 2'd0, 0));
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);
    u_memory.aw_stall_pct = 85;
    u_memory.w_stall_pct = 85;
    run_simple(t);

    // Columns spread over the whole 32-bit range, so that the upper column
    // bits of a result flit held in a full up link queue differ from those of
    // the flits behind it.
    t = new("high columns against write stalls", 2'd0);
    for (int n = 0; n < 64; n++)
      spread[n] = {6'(n), 26'(random.range(0, (1 << 26) - 1))};
    for (int k = 0; k < 8; k++) begin
      elem_q row;
      generator::pick_columns(random, 40, 64, picked);
      foreach (picked[q])
        row.push_back(element(spread[picked[q]], generator::random_value(random, 2'd0, 0)));
      t.b.add_row(row);
    end
    for (int i = 0; i < 64; i++) begin
      elem_q mrow;
      elem_q arow;
      generator::pick_columns(random, 16, 64, picked);
      foreach (picked[q])
        mrow.push_back(element(spread[picked[q]], 0));
      for (int n = 0; n < 3; n++)
        arow.push_back(element(random.range(0, 7), generator::random_value(random, 2'd0, 0)));
      t.m.add_row(mrow);
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);
    run_simple(t);
    u_memory.aw_stall_pct = 0;
    u_memory.w_stall_pct = 0;

    // Folds into the one list entry, column 100, while the pass that wrote
    // it is still in the fold pipeline. Every other pass (B row 0) folds it
    // at once and ends. The passes between (B rows 1 to 3) drop zero to two
    // products ahead of the fold, so that it finds the entry in the first,
    // second or third stage, and then skip the 30 mask entries above it, so
    // that the lane runs ahead of its B rows and the passes follow each
    // other without a gap. Each of these comes twice, an odd number of
    // passes apart, to meet both list parities.
    t = new("folds behind the adder", 2'd0);
    t.b.add_row('{element(100, bf(1.5))});
    for (int ahead = 0; ahead < 3; ahead++) begin
      elem_q row;
      for (int n = 0; n < ahead; n++)
        row.push_back(element(90 + n, bf(1.0)));
      row.push_back(element(100, bf(2.0 + ahead)));
      row.push_back(element(200, bf(1.0)));
      t.b.add_row(row);
    end
    for (int i = 0; i < 16; i++) begin
      elem_q arow;
      int columns[$];
      int order[$] = '{0, 3, 0, 2, 0, 1, 0, 0, 3, 0, 2, 0, 1};
      for (int c = 100; c <= 130; c++)
        columns.push_back(c);
      foreach (order[n])
        arow.push_back(element(order[n], bf(0.25 * random.range(1, 12))));
      t.m.add_row(mask_of(columns));
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);
    run_simple(t);
  endtask

  // EMPTY ROWS AND B ROWS
  task automatic test_empty();
    test_case t;
    shape_t s;
    elem_q none;
    int no_columns[$];

    // finding 3: A {3: 2.0, 7: 0.5}, B row 3 {2, 9}, B row 7 {11}
    t = new("empty", 2'd0);
    for (int k = 0; k < 12; k++) begin
      elem_q row;
      if (k == 3)
        row = '{element(2, bf(1.5)), element(9, bf(3.0))};
      if (k == 7)
        row = '{element(11, bf(-4.0))};
      if (k == 8)
        row = '{element(2, bf(1.0)), element(11, bf(1.0)), element(12, bf(1.0))};
      t.b.add_row(row);
    end
    t.m.add_row(mask_of('{2, 9, 11}));                          // finding 3
    t.a.add_row('{element(3, bf(2.0)), element(7, bf(0.5))});
    t.m.add_row(mask_of('{2, 9, 11}));                          // empty B rows between
    t.a.add_row('{element(5, bf(2.0)), element(3, bf(2.0)), element(0, bf(1.0)), element(7, bf(0.5)),
                  element(6, bf(1.0))});
    t.m.add_row(mask_of(no_columns));                                  // empty mask
    t.a.add_row('{element(3, bf(2.0))});
    t.m.add_row(mask_of('{2, 9}));                              // empty A
    t.a.add_row(none);
    t.m.add_row(mask_of(no_columns));                                  // both empty
    t.a.add_row(none);
    t.m.add_row(mask_of('{2, 11}));                             // only empty B rows
    t.a.add_row('{element(0, bf(1.0)), element(5, bf(1.0)), element(10, bf(1.0))});
    t.m.add_row(mask_of('{2, 9, 11}));                          // at and above B_ROWS
    t.a.add_row('{element(12, bf(1.0)), element(3, bf(1.0)), element(200, bf(1.0)),
                  element(32'hFFFF_FFFF, bf(1.0))});
    t.m.add_row(mask_of('{1, 5, 7}));                           // products, none in the mask
    t.a.add_row('{element(3, bf(1.0)), element(8, bf(1.0))});
    t.m.add_row(mask_of('{2, 9, 11, 12}));                      // ordinary row between
    t.a.add_row('{element(8, bf(1.0)), element(3, bf(-1.0)), element(7, bf(0.25))});
    t.m.add_row(mask_of('{2}));                                 // last B row
    t.a.add_row('{element(11, bf(1.0)), element(8, bf(3.0))});
    t.place_all(mem, lay, random);
    run_simple(t);

    // random rows with many empties, starting past row 0
    s = '{rows: 40, b_rows: 30, columns: 64, mask_min: 0, mask_max: 20, a_min: 0, a_max: 8,
          b_min: 0, b_max: 10, empty_pct: 30, outside_pct: 15, repeat_pct: 10, special_pct: 0};
    t = generator::random_case("empty random", random, 2'd0, s);
    t.place(mem, lay, random, 5, 30);
    run_simple(t);

    // pointer pairs that decrease
    s.empty_pct = 0;
    t = generator::random_case("decreasing pointers", random, 2'd1, s);
    // columns rise through each whole array, so the rows that grow stay sorted
    t.m.renumber(1, 0);
    t.b.renumber(2, 0);
    t.place(mem, lay, random, 0, 40);
    mem.write32(t.j.m_ptr + 4 * 4, mem.read32(t.j.m_ptr + 4 * 3) - 1);
    mem.write32(t.j.a_ptr + 4 * 12, mem.read32(t.j.a_ptr + 4 * 11) - 1);
    mem.write32(t.j.b_ptr + 4 * 8, mem.read32(t.j.b_ptr + 4 * 7) - 1);
    mem.write32(t.j.m_ptr + 4 * 40, 0);
    run_simple(t);
  endtask

  // BROADCAST AND A SLOW SHARER
  task automatic test_broadcast();
    test_case t;
    int picked[$];
    elem_q shared;
    bit [31:0] status;
    result res;
    bit [31:0] cycles;
    bit [31:0] first[16];
    longint unsigned first_cycle[16];
    int heavy;
    // Tied to row 0, a sharer would get one pass of at most 100 steps for each
    // of row 0's passes of about 350 steps, under 0.3 steps a cycle.
    real bound = 0.40;

    u_memory.latency_min = 20;
    u_memory.latency_max = 40;

    // every lane needs B row 5 at the start
    t = new("broadcast", 2'd0);
    for (int k = 0; k < 16; k++)
      t.b.add_row(generator::random_row(random, (k == 5) ? 100 : random.range(4, 30), 256, 2'd0, 0));
    for (int i = 0; i < 16; i++) begin
      elem_q arow;
      arow.push_back(element(5, generator::random_value(random, 2'd0, 0)));
      for (int n = 0; n < 7; n++)
        arow.push_back(element(random.chance(50) ? 5 : random.range(0, 15), generator::random_value(random, 2'd0, 0)));
      t.a.add_row(arow);
      t.m.add_row(generator::random_row(random, 64, 256, 2'd0, 0));
    end
    t.place_all(mem, lay, random);
    run_simple(t);
    begin
      int beats = 0;
      int shared_reads = 0;
      addr_t first = t.j.b_elem + addr_t'(8 * mem.read32(t.j.b_ptr + 4 * 5));
      addr_t last = t.j.b_elem + addr_t'(8 * mem.read32(t.j.b_ptr + 4 * 6) - 1);
      for (line_t index = first[39:6]; index <= last[39:6]; index++) begin
        beats++;
        if (u_memory.line_reads.exists(index))
          shared_reads += u_memory.line_reads[index];
      end
      $display("broadcast: the %0d beats of B row 5 were read %0d times for %0d lanes", beats, shared_reads,
               8 * lanes);
    end

    // finding 10: row 0 has a long mask that B row 0 barely hits, so its
    // passes are long, and rows 5, 10 and 15 have short masks inside B row 0.
    // The other rows are empty, so at least two sharers sit in partitions
    // other than row 0's whatever lanes the rows go to.
    t = new("slow sharer", 2'd0);
    shared = generator::random_row(random, 100, 512, 2'd0, 0);
    t.b.add_row(shared);
    begin
      elem_q heavy_mask;
      int extra[$];
      bit in_shared[int];
      bit chosen[int];
      foreach (shared[e]) begin
        in_shared[int'(shared[e][31:0])] = 1'b1;
        if (e % 16 == 0)
          chosen[int'(shared[e][31:0])] = 1'b1;
      end
      generator::pick_columns(random, 400, 512, extra);
      foreach (extra[q])
        if (!in_shared.exists(extra[q]) && chosen.size() < 256)
          chosen[extra[q]] = 1'b1;
      foreach (chosen[c])
        heavy_mask.push_back(element(c, 0));
      t.m.add_row(heavy_mask);
    end
    begin
      elem_q arow;
      for (int n = 0; n < 40; n++)
        arow.push_back(element(0, generator::random_value(random, 2'd0, 0)));
      t.a.add_row(arow);
    end
    for (int i = 1; i < 16; i++) begin
      elem_q arow;
      elem_q light_mask;
      int picked_light[$];
      if (i % 5 == 0) begin
        generator::pick_columns(random, 16, 100, picked_light);
        foreach (picked_light[q])
          light_mask.push_back(element(shared[picked_light[q]][31:0], 0));
        for (int n = 0; n < 55; n++)
          arow.push_back(element(0, generator::random_value(random, 2'd0, 0)));
      end
      t.m.add_row(light_mask);
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);

    res = model::run(mem, t.j);
    arm_memory(t.j, res);
    clear_counters();
    start_job(t.j);
    repeat (1200) @(posedge clk);
    read_steps();
    first = steps;
    first_cycle = step_cycle;
    repeat (1500) @(posedge clk);
    read_steps();
    begin
      bit [31:0] second[16] = steps;
      longint unsigned second_cycle[16] = step_cycle;
      wait_done(400000, status);
      check_result(t, res, status, core_cycle - job_start_cycle, cycles);
      u_memory.check_addresses = 1'b0;
      read_steps();
      heavy = 0;
      foreach (steps[i])
        if (steps[i] > steps[heavy])
          heavy = i;
      for (int i = 0; i < 16; i++) begin
        real rate = real'(second[i] - first[i]) / real'(second_cycle[i] - first_cycle[i]);
        $display("slow sharer: lane %0d %0s steps %0d, %0.3f steps a cycle between samples", i,
                 (i == heavy) ? "heavy" : "light", steps[i], rate);
        if (i != heavy && steps[i] != 0 && rate < bound)
          fail($sformatf("slow sharer: lane %0d made %0.3f steps a cycle beside the heavy lane %0d, bound %0.2f",
                         i, rate, heavy, bound));
      end
    end
  endtask

  // RANDOM LATENCY AND BACKPRESSURE
  task automatic test_random();
    int jobs = 4;
    void'($value$plusargs("jobs=%d", jobs));
    u_memory.latency_min = 1;
    u_memory.latency_max = 100;
    u_memory.ar_stall_pct = 40;
    u_memory.r_gap_pct = 40;
    u_memory.aw_stall_pct = 40;
    u_memory.w_stall_pct = 40;
    u_memory.b_gap_pct = 40;
    u_memory.b_delay = 1;
    for (int n = 0; n < jobs; n++) begin
      test_case t;
      shape_t s;
      bit [1:0] semiring = 2'(random.range(0, 3));
      s = '{rows: random.range(20, 40), b_rows: random.range(10, 60), columns: random.range(16, 300),
            mask_min: 0, mask_max: random.range(4, 60), a_min: 0, a_max: random.range(2, 14),
            b_min: 0, b_max: random.range(2, 40), empty_pct: 8, outside_pct: 5, repeat_pct: 10,
            special_pct: 8};
      t = generator::random_case($sformatf("random %0d", n), random, semiring, s);
      t.place(mem, lay, random, random.range(0, 5), s.rows - 5);
      u_memory.latency_max = random.range(1, 120);
      run_simple(t);
    end
  endtask

  // AXI ERROR RESPONSES
  task automatic test_errors();
    test_case t;
    shape_t s;
    shape_t slot_shape;
    s = '{rows: 48, b_rows: 40, columns: 128, mask_min: 1, mask_max: 40, a_min: 1, a_max: 8,
          b_min: 1, b_max: 30, empty_pct: 0, outside_pct: 0, repeat_pct: 5, special_pct: 0};
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;

    // finding 7: zero data with SLVERR on the mask pointers of rows 16 to 31
    t = generator::random_case("row pointer error", random, 2'd0, s);
    t.place_all(mem, lay, random);
    mem.inject_error(t.j.m_ptr + 40'd64, '0);
    run_simple(t);
    mem.clear_errors();

    t = generator::random_case("A pointer error", random, 2'd1, s);
    t.place_all(mem, lay, random);
    mem.inject_error(t.j.a_ptr + 40'd128, {16{32'h0000_0003}});
    run_simple(t);
    mem.clear_errors();

    t = generator::random_case("A data error", random, 2'd0, s);
    t.place_all(mem, lay, random);
    mem.inject_error(t.j.a_elem + 40'd64 * 10, {8{64'h3F80_0000_0000_0001}});
    run_simple(t);
    mem.clear_errors();

    t = generator::random_case("mask data error", random, 2'd2, s);
    t.place_all(mem, lay, random);
    mem.inject_error(t.j.m_elem + 40'd64 * 30, {8{64'h0000_0000_0000_0005}});
    run_simple(t);
    mem.clear_errors();

    t = generator::random_case("B pointer error", random, 2'd0, s);
    t.place_all(mem, lay, random);
    mem.inject_error(t.j.b_ptr + 40'd64, {16{32'h0000_0000}});
    run_simple(t);
    mem.clear_errors();

    t = generator::random_case("B data error", random, 2'd0, s);
    t.place_all(mem, lay, random);
    mem.inject_error(t.j.b_elem + 40'd64 * 20, {8{64'h4000_0000_0000_0003}});
    mem.inject_error(t.j.b_elem + 40'd64 * 40, '1);
    run_simple(t);
    mem.clear_errors();

    // Every third mask and A line errored, so that rows end on dropped
    // elements, some with an even element still held before them.
    t = generator::random_case("scattered data errors", random, 2'd0, s);
    t.place_all(mem, lay, random);
    for (int n = 1; n < 130; n += 3) begin
      mem.inject_error(t.j.m_elem + 40'd64 * 40'(n), {8{64'h0000_0000_0000_0007}});
      mem.inject_error(t.j.a_elem + 40'd64 * 40'(n), {8{64'h3F80_0000_0000_0002}});
    end
    run_simple(t);
    mem.clear_errors();

    t = generator::random_case("write response error", random, 2'd0, s);
    t.place_all(mem, lay, random);
    u_memory.write_error[(t.j.c_len + 40'd64) >> 6] = 1'b1;
    run_simple(t);
    u_memory.write_error.delete();

    // The engine keeps each outstanding write's offset for the error report
    // in one of 16 slots, taken in turn from reset. One job runs 16 times into
    // new C arrays, each time with an error on an element write that lands in
    // the next slot. Row lengths are spared, because the writes that pass the
    // errored one may end on the same line of lengths.
    slot_shape = '{rows: 16, b_rows: 24, columns: 256, mask_min: 120, mask_max: 200, a_min: 4, a_max: 8,
                  b_min: 4, b_max: 20, empty_pct: 0, outside_pct: 0, repeat_pct: 5, special_pct: 0};
    t = generator::random_case("write error slots", random, 2'd0, slot_shape);
    t.place_all(mem, lay, random);
    write_job(t.j);
    for (int slot = 0; slot < 16; slot++) begin
      result res;
      bit [31:0] status;
      bit [31:0] cycles;
      longint unsigned number = u_memory.writes_since_reset + 8;
      number += longint'((16 + slot - int'(number % 16)) % 16);

      t.name = $sformatf("write error in slot %0d", slot);
      t.j.c_elem = lay.allocate(8 * t.m.elements() + 8, random);
      t.j.c_len = lay.allocate(4 * t.m.rows.size() + 4, random);
      res = model::run(mem, t.j);
      arm_memory(t.j, res);
      u_memory.write_error_number = number;
      u_memory.write_error_spared.delete();
      for (int n = 0; n < t.m.rows.size(); n += 16)
        u_memory.write_error_spared[(t.j.c_len + addr_t'(4 * n)) >> 6] = 1'b1;
      u_memory.write_error_armed = 1'b1;

      // only the C arrays change between the runs
      reg_write(0, 8'h14, t.j.c_elem[31:0]);
      reg_write(0, 8'h15, {24'd0, t.j.c_elem[39:32]});
      reg_write(0, 8'h16, t.j.c_len[31:0]);
      reg_write(0, 8'h17, {24'd0, t.j.c_len[39:32]});
      job_start_cycle = core_cycle;
      reg_write(0, 8'h01, 32'd1);
      wait_done(100000, status);
      check_result(t, res, status, core_cycle - job_start_cycle, cycles);
      u_memory.check_addresses = 1'b0;
      u_memory.write_error_armed = 1'b0;
      if (!u_memory.error_seen)
        fail($sformatf("%s: the job ended before an element write from write %0d on", t.name, number));
    end

    // a clean job afterwards starts with the error cleared
    t = generator::random_case("after errors", random, 2'd0, s);
    t.place_all(mem, lay, random);
    run_simple(t);
  endtask

  // RING CLOCK PHASE
  // The present time in ps. The time is first copied, because the
  // simulator truncates $realtime to whole ns inside a cast.
  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // rising edge of ring_clk after the last rising edge of clk, in ps
  function automatic int ring_phase_ps();
    longint period_ps = longint'(period_ns * 1000.0);
    return int'((now_ps() - period_ps / 2) % period_ps);
  endfunction

  // One low time of ring_clk is stretched, which moves every later edge of
  // ring_clk by the same time against clk.
  task automatic set_ring_phase(int phase_ps);
    int period_ps = int'(period_ns * 1000.0);
    @(posedge ring_clk);
    ring_stretch_ns = real'((phase_ps - ring_phase_ps() + period_ps) % period_ps) / 1000.0;
    @(posedge ring_clk);
    if (ring_phase_ps() != phase_ps)
      fail($sformatf("ring_clk phase %0d ps after clk, expected %0d ps", ring_phase_ps(), phase_ps));
  endtask

  // rst_n falls at the first falling edge of clk that is at least offset
  // cycles after the ring_clk edge at which the task is called. The time is
  // computed and not counted in clk edges, because at some phases a clk edge
  // meets the ring_clk edge, and the count would then depend on the
  // simulator's order.
  task automatic reset_after_ring_edge(int offset, int low_cycles);
    longint period_ps = longint'(period_ns * 1000.0);
    longint edge_ps = now_ps();
    longint fall_ps = (edge_ps + offset * period_ps + period_ps - 1) / period_ps * period_ps;
    #(real'(fall_ps - edge_ps) / 1000.0);
    rst_n = 1'b0;
    #(low_cycles * period_ns);
    rst_n = 1'b1;
  endtask

  // One request a station, sent in falling hop order one ring cycle apart,
  // so that all nine stations take theirs at the same ring_clk edge. The
  // core reset then falls at the given clk offset from that edge.
  task automatic requests_across_reset(bit [1:0] kind, bit [7:0] address, bit [31:0] values[9], int offset,
                                       int low_cycles);
    for (int hop = 8; hop >= 0; hop--) begin
      @(negedge ring_clk);
      u_ring.drive(1'b1, kind, 4'(hop), address, values[hop]);
    end
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        u_ring.drive(1'b0, '0, '0, '0, '0);
      end
      reset_after_ring_edge(offset, low_cycles);
    join
  endtask

  // ID READS ACROSS A CORE RESET
  task automatic ids_across_reset(int offset, int low_cycles);
    int top_answers = 0;
    int partition_answers = 0;
    bit found;
    bit [31:0] data;
    bit [31:0] wrong = '0;

    u_ring.flush_seen();
    requests_across_reset(2'd0, 8'h00, '{default: 32'd0}, offset, low_cycles);

    for (int n = 0; n < 9; n++) begin
      u_ring.expect_flit(2'd2, 8'h00, 60, found, data);
      if (!found)
        break;
      if (data == TOP_ID)
        top_answers++;
      else if (data == PART_ID)
        partition_answers++;
      else if (wrong == 0)
        wrong = data;
    end
    if (top_answers != 1 || partition_answers != 8)
      fail($sformatf("core reset: rst_n low from clk %0d for %0d cycles, %0d of 1 top and %0d of 8 partition IDs read, other data %08h",
                     offset, low_cycles, top_answers, partition_answers, wrong));
    repeat (4) @(posedge ring_clk);
    if (u_ring.seen.size() != 0)
      fail($sformatf("core reset: %0d extra flits after the ID reads, first kind %0d hop %0d", u_ring.seen.size(),
                     u_ring.seen[0].kind, u_ring.seen[0].hop));
    u_ring.flush_seen();
  endtask

  // ONE ACCESS ACROSS A CORE RESET
  // The top station takes a job start and every partition a write of STEPS0
  // at the same ring_clk edge, and rst_n falls as in the ID reads. The job
  // has one row, so an AR at the port shows that the top made its access
  // before the reset. The partitions made theirs in the same cycle, because
  // all nine stations and reset synchronizers are alike and share both
  // clocks. The reset clears the job and the counters, so STATUS and STEPS0
  // must read 0 afterwards, and a second access would leave STATUS done (the
  // job then has no rows) and STEPS0 written. Without an AR, either every
  // access was made before the reset or every one after it.
  task automatic writes_across_reset(int offset, int low_cycles);
    localparam bit [31:0] MARK = 32'h5354_4500;
    bit found;
    bit started;
    bit [31:0] data;
    bit [31:0] status;
    int cleared = 0;
    int written = 0;
    longint unsigned ar_before;
    bit [31:0] values[9];

    reg_write(0, 8'h05, 32'd1);
    u_ring.flush_seen();
    ar_before = ar_valid_cycles;
    foreach (values[hop])
      values[hop] = (hop == 0) ? 32'd1 : MARK | hop;
    requests_across_reset(2'd1, 8'h01, values, offset, low_cycles);

    for (int n = 0; n < 9; n++) begin
      u_ring.expect_flit(2'd3, 8'h01, 60, found, data);
      if (!found) begin
        fail($sformatf("one access: rst_n low from clk %0d for %0d cycles, %0d of 9 write responses", offset,
                       low_cycles, n));
        break;
      end
    end
    started = ar_valid_cycles != ar_before;

    // STATUS and every STEPS0, read at one edge as well
    for (int hop = 8; hop >= 0; hop--) begin
      @(negedge ring_clk);
      u_ring.drive(1'b1, 2'd0, 4'(hop), (hop == 0) ? 8'h02 : 8'h01, 32'd0);
    end
    @(negedge ring_clk);
    u_ring.drive(1'b0, '0, '0, '0, '0);
    u_ring.expect_flit(2'd2, 8'h02, 60, found, status);
    if (!found)
      status = 32'hFFFF_FFFF;
    for (int n = 0; n < 8; n++) begin
      u_ring.expect_flit(2'd2, 8'h01, 60, found, data);
      if (found && data == 0)
        cleared++;
      else if (found && data[31:4] == MARK[31:4] && data[3:0] inside {[1:8]})
        written++;
    end

    if (started && (status != 0 || cleared != 8))
      fail($sformatf("one access: rst_n low from clk %0d for %0d cycles, a second access after the reset (AR seen, STATUS %08h, STEPS0 cleared in %0d and written in %0d of 8)",
                     offset, low_cycles, status, cleared, written));
    else if (!started && !(status == 0 && cleared == 8) && !(status == 32'h2 && written == 8))
      fail($sformatf("one access: rst_n low from clk %0d for %0d cycles, STATUS %08h with STEPS0 cleared in %0d and written in %0d of 8",
                     offset, low_cycles, status, cleared, written));
    repeat (4) @(posedge ring_clk);
    if (u_ring.seen.size() != 0)
      fail($sformatf("one access: %0d extra flits, first kind %0d hop %0d", u_ring.seen.size(), u_ring.seen[0].kind,
                     u_ring.seen[0].hop));
    u_ring.flush_seen();
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    test_case t;
    shape_t s;
    bit [31:0] data;
    bit [31:0] status;
    result res;
    real offsets[7] = '{-45.0, -22.0, -9.0, -3.0, 0.0, 2.0, 6.0};
    bit [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h0F0F_5555};
    int sweep_phases[3] = '{625, 937, 0};   // ps after a clk rising edge
    int phase_offsets[10] = '{2, 9, 13, 14, 18, 21, 22, 23, 24, 28};
    int single_offsets[4] = '{5, 9, 13, 20};
    int start_phase;

    // every counter bit holds a one and a zero until the reset clears it
    foreach (patterns[n]) begin
      for (int p = 1; p <= 8; p++) begin
        reg_write(p, 8'h01, patterns[n]);
        reg_write(p, 8'h02, ~patterns[n]);
        reg_write(p, 8'h04, ~patterns[n]);
        reg_write(p, 8'h05, patterns[n]);
      end
      for (int p = 1; p <= 8; p++) begin
        expect_reg(p, 8'h01, patterns[n], '1, "STEPS0 pattern");
        expect_reg(p, 8'h02, (lanes == 2) ? ~patterns[n] : 32'd0, '1, "STEPS1 pattern");
        expect_reg(p, 8'h04, ~patterns[n], '1, "ROWS0 pattern");
        if (lanes == 2)
          expect_reg(p, 8'h05, patterns[n], '1, "ROWS1 pattern");
      end
    end

    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    s = '{rows: 48, b_rows: 64, columns: 256, mask_min: 40, mask_max: 120, a_min: 4, a_max: 10,
          b_min: 8, b_max: 30, empty_pct: 0, outside_pct: 0, repeat_pct: 0, special_pct: 0};
    t = generator::random_case("before core reset", random, 2'd0, s);
    t.place_all(mem, lay, random);
    res = model::run(mem, t.j);
    arm_memory(t.j, res);
    start_job(t.j);
    repeat (2500) @(posedge clk);
    reg_read(0, 8'h02, status);
    if (!status[0])
      fail($sformatf("core reset: job not busy before the reset, STATUS %08h", status));

    // reset in mid-traffic while a ring read waits on a partition
    u_memory.check_addresses = 1'b0;
    u_memory.stray_response = 1'b1;
    fork
      begin
        bit [31:0] value;
        reg_read(3, 8'h00, value);
        if (value != PART_ID)
          fail($sformatf("core reset: ring read across the reset returned %08h", value));
      end
      begin
        #25;
        core_reset(40);
      end
    join
    repeat (10) @(posedge clk);
    expect_reg(0, 8'h02, 32'd0, '1, "STATUS after core reset");
    expect_reg(0, 8'h03, 32'd0, '1, "SEMIRING after core reset");
    expect_reg(0, 8'h05, 32'd0, '1, "ROW_COUNT after core reset");
    expect_reg(0, 8'h0C, 32'd0, '1, "M_PTR_LO after core reset");
    expect_reg(0, 8'h1B, 32'd0, '1, "ROWS_DONE after core reset");
    expect_reg(0, 8'h1A, 32'd0, '1, "CYCLES after core reset");
    for (int p = 1; p <= 8; p++) begin
      expect_reg(p, 8'h01, 32'd0, '1, "STEPS0 after core reset");
      expect_reg(p, 8'h02, 32'd0, '1, "STEPS1 after core reset");
      expect_reg(p, 8'h04, 32'd0, '1, "ROWS0 after core reset");
      expect_reg(p, 8'h05, 32'd0, '1, "ROWS1 after core reset");
    end

    // ring reads that reach the engine around the end of a reset
    foreach (offsets[n]) begin
      real lead = 60.0;
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          #(lead);
          rst_n = 1'b1;
        end
        begin
          bit [31:0] value;
          int hop = n % 3;
          #(lead + offsets[n] + 1.0);
          reg_read(hop, 8'h00, value);
          if (value != ((hop == 0) ? TOP_ID : PART_ID))
            fail($sformatf("core reset: ID read %0.1f ns from the end of reset gave %08h", offsets[n], value));
        end
      join
      repeat (5) @(posedge clk);
    end
    u_memory.stray_response = 1'b0;

    // The core makes the access at the fourth clk edge after the stations
    // take the reads. The ring side sees the acknowledge two ring_clk cycles
    // after that edge and takes the data one cycle later, and the
    // acknowledge falls three clk cycles after that. The synchronized reset
    // falls two clk edges after rst_n, so offsets 2 to 31 reach every step
    // of the handshake. At the other phases the subset puts the reset at the
    // access, while the acknowledge crosses, as it arrives, around the fall
    // of the request and after the acknowledge falls.
    @(posedge ring_clk);
    start_phase = ring_phase_ps();
    for (int offset = 2; offset <= 31; offset++)
      ids_across_reset(offset, 3 + offset % 10);
    foreach (sweep_phases[n]) begin
      set_ring_phase(sweep_phases[n]);
      foreach (phase_offsets[i])
        ids_across_reset(phase_offsets[i], 3 + phase_offsets[i] % 10);
    end
    set_ring_phase(start_phase);

    // No read returns before the reset, so the one-row job issues no write.
    u_memory.latency_min = 200;
    u_memory.latency_max = 200;
    foreach (single_offsets[i])
      writes_across_reset(single_offsets[i], 3 + single_offsets[i] % 10);
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;

    // the job again, from the start
    t.name = "after core reset";
    t.j.c_elem = lay.allocate(8 * t.m.elements() + 8, random);
    t.j.c_len = lay.allocate(4 * t.m.rows.size() + 4, random);
    run_simple(t);
  endtask

  // RING RESET ALONE
  task automatic test_ring_reset();
    test_case t;
    shape_t s;
    result res;
    bit [31:0] status;
    bit [31:0] cycles;
    bit [31:0] data;
    bit answered;

    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    s = '{rows: 48, b_rows: 64, columns: 256, mask_min: 40, mask_max: 120, a_min: 4, a_max: 10,
          b_min: 8, b_max: 30, empty_pct: 0, outside_pct: 0, repeat_pct: 0, special_pct: 0};
    t = generator::random_case("ring reset", random, 2'd0, s);
    t.place_all(mem, lay, random);
    res = model::run(mem, t.j);
    arm_memory(t.j, res);
    start_job(t.j);
    repeat (1000) @(posedge clk);

    // reset while a read of a partition is on the ring
    fork
      u_ring.access(1'b0, 4'd6, 8'h01, 32'd0, data, 1'b1, answered);
      begin
        repeat (4) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        // a flit given during reset is ignored
        u_ring.send(2'd0, 4'd0, 8'h1B, 32'd0);
        repeat (3) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
    join
    foreach (u_ring.seen[i])
      if (u_ring.seen[i].addr == 8'h1B && u_ring.seen[i].kind == 2'd2)
        fail("ring reset: a request given during ring reset was answered");
    u_ring.flush_seen();

    // a request in the first cycle after the synchronizer releases
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    u_ring.read(4'd0, 8'h00, data);
    if (data != TOP_ID)
      fail($sformatf("ring reset: first read after the ring reset gave %08h", data));

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    u_ring.read(4'd8, 8'h00, data);
    if (data != PART_ID)
      fail($sformatf("ring reset: first read of partition 7 after the ring reset gave %08h", data));
    u_ring.read(4'd6, 8'h00, data);
    if (data != PART_ID)
      fail($sformatf("ring reset: read of partition 5 after its lost access gave %08h", data));
    repeat (20) @(posedge ring_clk);
    if (u_ring.seen.size() != 0)
      fail($sformatf("ring reset: %0d flits answered what was sent during reset", u_ring.seen.size()));
    u_ring.flush_seen();

    reg_read(0, 8'h02, status);
    if (!status[0] && !status[1])
      fail($sformatf("ring reset: job lost by the ring reset, STATUS %08h", status));
    wait_done(400000, status);
    check_result(t, res, status, core_cycle - job_start_cycle, cycles);
    u_memory.check_addresses = 1'b0;
  endtask

  // DIRECTED CASES OF THE DESIGN REVIEW
  task automatic test_directed();
    test_case t;
    bit [31:0] cycles;
    int picked[$];

    u_memory.latency_min = 30;
    u_memory.latency_max = 30;

    // finding 1: a 128-element B row, then a 256-entry mask tile, to one lane
    t = new("full credit", 2'd0);
    t.b.add_row(generator::random_row(random, 128, 512, 2'd0, 0));
    t.b.add_row(generator::random_row(random, 128, 512, 2'd0, 0));
    begin
      elem_q mrow;
      for (int c = 0; c < 512; c++)
        mrow.push_back(element(c, 32'hFFFF_FFFF));
      t.m.add_row(mrow);
    end
    t.a.add_row('{element(0, bf(1.0)), element(1, bf(-2.0)), element(0, bf(0.5))});
    t.place_all(mem, lay, random);
    clear_counters();
    run_case(t, cycles);
    read_steps();
    $display("full credit: %0d steps in %0d cycles", steps_total(), cycles);

    // finding 9: a 16-entry mask with one late hit, passes back to back
    t = new("late hit", 2'd0);
    for (int k = 0; k < 24; k++)
      t.b.add_row('{element(1, bf(1.0)), element(40, bf(2.0)), element(75, bf(1.0 + k))});
    begin
      elem_q arow;
      int columns[$];
      for (int c = 0; c < 16; c++)
        columns.push_back(60 + c);
      t.m.add_row(mask_of(columns));
      for (int n = 0; n < 24; n++)
        arow.push_back(element(n, bf(0.5 * (n + 1))));
      t.a.add_row(arow);
    end
    t.place_all(mem, lay, random);
    clear_counters();
    run_case(t, cycles);
    read_steps();
    $display("late hit: %0d steps in %0d cycles for one row of 24 passes", steps_total(), cycles);

    // the same row with 240 passes, so that the start is small against the passes
    begin
      elem_q arow;
      for (int n = 0; n < 240; n++)
        arow.push_back(element(n % 24, bf(0.5 * (n % 7 + 1))));
      t.a.rows[0] = arow;
      t.name = "late hit long";
      t.place_all(mem, lay, random);
      clear_counters();
      run_case(t, cycles);
      read_steps();
      $display("late hit long: %0d steps in %0d cycles for one row of 240 passes, %0.3f steps a cycle",
               steps_total(), cycles, real'(steps_total()) / real'(cycles));
    end

    // the protocol models' job: B row 0 empty, B row 1 across a beat boundary,
    // one lane asks for rows 1, 0, 0 (then 1, 0, 1) and the other for 0, 1, 1
    for (int variant = 0; variant < 4; variant++) begin
      int length = (variant < 2) ? 3 : 130;
      elem_q row1;
      elem_q none;
      t = new($sformatf("protocol model %0d", variant), 2'd0);
      row1 = generator::random_row(random, length, 512, 2'd0, 0);
      t.b.add_row(none);
      t.b.add_row(row1);
      t.m.add_row(generator::random_row(random, 200, 512, 2'd0, 0));
      t.m.add_row(generator::random_row(random, 200, 512, 2'd0, 0));
      t.a.add_row('{element(1, bf(1.0)), element(0, bf(2.0)), element((variant % 2 == 0) ? 0 : 1, bf(-1.5))});
      t.a.add_row('{element(0, bf(0.5)), element(1, bf(0.25)), element(1, bf(3.0))});
      t.place_all(mem, lay, random);
      // move B row 1 to start at element 7, so it straddles a beat
      mem.write32(t.j.b_ptr, 7);
      mem.write32(t.j.b_ptr + 4, 7);
      mem.write32(t.j.b_ptr + 8, 7 + length);
      foreach (row1[n])
        mem.write64(t.j.b_elem + addr_t'(8 * (7 + n)), row1[n]);
      run_simple(t);
    end

    // finding 9 at every distance: each pass folds both list entries, with
    // zero to four drops between them, so a fold meets its entry one to six
    // stages behind the pass that wrote it
    t = new("young entries", 2'd0);
    for (int k = 0; k < 5; k++) begin
      elem_q row;
      row.push_back(element(20, bf(1.0)));
      for (int n = 0; n < k; n++)
        row.push_back(element(30 + n, bf(1.0)));
      row.push_back(element(100, bf(-1.5)));
      t.b.add_row(row);
    end
    t.b.add_row('{element(100, bf(2.0))});
    t.b.add_row(none_row());
    for (int i = 0; i < 16; i++) begin
      elem_q arow;
      for (int n = 0; n < 48; n++)
        arow.push_back(element(random.range(0, 6), bf(0.25 * random.range(1, 12))));
      t.m.add_row(mask_of('{20, 100}));
      t.a.add_row(arow);
    end
    t.check_steps = 1'b1;
    t.place_all(mem, lay, random);
    run_simple(t);

    // the last rows of the row range, so that the end pointer of row
    // FFFFFFFF is pointer 2^32, 16 GB above the base of its array
    t = new("last rows", 2'd0);
    for (int k = 0; k < 16; k++)
      t.b.add_row(generator::random_row(random, random.range(8, 24), 256, 2'd0, 0));
    for (int i = 0; i < 5; i++) begin
      elem_q arow;
      int a_count = random.range(2, 6);
      for (int n = 0; n < a_count; n++)
        arow.push_back(element(random.range(0, 15), generator::random_value(random, 2'd0, 0)));
      t.m.add_row(generator::random_row(random, random.range(60, 120), 256, 2'd0, 0));
      t.a.add_row(arow);
    end
    t.place_from(mem, lay, random, 32'hFFFF_FFFB);
    run_simple(t);
    begin
      addr_t end_pointers[2] = '{t.j.a_ptr + 40'h4_0000_0000, t.j.m_ptr + 40'h4_0000_0000};
      foreach (end_pointers[n])
        if (!u_memory.line_reads.exists(end_pointers[n][39:6]))
          fail($sformatf("last rows: pointer 2^32 at %010h never read", end_pointers[n]));
    end
  endtask

  // SHIFT MODE THROUGH THE COLUMNS
  // In shift mode every ring station runs on its column's shift phase and the
  // top station on shift_clk0, so the ring is a chain through all four
  // columns that the RTL keeps. The phases pulse in the order 2, 3, 0, 1, so
  // a flit waits for the next shift cycle on the step from the top station
  // into column 0 and on both steps from column 1 into column 2, and crosses
  // the ring in three shift cycles.
  localparam int SHIFT_RING_CYCLES = 3;

  typedef struct {
    bit        valid;
    bit [1:0]  kind;
    bit [3:0]  hop;
    bit [7:0]  addr;
    bit [31:0] data;
  } ring_flit;

  int shift_pulses = 0;

  always @(posedge shift_clk_out)
    shift_pulses++;

  // scan_en changes only while clk is held low
  task automatic set_scan_en(bit value);
    clk_hold = 1'b1;
    wait (!clk);
    #(period_ns);
    scan_en = value;
    #(period_ns);
    clk_hold = 1'b0;
  endtask

  // ring_clk rests low through test mode, so its multiplexers also switch
  // between two low clocks
  task automatic enter_shift();
    ring_clk_hold = 1'b1;
    wait (!ring_clk);
    @(negedge clk);
    test_mode = 1'b1;
    set_scan_en(1'b1);
    @(negedge clk);
    shift_en = 1'b1;
  endtask

  // The flit is held at ring_in from the falling edge of shift_clk_out before
  // the rising edge that samples it, and ring_out is read at the next falling
  // edge. In the last cycle of a burst shift_en falls between the cycle's
  // rising edge and the sample that ends it.
  task automatic shift_step(ring_flit in, output ring_flit out, input bit last = 1'b0);
    u_ring.drive(in.valid, in.kind, in.hop, in.addr, in.data);
    @(posedge shift_clk_out);
    if (last) begin
      @(negedge clk);
      shift_en = 1'b0;
    end
    @(negedge shift_clk_out);
    out.valid = ring_out_valid;
    out.kind = ring_out_kind;
    out.hop = ring_out_hop;
    out.addr = ring_out_addr;
    out.data = ring_out_data;
  endtask

  task automatic leave_shift();
    int pulses;
    u_ring.drive(1'b0, '0, '0, '0, '0);
    repeat (16) @(posedge clk);
    pulses = shift_pulses;
    @(negedge clk);
    set_scan_en(1'b0);
    test_mode = 1'b0;
    ring_clk_hold = 1'b0;
    repeat (16) @(posedge clk);
    if (shift_pulses != pulses)
      fail($sformatf("shift: shift_clk_out pulsed %0d times after the burst ended", shift_pulses - pulses));
  endtask

  // One register access in shift mode, with nothing else on the ring.
  task automatic shift_access(bit write, int hop, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                              inout int cycles);
    ring_flit request = '{1'b1, write ? 2'd1 : 2'd0, 4'(hop), addr, wdata};
    ring_flit idle = '{default: '0};
    ring_flit seen;
    bit found = 1'b0;
    string what = $sformatf("shift: read of hop %0d address %02h", hop, addr);

    if (write)
      what = $sformatf("shift: write of hop %0d address %02h", hop, addr);
    rdata = '0;
    shift_step(request, seen);
    cycles++;
    if (seen.valid)
      fail($sformatf("%s: flit kind %0d at ring_out before the request crossed", what, seen.kind));
    for (int n = 0; n < 40 && !found; n++) begin
      shift_step(idle, seen);
      cycles++;
      if (!seen.valid)
        continue;
      if (seen.kind == (write ? 2'd3 : 2'd2) && seen.hop == 4'd0 && seen.addr == addr) begin
        found = 1'b1;
        rdata = seen.data;
      end else begin
        fail($sformatf("%s: unexpected flit kind %0d hop %0d address %02h", what, seen.kind, seen.hop, seen.addr));
      end
    end
    if (!found)
      fail($sformatf("%s: no response in 40 shift cycles", what));
    else if (write && rdata != 0)
      fail($sformatf("%s: response data %08h, expected 0", what, rdata));
  endtask

  task automatic test_shift();
    ring_flit loaded[$];
    ring_flit unloaded[$];
    ring_flit flit;
    ring_flit seen;
    ring_flit idle = '{default: '0};
    bit [31:0] data;
    bit [31:0] pattern[9];
    int cycles = 0;
    int first_pulse;

    first_pulse = shift_pulses;
    enter_shift();

    // Stream: responses pass unchanged, requests for hop 9 and above pass
    // every station with their hop nine lower, gaps stay gaps.
    for (int i = 0; i < 24; i++) begin
      flit.valid = (i % 6 != 5);
      flit.kind = flit.valid ? 2'(random.range(0, 3)) : 2'd0;
      flit.hop = (flit.kind[1] || !flit.valid) ? 4'(random.range(0, 15)) : 4'(random.range(9, 15));
      flit.addr = 8'(random.range(0, 255));
      flit.data = 32'(random.next());
      loaded.push_back(flit);
    end
    for (int i = 0; i < loaded.size() + SHIFT_RING_CYCLES; i++) begin
      shift_step((i < loaded.size()) ? loaded[i] : idle, seen);
      cycles++;
      unloaded.push_back(seen);
    end
    foreach (unloaded[i]) begin
      ring_flit want = idle;
      if (i >= SHIFT_RING_CYCLES && loaded[i - SHIFT_RING_CYCLES].valid) begin
        want = loaded[i - SHIFT_RING_CYCLES];
        if (!want.kind[1])
          want.hop = want.hop - 4'd9;
      end
      if (unloaded[i].valid != want.valid
          || (want.valid && (unloaded[i].kind != want.kind || unloaded[i].hop != want.hop
                             || unloaded[i].addr != want.addr || unloaded[i].data != want.data)))
        fail($sformatf("shift: cycle %0d ring_out valid %0d kind %0d hop %0d addr %02h data %08h, expected valid %0d kind %0d hop %0d addr %02h data %08h",
                       i, unloaded[i].valid, unloaded[i].kind, unloaded[i].hop, unloaded[i].addr, unloaded[i].data,
                       want.valid, want.kind, want.hop, want.addr, want.data));
    end

    // Every station answers on its own shift phase. A partition's registers
    // are in its core domain, so its answer also needs the column's clk
    // multiplexer on the shift clock.
    for (int hop = 0; hop <= 8; hop++) begin
      shift_access(1'b0, hop, 8'h00, '0, data, cycles);
      if (data != ((hop == 0) ? TOP_ID : PART_ID))
        fail($sformatf("shift: hop %0d ID %08h", hop, data));
    end
    for (int hop = 1; hop <= 8; hop++) begin
      pattern[hop] = 32'(random.next());
      shift_access(1'b1, hop, 8'h01, pattern[hop], data, cycles);
      shift_access(1'b1, hop, 8'h04, ~pattern[hop], data, cycles);
    end
    for (int hop = 1; hop <= 8; hop++) begin
      shift_access(1'b0, hop, 8'h01, '0, data, cycles);
      if (data != pattern[hop])
        fail($sformatf("shift: hop %0d STEPS0 %08h, expected %08h", hop, data, pattern[hop]));
    end
    shift_step(idle, seen, 1'b1);
    cycles++;
    if (seen.valid)
      fail($sformatf("shift: flit kind %0d at ring_out after the last response", seen.kind));

    leave_shift();
    if (shift_pulses - first_pulse != cycles)
      fail($sformatf("shift: %0d shift_clk_out pulses in a burst of %0d cycles", shift_pulses - first_pulse, cycles));
    $display("shift: burst of %0d shift cycles", cycles);

    // What was written in shift mode stays, and the ring works on ring_clk again.
    u_ring.flush_seen();
    for (int hop = 1; hop <= 8; hop++) begin
      expect_reg(hop, 8'h01, pattern[hop], '1, "STEPS0 after shift");
      expect_reg(hop, 8'h04, ~pattern[hop], '1, "ROWS0 after shift");
    end
    expect_reg(0, 8'h00, TOP_ID, '1, "top ID after shift");
  endtask

  function automatic elem_q none_row();
    elem_q row;
    return row;
  endfunction

  // Each test runs in a process of its own, which keeps every process small.
  bit test_go = '0;
  bit test_finished = '0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "semirings") begin
      test_semirings();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tiles") begin
      test_tiles();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "empty") begin
      test_empty();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "broadcast") begin
      test_broadcast();
      test_short_passes();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "directed") begin
      test_directed();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "shift") begin
      test_shift();
      test_finished = 1'b1;
    end
  end

  //=====================================================================
  // MAIN
  //=====================================================================
  initial begin
    int bad;
    bit [31:0] data;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("spgemm_tb: test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns,
             ring_period_ns);

    bad = selftest::run();
    if (bad != 0)
      $display("reference model self-test: %0d failures", bad);

    mem = new;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    lay = new();
    u_memory.mem = mem;
    u_memory.random = new(64'(seed) + 64'd77);

    reset_all();
    reg_read(1, 8'h03, data);
    lanes = int'(data);
    if (lanes < 1 || lanes > 2) begin
      fail($sformatf("LANES reads %0d", lanes));
      lanes = 2;
    end

    if (!(test_name inside {"workload", "registers", "semirings", "tiles", "empty", "broadcast", "random", "errors",
                            "core_reset", "ring_reset", "directed", "shift"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
    test_go = 1'b1;
    wait (test_finished);

    repeat (20) @(posedge clk);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

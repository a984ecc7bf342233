// Loads, captures and unloads every engine chain of the top netlist, checked against a reference copy.
`timescale 1ns/1ps
module scan_capture_tb;
  import scan_chains_pkg::*;

  localparam real HALF     = 0.625;    // ns, half the clk period
  localparam int  PAUSE    = 24;       // clk cycles from shift_en falling to the clock stop
  localparam real SAMPLE   = 2.0;      // ns after shift_clk_out rises, scan_in changes
  localparam real READ     = 6.0;      // ns after shift_clk_out rises, scan_out is read
  localparam real STOPPED  = 40.0;     // ns without a shift_clk_out edge
  localparam real QUIET    = 5.0;      // ns with clk held low around each change
  localparam int  REPORTED = 8;        // lines printed for each kind of error
  localparam int  TOP      = 8;        // tally index of the top's own flops

  // METHOD
  // The tested copy runs the tester's sequence: a load through the divided
  // shift clocks, shift_en low and clk stopped, scan_en low, two clk pulses
  // at 800 MHz, scan_en high with clk low, and an unload. The reference copy
  // is the same netlist under its own module names. It takes the tested
  // copy's loaded state by a deposit (every SI forced, one clk and ring_clk
  // edge with scan_en high and test_mode low, so its clock multiplexers never
  // switch), the same macro contents, and the same two clk pulses with
  // scan_en low. Its flops then hold the expected capture, and every unloaded
  // bit must match it.
  //
  // This shows that the capture pulses reach every flop exactly twice
  // through the clock multiplexers after a scan_en change, that no scan_en
  // change adds or loses an edge at any flop or partition pin, and that the
  // unload returns the captured state of the top and of every partition in
  // chain order. Both copies share the netlist, so a fault in the capture
  // logic itself shows up in both and is left to the equivalence proof.
  // Without delays, hold and setup across the mode change and at speed are
  // left to timing sign-off in capture mode. With the routed delays on the
  // tested copy, a capture pulse that reaches a flop late or a path that
  // misses the period gives a wrong bit, and the failed timing checks of
  // each window printed below are judged after the run. ring_clk stays low
  // in capture, as the integration notes give it, so the ring flops only
  // show that they hold. A macro read without chip enable leaves its read
  // register unknown, and the flops behind it are unknown in both copies.
  // Those bits are counted and compared as unknown.

  // CLOCKS
  // An enable changes only while clk_free is low, so every pulse is whole.
  logic clk_free = 1'b0;
  logic tested_run = 1'b0;
  logic reference_run = 1'b0;
  logic reference_ring_run = 1'b0;
  logic capture_run = 1'b0;
  logic tested_clk;
  logic reference_clk;
  logic reference_ring_clk;

  always #HALF clk_free = ~clk_free;

  assign tested_clk = clk_free & (tested_run | capture_run);
  assign reference_clk = clk_free & (reference_run | capture_run);
  assign reference_ring_clk = clk_free & reference_ring_run;

  // COPIES
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              shift_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic              shift_clk_out;
  logic              reference_test_mode = 1'b0;
  logic              reference_scan_en = 1'b0;
  logic [CHAINS-1:0] reference_scan_out;
  logic              reference_shift_clk_out;

  // The tester holds test_mode and scan_en high from power-up, as in the
  // shift check.
  scan_capture_copy tested (
    .clk           (tested_clk),
    .rst_n         (rst_n),
    .ring_clk      (1'b0),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .shift_en      (shift_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .shift_clk_out (shift_clk_out)
  );

  scan_capture_copy #(
    .REFERENCE (1'b1)
  ) reference (
    .clk           (reference_clk),
    .rst_n         (rst_n),
    .ring_clk      (reference_ring_clk),
    .test_mode     (reference_test_mode),
    .scan_en       (reference_scan_en),
    .shift_en      (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (reference_scan_out),
    .shift_clk_out (reference_shift_clk_out)
  );

  // MACRO CONTENTS
  // The tested copy's macros start with random words. The reference takes
  // every word and read register from them just before the capture.
  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  `define FILL_PARTITION(PART) \
    for (int word = 0; word < 256; word++) begin \
      tested.g_copy.dut.u_part``PART.\u_mask_ram0.u_ram .mem[word] = random_word(); \
      tested.g_copy.dut.u_part``PART.\u_mask_ram1.u_ram .mem[word] = random_word(); \
      tested.g_copy.dut.u_part``PART.\u_a_ram0.u_ram .mem[word] = random_word(); \
      tested.g_copy.dut.u_part``PART.\u_a_ram1.u_ram .mem[word] = random_word(); \
      tested.g_copy.dut.u_part``PART.\u_acc_ram0.u_ram .mem[word] = random_word(); \
      tested.g_copy.dut.u_part``PART.\u_acc_ram1.u_ram .mem[word] = random_word(); \
    end \
    for (int word = 0; word < 128; word++) begin \
      tested.g_copy.dut.u_part``PART.\u_bfifo0.u_ram .mem[word] = 64'(random_word()); \
      tested.g_copy.dut.u_part``PART.\u_bfifo1.u_ram .mem[word] = 64'(random_word()); \
    end

  `define COPY_RAM(PART, RAM, DATA) \
    reference.g_copy.dut.u_part``PART.RAM .mem = tested.g_copy.dut.u_part``PART.RAM .mem; \
    reference.g_copy.dut.u_part``PART.RAM .DATA = tested.g_copy.dut.u_part``PART.RAM .DATA;

  `define COPY_PARTITION(PART) \
    `COPY_RAM(PART, \u_mask_ram0.u_ram , rd_out) \
    `COPY_RAM(PART, \u_mask_ram1.u_ram , rd_out) \
    `COPY_RAM(PART, \u_a_ram0.u_ram , rd_out) \
    `COPY_RAM(PART, \u_a_ram1.u_ram , rd_out) \
    `COPY_RAM(PART, \u_acc_ram0.u_ram , rd_out) \
    `COPY_RAM(PART, \u_acc_ram1.u_ram , rd_out) \
    `COPY_RAM(PART, \u_bfifo0.u_ram , rdata_out) \
    `COPY_RAM(PART, \u_bfifo1.u_ram , rdata_out)

  task automatic fill_macros();
    `FILL_PARTITION(0)
    `FILL_PARTITION(1)
    `FILL_PARTITION(2)
    `FILL_PARTITION(3)
    `FILL_PARTITION(4)
    `FILL_PARTITION(5)
    `FILL_PARTITION(6)
    `FILL_PARTITION(7)
  endtask

  task automatic copy_macros();
    `COPY_PARTITION(0)
    `COPY_PARTITION(1)
    `COPY_PARTITION(2)
    `COPY_PARTITION(3)
    `COPY_PARTITION(4)
    `COPY_PARTITION(5)
    `COPY_PARTITION(6)
    `COPY_PARTITION(7)
  endtask

  // CLOCK PINS
  // Rising edges at every partition's clock pins and at shift_clk_out from
  // just before scan_en falls until after it has risen again.
  wire  [7:0] part_clk;
  wire  [7:0] part_ring_clk;
  int         clk_rises [8];
  int         ring_rises [8];
  int         out_rises = 0;
  bit         counting = 1'b0;
  realtime    pulse_time [2];     // clk rises given in capture
  realtime    clk_latency [8][2];

  `define PARTITION_CLOCKS(N) \
    assign part_clk[N] = tested.g_copy.dut.u_part``N.clk; \
    assign part_ring_clk[N] = tested.g_copy.dut.u_part``N.ring_clk;

  `PARTITION_CLOCKS(0)
  `PARTITION_CLOCKS(1)
  `PARTITION_CLOCKS(2)
  `PARTITION_CLOCKS(3)
  `PARTITION_CLOCKS(4)
  `PARTITION_CLOCKS(5)
  `PARTITION_CLOCKS(6)
  `PARTITION_CLOCKS(7)

  for (genvar n = 0; n < 8; n++) begin : g_pins
    always @(posedge part_clk[n]) begin
      if (counting) begin
        if (clk_rises[n] < 2) begin
          clk_latency[n][clk_rises[n]] = $realtime - pulse_time[clk_rises[n]];
        end
        clk_rises[n]++;
      end
    end

    always @(posedge part_ring_clk[n]) begin
      if (counting) begin
        ring_rises[n]++;
      end
    end
  end

  always @(posedge shift_clk_out) begin
    if (counting) begin
      out_rises++;
    end
  end

  // STATES
  // Bit p - 1 of a chain's word is the QN of the flop p places from scan_in.
  logic [LONGEST-1:0] pattern [CHAINS];    // bit i goes in on shift i + 1
  logic [LONGEST-1:0] loaded [CHAINS];     // tested copy after the load
  logic [LONGEST-1:0] deposited [CHAINS];  // reference after its deposit
  logic [LONGEST-1:0] captured [CHAINS];   // tested copy after the capture
  logic [LONGEST-1:0] expected [CHAINS];   // reference after the capture

  int load_errors = 0;
  int deposit_errors = 0;
  int capture_errors = 0;
  int unload_errors = 0;
  int clock_errors = 0;
  int unchanged = 0;
  int checked [TOP+1];
  int changed [TOP+1];
  int unknown [TOP+1];
  int wrong [TOP+1];

  function automatic void report(ref int count, input string message);
    if (count < REPORTED) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
    count++;
  endfunction

  // Tally index of the flop p places from scan_in.
  function automatic int owner(int chain, int position);
    for (int segment = 0; segment < 2; segment++) begin
      if (position >= SPAN[chain][segment][0] && position <= SPAN[chain][segment][1]) begin
        return PARTS[chain][2 * segment];
      end
    end
    return TOP;
  endfunction

  function automatic string region(int index);
    return index == TOP ? "top" : $sformatf("u_part%0d", index);
  endfunction

  task automatic check_rest(string where);
    if (shift_clk_out !== 1'b0 || part_clk !== 8'd0 || part_ring_clk !== 8'd0) begin
      report(clock_errors, $sformatf("shift_clk_out %b, partition clocks %b %b %s", shift_clk_out, part_clk,
                                     part_ring_clk, where));
    end
  endtask

  task automatic next_shift(int shifts);
    fork : wait_edge
      @(posedge shift_clk_out);
      begin
        #STOPPED;
        $display("SCAN FAIL capture: shift_clk_out stopped after %0d shift cycles", shifts - 1);
        $fatal(1, "shift clock stopped");
      end
    join_any
    disable wait_edge;
  endtask

  // Before the first unload shift scan_out shows the last flop, and after
  // shift k the flop k places before it.
  task automatic check_unload(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = LENGTH[chain] - shifts;
      logic want;
      if (position < 1) begin
        continue;
      end
      want = expected[chain][position - 1] ^ PARITY[chain][position - 1] ^ INVERT[chain];
      checked[owner(chain, position)]++;
      if (scan_out[chain] !== want) begin
        wrong[owner(chain, position)]++;
        report(unload_errors, $sformatf("chain %0d unload %0d: scan_out %b, expected %b from %s flop %0d",
                                        chain, shifts, scan_out[chain], want, region(owner(chain, position)),
                                        position));
      end
    end
  endtask

  initial begin
    int total;
    int total_changed;
    int total_unknown;
    realtime window_start;

    // PATTERN
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < LONGEST; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end
    fill_macros();

    // RESET
    // Both copies are reset with clk running. The reference stays in
    // functional mode, and both dividers come to rest.
    tested_run = 1'b1;
    reference_run = 1'b1;
    repeat (8) @(posedge clk_free);
    rst_n = 1'b1;
    repeat (24) @(posedge clk_free);
    @(negedge clk_free);
    reference_run = 1'b0;
    check_rest("at rest after reset");

    // LOAD
    // One burst of LONGEST shift cycles fills every chain, the longest
    // included, and the clock stops low once the divider has drained.
    window_start = $realtime;
    #0.2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    shift_en = 1'b1;
    for (int shifts = 1; shifts <= LONGEST; shifts++) begin
      next_shift(shifts);
      #SAMPLE;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shifts < LONGEST ? pattern[chain][shifts] : 1'bx;
      end
    end
    shift_en = 1'b0;
    repeat (PAUSE) @(posedge clk_free);
    @(negedge clk_free);
    tested_run = 1'b0;
    #QUIET;
    $display("window load %0.3f %0.3f ns", window_start, $realtime);
    check_rest("after the load");
    tested.g_copy.probe.sample();
    loaded = tested.g_copy.probe.value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        automatic logic want = pattern[chain][LONGEST - position] ^ PARITY[chain][position - 1];
        if (loaded[chain][position - 1] !== want) begin
          report(load_errors, $sformatf("chain %0d flop %0d (%s) loaded %b, expected %b", chain, position,
                                        region(owner(chain, position)), loaded[chain][position - 1], want));
        end
      end
    end

    // DEPOSIT
    // A flop's QN after the edge is the complement of its SI.
    reference_scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      reference.g_copy.deposit.value[chain] = ~loaded[chain];
    end
    reference.g_copy.deposit.hold();
    #QUIET;
    @(negedge clk_free);
    reference_run = 1'b1;
    reference_ring_run = 1'b1;
    @(negedge clk_free);
    reference_run = 1'b0;
    reference_ring_run = 1'b0;
    #QUIET;
    reference.g_copy.deposit.free();
    #QUIET;
    reference_scan_en = 1'b0;
    #QUIET;
    reference_test_mode = 1'b1;
    #QUIET;
    reference.g_copy.probe.sample();
    deposited = reference.g_copy.probe.value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        if (deposited[chain][position - 1] !== loaded[chain][position - 1]) begin
          report(deposit_errors, $sformatf("chain %0d flop %0d: reference holds %b after the deposit, tested copy %b",
                                           chain, position, deposited[chain][position - 1],
                                           loaded[chain][position - 1]));
        end
      end
    end
    copy_macros();

    // CAPTURE
    // scan_en falls and rises with clk held low, as the integration notes
    // ask, and two pulses at 800 MHz reach both copies.
    counting = 1'b1;
    window_start = $realtime;
    #QUIET;
    scan_en = 1'b0;
    #QUIET;
    @(negedge clk_free);
    pulse_time[0] = $realtime + HALF;
    pulse_time[1] = $realtime + 3 * HALF;
    capture_run = 1'b1;
    repeat (2) @(negedge clk_free);
    capture_run = 1'b0;
    #QUIET;
    tested.g_copy.probe.sample();
    captured = tested.g_copy.probe.value;
    reference.g_copy.probe.sample();
    expected = reference.g_copy.probe.value;
    scan_en = 1'b1;
    #QUIET;
    counting = 1'b0;
    $display("window capture %0.3f %0.3f ns", window_start, $realtime);
    for (int n = 0; n < 8; n++) begin
      $display("u_part%0d.clk: capture rises %0.3f and %0.3f ns after the clk edges", n, clk_latency[n][0],
               clk_latency[n][1]);
    end
    for (int n = 0; n < 8; n++) begin
      if (clk_rises[n] != 2 || ring_rises[n] != 0) begin
        report(clock_errors, $sformatf("u_part%0d: %0d clk and %0d ring_clk rises in capture, expected 2 and 0", n,
                                       clk_rises[n], ring_rises[n]));
      end
    end
    if (out_rises != 0) begin
      report(clock_errors, $sformatf("shift_clk_out rose %0d times in capture", out_rises));
    end
    check_rest("after scan_en rose");
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        automatic int index = owner(chain, position);
        changed[index] += expected[chain][position - 1] !== loaded[chain][position - 1];
        unknown[index] += $isunknown(expected[chain][position - 1]);
        if (captured[chain][position - 1] !== expected[chain][position - 1]) begin
          report(capture_errors, $sformatf("chain %0d flop %0d (%s) captured %b, reference %b", chain, position,
                                           region(index), captured[chain][position - 1],
                                           expected[chain][position - 1]));
        end
      end
    end

    // UNLOAD
    check_unload(0);
    window_start = $realtime;
    @(negedge clk_free);
    tested_run = 1'b1;
    repeat (4) @(posedge clk_free);
    #0.2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = 1'($urandom);
    end
    shift_en = 1'b1;
    for (int shifts = 1; shifts < LONGEST; shifts++) begin
      next_shift(shifts);
      #SAMPLE;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      shift_en = shifts < LONGEST - 1;
      #(READ - SAMPLE);
      check_unload(shifts);
    end
    $display("window unload %0.3f %0.3f ns", window_start, $realtime);

    // VERDICT
    // A capture that changed nothing in a partition would prove nothing
    // there, so it fails too.
    total = 0;
    total_changed = 0;
    total_unknown = 0;
    for (int index = 0; index <= TOP; index++) begin
      $display("%s: %0d bits unloaded, %0d changed by the capture, %0d unknown in both copies, %0d wrong",
               region(index), checked[index], changed[index], unknown[index], wrong[index]);
      if (changed[index] == 0) begin
        report(unchanged, $sformatf("%s: the capture changed no bit", region(index)));
      end
      total += checked[index];
      total_changed += changed[index];
      total_unknown += unknown[index];
    end
    if (load_errors + deposit_errors + capture_errors + unload_errors + clock_errors + unchanged > 0) begin
      $display("SCAN FAIL capture: %0d load, %0d deposit, %0d capture, %0d unload and %0d clock errors, %0d blocks unchanged by the capture",
               load_errors, deposit_errors, capture_errors, unload_errors, clock_errors, unchanged);
      $fatal(1, "scan capture failed");
    end
    $display("SCAN PASS capture: %0d chains loaded with random bits, two clk pulses changed %0d of %0d bits (%0d unknown in both copies), every unloaded bit equals the reference in the top and 8 partitions, each partition clock pin pulsed twice and no edge at either scan_en change",
             CHAINS, total_changed, total, total_unknown);
    $finish;
  end

endmodule

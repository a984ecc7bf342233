// Shifts a stream through every engine chain of the top netlist on its divided shift clocks.
`timescale 1ns/1ps
module scan_top_tb;
  import scan_chains_pkg::*;
  import scan_stream_pkg::*;

  localparam int  FIRST_BURST = 2000;    // shift cycles before the first pause
  localparam int  PAUSE       = 24;      // clk cycles with shift_en low
  localparam real SAMPLE      = 2.0;     // ns after shift_clk_out rises
  localparam real STOPPED     = 40.0;    // ns without a shift_clk_out edge
  localparam int  SYNC_EXPECTED = 4;     // both stages of the core and ring synchronizers

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              shift_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic              shift_clk_out;
  int                mismatches [CHAINS];
  int                wrong_flops [CHAINS];
  int                clock_errors = 0;
  int                longest;

  always #0.625 clk = ~clk;

  // The tester holds test_mode and scan_en high from power-up, so no clock
  // multiplexer switches, and scan_in stays unknown until the divider rests.
  spgemm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .axi_awid       (),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_awsize     (),
    .axi_awburst    (),
    .axi_awvalid    (),
    .axi_awready    (1'b0),
    .axi_wdata      (),
    .axi_wstrb      (),
    .axi_wlast      (),
    .axi_wvalid     (),
    .axi_wready     (1'b0),
    .axi_bid        (6'd0),
    .axi_bresp      (2'd0),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .axi_arid       (),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_rid        (6'd0),
    .axi_rdata      (512'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .ring_in_valid  (1'b0),
    .ring_in_kind   (2'd0),
    .ring_in_hop    (4'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_kind  (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .shift_en       (shift_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shift_clk_out  (shift_clk_out)
  );

  // PHASES AT THE PARTITION PINS
  // Column n carries phase n, on both clock pins of both of its partitions.
  logic [3:0] phase;
  logic [7:0] part_clk;
  logic [7:0] part_ring_clk;
  assign part_clk = {dut.u_part7.clk, dut.u_part6.clk, dut.u_part5.clk, dut.u_part4.clk,
                     dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};
  assign part_ring_clk = {dut.u_part7.ring_clk, dut.u_part6.ring_clk, dut.u_part5.ring_clk, dut.u_part4.ring_clk,
                          dut.u_part3.ring_clk, dut.u_part2.ring_clk, dut.u_part1.ring_clk, dut.u_part0.ring_clk};
  assign phase = part_clk[3:0];

  logic    checking = 1'b0;
  int      last_phase = -1;
  realtime last_rise = 0.0;
  realtime rise_time [4];
  int      pulses [4];
  int      bursts = 0;
  real     clock_skew = 0.0;    // allowed offset of a partition clock edge, with delays
  real     output_skew = 0.0;   // the same for shift_clk_out

  initial begin
    void'($value$plusargs("clock_skew_ns=%f", clock_skew));
    void'($value$plusargs("output_skew_ns=%f", output_skew));
  end

  function automatic void clock_error(string message);
    if (clock_errors < REPORTED) begin
      $display("clock at %0.3f ns: %s", $realtime, message);
    end
    clock_errors++;
  endfunction

  // A burst starts on phase 2 and ends on phase 1, and the phases rise in the
  // order 2, 3, 0, 1, 2.5 ns apart, each high for 5 ns.
  for (genvar n = 0; n < 4; n++) begin : g_phase
    always @(posedge phase[n]) begin
      if (checking) begin
        if (last_phase < 0 || $realtime - last_rise > 2.5 + clock_skew) begin
          if (last_phase >= 0 && last_phase != 1) begin
            clock_error($sformatf("burst ended on phase %0d", last_phase));
          end
          if (n != 2) begin
            clock_error($sformatf("burst started on phase %0d", n));
          end
          bursts++;
        end else if (n != (last_phase + 1) % 4) begin
          clock_error($sformatf("phase %0d rose after phase %0d", n, last_phase));
        end else if ($realtime - last_rise < 2.5 - clock_skew || $realtime - last_rise > 2.5 + clock_skew) begin
          clock_error($sformatf("phase %0d rose %0.3f ns after phase %0d", n, $realtime - last_rise, last_phase));
        end
        pulses[n]++;
        rise_time[n] = $realtime;
        last_phase = n;
        last_rise = $realtime;
      end
    end

    always @(negedge phase[n]) begin
      if (checking && ($realtime - rise_time[n] < 5.0 - clock_skew || $realtime - rise_time[n] > 5.0 + clock_skew)) begin
        clock_error($sformatf("phase %0d high for %0.3f ns", n, $realtime - rise_time[n]));
      end
    end
  end

  // CLOCK PINS AGAINST THEIR PHASE
  // Followers 0 to 15 are the clk and ring_clk pins of u_part0 to u_part7,
  // follower 16 is shift_clk_out on phase 0. Every change of a follower must
  // come within its tolerance of the same change of its phase, before or
  // after it, and the change counts must agree at rest, so that a short extra
  // pulse fails as well.
  localparam int FOLLOWERS = 17;
  logic [FOLLOWERS-1:0] follower;
  int      phase_edges [4];
  int      follower_edges [FOLLOWERS];
  realtime largest_offset [FOLLOWERS];

  assign follower = {shift_clk_out, part_ring_clk[7], part_clk[7], part_ring_clk[6], part_clk[6],
                     part_ring_clk[5], part_clk[5], part_ring_clk[4], part_clk[4], part_ring_clk[3], part_clk[3],
                     part_ring_clk[2], part_clk[2], part_ring_clk[1], part_clk[1], part_ring_clk[0], part_clk[0]};

  function automatic string follower_name(int index);
    if (index == FOLLOWERS - 1) begin
      return "shift_clk_out";
    end
    return $sformatf("u_part%0d.%s", index / 2, index % 2 ? "ring_clk" : "clk");
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_phase_edges
    always @(phase[n]) begin
      if (checking) begin
        phase_edges[n]++;
      end
    end
  end

  for (genvar f = 0; f < FOLLOWERS; f++) begin : g_follower
    localparam int COLUMN = f == FOLLOWERS - 1 ? 0 : (f / 2) % 4;
    bit      apart = 1'b0;
    bit      pin_first;
    string   first_edge;
    realtime apart_since;

    // Runs after every change of the follower or its phase. Both may change
    // in one time step without delays, so the interval is then 0.
    function automatic void compare(bit pin_moved);
      realtime tolerance = f == FOLLOWERS - 1 ? output_skew : clock_skew;
      realtime offset;
      if (follower[f] !== phase[COLUMN]) begin
        if (!apart) begin
          apart = 1'b1;
          pin_first = pin_moved;
          first_edge = (pin_moved ? follower[f] : phase[COLUMN]) === 1'b1 ? "rose" : "fell";
          apart_since = $realtime;
        end
      end else if (apart) begin
        apart = 1'b0;
        offset = $realtime - apart_since;
        if (offset > largest_offset[f]) begin
          largest_offset[f] = offset;
        end
        if (offset > tolerance + 1.0e-6) begin
          clock_error($sformatf("%s %s %0.3f ns %s phase %0d", follower_name(f), first_edge, offset,
                                pin_first ? "before" : "after", COLUMN));
        end
      end
    endfunction

    always @(follower[f]) begin
      if (checking) begin
        follower_edges[f]++;
        compare(1'b1);
      end
    end

    always @(phase[COLUMN]) begin
      if (checking) begin
        compare(1'b0);
      end
    end
  end

  task automatic check_clocks_at_rest(string when);
    if (part_clk !== 8'd0 || part_ring_clk !== 8'd0 || shift_clk_out !== 1'b0) begin
      clock_error($sformatf("shift clocks %b %b %b at rest %s", part_clk, part_ring_clk, shift_clk_out, when));
    end
    for (int f = 0; f < FOLLOWERS; f++) begin
      automatic int column = f == FOLLOWERS - 1 ? 0 : (f / 2) % 4;
      if (follower_edges[f] != phase_edges[column]) begin
        clock_error($sformatf("%s changed %0d times, phase %0d %0d times, %s", follower_name(f), follower_edges[f],
                              column, phase_edges[column], when));
        follower_edges[f] = phase_edges[column];
      end
    end
  endtask

  // SHIFT
  task automatic check_outputs(int shifts);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check_bit(chain, shifts, LENGTH[chain], INVERT[chain], scan_out[chain], 1'b1, expected)) begin
        if (mismatches[chain] < REPORTED) begin
          $display("chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifts, scan_out[chain], expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

  scan_chain_probe probe ();

  task automatic check_flops(int shifts);
    int first;
    int wrong;
    probe.sample();
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = check_contents(chain, shifts, probe.value[chain], 1'b1, first);
      if (wrong > 0) begin
        $display("chain %0d after %0d shifts: %0d flops wrong, first at position %0d", chain, shifts, wrong, first);
      end
      wrong_flops[chain] += wrong;
    end
  endtask

  task automatic next_shift(int shifts);
    fork : wait_edge
      @(posedge shift_clk_out);
      begin
        #STOPPED;
        $display("SCAN FAIL top: shift_clk_out stopped after %0d shift cycles", shifts - 1);
        $fatal(1, "shift clock stopped");
      end
    join_any
    disable wait_edge;
  endtask

  initial begin
    int failed;
    int widest;
    string sync_chains;
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    // DIVIDER RESET
    // After the reset the divider runs one turn with its gates shut and rests.
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (24) @(posedge clk);
    checking = 1'b1;
    check_clocks_at_rest("after reset");

    // THREE BURSTS
    // The flops are read at each pause, so that a phase order that moves a
    // partition's bits ahead of the top's shows up although scan_out does not.
    #0.2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end
    shift_en = 1'b1;
    for (int shifts = 1; shifts <= longest + STREAM_BITS; shifts++) begin
      next_shift(shifts);
      #SAMPLE;
      check_outputs(shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, shifts);
      end
      if (shifts == FIRST_BURST || shifts == longest || shifts == longest + STREAM_BITS) begin
        shift_en = 1'b0;
        repeat (PAUSE) @(posedge clk);
        #0.2;
        check_outputs(shifts);
        check_flops(shifts);
        check_clocks_at_rest("after a burst");
        shift_en = shifts < longest + STREAM_BITS;
      end
    end
    checking = 1'b0;

    // CHAIN ORDER
    // Chains 0 to 7 pass columns 0 and 1 and close on a top register, chains
    // 8 to 15 pass columns 3 and 2, each through chain n % 4 of a partition.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first = chain < 4 ? 0 : chain < 8 ? 4 : chain < 12 ? 3 : 7;
      automatic int second = chain < 4 ? 1 : chain < 8 ? 5 : chain < 12 ? 2 : 6;
      if (PARTS[chain][0] != first || PARTS[chain][2] != second || PARTS[chain][1] != chain % 4
          || PARTS[chain][3] != chain % 4 || CLOSING[chain] != (chain < 8 ? 1 : 0)) begin
        $display("chain %0d passes u_part%0d.%0d and u_part%0d.%0d with %0d top registers after, expected u_part%0d.%0d and u_part%0d.%0d with %0d",
                 chain, PARTS[chain][0], PARTS[chain][1], PARTS[chain][2], PARTS[chain][3], CLOSING[chain],
                 first, chain % 4, second, chain % 4, chain < 8 ? 1 : 0);
        mismatches[chain]++;
      end
    end

    // VERDICT
    if (bursts != 3) begin
      clock_error($sformatf("%0d bursts seen, 3 given", bursts));
    end
    for (int n = 0; n < 4; n++) begin
      if (pulses[n] != longest + STREAM_BITS) begin
        clock_error($sformatf("phase %0d pulsed %0d times in %0d shift cycles", n, pulses[n], longest + STREAM_BITS));
      end
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches at scan_out, %0d wrong flops%s", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", mismatches[chain], wrong_flops[chain],
               HOLDS_SYNC[chain] ? ", holds a top reset synchronizer, flushed with 0101" : "");
      failed += mismatches[chain] > 0 || wrong_flops[chain] > 0;
    end

    // SYNCHRONIZERS
    // Every stage must be on a chain, so that the flush has passed 0101
    // through it and out at scan_out.
    sync_chains = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (HOLDS_SYNC[chain]) begin
        sync_chains = {sync_chains, $sformatf(" %0d", chain)};
      end
    end
    if (SYNC_FLOPS.sum() != SYNC_EXPECTED) begin
      $display("%0d reset synchronizer flops on the chains, expected %0d", SYNC_FLOPS.sum(), SYNC_EXPECTED);
      failed++;
    end
    $display("phases: %0d %0d %0d %0d pulses in %0d bursts, %0d clock errors", pulses[0], pulses[1], pulses[2],
             pulses[3], bursts, clock_errors);
    widest = 0;
    for (int f = 1; f < FOLLOWERS - 1; f++) begin
      widest = largest_offset[f] > largest_offset[widest] ? f : widest;
    end
    $display("clock pins: at most %0.3f ns from their phase (%s, tolerance %0.3f ns), shift_clk_out at most %0.3f ns from phase 0 (tolerance %0.3f ns)",
             largest_offset[widest], follower_name(widest), clock_skew, largest_offset[FOLLOWERS-1], output_skew);
    if (failed > 0 || clock_errors > 0) begin
      $display("SCAN FAIL top: %0d of %0d chains or checks wrong, %0d clock errors", failed, CHAINS, clock_errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS top: %0d chains of %0d to %0d flops, every bit out in order after exactly the chain length, chain order as specified, 0101 flushed through the %0d reset synchronizer flops on chains%s, every flop read at %0d pauses, phases 2 3 0 1",
             CHAINS, LENGTH.min()[0], longest, SYNC_EXPECTED, sync_chains, bursts);
    $finish;
  end

endmodule

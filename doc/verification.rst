Verification
============

The engine is verified at the top level by one self-checking testbench
(``tb/``). A reference model of the engine, bit-exact for all three
semirings, computes every C element and row length of a job from the
memory image, and the scoreboard compares each AXI write and the final
memory against it. The bench also holds every AXI address to the arrays of
the running job, counts the merge steps of each lane against the decision
table of the interface specification, and stops on a watchdog.

The partition is tested where it stands, as each of the eight instances in
the top, through its own design file.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - levels
   * - workload
     - the sustained plus-times job (see Throughput), its figure, and the
       lanes' STEPS and ROWS counters
     - both
   * - registers
     - every ring register of both levels with bit patterns, read-only and
       unlisted addresses, writes while busy
     - top
   * - semirings
     - min-plus and or-and, BF16 rounding and special values
     - both
   * - tiles
     - column tiles and A segments past 256, FP32 corner sums (cancellation,
       NaN and infinity, exponent gaps of 24 to 28, a lone low bit that breaks
       a rounding tie), merge steps against the decision table, write
       channel stalls, result columns over the whole 32-bit range, folds
       into a list entry still in the fold pipeline
     - both
   * - empty
     - empty mask, A and B rows
     - top
   * - broadcast
     - one B row needed by all lanes, a slow sharer, and the job of short
       passes (see Throughput)
     - top
   * - random, two seeds
     - random jobs with random AXI latency and backpressure on every channel
     - top
   * - errors
     - SLVERR on pointers and data of every array, scattered errored mask and
       A lines, an errored write response, one in each of the 16 outstanding
       write slots, a clean job afterwards
     - both
   * - core_reset
     - a core reset alone in mid-traffic, counters after it, an access in the
       first cycle after the reset ends, reads of ID at all nine stations
       with the reset falling at every ``clk`` offset across their handshake
       at four ``ring_clk`` phases, and writes across the reset that must be
       made exactly once
     - both
   * - ring_reset
     - a ring reset alone in mid-traffic, an access in the first cycle after
       it
     - both
   * - directed
     - the cases of the design review and of the protocol models'
       counterexamples, and a job of the last five rows of the 32-bit row
       range
     - top
   * - shift
     - shift mode through every column: a stream of ring flits loaded at
       ``ring_in`` and unloaded at ``ring_out`` on ``shift_clk_out``, then a
       read or write of every station, each answered on its column's shift
       phase, and the number of ``shift_clk_out`` pulses in the burst
     - top, RTL only

The RTL has no scan path, since the chains are stitched by the flow. In
shift mode it still clocks every ring station and every partition's core
domain from the column's shift phase, so the shift run loads and unloads the
ring as the chain through the columns. The phases pulse in the order 2, 3,
0, 1, so a flit crosses the ring in exactly three shift cycles, and a
register access to a partition needs the column's ``clk`` multiplexer on its
shift clock. The run is listed as an extra bench of the top's sign-off
configuration, because the bench takes at most twelve runs and because on the
final netlist the top's registers shift scan data in shift mode, where the
run expects the ring. It counts for the mutant and coverage checks, but not
in the gate-level runs or at a release.

Every array of a job gets a 256 MB region of its own at a random place in
the 40-bit address space, so every address bit takes both values. The job of
the last rows (``ROW_FIRST`` = 0xFFFFFFFB, ``ROW_COUNT`` = 5) has sparse
pointer and length arrays. Only the entries of its rows, and pointer 2^32,
are placed, in a region of their own 16 GB above the array's base, and the
run checks that pointer 2^32 is read at ``A_PTR + 0x4_0000_0000`` and
``M_PTR + 0x4_0000_0000``.

In the core reset sweep the nine reads of ID go out in falling hop order,
one ring cycle apart, so that every station takes its read at the same
``ring_clk`` edge. ``rst_n`` then falls at the first ``clk`` falling edge
that is at least 2 to 31 cycles after that edge and stays low for 3 to 12
cycles, and every response must carry its station's ID. The core makes the
access at the fourth ``clk`` edge after the ring edge. The ring side sees
the acknowledge at the second ``ring_clk`` edge and takes the data at the
third, and the acknowledge falls three ``clk`` cycles later, so the offsets
cover the whole handshake.

Since 10 ns is exactly eight core cycles, ``ring_clk`` keeps one phase to
``clk`` unless the bench moves it. The sweep moves it by stretching one low
time of ``ring_clk`` and runs at four phases:

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` rising edge after a ``clk`` rising edge
     - offsets
   * - 245 ps, the phase at which the bench starts
     - 2 to 31
   * - 625 ps (on the falling edge of ``clk``), 937 ps, and 0 ps (on the
       rising edge)
     - 2, 9, 13, 14, 18, 21, 22, 23, 24, 28

The subset puts the synchronized reset at the access, while the acknowledge
crosses, as it reaches the ring side, around the fall of the request and
after the acknowledge has fallen. The stretches add up to one ``clk``
period, so the rest of the run keeps the starting phase.

Note that the bench has no delays. At every phase each step of the
handshake falls on the same ``clk`` and ``ring_clk`` edge, counted from the
edge that takes the reads, and a flop that samples the other domain on a
coincident edge takes the old value. The phases therefore give the
synchronizers no new case, which only a simulation with delays could. A
ring station whose acknowledge and read data take the core reset fails the
sweep at offsets 9 and 14 to 21 at the starting phase, and at 9, 14 and 18
(and 21 at 625 ps) at the other three.

A second sweep checks that an access which meets a core reset is made
exactly once. The top station takes a job start with ``ROW_COUNT`` = 1 and
every partition a write of ``STEPS0``, all at one ``ring_clk`` edge, and
``rst_n`` falls at least 5, 9, 13 or 20 cycles after it. The memory answers
reads after 200 cycles, so nothing returns before the reset.

* An AR at the port shows that the top made its access before the reset.
  The partitions made theirs in the same cycle, since all nine stations and
  reset synchronizers are alike and run on the same clocks. The reset
  clears the job and the counters, so ``STATUS`` and every ``STEPS0`` must
  read 0 afterwards. A second access would leave ``STATUS`` done, because
  the job has no rows by then, and ``STEPS0`` at the written value.
* Without an AR, either every access was made before the reset (all read
  0) or every one after it (``STATUS`` done and every ``STEPS0`` written).

The check sees only the ports, so it holds on the netlists as well. It
fails at all four offsets on a ring station whose acknowledge takes the core
reset and on one whose capture is not blocked by the acknowledge, while the
ID sweep and every other run of the top pass on both. It rests on the
stations running in step.

Throughput
----------

The workload run is one sustained plus-times job, whose figure the sign-off
goal judges against 7.2 merge steps a cycle:

* 48 rows, mask rows of 236 to 244 entries and B rows of 28 to 36 elements
  out of 512 columns, 12 A elements a row over 256 B rows, so b <= m;
* every array packed, so rows start at any element offset of a beat;
* every AXI ready high, each read answered 80 cycles (100 ns) after its AR
  and each write 80 cycles after it is accepted.

It prints the job's throughput figure as ``FIGURE merge_steps_per_cycle``
and its ``CYCLES`` as ``FIGURE cycles``, and gives the activity for power.

The broadcast run ends with a job of short passes, about 170 steps each, at
the same latencies: 128 rows, mask rows of 120 to 136 entries and B rows of
24 to 40 elements out of 1024 columns, 10 to 14 A elements a row over 4096
B rows. It prints its figure as ``FIGURE short_pass_steps_per_cycle`` and
fails the run below 0.9 merge steps a lane a cycle, 7.2 with one lane. It
stays out of the workload run, so that the partition's own runs and the
power activity do not depend on it.

Mutants
-------

Mutants join CI at both levels. The partition level runs the workload,
semirings, errors, core_reset, ring_reset and tiles runs, which keeps its
mutant check within the CI time.

Three partition mutants survive the present bench. Each is equivalent to
the design, as the reasoning below shows, so no test can catch it:

* ``spgemm_fp32_add``, ``shift >= 27`` made ``shift >= 26``. At a shift of
  26 the design keeps the hidden bit as the last bit of the smaller operand
  and ORs the lost bits into it, which gives 1. The mutant shifts everything
  out and sets the sticky bit from the nonzero operand, which also gives 1. A
  zero operand gives 0 both ways.
* ``spgemm_partition``, bit 2 of the A buffer address inverted. The address
  multiplexer serves both the write and the read port, so the mutant only
  permutes the words of the A buffer.
* ``spgemm_acc_stream``, ``next_index < length`` held true. Entries pushed
  past the end of the list follow its last entry, after which the merge
  reads only the finished flag, and the next pass reloads the queue.

At the top level, mutants are placed in one partition instance or in the
top's own logic, so a corner case must reach every lane to catch a mutant
in any of them. Two top-level survivors are equivalent:

* ``spgemm_head_queue``, a bit of the loaded constant inverted in the
  accumulator stream's word queue. That queue loads a count of zero, so the
  changed entry is empty and is written by a push before it is read.
* ``spgemm_fold``, ``young_out[0]`` stuck at 1. Every advance loads the
  merge's own list parity into stage 1, so stage 1 holds an operation of the
  previous pass only until the first advance after a pass ends. Nothing is
  popped before then, so a fold in that cycle reads list entry 0. The
  operation that ended the pass is either a producer, which the design
  already counts as young, or it carries the finished list's length as its
  index. That length is at least 1 whenever the list has an entry 0, so the
  forced term never matches the entry that the fold reads. With the mutant
  in all eight partitions, all twelve runs give the same results and the
  same CYCLES for every job. This rests on the reasoning and the runs: a
  bounded formal check reached only five cycles and proves nothing.

The sign-off mutant run on t21 left three top-level survivors: the two
above and ``spgemm_clock_mux`` of ``u_part3`` with its shift clock input
stuck at 0. The bench then saw only the engine's ports in functional mode,
and in the RTL no port shows a partition's clock, since the scan outputs are
tied low. The shift run now catches it, because the register accesses to
``u_part3`` get no answer in shift mode. The same fault in the routed netlist
(the multiplexer cell's shift clock input tied low) also fails the scan shift
check on the top, with 4 of 16 chains wrong (``check-scan-cases``, case
``top_clock``, run t17).

Survivors of earlier runs that were not equivalent each got a test: an AR
slice entry bit stuck at 1 (arrays at random places in the address space),
a lost sticky bit in the FP32 adder (a lone low bit that breaks a tie), a
missing flush of a held element at an errored line end (scattered errored
lines), a partition register write strobe stuck at 1 (counters left behind
a read of themselves), a BF16 NaN test on one operand (infinities and
NaNs on both sides of the multiply, in every lane), the gate enable of one
outstanding write slot stuck at 1 in the result writer (an errored element
write in each of the 16 slots, answered only once later writes fill the
other 15), and the write select of one bit of a lane's result queue in
the up transmitter stuck at 1 (result columns spread over the whole 32-bit
range against write stalls, so the upper column bits of a held flit differ
from those of the flits behind it).

The merge's check for young entries with the third fold stage's pass parity
stuck at 0 (survivor 91 of the partition) lets a fold of a pass of parity 0
read its entry while the pass that wrote it is still in that stage. The fold
then takes the cached value of an earlier pass of the same parity, so the
result is wrong. In passes of parity 1 the mutant only adds stalls, which
show in CYCLES alone. A fold meets its entry in the third stage only when it
comes three cycles after the write, which needs a previous list of at most
three entries and passes that follow each other without a gap. No other
partition run reaches it, and the directed run's case of every distance does
not either, because its passes wait for their B rows. The tiles run has a case of one-entry lists in passes back to back, in
which the fold finds its entry in the first, second or third stage at both
parities. With the mutant in any one partition, both of that lane's rows
end with a wrong value.

Gate-level checks
-----------------

The sign-off command runs the bench on the synthesized and the final
netlists from three random starts and from all ones. The project's own
checks cover scan and reset, which the bench does not reach. Each fails on
a broken copy of its input (``make check-scan-cases``,
``check-xprop-cases``, ``check-scan-inert-cases``).

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - result
   * - ``check-scan-partition``
     - traces the four chains of the routed partition, shifts patterns
       through them and flushes 0101 through the chain that holds the reset
       synchronizers
     - passes: chains of 1,463 and 1,464 flops
   * - ``check-scan-top``
     - the same for the 16 engine chains, with the chain order, the lockup
       latches and the phase order 2, 3, 0, 1
     - passes on the routed top (run r3): chains of 4,288 to 4,292 flops
   * - ``check-scan-capture``
     - loads random bits, gives two capture pulses at speed with
       ``scan_en`` low, unloads, and compares every bit with a second copy
       of the netlist given the same state
     - passes on the routed top (run r3): 9,398 of 68,646 bits changed in
       capture, 320 unknown in both copies, every partition clock pin
       pulsed exactly twice
   * - ``check-xprop``
     - runs the top's RTL from unknown state through both resets
     - passes: no control output unknown after reset
   * - ``check-scan-inert``
     - proves on the routed netlists that, with ``scan_en`` held low, the
       partition's scan inputs and the partitions' scan outputs reach no
       register, memory or clock, which the false paths through those pins
       in the ``func`` and ``capture`` constraints claim; logic values under
       case analysis decide where the data stops
     - passes on the routed netlists of run r3; fails on a partition netlist whose first scan flop takes ``scan_in[1]`` as data
   * - ``check-scan-partition-delays``, ``check-scan-top-delays``
     - the shift checks above with the cell and wire delays of the routed
       databases (SDF from their parasitics), at the fast corner with the
       shortest delays and at the slow corner with the longest; the clock
       checks of the top compare the edge times of every partition clock
       pin with its column's phase, within 0.5 ns, and of ``shift_clk_out``
       with phase 0, within 1.0 ns
     - both levels pass at both corners (run r3); the partition pins stay
       within 0.047 ns of their phase at SS and ``shift_clk_out`` within
       0.426 ns; fails on a partition whose flop has a clock wire 3 ns late
       and on a top whose ``u_part5.ring_clk`` driver is 1 ns slow
       (``check-scan-delay-cases``)
   * - ``check-scan-capture-delays``
     - the capture check with the routed delays on the tested copy, the
       top's SDF on the top and the partition's on each of the eight
       instances, at both corners; the reference copy keeps none. Besides
       the bits, a failed timing check of the tested copy between the two
       ``scan_en`` changes fails the run
     - passes at FF and SS on run r3's databases (the same 9,398 of 68,646
       bits changed as without delays, no failed timing check); passed at
       FF and SS on run r1's: the same 9,232 of 66,781
       bits changed as without delays, no failed timing check in the
       capture window, the partition ``clk`` pins 0.247 to 0.262 ns (FF) and
       0.466 to 0.490 ns (SS) behind the ``clk`` port. Fails on a top whose
       ``u_part5.clk`` driver is 1 ns slow, which drops both 0.625 ns
       capture pulses at that pin after a clean load: 906 bits of
       ``u_part5`` and 68 of its up receiver in the top wrong
       (``check-scan-capture-delay-cases``)

The capture test proves the sequence of the mode switch and capture, not
the capture logic itself: both copies share the netlist, and the equivalence
proofs cover its logic. ``ring_clk`` stays low in capture.
608 bits read unknown in both copies (runs t17 and t21), because the memory model leaves its
read register unknown after a cycle without chip enable; they are compared
as unknown. The shift checks with delays judge the shifted bits, and list the failed timing checks of the cell models
without letting them change a register, because the scan flop's model checks
its data pin even while ``scan_en`` selects the scan input. At the fast
corner the top lists 5,875 such failures on 156 flops, every one in a
partition's ring station, where the data pin takes a bit from the other
clock tree. At the fast corner the shift phase reaches the ``ring_clk`` pin
of ``u_part3`` about 70 ps before its ``clk`` pin, while the partition's shift
constraints time these data pins with both pins aligned and give extra hold
margin only to the scan inputs of the ring registers. The scan inputs of the
listed flops come from flops of their own tree. The top's clock pins are
judged by edge times rather than levels, because at SS a sample taken at a
fixed time after a ``clk`` edge fell between the ``ring_clk`` and ``clk``
edges of one partition. The ``shift_clk_out`` tolerance is wider, because
that port clocks nothing inside and its edges only need to stay nearer to
phase 0 than to phases 3 and 1, which are at least 2.0 ns away. Wire delays
from the top's buffers to the partition pins (1 to 5 ps) are not applied at
the pins by the simulator, so the late-pin case slows the driving buffer.

The capture check with delays reads ``scan_out`` 6.0 ns after each rising edge
of ``shift_clk_out``, inside the window that the integration notes give,
and prints the time windows of the load, the capture and the unload, by
which the failed timing checks are sorted. Its load and unload list 2,431
hold failures at FF, short by 5 ps at most, on 12 flops of ``u_part1``'s
ring station (``u_sync_ack.stage1`` and ``response_data``), and 3,658 at
SS on 26 flops of the same station, setup short by 19 ps at most and hold
by 8 ps. These are the data pins described above, which ``scan_en`` does
not select in the shift. The timing checks only see a data change near the local
clock edge: a path that misses the period by more than the hold window
shows in the bits alone, and so does a skew between the top and a
partition, which both copies' flops see at their own edges.

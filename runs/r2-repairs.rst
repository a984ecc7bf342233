r2: both levels after the RTL repairs
=====================================

Run r2 lays out both levels again after three repairs of the RTL: the ring
station's acknowledge and read data across a core reset, the pointer index
of row 0xFFFFFFFF, and the read scheduling and result writes for full rate
at 80 cycles of read and write latency. The workload of the testbench now
answers reads and writes after 80 cycles and packs its rows at any element
offset.

Both levels were built with ``make final-partition`` and ``make final-top``
at eight threads in a checkout of commit ea249fc whose build folder started
empty. The partition ran first, from commit 133e67e, whose partition RTL is
that of ea249fc. Synthesis to GDS took 10 minutes for the partition and 41
minutes for the top. Each level's sign-off ran on these databases, the
partition's at ea249fc and the top's at e302286, whose RTL differs from
ea249fc in two comments of the result writer and the write slice and whose
bump file was written from r2's routed top.

Throughput
----------

The figures are merge steps a cycle, sum of the lanes' ``STEPS`` over
``CYCLES``, in the simulator; the sign-off bench check gives the same
workload figure in Verilator.

.. list-table::
   :header-rows: 1

   * - RTL
     - workload before (reads 30 to 80 cycles, writes 4, rows on beat boundaries)
     - workload now (reads and writes 80 cycles, packed rows)
     - short passes (broadcast run)
   * - before the repair (133e67e)
     - 7.478
     - 5.549
     - 5.415 (fails)
   * - after the repair (66086b5)
     - 7.511
     - 7.411
     - 7.473

Two causes were measured with a monitor on the short passes and on the
workload's shape:

- R channel. ``axi_rready`` was low while ``axi_rvalid`` was high in 35,226
  of 48,234 cycles. The scheduler fell back to a lane still inside its
  eight-cycle spacing when no other destination was ready, and the
  coalescer chose its lane without the spacing, so 6,695 of 9,894 grants
  went to such a lane. A beat that returned to a busy transmitter held the
  R register about eight cycles, the memory then returned the beats behind
  it back to back, and the spacing was lost for them too. With the spacing
  strict at issue and in the coalescer, the R channel stalls in no cycle at
  a fixed 80-cycle latency.
- Writes. Lanes waited on their result queues in 22% of their cycles. A
  write carried at most two elements, and 16 outstanding writes at 82
  cycles carried 0.39 elements a cycle. The writer now packs full W beats,
  four collecting at once.

One full-beat buffer gave 6.21 to 6.66 on the workload's shape, because
lanes whose last passes overlap were served one at a time. Three buffers
gave 7.22 to 7.42 over ten seeds and two 7.04 to 7.27, so four were kept.

Flow
----

The figures are the flow's own after extraction, which extracts as
sign-off does.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - partition, final
     - +121.6
     - +9.8
     - 0
     - 0
     - 4,076.0
   * - top, global route repaired
     - met
     - +8.2
     - 0
     -
     - 14,312.7
   * - top, ECO on sign-off's extraction, round 2
     - met
     - +3.1 (shift, FF)
     -
     - 0
     - 14,333.0
   * - top, final
     - met
     - +9.8 (func, FF)
     - 0
     - 0
     - 14,333.0

The top synthesizes to 51,867 cells beside the partitions, against 49,106
in r1, and its spine stays at the cap of 76.68 um, so the die is 765.9 x
340.2 um at 21.9% cell density. Global placement met setup after repair
(148 ends had failed before it). The first global route overflowed on 609
gcell edges, and rerouting around the congestion cleared them all. The
top's hold buffers are 5,240 cells, 3.08% of cell area, against 6,839 in r1.

The eco_shift stage prints hold -96.6 ps in its figures line, which the
stage's timer reads without the parasitics of the routed wires; the port
hold check of the same stage, on sign-off's extraction, found no end under
its 10 ps margin, with 31.3 ps at worst.

Sign-off of the partition
-------------------------

``signoff run signoff/spgemm_partition.toml -j 4 --record`` at ea249fc,
sign-off 1.6d, 1,892 s. Closing lines::

    PASS  gatesim      12 of 12 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1892 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_merge_steps_per_cycle=7.411 bench_cycles=24337 synth_cells=22451 die_area_um2=24106 core_area_um2=23767 cell_area_um2=4082 wire_length_um=1.8789e+05 power_mw=51.884 period_ns=1.25 setup_slack_ns=0.12589 hold_slack_ns=0.009807 timed_endpoints=38646 exceptions=11 excepted_endpoints=317 max_delays_ns=1.25
    SIGNOFF PASS spgemm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 27 of 30 (the three equivalent survivors of
doc/verification.rst) and 19 of 20 in control logic. The control survivor,
the third fold stage's parity stuck at 0 in the merge's check for young
entries, had been caught by the semirings run before the read scheduling
changed, which moved the one fold that reached it. The tiles run now has a
case for it (commit b62c39a), which a sign-off mutant run of the partition
on a copy of the tree catches: 20 of 20 in control logic. This run of the
partition had the testbench before that case.

Whole run of the top
--------------------

``signoff run signoff/spgemm_top.toml -j 12 --record`` at e302286 on r2's
databases, sign-off 1.6d, patience 8, started at 13:28 beside the own
checks. It had not ended when the work landed. Its lines so far::

    PASS  mutants      2 of 2 items passed, 1429 s
    FAIL  crossings    10 of 11 items passed, 2572 s
            fail other/u_station.*: u_station.*, ring_out_*, scan_entry_*_u_part*: matches no crossing that an earlier entry has not taken
    PASS  drc          3 of 3 items passed, 5269 s
    PASS  lvs          7 of 7 items passed, 6462 s
    PASS  power        4 of 4 items passed, 7688 s
    PASS  placement    4 of 4 items passed, 7701 s
    PASS  electrical   19 of 19 items passed, 8332 s
    FAIL  slack        53 of 54 items passed, 8340 s
            fail hold/shift/FF: -0.000184 ns (at least 0), axi_rdata[267] to u_read_return.beat_upper[267]$_DFF_P_/D; 1 of 45487 endpoints miss, by 0.000184 ns in all
    PASS  corners      14 of 14 items passed, 8340 s

Lock, design, bench, coverage, size, structure, equiv, rtl and gatesim
passed before these.

- Crossings. The top's chains are stitched by clock-tree leaf, and in r1
  one chain ended on ring_clk registers of the station before a partition's
  entry lockup latch, which a crossing entry described. r2's stitching has
  no such chain end, so the entry matched nothing and failed. It is taken
  out (commit 5c39c25), and ``--only crossings`` on the same databases then
  passes, 10 of 10 items, in 687 s.
- Slack. Worst slack by mode and corner, from the sign-off reports (ps):

  .. list-table::
     :header-rows: 1

     * - mode
       - setup SS, TT, FF
       - hold SS
       - hold TT
       - hold FF
     * - func and capture
       - 0, 0, 0 (lockup latches that borrow)
       - +26.1
       - +17.3
       - +4.7
     * - shift
       - 0, 0, 0
       - +10.9
       - +6.6
       - -0.18

  The one miss is a shift hold at FF from an AXI input into a scan flop's
  data pin. The flow leaves the AXI and ring inputs to the shift port hold
  stage, which read them at SS alone. It now reads both corners (commit
  8490422), and on r2 it finds no end under its 10 ps margin at either, so
  the database stays as it was (eco_shift.def identical, "r3"). A session
  like the stage's, with the fast libraries and the shift constraints, finds
  the flop clocked by shift_clk0 but no hold check at its data pin, so the
  end is unconstrained there while sign-off times it. That difference is not
  explained yet, and signoff/pending lists the miss.

Own checks
----------

All ran by make in the checkout of ea249fc on r2's databases:

- passed: the divider; scan shift of both levels and capture without
  delays (16 chains of 4,288 to 4,292 flops; 9,398 of 68,646 bits changed
  in capture); X propagation and its case; scan shift with routed delays
  at both levels and corners (partition clock pins within 0.047 ns of their
  phase at SS, ``shift_clk_out`` within 0.426 ns) and its cases; flat
  timing in every mode at both corners (hold +29.8 and +7.5 ps in func at
  SS and FF, +22.6 and +9.7 ps in shift) and its cases; the partitions'
  clock means (clk +1.2 to +14.7 ps, ring_clk +7.7 to +21.4 ps); shift
  phases 2.33 to 2.75 ns apart at SS and 2.39 to 2.63 ns at FF; layout
  figures and their cases; static IR and its cases; the inertness of the
  scan paths and its case;
- static IR at 1.25 times power: func VDD 1.729% (top 1.443%, partition
  0.286%), VSS 1.802%; shift VDD 0.525%, VSS 0.501%;
- failed, then passed when run again: the bad-input cases of the scan
  checks, whose capture case (``capture_open``) was killed for memory at
  13:50 while the continuous-integration run, both sign-off runs and the
  own checks ran side by side; it had found the fault (clock rises in
  capture) but ended before its verdict, which fails the target, as it
  should. Run again alone at 16:47: ``SCAN CASES PASS: 7 broken netlists
  failed``;
- the capture check with routed delays at FF: the same 9,398 of 68,646
  bits changed as without delays, and no failed timing check
  (``[tchk] ... 0 violation(s)``); its SS corner and its bad-input case had
  not ended when the work landed.

Reports: ``make clock-groups-top CLOCK_STAGE=final`` gives a clk skew of
22.8 ps at SS and 42.4 ps at TT over the top's registers, and in shift a
spread of 47.9 ps at SS with each partition's ring_clk pin 17.9 to 40.1 ps
after its clk pin. ``make report-setup-flops`` gives +23.1 ps at SS in func
and capture (``g_link[1].u_dn_transmitter.queue_data[333]``, a scan input)
and +387.7 ps in shift. ``make report-hold-classes`` counts 2,680 of the
5,240 hold buffers on the links from the partitions' outputs.

Views
-----

``make views`` (313 s) and ``make views-readback`` (721 s) passed on r2's
databases. The read-back top hold at FF in func is 5.7 ps against the final
stage's 9.8 ps, and at SS 26.8 against 30.6 ps; the partition agrees within
0.1 ps in hold. Sign-off's slack check gives +4.7 ps at FF. Why the views
read the top 4 ps lower than the final stage has not been looked at.

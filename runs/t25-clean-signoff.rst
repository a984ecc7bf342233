t25 and t26: the clean `make signoff`
======================================

Run t25 is `make signoff` from a clean clone of commit 41a9fa1 with an
empty build folder, at eight threads. The partition's sign-off ran beside
the top's flow, and the own checks beside the top's sign-off. Both levels
were rebuilt from synthesis to GDS in 39 minutes (12:29 to 13:08), ECOs
included. The layout of the top repeats that of t24 exactly: same cell
count, hold buffers and slack at every stage.

The top's sign-off was started a second time by hand, 16 minutes into the
run, with the same command, because the pending list that the first start
had read still held the rows of t23. The make target's own status for the
top therefore records the stopped start, and the figures below come from
the second.

Flow
----

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - partition, final (p8 repeated)
     - +125.7
     - +12.5
     - 0
     - 0
     - 4,071.1
   * - top, global route
     - met
     - met
     - 0
     -
     -
   * - top, detailed route and routed clock balance
     - met
     - met
     - 0
     - 0
     -
   * - top, ECO on sign-off's extraction (2 rounds)
     - met
     - +7.2 (FF, func)
     - 0
     - 0
     - 13,618
   * - top, shift port hold (open timer, SS)
     - 
     - +3.55 worst of the ring and AXI inputs
     - 
     - 
     - 13,618
   * - top, final
     - met
     - +25.2 SS, +6.6 FF (func)
     -
     - 0
     - 13,618.7

Sign-off
--------

The partition's closing lines::

    PASS  slack        54 of 54 items passed, 737 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  drc          3 of 3 items passed, 1591 s
    SIGNOFF PASS spgemm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder,
because it compares the project with the locked limits beside it. The
limits in the clone are the committed ones, which `signoff lock` passed in
the project's folder.

The top (second start):

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 3410 s
    PASS  drc          3 of 3 items passed, 3990 s
    PASS  electrical   19 of 19 items passed, 4788 s
    FAIL  slack        53 of 54 items passed, 4792 s
            fail hold/shift/SS: -0.003115 ns (at least 0), ring_in_data[23] to u_station.request_wdata[23]$_DFFE_PP_/D; 1 of 41722 endpoints miss
    FAIL  crossings    8 of 10 items passed, 4930 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: ring_out_data[10] (ring_clk) to scan_entry_1_u_part0 (clk), ...

Two misses were new:

- Shift hold at SS at `ring_in_data[23]`, 3.1 ps short. The shift port
  hold stage read +3.55 ps there with the open timer. Both remove the
  127 ps of common clock pessimism, but they count the port budget from
  different reference registers: the stage's session took
  `g_link[3].u_dn_transmitter.dn_side[5]` and sign-off
  `g_link[1].u_dn_transmitter.queue_data[281]`, whose launch differs by
  6.6 ps. The stage's margin is raised from 2 to 10 ps to cover that
  choice (run t26).
- Four scan hops from the top's ring_clk registers into the entry lockup
  latches of `u_part0`. Chains are stitched by clock-tree leaf since t22,
  so a chain can end on ring_clk registers. The path is a scan path, and the
  latch's output reaches only the partition's scan inputs, which take no
  data while `scan_en` is low (`make check-scan-inert`). It is listed as a
  crossing of scheme other in func and capture, as the exit latches were.

Own checks
----------

Every own check and every bad-input case passed (status 0), among them:

- flat timing in every mode at both corners, hold +7.6 ps at FF, with the
  port budgets now counted from the top's registers;
- the scan shift with routed delays at both corners and both levels, the
  partition clock pins within 0.155 ns of their phase at SS;
- static IR at 1.25 times power: VDD 1.762% (top 1.480%), VSS 1.682% (top
  1.336%) in func, VDD 0.546% and VSS 0.521% in shift;
- shift phases 2.18 to 2.87 ns apart at SS and 2.34 to 2.67 ns at FF.

t26
---

Run t26 rebuilds both levels in a clone of commit 1d21d2f from t25's
synthesis, which raises the shift port hold margin to 10 ps and lists the
four crossings. Every layout stage ran again, because the scripts added
under flow/lib count into each stage's inputs, and every stage up to the
ECO repeated t25 exactly. The shift port hold stage then put one delay
buffer each in front of ``u_station.request_wdata[23]`` (+3.55 ps) and
``request_wdata[20]`` (+8.33 ps), and read every ring and AXI input +10.59 ps
or more after routing them. The final stage reads func hold +25.2 ps at SS
and +6.6 ps at FF, with 80,245 cells.

Sign-off ran the slack, electrical and crossings checks alone on t26.

Closing lines::

    PASS  electrical   19 of 19 items passed, 4559 s
    PASS  slack        54 of 54 items passed, 4562 s
    PASS  crossings    11 of 11 items passed, 4672 s
    SIGNOFF PARTIAL spgemm_top (not signed off): 3 passed; not run: lock, design, bench, ...

The worst hold of each mode read from sign-off's reports is +7.3 ps at FF in
func and capture, and +5.9 ps at SS, +3.8 ps at TT and +2.6 ps at FF in
shift. Setup is met everywhere, at 0 ps at the lockup latches that borrow.
No whole sign-off of t26 was run. The whole run of t25 had not finished its
grid, routing, macros, ir, constrained, exceptions, clocks and sdc checks
after 3 h 40 min, when this record was written.

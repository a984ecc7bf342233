r3: shift port hold behind the clock gates
==========================================

Run r3 is run r2 with the top's shift port hold stage run again. The
partition and the top up to its ECO stage are r2's databases, unchanged.
The top's eco_shift and final stages ran at commit 10dadac with ``make
final-top`` at eight threads, in a build folder that held copies of r2's
databases, so that only the stages whose inputs had changed ran: the top's
synthesis (which gave r2's netlist byte for byte), eco_shift and final.

Cause
-----

r2's whole sign-off of the top missed hold in shift at FF by 0.18 ps at one
end, ``axi_rdata[267]`` into the data pin of
``u_read_return.beat_upper[267]``. The shift port hold stage reads the AXI
and ring input ends in the open timer with the shift constraints, and had
found no end under its 10 ps margin. In that session the flop had no clock
at all. Its clock comes through ``u_read_return.u_data_gate``, an ICG whose
SE is the scan enable, and this timer passes no rising edge through an ICG
whose SE is held at 1 by case analysis. In shift mode 282 of the top's 286
clock gates are held so, and no end behind them was read.

The stage now reads the ends with ``scan_en`` free and the 36 select pins
of the clock multiplexers held at 1 in its place (``scan_en`` drives them
with ``test_mode``). This keeps each scan flop's D and SI checks both in.
The session writes these constraints from the stage's script, so no other
stage's inputs change.

.. list-table::
   :header-rows: 1

   * - session on r2's routed top, shift, FF
     - ends under 10 ps
     - worst hold (ps)
     - ``beat_upper[267]`` D
   * - SE held at 1 (r2's stage)
     - 0
     - +7.62 over the session
     - no path
   * - ``scan_en`` free, selects held (r3's stage)
     - 9
     - +1.55
     - +1.55

All nine ends are AXI read data into ``u_read_return.beat_upper``, from
+1.55 to +8.93 ps. The stage put one delay buffer on each, and its second
round found no end under the margin at either corner, with +14.42 ps at SS
and +7.62 ps at FF as the worst hold of any end in the session. Every end
behind a clock gate is therefore above +7.62 ps in shift at FF in the open
timer, though the flow's own shift hold repair, which runs in the layout
tool's timer with the same case analysis, does not see them.

Flow
----

.. list-table::
   :header-rows: 1

   * - top, final
     - setup WNS (ps)
     - hold WNS SS, FF (ps)
     - cells
     - cell area (um2)
   * - r2
     - met
     - +30.6, +9.8
     - 80,455
     - 14,333.0
   * - r3
     - met
     - +30.6, +11.9
     - 80,464
     - 14,333.6

The final stage's FF hold in func was the same end, ``axi_rdata[267]`` into
``beat_upper[267]``, which the new buffer moved to +11.9 ps.

The final stage's figure is not the hand-off views' figure. The final stage
reads the modes' constraints before it loads the extracted wires, so the
port delays take their reference registers from arrivals without wire
delay, while the views' constraints are written on the extracted wires. On
r2 at FF in func the two took ``g_lane[2].u_loader.a_credit[0]`` and
``u_writer.g_outstanding[15].entry[22]``, 3.2 ps apart, for the same path
into ``beat_upper[267]``. The views' timing also reads a 5 ps larger slew at
the top's clock multiplexer, because it counts the held select input, which
takes another 0.9 ps off a port path. The views' 5.7 ps and sign-off's
4.7 ps are the figures to use. Reading the constraints again once the wires
are loaded would change the flow library that every layout stage of both
levels is stamped with, so it is not made in this run.

Sign-off of the top
-------------------

``signoff run signoff/spgemm_top.toml -j 12 --record`` at 10dadac on r3's
databases, sign-off 1.6d, started at 19:07 beside the own checks. It had not
ended when the work landed, so it wrote no record, and the top's rows of
signoff.csv are still r1's. Its lines so far::

    PASS  gatesim      24 of 24 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 1193 s
    PASS  grid         7 of 7 items passed, 1268 s
    PASS  crossings    10 of 10 items passed, 1581 s
    PASS  placement    4 of 4 items passed, 1590 s
    PASS  macros       7 of 7 items passed, 2493 s
    PASS  drc          3 of 3 items passed, 2685 s
    PASS  lvs          7 of 7 items passed, 2750 s
    FAIL  slack        54 of 55 items passed, 6853 s
            fail pending/hold/shift/FF: nothing fails under the pending row spgemm_top:slack:hold/shift/FF: remove the row
    PASS  corners      14 of 14 items passed, 6853 s
    PASS  power        4 of 4 items passed, 7163 s

Lock, size, structure, design, coverage, bench, equiv, rtl, parasitics and
electrical passed as well. Every slack item passed, and the one failure is
the pending row for r2's miss, which the slack check fails once nothing
fails under it. The row is taken out (commit 547f020). Worst slack by mode
and corner, from the sign-off reports (ps):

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
     - +18.6
     - +11.9
   * - shift
     - 0, 0, 0
     - +10.9
     - +16.1
     - +7.6

The exceptions audits run one mode at a time after the timing sessions. The
shift audit at SS started at 21:06 and had not ended two hours later, and
the func and capture audits had not started. The sdc, clocks, constrained,
IR, routing, levels and goals checks had not reported.

Own checks
----------

The own checks ran with make on r3's databases beside the top's sign-off.
Every check that ran to its end passed, and so did its bad-input cases:

- scan shift at both levels, without and with the routed delays at both
  corners (partition clock pins within 0.047 ns of their phase at SS), and
  the capture check without delays (9,398 of 68,646 bits changed) and with
  the routed delays at FF, and at SS in a later run (below);
- flat timing, hold +29.8 ps at SS and +9.7 ps at FF in func and capture,
  +22.6 and +9.7 ps in shift, the partitions' clock arrivals (clk +1.2 to
  +14.7 ps, ring_clk +7.7 to +21.4 ps from the top's means) and the shift
  phase spacing (2.33 to 2.75 ns at SS);
- the figures, static IR (VDD 1.729%, VSS 1.802% in func), the four-state
  check and scan inertness;
- ``make views`` and ``make views-readback``.

The first capture check without delays was killed for memory while other
runs shared the machine, and passed when run again. The capture check with
delays at SS was killed for memory too, and its second run was stopped at
landing. Its third run, alone beside the sign-off runs at commit 286de30,
passed: the same 9,398 of 68,646 bits changed as without delays, and no
failed timing check in the capture window. Its bad-input case passed: a
partition ``clk`` driver 1 ns slow failed in capture.

Sign-off at commit 286de30
--------------------------

The same databases were judged again at commit 286de30, which differs from
10dadac in documents and the pending list only, with sign-off 1.6d.

The partition's release run came first. Its last whole run, r2's at
ea249fc, had read an older copy of ``rtl/top/spgemm_result_writer.sv``,
whose comments have changed since, and the top's levels check fails a
partition run whose RTL has changed since. It passed in 15 minutes::

    SIGNOFF PASS spgemm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with mutants 27 of 30 and 20 of 20, coverage 99.6% and 96.5%, setup
+125.9 ps and hold +9.8 ps.

The top's whole run with ``--record`` started next, alone but for the
capture check with delays at SS and the testbench's checks below. Its lines
up to the audits::

    PASS  bench        16 of 16 items passed, 127 s
    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  crossings    10 of 10 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 3130 s
    PASS  power        4 of 4 items passed, 5222 s
    PASS  electrical   19 of 19 items passed, 8103 s
    PASS  slack        54 of 54 items passed, 8116 s
    PASS  corners      14 of 14 items passed, 8116 s
    PASS  ir           2 of 2 items passed, 8470 s

Lock, size, structure, design, coverage, equiv, rtl, placement, grid,
macros, lvs and parasitics passed as well. The worst slack is r3's, above.

The command runs its timer sessions on this top one at a time. It expects
each session on the 523 MB database to take 22 times its size, and itself
to grow to 60 times, so no second session fits beside the first on this
machine's 47 GB. The nine timing sessions took 1.75 hours this way, and
the exceptions audits of the three modes came after the IR sessions, 2.3
hours into the run. An audit searches from each of the top's 1,304 ports
alone, once with the path exceptions held back and once with them, and
the shift audit at SS, which started at 03:04, read 358 ports in 45
minutes, 7.5 s a port:

.. code-block:: text

   time   ports read before the path exceptions
   03:28   77
   03:38  142
   03:48  240
   03:58  305
   04:13  435

With the 20 minutes that each audit spends on the pairs of clocks first,
one audit takes about 6 hours, the three about 17, and the
whole run cannot end within the 8 hours in which every run on this machine
must end. The exceptions, sdc, constrained and clocks checks rest on the
audits, and stand in signoff/pending as items that the sign-off command
cannot serve on this machine. The run was stopped in its shift audit at
landing and wrote no record.

The checks that come after the audits ran in a run of their own
(``--only``, with structure, placement and bench for the figures that
levels and goals read), beside the whole run::

    PASS  structure    7 of 7 items passed, 67 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  placement    4 of 4 items passed, 174 s
    PASS  routing      6 of 6 items passed, 1583 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_merge_steps_per_cycle=7.411 bench_cycles=24337 bench_short_pass_steps_per_cycle=7.617 die_area_um2=2.6056e+05 core_area_um2=2.5936e+05 cell_area_um2=14334 wire_length_um=1.9998e+06

In place of the four checks that rest on the audits, ``make
check-constraints-top`` reads each mode's
constraints on the routed top and passes in all three: every query matches,
and check_setup finds no unconstrained endpoint but the unread inputs that
the configuration lists, no unclocked register, no bad generated clock and
no loop. Its cases fail on a query that matches nothing and on a dropped
``ring_clk`` (181 unclocked register pins). Neither it nor any other own
check looks at the clock-pin slew at TT, the spread of the registers on
port paths, or the comments on each exception.

At commit 1cb08b7, which adds to the testbench's core reset run, the
sign-off command's bench, coverage, mutant and gate-level checks passed at
both levels (``--only``): the top's bench took 44 s, its mutants 93.3% and
95.0% by the design's own bench, the partition's 90% and 100%.

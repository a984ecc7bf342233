r1: the clean `make signoff` and the sign-off of its databases
==============================================================

Run r1 is `make signoff` from a clean clone of commit 444fbf7 with an empty
build folder, at eight threads a layout run. Both levels were rebuilt from
synthesis to GDS in 53 minutes (17:38 to 18:31), ECOs included. Every
layout stage of the top repeats run t26 exactly: the DEF and netlist of
each stage up to the final one have the same content.

The target had been given `SIGNOFF_FLAGS="--release --record"`. The
sign-off command does not take those two flags together ("CI and releases
compare figures with the record; write it in a run of your own"), so both
sign-off steps stopped at once with SIGNOFF ERROR, and the own checks ran
alone. The IR check then failed on its missing input, the activity of the
partition's sign-off run, as it should. Each level's sign-off then ran on
its own on the same databases (below), a copy of the partition's run went
into the folder that the IR check reads, and the IR check ran again. The target
now takes one of the two flags at a time (commit b87805e).

The top's recorded figures in runs/signoff.csv came from run t21, and the
top's cell area has since fallen by 4.5%, more than the 2% that a whole run
allows against the record. A release run of the top therefore needs a run
with `--record` first.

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
   * - partition, final
     - +125.6
     - +12.5
     - 0
     - 0
     - 4,065.0
   * - top, final (as t26)
     - met
     - +25.2 SS, +6.6 FF (func)
     - 0
     - 0
     - 13,618.2

The figures are the flow's own after extraction, which extracts as sign-off
does.

Sign-off of the partition
-------------------------

The partition's sign-off ran with the release bars (``signoff run
signoff/spgemm_partition.toml -j 4 --release``) in a clone of 444fbf7 inside
the project's folder, so that the lock is compared too. Closing lines::

    PASS  slack        54 of 54 items passed, 818 s
    PASS  constrained  26 of 26 items passed, 1284 s
    PASS  exceptions   3 of 3 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_merge_steps_per_cycle=7.478 bench_cycles=24113 synth_cells=22274 die_area_um2=24106 core_area_um2=23767 cell_area_um2=4071.1 wire_length_um=2.0285e+05 power_mw=51.913 period_ns=1.25 setup_slack_ns=0.12566 hold_slack_ns=0.012474 timed_endpoints=38646 exceptions=11 excepted_endpoints=317 max_delays_ns=1.25
    SIGNOFF PASS spgemm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the top
-------------------

The top's whole sign-off ran with ``--record`` (``signoff run
signoff/spgemm_top.toml -j 12 --record``) in the same clone from 19:27, so
that a later release run has the top's present figures to compare with.
Its timing sessions and its exceptions audit, one session a mode, run one
at a time on this top: the nine timing sessions took 90 minutes, and the
audit of func alone about 40. To have the power, IR, grid, macro and
routing checks before this record was written, they were also run alone on
the same databases (``--only power,ir,routing,grid,macros``, from 21:37).

When the record was written (23:20), the whole run had passed these
checks:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 593 s
    PASS  gatesim      24 of 24 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  lvs          7 of 7 items passed, 2416 s
    PASS  drc          3 of 3 items passed, 2921 s
    PASS  parasitics   3 of 3 items passed, 5465 s
    PASS  electrical   19 of 19 items passed, 5465 s
    PASS  slack        54 of 54 items passed, 5471 s
    PASS  corners      14 of 14 items passed, 5471 s
    PASS  crossings    11 of 11 items passed, 5608 s

with size, structure, bench, design, coverage, equiv and rtl passed before
them. The run alone of the layout checks:

.. code-block:: text

    PASS  grid         7 of 7 items passed, 656 s
    PASS  macros       7 of 7 items passed, 975 s
    PASS  power        4 of 4 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 2034 s
    PASS  routing      6 of 6 items passed, 3022 s
    figures: wire_length_um=1.9826e+06 power_mw=423.88
    SIGNOFF PARTIAL spgemm_top (not signed off): 5 passed; not run: lock, design, bench, ...

and these ended in ERROR, after 13,675 s:

.. code-block:: text

    ERROR sdc          0 of 1 items passed, 13675 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 13675 s
    ERROR clocks       0 of 1 items passed, 13675 s
    ERROR constrained  0 of 1 items passed, 13675 s

The exceptions audit of func took about 40 minutes; that of shift, one
timer session over the whole engine, was stopped at the 60-minute time-out
of the sign-off command's default patience for this top. The configuration
now sets a patience of 8. The run was still in its power, IR and routing
checks when it stopped with this session, so it wrote no record, and the
top is not signed off. On the same layout, the
exceptions audit had never ended in a whole run since t21, whose run passed
the constrained, clocks and sdc checks and failed exceptions only on the
scan exceptions that have since been named by the lockup latches (run t23).

Worst slack of the top read from the whole run's reports, in ps:

.. code-block:: text

   mode      corner  setup  hold
   func      SS      0.0    +24.0
   func      TT      0.0    +13.6
   func      FF      0.0    +7.3
   shift     SS      0.0    +5.9
   shift     TT      0.0    +3.8
   shift     FF      0.0    +2.6
   capture   as func

Setup reads 0 ps at the lockup latches that borrow from the next phase.

Against the figures recorded from t21, the top's wire length now reads 4.5%
longer (1,982,600 um against 1,896,870) and its power 0.2% higher (423.88 mW
against 422.99), and its cell area 4.5% smaller (13,618 um2 in the flow
against 14,261 recorded), since the top carries 13,700 fewer hold buffers. A
whole run of the top therefore fails its record check until a run with
``--record`` ends, and so would the release run.

Whole run of the top with patience 8
------------------------------------

The top's whole sign-off ran again on the same databases with patience 8
and ``--record`` (``signoff run signoff/spgemm_top.toml -j 12 --record``,
commit d57afdf, sign-off 1.6d), with a CI run, the clock group report and
the scan capture checks beside it. It ended after 17,936 s (5.0 hours). The nine
timing sessions ended at 5,955 s. The exceptions audits then ran one at a
time: shift took 81 minutes, func 39 and capture about 40. IR and routing
followed. Closing lines:

.. code-block:: text

    PASS  power        4 of 4 items passed, 13685 s
    PASS  constrained  26 of 26 items passed, 16247 s
    PASS  clocks       27 of 27 items passed, 16247 s
    PASS  exceptions   3 of 3 items passed, 16247 s
    PASS  sdc          30 of 30 items passed, 16249 s
    PASS  crossings    11 of 11 items passed, 16666 s
    PASS  grid         7 of 7 items passed, 16977 s
    PASS  macros       7 of 7 items passed, 17076 s
    PASS  ir           2 of 2 items passed, 17380 s
    PASS  routing      6 of 6 items passed, 17936 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.6139e+05 (at most 2.606e+05)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spgemm_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check before them passed as in the first run, with the same slack.
The goal on the throughput passed (7.478 merge steps a cycle against 7.2).
The die is 765.9 x 341.28 um, 261,386 um2, against the goal of 260,600 um2,
the outline at RTL freeze. The floorplan derived the spine from the
synthesized cell area (8,951 um2), and r1's synthesis gives 49,106 cells
against 47,494 in t21 from the same RTL, so the spine came out at 77.76 um
against t21's 76.68, four rows taller. No earlier run had reached the goals
check since the spine grew. The floorplan now stops the spine at the last
whole row under the goal (commit e3e00af). That gives 765.9 x 340.2 um again,
at a cell density of 20.2% after the growth allowance against 19.9%. The
cause of the larger synthesis has not been looked at.

The record of the top in runs/signoff.csv now holds this run's figures, so
a later whole run compares with r1 (cell area 13,618.8 um2, wire length
1,982,610 um, power 423.88 mW, worst hold +2.6 ps, 30 exceptions).

Own checks
----------

Every own check and every bad-input case passed, the IR check on its second
run:

- scan shift and capture without delays, and the shift with routed delays at
  both corners and both levels; the partition clock pins within 0.155 ns of
  their phase at SS and ``shift_clk_out`` within 0.468 ns;
- X propagation after reset; the inertness of the scan paths in func;
- flat timing in every mode at both corners: hold +27.2 ps at SS and +7.6 ps
  at FF in func and capture, +19.1 and +10.0 ps in shift; the partitions'
  clk means -10.0 to +14.5 ps and ring_clk +6.7 to +31.5 ps from the top's;
- shift phases 2.18 to 2.87 ns apart at SS and 2.34 to 2.67 ns at FF;
- layout figures: the partition's hold buffers 1.23% of cell area (558),
  the top's 4.26% (6,839); SLVT 2.1% and 14.3% of cells; the top's clk skew
  27.1 ps at SS over 19,848 registers;
- static IR at 1.25 times power, from 45 bumps a rail at the top:

.. list-table::
   :header-rows: 1

   * - mode
     - rail
     - engine
     - partition (share 0.5%)
     - top (share 2.5%)
   * - func, full-rate plus-times
     - VDD
     - 1.762%
     - 0.282%
     - 1.480%
   * - func
     - VSS
     - 1.682%
     - 0.346%
     - 1.336%
   * - shift, random fill
     - VDD
     - 0.546%
     - 0.048%
     - 0.498%
   * - shift
     - VSS
     - 0.521%
     - 0.050%
     - 0.471%

Reports
-------

Setup at the top's flip-flops, lockup latches aside, SS, on sign-off's
extraction (``make report-setup-flops``), the five worst ends of each mode:

.. code-block:: text

   func and capture (the same five)
     +35.6 ps  scan_in[3]   -> u_writer.empty_held_row[10]$_DFF_P_
     +42.1 ps  scan_in[6]   -> u_sequencer.m_prev[28]$_SDFFE_PP0P_
     +43.3 ps  axi_rvalid   -> u_read_issue.u_queue.memory_count[6]$_SDFF_PP0_
     +45.2 ps  scan_in[9]   -> u_read_return.beat_upper[199]$_DFF_P_
     +47.6 ps  scan_in[2]   -> u_job.rows_done[4]$_SDFFE_PP0P_
   shift
     +243.0 ps u_part3 (shift_clk3) -> u_part4 (shift_clk0)
     +292.1 ps u_part3 (shift_clk3) -> u_part4 (shift_clk0)
     +361.5 ps shift_en     -> u_shift_divider.counter_run$_DFFE_PP_
     +393.4 ps shift_en     -> u_shift_divider.gate_enable$_DFFE_PP_
     +593.5 ps rst_n        -> u_part7 (shift_clk3)

The worst func ends start at the scan inputs, which func mode times at
100 ps of input delay into the scan pins behind the hold buffers that shift
mode needs.

The top's hold buffers by the ends they serve (``make
report-hold-classes``): 2,925 (42.8%) from a partition's link output into a
register's D pin, 2,267 (33.1%) from logic into a D pin, 969 (14.2%) on
scan hops from Q to SI, 307 (4.5%) from input ports, and 371 others; 6,839
in all, as in t25.

The link class was measured on the final database in a session of the
layout tool's timer at FF, with the partition's fast view, func and shift
constraints and the final extraction (a probe, not committed). 893 partition
outputs drive a chain of hold buffers, 2,755 buffers in all, 1,956 of which
already stand in the clock tree stage's DEF: they were put in on placement
parasitics, before routing and the routed clock balance. At FF these ends
keep +18.7 ps of hold at worst in func and +14.5 ps in shift; in func 474 of
them keep 40 ps or more, about the delay of a chain of two or three
buffers, so the tree stage's repair oversized most of these chains for the
final layout. No stage takes surplus buffers out.

Views
-----

``make views`` and ``make views-readback`` ran at commit b87805e on r1's
databases. The layout stages' inputs are the same as at 444fbf7, so no
layout stage ran again; the partition's GDS and views were written again,
with the same content, because their rules then went by the scripts' dates
(since commit 88d766b they go by content). Every Liberty view, the top's
shift views included, has exactly the ports of its netlist (391 and 1,368);
each GDS has the outline of its LEF; the netlists with physical cells link
with every supply connected, 25,163 logic instances of 305,630 in the
partition and 80,268 of 1,825,985 in the top, as their logic netlists. Worst
slack read back, in ps:

.. code-block:: text

   partition  SS func 125.7 / 35.1  shift 1184.9 / 35.1  capture 125.7 / 35.1
              FF func 398.8 / 12.5  shift 1217.0 / 12.5  capture 398.8 / 12.5
   top        SS func   0.0 / 23.8  shift    0.0 / 10.6  capture   0.0 / 23.8
              FF func   0.0 /  6.5  shift    0.0 /  8.4  capture   0.0 /  6.5

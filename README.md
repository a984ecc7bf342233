# Hemerocallis-SpGEMM

A masked sparse matrix multiply engine (C = M .* (A x B), semiring SpGEMM) for
one HBM3 channel of a graph analytics accelerator, in ASAP7 at 800 MHz. It is
built from one hardened partition, `spgemm_partition`, placed eight times, and
a top, `spgemm_top`, that owns the 512-bit AXI4 manager, the row scheduling,
the B-row crossbar, the configuration ring and the scan clocks. Each partition
holds six 256x128 SRAMs and two 128x64 register files, 64 macros in all. The
semirings are plus-times (BF16 multiply, FP32 add), saturating min-plus and
or-and.

![Routed partition: six list-buffer SRAMs in mirrored pairs along the south edge, the B FIFO register files and the filled logic band under the north pin edge](doc/layout.png)

The picture is the routed and filled partition (`make picture`, run p7):
the six 256x128 SRAMs stand in mirrored pairs along the south edge with
their pin channels between them, the two register files sit in the logic
band under the north pin edge, and the top's spine runs along that edge.

## Targets and measured results

The partition's figures come from run p8 and the top's from run t23, both
built from the flow of commit c06aea9, unless a row says otherwise. After
it, the scan exceptions were named by the lockup latches, which cuts the
same paths at the top, and the ECO's rounds on sign-off's extraction also
repair slew (run t24). Timing is at the
slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for
hold, with 5% derates and 40 ps setup uncertainty. The partition is signed
off. The top is not: its last whole sign-off run was t21, and t23 has had
sign-off's slack, electrical, exceptions, clocks and IR checks alone.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS, 29 checks | p8, sign-off command |
| sign-off, top | SIGNOFF PASS in func, shift and capture | not run whole since t21; on t23, run alone: IR passes (fed from the bump array), slack and electrical fail only on the two misses listed below, exceptions and clocks had not ended at landing | t23, sign-off command (`--only`) |
| clock, partition | 800 MHz (1.25 ns) | setup +125.7 ps, hold +12.5 ps, all modes and corners | p8, sign-off command |
| clock, top | 800 MHz (1.25 ns) | setup met in every mode and corner (0 ps at lockup latches that borrow); hold +25.6 ps at SS, +13.6 ps at TT and +7.0 ps at FF in func, the same in capture, +2.6 ps at FF and +2.2 ps at TT in shift, but -4.2 ps at SS in shift at a ring input; slew 0.3206 ns against 0.32 at nine scan enable pins at SS | t23, sign-off slack and electrical checks |
| setup at the top's flip-flops (lockup latches aside), SS | met | func and capture 36.2 ps at a scan input, 44.9 ps at a functional end (`axi_rvalid`); shift 243.0 ps | t23, sign-off slack check (func), make report-setup-flops (five worst paths in the run record) |
| throughput, plus-times workload | at least 7.2 merge steps a cycle (90% of one a lane with one lane a partition) | 7.478 | bench run workload |
| partition cells | 25,000 estimated | 22,274 synthesized | p8, sign-off size check |
| top cells | 48,000 planned | 47,494 synthesized, 80,257 after layout | t23, sign-off size check, make check-figures-top |
| die area | at most 24,110 um2 partition, 260,600 um2 top | 24,106 um2 (183.7 x 131.2 um, 54.2% utilization); 260,559 um2 (765.9 x 340.2 um) | p8 sign-off goal; t23 |
| detailed route, top | no violation | none, also after the routed clock balance and the ECO | t23 |
| hold buffers | under 8% of cell area | partition 1.23% (558 cells); top 4.26% (6,839 cells) | p8, t23, make check-figures-* |
| SLVT share | at most 35% of cells | partition 2.1%, top 14.3%, engine 5.5% | p8, t23 |
| clock tree, top | skew within the tree's 40 ps bound | 27.1 ps at SS over the top's 19,848 clk registers; 45.8 ps at TT | t23, make check-figures-top, make clock-groups-top |
| clock arrival, partitions against the top | each copy's mean within 40 ps of the top's | clk -10.0 to +14.5 ps, ring_clk +6.7 to +31.5 ps | t23, make check-flat-clocks |
| static IR, partition | 0.5% at 1.25x | 0.28% VDD, 0.35% VSS in the workload | p8, make check-ir |
| static IR, whole engine | at most 3% per rail at 1.25x (2.7% aimed at), func and shift | 1.762% VDD (1.480% top), 1.682% VSS (1.336% top) in func; 0.546% VDD in shift | t23, make check-ir |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.18 to 2.87 ns at SS, 2.34 to 2.67 ns at FF | t23, make check-stagger |
| flat timing of the engine | setup and hold met in every mode at both corners | met in shift at SS and FF and in func and capture at SS; -2.0 ps of hold at one AXI input in func and capture at FF (listed below) | t23, make check-flat |
| scan shift with routed delays | every chain at both corners | partition at FF and SS, top at FF; top at SS shifts every bit but fails the clock pin comparison (listed below) | p8 and t23, make check-scan-*-delays |
| mutants | at least 85% of 30 caught, and 70% of 20 more in control logic, at each level | passes at both levels; the top's survivors fall from 3 to 2 | sign-off mutant check in CI at commit d9852c1 |
| coverage | 90% of lines and branches at each level | passes at both levels | sign-off coverage check in CI at commit d9852c1 |

## Status

The RTL is frozen at commit f7b0de9. From then on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI.

Closed:
- The interface specification, the design specification with its
  floorplan, clocking, size by unit and queue depths, and the review table
  (doc/).
- The whole RTL, at full size, with one lane a partition.
- The self-checking testbench with a bit-exact reference model, the
  Murphi models of the link credits and the B-row coalescer (`make model`,
  outside CI), and a shift-mode run that loads and unloads the
  configuration ring through every column.
- The partition from RTL to GDS and its hand-off views, signed off in every
  mode at both corners (SIGNOFF PASS, run p8). Its timing views are now
  written from sign-off's extraction.
- The routed layouts of both levels are extracted as sign-off extracts
  them, and the top's ECO repairs on that extraction. On the partition the
  flow and sign-off read the worst ends to 0.1 ps at SS and within 3 ps at
  FF (runs/t22-extraction-and-chain-order.rst).
- The top from RTL to GDS with a clean detailed route (run t23), with the
  clock tree designed for the floorplan, chains stitched by tree leaf,
  4.26% of hold buffers and static IR at 1.762% on VDD
  (runs/t23-clock-tree-and-grid.rst).
- The project's own checks on the routed top of t23, each seen to fail on a
  bad input (`make check-*-cases`), pass but for the rows below.

Open:
- The top's sign-off. Its last whole run, t21, failed only on stale
  pending rows and on the scan exceptions, which sign-off's audit read as
  matching no path; they are now named by the lockup latches. Run t23 has
  had the slack, electrical, exceptions, clocks and IR checks alone, not a
  whole run, and `make signoff` has not been run from a clean checkout with
  the present flow.
- Sign-off reads two misses on t23: shift hold at SS is 4.2 ps short at
  `ring_in_data[23]` (the ECO leaves the ring and AXI inputs out of shift
  hold repair, because its session holds both modes and counts their
  budgets from another register than sign-off does), and nine scan enable
  pins have 0.1 to 0.6 ps too much slew at SS. The ECO now also repairs
  slew on sign-off's extraction (run t24); the shift hold at the ring
  inputs is not yet repaired.
- Flat timing reads 2.0 ps of hold short at one AXI input in func and
  capture at FF (`axi_rdata[341]`). The flat engine counts the ports'
  budgets from the mean clock arrival over every register, the partitions'
  included, where the specification and the top's sign-off count from the
  top's own registers. Every path across the partitions' boundaries meets
  (hold +18.0 ps at FF).
- The scan shift check with routed delays fails for the top at SS: every
  chain shifts every bit in order, but the check samples the partition clock
  pins at a fixed time after each falling `clk` edge and catches two
  partitions between their `ring_clk` and `clk` edges. It needs edge times.
  The runs with delays list failed timing checks without letting them change
  a register, because the kit's scan flop model checks its data pin even
  while `scan_en` selects the scan input (tools/README.rst).
- The top's clock tree meets 40 ps at SS (27.1 ps) but not at TT (45.8 ps),
  because the routed balance swaps threshold voltages at SS. In shift mode
  the top's registers spread 77.3 ps at SS.
- The largest class of the top's hold buffers left is the links from the
  partitions' outputs into the top's registers (2,925 of 6,839), whose cause
  (the partition view's clock-to-output at FF against derated clock paths
  without a common part) is not measured.
- Weaknesses of the own checks: static IR takes the activity from the
  partition's last sign-off run, scaled from the whole bench run to the job;
  it counts each SRAM at the specification's 3.0 or 1.5 mW, where the
  sign-off power check adds those figures to the memory library's own; and
  the top's bump pads are taken as 25 um squares (1.341% to 2.364% on VDD
  for 40 to 1 um pads). The capture check runs without delays. The bench's
  shift run, which loads and unloads the ring through the columns in shift
  mode, runs on the RTL only and is not counted at a release
  (doc/verification.rst).

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the partition's flow through global placement with
its checks and the equivalence proof of its placed netlist, the early
sign-off of both levels, and the shift divider check. `.ci/run` calls it from a clean clone.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the project's own checks, and fails if any
of them fails. Its parts: `make final-partition` and `make final-top` (each
level's layout to GDS, with the partition's hand-off views in
`build/spgemm_partition/views`), `make check-scan-partition`,
`check-scan-top`, `check-scan-capture`, the shift checks with routed delays
(`check-scan-partition-delays`, `check-scan-top-delays`), `check-xprop`,
`check-flat`, `check-flat-clocks`, `check-stagger`,
`check-figures-partition`, `check-figures-top`, `check-ir` and
`check-scan-inert`, each with its `-cases` target of bad inputs. Reports
outside it: `make report-hold-classes` (the top's hold buffers by the ends
they serve), `make report-setup-flops` (setup at the top's flip-flops in
each mode), `make clock-groups-top CLOCK_STAGE=final` (clock arrivals by
group) and `make bumps-top`, which writes the bump feed points that the
top's sign-off configuration includes. Others: `make model`, `make
picture`. Everything is built under `build/` from committed files only, and
a stage runs again when the content of its inputs changes.

Needed on the machine: the `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for `make model`, tclsh and jq
for the own checks, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `partition/`, `top/` |
| `models/` | simulation models of the macros and of the cells that the RTL instantiates |
| `tb/` | the testbench and the reference model |
| `designs/` | design files of both levels for the sign-off command |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts of both levels, from floorplan to GDS, and the layout checks |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `model/` | Murphi models |
| `tests/` | own checks and their inputs |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |

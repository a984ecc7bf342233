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

The partition's figures come from commit 3db90ea (run p7) and the top's
from commit 429b8d8 (run t21), unless a row says otherwise. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF)
for hold, with 5% derates and 40 ps setup uncertainty. The
partition is signed off; the top is not.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS, 27 checks | p7, sign-off command |
| sign-off, top | SIGNOFF PASS in func, shift and capture | SIGNOFF FAIL: 25 checks pass, among them equivalence, crossings, constrained, clocks, LVS, DRC, IR and routing; slack and electrical pass every item and failed only on their pending rows, read as the run started and removed since; exceptions (6 of 28 match no path) and the throughput goal are open | t21 whole, sign-off command |
| clock, partition | 800 MHz (1.25 ns) | setup +125.7 ps, hold +12.5 ps, all modes and corners | p7, sign-off command |
| clock, top | 800 MHz (1.25 ns) | setup met at every corner (0 ps at lockup latches that borrow), hold +18.8 ps at SS, +8.1 ps at FF in func and capture, +3.9 ps at FF in shift; slew 0.291 ns against 0.32 | t21, sign-off slack and electrical checks |
| throughput, plus-times workload | 90% of the lanes' merge steps (14.4 of 16 planned; 7.2 of 8 with one lane) | 7.478 of 8 | bench run workload |
| partition cells | 25,000 estimated, 75,000 allowed (1.5 times the locked 50,000) | 22,274 synthesized | p7, sign-off command |
| top cells | 16,000 estimated, 48,000 allowed (1.5 times the locked 32,000) | 47,494 synthesized, 89,819 after layout | t21, sign-off size check, make check-figures-top |
| partition outline | 1.4:1 at 52% | 183.7 x 131.2 um, 54.2% | p7, make check-figures-partition |
| top die | two rows of four partitions, spine from 15 um | 765.9 x 340.2 um, 21.1% of the spine and channels | t21, make check-figures-top |
| detailed route, top | no violation | none | t21 |
| hold buffers | under 8% of partition cell area | partition 1.23% (558 cells); top 11.94% (20,546 cells) | p7, t21, make check-figures-* |
| SLVT share | at most 35% of cells | partition 2.1%, top 6.2%, engine 3.3% | p7, t21 |
| clock tree, top | skew within the tree's 40 ps bound | 79.5 ps on clk over the top's own registers (lockup latches at 572.6 ps to link registers at 652.2 ps) | t21, make check-figures-top |
| clock arrival, partitions against the top | each copy's mean within 40 ps of the top's | clk -24.3 to +31.1 ps, ring_clk +17.2 to +33.6 ps | t21, make check-flat-clocks |
| static IR, partition | 0.5% at 1.25x | 0.28% VDD, 0.35% VSS in the workload | p7, make check-ir |
| static IR, whole engine | 3% per rail at 1.25x, func and shift | 2.997% VDD (2.715% top, 0.282% partition), 1.95% VSS in func; 0.67% and 0.57% in shift | t21, make check-ir |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.17 to 2.82 ns at SS, 2.31 to 2.72 ns at FF | t21, make check-stagger |
| flat timing of the engine | setup and hold met in every mode at both corners | met in func, shift and capture at SS and FF (hold +17.8 ps at SS; +10.0 ps at FF, +9.4 ps in shift) | t21, make check-flat |
| mutants | at least 85% of 30 caught, and 70% of 20 more in control logic, at each level | passes at both levels | p7; t21, sign-off mutant check |
| coverage | 90% of lines and branches at each level | passes at both levels | p7; t21, sign-off coverage check |

## Status

The RTL is frozen at commit f7b0de9. From then on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI.

Closed:
- The interface specification, the design specification with its
  floorplan and clocking, and the review table (doc/).
- The whole RTL, at full size, with one lane a partition (the lane count
  that came nearest the planned cell count).
- The self-checking testbench with a bit-exact reference model, and the
  Murphi models of the link credits and the B-row coalescer
  (`make model`, outside CI).
- The partition from RTL to GDS and its hand-off views, signed off in every
  mode at both corners (SIGNOFF PASS, run p7). Its one chain link from the
  core registers to the ring registers has 300 ps of shift hold margin for
  the skew between its two clock pins at the top.
- The top from RTL to GDS with a clean detailed route (run t21, in
  runs/t19-signoff-margins.rst). Its whole sign-off run passes every timing
  and electrical item in func, shift and capture at SS, TT and FF.
- The project's own checks on the routed top of t21, each seen to fail on a
  bad input (`make check-*-cases`): flat timing in every mode at both
  corners, the partitions' clock arrivals against the top's in the flat
  engine, scan shift through every chain with the flush of the reset
  synchronizers, the load, capture and unload test, the four-state reset
  check, the shift phase stagger, static IR and the proof of the scan false
  paths (`make check-scan-inert`).

Open:
- The top's sign-off. Run t21 gave SIGNOFF FAIL only because slack and
  electrical, which passed every item, still had pending rows when the run
  started; exceptions is open: the three scan exceptions of func and of
  capture match no path in sign-off's reading, while the layout tool's
  timer applies the ring_clk to clk bound to the exit latches and the
  crossings check asked for it. A whole run with the present pending list
  has not been made.
- The top's clk skew over its own registers, 79.5 ps, is over the tree's
  40 ps bound (`make check-figures-top`), spread over every unit of the
  top. The tree builder reports 32 ps and keeps 46 ps for routing; two
  tree settings did not change that. The shift clock nets from the
  divider's gates are buffered by repair, not built as trees. The top's
  hold buffers are 11.94% of its cell area.
- The top's flow repairs hold with margins for sign-off's extraction,
  which reads 16 ps less shift hold at a scan input than the flow's own.
- The partition's hand-off views and the top's flow use the flow's
  extraction, not sign-off's.
- The throughput goal of the locked limits assumes two lanes a partition and
  is listed as pending; with one lane the 90% target is 7.2.
- Weaknesses of the own checks: static IR takes the activity from the
  partition's last sign-off run, scaled from the whole bench run to the
  job; it counts each SRAM at the specification's 3.0 or 1.5 mW, where
  the sign-off power check adds those figures to the memory library's own;
  and the top's bump pads are taken as 25 um squares, an assumption that
  moves the top's drop between 2.55% and 4.41% (40 and 1 um). The scan
  checks run without delays. One top-level mutant, a partition clock
  multiplexer's shift input stuck at 0, has no bench test; the same fault
  in the routed netlist fails the scan check (doc/verification.rst).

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
`check-scan-top`, `check-scan-capture`, `check-xprop`, `check-flat`,
`check-flat-clocks`, `check-stagger`, `check-figures-partition`, `check-figures-top`,
`check-ir` and `check-scan-inert`, each with its `-cases` target of bad
inputs. Others: `make
model`, `make picture`. Everything is built under `build/` from committed
files only, and a stage runs again when the content of its inputs changes.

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

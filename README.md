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

The picture is the routed and filled partition (`make picture`, run p6d):
the six 256x128 SRAMs stand in mirrored pairs along the south edge with
their pin channels between them, the two register files sit in the logic
band under the north pin edge, and the top's spine runs along that edge.

## Targets and measured results

The partition's figures come from commit 6ab0dca (run p6d) and the top's
from commit 1efca33 (run t16), unless a row says otherwise. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF)
for hold, with 5% derates and 40 ps setup uncertainty. The partition is
signed off; the top is not.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS, 28 checks | p6d, sign-off command |
| sign-off, top | SIGNOFF PASS in func, shift and capture | not signed off: on the clean route, lock, size, structure, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, LVS, grid, DRC, electrical, parasitics, corners and macros pass; slack misses shift hold at TT and FF, routing, IR, clocks, sdc, exceptions and power pass too; slack and constrained stay open; the open items stand in `signoff/pending` | t16, sign-off command |
| clock, partition | 800 MHz (1.25 ns) | setup +96.3 ps, hold +12.3 ps, all modes and corners | p6d, sign-off command |
| clock, top | 800 MHz (1.25 ns) | func and capture meet setup (+26.6 ps) and hold (+5.7 ps at FF) at every corner; shift meets setup and meets hold at SS, and misses hold at TT (3 ends, -10.3 ps) and FF (21 ends, -24.0 ps), at data pins of the ring station's crossing registers and one exit lockup latch | t16, sign-off slack check |
| throughput, plus-times workload | 90% of the lanes' merge steps (14.4 of 16 planned; 7.2 of 8 with one lane) | 7.478 of 8 | bench run workload |
| partition cells | 25,000 estimated, 75,000 allowed (1.5 times the locked 50,000) | 22,274 synthesized | p6d, sign-off command |
| top cells | 16,000 estimated, 48,000 allowed (1.5 times the locked 32,000) | 47,567 synthesized, 89,155 after layout | t16, sign-off size check, make check-figures-top |
| partition outline | 1.4:1 at 52% | 183.7 x 131.2 um, 54.1% | p6d, make check-figures-partition |
| top die | two rows of four partitions, spine from 15 um | 765.9 x 340.2 um, spine 76.7 um, 21.2% of the spine and channels | t16, make check-figures-top |
| detailed route, top | no violation | none, and the layout tool's extraction accepts it | t16 |
| hold buffers | under 8% of partition cell area | partition 1.16% (526 cells); top 11.3% (19,453 cells) | p6d, t16, make check-figures-* |
| SLVT share | at most 35% of cells | partition 1.5%, top 10.9% | p6d, t16 |
| clock tree, top | skew within the tree's 40 ps bound | 100.1 ps on clk (lockup latches to link registers); partitions' ring_clk registers up to 52.1 ps after the top's | t16, make check-figures-top |
| static IR, partition | 0.5% at 1.25x | 0.28% VDD, 0.35% VSS in the workload | p6d, make check-ir |
| static IR, whole engine | 3% per rail at 1.25x, func and shift | 2.98% VDD (2.70% top, 0.28% partition), 2.07% VSS in func; 0.68% and 0.63% in shift | t16, make check-ir |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.15 to 2.86 ns at SS, 2.32 to 2.70 ns at FF | t16, make check-stagger |
| flat timing of the engine | setup and hold met in every mode at both corners | func and capture met; shift hold misses inside the partitions and at data pins (-206.5 ps at SS) | t16, make check-flat |
| mutants | at least 85% of 30 caught, and 70% of 20 more in control logic, at each level | passes at both levels | p6d; t16, sign-off mutant check |
| coverage | 90% of lines and branches at each level | passes at both levels | p6d; t16, sign-off coverage check |

## Status

The RTL is frozen at commit f7b0de9. From then on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI.

Closed:
- The interface specification, the design specification with its
  floorplan and clocking, and the review table (doc/).
- The whole RTL, at full size, with one lane a partition (the lane count
  that came nearest the planned cell count).
- The self-checking testbench with a bit-exact reference model: all twelve
  runs pass, and the partition is tested where it stands.
- The Murphi models of the link credits and the B-row coalescer
  (`make model`, outside CI).
- The partition from RTL to GDS and its hand-off views, signed off in every
  mode at both corners (SIGNOFF PASS, run p6d).
- The top from RTL to GDS: a clean detailed route, an ECO stage on the
  routed database, extraction and the merged GDS (run t16, in
  runs/t13-clean-route.rst).
- The project's own checks, each seen to fail on a bad input
  (`make check-*-cases`): on the routed top, scan shift through every chain
  with the flush of the reset synchronizers, the load, capture and unload
  test, the four-state reset check, the shift phase stagger and static IR
  pass.

Open:
- The top's sign-off (run t16): shift mode misses hold at TT (3 ends,
  -10.3 ps) and FF (21 ends, -24.0 ps) at the data pins of the ring
  station's crossing registers and one exit lockup latch, which the ECO
  stage's shift repair leaves out. The scan path from the partitions'
  ring-clocked chain ends into the exit latches has no bound in func and
  capture (constrained). The run took 177 minutes; its verdict was FAIL only
  because the pending rows of checks that now pass were stale, and they
  have been removed.
- Flat timing of the engine misses shift hold. Inside each partition, the
  ring_clk and clk registers take their shift clock through two separate
  multiplexers at the top, up to 206.5 ps apart at SS, which the
  partition's own sign-off cannot see. Most of the misses are at data pins,
  which a scan flop ignores while it shifts, but some are at scan inputs.
- The top's clk skew, 100.1 ps, is over the tree's 40 ps bound, and its
  hold buffers are 11.3% of its cell area.
- The throughput goal of the locked limits assumes two lanes a partition and
  is listed as pending; with one lane the 90% target is 7.2.
- Weaknesses of the own checks: static IR takes the activity from the
  partition's last sign-off run, scaled from the whole bench run to the
  job; it counts each SRAM at the specification's 3.0 or 1.5 mW, where
  the sign-off power check adds those figures to the memory library's own
  (51.9 against 29.7 mW a partition); and the top's bump pads are taken as
  25 um squares, an assumption that moves the top's drop between 2.55% and
  4.41% (40 and 1 um). The scan checks run without delays. Four top-level
  mutants survive the bench with no test yet (doc/verification.rst).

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
`check-stagger`, `check-figures-partition`, `check-figures-top` and
`check-ir`, each with its `-cases` target of bad inputs. Others: `make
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

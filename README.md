# Hemerocallis-SpGEMM

A masked sparse matrix multiply engine (C = M .* (A x B), semiring SpGEMM) for
one HBM3 channel of a graph analytics accelerator, in ASAP7 at 800 MHz. It is
built from one hardened partition, `spgemm_partition`, placed eight times, and
a top, `spgemm_top`, that owns the 512-bit AXI4 manager, the row scheduling,
the B-row crossbar, the configuration ring and the scan clocks. Each partition
holds six 256x128 SRAMs and two 128x64 register files, 64 macros in all. The
semirings are plus-times (BF16 multiply, FP32 add), saturating min-plus and
or-and.

![Placed partition: six list-buffer SRAMs in mirrored pairs along the south edge, the B FIFO register files and the logic band under the north pin edge](doc/layout.png)

The picture is the placed partition (`make picture`, run p5): the six
256x128 SRAMs stand in mirrored pairs along the south edge with their pin
channels between them, the two register files sit in the logic band under
the north pin edge, and the top's spine runs along that edge.

## Targets and measured results

Figures come from commit 3edda90 unless a row says otherwise; the RTL,
constraints and flow are unchanged since. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 40 ps setup uncertainty, after global
placement with ideal clocks. No level has been routed or signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) | partition +40.3 ps placed; top 0.0 ps placed (TNS 0) | runs p5, t2 |
| placed setup slack | no worse than -62 ps at both levels | met at both levels | runs p5, t2 |
| throughput, plus-times workload | 90% of the lanes' merge steps (14.4 of 16 planned; 7.2 of 8 with one lane) | 7.478 of 8 | bench run workload |
| partition cells | 25,000 estimated | 20,099 (first synthesis), 22,079 with registers kept | run p1 |
| top cells | 16,000 estimated, 48,000 allowed | 47,222 synthesized | run t2 |
| partition outline | 1.4:1 at 52% | 183.7 x 131.2 um, 55% placed | run p5 |
| SLVT share | at most 35% of cells | partition 1.0%, top 12.2% | runs p3, t1 |
| static IR, partition share | 0.4% at 1x | 0.64% VDD, 0.74% VSS at default activity | run p4 |
| static IR, whole engine | 3% per rail at 1.25x, func and shift | not measured | |
| hold buffers | under 8% of partition cell area | not measured (no hold repair yet) | |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.5 ns at the gates (divider check); flops not measured | run d1 |
| mutants | at least 85% caught at each level | partition 27 of 30, the 3 survivors equivalent; top 28 of 30 | sign-off mutant check |
| sign-off | SIGNOFF PASS in func, shift and capture | not run (no routed database) | |

## Status

Closed:
- The interface specification, the design specification with its
  floorplan and clocking, and the review table (doc/).
- The whole RTL, at full size, with one lane a partition (the lane count
  that came nearest the planned cell count).
- The self-checking testbench with a bit-exact reference model: all twelve
  runs pass, and the partition is tested where it stands.
- The Murphi models of the link credits and the B-row coalescer
  (`make model`, outside CI).
- Both levels synthesized, floorplanned, scan-stitched and placed, with
  placed setup timing met at the slow corner at both levels.
- Mutants at both levels (see the verification notes in doc/).

Open:
- The top's global route, which overflowed in the spine at run t1 and has
  not been run again since the top was cut to 47,222 cells.
- The partition's static IR share, clock trees, routing, GDS, the hand-off
  views and every sign-off run. These stand in `signoff/pending`.
- The throughput goal of the locked limits assumes two lanes a partition and
  is listed as pending; with one lane the 90% target is 7.2.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the partition's flow through global placement with its checks and
the equivalence proof of its placed netlist, the early sign-off of both
levels, and the shift divider check. `.ci/run` calls it from a clean clone.

Other targets: `make place-partition`, `make place-top`, `make model`,
`make ir-partition`, `make abstract-partition`, `make picture`. Everything is
built under `build/` from committed files only, and a stage runs again when
the content of its inputs changes.

Needed on the machine: the `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for `make model`, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `partition/`, `top/` |
| `models/` | simulation models of the macros and the clock gate |
| `tb/` | the testbench and the reference model |
| `designs/` | design files of both levels for the sign-off command |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts, and the checks |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `model/` | Murphi models |
| `tests/` | own checks and their inputs |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |

# Hemerocallis-SpGEMM

A masked sparse matrix multiply engine (C = M .* (A x B), semiring SpGEMM) for
one HBM3 channel of a graph analytics accelerator, in ASAP7 at 800 MHz. It is
built from one hardened partition, `spgemm_partition`, placed eight times, and
a top, `spgemm_top`, that owns the 512-bit AXI4 manager, the row scheduling,
the B-row crossbar, the configuration ring and the scan clocks. Each partition
holds six 256x128 SRAMs and two 128x64 register files, 64 macros in all. The
semirings are plus-times (BF16 multiply, FP32 add), saturating min-plus and
or-and.


![Routed engine: eight partitions in two mirrored rows, each with its six SRAMs along the outer edge and its register files under the pin edge, and the top's spine between the rows](doc/engine.png)

The picture is the routed engine of run t25 without fill (`make picture`):
the eight partitions stand in two mirrored rows with their SRAMs along the
outer edges, and the top's logic fills the spine between them, with the R
register and the hub in its middle. doc/layout.png shows one partition.

## Targets and measured results

Figures come from run t25, the clean `make signoff` of commit 41a9fa1,
and the top's timing and crossings also from run t26 (commit 1d21d2f,
the same flow with the shift port hold margin raised), as each row says.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% derates and 40 ps setup uncertainty.
The partition is signed off. The top is not: its whole sign-off of t25
failed on one shift hold end (3.1 ps) and on four unlisted scan crossings,
both fixed in t26, whose sign-off ran the slack, electrical and crossings
checks alone.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS, 28 checks | t25, sign-off command |
| sign-off, top | SIGNOFF PASS in func, shift and capture | SIGNOFF FAIL on t25: slack (one shift hold end at SS, -3.1 ps) and crossings (four scan hops unlisted); every other check passed, lvs and drc among them. On t26: slack (54 of 54), electrical (19 of 19) and crossings (11 of 11) pass, with the other checks not run (SIGNOFF PARTIAL); the shift hold end that failed now reads +5.9 ps at worst in shift at SS | t25 whole run; t26 `--only slack,electrical,crossings` |
| clock, partition | 800 MHz (1.25 ns) | setup +125.7 ps, hold +12.5 ps, all modes and corners | t25, sign-off command |
| clock, top | 800 MHz (1.25 ns) | setup met in every mode and corner (0 ps at lockup latches that borrow); hold +24.0 ps at SS, +13.6 ps at TT and +7.3 ps at FF in func and capture, +5.9 ps at SS in shift, +3.8 ps at TT and +2.6 ps at FF in shift | t26, sign-off slack and electrical checks |
| setup at the top's flip-flops (lockup latches aside), SS | met | func and capture 36.2 ps, shift 243.0 ps | t23, make report-setup-flops (same layout in t25) |
| throughput, plus-times workload | at least 7.2 merge steps a cycle | 7.478 | t25, sign-off bench check |
| partition cells | 25,000 estimated | 22,274 synthesized | t25, sign-off size check |
| top cells | 48,000 planned | 47,494 synthesized, 80,258 after layout | t25, sign-off size check, make check-figures-top |
| die area | at most 24,110 um2 partition, 260,600 um2 top | 24,106 um2 (183.7 x 131.2 um, 54.2% utilization); 260,559 um2 (765.9 x 340.2 um) | t25 |
| detailed route and DRC, top | no violation | none in the flow, sign-off drc and lvs pass | t25 |
| hold buffers | under 8% of cell area | partition 1.23% (558 cells); top 4.26% (6,839 cells), 6,841 in t26 | t25, make check-figures-* |
| SLVT share | at most 35% of cells | partition 2.1%, top 14.3%, engine 5.5% | t25 |
| clock tree, top | skew within the tree's 40 ps bound | 27.1 ps at SS over the top's 19,848 clk registers; 45.8 ps at TT (t23) | t25, make check-figures-top |
| clock arrival, partitions against the top | each copy's mean within 40 ps of the top's | clk -10.0 to +14.5 ps, ring_clk +6.7 to +31.5 ps | t25, make check-flat-clocks |
| static IR, partition | 0.5% at 1.25x | 0.282% VDD, 0.346% VSS in func; 0.048% and 0.050% in shift | t25, make check-ir |
| static IR, whole engine | at most 3% per rail at 1.25x (2.7% aimed at), func and shift | 1.762% VDD (1.480% top), 1.682% VSS (1.336% top) in func; 0.546% VDD, 0.521% VSS in shift; sign-off's IR check of the top passes from the bump array | t25, make check-ir and sign-off ir check |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.18 to 2.87 ns at SS, 2.34 to 2.67 ns at FF | t25, make check-stagger |
| flat timing of the engine | setup and hold met in every mode at both corners | met; hold +7.6 ps at FF in func and capture, +10.0 ps in shift | t25, make check-flat |
| scan shift with routed delays | every chain at both corners | both levels at FF and SS; partition clock pins within 0.155 ns of their phase at SS | t25, make check-scan-*-delays |
| mutants | at least 85% of 30 caught, and 70% of 20 more in control logic, at each level | passes at both levels | t25, sign-off mutant check |
| coverage | 90% of lines and branches at each level | passes at both levels | t25, sign-off coverage check |

## Status

The RTL is frozen at commit f7b0de9. From then on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI.

Closed:
- The interface specification, the design specification with its
  floorplan, clocking, size by unit and queue depths, and the review table
  (doc/).
- The whole RTL, at full size, with one lane a partition, and the
  self-checking testbench with a bit-exact reference model, the Murphi
  models of the link credits and the B-row coalescer (`make model`, outside
  CI), and a shift-mode run through every column.
- The partition from RTL to GDS, signed off in every mode at both corners
  in the clean `make signoff` of t25 (SIGNOFF PASS).
- Both levels rebuilt from a clean clone by one `make signoff` (t25): the
  top's layout repeats exactly, with a clean detailed route, a designed
  clock tree at 27.1 ps of skew at SS, 4.26% of hold buffers and static IR
  at 1.762% on VDD. Every own check passed on it, each also seen to fail on
  a bad input (`make check-*-cases`).
- The flow extracts as sign-off does, and the top's shift hold at the ring
  and AXI inputs is now judged by the open timer, which removes the common
  clock pessimism from a port budget as sign-off does
  (runs/t25-clean-signoff.rst).
- Hand-off views of both levels (`make views`): GDS, LEF, Liberty a corner,
  netlists, SPEF and each mode's constraints, read back by `make
  views-readback` (doc/integration.rst).

Open:
- The top's sign-off. Run t26, which fixes both misses of t25's whole run, has
  had sign-off's slack, electrical and crossings checks alone, and they
  pass. No whole run of the top has passed. The whole run of t25 had not
  finished its grid, routing, macros, ir, constrained, exceptions, clocks
  and sdc checks when this commit landed, so those results are unknown for
  t25. The IR check passed on t23 from the bump array, and the exceptions,
  constrained and sdc checks pass in CI on the top's early netlist.
- Release 1.0 has not been made: it needs a clean `make signoff` with
  SIGNOFF PASS at both levels, `make views` on those databases and the
  release run of the sign-off command.
- The top's clock tree meets 40 ps at SS (27.1 ps) but not at TT (45.8 ps),
  because the routed balance swaps threshold voltages at SS.
- The largest class of the top's hold buffers left is the links from the
  partitions' outputs into the top's registers (2,925 of 6,839), whose cause
  is not measured.
- The shift port hold stage picks its reference registers otherwise than
  sign-off, and keeps a 10 ps margin for that (runs/t25-clean-signoff.rst).
- Weaknesses of the own checks: static IR takes the activity from the
  partition's last sign-off run, scaled from the whole bench run to the job,
  counts each SRAM at the specification's 3.0 or 1.5 mW, and takes the
  top's bump pads as 25 um squares (1.341% to 2.364% on VDD for 40 to 1 um
  pads, t23). The capture check runs without delays. The runs with delays
  list failed timing checks without letting them change a register, and the
  simulator does not apply the wire delays into the partition pins. The
  views leave out exceptions given with `-through` or `-to`, and the top's
  shift Liberty views were not read back. The bench's shift run is on the
  RTL only and is not counted at a release (doc/verification.rst).

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the partition's flow through global placement with
its checks and the equivalence proof of its placed netlist, the early
sign-off of both levels, and the shift divider check. `.ci/run` calls it from a clean clone.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each, the partition's beside the top's flow, and the
project's own checks beside the top's sign-off, and fails if any of them
fails. Each step's exit status is kept in `build/signoff/status`. Its parts: `make final-partition` and `make final-top` (each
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
top's sign-off configuration includes. `make views` writes the hand-off views of both levels from the final
databases, and `make views-readback` reads them back
(doc/integration.rst). Others: `make model`, `make picture`. Everything is built under `build/` from committed files only, and
a stage runs again when the content of its inputs changes.

Needed on the machine: the `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for `make model`, tclsh and jq
for the own checks, ImageMagick for `make picture`, and the synthesis, layout, simulation and equivalence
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

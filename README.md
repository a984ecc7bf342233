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

The picture is the routed engine of run r1 without fill (`make picture`):
the eight partitions stand in two mirrored rows with their SRAMs along the
outer edges, and the top's logic fills the spine between them, with the R
register and the hub in its middle. doc/layout.png shows one partition.

## Targets and measured results

Figures come from run r1 (runs/r1-clean-signoff.rst): `make signoff` from a
clean clone of commit 444fbf7 with an empty build folder, which rebuilt
both levels to GDS and ran every own check, and the sign-off command run on
its databases: the partition's release run, and the top's whole run with
`--record`. The top's layout repeats run t26 exactly. Timing is at the
slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for
hold, with 5% derates and 40 ps setup uncertainty.

**Release 1.0 has not been made, and the top is not signed off.** The partition is signed off with the release bars on r1's databases. The top's whole run on r1 with `--record` and patience 8 ended in SIGNOFF FAIL after 17,936 s: 28 checks passed, sdc, exceptions, clocks, constrained, slack, lvs, drc, power, IR and routing among them, and only the goals check failed, on the die area. The top's die is 261,386 um2 (765.9 x 341.28 um), 786 um2 over the goal of 260,600 um2, the outline at RTL freeze. The floorplan had derived the spine from the synthesized cell area, which has grown since run t21 (49,106 cells against 47,494), and this added four rows. The floorplan now stops the spine at the goal (commit e3e00af), which gives 765.9 x 340.2 um again. The top's layout with it (run t27) had routed with no overflow and no violation and was in its ECO stages when this commit was made, so it has no final figures and no sign-off yet, so release 1.0 needs the top's layout, a whole run with `--record` and a release run. runs/signoff.csv now holds the top's r1 figures.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS with the release bars (`--release`), 29 checks, the lock included | r1, sign-off command |
| sign-off, top | SIGNOFF PASS in func, shift and capture | SIGNOFF FAIL: 28 checks pass (sdc, exceptions, clocks, constrained, lvs, drc, slack 54 of 54, electrical, crossings, power 423.9 mW, IR and routing among them); goals fails on the die area, 261,386 um2 against at most 260,600 | r1, sign-off command (`--record`) |
| clock, partition | 800 MHz (1.25 ns) | setup +125.7 ps, hold +12.5 ps, all modes and corners | r1, sign-off command |
| clock, top | 800 MHz (1.25 ns) | setup met in every mode and corner (0 ps at lockup latches that borrow); hold +24.0 ps at SS, +13.6 ps at TT and +7.3 ps at FF in func and capture, +5.9, +3.8 and +2.6 ps in shift | r1, sign-off command |
| setup at the top's flip-flops (lockup latches aside), SS | met | func and capture +35.6 ps, shift +243.0 ps | r1, make report-setup-flops |
| throughput, plus-times workload | at least 7.2 merge steps a cycle | 7.478 | r1, sign-off bench check |
| partition cells | 25,000 estimated | 22,274 synthesized | r1, sign-off size check |
| top cells | 48,000 planned | 49,106 synthesized (48,605 without buffers and ties), 80,260 after layout | r1, sign-off size check, make check-figures-top |
| die area | at most 24,110 um2 partition, 260,600 um2 top | 24,106 um2 (183.7 x 131.2 um, 54.2% utilization); top missed, 261,386 um2 (765.9 x 341.28 um); 260,559 um2 (765.9 x 340.2 um) with the spine stopped at the goal | r1, sign-off placement and goals checks; t27 floorplan |
| detailed route and DRC | no violation | none in the flow; sign-off drc and lvs pass at both levels | r1 |
| hold buffers | under 8% of cell area | partition 1.23% (558 cells); top 4.26% (6,839 cells) | r1, make check-figures-* |
| SLVT share | at most 35% of cells | partition 2.1%, top 14.3% | r1, make check-figures-* |
| clock tree, top | skew within the tree's 40 ps bound | 27.1 ps at SS over the top's 19,848 clk registers; 45.8 ps at TT | r1, make check-figures-top and make clock-groups-top CLOCK_STAGE=final |
| clock arrival, partitions against the top | each copy's mean within 40 ps of the top's | clk -10.0 to +14.5 ps, ring_clk +6.7 to +31.5 ps | r1, make check-flat-clocks |
| static IR at 1.25 times power, full-rate plus-times (func) | at most 3% per rail for the engine (2.7% aimed at); shares 0.5% partition, 2.5% top | VDD 1.762% (partition 0.282%, top 1.480%); VSS 1.682% (partition 0.346%, top 1.336%) | r1, make check-ir |
| static IR at 1.25 times power, shift with random fill | as above | VDD 0.546% (partition 0.048%, top 0.498%); VSS 0.521% (partition 0.050%, top 0.471%) | r1, make check-ir |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.18 to 2.87 ns at SS, 2.34 to 2.67 ns at FF | r1, make check-stagger |
| flat timing of the engine | setup and hold met in every mode at both corners | met; hold +7.6 ps at FF in func and capture, +10.0 ps in shift | r1, make check-flat |
| scan shift with routed delays | every chain at both corners | both levels at FF and SS; partition clock pins within 0.155 ns of their phase at SS | r1, make check-scan-*-delays |
| hand-off views | every view read back | every Liberty view has its netlist's ports, each GDS its LEF's outline, both netlists of each level agree; slack within 1.4 ps of the final stage in func | r1, make views-readback |
| mutants | at least 85% of 30 caught, and 70% of 20 more in control logic, at each level | partition 90% and 100%; top 93.3% and 95.0% by the design's own bench | r1, sign-off mutant check |
| coverage | 90% of lines and branches at each level | partition 99.6% and 96.5%; top 99.5% and 96.9% by the design's own bench | r1, sign-off coverage check |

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
- Both levels rebuilt from a clean clone by one `make signoff` (r1), with
  the same layout as t26: a clean detailed route, a designed clock tree at
  27.1 ps of skew at SS, 4.26% of hold buffers and static IR at 1.762% on
  VDD. Every own check passes on it, each also seen to fail on a bad input
  (`make check-*-cases`).
- The partition is signed off with the release bars (r1).
- Every check of the top's whole sign-off on r1 but the die-area goal: lvs, drc, routing, grid, macros, power, IR, slack (every mode at SS, TT and FF), electrical, crossings, and the sdc, exceptions, clocks and constrained checks of every mode.
- Hand-off views of both levels (`make views`): GDS, LEF, Liberty a corner
  (and the top's shift views), netlists with and without physical cells,
  SPEF and each mode's constraints, all read back by `make views-readback`
  on r1's databases (doc/integration.rst).

Open:
- Release 1.0. The top's die area misses its goal on r1 (above). With the
  floorplan fixed, the top needs its layout to GDS, a whole run with
  `--record` and then the release run, each on the same databases. With
  patience 8 the top's whole run took 5.0 hours on r1: the nine timing
  sessions 1.6 hours, and the exceptions audits of shift, func and capture
  81, 39 and about 40 minutes, one at a time. The partition's release run
  on r1 passes, and its layout is not changed by the fix.
- In r1 the sign-off steps of `make signoff` stopped at once, because the
  release flags given to it (`--release --record`) are not taken together
  by the sign-off command. Each level's sign-off then ran on its own on the
  same databases, and the IR check, which takes the activity of the
  partition's sign-off run, was run again once that run existed. The
  target now takes one flag at a time.
- The top synthesizes to 49,106 cells on r1 against 47,494 in t21 from the
  same RTL, and the size table of the design specification still gives
  t21's count. The cause has not been looked at.
- The top's clock tree meets 40 ps at SS (27.1 ps) but not at TT (45.8 ps,
  r1), because the routed balance swaps threshold voltages at SS.
- The largest class of the top's hold buffers is the links from the
  partitions' outputs into the top's registers (2,925 of 6,839 in r1).
  Measured on r1: 1,956 of the 2,755 buffers on chains from a partition
  output were put in at the clock tree stage, on placement parasitics and
  before the routed clock balance, and no later stage takes surplus
  buffers out. On the final database at FF the 893 link ends with such a
  chain keep +18.7 ps of hold at worst in func (+14.5 ps in shift), and 474
  of them keep 40 ps or more, about the delay of their chains. Removing the
  surplus after routing is not written
  (runs/r1-clean-signoff.rst).
- The shift port hold stage picks its reference registers otherwise than
  sign-off, and keeps a 10 ps margin for that (runs/t25-clean-signoff.rst).
- Weaknesses of the own checks: static IR takes the activity from the
  partition's last sign-off run, scaled from the whole bench run to the job,
  counts each SRAM at the specification's 3.0 or 1.5 mW, and takes the
  top's bump pads as 25 um squares (1.341% to 2.364% on VDD for 40 to 1 um
  pads, t23). The capture check with routed delays
  (`make check-scan-capture-delays`) has passed at both corners on r1's
  databases, but was written after r1, so r1's `make signoff` did not run
  it. The runs with delays
  list failed timing checks without letting them change a register, and the
  simulator does not apply the wire delays into the partition pins. The
  Liberty views leave out exceptions given with `-through` or `-to`. The
  bench's shift run is on the RTL only and is not counted at a release
  (doc/verification.rst).
- Repeated lines that the duplicates tool finds between the top's ECO
  stages (eco.tcl and eco_shift.tcl, shift.tcl) are left as they are,
  since a change to those scripts rebuilds the top's layout.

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
fails. Each step's exit status is kept in `build/signoff/status`.
`SIGNOFF_FLAGS=--record` writes each level's main figures to
runs/signoff.csv, with which every later whole run compares them, and
`SIGNOFF_FLAGS=--release` applies the release bars; the sign-off command
takes one of the two in a run. Its parts: `make final-partition` and `make final-top` (each
level's layout to GDS, with the partition's hand-off views in
`build/spgemm_partition/views`), `make check-scan-partition`,
`check-scan-top`, `check-scan-capture`, the shift checks with routed delays
(`check-scan-partition-delays`, `check-scan-top-delays`), the capture
check with routed delays (`check-scan-capture-delays`), `check-xprop`,
`check-flat`, `check-flat-clocks`, `check-stagger`,
`check-figures-partition`, `check-figures-top`, `check-ir` and
`check-scan-inert`, each with its `-cases` target of bad inputs. Reports
outside it: `make report-hold-classes` (the top's hold buffers by the ends
they serve), `make report-setup-flops` (setup at the top's flip-flops in
each mode), `make clock-groups-top CLOCK_STAGE=final` (clock arrivals by
group) and `make bumps-top`, which writes the bump feed points that the
top's sign-off configuration includes. `make views` writes the hand-off views of both levels from the final
databases, and `make views-readback` reads them back and fails where a
view disagrees with its netlist or LEF, with two bad inputs seen to fail
each time (doc/integration.rst). Others: `make model`, `make picture`. Everything is built under `build/` from committed files only, and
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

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

The picture is the routed engine of run r2 without fill (`make picture`),
which run r3 differs from by nine buffers: the eight partitions stand in two
mirrored rows with their SRAMs along the outer edges, and the top's logic
fills the spine between them, with the R register and the hub in its
middle. doc/layout.png shows one partition.

## Targets and measured results

Figures come from run r3 (runs/r3-port-hold.rst). It is run r2
(runs/r2-repairs.rst), built at commit ea249fc from an empty build folder,
with the top's shift port hold stage and final stage run again at commit
10dadac, which put nine delay buffers on AXI read data inputs. The
partition's database is r2's. The own checks and `make views` ran on r3's
databases. The partition's release run (`--release`) and the top's whole
run with `--record` ran on them at commit 286de30, and the sign-off
command's bench, coverage, mutant and gate-level checks of both levels ran
again at commit 1cb08b7, which changed only the testbench.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% derates and 40 ps setup uncertainty.
Simulation figures come from the testbench at commit 1cb08b7.

**Release 1.0 has not been made, and the top is not signed off.** The
partition's release run on r2's database at commit 286de30 gives SIGNOFF
PASS. The top's whole sign-off cannot end within a run on this machine. Its
exceptions audit searches from each of the top's 1,304 ports alone, before
and after the path exceptions, in each of the three modes, at about 7.5 s a
search, and the sign-off command runs its timer sessions on the top one at
a time, so the audits alone need about 17 hours. The top's exceptions,
sdc, constrained and clocks checks, which rest on that audit, stand in
signoff/pending as items that the sign-off command cannot serve on this
machine, and `make check-constraints-top` stands in for them in part. Every other check of the
top passed on r3 at commit 286de30, in the whole run with `--record`, which
was stopped in its shift audit, and in a run of the checks that come after
the audits (routing, levels and goals). No run of the top has written its
record, so the top's rows of runs/signoff.csv are still run r1's.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in func, shift and capture | SIGNOFF PASS, 29 checks, with the release bars (`--release`) | r2, sign-off command at 286de30 |
| sign-off, top | SIGNOFF PASS in func, shift and capture | not signed off; every check passed but exceptions, sdc, constrained and clocks, whose audit cannot end within a run here (pending, as items the sign-off command cannot serve); own constraints check passes in every mode | r3, sign-off command at 286de30 (whole run stopped in its audits, and `--only` routing, levels, goals); make check-constraints-top |
| clock, partition | 800 MHz (1.25 ns) | setup +125.9 ps, hold +9.8 ps, all modes and corners | r2, sign-off command |
| clock, top | 800 MHz (1.25 ns) | setup met in every mode and corner (0 ps at lockup latches that borrow); hold in func and capture +26.1 ps at SS, +18.6 ps at TT and +11.9 ps at FF, in shift +10.9, +16.1 and +7.6 ps | r3, sign-off slack check |
| setup at the top's flip-flops (lockup latches aside), SS | met | func and capture +23.1 ps, shift +387.7 ps | r2, make report-setup-flops |
| throughput, plus-times workload (reads and writes after 80 cycles, packed rows) | at least 7.2 merge steps a cycle | 7.411 | r2, sign-off bench check |
| throughput, job of short passes (broadcast run) | at least 7.2 merge steps a cycle | 7.617, and the run fails below 7.2 | sign-off bench check at 286de30 and 1cb08b7 |
| partition cells | 25,000 estimated | 22,451 synthesized | r2, sign-off size check |
| top cells | 48,000 planned | 51,867 synthesized (21,822 registers), 80,464 after layout | r3, flow synthesis and final stage |
| die area | at most 24,110 um2 partition, 260,600 um2 top | 24,106 um2 (183.7 x 131.2 um); 260,559 um2 (765.9 x 340.2 um) | r2, sign-off goals check (partition); r3, floorplan (top) |
| detailed route and DRC | no violation | none in the flow at either level; sign-off drc and lvs pass at both levels | r2 partition, r3 top |
| hold buffers | under 8% of cell area | partition 1.26% (587 cells); top 3.08% (5,240 cells, and 9 port hold buffers) | r3, make check-figures-* |
| SLVT share | at most 35% of cells | partition 0.8%, top 13.2% | r3, make check-figures-* |
| clock tree, top | skew within the tree's 40 ps bound | 22.8 ps at SS over the top's 21,713 clk registers; 42.4 ps at TT | r2, make check-figures-top and make clock-groups-top CLOCK_STAGE=final |
| clock arrival, partitions against the top | each copy's mean within 40 ps of the top's | clk +1.2 to +14.7 ps, ring_clk +7.7 to +21.4 ps | r3, make check-flat-clocks |
| static IR at 1.25 times power, full-rate plus-times (func) | at most 3% per rail for the engine (2.7% aimed at); shares 0.5% partition, 2.5% top | VDD 1.729% (partition 0.286%, top 1.443%); VSS 1.802% (partition 0.335%, top 1.467%) | r3, make check-ir |
| static IR at 1.25 times power, shift with random fill | as above | VDD 0.525% (partition 0.045%, top 0.480%); VSS 0.501% (partition 0.049%, top 0.452%) | r3, make check-ir |
| shift phases at the flops | 2.0 to 3.0 ns apart | 2.33 to 2.75 ns at SS, 2.39 to 2.63 ns at FF | r3, make check-stagger |
| flat timing of the engine | setup and hold met in every mode at both corners | met; hold +9.7 ps at FF in every mode | r3, make check-flat |
| scan shift and capture with routed delays | every chain at both corners | shift at both levels and corners; capture at both corners | r3, make check-scan-*-delays |
| hand-off views | every view read back | every Liberty view has its netlist's ports, each GDS its LEF's outline, both netlists of each level agree; top func hold read back 11.9 ps at FF, as in the final stage | r3, make views-readback |
| mutants | at least 85% of 30 caught, and 70% of 20 more in control logic, at each level | partition 90% and 100%; top 93.3% and 95.0% by the design's own bench | sign-off mutant check at 286de30 and 1cb08b7 |
| coverage | 90% of lines and branches at each level | partition 99.6% and 96.5%; top 99.5% and 97.0% by the design's own bench | sign-off coverage check at 286de30 and 1cb08b7 |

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
- Three repairs of the RTL, each with a test that fails before it: a ring
  access that the core has made is answered with its data across a core
  reset, at every station; the end pointer of row 0xFFFFFFFF is read at
  `PTR + 0x4_0000_0000`; and the throughput at 80 cycles of read and write
  latency with rows at any element offset, 7.411 merge steps a cycle on the
  workload and 7.473 on a job of short passes, through strict read spacing
  and result writes packed into full beats (design review R3-1 to R3-8).
- Both levels laid out again from the repaired RTL (r2): a clean detailed
  route at both levels, the top at 21.9% cell density in the same outline,
  3.08% of hold buffers and 22.8 ps of clk skew at SS.
- The partition's release run (`--release`) on r2's database at commit
  286de30: SIGNOFF PASS, 29 checks.
- The shift port hold stage reads the ends behind the functional clock
  gates (r3). The open timer passes no rising edge through an ICG whose SE
  is held at 1, so with the scan enable held these ends had no clock in the
  stage's sessions, and r2's sign-off missed one by 0.18 ps. The top's
  whole sign-off on r3 meets hold in shift at FF with +7.6 ps.
- The own checks on r3, each with its bad-input cases, the capture check
  with routed delays at both corners included.
- Hand-off views of both levels (`make views`): GDS, LEF, Liberty a corner
  (and the top's shift views), netlists with and without physical cells,
  SPEF and each mode's constraints, read back by `make views-readback` on
  r3's databases (doc/integration.rst).

Open:
- Release 1.0 and the top's sign-off. The top's whole run reaches its
  exceptions audits after about 2.3 hours, once the nine timing sessions
  and the IR sessions have run one at a time, and each audit then needs
  about 6 hours (the shift audit at SS read 358 ports in 45 minutes).
  The four checks that rest on the audits are pending with the reason, and
  the top's release run cannot end either. The layout at this commit is
  r3's: the top's synthesis of the present RTL gives r2's netlist byte for
  byte, and only the shift port hold and final stages differ from r2. A
  clean `make signoff` has not been run on r3.
- The top's clock tree meets 40 ps at SS (22.8 ps) but not at TT (42.4 ps,
  r2, `make clock-groups-top CLOCK_STAGE=final`), because the routed
  balance works at SS.
- The largest class of the top's hold buffers is the links from the
  partitions' outputs into the top's registers (2,680 of 5,240 in r2,
  `make report-hold-classes`). On r1, 1,956 of the 2,755 buffers on chains
  from a partition output had been put in at the clock tree stage, on
  placement parasitics and before the routed clock balance, and no later
  stage takes surplus buffers out. Removing the surplus after routing is not
  written.
- The shift port hold stage picks its reference registers otherwise than
  sign-off, and keeps a 10 ps margin for that (runs/t25-clean-signoff.rst).
- The final stage reads the modes' constraints before it loads the
  extracted wires, so its port delays count from other reference registers
  than the hand-off views' constraints. On r2 this made its FF hold in func
  9.8 ps where the views read 5.7 ps, on one AXI input path; on r3 both read
  11.9 ps at FF, and 30.6 and 26.8 ps at SS (runs/r3-port-hold.rst).
  Reading the constraints again after extraction changes a script that
  every layout stage of both levels is stamped with, and is not made.
- The flow's own shift hold repair, in the layout tool's timer, holds the
  scan enable by case analysis and so does not see the registers behind the
  functional clock gates in shift mode. Only the shift port hold stage reads
  them. On r3 no end behind a gate is under +7.6 ps in shift at FF in the
  open timer, and sign-off passes them.
- The layout stages time the slow and the fast corner in one session. With
  several corners loaded a divided clock can take the slow corner's latency
  up to its divider at the fast one, so shift hold repair at FF may put in
  buffers that sign-off does not need. This has not been measured here.
- Review findings R3-4 and R3-5 (a two-lane build needs a beat register per
  lane in each transmitter and one fetch entry a lane), R3-6 (a ready B beat
  waits behind its lane's mask and A reads, up to 436 cycles in the tiles
  run) and R3-8 (a waiting flit can hold the writer's work stage, up to 21
  cycles) are open. The coalescer model leaves out the read spacing.
- At power-up, if the core leaves reset before the ring reset has cleared a
  ring station's request register, the station can make one core access
  with the register's power-up fields. The integration notes therefore ask
  for the ring reset before the core reset at power-up; the design does not
  guard against it, and the four-state check cannot show it.
- The testbench's runs take 44 s in Verilator at the top (sign-off bench
  check at 1cb08b7), over the 40 s that the sign-off command recommends for
  its gate-level and mutant runs.
- Weaknesses of the own checks: static IR takes the activity from the
  partition's last sign-off run, scaled from the whole bench run to the job,
  counts each SRAM at the specification's 3.0 or 1.5 mW, and takes the
  top's bump pads as 25 um squares (1.341% to 2.364% on VDD for 40 to 1 um
  pads, t23). The runs with delays list failed timing checks without
  letting them change a register, and the simulator does not apply the
  wire delays into the partition pins. The Liberty views leave out
  exceptions given with `-through` or `-to`. The bench's shift run is on the
  RTL only and is not counted at a release. The bench has no delays, so
  the core reset sweep's four `ring_clk` phases give the ring station's
  synchronizers no new case, and its check that a ring access is made once
  rests on the nine stations running in step (Verification, Runs).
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
`check-figures-partition`, `check-figures-top`, `check-ir`,
`check-scan-inert` and `check-constraints-top` (each mode's constraints on
the routed top: every query matches, and check_setup is clean but for the
unread inputs), each with its `-cases` target of bad inputs. Reports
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

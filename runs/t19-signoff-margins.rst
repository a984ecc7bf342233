t19 to t21: margins for sign-off's extraction, and the partitions' clock offsets
================================================================================

Run t19 rebuilt the top from synthesis with the committed files of t18
(the sized shift clock buffers, shift hold repair at every data pin) and
the trimmed scan exceptions. t20 and t21 changed only the ECO stage.

t19
---

The flow from synthesis to GDS took 13 minutes at eight threads. The
detailed route and the ECO's routes ended with no violation. The ECO
stage read hold at +5.2 ps or more in func and shift at both corners, for
20,403 hold buffers. Sign-off's slack and electrical checks alone (``--only``)
had timed func at SS and TT, shift at TT and capture at SS, all met, when
the run was stopped for t21 (its shift SS and FF sessions had not run).

Sign-off's extraction against the flow's
----------------------------------------

On t18 sign-off had read one shift hold end short at SS::

  fail hold/shift/SS: -0.005744 ns (at least 0), scan_in[15] to g_link[3].u_up_receiver.g_result[1].entry[45]$_DFF_P_/SI

A session of the layout tool with shift mode and one corner loaded, the
derates and the 8 ps hold uncertainty, read that end on t19 at +10.7 ps
with the flow's SPEF and at -5.3 ps with the SPEF of sign-off's own
extraction (t19's ``--only`` run); at FF the two read +15.2 and +5.1 ps.
The layout and the constraints are the same, so the 16 ps come from the
extraction. Sign-off's SPEF holds 358 pF of wire capacitance where the
flow's holds 384 pF, with the same resistance to 1.3%.

Giving the via layers the platform's resistances in the flow's extraction
was tried (t20, first attempt): the ECO's results were the same to the
byte, and the change was dropped.

t20 and t21: the ECO's margins
------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - ECO margin
     - hold buffers
     - ECO's hold, flow's reading
     - detailed route
   * - t19
     - 5 ps
     - 20,403 (11.88%)
     - +5.2 ps
     - 0
   * - t20
     - 20 ps on every shift path (hold uncertainty 28 ps)
     - 26,794 (14.87%)
     - links into the partitions' pins 29.4 ps short of the margin, which
       three rounds did not mend
     - 0
   * - t21
     - 10 ps, and ``scan_in`` launched 20 ps early in shift
     - 20,546 (11.94%)
     - +10.0 ps in func and shift at both corners
     - 0

t21 is the main build's top.

The partitions' clock offsets
-----------------------------

The top's figures check had put the partitions' ring_clk registers 43.1 to
59.5 ps after the top's (t17). It added each partition's mean latency from
the partition's own figures to the arrival at the partition's clock pin,
but the partition's figure counts its stand-alone driving cell, the BUFx4
of its port constraints, while the top's pin arrival already holds the
top's real driver. A session of the flat engine (t18's netlists) read the
arrivals directly:

.. list-table::
   :header-rows: 1

   * - clock
     - top's registers, mean
     - partition copies' means, from the top's
   * - clk
     - 622.3 ps
     - -24.3 to +31.1 ps
   * - ring_clk
     - 607.7 ps
     - +17.2 to +33.6 ps

The check now stands in the flat engine (``make check-flat-clocks``), and
the figures check no longer adds the two levels. It fails on a top whose
wire into u_part3's first clock buffer is annotated with 100 ps (+72.5 ps,
in ``make check-flat-cases``).

The top's own registers still spread 80.5 ps on clk (t19), in every unit
of the top: the link registers from 584.9 to 652.2 ps, the coalescer's
from 580.2 to 643.1 ps, the lockup latches from 572.6 ps. That is the
tree builder's result over 19,848 sinks on a 766 um die, not one late or
early branch, and it stays open.

Two tree trials from t19's placement, judged at the tree by the tree
builder's own figures (its skew and the reserve it predicts for routing),
changed nothing: ``-apply_ndr full`` built the same tree, since the
partitions already cover enough of the core for that to be the default,
and leaf clusters of 24 sinks within 30 um (``-sink_clustering_size 24
-sink_clustering_max_diameter 30``) gave 32.3 ps and a 45.8 ps reserve,
against 32.0 and 46.2 ps.

Sign-off of t21
---------------

The whole sign-off of t21 (``--record``, -j 6, about 190 minutes) gave SIGNOFF
FAIL with 25 checks passed, among them equivalence, crossings, LVS, DRC,
IR, clocks, constrained, routing and the partition's level (run p7). Every
item of slack and of electrical passed; the two checks failed only on
their pending rows, which the run read as it started, before they were
taken out::

  hold/shift/FF pass 0.00393 ns (at least 0), u_station.ring_out_data[14]$_DFFE_PP_/QN to u_station.core_wdata[10]$_DFFE_PP_/SI
  hold/func/FF pass 0.008097 ns (at least 0), g_link[7].u_dn_transmitter.dn_data_n[44]$_DFF_P_/QN to g_link[7].u_dn_transmitter.queue_data[44]$_DFF_P_/SI
  slew/func/SS pass 0 pins over; worst rebuffer8418/A 0.2912 ns (at most 0.32)

Setup reads 0 ps at every corner, at the lockup latches that borrow from
the next phase (``scan_exit_0_u_part0`` to ``scan_entry_0_u_part1``).
The ends that t18 had missed now pass: the scan input at SS with the rest
of shift hold at +11.0 ps, the ring register at FF within the +3.9 ps of
shift hold there.

Exceptions stayed open under its row: the three scan exceptions of func
and of capture match no path in sign-off's reading::

  fail paths: 6 of 28 exceptions match no path in any mode: set_false_path at constraints/spgemm_top.func.sdc:71, set_max_delay at constraints/spgemm_top.func.sdc:72, ...

The layout tool's timer, with the same layout and the functional
constraints, applies the ring_clk to clk bound of line 72 to the path from
u_part2's scan_out[3] into ``scan_exit_11_u_part2`` (722.8 ps to spare at
SS, without parasitics), and the crossings check of t16 asked for that
bound. Why sign-off matches none of the three is not found yet. The
throughput goal stays open as before.

The own checks on t21 all pass but the top's figures (clk skew 79.5 ps):
flat timing in every mode at both corners, the partitions' clock arrivals,
the shift phase stagger, scan shift, capture, scan inertness, the
four-state reset check and static IR (2.997% on VDD).

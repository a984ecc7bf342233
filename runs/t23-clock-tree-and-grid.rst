t23: the top's clock tree, its power grid and the scan exceptions
=================================================================

Run t23 rebuilt the top from synthesis on the views of p8 with the clock
tree designed for the floorplan, the denser M8 and M9 grid and the
partition's layout view without the M5 strap ends. The flow took 35
minutes at eight threads beside other runs. Global route ended without
overflow, and the detailed route, the routed clock balance and the ECO
with no violation.

Clock tree
----------

On t21 the top's clk registers spread 79.5 ps against the tree's 40 ps
bound. Three causes were found:

- The 48 exit and entry latches hang on the partitions' clock nets, which
  the tree reaches earlier by the partition's insertion delay of about
  220 ps. The tree builder left them 40 to 55 ps ahead of the other
  registers.
- Global routes through the crowded middle of the spine zigzagged between
  M4 and M7, so the centre columns came about 30 ps later than the edge
  columns.
- The estimates disagree with extraction where small buffers drive long
  wires (one stage read 105 ps at global route and 69 ps extracted), so a
  tree balanced on estimates scattered again once extracted (79 ps).

The fix has four parts. The latches get delay buffers in front of their
clock pins once the tree is built (64 buffers). The clock nets keep to M6
and M7, where a wire has about 12 ohm/um against 20 on M4. Each leaf and
each partition clock pin, with the insertion delay that the partition's
view gives, is moved to the registers' mean on the first global route, by
threshold swaps and delay buffers in five rounds. After the detailed
route the tree is balanced once more on sign-off's extraction, by
threshold swaps first (no wire changes) and then 171 delay buffers routed
in place.

The shift clocks are now built as trees from the divider's clock gates
through the column multiplexers, with the functional trees held, in
place of repair buffers.

An own trunk and H-tree, handed to the tree builder as a list of tap
nets, failed: the builder built each listed net on its own (40 to 350 ps
apart) and the placement check failed. Clock gate cloning (169.5 ps at
global route), balancing by cell size (it oscillated, 104.6 ps) and
balancing to the 90th percentile (21,383 hold buffers) were dropped.

.. list-table::
   :header-rows: 1

   * - clk at the top's registers, SS
     - t21
     - t23
   * - skew, make check-figures-top (sign-off's extraction)
     - 79.5 ps
     - 27.0 ps (737.7 to 764.7 ps)
   * - partition copies against the top's mean, flat (make check-flat-clocks)
     - -24.3 to +31.1 ps
     - -10.0 to +14.5 ps
   * - ring_clk copies against the top's clk mean, flat
     - +17.2 to +33.6 ps
     - +6.7 to +31.5 ps
   * - top's mean clk arrival
     - 645 ps
     - 750.8 ps

The arrivals by group (the top's registers, each column's link
registers against the partition pins, the lockup latches) at TT and SS in
func and shift come from ``make clock-groups-top CLOCK_STAGE=final``.

The mixed threshold voltages in the tree are a known risk: the tree
builder warns that sign-off prefers one family per clock path, and TT
skew is the worse corner for that reason.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - class (driver to end)
     - t21
     - t22
     - t23
   * - partition link output to flop D
     - 3,672
     - 2,820
     - 2,925
   * - logic to flop D
     - 1,835
     - 3,839
     - 2,267
   * - flop QN to scan flop SI
     - 13,957
     - 1,280
     - 969
   * - input port to logic
     - 75
     - 104
     - 307
   * - other
     - 1,007
     - 808
     - 371
   * - total
     - 20,546 (11.94%)
     - 8,851 (5.55%)
     - 6,839 (4.26%)

The largest class left is the links from the partitions' outputs into
the top's registers. Both ends now see the same arrival, so what remains
is the clock-to-output of the partition's view at FF against the top
register's hold time, 8 ps of uncertainty and the derates on the two
clock paths, whose common part inside the partition the view does not
share with the top. This was not measured further.

Power grid
----------

The drop map of the top was read by scaling each layer's resistance and
solving again. On t21 2.16 of the top's 2.710% VDD drop came from the
partition's layout view: it listed the 0.12 x 0.024 um ends of the
partition's M5 straps as supply pins, nothing in the top reaches them,
and the analysis chained them to each other along the partition's edge
with resistors that do not exist. With that chain removed the worst drop
was 1.715%, at the partition pins in the die corners farthest from a bump
of the rail, where M8 and M9 carried about 70% of it. The view now closes
the strap ends as obstructions, so the supply pins are on M6 only, and
the top's M8 and M9 straps stand at 5.2 um pitch instead of 12.5 um (31%
of each layer for each rail instead of 12.8%).

.. list-table::
   :header-rows: 1

   * - make check-ir, 1.25 x power, 25 um pads
     - t21 (top / engine)
     - t23 (top / engine)
   * - func VDD
     - 2.715% / 2.997%
     - 1.480% / 1.762%
   * - func VSS
     - 1.95%
     - 1.336%

With the grid change alone the top read 2.48%, and with the view change
alone 1.715%, on the layout of t21 rebuilt. The pad size that the check
assumes still matters, though less:

.. list-table::
   :header-rows: 1

   * - pad, top's share in func
     - t21 layout rebuilt, VDD
     - t23, VDD
     - t23, VSS
   * - 1 um
     - 3.774%
     - 2.364%
     - 2.204%
   * - 10 um
     - 3.549%
     - 1.775%
     - 1.660%
   * - 25 um
     - 2.710%
     - 1.480%
     - 1.336%
   * - 40 um
     - 2.481%
     - 1.341%
     - 1.238%

In shift with random fill the engine drops 0.546% on VDD and 0.521% on
VSS (0.498% and 0.471% in the top).

Sign-off's IR check fed the grid over every M9 strap and so measured
little (0.2% at 1 x). From t23 it takes the bumps of the own check
(``signoff/spgemm_top.bumps.toml``, made by ``make bumps-top``): 45 bumps
a rail, each feeding the M9 straps under its pad at five heights.

Scan exceptions
---------------

Sign-off's exceptions check found the three scan exceptions of func and
of capture matching no path. Its audit holds the exceptions back and
searches each one's paths in a single timer session. In a session of
the timer on the same layout and constraints, a search from clk through
the partitions' scan pins to clk found 112 paths and one from ring_clk
16 when run first; run after the searches of the other exceptions, the
same searches found none, while searches to the scan inputs and to the
exit latches' data pins still found 112 and 16. The exceptions now name
the entry latches and the exit latches' data pins, which are the same
paths. Naming the partitions' scan inputs instead failed the flat check,
where those pins are hierarchical and end no path (-189.7 ps at a
partition's first scan flop).

Setup at the flip-flops
-----------------------

``make report-setup-flops`` times the routed top on sign-off's extraction
at SS, the lockup latches aside, whose setup is met by borrowing. The five
worst ends of each mode:

.. code-block:: text

   func and capture
     35.6 ps  scan_in[3] -> u_writer.empty_held_row[10]$_DFF_P_/SI
     42.1 ps  scan_in[6] -> u_sequencer.m_prev[28]$_SDFFE_PP0P_/SI
     43.3 ps  axi_rvalid -> u_read_issue.u_queue.memory_count[6]$_SDFF_PP0_/D
     45.3 ps  scan_in[9] -> u_read_return.beat_upper[199]$_DFF_P_/SI
     47.6 ps  scan_in[2] -> u_job.rows_done[4]$_SDFFE_PP0P_/SI
   shift
    243.0 ps  u_part3 (shift_clk3) -> u_part4/ring_in_hop[0] (shift_clk0)
    292.1 ps  u_part3 (shift_clk3) -> u_part4 (shift_clk0)
    361.5 ps  shift_en -> u_shift_divider.counter_run$_DFFE_PP_/D
    393.4 ps  shift_en -> u_shift_divider.gate_enable$_DFFE_PP_/D
    593.5 ps  rst_n -> u_part7 (shift_clk3)

In func and capture the scan inputs, which carry no tester data there and
keep 100 ps outside, come first; the worst functional end is an AXI input
at 43.3 ps.

Sign-off's checks on t23
------------------------

Sign-off ran its slack, electrical, exceptions, clocks and IR checks on
t23 alone (``--only``). Its timing sessions run one after another and take
about ten minutes each on this top. All nine sessions (func, shift and
capture at SS, TT and FF) had ended when the record was written; the audit
of the exceptions and the IR check had not.

.. list-table::
   :header-rows: 1

   * - worst end
     - the flow's ECO, sign-off's extraction
     - sign-off
   * - func hold SS
     - +25.2 ps
     - +25.6 ps
   * - func hold FF
     - +6.6 ps
     - +7.0 ps
   * - func setup at a flip-flop, SS
     - 35.6 ps
     - 36.2 ps
   * - shift hold FF
     - +7.3 ps
     - +2.6 ps
   * - shift hold TT
     -
     - +2.2 ps
   * - shift hold SS
     - +11.9 ps (the inputs left out)
     - -4.2 ps

Func agrees within 0.6 ps. Shift hold at FF differs by 4.7 ps: the flow
times both modes in one session, and its shift-mode port budgets count
from a different register than sign-off's, one mode at a time; the worst
ends are the ring and AXI inputs (``ring_in_addr[1]`` into
``u_station.request_addr[1]`` at FF), whose hold the ECO leaves out in
shift mode for that reason. At SS one of them misses:

.. code-block:: text

   fail hold/shift/SS  -4.2 ps  ring_in_data[23] -> u_station.request_wdata[23]$_DFFE_PP_/D
                       +0.6 ps  ring_in_data[20] -> u_station.request_wdata[20]$_DFFE_PP_/D

The ring and AXI inputs need shift hold repair in a session that holds
shift mode alone, as the shift stage does; that is not written yet.

The electrical check at SS reads nine scan enable pins 0.1 to 0.6 ps of
slew over the 0.32 ns limit (``u_write_slice.response_valid`` SE at
0.3206 ns). The flow's timer read one of them at the limit. The ECO broke
off its rounds on sign-off's extraction as soon as setup and hold met, so
slew there went unchecked. From now on a round also needs 5% of every
slew and load limit to spare, with the case analysis taken off
(run t24).

In a session of the timer on t23's layout and constraints, run after the
searches of every other exception, the scan exceptions named by the
latches found 64 paths from the entry latches, 48 from clk into the exit
latches and 16 from ring_clk.

t24
---

Run t24 repeated t23's ECO stage with the slew and load test. Its first
round on sign-off's extraction read slew at the limit, repaired two nets
with the case analysis taken off (one buffer, two cells resized), and the
second round read 10.3% of every slew and load limit to spare, hold
+7.2 ps, after a route with no violation. No final stage or sign-off run
was made on t24.

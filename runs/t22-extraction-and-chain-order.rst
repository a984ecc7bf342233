t22: sign-off's extraction in the flow, and chains by tree leaf
===============================================================

Run p8 rebuilt the partition with the same layout as p7 and the new
extraction, so its timing views now come from sign-off's parasitics. Run
t22 rebuilt the top from synthesis on p8's views with the chain order by
clock leaf and the new ECO. The flow took 26 minutes at eight threads
beside other runs.

Extraction
----------

Sign-off extracts in the open tool with the kit's pattern rules, model 0,
and the cut resistances of the platform's RC settings in ohms (V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3). The layout tool's
own extraction takes no cut resistance, and its options did not move its
result. On the routed partition:

.. list-table::
   :header-rows: 1

   * - extraction
     - total capacitance
     - grounded
     - coupling
     - resistance
   * - the layout tool's
     - 33.03 pF
     - 24.00 pF
     - 9.03 pF
     - 9.17 Mohm
   * - sign-off's
     - 30.40 pF
     - 15.69 pF
     - 14.71 pF
     - 9.34 Mohm
   * - the flow's from p8 on (``flow/lib/extract.tcl``)
     - 30.40 pF
     - 15.69 pF
     - 14.71 pF
     - 9.34 Mohm

The flow's SPEF of p8 equals sign-off's net by net. The flow's timer then
reads the partition as sign-off does:

.. list-table::
   :header-rows: 1

   * - p8, worst end
     - flow, sign-off extraction
     - sign-off
     - flow, own extraction (p7)
   * - func setup SS
     - 125.6 ps
     - 125.7 ps
     - 119.8 ps
   * - func hold SS
     - 35.0 ps
     - 35.1 ps
     - 34.7 ps
   * - func setup FF
     - 395.7 ps
     - 398.7 ps
     - 395.0 ps
   * - func hold FF
     - 12.5 ps
     - 12.5 ps
     - 12.6 ps
   * - shift setup SS
     - 1,184.9 ps
     - 1,184.9 ps
     - 1,183.8 ps

On the routed top of t21, with the SPEF of sign-off's extraction, the
flow's timer read the worst hold end of func at 19.8 ps at SS and 8.1 ps
at FF, against sign-off's 18.8 and 8.1 ps. The worst setup end at a
flip-flop was 6.3 ps apart (65.9 against 72.2 ps at SS), the flow's
reading the lower.

The ECO now repairs on the layout tool's extraction with no margin, and
then in rounds on sign-off's extraction to a hold margin of 2 ps. The
scan inputs' early launch and the 10 ps margin are gone. On t22 the first
reading on sign-off's extraction was +0.4 ps in shift at FF, and one round
of three buffers gave +3.6 ps.

Hold buffers
------------

``make report-hold-classes`` follows each chain of hold buffers to the
pins it feeds. Two thirds of t21's buffers sat on shift hops from a top
flop's QN to the next flop's SI. The chains had been stitched by location
at placement, so a hop often crossed from one branch of the tree to
another, where the skew and the derates of the two clock paths added up
to 80 ps at FF. From t22 on, each top segment is stitched again once the
tree is built, one leaf after another with the latest clock at FF first
(1,901 leaves). A hop within a leaf has no clock path of its own, and a
hop between leaves runs from a later clock to an earlier one.

.. list-table::
   :header-rows: 1

   * - class (driver to end)
     - t21
     - t22
   * - flop QN to scan flop SI
     - 13,957
     - 1,280
   * - partition link output to flop D
     - 3,672
     - 2,820
   * - logic to flop D
     - 1,835
     - 3,839
   * - flop Q to logic
     - 166
     - 381
   * - flop Q to flop D
     - 326
     - 25
   * - other
     - 590
     - 486
   * - total
     - 20,546 (11.94% of cell area)
     - 8,851 (5.55%)

By stage, the tree stage added 3,402 buffers (8,530 on t21), the shift
stage 324, the repair at global route 4,866 and the ECO 259. The links'
ends, from partition outputs through logic into top registers, are now
the largest class, and the repair at global route adds most buffers;
both follow from the skew between the top's registers and the partitions'
clock pins, which the clock tree is to remove.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
     - hold buffers
   * - tree, before repair
     - -128.1 ps
     - -40.1 ps
     - 70,516
     - 0
   * - tree
     - 0
     - +9.9 ps
     - 74,225
     - 3,402
   * - global route, repaired
     - 0
     - +6.4 ps
     - 80,200
     - 8,592
   * - ECO, sign-off's extraction
     - 0
     - +3.6 ps
     - 80,473
     - 8,851

Global route ended without overflow, and the detailed route and the ECO's
route with no violation.

p7 to t18: shift margins and the scan exceptions
================================================

Run t16 left three things open at sign-off and in flat timing: shift hold
at data pins that the ECO stage did not repair, ring_clk to clk scan paths
with no bound, and shift hold inside the partitions that only flat timing
sees. Runs p7 and t17 rebuilt both levels in the main build folder with
the fixes below, and t18 followed from t17's global route.

Scan crossings into the exit latches
------------------------------------

Sign-off's constrained check found eight paths without a bound in func and
capture::

  fail crossings/func: ring_clk to clk: no bound on the paths to scan_exit_11_u_part2/D, scan_exit_11_u_part3/D and 6 more

Chain 3 of every partition ends on its ring_clk registers, and its exit
lockup latch is on clk. The false paths through the partitions' scan pins
had hidden the crossing, and a false path does not count as a bound. The
false paths now apply within one clock only, and the paths that pass
between ring_clk and clk through the scan pins get a one-period bound
without clock latency and no hold check, as the ring station's crossings
do. On the routed top of t16 those paths had 670 ps or more to spare.

Timing the in-clock scan paths instead was tried on t16 first: ten
partition scan inputs then missed setup by up to 133 ps at SS, behind
lockup latches that borrow half a cycle, for paths that carry nothing in
these modes. The in-clock false paths stay, and a new check,
``make check-scan-inert``, proves them on the routed netlists. With
``scan_en`` held low, the partition's four scan inputs stop at held scan
inputs, and at the top the partitions' 32 scan outputs reach only eight
held scan inputs, 16 partition scan inputs and eight ``scan_out`` ports,
through 48 lockup latches. It fails on a partition netlist whose first scan
flop takes ``scan_in[1]`` as data.

Shift hold at plain flops and latches
-------------------------------------

Sign-off of t16 read shift hold short at TT (3 ends, -10.3 ps) and FF
(21 ends, -24.0 ps)::

  fail hold/shift/FF: -0.023955 ns (at least 0), u_station.request$_DFFE_PP_/QN to u_station.u_sync_request.stage1$_DFF_P_/D

The ECO stage left every data pin out of its shift repair, because scan
flops ignore theirs while shifting. The synchronizers' plain flops and the
lockup latches capture in shift mode too. The ECO stage now leaves out only
the scan flops' data pins. In t17 its three rounds started from 301 ends
short by up to 128 ps and ended at +5.3 ps, for 1,660 hold buffers.

Shift hold inside the partitions
--------------------------------

Flat timing of t16 missed shift hold by 206.5 ps at SS. Most of the misses
were at the data pins of the ring station's crossing registers, which a
scan flop ignores while it shifts. The flat check now drops the hold check
at a scan flop's data pin where the flop's scan enable is at 1 under the
mode's case analysis, and fails if any scan flop lacks that value. On t16
this left one real miss in four partition copies::

  u_part5/u_up_tx.up_data[127]$_SDFFE_PP0P_ to u_part5/u_station.response_data[15]$_DFFE_PP_/SI  -55.3 ps (SS)

That is the one chain link where chain 3 passes from the core registers to
the ring registers. At the top, each partition takes clk and ring_clk from
multiplexers of its own, and the repair buffers on the shift clock nets
brought the ring_clk pin up to 230 ps after the clk pin in shift mode. The
partition, timed alone with both pins at one phase, could not see this. In
p7 the partition's shift constraints give that link a 300 ps minimum delay
from clk, which the flow met with 21 buffers (+57.9 ps at FF). The
partition passed its whole sign-off again (p7, 27 checks, with
``--record``).

.. list-table::
   :header-rows: 1

   * - flat timing, shift hold
     - SS
     - FF
   * - t16, every data pin checked
     - -206.5 ps
     - -116.9 ps
   * - t16, held scan flops' data pins left out
     - -55.3 ps
     - 
   * - t17
     - +15.2 ps
     - +5.3 ps

Flat timing of t17 meets setup and hold in func, shift and capture at both
corners.

GDS without time stamps
-----------------------

The top's levels check needs a passing run of the partition on the same
GDS. Two merges of one partition DEF had differed in 1,260 bytes of time
stamps, so a rebuilt partition lost its sign-off run. The merge now writes
no time stamps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - global route, after repair
     - detailed route
     - after the ECO (flow's extraction)
     - hold buffers
   * - t16
     - setup met, hold +5.7 ps, no overflow
     - 0
     - setup met, hold +5.9 ps (func); shift hold +4.8 ps (SS)
     - 19,453 (11.3%)
   * - t17
     - setup met, hold +5.4 ps, no overflow
     - 0
     - setup met, hold +5.3 ps in func and shift
     - 21,730 (12.6%)

Sign-off of t17
---------------

The whole sign-off of t17 (``--record``, -j 6, 193 minutes) gave SIGNOFF
FAIL: 23 checks passed, among them equivalence, crossings, LVS, DRC, IR,
clocks, routing and the partition's level (run p7). Constrained, levels
and record failed only on stale pending rows, since they passed. What
failed or stayed open:

- electrical: four pins on the nets from the divider's clock gates to the
  column multiplexers over the 0.32 ns slew limit at SS (up to 0.339 ns).
- slack: shift hold at 16 scan flops' data pins at FF (-21.6 ps), and at
  ``u_station.u_sync_ack.stage1`` at SS (-23.7 ps) and TT (-21.8 ps). The
  ECO stage had left scan flops' data pins out of its repair.
- exceptions: 6 of the 28 exceptions matched no path, those written for
  ring_clk within itself and from clk to ring_clk, since every lockup
  latch is on clk.
- goals: the throughput goal, pending as before.

t18 and the trimmed scan exceptions
-----------------------------------

t18 is t17 again from its global route. After the global route's repair,
the 14 buffers on the shift clock nets are sized up to BUFx6f and routed
again, and the ECO stage repairs shift hold at every data pin. Its ECO
needed 333 hold buffers where t17's took 1,660, and the detailed route
stayed clean. Sign-off's slack and electrical checks alone (``--only``,
t18) passed electrical and left two shift hold misses::

  fail hold/shift/SS: -0.005744 ns (at least 0), scan_in[15] to g_link[3].u_up_receiver.g_result[1].entry[45]$_DFF_P_/SI
  fail hold/shift/FF: -0.001086 ns (at least 0), u_ring_reset_sync.stage1$_DFF_P_/QN to u_station.core_addr[4]$_DFFE_PP_/SI

The scan exceptions were then cut to the paths that exist (clk within
itself, ring_clk to clk). Neither t18 nor the trimmed constraints have had
a whole sign-off run, and t18 has had none of the own checks.


Still open
----------

- The top's own figures check fails on skew: clk spreads 80.5 ps over its
  registers (lockup latches at 571.6 ps, link registers at 652.1 ps), and
  the partitions' ring_clk registers stand 43.1 to 59.5 ps after the top's,
  against the tree's 40 ps bound. Flat timing meets hold with this skew.
- The shift clock nets from the divider's gates to the column multiplexers
  are buffered by repair, not built as trees, which is the cause of the
  skew between a partition's two clock pins in shift mode. t18 only sizes
  their buffers up.

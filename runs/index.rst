Runs
====

One row a run that reached a stage worth recording. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 40 ps setup uncertainty,
ideal clocks before the tree. Area is the placed standard-cell area without
macros. An empty cell means the stage did not produce the figure. From p6
on, a routed level's figures are the flow's own after extraction, but for
p6d, p7, p8, t16, t17, t18, t21 and t23, whose figures are the sign-off
command's. From p8 and t22 on, the flow extracts as sign-off does. The
sign-off command writes its recorded figures to signoff.csv (``signoff run
--record``).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - p1
     - partition
     - synthesis, two lanes and one
     - 
     - 
     - 
     - 
     - 
     - 14,520 and 11,712 with macros
     - `p1 lanes <p1-lanes.rst>`_
   * - p2
     - partition
     - global placement, density cap in the SRAM channels
     - -1,178
     - 
     - 
     - 
     - 
     - 
     - `p2 placement <p2-placement.rst>`_
   * - p3
     - partition
     - global placement
     - +46.0
     - 0
     - -6.6
     - 
     - 
     - 3,901
     - `p2 placement <p2-placement.rst>`_
   * - p4
     - partition
     - power grid, static IR at 1x
     - 
     - 
     - 
     - 
     - 
     - 
     - `p4 IR <p4-ir.rst>`_
   * - t1
     - top
     - global placement and global route
     - -320.2
     - -116.5
     - 
     - 758,370
     - 
     - 
     - `t1 placement <t1-placement.rst>`_
   * - m1
     - protocol models
     - model check
     - 
     - 
     - 
     - 
     - 
     - 
     - `m1 models <m1-models.rst>`_
   * - d1
     - top
     - shift divider simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - `d1 divider <d1-divider.rst>`_
   * - p5
     - partition
     - global placement after the ring station's core-side capture
     - +40.3
     - 0
     - 
     - 
     - 
     - 3,878
     - `t2 timing <t2-timing.rst>`_
   * - t2
     - top
     - global placement, timing closure
     - 0.0
     - 0
     - 
     - 
     - 
     - 
     - `t2 timing <t2-timing.rst>`_
   * - p6a
     - partition
     - GDS, sign-off
     - +88.6
     - 0
     - +8.5
     - 0
     - 0
     - 4,055
     - `p6 routing <p6-routing.rst>`_
   * - p6b
     - partition
     - GDS, sign-off
     - +103.1
     - 0
     - +11.9
     - 0
     - 0
     - 4,068
     - `p6 routing <p6-routing.rst>`_
   * - p6c
     - partition
     - GDS, sign-off
     - +102.6
     - 0
     - +12.2
     - 0
     - 0
     - 4,073
     - `p6 routing <p6-routing.rst>`_
   * - p6d
     - partition
     - GDS, SIGNOFF PASS
     - +96.3
     - 0
     - +12.3
     - 0
     - 0
     - 4,059
     - `p6 routing <p6-routing.rst>`_
   * - p7
     - partition
     - GDS, SIGNOFF PASS
     - +125.7
     - 0
     - +12.5
     - 0
     - 0
     - 4,071
     - `p7 to t18 <t17-shift-margins.rst>`_
   * - t3
     - top
     - global route, no repair
     - -769.3
     - -1,033
     - -338.0
     - 26.9% of the die
     - 
     - 
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t3b
     - top
     - global route
     - -841.4
     - 
     - -222.0
     - 13,356
     - 
     - 
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t4
     - top
     - global route
     - -196.2
     - 
     - -157.9
     - 313
     - 
     - 
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t5
     - top
     - global route, one round
     - -203.8
     - -45.6
     - -224.3
     - 474
     - 
     - 12,922
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t6
     - top
     - global route
     - -412.6
     - -152.7
     - -165.3
     - 348
     - 
     - 12,800
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t7
     - top
     - global route, one round
     - -743.0
     - -494.2
     - -141.4
     - 12,492
     - 
     - 17,036
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t8
     - top
     - global route
     - -103.6
     - -3.8
     - +9.1
     - 258
     - 
     - 14,362
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t9
     - top
     - global route
     - -140.5
     - -3.8
     - +5.7
     - 190
     - 
     - 14,558
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t10
     - top
     - global route
     - 0.0
     - 0
     - +6.2
     - 0
     - 
     - 14,265
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t11
     - top
     - global route
     - -64.4
     - -0.7
     - +8.4
     - 1
     - 
     - 
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t12
     - top
     - detailed route, unfinished
     - -67.6
     - -0.3
     - +11.7
     - 19
     - 961
     - 14,610
     - `t3 to t12 <t3-clock-tree-and-routing.rst>`_
   * - t13
     - top
     - detailed route, unfinished
     - met
     - 0
     - +5.2
     - 0
     - 206
     - 13,834
     - `t13 to t16 <t13-clean-route.rst>`_
   * - t14
     - top
     - GDS, grid cut at the trimmed straps
     - met
     - 0
     - +6.2
     - 0
     - 0
     - 14,172
     - `t13 to t16 <t13-clean-route.rst>`_
   * - t15
     - top
     - GDS, first sign-off run stopped for t16
     - met
     - 0
     - +5.9
     - 0
     - 0
     - 14,306
     - `t13 to t16 <t13-clean-route.rst>`_
   * - t16
     - top
     - GDS, whole sign-off
     - +26.6
     - 0
     - -24.0 (shift, FF)
     - 0
     - 0
     - 14,354
     - `t13 to t16 <t13-clean-route.rst>`_
   * - t17
     - top
     - GDS, whole sign-off
     - met
     - 0
     - -23.7 (shift, SS)
     - 0
     - 0
     - 14,359
     - `p7 to t18 <t17-shift-margins.rst>`_
   * - t18
     - top
     - GDS, sign-off slack and electrical only
     - met
     - 0
     - -5.7 (shift, SS)
     - 0
     - 0
     - 14,250
     - `p7 to t18 <t17-shift-margins.rst>`_
   * - t19
     - top
     - GDS, sign-off slack and electrical only, stopped
     - met
     - 0
     - +5.2 (flow's reading)
     - 0
     - 0
     - 14,250
     - `t19 to t21 <t19-signoff-margins.rst>`_
   * - t20
     - top
     - GDS, ECO with 20 ps shift margin
     - met
     - 0
     - -29.4 against the margin (flow's reading)
     - 0
     - 0
     - 14,751
     - `t19 to t21 <t19-signoff-margins.rst>`_
   * - t21
     - top
     - GDS, whole sign-off
     - met
     - 0
     - +3.9 (shift, FF)
     - 0
     - 0
     - 14,261
     - `t19 to t21 <t19-signoff-margins.rst>`_
   * - p8
     - partition
     - GDS and views from sign-off's extraction, SIGNOFF PASS
     - +125.7
     - 0
     - +12.5
     - 0
     - 0
     - 4,071
     - `t22 <t22-extraction-and-chain-order.rst>`_
   * - t22
     - top
     - GDS, chains by tree leaf, ECO on sign-off's extraction
     - met
     - 0
     - +3.6 (shift, FF)
     - 0
     - 0
     - 13,474
     - `t22 <t22-extraction-and-chain-order.rst>`_
   * - t23
     - top
     - GDS, clock tree and grid, sign-off slack, electrical, exceptions, clocks and IR
     - met
     - 0
     - +2.2 (shift, TT)
     - 0
     - 0
     - 13,619
     - `t23 <t23-clock-tree-and-grid.rst>`_
   * - t24
     - top
     - ECO of t23 again, with slew and load on sign-off's extraction
     - met
     - 0
     - +7.2
     - 0
     - 0
     - 13,618
     - `t23 and t24 <t23-clock-tree-and-grid.rst>`_
   * - t25
     - both
     - clean `make signoff` of commit 41a9fa1: both levels to GDS, sign-off of each, own checks
     - met
     - 0
     - -3.1 (shift, SS, sign-off)
     - 0
     - 0
     - 13,619
     - `t25 and t26 <t25-clean-signoff.rst>`_
   * - t26
     - top
     - t25 rebuilt from the floorplan with the shift port hold margin of 10 ps (commit 1d21d2f)
     - met
     - 0
     - +2.6 (shift, FF, sign-off)
     - 0
     - 0
     - 13,618
     - `t25 and t26 <t25-clean-signoff.rst>`_
   * - r1
     - both
     - clean `make signoff` of commit 444fbf7: both levels to GDS (the top as t26), own checks; the partition's release run (SIGNOFF PASS) and two whole runs of the top on its databases, the second with patience 8 ending in SIGNOFF FAIL on the die-area goal alone
     - met
     - 0
     - +2.6 (shift, FF, sign-off)
     - 0
     - 0
     - 13,618
     - `r1 <r1-clean-signoff.rst>`_
   * - r2
     - both
     - both levels to GDS after the RTL repairs (commit ea249fc), own checks; the partition's whole run with ``--record`` (SIGNOFF PASS) and the top's whole run with ``--record``, which had not ended at landing, with crossings failed on a stale entry (taken out) and slack on one shift hold end at FF
     - met
     - 0
     - -0.18 (shift, FF, sign-off)
     - 0
     - 0
     - 14,333
     - `r2 <r2-repairs.rst>`_
   * - r3
     - top
     - r2 with the top's shift port hold stage reading the ends behind the clock gates (commit 10dadac), nine delay buffers; own checks and views; the partition's release run (SIGNOFF PASS) and the top's whole run at 286de30, every check passed but the four that rest on the exceptions audits, which cannot end within a run on this machine
     - met
     - 0
     - +7.6 (shift, FF, sign-off)
     - 0
     - 0
     - 14,334
     - `r3 <r3-port-hold.rst>`_

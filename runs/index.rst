Runs
====

One row a run that reached a stage worth recording. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 40 ps setup uncertainty,
ideal clocks before the tree. Area is the placed standard-cell area without
macros. A dash means the stage did not produce the figure.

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

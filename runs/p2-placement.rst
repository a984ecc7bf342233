p2, p3: partition placement
===========================

The first placement capped the cell density in the channels between the
SRAM pairs at 50%, to keep the pin channels free for routing. The
legalizer then moved cells up to 110 um out of the channels, and the worst
setup slack fell to -1,178 ps. Without the cap the same netlist placed at
+51.7 ps, and the build with scan stitched reads +46.0 ps.

.. list-table::
   :header-rows: 1

   * - run
     - channel density cap
     - WNS (ps)
     - TNS (ns)
   * - p2
     - 50%
     - -1,178
     - 
   * - p3
     - none
     - +46.0
     - 0

The worst path of p3 runs through the fold pipeline's FP32 adder
(``u_fold.u_add.a_sub`` to ``b_leading``). Placed hold is -6.6 ps before any
hold repair. Utilization is 55.1% of the core (3,901 um2 of cells and
9,201 um2 of macros in 23,767 um2). The die is 183.7 x 131.2 um (1.4:1).

Checks that passed on p3::

    PASS constraints, placement, macros and supplies of spgemm_partition
    PASS floorplan and scan targets of spgemm_partition

The targets check was seen to fail on a copy of the DEF with one SRAM turned:
"u_acc_ram0.u_ram R0 and u_acc_ram1.u_ram R0 do not face each other".

Not run yet: clock tree, global route and hold repair of the partition.

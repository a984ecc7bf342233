p4: static IR of the placed partition
=====================================

We ran the grid analysis on the placed partition with 3.0 mW on each
256x128 SRAM and 1.5 mW on each register file, fed at the M6 pins alone as
sign-off feeds a block (review finding 8). Cell power came from the default
activity of 0.1 a clock, about 45.7 mW in all, at 1x power.

.. list-table::
   :header-rows: 1

   * - change
     - VDD (mV)
     - VSS (mV)
   * - stand-in netlist, edge rails without vias
     - 
     - 13.6
   * - two rows of margin at the die edge
     - 
     - 5.7
   * - M5 strap pitch halved to 2.7 um
     - 
     - 2.2
   * - real partition
     - 4.5
     - 5.3
   * - no cells in the strips between SRAM pairs
     - 4.5
     - 4.1
   * - final build
     - 4.0 (0.64%)
     - 4.7 (0.74%)

The SRAM pins themselves drop less than 1 mV, so the straps through the
reserved M6 band feed the lower halves of the SRAMs as planned. The worst
points lie in the dense logic near the register files. Both rails are over
the partition's share of 0.4% at 1x, which stays open.

Not run yet: the workload's activity, the 1.25 factor, and the shift
workload.

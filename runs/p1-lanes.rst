p1: first synthesis of the partition and the lane count
=======================================================

The partition was synthesized at the slow corner with RVT, LVT and SLVT
cells, registers kept by name, once with two lanes and once with one.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
   * - 2
     - 40,700
     - 11,155
     - 14,520
   * - 1
     - 20,099
     - 5,812
     - 11,712

The plan estimates 25,000 cells a partition and accepts one or two lanes
after trial synthesis. One lane comes nearest, so ``LANES`` is 1
(``PART_LANES`` in the shared package). Throughput scales with the lanes, so
the engine peaks at 8 merge steps a cycle, and the 90% target becomes 7.2.
The locked goal of 14.4 assumes two lanes and stays open in the pending list.

Per lane, the largest blocks with two lanes were the head queues (about
4,500 cells), the accumulator stream with its entry cache (3,700), the fold
pipeline with the FP32 adder (3,100), the receive lane (1,600) and the result
FIFO (1,600).

Not checked here: timing beyond the synthesis estimate, which met 1.25 ns
and 1.10 ns and missed 1.00 ns by 41 ps.

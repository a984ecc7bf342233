m1: protocol models
===================

The link credit model and the B-row coalescer model were checked at two
lanes in two partitions, two B rows (one empty) and a credit of two.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - time (s)
   * - link_credit
     - 2 partitions x 1 lane
     - 632,782
     - 31
   * - link_credit_shared
     - 1 partition x 2 lanes
     - 624,863
     - 27
   * - coalescer
     - 2 partitions x 1 lane
     - 401,415
     - 33

With the plan's rule of one read for all destinations of a joined fetch,
both models failed. Two lanes asking for the same two B rows in opposite
orders each joined the other's fetch, and each fetch then waited for a lane
whose older row was in the other fetch, a deadlock. A slow lane also held a
fast one without bound. The fix reads a beat for each destination whose
oldest fetch it is, and a lane left behind gets its own read later. With it
every lane waited at most 3 cycles in the coalescer model. A third trace
showed that a B row's end must be recorded before the next row's first
element is stored.

Each check was also seen to catch a seeded fault: no B FIFO reservation,
a walker past the length FIFO, a receive credit returned early, a late row
end, a non-head request, a leaked reservation and a tighter wait bound.

Two partitions of two lanes each had not finished after 10 minutes and
21.5 million states, and were left out.

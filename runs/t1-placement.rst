t1: first top placement and global route
========================================

The top was synthesized with the partition's placed timing views and placed
with the eight partition abstracts in two rows, 10 um channels and a
15.12 um spine (die 765.9 x 278.6 um). It held 50,380 synthesized cells and
19,254 registers, 69,236 placed cells with repair, and 64 lockup latches.

Worst setup slack was -320.2 ps (TNS -116.5 ns, 2,070 endpoints):

.. list-table::
   :header-rows: 1

   * - endpoints in
     - count
     - worst (ps)
   * - ``u_writer``
     - 751
     - -320
   * - ``u_read_return``
     - 96
     - -307
   * - ``u_read_issue``
     - 248
     - -265
   * - ``u_coalescer``
     - 761
     - -233

Many of these paths start at ``axi_rvalid`` or ``axi_awready`` and run through
logic before a register, with 650 ps left after the 560 ps input budget.
The ring return from ``u_part3`` to ``u_part4`` missed by 199 ps, because the
one-cycle bound between ring and core registers also took in the partition
instances, which count as registers of both clocks. The constraint now leaves
the partitions out.

The crossbar paths from the R register to the ``dn_`` transmitters met, the
worst at +442 ps (column 2), but the R register was placed at x = 576 um
rather than at the spine centre (383 um). Nothing holds it there yet.

Global route (review finding 12) overflowed by 758,370 tracks, mostly on the
horizontal layers M2, M4 and M6 of the spine. The worst spot, beside the hub
at (388, 129 to 131) um, is at 2,348% of its capacity, and 31.8% of the die
is over 100%. M7 is 18% used. The top's cells fill 58.9% of the spine and
channels. The spine cannot carry the top at this size, so the next placement
needs fewer top cells, the crossbar moved into the reserved M6 bands with M7
drops, and a spine height set again from the top's placement.

Not run: clock trees, hold, detailed routing.

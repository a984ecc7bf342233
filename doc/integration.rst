Integration notes
=================

The engine is one block, ``spgemm_top``, with its eight ``spgemm_partition``
instances already placed inside it. It needs one core clock, one ring clock,
two resets, a single supply pair from the bump array over it, an AXI4
subordinate on one HBM3 channel, a ring controller and a scan tester. Its
ports and registers are given in the interface specification. Sizes, clocking
and test structure are given in the design specification.

Placement and pins
------------------

* The first outline is 774 x 281 um, from the design specification,
  Floorplan. It is recomputed from the first synthesis count and frozen at RTL
  freeze.
* The AXI, ``clk``, ``rst_n`` and test pins are at the centre of the south
  edge. The ring pins and ``ring_clk`` are at the west end of the spine.
* The engine routes signals on M1 to M7 and uses M8 and M9 for its power mesh,
  so no chip wiring may cross it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - what the chip provides
   * - ``clk``
     - 800 MHz
     - the core clock in every mode, driven by the tester in shift and capture
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``, with no phase relation assumed
   * - ``shift_clk_out``
     - 100 MHz, output
     - phase 0 of the shift clocks, for timing the scan ports

The engine divides ``clk`` by eight for shift, so ``clk`` must run at 800 MHz
during a shift burst as well. Both clocks must run while their resets are low.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, each alone. Each level synchronizes them with two flops of its own
domain's clock and resets every register synchronously, so a reset must stay
low for at least three cycles of its own clock, with that clock running, to
take effect at both levels. What each reset clears and leaves is in the
interface specification, Resets.

* A core reset abandons every outstanding AXI transaction. The AXI subordinate
  is in the same reset domain and must be reset with ``rst_n``.
* A ring reset loses any flit on the ring, and a running job continues.
* ``rst_n`` also resets the shift clock divider, so both resets must stay high
  through shift and capture.

Supplies
--------

The engine has one supply pair, VDD and VSS, at 0.7 V nominal. Timing is
signed off at the slow corner, 0.63 V.

* The bumps lie on a 50 um array over the engine, about 87 sites, with VDD and
  VSS alternating. Each rail's bumps are then about 71 um apart.
* The engine's 3% static IR budget runs from the bumps to the cells. The drop
  in the package and bumps is outside it.
* The estimated current is about 13.6 mA per bump at 1.25 times the power of
  the worse workload, from the floorplan's power density. The measured power
  and IR drop of both workloads are not yet measured.

AXI subordinate
---------------

The engine is an AXI4 manager with 512-bit data, 40-bit addresses and 6-bit
IDs. It expects from the subordinate:

* Single-beat INCR transfers of 64 bytes with ID 0, in both directions, and
  reads returned in issue order.
* Up to 64 reads and 16 writes outstanding. The subordinate may throttle them
  with its ready signals.
* Tolerance of ``axi_rready`` held low. The engine stops the R channel while
  the transmitter queue for the head beat is full.
* Acceptance of AW without waiting for W. A write's W beat comes in the same
  cycle as its AW or later.
* SLVERR or DECERR for a failed transfer. The job still completes and reports
  the first errored address.
* Input timing of 560 ps after the clock edge, and 600 ps outside for the
  engine's outputs, both counted from the mean clock arrival at the engine's
  port registers.

The full channel rate needs a read latency of 80 ns (64 cycles) or less,
because at most 64 reads are outstanding. A longer latency lowers the share of
the channel that the engine can use.

Ring controller
---------------

The ring runs on ``ring_clk``, with 4.0 ns outside for its ports. The top
station is hop 0 and ``u_partN`` is hop ``N+1``.

* The controller keeps exactly one request on the ring and waits for its
  response before it sends the next. A second request to a station that is
  still busy leaves the ring unanswered.
* A request for hop 9 or above, or one lost to a ring reset, is never
  answered, so the controller needs a time-out of its own.
* Writes to ``CONTROL`` and to the job registers are discarded while a job
  runs. Software writes the job registers, starts the job and polls
  ``STATUS`` until done is set.
* The throughput of a job is the sum of every lane's ``STEPS`` divided by
  ``CYCLES``.

Test
----

Shift and capture
~~~~~~~~~~~~~~~~~

``test_mode`` is 1 throughout test. A pattern is loaded, captured and unloaded
as follows:

#. With ``clk`` and ``ring_clk`` held low, raise ``scan_en``.
#. Run ``clk`` at 800 MHz and raise ``shift_en``. Each shift cycle takes
   eight ``clk`` cycles, and the burst length is set by when ``shift_en``
   falls (design specification, Shift clock divider).
#. Change ``scan_in`` within 4.0 ns after a rising edge of ``shift_clk_out``,
   never before it. Read ``scan_out`` from 6.0 ns after a rising edge until
   the next one.
#. Lower ``shift_en`` and wait at least 16 ``clk`` cycles. Then, with ``clk``
   held low, lower ``scan_en``.
#. Give the capture pulses on ``clk`` at speed, and hold ``clk`` low again.
#. Raise ``scan_en`` and shift the result out while the next pattern goes in.

In the routed netlists of run t16 each partition chain holds 1,463 or 1,464
flops, and each engine chain about 1,250 top flops followed by two
partition chains, 4,172 to 4,176 flops in all.

The engine's 16 chains, which partitions each one passes, and the eight
registers outside scan are listed in the design specification, Test and scan.

Scan paths in the timing constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` and ``capture`` mode the paths through the partitions'
``scan_in`` and ``scan_out`` pins are false within one clock, since with
``scan_en`` low no register keeps what they carry. ``make check-scan-inert``
proves this on the routed netlists: the partition's scan inputs stop at the
held scan inputs of four flops, and the partitions' scan outputs reach only
held scan inputs, partition scan inputs and the ``scan_out`` ports, through
the lockup latches. Where such a path passes between ``ring_clk`` and
``clk``, it is bounded to one ``clk`` period without clock latency and has
no hold check, like the ring station's crossings. Shift mode times all of
these paths.

In shift mode a partition takes ``clk`` and ``ring_clk`` from two
multiplexers at the top. The one chain link inside each partition that
passes from a ``clk`` register to a ``ring_clk`` register carries a 300 ps
minimum delay from ``clk`` in the partition's shift constraints, so the
partition tolerates ``ring_clk`` arriving up to about 300 ps after ``clk``
at its pins in shift mode; in the other direction no chain link crosses.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. ``make
views-partition`` writes the routed partition's views into
``build/spgemm_partition/views``, which the top reads for its own synthesis
and layout. ``make final-top`` writes the top's GDS, netlist, parasitics and
constraints into ``build/spgemm_top/final``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - variants
     - status
   * - GDS
     - partition; top, merged with the partition's
     - one
     - partition built and signed off; top built from a clean detailed route (run t16), not signed off
   * - LEF abstract
     - partition
     - one
     - built from the routed partition
   * - Liberty
     - partition
     - SS, TT and FF, each written in a session of its own, from constraints
       without the ports' driving cell
     - built from the routed partition
   * - netlist
     - top and partition, with scan
     - one
     - built
   * - SPEF
     - top and partition
     - one extraction, which serves both corners
     - built
   * - SDC
     - top and partition
     - ``func``, ``capture`` and ``shift``
     - in ``constraints/``; the partition's written SDC is functional mode

A timing view written with several corners loaded gives the fast corner the
slow corner's clock-to-output delays and hides hold misses at the level
above, so each corner's view comes from a session of its own.

The SRAM and register file views have only a typical corner, so timing in the
Liberty views that passes through them is an estimate.

Integration notes
=================

The engine is one block, ``spgemm_top``, with its eight ``spgemm_partition``
instances already placed inside it. It needs one core clock, one ring clock,
two resets, a single supply pair from the bump array over it, an AXI4
subordinate on one HBM3 channel, a ring controller and a scan tester. Its
ports and registers are given in the interface specification. Sizes, clocking
and test structure are given in the design specification. Figures below come
from the runs named beside them, and the top is not signed off.

Outline and pins
----------------

The outline is 765.9 x 340.2 um, 260,559 um2 (run r2), within the sign-off
goal of 260,600 um2 that the outline at RTL freeze set. The partitions stand
in two rows of four on either side of a 76.7 um spine, with 9.97 um channels
between the columns (design specification, Engine outline).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge and layer
     - place along the edge
   * - AXI write address, write data, write response
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, 650 pins
     - south, M7
     - from 125 um to 4 um west of the centre
   * - core clock
     - ``clk``
     - south, M7
     - at the centre
   * - resets and test
     - ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``shift_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, ``shift_clk_out``, 38 pins
     - south, M7
     - from 4 um to 12 um east of the centre
   * - AXI read address, read data
     - ``axi_ar*``, ``axi_r*``, 584 pins
     - south, M7
     - from 14 um to 125 um east of the centre
   * - ring
     - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, 95 pins
     - west, M4
     - over the spine's height, about 132 um to 208 um from the south edge

Pins are spread evenly over each stretch in name order and lie on the die
edge. The R register stands in the spine above the read data pins.

* The engine routes signals on M1 to M7 and carries its power mesh on M8 and
  M9, so the chip has no routing layer over the die. Chip wiring goes around
  it, and only the supply reaches it from above.
* Cells keep 0.54 um (two rows) from every die edge, because rails on the
  edge itself get no vias.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - what the chip provides
     - inside the engine
   * - ``clk``
     - 800 MHz
     - the core clock in every mode, driven by the tester in shift and
       capture
     - mean arrival 654.5 ps after the pin at the top's registers at SS, 22.8
       ps of skew among them, the partitions' registers within +1.2 to
       +14.7 ps of it (run r2)
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``, with no phase relation assumed
     - mean arrival 651.7 ps at the top's registers at SS, the partitions'
       within +7.7 to +21.4 ps of the top's ``clk`` mean (run r2)
   * - ``shift_clk_out``
     - 100 MHz, output
     - a route to the tester, which times the scan ports against it
     - the four phases reach the flops 2.33 to 2.75 ns apart at SS and 2.39
       to 2.63 ns apart at FF (run r2)

Timing allows 40 ps of setup and 8 ps of hold uncertainty on every clock.
The engine divides ``clk`` by eight for shift, so ``clk`` must run at 800 MHz
during a shift burst as well. Both clocks must run while their resets are
low.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, each alone. Each level synchronizes them with two flops of its own
domain's clock and resets every register synchronously, so a reset must stay
low for at least three cycles of its own clock, with that clock running, to
take effect at both levels. Inside the engine each reset pin reaches every
synchronizer within 1.25 ns, and the synchronizers stand in for hold, so the
chip may drive the resets without a timing relation to either clock. What each
reset clears and leaves is in the interface specification, Resets.

* A core reset abandons every outstanding AXI transaction. The AXI subordinate
  is in the same reset domain and must be reset with ``rst_n``.
* A ring reset loses any flit on the ring, and a running job continues.
* At power-up, ``ring_rst_n`` must have been low for three ``ring_clk``
  cycles before ``rst_n`` rises. A ring station's request register powers up
  in any state, and a request left in it when the core leaves reset would
  make one register access with power-up address and data.
* ``rst_n`` also resets the shift clock divider, and the synchronizer flops of
  both domains are in the scan chains, so both resets must stay high through
  shift and capture.

Modes and port budgets
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``shift_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - 1 during a burst
     - ``clk`` at 800 MHz, divided inside, and ``ring_clk`` held low
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` pulses at speed, and ``ring_clk`` held low

The budgets below are the time left outside the engine, counted from the mean
clock arrival at the engine's port registers. Every minimum delay outside is
0, every input is driven by a ``BUFx4`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` and ``capture``
     - ``shift``
   * - AXI inputs
     - 560 ps, on ``clk``
     - 4.0 ns, on ``shift_clk0``
   * - AXI outputs
     - 600 ps, on ``clk``
     - 4.0 ns, on ``shift_clk0``
   * - ``ring_in_*``, ``ring_out_*``
     - 4.0 ns, on ``ring_clk``
     - 4.0 ns, on ``shift_clk0``
   * - ``scan_in``, ``scan_out``
     - 100 ps, on ``clk``, carrying nothing in these modes
     - 4.0 ns (40%), on ``shift_clk_out`` at the port
   * - ``shift_en``
     - 500 ps, on ``clk``
     - 500 ps, on ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, synchronized inside
     - asynchronous, synchronized inside
   * - ``test_mode``, ``scan_en``
     - static
     - static

The budgets count from the mean ``clk`` arrival at the top's registers that
the clock table gives. A subordinate whose clock arrives earlier or later
than that loses the difference from its own side of the budget.

Test
----

Shift and capture
~~~~~~~~~~~~~~~~~

The divider rests in state 1111 with every shift clock gate closed, so every
shift clock is low between bursts. A burst always starts and ends there, and
within every shift cycle the phases pulse in the order 2, 3, 0, 1, 2.5 ns
apart (design specification, Shift clock divider). ``test_mode`` is 1
throughout test. A pattern is loaded, captured and unloaded as follows:

#. With ``clk`` and ``ring_clk`` held low, raise ``scan_en``.
#. Run ``clk`` at 800 MHz and raise ``shift_en``. Each shift cycle takes
   eight ``clk`` cycles, 10 ns.
#. Change ``scan_in`` within 4.0 ns after a rising edge of ``shift_clk_out``,
   never before it. Read ``scan_out`` from 6.0 ns after a rising edge until
   the next one.
#. ``shift_en`` is sampled once per shift cycle, on the ``clk`` edge three
   cycles after ``shift_clk_out`` rises. For a burst of N shift cycles, lower
   it after the sample that ends cycle N-1 and before the one that ends
   cycle N.
#. Wait at least 16 ``clk`` cycles after ``shift_en`` falls, for the divider
   to finish its cycle and run one more with every gate closed. Then, with
   ``clk`` held low, lower ``scan_en``.
#. Give the capture pulses on ``clk`` at 800 MHz (two in our capture check),
   and hold ``clk`` low again.
#. Raise ``scan_en`` and shift the result out while the next pattern goes in.

A load and an unload each take as many shift cycles as the longest chain.
In the routed netlists of run r2 each partition chain holds 1,463 or 1,464
flops, and each engine chain about 1,363 top flops followed by two
partition chains, 4,288 to 4,292 flops in all. One pattern therefore takes
4,292 shift cycles, 42.9 us, with its unload overlapped with the next load,
plus the two capture pulses and the mode changes. ``make check-scan-capture``
runs this sequence on the routed top without delays, and
``make check-scan-capture-delays`` runs it with the routed delays at FF and
SS. It passes on run r3's databases without delays and with the delays at
both corners.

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

Power
-----

The engine has one supply pair, VDD and VSS, at 0.7 V nominal. Timing is
signed off at the slow corner, 0.63 V.

* The bumps lie on a 50 um array over the engine, with VDD and VSS
  alternating, so each rail's bumps are about 71 um apart. Our static IR
  check places 15 x 6 sites, centred on the die, 45 a rail.
* The top's supply pins are its M9 straps, 1.6 um wide at a 12.5 um pitch,
  which the chip's bumps feed. M8 straps of the same width and pitch cross
  them. M7 straps (0.544 um wide, 10.8 um pitch) cross every partition's M6
  supply pins and feed the spine's M5 straps and M1 and M2 rails. Each
  partition's M6 straps continue through its reserved band.
* The static IR limit is 3% per rail at 1.25 times the power of the worse
  workload, from the bumps to the cells, shared as 2.5% for the top and 0.5%
  for the partition. The drop in the package and bumps is outside it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, sign-off, whole engine
     - 423.9 mW
     - r1
   * - power, sign-off, one partition
     - 51.9 mW
     - r2
   * - current at 1.25 times power, 0.7 V
     - 757 mA, 16.8 mA a bump if spread evenly over 45 bumps a rail
     - r1, derived from the power
   * - static IR, functional workload, 1.25 x power
     - VDD 1.729% (1.443% top, 0.286% partition), VSS 1.802% (1.467% top,
       0.335% partition)
     - r2, ``make check-ir``
   * - static IR, shift with random fill, 1.25 x power
     - VDD 0.525% (0.480% top, 0.045% partition), VSS 0.501% (0.452% top,
       0.049% partition)
     - r2, ``make check-ir``

The IR figures rest on these assumptions:

* Each bump feeds its rail over a square pad of 25 um. The top's VDD drop is
  2.364% with 1 um pads, 1.775% with 10 um and 1.341% with 40 um (run t23).
* The partition's activity is that of its last sign-off workload run, scaled
  from the whole bench run to the job, and every pin of the top switches 0.2
  times a cycle.
* Each SRAM is counted at 3.0 mW (``fakeram_256x128``) or 1.5 mW
  (``fakeregfile_128x64``) when active and 0.2 mW when idle, in place of its
  library power, where sign-off's power adds these figures to the library's.
  The SRAM views are typical only, so these figures are estimates.

The grid above the partitions carries M8 and M9 straps at 5.2 um pitch, and
the partition's supply pins are on M6 only. Sign-off's IR check of the top
takes the same bump array (``signoff/spgemm_top.bumps.toml``), against 2.0%
at 1 x power, and passed on run r1 (2 of 2 items). On r2 it has not been
run to its end.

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
  cycle as its AW.
* SLVERR or DECERR for a failed transfer. The job still completes and reports
  the first errored address.

The full channel rate needs a read latency of 80 ns (64 cycles) or less,
because at most 64 reads are outstanding. A longer latency lowers the share of
the channel that the engine can use.

Ring controller
---------------

The ring runs on ``ring_clk``. The top station is hop 0 and ``u_partN`` is
hop ``N+1``.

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

Hand-off views
--------------

``make views`` writes every view of both levels from their final stage, the
partition's into ``build/spgemm_partition/views`` and the top's into
``build/spgemm_top/views``. The partition's layout and timing views come
from ``make views-partition``, which the top also reads for its own
synthesis and layout. ``make views`` reads another run's final stage of the
top where ``TOP_FINAL`` names it. Files are named ``LEVEL.EXT``, with the
corner or mode added where a view has several.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - command
     - corner or mode
     - estimate
   * - GDS
     - ``spgemm_partition.gds``, ``spgemm_top.gds`` (the partitions' GDS
       merged in)
     - ``make views``, copies of the final stage's GDS
     - none
     - the memories, which have no layout in the kit and stay empty cells
   * - LEF abstract
     - ``spgemm_partition.lef``, ``spgemm_top.lef``
     - ``make views``, by the layout tool from the routed database
     - none
     - none
   * - Liberty, main view
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make views``, one session a corner
     - SS, TT and FF, written in ``func``, also serving ``capture``
     - every arc through an SRAM or register file, whose views are
       typical only
   * - Liberty, shift view of the top
     - ``spgemm_top_shift_slow.lib``, ``_typical``, ``_fast``
     - ``make views``, in the same session as the corner's main view
     - SS, TT and FF, written in ``shift``
     - as the main view
   * - netlist without physical cells
     - ``LEVEL.logic.v``
     - ``make views``
     - none
     - none
   * - netlist with physical cells
     - ``LEVEL.physical.v``, with fill and well taps, and the VDD and VSS
       connections of every cell
     - ``make views``
     - none
     - none
   * - SPEF
     - ``LEVEL.spef``
     - ``make views``, copies of the final stage's extraction
     - one extraction for every corner
     - none
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``
     - ``make views``, written by the timer
     - one file a mode
     - none

The partition also keeps ``spgemm_partition.v`` and ``spgemm_partition.sdc``,
the final stage's own netlist (with fill, without supplies) and functional
constraints, which our flat timing reads.

* Each corner's Liberty view is written with only that corner's libraries
  loaded. With several corners loaded, the fast view got the slow corner's
  clock-to-output delays, which hides hold misses at the level above.
* The Liberty views are written from the mode's constraints without the
  ports' driving cell, which would otherwise be counted into every arc.
  ``test_mode`` and ``scan_en`` are static in every mode and have no arcs.
* The partition takes its shift clock at ``clk``, so its main view already
  holds the scan arcs of shift mode. A view written in shift mode gave the
  same ``scan_in`` and ``scan_out`` arcs at SS.
* The top's scan ports and ``shift_en`` are timed in shift mode against
  ``clk`` through the shift divider. At SS, ``scan_in[0]`` has a hold time of
  23 ps in the main view and 968 ps in the shift view, so the top has a shift
  view of its own, and ``shift_en`` has arcs only there. Neither view has an
  arc to ``shift_clk_out``. The tester times the scan ports against it
  directly, as the shift constraints give.
* A timing view leaves out the exceptions given with ``-through`` or
  ``-to``, such as the bounded ring crossings, so its arcs can be tighter
  than the constraints.
* The extraction has a single model, so the one SPEF serves every corner.
* Each mode's SDC is read on the routed tree with its extracted wires and
  written back with every value resolved. Each port delay names the
  register nearest the mean clock arrival at SS and FF as its reference
  pin, and nothing outside the file is sourced. The driving cell is named
  without its library, so that the file reads at every corner.
* The SRAM and register file views are typical only, so every Liberty view
  of the partition, and of the top through it, is an estimate wherever a
  path passes through a memory.

``make views-readback`` reads each view back in fresh sessions: the LEF
abstracts and the netlists with physical cells in the layout tool, each GDS
in KLayout, and the Liberty views, logic netlists, SPEF and constraints in
the open timer, one corner and mode a session, the top's shift mode with
its shift view. Its report in ``build/views/readback/report.txt`` gives the
pin counts and the worst setup and hold slack of every mode at SS and FF,
beside the final stage's figures, and the target fails where a Liberty view
lacks a port of its netlist, where the two netlists of a level disagree on
their logic instances, where a GDS outline differs from its LEF or where a
cell of the physical netlist lacks a supply connection. Two bad inputs, a
LEF 0.2 um wider than its GDS and a physical netlist with one VDD pin left
open, are seen to fail each time it runs.

On the views of run r3:

* every Liberty view, the top's shift views included, has exactly the ports
  of its netlist, 391 for the partition and 1,368 for the top, and the LEF
  abstracts have the same signal pins;
* each GDS has the outline of its LEF (183.708 x 131.22 um and 765.9 x
  340.2 um); the only empty cells are the partition's SRAM and register
  file, which have no layout in the kit;
* the netlists with physical cells link with every cell's VDD and VSS
  connected, 25,282 logic instances of 305,412 in the partition and 80,487
  of 1,773,428 in the top, the same as their logic netlists.

Slack is in ps, and the final stage of the top times only ``func``.

.. list-table::
   :header-rows: 1

   * - level and mode
     - SS setup / hold, read back
     - SS setup / hold, final stage
     - FF setup / hold, read back
     - FF setup / hold, final stage
   * - partition, ``func`` and ``capture``
     - 125.9 / 31.8
     - 121.6 / 31.8
     - 404.6 / 9.8
     - 391.2 / 9.8
   * - partition, ``shift``
     - 1184.1 / 31.8
     - 1184.1 / 31.8
     - 1216.8 / 9.8
     - 1216.8 / 9.8
   * - top, ``func`` and ``capture``
     - 0.0 / 26.8
     - 0.0 / 30.6
     - 0.0 / 11.9
     - 0.0 / 11.9
   * - top, ``shift``
     - 0.0 / 31.3
     - not timed
     - 0.0 / 7.6
     - not timed

The final stage reads the modes' constraints before it loads the extracted
wires, so its port delays count from other reference registers than those
of the views' constraints, which are written on the extracted wires. Its
hold on a path from an input port can therefore differ from the views' by a
few ps, 3.8 ps at SS on the top's AXI inputs in run r3. The views' figures
are the ones that hold for integration.

Known limits
------------

* Release 1.0 has not been made. The README gives the state of each
  level's sign-off on the databases of run r3, from which these views come.
  The top's exceptions, sdc, constrained and clocks checks rest on an
  audit that cannot end within a sign-off run on the project's machine.
  The constraints of each mode pass the project's own check on the routed
  top (``make check-constraints-top``).
* The top's ``clk`` skew over its own registers is 22.8 ps at SS and
  42.4 ps at TT (run r2, ``make clock-groups-top CLOCK_STAGE=final``). The
  routed clock balance mixes threshold voltages in the tree, and it
  balances at SS.
* In shift mode the top's registers spread 47.9 ps at SS, and each
  partition's ``ring_clk`` pin is reached 17.9 to 40.1 ps after its ``clk``
  pin (run r2, the same report). The partition's one chain link from its
  core registers to its ring registers keeps 300 ps of shift hold margin
  for this.
* The SRAM and register file views have only a typical corner, so every
  timing and power figure that involves them is an estimate, the Liberty
  views of the partition included.
* The scan shift checks run with the routed delays at both corners, and
  list failed timing checks without letting them change a register; the
  simulator does not apply the wire delays into the partition pins. The
  capture check with delays passes at both corners on run r3's databases.

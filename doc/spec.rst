Design specification
====================

The engine computes C = M .* (A x B) over a selectable semiring for one HBM3
channel. It is built from one hardened partition, ``spgemm_partition``, placed
eight times (``u_part0`` to ``u_part7``), and a top level, ``spgemm_top``,
that owns the memory port, the row scheduling, the B-row crossbar and the test
clocks. Everything seen at the ports and registers is given in the interface
specification. This document describes how the design meets it, with the
floorplan, the clocking and the test structure.

The RTL is frozen at commit f7b0de9. From then on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI.

Design
------

Data flow
~~~~~~~~~

A job is a range of output rows. For each row the data moves as follows:

* The job sequencer in the top reads the row's M and A pointer pairs and hands
  the row to the next free lane.
* The top streams the row's mask tile and A segments to that lane over the
  partition's down link, into the lane's idle list buffers.
* The lane's A walker reads the A fiber and asks for one B row per A element
  over the up link.
* The B-row coalescer in the top fetches each B row's pointers and then its
  element beats, one read per beat. A beat wanted by several lanes is read
  once and copied by the crossbar to every destination partition.
* The lane multiplies each B element by the A value and merges the products
  into its accumulator list under the mask, one merge step a cycle.
* After the last pass of a tile the lane sends the list up, and the result
  writer in the top packs it into W beats at the row's place in C.

Each partition holds one lane (``LANES = 1``), the lane count that came
nearest the planned partition size at first synthesis (see Floorplan,
Partition). The engine therefore has eight lanes and can make eight merge
steps a cycle. With ``LANES = 2`` every figure that counts lanes doubles.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``dn_`` receiver
     - input register at the pin edge, a receive buffer of four flits per
       lane, drained one element a cycle into the lane's B FIFO or list buffer
   * - list buffers
     - six ``fakeram_256x128`` single-port SRAMs for mask, A and accumulator,
       each as a ping and pong pair, two elements a word, with lane 0 on even
       cycles and lane 1 on odd cycles, each in its own half of every SRAM
   * - B FIFOs
     - two ``fakeregfile_128x64`` 1R1W register files, one per lane, one
       element a word, and a B-row length FIFO in flops per lane
   * - lane
     - A walker, multiplier, three-way merge, fold pipeline for the semiring
       add, write packer for the new list
   * - ``up_`` transmitter
     - B-row requests and result flits under per-class credits
   * - ring station
     - ring registers, partition registers and the per-lane merge-step counters

The merge compares the heads of the mask tile, the product stream and the
accumulator list and advances exactly one head a cycle. It drops a product
whose column is not in the mask, folds a product into an accumulator entry of
the same column, inserts a product that has no entry yet, and copies other
entries through. An accumulator entry takes at most one product in a pass, so
the semiring add runs in a fixed-latency pipeline behind the merge and is never
in the one-cycle loop. The next pass can need an entry that is still in the
fold pipeline or the write packer, so the accumulator read path forwards it and
passes follow each other without a stall.

A B row carries no length in its elements. The receiver counts the valid
elements of a B row and pushes the count into the lane's B-row length FIFO when
the row's last flit arrives, so an empty row is a count of 0. While that FIFO
is empty, every element in the B FIFO belongs to the current row, and a row
longer than the B FIFO streams through it.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - placed
   * - AXI manager
     - AR, R, AW, W and B channels, the queue of issued reads, the R register,
       and register slices that take the AR, AW, W and B handshakes next to
       the pins (a three-entry AR buffer, a two-entry AW and W buffer that
       holds addresses and strobes while the W data stay in the result
       writer's beats, and a B register)
     - hub
   * - job sequencer
     - row pointers, lane assignment, mask and A fetches
     - hub
   * - B-row coalescer
     - lane requests, B pointer fetches, shared fetches with destination masks
     - hub
   * - crossbar
     - copies each beat from the R register to the transmitters in its
       destination mask
     - hub and bands
   * - ``dn_`` transmitters
     - beat queue and serializer, one beat into four 128-bit flits, eight in all
     - at each column
   * - ``up_`` receivers
     - four request flits and two result flits per partition, eight in all
     - at each column
   * - result writer
     - packs result flits into full W beats, four collecting at once, writes
       row lengths, collects B responses
     - hub
   * - ring station and job registers
     - hop 0 of the ring
     - hub
   * - clocks and resets
     - reset synchronizers, shift clock divider, clock multiplexers
     - hub and columns

Top size
~~~~~~~~

The plan estimated 16,000 cells for the top, and its planned size is now
48,000 cells, which the size check allows 1.5 times. The synthesized top has
51,867 cells beside the eight partition instances (run r2), 108% of that.
Every unit below serves a function of the interface specification, so none is
cut to fit. The estimate missed mostly storage: the registers alone are 21,822
cells, 42% of the total. The count moves by a few percent with the
partition's timing view, because synthesis meets the top's clock by only a
few picoseconds and the view's link pin timing changes the gates it picks.
The top RTL of run r1 gives 49,106 cells with the partition view of r1's RTL
and 47,829 with that of run r2.

The table gives registers and cells by unit from two syntheses of the top
with every module kept, both with the flow's libraries, constraints and run
r2's partition timing view. In the first, each module is built alone within
its borders. In the second, the logic is optimized across the borders, as in
the flow's flat synthesis, and then grouped back into the modules. The second
gives exactly the cells of the flat netlist, and both give the same
registers. The cells include 286 clock gates, which stand in for load
multiplexers on the wide register banks.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - registers
     - cells, unit alone
     - cells, flat
   * - read arbiter and queue of issued reads
     - 1
     - 3,229
     - 5,945
     - 5,830
   * - AR slice
     - 1
     - 109
     - 210
     - 365
   * - R register and beat dispatch
     - 1
     - 617
     - 1,458
     - 881
   * - AW, W and B slice
     - 1
     - 117
     - 1,256
     - 341
   * - row sequencer
     - 1
     - 1,322
     - 3,547
     - 2,619
   * - lane loaders
     - 8
     - 1,472
     - 5,977
     - 5,176
   * - B-row coalescer
     - 1
     - 1,696
     - 7,764
     - 6,327
   * - ``dn_`` transmitters
     - 8
     - 4,392
     - 10,432
     - 7,095
   * - ``up_`` receivers
     - 8
     - 3,240
     - 5,632
     - 3,691
   * - result writer
     - 1
     - 4,797
     - 13,426
     - 11,324
   * - ring station
     - 1
     - 201
     - 644
     - 849
   * - job registers
     - 1
     - 571
     - 2,035
     - 1,441
   * - shift divider, shift clock gates, clock multiplexers, reset
       synchronizers
     - 1, 4, 18, 2
     - 12
     - 84
     - 77
   * - top level: ring output register, logic between units
     -
     - 47
     - 282
     - 5,851
   * - total
     -
     - 21,822
     - 58,692
     - 51,867

The borders cost 6,825 cells, 13% of the flat count. Across the borders,
synthesis builds once what several units compute from the same signals, and
merges selections that pass through a border. The largest case is the choice
of a beat's first flit from the R register, which every transmitter makes for
itself, and which the flat netlist builds once at the top level. Shared cells
belong to no single unit and stay at the top level, which is why that row
grows from 282 to 5,851 cells while the transmitters shrink by 3,337. The
crossbar has no cells in synthesis. It is the R register's outputs wired to
every transmitter, and the layout adds its repeaters.

Queue and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~

Each depth in the top follows from the loop or the rate that its buffer
serves. A link loop is counted from the cycle in which a flit or request is
sent to the first cycle in which its returned credit can send another, with
every link signal registered at both ends.

.. list-table::
   :header-rows: 1

   * - buffer
     - depth
     - derivation
   * - ``dn_`` transmitter beat
     - one beat: flit 0 in the output register, flits 1 to 3 in the beat
       queue
     - A beat leaves the R register in one cycle and takes four cycles on the
       link. The scheduler gives a partition no two beats within four cycles
       and a lane none within eight, so with one lane a partition and reads
       returned in their issue spacing a beat finds its transmitter free,
       and one beat is enough. With two lanes a lane's beat drains through
       its four credits in about seven cycles, so a beat for the other lane
       four cycles later waits in the R register and stops the channel
       (1,752 cycles of R stalls on the job of short passes in simulation). With two lanes the queue
       keeps all four flits, because a beat for both lanes is sent twice.
   * - receive buffer credits, per lane
     - 4 flits
     - The loop is 6 cycles: the top's output register, the partition's
       input register, the receive buffer, the partition's credit register,
       the top's credit register and the credit counter. A flit of two
       elements takes two cycles to drain, so its credit comes back in 7.
       The lane drains half a flit a cycle, which 3.5 credits cover, and four
       let a whole beat leave at link rate into the four-flit receive buffer.
   * - B FIFO credits, per lane
     - 256 elements
     - With one lane the partition chains both 128-word register files into
       one B FIFO. The coalescer reserves elements when a beat's read issues,
       and the partition returns one for each element that the merge takes.
   * - B-row requests, per lane (the coalescer's lane order)
     - 8 rows
     - The depth of the lane's B-row length FIFO, so that FIFO needs no
       credit (interface specification, Down link). The fetch table, not
       this depth, sets the shortest pass at full rate (see Target).
   * - coalescer fetch table
     - 8 fetches
     - One for each lane with one lane a partition. With two lanes the 16
       lanes share eight entries, and the job of short passes reached 9.6 of
       16 merge steps a cycle in simulation (13.6 with 16 entries). A fetch
       holds its entry from its intake until its
       last beat is read: a pointer read of about one memory latency, then
       its beats, at most one every eight cycles to a lane. Eight entries keep a B row in flight for every lane whose
       passes last that long (see Target). A row shared by several lanes
       takes one entry.
   * - ``up_`` receiver, B-row requests
     - 4 flits
     - The loop is 6 cycles: the partition's output register, the receiver's
       buffer and valid register, the coalescer's pop register, the
       receiver's credit register, and the partition's credit register and
       counter. A lane needs one B row a pass, but its walker asks for up to
       eight at once when its pass queue is empty, as at the start of a job.
       Four credits send the first four on
       consecutive cycles and the rest one loop later, within about 10
       cycles, against a B-row latency of 170.
   * - ``up_`` receiver, result flits
     - 2 flits
     - The loop is 6 cycles, as for requests, with the result writer's pop
       register in place of the coalescer's. The writer takes at most one
       flit a cycle from the eight receivers in turn, an eighth of a flit a
       cycle for each when all partitions write, which one credit covers. The
       second holds the next flit at the pin edge while one waits for the
       pick. A partition that writes alone gets two flits in six cycles,
       0.67 elements a cycle, while a last pass can make one a cycle, so its
       lane then waits on its own result queue.
   * - R register
     - one beat
     - The B element latency of 5 cycles has no spare stage, so the R channel
       has no slice and a beat lands in the R register. It stays there until
       every transmitter in its destination mask has taken it, and
       ``axi_rready`` is raised only when the R register is sure to be free.
   * - queue of issued reads
     - 64 entries, 62 and two head registers
     - One entry for each read from issue until its beat returns, the
       interface's 64 outstanding reads. That carries one beat a cycle up to
       64 cycles (80 ns) of read latency (see Memory bandwidth).
       Configuration flits and empty B rows take an entry without a read, in
       their place in the order.
   * - AR slice
     - 3 addresses
     - A read holds its reservation from its grant: one stage in the
       registered grant for a mask or A read, one in the issue stage, and
       then its entry on the bus. Three entries cover those stages, so reads
       issue one a cycle while ``axi_arready`` is high.
   * - AW, W and B slice
     - 2 writes
     - One write on the bus and one behind it, so that a write a cycle flows
       although the slice's count is registered. An entry holds the address,
       the strobes and the writer's beat that holds the data, which stays in
       the writer until AW and W have both gone.
   * - result writer, rows per lane
     - 2 rows
     - A lane receives its next row while the current one runs, because its
       list buffers are double-buffered. The writer keeps the row number,
       start and end of both, and the sequencer gives a lane a row only while
       its second place is free.
   * - result writer, outstanding writes
     - 16 writes
     - The interface's limit of 16 outstanding writes. Each keeps its offset
       until its B response, for ``ERR_ADDR``. At 80 cycles of write latency
       that carries 0.2 writes, up to 1.6 result elements, a cycle.
   * - result writer, write beats
     - 4 beats
     - Each beat collects one lane's result elements at their place in C and
       is written when full, at the end of the row, or after 15 cycles
       without an element while another lane or an empty row waits. A lane's
       up link carries at most 0.67 elements a cycle and a last pass makes
       about 0.5, so three lanes writing together fill the 1.6 elements a
       cycle that 16 writes carry, and the fourth beat covers one that waits
       in the slice or for its time-out. The 15 cycles cover the link's
       6-cycle credit loop and the gaps while the merge skips mask entries.
       In simulation of the workload's shape with packed rows at 80 cycles of
       latency, three beats gave 7.22 to 7.42 merge steps a cycle over ten
       seeds, and two beats 7.04 to 7.27.
   * - row sequencer, pointer caches
     - one beat each for A and M
     - A beat holds 16 row pointers, so one read serves 16 consecutive rows,
       and a row's pointer pair needs a new read only at a beat boundary.
   * - lane loader credits
     - 2 mask tiles, 2 A segments
     - The partition's ping and pong list buffers.

Job processing
--------------

Rows are handed to lanes in increasing order as lanes become free. A row whose
mask row or A row is empty, or whose pointers are unusable (see the interface
specification, AXI4 manager), never reaches a lane. The writer writes its
length of 0 directly.

A lane processes its row tile by tile:

* A mask tile is at most 256 entries, the capacity of one half of a mask SRAM.
  The next tile, or the first tile of the lane's next row, is loaded into the
  other mask buffer while the current one is in use.
* For every tile the top sends the whole A row again, in segments of at most
  256 elements into the two A buffers in turn. A segment is released when the
  walker has read its last element.
* Every A element ``(k, a)`` starts one pass. The walker asks for B row ``k``
  ahead of the pass, and the merge walks the mask tile, the products
  ``a * B[k, j]`` and the accumulator list together. The new list is written
  into the other accumulator buffer.
* The first pass of a tile starts from an empty list. The last pass sends the
  list up instead of writing it, and ends with a result flit marked last of
  tile, or last of row for the row's last tile. A tile whose last B row is
  empty still sends its list.

Products outside the tile's columns are dropped by the merge like any product
outside the mask, so tiling does not change the result. The writer places each
tile's elements after those of the row's earlier tiles, starting at
``M.ptr[i]``, and writes the row length after the last tile.

Throughput
----------

Target
~~~~~~

The target is at least 7.2 merge steps a cycle on the plus-times workload,
90% of the eight that the lanes can make. The workload is one job of 48
rows, with mask rows of 236 to 244 entries and B rows of 28 to 36 elements
out of 512 columns, and 12 A elements a row over 256 B rows. Every array is
packed, so rows start at any element offset of a beat, and the memory
answers every read and every write 80 cycles (100 ns) after it is issued.
The testbench reads every lane's ``STEPS`` counter and the top's ``CYCLES``
register over the ring and prints the figure. A lane loses steps in three
ways:

* Start-up. Every lane waits for its row pointers, its first mask tile and A
  segment, and then its first B row's pointers and elements. That is about four
  memory latencies, plus the loading of eight tiles at eight elements a cycle.
* Tail imbalance. Near the end of a job the lanes finish their last rows at
  different times. With rows handed out as lanes free up, a lane idles on
  average about half a row's time, so a job of R rows per lane loses about
  1/(2R) of its steps.
* B-row latency. A B row needs a pointer read and then its element reads,
  about two memory latencies plus a few link cycles. The walker asks for B
  rows ahead, as far as the lane's B-row length FIFO and its 256 B FIFO
  credits allow, so the lane sees no gap while its requests in flight cover
  that time.

At 100 ns memory latency (80 cycles) a B row arrives about 170 cycles after it
is asked for. With one lane a partition and every lane busy, the coalescer's
eight fetch entries hold about one fetch a lane, and a fetch keeps its entry for a pointer read and
then its beats, at most one every eight cycles, about 110 cycles for a
32-element row. The fetch table therefore sets the shortest pass that keeps a
lane at full rate, about 110 cycles. The lane's B-row length FIFO of eight
rows would cover passes of 21 cycles. Row changes and tile changes cost no
reload time, because every list buffer is double-buffered.

Memory bandwidth
~~~~~~~~~~~~~~~~

The channel delivers 64 bytes a cycle at 800 MHz, which is eight elements a
cycle, one fresh element for every merge step of the eight lanes. A pass over
a mask tile of ``m`` entries and a B row of ``b`` elements takes at least
``m + b`` steps and reads ``b`` elements, so the B rows alone stay below the
channel's rate, and the mask tiles, A segments and pointers share the rest.
With two lanes a partition the lanes could run at full rate only while
``b <= m`` on average. A B row fetched once for several lanes counts once,
which helps. A lane still inside its spacing does not share a beat and gets
its own read later, so a B row that many lanes need is read several times
(736 reads of the broadcast run's shared row in simulation). The workload is chosen inside this bound, so that its figure
measures the lanes and the read scheduling rather than the channel.

The interface allows 64 reads outstanding. At 100 ns latency that carries
64 x 64 bytes per 100 ns, 41 GB/s or 80% of the channel. The full channel needs
a read latency of 80 ns (64 cycles) or less.

Read scheduling
~~~~~~~~~~~~~~~

Every read is one beat with ID 0, so beats return in issue order and the R
register routes each one from the queue of issued reads. Reserving a lane's
receive buffer when its read issues would allow one beat in flight per lane.
At 100 ns that is 8 x 64 bytes per 100 ns, 5.1 GB/s of the 51.2 GB/s
channel. So the top reserves only store space at issue:

* B FIFO elements for the valid elements of a B beat, and a mask or A buffer
  for a tile or a segment.
* Receive-buffer credits are spent by the transmitter as flits leave, not at
  issue.
* Each transmitter holds one beat. A beat whose transmitter is still busy
  stops the R channel until it has gone, and every beat behind it waits.
* The scheduler therefore spaces reads so that a partition gets no two beats
  within four cycles and a lane no two within eight. A beat for both lanes
  of a partition holds the partition for eight cycles. A link carries a beat in
  four cycles, and a lane's receive buffer drains a beat in eight. A read
  for a lane inside its spacing waits at issue, even when no other
  destination has a beat, because once the R channel has stopped the memory
  returns the beats queued behind it back to back and the spacing is lost.
* The coalescer offers a B beat, and lets lanes share it, only for lanes
  past their spacing. A sharer that is not is left in the fetch and gets its
  own read later, as a lane without B FIFO space does.

B element latency
~~~~~~~~~~~~~~~~~

A B element reaches a partition's input register at most 5 cycles after the R
register takes it, with the link idle and credit available:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - R register in the hub
   * - 1
     - first flit in the column's ``dn_`` output register
   * - 2
     - first flit in the partition's input register
   * - 3 to 5
     - flits 2 to 4 in the partition's input register

There is no spare stage, so the R register sits at the centre of the spine
and the crossbar path to the farthest transmitter must fit in one cycle (see
Spine and wires). For the same reason the R channel has no register slice.
Its data lands straight in the R register, and the return logic works out
its next state both with and without a beat, so ``axi_rvalid`` only selects
between the two. The AR, AW and B handshakes end in the small slices at the
pins. The W data come from the result writer's beats in the hub, and a
write's completion in the slice releases its beat in the writer, so
``axi_awready`` and ``axi_wready`` also reach the writer in the hub.

Floorplan
---------

Partition
~~~~~~~~~

We size the partition from its cell count at 52% utilization, with the
macros counted in, and a 1.4:1 outline whose long side lies on the spine.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - area (um2)
   * - standard cells
     - 25,000 x 0.15 um2, plus 4% for repair buffers
     - 3,900
   * - list buffer SRAMs
     - 6 x 16.72 x 84 um
     - 8,427
   * - B FIFO register files
     - 2 x 8.36 x 33.6 um
     - 562
   * - total
     -
     - 12,889
   * - core at 52%
     - 12,889 / 0.52
     - 24,786
   * - outline at 1.4:1
     - width sqrt(1.4 x 24,786) = 186 um, height 186 / 1.4 = 133 um
     - 24,738

First synthesis count: 40,700 cells with two lanes and 20,099 with one. One
lane comes nearest the planned 25,000, so ``LANES`` is 1, and the engine has
eight lanes. With registers kept for the sign-off comparison the flow's
synthesis gives 22,079 cells, so the outline is width = sqrt(1.4 x (22,079 x
0.156 + 8,989) / 0.52) = 183 um and height 131 um. The flow snaps it to
183.7 x 131.2 um.

The outline is recomputed from the first synthesis count with the same
arithmetic, width = sqrt(1.4 x (N x 0.156 + 8,989) / 0.52) for N cells, and is
frozen at RTL freeze.

* All 391 ports lie on the north edge (the spine edge), on M5. Over 186 um that
  is one pin per 0.48 um, every tenth M5 track.
* The six SRAMs stand unrotated along the south edge, in three mirrored pairs.
  Their signal pins are on one long side, so each pair faces a shared pin
  channel that opens onto the logic band above. The SRAMs take 100 um of the
  186 um edge, and the rest holds the three channels and logic.
* The logic band is the 49 um between the SRAM row and the pin edge. The two
  register files sit in it beside the ``dn_`` receiver.
* The third of the M6 signal tracks farthest from the pin edge, 44 um over the
  SRAM row, is blocked for the partition's signals and left open in its
  abstract for the top's wires. That is about 690 M6 tracks at 64 nm pitch.
  The partition's M6 power straps and pins continue through the band at their
  normal pitch, because the lower halves of the SRAMs draw their current
  through them.
* The partition routes on M1 to M6.

Engine outline
~~~~~~~~~~~~~~

The partitions sit in two rows of four on either side of the spine, with their
pin edges facing it. The north row is mirrored (MX).

* The width is 4 x 183.7 um + 3 channels x 9.97 um + margins = 765.9 um. The
  column pitch (193.68 um) is a whole number of 48 nm M5 tracks, so that
  every partition's pins lie on the top's tracks.
* The height is 2 x 131.2 um + 76.7 um of spine + margins = 340.2 um.
* The area is 0.2606 mm2, under about 104 sites of the 50 um bump array.

Columns 0 to 3 run west to east. Column 0 holds ``u_part0`` (south) and
``u_part4`` (north), and so on to column 3 with ``u_part3`` and ``u_part7``.
The hub lies in the middle of the spine, between columns 1 and 2. The AXI,
clock, reset and test pins are at the centre of the south edge, and the ring
pins at the west end of the spine.

Spine and wires
~~~~~~~~~~~~~~~

The spine holds the hub and the column logic of each pair of partitions. Its
height is set from the top's synthesized cell area, with half as much again
for scan, repair, the clock tree and hold buffers, so that these fill the
spine to 20%. The limit is set by the wires, not the cells: horizontal
tracks exist only in the spine and the partitions' open M6 bands, and
spines of 38 and 59 um overflowed or missed timing at global route (runs t3
to t9). Each partition's link ends stand in a strip along its pin edge, the
R register stands in the spine above the R channel pins, and the channels
are kept free of the placer's cells.

About 1,100 wires cross the spine on each side of the hub. They are the 512
bits of read data and the up links of four partitions at about 140 wires each.
The horizontal layers give 21 M4 tracks and 16 M6 tracks per um (48 and 64 nm
pitch), about 550 in 15 um. With M2 left to the cells and the power straps
taken out, about 450 are free, well short of 1,100. So the crossbar and link
wires run on M6 in the reserved bands of both rows, about 690 tracks each less
the straps, with M7 drops at the hub and at the columns and repeaters in the
channels.

The farthest crossbar path runs from the R register at the centre
(x = 387 um) to a column 0 transmitter (x = 93 um), 294 um along a band, plus
two drops of 118 um (band centre) to 140 um (far track). That is 530 to 575 um
of wire, and we budget 610 um to allow for detours around the straps. It must
fit in one cycle at the slow corner, and is checked at the first top
placement.

The AXI port has about 1,230 signals, more than the 10 um channel between
``u_part1`` and ``u_part2`` can take. They run north on M7 over the inner
halves of those two partitions, which route only to M6, and share that M7 with
the hub's drops to the south band. Each south port has one buffer in the
spine straight above its pin, and the wire between them is left out of
repair. Buffered by repair instead, these wires took their buffers into the
centre channel, the only rows within reach, and the router could not close
the channel (run t12).

The M5 straps end 1.35 um inside the spine, short of the partitions' pin
edges, so that the wires leaving the partitions' M5 pins have room to turn.

The column logic also needs its area. At each column the two ``up_``
receivers hold 810 flops and the two ``dn_`` transmitters 1,098 with their link
registers (see Top size). That is about 1,900 scan flops of 0.36 um2, or
690 um2 from the flops alone, 24% of a 194 um column of the first 15 um spine.
The first top placement must therefore confirm the spine height at the
columns as well as at the hub.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The top uses M8 and M9 for power only, with a dense mesh under the bumps, and
joins each partition's M6 power pins through M7. VDD and VSS bumps alternate
on the 50 um array over the engine, so the bumps of one rail are about 71 um
apart and each serves 5,000 um2.

The IR limit is 3% per rail at 1.25 times the power of the worse workload, and
the drops of the two levels add. The SRAM strips draw about 1.9 W/mm2 at
1.25 times power, so one bump feeds 9.5 mW, 13.6 mA at 0.7 V. At that current
the top's drop comes to about 3.1%, over a 2.0% share for the top, so we split
the limit as follows:

.. list-table::
   :header-rows: 1

   * - level
     - at 1.25 x power
     - at 1 x power
     - at 1 x, 0.7 V
   * - partition, from its M6 pins
     - 0.5%
     - 0.4%
     - 2.8 mV
   * - top, from the bumps to the partition pins
     - 2.5%
     - 2.0%
     - 14.0 mV
   * - total
     - 3.0%
     - 2.4%
     - 16.8 mV

A static drop scales with the current, so sign-off runs at 1 x power against
0.4% and 2.0%. Each level is checked in the functional mode by sign-off, with
each partition at its own run's power and each bump fed over its own area, and
in shift with random fill by our own script. The SRAMs are taken at 3.0 mW per
``fakeram_256x128`` and 1.5 mW per ``fakeregfile_128x64`` when active and
0.2 mW when idle.

Port budgets
------------

Every link signal is registered at both ends, so a flit or a credit has one
cycle across the boundary. The clock-to-output delay of the top's column
register, the wire to the partition pin and the clock skew between the levels
take 56% of the 1.25 ns period, and the partition keeps the rest for the path
between its pin and its register. The partition's link input and output
registers therefore sit at the pin edge. The flow's constraints use these
figures, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - outside (max)
     - inside
   * - ``dn_valid``, ``dn_data``, ``dn_side``, ``up_credit`` (in)
     - ``clk``
     - 700 ps
     - 550 ps, pin to input register, less 40 ps uncertainty
   * - ``up_valid``, ``up_data``, ``up_side``, ``dn_credit`` (out)
     - ``clk``
     - 700 ps
     - 550 ps, output register to pin, less 40 ps uncertainty
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 4.0 ns
     - 6.0 ns
   * - ``scan_in`` (in), ``scan_out`` (out), shift mode
     - the partition's shift phase
     - 4.0 ns (40%)
     - 6.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1.25 ns to the synchronizer
     - no hold check

The minimum delay outside is 0 for every clocked port, so hold is checked as
if the top's side were instant. Sign-off of each level checks its own side,
and our flat timing script checks the whole path across the boundary.

The top's AXI ports have 560 ps input and 600 ps output delay, and its ring
ports 4.0 ns. Its scan ports are timed against ``shift_clk_out`` with 40% of the
shift period.

Clocking
--------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - drives
   * - ``clk``
     - 800 MHz
     - pin at the centre of the south edge
     - every core register, the divider
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - pin at the west end of the spine
     - the ring stations
   * - ``shift_clk0`` to ``shift_clk3``
     - 100 MHz, ``clk`` divided by eight
     - divider in the hub, behind clock gates
     - the top and the columns in shift mode
   * - ``shift_clk_out``
     - 100 MHz
     - gated ``shift_clk0``, forwarded
     - the tester

The ``clk`` tree is built from the spine centre out to the columns. At each
column a clock multiplexer wrapper drives the ``clk`` and ``ring_clk`` pins of
both partitions, and selects the column's shift clock when ``test_mode`` and
``scan_en`` are both high. The top's own registers take ``shift_clk0`` through
multiplexers of the same kind. A multiplexer only switches while both of its
inputs are low.

The top's tree reaches each partition's clock pin early by the partition's own
insertion delay, so that the registers on both sides of a link see the same
arrival. The SRAM clock pins are balanced early against the registers by the
amount their hold and read timing need, so that their inputs get no hold
buffers. The ring crosses into the core domain by a request and acknowledge
handshake behind synchronizer wrappers, and those paths are bounded to one
core period.

Shift clock divider
~~~~~~~~~~~~~~~~~~~

The divider is a four-flop Johnson counter on the raw ``clk``. Its states are
1.25 ns apart, so the shift clocks are taken from Q0, Q2 and their complements.
Each has 50% duty, and the rising edges are 2.5 ns apart at the gates.

.. list-table::
   :header-rows: 1

   * - state Q0 to Q3
     - ``shift_clk0`` (Q0)
     - ``shift_clk1`` (Q2)
     - ``shift_clk2`` (not Q0)
     - ``shift_clk3`` (not Q2)
     - rises on entry
   * - 1111
     - 1
     - 1
     - 0
     - 0
     - rest state
   * - 0111
     - 0
     - 1
     - 1
     - 0
     - ``shift_clk2``
   * - 0011
     - 0
     - 1
     - 1
     - 0
     -
   * - 0001
     - 0
     - 0
     - 1
     - 1
     - ``shift_clk3``
   * - 0000
     - 0
     - 0
     - 1
     - 1
     -
   * - 1000
     - 1
     - 0
     - 0
     - 1
     - ``shift_clk0``
   * - 1100
     - 1
     - 0
     - 0
     - 1
     -
   * - 1110
     - 1
     - 1
     - 0
     - 0
     - ``shift_clk1``

The table gives the ungated values. Each shift clock then passes a clock gate
enabled by ``gate_enable``, with its test enable tied low, and the generated
clocks are defined on the gate outputs. Two control flops on the raw ``clk``
run the counter:

* ``request`` is ``test_mode & scan_en & shift_en``.
* The counter advances on every ``clk`` edge while ``counter_run`` is 1.
* On an edge in state 1110 with ``counter_run`` set, or in state 1111 with
  ``counter_run`` clear, ``gate_enable`` takes ``request`` and ``counter_run``
  takes ``gate_enable | request``.
* Reset puts the counter in 0000 and clears both control flops. There
  ``shift_clk0`` and ``shift_clk1`` are low, so their gates load the cleared
  enable during reset. The counter then runs four edges to 1111 with every
  gate closed, which clears the other two gates too, and rests there. The
  counter is also self-correcting, so an unused state returns to the
  sequence.

A burst therefore runs as follows:

* At rest the counter is in 1111 with every gate closed. Raw ``shift_clk0``
  and ``shift_clk1`` are high there, but their gated outputs are low.
* The first edge with ``request`` high opens the gates, and the next edge
  leaves 1111. The gated clocks rise 1.25, 3.75, 6.25 and 8.75 ns after it, in
  the order 2, 3, 0, 1. A gate whose clock is high when its enable rises opens
  only after that clock falls, so no pulse is cut short.
* ``shift_en`` is sampled once per shift cycle, on the edge that enters 1111,
  three ``clk`` cycles after ``shift_clk_out`` rises. For a burst of N shift
  cycles the tester lowers ``shift_en`` after the sample that ends cycle N-1
  and before the one that ends cycle N.
* After ``request`` drops, the counter runs one more full turn with every gate
  closed and stops in 1111 with every gated shift clock low. Raw
  ``shift_clk0`` and ``shift_clk1`` are high when the gates close, so their
  last pulses end normally during that turn.
* A request that returns during the drain turn starts a new burst at 1111.

The drain turn is needed because a clock gate whose clock is high when its
enable drops keeps its output high. Stopping ``clk`` at an arbitrary state
would leave two shift clocks high, and the multiplexers would then switch a
partition from a low ``clk`` to a high shift clock and add an edge. From the
moment ``shift_en`` falls, the divider needs at most 8 cycles to reach its next
sample and 8 more to drain, which is why the tester lowers ``shift_en`` at
least 16 ``clk`` cycles before it changes ``scan_en``.

The four counter flops, the two control flops and the two flops of the
divider's own reset synchronizer are the only registers outside scan. Shift
data must never stop the clock that shifts it, and a 0 shifted into a scanned
synchronizer would clear the counter for good.

``shift_clk_out`` is the gated ``shift_clk0`` as the top's registers see it,
forwarded to a port, so the tester has the phase at the boundary. ``scan_in``
and ``scan_out`` are constrained against it.

Reset
-----

Every register uses a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. Each level synchronizes ``rst_n`` and ``ring_rst_n`` in a
two-flop wrapper per domain, and those flops are scanned. The partitions
receive both resets raw from the top pins. The divider has its own unscanned
synchronizer on the raw ``clk``. No scan chain ends on a synchronizer's first
stage.

What a reset of one domain alone clears, and what it leaves, is given in the
interface specification, Resets. Inside, a core reset also returns the
divider to rest, and a ring reset leaves it alone.

Test and scan
-------------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``shift_en``
     - clocks at the registers
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - 1 during a burst
     - the shift phases, 10 ns period
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` at speed and ``ring_clk``

Scan is full. Functional clock gates sit behind a wrapper whose test enable is
``scan_en``, so every gated register shifts. In shift mode each partition's
``clk`` and ``ring_clk`` pins carry the same phase, so its two domains form one
clock there.

Phases and chains
~~~~~~~~~~~~~~~~~

Columns 0 to 3 take ``shift_clk0`` to ``shift_clk3``, and the top's registers
take ``shift_clk0``. Two partitions switch on each edge, which holds down the
tester supply's peak current.

The engine has 16 chains, and each partition has four, declared in its RTL
with the outputs tied low and stitched by the flow. Each engine chain passes a
segment of top registers and then two partition chains:

.. list-table::
   :header-rows: 1

   * - engine chains
     - path
   * - n = 0 to 3
     - top segment, chain n of ``u_part0``, chain n of ``u_part1``, one top
       register
   * - n = 4 to 7
     - top segment, chain n-4 of ``u_part4``, chain n-4 of ``u_part5``, one top
       register
   * - n = 8 to 11
     - top segment, chain n-8 of ``u_part3``, chain n-8 of ``u_part2``
   * - n = 12 to 15
     - top segment, chain n-12 of ``u_part7``, chain n-12 of ``u_part6``

A lockup latch (``DLLx1``) on the launching clock sits in the top at every
partition chain's entry and exit. The latch is opaque while its clock is high
and holds the old bit for 5 ns after the launching edge.

Within one shift cycle the phases pulse in the order 2, 3, 0, 1, 2.5 ns apart.
A step into a phase that pulses later in the cycle (a forward step) must still
see the old bit, which the latch gives for 5 ns. A step into a phase that pulses
earlier (a backward step) sees the old bit anyway, and the new bit must arrive
before the next cycle's capture, 7.5 ns after launch, with the latch open from
5 ns. So a step of 2.5 ns either way is covered, and a step of 5 ns (phase 0
into phase 2) is a race, because the latch opens just as the capturing flop
clocks. Chains therefore step only between adjacent phases:

.. list-table::
   :header-rows: 1

   * - step
     - phases
     - capture after launch
   * - top into column 0
     - 0 to 0
     - 0 ns
   * - column 0 into column 1
     - 0 to 1
     - 2.5 ns, forward
   * - column 1 into the last top register
     - 1 to 0
     - 2.5 ns earlier, backward
   * - top into column 3
     - 0 to 3
     - 2.5 ns earlier, backward
   * - column 3 into column 2
     - 3 to 2
     - 2.5 ns earlier, backward

The order within the cycle depends on where a burst starts. With the order
0, 1, 2, 3, the step from the top into column 3 would be a 7.5 ns forward step.
The latch would have opened at 5 ns, column 3 would capture the top's new bit,
and chains 8 to 15 would lose a bit. Because every burst starts and ends in
state 1111, the order is always 2, 3, 0, 1, column 3 captures the top's last
bit before the top updates, and every flop gets the same number of pulses.

Chains 8 to 15 end at column 2's exit latch, which opens on the ``clk`` edge
that raises ``shift_clk0``. Chains 0 to 7 end at a top register on
``shift_clk0``. Every ``scan_out`` therefore changes just after the rising edge
of ``shift_clk_out``, and every ``scan_in`` is taken on it.

Phase spacing
~~~~~~~~~~~~~

The phases leave the gates 2.5 ns apart and must arrive at the flops 2.0 to
3.0 ns apart. The lower bound keeps the current peaks of adjacent phases apart,
and with the upper bound every lockup step keeps at least 2.0 ns of margin. The
top balances the paths from the gates to the four columns and its own tree
against the partitions' insertion delay. Our phase stagger script reads the
arrival of each phase at the flops on the routed databases.

Cross-phase hold appears only at the lockup latches in the top, because each
partition shifts on one phase. Hold buffers within a partition serve the short
scan paths between neighbouring flops, and must stay under 8% of the
partition's cell area.

Protocol models
---------------

The link credit protocol and the B-row coalescing and broadcast are
model-checked in Murphi with two lanes in two partitions, two B rows (one of
them empty) and a credit of two. The models check ownership, data, order and
deadlock. The link model leaves out wire delays, pointer fetches, AXI errors,
multi-flit mask tiles, A segments and result rows, and the write channel. The
coalescer model covers the pointer fetches and the errors, and leaves out the
issue spacing, under which a lane inside its spacing waits as a lane without
room does. A lane's ready B beat can then also wait behind its own lane's
mask and A reads, which take the lane's free cycles first. In the
testbench's runs the longest such wait was 234 cycles in the workload and
436 in the tiles run, which the lane's B FIFO covered.

The plan's rule of one read for all destinations of a joined fetch failed in
both models. Two lanes that ask for the same two B rows in opposite orders
each join the other's fetch, and each fetch then waits for a lane whose
older row sits in the other fetch. A slow lane could also hold a fast one
without bound. The models settled these rules, which the interface
specification now states:

* A beat of a fetch is read for every destination whose oldest fetch it is,
  that has room for the beat and is at that beat. A destination left behind
  gets its own read of the beat later. A lane then waits only for
  arbitration, at most 3 cycles in the model.
* A lane has at most as many B-row requests outstanding as its length FIFO
  is deep, so that FIFO needs no credit.
* An empty B row takes its place in the read order without a read, and
  reserves no B FIFO space.
* The top returns the B FIFO reservation of elements dropped from an errored
  beat itself.
* The receiver records a B row's end before it stores the next row's first
  element.

The two-by-two configuration (two partitions of two lanes) had not finished
after 10 minutes and was left out. Its cases are covered by the two runs of
the link model, two partitions of one lane and one partition of two lanes.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - checked by
   * - setup, SS 0.63 V 100 C, 5% OCV
     - 1.25 ns period, 40 ps uncertainty
     - sign-off timing of each level, flat timing script
   * - hold, slow and fast corners
     - 8 ps uncertainty
     - sign-off timing of each level, flat timing script
   * - link ports of the partition
     - 700 ps outside, 550 ps inside
     - sign-off timing of the partition, flat timing script
   * - AXI ports
     - 560 ps in, 600 ps out
     - sign-off timing of the top
   * - ring ports
     - 4.0 ns in and out
     - sign-off timing of each level
   * - static IR per rail at 1 x power
     - 0.4% partition, 2.0% top
     - sign-off IR (functional), own script (shift)
   * - SLVT share
     - at most 35% of cells
     - own script
   * - hold buffers
     - under 8% of partition cell area
     - own script
   * - shift phases at the flops
     - 2.0 to 3.0 ns apart
     - own script: phase stagger
   * - B element latency
     - at most 5 cycles from the R register
     - bench run directed
   * - throughput, plus-times
     - at least 7.2 merge steps a cycle, 90% of one step per lane per cycle
       with ``LANES = 1``
     - bench run workload
   * - cells
     - 25,000 partition (estimate), 48,000 top (planned, see Top size)
     - first synthesis, sign-off size check
   * - die area
     - at most 24,110 um2 partition and 260,600 um2 top, the outlines at RTL
       freeze
     - sign-off goals

The SRAM and register file views have only a typical corner, so every timing
and power figure that involves them is an estimate.

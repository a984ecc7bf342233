Interface specification
=======================

The engine computes C = M .* (A x B) over one of three semirings, for the row
range of one job. It is seen from outside through an AXI4 manager port, the
configuration ring and the test ports of ``spgemm_top``. Inside, the top talks
to each of its eight ``spgemm_partition`` instances over one down link
(``dn_``), one up link (``up_``) and the ring. This document gives everything
that is visible at those ports and registers, with enough detail to verify the
design from it.

Data formats
------------

Elements
~~~~~~~~

An element is 64 bits. Bits 31:0 hold the column index and bits 63:32 the
value, both unsigned. Element ``n`` of an element array lies at byte address
``BASE + 8*n``. A 64-byte beat holds eight elements, element slot ``s`` in
bits ``64*s+63:64*s`` of the data bus.

Matrices
~~~~~~~~

A, M (the mask) and B are stored in CSR form. Each has a row pointer array of
32-bit unsigned element offsets, pointer ``r`` at byte address ``PTR + 4*r``,
and an element array. Row ``r`` holds elements ``ptr[r]`` to ``ptr[r+1]-1``.

* Mask rows and B rows must be strictly increasing in column. A rows may be
  in any order, and a repeated column index gives a repeated pass.
* The mask is structural: mask values are ignored.
* Every base address must be 64-byte aligned. Bits 5:0 of a base register
  are ignored by the engine, and read back as written.

Result
~~~~~~

C is written in the row layout of M. The elements of result row ``i`` start
at element offset ``M.ptr[i]`` of the C element array (``C_ELEM``), so a
result row never overruns the space of its mask row. Its length, the number of
elements written, is a 32-bit word at ``C_LEN + 4*i``. Result row ``i``
contains one element ``(j, v)`` for each mask column ``j`` of row ``i`` that
receives at least one product, in increasing column order, where

    v = (((p(k1) + p(k2)) + p(k3)) + ...)

is the semiring sum of the products ``p(k) = A[i,k] * B[k,j]`` taken in the
order of the A row's elements. The first product is the initial value, so no
additive identity is needed. Slots of the C element array beyond the row
length are not written.

Semirings
~~~~~~~~~

The semiring is chosen by the ``SEMIRING`` register.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - multiply
     - add
   * - 0
     - plus-times
     - BF16 x BF16, FP32 result
     - FP32 add
   * - 1
     - min-plus
     - unsigned add, saturating at ``0xFFFFFFFF``
     - unsigned minimum
   * - 2
     - or-and
     - bitwise AND
     - bitwise OR
   * - 3
     - reserved
     - as code 0
     - as code 0

Plus-times takes the BF16 operands from bits 31:16 of the A and B values and
ignores bits 15:0. A BF16 operand is widened to FP32 by appending 16 zero
bits. Accumulated values are full FP32. Both operations follow IEEE 754
binary32 with these rules, which make every result bit-exact:

* An input with a zero exponent field (zero or subnormal) is taken as a zero
  of its own sign.
* The exact result is rounded to a 24-bit significand, to nearest with ties
  to even, with an unbounded exponent. If the rounded magnitude is below
  2^-126 the result is a zero with the sign of the exact result. If it is at
  or above 2^128 the result is an infinity of that sign.
* The sign of an exact zero sum is positive, except that the sum of two
  negative zeros is negative. A product's sign is the exclusive OR of the
  operands' signs.
* If either input is a NaN, or the operation is infinity times zero or the
  sum of infinities of opposite sign, the result is ``0x7FC00000``. Otherwise
  an infinite input gives an infinity with the usual sign.

Min-plus and or-and use all 32 bits of the values. Min-plus treats
``0xFFFFFFFF`` as infinity, and the saturating add keeps it there.

Top level: ``spgemm_top``
-------------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside each level
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside each level
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``clk``
     - AXI4 manager, see below
   * - ``ring_in_valid``, ``ring_in_kind[1:0]``, ``ring_in_hop[3:0]``, ``ring_in_addr[7:0]``, ``ring_in_data[31:0]``
     - in
     - 47
     - ``ring_clk``
     - ring flit into the top station
   * - ``ring_out_valid``, ``ring_out_kind[1:0]``, ``ring_out_hop[3:0]``, ``ring_out_addr[7:0]``, ``ring_out_data[31:0]``
     - out
     - 47
     - ``ring_clk``
     - ring flit after the last partition
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - static in a mode
     - 1 in shift; selects the shift clocks and the scan path
   * - ``shift_en``
     - in
     - 1
     - ``clk``
     - runs the shift clock divider while ``test_mode`` and ``scan_en`` are 1
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``shift_clk_out``
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``shift_clk_out``
     - scan chain outputs
   * - ``shift_clk_out``
     - out
     - 1
     -
     - gated shift phase 0, forwarded for the tester

AXI4 manager
~~~~~~~~~~~~

The port has 512-bit data, 40-bit addresses and 6-bit IDs. Its signals are
``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``,
``axi_awvalid``, ``axi_awready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``,
``axi_wvalid``, ``axi_wready``, ``axi_bid``, ``axi_bresp``, ``axi_bvalid``,
``axi_bready``, ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
``axi_arburst``, ``axi_arvalid``, ``axi_arready``, ``axi_rid``,
``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid`` and
``axi_rready``, with the AXI4 meanings.

* Every read and write has ID 0, length 0 (one beat), size 6 (64 bytes) and
  burst type INCR, and a 64-byte aligned address. Reads therefore return in
  issue order.
* At most 64 reads and 16 writes are outstanding.
* A write raises ``axi_wvalid`` for its W beat in the same cycle as
  ``axi_awvalid``, and neither waits for the other's ready. ``axi_wlast`` is
  always 1. ``axi_wstrb`` marks the bytes written,
  in whole elements for C data and one 32-bit word for a row length. A line
  can be written by several writes with disjoint strobes, in any order.
* A response of SLVERR or DECERR on R or B sets ``STATUS.error``, and the
  address of the first such transaction of the job is held in ``ERR_ADDR``.
  If both arrive in the same cycle, the read's address is held. The job
  still completes.
* Data from an errored R beat is never used as a pointer, a length or an
  element. A row whose A or M pointers came from an errored beat, or whose
  pointer pair decreases, is empty: its fibers are not fetched, no C element
  is written for it and its row length is written as 0. A B row whose
  pointers came from an errored beat, or decrease, is empty. The elements of
  an errored mask, A or B data beat are dropped, as though absent.
* An A element whose column is ``B_ROWS`` or above needs an empty B row and
  causes no read.
* Every read and write address lies inside the arrays that the job
  registers name: ``A_PTR``, ``M_PTR`` (rows ``ROW_FIRST`` to
  ``ROW_FIRST+ROW_COUNT``), ``B_PTR`` (rows below ``B_ROWS+1``), the element
  ranges that valid pointer pairs give, and ``C_ELEM`` and ``C_LEN`` for the
  job's rows.
* ``axi_rready`` and ``axi_bready`` are low and every valid is low while the
  core is in reset.

Job
~~~

Software writes the job registers over the ring, then writes ``CONTROL`` with
bit 0 set. The engine processes rows ``ROW_FIRST`` to
``ROW_FIRST+ROW_COUNT-1`` and writes the C elements and row length of every
one of them. Rows are handed to lanes in increasing order as lanes become
free, so the order of writes between rows is free, and so is the order of
writes within a row. ``ROW_FIRST + ROW_COUNT`` must not exceed 2^32, so row
0xFFFFFFFF is the last row that a job can name. ``STATUS.done`` is set once every write of the job has
received its B response. A row with an empty mask row or an empty A row has
length 0 and writes no element.

A mask row longer than 256 entries is processed in column tiles of 256 mask
entries (the last one shorter), and an A row longer than 256 entries in
segments of 256. The result does not depend on the tiling. Tiles count
positions in the mask row, so a tile that loses entries to an errored beat
is shorter.

Top station registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All registers are 32 bits and live in the core domain. RW registers reset to
0. An address not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - description
   * - 0x00
     - ``ID``
     - RO
     - ``0x53504731``
   * - 0x01
     - ``CONTROL``
     - WO
     - bit 0 starts a job; reads 0
   * - 0x02
     - ``STATUS``
     - RO
     - bit 0 busy, bit 1 done, bit 2 error
   * - 0x03
     - ``SEMIRING``
     - RW
     - bits 1:0, see Semirings
   * - 0x04
     - ``ROW_FIRST``
     - RW
     - first row of the job
   * - 0x05
     - ``ROW_COUNT``
     - RW
     - number of rows
   * - 0x06
     - ``B_ROWS``
     - RW
     - number of rows of B
   * - 0x08, 0x09
     - ``A_PTR_LO``, ``A_PTR_HI``
     - RW
     - A row pointer base, bits 31:0 and 39:32
   * - 0x0A, 0x0B
     - ``A_ELEM_LO``, ``A_ELEM_HI``
     - RW
     - A element base
   * - 0x0C, 0x0D
     - ``M_PTR_LO``, ``M_PTR_HI``
     - RW
     - mask row pointer base
   * - 0x0E, 0x0F
     - ``M_ELEM_LO``, ``M_ELEM_HI``
     - RW
     - mask element base
   * - 0x10, 0x11
     - ``B_PTR_LO``, ``B_PTR_HI``
     - RW
     - B row pointer base
   * - 0x12, 0x13
     - ``B_ELEM_LO``, ``B_ELEM_HI``
     - RW
     - B element base
   * - 0x14, 0x15
     - ``C_ELEM_LO``, ``C_ELEM_HI``
     - RW
     - C element base
   * - 0x16, 0x17
     - ``C_LEN_LO``, ``C_LEN_HI``
     - RW
     - C row length base
   * - 0x18, 0x19
     - ``ERR_ADDR_LO``, ``ERR_ADDR_HI``
     - RO
     - address of the first errored transaction of the job
   * - 0x1A
     - ``CYCLES``
     - RO
     - ``clk`` cycles from the start of the job to done
   * - 0x1B
     - ``ROWS_DONE``
     - RO
     - rows whose length write the engine has queued in this job

The ``_HI`` registers hold 8 bits. Writing ``CONTROL`` bit 0 while not busy
clears ``done``, ``error``, ``ERR_ADDR``, ``CYCLES`` and ``ROWS_DONE`` and
sets ``busy``. While busy, a write to ``CONTROL`` or to any RW register is
discarded, so a running job always sees the registers it started with.
``CYCLES`` counts every cycle from the one after the start write takes
effect until the one in which done is set. While busy it reads the cycles
counted so far. A job with ``ROW_COUNT = 0`` sets done at once, with
``CYCLES`` = 1.

Partition station registers (hops 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition ``u_partN`` is at hop ``N+1``. Its registers live in its core
domain.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - description
   * - 0x00
     - ``ID``
     - RO
     - ``0x53504750``
   * - 0x01
     - ``STEPS0``
     - RW
     - lane 0 merge steps
   * - 0x02
     - ``STEPS1``
     - RW
     - lane 1 merge steps, 0 with one lane, and writes are ignored
   * - 0x03
     - ``LANES``
     - RO
     - number of lanes
   * - 0x04
     - ``ROWS0``
     - RW
     - rows finished by lane 0
   * - 0x05
     - ``ROWS1``
     - RW
     - rows finished by lane 1, 0 with one lane, and writes are ignored

A merge step is a cycle in which the lane's merge takes one of five
decisions on the heads of the mask tile, the product stream (the current B
row) and the accumulator list:

.. list-table::
   :header-rows: 1

   * - decision
     - condition, first that holds
     - heads advanced
   * - copy
     - the accumulator head's column is below the product's
     - accumulator
   * - drop
     - the product's column is below the mask head's, or the mask is used up
     - product
   * - skip
     - the product's column is above the mask head's
     - mask
   * - fold
     - product, mask and accumulator columns are equal
     - product, mask, accumulator
   * - insert
     - product and mask columns are equal, no accumulator entry for it
     - product, mask

A used-up stream compares above every column. A pass ends when the product
stream and the accumulator list are both used up, and the next pass restarts
the mask at the first entry of the tile. A counter counts up by one in every
cycle in which its lane makes a merge step, wraps at 2^32, and takes the written value on a write. A write that
meets a step in the same cycle gives the written value. The throughput figure
of a job is the sum of all lanes' ``STEPS`` over the job, divided by
``CYCLES``.

Configuration ring
------------------

The ring runs on ``ring_clk``. Its flit has the fields below; a flit is
present when ``valid`` is 1.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - flit present
   * - ``kind``
     - 2
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - ``hop``
     - 4
     - stations still to pass before the addressed one
   * - ``addr``
     - 8
     - register address
   * - ``data``
     - 32
     - write data, or read data in a read response

The ring passes the top station first, then ``u_part0`` to ``u_part7``, and
then leaves at ``ring_out``. Every station registers the flit and passes it
on one ``ring_clk`` cycle later. A flit that passes every station reaches
``ring_out`` ten ``ring_clk`` cycles after ``ring_in``, nine stations and the
top's output register.

* A request with ``hop`` 0 is taken by the station. The station performs the
  access, then sends a response in the request's place with the same
  ``addr``, ``hop`` 0, and ``data`` set to the register value (read) or 0
  (write). A request with a larger ``hop`` passes with ``hop`` one lower.
  Responses pass unchanged.
* A core-domain access crosses by a request and acknowledge handshake behind
  synchronizers, so a station answers a few ``clk`` and ``ring_clk`` cycles
  after it took the request. While it waits it passes other flits on. On an
  idle ring the response of any station reaches ``ring_out`` at most 16
  ``ring_clk`` cycles after the request was given at ``ring_in``.
* If a flit to pass and a response to send meet in one cycle, the flit goes
  first and the response follows in the next free cycle.
* A station takes one request at a time. A request addressed to a station
  that is still waiting is passed on with ``hop`` 15, so that no later
  station takes it, and leaves the ring unanswered. The controller therefore keeps one request on the ring
  and waits for its response.
* A request for hop 9 or above leaves the ring unanswered.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_n`` alone
     - every core-domain register at both levels: the job, the registers of
       the top station and the partitions, the links, the lanes and the
       merge-step counters; outstanding AXI transactions are abandoned (the
       subordinate is in the same reset domain)
     - the ring stations' own state; a ring access waiting on the core
       completes once the core is out of reset; a ring write that meets the
       reset leaves its register at the written value or at its reset
       value, and the response is sent
   * - ``ring_rst_n`` alone
     - every ring-domain register: flits on the ring and a waiting access
       are lost
     - every core-domain register; a running job continues

Each level synchronizes each reset with a two-flop synchronizer per domain,
and all core logic uses a synchronous reset. No port accepts a transfer
while the logic behind it is in reset: during reset and until the
synchronizer has released, the AXI valids and readies are low, ring flits at
``ring_in`` are ignored and ``ring_out_valid`` is low. The first transfer is
taken at the third edge of the port's clock after its reset pin rises: ring
flits at ``ring_in`` are ignored at the first two ``ring_clk`` edges after
``ring_rst_n`` rises and taken from the third, and a partition's down link
likewise after ``rst_n``. After ``rst_n`` rises, an
AXI response may arrive in the first cycle, and is ignored because no
transaction is outstanding.

Partition: ``spgemm_partition``
-------------------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, or its shift phase in shift mode
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, raw from the top pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock, or the partition's shift phase in shift mode
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, raw from the top pin
   * - ``dn_valid``, ``dn_data[127:0]``, ``dn_side[7:0]``
     - in
     - 137
     - down link flit
   * - ``dn_credit[7:0]``
     - out
     - 8
     - down link credit returns, four per lane
   * - ``up_valid``, ``up_data[127:0]``, ``up_side[7:0]``
     - out
     - 137
     - up link flit
   * - ``up_credit[1:0]``
     - in
     - 2
     - up link credit returns, one per message class
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 47 each
     - ring flit, as at the top
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - scan chains; outputs are tied low in RTL and stitched by the flow

Every link signal is registered at both ends, so a flit or a credit pulse
takes exactly one cycle across the boundary.

Down link
~~~~~~~~~

A down link flit carries up to two elements, element 0 in ``dn_data[63:0]``
and element 1 in ``dn_data[127:64]``.

.. list-table::
   :header-rows: 1

   * - ``dn_side`` bits
     - field
     - meaning
   * - 2:0
     - kind
     - 1 mask tile, 2 mask tile that is the last of its row, 3 A segment,
       4 A segment that is the last of its tile, 5 B row, 6 job
       configuration; 0 and 7 are dropped, and return their receive buffer
       credit
   * - 3
     - lane
     - destination lane, 0 with one lane
   * - 5:4
     - valid
     - bit 4 element 0, bit 5 element 1
   * - 6
     - last
     - last flit of this chunk (tile, segment or B row)
   * - 7
     - 
     - 0

A chunk is a mask tile, an A segment or a B row. Each chunk ends with
exactly one flit whose ``last`` is 1, which may have no valid element, so an
empty B row is one flit with ``last`` 1 and no valid element. The flits for
one store of one lane (mask kinds 1 and 2, A kinds 3 and 4, B kind 5) arrive
in order. Flits for different stores, or for different lanes, may
interleave. For every lane, the top sends:

* for each tile of a row: the mask tile, then the A segments of the row in
  order, the last one with kind 4;
* for each B-row request of the lane, in request order: one B row.

At the start of every job, before any other flit of that job, the top sends
every lane one configuration flit (kind 6, ``last`` 1, no valid element) with
the job's semiring code in ``dn_data[1:0]``. It takes a receive buffer credit
like any other flit. A lane uses the semiring of the last configuration flit
it received, and plus-times after a reset.

Credits flow back on ``dn_credit``, bit ``4*lane + n``, one pulse for each
unit returned. Bits 7:4 are 0 with one lane.

.. list-table::
   :header-rows: 1

   * - n
     - credit
     - initial count
     - returned when
   * - 0
     - receive buffer flit
     - 4
     - a flit has left the lane's receive buffer
   * - 1
     - B FIFO element
     - 128, or 256 with one lane
     - an element has left the lane's B FIFO for the merge
   * - 2
     - mask buffer
     - 2
     - the lane has finished the last pass of a tile
   * - 3
     - A buffer
     - 2
     - the walker has read the last element of a segment

The top sends a flit only with a receive buffer credit for its lane, reserves
B FIFO credits for the valid elements of a B data beat when it issues the
read, and starts a mask tile or an A segment only with a mask or A buffer
credit. A receiver therefore never overflows, and the stores behind it always
have room. The top also keeps these rules:

* A flit with no valid element is sent only as the last flit of a chunk.
  A beat for both lanes of one partition goes as two flit sequences, lower
  lane first.
* A lane has at most as many B-row requests outstanding as its B-row length
  FIFO is deep (eight), so that FIFO needs no credit.
* An empty B row takes its place in the read order without an AXI read and
  reserves no B FIFO space.
* The B FIFO reservation of elements dropped from an errored beat is
  returned by the top itself when the beat arrives.

The receiver records where a B row ends no later than it stores the first
element of the next row, so the merge never takes an element of the next row
into the current pass.

Up link
~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``up_side`` bits
     - field
     - meaning
   * - 0
     - class
     - 0 B-row request, 1 result
   * - 1
     - lane
     - source lane
   * - 3:2
     - valid
     - result elements, bit 2 element 0, bit 3 element 1
   * - 4
     - last of tile
     - last result flit of a tile
   * - 5
     - last of row
     - last result flit of a row
   * - 7:6
     - 
     - 0

A B-row request carries the row number in ``up_data[31:0]``. A result flit
carries up to two result elements, in column order, element 0 first. Every
tile ends with one result flit with ``last of tile`` set, which may have no
valid element, and the last tile of a row sets ``last of row`` on that flit.
The top buffers four B-row requests and two result flits for each partition,
so the request class starts with four credits and the result class with two,
and ``up_credit[class]`` returns one per flit that leaves the top's buffer.
B-row requests never wait behind results.

Resource conflicts
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - contenders
     - outcome
   * - list buffer SRAM
     - both lanes
     - lane 0 owns even cycles and lane 1 odd ones; each lane uses its own
       half, so no access waits for the other lane
   * - R channel
     - beats for several partitions
     - beats are routed in issue order; reads are issued so that a
       partition gets no two beats within four cycles, and a lane no two
       within eight, and a beat for both lanes of a partition holds it for
       eight; a beat whose transmitter is still busy stops the R channel
       until it has gone
   * - down link
     - lanes and chunk kinds
     - the transmitter serves beats in R order; order between lanes is
       free, order within a lane and kind is kept
   * - B-row fetch
     - lanes that request the same B row
     - a request joins a fetch of the same row that has not started when
       it and every destination have room for the first beat; otherwise it
       gets a fetch of its own; a beat is read for the destinations whose
       oldest fetch this is, that have room for the beat, are at that beat
       and are past their spacing, and every other destination gets its own
       read of it later;
       each lane receives its rows in its own request order
   * - up link
     - B-row requests and results
     - separate credits; when both are ready in one cycle the request goes
       first
   * - AXI write channel
     - result flits of several partitions, row lengths
     - order free; each write is complete in itself
   * - ring register
     - a ring write while a job runs
     - discarded for ``CONTROL`` and RW job registers while busy; taken for
       partition counters, with the write winning over a step in the same
       cycle
   * - ring station
     - a second request while one waits
     - passed on unanswered, see Configuration ring

Test ports
----------

In shift mode ``test_mode`` and ``scan_en`` are 1. Every partition's ``clk``
and ``ring_clk`` pins and the top's own registers then take a shift clock.
The four shift clocks are divided by eight from ``clk`` and rise 2.5 ns
apart: ``shift_clk0`` (the top, ``u_part0``, ``u_part4``), ``shift_clk1``
(``u_part1``, ``u_part5``), ``shift_clk2`` (``u_part2``, ``u_part6``) and
``shift_clk3`` (``u_part3``, ``u_part7``).

* The divider runs from ``clk`` while ``test_mode``, ``scan_en`` and
  ``shift_en`` are 1. It rests with every shift clock low, and a burst of
  shift cycles always starts and ends at the same divider state, so that
  within every shift cycle the phases pulse in the order 2, 3, 0, 1.
* ``shift_en`` is sampled once per shift cycle. After it falls, the divider
  completes the current shift cycle, runs one more with every shift clock
  held low, and stops. The tester lowers ``shift_en`` at least 16 ``clk``
  cycles before it changes ``scan_en``, and holds ``clk`` low while
  ``scan_en`` changes.
* ``scan_in`` is sampled, and ``scan_out`` launched, on the rising edge of
  ``shift_clk_out``, which is ``shift_clk0`` as the top's registers see it.
* Capture runs at speed on ``clk`` with ``scan_en`` low. The divider holds
  while ``scan_en`` is low.
* The 16 engine chains each run through a segment of top registers and two
  partition chains: chains 0 to 7 through a column 0 and a column 1
  partition, chains 8 to 15 through a column 3 and a column 2 partition.

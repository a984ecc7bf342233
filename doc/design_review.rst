Design review
=============

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it. Findings 1 to 13 came from that review.
The revised test clocks, read scheduling and error handling were reviewed
again, which gave cases R2-1 to R2-5. Cases S-1 to S-4 came up while the
specification, the models and the RTL were written. The strict read spacing
and the result writer's write beats were reviewed in the same way, which
gave cases R3-1 to R3-8. Every fix below is part
of the design specification. A finding stays open until the run that covers
it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - 1
     - A beat for one lane arrives as four flits on consecutive cycles, but
       the B FIFO takes one element a cycle and a list buffer one word every
       two cycles, so half of a long B row or mask tile is lost.
     - high
     - A four-flit receive buffer per lane drains one element a cycle, under
       per-lane flit credits. Store space is reserved separately by the top.
     - bench run directed, Murphi model link_credit
     - closed (bench run directed, model link_credit)
   * - 2
     - With bursts of several beats for one partition, each later beat waits
       for its transmitter and holds the R channel. A job of 64-entry mask
       rows and 16-element B rows then reaches only about 11 merge steps a
       cycle.
     - high
     - Every read is one beat with ID 0, and reads are spaced so that no
       transmitter gets two beats within four cycles and no lane two within
       eight.
     - bench runs workload and broadcast (job of short passes)
     - closed (bench runs workload and broadcast at 80 cycles of read and write latency with packed rows: 7.411 and 7.473 merge steps a cycle in simulation)
   * - 3
     - Column index and value fill the element word, so nothing marks where a
       B row ends. A lane folds the next row's elements into the current pass
       and hangs, and an empty B row sends nothing.
     - high
     - A per-lane B-row length FIFO. The plan fed it from a row header sent
       ahead of each row. Because of R2-4 the header is replaced by a
       last-flit marker, and the receiver counts the row's valid elements up
       to that flit, so an empty row is one flit with no element.
     - bench run directed, Murphi model link_credit
     - closed (bench runs directed and empty)
   * - 4
     - One shift clock per counter flop puts the phases 1.25 ns apart, outside
       the 2.0 to 3.0 ns window.
     - high
     - The shift clocks are Q0, Q2 and their complements, rising 2.5 ns apart
       at 50% duty.
     - own script: phase stagger, divider simulation
     - closed: divider simulation passes; phase stagger at the flops of the routed top 2.32 to 2.70 ns (make check-stagger, run t15)
   * - 5
     - The divider is reset from a scanned synchronizer. A 0 shifted into it
       clears the counter, the shift clocks stop and the 0 can never be
       shifted out.
     - high
     - The divider has its own unscanned synchronizer on the raw ``clk`` and
       is self-correcting.
     - own script: scan shift (a 0101 pattern through the chain that holds the
       top's synchronizer)
     - closed: 0101 flushed through the synchronizer chains of the routed partition and the routed top (make check-scan-top, run t15)
   * - 6
     - With the divider running, two of the four shift clocks are always high,
       so raising ``scan_en`` switches some partitions from a low clock to a
       high one and adds an edge.
     - high
     - Each shift clock passes a clock gate, so every shift clock is low when
       ``scan_en`` changes. R2-1 completes the fix.
     - own script: scan capture (gate-level load, two-pulse capture, unload)
     - closed: capture test passes on the routed top (make check-scan-capture, run t15)
   * - 7
     - An errored beat of zeros among the row pointers gives one row a length
       near 4 G, so the job never ends, and another row an offset of 0, which
       overwrites rows already written.
     - high
     - Data from an errored beat is never a pointer or a length. Such rows,
       and rows whose pointers decrease, are empty with length 0 written.
     - bench run errors
     - closed (bench run errors)
   * - 8
     - The reserved M6 band covers the lower 44 um of every SRAM. Without M6
       straps there, each SRAM's lower half is fed through M5 alone and drops
       about 3.6% at 1 x power.
     - high
     - Only signal tracks are reserved. The partition's M6 power straps and
       pins continue through the band at their normal pitch.
     - flow: power grid of the partition
     - closed: the SRAM pins drop under 1 mV fed at M6 alone (run p4)
   * - 9
     - A pass's last list entries leave the fold pipeline a few cycles after
       the pass ends. An interlock would stall a 16-entry mask with one late
       hit for 6 cycles in 39.
     - medium
     - The accumulator read path forwards entries still in the fold pipeline
       or the write packer.
     - bench run directed (stall cycles counted)
     - closed (bench run directed: 0.91 steps a cycle over 240 back-to-back passes)
   * - 10
     - A shared fetch waits for space in a slowly draining lane, and the other
       lane falls below 0.1 merge steps a cycle.
     - medium
     - A request joins a fetch only if every destination has space when the
       fetch issues. Otherwise it gets a fetch of its own.
     - bench run directed, Murphi model coalescer
     - closed (bench run broadcast, model coalescer)
   * - 11
     - With VDD and VSS alternating on the 50 um array, one bump feeds about
       13.6 mA at 1.25 x power and the top's drop reaches about 3.1%, over its
       2.0% share.
     - medium
     - The split becomes 0.5% partition and 2.5% top at 1.25 x power (0.4% and
       2.0% at 1 x), with a dense M8 and M9 mesh and each bump modelled over
       its area.
     - sign-off IR of the top with the bump map
     - closed: the sign-off IR check of the top, fed from the bump map (``signoff/spgemm_top.bumps.toml``), passed on run t23 (2 of 2 items). Our own check at 1.25 x power reads 1.480% of VDD drop at the top and 1.762% with the partition, 1.336% and 1.682% of VSS, and 0.546% and 0.521% in shift (make check-ir, runs t23 and t25), with 25 um bump pads; with 1 um pads the top reads 2.364% (t23)
   * - 12
     - About 1,100 wires cross the spine beside the hub against about 450 free
       tracks, so the crossbar cannot stay in the spine.
     - medium
     - The crossbar and link wires run on M6 in the reserved bands with M7
       drops and repeaters in the channels, and the spine starts at 15 um.
     - flow: global route of the top, timing from the R register to a
       column 0 ``dn_`` register
     - closed at global route: run t10 routed without overflow, R register to column 0 at +117.8 ps
   * - 13
     - A lockup latch holds the old bit for 5 ns. A 5 ns step (phase 0 into
       phase 2) opens the latch just as the capturing flop clocks.
     - high
     - Chains step only between adjacent phases, through the top, column 0
       and column 1, or the top, column 3 and column 2.
     - own script: scan shift, on the routed netlists with clock-tree delays
     - closed: scan shift passes on the routed netlists of both levels without delays and with the routed cell and wire delays at the fast and slow corners, every lockup latch holding its bit across its phase step (run t25, ``check-scan-partition-delays``, ``check-scan-top-delays``)
   * - R2-1
     - Stopping ``clk`` at an arbitrary divider state leaves two shift clocks
       high, because a clock gate whose clock is high when its enable drops
       stays high. The multiplexers then add a shift edge after capture.
     - high
     - ``shift_en`` runs the divider. After it drops, the divider runs one
       more turn with every gate closed and rests at 1111 with every gated
       shift clock low.
     - own script: scan capture, divider simulation
     - closed: divider simulation passes (run d1), capture test passes on the routed top (make check-scan-capture, run t15)
   * - R2-2
     - Reserving the receive buffer when a read issues allows one read in
       flight per lane, 10.2 GB/s of the 51.2 GB/s channel at 100 ns latency
       and about 4 merge steps a cycle.
     - high
     - Only store space is reserved at issue. Receive-buffer credits are spent
       as flits leave, and reads are spaced four cycles per partition and
       eight per lane, so a beat finds its transmitter free.
     - bench run workload at a long memory latency, Murphi model link_credit
     - closed (bench run workload, reads and writes after 80 cycles)
   * - R2-3
     - A burst that pulses the phases in the order 0, 1, 2, 3 makes the step
       from the top into column 3 a 7.5 ns forward step, which loses a bit in
       each of chains 8 to 15.
     - high
     - Every burst starts and ends at state 1111, so the phases pulse in the
       order 2, 3, 0, 1 and that step is 2.5 ns backward.
     - own script: scan shift through every chain
     - closed: divider simulation (run d1) and scan shift on the routed top (make check-scan-top, run t15) show the order 2, 3, 0, 1
   * - R2-4
     - Elements of an errored data beat are still used, as B row numbers from
       an A beat, and a zero-filled errored B beat inserts products in
       column 0.
     - high
     - The top clears the valid bits of every element of an errored mask, A
       or B beat. The receiver counts a B row's length from its valid
       elements up to the last flit.
     - bench run errors
     - closed (bench run errors)
   * - R2-5
     - The scan ports run on a divided clock whose phase is not available at
       the boundary, so the tester cannot time them.
     - medium
     - The ``shift_clk_out`` port carries the gated ``shift_clk0``, and
       ``scan_in`` and ``scan_out`` are constrained against it.
     - shift-mode timing sign-off of the top
     - closed for the timing: in the top's whole sign-off of run r1 with patience 8 (the layout of t26) the slack check passed every item of every mode and corner, shift hold +5.9 ps at SS, +3.8 ps at TT and +2.6 ps at FF, and so did the sdc, exceptions, clocks, constrained, electrical and crossings checks. The run's verdict is SIGNOFF FAIL on the die-area goal alone, so the top is not signed off
   * - S-1
     - The job's semiring was written to a top register only, and nothing
       carried it to the partitions, so every lane ran plus-times.
     - high
     - At the start of every job the top sends each lane a configuration
       flit (kind 6) with the semiring.
     - bench run semirings
     - closed (bench run semirings)
   * - S-2
     - A request for a busy ring station was passed on with hop 0, so the
       next station took it and answered it.
     - medium
     - A busy station passes such a request with hop 15, so that it leaves
       the ring unanswered.
     - bench run registers
     - closed (bench run registers)
   * - S-3
     - With one read for all destinations of a joined fetch, two lanes that
       ask for the same two B rows in opposite orders deadlock, and a slow
       lane holds a fast one without bound.
     - high
     - A beat is read for each destination whose oldest fetch it is, and a
       lane left behind gets its own read later.
     - Murphi models link_credit and coalescer, bench run directed
     - closed (run m1, bench run directed)
   * - S-4
     - The divider rests at state 1111, where the raw phases 0 and 1 are
       high, so after reset their clock gates keep their power-up enable and
       two shift clocks can rest high.
     - high
     - After reset the divider runs one turn with every gate closed, which
       clears all four gates.
     - own script: divider simulation
     - closed (run d1)
   * - R3-1
     - The write slice's completion frees the writer's beat, steps the work stage and drives the pick in the same cycle, so ``axi_awready`` and ``axi_wready`` (560 ps input budget) reach the result writer in the hub. Synthesis of the writer and slice alone at SS gave -56 ps with ideal wires.
     - high
     - Kept as built, judged at layout: the flow's placement, routing and sign-off time these paths. If they fail, register the completion in the slice, which frees a beat a cycle later (7.387 against 7.411 merge steps a cycle in simulation).
     - setup at SS through the AXI write readies on the routed top
     - closed (run r2: the top's sign-off meets setup in every mode and corner, and the AXI write readies reach the writer with slack to spare, +23.1 ps at the worst flip-flop of the top in func at SS)
   * - R3-2
     - ``axi_wdata`` comes from 2,048 flops of the writer's beats in the hub through the head pointer (fanout 512 a bit) and a four-way AND-OR, against the 600 ps output budget, where it came from 256 slice flops at the pins.
     - high
     - Kept as built, judged at layout. If it fails, add a 512-bit W output register in the slice, loaded when an entry becomes the head.
     - setup at SS to ``axi_wdata`` on the routed top
     - closed (run r2: setup met at SS in every mode, ``axi_wdata`` included)
   * - R3-3
     - The writer and slice grow from 8,638 to 12,766 cells and from 3,052 to 4,914 registers, and the top from 47,494 to 51,867 cells against the 48,000 planned.
     - low
     - Inside the size check's 1.5 times. The spine stays at its cap and the top's cell density rises from 20.2% to 21.9%.
     - size check; top placement
     - closed (run r2: size check passes, 21.9% cell density, clean route)
   * - R3-4
     - With two lanes a partition, a lane's beat takes about seven cycles to drain through its four credits, so a beat for the partition's other lane four cycles later waits in the R register (1,752 cycles of R stalls on the job of short passes).
     - medium
     - None for the built engine, which has one lane a partition. A two-lane build needs a beat register per lane in each transmitter, or partition spacing from the credit state.
     - job of short passes with two lanes, no R stall
     - open for two lanes
   * - R3-5
     - With two lanes, 16 lanes share the eight fetch entries, and the job of short passes reaches 9.58 of 16 merge steps a cycle (13.63 with 16 entries).
     - medium
     - None for the built engine. A two-lane build needs one fetch entry a lane.
     - broadcast run with two lanes
     - open for two lanes
   * - R3-6
     - The coalescer picks its leader a cycle ahead from lanes already past their spacing, so a lane's first free cycle goes to its own mask or A read when one is offered, and a ready B beat waited up to 234 cycles in the workload and 436 in the tiles run.
     - low
     - None yet. The lane's B FIFO covers the wait in every run. Choosing the leader from lanes free in the next cycle would bound it.
     - longest wait of a ready B beat, bounded
     - open
   * - R3-7
     - A lane inside its spacing does not share a beat, so a B row that many lanes need is read several times (736 reads of the broadcast run's shared row, 406 with the earlier spacing).
     - low
     - Accepted: the channel has room, and the design specification says so under Memory bandwidth.
     - broadcast run
     - closed (design specification, Memory bandwidth)
   * - R3-8
     - A flit of a lane without an open beat can take the work stage while a straddle or length step of the flit in work uses the last free beat (blocked up to 21 cycles). It always ends through a time-out or a full beat.
     - low
     - None yet: the blocking ends, and results are right. The pick would count a flit with a step still to do as taking a beat.
     - work-stage blocking, counted in simulation
     - open

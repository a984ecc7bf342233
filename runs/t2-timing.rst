t2: top placed timing closure
=============================

Run t1 left the placed top at -610.9 ps after the cell cuts (TNS -32.3 ns).
The worst path was a lane loader's credit counter, written as one sum of a
spend and a return, which synthesis mapped to FAx1 cells. FAx1 has no larger
size, so one drove 22 fF with a 1,065 ps slew. Next came the AXI inputs,
which ran through wide logic after their 560 ps budget (``axi_awready`` to
``u_writer.w_valid`` at -294 ps), arbitration paths across the spine, and
the ring station's register read inside the one-cycle crossing bound.

The fixes, in the order of the runs:

* credit counters step by one, and the chunk-size test subtracts only the
  low nine bits;
* AR and AW/W register slices at the pins, a B register, and an R channel
  whose next state is worked out both ways so that ``axi_rvalid`` only
  selects;
* loader offers and grants registered at the spine centre;
* the ring station copies a request into core registers first, so the
  crossing is register to register (+637 ps);
* placement caps the hub density at 0.85 and repairs again after
  legalization, which had moved cells up to 130 um and undone repair
  (run 6: -229 ps after repair, -508 ps after legalization).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - synthesized cells
   * - start
     - 
     - -610.9
     - -32.32
     - 47,296
   * - 1
     - counters, AXI slices
     - -558.4
     - -29.92
     - 47,541
   * - 2
     - R channel, ring station
     - -503.0
     - -177.80
     - 47,420
   * - 6
     - registered offers and takes, chunk setup
     - -507.7
     - -518.42
     - 47,222
   * - 7
     - density cap, second repair
     - -33.1
     - -0.27
     - 47,222
   * - 11
     - repair priced for area per period, reachable ends closed
     - 0.0
     - 0.0
     - 47,222

Two tries were reverted: a placement region for the AXI slices (-123.0 ps)
and a head-and-skid write slice (-162.4 ps). The same netlist placed the same
way twice, but small netlist changes moved the worst slack by 100 to 300 ps.

The tightest endpoints left are ``axi_rvalid`` into the read queue pointer
(+11.0 ps), the coalescer's leader into ``issue_lanes`` (+13.1 ps),
``axi_rready`` (+13.2 ps) and the ``axi_wdata`` outputs (+9.5 ps). The
workload figure fell from 7.514 to 7.478 merge steps a cycle, because loader
reads issue one cycle later.

Not checked: hold (-4.5 ps from ``scan_in`` into the write slice before any
repair), the clock trees, and the global route after these changes.

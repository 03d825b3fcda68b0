First routed layout at full size
================================

We took the full-size block through clock trees, global route, detailed
route and an ECO on the routed database, on pinned cores with 8 threads. Each
step was judged at the stage before it: the clock trees at ``cts``, routing at
global route, and detailed routing started only with no real overflow and
setup within a few ps.

Clock trees
-----------

- The stock tree of RVT buffers had 640 to 700 ps of insertion delay and 15 to
  20 levels for the 77,200 registers of ``clk``. SLVT buffers with a slew aim
  of 50 ps at the slow corner brought it to 440 ps in 12 levels (trial runs of
  the tree alone; LVT buffers gave 500 ps).
- ``axi_clk`` has 150 registers, so its tree was 145 to 265 ps long against
  ``clk``'s 440 to 640. Every path between the two clocks then missed setup by
  up to 260 ps. The tree builder's option to wait for another tree changed
  nothing, so the clock tree stage now puts a line of buffers at
  ``axi_clk``'s root until its mean arrival is within 10 ps of ``clk``'s
  (7 to 9 buffers).

Routing
-------

- The first detailed route left 995 spacing faults, all on M4 at the pin edge
  of the register-file macros in the inner west column, which stood 32.67 um
  from the outer column. The outer column's identical macros had none. With the
  inner column a whole number of 2.16 um steps from the outer one, detailed
  routing ends with no fault.
- Global route has 2 to 9 gcell edges over the adjusted capacity, each with
  free tracks, so no real overflow. Detailed routing took 80 s.

Estimates and extraction
------------------------

Two changes of the estimates were judged at placement and after routing:

- Giving the layout tool the extraction rules for its estimates took placed
  clk timing from -63.9 to -22.8 ps (TNS from -77.8 ns to -0.14 ns).
- Dropping the M5 pricing of clock wires, which the extraction rules now
  cover, took the tree's estimated insertion from 425 to 356 ps.

Our own routed reports first ran ``extract_parasitics`` and timed at once.
The layout tool takes extracted wires into timing only through a SPEF that is
written and read back, which its log says and which we read late, so those
reports timed the routed layout with no wires at all. They showed the
``clk`` tree at 180 to 350 ps, port registers up to 65 ps after the mean
arrival, and hold misses at the ports of up to -98 ps, and the ECO stage
briefly answered them with 63 hold buffers. None of that was real: timed on
the extracted wires, the same trees arrive within 25 ps of each other and no
port path misses hold. The reports and the ECO stage now write the SPEF and
read it back, and the constraints after it, as sign-off does. The figures of
the three routed runs in the table below come from the wire-less reports and
are kept only as the record of that error.

.. list-table::
   :header-rows: 1

   * - Run
     - placed clk WNS
     - clk tree latency (estimate)
     - routed setup clk / axi_clk (no wires)
     - routed hold clk / axi_clk (no wires)
   * - clock wires on M5
     - -63.9 ps
     - 426 to 450 ps
     - +31.4 / +286.4 ps
     - -28.3 / -97.6 ps
   * - extraction rules in the estimates
     - -22.8 ps
     - 425 to 449 ps
     - +25.3 / +290.9 ps
     - -11.4 / -39.1 ps
   * - and no M5 pricing of clock wires
     - -22.8 ps
     - 356 to 376 ps
     - +17.0 / +276.8 ps
     - -52.4 / -28.9 ps

ECO on the routed database
--------------------------

A first ECO script repaired with the OpenROAD commands of an incremental
route and saw different slack from our reports. The ECO stage now calls the
layout tool's own routed repair from the tools folder, which evens out the
routed clock trees (clk skew from 41.5 to 36.7 ps by its count, over all ways
and derates) and repairs on its own extraction in rounds (setup from -12.1 to
+0.4 ps, hold +16.3 ps). A second session then times the layout as sign-off
does, moves any port register more than 20 ps from its clock's mean to a
nearby leaf, and buffers any end that still misses hold; on the final layout
it found neither.

Final layout
------------

``make final`` on the RTL of ``9c1da34`` with the flow of this record's
commit, timed at the slow corner on extracted wires read back from SPEF
(``build/reports/final_timing.txt`` and ``final_clocks.txt``)::

  clock        WNS ps       TNS ps  failing   hold WNS     hold TNS  failing
  clk             0.1          0.0        0       26.4          0.0        0
  axi_clk       159.0          0.0        0       16.3          0.0        0

  clock       pins    min ps   mean ps    max ps spread ps port regs    port off ps
  clk        77193     346.0     356.0     370.7      24.8      1197           +9.9
  axi_clk      150     350.4     353.2     359.0       8.6       103           -2.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed clk WNS / TNS
     - -22.8 ps / -140.6 ps, 22 failing ends
   * - clock tree stage clk WNS, hold
     - -8.1 ps, +20.3 ps (estimates)
   * - global route clk WNS, overflow
     - -1.0 ps; 5 gcell edges over the adjusted capacity, each with free tracks
   * - router faults, antenna faults
     - 0, 0
   * - symbol ports at the ECO budgets, setup in / out
     - +23.6 / +65.7 ps
   * - SLVT share of the final DEF
     - 20.8% (119,632 of 575,989 cells)
   * - ``axi_clk`` delay line
     - 7 buffers; mean arrival 353.2 ps against ``clk``'s 356.0 ps
   * - wall time, floorplan to final
     - 13 minutes on 8 cores

Only the slow corner is timed here, by the project's own reports. The fast
corner and the shift mode are left to sign-off's timing group, which was
started on this layout but not finished in this session (about 20 minutes a
mode and corner after a 9-minute extraction, at this size). The whole
sign-off run was not made.

Sign-off's layout group was run on the final layout of the wire-less hold step
(with its 63 hold buffers), ``--only placement,macros,grid,routing,antenna``
on 2 cores::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 443 s
  PASS  grid         7 of 7 items passed, 1301 s

Its macros and routing checks had not finished after 55 minutes and were
stopped, to keep memory for a CI run beside them.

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

Estimates against extraction
----------------------------

The first routed layout balanced its trees on clock wires priced on M5.
Extracted, the ``clk`` tree arrived at 180 to 350 ps instead of 430 ps, the
registers by the west pins 60 to 90 ps after the mean, and hold failed at the
ports. Giving the layout tool the extraction rules for its estimates, and
dropping the M5 pricing of clock wires, brought the estimates nearer, and
placement came out better too. The skew that extraction shows is still evened
out in the ECO stage on the routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - placed clk WNS
     - clk tree latency (estimate)
     - routed setup clk / axi_clk
     - routed hold clk / axi_clk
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

The routed figures of these three runs were read with the port delays of
the placed estimates, before the report read the constraints again after
extraction, so their hold misses at the ports are overstated.

ECO on the routed database
--------------------------

A first ECO script repaired on extracted wires with the OpenROAD commands of
an incremental route, and saw none of the hold misses: its parasitics were
estimates again once the incremental route began. The ECO stage now calls the
layout tool's own routed repair from the tools folder, after evening out the
routed clock trees to 25 ps of skew and reading the constraints again.

The ECO's own repair judged the layout on a quicker extraction and with the
port delays it had read before, and left 30 ends failing hold at the ports
(sym_out_ready and rst_n on ``clk``, the AXI write data and a scan input on
``axi_clk``) when timed as sign-off times them. So the ECO stage ends with a
session of its own that extracts afresh, reads the constraints after the
extraction, and puts delay buffers before every data or scan input that still
misses hold: 63 buffers before 34 ends in the first round, none in the second.

Final layout
------------

``make final`` on the RTL of ``9c1da34`` with the flow of ``d2f0d49``, timed
at the slow corner on extracted wires (``build/reports/final_timing.txt``)::

  clock        WNS ps       TNS ps  failing   hold WNS     hold TNS  failing
  clk            17.5          0.0        0        8.3          0.0        0
  axi_clk       221.1          0.0        0        8.4          0.0        0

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
     - +60.0 / +112.7 ps
   * - SLVT share of the final DEF
     - 20.8% (119,632 of 576,052 cells)
   * - utilization at the floorplan
     - 60.94%
   * - wall time, floorplan to final
     - 13 minutes on 8 cores

What these figures do not cover: only the slow corner is timed here, with the
project's own reports, and the registers by the pins still arrive up to about
65 ps after the mean clock arrival, which sign-off's clock check allows only
to 30 ps. The whole sign-off run is recorded in ``whole_signoff_attempt``.

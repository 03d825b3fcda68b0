Placement of the full RTL
=========================

We ran ``make place check-floorplan`` on four RTL states with every unit
written (``4fbdf300``, ``85692c4d``, ``0bc23505`` and ``d9ee4bd7``, see
``first_synthesis.rst``), with the flow settings of ``flow/settings.mk``. Each run took under five minutes from
synthesis to the reports. A second placement of the same netlist gave a DEF
with the same sha256, so runs repeat.

Floorplan
---------

The floorplan script derives every size from the netlist and the settings:

- The core holds the cells of the swapped netlist (scan flops counted) and the
  6,782 um2 of SRAM at 61%. The die is the core plus 1.08 um on each side, and
  its width is 1.4 times its height.
- Each engine's eight SRAMs split into an outer and an inner column of equal
  height, tallest first. The columns stand 18 um apart, so the outer column's
  pins face rows of about 16 um, which still get taps. Macros start on
  multiples of 2.16 um, which puts their M4 pins on the M4 tracks.
- The east columns and the output FIFO start 12 um above the core's bottom
  edge, so the east third of the south edge stays free for the ECO.
- The 512 bus bits stand two M5 tracks (0.096 um) apart, a band of 49 um in
  the middle of the north and south edges, well inside the middle third.
  Each bus stage is fenced in a band 8 um deep and 4 um wider than the pins.
- West and east pins are on M6, four tracks apart, so they cross the SRAM
  columns above the macros' M4 obstructions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4fbdf300``
     - ``85692c4d``
     - ``0bc23505``
     - ``d9ee4bd7``
   * - cells after synthesis
     - 486,759
     - 517,171
     - 526,008
     - 528,284
   * - die (um)
     - 427.518 x 305.370
     - 436.968 x 312.120
     - 444.528 x 317.520
     - 443.772 x 316.980
   * - utilization at the floorplan
     - 60.96%
     - 60.93%
     - 61.0%
     - 60.95%
   * - utilization after placement
     - 64%
     - 63%
     - 63%
     - 63%
   * - global placement overflow
     - 0.099
     - 0.098
     - 0.099
     - 0.100
   * - clk setup at SS: WNS, TNS, failing ends
     - -486.6 ps, -9,539,084 ps, 38,374
     - -425.9 ps, -4,738,609 ps, 33,879
     - -439.9 ps, -5,693,739 ps, 38,568
     - -478.4 ps, -5,617,649 ps, 39,342
   * - axi_clk setup at SS: WNS
     - +165.7 ps
     - +132.3 ps
     - +167.0 ps
     - +166.3 ps
   * - hold before the tree: clk, axi_clk
     - -5.1 ps, +11.5 ps
     - -5.0 ps, +13.4 ps
     - -4.9 ps, +8.4 ps
     - -4.9 ps, +12.3 ps
   * - symbol inputs at 320 ps: setup
     - -26.9 ps
     - +13.5 ps
     - +20.2 ps
     - +8.3 ps
   * - symbol outputs at 347 ps: setup
     - +92.3 ps
     - +89.4 ps
     - +92.3 ps
     - +75.1 ps
   * - scan chains (clk, axi_clk)
     - 15 of 4,571 or 4,572, 1 of 150
     - 15 of 4,767 or 4,768, 1 of 150
     - 15 of 5,177, 1 of 150
     - 15 of 5,102 or 5,103, 1 of 150
   * - floorplan check
     - 0 failed
     - 0 failed
     - 0 failed
     - 0 failed

The worst clk paths of state ``4fbdf300`` ran from the engine's slot counter
into the operand registers of the correlation multipliers::

  clk -486.6 gen_engine[1].u_engine/frame[2]$_SDFF_PP0_ -> gen_engine[1].u_engine/g_bmul[0].u_b_ii.low_q[24]$_DFF_P_
  clk -483.0 gen_engine[1].u_engine/frame[2]$_SDFF_PP0_ -> gen_engine[1].u_engine/g_bmul[0].u_b_ii.high_q[19]$_DFF_P_

In state ``0bc23505`` the worst path runs from the tap registers of the
register file in the west half to the primer's multiplier in engine 3, in the
south-east quadrant. About 370 ps of it is the crossing of the die and 575 ps
the multiplier's first stage::

  clk -439.9 u_regfile/taps_c[105]$_SDFFE_PP0P_ -> gen_engine[3].u_engine/u_primer/u_error_even.u_ii.low_q[20]$_DFF_P_

A copy of the taps registered in each engine would take the crossing off
this path. In state ``d9ee4bd7`` the worst paths lie inside the primer, from
its phase counter into the first stage of its error multipliers::

  clk -478.4 gen_engine[3].u_engine/u_primer/error_phase[7]$_SDFF_PP0_ -> gen_engine[3].u_engine/u_primer/u_error_even.u_ii.high_q[16]$_DFF_P_

The other misses follow synthesis' estimate, so the RTL sets them, not the
placement. The bus stages met timing with room: stage 1 to stage 2 across the
die had +99 ps, the bus inputs +296 ps and the bus outputs +162 ps.

The picture in ``doc/images/placement.png`` shows the four engines in the
quadrants of the plan, each beside its SRAM columns, and the bus stages in
their fences under the north pins and over the south pins.

A global route of the ``0bc23505`` placement on M2 to M7, with the usual
quarter of each layer's tracks held back, took 19 s. It left 380 gcell edges
over that reduced capacity by 381 tracks in all, and every one of them still
had free tracks. The setup WNS after it read -429.4 ps.

Unchecked
---------

- No clock tree, so hold and the port budgets, which count from the mean clock
  arrival, are not final.
- Detailed routing and IR drop were not run.
- The axi_clk chain holds 150 flops against about 4,770 in each clk chain.
  The 10% balance can hold only among the chains of one clock.

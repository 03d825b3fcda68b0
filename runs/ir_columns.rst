SRAM column grid and port buffers
=================================

Sign-off of the ``hold_margin_10`` layout left two misses that only a new
layout could close. The static drop reached 6.31% on VDD and 6.59% on VSS at
the SRAMs (run ``group_signoff``), and 53 ports met logic with no buffer
between (``electrical``, item ``port_buffers``). This run builds the grid
and the placement again for both, on the frozen RTL ``9c1da34``.

Grid
----

Each 64-word SRAM drew about 6 mW through thin M4 bars that one M6 strap and
two M7 stripes of the core grid collected. We ranked grid variants with the
layout tool's own drop analysis (``make ir-rank``, ``GRID_SCRIPT`` set to
each variant), on the ``hold_margin_10`` database with its grid torn up and
built again. Cells switch at one activity (0.03), and each SRAM draws its
Liberty power plus the specification's estimate (284 mW for the 34). The
estimate reads the old grid 4% worse than sign-off did, so it only ranks.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built in ``hold_margin_10``
     - 6.56%
     - 6.81%
   * - M5 every 1.08 um and M6 every 1.35 um over each SRAM, joined to M7
     - 3.91%
     - 3.50%
   * - the same, and an M7 pair every 2.7 um over each SRAM column
     - 2.61%
     - 1.93%
   * - the same, with short straps at rail ends beside the macros
     - 1.70%
     - 1.60%
   * - without the SRAMs' M6
     - 2.88%
     - 2.95%
   * - SRAMs' M6 every 2.7 um
     - 2.24%
     - 1.74%
   * - SRAMs' M5 every 2.16 um, no SRAMs' M6
     - 3.90%
     - 4.11%

With the column stripes in place, the worst VDD point moved to a row end
beside the input FIFO's register file, where two clock leaf buffers sat
4 um from the nearest strap on a rail that runs on past its last strap
(14.8 mV on that rail alone). The layout tool can feed such rail ends with
short straps of its own, and its hook now asks for them. An M7 pair every
2.16 um is below the layer's minimum pitch for the pair (2.368 um), and
M7 takes no wider stripe than 0.544 um.

The column stripes are found from the placed macros and run the whole core
height, so the top level's M8 straps land on them like on the others. The
first route of this grid left 294 cut spacing faults on V6, where a column
stripe crosses a macro's halo and the core and macro grids each put a via
array on it, 7 nm apart. The grid stage now removes the smaller array of
such a pair (98 arrays); the next route had no fault.

First column grid at sign-off
-----------------------------

The layout with pairs every 2.7 um (840 feed points a net) went through
sign-off's power and drop checks (``--only power,ir``, ``-j 4``, 56 min):

.. code-block:: text

   PASS  power        4 of 4 items passed, 2370 s
   OPEN  ir           1 of 2 items passed, 3347 s
           fail drop/VDD: 2.036 % (at most 2), 12.8 mV at gen_engine[3].u_engine/g_wbuf[1].u_wbuf.u_macro (409.129, 124.08)
   figures: power_mw=494.81

VSS passed. The estimate had read 1.70% here. With the sign-off's own
instance powers (``make ir-rank INSTANCE_POWER=...``) the layout tool's
solver still read the worst SRAM at 9.9 mV where the sign-off read 12.8 mV,
so the variants were compared next in the open layout tool's solver, which
sign-off uses, on DEFs written by the layout tool, with those powers and the
layer resistances of our extraction rules (scripts outside the repository):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
   * - first column grid (sign-off: 2.036%)
     - 2.06%
   * - column pairs every 2.4 um
     - 1.87%

Column pairs 0.8 um wide do not fit the pitch, and SRAM M6 straps every
1.08 um were not measured (the run was stopped when memory ran out beside
the sign-off runs). Pairs every 2.4 um no longer fall on the core pitch of
10.8 um; the grid tool drops the column stripes that would overlap a stripe
of the other net, and the DEF shows no VDD stripe nearer than 0.64 um to a
VSS stripe. The final grid has 870 feed points a net (commit ``21cb9f5``).

Port buffers
------------

After global placement and ahead of repair, every signal port that does not
meet a lone buffer or inverter gets one (641 ports, the 512 bus inputs
among them). scan_en is buffered too, with its case analysis and the clock
gates' hold released for that step. The stage stops if a port is left bare.

The first final layout missed clk setup by 4.0 ps at one SRAM input of
engine 3, where the hold ECO had put two buffers that cost 103 ps at SS.
Each hold buffer is now checked against setup at the slow corner and taken
out again if setup would fall below the margin (one end, commit
``2462075``).

Flow
----

Flow of commit ``d8e793c`` on RTL ``9c1da34`` (the first column grid: the
same flow with pairs every 2.7 um), 8 threads on 8 pinned cores, 10 minutes
from the floorplan to the final reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hold_margin_10``
     - pairs every 2.7 um
     - pairs every 2.4 um (final)
   * - ``clk`` setup at SS; hold at both corners
     - +1.7; +10.1 ps
     - +0.2; +10.0 ps
     - +0.3; +10.0 ps
   * - ``axi_clk`` setup; hold at both corners
     - +107.8; +10.1 ps
     - +77.4; +10.1 ps
     - +159.8; +10.9 ps
   * - shift mode hold, both corners
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - symbol ports at the ECO budgets, setup in / out
     - +10.7 / +73.5 ps
     - +27.0 / +46.1 ps
     - +18.0 / +52.6 ps
   * - clock insertion at SS, ``clk`` / ``axi_clk``
     - 369 to 391 / 395 to 398 ps
     - 373 to 395 / 389 to 395 ps
     - 353 to 388 / 361 to 367 ps
   * - port registers from their clock's mean (worst)
     - -10.1 / -1.4 ps
     - +5.4 / +3.0 ps
     - +14.5 / -3.8 ps
   * - hold buffers of the ECO, func / shift
     - 793 / 9
     - 998 / 8
     - 983 / 4
   * - SLVT share of the final cells
     - 19.9%
     - 20.4%
     - 20.1%
   * - gcells over capacity after global route
     - not recorded
     - 41
     - 67
   * - router faults, antennas
     - 0, 0
     - 0, 0
     - 0, 0

The gcells over capacity, each by one track, lie beside the SRAM columns
(engine 1's register files in the south-west, engine 3's gain table in the
east, the input FIFO at the west pins) and at the register file in the
middle, where the SRAMs' M6 straps take horizontal tracks. The detailed
route converged without a fault both times. The route check of CI passes
on the final layout, and ``doc/images/layout.png`` is its picture.

Sign-off of the final layout
----------------------------

Groups run with ``signoff run --only``, each in a folder of its own, side
by side on pinned cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  bench        15 of 15 items passed, 105 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 291 s
   PASS  grid         7 of 7 items passed, 439 s
   PASS  power        4 of 4 items passed, 2419 s
   FAIL  ir           2 of 3 items passed, 3407 s
           fail pending/*: nothing fails under the pending row muleta_dpd:ir:*: remove the row
           note: static, with ideal supplies: VDD at the 870 points of power.sources; VSS at the 870 points of power.sources
   figures: power_mw=492.56
   PASS  drc          3 of 3 items passed, 3656 s
           note: the deck ran on 304 of the die's 1518 windows; --seed draws others

Both rails now hold the 2%: the drop analysis gives 1.86% on each (11.7 mV,
at engine 3's second window buffer on VDD and engine 2's on VSS), against
6.31% and 6.59% before; the average drop is 1.8 mV. The only failing item
asked for the pending row of the drop to go, and it went.

The timing group (``--only timing``, ``-j 4``):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 6530 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: s_axil_wdata[19], s_axil_wdata[4], s_axil_wdata[8], s_axil_wdata[9]
   PASS  parasitics   3 of 3 items passed, 6546 s
   FAIL  slack        34 of 36 items passed, 6556 s
           fail hold/func/FF: -0.003415 ns (at least 0), gen_engine[3].u_engine/u_response/u_w_ii.low_q[2]$_DFF_P_/QN to u_loader/overlap_word[7][22]$_DFFE_PP_/SI; 9 of 156382 endpoints miss, by 0.01915 ns in all
           fail hold/shift/FF: -0.003415 ns (at least 0), (the same ends)
   PASS  corners      11 of 11 items passed, 6557 s

The others: macros (15 items), LVS (684 s), structure, equiv and crossings
pass. Ports without a buffer went from 53 to 4; placement leaves none, so a
later stage puts logic between these four AXI data inputs and their
buffers, which is not traced yet. Hold at FF misses by 3.4 ps on 9 scan
inputs of the loader fed from engine 3, where the flow's two-corner session
read +10.0 ps; sign-off times one corner a session on an extraction of its
own. Both stand in ``signoff/pending``. Worst ends of the sessions'
reports: setup +4.2 ps at SS, slew 311.5 ps at SS (limit 320 ps), hold
+30.4 / +17.4 / -3.4 ps at SS / TT / FF.

Not run to the end on this layout: the routing check (stopped after 2 h,
with the timing group's clocks, sdc, constrained and exceptions checks, to
leave the machine to the CI run), gate-level simulation and the rtl check.
The layout before this one (pairs every 2.7 um) passed drc and the layout
group's placement and grid in the same way.

Mutant 14
---------

The mutant check keeps a survivor that inverts the test enable of the
drain's clock gate, so the gate never closes in the functional mode and
nothing at the ports changes. A bench check was written that counts the
edges of the eight gated clocks once the bypass run has ended idle, from
``H0 + 5`` on, and fails if any gate ticks in 64 cycles. It passed on the
RTL and failed on a copy with the mutant (``u_cg_drain ticked 64 times in
64 idle cycles``). It cannot stay in the bench: the design check forbids a
bench that reaches inside the design (``fail bench/inside: 8 places where
the bench reaches inside the design``), and the mutant runs simulate a
flattened design in which the gate instances are gone. It was not
committed, and the miss stays in ``signoff/pending``.

The function group on the committed tree (``--only
lock,design,bench,coverage,mutants``, ``-j 1``, 60 min) gave design and
bench pass, coverage 99.2% of lines and 99.3% of branches, and mutants 25 of
30 over all modules with the control bar met at 70%.

A buffer tree for scan_en, and repair at the ECO's port budgets
===============================================================

Sign-off of the layout of ``fast_corner_hold`` (run ``first_whole_signoff``)
found 132 pins over Liberty's 320 ps slew at SS, 86 at TT and 46 at FF, which
the flow's own limit reports did not show.

Cause
-----

A timer session on that final layout, with the functional constraints and
the extracted SPEF, listed no slew violator with ``scan_en`` held at 0 by
case analysis, and 142 at SS (86 at TT) once the case analysis on
``scan_en`` was taken off. So every violator lay on ``scan_en``'s net: the
scan enable pins of the engines' registers and the buffers that repair had
put on that net for fanout and capacitance (the 13 "repair buffers" at TT of
``first_whole_signoff``; the worst, ``load_slew90415``, at 567 ps at SS).
The flow's stages read the functional constraints, which hold ``scan_en`` at
0, and the timer gives a net held constant no slew, so repair left its long
wires alone. Sign-off judges the limits on every net.

Fix
---

- Repair at placement and the routed limits repair run with ``scan_en``'s
  case analysis released, and read the constraints again after
  (``repair_design_test_free`` in ``flow/open.tcl``). At placement this
  found 42 slew violations and inserted 237 buffers in 221 nets.
- The hold ECO now repairs slew and capacitance at both corners on the
  routed wires in each round before it adds hold buffers (12 cells in the
  functional session's first round, none later).
- The limit reports of every stage judge ``scan_en`` released.
- A hold buffer ahead of a scan input that hangs on a held bus wire lifts
  the hold on that wire for the insertion (the first run of this flow
  stopped on it with RSZ-3017).

With the tree in place, the symbol inputs missed the ECO's 320 ps budget by
8.9 ps on the routed layout (the path from ``sym_out_ready`` through four
repeaters to the output slice), since no stage repaired against that budget.
The stages that repair timing now read the ECO's symbol budgets, 320 ps in
and 347 ps out (``flow/eco_budgets.tcl``); the base mode's reports and
sign-off keep 267 ps.

Results
-------

Flow of commit ``d3ced21`` on the frozen RTL ``9c1da34``, 8 threads on cores
0 to 7, floorplan to GDS in about 35 minutes with the reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fast_corner_hold``
     - this run
   * - slew violators with ``scan_en`` released, SS / TT / FF (own timer session)
     - 142 / 86 / not run
     - 0 / 0 / 0
   * - ``clk`` setup at SS; hold at SS and at both corners
     - +0.1; +27.1 / +3.0 ps
     - +1.7; +29.7 / +3.0 ps
   * - ``axi_clk`` setup; hold at both corners
     - +149.3; +3.2 ps
     - +108.1; +3.3 ps
   * - shift mode hold, both corners
     - +2.8 ps
     - +3.0 ps
   * - symbol ports at the ECO budgets, setup in / out
     - +25.0 / +57.0 ps
     - +10.4 / +73.4 ps
   * - clock insertion at SS, ``clk`` / ``axi_clk``
     - 346 to 371 / 350 to 359 ps
     - 369 to 391 / 394 to 398 ps
   * - port registers from their clock's mean (worst)
     - +10.4 / -2.8 ps
     - -9.9 / -1.4 ps
   * - hold buffers of the ECO, func / shift
     - 345 / 4
     - 182 / 9
   * - design area
     - 90,087 um2
     - 90,090 um2
   * - SLVT share of the final cells
     - 20.8%
     - 19.9%
   * - router faults, antennas
     - 0, 0
     - 0, 0

The utilization of the frozen core stays at 60.94%, and all 77,309 scan flops
stay on the 16 chains (floorplan check of the final DEF). The layout picture
in ``doc/images/layout.png`` is this run's.

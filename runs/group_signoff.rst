Sign-off by groups on the layout with the scan_en tree
======================================================

The whole sign-off run does not finish on this machine at 540,000 cells (run
``first_whole_signoff``), so the final layout of run ``scan_enable_tree``
(flow of ``d3ced21``, RTL ``9c1da34``) was signed off group by group with
``signoff run --only``, each group in a folder of its own, three or four
side by side on pinned cores:

- ``--only timing`` (``-j 5``, cores 0 to 4): one session of about 16
  minutes per mode and corner, 1 h 50 min to the slack verdict;
- ``--only routing,macros,antenna,goals`` (``-j 4``): 71 min;
- ``--only power,ir`` (``-j 4``): 56 min, of which the workload's
  simulation of the final netlist took about 25;
- ``--only lock,design,bench,placement,grid,goals`` (``-j 2``);
- ``--only drc`` (``-j 3``);
- ``--only equiv,rtl,structure,crossings`` (``-j 3``).

Coverage and mutants judge the RTL, which is unchanged since
``first_whole_signoff``; gate-level simulation and LVS were not run again on
this layout (both passed on the layout of ``fast_corner_hold``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict on the ``scan_enable_tree`` layout
   * - lock, design, bench, placement, grid, macros (15 items), routing
       (5 items), structure, equiv, crossings, corners, parasitics, power
     - pass
   * - antenna
     - N/A: the kit has no antenna rules
   * - electrical
     - open, 12 of 13 items: slew, capacitance and fanout pass at SS, TT
       and FF in both modes (worst slew 319.1 ps at SS against 320 ps); 53
       ports meet logic with no buffer between (``port_buffers``): the AXI
       address inputs, ``axi_rst_n`` and 48 more
   * - slack
     - fail, 34 of 36 items: hold at FF in both modes, -3.0 ps on 29 ends
       from the AXI slave's request registers into the register file
       (``u_axil_slave/request_wdata[18]`` to ``u_regfile/table_wdata[50]``);
       every other item passes
   * - ir
     - fail: 6.31% on VDD and 6.59% on VSS against 2%, at SRAM macros
   * - goals
     - fail on the utilisation goal (62.952% against 61%), the die goals
       pass; the goal was ours and misstated the outline rule, see below
   * - drc
     - pass on 304 of the die's 1,518 windows (152,138 markers in 14 rules
       that stock blocks break too are not judged)
   * - rtl
     - not measured: the kernel killed the group's process when the machine
       ran out of memory (about 30 minutes in, with four runs side by side
       and grid experiments beside them); run again on the next layout, see
       ``hold_margin_10``
   * - clocks, sdc, constrained, exceptions
     - not measured: stopped unfinished after 2 h 15 min in their session,
       once the next layout's timing group had passed slack

Slack of the functional mode at sign-off (worst end of each session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +5.4 ps
     - +30.2 ps
   * - TT
     - +114.5 ps
     - +11.9 ps
   * - FF
     - +164.8 ps
     - -3.0 ps

The shift mode met setup by more than 4.1 ns and hold by +22.9 ps at SS and
+11.7 ps at TT, and missed it at FF on the same 29 ends (-3.0 ps).

Power on the workload at SS (``test=workload``, 23.5 us of the final
netlist): 491.5 mW in all, of which 250.8 mW in the 34 SRAM macros (their
Liberty and the locked estimates), 107.9 mW sequential, 91.4 mW
combinational, 41.4 mW in the clock trees, and 13.3 mW leakage.

Lines of the group runs:

.. code-block:: text

   PASS  macros       15 of 15 items passed, 1365 s
   PASS  routing      5 of 5 items passed, 4269 s
   PASS  power        4 of 4 items passed, 2431 s
   FAIL  ir           0 of 2 items passed, 3351 s
           fail drop/VDD: 6.3084 % (at most 2), 39.7 mV at gen_engine[3].u_engine/g_wbuf[1].u_wbuf.u_macro (409.129, 124.08)
           fail drop/VSS: 6.5862 % (at most 2), 41.5 mV at gen_engine[0].u_engine/g_wbuf[2].u_wbuf.u_macro (8.395, 242.496)
   PASS  placement    4 of 4 items passed, 287 s
   PASS  grid         7 of 7 items passed, 441 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail utilisation_pct: 62.952 (at most 61)
   PASS  structure    7 of 7 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  crossings    4 of 4 items passed, 658 s
   PASS  drc          3 of 3 items passed, 3872 s
   OPEN  electrical   12 of 13 items passed, 6570 s
           fail port_buffers: 53 ports meet logic with no buffer or pad between: axi_rst_n, s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2], s_axil_araddr[3] and 48 more
   PASS  parasitics   3 of 3 items passed, 6597 s
   FAIL  slack        34 of 36 items passed, 6608 s
           fail hold/func/FF: -0.002951 ns (at least 0), u_axil_slave/request_wdata[18]$_DFFE_PP_/QN to u_regfile/table_wdata[50]$_DFFE_PP_/D; 29 of 156382 endpoints miss, by 0.02726 ns in all
           fail hold/shift/FF: -0.002951 ns (at least 0), u_axil_slave/request_wdata[18]$_DFFE_PP_/QN to u_regfile/table_wdata[50]$_DFFE_PP_/D; 29 of 233699 endpoints miss, by 0.02689 ns in all
   PASS  corners      11 of 11 items passed, 6609 s

What followed
-------------

- Hold at FF: the flow's two-corner session had read +3.0 ps on the same
  ends. The hold ECO now aims at 10 ps (commit ``c884cae``); see run
  ``hold_margin_10``.
- Utilisation: the 61% of the outline rule belongs to the frozen
  synthesized netlist at the floorplan (60.94% by the floorplan check). The
  goal was replaced by the die's width, height and area (commit
  ``35827f2``), which pass.
- Port buffers: no stage of the flow puts a buffer on the ports; the
  buffers of the ports that pass come from repair (not checked port by
  port). A buffer on a symbol input costs about 15 ps at
  SS, more than the +10.4 ps left at the ECO's input budget, so the fix
  belongs in placement, ahead of repair, and needs a new layout. Open in
  ``signoff/pending``.

Static IR drop
--------------

The drop is low over the logic (2.45 mV on average, 0.39%) and peaks at the
SRAMs: the macros draw 250.8 mW, half of the block's power, through their
thin M4 supply bars, and each 64-word SRAM hangs on one M6 strap and two M7
stripes of the core grid. The layout tool's own drop analysis
(``analyze_power_grid``) was run on the final database with the sign-off
run's instance powers, layer resistances and feed points, after the grid was
built again with other settings. With the committed grid it gives the same
6.31% as sign-off. These are not sign-off figures; they only rank the
changes (worst VDD drop at an SRAM and at a standard cell):

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAM
     - cells
   * - as built: M5 over SRAMs 0.12 um every 2.16 um, M6 every 5.4 um, M7
       every 10.8 um
     - 6.31%
     - 2.52%
   * - M5 over SRAMs every 1.08 / 0.54 um
     - 5.87% / 5.58%
     - 2.53% / 2.51%
   * - M5 over SRAMs 0.216 um wide
     - 5.76%
     - 2.51%
   * - M6 every 2.7 um
     - 4.30%
     - 2.22%
   * - M6 every 2.7 um, M5 over SRAMs 0.216 um
     - 3.91%
     - 2.21%
   * - the same, M6 every 1.8 um
     - 3.20%
     - 2.08%
   * - M6 every 2.7 um, M7 every 5.4 um, M5 over SRAMs 0.216 um (feed
       points on every M7 stripe)
     - 2.63%
     - 1.88%
   * - the same with M6 every 1.8 um and M5 over SRAMs every 1.08 um
     - 2.10%
     - 1.80%
   * - M6 straps in the SRAMs' own grid every 2.7 um, joined to M7
     - 5.73%
     - 2.16%
   * - the same with M6 every 1.35 um and M5 every 1.08 um over the SRAMs
     - 4.50%
     - 2.16%

The rows that widen the whole core's grid take up to a third of M6 and M7
for supply, where global routing already runs at capacity across the
register file in the die's middle, and none reaches 2% at the SRAMs. M6
straps in the SRAMs' own grid first left the 128-word register files
unconnected (1,034 open M4 bars), because that grid had no via from its M6
up to M7; with one, they cost no routing outside the columns. With them the
largest drops lie in the M6-to-M7 vias under the two M7 stripes that cross
each SRAM, so the next grid also needs M7 stripes over the SRAM columns,
with the top level's feed points on them. Open in ``signoff/pending``.

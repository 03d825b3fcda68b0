First whole sign-off run
========================

We ran ``signoff run signoff/muleta_dpd.toml`` on the final layout of run
``fast_corner_hold`` (flow of ``0e00c91``, RTL ``9c1da34``), first with 12
cores and then with 3, and then single groups with ``--only``, each in a
folder of its own.

Memory
------

The first try, with 12 cores beside a trial of the hold step, was killed by
the kernel after 40 minutes: the sign-off's main process had reached 28.5 GB
and three compilations of the gate-level netlist took 5 to 8 GB each. The
second try ran with 3 cores and nothing else, and the machine was given
24 GB of swap. Its main process held 30 GB from the crossings check on. It
was stopped after 2 hours 55 minutes, with 102 of its 304 DRC windows done,
the slow-corner and shift-mode timing not started, and power, IR drop and
routing waiting. Runs of single groups have small main processes, so the
remaining checks were run that way, side by side.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Run
   * - lock, design, bench, coverage, structure
     - pass (structure after the low AXI address bits were allowed unread)
     - whole, second try
   * - size
     - open: 540,120 cells, buffers and ties aside, against 234,000
     - whole, second try
   * - mutants
     - open: 25 of 30 over all modules (26 needed), 14 of 20 control
     - whole, first try
   * - grid, equiv, LVS, gatesim (22 items), placement
     - pass
     - whole, second try
   * - crossings
     - fail with 4,353 unlisted crossings between ``clk`` and ``axi_clk``,
       then pass once the two were listed as related clocks
     - whole, second try; ``--only crossings``
   * - DRC
     - pass on 304 of the die's 1,518 windows; 154,628 markers in 14 rules
       that stock blocks break too are not judged
     - ``--only drc``
   * - timing, functional mode, FF
     - setup +247.9 ps, hold +10.0 ps; 46 pins over 320 ps slew, all
       ``scan_en`` pins (up to 361 ps)
     - whole, second try
   * - timing, functional mode, TT
     - setup +226.0 ps, hold +22.7 ps; 86 pins over 320 ps slew, 73 of them
       ``scan_en`` pins (up to 365 ps), 13 outputs or inputs of repair
       buffers (up to 355 ps)
     - whole, second try
   * - timing, functional mode, SS
     - setup +3.1 ps (``clk``, inside the first engine's response unit),
       hold +27.0 ps; 132 pins over 320 ps slew, 110 of them ``scan_en``
       pins, the worst a repair buffer's input at 544 ps
     - ``--only timing``
   * - timing, shift mode
     - not measured: the group run was stopped after the functional mode's
       SS session to leave the machine to CI
     - ``--only timing``
   * - routing, macros, outline goals
     - not measured: stopped in the routing check's tiles, for the same
       reason
     - ``--only routing,macros,goals``
   * - power, IR drop
     - not run
     -

Lines of the second whole try and of the single-group runs:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 199 s
           fail cells: 5.4012e+05 cells (at most 2.34e+05), buffers and ties aside; 156000 planned
   PASS  grid         7 of 7 items passed, 1824 s
   PASS  equiv        6 of 6 items passed, 1854 s
   FAIL  crossings    3 of 4 items passed, 2270 s
           note: if axi_clk and clk keep a fixed phase, say so: related_clocks = [["axi_clk", "clk"]]
   PASS  lvs          7 of 7 items passed, 7013 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      22 of 22 items passed, 9055 s
   PASS  placement    4 of 4 items passed, 10456 s
   PASS  crossings    4 of 4 items passed, 844 s
   PASS  drc          3 of 3 items passed, 2588 s
           note: the deck ran on 304 of the die's 1518 windows; --seed draws others

The sign-off's slow-corner setup slack, +3.1 ps, is 3 ps better than the
flow's +0.1 ps on the same layout. The worst FF hold path is the same as in the flow's two-corner report
(``s_axil_wdata[12]`` into the slave's write data), at +10.0 ps against the
flow's +3.2 ps.

Slew
----

The ``scan_en`` pins over the limit sit in the first engine's update
registers (``g_cdv``, ``cd_sum``) and show almost the same slew at FF and TT,
so their net is long and lightly driven. The flow's own limit reports, at
SS with ``scan_en`` held at 0, list no violator at all. For the ``scan_en``
pins the likely cause is that a constant net gets neither a slew nor a
repair in those sessions. Why 13 repair buffers exceed the limit at TT and
not in the flow's SS report is not understood yet. The next layout should
give ``scan_en`` a buffer tree of its own and repair slew with it released,
and compare the flow's slews with the sign-off's at TT.

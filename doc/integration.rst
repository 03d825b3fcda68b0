Integration notes
=================

These notes are for the chip level that places ``muleta_dpd``. The figures
come from the final layout of run ``open_extraction`` unless a line says
otherwise.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 450.198 x 321.570 um, origin at the lower left corner
   * - signal routing
     - M1 to M7 inside the block; M8 and M9 are free for the top level
   * - bus pins
     - ``dac_bus_in[511:0]`` on the north edge and ``dac_bus_out[511:0]`` on
       the south edge, M5, 0.096 um apart in a band at the middle of each edge,
       bit ``i`` in and out at the same x
   * - west pins
     - ``sym_in_*``, ``scan_*``, ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``,
       ``s_axil_*`` on M6, 0.256 um apart, centred on the edge's height
   * - east pins
     - ``sym_out_*`` on M6, centred at a sixth of the height
   * - ECO area
     - the east third of the south edge, 12 um deep, holds no pin and no macro

Power
-----

The block's supply pins are its M7 stripes: VDD and VSS in pairs every
10.8 um, 0.544 um wide, across the whole core height, and denser pairs
every 2.4 um over the four SRAM columns (x from 1.1 to 15.7 um, 35.6 to
52.4 um, 399.7 to 416.4 um and 434.5 to 449.1 um). The top level's mesh is
expected to land on them from M8 straps that run east to west, one pair every
21.6 um: VDD straps at ``y = 5.4 + 21.6 k`` um and VSS straps at
``y = 16.2 + 21.6 k`` um, each with a via array onto every M7 stripe of its
net. Sign-off feeds the block at exactly those landing points (870 for each
net, in ``signoff/muleta_dpd.power.toml``, which ``make power-sources``
writes from the layout). A top level with another strap pitch must rerun the
block's drop analysis with its own points. The block holds the whole static
drop budget of 2% per rail from these points; the top level's mesh is
budgeted separately. On the workload at SS sign-off's static analysis gives
1.86% on VDD and 1.86% on VSS (11.7 mV each; at the 64-word SRAMs of
engines 2 and 3 on run ``ir_columns``) of the block's 493.6 mW, of which
250.8 mW are in the SRAMs (run ``open_extraction``).

Clocks
------

``clk`` (1.5 GHz) and ``axi_clk`` (750 MHz) must arrive at their pins with
their rising edges aligned, as two outputs of one clock generator. Inside the
block ``axi_clk`` is delayed at its root by a line of buffers (7 in the final
layout) so that its registers see it with about the same mean latency as
``clk``'s. At the slow corner, on extracted wires, ``clk`` reaches its 77,193
register and macro clock pins in 368 to 397 ps (mean 378 ps) and ``axi_clk``
its 150 registers in 367 to 376 ps (mean 371 ps). The registers on port paths
lie within 10 ps of their clock's mean.

Hold is repaired in the block with 10 ps of margin at the slow and the fast
corner, in the functional and the shift mode, and a last pass repairs the
functional mode on wires from the open extractor that sign-off runs (run
``open_extraction``). The layout tool's own extractor spreads a long wire's
capacitance where the open one lumps a straight run and its coupling at its
ends, and on the long wires of the gated clock trees the two differed by up
to 17 ps of clock arrival. A top level that times the block flat with
another extractor should expect hold inside the block to move by that
order, and the block's hold margins at FF are 9.5 ps in the functional mode
and 3.5 ps in the shift mode on the open extraction.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers, as the constraints in ``constraints/func.sdc`` give it: 267 ps in
and out on the symbol ports, 300 ps on the bus, 667 ps on the AXI ports
against ``axi_clk``, and 267 ps on ``rst_n`` and the scan ports. The symbol
ports are to move to 320 ps in and 347 ps out for the planned ECO. The
layout's timing repair aims at those budgets, and its reports give the slack
at them beside the functional ones (+34.0 ps in, +55.9 ps out). Every port
meets one buffer or inverter inside the block: the port nets are held
against later repair once their buffers are in.

Resets and test
---------------

Both resets are synchronous and active low. The interface document's reset
table gives each output's behaviour; at power-up the outputs are undefined
until the first reset has acted. ``scan_en`` must be held low in functional
operation. It has a buffer tree of its own inside the block, repaired for
Liberty's slew and capacitance limits with the net switching, so the top level
drives only the port. The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``: 15
on ``clk`` and one of 150 flops on ``axi_clk``, shifted at up to 100 MHz with
both clock ports carrying the scan clock.

Views and what is not delivered yet
-----------------------------------

- ``make views`` writes the LEF abstract, Liberty at the slow and the fast
  corner (each from a session with only that corner loaded, and without the
  driving cell on the inputs), the constraints as read and the SPEF into
  ``build/views/``. The SPEF is the open extraction of the final layout,
  the one that the final reports and sign-off time (see Clocks), and the
  Liberty is written on it. The Liberty gives clock-to-output arcs with the
  clock tree inside (``sym_out_valid``: 538 ps slow, 328 ps fast at the
  smallest load, views of the layout of run ``open_extraction``; the layout
  tool's own extraction gave 536 and 323 ps). These views have not been used
  at a top level yet.
- The block is not signed off. The whole sign-off run does not finish on
  this machine, and the record ``open_extraction`` lists each group's verdict
  on this layout. Every check was started on it. All that apply passed but
  size and the mutant bar, which are open. The timing group's clocks, sdc,
  constrained and exceptions checks ran later in one process a mode (record
  ``timing_audit_by_mode``): clocks and exceptions pass, and sdc and
  constrained pass all but the items that compare the two modes, which
  CI's early sign-off passes with both modes on the placed DEF.

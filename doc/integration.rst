Integration notes
=================

These notes are for the chip level that places ``muleta_dpd``. The figures
come from the final layout of run ``control_fixes`` unless a line says
otherwise. The SRAMs' timing and power rest on Liberty views at 0.7 V and
25 C only, which every corner reads unchanged with a 10% derate on their
arcs, so the figures of analyses that include them are marked as estimates.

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
an estimated 1.856% on VDD and 1.859% on VSS (11.7 mV each, at 64-word SRAMs
of engines 3 and 2) of the block's 493.2 mW, of which 250.8 mW are in the
SRAMs, on the final layout (run ``control_fixes_groups``); the second
revision gives the same figures.

Clocks
------

``clk`` (1.5 GHz) and ``axi_clk`` (750 MHz) must arrive at their pins with
their rising edges aligned, as two outputs of one clock generator, within the
skew below. The register file and the AXI slave exchange data in every cycle
without synchronizers. If ``axi_clk`` arrives later than ``clk``, the paths
into ``clk`` lose setup and the paths into ``axi_clk`` lose hold by the same
amount, and the other way round if it arrives earlier. The block's timing
covers the skew that the worst of those slacks leaves, beyond the clock
uncertainty of the constraints (estimates from ``make crossing``, one corner
a session on the open extraction, run ``control_fixes``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``axi_clk`` later than ``clk``
     - ``axi_clk`` earlier than ``clk``
   * - SS
     - up to 49.9 ps
     - up to 105.3 ps
   * - TT
     - up to 97.2 ps
     - up to 46.5 ps
   * - FF
     - up to 85.1 ps
     - up to 10.1 ps

The fast corner binds when ``axi_clk`` arrives early: the crossing into
``clk`` then has 10.1 ps of hold. Inside the block ``axi_clk`` is delayed at
its root by a line of buffers (8 in the final layout) so that its registers
see it with about the same mean latency as ``clk``'s. At the slow corner, on
extracted wires, ``clk`` reaches its 77,197 register and macro clock pins in
an estimated 379.9 to 399.8 ps (mean 388.0 ps) and ``axi_clk`` its 152
registers in 375.9 to 381.1 ps (mean 378.0 ps). The registers on port paths
lie within 10 ps of their clock's mean.

Hold is repaired in the block with 10 ps of margin at the slow and the fast
corner, in the functional and the shift mode, and a last pass repairs the
functional mode on wires from the open extractor that sign-off runs. The layout tool's own extractor spreads a long wire's
capacitance where the open one lumps a straight run and its coupling at its
ends, and on the long wires of the gated clock trees the two differed by up
to 17 ps of clock arrival. A top level that times the block flat with
another extractor should expect hold inside the block to move by that
order, and the block's estimated hold margins at FF are 9.8 ps in the
functional mode and 2.3 ps in the shift mode on the open extraction, by the
flow's reports with both corners loaded; sign-off's timing, one corner a
session on the same extraction, reads an estimated +9.6 ps at FF in each
mode (run ``control_fixes_groups``).

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers, as the constraints in ``constraints/func.sdc`` give it: 267 ps in
and out on the symbol ports, 300 ps on the bus, 667 ps on the AXI ports
against ``axi_clk``, and 267 ps on ``rst_n`` and the scan ports. Every port
meets one buffer or inverter inside the block: the port nets are held
against later repair once their buffers are in.

The second revision (``make eco-revision``, configuration
``signoff/muleta_dpd_eco.toml``) is an ECO on the final layout for the next
top-level floorplan. It moves the 34 ``sym_out_*`` pins to M5 on the south
edge, x 425.388 to 431.724 um (the east third, beside engine 3's SRAM
columns), four tracks apart in bit order, and times the symbol ports at
320 ps in and 347 ps out. The base layout's repair already aims at those
budgets. At SS on the open extraction the base gives an estimated +18.3 ps
in and +50.0 ps out at them with the pins on the east edge, and the
revision +13.9 ps in (``sym_out_ready``, which moves with the outputs) and
+31.7 ps out at the new pins. Sign-off's timing of the revision at SS reads
an estimated +19.7 ps setup at ``sym_out_ready``, +88.6 ps at ``sym_in_*``
and +67.6 ps at the outputs, and the outputs' hold +67.0 ps at FF (run
``control_fixes_groups``). The revision adds no
cell, moves the 34 output port cells beside the new pins, resizes one, and
leaves every clock net, clock cell, macro and other pin as it was.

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
  clock tree inside (``sym_out_valid``: an estimated 524 ps slow, 316 ps
  fast at the smallest load, first entry of each table). These views have not been used
  at a top level yet.
- The block is not signed off. The whole sign-off run does not finish on
  this machine; the records ``control_fixes`` and ``control_fixes_groups``
  list each group's verdict on this layout and on the second revision. Size
  and the mutant bar are open.
- The second revision (``make eco-revision``) leaves its database, DEF, GDS,
  open extraction and timing reports at both corners in
  ``build/eco_revision/``. No LEF or Liberty views are written for it yet.

First layout trial through placement
====================================

We took the flow from synthesis to detailed placement at full size
(``ENGINES = 4``) on the RTL of the working tree after commit ``c7374ab``.
The primer (``dpd_primer``) was not written yet, so a private stand-in with
its ports and 234 registers took its place. The figures therefore rest on an
incomplete engine and are no sign-off figures.

What ran
--------

``make place check-floorplan`` with the settings of ``flow/settings.mk``,
then ``make reports`` and an early sign-off run on the placed DEF (see
``first_early_signoff.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 383,626 (49,961 registers, 34 macros)
   * - die
     - 382.158 x 272.970 um (ratio 1.4000)
   * - utilization at the floorplan
     - 60.9% (55,890 um2 of cells after the scan swap, 6,782 um2 of SRAM)
   * - utilization after placement
     - 64% (repair and taps added 2,489 um2)
   * - global placement overflow
     - 0.097
   * - setup at SS, clk (WNS / TNS / failing ends)
     - -425.4 ps / -4,285,339 ps / 25,620
   * - setup at SS, axi_clk
     - +210.2 ps / 0 / 0
   * - hold at SS before the tree, clk / axi_clk
     - -5.2 ps / -4.3 ps
   * - symbol inputs at 320 ps
     - -40.6 ps setup
   * - symbol outputs at 347 ps
     - +78.3 ps setup
   * - scan chains
     - 15 of 3,320 or 3,321 clk flops, one of 150 axi_clk flops

The worst clk paths start at the engine's slot counter and end in the error
span and the loop accumulators, for example::

  clk -425.4 gen_engine[1].u_engine/frame[3]$_SDFF_PP0_ -> gen_engine[1].u_engine/acc[3][0][32]$_DFFE_PP_
  clk -418.9 gen_engine[1].u_engine/frame[3]$_SDFF_PP0_ -> gen_engine[1].u_engine/espan[0][71]$_DFFE_PP_

Synthesis had already estimated a miss of 440 ps on the same kind of path,
so placement did not cause it.

Decisions
---------

- The scan swap cannot give a flop a new master, because ``SDFHx1`` has two
  pins more than ``DFFHQNx1`` and the database refuses masters of unequal pin
  counts. The swap script now rebuilds each flop under its own name with the
  same clock, data and output nets.
- With a 1 um halo on the SRAM grid the power grid left four short M2 rails
  beside the macro stacks without a via up. A 0.3 um halo left none, and both
  supply nets passed ``check_power_grid``.
- The chain check first stopped at the buffers that repair put into the scan
  nets. It now follows buffers and inverters from one scan input to the next.

Open
----

- The symbol input path from ``sym_in_valid`` passes four gates before the
  skid register, which takes the whole ECO margin.
- The axi_clk chain cannot be balanced with the clk chains, since the AXI
  slave has only 150 flops.
- Hold was not repaired, because the clock tree is not built yet.

First synthesis
===============

We synthesized ``muleta_dpd`` at full size (``ENGINES = 4``) at the slow corner
with RVT and LVT cells. The units stay modules in place, and
``scripts/count_cells.py`` counts them from the netlist. The RTL was still
being written, so each run names its state by the sum of its sources
(``sha256sum rtl/*.sv | sha256sum``, first eight digits) on top of commit
``c7374ab``.

Cells by unit
-------------

The table is from RTL state ``0bc23505``, the latest that we placed
(``make synth``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Registers each
     - Cells in all
   * - ``dpd_engine`` (with 8 SRAMs)
     - 4
     - 129,253
     - 18,710
     - 517,012
   * - of which ``dpd_primer``
     - 1 an engine
     - 32,637
     - 5,110
     -
   * - of which ``dpd_response``
     - 1 an engine
     - 29,621
     - 3,616
     -
   * - of which the rest (loop, lane state, control)
     - 1 an engine
     - 66,995
     - 9,984
     -
   * - ``dpd_regfile``
     - 1
     - 2,617
     - 637
     - 2,617
   * - ``dpd_bus_stages``
     - 1
     - 2,048
     - 1,024
     - 2,048
   * - ``dpd_drain``
     - 1
     - 1,307
     - 326
     - 1,307
   * - ``dpd_fifo`` (with 1 SRAM)
     - 2
     - 548
     - 189
     - 1,096
   * - ``dpd_loader``
     - 1
     - 871
     - 298
     - 871
   * - ``dpd_port_slice``
     - 2
     - 246
     - 69
     - 493
   * - ``dpd_axil_slave``
     - 1
     - 487
     - 150
     - 487
   * - ``dpd_reset_tree``
     - 1
     - 34
     - 14
     - 34
   * - top-level cells
     -
     -
     -
     - 43
   * - total
     -
     -
     - 77,805
     - 526,008

The cells of the engine rest are the engine total less its two kept units.

Cause
-----

The plan expects about 78,000 placed cells, and the block synthesizes to
526,008, 6.7 times as many. Each engine holds 18,710 registers where the
specification's table gives about 5,450 bits: the response unit holds 3,616
against about 900, the primer 5,110 against about 700, and the loop, lane
state and control 9,984 against about 4,800. Every register is a
``DFFHQNx1``, whose only output is inverted, so most registers also bring an
inverter. The count is far above the 110,000 cells that one sign-off level
holds on this machine, and above the limit file's 156,000.

Runs
----

.. list-table::
   :header-rows: 1

   * - RTL state
     - Setting
     - Cells
     - Registers
     - Estimated miss at clk
   * - stand-in primer (234 registers)
     - units kept in place, RVT and LVT (the flow)
     - 383,660
     - 49,961
     - 440 ps
   * - stand-in primer
     - flat, RVT and LVT
     - 386,259
     - 50,465
     - 439 ps
   * - stand-in primer
     - units kept in place, RVT, LVT and SLVT
     - 359,275
     - 49,961
     - 456 ps
   * - ``4fbdf300``
     - the flow
     - 486,793
     - 68,725
     - 572 ps
   * - ``85692c4d``
     - the flow
     - 517,205
     - 71,661
     - 341 ps
   * - ``0bc23505``
     - the flow
     - 526,042
     - 77,805
     - 452 ps

Keeping the units as modules cost nothing against a flat build, and SLVT
cells did not shorten the missed paths, so the flow stays at RVT and LVT.
Synthesis misses the clock on paths from the engines' slot counter
(``frame``, ``lead``, ``lstate``) into the loop's multiplier operands and the
error span, and in the later states also inside the primer's multipliers.

Open
----

- The cell count is the RTL's, not the flow's, and must come down before a
  sign-off run can hold the block.
- The synthesis log counts the 34 SRAMs among the cells, and
  ``count_cells.py`` counts them apart.

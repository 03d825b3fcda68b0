Hold at the fast corner and in the shift mode
=============================================

The flow repaired and reported at the slow corner in the functional mode
only. A report of the final layout of ``first_routed_layout`` with the slow
and the fast corner loaded together, each reading the extracted SPEF for
itself, showed hold misses that the slow corner hides:

.. code-block:: text

   clock        WNS ps       TNS ps  failing   hold WNS     hold TNS  failing
   clk             0.1          0.0        0      -14.2       -368.0      143
   axi_clk       159.0          0.0        0       -4.3        -37.8       18

The worst ends were SRAM address and read-enable pins behind their own
engine's registers (up to -14.2 ps), ``dac_bus_in`` into the north bus stage
(-5.2 ps), the AXI address and data inputs (-4.3 ps), the input FIFO's SRAM
and one scan output.

Fix
---

The ECO stage now runs in four sessions. The routed repair and the clock
moves of the port registers stay at the slow corner, since arrivals of two
loaded corners would be mixed. Hold buffers are then placed with both
corners loaded, once with the functional constraints and once with the
shift constraints, at every register or SRAM data pin and output whose hold
slack is under 3 ps. A buffer is counted at its fast-corner delay of 7 ps.
The fill and the router's last fault report follow in a session of their
own. The final reports add the two-corner sessions of both modes, and
check-route holds them to the pending list.

Results
-------

Flow of commit ``0e00c91`` on the frozen RTL ``9c1da34``, 8 threads on
cores 0 to 7. The first trial of the hold step ran on the earlier final
database and gave the same counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk`` setup, slow corner
     - +0.1 ps
     - +0.1 ps
   * - ``clk`` hold, slow / both corners
     - +26.4 / -14.2 ps
     - +27.1 / +3.0 ps
   * - ``axi_clk`` setup; hold, both corners
     - +159.0; -4.3 ps
     - +149.3; +3.2 ps
   * - shift mode hold, both corners
     - not timed
     - +2.8 ps
   * - hold buffers added by this step
     - 0
     - 342 + 3 (func), 4 (shift)
   * - symbol ports at the ECO budgets, setup in / out
     - +23.6 / +65.7 ps
     - +25.0 / +57.0 ps
   * - router faults, antennas
     - 0, 0
     - 0, 0
   * - design area
     - 90,062 um2
     - 90,087 um2

The ECO stage took 8 minutes. The fast corner's setup and the sign-off's own
timing of both modes at both corners are in the record of the whole sign-off
run, not here.

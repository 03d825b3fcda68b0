Placement of commit 105dd7c
===========================

We ran ``make place check-floorplan`` on commit ``105dd7c``, which adds the
engine's summed product stages and the scan chains that start and end by the
scan pins to the placement of ``0f3d54f``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0f3d54f``
     - ``105dd7c``
   * - cells after synthesis
     - 560,557
     - 547,621
   * - die
     - 454.7 x 324.8 um
     - 450.2 x 321.6 um
   * - clk setup WNS / TNS
     - -362.4 ps / -1,589 ns
     - -209.2 ps / -764 ns
   * - failing clk endpoints
     - 29,198
     - 20,769
   * - axi_clk setup WNS
     - +148.0 ps
     - +124.7 ps
   * - hold before the clock tree, clk / axi_clk
     - -5.2 / +7.3 ps
     - -9.1 / -6.2 ps
   * - symbol inputs at 320 ps / outputs at 347 ps
     - -65.4 / +44.6 ps
     - -34.3 / +39.0 ps
   * - floorplan check
     - 0 failed
     - 0 failed

Every one of the 20 worst clk paths now runs from ``rst_n`` to the output
FIFO's pointers and the output slice, in the south-east corner::

  -209.2  rst_n -> u_output_fifo/write_pointer[7]
  -208.2  rst_n -> u_sym_out_slice/in_ready

The specification clears the port-facing flops at the first edge that samples
``rst_n`` low, and ``rst_n`` enters on the west edge, so this path crosses the
die in one cycle after a 267 ps input delay. No placement can close it. Taking
``rst_n`` into a flop by the pin and clearing the output side one edge later
closes it, but changes the reset timing table, which the testbench checks
exactly (a trial of that change failed the bench's reset run, as it should);
it needs the specification changed first. The engine's own worst paths are now
about -141 ps, mostly first stages of multipliers behind an operand select.

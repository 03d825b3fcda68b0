Placement of commit 0f3d54f
===========================

We ran ``make place`` on commit ``0f3d54f``, which has the pipelined engine,
primer and response unit and the new symbol port slices. Synthesis to
placement reports took 4 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``d9ee4bd7`` (before)
     - ``0f3d54f``
   * - cells after synthesis
     - 528,284
     - 560,557
   * - registers
     - 76,685
     - 79,619
   * - synthesis estimate of the worst slack
     - -420 to -570 ps
     - -310 ps
   * - die
     - 443.8 x 317.0 um
     - 454.7 x 324.8 um
   * - utilization after placement
     - 63%
     - 63%
   * - clk setup WNS / TNS
     - -478.4 ps / -5,617,649 ps
     - -362.4 ps / -1,589,092 ps
   * - failing clk endpoints
     - 39,342
     - 29,198
   * - axi_clk setup WNS
     - +166.3 ps
     - +148.0 ps
   * - hold before the clock tree (clk)
     - -4.9 ps
     - -5.2 ps
   * - symbol inputs at the ECO budget of 320 ps
     - +8.3 ps
     - -65.4 ps
   * - symbol outputs at the ECO budget of 347 ps
     - +75.1 ps
     - +44.6 ps

The worst paths have changed kind. The engine's own arithmetic is now at
about -200 ps (``u_gu_qi`` product into ``dv_q``). The rest are long wires:

- scan ports to the chain ends and back (-362 and -354 ps): the chains
  start and end far from the west edge, and the functional mode times the scan
  ports at 267 ps;
- ``rst_n`` to the output FIFO pointers and the output slice in the
  south-east corner (-216 ps): the port-facing flops take the reset straight
  from the west pin, across the die, in one cycle;
- ``sym_out_ready`` through four gates of the output slice (-65 ps at the ECO
  budget).

Next steps, not yet taken: stitch each chain so that it starts and ends near
the west edge; take ``rst_n`` into one flop by the pin and clear the
port-facing flops one edge later (a change of the reset timing table, which
the testbench checks); shorten the output slice's ready path; and split the
engine's ``g u`` product and ``dv`` stage.

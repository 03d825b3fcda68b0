Setup repair at placement
=========================

The placement of ``4bb0afe`` missed by 209 ps on ``rst_n`` crossing the die,
and by about 140 ps in the engines, where no repair had yet run after the
design repair. We took four steps, judging each at placement, on pinned cores
with 8 threads (each run from synthesis to placed reports took 3 minutes).

- **Setup repair** (``repair_timing -setup`` after ``repair_design``) on the
  unchanged RTL. The engines went from -141 to -93 ps, but setup repair
  rebuffered some bus wires between the two fenced stages, and the legaliser
  pushed its new buffers out of the fence by up to 218 um: the bus fell from
  +108 to -219 ps.
- **RTL of ``9c1da34``** and repair cells that stand in a fence joining that
  fence. The output side, the input FIFO and the register file's reset paths
  closed (the output FIFO from -209 to +39 ps), and the bus came back.
- **SLVT cells** for the repair, not for synthesis. TNS fell from -469 to
  -78 ns and the engines from about -85 to about -58 ps, with 11.4% of the
  cells SLVT (the limit is 25%). Setup repair rebuilt the bus wires again in
  this run (-109 ps on one bit), so the bus wires are now held as the design
  repair buffered them.
- **Higher repair effort** of the layout tool, tried once: the engines came
  out slightly worse (-56 to -65 ps) and TNS doubled, so the normal effort
  stays.

.. list-table::
   :header-rows: 1

   * - Run
     - clk WNS
     - clk TNS
     - failing ends
     - worst unit
   * - ``4bb0afe``, no setup repair
     - -209.2 ps
     - -763.7 ns
     - 20,769
     - output FIFO (``rst_n``)
   * - ``4bb0afe``, setup repair
     - -219.3 ps
     - -471.8 ns
     - 15,362
     - bus stage 2
   * - ``9c1da34``, fence members
     - -88.0 ps
     - -469.5 ns
     - 15,556
     - engine 2
   * - with SLVT
     - -109.1 ps
     - -78.1 ns
     - 4,805
     - bus stage 2
   * - bus wires held, high effort
     - -64.6 ps
     - -149.3 ns
     - 5,854
     - engine 3
   * - bus wires held (the flow now)
     - -63.9 ps
     - -77.8 ns
     - 4,794
     - engine 2, response unit

In the last run axi_clk has +250.6 ps, the bus +106.8 ps, the register file
-15.5 ps and the drain -31.3 ps (the engines' drain words cross to the middle
of the die). Hold before the clock tree is -9.6 ps on clk. At the ECO's
budgets the symbol inputs have -36.4 ps and the outputs +94.9 ps.

What is left in the engines is the first stage of the two-stage multipliers:
an 18- or 24-bit operand times half of the other, with its final adder, in one
cycle (for example ``b_r`` to ``g_bmul[3].low[0]``, ``r1_op`` to
``u_br_i.high_q``, ``from_queue`` through the operand select to
``u_w_iq.low_q``). The second stages have 25 ps and more. Balancing the two
stages, by retiming in synthesis or by a first stage that stops at carry-save
form, is the next step; neither was tried in these runs. The miss stands in
``signoff/pending`` as ``placed_wns_clk``.

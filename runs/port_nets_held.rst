Port nets held and scan hop hold margin (not adopted)
=====================================================

A trial of the flow on the frozen RTL ``9c1da34``, against the two misses
that sign-off found on the layout of run ``ir_columns``. Its flow change is
not committed; this record keeps what it measured. The committed flow is
still that of ``ir_columns``, and a rebuild of it from synthesis on a new
machine gave the same hold ECO counts (983 and 4 buffers).

Ports without a buffer
----------------------

The four AXI data inputs that sign-off named (``s_axil_wdata[19]``, ``[4]``,
``[8]`` and ``[9]``) already meet an ``AO22x1`` cell named ``remap*`` in the
placed database of the committed flow, and the clock tree, global route and
route stages keep it. Placement buffers every port, so setup repair at
placement (which removed 7,889 buffers and rebuilt 1,714 cones of logic)
folds these four port buffers into the logic behind them.

The trial held each port's own net against repair right after the port
buffers (clock sources left free) and checked at the end of placement that
every port meets a lone buffer or inverter. The check stops on the
committed flow's placement (``ports meet logic after repair:
s_axil_wdata[19] s_axil_wdata[4] s_axil_wdata[8] s_axil_wdata[9]``) and
passed on the trial's (1,233 port nets held).

Hold at FF on scan hops
-----------------------

A session of the flow with the fast corner alone, on the committed flow's
final layout and its own extraction, reads the worst sign-off path
(``gen_engine[3]...u_w_ii.low_q[2]`` to ``u_loader/overlap_word[7][22]``, SI)
at +11.7 ps, where sign-off read -3.4 ps. The two-corner session of the flow
is therefore not the cause of the gap; it is not found. The path starts and
ends on different gated branches of the clk tree (engine 3's clock gate and
the loader's), which split at the first leaf buffer.

A margin of 25 ps for all scan inputs would take about 27,600 buffers
(24,858 ends under it). The trial gave 25 ps only to scan inputs whose hold
path starts in another top-level module: 631 such ends in the functional
mode.

Flow figures of the trial
-------------------------

8 threads on 8 pinned cores, 50 minutes from placement to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir_columns``
     - trial
   * - ``clk`` setup at SS; hold at both corners
     - +0.3; +10.0 ps
     - +3.1; +10.1 ps
   * - ``axi_clk`` setup; hold at both corners
     - +159.8; +10.9 ps
     - +104.2; +10.1 ps
   * - shift mode hold, both corners
     - +10.0 ps
     - +10.0 ps
   * - symbol ports at the ECO budgets, setup in / out
     - +18.0 / +52.6 ps
     - +29.0 / +64.2 ps
   * - clock insertion at SS, ``clk`` / ``axi_clk``
     - 353 to 388 / 361 to 367 ps
     - 365 to 392 / 365 to 371 ps
   * - port registers from their clock's mean (worst)
     - +14.5 / -3.8 ps
     - +7.2 / +3.3 ps
   * - hold buffers of the ECO, func / shift
     - 983 / 4
     - 1,688 / 29
   * - SLVT share, placed / final
     - not recorded / 20.1%
     - 16.5% / 27.0%
   * - router faults
     - 0
     - 0

Why it was not adopted
----------------------

The SLVT share of the final cells rose to 27.0% (155,650 of 576,798),
against the limit of 25%, and the floorplan check of the final DEF failed
on it; the placed share was 16.5%. The hold buffers are RVT, so the rise
comes from the later stages' setup repair or the clock trees, which this
trial did not trace. Which of the two changes caused it was not separated.

The sign-off timing group was started on the trial's layout and stopped
after 88 minutes, when only the functional mode at SS had finished (setup,
hold, slew and capacitance met in its reports); FF hold and the port buffer
item were not reached. Both misses of ``ir_columns`` therefore stay open in
``signoff/pending``, with their causes now as above.

Next: repeat the trial with each change alone, read where the SLVT cells are
added (clock trees, the tree stage's repair, the routed repair), and keep
SLVT within 25% with the repair's threshold swaps limited, then run the
timing group at FF first.

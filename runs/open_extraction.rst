Open extraction for the last hold pass, port nets held
======================================================

The final layout of run ``ir_columns`` left two sign-off misses: hold at FF
of -3.4 ps on 9 scan inputs of the loader, where the flow's own reports read
+10.0 ps, and 4 AXI data inputs that meet logic with no buffer. This run
finds the cause of the first, mends both in the flow, and keeps the SLVT
share that the trial of run ``port_nets_held`` lost. RTL ``9c1da34``
(frozen), flow of commits ``e7f8969`` to ``06385b3``.

The machine was new, so the committed flow of ``ir_columns`` was first built
again from synthesis (20 minutes on 8 pinned cores). Its final reports gave
clk setup +0.3 ps, hold +10.0 ps, axi_clk +159.2 / +10.9 ps (``ir_columns``:
+159.8 ps on axi_clk; the rest equal).

Why sign-off read hold 13 ps worse than the flow
------------------------------------------------

Sign-off's timing group ran on that rebuilt layout (``signoff run ...
--only slack,electrical``; stopped after the functional mode's three
corners: setup at SS +4.2 ps, hold at SS, TT and FF +30.4, +13.0 and -3.4 ps,
where ``ir_columns`` read +17.4 ps at TT and the rest alike) and named the
same worst end as before:
``gen_engine[3].u_engine/u_response/u_w_ii.low_q[2]`` to
``u_loader/overlap_word[7][22]/SI``, -3.4 ps at FF. Its two flops hang on
different gated branches (engine 3's clock gate and the loader's).

Each of these was timed in the layout tool, on the same database, the same
libraries as sign-off and the same constraints, with only the SPEF
changed:

.. list-table::
   :header-rows: 1

   * - Wires
     - launch clock at the flop
     - capture clock at the flop
     - hold slack
   * - sign-off's SPEF (open extractor)
     - 225.1 ps
     - 278.0 ps
     - -3.4 ps
   * - the flow's extraction as it was
     - 207.0 ps
     - 244.8 ps
     - +12.8 ps
   * - the flow's extraction, vias in ohms
     - 221.3 ps
     - 261.0 ps
     - +11.7 ps
   * - the open extractor run by the flow (``flow/extract_open.tcl``)
     - 225.1 ps
     - 278.0 ps
     - -3.4 ps

The same timer thus gives sign-off's figure once it reads sign-off's wires:
the gap is in the extraction alone. Two causes:

- Via resistance. The kit's RC file gives each via layer's resistance in
  the libraries' unit (kilo-ohms), and the same number lands in the
  database, whose cut resistances the extractor reads as ohms (V1 at
  0.0172 instead of 17.2 ohms). Sign-off sets the cuts in ohms. The flow
  now does too before each extraction and the drop estimate
  (``flow/extraction.tcl``).
- The extractor. With the same rules and vias, the layout tool's extractor
  spreads a long wire's capacitance over many segments, while the open
  extractor lumps a straight run into one segment and puts its coupling at
  one end. On the 1.5 kilo-ohm wire from the root of the loader's gated
  tree to its second level that came to about 12 ps more at the far end,
  and 17 ps at the capture flop over the whole branch.

The ECO therefore ends with one more hold pass that reads the open
extraction of the layout after the earlier passes (written as DEF, read by
OpenROAD, extracted with the same rules and vias in ohms), and the final
reports read the open extraction of the final layout. The earlier ECO
passes keep the layout tool's extraction, which runs inside its routed
repair.

Ports and the SLVT share
------------------------

Holding each port's net once its buffer is in (as in ``port_nets_held``)
kept every port's buffer: 1,233 port nets held, and placement's new check
found every port on a lone buffer or inverter. In that trial the SLVT share
rose from 19.7% after the clock trees to 27.1% after the repair on global
routes. The cause: that repair first sized every cell together, for 84
failing ends (worst -28.8 ps), and swapped 119,909 cells to another
threshold voltage. The layout tool's hook now narrows that repair to the
failing paths; it then changed 329 cells (191 threshold swaps) and reached
+2.9 ps at the end of the stage.

Flow figures
------------

8 threads on 8 pinned cores; the final stage (ECO, both open extractions,
fill, reports) took about 30 minutes. Final reports on the open extraction
of the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir_columns``
     - this run
   * - ``clk`` setup at SS; hold at both corners
     - +0.3; +10.0 ps
     - +3.2; +9.5 ps
   * - ``axi_clk`` setup; hold at both corners
     - +159.8; +10.9 ps
     - +104.0; +12.2 ps
   * - shift mode hold, both corners
     - +10.0 ps
     - +3.5 ps
   * - symbol ports at the ECO budgets, setup in / out
     - +18.0 / +52.6 ps
     - +34.0 / +55.9 ps
   * - clock insertion at SS, ``clk`` / ``axi_clk``
     - 353 to 388 / 361 to 367 ps
     - 368 to 397 / 367 to 376 ps
   * - port registers from their clock's mean (worst)
     - +14.5 / -3.8 ps
     - +9.6 / -3.7 ps
   * - hold buffers: functional, shift, open-extraction pass
     - 983 / 4 / none
     - 619 / 6 / 523
   * - SLVT share, placed / final
     - 17.0% (rebuild) / 20.1%
     - 16.5% / 19.7%
   * - router faults
     - 0
     - 0
   * - design area
     - 90,004 um2
     - 90,111 um2

The shift mode's hold (+3.5 ps) is under the 10 ps margin because the
open-extraction pass runs in the functional mode only; it is positive.

Sign-off
--------

Sign-off was run on this layout group by group (the whole run does not
finish on this machine, run ``first_whole_signoff``), each ``--only`` with
its own output folder, the layout of the flow at ``06385b3``. The machine was
then replaced, and the same commit was built again from synthesis (41
minutes on 8 pinned cores). The final reports of the rebuild repeat the
figures above to the last digit, design area included. The rtl check ran on
both builds. The checks marked "rebuild" below ran only on the second.

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Time
   * - slack, electrical (six sessions: func and shift at SS, TT, FF)
     - pass on every item; each failed only on its pending row, under which
       nothing failed any more, so both rows were removed
     - 7,573 s
   * - lvs, drc (304 of 1,518 windows)
     - pass
     - 853 s, 3,227 s
   * - structure, equiv, crossings
     - pass (lvs was left out of this run, whose memory it filled, and run
       with drc)
     - 284 s, 578 s, 851 s
   * - placement, grid, macros
     - pass
     - 498 s, 458 s, 514 s
   * - power, ir
     - pass: 493.6 mW on the workload at SS, 250.8 mW of it in the SRAMs;
       static drop 1.86% on VDD and on VSS (11.7 mV)
     - 2,887 s, 4,040 s
   * - gatesim
     - pass (22 of 22 items)
     - 2,138 s
   * - rtl
     - pass (7 of 7 items) with scan_en at 0 and the 16 scan outputs not
       compared; 17,894 of the 235,026 compare points rest on 20,000 random
       cycles, not on a proof
     - 3,833 s; rebuild 4,054 s
   * - routing, antenna
     - routing passes (5 of 5 items): no opens among 617,411 nets, no shorts
       or rule violations, nothing above M7; antenna is N/A, since the kit
       has no antenna rules
     - 4,516 s (first build; its log went with the replaced machine, and its
       net count, checks and time were noted from the report before that)
   * - lock, design, bench, coverage, mutants, size
     - lock, design (14 items), bench (15) and coverage (3) pass; mutants
       open at 25 of 30 over all modules (26 needed) and 14 of 20 control;
       size open at 540,120 cells, buffers and ties aside, against 234,000;
       both stand in the pending list
     - 1,131 s (first build); lock, design and size again on the rebuild,
       with the same verdicts
   * - levels, frozen, rebuilt, faults
     - N/A: no macro is a hardened block, the configuration freezes nothing,
       lists no rebuilt view and no fault of its own
     - rebuild
   * - bench, placement, goals, record
     - pass; goals 6 of 6 (13.714 cycles a symbol against at most 13.72, die
       450.198 x 321.570 um, 144,770 um2); record is N/A in a partial run,
       which only writes its figures to ``runs/signoff.csv``
     - rebuild, 105 s, 156 s
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - corners (11 items) and parasitics (3) pass, with the note that one set
       of RC rules serves the slow and the fast corner; clocks, sdc,
       constrained and exceptions did not finish (see below)
     - rebuild, 7,506 s; stopped after 3 h 48 min

Excerpts of the runs' verdict lines (the notes on scan inputs left out; the
lines from rtl on are the rebuild's):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 7565 s
           fail pending/*: nothing fails under the pending row muleta_dpd:electrical:*: remove the row
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        36 of 37 items passed, 7573 s
           fail pending/*: nothing fails under the pending row muleta_dpd:slack:*: remove the row
   figures: period_ns=0.66665 setup_slack_ns=0.003462 hold_slack_ns=0.009738
   PASS  lvs          7 of 7 items passed, 853 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 3227 s
           note: the deck ran on 304 of the die's 1518 windows; --seed draws others
   PASS  structure    7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 578 s
   PASS  crossings    4 of 4 items passed, 851 s
   PASS  grid         7 of 7 items passed, 458 s
   PASS  placement    4 of 4 items passed, 498 s
   PASS  macros       15 of 15 items passed, 514 s
   PASS  power        4 of 4 items passed, 2887 s
   PASS  ir           2 of 2 items passed, 4040 s
   figures: power_mw=493.56
   PASS  gatesim      22 of 22 items passed, 2138 s
   PASS  rtl          7 of 7 items passed, 4054 s
           note: compared only with scan_en = 0
           note: not a full proof: 17894 of 235026 compare points rest on 20000 random cycles (...)
   OPEN  size         1 of 2 items passed, 141 s
           fail cells: 5.4012e+05 cells (at most 2.34e+05), buffers and ties aside; 156000 planned
   PASS  placement    4 of 4 items passed, 156 s
   PASS  goals        6 of 6 items passed, 0 s
           note: the design's goal.claimed (13.714) is not judged; this run gives 13.714
   PASS  parasitics   3 of 3 items passed, 7502 s
   PASS  corners      11 of 11 items passed, 7506 s
           note: one set of RC rules serves the slow and the fast corner

Worst ends of the timing sessions' reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup
     - hold
   * - func SS
     - +3.5 ps
     - +34.7 ps
   * - func TT
     - +115.7 ps
     - +21.1 ps
   * - func FF
     - +163.6 ps
     - +9.7 ps
   * - shift SS
     - over 3.9 ns
     - +34.7 ps
   * - shift TT
     - over 3.9 ns
     - +21.1 ps
   * - shift FF
     - over 3.9 ns
     - +9.9 ps

Slew, capacitance and fanout met their limits in both modes at every corner
(worst slew 306.6 ps against 320 ps, at SS), and every digital port meets a
buffer. The hold at FF matches the flow's figure on the open extraction
(+9.5 ps) within 0.2 ps.

The timing group's last four checks wait for an audit of the constraints
on the routed layout, one session for each mode at SS, run one after the
other. It traces every port on its own, before and after the exceptions
are applied. The functional mode's audit started 2 h 4 min into the run.
Its first pass ended 78 minutes later (from 1.5 s a port alone on the
machine to 9 s while CI's dry run shared it), and its second had reached
206 of the 1,228 ports after 26 more minutes, about 7.5 s a port, when the
run was stopped. The shift mode's audit had not started.
At that rate each mode's audit needs about 4 hours, so these four checks
need a run of about 10 hours on this layout. CI's early sign-off passes
sdc, constrained and exceptions on the placed DEF at every landing, and the
flow's own clock report gives the insertion and port-register figures
above, but neither is the clocks check on the routed layout.

(Later, run ``timing_audit_by_mode`` ran these four checks on this layout
in one process a mode: each audit took about 2 hours without other load.)

Every other check of the configuration has now been run on this layout,
each in a group of its own. The whole run in one process, whose record
check compares the figures with ``runs/signoff.csv``, has not been made.

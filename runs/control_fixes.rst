Control fixes, primer naming and a new layout
=============================================

Three control bugs showed at the ports of the RTL frozen at ``9c1da34``, and
the sign-off configuration excused 144 primer registers from the rtl check
as retimed. The fixes changed the RTL, so the block was laid out again from
synthesis, and the second revision (the ECO that moves the symbol output)
was made on the new layout for the first time.

Failing tests and fixes
-----------------------

The testbench gained the checks first (commits ``3da8224`` and ``bbdde06``),
and each failed on the RTL before its fix:

.. list-table::
   :header-rows: 1

   * - Run and check
     - On the RTL before
     - Fix
   * - ``enable``: CTRL.enable cleared 0 to 6 edges after a lone symbol is
       taken; ``flush``: a clear 24 to 32 edges after a flush of 100 symbols
     - the block hung, STATUS 00040407 and 00040207, the symbols never left
     - ``9b2834b``: the loader pulses ``load_drop`` to the engine whose
       guard-only window it drops, which clears ``load_started``
   * - ``enable``: CTRL.enable set on the edge where the switch to bypass ends
     - STATUS 00040002 (bypass, not switching) while CTRL read 1
     - ``72e83e1``: the switch does not complete on the edge of a CTRL write
   * - ``reset_meet``: a read and a write taken together at H0 + 3 to H0 + 8;
       reads and writes held behind unaccepted responses through a one-edge
       ``rst_n``; AW and W taken apart around core ready
     - writes taken at H0 + 5 answered OKAY at H0 + 13 and landed; held reads
       answered OKAY at E0 + 38
     - ``e5dc862``: each held access is marked refused at an edge with core
       ready low and answered SLVERR without reaching the register file
   * - rtl check: 144 primer registers' next states differ
     - listed under ``[[retimed]]``
     - ``b716bf5``: ``job_valid`` and ``job_urgent`` packed per lane; the
       entry is gone

A flush-only check (engine-busy bits clear after a dropped guard-only
window) does not fail on the old RTL, since the window re-opened for the
waiting symbol goes to the same engine and clears the bit; it stays as a
guard.

The primer's registers were never retimed. Compared register by register
with free, paired state, the netlist's next states of ``job_urgent``,
``sym_lane``, ``sym_row``, ``sym_urgent`` and ``symbol_operand`` equal the
RTL's when the flops are paired by entry. The reader that sign-off uses
stores each lane of an unpacked ``[2][2]`` array of bits as a word with
entry 0 in bit 1, while synthesis names the flops by entry, so pairing by
name crossed the two entries. That pairing reproduces exactly the 36 failing
points of a primer. The unit proofs now start from one reset tick, as a
one-cycle ``rst_n`` gives (``d25f3c2``), and the top proof counts its reset
ticks clock by clock; before that it had counted none.

Layout runs
-----------

All runs on 8 pinned cores, from synthesis.

1. RTL ``e5dc862`` with the bus stage fences at 8 um: stopped in the last
   hold pass (``DPL-0038``, 247 sites short). The north fence held 2,623
   cells, 84% of its 426 um2, before the pass, and 485 of its 512 bus input
   flops were under the 10 ps hold aim at FF (63 on the layout of run
   ``open_extraction``). Their clock leaf arrived 41 ps after the inputs'
   reference at FF (32 ps before), so 1,488 delay buffers were asked for
   and did not fit. The fences went to 10 um (``7413d90``).
2. The same RTL, fences at 10 um: routed and filled, the hold pass placed
   868 buffers before 755 ends and then 6 and 1. Superseded by the primer
   change before sign-off.
3. RTL ``b716bf5`` (primer packed): synthesis gave 549,549 cells and
   80,551 um2 of cells, which fill 61.03% of the core frozen at RTL freeze
   (60.96% in run 2, 60.94% at the freeze). The floorplan stage refused
   anything above 61.00%; it now refuses beyond the floorplan check's
   0.5 point tolerance (``320c59d``), and the outline stays the frozen one.
   This is the final layout.

.. list-table:: Final layout, flow reports on the open extraction
   :header-rows: 1

   * - Figure
     - Run ``open_extraction``
     - This run
   * - ``clk`` setup at SS after placement (stage target -33 ps)
     - -22.8 ps, 22 failing ends (run ``first_routed_layout``)
     - -44.7 ps, 4,235 failing ends
   * - ``clk`` setup at SS
     - +3.2 ps
     - +3.7 ps
   * - hold at SS and FF together, ``clk`` / ``axi_clk``
     - +9.5 / +12.2 ps
     - +9.8 / +10.4 ps
   * - shift mode hold
     - +3.5 ps
     - +2.3 ps
   * - ``axi_clk`` setup
     - +104.0 ps
     - +150.9 ps
   * - clock insertion at SS, ``clk`` / ``axi_clk``
     - 368 to 397 / 367 to 376 ps
     - 379.9 to 399.8 / 375.9 to 381.1 ps
   * - port registers from their clock's mean
     - +9.6 / -3.7 ps
     - +9.4 / -2.1 ps
   * - symbol ports at 320 ps in and 347 ps out, pins on the east edge
     - +34.0 / +55.9 ps
     - +18.3 / +50.0 ps
   * - hold buffers of the last pass (first round)
     - 616 before 501 ends
     - 462 before 372 ends
   * - router faults, antenna violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 19.7%
     - 22.6% (130,728 of 578,522)
   * - design area
     - 90,111 um2
     - 90,242 um2

Figures that include the SRAMs rest on their typical-only views and are
estimates.

Equivalence
-----------

``make equiv`` on the final netlist, every link from one reset tick, exit 0
each: ``dpd_primer`` 16 s, ``dpd_response`` 412 s, ``dpd_engine`` 45 s,
top 1 s, layout (synthesized against routed, register by register) 11 s.
The top proof's pass line notes that ``settle_on: each_clock`` lets off, in
the last ticks, a pin faster than the clocks that drives clears or presets.

Sign-off on the final layout
----------------------------

The whole run does not fit this machine (run ``first_whole_signoff``), so
the final layout was signed off check by check, each ``--only`` run with its
own output folder, sign-off version 1.6d. The first slack, electrical,
gatesim and structure runs stopped when the disk filled with scratch builds;
the timing sessions that had finished by then are quoted, and the rest ran
again, the timing as one process a mode (``scripts/signoff_mode_config.py``).

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Time
   * - lock, design, bench, coverage
     - pass (design 14 of 14, bench 15 of 15, 13.714 cycles a symbol;
       coverage 99.4% of lines and 99.4% of branches)
     - 201 s
   * - mutants
     - open: 25 of 30 over all modules (26 needed), the same five survivors
       as before; control 14 of 20, which passes, with new survivors in the
       primer's fetch choice (104, 108) in the draw
     - 1,521 s
   * - size
     - open: 5.4254e+05 cells, buffers and ties aside, against 234,000
     - 105 s
   * - rtl
     - pass, 7 of 7, with no ``[[retimed]]`` entry; 17,931 of 235,404 compare
       points rest on 20,000 random cycles, not on a proof; scan_en at 0 and
       the 16 scan outputs not compared
     - 3,670 s
   * - structure, crossings, grid; antenna
     - pass (7 of 7, 4 of 4, 7 of 7); N/A, the kit has no antenna rules
     - 232 s, 3,989 s, 4,068 s
   * - slack, functional mode (sessions of the first run, which finished)
     - setup at SS +3.8 ps; hold +29.5 ps at SS, +17.6 ps at TT, +9.6 ps at
       FF (estimates)
     - about 75 min

Second revision
---------------

``make eco-revision`` on this layout, 4 pinned threads:

.. code-block:: text

   pins: 34 ports on M5, x 425.388 to 431.724 um at the south edge, bus band ends at 249.576 um
   symbol output ports at the new pins, extracted: setup 4.6 ps, hold 76.6 ps
   symbol output ports after repair, extracted: setup 13.5 ps, hold 64.1 ps
   disturbance: 578522 standard cells in the base, 0 added, 34 moved, 0 removed, 1 resized; added and moved 0.006% (limit 3%)
   frozen parts: 2138 clock nets, 2136 clock cells, 1235 pins of which 34 moved, 0 changes

Its reports on the open extraction give ``clk`` setup +3.7 ps, hold +9.8 ps
and ``axi_clk`` +10.4 ps at SS and FF together, shift hold +2.3 ps, the
symbol ports at 320 and 347 ps +13.9 ps in (``sym_out_ready``, which moved
with the outputs) and +31.7 ps out, and no router fault or antenna
violation. Sign-off on ``signoff/muleta_dpd_eco.toml`` (``--only
frozen,placement,goals,equiv``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 740 s
   PASS  frozen       7 of 7 items passed, 1094 s
           note: pins: frozen.except allows 34 changes
   ERROR goals        6 of 7 items passed, 0 s
           error bench_cycles_per_symbol: this run measured no figure bench_cycles_per_symbol
   figures: ... disturbed_cells_pct=0.005877

The goals error is the throughput goal, whose figure only the bench check
measures and which that run left out; the bench passes on the same RTL.
The disturbance goal passes at 0.0059% against 3%. Slack, electrical,
rtl, gatesim, structure, drc, lvs, routing, power and ir were not run on
the second revision in this run; run ``control_fixes_groups`` made them.

Not run on this layout
----------------------

Macros, corners, parasitics, gatesim, electrical, the
shift mode's slack, clocks, sdc, constrained, exceptions, placement,
routing, drc, lvs, power and ir had no verdict on the final layout when this
run's session ended: the first runs of gatesim, electrical and both modes'
slack stopped when the disk filled with scratch builds, the second were
stopped to leave memory and cores to the CI dry run, and the third had not
finished. Run ``control_fixes_groups`` made them on the same layout, and
the second revision's other checks too.

Clock crossings
---------------

``make crossing`` gives the skew between the ``clk`` and ``axi_clk`` pins
that the register paths between the two clocks cover, one corner a session
on the open extraction (estimates):

.. code-block:: text

   SS     covered skew: axi_clk later than clk by up to 49.9 ps, earlier by up to 105.3 ps
   TT     covered skew: axi_clk later than clk by up to 97.2 ps, earlier by up to 46.5 ps
   FF     covered skew: axi_clk later than clk by up to 85.1 ps, earlier by up to 10.1 ps

The FF figure for ``axi_clk`` arriving early is the hold of
``request_wdata[1]`` into ``staged_g[1]``. A first version of the script
read the DEF into the open timer with the kit's clock-gate views and gave
-20.0 ps there on the layout of commit ``51da756``, where sign-off, whose
clock-gate views drop the arcs' when condition, and the layout tool both
read hold met; the script now runs in the layout tool on its database.

CI dry run
----------

A clean clone of ``2e695a2`` with an empty HOME, beside the sign-off runs
above: 18 passed, 0 failed, 42 minutes.

Sign-off by groups of the final layout and the second revision
==============================================================

Run ``control_fixes`` made the final layout (RTL ``b716bf5``) and the second
revision on it, but many sign-off checks had no verdict on either when its
session ended. This run makes them, group by group, each ``signoff run
--only`` in a folder of its own, since the whole run does not fit this
machine (pending row ``whole_signoff``). These are partial runs, not a
sign-off.

Layout
------

The machine was new. A CI dry run on a clean clone of commit ``67b7bd9``
with an empty HOME (18 passed, 0 failed, 39 minutes with nothing beside it)
built the flow again from synthesis, and its build folder was taken over as
it stood: final DEF md5 ``a3330666385a0cba146b33b92e47eaaf``, final netlist
md5 ``18cbcbae36e1bbc70d53dae6933653dc``, synthesized netlist md5
``1fc3ddae0abc4a64e28251429a8af2f3``. Its final report equals that of run
``control_fixes``: ``clk`` setup +3.7 ps, ``axi_clk`` +150.9 ps, design TNS
0. ``make crossing views eco-revision`` on 4 pinned cores then wrote the
crossing report (the same skew figures as ``control_fixes``), the hand-off
views, and the second revision (DEF md5
``06b131a066105cf586d156879b4e4af6``), whose reports also equal those of
``control_fixes``.

Runs
----

Sign-off version 1.6d, ``patience = 6``. The timing checks ran one process a
mode, on copies of a configuration that each keep one ``[[mode]]``
(``make signoff-modes``, by hand with pinned cores); the other groups ran on
the configurations themselves:

.. code-block:: sh

   # the final layout
   signoff run build/signoff-config/muleta_dpd.func.toml  --only timing -j 2
   signoff run build/signoff-config/muleta_dpd.shift.toml --only timing -j 2
   signoff run signoff/muleta_dpd.toml --only gatesim -j 3
   signoff run signoff/muleta_dpd.toml --only power,ir -j 3
   signoff run signoff/muleta_dpd.toml --only macros,placement,routing,drc,lvs -j 3   # stopped after placement
   signoff run signoff/muleta_dpd.toml --only macros,routing,drc,lvs -j 4
   signoff run signoff/muleta_dpd.toml --only equiv,bench,placement,goals,record -j 3
   # the second revision
   signoff run build/signoff-config/muleta_dpd_eco.func.toml  --only timing -j 2
   signoff run build/signoff-config/muleta_dpd_eco.shift.toml --only slack,electrical,corners,parasitics -j 2
   signoff run build/signoff-config/muleta_dpd_eco.shift.toml --only clocks,sdc,constrained,exceptions -j 2
   signoff run signoff/muleta_dpd_eco.toml --only lock,design,bench,coverage,goals,frozen,placement,equiv,structure,crossings,grid,macros -j 3
   signoff run signoff/muleta_dpd_eco.toml --only bench,goals,placement,crossings,grid,macros -j 3
   signoff run signoff/muleta_dpd_eco.toml --only bench,frozen,goals -j 3
   signoff run signoff/muleta_dpd_eco.toml --only drc,lvs -j 5
   signoff run signoff/muleta_dpd_eco.toml --only frozen,placement,bench,goals -j 4   # stopped for memory
   signoff run signoff/muleta_dpd_eco.toml --only frozen,placement,bench,goals,record -j 3
   signoff run signoff/muleta_dpd_eco.toml --only bench,placement,size,record --record -j 3
   signoff run signoff/muleta_dpd_eco.toml --only bench,placement,size,record -j 3
   signoff run signoff/muleta_dpd_eco.toml --only routing -j 3
   signoff run signoff/muleta_dpd_eco.toml --only gatesim -j 3
   signoff run signoff/muleta_dpd_eco.toml --only power,ir -j 3
   signoff run signoff/muleta_dpd_eco.toml --only mutants -j 3
   signoff run signoff/muleta_dpd_eco.toml --only rtl -j 3
   signoff run signoff/muleta_dpd.toml     --only rebuilt,levels,faults,antenna -j 1
   signoff run signoff/muleta_dpd_eco.toml --only rebuilt,levels,faults,antenna -j 1

Each ran with its own ``--out`` folder under ``/var/cache``, on cores pinned
with ``taskset``. The runs took two sessions: the machine's build folder was
kept between them, and the layouts' md5 sums were compared before the second
session's runs (equal).

Memory, not cores, limited how many ran side by side: each timing session
and each audit of the constraints holds 10 to 13 GB, the routing check 25
GB (13.5 GB in its main process and 11.5 GB in a tile), and the frozen check
of the second revision over 20 GB in its main process. The first layout run
was stopped after its placement check, when the machine's 47 GB were full,
and run again later. The kernel stopped the second revision's first small
group at 20 GB after its equiv check, before frozen, goals, grid, macros and
crossings had a verdict; the second small group ran those but frozen. A
watch on free swap stopped a later run of frozen and goals, beside the
layout runs, after its bench and placement checks. A CI run made after the
first session failed at the flow's route step and at every step after it; its logs
were not kept on the machine, and the disk, with these runs' folders on it
and 14 GB free, is the likely cause. The folders were deleted (their
``report.json`` files kept) before the second session's runs. With 62 GB
free, a CI dry run on a clean clone of commit ``1a72072`` with an empty HOME
then passed 18 of 18 steps in 45 minutes beside two sign-off runs, and
built the same final DEF, final netlist and synthesized netlist, to the md5
sum, as above.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Time
   * - placement
     - pass, 4 of 4
     - 286 s
   * - gatesim
     - pass, 22 of 22: every bench run on the synthesized and the final
       netlist, from three random starts and from all ones
     - 3,422 s
   * - timing, functional mode: corners, parasitics, slack, electrical,
       clocks, exceptions
     - pass (8, 3, 18, 7, 8 and 3 items)
     - 4,524 s to slack, 12,357 s in all
   * - timing, functional mode: sdc, constrained
     - fail on one item each, both of which compare the modes and fail only
       because this run holds one mode (see below); every other item passes
     - 12,357 s
   * - timing, shift mode: corners, parasitics, slack, electrical,
       exceptions, constrained, clocks
     - pass (8, 3, 18, 7, 3, 12 and 5 items)
     - 4,198 s to slack, 12,531 s in all
   * - timing, shift mode: sdc
     - fail on three items, each comparing the modes (see below)
     - 12,531 s
   * - power, ir
     - pass, 4 of 4 and 2 of 2 (estimates)
     - 2,896 s, 3,936 s
   * - macros, routing, drc, lvs
     - pass, 15 of 15, 5 of 5, 3 of 3 and 7 of 7: no open, short or rule
       violation on 619,091 signal nets, 3.357 m of wire; the DRC deck ran
       on 304 of the die's 1,518 windows; LVS traced metal and vias to the
       cells' pins, since ASAP7 has no LVS deck, and extracted no device;
       the SRAMs are black boxes with their LEF pins; 157,641 DRC markers
       lie in 14 rules that the kit's own blocks break too, which the check
       does not judge
     - 2,658 s, 7,027 s, 7,948 s, 1,645 s
   * - equiv, bench, placement, goals, record
     - pass (6, 15, 4, 6 and 5 items): the final netlist proved equal to
       the synthesized one; the outline goals and the record's figures
       (``runs/signoff.csv``) hold
     - 396 s for equiv
   * - antenna, rebuilt, levels, faults
     - N/A: the kit has no antenna rules; no committed view, hardened
       level or planted fault is listed
     - 0 s

The checks that ran on the final layout in run ``control_fixes`` (lock,
design, bench, coverage, mutants, size, rtl, structure, crossings, grid)
complete the list: with them every check of a whole run has a verdict on
this layout.

Slack and clocks (sign-off's figures; paths that touch the SRAMs are
estimates, since their views are typical only):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - functional setup
     - +3.8 ps
     - +116.9 ps
     - +164.5 ps
   * - functional hold
     - +29.5 ps
     - +17.6 ps
     - +9.6 ps
   * - shift setup (10 ns scan clock)
     - +3,792.5 ps
     - +4,490.6 ps
     - +4,878.0 ps
   * - shift hold
     - +33.6 ps
     - +21.5 ps
     - +9.6 ps
   * - ``clk`` port registers from their mean
     - 9.4 ps (mean 388.0 ps)
     - 11.3 ps (297.4 ps)
     - 12.7 ps (247.7 ps)
   * - ``axi_clk`` port registers from their mean
     - 2.1 ps (378.1 ps)
     - 2.0 ps (267.7 ps)
     - 2.0 ps (205.1 ps)

The worst setup end at SS is in engine 3's primer
(``u_primer/u_held[3]`` to ``u_amplifier.u_ii.low_q[20]``); the worst hold
at FF is ``u_input_fifo/write_pointer[3]`` into the input FIFO's SRAM
address (functional) and ``dac_bus_in[443]`` into the north bus stage
(shift). Electrical: no pin over a limit at any corner in either mode; the
worst slew is ``rebuffer1264/A`` at 319.2 ps against 320 ps at SS, and no
port meets logic without a buffer. Clock-pin slew at TT is 38.9 ps (limit
60 ps).

Power on the workload at SS is 493.2 mW, of which 250.8 mW in the SRAMs,
41.2 mW in the clock network and 14.2 mW leakage; the static drop is
1.856% on VDD and 1.859% on VSS (11.7 mV, limit 2%), worst at SRAM macros
of engines 3 and 2. Both rest on the SRAMs' Liberty power only, and are
estimates.

The items that fail compare the modes with each other, as in run
``timing_audit_by_mode``:

.. code-block:: text

   == func
   FAIL  sdc          11 of 12 items passed, 12353 s
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] shift matches no mode
   FAIL  constrained  11 of 12 items passed, 12357 s
           fail held: 1 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en
   == shift
   FAIL  sdc          9 of 12 items passed, 12531 s
           fail target/clk: 10 ns (at most 0.6667), the shortest period of any mode, against the design's target_ns
           fail target/axi_clk: 10 ns (at most 1.3333), the shortest period of any mode, against the design's target_ns
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] func matches no mode

The shift run frees ``scan_en`` and passes ``held``; the functional run
meets both period targets; each ``unmatched`` item names the limits of the
mode that its copy leaves out. Only a run that holds both modes can pass
these items, and that run does not fit this machine.

Second revision
---------------

The second revision's configuration is ``signoff/muleta_dpd_eco.toml``:
the locked limits of the revision, the symbol ports at 320 ps in and 347 ps
out, a ``[frozen]`` table against the final layout and the disturbance
goal.

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Time
   * - lock, design, bench, coverage, structure, equiv
     - pass (2, 14, 15, 3, 7 and 6 items); equiv proves the revision's
       netlist equal to the synthesized one
     - 825 s to equiv
   * - rtl
     - pass, 7 of 7, as on the final layout: 17,931 of 235,404 compare
       points rest on 20,000 random cycles, not on a proof; scan_en at 0
       and the 16 scan outputs not compared
     - 4,004 s
   * - frozen
     - pass, 7 of 7: clock tree, logic, outline, ports, pins and pin order
       unchanged but for the 34 ``sym_out_*`` pins that ``frozen.except``
       allows
     - 931 s
   * - goals
     - pass, 7 of 7: throughput 13.714 cycles a symbol, the outline, and
       cells added or moved 0.0059% (0 added, 34 moved, 1 resized, 0 removed
       of 578,522; at most 3%)
     - 0 s
   * - placement, grid, macros, crossings
     - pass (4, 7, 15 and 4 items); utilisation 63.06%
     - 593 s, 568 s, 1,012 s, 1,057 s
   * - drc, lvs
     - pass, 3 of 3 and 7 of 7, as for the final layout (157,645 unjudged
       stock markers)
     - 3,196 s, 1,117 s
   * - size
     - open: 5.4254e+05 cells, buffers and ties aside, against 234,000
       (pending row ``muleta_dpd_eco:size``)
     - 124 s
   * - record
     - pass, 6 of 6, in a run after the one with ``--record`` that wrote the
       revision's five figures to ``runs/signoff.csv``
     - 0 s
   * - timing, functional mode: corners, parasitics, slack, electrical,
       clocks, exceptions
     - pass (8, 3, 18, 7, 8 and 3 items)
     - 4,173 s to slack, 12,396 s in all
   * - timing, functional mode: sdc, constrained
     - fail on the same mode-comparison item each as the final layout
     - 12,396 s
   * - timing, shift mode: corners, parasitics, slack, electrical
     - pass (8, 3, 18 and 7 items)
     - 4,394 s
   * - timing, shift mode: clocks, constrained, exceptions
     - pass (5, 12 and 3 items)
     - 13,870 s
   * - timing, shift mode: sdc
     - fail on the same three mode-comparison items as the final layout
     - 13,871 s
   * - routing
     - pass, 5 of 5: no open, short or rule violation on 619,091 signal
       nets, 3.357 m of wire (309 um more than the final layout)
     - 5,530 s
   * - gatesim
     - pass, 22 of 22: every bench run on the synthesized netlist and the
       revision's, from three random starts and from all ones
     - 3,209 s
   * - power, ir
     - pass, 4 of 4 and 2 of 2 (estimates): 493.2 mW on the workload at SS,
       static drop 1.856% on VDD and 1.859% on VSS (11.7 mV), as on the
       final layout
     - 3,477 s, 4,729 s
   * - mutants
     - open, as on the final layout: 25 of 30 over all modules (26
       needed), the same five survivors; control passes (pending row
       ``muleta_dpd_eco:mutants:all``)
     - 1,511 s
   * - antenna, rebuilt, levels, faults
     - N/A: the kit has no antenna rules; no committed view, hardened
       level or planted fault is listed
     - 0 s

Slack of the second revision (sign-off's figures, estimates as above):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - functional setup
     - +3.8 ps
     - +100.2 ps
     - +144.0 ps
   * - functional hold
     - +29.5 ps
     - +17.6 ps
     - +9.6 ps
   * - shift setup (10 ns scan clock)
     - +3,792.1 ps
     - +4,490.1 ps
     - +4,878.0 ps
   * - shift hold
     - +33.6 ps
     - +21.5 ps
     - +9.6 ps

The symbol ports at the revision's budgets, 320 ps in and 347 ps out, at SS
in the functional run: ``sym_out_ready`` (an input, which moved to the south
edge with the outputs) +19.7 ps setup; ``sym_in_*`` +88.6 ps setup,
``sym_in_valid`` +49.8 ps hold; ``sym_out_valid`` +67.6 ps setup; the
outputs' hold +144.6 ps at SS and +67.0 ps at FF. The flow's own port
report on the open extraction read +13.9 ps in and +31.7 ps out.

With the checks above every check of a whole run has a verdict on the
second revision too. Neither revision has a SIGNOFF verdict: no whole run
was made, size and mutants are open, and the items that compare the modes
fail in the one-mode timing runs.

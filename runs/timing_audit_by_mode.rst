Timing audit of the routed layout, one process a mode
=====================================================

Run ``open_extraction`` signed off the final layout group by group, but
stopped the timing group's clocks, sdc, constrained and exceptions checks in
their audit of the constraints. This run finishes those four checks on the
same layout, one process for each mode side by side, on copies of the
configuration that each keep one ``[[mode]]``. These are partial runs, not
the whole sign-off: items that compare the modes with each other can only
pass in a run that holds both (see below).

Layout and commands
-------------------

The machine was new. A CI dry run on a clean clone of commit ``ab7cd66``
(18 passed, 0 failed, 11:53 to 12:23 UTC) rebuilt the flow, and its build
folder was taken over as it stood: final DEF md5
``6fb5d0f640756cb0012d0c3b44fff346``, final netlist md5
``4671b6fa7fa2c516d46606e3077172d2``, the layout of run ``open_extraction``
(flow of ``06385b3`` on RTL ``9c1da34``; the flow has not changed since).
Its final report reads design WNS +3.0 ps, TNS 0.

The two runs, as ``make signoff-modes`` makes them, started by hand at
12:24 UTC with pinned cores and nothing else on the machine::

   python3 scripts/signoff_mode_config.py signoff/muleta_dpd.toml func build/signoff-config/muleta_dpd.func.toml
   python3 scripts/signoff_mode_config.py signoff/muleta_dpd.toml shift build/signoff-config/muleta_dpd.shift.toml
   taskset -c 0-6  signoff run build/signoff-config/muleta_dpd.func.toml \
       --only clocks,sdc,constrained,exceptions --out build/signoff/mode_func -j 2
   taskset -c 7-13 signoff run build/signoff-config/muleta_dpd.shift.toml \
       --only clocks,sdc,constrained,exceptions --out build/signoff/mode_shift -j 2

Sign-off version 1.6d, ``patience = 6``.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step (times UTC, from the files' dates)
     - func
     - shift
   * - export and extraction of the three corners
     - 12:24 to 12:30
     - 12:24 to 12:30
   * - timing sessions SS, TT, FF, one after the other
     - 12:30 to 13:24
     - 12:30 to 13:21
   * - audit at SS (one tool run)
     - 13:24 to 15:17, 1 h 52 min
     - 13:22 to 15:20, 1 h 59 min
   * - whole partial run
     - 10,373 s (2 h 53 min)
     - 10,595 s (2 h 57 min)

Each audit ran in one single-threaded process of about 11.5 GB; the
machine used about 28 GB of its 47 GB and no swap. The audit first reads
the design's data pins and timed ends (13 to 14 minutes), then traces each
port before the exceptions and again after them: 1,228 ports in the
functional mode and 1,229 in the shift mode, each traced twice, with
nothing missing (counts of the ``before-port`` and ``after-port`` lines of
``timing/MODE/SS/audit.tsv``). The rate per port varied by a factor of
about four: in each pass the first 450 or so ports took about 35 minutes
and the other 780 about 15 (counts taken every 10 minutes from the
buffered file). The estimate of about 4 hours a mode in run
``open_extraction`` came from its slow first ports while CI's dry run
shared the machine, and was too high for a machine without other load.

Verdicts
--------

Excerpts of the two runs' verdict lines:

.. code-block:: text

   == func
   PASS  exceptions   3 of 3 items passed, 10371 s
   FAIL  constrained  11 of 12 items passed, 10372 s
           fail held: 1 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en
           note: held at one value in every mode, so the other is never timed: scan_en
   PASS  clocks       8 of 8 items passed, 10373 s
   FAIL  sdc          11 of 12 items passed, 10373 s
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] shift matches no mode
           note: [[timing.clock]] shift matches no mode
   figures: timed_endpoints=1.5698e+05 exceptions=1 excepted_endpoints=0
   == shift
   PASS  exceptions   3 of 3 items passed, 10593 s
   PASS  constrained  12 of 12 items passed, 10594 s
   PASS  clocks       5 of 5 items passed, 10595 s
   FAIL  sdc          9 of 12 items passed, 10595 s
           fail target/clk: 10 ns (at most 0.6667), the shortest period of any mode, against the design's target_ns
           fail target/axi_clk: 10 ns (at most 1.3333), the shortest period of any mode, against the design's target_ns
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] func matches no mode
           note: [[timing.port]] func matches no mode
           note: the design's flow.sdc names constraints/func.sdc, which the main [[mode]] does not list
   figures: timed_endpoints=2.343e+05 exceptions=0 excepted_endpoints=0

Every item that judges one mode on the routed layout passed in both modes:
exceptions (reasons, paths, no blanket), the constraint's reading, derates,
periods, uncertainty, port delays, drivers and loads at all three corners,
every input and output delayed, every register clocked, no unconstrained
end, no loop cut without a ``set_disable_timing``, every crossing timed or
bounded, every port's hold kept, and the clock trees.

The clocks check's items (from ``report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - clock pins in the tree
     - 77,343 in each mode
     - a built tree
   * - clock-pin slew at TT
     - 37.3 ps, 0 of 77,309 pins over
     - 60 ps
   * - port registers from the mean, ``clk``, SS / TT / FF
     - 9.5 / 9.8 / 11.3 ps, 0 of 1,198 over (mean 378.2 / 290.5 / 243.2 ps)
     - 33.3 ps
   * - port registers from the mean, ``axi_clk``, SS / TT / FF
     - 3.7 / 3.2 / 3.2 ps, 0 of 103 over (mean 371.0 / 267.7 / 209.4 ps)
     - 66.7 ps
   * - every register from the mean, ``scan_clk`` (shift), SS / TT / FF
     - 18.2 / 25.8 / 36.9 ps, 0 of 77,309 over
     - 500 ps

The five failed items each compare the modes with each other, and each
fails only because its run holds one mode:

- ``held`` (func): ``scan_en`` is held at 0 by the functional mode's case
  analysis; the shift mode frees it, and the shift run's ``held`` passes.
- ``unmatched`` (both): the limits that the configuration gives the other
  mode (``[[timing.port]]`` and ``[[timing.clock]]`` entries with
  ``modes = [...]``) bind nothing in a copy without that mode.
- ``target/clk`` and ``target/axi_clk`` (shift): the shortest period in any
  mode is held against the design's target; the shift mode's scan clock is
  10 ns, and the functional mode, in the other run, meets both targets
  (0.66665 ns against 0.6667, 1.3333 ns against 1.3333).

These items read the constraints and the configuration, as their texts say,
not the layout. CI's early sign-off on the placed DEF, with both modes in
one process, passed sdc (21 of 21) and constrained (19 of 19) in the dry run
above. That is not the same as these checks passing on the routed layout
with both modes in one run, which has not been made.

What is still open
------------------

- With this run, every check of the configuration has been run on the
  final layout, each in a partial run: the groups of run
  ``open_extraction`` and these four checks, the last in one process a
  mode. The whole run in one process (pending row ``whole_signoff``) has
  not been made, so no SIGNOFF verdict stands, and the record check has
  not compared the figures with ``runs/signoff.csv``.
- A run of these four checks with both modes in one process would take
  about 6 hours on this machine (the two audits one after the other), more
  than a session here can give beside the landing; it was not started.
- Size and the mutant bar stay open, as before.

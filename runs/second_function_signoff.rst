Bench, coverage and mutants after the reset change
==================================================

We ran the sign-off's function checks on the RTL of commit ``9c1da34`` with
the bench of commit ``c3436de`` (``signoff run signoff/muleta_dpd.toml --only
mutants`` and ``--only coverage``, each with its own output folder, 3 and 1
cores).

- Bench: all eleven runs pass, 15 of 15 items, in 4.6 s of simulation; the
  workload still measures ``bench_cycles_per_symbol = 13.714``.
- Coverage: 99.2% of lines (1,543 of 1,555) and 99.3% of branches (671 of
  676), against 90%. The lines not reached are a few arms of the engine's
  lane control and the loader's flush path.
- Mutants: 25 of 30 caught over all modules (26 needed, open) and 14 of 20 in
  control logic (met). The run took about 16 minutes.

The bench now judges nothing before the first reset has acted, as the
interface document says, and passes from random power-up states (Verilator's
random starts 2 to 5 on all runs, the simulator's random starts 1 to 8 on the
reset, workload, reset_meet and axi_reset runs). The reset run ends with three
resets of the idle core; the outputs of one window through each engine must
leave at the same cycle after ``H0`` as after the first reset. That caught
mutant 13 (engine 2's clock gate not forced open during reset), which gave no
wrong value, only outputs 3 and 8 cycles late.

.. list-table:: Survivors of the draw over all modules
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test at the ports sees it
   * - 3
     - the output FIFO's ``in_ready`` stuck at 1
     - the drain writes only while the FIFO reports 9 words free, so the FIFO
       never fills (a probe saw its level at most 120)
   * - 14
     - the drain's clock gate test enable inverted, so the gate stays open
     - an open gate changes nothing at the ports
   * - 19
     - a lane starts before its gains are fetched
     - the primer delivers gains 0 to 9 before rows 5 to 7 are written, so the
       start condition already implies them
   * - 21
     - the first error word is taken one slot early
     - it is read only after its first write, the same with or without the
       mutant
   * - 24
     - bit 0 of the primed count stuck at 1
     - it matters only when the primer is late, which no run made happen
       (finding B2 of the review table)

The control survivors (90, 97, 102, 103, 105, 106) change reads that nothing
uses afterwards, or the primer's choice between two jobs of the same urgency,
which gave identical outputs cycle for cycle in a stress run outside the bench.
These reasons come from probes and reading, not from proofs. The miss stands in
``signoff/pending``.

First sign-off of the bench and mutants
=======================================

We ran the sign-off's function checks on the RTL of commit ``11808a7``
(``signoff run signoff/muleta_dpd.toml --only bench`` and ``--only mutants``,
each with its own output folder).

Bench
-----

All eleven runs pass on the RTL, and the workload measures the throughput
goal::

  PASS  bench        15 of 15 items passed, 157 s
  figures: bench_cycles_per_symbol=13.714

Mutants
-------

The first two mutant runs stopped before any mutant, because the bench failed
on the RTL as the mutant check reads it, with no mutant on:

- ``TAP_H[0] reads 00000029, expected 00010029``: the register file wrote the
  I and Q halves of a tap through two variable part-selects in one process,
  and that reading kept only the first. Taps are now written and read through
  constant slices (commit ``22f37f0``).
- ``sym_out: word 1 is 0017f9e9, expected e017f9e9``: the primer wrote a queued
  row's flags and error as two partial writes of one array word at different
  variable indices, and the engine packed flags through a variable part-select.
  Both now use constant slices or arrays of their own (commit ``11808a7``).

The third run drew its 50 mutants and judged them in 20 minutes::

  FAIL  mutants      0 of 2 items passed, 1184 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

.. list-table:: Survivors
   :header-rows: 1

   * - Kind
     - Survivors
     - Why the bench misses them
   * - clock-gate enables and the test pin of a gate
     - 13, 14
     - an enable that is high too often changes only power
   * - output FIFO ready stuck at 1
     - 4
     - the drain keeps its own count of free words and never fills the FIFO
   * - engine lead-in and slot conditions (``go``, ``hold``, ``boundary``, accumulator and flag-write enables)
     - 19, 21, 24, 27, 90, 97, 105
     - they change when a lane moves on, and the primer is early enough in every run for the values to stay right
   * - primer lane arbitration and job queue
     - 94, 103, 106
     - they change the order in which the lanes are primed, which only shows as a lost slot
   * - response unit's early finish
     - 102
     - not yet analysed

The survivors are open in ``signoff/pending``. Each needs a better test: runs
that measure the throughput with one and two passes (where a lost slot shows
at once), and runs that stress the lead-in of one lane against the other.

Better tests
------------

The passes run then gained sustained traffic with one pass (3,136 symbols)
and two passes (1,792 symbols), each held to its steady-state throughput within
0.2% (4.571 and 9.143 cycles per symbol, both measured exactly), twelve
flushes while the engines are busy, and a random configuration with edge taps.
On commit ``7aecc47``::

  fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
  control: 14 of 20 caught, which meets its bar

.. list-table::
   :header-rows: 1

   * - Bar
     - Before
     - After
   * - all modules (26 of 30)
     - 23
     - 24
   * - control logic (14 of 20)
     - 13
     - 14

The remaining survivors over all modules are 3, 13, 14, 19, 21 and 24.
Mutants 19, 24 and 90 change the engine only when the primer is late, which
no traffic at the ports brings about with four engines, since the two lanes of
an engine start at least about 224 cycles apart. Mutants 21, 97, 102 and 105
look equivalent in effect from the RTL but the proof did not finish. Mutants
13 and 14 touch only clock gates, and mutant 3 the output FIFO's ready, which
the top leaves unconnected. They need an engine-level bench, or proofs.

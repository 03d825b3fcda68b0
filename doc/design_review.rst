Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below gives the failing case, its severity, the
fix taken into the specification (or the reason for none), and the test or run
that covers it. Findings R1 to R10 came from the first review of the plan. S1
to S4 came from a second reading of the plan and were each checked against the
specification as it now stands. P1 came from the placed design, and B1 and B2
from writing tests against mutants that survived.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - With two-cycle multipliers at the slow corner, a loop that also formed
       the normal matrix, its inverse and the saturating add took 34 to 36
       cycles, so 14.6 to 15.4 cycles per symbol against 13.72.
     - high
     - The responses and the reciprocal are formed beside the loop, one update
       ahead, from the gains as they stood before the previous update. Only the
       error path is on the loop, which the specification's schedule closes in
       31 of 32 cycles. The delta is saturated and the change applied is
       ``sat(x + delta) - x``.
     - the specification's loop table; placed timing at the slow corner; the
       workload run's cycles_per_symbol
   * - R2
     - One update needs 560 to 760 real products, so 35 to 48 fully used
       multipliers per engine, 50,000 to 76,000 cells for four engines against
       78,000 for the block.
     - high
     - Multipliers are shared by both lanes. The slope of the gain is left out
       of the linearisation, so the response to a Q step is ``i`` times the
       response to an I step and the 2x2 normal matrix is ``N I``, which halves
       the response work. The specification derives the multiplier count per
       unit, and the first synthesis checks it.
     - run record of the first synthesis (cells per unit, ENGINES choice)
   * - R3
     - Enable cleared after 30 symbols of a window: the input is held, the
       window never completes, and the block deadlocks; counting the load
       buffer out instead lets bypassed symbols overtake the open window.
     - high
     - A change of the enable first flushes the open windows, then waits for
       the loader, engines and drain to empty, then switches.
     - testbench run switching the enable both ways in mid-traffic
   * - R4
     - The first window began at the first symbol, so symbols 0 to 3 were
       guards and never left; a flushed window emitted padding.
     - high
     - A fresh stream starts with four zero guards, and each window carries its
       count of real centre symbols to the drain.
     - testbench runs: first symbols after reset; flush after 1, 20 and 112
       symbols
   * - R5
     - ``axi_rst_n`` in mid-traffic reset the taps and pass count under running
       engines.
     - high
     - The configuration lives in the ``clk`` domain and only ``rst_n`` resets
       it.
     - testbench run: ``axi_rst_n`` alone in mid-traffic, output unchanged
   * - R6
     - Ready stayed high in the cycle that first sampled ``rst_n``, and the
       loader kept its round-robin pointer, so engine 0 never got a window again.
     - medium
     - Port-facing flops take the reset straight from the port; the loader and
       drain pointers are reset by ``rst_n``.
     - testbench run: ``rst_n`` alone in mid-traffic, then an access in the
       first cycle after it ends
   * - R7
     - Priming of the next window rewrote error rows 32 to 59 before their flags
       were packed, so 28 symbols a window left with wrong flags at full rate.
     - medium
     - Flags are packed as each error row retires in the final pass and written
       into a free guard word at once. The lead-in of a window primes only its
       own rows, so priming never overtakes a finishing window.
     - workload run at full rate with random flags on every symbol
   * - R8
     - An insertion delay of 200 to 295 ps was charged against the 347 ps output
       budget of the ECO.
     - rejected
     - No change: budgets count from the mean clock arrival at the block's
       registers, and port registers must be clocked within 30 ps of it.
     - sign-off clocks and sdc checks; port slack at the ECO budgets in every
       placed run
   * - R9
     - The block alone could take the whole 2% of drop while the top's mesh adds
       its own; one via cut per crossing over the SRAM columns drops 7 mV.
     - medium
     - The 2% is the block's own, fed from its M7 pins at points written in the
       integration notes; strap pitch and via arrays are sized over the SRAM
       columns first.
     - sign-off ir at the slow corner with the stated feed points
   * - R10
     - Every signal pin of the three macros is on M4 on one vertical side, so
       clusters at the north and south edges faced their pins to other macros.
     - medium
     - SRAMs stand in columns along the west and east edges with their pins
       facing a channel of their own engine.
     - floorplan script and picture; the floorplan check of macro orientation
       and pin sides
   * - S1
     - With a reset tree of four stages, the FIFO pointers cleared at the first
       reset edge while the drain ran on for three more and pushed old symbols
       that left after the reset; an AXI write right after the reset went to a
       register file still in reset and was answered OKAY and lost.
     - high
     - The port flops and FIFO pointers are held until the last tree stage has
       released, and core accesses are answered with SLVERR until then ("core
       ready", ``H0 + 8``).
     - testbench runs: ``rst_n`` in mid-traffic with the reset timing table
       checked; an AXI write in the first ``axi_clk`` cycle after the reset,
       read back
   * - S2
     - The plan did not say which wanted symbol an output is compared with;
       reading "error of symbol k" as output k minus symbol k makes the solver
       chase a channel delay that the window cannot hold.
     - high
     - Error row ``k`` is output ``k`` minus symbol ``k - 4``, the taps carry a
       total delay of 8 samples, and outputs 0 to 6 and beyond 63 are masked.
       The model's example channel peaks at that delay.
     - the model's self-test (error falls pass by pass); every value check of
       the testbench, whose vectors come from the model
   * - S3
     - Clock gating of idle units kept their flops from seeing the synchronous
       reset, so a drain that powered up reading "idle, next engine 2" kept that
       state and emitted windows out of order.
     - high
     - Every functional clock gate is forced open from the first reset edge
       until ``H0 + 4``.
     - the bench's reset and workload runs from three random power-up states
       (``make random-start``), which pass; the reset run's three resets of the
       idle core, whose outputs must leave at the same cycles as after the
       first reset (they catch engine 2's gate left shut during reset); the
       four-state reset run, which fails on an X edge at any gate after ``E0``
   * - S4
     - A one-cycle ``rst_n`` between two ``axi_clk`` edges dropped a table read
       that the slave had passed on, so the bus hung; an ``axi_rst_n`` made the
       slave forget a read that the register file later answered, and the
       answer was returned for the next read.
     - high
     - The register file holds core ready low for 8 cycles after the reset, so
       the slave always sees it and answers a pending access with SLVERR. After
       ``axi_rst_n`` the slave passes no new access until the register file has
       dropped its answer to the old one.
     - testbench runs: ``rst_n`` for one edge with a table read pending;
       ``axi_rst_n`` with a table read pending, then a status read
   * - P1
     - The port-facing flops of the output side (output FIFO pointers,
       ``sym_out_valid``) clear at the first edge that samples ``rst_n``,
       which enters on the west edge. After its 267 ps input delay the reset
       must cross the die to the south-east corner in the same cycle, and the
       placed design misses that by 209 ps.
     - high
     - Fixed. The output side takes the clear through a flop of its own, so it
       clears at ``E0 + 1`` and is held one edge longer; the interface's reset
       table says so, and a symbol shown in the cycle after ``E0`` is a result
       from before the reset. The output FIFO then had +39 ps after placement.
     - placed timing (``runs/placement_repair.rst``); the testbench's reset and
       reset_meet runs, which check the new table exactly and fail on copies
       of the RTL with the old clear or one flop more
   * - B1
     - The specification gave window ``w`` to engine ``w mod ENGINES`` but did
       not say where ``w`` restarts. After a flush the loader hands the fresh
       stream's first window to the engine after the last one used, while a
       reading of "fresh stream" would restart at engine 0.
     - low
     - Settled in the specification to the built behaviour: windows are
       counted from the last reset, across flushes and mode switches, and the
       drain follows the same count. Order and values at the ports are the
       same either way; only ``STATUS`` bits 12 to 8 and the timing differ.
     - the flush runs of the testbench (order and values); the engine that a
       window takes is not checked by any run
   * - B2
     - The testbench cannot see an engine lane that sits out an update slot
       or repeats a lead-in slot, since it checks values and order and, for
       timing, only the steady-state rate and the cycle of each output after
       a reset. Its ``flush`` call also assumes that the loader has taken
       every symbol sent before it.
     - low
     - Open, listed as a weakness of the testbench. The mutants that only a
       late primer would show (24 and 90 of the last draw) survive for this
       reason.
     - the mutant run of ``runs/second_function_signoff.rst``, whose
       survivors 24 and 90 need a late primer

Muleta-DPD specification
========================

Muleta-DPD predistorts the symbol stream of one DVB-S2X carrier ahead of the
shaping filter. It keeps a model of the satellite channel (transmit and
input-multiplexer filter, amplifier, output-multiplexer and matched filter) and
adjusts each symbol by the small variation algorithm until the modelled channel
output approaches the wanted symbols. The algorithm and the channel model follow
"Real-time Iterative Pre-distortion in Commercial DVBS2X Satellite Modulator"
(Potier and Lavallée, Journal of Communications, 2020), sections II-A and II-B.

The block is built in ASAP7 with a 1.5 GHz core clock, as one flat level named
``muleta_dpd``. A 512-bit sample bus from the up-converter to the DAC
serializers crosses it from north to south through two register stages that
the block places.

This document is the specification. Port and register behaviour as seen from
outside is in the interface description. The review of the
plan is kept in the design review.


Data flow
---------

.. code-block:: text

   sym_in -> slice -> input FIFO -> loader -> engine 0..ENGINES-1 -> drain -> output FIFO -> slice -> sym_out
                            |                                          ^
                            +------------------ bypass ----------------+

- The framer pushes symbols into the input FIFO through a register slice.
- The loader cuts the stream into windows of 64 symbols (4 leading guards, 56
  centre symbols, 4 trailing guards). Consecutive windows overlap by 8
  symbols. Window ``w`` goes to engine ``w mod ENGINES``. Windows are counted
  from the last reset, across flushes and mode switches, so the first window
  of a fresh stream goes to the engine after the one that took the last
  window; the drain follows the same count.
- Each engine runs two windows at once, in lanes A and B, and makes the
  configured number of passes (1 to 3) over each.
- The drain takes finished windows in order and writes their real centre
  symbols into the output FIFO, which feeds the shaping filter.
- With predistortion off, the drain moves symbols from the input FIFO to the
  output FIFO unchanged (bypass).

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
   * - ``muleta_dpd``
     - top level, parameter ``ENGINES`` (default 4, accepted 2 to 5)
   * - ``dpd_reset_tree``
     - pipelined reset of the core and the reset holds of the ports
   * - ``dpd_port_slice``
     - register slice at a symbol port
   * - ``dpd_fifo``
     - 128-word FIFO on one ``fakeregfile_128x64``
   * - ``dpd_loader``
     - window assembly, overlap, round robin, flush padding
   * - ``dpd_engine``
     - window buffers, state buffers, gain table, lanes, primer, update loop
   * - ``dpd_drain``
     - in-order read-out, flag unpacking, bypass
   * - ``dpd_axil_slave``
     - AXI4-Lite slave on ``axi_clk``
   * - ``dpd_regfile``
     - configuration, status, table access on ``clk``
   * - ``dpd_bus_stages``
     - two 512-bit register stages of the pass-through bus
   * - ``dpd_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``dpd_ram_64x28``, ``dpd_ram_128x64``, ``dpd_regfile_128x64``
     - SRAM wrappers

ENGINES is the size parameter. Only 4 and 5 reach the throughput target. The
first synthesis chose between them (see the run record of the first
synthesis).


Symbol formats and number formats
---------------------------------

Every value is a two's complement integer. A complex value is a pair (I, Q) of
equal width. "LSB" gives the weight of the least significant bit.

.. list-table:: Fixed-point formats
   :header-rows: 1

   * - Quantity
     - Bits (each of I and Q)
     - LSB
     - Range
   * - wanted symbol ``s`` (input)
     - 12
     - 2^-11
     - [-1, 1)
   * - predistorted symbol ``x`` (output)
     - 14
     - 2^-11
     - [-4, 4)
   * - interpolator taps ``h[0..7]``, decimator taps ``c[0..7]``
     - 12
     - 2^-10
     - [-2, 2)
   * - interpolated sample ``u``, amplifier output ``v``
     - 16
     - 2^-13
     - [-4, 4)
   * - table gain ``G`` and slope ``D``, interpolated gain ``g``
     - 16
     - 2^-14
     - [-2, 2)
   * - error ``e``
     - 18
     - 2^-13
     - [-16, 16)
   * - response ``R``, interpolator response ``w``
     - 16
     - 2^-10
     - [-32, 32)
   * - normal value ``N`` (real, unsigned)
     - 37
     - 2^-20
     -
   * - correlation ``b``
     - 40
     - 2^-23
     -

Two operators are used throughout. ``rnd(a, k)`` is ``(a + 2^(k-1)) >> k``
with an arithmetic shift (round half up), and ``rnd(a, 0) = a``. ``satN(a)``
clamps ``a`` to the range of an N-bit signed number. Complex products are
formed as (aI bI - aQ bQ, aI bQ + aQ bI) at full width before any rounding.

The input word carries I in [11:0], Q in [23:12] and the frame flags in
[27:24]. Bits [31:28] are reserved, must be written as zero, and are never
read. The output word carries x.I in [13:0], x.Q in [27:14] and the same flags
in [31:28]. In bypass x = s, sign-extended. The flags of a symbol always leave
with that symbol.


Windows
-------

After a reset, a change of the enable or a flush, the loader starts a fresh
stream. Stream position ``p`` counts the real symbols from 0. Window ``w``
holds positions ``56w - 4`` to ``56w + 59`` in rows 0 to 63, so row ``i`` is
position ``56w - 4 + i``. Positions below 0 are zero guards with zero flags.
Rows 4 to 59 are the centre symbols. Rows 56 to 63 of window ``w`` are rows 0
to 7 of window ``w + 1``.

Each window carries its count of real centre symbols, 1 to 56. A window is
handed to its engine when row 63 is written. A flush completes every open
window that holds at least one real centre symbol by padding it with zero
symbols (zero flags), and the drain emits exactly the real count of each
window. A window with no real centre symbol is never formed.


Channel model
-------------

Inside a window the engine keeps, for each lane:

- ``x[0..63]``: the predistorted symbols, which start equal to ``s``.
- ``u[0..127]``: interpolated samples, two per symbol.
- ``v[0..127]``: amplifier outputs.
- ``e[0..63]``: errors of the channel outputs.

Interpolator. Sample ``n`` depends on the symbols ``x[(n - t)/2]`` for the
taps ``t = 0..7`` with ``n - t`` even. A change of symbol ``j`` reaches samples
``2j`` to ``2j + 7``. Symbols outside 0..63 count as zero. Samples 128 and
above are not kept, because they reach only outputs beyond 63.

Amplifier. With ``p = u.I^2 + u.Q^2`` (LSB 2^-26) and ``a = p >> 11``, the
segment is ``k = a[16:10]`` and the fraction ``f = a[9:0]``; if ``a >= 2^17``
then ``k = 127`` and ``f = 1023``. The table entry ``k`` holds ``G`` and ``D``,
and ``g = sat16(G + rnd(D * f, 10))`` for each of I and Q. The amplifier
output is ``v = sat16(rnd(g * u, 14))``.

Decimator. Output ``y[k] = rnd(sum over t of c[t] * v[2k - t], 10)``. Samples
``2j`` to ``2j + 7`` reach outputs ``j`` to ``j + 7``.

Error. The channel delays a symbol by 8 samples, so output ``k`` is compared
with symbol ``k - 4``: ``e[k] = sat18(y[k] - (s[k - 4] << 2))`` for
``7 <= k <= 63``. Outputs 0 to 6 depend on symbols before the window, and
outputs beyond 63 on samples that are not kept, so their error is zero and they
take no part in an update ("masked outputs"). The taps must be loaded with
their total delay at 8 samples (the peak of ``h`` convolved with ``c`` near
sample 8) for the update to converge.


Priming
-------

Priming computes the channel of a new window from ``x = s``:

- ``u[n] = sat16(rnd(sum of h[t] * x[(n - t)/2], 8))``
- ``v[n]`` from ``u[n]`` as above
- ``e[k]`` for ``7 <= k <= 63`` as above, and 0 for ``k < 7``

A primed row ``r`` is the sample pair ``2r, 2r + 1`` and the error row ``r``.
Sample row ``r`` uses the symbols ``r - 3`` to ``r``, and error row ``r`` uses
sample rows ``r - 4`` to ``r``. A primed value depends only on ``s``, so the
order of priming does not change a result, provided that every row is primed
before an update touches it.

The first 4 update slots of a window (the lead-in) prime rows 0 to 8. During
pass 1 the primer stays ahead of the updates: during update ``j`` it primes row
``j + 9``. Rows 0 to 6 of the error buffer hold zero errors, and rows 4 to 6 still carry the flags of their symbols.


Update
------

An update of symbol ``j`` in a pass does the following, with all values as they
stand after the previous update of the same window unless said otherwise.

1. Response. With ``gr[n]`` the gain of ``u[n]`` as it stood before the
   previous update of the same window (at the start of a pass: as it stands),
   and 0 for ``n >= 128``:

   - ``w[t] = sat16(rnd(gr[2j + t] * h[t], 14))`` for ``t = 0..7``
   - ``R[m] = sat16(rnd(sum over t of c[2m - t] * w[t], 10))`` for
     ``m = 0..7``, summed over ``0 <= 2m - t <= 7``, and ``R[m] = 0`` where
     output ``j + m`` is masked

   ``R[m]`` is the response of output ``j + m`` to a unit step of ``x[j].I``.
   The response to a step of ``x[j].Q`` is ``i R[m]``, because the slope of the
   gain is left out of the linearisation. The 2x2 normal matrix is then
   ``N I`` with ``N = sum over m of (R[m].I^2 + R[m].Q^2)``.

2. Correlation. ``b = sum over m of conj(R[m]) * e[j + m]``, that is
   ``b.I = sum (R.I e.I + R.Q e.Q)`` and ``b.Q = sum (R.I e.Q - R.Q e.I)``.

3. Solve. If ``N < 2^12`` (the floor, 2^-8 in value) the update changes
   nothing, and ``r1`` and the shift are taken as 0. Otherwise, with ``L`` the position of the leading one of ``N``:

   - ``m = N >> (L - 15)`` if ``L >= 15``, else ``N << (15 - L)``, so
     ``2^15 <= m < 2^16``
   - ``r0 = SEED[m[14:9]]`` with ``SEED[i] = floor(2^31 / (2^15 + 512 i + 256) + 1/2)``
   - ``r1 = (r0 * (2^17 - ((m * r0) >> 15))) >> 16``
   - ``bt = sat24(rnd(b, 12))`` for each of I and Q
   - ``delta = sat16(-rnd(bt * r1, L - 4))`` for each of I and Q

   ``r1`` is the reciprocal of ``m`` to about 13.7 bits after one Newton step.
   ``delta`` is in the LSB of ``x``.

4. Apply. ``x_new = sat14(x[j] + delta)`` and ``d = x_new - x[j]`` (the change
   applied, 15 bits). For each sample ``n = 2j + t`` below 128:

   - ``u_new[n] = sat16(u[n] + rnd(d * h[t], 8))``
   - ``v_new[n]`` from ``u_new[n]`` through the table
   - ``dv[n] = v_new[n] - v[n]``

5. Error. For each unmasked output ``k = j..j + 7``:
   ``e[k] = sat18(e[k] + rnd(sum over the changed n of c[2k - n] * dv[n], 10))``.

The responses are one update old, which approximates the reference algorithm.
The error itself is always exact to the arithmetic above.

A pass updates ``j = 0..63`` in order. The final pass stops after ``j = 59``,
because no output depends on later updates. A window therefore takes
``4 + 64 (P - 1) + 60`` update slots for ``P`` passes, which is 192 slots for 3
passes. The window's output is ``x[4 .. 3 + count]`` with the flags of the same
rows.


Schedule
--------

An update slot is 32 cycles of ``clk`` per lane. An engine starts an update
every 16 cycles, alternating between lanes A and B, so each lane starts one
every 32 cycles and the loop of one lane from one update to the next closes in
32 cycles.

Window time is 192 x 32 = 6,144 cycles. Each engine finishes two windows of 56
centre symbols every 6,144 cycles, so four engines give one symbol every
6,144 / 448 = 13.714 cycles, 109.4 MBd at 1.5 GHz. Five engines would give
8.78 cycles per symbol.

A window of ``P`` passes takes 64 ``P`` slots, 2,048 ``P`` cycles. With an
idle engine and drain and a ready output, its first symbol is taken at
``sym_out`` 2,048 ``P`` + 22 to 2,048 ``P`` + 37 cycles after the ``clk`` edge
that writes row 63, and the others follow one a cycle, so the last leaves
2,048 ``P`` + 92 cycles after that edge at most. The spread of 16 cycles is
the wait for a lane's slot boundary.

The loop carries a stream of 8 samples, one a cycle. Cycle 0 is the start of
the lane's slot, sample ``t`` (0 to 7) enters the first multiplier at cycle
``1 + t``, and lane B runs the same table 16 cycles later.

.. list-table:: Loop of one lane
   :header-rows: 1

   * - Cycle
     - Step
     - Real multipliers
   * - 0
     - clamp and apply delta (``d``, ``x_new``)
     -
   * - 1
     - ``x_new`` written to row ``j`` of the work buffer
     -
   * - 1 + t
     - ``d * h[t]``
     - 4 (15 x 12)
   * - 2 + t, 3 + t
     - old ``u`` read, ``u_new``
     -
   * - 4 + t
     - ``|u|^2``
     - 2 (16 x 16)
   * - 6 + t, 7 + t
     - segment and fraction, table read
     -
   * - 9 + t
     - ``D * f``
     - 2 (16 x 11)
   * - 11 + t
     - ``g = G + rnd(D f, 10)``
     -
   * - 12 + t
     - ``g * u``
     - 4 (16 x 16)
   * - 13 + t, 14 + t
     - old ``v`` read, ``v_new`` and ``dv``
     -
   * - 15 + t
     - ``c * dv`` for four outputs
     - 16 (12 x 17)
   * - 17 + t
     - accumulation; each error is updated in the cycle of its last sample (17, 19, 21, 23, then four at 24)
     -
   * - 21 to 25
     - ``b`` products as the errors finish
     - 16 (16 x 18)
   * - 27
     - ``x[j + 1]`` read for the next update
     -
   * - 28
     - ``bt = sat24(rnd(b, 12))``; response for update ``j + 2`` started
     -
   * - 29
     - ``bt * r1``
     - 2 (24 x 18)
   * - 30, 31
     - clamp limits from the new ``x``, shifted delta ready
     -

Every loop multiplier serves both lanes, one in each half of the 32 cycles, for
46 real multipliers in the loop. The ``g u``, ``c dv`` and ``b`` products form
their complex sums, with the rounding half, in the multiplier's second
register stage, so the stage after them only saturates and subtracts. The negation and rounding of ``delta`` are
folded into the clamp, which compares the shifted product against
``2 (8191 - x)`` and ``2 (-8192 - x) - 1``.

Responses. The response for update ``j + 2`` starts at cycle 28 of update
``j``, from the gains that the loop of update ``j`` has just produced and from
lookups of the stored ``u`` of the samples that no update of the pass has
touched yet. The response unit takes one job every 16 cycles, has a latency of
23 cycles, and uses 30 real multipliers. The engine reads the response at cycle 20
of the next slot, so 23 is the longest latency it allows.

State ports. Each slot reads sample row ``(j + 5) mod 64`` for the lookups and
refills rows ``(j + 4) mod 64`` and ``(j + 8) mod 64``, so the last slots of a
pass fetch the first rows of the next and a pass boundary costs no slot.

.. list-table:: Port use in the slot of lane A (lane B adds 16)
   :header-rows: 1

   * - Port
     - Cycles
   * - ``u`` buffer
     - read at 10 (row ``j + 5``) and 12 (row ``j + 4``), write at 5 (row ``j``)
   * - ``v`` buffer
     - read at 16 (row ``j + 4``), write at 16 (row ``j``)
   * - error buffer
     - read at 17 (row ``j + 8``), write at 18 (row ``j``)
   * - gain table
     - loop 7 to 14, lookups 15 and 16; the primer has 1 to 6 and 17 to 22
   * - work buffer of the lane
     - ``x`` write at 1, ``x`` read at 27, flag words at 20; the primer takes the rest
   * - state writes of the primer
     - any cycle without a loop write

Lead-in and priming. The lead-in job of the primer (rows 0 to 8) starts at
cycle 0 of the first lead-in slot, and in pass 1 the job for row ``j + 9``
starts at cycle 0 of slot ``j``. The engine takes the primer's rows 0 to 7 and
the gains of samples 0 to 9 straight into the lane's registers. A lead-in slot
repeats, and in pass 1 a lane sits out a slot, if the primer is late; the
results stay exact and only time is lost. The primer has 5 complex and 4 real
multipliers (24 real) and queues of four rows for each lane. In the engine's
harness it delivered rows 0 to 8 of a lead-in within 89 cycles while the
other lane was priming, and each pass-1 row within 29 of the 31 cycles
allowed, so no slot was lost.

Flag words 0 to 3 are written in final-pass slots 14, 21, 28 and 35. Words 4
to 6 are held in registers and written with word 7 in slot 59, because with one
pass the primer still reads rows 60 and 61 while they complete.

.. list-table:: Multipliers and registers per engine
   :header-rows: 1

   * - Unit
     - Real multipliers
     - Registers (synthesis of commit ``0f3d54f``)
   * - loop, lane state and control
     - 46
     - 9,717
   * - response unit
     - 30
     - 3,988
   * - primer
     - 24
     - 5,392

The run records of the first synthesis and of the placement of commit
``0f3d54f`` give the cells per unit, which are far above the planned size; see
Size below.


Size
----

A real multiplier of 16 x 16 bits takes about 1,000 cells of ASAP7 once it
meets 667 ps. The loop needs 46 of them to keep its 8-sample stream inside 32
cycles, the response unit 30 and the primer 24, so each engine holds about 100
real multipliers and 19,000 register bits. The synthesis of commit ``0f3d54f``
gave 137,600 cells an engine (primer 30,700, response unit 32,400) and 560,600
for the block with four engines, against a planned 78,000. Five engines would
give about 700,000, so four is the nearer count, and four or five are the only
counts that reach the throughput target.

The plan's 78,000 cells cannot hold the work at the specified widths. The
algorithm needs about 420 real products an update, and the block must make one
update every 4.6 cycles, so about 90 multipliers must be busy in every cycle
(90,000 cells at 16 bits even with perfect sharing). We correct the planned
size to about 560,000 synthesized cells for four engines, as built.

The engine count may go below its range when a level would not fit the
machine. One engine would give about 145,000 cells, inside the size limit,
but one symbol every 55 cycles (27 MBd), a quarter of the carrier rate that
the chip needs from each block. We keep four engines and list the size as
open.

That is far more than one sign-off level holds on this machine (about 110,000
synthesized cells on ASAP7). Hardening the engine as a level of its own, placed
four times in a top level that holds the loader, drain, FIFOs, register file,
AXI slave and bus stages, would make every level small enough once the engine
itself is below 110,000 cells. The engine must therefore first shrink by about
a fifth: the primer's and response unit's multipliers are used only part of
the time and can share, and their widths can follow the precision that an
approximate response needs. The floorplan below already keeps each engine's
SRAMs and logic together at the west and east edges, which suits that split.
Until it is made and reviewed, the flow places the block flat.


Memories
--------

Each engine holds eight SRAMs. Two more serve as the input and output FIFO, for
34 in all. Every SRAM stands behind a wrapper module, and the simulation uses
the wrapper's own model.

.. list-table:: Memories of one engine
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - window buffer
     - ``fakeram7_64x28`` (1RW)
     - 4
     - load role: s.I [11:0], s.Q [23:12], flags [27:24]; work and drain roles: x.I [13:0], x.Q [27:14]
   * - interpolated sample buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 1
     - row ``64 L + r``: ``u[2r]`` in [31:0], ``u[2r+1]`` in [63:32], each I in the low half
   * - amplifier output buffer
     - ``fakeregfile_128x64``
     - 1
     - as above for ``v``
   * - error buffer
     - ``fakeregfile_128x64``
     - 1
     - row ``64 L + k``: ``e[k]`` I [17:0], Q [35:18], flags of symbol ``k - 4`` [39:36]
   * - gain table
     - ``fakeram7_128x64`` (1RW)
     - 1
     - entry ``k``: G.I [15:0], G.Q [31:16], D.I [47:32], D.Q [63:48]

Lane ``L`` is 0 for A and 1 for B. The four window buffers take the roles load,
work A, work B and drain. When a lane finishes a window, its work buffer
becomes the drain buffer, the load buffer becomes the lane's work buffer, and
the old drain buffer (which must be empty) becomes the load buffer. A lane
starts a window only when the load buffer is full and the drain buffer is
empty.

The rows that enter and leave a lane's span in one update are never the same
row, so no state row is read in the cycle in which it is written.

Flags. The load buffer holds each symbol with its flags. Priming moves the
flags of symbol ``k - 4`` into error row ``k``, where they ride through every
pass. In the final pass, as error row ``k`` (8 to 59) leaves the span, its
flags are packed seven to a 28-bit word: word ``q`` holds symbols ``7q + 4`` to
``7q + 10``, symbol ``7q + 4 + i`` in bits ``[4i + 3 : 4i]``. Words 0 to 3 are
written to rows 0 to 3 of the window buffer, which are free once ``x[3]`` is
final, and words 4 to 7 to rows 60 to 63, which the final pass never updates.
Word 7 is written after ``j = 59``. The drain reads the flag words first.

The FIFOs hold one symbol a word in bits [31:0], bits [63:32] are written as
zero.


Control
-------

The configuration (taps, pass count, enable) lives in the ``clk`` domain and is
written over AXI4-Lite. Engines read it only while idle. A write of taps, table
or pass count while the datapath is busy is answered with SLVERR and changes
nothing; so is a table read. The datapath is busy while the enable is on or any
symbol is held in the loader, an engine, the drain or the bypass path. Symbols
in the input and output FIFOs do not count.

- Flush: closes the open windows as above, then the loader starts a fresh
  stream. A flush with no open window does nothing. In bypass it does nothing.
- Enable change: the loader stops taking symbols from the input FIFO and, with
  predistortion on, flushes. The mode switches after 8 consecutive cycles in
  which the loader, the drain and every engine are idle and every window loaded
  has been drained, and the loader then starts a fresh stream. No symbol is
  lost or reordered. Symbols that arrive meanwhile wait in the input FIFO.
- A flush or a switch that arrives while a fresh window holds only its zero
  guards drops that window without handing it over.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 666.7 ps (1.5 GHz)
     - core, bus stages, SRAMs
   * - ``axi_clk``
     - 1,333.3 ps (750 MHz)
     - AXI4-Lite slave; ``clk`` divided by 2 at the chip's clock generator, rising edges aligned with ``clk``

The two clocks are synchronous and timed together, so no path between them
needs a synchronizer. Requests from the slave to the register file are a level
handshake held for at least one ``axi_clk`` period, so every ``clk`` edge sees a
stable request.

Modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
100 MHz scan clock and ``scan_en`` is timed as an input. Every clock has 20 ps of
setup and 8 ps of hold uncertainty in both modes.


Resets
------

Both resets are active low and synchronous. ``rst_n`` belongs to ``clk`` and
``axi_rst_n`` to ``axi_clk``.

The reset tree of the core has three register stages. With ``E0`` the ``clk``
edge that first samples ``rst_n`` low and ``H0`` the first edge that samples it
high again:

- The input side's port-facing flops (``sym_in_ready``, the input FIFO's
  pointers) clear at ``E0``, straight from the port, and are held clear until
  the last tree stage has released, plus a stretch of 4 cycles so that the
  AXI slave has seen the reset. ``sym_in_ready`` can rise first at ``H0 + 8``.
- The output side's port-facing flops (``sym_out_valid``, the output FIFO's
  pointers) take the same clear through one more flop, so they clear at
  ``E0 + 1`` and are held one edge longer. ``rst_n`` enters on the west edge
  and the output side stands in the south-east corner; the flop lets the
  clear cross the die in a cycle of its own, where straight from the port it
  would have had to cross after the port's input delay (run
  ``placement_105dd7c``: -209 ps). A symbol that ``sym_out`` shows in the
  cycle after ``E0`` is a result from before the reset and may still be
  taken at ``E0 + 1``; the output FIFO then empties, and whatever the drain
  writes until the clear ends is discarded.
- The deeper logic is reset from ``E0 + 3`` and released at ``H0 + 3``.
- Every functional clock gate is forced open by a flop set at ``E0``, so the
  gated clocks tick from ``E0 + 1`` through ``H0 + 4`` and the gated flops see
  their reset whatever their state at power-up.
- The register file signals "core ready" to the AXI slave. It is low from
  ``E0`` until ``H0 + 8``, and the register file ignores requests meanwhile.
  The slave answers SLVERR to every access that it holds at an ``axi_clk``
  edge with core ready low, also when the access's turn comes after core
  ready has risen, and passes none of them to the register file.
- SRAM contents are kept.

``axi_rst_n`` resets only the slave: its handshakes and pending responses. The
configuration and the traffic are unaffected. An access that the slave had
passed to the register file may take effect, and its response is dropped. After
``axi_rst_n`` the slave passes no new access to the register file until the
register file has dropped its answer to the old one.


Test
----

Full scan with muxed-D flops (``SDFHx1_ASAP7_75t_R``, whose only output is QN,
so chains invert) in 16 chains. The ``axi_clk`` flops (about 150, in the AXI
slave) take one chain of their own, so no chain changes clock, and the other
15 chains share the ``clk`` flops within 10% of each other. The ``axi_clk``
chain cannot be as long as the others, and the balance rule is held among the
chains of one clock. Chains are stitched by location
after global placement. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``dpd_clock_gate``, with the test enable on ``scan_en``. Engines, loader, drain
and FIFOs are gated when idle. The bus stages are not gated. The scan ports are
declared in the RTL with the outputs tied low until the chains are stitched.


Floorplan
---------

The outline is a rectangle with width 1.4 times height, sized for 61%
utilization (cells and macros over the core). The SRAMs take 6,780 um2.

.. code-block:: text

                     north: dac_bus_in (middle third)
      +----+-------------+-------------+-------------+----+
      | E0 |  E0 logic   | bus stage 1 |  E2 logic   | E2 |
      |SRAM|             |             |             |SRAM|
      |cols|             |  bus wires  |   drain     |cols|
    W |    | reg file    |  M5 and M7  |             |    | E
      |    | loader      |             |             | E3 |
      | E1 | in FIFO     |             |  E3 logic   |SRAM|
      |SRAM|  E1 logic   | bus stage 2 |  out FIFO   |    | sym_out
      +----+-------------+-------------+-------------+----+
                     south: dac_bus_out (middle third)

- Bus: the 1,024 pins sit in a band centred on the north and south edges, no
  wider than the middle third, with bit ``i`` in and out at the same x. Stage 1
  sits under the north pins and stage 2 above the south pins. No macro enters
  the band.
- SRAMs: every signal pin of the three macro types is on M4 on one vertical
  side. Engines 0 and 1 stand in columns along the west edge, mirrored so the
  pins face east. Engines 2 and 3 stand along the east edge with pins facing
  west. Each pin side faces a channel of standard cells of its own engine.
- The register file, input FIFO and loader sit in the middle of the west half,
  by their pins. The drain sits in the east half. The output FIFO and the
  ``sym_out`` slice sit in the south-east corner, by the ``sym_out`` pins on
  the southern third of the east edge. The east third of the south edge holds
  no pin and no macro, for the ECO.
- Signals route on M1 to M7. M8 and M9 are left to the top level's power.

The RTL is frozen at commit ``9c1da34`` (see RTL freeze below), and the
outline with it. The floorplan script still derives the outline from the
synthesized netlist, prints it, and then builds the frozen one, which it
refuses when the netlist would fill more than 61% of its core.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Width
     - Height
     - Area
   * - die
     - 450.198 um
     - 321.570 um
     - 144,770 um2
   * - core
     - 448.038 um (8,297 sites)
     - 319.410 um (1,183 rows)
     - 143,108 um2

The die is 1.400 times as wide as it is high. The swapped netlist of the
frozen RTL, 80,434 um2 of cells and 6,782 um2 of SRAM, fills 60.94% of the
core.

The other sizes of the floorplan are:

.. list-table:: Floorplan sizes
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - core margin
     - 1.08 um a side
     - room for the pins between the core and the die's edge
   * - SRAM columns
     - two a side per engine, 18 um apart in the east; in the west the inner
       column stands a whole number of 2.16 um steps from the outer one
     - the inner column's pins face a channel of about 16 um of rows, which
       still get taps; west pins then meet the M5 tracks and the SRAM grid as
       the outer column's do
   * - bus pins
     - 512 a side on M5, two tracks apart, a band of 49 um
     - well inside the middle third; bit ``i`` in and out at the same x
   * - bus stage fences
     - 10 um deep, 4 um wider than the pin band
     - one row of flops a bit under the north pins and over the south pins,
       with room for the hold buffers of the bus inputs (at 8 um, 2,623 cells
       filled 84% of the north fence before the last hold pass, which then
       asked for 1,488 more)
   * - ECO keep-out
     - east third of the south edge, 12 um deep
     - no pin and no macro there; the east SRAM columns and the output FIFO start above it
   * - west and east pins
     - M6, four tracks apart
     - they cross the SRAM columns above the macros' M4 obstructions


RTL freeze
----------

The RTL is frozen at commit ``9c1da34``, with the outline above. From then
on an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason. The size miss that sign-off reports
(see Size) is such a reason. A smaller engine, hardened as a level of its
own, would be a change after the freeze and would move the outline with it.


Power
-----

The grid has M1 and M2 rails, straps on M5, M6 and M7, and straps over each
SRAM column that reach the macros' M4 supply pins. The M7 straps are the
block's power pins. The SRAMs are counted at 2 mW per 64-word macro and 3 mW
per 128-word macro (86 mW for the 34, estimates). Static drop must stay within
2% of the supply on each rail at the slow corner.

The top level's M8 straps are expected every 21.6 um per net, east to west,
VDD at ``y = 5.4 + 21.6 k`` um and VSS half a pitch above, each landing on
every M7 stripe of its net. Sign-off feeds the block at those landing points,
870 a net. The integration notes give the same figures to the top level.

On the workload at SS the SRAMs draw about half of the block's 493 mW (their
Liberty's power on top of the estimates above), on a few hundred square
microns at the die's west and east edges. The grid is sized there:

- Over the whole core, M7 stripe pairs (0.544 um, 0.64 um apart) every
  10.8 um, M6 every 5.4 um and M5 every 5.4 um.
- Over each SRAM column, M7 pairs every 2.4 um over the whole core height,
  found from the placed macros.
- Over each SRAM, M5 straps every 1.08 um onto the M4 bars and M6 straps
  every 1.35 um, joined to the column's M7.
- Short M5 straps at the ends of rows that stop at a macro's halo.

With one M6 strap and two M7 stripes per 64-word SRAM the drop was 6.31% on
VDD and 6.59% on VSS (run ``group_signoff``). Column pairs every 2.7 um
gave 2.04% on VDD, and the final grid gives 1.86% on each rail, 11.7 mV at
the 64-word SRAMs of engines 2 and 3, on 492.6 mW (run ``ir_columns``).

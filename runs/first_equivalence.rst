First equivalence check
=======================

We proved the placed netlist of ``muleta_dpd`` (``ENGINES = 4``) equal to the
RTL. This is the last netlist of the flow: the scan flops are swapped in, the
16 chains are stitched and the repair buffers of placement are in. The check
is ``make equiv``, and ``make equiv-selftest`` shows that it refuses a wrong
netlist. The commands and job files are in ``tools/equiv.mk`` and the scripts
beside it.

What ran
--------

The RTL is the clean tree of commit ``0f3d54f`` (RTL state ``ccdbc25f``), and
the netlists are the flow's own ``build/synth/muleta_dpd.v`` and
``build/place/muleta_dpd.odb`` of the same state. Another engineer was running
the flow at the time, so we copied the RTL, the netlist and the placed
database into ``build/equiv/flow_state`` and pointed the check at the copies::

  make EQUIV_DIR=build/equiv/flow_state EQUIV_RTL_FILES="<copied rtl/*.sv>" \
       EQUIV_NETLIST=<copied netlist> EQUIV_PLACE_DB=<copied odb> equiv equiv-selftest

Without these variables the check reads ``rtl/``, ``build/synth`` and
``build/place`` in place and writes to ``build/equiv``.

The whole design in one job gave no answer, so the proof is split into links.
Each link has a wall budget of 900 s and a memory budget of 16 GB, and only
exit 0 counts as a pass. The make include runs them one after another with 8
threads on cores 0 to 7. We ran two at a time, the second on cores 8 to 14
with 7 threads (``CORES=8-14 THREADS=7``), which was the case for ``top``
and ``dpd_response``.

.. list-table::
   :header-rows: 1

   * - Link
     - Golden
     - Candidate
     - Boxes
   * - ``dpd_primer``
     - RTL of the primer
     - module ``dpd_primer`` of the netlist
     -
   * - ``dpd_response``
     - RTL of the response unit
     - module ``dpd_response`` of the netlist
     -
   * - ``dpd_engine``
     - RTL of the engine
     - module ``dpd_engine`` of the netlist
     - primer, response unit, 8 SRAMs
   * - ``top``
     - RTL of ``muleta_dpd`` without ``scan_out``
     - netlist without ``scan_out``
     - 4 engines, 2 FIFO SRAMs
   * - ``layout``
     - netlist without ``scan_out``
     - placed netlist without ``scan_out``
     - 34 SRAMs

The four engines are one module in the netlist, so one proof covers them. The
first four links compare free registers after a reset (``rst`` held for 8
clocks in a unit, ``rst_n`` and ``axi_rst_n`` at the top). The layout link
pairs every register by name and holds ``scan_en`` at 0, so a scan flop acts
as the flop it replaced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Link
     - Exit
     - Wall (s)
     - CPU (s)
     - Peak memory (MB)
     - Points compared
     - Registers (golden, candidate)
   * - ``dpd_primer``
     - 0
     - 24
     - 119
     - 1,045
     - 234
     - 5,478, 5,392
   * - ``dpd_response``
     - 0
     - 507
     - 3,049
     - 8,148
     - 282
     - 4,021, 3,988
   * - ``dpd_engine``
     - 0
     - 78
     - 300
     - 1,385
     - 1,908
     - 9,777, 9,717
   * - ``top``
     - 0
     - 2
     - 6
     - 276
     - 2,947
     - 3,301, 3,239
   * - ``layout``
     - 0
     - 22
     - 56
     - 2,421
     - 162,781
     - 79,627, 79,627

``make equiv`` then closed with::

  equivalence dpd_primer: exit 0
  equivalence dpd_response: exit 0
  equivalence dpd_engine: exit 0
  equivalence top: exit 0
  equivalence layout: exit 0
  equivalence: placed netlist equals the RTL

The response unit is the slow link. It used more than half of its budget on
cores that other runs shared, and it had taken 191 s on the same RTL with less
load.

The layout link dropped 14,995 instances of the placed netlist, which is the
number of tap cells in it. The verdict line of every link, as the check
printed it, is kept with the tool notes under ``tools/``.

For the self-test, one ``INVx`` cell under ``gen_engine[2].u_engine`` in a copy
of the placed netlist was changed to ``BUFx2`` (``build/equiv/flow_state/bad``).
The layout link refused it with exit 1 and named the first register that
differs, ``gen_engine[2].u_engine.acc[1][0][22]`` (an accumulator bit of the
same engine)::

  inverted: \gen_engine[2].u_engine/_080110_ is now BUFx2_ASAP7_75t_R
  layout: exit code 1
  equivalence self-test: the bad netlist was refused

It took 14 s and 2.4 GB.

We ran the same links once before on a private synthesis and placement of
RTL state ``0e8e7f1d``, made with the flow's scripts and settings under
``build/equiv``, because the flow's own placement was then older than its
netlist. All five links passed there as well, with the response unit the
longest at 191 s and 3.8 GB.

Whole design in one job
-----------------------

We first tried the RTL against the whole synthesized netlist (state
``0e8e7f1d``, 560,726 cells) in one job, with the stages of synthesis as hints.
After the 900 s budget it ended with exit 2 (budget exhausted) at 8.2 GB. That
job named no reset, let no x of the RTL pass, and the checker left the stages
out, so it is not a fair measure of the whole. The engine with its primer and
response unit inside (about 138,000 cells) also ended with exit 2 after 900 s,
with 67 compare points undecided. That job had the reset but still let no x
pass. The primer and response unit became links of their own after it.

Not proved
----------

- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``axi_clk``. With two clocks the check runs without its guard against
  pulses, and timing sign-off has to cover them.
- Scan mode. ``scan_en`` is held at 0 and ``scan_out`` is removed from both
  sides, so the chains themselves are not checked.
- The reset sequence. Each unit is proved from 8 clocks of ``rst``, and the
  top from a reset state of ``rst_n`` and ``axi_rst_n`` taken at once, with no
  clock counted. That the reset tree holds ``rst`` for 8 clocks at each gated
  clock is not checked.
- Values that the RTL leaves open. The references of the engine, the primer
  and the top hold x (the read of ``table_rdata`` past its end in
  ``dpd_regfile``, and constant and index x in the engine and the primer), so
  in these links an x of the RTL lets any netlist value pass.
- The joints between the links. A box is compared at its pins, so the proof
  holds because every box of one link is the netlist module that another link
  proved. A netlist that flattens or renames ``dpd_engine``, ``dpd_primer`` or
  ``dpd_response`` needs a new split.
- The self-test. Only the layout link was shown to refuse a wrong netlist, and
  no unit or top link was given one.
- The routed netlist. Only the placed database was checked.

Second run
----------

``make equiv`` on the placement of commit ``105dd7c`` (with the engine's
summed product stages and the new scan chains) passed all five proofs in
8 minutes of wall time, on the flow's own netlists::

  equivalence dpd_engine: exit 0
  equivalence top: exit 0
  equivalence layout: exit 0
  equivalence: placed netlist equals the RTL

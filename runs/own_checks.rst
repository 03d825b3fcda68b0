The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input that it must
refuse, and refused it. The floorplan, route and scan shift checks repeat
their refusal in CI (``check-floorplan-selftest``, ``check-route-selftest``,
``scan-shift-selftest``); the four-state run was shown on copies of the RTL
outside the repository, as below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - floorplan and SLVT share (``scripts/check_floorplan.py``)
     - ``tests/cases/bad_floorplan``: wrong outline, a macro in the bus band,
       a pin on M8, no chains, two SLVT cells of three
     - 21 failures, among them ``FAIL  SLVT cells 2 of 3, 66.7% (at most 25%)``
   * - router faults and slack against the pending list
       (``scripts/check_route.py``)
     - ``tests/cases/bad_route``: one fault, a clk setup miss and an axi_clk
       hold miss, none of them listed
     - ``FAIL  router faults 1``, ``FAIL  clk setup slack -12.0 ps``,
       ``FAIL  axi_clk hold slack -1.0 ps``
   * - scan shift (``scripts/scan_shift.py``, ``make scan-shift``)
     - a wrong expected parity on chain 0 of the placed netlist; the first
       scan flop's SE tied low; two SI nets swapped; one scan link cut; a
       missing netlist, a time-out and too little memory
     - ``chain 0 ... 66 wrong ... FAIL`` and ``SCAN SHIFT FAIL``; the trace
       refused the swapped and cut chains before simulating
   * - four-state reset (``make four-state``)
     - copies of the RTL in which ``s_axil_bvalid`` or ``sym_out_valid`` loses
       its reset, or every clock gate's forced opening is tied off
     - ``FOUR STATE FAIL``: ``s_axil_bvalid is x sampled at axi_clk edge 4
       (AH0 + 1)``, ``sym_out_valid is x sampled at clk edge 5 (H0 + 0)``,
       ``gated clock is x at clk edge 2 (E0 + 1)``
   * - power feed points (``make check-power-sources``)
     - a committed list that differs from the one the grid gives
     - ``cmp`` reports the first differing byte and the target fails

On the real design, the final netlist shifted every bit through all 16 chains
(15 of 5,143 or 5,144 flops on ``clk``, 150 on ``axi_clk``) with none wrong or
unknown, in 13 s of simulation and 1.4 GB; the four-state run passes with
``sym_in_ready`` rising at ``H0 + 8`` and the ID read returning ``4D440100``.

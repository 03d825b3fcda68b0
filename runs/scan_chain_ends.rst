Scan chain ends by the west pins
================================

The placement of commit ``0f3d54f`` had its worst ``clk`` paths on the scan
ports. The functional mode times ``scan_in`` and ``scan_out`` against ``clk``
with 267 ps outside the block, and the first and last flops of most chains sat
hundreds of microns from the west-edge pins:

.. code-block:: text

   gen_engine[2].u_engine/rl[1][159]       -> scan_out[13]   -362.4 ps
   gen_engine[2].u_engine/u_response/held[22] -> scan_out[14] -354.3 ps
   scan_in[14] -> gen_engine[2].u_engine/rl[1][255]          -322.6 ps

Cause
-----

The chains were cut from one serpentine walk over the whole die in 20 um
bands, so chain 0 started at the south-west corner and ended at the south-east
one, and chain 14 started and ended in the north-east corner. Seventeen of the 32 scan port paths
failed, and the farthest chain end was 600 um (Manhattan) from its pin. The
repair step could only add buffers, three to five per path, which take
60 ps to 150 ps each.

Fix
---

We rewrote the stitching after global placement so that every chain is a loop
from the pins and back:

- The 30 ``clk`` flops nearest the centre of the scan pins become the ends of
  the 15 ``clk`` chains, and the two nearest ``axi_clk`` flops end the
  ``axi_clk`` chain. They are the ``u_sym_in_slice`` flops by the west edge and, for
  the ``axi_clk`` chain, ``u_axil_slave/reset_delay`` and
  ``u_axil_slave/read_address[1]``.
- The other flops of each clock are cut by their angle from the pins into two
  wedges of equal size per chain. A chain runs outward along one wedge and back
  along the next, crossing 2 um rings one way and then the other.

The chains keep to one patch of the die each, the ``axi_clk`` flops keep their
own chain and the ``clk`` chains differ by one flop. The design has no
synchronizers, so no end flop had to be refused.

A first run kept 20 um rings. It met the scan ports but lost 152 ns of ``clk``
TNS, because every scan link is wire on a functional ``QN`` net, and the chains
had grown from 475 mm to 601 mm in total. With 2 um rings they total 128 mm,
and the functional paths gain from the lighter ``QN`` nets.

The floorplan check now also requires both ends of every chain within 30 um of
their scan pins. The ends now lie within 13.1 um, where the worst port keeps
205 ps, and the rest of the 30 um is left for legalization and small changes
of the floorplan. The previous placement fails the check (worst 599.7 um).

What ran
--------

``make place check-floorplan`` on a copy of the working tree after commit
``13a7cfa``, whose RTL, constraints and layout scripts are those of ``0f3d54f``
apart from the stitching script and the check. The synthesis, floorplan and
power grid of ``0f3d54f`` were reused, as their stamps matched. The figures of
``0f3d54f`` are from the placement in the Placement of commit 0f3d54f record,
measured again with the same scripts. The scan port
slacks come from a timing script of our own on the placed database, at the slow
corner with placement parasitics. ``make check-floorplan-selftest`` still
refuses the bad floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0f3d54f``
     - loops, 2 um rings
   * - worst ``scan_in`` setup
     - -322.6 ps (6 of 16 failing)
     - +332.9 ps
   * - worst ``scan_out`` setup
     - -362.4 ps (11 of 16 failing)
     - +204.8 ps
   * - worst ``scan_in`` hold, before the tree
     - +35.3 ps
     - -8.4 ps (16 failing)
   * - farthest chain end from its pin
     - 599.7 um
     - 13.1 um
   * - longest link between two flops of a chain
     - 39.3 um
     - 68.0 um
   * - scan links in total
     - 475 mm
     - 128 mm
   * - ``clk`` setup WNS / TNS
     - -362.4 ps / -1,589,092 ps
     - -216.1 ps / -1,250,715 ps
   * - failing ``clk`` endpoints
     - 29,198
     - 26,463
   * - ``axi_clk`` setup WNS
     - +148.0 ps
     - +158.4 ps
   * - hold before the tree, ``clk`` / ``axi_clk``
     - -5.2 ps / +7.3 ps
     - -8.4 ps / -5.9 ps
   * - symbol inputs at the ECO budget of 320 ps
     - -65.4 ps
     - -65.4 ps
   * - symbol outputs at the ECO budget of 347 ps
     - +44.6 ps
     - +59.1 ps
   * - buffers added by repair
     - 182
     - 118
   * - legalized HPWL
     - 3,414,751 um
     - 3,056,015 um
   * - design area
     - 91,489 um2
     - 91,483 um2

The chains hold 5,297 flops (chain 0) and 5,298 flops (chains 1 to 14) of
``clk``, and 150 flops of ``axi_clk`` (chain 15). Detailed placement moved the
end flops by less than 1 um. The worst ``clk`` path is now ``rst_n`` into the
output slice (-216.1 ps), and no scan port is among the 20 worst paths.

Open points
-----------

- Each ``scan_in`` now reaches a flop a few microns away with no delay, so its
  functional hold check fails by 1.9 ps to 8.4 ps before the clock tree. The
  ``clk`` hold WNS moved from -5.2 ps to -8.4 ps and 15 endpoints were added to
  the 544 that failed already. Hold repair after the tree has to cover them.
- The end flops now drive ``scan_out`` as well as their functional loads. Their
  worst path is the scan port itself, at +204.8 ps or more.
- Under the shift constraints the worst scan input setup slack is +5,933 ps
  (+5,278 ps before). The worst hold slack is again -8.4 ps from a scan
  input, because the shift mode also times the inputs from 0 ps.
- The chains were not simulated, and no router or clock tree has seen them.

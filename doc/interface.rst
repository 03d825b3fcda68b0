Muleta-DPD interface
====================

This is what the block shows at its ports and registers. The number formats,
windows and the update itself are in the specification (doc/plan.rst).


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.5 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` / 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI slave reset, active low, synchronous
   * - ``sym_in_valid``, ``sym_in_ready``, ``sym_in_data``
     - in, out, in
     - 1, 1, 32
     - clk
     - symbols from the framer
   * - ``sym_out_valid``, ``sym_out_ready``, ``sym_out_data``
     - out, in, out
     - 1, 1, 32
     - clk
     - predistorted symbols to the shaping filter
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     -
     - addr 12, data 32, strb 4, resp 2
     - axi_clk
     - AXI4-Lite slave
   * - ``dac_bus_in``, ``dac_bus_out``
     - in, out
     - 512, 512
     - clk
     - pass-through sample bus, ``dac_bus_out`` is ``dac_bus_in`` two cycles late
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan shift; ``scan_en`` is 0 in functional operation

Every input lands on a flop, with at most a mux before it, and every output
comes straight from a flop. The symbol ports are valid/ready: a transfer
happens at a ``clk`` edge where both are high. Valid, once high, holds with its
data until the transfer. Ready may depend on nothing but the block's state.

The AXI4-Lite port follows the AXI4-Lite protocol. ``s_axil_awprot`` and
``s_axil_arprot`` are not present. ``s_axil_wstrb`` must be all ones; a write
with another strobe is answered with SLVERR and changes nothing. Address bits
[1:0] are ignored. The slave takes one access at a time: a read and a write
offered in the same cycle are both served, the read first, and neither is
lost.


Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable`` (predistortion on); [1] ``flush``, write 1 to request a flush, reads 0
   * - 0x004
     - ``PASSES``
     - RW
     - 3
     - [1:0] pass count, 1 to 3
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - [0] mode (1 = predistortion), [1] busy, [2] switching, [3] flush pending, [12:8] engines busy, bit 8 + e for engine e, [19:16] ``ENGINES``
   * - 0x00C
     - ``ID``
     - RO
     - 0x4D440100
     - block identification
   * - 0x010
     - ``IN_COUNT``
     - RO
     - 0
     - symbols taken at ``sym_in``, modulo 2^32
   * - 0x014
     - ``OUT_COUNT``
     - RO
     - 0
     - symbols sent at ``sym_out``, modulo 2^32
   * - 0x040 + 4 t
     - ``TAP_H[t]``, t = 0..7
     - RW
     - 0x00000400 for t = 0, else 0
     - [11:0] I, [27:16] Q of interpolator tap ``t``
   * - 0x060 + 4 t
     - ``TAP_C[t]``, t = 0..7
     - RW
     - 0x00000400 for t = 0, else 0
     - [11:0] I, [27:16] Q of decimator tap ``t``
   * - 0x080
     - ``TABLE_ADDR``
     - RW
     - 0
     - [6:0] entry, [10:8] engine for reads
   * - 0x084
     - ``TABLE_G``
     - RW
     - 0
     - [15:0] G.I, [31:16] G.Q
   * - 0x088
     - ``TABLE_D``
     - RW
     - 0
     - [15:0] D.I, [31:16] D.Q

Reads of tap registers return the value written, sign bits as written, other
bits 0.

Gain table. A write of ``TABLE_G`` holds G in a staging register. A write of
``TABLE_D`` writes the entry ``TABLE_ADDR.entry`` of every engine with the staged
G and this D, then adds 1 to ``TABLE_ADDR.entry`` (wrapping at 128). A read of
``TABLE_G`` or ``TABLE_D`` reads entry ``TABLE_ADDR.entry`` of engine
``TABLE_ADDR.engine`` from its SRAM and returns the half. A read does not move
the address. A read with an engine number of ``ENGINES`` or more is answered
with SLVERR. Table contents are not reset.


Responses
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - address not in the table above
     - SLVERR
     - none, reads return 0
   * - write of a read-only register
     - SLVERR
     - none
   * - ``wstrb`` not 4'b1111
     - SLVERR
     - none
   * - write of ``PASSES``, ``TAP_H``, ``TAP_C``, ``TABLE_D`` while busy
     - SLVERR
     - none
   * - write of ``PASSES`` with a value of 0
     - SLVERR
     - none
   * - read of ``TABLE_G`` or ``TABLE_D`` while busy, or of an absent engine
     - SLVERR
     - none, returns 0
   * - any access while core ready is low (``rst_n`` and 8 cycles after)
     - SLVERR
     - none
   * - otherwise
     - OKAY
     - as the register says

"Busy" is ``STATUS.busy``: the enable is on, a symbol is held in the loader, an
engine, the drain or the bypass path, or a mode switch is in progress. Writes
of ``TABLE_G``, ``TABLE_ADDR``, ``CTRL`` are accepted while busy.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - AXI read and write in the same cycle
     - both accepted in turn, the read first; each gets its own response
   * - AXI write of ``CTRL.enable`` while symbols flow
     - flush, drain to empty, switch, fresh stream; no symbol is lost or reordered
   * - ``CTRL.flush`` with a window open
     - the open windows are padded with zeros; exactly the real symbols leave; the next symbol starts a fresh stream
   * - ``CTRL.flush`` and a symbol at ``sym_in`` in the same cycle
     - the flush applies to the symbols that the loader has taken; the input FIFO holds the new symbol for the fresh stream
   * - table write or read against engine use
     - cannot meet: refused with SLVERR while busy
   * - ``rst_n`` against a symbol transfer
     - at ``sym_in``, a transfer at ``E0`` completes at the port and its symbol is discarded with the rest of the block's contents; at ``sym_out``, a transfer at ``E0`` or ``E0 + 1`` completes and delivers a result from before the reset
   * - ``rst_n`` against an AXI access in the register file
     - the access is answered with SLVERR; a write may or may not take effect at ``E0``; a register written so is cleared again by the core reset from ``E0 + 3``, and a gain-table entry written so stays
   * - ``axi_rst_n`` against an AXI access in the register file
     - the response is dropped; the access may or may not take effect; the next access waits until the old one is finished in the register file
   * - engines finishing windows out of order of start
     - cannot happen at the ports: the drain emits windows in stream order


Reset timing
------------

With ``E0`` the first ``clk`` edge that samples ``rst_n`` low and ``H0`` the
first that samples it high:

.. list-table::
   :header-rows: 1

   * - Signal
     - Low from
     - Can rise again at
   * - ``sym_in_ready``
     - ``E0``
     - ``H0 + 8``
   * - ``sym_out_valid``
     - ``E0 + 1``; a symbol shown in the cycle after ``E0`` is a result from before the reset and may be taken at ``E0 + 1``
     - not before ``H0 + 9``, and only with data from after the reset
   * - core ready (AXI accesses to the core answered OKAY)
     - ``E0``
     - ``H0 + 8``

At power-up the outputs are undefined until the first reset has acted:
``sym_in_ready`` until ``E0`` and ``sym_out_valid`` until ``E0 + 1`` of the
first ``rst_n``, and the AXI handshakes until ``A0`` of the first
``axi_rst_n``. A neighbour must take no transfer before then.

``axi_rst_n``, sampled low at an ``axi_clk`` edge ``A0``, clears ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` at ``A0``. They can rise again
at the ``axi_clk`` edge after the first that samples ``axi_rst_n`` high. An
access offered in that first cycle is accepted.

Muleta-DPD interface
====================

This is what the block shows at its ports and registers. The number formats,
windows and the update itself are in the specification.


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
     - AXI4-Lite clock, ``clk`` / 2, rising edges aligned within the skew
       that the integration notes give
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
[1:0] are ignored. The slave serves one access at a time, in the order given
under Where requests meet, and loses none.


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
     - [0] mode (1 = predistortion); [1] busy, as defined under Responses;
       [2] switching, set while a mode switch is pending and always while the
       mode differs from ``CTRL.enable``; [3] flush pending, set from a flush
       until the loader has padded the open windows; [12:8] engines busy, bit
       8 + e set while engine e has a window loaded, in work or waiting to
       drain, or while the loader writes a window into it that it has not yet
       handed over or dropped; [19:16] ``ENGINES``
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

Bits outside the fields read 0, and writes to them are ignored. A tap
register reads back its fields as written, without sign extension.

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
   * - write of ``PASSES`` with the pass count [1:0] at 0
     - SLVERR
     - none
   * - read of ``TABLE_G`` or ``TABLE_D`` while busy, or of an absent engine
     - SLVERR
     - none, returns 0
   * - an access with core ready low at any ``axi_clk`` edge from the one
       that takes it (for a write, the later of AW and W) to its response
     - SLVERR
     - none, reads return 0; a write that the register file was serving may
       still land at ``E0`` (see ``rst_n`` under Where requests meet)
   * - otherwise
     - OKAY
     - as the register says

"Busy" is ``STATUS.busy``: the enable is on, a symbol is held in the loader, an
engine, the drain or the bypass path, or a mode switch is in progress. Symbols
in the input and output FIFOs do not count. Writes of ``TABLE_G``,
``TABLE_ADDR``, ``CTRL`` are accepted while busy.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - AXI read and write
     - the read is served first if it is taken no later than the later of
       the write's AW and W (so with ARVALID, AWVALID and WVALID high in the
       same cycle), and the write first otherwise; while an earlier read's
       response waits for RREADY the write may go first, and while an
       earlier write's response waits for BREADY the read may; each gets its
       own response
   * - AXI write of ``CTRL.enable`` while symbols flow
     - flush, drain to empty, switch, fresh stream; no symbol is lost or reordered
   * - ``CTRL.flush`` with a window open
     - the open windows are padded with zeros; exactly the real symbols leave; the next symbol starts a fresh stream
   * - ``CTRL.flush`` and symbols still in the input FIFO, or at ``sym_in``
     - the flush covers the symbols that the loader has taken; which of those
       still in the input FIFO it covers is free, and those it leaves wait in
       a fresh window for the next flush. To end a stream, software writes
       ``CTRL.flush`` again each time ``STATUS.flush pending`` reads 0, until
       ``OUT_COUNT`` equals ``IN_COUNT``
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
``axi_rst_n``. A neighbour must take no transfer at ``sym_out`` or the AXI
port at or before then. At ``sym_in`` a transfer at ``E0`` does no harm,
because its symbol is discarded.

``axi_rst_n``, sampled low at an ``axi_clk`` edge ``A0``, clears ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` at ``A0``. They can rise again
at the ``axi_clk`` edge after the first that samples ``axi_rst_n`` high. An
access offered in that first cycle is accepted.

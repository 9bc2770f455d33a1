Integration notes
=================

``jfe`` is delivered as one hard block with eleven SRAM macros inside. The FTL complex connects on the west edge, the flash fabric on the east edge, and the register bus, clocks, resets and scan on the north edge. Port behaviour is specified in Interface, and the internal design and floorplan in the Design specification. These notes collect what the chip team needs to place, clock, power and bring up the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk_core``
     - 1.25 ns (800 MHz)
     - insertion delay at most 350 ps at SS to every register and macro clock pin, so that the chip can balance it with both neighbours
   * - ``clk_reg``
     - 10 ns (100 MHz)
     - asynchronous to ``clk_core``

Both clock pins are on the north edge, ``clk_core`` at its centre. Both clocks are timed with 35 ps of setup and 10 ps of hold uncertainty. In scan shift both clocks come from the tester at 10 ns and ``scan_en`` is 1. The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. In functional mode ``scan_en`` must be held at 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum pulse
     - clears
   * - ``rst_core_n``
     - ``clk_core``
     - 3 cycles (3.75 ns), clock running
     - pipeline, slots, journal, flush, scoreboard, epoch state and core counters, and disarms completions
   * - ``rst_reg_n``
     - ``clk_reg``
     - 3 cycles (30 ns), clock running
     - registers, to their reset values

Both are active low and may be driven asynchronously to either clock. Each passes through a two-flop synchroniser of its own domain, so a reset takes effect at the second rising edge after the pin falls and ends at the second rising edge after the pin rises. The two resets need no order between them, and each can be used alone while the other domain runs.

While a domain is in reset its handshake outputs (``upd_ready``, ``fill_tready``, ``flush_tvalid``, ``ack_valid``, ``ret_valid``, ``reg_ack``) are low. They change only just after a clock edge, so a neighbour on the same clock samples them safely. A completion that arrives while the core is in reset is dropped.

After a core reset alone, the neighbours must expect the following:

* Updates accepted before the reset get no acknowledge, and their records are not in the journal.
* Writes outstanding at the reset are never retired on ``ret_``.
* A flush packet in progress is cut without ``flush_tlast``.
* A fill packet in progress is abandoned. The first fill beat after the reset is read as the first beat of a packet, so the fill source must restart at a packet boundary.
* The core accepts no update or fill until its configuration has crossed from the register block after the release, at most 16 ``clk_reg`` cycles.

Arming after a core reset
-------------------------

A core reset, including the one at power-up, disarms completions. While disarmed the block starts no flush packet and drops every completion, counting each in ``CPL_DROPS``. Write ids restart at 0 after the reset, so a completion for a write sent before it could otherwise match a new write. Software brings the block up as follows:

1. Release ``rst_core_n`` (and ``rst_reg_n`` at power-up) and write the configuration registers as needed.
2. Make sure that the flash fabric holds no write sent before the reset, either completed or abandoned. The block gives no signal for this, and the chip provides it.
3. Write ``COMMAND.ARM``. ``STATUS.ARMED`` reads 1 within 64 ``clk_reg`` cycles of that.

Completions dropped while disarmed raise ``IRQ_STATUS.CPL_DROP``, which is not enabled in ``IRQ_ENABLE`` by default.

Port timing budgets
-------------------

Every port is registered inside the block, near its pin. The budgets below are the time outside the block, counted from the mean clock arrival at the block's registers, and the chip's paths must fit within them. The block's own timing assumes a BUFx4 driver on each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside budget, input and output
   * - ``upd_``, ``ack_``, ``fill_``, ``ret_``
     - west
     - ``clk_core``
     - 625 ps
   * - ``flush_``, ``cpl_``
     - east
     - ``clk_core``
     - 500 ps
   * - ``reg_``
     - north
     - ``clk_reg``
     - 4 ns
   * - resets, ``scan_en``, ``scan_in``, ``scan_out`` (functional mode)
     - north
     - own clock
     - 625 ps
   * - every port, scan shift
     -
     - 10 ns
     - 4 ns

Hold is checked with an outside minimum of 0 ps.

Register handshake
------------------

The register port is a four-phase handshake on ``clk_reg``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The master then drops ``reg_req``, the block drops ``reg_ack``, and a new request can start in the cycle after that.

An access to an ordinary register is answered by the register block alone. A write to COMMAND waits until the core has taken the command, which takes a crossing each way, or is acknowledged at once with ``STATUS.NOT_EXECUTED`` set while the core is in reset. The master must therefore not time out a COMMAND write after a fixed short delay.

Flush packets
-------------

Each flush packet is a descriptor beat, the payload beats and a CRC beat with ``flush_tlast``, as Interface specifies. ``flush_tuser`` is high on the descriptor beat alone. A core reset can cut a packet, which then has no ``flush_tlast``. The fabric must discard a packet that has not seen ``flush_tlast`` when a beat with ``flush_tuser`` arrives. The cut packet's write id belongs to the time before the reset, so any completion for it must come before software writes ``COMMAND.ARM``. Completions may return in any order, one a cycle at most, and ``cpl_`` has no back-pressure.

SLOTS
-----

``jfe`` has one parameter, SLOTS, the number of segment slots (4 to 8, planned 6). It sets the macro count, the cell count and the outline, so the hand-off views are built for one value, which is fixed at RTL freeze. The chip instantiates the block with that value. A fill packet whose slot number in ``fill_tuser`` is SLOTS or more is dropped.

Power
-----

The block's grid reaches M9, where it is fed by VDD and VSS bumps on a square grid of 50 um per rail, the two grids offset by 25 um. The block's static IR drop budget is 3% per rail, from its bumps to its cells, at 4 mW per 256x128 macro and 1.5 mW per smaller macro. Drop in the package and in the chip's feed to the bumps comes on top of it and is the chip's to budget. Signals use M1 to M7, and M8 and M9 over the block carry its power alone.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - frozen (``jfe``)
     - ECO (``jfe_eco``)
   * - GDS and routed database
     - yes
     - yes
   * - LEF
     - yes
     - yes, same outline, pins and macro placement
   * - Liberty, at SS, TT and FF
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, functional and shift
     - yes
     - yes
   * - ECO record, instances changed
     -
     - yes

The macros' timing views are typical only, so the macro arcs in the block's Liberty views are estimates. The ECO view uses none of the cells the kit update bans.

Not yet available
-----------------

The block has not reached RTL freeze. At present:

* the RTL units, the reference model, the testbench and the Murphi models are not complete, and none of them has run,
* SLOTS is planned at 6 and is set by the first synthesis, which has not run,
* the outline, pin positions and bump grid are planned but not frozen,
* no netlist, layout, timing, power or IR figure exists, and every figure in the Design specification is a budget or an estimate,
* none of the hand-off views exists, for the frozen design or for the ECO.

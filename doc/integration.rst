Integration notes
=================

``jfe`` is delivered as one hard block of 250.919 x 158.324 um with 13 SRAM macros inside (SLOTS 8). The FTL complex connects on the west edge, the flash fabric on the east edge, and the register bus, clocks, resets and scan on the north edge. The six-slot derivative ``jfe_slots6`` is a smaller block with the same edges and pin order (Six-slot derivative, below), and ``jfe_slots6_meco`` is that block with spare cells and the ``CAPABILITY`` register, the database to use for six slots from release 1.4 (Moving to jfe_slots6_meco, below). From release 1.5 the database to use at 800 MHz with eight slots is ``jfe_lp``, which is ``jfe_eco2`` with part of its cells in the kit's RVT flavour (Moving to jfe_lp, below). Port behaviour is specified in Interface, and the internal design and floorplan in the Design specification. These notes collect what the chip team needs to place, clock, power and bring up the block, and describe the views it is delivered with.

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

Both clock pins are on the north edge, ``clk_core`` at its centre. Both clocks are timed with 35 ps of setup and 10 ps of hold uncertainty. In functional mode ``scan_en`` must be held at 0.

The chip balances its own clock tree against the block's mean arrival at its registers, which the routed tree gives as follows. Each stand-alone SDC repeats its corner's figures in its header.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` mean arrival, frozen
     - ``clk_reg`` mean arrival, frozen
     - ``clk_core`` mean arrival, ECO
     - ``clk_reg`` mean arrival, ECO
   * - SS
     - 232 ps
     - 90 ps
     - 237 ps
     - 91 ps
   * - TT
     - 170 ps
     - 66 ps
     - 174 ps
     - 67 ps
   * - FF
     - 135 ps
     - 52 ps
     - 138 ps
     - 53 ps

These figures come from ``make release`` on commit 288c4f6 (run release-1), as the stand-alone SDCs' headers
give them. Every register and macro clock pin of ``clk_core`` lies between 207 and 277 ps at SS in the frozen
design and between 212 and 284 ps in the ECO (scaled rules), within the 350 ps limit.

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

Both are active low and may be driven asynchronously to either clock. Each passes through a two-flop synchroniser of its own domain, so a reset takes effect at the second rising edge after the pin falls and ends at the second rising edge after the pin rises. The two resets need no order between them, and each can be used alone while the other domain runs. At power-up they must overlap: ``rst_reg_n`` low for at least three ``clk_core`` cycles, with ``clk_core`` running, while ``rst_core_n`` is low. In ``jfe_eco3`` and the release 1.6 builds only that overlap clears the held event flags (Design specification, Core reset correction), and without it ``IRQ_STATUS`` can show a bit that no event set.

While a domain is in reset its handshake outputs (``upd_ready``, ``fill_tready``, ``flush_tvalid``, ``ack_valid``, ``ret_valid``, ``reg_ack``) are low. They change only just after a clock edge, so a neighbour on the same clock samples them safely. A completion that arrives while the core is in reset is dropped without a trace, with no ``CPL_DROPS`` count, no ``CPL_DROP_ID`` and no ``IRQ_STATUS`` bit.

After a core reset alone, the neighbours must expect the following:

* Updates accepted before the reset get no acknowledge, and their records are not in the journal.
* Writes outstanding at the reset are never retired on ``ret_``.
* A flush packet in progress is cut without ``flush_tlast``.
* A fill packet in progress is abandoned. The first fill beat after the reset is read as the first beat of a packet, so the fill source must restart at a packet boundary.
* The core accepts no update or fill until its configuration has crossed from the register block after the release, at most 16 ``clk_reg`` cycles.
* ``STATUS.CORE_RESET`` reads 1 from at most three ``clk_reg`` cycles after the reset until about 48 ``clk_core`` cycles and two ``clk_reg`` cycles after the release, however short the pulse. A COMMAND written in that time, or pending when it began, is acknowledged without being run, with ``STATUS.NOT_EXECUTED`` set.
* An error completion, dropped completion or dropped fill packet shortly before the reset still sets its ``IRQ_STATUS`` bit after the release. If software clears the bit within about 100 ns of the reset, the same event can set it once more.

``jfe``, ``jfe_eco`` and ``jfe_eco2``, and the builds of ``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp`` before release 1.6, keep the two faults of the Interface erratum (Register port): a core reset shorter than about 13 ``clk_core`` cycles can leave ``STATUS.CORE_RESET`` clear and let a pending command run after the release, and an event shortly before a core reset can leave its bit clear. A chip that uses one of them keeps each core reset pulse at least four ``clk_reg`` cycles long, so that the register side sees the reset before the core leaves it. The lost event bit has no way round.

Arming after a core reset
-------------------------

A core reset, including the one at power-up, disarms completions. While disarmed the block starts no flush packet and drops every completion, counting each in ``CPL_DROPS``. Write ids restart at 0 after the reset, so a completion for a write sent before it could otherwise match a new write. Software brings the block up as follows:

1. Release ``rst_core_n`` (and ``rst_reg_n`` at power-up) and write the configuration registers as needed.
2. Make sure that the flash fabric holds no write sent before the reset, either completed or abandoned. The block gives no signal for this, and the chip provides it.
3. Wait until ``STATUS.CORE_RESET`` reads 0, then write ``COMMAND.ARM``. ``STATUS.ARMED`` reads 1 within 64 ``clk_reg`` cycles of that. A COMMAND written while ``STATUS.CORE_RESET`` reads 1 is acknowledged without being run and sets ``STATUS.NOT_EXECUTED``.

Completions dropped while disarmed raise ``IRQ_STATUS.CPL_DROP``, which is not enabled in ``IRQ_ENABLE`` by default.

Port timing budgets
-------------------

Every port is registered inside the block, near its pin. The budgets below are the time outside the block, counted from the mean clock arrival at the block's registers, and the chip's paths must fit within them. The block's own timing assumes a BUFx4 driver on each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - edge and pin layer
     - clock
     - outside budget, input and output
   * - ``upd_``, ``ack_``, ``fill_``, ``ret_``
     - west, M4
     - ``clk_core``
     - 625 ps
   * - ``flush_``, ``cpl_``
     - east, M4
     - ``clk_core``
     - 500 ps
   * - ``reg_``
     - north, M5
     - ``clk_reg``
     - 4 ns
   * - resets, ``scan_en``, ``scan_in``, ``scan_out`` (functional mode)
     - north, M5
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

When the fabric may complete a write depends on the database (Early completion, below). ``jfe_eco2``, ``jfe_eco3``, ``jfe_1g`` of release 1.2 and later, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp`` take a completion in any cycle after the packet's descriptor beat. ``jfe``, ``jfe_eco`` and ``jfe_1g`` of release 1.1 need each completion to arrive no earlier than the cycle in which the packet's CRC beat is accepted.

Scan
----

The block is full scan with 16 chains of 513 to 518 flops on ``scan_in[15:0]`` and ``scan_out[15:0]``. The scan flops have only an inverted output, so a chain inverts its data. Chain 0 starts with the ``clk_reg`` flops and passes to ``clk_core`` flops through a lockup latch, so ``scan_in[0]`` belongs to ``clk_reg`` and the other scan inputs to ``clk_core``. Clock gates open while ``scan_en`` is 1. In shift both clocks come from the tester at 10 ns, and every port has a budget of 4 ns outside the block.

SLOTS
-----

``jfe`` has one parameter, SLOTS, the number of segment slots (4 to 8, planned 6). It sets the macro count, the cell count and the outline, so the hand-off views of a database are built for one value. SLOTS is 8 in ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_eco3``, ``jfe_1g`` and ``jfe_lp``, fixed at RTL freeze, and 6 in ``jfe_slots6`` and ``jfe_slots6_meco``. The chip takes the database whose value it needs. Only ``jfe_slots6_meco`` reports its value, in ``CAPABILITY`` (Interface, Register port). A fill packet whose slot number in ``fill_tuser`` is SLOTS or more is dropped.

Power
-----

The block's grid reaches M9, and its supply pins ``VDD`` and ``VSS`` are 31 straps each on M9, 1.6 um wide, running south to north. The block is fed by bumps placed directly over these straps, on a grid of at most 50 um per rail, the ``VSS`` grid offset from the ``VDD`` grid by half a pitch in both directions. Each bump must reach every strap of its rail under its pad. The bump positions that the block was analysed with are the power sources of its sign-off configuration. The chip routes no signal and no supply over the block, because M8 and M9 carry the block's power alone and signals use M1 to M7.

The static IR drop limit of 3% per rail is the block's own share, from its bumps to its cells, at 4 mW per 256x128 macro and 1.5 mW per smaller macro. Sign-off run signoff-4 read 1.31% on ``VDD`` and 1.36% on ``VSS``, an estimate because the macro power is assumed. Drop in the package and in the chip's feed to the bumps comes on top of it and is the chip's to budget.

Abstract
--------

.. list-table::
   :header-rows: 1

   * - item
     - content
   * - outline
     - 250.919 x 158.324 um, class BLOCK, no site
   * - signal pins
     - 682 on M4 on the west and east edges, 121 on M5 on the north edge, none on the south edge
   * - supply pins
     - ``VDD`` and ``VSS``, each 31 straps on M9
   * - obstructions
     - M1 to M9 and the Vt layers over the whole outline

The whole outline is blocked on every metal, so the chip reaches the block only at its pin edges and its bumps. The pins stand at the die edge, and a wire meets each pin from outside the outline on the pin's own layer.

Hand-off views
--------------

``make handoff`` builds the views of seven databases, each from its own routed database into a folder of its own.
The chip takes the folder of the database that it uses.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - database
     - folder
     - use
   * - ``jfe_lp``
     - ``build/handoff/jfe_lp``
     - 800 MHz with eight slots, from release 1.5 (Moving to jfe_lp)
   * - ``jfe_1g``
     - ``build/handoff/jfe_1g``
     - 1.0 GHz with eight slots
   * - ``jfe_slots6_meco``
     - ``build/handoff/jfe_slots6_meco``
     - 800 MHz with six slots, from release 1.4 (Moving to jfe_slots6_meco)
   * - ``jfe_eco2``
     - ``build/handoff/jfe_eco2``
     - 800 MHz with eight slots in releases 1.2 to 1.4. It stays buildable as released, and ``jfe_lp`` replaces it.
   * - ``jfe_slots6``
     - ``build/handoff/jfe_slots6``
     - the base of ``jfe_slots6_meco``, with every spare cell unused. The derivative of release 1.3, without
       spares, is built from tag ``v1.3``.
   * - ``jfe_eco``
     - ``build/handoff/jfe_eco``
     - the kit-update ECO as released, for a fabric that completes every write in or after the cycle of its CRC
       beat (Early completion)
   * - ``jfe``
     - ``build/handoff/jfe``
     - the frozen design as released, before the kit update, for a fabric that completes every write in or after
       the cycle of its CRC beat

The seven databases give the same files, and the cell is named ``jfe`` in all of them.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - ``jfe.gds``
     - the routed layout with the cells and macros merged
     - the chip's GDS merge
   * - ``jfe.lef``
     - the abstract above (that of ``jfe_slots6`` and ``jfe_slots6_meco`` is smaller, with the same pins on each
       edge in the same order)
     - floorplan and routing of the chip
   * - ``jfe_func_SS.lib``, ``jfe_func_TT.lib``, ``jfe_func_FF.lib``
     - timing views in functional mode, library ``jfe_func_SS`` (``jfe_lp_func_SS`` for ``jfe_lp``, and so on,
       the database's name first)
     - the chip's timing with the block as one cell
   * - ``jfe_shift_SS.lib``, ``jfe_shift_TT.lib``, ``jfe_shift_FF.lib``
     - timing views in scan shift, library ``jfe_shift_SS`` and so on
     - the chip's timing of scan shift with the block as one cell
   * - ``jfe.v``
     - netlist of the routed layout, without taps, fill and decaps
     - flat timing, simulation and LVS of the chip
   * - ``jfe_SS.spef``, ``jfe_TT.spef``, ``jfe_FF.spef``
     - extracted parasitics of the corner
     - flat timing, with ``jfe.v``
   * - ``jfe_func_SS.sdc``, ``jfe_shift_SS.sdc`` and so on
     - the block's constraints of each mode at each corner
     - timing the block alone, or its ports in flat timing

Up to release 1.2 the functional views were named ``jfe_SS.lib`` and so on, with the library ``jfe_SS``. That name is not kept, because the views now hold the block's derates in their input checks, and a chip set up for the old views would derate those checks a second time.

**Timing views.** Each view is written with one corner loaded, from the mode's SDC without its driving cell, with the block's derates as sign-off applies them: 5% early and late on cells and nets, and 10% on the typical-only macro views. The model writer carries the derates into the setup and hold checks of the inputs, the minimum pulse widths and the minimum periods. It does not carry them into the clock-to-output arcs, or into the clock tree paths that give the block's insertion delay, which are the block's delays without derates. A timing view holds no clock period, so the library's comment names the mode, the corner and the periods that the view was written with (``shift mode at SS, clk_core 10000 ps, clk_reg 10000 ps``). The port paths are the same in both modes, so the two views of a corner differ by less than 0.2 ps in every input check and by up to 2.2 ps in the pulse width and early tree path of ``clk_core``.

The chip must apply no check derate to ``jfe``, whose input checks already hold the block's derates. It should derate the instance's cell delays by 5% early and late, as it does other cells, because that brings the clock-to-output arcs to the block's own timing. Without that derate the late clock-to-output arcs are about 5% short and the early ones about 5% long, so setup and hold at the block's outputs read optimistic in the chip.

The table gives, for one input and one output on each edge, how far each view differs from the block's own timing with the same SDC, SPEF and derates. Setup and hold are the times that the input needs before and after the clock edge at the clock port, late and early are the clock-to-output times, all with zero slew at the ports, 5 fF on the output and no clock uncertainty. Each figure is the view's less the block's, in ps, so a positive setup or hold figure and a negative early figure err on the safe side, and a negative late figure and a positive early figure do not. Both modes give the same figures. They come from ``make handoff-arcs`` in run handoff-1, on the databases of release 1.2 and on that of ``jfe_slots6`` from run slots6-3.

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - ``jfe_eco2`` SS
     - TT
     - FF
     - ``jfe_1g`` SS
     - TT
     - FF
   * - ``upd_valid`` (west)
     - setup
     - +0.2
     - 0.0
     - 0.0
     - +0.3
     - +0.2
     - +0.1
   * -
     - hold
     - 0.0
     - +0.2
     - 0.0
     - +0.1
     - +0.1
     - +0.1
   * - ``ack_valid`` (west)
     - late
     - -29.2
     - -20.7
     - -15.7
     - -20.9
     - -15.0
     - -11.7
   * -
     - early
     - +20.2
     - +14.7
     - +11.3
     - +19.6
     - +14.4
     - +11.3
   * - ``cpl_valid`` (east)
     - setup
     - 0.0
     - 0.0
     - -0.1
     - 0.0
     - -0.1
     - 0.0
   * -
     - hold
     - -0.1
     - 0.0
     - +0.1
     - +0.1
     - +0.1
     - 0.0
   * - ``flush_tvalid`` (east)
     - late
     - -33.5
     - -23.9
     - -18.4
     - -24.0
     - -17.5
     - -13.5
   * -
     - early
     - +18.9
     - +13.6
     - +10.8
     - +17.7
     - +12.9
     - +10.2
   * - ``reg_req`` (north)
     - setup
     - +0.6
     - +0.4
     - +0.2
     - +16.8
     - +11.6
     - +9.1
   * -
     - hold
     - +6.2
     - +0.5
     - +0.1
     - +4.1
     - +0.1
     - +0.1
   * - ``reg_ack`` (north)
     - late
     - -19.5
     - -13.8
     - -10.3
     - -21.4
     - -15.0
     - -11.5
   * -
     - early
     - +10.0
     - +7.2
     - +5.5
     - +9.8
     - +7.0
     - +5.4

The clock-to-output arcs of every view are 4.6 to 4.8% below the block's late figures and 5.1 to 5.3% above its early ones. With the chip's 5% cell derate on the instance they come within 0.8 ps of the block's, and the input checks do not move. The input checks agree with the block's within 0.6 ps, except at the register port, where the view asks up to 16.8 ps more than the block does, on the safe side. The views of ``jfe`` and ``jfe_eco`` behave in the same way, with late clock-to-output arcs up to 33.2 ps short at SS and no input check more than 0.1 ps below the block's. No port path passes through a macro (the measurement counts them at every corner and finds none), so the macros' extra derate enters no arc and the figures above rest on no SRAM view. The derivative's views behave in the same way, with late clock-to-output arcs up to 29.0 ps short at SS, 20.5 ps at TT and 15.9 ps at FF, input checks within 0.6 ps of the block's, and its outputs within 0.8 ps with the 5% cell derate (run handoff-1).

``make handoff-arcs`` builds the same tables for ``jfe_slots6_meco`` and ``jfe_lp``, and releases 1.4 and 1.5 built
them (runs release-5 and release-6), but no run record gives their figures, so none is given here.

**Stand-alone SDC.** Each SDC holds the constraints of one mode at one corner and sources nothing. Port delays are numbers that include the clock arrival at the register that stands for the mean, late for an input's ``-max`` and an output's ``-min`` and early otherwise, so each port keeps its outside budget of the table above at that corner. The header names that register and its arrivals, and the clocks must be propagated. An input is timed exactly as in sign-off. An output gets no credit for the clock path that it shares with its reference register, so its slack reads lower than in sign-off, by up to 21 ps on the frozen layout, which errs on the safe side.

**SPEF.** Each corner's parasitics are extracted once, in a session of their own, and both modes' timing views and SDCs of that corner read them. The views of ``jfe`` are extracted with the kit's rules, and those of the six other databases with the scaled rules. The kit has one set of rules, so the three files of one database hold the same parasitics to within rounding.

No arc of the timing views passes through a macro, but every figure that a macro path or macro power sets inside
the block rests on the typical-only SRAM views and is an estimate.

**Check.** ``make handoff`` ends with ``make check-handoff``, which reads the seven folders and takes the ports of
the synthesized netlist of ``jfe`` (``build/flow/synth/jfe.v``) as the reference, since every database has the
same ports. The check fails at once when that netlist holds no module ``jfe``, when no database is named, or when
it knows no clock periods for a named database. It then checks every database for the following:

* each of the eighteen files of the table above is present and not empty,
* the netlist, the abstract's signal pins and each timing view have every port of the reference, bit by bit, with
  its direction, and no other,
* the abstract has a power pin, a ground pin and obstructions,
* each timing view holds the cell ``jfe`` with both clocks as clock inputs, its library is named for the database,
  mode and corner (``jfe_lp_shift_FF`` and so on), and its comment names that mode and corner and the period of
  each clock in that mode,
* the setup check of ``upd_valid`` in each timing view is larger than in the same view written without derates,
* the late arc from ``clk_core`` to ``flush_tdata[0]`` exists in each timing view and, in each mode, is slower at SS
  than at TT and at TT than at FF,
* each SPEF names the design ``jfe`` and holds nets,
* each SDC starts with the line that marks it as generated, and runs in an interpreter that knows SDC commands
  alone, so a sourced file, a variable or any other command fails it. It must create both clocks on their own
  ports at the periods of its mode, give every delay as a number on a clock that it creates and against no
  reference pin, match a port with every port name, and give every other port an input or output delay with
  ``-max`` and ``-min`` or hold it by case analysis.

The periods are 1250 ps for ``clk_core`` and 10,000 ps for ``clk_reg`` in ``func``, with ``clk_core`` at 1000 ps in
``jfe_1g``, and 10,000 ps for both clocks in ``shift``. The table gives what the check adds for each database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - database
     - further check
   * - ``jfe``
     - none (its SPEFs are the reference for the loads of ``jfe_eco``, ``jfe_eco2`` and ``jfe_lp``)
   * - ``jfe_eco``
     - the median ratio of its loads to those of ``jfe`` between 1.05 and 1.11 at SS, TT and FF, the range that
       the scaled rules give, over the nets that both SPEFs of a corner share, leaving out nets under 1 fF in
       ``jfe``
   * - ``jfe_eco2``
     - its loads against those of ``jfe`` as for ``jfe_eco``, and the abstract with the size of that of ``jfe_eco``
       and every pin of that abstract, supply pins included, in the same shapes
   * - ``jfe_1g``
     - the abstract with the size of that of ``jfe`` and every pin of that abstract in the same shapes
   * - ``jfe_slots6``
     - the abstract's size of 229.481 x 145.364 um, each signal pin on exactly one edge of that die, the edge that it
       has in the abstract of ``jfe``, and the pins of each edge in the order of ``jfe`` along it
   * - ``jfe_slots6_meco``
     - the abstract with the size of that of ``jfe_slots6`` and every pin of that abstract in the same shapes
   * - ``jfe_lp``
     - its loads against those of ``jfe`` as for ``jfe_eco``, the abstract with the size of that of ``jfe_eco2`` and
       every pin of that abstract in the same shapes, and a GDS that names every RVT master (``*_ASAP7_75t_R``) of its
       netlist, which must use at least one

The GDS check of ``jfe_lp`` looks for each master's name in the GDS stream and does not read the layout under it.
No check compares the abstract of ``jfe_eco`` with that of ``jfe``, and the loads of ``jfe_1g``, ``jfe_slots6`` and
``jfe_slots6_meco``, whose layouts are not that of ``jfe``, are held to no ratio.

``make check-handoff-faults`` copies the seven folders into ``build/handoff-work/faults``, breaks the copies
(``tests/cases/handoff_faults.tcl``) and runs the same check on them. It passes only when the check fails with
every message that it expects. It is not part of ``make handoff`` or ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - database
     - faults in the broken copy
   * - ``jfe``
     - an empty GDS, ``reg_irq`` made an input in the netlist, the abstract without ``flush_tlast`` and with its
       ground pin made a signal pin, the ``func`` views of SS and FF swapped, ``clk_reg`` no clock in the ``func``
       view at TT, the ``shift`` view at SS replaced by its copy without derates, the SPEF at SS naming another
       design, the SPEF at TT removed, the SPEF at FF cut to its first 20,000 characters, which hold no net, and SDCs
       that source a file, use a variable, lack the generated mark, run ``expr``, give a delay that is not a number
       and give one against a reference pin
   * - ``jfe_eco``
     - the abstract without ``upd_valid``, ``clk_core`` no clock in the ``func`` view at FF, the ``shift`` view at
       TT removed, ``clk_reg`` no clock in the ``shift`` view at FF, the SPEF at SS of ``jfe`` in place of its own,
       the SDC of ``func`` at SS without ``clk_reg``, and SDCs of ``shift`` without the ``-min`` output delay of
       ``reg_irq`` and without the ``-max`` input delay of ``cpl_error``. Without the SPEF of ``jfe`` at TT its
       loads at TT cannot be compared, which the check reports.
   * - ``jfe_eco2``
     - ``ret_valid`` moved in the abstract, the SPEF at SS of ``jfe`` in place of its own, the ``func`` view at TT
       replaced by its copy without derates, and the ``shift`` view at TT without the period of ``clk_reg`` in its
       comment
   * - ``jfe_1g``
     - ``clk_core`` no clock in the ``func`` view at TT, the ``shift`` view at SS whose comment gives ``clk_core``
       1000 ps, the ``func`` view at FF in place of the ``shift`` view at FF, ``flush_tvalid`` moved in the
       abstract, the SDC of ``func`` at FF with ``clk_core`` at 1250 ps, and the SDC of ``shift`` at TT removed
   * - ``jfe_slots6``
     - the abstract with the size of ``jfe``, ``cpl_id[0]`` and ``cpl_id[1]`` swapped, and ``upd_ready`` moved to
       the north edge
   * - ``jfe_slots6_meco``
     - ``reg_rdata[1]`` moved in the abstract. Its reference is the broken abstract of ``jfe_slots6``, so the check
       reports four pins in other places.
   * - ``jfe_lp``
     - the GDS of ``jfe_eco2``, which holds no RVT cell, in place of its own. Its abstract is held to the broken
       one of ``jfe_eco2``, which shows the abstract check of ``jfe_lp`` failing on ``ret_valid``.

The loads of ``jfe_lp`` have no fault case of their own. The same code fails on the SPEFs at SS of ``jfe_eco`` and
``jfe_eco2`` in the broken copy (run release-6).

Kit-update ECO
--------------

The ECO record (run eco-2) gives the instances changed and the ECO's figures: 14,854 instances, of which 13,359 banned inverters and buffers were swapped, 35 complex gates were remapped into 70 cells and 1,425 hold buffers were added. The clock tree is unchanged. The ECO keeps the outline, the pins and the macro placement, so the abstract does not change. It removes the cells that the kit update bans (the smallest inverters and buffers, SLVT sequential cells and AOI or OAI cells with three devices in series) and raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. Its timing views, SPEF and SDCs therefore differ from the frozen ones, and the ECO's views replace the frozen ones in the chip. Both databases passed sign-off with the same limits (release-1). The ECO's hold slack at FF is +3.7 ps, against +11.6 ps in the frozen design, which a top that adds hold skew at the block's ports should allow for.

Speed grade jfe_1g
------------------

``jfe_1g`` is the same block with ``clk_core`` at 1.0 GHz. It is built from RTL on the updated kit, so it holds none of the cells that the kit update bans, and its wires are estimated and extracted with the raised capacitance of the kit update. It works cycle for cycle as ``jfe`` does, so Interface applies to it unchanged, and it takes the place of ``jfe`` on the die.

The following stay exactly as in ``jfe``:

* the outline of 250.919 x 158.324 um and the core inside it,
* every port's name, pin layer, edge, place and order, and the supply straps on M9, so the bumps and the chip's routing to the block are unchanged,
* ``clk_reg`` at 10 ns, scan shift at 10 ns on 16 chains, the resets' behaviour and the outside port budgets in ps (625 ps west, 500 ps east, 4 ns on the register port and in shift),
* the 350 ps limit on ``clk_core`` insertion delay at SS and the 3% static IR drop limit per rail.

Sign-off compares the grade's ports, pin shapes, pin order, die and core with the routed layout of ``jfe``, and the hand-off check compares the grade's abstract with that of ``jfe``, pin by pin.

.. list-table::
   :header-rows: 1

   * - item
     - ``jfe``
     - ``jfe_1g``
   * - ``clk_core`` period
     - 1.25 ns (800 MHz)
     - 1.0 ns (1.0 GHz)
   * - minimum ``rst_core_n`` pulse, 3 cycles
     - 3.75 ns
     - 3 ns
   * - banned cells of the kit update
     - removed by the ECO (``jfe_eco``)
     - never used
   * - extraction rules of the SPEF and timing views
     - the kit's (``jfe``), scaled (``jfe_eco``)
     - scaled, at every corner
   * - SRAM power assumed for IR drop
     - 4 mW per 256x128 macro, 1.5 mW per smaller macro
     - 5 mW and 1.875 mW, scaled with the clock
   * - hand-off views
     - ``build/handoff/jfe``, libraries ``jfe_func_SS`` to ``jfe_shift_FF``
     - ``build/handoff/jfe_1g``, libraries ``jfe_1g_func_SS`` to ``jfe_1g_shift_FF``
   * - stand-alone SDCs of ``func``
     - ``clk_core`` at 1250 ps
     - ``clk_core`` at 1000 ps

The port budgets keep their values in ps, so the chip's paths to the grade's ports have exactly the time that they have to those of ``jfe``. The time left inside the block on a port path is 250 ps shorter than in ``jfe``, 340 ps on a west port and 465 ps on an east one after the 35 ps of setup uncertainty. The grade is built to keep at least 10 ps of hold slack at FF in both modes, above sign-off's bar of 0.

The grade's own figures come from its sign-off run 1g-signoff-2 of release 1.2 and its own checks. The chip balances its clock tree
to the grade with these, not with those of ``jfe``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``jfe_1g``
   * - ``clk_core`` mean arrival at SS, TT and FF
     - 241.9 ps, 179.4 ps, 144.0 ps
   * - ``clk_reg`` mean arrival at SS, TT and FF
     - 96.8 ps, 70.7 ps, 56.1 ps
   * - ``clk_core`` insertion delay range at SS, scaled rules
     - 211.4 to 310.8 ps to registers, 222.9 to 282.6 ps to macros
   * - hold slack at FF, ``func`` and ``shift``
     - +11.6 ps in both
   * - scan chain lengths
     - 515 to 518 flops
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.63% and 1.69% (estimate)

Early completion
----------------

A fabric that acknowledges a write before it has taken the whole packet, for example one that completes from the descriptor, can complete a write before the block has sent the packet's CRC beat. ``jfe``, ``jfe_eco`` and ``jfe_1g`` of release 1.1 then retire the write at once, and a checkpoint completed that early lets the next epoch close reuse the dirty list that the checkpoint is still sending. A core reset that cuts such a packet leaves a write retired that the fabric discards. Release 1.2 corrects this in the two databases that ship: the functional ECO ``jfe_eco2`` on the routed database of ``jfe_eco``, and ``jfe_1g`` rebuilt from the corrected RTL.

.. list-table:: Which database to use
   :header-rows: 1

   * - ``clk_core``
     - database
     - completions
   * - 800 MHz, eight slots
     - ``jfe_lp`` from release 1.5 (Moving to jfe_lp), ``jfe_eco2`` (``build/handoff/jfe_eco2``) in releases 1.2 to 1.4
     - in any cycle after the descriptor beat
   * - 1.0 GHz
     - ``jfe_1g`` of release 1.2 (``build/handoff/jfe_1g``)
     - in any cycle after the descriptor beat
   * - 800 MHz, six slots
     - ``jfe_slots6_meco`` from release 1.4 (Moving to jfe_slots6_meco), ``jfe_slots6`` in release 1.3
     - in any cycle after the descriptor beat
   * - 800 MHz, eight slots, fabric that completes only after the CRC beat
     - ``jfe_eco``, ``jfe_eco2`` or ``jfe_lp``
     - in or after the cycle of the CRC beat's acceptance

For the fabric, the early completion means:

* a write id may be completed in any cycle after its descriptor beat has been accepted, before or after its CRC beat, and the completion is never dropped for being early;
* the write is retired on ``ret_valid`` no later than six cycles after the later of its completion and the acceptance of its CRC beat, so a fabric that holds ``flush_tready`` low delays the retire of an early-completed write, never its acceptance;
* a completion that arrives in or after the cycle of the CRC beat's acceptance gives every port exactly the cycles of release 1.1;
* a packet cut by a core reset is never retired, and its completion, whenever it comes, is dropped until ``COMMAND.ARM``.

``jfe_eco2`` keeps the outline, pins, macros, clock tree and every placed cell of ``jfe_eco``, so its abstract is that of ``jfe_eco`` and it drops into the same place. Its timing views, SPEF and netlist differ from those of ``jfe_eco`` in the corrected scoreboard and the nets routed again, and replace them in the chip.

The functional ECO's own figures come from its sign-off run eco2-1 and its own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``jfe_eco``
     - ``jfe_eco2``
   * - ``clk_core`` mean arrival at SS, TT and FF
     - 237 ps, 174 ps, 138 ps
     - 238 ps, 175 ps, 139 ps
   * - ``clk_reg`` mean arrival at SS, TT and FF
     - 91 ps, 67 ps, 53 ps
     - 92 ps, 67 ps, 53 ps
   * - ``clk_core`` insertion delay range at SS, scaled rules
     - 211.8 to 284.0 ps
     - 211.8 to 284.1 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +3.7 ps
     - +3.7 ps, on the same journal buffer input
   * - scan chain lengths
     - 513 to 518 flops
     - 513 to 519 elements
   * - static IR drop
     - 1.36% (estimate)
     - 1.36% (estimate)

Six-slot derivative
-------------------

``jfe_slots6`` is the block with six segment slots and eleven SRAM macros, for controllers that cache fewer map
segments. It runs at 800 MHz and is otherwise ``jfe_eco2``, with the same ports, register map, clocks, resets,
scan, port budgets, cycles at the ports and completion rules. It is built from the corrected RTL on the updated
kit, so it holds none of the cells that the kit update bans, and its views are extracted with the scaled rules.

.. list-table:: Which database to use
   :header-rows: 1

   * - product
     - ``clk_core``
     - segment slots
     - database
   * - 800 MHz, eight slots
     - 1.25 ns
     - 8
     - ``jfe_lp`` from release 1.5 (Moving to jfe_lp), ``jfe_eco2`` (``build/handoff/jfe_eco2``) up to release 1.4
   * - 1.0 GHz
     - 1.0 ns
     - 8
     - ``jfe_1g`` (``build/handoff/jfe_1g``)
   * - 800 MHz, six slots
     - 1.25 ns
     - 6
     - ``jfe_slots6_meco`` from release 1.4 (Moving to jfe_slots6_meco), ``jfe_slots6`` in release 1.3

An integrator who moves from ``jfe_eco2`` to the derivative changes the block's size and the pins' offsets alone.
Every port keeps its name, direction, edge and layer, and the pins keep their order along each edge, so the chip's
wiring to the block keeps its topology. Each offset along an edge is that of ``jfe_eco2`` scaled by the ratio of
the edge lengths and snapped to a track of the pin's layer (48 nm pitch), with at least two tracks between pins.
The places themselves are read from the derivative's abstract.

.. list-table::
   :header-rows: 1

   * - item
     - ``jfe_eco2``
     - ``jfe_slots6``
   * - segment slots and SRAM macros
     - 8 and 13
     - 6 and 11
   * - die
     - 250.919 x 158.324 um, 39,726.5 um²
     - 229.481 x 145.364 um, 33,358.3 um²
   * - core
     - 246.834 x 153.900 um
     - 225.396 x 140.940 um
   * - pin offsets on the west and east edges (M4)
     - as routed in ``jfe``
     - those of ``jfe`` times 0.9181 (145.364 / 158.324)
   * - pin offsets on the north edge (M5)
     - as routed in ``jfe``
     - those of ``jfe`` times 0.9146 (229.481 / 250.919)
   * - slot numbers in ``fill_tuser`` that load a segment
     - 0 to 7
     - 0 to 5, while 6 and 7 are dropped and counted in ``FILL_DROPS``
   * - resident segments at most, with the default ``SHADOW_RESERVE`` of 2
     - 6
     - 4
   * - scan chains
     - 16 chains of 513 to 519 elements
     - 16 chains of 459 to 460 flops (run slots6-1), one of them holding the 402 ``clk_reg`` flops

The following stay as in ``jfe_eco2``:

* the register map and its reset values, ``ID`` included,
* the clock periods, the minimum reset pulses and the behaviour of each reset,
* the outside port budgets (625 ps west, 500 ps east, 4 ns on the register port and in shift),
* the 350 ps limit on ``clk_core`` insertion delay at SS and the 3% static IR drop limit per rail, with the same
  macro powers,
* the rules for flush packets, early completions and arming after a core reset.

``jfe_slots6`` has no register that gives the slot count, and 0x003C reads zero in it. The firmware takes the count
from the controller's own configuration, which names the database that the controller carries, and can confirm it
at start-up with a fill packet that names slot 6 (Interface, Register port). ``jfe_slots6_meco`` gives the count in
``CAPABILITY``. The shadow reserve counts free slots, so firmware that kept six segments resident on ``jfe_eco2``
keeps at most four on the derivative at the default reserve. A lower reserve allows more, at the cost
of frozen slots that wait for a shadow at a close (Interface, Epochs and checkpoints).

The supply straps on M9 and the bumps over them are laid out again for the smaller outline, on a grid of at most
50 um per rail as for ``jfe``, and the bump positions are the power sources of the derivative's sign-off
configuration. The derivative's own clock arrivals, insertion delay and hold slack come from its own layout, and
its stand-alone SDCs give the mean arrivals in their headers. The chip balances its clock tree to the derivative
with those figures, not with those of ``jfe_eco2``.

Moving to jfe_slots6_meco
-------------------------

``jfe_slots6_meco`` is the six-slot derivative with spare cells in its layout and the read-only register
``CAPABILITY`` at 0x003C, which reads 6. Release 1.4 built ``jfe_slots6`` again with the spare cells, and the
register was then added to that build with spare cells and metal alone. The build is ``jfe_slots6`` of release 1.4,
whose spares are all unused and in which 0x003C reads zero. ``jfe_slots6_meco`` is the database to use for six
slots. Every port, the register map apart from 0x003C, the clocks, the resets, the scan chains, the port budgets
and the rules for flush packets and completions are those of ``jfe_slots6``.

The abstract is that of ``jfe_slots6``, with the die of 229.481 x 145.364 um, every pin's name, edge, layer, shape
and place, and the supply straps on M9 with the bump positions over them. The base places its pins with the same
script and from the same routed layout of ``jfe`` as release 1.3, and sign-off holds the ECO's pins, pin order and
outline to the base. A chip laid out for ``jfe_slots6`` therefore takes ``jfe_slots6_meco`` in the same place, with
no change to its floorplan, its routing to the block or its bumps. The netlist, the SPEF, the timing views and the
stand-alone SDCs come from the ECO's own layout and replace those of ``jfe_slots6``. The clock tree is that of the
base, and the chip balances its tree with the mean arrivals in the headers of the ECO's stand-alone SDCs.

.. list-table::
   :header-rows: 1

   * - item
     - ``jfe_slots6`` (release 1.3, run slots6-3)
     - ``jfe_slots6_meco`` (run meco-1)
   * - die, pins and supply straps
     - 229.481 x 145.364 um
     - the same
   * - 0x003C
     - unmapped, reads zero
     - ``CAPABILITY``, reads 0x00000006
   * - spare cells
     - none
     - 396, of which 2 are used by ``CAPABILITY``
   * - ``clk_core`` mean arrival at SS, TT and FF
     - in the headers of its SDCs
     - 233.6, 172.0, 136.9 ps
   * - ``clk_reg`` mean arrival at SS, TT and FF
     - in the headers of its SDCs
     - 95.4, 69.7, 55.1 ps
   * - ``clk_core`` insertion delay at SS, scaled rules
     - 202.8 to 277.0 ps
     - 208.6 to 267.9 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +10.8 ps
     - +11.7 ps
   * - static IR drop (estimate)
     - 2.29%
     - 2.29%

The netlist and the GDS hold the spare cells, named ``spare_*`` by island and type. An unused spare has every input
on the tie cell of its island and its output open. The spares are ordinary standard cells to the chip's LVS and
flat timing, and they stay in the block for later metal-only changes.

Firmware that supports more than one database reads ``CAPABILITY`` at start-up. A value other than zero gives the
slot count. Zero means a database without the register, and the count then comes from the controller's own
configuration, as before (Interface, Register port).

Only ``jfe_slots6`` of releases 1.4 and 1.6 and ``jfe_slots6_meco`` carry spares. The base layers of ``jfe``,
``jfe_eco`` and ``jfe_eco2`` were fixed before spares were planned, and they build exactly as released.
``jfe_1g`` is built again from release 1.6 sources without spares. ``jfe_eco3`` and ``jfe_lp`` keep every cell of
``jfe_eco2`` but for those that the core reset patch removes, and have none either. The ``jfe_slots6`` of release 1.3 has none, and stays
buildable from commit 09070ea (tag ``v1.3``). A later change to any of these databases needs new base layers.

Moving to jfe_lp
----------------

``jfe_lp`` replaces ``jfe_eco2`` at 800 MHz with eight slots from release 1.5. From release 1.6 it is the routed
database of ``jfe_eco3``, which is ``jfe_eco2`` with the core reset correction (Design specification, Core reset
correction), with many of its standard cells swapped in place to their RVT twins, which leak about a tenth as much
(Design specification, Leakage recovery jfe_lp). Its ports, clocks, resets, scan chains, port budgets and rules for
flush packets and completions are those of ``jfe_eco2``, and its function and register map those of ``jfe_eco3``.
So are its abstract, every pin's name, edge, layer, shape and place, the supply straps on M9 and the connections of
every cell. A chip laid out for ``jfe_eco2`` takes ``jfe_lp`` in the same place, with no change to its floorplan,
its routing to the block or its bumps.

The block's masters come in two flavours, LVT and RVT, and the chip's flows need the kit's views of both:

* the RVT cell layouts for the chip's GDS merge,
* the RVT cell netlists for the chip's LVS,
* the RVT Liberty and Verilog models for flat timing and simulation with the block's netlist.

The netlist, the SPEF, the timing views and the stand-alone SDCs come from the layout of ``jfe_lp`` and replace
those of ``jfe_eco2``. The clock tree is that of ``jfe_eco3``, which is that of ``jfe_eco2`` with the patch's 16 new
sinks, and its insertion delay, clock skew and port register skew are held within 1 ps of those of ``jfe_eco3``. The
chip balances its tree with the mean arrivals in the headers of the stand-alone SDCs of ``jfe_lp``. The measured
figures of ``jfe_lp`` are in the release notes (Results).

Where the two flavours meet in a row, a run of one flavour narrower than two sites (0.108 um, the minimum width of
the select layers) would leave a sliver or a hole in the threshold implant. No deck of this kit checks these runs.
The kit's deck checks the threshold layers for overlap only, and a clean DRC of the chip says nothing about them. The
block's own check of the final layout (``make check-vt-runs``) stands for such a deck and holds every run of either
flavour in every row of ``jfe_lp`` at least two sites wide.

``jfe_eco2`` stays buildable as released, with its records and hand-off views, and so do ``jfe`` and ``jfe_eco``.
``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp`` as released in 1.5 are built from commit 3c84c23
(tag ``v1.5``).

Build targets
-------------

The targets below build the databases and their views and run the checks, from the repository's own checkout into
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - builds
   * - ``make final``
     - synthesis, floorplan, placement, clock tree, routing, fill and GDS in ``build/flow/final``
   * - ``make final-1g``, ``make GRADE=1g`` *target*
     - the 1.0 GHz grade in ``build/flow_1g`` (after ``make final``, whose routed DEF gives the grade's pins), with
       the hold round on its routed database, and
       any flow or check target for the grade, its own checks in ``build/checks_1g``
   * - ``make final-slots6``, ``make GRADE=slots6`` *target*
     - the six-slot derivative in ``build/flow_slots6`` (after ``make final``, whose routed DEF gives its pin
       order), with its spare cells and the hold round on its routed database, and any flow or check target for
       it, its own checks in ``build/checks_slots6`` (``check-spares`` reports the spares)
   * - ``make slots6-sources``
     - the derivative's sources in ``build/slots6/src``: the corrected copies, its testbench patch and the
       package generated with ``SLOTS_DEFAULT = 6``
   * - ``make meco-sources``, ``make meco-synth``, ``make meco-patch``, ``make meco-patch-equiv``
     - the metal-only ECO's sources in ``build/meco/src`` (the derivative's with the ``CAPABILITY`` patches), their
       synthesis with the base's settings, the patch on spare cells (``build/meco/patch.json``) and its proof
   * - ``make meco``, ``make check-meco-own``, ``make meco-region-image``
     - the metal-only ECO on a copy of the derivative's routed base: database, DEF, netlist, GDS, the list of
       spares rewired and nets changed (``build/meco/changes.txt``), the per-mask comparison with the base
       (``build/meco/masks.txt``) and the stage's timing; its own checks (in ``build/checks-meco``); the picture
       of its region
   * - ``make lp``
     - the leakage recovery on a copy of ``jfe_eco3``'s routed database, in ``build/lp``: database, DEF,
       netlist, SDC, the GDS merged with the layouts of both flavours, the list of logic swaps (``swaps.txt``),
       the fill, tap and decap cells that take the RVT flavour (``physical.txt``) and the summary of the passes
       and of the swaps in each class (``summary.txt``)
   * - ``make check-lp-own``
     - the own checks of ``jfe_lp`` in ``build/checks-lp``: the functional ECO's checks on its netlist and layout
       (banned cells, macros against its start, insertion delay with the scaled rules, SLVT share, outline, scan
       shift, layer capacitance, the four-state run on the patched RTL and the hold of the endpoints of both
       functional patches),
       then ``check-vt-runs``, ``check-lp-components``, ``check-lp-refusals`` and ``check-lp``, each with its
       fault target; every check runs after a failure
   * - ``make check-vt-runs``, ``make check-lp-components``, ``make check-lp-refusals``
     - the runs of each flavour in every row of ``jfe_lp``, each at least two sites wide, every component of
       ``jfe_lp`` against the final DEF of ``jfe_eco3``, and the stage on the six swaps that it must refuse, each of
       which must stop it
   * - ``make check-lp``, ``make check-lp-faults``
     - the clock, hold-end and leakage checks of ``jfe_lp`` against ``jfe_eco3``, and the same checks on broken
       inputs, which must fail. The clock and leakage checks read the sign-off reports of both databases, so they
       run after both sign-offs.
   * - ``make lp-image``
     - the picture of ``jfe_lp`` with its cells coloured by flavour (``runs/jfe_lp_vt.png``)
   * - ``make signoff``
     - ``final``, ``eco``, ``eco2``, ``eco3``, ``final-1g``, ``final-slots6``, ``meco`` and ``lp``, then the whole
       sign-off of ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_eco3``, ``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco``
       and ``jfe_lp`` in that order, each followed by its own checks, every run going on after a failure. The own checks are those of
       ``check-own`` for ``jfe`` (insertion delay, SLVT share, outline, four-state simulation, scan shift and shadow
       release), ``check-eco-own`` and ``check-eco-rc`` for ``jfe_eco``, ``check-eco2-own`` for ``jfe_eco2`` (the
       ECO's, its ``[frozen]`` exceptions and the hold of the patch's endpoints), ``check-eco3-own`` for ``jfe_eco3`` (the
       same checks on its files), the grade's for ``jfe_1g`` (those of
       ``jfe`` with the shadow fault case, the banned cells, their list and the layer capacitance), the grade's with
       the pin order, the macro count, the bench at eight slots, the fill mutant and the spares, with their fault
       cases, for ``jfe_slots6``, ``check-meco-own`` for ``jfe_slots6_meco`` and ``check-lp-own`` for ``jfe_lp``.
       ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` for all eight. The last six configurations take
       ``ECO2_SIGNOFF_FLAGS``, ``ECO3_SIGNOFF_FLAGS``, ``GRADE_SIGNOFF_FLAGS``, ``SLOTS6_SIGNOFF_FLAGS``, ``MECO_SIGNOFF_FLAGS`` and
       ``LP_SIGNOFF_FLAGS``, which are ``SIGNOFF_FLAGS`` unless named.
   * - ``make release``
     - ``make signoff`` with the release bars (``--release``), then ``make handoff`` and ``make handoff-arcs``
   * - ``make report-lockup``
     - setup and hold of the scan chain's pass through the lockup latch in shift, on sign-off's parasitics
   * - ``make check-own-faults``
     - each own check on a broken input, which must fail
   * - ``make check-bench-patch``
     - every testbench run and the ``shadowfill`` run of the testbench patch on a patched copy of the testbench,
       and ``shadowfill`` on a copy of the RTL in which slot 6 ignores slot 5's release, which must fail
   * - ``make eco``
     - the kit-update ECO on a copy of the final database: database, DEF, netlist, SDC, GDS and the list of
       changed instances in ``build/eco``
   * - ``make check-eco-own``, ``make check-eco-rc``
     - the project's own checks on the ECO layout, and each layer's capacitance with the scaled rules
   * - ``make eco2-sources``, ``make eco3-sources``
     - copies of the RTL and the testbench with the early-completion patches applied, in ``build/eco2/src``, and
       with the core reset patches after them, in ``build/eco3/src``
   * - ``make eco2``
     - the functional ECO on a copy of ``jfe_eco``'s routed database: the patched RTL's synthesis, the cone copy
       (``build/eco2/patch.tcl``) proved equal to it, the layout stage, GDS and the list of changed instances in
       ``build/eco2``
   * - ``make check-eco2-own``, ``make check-eco2-patch-faults``
     - the project's own checks on ``jfe_eco2`` (after its sign-off, whose parasitics the patch hold check
       reads), and the cone copy and its proof on broken inputs, which must fail
   * - ``make eco3``, ``make check-eco3-own``
     - the core reset correction by the same stage on a copy of ``jfe_eco2``'s routed database, in ``build/eco3``,
       and the project's own checks on ``jfe_eco3`` (after its sign-off). ``jfe_eco3`` has no hand-off views, and
       ``jfe_lp`` is built from it.
   * - ``make model``
     - the two Murphi models of the message protocol and the update pipeline (outside CI)
   * - ``make handoff``, ``make handoff-``\ *database*
     - GDS, LEF abstract, netlist, SPEF at SS, TT and FF, and Liberty views and stand-alone SDCs of each mode and
       corner, of the seven databases in ``build/handoff/jfe``, ``build/handoff/jfe_eco``,
       ``build/handoff/jfe_eco2``, ``build/handoff/jfe_1g``, ``build/handoff/jfe_slots6``,
       ``build/handoff/jfe_slots6_meco`` and ``build/handoff/jfe_lp``, then the check of all seven
       (``check-handoff``); or the views of one database alone, without the check
   * - ``make check-handoff-faults``
     - the hand-off check on a broken copy of the seven folders, which must fail with every expected message
   * - ``make handoff-arcs``, ``make handoff-arcs-faults``
     - each timing view of the seven databases against the block's own timing with the same constraints,
       parasitics and derates, one input and one output an edge, as tables in ``build/handoff-work``; and the same
       comparison on a view of ``jfe`` whose ``upd_valid`` has lost its checks, which must fail
   * - ``make image``, ``make route-image``, ``make eco2-route-image``
     - the placed and routed layout pictures in ``runs/``

Required tools: ``signoff`` (the project's sign-off command, 1.6d), the synthesis, place-and-route, simulation and
equivalence tools named with their versions in Tools (``tools/``), OpenROAD and its flow scripts (``FLOW_HOME``)
with the ASAP7 platform, Verilator, KLayout, rumur, OpenSTA, ``patch``, the ``z3`` solver, Python with ``numpy``,
and ImageMagick's ``convert`` for the pictures. Only SIGNOFF PASS from ``signoff run signoff/jfe.toml``,
``signoff run signoff/jfe_eco.toml``, ``signoff run signoff/jfe_eco2.toml``, ``signoff run signoff/jfe_eco3.toml``,
``signoff run signoff/jfe_1g.toml``,
``signoff run signoff/jfe_slots6.toml``, ``signoff run signoff/jfe_slots6_meco.toml`` and ``signoff run
signoff/jfe_lp.toml`` counts as signed off.

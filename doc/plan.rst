Design specification
====================

``jfe`` holds the logical-to-physical map segments of an SSD controller on chip and applies map updates to them. Each applied update is also recorded as a 64-bit delta in a journal page. Journal pages and segment pages are streamed to the flash fabric, each with a descriptor and a CRC-32C, and a commit scoreboard follows those writes until they complete. An epoch's checkpoint record is sent only after every write of that epoch has completed. The block is one flat ASAP7 layout closed at 800 MHz, planned with about 48,000 standard cells and eleven SRAM macros at six segment slots, and built with eight slots and 13 macros (RTL freeze, below). The derivative ``jfe_slots6`` of release 1.3 is built with six slots and eleven macros in an outline of its own. Release 1.4 builds the derivative again with spare cells and adds a register to it by a metal-only ECO, ``jfe_slots6_meco``. Release 1.5 swaps cells of the functional ECO ``jfe_eco2`` to the kit's RVT flavour where timing allows, to recover leakage, and delivers the result as ``jfe_lp``.

Port and register behaviour is specified in Interface and is not repeated here. Cycle counts are in ``clk_core`` cycles. A global phase bit divides time into windows of two cycles, and the block accepts at most one update and presents at most one flush beat in each window.

Units
-----

The RTL has one module a file. Macros, clock gates and synchronisers are reached only through wrappers, and the top instantiates and wires the units.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - module
     - function
     - macros
     - cells (estimate)
   * - ``jfe``
     - top, instances and wiring only
     -
     - 0
   * - ``jfe_ingest``
     - input register, field decode, slot lookup (one 22-bit compare a slot), hazard compare against the update in the merge stage, window cadence, acknowledge
     -
     - 2,500
   * - ``jfe_rmw``
     - read issue, 6:1 read select, lane select, forwarding, old-address compare, merge, write-back, pre-image save, journal record
     -
     - 3,500
   * - ``jfe_segment_slot``
     - one per slot: segment id, valid, busy, dirty per epoch, frozen, shadow link, copy-on-write bitmap of 256 bits, port arbiter, read capture register
     - one 256x128
     - 3,000 each
   * - ``jfe_fill``
     - fill stream receiver, header checks, beat split into two words, eviction request, length and duplicate checks
     -
     - 1,500
   * - ``jfe_journal``
     - record packing, page header, page close, buffer switch
     - two 256x128
     - 2,500
   * - ``jfe_epoch``
     - epoch counter, close barrier, freeze, dirty lists, checkpoint trigger
     - two 256x32
     - 1,500
   * - ``jfe_flush``
     - page arbitration, gather from eight macros, beat assembly, descriptor and CRC beats, output register
     -
     - 6,000
   * - ``jfe_crc32c``
     - CRC-32C over 128 bits a cycle
     -
     - 3,000
   * - ``jfe_scoreboard``
     - 64 write entries, completion handling, retire of up to four a cycle, per-epoch outstanding counts
     - one 64x64
     - 3,500
   * - ``jfe_regs``
     - register file on ``clk_reg``, configuration, command and status crossings
     -
     - 3,000
   * - ``jfe_sync_bit``, ``jfe_cdc_handshake``, ``jfe_reset_sync``, ``jfe_clock_gate``
     - two-flop synchroniser, four-phase crossing, reset synchroniser, ICG (``ICGx*_ASAP7_75t_L``, SE from ``scan_en``)
     -
     - 500
   * - ``jfe_sram_256x128``, ``jfe_sram_256x32``, ``jfe_rf_64x64``
     - wrappers of ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_64x64``
     -
     - macros

The estimates add up to 45,500 cells at six slots, and each further slot adds about 3,000 cells and one 256x128 macro. SLOTS (range 4 to 8) is a parameter of ``jfe``. It was set at the first synthesis to the value whose cell count came nearest 48,000, and it is fixed with the outline at RTL freeze.

The kit's simulation views of these macros OR a write into the old word, and the register file's view has a single port. The project therefore has its own behavioural model of each macro, with the Liberty pin names, for simulation.

Update pipeline
---------------

An update is accepted only at the first edge of a window. Every update's read then falls on the first edge of a later window and its write on the second edge, so one update a window can use a single-port macro without conflict. With the update accepted at edge A, each stage's work is done in the cycle before the edge named and registered at it.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - edge
     - stage
     - work registered at the edge
   * - A
     - accept
     - ``upd_data`` captured in the input register beside the west edge
   * - A+1
     - lookup
     - segment lpn[31:10] compared with every slot's id, slot state read (valid, busy, frozen, shadow), miss and rejected outcomes fixed, word lpn[9:2] and lane lpn[1:0] registered, ``upd_ready`` for the next window registered, shadow chosen for a frozen slot's first write
   * - A+2
     - read
     - read issued to the slot's macro
   * - A+3
     - capture
     - word captured in the slot's read capture register, in the macro channel
   * - A+4
     - merge
     - 6:1 select, forwarding, lane select, old_ppa compare, merge, bitmap check of a frozen slot, outcome registered
   * - A+5
     - write
     - merged word written, pre-image written to the shadow slot and bitmap bit set, journal record and dirty-list entry written, acknowledge registered

``ack_valid`` is therefore high in the cycle after edge A+5, five cycles after acceptance, against the limit of seven.

**Forwarding.** The update accepted at A+2 reads its word at A+4, one edge before the write of the update accepted at A lands at A+5. When both name the same slot and word, and the earlier one was applied, the merge stage takes the earlier merged word from its own output register in place of the captured word. The update accepted at A+4 reads at A+6, after that write, so the only forwarding case is from the update immediately before. Back-to-back updates to one entry thus behave as if applied one at a time, and a move that follows a host update compares against the host update's new_ppa.

**Outcome.** The merge stage decides between applied, stale, miss and rejected as Interface defines them. Only an applied update writes the macro, marks its slot dirty in the open epoch, and produces a record {lpn, new_ppa}.

**Record places.** A journal record place is reserved when an update is accepted and given back at the merge stage for a stale, miss or rejected outcome. ``upd_ready`` falls when no unreserved place remains in the open page and the other buffer, so the updates already in the pipeline (at most three) always find room.

**Acceptance.** ``upd_ready`` is registered on the second edge of a window for the window that follows. It is low while an epoch close drains and freezes, while the dirty list holds 248 entries or more, while no record place is free, while an update waits for a shadow slot, in the window after an update to a frozen slot whose page is being read out, and while the core is in reset or waits for its configuration after a reset (see Resets).

Segment pool
------------

Each slot holds one 4 KB segment of 256 words in its own 256x128 macro. Its state is kept in flops beside the macro: the segment id, valid, busy, a dirty bit for each of the two alternating epochs, frozen, the index of its shadow slot, and a bitmap of 256 bits. A slot is free when it holds no segment and serves as no shadow.

**Fill.** A fill packet carries one segment in 128 beats of two words. The receiver reads ``fill_tuser`` on the first beat and checks it against the slot range, against every valid slot's segment id, and against the shadow reserve. A packet that fails a check, or whose length is wrong, is taken at the normal rate and dropped as Interface specifies. For a packet that passes, the receiver:

1. marks the target slot busy two cycles after the first beat is presented, so that later lookups give miss,
2. waits until the slot's count of accepted updates still in the pipeline is zero (at most five cycles),
3. waits while the slot is frozen or serves as a shadow, until its page has been read out,
4. queues an eviction page if the slot is dirty in the open epoch, and waits until that page has been read out of the slot,
5. accepts the beats, writing word 2b on the first edge of a window and word 2b+1 on the second, and after the last beat sets the new segment id, valid, clean and not busy.

``fill_tready`` stays low for the first beat until step 5. An eviction counts in the epoch that was open when it was requested.

The receiver takes no decision in steps 2 to 4 in the cycle in which an epoch close freezes the slots. A choice made in that cycle would read the dirty bit that the freeze clears, and the slot could then be frozen and overwritten at once.

**Macro ports.** Each 256x128 macro has one port, shared in this order of priority: update read and write, fill write, pre-image save, flush read. Updates and fills never meet on one slot, because a fill waits for the slot's updates to drain and a busy slot takes no update. Fills and pre-image saves never meet, because a shadow slot is not a fill target. Updates meet flush reads only on a frozen slot whose page is being read out, and pre-image saves meet flush reads only on that slot's shadow. A flush read that loses waits for the next free cycle of that port.

Epochs and copy-on-write
------------------------

Every applied update belongs to the open epoch. Two dirty lists, one 256x32 macro each, alternate between epochs. A segment is appended to the open epoch's list at the first applied update to its slot in that epoch since the slot was filled.

**Close.** An epoch close is started by ``COMMAND.CLOSE``, by the open epoch's journal page count reaching ``CLOSE_PAGES``, or by its dirty list reaching 248 of its 256 entries. The close runs as a barrier:

1. The close waits until the previous epoch's checkpoint has completed. Checkpoints thus become durable in order, and the previous epoch's list and outstanding count, which the new epoch reuses, are free.
2. Acceptance pauses, and the pipeline drains (at most five cycles).
3. The open journal page is closed if it holds a record.
4. Every slot dirty in the closing epoch is frozen, except a slot whose eviction is pending or being read out. The frozen slots' pages join the frozen queue in slot order.
5. The epoch counter advances, the other list becomes the open one, and acceptance resumes.

Updates are still accepted while a close waits in step 1, with one exception. A close started by a full list leaves room only for the updates in flight, so acceptance pauses from its trigger, and further updates cannot overflow the list during a long wait. In normal operation the previous checkpoint completes well before the next close, and the pause lasts only the drain.

**Copy-on-write.** A frozen slot F stays live and takes the new epoch's updates. Its image at the close is kept by saving a word's old value into a shadow slot S on the first write to that word after the freeze, and setting the word's bit in F's bitmap. S is taken from the free slots at F's first write, not at the freeze. The save uses the word captured at A+3, never a forwarded word. A forwarded word comes from an earlier applied update to the same word, which has already made the save, and the drain at the close keeps updates of the closed epoch out of the pipeline.

The bitmap bit is set at the same edge as the save into S (A+5). A flush read that finds the bit clear reads F, and the word in F has not yet changed. One that finds it set reads S, and the save has landed. The next update to the word checks the bit at its merge stage, after that edge, and does not save again.

**Shadow reserve.** A fill into a free slot is dropped when it would leave fewer free slots than ``SHADOW_RESERVE`` (default 2). With no more dirty slots at a close than free slots and than ``SHADOW_RESERVE``, no update waits. Free slots beyond the reserve are not kept for shadows, so a fill can take one after the close and leave a frozen slot to wait. A slot marked busy by a fill is not taken as a shadow, even while it holds no segment, because the fill would write over the saved words. It still counts as a free slot for the reserve. When a frozen slot needs a shadow and no slot is free, its page moves to the head of the frozen queue and the update waits at the lookup stage until the page has been read out, after the packet under way and any eviction or journal page chosen before it.

**Frozen read-out.** The flush reads each word of F's page from S where its bit is set and from F elsewhere. While F's page is being read out, acceptance pauses for the window after each accepted update to F. F's port is then free for a flush read in every window, so the page takes at most twice its uncontended 260 cycles, and the update stream keeps half rate on that slot.

**Release.** S and F's bitmap are released only when F's page has been read out and no accepted update to F, nor a pre-image save from one, remains in the pipeline. F is then an ordinary slot again, dirty in the new epoch if it was written after the freeze. A release and a freeze of F can fall in one cycle, when a close starts just as the last update to F lands. The release then acts first, so F freezes with its bitmap clear and without a shadow.

**Checkpoint.** The checkpoint of a closed epoch is queued at its close and sent once every journal, frozen and eviction page of that epoch has been sent and has completed. Each epoch has an outstanding count that rises when one of its pages is queued and falls at that page's completion, and the checkpoint waits for zero. The packet carries the epoch's dirty list. It is marked failed if a write of the epoch completed with an error, or if the previous checkpoint was marked failed or completed with an error, so that a failure is carried to every later checkpoint until a core reset. Only one checkpoint is outstanding at a time, because the next close waits for its completion.

Journal
-------

The journal builder packs two 64-bit records {lpn, new_ppa} into each 128-bit word and writes a word every two records into the open buffer, one of two 256x128 macros. Words 1 to 255 hold up to 510 records. The header (magic, epoch, page sequence, record count) is written into word 0 when the page closes, at 510 records or at an epoch close. The page then joins the flush queue and the builder moves to the other buffer. If the other buffer's page has not yet been read out, the builder has no places left and acceptance pauses. Record places at or beyond the record count are masked to zero in the flush gather, so a buffer is never cleared.

Flush
-----

**Arbitration.** When the flush is idle it starts the first ready page in this order: eviction page, journal page, frozen pages in queue order, checkpoint. A packet is never interrupted. No packet starts while 64 writes are outstanding or while completions are not armed.

**Packet.** The descriptor beat takes the next write id and writes the descriptor into the register file at that entry. The 128 payload beats follow, each made of two words read from one macro in the two cycles of a window. A frozen page reads each word from F or S by its bitmap bit, and a checkpoint reads its list at one entry a cycle, one entry to each 128-bit half. The CRC beat closes the packet with ``flush_tlast``. A journal or segment page therefore takes 130 beats, or 260 cycles with ``flush_tready`` high.

**Gather.** The read data of the eight 256x128 macros pass a first gather stage in their channels, an AND-OR select on M6 over the macro row, and the beat assembly at the north-east. The CRC and the output register follow at the east edge. Every port output comes straight from a flop of the output register. A beat that is presented stays unchanged until ``flush_tready`` is high.

**CRC.** ``jfe_crc32c`` takes 128 bits a cycle, one word, so a beat's two words take one window. The data term, a linear function of the 128 data bits alone, is computed and registered one cycle ahead. The state loop then XORs it with the 32-bit state's own term, which keeps the loop to a shallow XOR tree. The register is set to all ones at the descriptor beat, and its complement forms the CRC beat.

Scoreboard and retire
---------------------

The scoreboard has 64 entries, one per write id. Each entry keeps in flops its outstanding, done and error bits, its wrap phase and the parity of its epoch. The 64-bit descriptor of each write is kept in the two-port register file, written at allocation and read when its completion arrives.

**Completion.** A completion is registered at the east edge, checked against its entry (armed, outstanding, same wrap phase, not yet done), and used to read the entry's descriptor, whose kind and epoch the epoch counts and the checkpoint chain need. The entry is then marked done, with its error bit if ``cpl_error`` was set, and its epoch's outstanding count falls. A completion that fails the check is dropped and counted. An error completion also raises ``IRQ_STATUS.ERROR`` and marks its epoch's checkpoint failed.

**Retire.** The retire stage examines the four entries from the head and retires the leading run of done entries, up to four, in one cycle. It registers ``ret_count``, ``ret_id`` (the head's id) and ``ret_error`` (the OR of the retired entries' error bits), frees the entries and advances the head. A longer run of done entries retires four a cycle. The scoreboard stands at the east end of the block, so the retire outputs cross it to the west pins within the 590 ps inside budget of that edge.

**Arming.** A core reset clears every entry and disarms completions, and the first write id after it is 0. While disarmed, no packet starts and every completion is dropped. ``COMMAND.ARM`` arms them again.

Registers and crossings
-----------------------

``jfe_regs`` holds the register map on ``clk_reg``. Three paths cross between the domains, each through a four-phase handshake that holds its data stable while the request crosses:

* the configuration (CONTROL, SHADOW_RESERVE, CLOSE_PAGES, EPOCH_START), sent to the core after each write and after either domain leaves reset,
* a command (CLOSE, ARM), sent to the core on a write to COMMAND, whose ``reg_ack`` waits for the core's acknowledge,
* a snapshot of the core's status and counters, sent continually, so that a change reaches the register domain within 64 ``clk_reg`` cycles.

The core's synchronised reset also crosses to ``clk_reg`` through a two-flop synchroniser. It gives STATUS.CORE_RESET and lets a COMMAND write during a core reset be acknowledged at once. From release 1.6 a report that outlasts the reset by 48 cycles crosses in its place (Core reset correction). IRQ_STATUS bits are set in the register domain from event flags that the core collects between snapshots and sends with them. A saturated count therefore still raises its interrupt, and the clearing of the counts by a core reset raises none.

Resets
------

Each reset pin passes through ``jfe_reset_sync``, two plain flops of its own domain, for assertion and for release. Every other flop of the domain resets synchronously from the second flop. The handshake outputs (``upd_ready``, ``fill_tready``, ``flush_tvalid``, ``ack_valid``, ``ret_valid``, ``reg_ack``) are ANDed with the synchroniser's output, which is low while the domain is in reset, so they change only just after a clock edge like any other flop output. A reset pulse must last at least three cycles of its domain's clock, with the clock running. Macro contents are not cleared, because every valid bit that describes them is in flops.

**Core reset alone.** The pipeline, the slots' state, the journal builder, the flush, the scoreboard, the epoch state and the core counters are cleared. A packet being sent is cut, and the fabric discards it by the next ``flush_tuser``. Updates in the pipeline get no acknowledge, and writes outstanding are never retired. Completions are disarmed. The configuration stays in ``jfe_regs``. After the release the core holds ``upd_ready`` and ``fill_tready`` low, and opens no epoch, until the configuration sent after the release has arrived, at most 16 ``clk_reg`` cycles later. The epoch then opened is EPOCH_START. A command that was pending when the core's reset ended is acknowledged without being run, with STATUS.NOT_EXECUTED set.

**Register reset alone.** Every register returns to its reset value and the defaults are sent to the core, which keeps running and takes them when they arrive. ``reg_ack`` is low during the reset. A command that was pending at the register reset may already have run, and STATUS and the counts show whether it did.

**Both resets.** At power-up both domains are reset, and from release 1.6 the two resets must overlap for three ``clk_core`` cycles with ``clk_core`` running (Core reset correction). The core starts once the register domain has left reset and its configuration has crossed. No packet is sent until software writes ``COMMAND.ARM``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - source
   * - ``clk_core``
     - 1.25 ns
     - 35 ps, 10 ps
     - north edge, centre
   * - ``clk_reg``
     - 10 ns, asynchronous to ``clk_core``
     - 35 ps, 10 ps
     - north edge

The block has two modes. In functional mode (``func``) ``scan_en`` is 0. In scan shift (``shift``) both clocks run at 10 ns from the tester and ``scan_en`` is 1. Synchronous resets act through the flops' data inputs, which the scan multiplexer bypasses while ``scan_en`` is 1, so shifting is not disturbed by them.

The design is full scan. Flops are swapped to SDFH after the floorplan and stitched by location into 16 chains of balanced length after the first global placement. SDFH has only an inverted output, so a chain inverts its data. The reset synchronisers are ordinary flops without an asynchronous clear and are scanned like the rest. A chain never ends on a synchroniser's first flop, and a chain that passes from ``clk_reg`` flops to ``clk_core`` flops has a lockup latch. Clock gates are ICGs behind ``jfe_clock_gate``, with the test enable tied to ``scan_en``.

Flops, clock gates and clock buffers are LVT, because the kit update bans every SLVT sequential cell and the clock tree must not change at the ECO. The rest of the logic is LVT, with SLVT allowed only where a path needs it.

Throughput
----------

One update and one flush beat are taken in each window at the same time while they use different macros. They meet only on a frozen slot whose page is being read out (half rate each, above), and at an epoch close (the drain, and a wait for a shadow). The workload run has a steady phase that gives ``update_interval_cycles`` and ``flush_beat_interval_cycles``, both held to 2.0, and a close phase whose rates are printed separately as ``update_interval_close_cycles`` and ``flush_beat_interval_close_cycles``. The latency run gives ``ack_latency_cycles`` (limit 7, expected 5), and the retire run gives ``retire_per_cycle_max`` (at least 4).

RTL freeze
----------

The RTL is frozen at commit 4c93f26. Later RTL changes need a reason from a report, a review or a failing test, given in the commit and in the run records.

The first syntheses counted 23,093 cells at SLOTS 4, 28,105 at 6 and 32,788 at 8, all below 48,000, so SLOTS is 8, the default of ``jfe``. The frozen RTL synthesizes to 31,804 cells at SLOTS 8, 66% of the planned 48,000, with 8,232 flops and 13 macros: eight segment slots, two journal buffers, two dirty lists and the descriptor file.

The outline is sized from that netlist and is now fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - value
     - derivation
   * - standard cells
     - 4,833.8 um²
     - 31,804 cells after synthesis
   * - macros
     - 14,981.1 um²
     - 10 x 256x128, 2 x 256x32, 1 x 64x64
   * - core
     - 246.834 x 153.900 um, 37,987.8 um²
     - (4,833.8 + 14,981.1) / 0.52 = 38,105.6 um² at 1.6:1 (246.92 x 154.33 um), snapped inward to the site and row grid from (2.052, 2.160), which gives 52.16%
   * - die
     - 250.919 x 158.324 um, 39,726.5 um²
     - the unsnapped core plus 2 um on each side

The ratio of width to height is 1.604 for the core and 1.585 for the die.

Floorplan
---------

**Outline.** The outline is a rectangle of 1.6:1, west to east, sized for 52% utilization of cells and macros. The figures below were sized before synthesis from the estimated cell count at SLOTS 6. The outline fixed at RTL freeze is given under RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - value
     - derivation
   * - standard cells
     - 4,800 um² (estimate)
     - 48,000 cells at 0.1 um² on average, between a NAND2 (0.058 um²) and a scan flop (0.36 um²)
   * - 256x128 macros
     - 11,236 um²
     - 8 x 16.72 x 84 um
   * - 256x32 macros
     - 702 um²
     - 2 x 8.36 x 42 um
   * - 64x64 register file
     - 234 um²
     - 8.36 x 28 um
   * - core area
     - 32,640 um²
     - (4,800 + 12,172) / 0.52
   * - core
     - 228.53 x 142.83 um
     - 1.6:1, rounded up to 4,232 sites of 0.054 um and 529 rows of 0.27 um

**Macro row.** A 256x128 macro has every pin on one 84 um edge, on M4, so two cannot stack in 142.8 um and none can turn without putting M4 pins on a horizontal edge. The eight large macros therefore stand in one row along the south edge, starting at the west edge of the core, west to east S0 S1 S2 S3 S4 S5 J0 J1. They form facing pairs, the left one mirrored (MY, pins east) and the right one unrotated (R0, pins west), with a 14 um channel between partners. Partners of neighbouring pairs stand back to back. Every macro has a placement halo of 1 um. The pair pitch is 47.44 um, the row is 189.76 um long, and the core is 2 um inside the die on every side. Positions below are from the core's south-west corner at SLOTS 6.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - S0 (MY), channel, S1 (R0)
     - 0 to 47.44
     - 0 to 84
     - channel 16.72 to 30.72
   * - S2 (MY), channel, S3 (R0)
     - 47.44 to 94.88
     - 0 to 84
     - channel 64.16 to 78.16
   * - S4 (MY), channel, S5 (R0)
     - 94.88 to 142.32
     - 0 to 84
     - channel 111.60 to 125.60
   * - J0 (MY), channel, J1 (R0)
     - 142.32 to 189.76
     - 0 to 84
     - channel 159.04 to 173.04
   * - east column
     - 189.76 to 228.53
     - 0 to 85
     - flush output register, CRC output, completion input registers
   * - north strip
     - 0 to 228.53
     - 85 to 142.83
     - ingest and fill staging (west), RMW and slot state above the segment slots, journal builder, gather and scoreboard (east), register block under the north pins
   * - small macros
     - 167.45 to 208.53
     - 100.83 to 142.83 (RF from 114.83)
     - DL0, DL1, RF west to east, all R0, each with an 8 um pin channel on its west

A channel holds only the two macros' read capture registers, write-data and address selects, the first gather stage and the macros' hold buffers. The slot state and bitmaps stand in the north strip above their macros. A partial placement blockage holds the middle 10 um of each channel to 50% density, and the 2 um beside each macro is left to the row's end caps. With about 260 um² of cells in a channel's 1,008 um² of rows (12 um inside the halos), a channel is planned at about 26% density. This includes up to five hold buffers on each of a macro's 138 inputs, which the macros' 50 ps hold time can need (estimate). The north strip is 57.8 um high. It holds about 3,700 um² of the cells in about 12,000 um² of rows, a planned density of about 31%. Wide east-west buses run on M6 over the macro row, above the macros' M1 to M4 obstructions.

The two dirty-list macros and the descriptor file stand against the north edge, pins facing west, beside the scoreboard. They end 20 um short of the east edge, so the whole east edge stays free for pins and the flush output stage has room beside them.

**SLOTS range.** The floorplan script finds the macros by their master and places any SLOTS from 4 to 8. With an odd count the first segment macro stands alone at the west end with its pins east, followed by its channel. The east column is whatever width the row leaves.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - macros
     - cells (estimate)
     - core (um)
     - row (um)
     - east column (um)
     - north strip (um)
   * - 4
     - 9
     - 42,000
     - 204.3 x 127.7
     - 142.3
     - 62.0
     - 42.7
   * - 5
     - 10
     - 45,000
     - 216.8 x 135.5
     - 173.0
     - 43.7
     - 50.5
   * - 6
     - 11
     - 48,000
     - 228.5 x 142.8
     - 189.8
     - 38.8
     - 57.8
   * - 7
     - 12
     - 51,000
     - 239.8 x 149.9
     - 220.5
     - 19.3
     - 64.9
   * - 8
     - 13
     - 54,000
     - 250.5 x 156.6
     - 237.2
     - 13.3
     - 71.6

The flush output register and its hold buffers need about 120 um² beside the east pins, which even the 13.3 um column of SLOTS 8 holds at about 10% density. The south part of the west edge faces the back of the first macro, 2 um away, so the pins there reach the north strip on M5 and M6 over that macro.

**Pins.** Pins are placed by edge, on M4 on the west and east edges and on M5 on the north edge. The south edge has none. At SLOTS 6:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
     - mean pitch
   * - west
     - ``upd_``, ``ack_``, ``fill_``, ``ret_``
     - 413
     - whole edge, 146.8 um
     - 0.36 um
   * - east
     - ``flush_``, ``cpl_``
     - 269
     - whole edge, 146.8 um
     - 0.55 um
   * - north
     - ``reg_``, ``rst_core_n``, ``rst_reg_n``, ``scan_``
     - 119
     - a tenth to two thirds of the edge, about 130 um
     - 1.1 um
   * - north
     - ``clk_core``, ``clk_reg``
     - 2
     - within 2 um of the edge's centre
     -

The densest edge, the west, uses one M4 track in seven, so pin access is not a constraint. The north pins stay west of the small macros. Every port is registered in a flop, which placement pulls toward its pin, or for the pins along the macro row toward the nearest edge of the north strip.

Clock tree
----------

The ``clk_core`` pin is at the centre of the north edge. A trunk built on M7 and M6 with a non-default rule of double width and spacing runs south from the pin to a bar on M6 just above the macro row, at about y = 90 um. Taps on the bar feed each channel and the east column, and further taps feed the north strip. The macros' clock pins lie at the top of their pin edges (83.6 um above the macro's base), within a few microns of their channel's tap. Local trees are built below the taps with LVT buffers of the BUFx12 class. The farthest tap is about 53 um south and 95 um east or west of the root, about 150 um of trunk.

The insertion delay to every register and macro clock pin must be at most 350 ps at SS. The plan aims at 300 ps, which leaves 50 ps for the ECO's extra wire capacitance. The budget below is an estimate, to be replaced by the first routed run. The sign-off notes for this kit record about 300 ps for a block of 52,000 cells with an LVT tree of this class.

.. list-table::
   :header-rows: 1

   * - part
     - budget at SS
     - as built, latest register (cts-4)
   * - clock input buffer, trunk and tap buffer (about 150 um)
     - 120 ps
     - 151 ps, pin to the clock gate (driver and three levels)
   * - local tree below a tap (two to three levels and leaf wires)
     - 150 ps
     - 127 ps, the gate and two levels below it
   * - left within the aim
     - 30 ps
     - 23 ps
   * - aim
     - 300 ps
     - 277 ps
   * - reserve for the ECO
     - 50 ps
     - 73 ps
   * - limit
     - 350 ps
     - 350 ps

The trunk is on M6 and M7, where the ECO raises capacitance by 6%, and the leaf wires are on M1 to M4, where it raises it by 10%. With about two fifths of the insertion delay due to wire, the ECO adds about 10 ps. Port registers are planned within 30 ps of the mean clock arrival. ``clk_reg`` has a tree of its own for the register block.

**As built.** The tree is the router's own from the ``clk_core`` pin, not the trunk and bar above. A trunk of that shape was built and judged (run record cts-3): one trunk net to ten taps carried 43 ps of wire to its far taps, the tree builder added a level of its own below every tap, and the taps had to be padded to balance against each other, so it reached 327 ps where the router's tree reached 322 ps. In the tree as built, the upper levels carry the non-default rule, ``BUFx12`` buffers on M5 and above reach 7,830 register pins with the skew bounded at 30 ps, and 5,128 of those registers lie behind the 26 clock gates. Before the tree is built, each gate is moved to the middle of its registers and sized to ``ICGx5``, so that it drives the root of its own tree directly. The SRAMs' clock pins are taken off before the tree is built and hung on the register tree after it. On the layout of run cts-4 the insertion delay at SS is 207 to 277 ps to the registers and 219 to 272 ps to the macros, and the port registers lie within 25 ps of the mean arrival (sign-off's timing group). The latest registers, in the flush gather, are 23 ps inside the aim, which leaves 73 ps for the ECO's extra capacitance. Wire is about an eighth of their insertion delay (37 of 277 ps), less than the two fifths assumed above, so the ECO's rise in capacitance should add less than the 10 ps estimated.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 and M6 straps, M7 straps, and M8 and M9 straps. Bumps land on M9. The macros' supply pins are horizontal M4 stripes, which M5 straps cross and join, with M6 above. The M5 and M6 straps over the macro row are at half the pitch used elsewhere, because the row is the densest load. Signals use M1 to M7, and M8 and M9 carry power alone.

VDD and VSS bumps each stand on a square grid of 50 um, the VSS grid offset from the VDD grid by 25 um in both directions. Each bump feeds the grid over its footprint (several M9 points under a pad of about 16 um), and the IR analysis takes those points as its sources.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - item
     - value
     - derivation
   * - limit per rail
     - 21 mV
     - 3% of 0.7 V at the typical corner
   * - macro power
     - 36.5 mW
     - 8 x 4 mW + 3 x 1.5 mW
   * - macro row density
     - 2.0 W/mm²
     - 32 mW over 189.76 x 84 um
   * - drop, pad-fed bumps (estimate)
     - 1.6%
     - 1.3% at 1.6 W/mm² on this kit with this bump grid, scaled to 2.0 W/mm²
   * - drop, one point a bump (estimate)
     - 3.4%
     - 2.7% at 1.6 W/mm², scaled, over the limit
   * - left for logic and local rails
     - 1.4 points
     - 3.0% less 1.6%

The scaled figures come from the sign-off notes for this kit, not from this design. The logic's power is taken from the workload run at sign-off and is not known yet. The 3% is the block's own share, from its bumps to its cells.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 °C) and hold at FF and SS, with 5% OCV on cells and nets. The fakeram views are typical only and take a 10% derate, so every figure that involves a macro is an estimate. The frozen run aims at +40 ps of setup slack at SS, kept for the ECO.

**Ports.** Every input goes straight into a flop and every output comes straight from one, so each port path is a wire, a buffer and a flop. The inside budget is the period less the outside budget and the 35 ps setup uncertainty, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (input and output)
     - inside
   * - ``upd_``, ``ack_``, ``fill_``, ``ret_`` (west)
     - ``clk_core``
     - 625 ps
     - 590 ps
   * - ``flush_``, ``cpl_`` (east)
     - ``clk_core``
     - 500 ps
     - 715 ps
   * - ``reg_`` (north)
     - ``clk_reg``
     - 4 ns of 10 ns
     - 5.965 ns
   * - resets and scan ports in ``func``
     - own clock
     - 625 ps
     - 590 ps (``clk_core``), 9.34 ns (``clk_reg``)
   * - every port in ``shift``
     - both, at 10 ns
     - 4 ns
     - 5.965 ns

The outside minimum is 0 ps, so input paths need hold delay equal to their register's clock lateness over the mean, plus the hold time and the 10 ps hold uncertainty. Hold repair pads these paths.

The scan chains wire each flop's QN straight to the next flop's SI, so the hold slack of a link is a flop's clock-to-output less the clock skew between the two leaves, the hold time and the 10 ps uncertainty. Hold repair pads every end to 14 ps in the flow's own timing, because sign-off read the closest of these links up to 2.5 ps lower (run cts-4). Sign-off then finds at least 10 ps of hold at every corner in both modes.

**Core paths.** The tightest paths are internal and each has one cycle of 1,215 ps after setup uncertainty, less the derates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - contents
   * - macro read to capture
     - macro clock to output (218 ps in the typical view, 240 ps with the 10% derate), channel wire, capture flop setup
   * - capture to merge register
     - M6 bus of up to 150 um, 6:1 select, forwarding select, lane select, 32-bit compare, merge
   * - merge register to macro write
     - M6 bus to the slot's channel, write-data select, macro setup (50 ps in the typical view)
   * - flush gather
     - channel select, 8:1 AND-OR on M6, beat assembly, pipelined over several cycles
   * - CRC state loop
     - 32-bit state term XOR the registered data term
   * - retire scan
     - four 64:1 selects from the head, leading-run count, head update, entry free
   * - completion check
     - entry state compare and register file read issue

Every macro input has a hold time of 50 ps in the typical view, at every corner, which hold buffers at the macro pins meet.

**SLVT.** SLVT cells may be at most 25% of all cells, 12,000 at 48,000. Only combinational cells may be SLVT. The flush gather and CRC (about 9,000 cells) and the retire scan compete for them, and if both were mapped wholly to SLVT they would use nearly all of the budget. Timing repair therefore starts from LVT and swaps a cell only on a path that misses. The frozen run aims at 20% at most, so that the ECO's repairs have room.

Kit update ECO
--------------

After the frozen run passes sign-off, the kit update is applied to its routed database by a scripted stage,
``make eco``. The frozen design's RTL, constraints and scripts are left as they are, so ``make`` still
rebuilds the frozen database, and the ECO starts from a copy of that database taken when the stage runs. No RTL
or testbench change is expected. A change that proves necessary is kept as a patch in ``eco/`` that make
applies to a copy.

The update has two parts.

* Banned cells, in every Vt. The requirement's smallest-drive inverters and buffers are read as every inverter
  and buffer whose drive is at most the smallest whole drive of its function (``INVx1`` and ``BUFx2``),
  together with every fractional (xp) size, the ``HB`` hold buffers included. The clock inverters
  (``CKINVDC``, x5p33 and up) are larger and stay allowed. Every SLVT sequential cell is banned, and so is
  every inverting complex gate with three transistors in series in either network.
* Wire capacitance per unit length rises 10% on M1 to M4 and 6% on M5 to M7. Resistance and the vias are
  unchanged.

A cell is sequential if its Liberty view has an ``ff``, ``ff_bank``, ``latch``, ``latch_bank`` or
``statetable`` group or a ``clock_gating_integrated_cell`` attribute. A complex gate is one whose output
function is the complement of an AND-OR expression that uses both operators, each input once. The kit writes
every such function as an expanded sum of products, in which inputs repeat, so the script complements the
function, builds its truth table and factors it into a read-once AND-OR tree. A function that has no such tree
(MAJI, the full adder) is not a complex gate. In the pull-down network an AND puts its inputs in series and an
OR in parallel, and the pull-up network is the dual, so the longest series chain of each network follows from
the tree. AOI21, AOI22, OAI21 and OAI22 have chains of two and stay allowed, and NAND3 and NOR3 are not
complex gates.

Both parts are derived at build time from the kit's own files, and none of the results is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file under ``build/eco/``
     - derived from
   * - ``banned_cells.txt``
     - cell names and functions in every Liberty file of the kit at the SS corner (LVT, RVT, SLVT and SRAM), by
       ``scripts/banned_cells.py``, one cell a line with the rule that banned it
   * - ``swap.tcl``, ``remap.tcl``
     - the replacement of each banned master, by ``scripts/remap_cells.py`` and, for the complex gates,
       synthesis
   * - ``layer_rc.tcl``
     - the platform's ``set_layer_rc`` and ``set_wire_rc`` values, by ``scripts/scale_rc.py``
   * - ``rcx_eco.rules``
     - the kit's extraction rules, by ``scripts/scale_rc.py``

``layer_rc.tcl`` scales each layer's capacitance by its factor. ``set_wire_rc`` names no layer, so the signal
value takes the larger factor, 1.10, as a bound, and the clock value takes 1.06, because the clock tree is
routed on M5 to M7 and its wires are estimated as M5. The platform gives M1 a capacitance of 1e-10, so M1
rises in extraction only.

In ``rcx_eco.rules`` each table starts with ``Metal N`` and its kind, and each row of a ``DIST`` block holds
four numbers. In the ``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVERUNDER`` tables of Metal 1 to Metal 7 they
are spacing, coupling, fringe and resistance, and coupling and fringe are scaled by the layer's factor, since
together they are the wire's capacitance per unit length. A coupling to another layer belongs to the table of
the wire's own layer. The spacing and resistance columns, every ``RESOVER`` table (two spacings, a zero and
resistance) and the tables of Metal 8 to 10 are left as they are.

The ECO's estimates use ``layer_rc.tcl``, and its own timing extracts with ``rcx_eco.rules``. Sign-off
extracts every corner of ``jfe_eco`` with ``rcx_eco.rules``, which ``signoff/jfe_eco.toml`` names as the
corners' extraction rules.

Banned cells
~~~~~~~~~~~~

The list below is copied from the output of ``scripts/banned_cells.py`` on the kit installed with the flow.
The script is the source, and ``make check-banned-list`` compares its output with these families.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - rule
     - cells (each in LVT, RVT, SLVT and SRAM unless named)
     - count
   * - smallest drive
     - ``INVx1``, ``INVxp33``, ``INVxp67``, ``BUFx2``, ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``
     - 8 a Vt, 32
   * - three in series
     - ``A2O1A1Ixp33``, ``A2O1A1O1Ixp25``, ``AOI211x1``, ``AOI211xp5``, ``AOI221x1``, ``AOI221xp5``,
       ``AOI222xp33``, ``AOI311xp33``, ``AOI31xp33``, ``AOI31xp67``, ``AOI321xp33``, ``AOI322xp5``,
       ``AOI32xp33``, ``AOI331xp33``, ``AOI332xp33``, ``AOI333xp33``, ``AOI33xp33``, ``O2A1O1Ixp33``,
       ``O2A1O1Ixp5``, ``OAI211xp5``, ``OAI221xp5``, ``OAI222xp33``, ``OAI311xp33``, ``OAI31xp33``,
       ``OAI31xp67``, ``OAI321xp33``, ``OAI322xp33``, ``OAI32xp33``, ``OAI331xp33``, ``OAI332xp33``,
       ``OAI333xp33``, ``OAI33xp33``
     - 32 a Vt, 128
   * - SLVT sequential
     - SLVT only: ``DFFASRHQNx1``, ``DFFHQNx1`` to ``x3``, ``DFFHQNV2Xx1`` to ``x3``, ``DFFHQNH2V2Xx1`` to
       ``x3``, ``DFFHQNV4Xx1`` to ``x3``, ``DFFHQx4``, ``DFFLQNx1`` to ``x3``, ``DFFLQx4``, ``DHLx1`` to
       ``x3``, ``DLLx1`` to ``x3``, ``ICGx1``, ``ICGx2``, ``ICGx2p67DC``, ``ICGx3``, ``ICGx4``, ``ICGx4DC``,
       ``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC``, ``ICGx8DC``, ``SDFHx1`` to ``x4``, ``SDFLx1`` to ``x4``
     - 42
   * - all
     -
     - 202

ECO steps
~~~~~~~~~

The stage reads the frozen routed database and the frozen constraints, as the frozen flow read them after its
clock tree, loads the scaled RC values, and puts the banned cells and the flow's own don't-use list on the
don't-use list. The clock tree is found from the clock ports down to the registers and macros, and its cells
and nets are marked don't-touch. It then works as follows:

#. Extract the frozen layout with the kit's rules and with the scaled rules, and time both corners, which
   gives the loss from wire capacitance alone.
#. Remove the fill, so that grown and new cells find free sites.
#. Swap each banned inverter or buffer to the smallest allowed drive of the same function, pins and Vt
   (``INVxp33``, ``INVxp67`` and ``INVx1`` to ``INVx2``, ``BUFx2`` and the ``HB`` cells to ``BUFx3``). Swap
   each SLVT sequential cell to its LVT twin, which has the same pins. The frozen design has none, since
   flops, latches and clock gates are LVT.
#. Replace each banned complex gate with allowed cells of the same function. The replacement of each banned
   master is found once, by synthesis of its Liberty function in its own Vt with the banned cells and the
   flow's don't-use list as don't-use, and ``scripts/remap_cells.py`` proves it equal to the master on every
   input vector. For most masters it is the non-inverting AND-OR cell and an inverter, or a two-input NOR or
   NAND after an AND-OR cell, and for AOI333 and OAI333 it is three cells. The cell that drives the output keeps the instance's name.
#. Legalise the new and swapped cells, with every other cell locked in place.
#. Repair slew, capacitance and fanout, then setup and hold at SS and FF, with the frozen run's margins
   (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` of the flow's settings). Timing uses the wires extracted
   with the scaled rules, and nets without wires are estimated. The flow's constraints leave ``scan_en`` free,
   so the paths of both modes are repaired. Repair moves no placed cell, never touches the clock tree and never uses
   a banned cell. The ``HB`` cells that became ``BUFx3`` lose part of their delay, and hold repair at FF puts
   it back.
#. Legalise again, then remove the wires of every net with a pin on a changed or moved instance, and route
   those nets by incremental global routing and detailed routing.
#. Extract with the scaled rules and time both corners. If an endpoint still misses setup or hold, the next
   round repairs on the new wires and routes again, up to three rounds. Each round's database is saved.
#. Put the fill back, join the supplies, and write the database, DEF, netlist (without fill and taps), SDC and
   GDS, the GDS merged with the cells' layouts by the stock flow's final stage.

The outline, the pins and their order, the macro placement and the clock tree stay as frozen. The clock tree
holds only ``BUFx12`` buffers and LVT clock gates, which are allowed, so it is not touched. It is timed again
under the new capacitance.

The stage writes ``build/eco/changes.csv`` with every changed instance, its class (banned swap, remap, repair
buffer, resize, removal), and its old and new master, and ``build/eco/timing_rounds.txt`` with the worst
slack at each corner after each step.

Checks and margins
~~~~~~~~~~~~~~~~~~

``jfe_eco`` has its own sign-off configuration with the same limits as ``jfe``. Its ``[frozen]`` table starts
from the frozen routed layout and keeps the ports, the pins, the pin order, the outline and the clock tree. The
configuration has no key for the macros alone, so a check of the project's own holds them. Sign-off's
equivalence checks prove the ECO netlist equal to the synthesized netlist and to the RTL, which also covers
every replacement in place.

The project's own checks run on the ECO layout too (``make check-eco-own``):

* the count of banned cells in the ECO netlist, which must be 0 (``check-banned``),
* the derived list against the families above (``check-banned-list``),
* the macros' names, places and orientations against the frozen start (``check-macros-frozen``),
* the insertion delay at SS with the scaled rules, the SLVT share, the outline and the scan shift through
  every chain, on the ECO's DEF and netlist, and the four-state run, whose RTL is unchanged.

``make check-eco-rc`` extracts one long net of the frozen layout on every layer it uses, once with the kit's
rules and once with the scaled rules, each layer with the others' capacitance set to zero. The ratio on each
layer must equal its factor within 0.5%.

The margins are estimates, judged against measured figures. About half of a typical stage's delay depends on
its load, and about a third of that load is wire, so a 10% rise adds about 1.7% to an average full-cycle path,
some 20 ps at SS. On paths where wire is two thirds of the load, such as the flush gather and the west inputs,
it adds about 3.3%, some 40 ps. A remapped complex gate adds about one gate delay (about 15 ps at SS) to the
paths through it, and the swapped inverters and buffers load their drivers more (``INVxp33`` to ``INVx2``
raises the input capacitance from 0.27 to 1.15 fF). The frozen layout has 142 ps of setup slack at SS
(signoff-4), which covers the worst of these. The clock tree's wires are mostly on M5 to M7, so its insertion
delay rises by about 10 ps, within the 50 ps reserve. Hold is not expected to gain, because the capture
clocks' wires slow as well and the hold buffers lose delay at their swap, so hold is repaired at FF in every
round.

1.0 GHz speed grade
-------------------

``jfe_1g`` is ``jfe`` with ``clk_core`` at 1.0 GHz. It is built from RTL on the updated kit and placed in the
outline and pins of ``jfe``, so that it drops into the same place on the die. It is cycle for cycle the block that
``jfe`` is, and from release 1.2 the block that ``jfe_eco2`` is, with the early-completion correction. Every port
acts in the cycle in which the port of ``jfe`` does when each completion follows its packet's CRC beat, the
acknowledge follows acceptance by 5 cycles, and Interface applies unchanged. ``clk_reg``, the shift mode, the port budgets in picoseconds, the
insertion cap, the SLVT share and the cycle targets are those of ``jfe``. The grade keeps the eight segment slots and
the 13 macros that RTL freeze fixed: ten 256x128 macros (eight slots and two journal buffers) and three smaller
ones (two dirty lists and the descriptor file). For the IR analysis the SRAM powers scale with the clock, to
5.0 mW for each 256x128 macro and 1.875 mW for each smaller one, 55.6 mW for the 13 macros.

The grade is selected by its own file list, ``design_1g.json``, which has the format of ``design.json`` and
``clk_core`` at 1.0 ns. Placed and routed timing of the grade called for no RTL change of its own (RTL, below).
From release 1.2 the list names the RTL and testbench with the early-completion correction, the copies that
``make`` patches under ``build/eco2/src`` (Early completion, Speed grade), so the grade is cycle for cycle
``jfe_eco2``. A change of the grade's own, if a later build calls for one, goes into the grade's own files under
``rtl/jfe_1g/`` with the same module names, listed in ``design_1g.json`` alone, so that the testbench's ``jfe`` is
the grade. ``design.json`` and the files it names are not changed, and ``jfe`` and ``jfe_eco`` build as
released.

Clock and budgets
~~~~~~~~~~~~~~~~~

``clk_core`` has a period of 1.0 ns, with an uncertainty of 35 ps for setup and 10 ps for hold. Setup is closed at
SS and hold at FF and SS, with 5% OCV on cells and nets and the 10% derate on the SRAM views, as for ``jfe``. Every
figure that involves a macro is therefore an estimate. A path between registers of ``clk_core`` has 965 ps after
the setup uncertainty, less the derates.

The outside budgets of the ports stay in picoseconds, so the inside budgets lose the whole 250 ps by which the
period shrinks. As for ``jfe``, the inside budget is counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 20 20

   * - ports
     - clock
     - outside
     - inside
     - derivation (ps)
   * - ``upd_``, ``ack_``, ``fill_``, ``ret_`` (west)
     - ``clk_core``, 1.0 ns
     - 625 ps
     - 340 ps
     - 1,000 - 625 - 35
   * - ``flush_``, ``cpl_`` (east)
     - ``clk_core``, 1.0 ns
     - 500 ps
     - 465 ps
     - 1,000 - 500 - 35
   * - ``reg_`` (north)
     - ``clk_reg``, 10 ns
     - 4 ns
     - 5.965 ns
     - 10,000 - 4,000 - 35
   * - resets and scan ports in ``func``
     - own clock
     - 625 ps
     - 340 ps (``clk_core``), 9.34 ns (``clk_reg``)
     - period - 625 - 35
   * - every port in ``shift``
     - both, at 10 ns
     - 4 ns
     - 5.965 ns
     - 10,000 - 4,000 - 35
   * - reset pins and crossings between the clocks
     - maximum delay
     -
     - 1.0 ns
     - one ``clk_core`` period

In release 1.0 the west inputs listed below pass up to nine cells (up to 289 ps) before their registers, which
fits the 590 ps that 1.25 ns left inside but not the 340 ps of the grade. A port input of the grade therefore
enters only the last gates before its register, and every other input of that logic is formed from registers.

RTL
~~~

The grade's own synthesis at 1.0 ns on the updated kit, with the placement and repairs below, met setup at SS with
+61.8 ps after placement (run 1g-place-2), and sign-off's timing of the routed grade gives +41.2 ps at SS with the
scaled rules (run 1g-route-1). No path calls for a change, so the grade's RTL is the frozen RTL, file for file, and
the grade is cycle for cycle ``jfe`` by construction. Its worst paths are ``cpl_id[0]`` to
``u_scoreboard.cpl_near[6]`` (+57.5 ps) among the port inputs, ``u_rmw.merge_select[1]`` to
``u_rmw.write_status[0]`` (+89.9 ps) between registers, and the reset pin's bound to the first synchroniser stage
(+41.2 ps). Every register-to-output path of the grade, the reset gates of ``flush_tvalid`` and ``ack_valid``
included, has at least +120.2 ps.

Before the grade was placed, changes were planned from release 1.0's routed layout (run release-1), timed at SS with ``clk_core`` at 1.0 ns
and the budgets above, once with sign-off's parasitics and once extracted with the scaled rules. This is a proxy,
because the grade is synthesised and placed by its own flow. Synthesis at 1.0 ns with the banned cells barred
restructured these paths, and the grade's repair closed them without the changes. With the kit's rules 62 endpoints fail, the worst by
63.8 ps and by 1,346.8 ps in total. With the scaled rules 93 fail, the worst by 69.0 ps and by 2,323.7 ps in total.
Hold does not depend on the period. Cells take at least four fifths of the delay inside the block on every failing
path, and the wires' own delay is at most 87 ps on any of them. The scaled rules lower the slack by 5 to 34 ps,
mostly through the cells' larger loads. Slack at a macro pin rests on the typical-only SRAM views and is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - planned change, not made
     - path at 1.0 ns, slack with the kit's rules and with the scaled rules
     - cycle at the ports
   * - **Completion window** (``jfe_scoreboard``). ``cpl_near[i]`` compares ``cpl_id`` with ``head + i``, which is
       formed from the head register early in the cycle, in place of comparing ``cpl_id - head`` with i. Only a
       7-bit equality follows the port.
     - ``cpl_id[0]`` to ``u_scoreboard.cpl_near[8]``, -63.8 ps and -69.0 ps, 11 of the 12 bits failing. After the
       500 ps input delay the port passes 11 cells with an adder chain (446 ps).
     - ``cpl_near`` takes the same value at the same edge, because (cpl_id - head) mod 128 equals i exactly when
       cpl_id equals (head + i) mod 128.
   * - **Fill port** (``jfe_fill``). The clock gate of the beat register is enabled by a copy of the ready flop
       alone, in place of ``fill_tvalid`` and ready. Every other register that ``fill_tvalid`` or ``fill_tlast``
       reaches (the state, the beat count, ``write_low``, the write address, the drop event, and each slot's busy
       and valid through ``fill_abort``) has its next value for each case formed from registers, and the port
       selects between them. The length check is the XOR of ``fill_tlast`` with a registered last-beat flag, and
       the target slot is held one-hot beside ``header_slot``.
     - ``fill_tvalid`` to the enable of ``u_fill.u_beat_gate``, -46.6 ps and -57.5 ps (the gate's clock is 113 ps
       ahead of the mean, and its setup is 62 ps), to ``g_slot[2].u_slot.busy``, -41.3 ps and -48.8 ps, to
       ``u_fill.ev_fill_drop``, -23.8 ps and -31.5 ps, to ``g_slot[1].u_slot.valid``, -23.3 ps and -29.8 ps, and to
       ``u_fill.beat_count[6]``, -0.7 ps and -6.5 ps. ``fill_tlast`` to ``u_fill.state[1]``, -12.6 ps and -17.7 ps.
       After the 625 ps input delay the ports pass 3 to 9 cells (172 to 289 ps).
     - Every register but the beat register takes the same value at the same edge. The beat register also loads in
       a ready cycle without a beat, but only a beat that sets ``write_low`` is used, and its second word is
       written before the register can load again.
   * - **Slot write ports** (``jfe_rmw``, ``jfe_fill``). The update write, pre-image save and bitmap set reach the
       slots from one-hot copies of ``write_slot`` and of the save slot, loaded with them, and the fill write from
       the one-hot target. The fill's write word is a 128-bit register, loaded with the low word of the port
       together with the beat register and with the beat's high word when ``write_low`` is set, in place of the
       word select behind the beat register.
     - ``u_rmw.write_slot[0]`` to ``wd_in[5]`` of the macro of slot 7, -1.5 ps and -27.1 ps, with 17 macro inputs
       failing with the scaled rules. ``u_fill.write_high`` to ``wd_in[99]`` of slot 1, +19.2 ps and -14.9 ps.
       ``u_fill.header_slot[1]`` to the macro of slot 3, +10.6 ps and -12.6 ps. The slot decode and the fan-out of
       the 128-bit word select take 11 to 13 cells ahead of the macro pins.
     - The one-hot copies equal the decode of their registers at every edge, so every macro input carries the
       same value in every cycle.
   * - **Update reservation** (``jfe_ingest``). The next values of the reservation count with and without an
       acceptance are formed from ``reserved`` and ``retire``, and ``upd_valid`` with the copy of the ready flop
       selects between them.
     - ``upd_valid`` to ``u_ingest.reserved[2]``, -25.1 ps and -33.7 ps. After the 625 ps input delay the port
       passes 7 cells (271 ps).
     - ``reserved`` takes the same value at the same edge.
   * - **Flush page issue** (``jfe_flush``). The packet kind is also held as one-hot flags in flops of their own,
       loaded with ``kind``, for the issue logic. The slot that a read goes to is held one-hot, as the packet's slot
       registered at its start or, for a word saved in the shadow, decoded from the shadow index. The grant is an
       AND-OR of these and the slots' grants. The kind register keeps its other loads, among them three hold
       buffers (81 ps) that the issue path no longer passes.
     - ``u_flush.kind[2]`` to ``g_slot[4].u_slot.flush_following[5]``, -21.2 ps and -36.5 ps, with 20 and 22 of
       the 64 pointer bits failing. ``g_slot[4].u_slot.flush_word[0]`` to ``u_flush.issue_bit``, +4.7 ps and
       -16.1 ps. The kind decode, the read grant and the next word pointers sent to eight slots take 22 cells
       (903 ps).
     - The flags equal the decode of ``kind`` in every cycle, reset included, so every read, grant and pointer
       step falls in the same cycle.
   * - **Update outcome** (``jfe_rmw``). The old-address compare is made for each slot, on the lane that lpn[1:0]
       picks in its capture register, and a copy of ``merge_select`` picks one of the eight results. The 128-bit
       select of the captured words then feeds only the merged word.
     - ``u_rmw.merge_select[2]`` to ``u_rmw.write_status[0]``, -16.1 ps and -44.0 ps, to ``u_rmw.write_enable``,
       -13.0 ps and -41.1 ps, and to ``u_rmw.write_save``, -7.7 ps and -35.4 ps. The select's fan-out over 128
       bits, the AND-OR of eight words, the compare and the outcome take 18 to 19 cells (889 to 903 ps).
     - The compare on the selected slot's lane is the compare on the selected word's lane, so the outcome, the
       write and the acknowledge status are those of the same cycle.
   * - **Journal sequence** (``jfe_journal``). ``sequence_plus`` is formed as two 16-bit increments. The upper
       half takes a carry flag, registered from the lower half of the value that ``sequence_count`` loads.
     - ``u_journal.sequence_count[2]`` to ``u_journal.sequence_plus[30]``, -4.7 ps and -17.3 ps. The 32-bit
       increment is built as a chain of 22 cells.
     - ``sequence_plus`` takes the same value at every edge.
   * - **CRC data term** (``jfe_crc32c``). The data term is registered as two 32-bit halves, each the parity over
       one half of the word, and the state loop XORs both with the state term. The loop has 138.4 ps of slack with
       the scaled rules, which holds the extra XOR.
     - ``u_flush.gather_word[103]`` to ``u_crc.data_term[14]``, -3.1 ps and -20.6 ps, with 1 and 4 bits failing.
       The parity takes 14 cells, four of them full adders used as XORs.
     - The XOR is associative, so the state, ``crc`` and ``crc_valid`` change at the same edges with the same
       values.

The table stays as the plan for a path that a later build of the grade misses. Each change keeps every port's cycle,
and each would need the review, the testbench runs and a run record that names the report and path calling for it.

Kit rules
~~~~~~~~~

The grade is built on the updated kit from its first run and has no ECO stage.

* The banned cells are derived at build time from the Liberty functions of the kit by
  ``scripts/banned_cells.py``, as in Kit update ECO. Together with the flow's own don't-use list they are
  don't-use in synthesis, in the clock tree and in every repair, and the banned-cell check must find none in the
  grade's netlist.
* Every estimate uses the scaled layer RC from ``scripts/scale_rc.py layer_rc``, with capacitance multiplied by
  1.10 on M1 to M4 and by 1.06 on M5 to M7, and the wire RC factors given in Kit update ECO. This covers
  placement, the clock tree, global routing and every repair.
* Extraction uses the scaled rules from ``scripts/scale_rc.py rules``, in the flow's own timing and at sign-off,
  where ``signoff/jfe_1g.toml`` names them as ``rcx`` on every corner.

Floorplan
~~~~~~~~~

The grade keeps the outline of ``jfe``, a die of 250.919 x 158.324 um with the core fixed at RTL freeze. The
outline is not sized again from the grade's netlist, and the outline check holds die and core equal to those of
``jfe``. The macro row, its channels, the small macros and their halos are those of Floorplan. They stay unless a
path report of the grade shows that one must move.

Port names, pin layers and edges are those of ``jfe``. The flow places the pins of ``jfe`` after global placement,
from the cells that they connect to, so pins placed that way would land elsewhere for the grade. Its pins are
instead placed where release 1.0's routed layout has them, taken from the routed DEF of ``jfe``, and the pin
placement step is skipped. The ``[frozen]`` table of ``signoff/jfe_1g.toml`` starts from that DEF and keeps the
ports, the pins, their order and the outline.

Clock tree
~~~~~~~~~~

The tree is built as the tree of ``jfe`` (Clock tree, as built). It is the router's own tree from the ``clk_core``
pin, with ``BUFx12`` buffers on M5 and above, the upper levels on the non-default rule and the skew bounded at
30 ps. The clock gates are moved to the middle of their registers and sized to ``ICGx5`` before it is built, and
the SRAM clock pins are hung on the register tree after it. The insertion delay to every register and macro clock
pin must be at most 350 ps at SS with the scaled RC, and the aim is 300 ps. On the tree of ``jfe``, the scaled
rules gave 211.8 to 284.0 ps (run eco-2). The tree holds only LVT buffers and clock gates, none of them banned.

The grade's routed tree gives 230.3 to 313.1 ps to the registers and 243.0 to 300.1 ps to the macros at SS with the
scaled rules (run 1g-route-1). It meets the cap and misses the aim by 13.1 ps. The latest sinks are the flush
gather registers, whose branch passes one leaf buffer that drives only their clock gate (44 ps).

IR drop
~~~~~~~

The grade keeps the power grid and bumps of ``jfe``. The static drop of ``jfe`` at sign-off is 1.36% (estimate,
run signoff-5) with 4 mW for each 256x128 macro and 1.5 mW for each smaller one. The currents scale with the
clock, so the grade can expect about 1.7%. Its own sign-off judges the drop with the macro powers above, at most
3% per rail.

SLVT
~~~~

Synthesis maps to LVT alone. Timing repair may swap a combinational cell to SLVT only on a path that misses
without it, and never a flop, latch, clock gate or clock buffer, because the kit bans SLVT sequential cells and
the tree stays LVT. SLVT cells may be at most 25% of all cells. The project's SLVT check counts them on the grade's
routed layout, and the run records say where they went.

SLVT cells are therefore don't-use in every step of the grade's flow. After each setup repair (placement, the
tree, global routing) the paths that still miss the 20 ps margin may swap cells to SLVT, and each SLVT cell is
then tried as its LVT twin and kept so wherever no path through it falls below the margin
(``flow/slvt_swap.tcl``). When timing-driven placement and sizing could pick SLVT freely, the placed grade held
985 SLVT cells, 825 of them on paths with at least 100 ps to spare (run 1g-place-1). With the swap, the routed
grade holds one, the input buffer of ``rst_core_n`` (run 1g-route-1).

Hold
~~~~

Hold must be at least +10 ps at FF in both modes at sign-off. This is the project's own bar, above sign-off's bar
of zero, and the grade's sign-off record shows the figure.

The ECO's repair asked for 14 ps and sign-off found +3.7 ps (run eco-3). The ECO legalises 7,547 moved cells, and
its repair read each net of a moved cell as its frozen routed wire plus an estimate as long as the move, about
15 ps slower on the worst path than the wires that the router then drew. Its rounds also stopped when no endpoint
was below zero, not below the margin. Libraries, constraints, corners and the timer account for nothing, and the
two extractions differ by about 1 ps. The gap therefore comes from repairing hold on estimates of nets that
already had routed wires.

The grade repairs hold only before detailed routing, at the tree and at global routing, where every net is
estimated alike from the placement or its global route, and it never re-prices a routed net. On ``jfe`` that kind
of estimate read 2.4 ps above sign-off, and on the grade 3.1 ps (+14.0 ps at global routing, +11.5 ps on the
router's own extraction, +10.9 ps at sign-off, run 1g-route-1), so the margin of 14 ps, the same as for ``jfe``,
leaves the 10 ps bar. Should a build read less, the fix that run eco-3 tested applies: a hold round after
detailed routing on wires extracted with the scaled rules, timed with the fast corner alone, to 11 ps, repeated
until every endpoint meets it. The build of release 1.6 read +9.8 ps at sign-off, so from that release the grade's
flow ends with the derivative's hold round (Derivative jfe_slots6, Hold round), with its margin of 12 ps.

Early completion (release 1.2)
------------------------------

The Interface of release 1.1 did not say when the fabric may complete a write. A packet takes its write id at its
descriptor beat, and the released RTL takes a completion that arrives before the packet's last beat as any other.
The write is then retired at once, and for a checkpoint the scoreboard reports the checkpoint done while its
payload is still being read from the closed epoch's dirty list. A close that waits behind the checkpoint then
starts, swaps the dirty lists at its freeze, and the remaining beats are read from the other list. A core reset that cuts such a packet leaves a retired write that the
fabric discards, because it drops a packet whose CRC beat never came, which it sees when the next descriptor beat
(``flush_tuser``) arrives before ``flush_tlast``. A random lockstep run
found the fault. ``jfe``, ``jfe_eco`` and ``jfe_1g`` as released in 1.1 all have it.

The fabric may complete a write in any cycle after the cycle in which its descriptor beat is accepted. An early
completion is taken and counted as today, never dropped for being early. A write is done when its completion has arrived and its packet's CRC
beat, the beat with ``flush_tlast``, has been accepted by the fabric. Retire, the checkpoint's release of its
dirty list, and the close that waits for the checkpoint follow from done, and the six-cycle retire bound counts
from the later of the two events. A packet cut by a core reset is never retired, since the reset clears the
scoreboard before the CRC beat can be accepted. A completion that arrives in or after the cycle in which the CRC
beat is accepted is a late completion, and for late completions every port behaves exactly as in release 1.1,
cycle for cycle.

A core reset disarms completions until ``COMMAND.ARM``, which software issues once the fabric holds no write from
before the reset (Interface, Completion port). A completion for a packet that the reset cut is therefore dropped,
whenever it comes. A write that is done but not yet reported when a core reset comes is never reported, as in
release 1.1, so the controller treats every write not retired before a reset as not known to be written. A
checkpoint that completes with an error is done like any other: its dirty list is released, the waiting close
goes ahead, and the failure is carried to every later checkpoint (Interface, Epochs and checkpoints).

Resources of a packet
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: What a packet reads, and the event that releases it
   :header-rows: 1

   * - resource
     - read by
     - released at
   * - segment slot (eviction page)
     - eviction page
     - read-out of the last word (``evict_done``)
   * - journal buffer
     - journal page
     - read-out of the last word (``page_done``)
   * - frozen slot and its shadow
     - frozen segment page
     - read-out of the last word (``readout_done``)
   * - closed epoch's dirty list
     - checkpoint
     - checkpoint done, which lets the waiting close reach its freeze
   * - scoreboard entry and its descriptor
     - completion check, retire
     - retire, after done
   * - epoch's count of outstanding writes
     - checkpoint readiness
     - completion

Slots and buffers are released one cycle after their last read. Their words are then in the output queue, so a
late fabric changes nothing for them, and the release stays where it is. The dirty list is the one resource that
a completion releases, through the checkpoint's done. The epoch's count may fall at an early completion, because
the checkpoint that waits for it is a later packet of the same stream and cannot pass the page's CRC beat.

RTL change
~~~~~~~~~~

The fault is in the scoreboard, which takes done from the completion alone, so the change is there. Its top-level
part is one signal, the CRC beat accepted at the port (``flush_tvalid``, ``flush_tready`` and ``flush_tlast``
high), which the scoreboard registers at the east edge. The beat register, a count of sent entries and one flop
for each retire window slot qualify retire. Four flops hold an early checkpoint completion until its CRC beat.

* Only the newest two entries can still have a beat queued. The output register and the two-beat queue hold
  three beats, an entry is allocated as its descriptor enters the queue, and every packet has at least two beats
  (an empty checkpoint has exactly the descriptor and the CRC beat). When a descriptor is pushed, the beats ahead
  of it can therefore hold the CRC beat of one earlier packet at most. The count of sent entries from the head
  rises with each accepted CRC beat, one cycle after the port, and falls with each retire.
* Each of the four window slots has a registered term, set when the slot's entry is sent. The terms for each
  retire count from 0 to 4 are compared ahead of the scan from the count, and the scan's result only selects
  among them, as it selects the next window. The retire scan gains one AND gate a slot and no wide term, so its
  one-cycle path keeps its shape.
* A checkpoint completion that is accepted before the checkpoint's CRC beat is held, with its error bit, and
  reported to the epoch unit when the beat is seen. One checkpoint is outstanding at a time, and a flop records
  whether the packet ahead of it was still unsent at its allocation. Both the flop and the held completion are
  judged from the registered CRC beat in the same cycle, so a checkpoint allocated in the cycle of the earlier
  packet's CRC beat, or in the cycle after, counts that beat as the earlier packet's.
* The done and error bits, the epoch counts and the epoch error still move at the completion, so an early error
  completion marks its epoch's checkpoint failed exactly as a late one does, and a second completion of the same
  id is dropped.

In release 1.1 a completion that arrives at the port in cycle C is registered in C+1, marks the window in C+2,
and gives ``ret_valid`` in C+3 when it completes the head. The checkpoint's done reaches the epoch unit in C+3. The
CRC beat accepted in cycle T is registered in T+1 and sets the window term in T+2.

.. list-table:: Cycles of ``ret_valid`` (head write) and of the checkpoint's done, CRC beat accepted in cycle T
   :header-rows: 1

   * - completion at the port
     - ``ret_valid``
     - checkpoint done
     - against release 1.1
   * - T or later (C >= T)
     - C+3
     - C+3
     - the same
   * - T-1
     - T+3
     - T+2
     - ``ret_valid`` one cycle later
   * - T-2 or earlier
     - T+3
     - T+2
     - later, from the CRC beat

Every case is within six cycles of the later event. Page buffers, slots and the flush engine are not changed. The
epoch unit reads the checkpoint's done from a register of the scoreboard, so no register outside the scoreboard
changes its next-state function.

The change is ``eco/jfe_eco2_rtl.patch``. ``make`` applies it, with the testbench patch
``eco/jfe_eco2_tb.patch``, to copies of ``rtl/`` and ``tb/`` under ``build/eco2/src``, and ``design_eco2.json``
names the copies. ``rtl/`` and ``tb/`` stay as released, so ``jfe`` and ``jfe_eco`` keep their sources, their
testbench and their records.

Functional ECO
~~~~~~~~~~~~~~

``jfe_eco2`` is the correction applied to the routed database of ``jfe_eco`` by ``make eco2``. The patched RTL is
synthesized with the updated kit's rules, the banned cells as don't-use and the scaled wire values. The registers
whose next state differs, and the new ones, are found by name against the netlist of ``jfe_eco``, and their fan-in
cones are copied into the database. A net of the new cone that an existing net already computes is taken from the
database and not rebuilt, and the gates that drive nothing once the cones are in are removed. The patched netlist
is proved equal to the new synthesis before the layout is touched.

New flops are scan flops with a synchronous reset, on an ungated ``clk_core`` leaf of the existing tree, and
are stitched into a ``clk_core`` stretch of the nearest chain, so no chain gains a lockup latch. Their scan
enable joins the existing ``scan_en`` net. The register of the accepted CRC beat samples ``flush_tready``, so it
is a port register and its leaf is chosen near the mean arrival of the east port registers. Fill cells are
removed where new cells go and put back after routing. Every existing cell is locked while the new cells are
placed into free sites, and only the nets whose pins changed are routed again. New cells are LVT and no existing
cell is resized.

The patch's endpoints are the D pins of the changed and added registers and the ports that they drive. A new
sink on a clock leaf, and the stitching of a new flop between two chain neighbours, also reroute existing nets,
so the registers on those leaf nets and the functional loads of the neighbour's output count as changed
endpoints as well. Timing is repaired at these endpoints alone, with added buffers, on the routed wires
extracted with the scaled rules, the method of run eco-3. A repair over the whole design would resize and move
cells far from the patch. The changed registers are found by name and compared by simulation of both netlists,
and the patched netlist is proved equal to the new synthesis with the scan enable held at 0.

``signoff/jfe_eco2.toml`` includes the limits of ``jfe`` and names the scaled extraction rules on every corner.
Its synthesized netlist is that of the patched RTL, so sign-off's equivalence checks prove the ECO netlist equal
to the patched RTL. Its ``[frozen]`` table starts from the routed DEF of ``jfe_eco`` and keeps the ports, the pins
and their order, the outline, the placement and the clock tree, with the removed cells and the added flops
listed as exceptions.

Budgets
~~~~~~~

.. list-table:: Budgets of the ECO
   :header-rows: 1

   * - item
     - budget
   * - cells added and removed
     - about 16 flops and a few hundred gates, mostly the copied retire cones (head, window and retire outputs)
   * - setup at SS
     - one AND gate, about 10 ps, on the retire scan, and the copied cones on new wires, inside the +186.2 ps of
       setup slack of ``jfe_eco`` (run eco-2)
   * - hold at FF
     - at least +10 ps on every endpoint that the patch adds or changes, and overall not below the +3.7 ps of
       ``jfe_eco``
   * - insertion delay
     - new flops on existing leaves, within the leaves' arrivals of run eco-2 (at most 350 ps at SS)
   * - scan
     - 16 chains, none longer than the longest of ``jfe_eco`` by more than the patch's flops
   * - ports, pins, outline, macros, clock tree
     - unchanged

Every other target of ``jfe`` holds under the scaled capacitance, with no banned cell.

Speed grade
~~~~~~~~~~~

``design_1g.json`` names the patched RTL and the patched testbench, so the correction is simulated on the grade's
RTL and netlists, and the grade is rebuilt by its own flow with the outline and pins of ``jfe``, on the updated
kit's rules as before. Every target of release 1.1 holds at 1.0 GHz, hold of at least +10 ps at FF included.
Should the rebuilt grade read less, the hold round after detailed routing on wires extracted with the scaled rules
(1.0 GHz speed grade, Hold) is added, rather than a larger margin.

Tests
~~~~~

The testbench patch teaches the reference model the early completion and adds a case in which the fabric
completes each packet kind in the first cycle after its descriptor beat and at a middle beat. It includes a
checkpoint of a dirty list filled to 248 entries, with other segments dirty in the next epoch and a close queued
behind the checkpoint, an early error completion, a completion in the cycle of the CRC beat's acceptance and in
the cycle before, a CRC beat held back by ``flush_tready``, and a core reset inside an early-completed packet
with its stale completion in the first cycle after the reset. The case fails on the released RTL, which sign-off
shows as a fault of the configuration of ``jfe_eco2``, and passes on the patched RTL. It also carries the
``shadowfill`` case. Both stay inside the twelve runs, and all runs stay under 40 s together. The message model
has the early completion on both rules (Models).

Derivative jfe_slots6 (release 1.3)
-----------------------------------

``jfe_slots6`` is a derivative with fewer map segments on chip, for controllers that cache less of the map. It has
six segment slots, the size first planned, and eleven macros: six segment slots, two journal buffers, two dirty
lists and the descriptor file. In every other respect it is the block that shipped at 800 MHz in release 1.3,
``jfe_eco2``, with the same ports and register map, the same clocks, modes and scan, the same port budgets and
cycle targets, and the early-completion correction. It is built from RTL, not by ECO, from the released RTL with
the correction's patch and SLOTS set to 6. Like the speed grade it uses the updated kit from its first run (1.0 GHz
speed grade, Kit rules). Its outline is its own and smaller than that of ``jfe``, and its pins stand on the same
edges and in the same order. ``jfe``, ``jfe_eco``, ``jfe_eco2`` and ``jfe_1g`` build as released.

Six slots
~~~~~~~~~

The RTL is that of ``jfe_eco2`` with SLOTS set to 6, and the ports do not change. The slot field of ``fill_tuser``
still has three bits. At eight slots every value names a slot, but at six slots a header that names slot 6 or 7
names none. Such a packet is dropped as Interface specifies for a slot number of SLOTS or more. It is taken at the
normal rate, marks no slot busy, counts in ``FILL_DROPS`` and sets ``IRQ_STATUS.FILL_DROP``.

The shadow reserve is counted against six slots. A fill into a free slot is dropped when it would leave fewer free
slots than ``SHADOW_RESERVE``, so the default of 2 leaves at most four slots for segments, against six at eight
slots. With four segments resident and two slots free, a close with three or four dirty slots freezes more slots
than there are shadows, and a frozen slot that finds none waits as at eight slots (Epochs and copy-on-write, Shadow
reserve). A reserve of 6 or more drops every fill
into a free slot.

Sources and build
~~~~~~~~~~~~~~~~~

One value of SLOTS must reach simulation, sign-off's design view and synthesis. A synthesis that took a value of
its own would give a netlist of thirteen macros while the bench and the design view simulate six slots.

``make slots6-sources`` builds the derivative's sources in ``build/slots6/src`` from the corrected copies in
``build/eco2/src``. It applies the derivative's testbench patch, ``eco/jfe_slots6_tb.patch``, to its copy of the
bench (Tests, below), and generates ``jfe_pkg.sv`` from the corrected package with ``SLOTS_DEFAULT`` set to 6. The
generated package says so in its first line, and the rule fails unless the new value is found in it. ``rtl/``,
``tb/`` and the correction's patches are not changed.

``design_slots6.json`` names these copies for the RTL, the bench and the reference model, and names the flow
configuration ``flow/config_slots6.mk``. Simulation and sign-off's design view therefore read the generated
package. The synthesis rule copies the same files and takes SLOTS from the copied package's ``SLOTS_DEFAULT``
(``PACKAGE_SLOTS``), and it stops when the package holds no such value. ``jfe``, ``jfe_eco2`` and ``jfe_1g`` get 8
from their packages in the same way.

The floorplan script places any count of segment macros from 4 to 8, so a wrong count would not stop the layout.
The derivative's flow therefore stops after synthesis unless the netlist holds exactly eight ``fakeram_256x128``
(six slots and two journal buffers), counted by ``scripts/count_macros.py`` before the flow reads the netlist.
``make GRADE=slots6 check-macro-count-faults`` runs the count on the eight-slot netlist of ``jfe``, which holds
ten, and expects it to fail.

``make final-slots6`` builds the derivative's database in ``build/flow_slots6``. It first brings the routed layout
of ``jfe``, which gives the pin order, and the kit's derived inputs up to date. ``make GRADE=slots6`` *target*
runs any flow or check target for the derivative.

Outline
~~~~~~~

The outline was sized at the derivative's first synthesis (run slots6-1) by 52% starting utilization of that
netlist's cells and macros at 1.6:1, west to east, and is now fixed. ``scripts/size_outline.tcl`` takes each
instance's area from its LEF view and prints the die and core lines of ``flow/config_slots6.mk``. Synthesis counts
27,250 cells, 7,356 of them registers, and the script reads 27,239 standard cells and 11 macros from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - value
     - derivation
   * - standard cells
     - 4,338.4 um²
     - 27,239 cells after synthesis at six slots
   * - macros
     - 12,172.2 um²
     - 8 x 256x128, 2 x 256x32, 1 x 64x64
   * - core
     - 225.396 x 140.940 um, 31,767.3 um²
     - (4,338.4 + 12,172.2) / 0.52 = 31,751.2 um² at 1.6:1 (225.39 x 140.87 um), rounded to 4,174 sites of
       0.054 um and 522 rows of 0.27 um, which gives 51.97%
   * - die
     - 229.481 x 145.364 um, 33,358.3 um²
     - the core with the insets of ``jfe`` (2.052, 2.160, 2.033 and 2.264 um on the west, south, east and north)

The ratio of width to height is 1.599 for the core and 1.579 for the die. The eight-slot netlist of ``jfe`` gives
31,804 cells of 4,833.8 um² and 13 macros of 14,981.1 um² on the same script, so two slots take about 2,280 cells
and 250 um² of cell area besides their macros. The ceiling of 34,000 um² of die would be reached at about
4,670 um² of cells, 8% above this netlist's 4,338.4 um².

Floorplan
~~~~~~~~~

The floorplan is that of Floorplan drawn for six slots, and the same scripts build it, finding the macros by their
master and the edges by query. Only sizes and counts change. The eight large macros stand in one row on the south
edge of the core, west to east S0 to S5, J0 and J1, in four facing pairs with a 14 um channel between partners and
partners of neighbouring pairs back to back. The row is 189.76 um long and ends at x = 191.812 um, which leaves an
east column of 35.6 um for the flush output register, the CRC output and the completion input registers. The
channels lie at x = 18.772 to 32.772, 66.212 to 80.212, 113.652 to 127.652 and 161.092 to 175.092 um.

.. list-table:: Macro places, lower-left corner in the DEF
   :header-rows: 1

   * - macro
     - master
     - x (um)
     - y (um)
     - orientation
   * - S0, S1
     - ``fakeram_256x128``
     - 2.052, 32.772
     - 2.160
     - MY, R0
   * - S2, S3
     - ``fakeram_256x128``
     - 49.492, 80.212
     - 2.160
     - MY, R0
   * - S4, S5
     - ``fakeram_256x128``
     - 96.932, 127.652
     - 2.160
     - MY, R0
   * - J0, J1
     - ``fakeram_256x128``
     - 144.372, 175.092
     - 2.160
     - MY, R0
   * - DL0, DL1
     - ``fakeram7_256x32``
     - 165.612, 181.972
     - 101.088
     - R0
   * - RF
     - ``fakeregfile_64x64``
     - 198.332
     - 115.056
     - R0

The north strip runs from the top of the macro row (y = 86.16 um) to the core's north edge (y = 143.10 um), 56.9 um
high. Ingest and fill staging stand on its west, beside the west pins, the update pipeline and the slot state above
the six segment macros, the journal builder above J0 and J1, and the gather and CRC towards the east. The register
block stands under the north pins. The two dirty lists and the descriptor file stand against the core's north edge
in the north-east corner, pins west, each with an 8 um pin channel on its west, beside the scoreboard. They start
about 15 um above the macro row and end 20.8 um short of the core's east edge. Wide east-west buses run on M6 over
the macro row.

Pins
~~~~

Each edge keeps its interfaces and the pin order of ``jfe``, so an integrator moves from ``jfe_eco2`` to the
derivative by changing the block's size and the pins' offsets alone. The pin step of ``jfe`` orders the pins by the
placement, and that of the grade copies the coordinates of ``jfe``, which would put the east pins at
x = 250.919 um and the north pins at y = 158.324 um, outside this die. Neither is used.

``flow/pins_scaled.tcl`` reads the routed DEF of ``jfe`` and gives each signal pin the edge, layer and shape that
it has there. Its offset along the edge is scaled by the ratio of the derivative's edge length to that of ``jfe``
and snapped to a track of its layer (48 nm pitch). Pins on one edge stay at least two tracks apart and are moved on
along the edge where snapping would bring them closer, so no two change places. Every pin is fixed at the
floorplan, and the flow's own pin placement finds none left to place.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - offset scale
   * - west
     - ``upd_``, ``ack_``, ``fill_``, ``ret_``
     - 413
     - M4
     - 0.9181 (145.364 / 158.324)
   * - east
     - ``flush_``, ``cpl_``
     - 269
     - M4
     - 0.9181 (145.364 / 158.324)
   * - north
     - ``reg_``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_``
     - 121
     - M5
     - 0.9146 (229.481 / 250.919)
   * - south
     - none
     - 0
     -
     -

The clock pins of ``jfe`` lie within 2 um of its north edge's centre, and scaling keeps them within 2 um of this
edge's centre. The north pins keep their share of the edge and end west of the dirty lists, which start at 72% of
the die's width. The west edge, the densest, uses about one M4 track in seven.

``scripts/check_pin_order.py`` compares the derivative's pins with the routed DEF of ``jfe``. Every signal pin must
be on the same edge and layer, and in the same order along its edge, while the offsets are free. The check runs
after the floorplan, after placement and on the routed DEF. ``check-pin-order-faults`` swaps two pins of the east
edge in the routed DEF (``tests/cases/pin_order_swapped.sed``) and expects the check to fail.

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built by the scripts and rules of ``jfe`` (Clock tree, as built), with the kit rules of the speed
grade. It is the router's own tree from the ``clk_core`` pin at the centre of the north edge, with ``BUFx12``
buffers on M5 and above, the upper levels on the non-default rule and the skew bounded at 30 ps. The clock gates
are moved to the middle of their registers and sized to ``ICGx5`` before it is built, and the SRAM clock pins are
hung on the register tree after it. The insertion delay to every register and macro clock pin must be at most
350 ps at SS with the scaled rules, and the aim is 300 ps. The outline is about nine tenths of that of ``jfe`` in
each direction, so the root is closer to the far corners.

The power grid is that of Power grid, built by the same script over the new outline, with signals on M1 to M7 and
power alone on M8 and M9. The macro powers are those of ``jfe``, 4.0 mW for each 256x128 macro and 1.5 mW for each
smaller one, 36.5 mW for the eleven macros. The macro row draws the 2.0 W/mm² that Power grid derived for six
slots, so its estimates of the drop apply. The bumps stand on a grid of 50 um for each rail, as for ``jfe``. Their
positions are generated again for this outline by ``scripts/power_sources.py`` from the derivative's placed DEF,
and its sign-off configuration takes them as its power sources. The static drop must be at most 3% per rail.

Budgets
~~~~~~~

The limits of the derivative are the targets of ``jfe``, with the cell ceiling of twice the 48,000 estimate and a
ceiling on the die area in place of the outline fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup at SS, both modes
     - slack at least 0 at 800 MHz and 100 MHz, with 5% OCV and the 10% derate on the SRAM views
   * - port budgets outside the block
     - 625 ps west, 500 ps east, 4 ns on the register port and in shift, as in Timing budgets
   * - hold, SS, TT and FF, both modes
     - slack at least 0 at sign-off, and at least +10 ps at FF as the project's own bar
   * - ``clk_core`` insertion delay to every register and macro clock pin
     - at most 350 ps at SS with the scaled rules, aim 300 ps
   * - static IR drop per rail
     - at most 3%, with 4.0 mW for each 256x128 macro and 1.5 mW for each smaller one
   * - routing layers
     - signals on M1 to M7, power on M8 and M9
   * - SLVT cells
     - at most 25% of cells, none sequential
   * - banned cells of the kit update
     - 0
   * - acknowledge latency, throughput, retire
     - at most 7 cycles (5 expected), update and flush beat intervals of 2.0 cycles in the steady phase, at least
       4 writes retired in one cycle
   * - cells
     - ceiling of 96,000
   * - die area
     - ceiling of 34,000 um², with the outline above held by its goals
   * - scan
     - 16 chains shifted at 100 MHz, about 460 flops a chain from the 7,356 registers of the first synthesis

Tests
~~~~~

The derivative's bench is that of ``jfe_eco2``, whose twelve runs were written for eight slots. Two of them name
slots that do not exist at six slots. The cow run's release held behind the last, shadow-read word reads slot 6
when slot 5 is the free one, and the early-completion case of the checkpoint run names slots 0 to 7 and slot 6 in
its full-list step. Of slots 6 and 7 the fill run sends a header for slot 7 alone, so at six slots a header check
that let slot 6 through (``header_slot <= SLOTS``) would pass every run.

The derivative's testbench patch ``eco/jfe_slots6_tb.patch`` is applied after ``eco/jfe_eco2_tb.patch``, to the
derivative's copy of the bench alone. It only adds or generalises checks:

* the slot numbers that the cow run and the early-completion case name are taken modulo SLOTS, so each exists at
  six slots,
* the cow run picks its frozen slot from the held slots other than the free one,
* the fill run sends headers for slots 6 and 7, which at six slots must be dropped and raise ``FILL_DROPS`` by two.

At eight slots the patched bench runs as before, which ``make check-slots6-bench-eight`` shows on the corrected
eight-slot RTL. ``jfe_eco2`` and ``jfe_1g`` keep the correction's patch alone. ``make check-slots6-fill-mutant``
runs the fill run on a copy of the six-slot RTL whose header check reads ``header_slot <= SLOTS``, and expects it
to fail. The runs stay within the twelve that sign-off allows and under 40 s together. The coverage and mutants
bars are met on the six-slot RTL, with the mutants drawn on it. The patch serves six and eight slots; at four and
five slots the gcmove, retire, checkpoint and regs runs still assume more free slots than the reserve leaves.

Hold round
~~~~~~~~~~

The flow repairs hold to 14 ps before detailed routing, on estimated wires with both corners loaded. The
derivative's port paths into the fill's beat register and the ingest's held update stand behind clock gates whose
registers the tree clocks about 23 ps after the register that the port budgets count from, and there the flow's
figure came out 7.6 ps above sign-off's (run slots6-1). The derivative's flow therefore ends with a hold round on
its routed database (``flow/hold_eco.tcl``), the fix that run eco-3 tested:

#. At FF alone, on the router's extraction with the scaled rules and with the constraints read on the extracted
   tree, list every end below 20 ps.
#. At SS alone, read the setup slack of those ends.
#. At FF alone, put a ``BUFx3`` in front of every end below 12 ps whose setup allows 25 ps more, legalise the new
   buffers with every other cell locked, route the changed nets again, extract, and repeat up to three rounds.
#. Time the result at SS and at FF, and merge its GDS.

The margin of 12 ps is that of the functional ECO, since the stage reads within 0.3 ps of sign-off at FF (run
slots6-2).

Sign-off
~~~~~~~~

``signoff/jfe_slots6.toml`` includes the derivative's limits and names ``design_slots6.json``, the derivative's
synthesized netlist, routed DEF and GDS in ``build/flow_slots6``, and the scaled extraction rules on every corner.
Its modes, macro models and crossings are those of ``jfe``, and its power sources are the bumps above. Two goals
hold the die and core areas of the outline (33,355 to 33,362 um² and 31,764 to 31,771 um²). It has no ``[frozen]``
table, because the derivative is built from RTL in an outline of its own, and the pin-order check holds its pins to
those of ``jfe``.

The project's own checks run on the derivative's layout and netlist (``make GRADE=slots6``, in
``build/checks_slots6``):

* the insertion delay at SS with the scaled rules,
* the SLVT share, with no SLVT sequential cell,
* the outline against the table above,
* the four-state simulation and the scan shift through every chain,
* the shadow release check,
* the banned cells in the netlist and the derived list of banned cells,
* each layer's capacitance with the scaled rules,
* the pin order against the routed DEF of ``jfe``,
* the macro count after synthesis,
* the derivative's bench at eight slots against the correction's bench, and the fill run on the fill-range mutant.

Each check has a broken input on which it must fail, the pin order the swapped pair and the macro count the
eight-slot netlist of ``jfe``. Release 1.3 is one clean ``make release`` that gives SIGNOFF PASS with
``--release`` on ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_1g`` and ``jfe_slots6``, each matching its record, and
builds and checks the hand-off views of all five.

Spare cells and the metal-only ECO jfe_slots6_meco (release 1.4)
----------------------------------------------------------------

Up to release 1.3 no database of the project carried spare cells, so any change after tape-out would need new base
layers. Release 1.4 builds the six-slot derivative again with spare cells, freezes that build as the base, and adds
a register to it with spare cells and metal alone. The derivative is the one database whose base layers no
released ECO chain has fixed. The register is ``CAPABILITY`` at 0x003C, which gives firmware the slot count
(Interface, Register port). The ECO is ``jfe_slots6_meco``, and it is the database to use for six slots. ``jfe``,
``jfe_eco``, ``jfe_eco2`` and ``jfe_1g`` build exactly as released and carry no spares, because their base layers
were fixed before spares were planned.

Spare plan
~~~~~~~~~~

The spares stand in 33 islands. An island holds one cell of each of eleven masters and one tie cell, abutted in one
row. The net of the tie cell ties every input of the island, and every output is open. The 363 spare gates and 33
tie cells make 396 cells, about 1% of the placed cells. Every spare and every tie net is dont_touch, so repair
neither sizes nor buffers them.

.. list-table:: Spare cells
   :header-rows: 1

   * - type
     - master
     - cells
   * - ``inv``
     - ``INVx3_ASAP7_75t_L``
     - 33
   * - ``buf``
     - ``BUFx3_ASAP7_75t_L``
     - 33
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 33
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 33
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - 33
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - 33
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 33
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 33
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 33
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 33
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 33
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 33

An instance is named ``spare_r<R>c<C>_<type>`` after its island's row and column and its type, and the tie net of
an island is ``spare_r<R>c<C>_low``, since a net that shares its name with the tie cell breaks the netlist.

The masters are those that the updated kit allows and the flow may use. The kit update bans every HB delay cell,
``INVx1`` and ``BUFx2``, and the flow's don't-use list bars every xp and x1p size. The buffer is therefore the hold
round's ``BUFx3``, and the inverter is ``INVx3`` of the same size. The kit has no MUX2, so ``AO22`` with a spare
inverter on the select stands in for one. Every master is LVT, the flavour that the north strip mostly uses, and
none is SLVT.

There are no spare flip-flops. A flop with its clock tied has a clock pin that the project's insertion check takes
as a sink without an arrival, so the check fails, and the placement checks stop the flow on it as an unclocked
register. Such a flop could only be used by adding a sink to the clock tree, which a metal-only change must not do,
and the change of this release needs none. With no flop and no clock pin among them, the spares are on no scan
chain and no clock net.

The islands stand on a grid of ten columns and five rows. The columns are 23.7 um apart, half the 47.4 um pitch of
the macro pairs, and are aligned on the centre of the westmost channel (x = 25.772 um), so every other column runs
down a channel. The rows divide the core's height into five bands of 28.19 um, one row at the middle of each band.
A grid point under a macro or within 1 um of one gets no island. Fifteen points over the macro row and two over the
dirty lists are left out, which leaves 33 of the 50 points. An island takes the free span of a row nearest to its
point.

The islands are inserted by ``flow/spares.tcl`` in the hook that follows the first global placement, so detailed
placement, timing repair, the clock tree and routing all work around them. The 21 islands outside the channels are
fixed. The legaliser refuses fixed cells under the channels' partial placement blockages, so the 12 islands in the
channels stay movable and are legalised with the logic, which can spread their cells along the channel and beyond
it.

Before it inserts a cell, the step checks every master of the mix and the tie cell. A master must exist in the
libraries, must be neither on the kit's banned list nor on the flow's don't-use list, must be LVT, and must not be a
flip-flop, latch or clock gate. The step stops on any master that fails.

``scripts/spare_report.py`` reads a routed DEF and gives the spare cells by master, the islands, the largest
distance from a cell row and from a placed logic cell to the nearest island's centre, the spread of the widest
island, the largest distance from a placed logic cell to the nearest spare of each type, and every spare whose
inputs are not all on its tie net or whose output is connected. ``make check-spares`` runs it on the routed base,
with a bar of 30 um on the two distances to an island's centre and no spare in use.

.. list-table::
   :header-rows: 1

   * - figure, routed base of run slots6-4
     - value
   * - largest distance from a row to the nearest island
     - 28.1 um
   * - largest distance from a placed cell to the nearest island
     - 28.4 um
   * - widest island (``r0c5``, in a channel)
     - 94.6 um between its farthest cells
   * - largest distance from a placed cell to the nearest spare of a type
     - 27.7 um (``ao22``) to 49.0 um (``buf``)

The legaliser pulls the movable islands in the channels apart, so per type the reach of about 30 um is not met
near the channels. The channels hold logic only in the strips beside the macros, and a fixed island there would
stand as a column of single cells in a strip. That form is left for a later base, and the miss is listed with the
open items.

Base
~~~~

``jfe_slots6`` of release 1.4 is the derivative of release 1.3 built again with the spare step added. Its RTL is
that of release 1.3, without ``CAPABILITY``, and it keeps the outline of 229.481 x 145.364 um, the pins, the
floorplan, the power grid, the clock tree, the scan chains and the hold round of release 1.3. It is closed to every
target of ``jfe_slots6`` as in release 1.3, hold of at least +10 ps at FF included, and signed off with
``--record`` (run slots6-4). From then on the base flow is frozen, and the base's routed database, DEF and GDS are
the start of the ECO. The derivative of release 1.3, without spares or register, stays buildable from commit
09070ea (tag ``v1.3``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run slots6-3)
     - base (run slots6-4)
   * - setup slack at SS, ``func``
     - +167.4 ps
     - +161.3 ps
   * - hold slack at FF, both modes
     - +10.8 ps
     - +11.7 ps
   * - ``clk_core`` insertion delay at SS, scaled rules
     - 202.8 to 277.0 ps
     - 208.6 to 267.9 ps
   * - static IR drop (estimate)
     - 2.29%
     - 2.29%
   * - placed cells
     - 36,893
     - 36,322, spares included
   * - spare cells
     - none
     - 396, none in use

Change
~~~~~~

``CAPABILITY`` is a read-only register at 0x003C. Its field [3:0] reads ``jfe_pkg::SLOTS_DEFAULT``, the value that
synthesis and the bench also take, and bits [31:4] read zero. Writes are ignored. The register exists in
``jfe_slots6_meco`` alone, where it reads 6, and in every other database 0x003C stays unmapped and reads zero.

The register has its own source set. ``make meco-sources`` copies the derivative's generated six-slot sources into
``build/meco/src`` and applies ``eco/jfe_slots6_meco_rtl.patch`` and ``eco/jfe_slots6_meco_tb.patch`` there, and
``design_slots6_meco.json`` names the copies. The derivative's sources, and so the base, stay without the register.
The RTL patch adds the address to the package and one case to the read multiplexer of ``jfe_regs``.

At six slots the field reads 0110, so the change sets bits 1 and 2 of the read data when a read addresses 0x003C.
The path runs from ``reg_addr``, with its budget of 4 ns outside the block, through the read multiplexer to the
``reg_rdata`` register on ``clk_reg``. Setup has nanoseconds to spare, and only hold at FF needs care.

ECO method
~~~~~~~~~~

The ECO is a scripted stage, ``make meco``, on a copy of the base's routed database.

#. The patched RTL is synthesised with the base's settings. This netlist is the ECO's synthesized netlist in
   sign-off.
#. The patch is the smallest logic that makes the base netlist equal to that synthesis. It is written on existing
   nets and spare cells, each spare the nearest free one of its type. The patch is proved equal to the synthesis by
   equivalence before the layout is touched, whether a tool found it or it was written by hand.
#. The inputs of each spare that the patch uses leave the tie net for the patch's nets, and its output drives its
   net. No cell is added, removed, moved, resized or swapped, filler and tap cells stay, no placement step runs, and
   no antenna diode is inserted. Antenna faults are mended by routing.
#. Only the nets whose connections change are routed again, the tie nets of the islands used among them. Every
   other net keeps its wiring exactly. It is held as special wiring while the changed nets are routed, and the new
   wiring is then spliced back into the patched DEF.
#. The layout is extracted with the scaled rules and timed at every corner. Timing is mended with spare buffers
   alone.
#. The stage writes the GDS, the list of the spares rewired and of the nets changed, and a comparison of the base's
   GDS with the ECO's, layer by layer, which names every changed mask.

Layers
~~~~~~

A net that gains or loses a pin loses its whole wire when it is routed again, and the base router put many long
nets on M6 and M7. In run eco-1 the longest of the nets on the most layers ran 107 of its 221 um on M6 and 65 um on
M7. Routing the new wires on M1 to M5 alone would therefore not keep the upper layers. Where equivalence leaves a
choice between equal nets, the patch taps the one whose base wiring lies on M5 and below, and the changed nets are
routed on M2 to M5. The aim is that no layer from V5 up changes. That cannot be known before the patch is, so
sign-off holds only the layers that the ECO must not touch and those that it left unchanged, and the run record
lists every mask that changed and why.

.. list-table::
   :header-rows: 1

   * - layers
     - content
     - in the ECO
   * - cells, wells, implants and Vt layers
     - the placed cells, filler and taps
     - unchanged, held by sign-off's base layers
   * - M1 to M5, V1 to V4
     - signal and clock wiring
     - changed nets routed again
   * - V5, M6, V6, M7
     - signal and clock wiring
     - unchanged unless a tapped net had wiring there; unchanged in run meco-1 and held by sign-off
   * - V7, M8, V8, M9
     - power grid alone
     - unchanged, held by sign-off

Sign-off
~~~~~~~~

``signoff/jfe_slots6_meco.toml`` includes the derivative's limits and names ``design_slots6_meco.json``, the
synthesis of the patched RTL (``build/meco/synth/jfe.v``), the ECO's DEF and GDS in ``build/meco`` and the scaled
extraction rules on every corner. Its modes, macro models, power sources, crossings and outline goals are those of
``signoff/jfe_slots6.toml``. Its ``[frozen]`` table starts from the base's routed DEF. It keeps the base layers, the
placement, the pins, the pin order, the outline and the clock tree, and it holds as layers M8, M9, V7, V8 and every
further layer that the ECO leaves unchanged (V5 to M7 in run meco-1), with no exception. M1 is not held, although
its mask is unchanged, because sign-off counts the M1 part of each new VIA12 on a rewired pin as M1. Sign-off's figures must give 0 cells added,
removed, moved or resized. Its count of changed cells leaves out a rewired spare, so the ECO's own list gives the
spares rewired, and the run record reports both. Its equivalence and RTL checks prove the ECO's netlist equal to
the patched RTL, and its bench and gate-level runs use the patched bench.

Budgets
~~~~~~~

The ECO is held to every target of ``jfe_slots6`` under the same locked limits.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup at SS, both modes
     - slack at least 0
   * - hold, SS, TT and FF, both modes
     - slack at least 0 at sign-off, and at least +10 ps at FF
   * - ``clk_core`` insertion delay to every register and macro clock pin
     - at most 350 ps at SS with the scaled rules, on the base's tree
   * - static IR drop per rail
     - at most 3%, with the macro powers of ``jfe``
   * - SLVT cells
     - at most 25% of cells, none sequential
   * - banned cells of the kit update
     - 0
   * - DRC and LVS
     - clean
   * - cells added, removed, moved, resized or swapped
     - 0
   * - timing repair
     - spare buffers alone
   * - masks
     - none of V7, M8, V8 and M9, and none from V5 up as the aim
   * - ports, pins, outline, macros, clock tree and scan chains
     - unchanged

Run meco-1 records the ECO, with 2 spares rewired, 10 nets routed again and the masks
changed (M2, V1, V2, M3, V3, M4, V4 and M5 changed, nothing from V5 up, and sign-off holds V5 to M9).

Tests
~~~~~

The bench patch changes the regs run alone. It takes the address 0x003C from Interface rather than from the
design's package, so a decode at a wrong address is seen. ``CAPABILITY`` must read SLOTS at reset and after a write
of its complement. The twelve byte addresses one bit away from 0x003C that are no register (0x003D, 0x003E and
0x007C up to 0x803C) must read zero after a write of all ones, and the other unmapped addresses of the run are
still checked. 0x003C leaves the run's list of unmapped addresses.

``make check-meco-bench-eight`` runs the bench with the ``CAPABILITY`` patch at eight slots, on a copy of the
corrected RTL with the ``CAPABILITY`` RTL patch, and the correction's bench on the corrected RTL. Every run must
pass on each, and the 11 runs other than regs must print the same lines on both. The regs run is not compared,
because the correction's bench reads 0x003C as unmapped. ``make check-meco-bench-eight-faults`` expects the
comparison to fail when a ``CAPABILITY`` read is added at the start of every run, and when the RTL patch is left
out.

``make check-meco-mutants`` runs the regs run on four mutants of the change, each of which must fail it with the
error named for it: the decode moved to 0x0040, the decode on the low address byte alone, the value 8 and the value
SLOTS - 1. ``make check-meco-mutants-fault`` gives the same target a bench that checks only the neighbours in the
low address byte, on which the mutant of the low-byte decode survives, and expects the target to fail.

A sign-off run of the bench, coverage and mutants checks alone, on the RTL of ``jfe_slots6_meco``, passes every
run and gives 99.84% of lines and 99.42% of branches. It catches 27 of 30 mutants and 18 of 20 in control logic,
with the same five survivors as ``jfe`` (Design review, Surviving mutants). A fault entry of the configuration empties the RTL patch, and the regs run must fail.

``make check-spares`` and its fault target cover the spares. ``make check-spares-faults`` runs the insertion step
alone on the base's first global placement. It expects the step to refuse ``INVx1`` as banned, ``NAND2xp5`` as
don't-use, ``INVx3_ASAP7_75t_SL`` as not LVT and ``DFFHQNx1`` as sequential, each with its own message. The SLVT
inverter is on the flow's don't-use list as well, so that case looks for the LVT message. The target then expects
33 islands of 12 cells and 396 cells from the mix itself, and expects the spare report to fail on a copy of the
routed base in which a spare's output is connected (``tests/cases/spare_output_used.sed``).

Release 1.4 is one clean ``make release`` that gives SIGNOFF PASS with ``--release`` on ``jfe``, ``jfe_eco``,
``jfe_eco2``, ``jfe_1g``, ``jfe_slots6`` with its new record and ``jfe_slots6_meco``, each matching its record, and
builds and checks the hand-off views of all six.

Leakage recovery jfe_lp (release 1.5)
-------------------------------------

Every database of the project is built in LVT, with SLVT only where a path needs it, and no flow has a step that
recovers power. ``jfe_eco2``, the database that shipped at 800 MHz with eight slots up to release 1.4, has +183.6
ps of setup slack at SS in ``func`` (run eco2-1), and most of its cells lie on paths with far more. They pay LVT
leakage for speed that no path uses. An RVT cell of the kit has the footprint, pins and name of its LVT twin apart
from the flavour suffix (``_R`` for ``_L``) and leaks about a tenth as much. ``INVx2`` leaks 0.97 nW in LVT and
0.098 nW in RVT at TT, and 12.3 and 1.9 nW at SS and 100 °C. A swap between twins on a routed database therefore
changes only the threshold implant, and no cell moves and no wire changes. Release 1.5 makes such swaps on a copy
of the routed database of ``jfe_eco2`` and delivers the result as ``jfe_lp``, the database to use at 800 MHz with
eight slots. ``jfe_eco2`` and every other database build exactly as released.

Candidates
~~~~~~~~~~

A candidate is a placed standard cell in LVT that has an RVT twin of the same function and drive, with the same size
and pin shapes in the kit's LEF. These are not candidates:

* the buffers, inverters and clock gates of the clock tree, found from the clock ports down to the registers and
  macros, because the tree's insertion delay and skew are held to those of ``jfe_eco2``,
* the macros,
* the tie cells,
* a cell whose twin the kit update bans or the flow's don't-use list bars.

``jfe_eco2`` holds no SLVT cell (run eco2-1), and no swap makes one. Fill, tap and decap cells are not candidates
either, but they follow the flavour of the logic beside them (Threshold layer, below).

Hold step
~~~~~~~~~

The worst hold end of ``jfe_eco2`` at FF is the write data of journal buffer 1 (``wd_in[114]``, launched by
``u_journal.header_word[114]`` through one inverter) at +3.7 ps in both modes, below the project's bar of +10 ps. The
figure is that of ``jfe_eco`` (runs eco-2 and eco-3), which the functional ECO left as it was. A swap on a short path
raises its hold, because an RVT cell is slower than its twin. The stage therefore starts with every end below +10 ps
at FF in either mode and swaps its launching flop and the gates of its earliest path, where setup allows. On the
worst end the launching flop gains about 7 ps and the inverter 1.3 ps, which brings it to about +12 ps. No buffer is
added, because a buffer would change wiring that the stage keeps. An end that swaps cannot lift to +10 ps stays in
the stage's list with its figure.

A swap can also lower hold, because an RVT capture flop needs 1 to 3 ps more hold time at FF than its LVT twin. A
scan link at about +11.6 ps falls to about +9 ps when its capture flop is swapped. Every flop counts both as a launch
and as a capture flop, and a flop that captures an end below +13 ps at FF in either mode, within 3 ps of the bar,
stays LVT. This is the capture rule.

Order and margins
~~~~~~~~~~~~~~~~~

After the hold step the other candidates are swapped in order of the leakage that each saves per ps of setup slack
that it spends at SS, largest first, within two margins.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - margin
     - value
     - reason
   * - setup at SS, ``func`` and ``shift``
     - at least +50 ps on every path through a swapped cell
     - ``shift`` has the same bar as ``func`` rather than the slack of ``jfe_eco2``. Its worst end (+1,041.3 ps) is
       a crossing between the clocks, bounded at 1,250 ps in both modes, and it loses about 30 ps when its flops
       are swapped. The bar keeps +50 ps at SS in reserve for a later change to the database.
   * - hold at FF, ``func`` and ``shift``
     - at least +10 ps on every end
     - The project's own bar, above sign-off's zero. Capture flops of ends below +13 ps stay LVT, because an RVT
       capture flop needs up to 3 ps more hold time.

Judging a swap
~~~~~~~~~~~~~~

Swaps are made in one timing session at SS in ``func``, on the routed wires extracted with the scaled rules. The
session times each swap incrementally and undoes it at once when a path through the cell falls below the stage's
setup bar of +52 ps. Hold is not timed in that session. It is kept by the capture rule, since a swap that leaves the capture flops alone can only
raise hold, apart from tenths of a ps from the twins' slightly different pin loads.

After the swaps the whole design is timed in each mode at SS, TT and FF, one mode and corner a session, on the same
wires. Every swapped cell on a path that falls below +52 ps of setup at SS or TT is undone, and so is a swapped
capture flop on an end below +11 ps of hold at any corner (or below the end's own starting figure, where that is
lower). An undo for setup makes a path faster and can lower hold. The hold step is therefore repeated after each
undo pass, and the design is timed again. The passes end when one changes nothing.

The stage's bars stand 2 ps and 1 ps above the targets of +50 and +10 ps, because sign-off extracts the wires by
its own run. On ``jfe_eco2`` the stage's extraction reads the worst setup 0.9 ps below sign-off's (182.8 against
183.6 ps) and the worst hold 1.2 ps above it (4.9 against 3.7 ps), and up to 1.8 ps above it on other ends. The
hold bar therefore does not cover the whole difference. The project's hold-end check lists every end below +12 ps,
and sign-off's own hold at FF is the figure that counts.

Threshold layer
~~~~~~~~~~~~~~~

In the kit's layouts an LVT cell carries the LVT implant over its whole outline and an RVT cell carries none. Fill,
tap and decap cells are LVT. A lone RVT cell among LVT cells leaves a hole in the implant, and an LVT
``FILLERxp5`` between two RVT cells leaves an island one site (0.054 um) wide. The kit's DRC deck checks the
threshold layers for overlap alone and shows neither.

Every run of one flavour in a row must therefore be at least two sites wide (0.108 um), the minimum width of the
select layers in the kit's deck. A run is a stretch of abutting cells of one flavour, ended by a cell of another
flavour, a macro or the end of the row. Fill, tap and decap cells take the flavour of a logic cell that they abut,
and a stretch of them between two logic cells takes the flavour of one of the two. A run that holds a logic cell is
then at least three sites wide (0.162 um, the narrowest logic cell of the kit). Stretches of physical cells alone,
beside a macro or at the end of a row, stay LVT as in ``jfe_eco2``.

``make check-vt-runs`` reads the final DEF, reports the narrowest run of each flavour with its place, and fails on
a run narrower than two sites. ``make check-vt-runs-faults`` gives it a DEF with an LVT ``FILLERxp5`` between two
RVT cells, on which it must fail.

Stage
~~~~~

The stage works on a copy of the routed database of ``jfe_eco2`` and writes ``jfe_lp`` in ``build/lp``. It changes
masters alone. Every cell keeps its name, place and orientation, and every wire, the clock tree, the pins and the
outline stay as in ``jfe_eco2``. No cell is added, removed or moved, no logic cell changes its drive, and no
placement or routing step runs. Of the layers only the threshold implant changes, and the GDS is merged again with
the kit's layouts of both flavours.

The stage writes the list of logic swaps (``build/lp/swaps.txt``), one cell a line, with the old and new master and
the setup slack at SS in ``func`` of the cell's worst path before and after the swap, and the list of fill, tap and
decap cells that take the RVT flavour (``build/lp/physical.txt``). Its summary (``build/lp/summary.txt``) gives each
pass (the cells of the hold step, the capture flops kept by the capture rule, the swaps kept and undone, and the
worst slacks of each mode and corner) and the count of swaps in each class: combinational, sequential (flops,
latches and clock gates) and physical (fill, taps and decaps).

The stage stops without writing a database on a swap of a clock tree cell, on a new master that is SLVT, banned or
don't-use, and on a new master whose LEF size or pin shapes differ from those of the cell that it replaces. Each
refusal has a fault case on which the stage must stop (``make check-lp-refusals``).

Sign-off
~~~~~~~~

``signoff/jfe_lp.toml`` includes the limits of ``jfe`` and names the scaled extraction rules on every corner. Its
synthesized netlist and bench are those of ``jfe_eco2``, because the stage changes no logic, and its equivalence
and RTL checks prove ``jfe_lp`` equal to the patched RTL. Its ``[frozen]`` table starts from the final DEF of
``jfe_eco2`` and keeps the logic with only sizes free, the placement, the ports, the pins and their order, the
outline, the clock tree and every metal and via layer from M1 to M9. The base layers are not held, because the
threshold implant is one of them. Sign-off's count of resized cells must equal the count of logic swaps in the
stage's list.

Sign-off's frozen check counts no physical cell. ``make check-lp-components`` therefore compares every component
of the final DEF of ``jfe_eco2``, fill, taps and decaps included, with ``jfe_lp`` by name, place and orientation,
and requires its master to be equal or its RVT twin. ``make check-lp-components-faults`` gives it a DEF with a
moved fill cell, one with a removed decap and one with a logic cell changed in drive, and each must fail.

Targets and results
~~~~~~~~~~~~~~~~~~~

``jfe_lp`` is held to every locked limit of ``jfe``, as ``jfe_eco2`` is, and to the targets of the table below. Each
SRAM view gives its macro a fixed leakage of 128.9 uW at every corner, 1.68 mW for the thirteen macros. The views are
typical only, and the figure is an estimate. No swap touches it, and it is larger than the standard cells' leakage at
TT. The recovery is therefore judged on the standard cells alone. Their leakage at TT is summed from sign-off's power
per instance in the workload run, and at SS and 100 °C from the project's own report on the extracted SS corner. A
goal of the configuration holds sign-off's total leakage to the macros' share plus half of the standard cells' share
in ``jfe_eco2``.

RVT flops load the clock less than their twins (0.448 against 0.462 fF on the clock pin of ``SDFHx1`` at SS), so a
leaf with swapped flops arrives a few tenths of a ps earlier. The project's clock check therefore holds insertion
delay, clock skew and port register skew within 1 ps of ``jfe_eco2``, rather than equal to it, and insertion
within the cap of 350 ps. The project's hold-end check times every end at FF in both modes, one mode a session,
and fails on any end below +10 ps.

.. list-table:: Results of run lp-1
   :header-rows: 1
   :widths: 30 26 22 22

   * - figure
     - target
     - ``jfe_eco2``
     - ``jfe_lp``
   * - standard-cell leakage at TT
     - at most half of ``jfe_eco2``
     - 66.1 uW
     - 9.0 uW (0.136 of ``jfe_eco2``)
   * - standard-cell leakage at SS and 100 °C
     - at most half of ``jfe_eco2``
     - 561.7 uW
     - 100.9 uW (0.180)
   * - total power at TT, workload run
     - not above ``jfe_eco2``
     - 87.02 mW (estimate)
     - 86.54 mW (estimate)
   * - setup at SS, ``func``
     - at least +50 ps
     - +183.6 ps
     - +53.5 ps
   * - setup at SS, ``shift``
     - at least +50 ps
     - +1,041.3 ps
     - +970.3 ps
   * - hold at FF, ``func``
     - at least +10 ps on every end
     - +3.7 ps
     - +14.4 ps
   * - hold at FF, ``shift``
     - at least +10 ps on every end
     - +3.7 ps
     - +14.4 ps
   * - ``clk_core`` insertion delay at SS, scaled rules
     - within 1 ps of ``jfe_eco2``, at most 350 ps
     - 211.8 to 284.1 ps
     - 211.6 to 283.9 ps
   * - clock skew and port register skew
     - within 1 ps of ``jfe_eco2``
     - 39.1 and 27.4 ps
     - 39.1 and 27.5 ps
   * - swaps (combinational, sequential, physical)
     - logic swaps equal to sign-off's resized cells
     - none
     - 34,856, 8,236 and 69,384; the 43,092 logic swaps are sign-off's resized cells
   * - narrowest run (LVT, RVT)
     - at least 0.108 um
     - LVT 0.918 um
     - LVT 0.216 um, RVT 0.216 um

Of 44,900 placed logic cells, 43,092 took their RVT twin and 1,808 stay LVT: the 325 cells of the clock tree, the
88 tie cells, 1,099 cells whose twins the don't-use list bars (``xp33``, ``xp5`` and ``xp67`` sizes) and 296
candidates whose swap broke the setup bar or the capture rule. Of the 9.0 uW that the standard cells still leak
at TT, 6.6 uW is the RVT cells', 1.5 uW the clock tree's, 0.6 uW that of the cells with barred twins and 0.3 uW
that of the kept candidates. The worst setup path at SS runs from ``cpl_id[0]`` to the scoreboard's
``cpl_near[6]`` (+53.5 ps), and the worst hold end at FF is ``u_fill.beat[91]`` from ``fill_tdata[91]``
(+14.4 ps). The journal buffer's ``wd_in[114]``, the worst end of ``jfe_eco2``, rose from +3.7 to +19.5 ps.

Release 1.5 is one clean ``make release`` that gives SIGNOFF PASS with ``--release`` on the six databases of
release 1.4 and on ``jfe_lp``, each matching its record, and builds and checks the hand-off views of all seven.

Core reset correction jfe_eco3 (release 1.6)
--------------------------------------------

Two faults of ``jfe_regs`` meet a core reset of the minimum pulse, three ``clk_core`` cycles (3.75 ns), which is
shorter than one ``clk_reg`` cycle. In ``jfe``, ``jfe_eco`` and ``jfe_eco2`` the register side sees the core's
reset through its two-flop synchroniser alone, which samples such a pulse only about a third of the time. A
COMMAND write pending at the reset then starts its crossing after the core has left reset, the core side takes it
as a new command, and an ARM written before the reset arms completions again, so a late completion of a write sent
before the reset can retire a new write that the fabric never completed. Even when the pulse is seen, the command
can start at a ``clk_reg`` edge after the core has left reset and before STATUS.CORE_RESET rises. The event flags
that the core collects for IRQ_STATUS are cleared by the core reset before they are sent, a core reset withdraws a
snapshot in flight whose flags were cleared when it started, and the register side ignores a snapshot while it sees
the core in reset. An event up to about 65 cycles before a core reset can therefore leave its bit clear. The
three-cycle minimum stays, and both are mended in the RTL.

Core reset report
~~~~~~~~~~~~~~~~~

The core side keeps a report flop that is set by the core's synchronised reset and stays set for 48 cycles after
the release, counted by a six-bit counter. It rises one cycle after the core's reset and falls at the 49th edge
after the release, so it lasts at least 51 cycles, 51 ns at 1.0 GHz and 64 ns at 800 MHz. The report, not the
reset, crosses to ``clk_reg`` through the two-flop synchroniser that gives STATUS.CORE_RESET, so the register side
sees every reset within three ``clk_reg`` edges, at most 31 ns after the reset asserts.

The report also holds the command crossing's core side: while it is high that side takes no request, and a request
that it sees before it has seen its line low after the hold is stale and is answered as not run. The last command
that the register side can start before STATUS.CORE_RESET rises raises its request at that third edge at the
latest, 20 ns or more before the hold ends, so the core side finds the request high when the hold ends and answers
it as stale. The register side meanwhile sees STATUS.CORE_RESET, acknowledges the pending write and sets
STATUS.NOT_EXECUTED, and the stale answer keeps it set. A command started after STATUS.CORE_RESET clears comes two
``clk_reg`` edges or more after the hold ends, when the core side has seen its line low. The configuration
crossing needs no hold, because the core asks for the configuration again by a flag that stays set until a
configuration arrives. ``jfe_cdc_handshake`` gains a hold input for this, tied low on the configuration and status
crossings.

Event flags
~~~~~~~~~~~

The core's flags of events not yet sent, and those of a snapshot in flight, are kept across a core reset. At each
snapshot start the flags that it carries are recorded as in flight, and they are dropped when the snapshot
completes. While the core is in reset, the flags not yet sent and those in flight are moved into held flags, which
the first snapshot after the reset carries with any new event. An event registered at the edge before the reset
asserts is taken into the held flags in the reset's first cycle, because its pulse and the reset rise together. The held and in-flight flags are cleared only while
both domains are in reset, so the register reset pin passes through a third ``jfe_reset_sync`` on ``clk_core``
(``u_reg_reset_core``) for them. At power-up the two resets must therefore overlap for three ``clk_core`` cycles
with ``clk_core`` running. Without that, for example with the register reset released before the core's first
reset or before ``clk_core`` starts, the held flags keep their power-up state and a four-state simulation shows
IRQ_STATUS unknown. The register side sets IRQ_STATUS from every snapshot, also while it sees the core
in reset. A core reset sets no flag, because the event pulses are flops of the units that the reset clears.

A snapshot that the reset withdraws can still be taken by the register side up to about 33 ns later, and its flags
are then sent again by the first snapshot after the reset. An event can thus set its bit a second time if software
clears IRQ_STATUS in between, within about 100 ns of the reset. The counts are not affected.

Sources and databases
~~~~~~~~~~~~~~~~~~~~~

The change is ``eco/jfe_core_reset_rtl.patch`` with the bench patch ``eco/jfe_core_reset_tb.patch``. ``make``
applies both after the early-completion patches to copies of ``rtl/`` and ``tb/`` under ``build/eco3/src``, and
``design_eco3.json`` names the copies. These are the sources of release 1.6 at eight slots: ``jfe_1g`` and the
derivative's sources are made from them. ``jfe``, ``jfe_eco`` and ``jfe_eco2`` keep their sources and records and
carry the faults (Interface, Register port, erratum).

``jfe_eco3`` is the correction applied to the routed database of ``jfe_eco2`` by ``make eco3``, which runs the
functional ECO's stage (Early completion, Functional ECO) with ``jfe_eco2`` as its start. Its cone copy takes a
register's own output from the database where both netlists hold the register, since reset and other registers of
low activity share their pattern values with many nets. A register whose new next state reads a register that the
database lacks is patched whatever the patterns show, because the held flags change the snapshot's data only when
the snapshot starts, which random patterns seldom reach. The patched netlist is proved equal to the new synthesis
as before. ``jfe_lp`` is the leakage recovery of ``jfe_eco3`` from this release, by the same stage and bars, and
its leakage target stays at half of that of ``jfe_eco2``. ``jfe_1g`` and ``jfe_slots6`` are built again from the
new sources by their own flows, and ``jfe_slots6_meco`` is the metal-only ECO on the new ``jfe_slots6``.

Tests
~~~~~

The bench patch adds core reset trials, which the ``resets`` run takes after its own cases, so the bench keeps
twelve runs (``+test=corereset`` runs them alone). A polling master reads STATUS back to back around core resets of
3 to 12 cycles at every ``clk_core`` offset within one ``clk_reg`` period and must see STATUS.CORE_RESET within 16
``clk_reg`` cycles of the release. ARM and then CLOSE are written just after a ``clk_reg`` edge, with writes 0 and
1 sent and not completed, and the core reset falls 0 to 2 cycles later for 3 to 12 cycles, at every start offset.
Each trial then needs ``reg_ack``, STATUS.CORE_RESET read after it, STATUS.NOT_EXECUTED set and ARMED clear, EPOCH
equal to EPOCH_START, and, after late completions of ids 0 and 1, no flush packet and no retire until the next ARM
and ``CPL_DROPS`` at 2. Each of the three IRQ events comes 0 to 70 cycles before a ten-cycle core reset, 0 being a
pin that falls just before the edge that takes the event, and IRQ_STATUS must show exactly its bit after the
release. The trials fail on the RTL of ``jfe_eco2`` (every ARM and CLOSE trial, and 41 to 44 of the 70 trials of
each event from 1 to 70 cycles at 800 MHz), which sign-off shows as a fault of the configuration of ``jfe_eco3``,
and pass on the patched RTL at 800 MHz and at 1.0 GHz. The bench steps the reset in
whole ``clk_core`` cycles, so phases within a cycle and metastability are not exercised.

Sign-off
~~~~~~~~

``signoff/jfe_eco3.toml`` includes the limits of ``jfe`` and names the scaled extraction rules on every corner.
Its ``[frozen]`` table starts from the routed DEF of ``jfe_eco2`` and keeps the ports, the pins and their order,
the outline, the placement and the clock tree, with the removed cells and the added flops listed as exceptions.
Its crossings replace the entry of the core's synchronised reset by the report, a synchroniser whose reason gives
the rule above, and add ``u_reg_reset_core`` to the reset pins' first stages. ``jfe_1g``, ``jfe_slots6``,
``jfe_slots6_meco`` and ``jfe_lp`` take the same crossings, and every configuration keeps its limits.

Hand-off views
--------------

``make handoff`` builds the same views from the routed database of each of seven databases, ``jfe``, ``jfe_eco``,
``jfe_eco2``, ``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp``, into ``build/handoff/<database>``.
One set of make rules serves all seven, with the routed database, the GDS, the extraction rules, the functional
constraints and the cell libraries as its parameters. Every database takes ``flow/jfe_shift.sdc`` in ``shift``.
The views of the grade and the derivative are made in a make run without ``GRADE``, so their databases are named by
their own build folders. Integration notes (Hand-off views) say which database the chip takes for each use.

.. list-table:: Parameters of the views
   :header-rows: 1
   :widths: 18 30 14 22 16

   * - database
     - routed database and GDS
     - extraction rules
     - functional constraints
     - cell libraries
   * - ``jfe``
     - ``build/flow``
     - the kit's
     - ``flow/jfe_func.sdc``
     - LVT
   * - ``jfe_eco``
     - ``build/eco``
     - scaled
     - ``flow/jfe_func.sdc``
     - LVT
   * - ``jfe_eco2``
     - ``build/eco2``
     - scaled
     - ``flow/jfe_func.sdc``
     - LVT
   * - ``jfe_1g``
     - ``build/flow_1g``
     - scaled
     - ``flow/jfe_1g_func.sdc``
     - LVT and SLVT
   * - ``jfe_slots6``
     - ``build/flow_slots6``, after the hold round
     - scaled
     - ``flow/jfe_func.sdc``
     - LVT and SLVT
   * - ``jfe_slots6_meco``
     - ``build/meco``
     - scaled
     - ``flow/jfe_func.sdc``
     - LVT and SLVT
   * - ``jfe_lp``
     - ``build/lp``
     - scaled
     - ``flow/jfe_func.sdc``
     - LVT and RVT

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout, cells and macros merged
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing views of ``func`` and ``shift`` at SS, TT and FF (``jfe_func_SS.lib`` and so on), each written in a
       session of its own with one corner loaded
   * - netlist
     - Verilog of the routed design, without taps, fill and decaps
   * - SPEF
     - extracted parasitics, one file for each corner, with the rules of the table above
   * - SDC
     - stand-alone constraints of ``func`` and ``shift`` at each corner

The ECO record, with the count of instances changed, is kept with the run records.

Each corner's SPEF is extracted in a session of its own, and both modes' timing views of that corner read it. The kit has one set of extraction rules, so the three files of one database hold the same parasitics to within rounding.

The timing views are written without the ports' driving cell, which would be counted into every arc, and with the block's derates of sign-off (5% OCV, and 10% on the SRAM views). The timing model takes the derates into its input checks but not into its clock-to-output and clock-tree arcs, which stay underated. ``make handoff-arcs`` measures, for one input and one output on each edge, in each mode and at each corner, how far each view differs from the block's own timing with the same constraints, parasitics and derates, and Integration notes give the table and what the top applies to the output arcs. A Liberty view holds no clock period, so each view's library comment names its mode, corner and periods. No port path passes through a macro, so the macros' extra derate enters no arc. The internal macro paths behind the views rest on the typical-only SRAM views, so the block's margins that they set are estimates.

The stand-alone SDCs are generated by ``flow/handoff_sdc.tcl`` from the mode's SDC and say so in their first line. The script reads the routed database and the corner's SPEF with the mode's SDC, takes the register that sign-off's SDC procedures choose for the mean arrival of each clock, and runs the mode's SDC again with every port delay written as a number that includes that register's arrival. The arrival is late for an input's ``-max`` and an output's ``-min`` and early otherwise, as sign-off resolves it, so an input is timed exactly as in sign-off. An output loses the clock reconvergence credit that it shares with the reference register, up to 21 ps on the frozen layout, which is pessimistic. The file sources nothing, holds no variable and sets the clocks propagated.

The target ends with ``make check-handoff`` (``scripts/check_handoff.tcl``) on the seven databases. The check takes
its ports from the synthesized netlist of ``jfe``, and it stops when that netlist holds no module ``jfe``, when no
database is named or when it has no clock periods for a named database. It checks every database for:

* its eighteen files, each present and not empty,
* every port of the synthesized netlist, bit by bit, with its direction, and no other, in the routed netlist, the
  abstract's signal pins and each timing view,
* a power pin, a ground pin and obstructions in the abstract,
* the cell ``jfe`` in each timing view, both clocks marked as clocks, the library named for its database, mode and
  corner, and the mode, the corner and the mode's clock periods in its comment (``clk_core`` at 1250 ps and
  ``clk_reg`` at 10,000 ps in ``func``, ``clk_core`` at 1000 ps in the speed grade's ``func``, 10,000 ps for both
  clocks in ``shift``),
* each view's setup check of ``upd_valid`` larger than in a copy written without derates,
* the late ``clk_core`` to ``flush_tdata[0]`` arc in each view, slower at SS than at TT, and at TT than at FF, in
  each mode,
* the design's name ``jfe`` and at least one net in each SPEF,
* each SDC marked as generated in its first line, run without any Tcl command, file or variable and with no delay
  against a reference pin, with both clocks on their ports at the mode's periods, every port name matching a port,
  a number for every delay on a clock that the file creates, and every other port given ``-max`` and ``-min``
  delays or held by case analysis.

The table gives what the check adds for each database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - database
     - further check
   * - ``jfe``
     - none (its SPEFs are the reference for the loads below)
   * - ``jfe_eco``, ``jfe_eco2``, ``jfe_lp``
     - a median wire load between 1.05 and 1.11 times that of ``jfe`` at each corner, which the scaled rules give,
       over the nets that both layouts share, leaving out nets under 1 fF in ``jfe``
   * - ``jfe_eco2``
     - the abstract of ``jfe_eco``: its size, and every pin, supply pins included, in the same shapes
   * - ``jfe_1g``
     - the abstract of ``jfe`` in the same way
   * - ``jfe_slots6``
     - an abstract of 229.481 x 145.364 um, with every signal pin on exactly one edge, the edge that it has in the
       abstract of ``jfe``, and in the order of ``jfe`` along that edge
   * - ``jfe_slots6_meco``
     - the abstract of ``jfe_slots6`` in the same way as ``jfe_eco2``
   * - ``jfe_lp``
     - the abstract of ``jfe_eco2`` in the same way, and a GDS that names every RVT master of its netlist, which
       must use at least one

The GDS check reads the cell names in the GDS stream, not their layouts. No check compares the abstract of
``jfe_eco`` with that of ``jfe``, and the loads of ``jfe_1g``, ``jfe_slots6`` and ``jfe_slots6_meco`` are held to
no ratio, because their layouts are not that of ``jfe``.

``make check-handoff-faults`` runs the same check on a broken copy of the views of the seven databases
(``tests/cases/handoff_faults.tcl``), which must fail with every expected message. It is not part of ``make
handoff`` or ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - database
     - faults
   * - ``jfe``
     - empty GDS, a port of the wrong direction in the netlist, the abstract without a pin and with its ground pin
       made a signal pin, two timing views swapped between corners, a clock that is no clock, a view without derates,
       a SPEF of another design, a missing SPEF, a SPEF without nets, and SDCs that source a file, use a variable,
       lack the generated mark, run another command, give a delay that is not a number or one against a reference pin
   * - ``jfe_eco``
     - the abstract without a pin, clocks that are no clocks, a missing timing view, the frozen SPEF at SS in place
       of its own, loads left without a reference at TT, and SDCs without a clock, an output delay and an input
       delay
   * - ``jfe_eco2``
     - a pin moved in the abstract, the frozen SPEF at SS in place of its own, a view without derates and a view
       without the period of ``clk_reg``
   * - ``jfe_1g``
     - a clock that is no clock, a view whose comment gives the wrong period, a ``func`` view in place of a ``shift``
       view, a pin moved in the abstract, an SDC with the period of ``jfe`` and a missing SDC
   * - ``jfe_slots6``
     - the abstract with the size of ``jfe``, two pins swapped on the east edge and a west pin on the north edge
   * - ``jfe_slots6_meco``
     - a pin moved in the abstract, reported with the three pins of the broken abstract of ``jfe_slots6``
   * - ``jfe_lp``
     - the GDS of ``jfe_eco2``, which holds no RVT cell, in place of its own, and the moved pin of the broken
       abstract of ``jfe_eco2``, which its abstract is held to

The loads of ``jfe_lp`` have no fault case of their own. The same code fails on ``jfe_eco`` and ``jfe_eco2`` in the
broken copy (run release-6).

Verification
------------

The reference model is a SystemVerilog package that the self-checking testbench uses. The testbench is written from the specification by an author other than the RTL's, and its runs are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - cases
   * - workload
     - steady phase with updates offered every cycle, journal and eviction pages flowing and ``flush_tready`` high, then a close phase with epoch closes under the same traffic. It gives the throughput figures and the activity for power.
   * - latency
     - updates without contention, giving ``ack_latency_cycles``
   * - retire
     - completions in any order and with errors, wrap of the 64 entries, giving ``retire_per_cycle_max``
   * - gcmove
     - host updates and moves, stale moves, back-to-back updates to one entry with forwarding
   * - fill
     - fills into clean, dirty, frozen and shadow slots, drops, length errors, a fill header in the cycle after an update to its slot
   * - cow
     - closes with more dirty slots than free ones, a sequential stream into a frozen slot under read-out, frozen page contents, shadow release
   * - journal
     - packing, headers, both buffers full with the flush held off
   * - checkpoint
     - checkpoint order, contents and failed marking, a dirty list filled to its limit, checkpoint completions out of order
   * - resets
     - each reset alone in mid-traffic, an access in the first cycle after each reset, late completions before ``COMMAND.ARM``
   * - regs
     - register map, handshake, commands around each reset, counters and interrupts

The testbench of ``jfe_eco2`` and of the grade from release 1.2 is this testbench with the patch
``eco/jfe_eco2_tb.patch``, and keeps the twelve runs. Its reference model takes completions in any cycle after the
descriptor beat. Its checkpoint run adds the early-completion case (Early completion, Tests), and its cow run adds
``shadowfill``, which freezes every slot in turn with each other slot as its shadow and fills the shadow after its
release.

The testbench of ``jfe_slots6`` is that of ``jfe_eco2`` with the derivative's patch ``eco/jfe_slots6_tb.patch``
applied after the correction's, and keeps the twelve runs. The patch makes every run valid at any SLOTS and adds
fill headers for slots 6 and 7 (Derivative jfe_slots6, Tests).

The testbench of ``jfe_slots6_meco`` is that of ``jfe_slots6`` with ``eco/jfe_slots6_meco_tb.patch`` applied after
the derivative's patch, and keeps the twelve runs. The patch checks ``CAPABILITY`` and the addresses beside it in
the regs run (Spare cells and the metal-only ECO jfe_slots6_meco, Tests).

The testbench of ``jfe_lp`` is that of ``jfe_eco2``, unchanged, because the leakage recovery changes no logic.

The epoch, flush, completion and checkpoint ordering, and the update pipeline's copy-on-write, are model-checked in Murphi, with one model of the messages and one of the pipeline cycle by cycle, each at two slots and two words. The models were completed after the RTL of these units, so what they settled was compared with the RTL as built. The models, their sizes and their findings are described in Models, and the behaviour they settled is written into the sections above and into Interface.

The figures in this document are budgets and estimates made before the runs. Measured figures are kept with the run records.

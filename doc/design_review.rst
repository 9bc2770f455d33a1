Design review
=============

The plan was reviewed before any design work, against the requirements alone, in independent passes that each looked for one kind of failure: ordinary operation, limits, errors and mode changes, and budgets. Each finding below is a failing case worked through the plan, and rows R1 to R19 keep the numbers of that review. Rows L1 to L5 are cases found later that changed the architecture. Every fix is now part of the Interface and the Design specification.

A testbench run is named by its ``+test`` value (workload, latency, retire, gcmove, fill, cow, journal, checkpoint, dirtylist, stress, resets, regs). The pipeline model and the message model are the two Murphi models of the Design specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - The pool is full at a close, so no frozen slot finds a shadow. In-order updates wait up to 7 x 260 = 1,820 cycles, the update interval rises to 2.2 to 2.9, and frozen segments go unshadowed.
     - serious
     - SHADOW_RESERVE (default 2) keeps free slots from fills. A shadow is taken at a frozen slot's first write. A slot that finds none has its page moved to the head of the frozen queue, and updates to it wait at most two packets.
     - cow (a close with seven dirty slots and one free, updates waiting at most two pages for a shadow, frozen page contents), pipeline model
     - passes (cow); pipeline model passes
   * - R2
     - A sequential host stream into a frozen slot holds the slot's port on every edge. Its page, lowest in priority, stalls for 1,000 to 2,000 cycles, and every page and fill behind it waits.
     - serious
     - While a frozen page is read out, acceptance pauses for the window after each update to that slot. Both then run at half rate, and the page takes at most twice its 260 cycles.
     - cow (sequential stream into a frozen slot under read-out: page at most 520 cycles, updates to the slot at least 4 cycles apart, page data)
     - passes (cow)
   * - R3
     - The checkpoint packed eight list entries a beat from a macro read at one entry a cycle, so a beat took eight cycles and the flush rate broke.
     - serious
     - One entry to a 128-bit word, two a beat, one beat a window.
     - checkpoint and dirtylist (payload at one beat a window with ``flush_tready`` high, list contents), workload (close phase rates)
     - passes (checkpoint, dirtylist, workload)
   * - R4
     - With the journal full or the dirty list nearly full, the up to three updates in flight produce records or list entries with no room, and applied updates are lost from the journal or the checkpoint.
     - serious
     - A record place is reserved at acceptance and given back for stale, miss or rejected. The list-full close fires at 248 of 256 entries, which leaves room for the updates in flight, and acceptance pauses from that trigger even while the close waits for the previous checkpoint.
     - journal (flush held off until both buffers fill, 1,020 updates accepted and all journalled), dirtylist (list filled to its limit at full rate, first checkpoint of 248 to 256 entries)
     - passes (journal, dirtylist)
   * - R5
     - A fill into a clean slot races an accepted update to it. The update's write-back at A+5 lands over the new segment, or the fill overwrites the update, and a dirty victim's write-back can miss the update.
     - serious
     - The first fill beat marks the slot busy, so lookups give miss, and the fill waits until no accepted update to the slot remains before it overwrites or evicts.
     - fill (header in the cycle after an update, clean and dirty slots), pipeline model
     - passes (fill); pipeline model passes
   * - R6
     - A fill into a frozen slot, or into its shadow, replaces the data that the queued frozen page will send under the old segment id.
     - serious
     - Frozen and shadow slots are not fill targets until the page has been read out, and ``fill_tready`` stays low meanwhile.
     - cow (fills naming a shadow slot and a frozen slot right after a close, held while the flush is held), fill (fills into slots frozen before their eviction was requested)
     - passes (cow, fill)
   * - R7
     - An error completion left its entry never done. Retire stopped, the 64 entries filled, the flush and then the ingest stopped, and no later checkpoint could go out.
     - serious
     - An error completion marks its entry done with an error flag. It retires with ``ret_error``, raises ``reg_irq``, and marks its epoch's checkpoint failed.
     - retire (error completion retired with ``ret_error``), checkpoint (failed marking, ``reg_irq``, STATUS.FAILED, ERRORS)
     - passes (retire, checkpoint)
   * - R8
     - After a core reset alone, completions for writes sent before it match the new ids from 0, so a checkpoint can go out before its pages are written. The packet cut by the reset has no ``flush_tlast``.
     - serious
     - ``flush_tuser`` marks each packet's first beat. The generation bit first chosen for the ids was replaced by arming (L1).
     - resets (core reset with writes outstanding, late completions dropped, next packet opened by ``flush_tuser``)
     - passes (resets)
   * - R9
     - The ECO's banned list named only three-input groups and missed OAI211, OAI221, OAI222 and A2O1A1O1I, which also have three devices in series.
     - serious
     - A script derives the list from the Liberty functions (series depth of three in either network), in every Vt.
     - ECO run (zero banned cells), the script seen to fail on a netlist that holds OAI211
     - not built yet: the kit-update ECO has not started
   * - R10
     - The macro row draws about 2 W/mm². With one source point a bump on a 50 um grid, the kit's 2.7% at 1.6 W/mm² scales to 3.4%, over the 3% limit.
     - serious
     - Each bump feeds the grid over its footprint, on a bump grid of at most 50 um per rail, with a denser grid over the row.
     - sign-off IR check on each routed layout, with the bumps' feed points as sources
     - passes (signoff-3: 1.31% VDD, 1.36% VSS, estimate)
   * - R11
     - A command request still high when the core's reset ended was not executed, so the four-phase crossing waited forever. A register reset cannot cancel a command that the core has already run.
     - minor
     - The core acknowledges such a request without running it and sets STATUS.NOT_EXECUTED. A command pending at a register reset may have run, and the status registers say whether.
     - resets (each reset alone with a command pending, a command in the first cycle after each reset), regs
     - passes (resets, regs)
   * - R12
     - A ready or valid output driven by a flop with a synchronous reset is still high at the first edge of a reset, so a transfer is taken and dropped.
     - minor
     - These outputs are gated by the domain's synchronised reset. Its assertion now also passes the synchroniser (L3).
     - resets (each reset pin falling mid-cycle under traffic), all runs (outputs low in reset)
     - passes (resets, all runs)
   * - R13
     - ASAP7 scan flops have no asynchronous clear, so a scanned reset synchroniser loses its asynchronous assertion.
     - minor
     - The plan left the synchronisers out of scan. Since L3 they are plain flops without an asynchronous clear, so they are scanned like the rest and full scan has no exception.
     - scan shift simulation through every chain of the placed netlist, chain report
     - passes (signoff-3 layout: 16 chains of 513 to 518 flops, synchronisers included)
   * - R14
     - Channels of 14 um that hold two slots' logic, bitmaps and hold buffers reach 65 to 75% density, where routing has failed on this kit.
     - minor
     - A channel holds only read capture, write-data and address selects, the first gather stage and hold buffers, at about 26% planned density. Slot state and bitmaps stand in the north strip.
     - global-route overflow and detailed-route violations of each routed run
     - passes (signoff-3: 5 gcell edges over by one track at global route, 0 router and 0 DRC violations)
   * - R15
     - An odd SLOTS (7 is nearest 48,000 by the estimates) leaves one row macro without a partner.
     - minor
     - The floorplan script places any count from 4 to 8. An odd first segment macro stands alone at the west end with its pins east.
     - floorplan runs at SLOTS 7 and at the chosen SLOTS
     - passes (slots7-1 placed the odd row; SLOTS 8, the chosen count, pairs every macro)
   * - R16
     - The kit's simulation views OR a write into the old word, and the register file's view has one port against its two-port LEF and Liberty.
     - minor
     - The project has its own behavioural model of each macro, with the Liberty pins.
     - journal (journal words rewritten by later pages), retire (descriptor entries rewritten after the ids wrap)
     - passes (journal, retire)
   * - R17
     - The locked cell count is 96,000, not 48,000, so the size check allows up to 144,000.
     - minor
     - No change. 48,000 is an estimate and synthesis settings alone move the count by half, so the lock holds a ceiling of twice the estimate. The README reports the count against 48,000, and SLOTS sets it.
     - results table, size row
     - closed: 31,804 cells at SLOTS 8 against 48,000 (RTL freeze)
   * - R18
     - Held as a goal on the sign-off clock latency figure, the 350 ps cap would leave out the macros' clock pins, which that figure does not count.
     - minor
     - No change to the limits. The project's own script measures the insertion delay to every sink.
     - insertion-delay script on each routed run
     - passes (signoff-3: 244 to 322 ps to the registers, 251 to 310 ps to the macros)
   * - R19
     - The throughput figures left out contended packets, which hid R2, and any close lifts a whole-run average above 2.0.
     - minor
     - The workload has a steady phase, which gives the two figures held to 2.0, and a close phase, whose rates are reported beside them.
     - workload (steady and close phases)
     - passes (workload): 2.000 and 2.000 cycles in the steady phase, 2.325 and 2.127 in the close phase
   * - L1
     - The generation bit of R8 was kept in the register block and toggled at each core reset. A register reset returns it to its reset value and two core resets bring it back to where it was, so late completions from before a core reset match new writes again.
     - serious
     - The id's top bit is the wrap phase alone. A core reset disarms completions, and every completion is dropped and no packet starts until software writes COMMAND.ARM, once the fabric holds no write from before the reset.
     - resets (late completions before ARM after a core reset, and after a register reset and two core resets, with pages ready)
     - passes (resets)
   * - L2
     - An epoch close froze a slot whose eviction was pending or being read out. The slot then had an eviction page and a frozen page queued, and no rule gave the eviction page an epoch, so the closing epoch's checkpoint need not wait for it.
     - serious
     - A slot whose eviction is pending or being read out is not frozen at a close. The eviction counts in the epoch that was open when it was requested, and that epoch's checkpoint waits for it.
     - fill (thirteen closes against a fill into a dirty slot while a journal packet holds the flush, the command 0 to 40 cycles after the fill header or just before it, every slot in turn, with the eviction's completion held), message model
     - passes (fill); message model passes
   * - L3
     - The synchronised reset was asserted asynchronously, so a reset pin falling mid-cycle dropped the gated ready and valid outputs between edges. A running neighbour could then take a transfer in some of its flops and not in others.
     - serious
     - Each reset passes two plain flops of its domain for assertion and release, every other flop resets synchronously from them, and the gated outputs change only just after an edge. The minimum reset pulse is three cycles.
     - resets (reset pins falling mid-cycle under traffic), all runs (handshake outputs change only at a clock edge), sign-off crossing check
     - passes (resets, all runs, signoff-3 crossing check)
   * - L4
     - A close waited only until the previous checkpoint had been sent. The next checkpoint could then complete while the previous one later failed or was lost, which left a clean, durable checkpoint after a missing one.
     - serious
     - A close waits until the previous checkpoint has completed. A failed checkpoint marks every later one failed until a core reset.
     - checkpoint (checkpoint completion held and then given beside a later eviction page in both orders, an error completion of a checkpoint after a clean one), message model
     - passes (checkpoint); message model passes
   * - L5
     - A shadow slot was released once its frozen slot's page had been read out. An update to the frozen slot accepted just before still had its pre-image save in the pipeline, and the save landed in the released slot, over a word of a segment newly filled into it.
     - serious
     - A shadow slot and the frozen slot's bitmap are released only when the page has been read out and no accepted update to the frozen slot, nor a pre-image save from one, remains in the pipeline.
     - cow (fill waiting for a shadow slot whose frozen slot is read out under a stream of pre-image saves, pages whose last words are read from the shadow slot in the lookup cycle of an update that still saves its pre-image, then the slots' next frozen pages), shadow check bound into every slot in the cow run (``make check-shadow-release``), pipeline model
     - passes (cow, shadow check); pipeline model passes. On a copy of the RTL whose release does not wait for the save (``make check-shadow-release-fault``), the shadow check reports a save written into a slot that serves as no shadow, and the cow run also fails at the flush port, on a later frozen page of the slot.

The status column gives the result of the twelve testbench runs as the sign-off bench check ran them on the frozen RTL, where all twelve pass, of the shadow check, which reaches inside the design and so runs outside the sign-off bench, of the two Murphi models (``make model``, every model and every planted fault), and of the layout checks on the signoff-3 layout.

Surviving mutants
-----------------

The sign-off mutants check catches 27 of 30 mutants over all modules and 18 of 20 in control logic (run of the
testbench's last cases, with the 16-bit drop counter now driven to saturation by the regs run). The five
survivors change nothing that the Interface specification fixes at the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - mutant
     - why no test at the ports can see it
   * - fill pipeline occupancy (``jfe_rmw``): one bit of the write stage's slot number read as 0
     - A fill then takes its slot up to one cycle earlier, or waits one cycle longer, but still after the
       update's write edge, so slot contents, dirty bits, evictions and the journal are unchanged. Only the
       cycle in which ``fill_tready`` rises moves, and the specification bounds the fill's wait without fixing
       its cycle.
   * - command result reset value (``jfe_cdc_handshake``)
     - It differs only when a core reset falls between the core taking a command and ``reg_ack`` rising. The
       Interface specification leaves STATUS.NOT_EXECUTED free in that window, because the reset clears the
       command's effect either way.
   * - status snapshot acknowledge (``jfe_cdc_handshake``): dropped one register cycle early
     - The core withdraws its request within three core cycles, under one register cycle, so no snapshot is
       taken twice or lost. Status arrives sooner, within the 64-cycle bound of the specification.
   * - journal read gating (``jfe_flush``, ``jfe_journal``): two mutants that read a journal buffer in more cycles
     - The frozen RTL reads a journal buffer only for a journal packet, and the gather uses every word it reads.
       The mutants add reads whose data no register or output takes, since the capture register is used only
       two edges after its own read. The gating serves the function of saving read power, so it stays. That
       finding rests on reading the RTL and on every bench run passing with each mutant, not on a proof.

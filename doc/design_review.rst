Design review
=============

The plan was reviewed before any design work, against the requirements alone, in independent passes that each looked for one kind of failure: ordinary operation, limits, errors and mode changes, and budgets. Each finding below is a failing case worked through the plan, and rows R1 to R19 keep the numbers of that review. Rows L1 to L7 are cases found later that changed the architecture, L6 and L7 after release 1.5. Rows E1 to E14 come from a review of the specification's section Kit update ECO alone, against the requirements, before the ECO stage was written, and the severities of that review (high, medium, low) are given as serious, moderate and minor. Rows G1 to G19 come from a review of the section on the 1.0 GHz grade alone, against the requirements and the grade's targets, before any RTL change; its severities (must fix, should fix, note) are given the same way. Rows F1 to F8 come from a review of the plan for the early-completion correction, by reading, against the requirements and the project as released at 1.1. Rows C1 to C10 come from a review of the specification's section Early completion alone, against the requirements and the job's outcome, before the RTL patch. Rows D1 to D5 come from a review of the plan for the six-slot derivative ``jfe_slots6``, by reading, against the requirements and the project as released at 1.2, with cases taken from the code and from arithmetic. Rows P1 to P6 come from a review of the plan for spare cells and the metal-only ECO ``jfe_slots6_meco``, by reading, against the requirements and the project as released at 1.3, with cases taken from the code, the kit's cell lists and the layer table of run eco-1. Rows K1 to K5 come from a review of the plan for the leakage recovery ``jfe_lp``, by reading, against the requirements and the project as released at 1.4, with cases taken from the kit's LVT and RVT Liberty, LEF and layouts, its DRC deck and the run records. Rows V1 to V3 come from a review of the core reset correction (Design specification, Core reset correction) and its RTL patch, by reading and by simulation of the patched RTL, against the requirements and the fault report behind rows L6 and L7. Every fix is now part of the Interface and the Design specification.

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
   * - L6
     - A core reset of 3 to 12 cycles reached the register side through a two-flop ``clk_reg`` synchroniser alone, which samples a 3.75 ns pulse about a third of the time. ARM written just before the reset was started after the core had left it and ran, so a late completion of write 0 from before the reset retired the new write 0 on ``ret_``, and a CLOSE closed the new epoch. Even a reset that was seen could meet a command started before STATUS.CORE_RESET rose.
     - serious
     - A report flop outlasts the core's reset by 48 cycles and crosses in its place, and it holds the command crossing's core side, so a command started before the register side sees the reset is answered stale and the write is acknowledged with STATUS.NOT_EXECUTED set.
     - resets (core reset trials: ARM and CLOSE pending across resets of 3 to 12 cycles at every offset, late completions of ids 0 and 1, STATUS.CORE_RESET polled), the fault of the configuration of ``jfe_eco3``
     - passes (resets, run eco3-1)
   * - L7
     - An error completion, dropped completion or dropped fill packet 1 to about 65 cycles before a core reset left its IRQ_STATUS bit clear in about a third of the cases. The core reset cleared the flags not yet sent, withdrew a snapshot in flight whose flags were cleared at its start, and the register side ignored snapshots while it saw the core in reset.
     - moderate
     - The flags not yet sent and those of a snapshot in flight move into held flags at a core reset, which only a reset of both domains clears, and the register side takes every snapshot. A snapshot that the reset withdraws and the register side still takes can set its bit once more, within about 100 ns of the reset.
     - resets (core reset trials: each event 1 to 70 cycles before a core reset)
     - passes (resets, run eco3-1)
   * - E1
     - The kit writes every AOI and OAI function as an expanded sum of complemented literals (AOI211xp5 is ``(!A1 * !B * !C) + (!A2 * !B * !C)``), so no function as written uses each input once. Read literally, the rule bans none of the 32 complex gates of a Vt, and the count of banned cells in the ECO netlist still reads 0.
     - serious
     - The script complements the function, builds its truth table and factors it into a read-once AND-OR tree before it counts the series chains. A list check typed from the specification's families, independent of the script, fails on any difference.
     - ``check-banned-list`` (202 of 202), ``check-banned-faults`` (a list without OAI211 fails)
     - passes (eco-1, eco-2)
   * - E2
     - The two-level remap splits off the gate's last input, but in AOI33, AOI32, AOI222 and eleven others the last input sits inside an AND or OR group, OAI321 needs an OA32 that the kit lacks, and A2O1A1O1I needs a non-inverting cell for ``(A1 A2 + B) C`` that does not exist. The section also named synthesis as the source, which contradicts the fixed form.
     - moderate
     - Synthesis of each banned master's function, with the banned cells as don't-use, is the method, and the two-level form is gone. Each replacement is proved equal to its master on every input vector, and sign-off proves the ECO netlist equal to the synthesized netlist and the RTL.
     - ``remap_cells.py`` (128 replacements), sign-off ``equiv`` and ``rtl`` on the ECO layout
     - passes (eco-1, eco-2)
   * - E3
     - Legalisation came before repair, so repair's new and resized cells were never legalised, and the frozen database has fill in every free site until step 5, so an ``INVxp33`` grown to ``INVx2`` with every other cell held found no free site.
     - serious
     - Fill is removed first, the rows are legalised after the swaps and remaps and again after repair, with ``check_placement`` each time, and fill is placed again after routing.
     - ECO stage, sign-off ``placement``
     - passes (eco-1, eco-2)
   * - E4
     - Repair ran on estimates, sign-off extracts with the scaled rules, and after the incremental route nothing extracted or timed again. The rounds had no exit condition.
     - moderate
     - After each route the stage extracts with the scaled rules and times SS and FF. An endpoint that misses setup or hold starts another round, up to three, and each round's database and timing are saved.
     - ECO stage (``timing_rounds.txt``), sign-off ``slack``
     - passes (eco-1, eco-2, one round each)
   * - E5
     - ``set_wire_rc`` names no layer, so a per-layer factor gave its signal and clock values none, and the platform's M1 capacitance of 1e-10 makes the rise on M1 empty in estimation.
     - moderate
     - Signal wires take 1.10 as a bound, clock wires 1.06 because the tree is routed on M5 to M7 and estimated as M5, and the specification states that M1 rises in extraction only.
     - ``scale_rc.py`` output, ``check-eco-generator-faults``
     - passes (eco-1, eco-2)
   * - E6
     - The rules' rows hold four numbers whose meaning depends on the table, and "every capacitance of a wire" did not say which. Scaling columns 2 and 3 of a ``RESOVER`` row moves its spacing keys, and scaling column 4 changes resistance.
     - moderate
     - Coupling and fringe (columns 2 and 3) of the ``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVERUNDER`` tables of Metal 1 to 7 are scaled, and everything else is left as it is.
     - ``check-eco-rc`` (each layer's ratio on one long net)
     - passes (eco-1, eco-2)
   * - E7
     - The ``HB`` hold buffers go to ``BUFx3``, which at FF is up to 22 ps faster than ``HB4xp67``, while the capture clocks' wires slow too, so hold could fail at FF, and the section claimed that hold gains.
     - moderate
     - The swapped hold buffers are handed to hold repair at FF in every round, and the claim is removed. The frozen netlist has 787 ``HB`` cells.
     - ECO stage (FF hold before and after repair), sign-off ``slack``
     - passes (eco-1, FF hold +5.5 ps; eco-2, +3.7 ps)
   * - E8
     - The setup margin was an average (about 21 ps), while wire-dominated paths such as the flush gather and the west inputs lose about 42 ps, and the margin rested on the +40 ps aim rather than a measured slack.
     - moderate
     - The frozen layout is extracted with the scaled rules before any cell changes, which gives the loss from wire alone, and the margin is judged against the measured frozen slack of 142 ps. The banned masters on near-critical paths were not counted.
     - ECO stage (frozen timing with both rule sets), sign-off ``slack``
     - passes (eco-1, SS setup +161 ps; eco-2, +186 ps)
   * - E9
     - The section banned ``INVxp67``, ``INVx1`` and every ``HB`` cell beyond the narrowest reading of "smallest drive", left ``CKINVDCx5p33`` allowed, and ignored the extra input load of the upsized cells.
     - minor
     - The reading (every drive up to the smallest whole drive of its function, with the xp sizes) is stated and tied to the requirement, and the upsizing load is part of the margin estimate.
     - ``check-banned-list``, sign-off ``slack``
     - passes (eco-1, eco-2)
   * - E10
     - Clock gates have only ``statetable`` and ``clock_gating_integrated_cell``, and the ``DFFHQNV2X`` family uses ``ff_bank``, so a detector that looks for ``ff`` or ``latch`` misses 19 of the 42 SLVT sequential cells.
     - minor
     - A cell is sequential with any of ``ff``, ``ff_bank``, ``latch``, ``latch_bank``, ``statetable`` or ``clock_gating_integrated_cell``, and the total of 42 is checked.
     - ``check-banned-list``
     - passes (eco-1, eco-2)
   * - E11
     - A remapped SLVT gate becomes two SLVT cells and raises the share where the retire scan and the flush path already compete for it.
     - minor
     - Each replacement is synthesized in its master's Vt, and the share is measured on the ECO layout. The frozen layout has no SLVT cell.
     - ``check-eco-own`` (SLVT share)
     - passes (eco-1, eco-2, 0.0%)
   * - E12
     - Nothing showed that the scaling took effect, the remap was not checked against the frozen netlist, the stage wrote no LEF, Liberty, SPEF or SDC for the hand-off, and repair named corners but not modes.
     - moderate
     - ``check-eco-rc`` holds each layer to its factor. Sign-off proves the ECO netlist equal to the synthesized netlist, as it does the frozen one. The stage writes its SDC, and repair times the flow's constraints, which leave ``scan_en`` free so that both modes' paths are repaired. The hand-off target builds LEF, Liberty, SPEF and stand-alone SDCs from the ECO's database as from the frozen one, and its check holds the ECO's wire capacitance above the frozen one's.
     - ``check-eco-rc``, sign-off ``equiv``, ``slack`` (both modes), ``make handoff``
     - passes (eco-1, eco-2)
   * - E13
     - The ``[frozen]`` table keeps ports, pins, pin order, outline and clock tree, but not the macro placement that the requirement also freezes.
     - minor
     - No change: the configuration has no key for macros alone, and ``placement`` fails on every moved cell. The project's own check compares the macros with the frozen start.
     - ``check-macros-frozen``, ``check-macros-frozen-faults``
     - passes (eco-1, eco-2)
   * - E14
     - Only nets whose pins changed were rerouted, but a resized cell's pin shapes move and new cells land under other nets' wires in former fill sites.
     - minor
     - The wires of every net with a pin on a changed or moved instance are removed and routed again, and the router's violations and sign-off's DRC are counted.
     - ECO stage (router violations), sign-off ``routing`` and ``drc``
     - passes (eco-1, eco-2; DRC clean)
   * - G1
     - The section's hold plan ended without the cause of the ECO's gap (14 ps asked, +3.7 ps at sign-off), so the grade's margin had no basis.
     - serious
     - The cause was found (run eco-3): the ECO repaired on estimates of nets that already had routed wires, and stopped at zero. The grade repairs hold only before detailed routing with the margin of ``jfe`` (section Hold of the grade).
     - sign-off ``slack`` on ``jfe_1g``, hold at FF in both modes at least +10 ps
     - passes, +10.9 ps (1g-signoff-1)
   * - G2
     - The section scaled capacitance on M2 to M4, where the kit update raises it on M1 to M4.
     - serious
     - A text error: the scaling scripts raise M1 to M4 by 1.10. The section now says M1 to M4.
     - ``check-eco-rc`` on the grade's layout (capacitance per layer with and without the scaled rules)
     - passes (1g-signoff-1)
   * - G3
     - The planned update outcome change did not say where the forwarded word enters, so a move on back-to-back updates could be judged on a stale word.
     - serious
     - The change was not made: the grade's own timing met without it (section RTL of the grade), and the forwarding of the frozen RTL stands.
     - gcmove and stress runs on the grade
     - passes (1g-signoff-1)
   * - G4
     - The section had no IR drop plan, although currents rise with the clock on an unchanged grid.
     - serious
     - Section IR drop of the grade: about 1.7% expected from the 1.36% of ``jfe``, judged at 3% per rail with the macro powers scaled to 1.0 GHz.
     - sign-off ``ir`` on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G5
     - The proxy timing used release 1.0's layout, which still holds banned cells.
     - moderate
     - The grade's own synthesis, placement and routing on the updated kit replaced the proxy for every decision.
     - runs 1g-place-2 and 1g-route-1
     - met
   * - G6
     - The planned changes did not account for every failing endpoint of the proxy.
     - moderate
     - The grade's own timing has no failing endpoint, so no change was made.
     - sign-off ``slack`` on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G7
     - Paths left unchanged (``cpl_offset``, the gather stage) kept thin margins in the proxy, and the retire scan had no figure.
     - moderate
     - The grade's worst port input is ``cpl_id`` to ``cpl_near`` at +57.5 ps and its worst register path +89.9 ps; the changes that would follow are kept in the plan.
     - sign-off ``slack`` on ``jfe_1g``, run 1g-route-1
     - passes (1g-signoff-1)
   * - G8
     - Short port paths get hold buffers at FF, which eat into the 340 ps setup budget.
     - moderate
     - Port hold and setup are both judged at sign-off with the ports' minimum delays of 0 ps; the worst port hold at FF is 13.6 ps and the worst west input setup +62.4 ps.
     - sign-off ``slack`` and port budgets on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G9
     - Three hold buffers on the flush kind register could return onto the planned issue path.
     - moderate
     - The change was not made; the grade's own repair placed its buffers with the setup of every path in view.
     - sign-off ``slack`` on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G10
     - The reset gates of ``flush_tvalid`` and ``ack_valid`` had no stated fix.
     - moderate
     - No fix was needed: every register-to-output path of the grade has at least +120.2 ps.
     - sign-off ``slack`` on ``jfe_1g``, run 1g-route-1
     - passes (1g-signoff-1)
   * - G11
     - Skew at the port registers was not bounded, and port budgets count from the mean arrival.
     - moderate
     - The tree keeps the 30 ps bound of ``jfe``; sign-off bounds port register skew. The grade's integration figures give the mean arrivals.
     - sign-off ``clocks`` (port register skew 23.2 ps at SS)
     - passes (1g-signoff-1)
   * - G12
     - Reading the pins from the routed DEF of ``jfe`` at build time makes the grade depend on routing ``jfe``.
     - moderate
     - Kept: the grade's frozen table starts from the same DEF, and ``make signoff`` routes ``jfe`` first in any case. CI builds ``jfe`` only.
     - ``check-pins`` after floorplan and placement, sign-off ``frozen``
     - passes (1g-signoff-1)
   * - G13
     - The section did not state the slot and macro counts, which set the IR total and the floorplan.
     - moderate
     - Stated: eight slots and 13 macros as fixed at RTL freeze, 55.6 mW of macro power at 1.0 GHz.
     - sign-off ``macros`` and ``ir`` on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G14
     - The planned split of the journal sequence had a carry that no testbench run reaches.
     - moderate
     - The change was not made; the grade's journal is the frozen one.
     - no change to cover
     - not applicable
   * - G15
     - A flush read of a shadowed word could meet an update's pre-image save in the same cycle under the planned issue change.
     - moderate
     - The change was not made; the frozen logic and its cow runs stand.
     - cow run on the grade
     - passes (1g-signoff-1)
   * - G16
     - Cycle equivalence of the grade with ``jfe`` was claimed, not shown.
     - moderate
     - The grade's file list names the frozen RTL files unchanged, so the two are the same RTL.
     - sign-off ``design`` and ``bench`` on ``jfe_1g`` (the twelve runs)
     - passes (1g-signoff-1)
   * - G17
     - The section named SS setup and FF hold only, while the targets ask for SS, TT and FF in both modes.
     - moderate
     - Sign-off times setup and hold at SS, TT and FF in both modes, and the record lists each.
     - sign-off ``slack`` and ``corners`` on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G18
     - Reset ports appeared in two rows of the budget table with different constraints.
     - minor
     - The resets are bounded by one core period from the pin and carry no hold check; the input delay only keeps the edge's budget.
     - sign-off ``constrained`` and ``exceptions`` on ``jfe_1g``
     - passes (1g-signoff-1)
   * - G19
     - Register copies could be merged by synthesis unseen, and the section gave no utilization for the fixed outline.
     - minor
     - No copies were made. The record gives cells and area against ``jfe`` and the outline check holds die and core equal to those of ``jfe``.
     - ``check-outline`` on the grade
     - passes (1g-signoff-1)
   * - F1
     - The fabric completes a journal page or checkpoint at its descriptor beat and ``rst_core_n`` falls at payload beat 20. Retired at the completion, the write is reported on ``ret_valid`` about three cycles later, the reset cuts the packet and the fabric discards it, so the controller holds a retired page that never reached flash.
     - serious
     - A write is done at the later of its completion and the acceptance of its CRC beat. Retire, the dirty list's release and the close follow from done, and the six-cycle bound counts from the later event. A cut packet is never retired. The qualification is a registered term per retire window slot, off the one-cycle scan.
     - early completion case with a core reset inside the packet, on the patched RTL and on both netlists of ``jfe_eco2`` and ``jfe_1g``; message model
     - passes (eco2-1, 1g-signoff-2); message model passes on the new rule and fails on the old
   * - F2
     - A plan that released every resource only after the last beat would move the releases of buffers and slots, which happen at read-out (``evict_done``, ``page_done``, ``readout_done``), one cycle after the last read, while the last beats may still wait in the output queue with ``flush_tready`` low. Fill, journal and every slot would change.
     - moderate
     - Buffers and slots stay released at read-out, where their data is already in the output queue. The change is confined to completion and retire (Early completion, Resources of a packet).
     - fill, journal and cow runs, unchanged, on the patched RTL
     - passes (eco2-1, 1g-signoff-2)
   * - F3
     - The reference model cleared the checkpoint's completion state at the CRC beat, so a correct RTL would fail the new case with a checkpoint sent before the previous one completed. After an early error completion the model also expected the failed bit clear.
     - moderate
     - The testbench patch corrects the reference model for early completions, with the Interface change, before the RTL patch.
     - the new case passing on the patched RTL
     - passes (eco2-1, 1g-signoff-2)
   * - F4
     - A checkpoint of a short dirty list comes out right on the released RTL, because the close takes about eight cycles to reach its freeze and the list reads run about six words ahead of the port. The planned case would pass on the faulty RTL.
     - minor
     - The case uses a dirty list filled to 248 entries, other segments dirty in the next epoch and a close queued behind the checkpoint.
     - the new case seen to fail on the released RTL, a fault of the configuration of ``jfe_eco2``
     - the fault is caught: the checkpoint run fails on the released RTL with "write 00 retired before its CRC beat was accepted" (eco2-1)
   * - F5
     - The grade took the patched RTL but kept the locked testbench, whose completions follow the last beat, so the correction would never be simulated on the grade's RTL or netlists.
     - moderate
     - ``design_1g.json`` names the patched testbench as well as the patched RTL.
     - bench and gate-level runs of ``jfe_1g``
     - passes (1g-signoff-2)
   * - F6
     - Reusing the kit ECO's repair round repairs the whole design with a 14 ps hold margin. With ``jfe_eco`` at +3.7 ps at FF, cells far from the patch are resized and moved, and the ``[frozen]`` placement keep fails. Without repair, the new cone is left on estimates that run eco-3 found up to 15 ps optimistic for hold.
     - moderate
     - Timing repair only at the patch's endpoints, with added buffers, on routed wires extracted with the scaled rules.
     - ``[frozen]`` placement and clock-tree keeps and hold at FF in sign-off of ``jfe_eco2``
     - passes (eco2-1): 0 cells moved, hold at FF +3.7 ps overall as ``jfe_eco``, +13.8 ps at the patch
   * - F7
     - An erratum that named only ``jfe`` and ``jfe_eco`` would leave out ``jfe_1g`` of release 1.1, which has the fault too, and one Interface would then allow early completions that the still signed-off ``jfe`` and ``jfe_eco`` do not handle.
     - minor
     - The erratum names ``jfe``, ``jfe_eco`` and release 1.1 of ``jfe_1g``, and the Interface states that these need each completion after the packet's last beat.
     - README errata and Interface, Completion port
     - resolved
   * - F8
     - A new flop on the nearest leaf may land behind a clock gate of the flush engine or on the ``clk_reg`` tree, clocked only with that enable or in the wrong domain, and its chain may need another lockup latch.
     - minor
     - New flops go on an ungated ``clk_core`` leaf and into a ``clk_core`` stretch of a chain.
     - equivalence, scan shift through every chain, the clock-tree keep with its listed exceptions
     - passes (eco2-1)
   * - C1
     - A core reset cuts packet A (id 5) before its CRC beat, and the fabric completes id 5 after the reset. The completion could set a done bit and move an epoch count for an entry that is not allocated, and a later packet that takes id 5 would retire without its own completion.
     - serious
     - No change: a core reset disarms completions until ``COMMAND.ARM``, which software issues once the fabric holds no write from before the reset, so the stale completion is dropped. The section now says so.
     - resets run (completions before ``COMMAND.ARM``); early case, stale completion in the first cycle after the reset
     - passes (eco2-1, 1g-signoff-2)
   * - C2
     - The CRC beat of packet A is accepted in cycle T and checkpoint C is allocated in T or T+1. If the flag that records an unsent packet ahead of C were judged at the port, C would take A's beat as its own and report an early completion at once, which is the original fault.
     - moderate
     - The flag and the held completion are judged from the registered CRC beat in the same cycle, so a checkpoint allocated in T or T+1 counts A's beat as A's.
     - early case (checkpoints behind pages with ``flush_tready`` toggling); reading of the RTL for the two exact cycles, which the ports cannot steer
     - passes (eco2-1, 1g-signoff-2); the exact cycles rest on reading the RTL
   * - C3
     - A checkpoint's CRC beat and its completion arrive in the same cycle T. If the held state were set from the registered beat and checked one cycle after the completion, the completion would be held as early and wait for a beat that has passed.
     - moderate
     - The section gives the cycle of ``ret_valid`` and of the checkpoint's done for a completion in T+1, T, T-1 and earlier. A completion in T or later gives the cycles of release 1.1.
     - early case, completions in the cycle of the CRC beat and the cycle before
     - passes (eco2-1, 1g-signoff-2)
   * - C4
     - A new flop on an existing clock leaf reroutes that leaf, so every existing sink on it gets a slightly later clock, and a path near the +3.7 ps hold of ``jfe_eco`` could fall below it with no repair allowed there.
     - moderate
     - The sinks of a touched leaf net count as changed endpoints, repaired to the same bars. Leaves with hold margin are chosen.
     - hold at FF in sign-off of ``jfe_eco2``; the ECO record lists the leaves
     - passes (eco2-1): the leaves' sinks moved by +0.2 to +2.6 ps at FF
   * - C5
     - Stitching a new flop between chain neighbours X and Y reroutes the scan input of Y and the output net of X, which is also X's functional output, and neither is a patch endpoint.
     - moderate
     - Those endpoints count as changed, for repair and for the +10 ps hold bar.
     - hold at FF in sign-off of ``jfe_eco2``; scan shift check
     - passes (eco2-1)
   * - C6
     - Every free site of a routed database holds a fill cell, so with every existing cell locked there is nowhere to place new cells, and removing fill changes the placement that ``[frozen]`` keeps.
     - moderate
     - Fill is removed where new cells go and put back after routing. The ``[frozen]`` table lists removed logic cells and added flops, and how its placement keep treats fill is shown by the sign-off run.
     - ``[frozen]`` placement keep on ``jfe_eco2``
     - passes (eco2-1): fill is not counted, and no start cell moved
   * - C7
     - The window terms were computed from the next value of the sent count, which subtracts the retire scan's result and compares it in the same cycle, a new path behind the one-cycle scan that the budget did not count.
     - moderate
     - The terms for each retire count are compared ahead of the scan and only selected by it, as the window is. The setup budget quotes the slack of ``jfe_eco``.
     - setup at SS in sign-off of ``jfe_eco2`` and ``jfe_1g``
     - passes (eco2-1: +183.6 ps; 1g-signoff-2: +50.3 ps)
   * - C8
     - "At its descriptor beat" was not a cycle that the rule allowed, and the case list missed completions in and just before the cycle of the CRC beat, a CRC beat held by ``flush_tready``, and a completion in the first cycle after a core reset.
     - moderate
     - The earliest completion is the cycle after the descriptor beat is accepted, and the case covers each of these.
     - early case
     - passes (eco2-1, 1g-signoff-2)
   * - C9
     - The section said the descriptor beat of a cut packet tells the fabric to drop it, but that beat goes out before the reset.
     - minor
     - Corrected: the fabric drops a packet whose CRC beat never came, which it sees when the next descriptor beat arrives before ``flush_tlast``.
     - Interface, Flush port
     - resolved
   * - C10
     - The bound of two unsent entries rested on the queue holding one packet's CRC beat and the next descriptor, which is not the full story for an empty checkpoint.
     - minor
     - Stated as three beats of storage, allocation at the descriptor's push, and at least two beats to every packet.
     - reading of the RTL; bench runs with empty and full checkpoints
     - resolved
   * - D1
     - At six slots the cow run's release held behind the last, shadow-read word names slot 6 (``free_slot == 5 ? 6 : 5``) and reads a slot of the reference model that does not exist. The early-completion case names slots 0 to 7, and slot 6 in its full-list step. Two of the twelve runs fail, so the derivative cannot pass its bench.
     - serious
     - The derivative has its own testbench patch in ``eco/``, applied after the correction's. It takes slot numbers modulo SLOTS and picks the cow run's frozen slot from the held slots other than the free one. It only adds or generalises checks, and ``jfe_eco2`` and ``jfe_1g`` keep the correction's patch alone.
     - the twelve runs of the derivative's bench on its RTL and netlists; the patched bench at eight slots (``check-slots6-bench-eight``)
     - resolved: all twelve runs pass on the six-slot RTL and its netlists (bench and gatesim of run slots6-3), and the patched bench gives the same output as the correction's at eight slots
   * - D2
     - The synthesis rule passed its own SLOTS (default 8) to the synthesis script, so a generated package with ``SLOTS_DEFAULT = 6`` changed simulation and sign-off's design view but not the netlist. The first synthesis would give thirteen macros, an outline near the 39,700 um² of ``jfe``, over the 34,000 um² ceiling, and an equivalence failure against the six-slot RTL. The floorplan script accepts four to eight segment macros, so nothing stops the flow earlier.
     - serious
     - Synthesis takes SLOTS from the copied package, so one value feeds simulation, the design view and synthesis. The derivative's flow stops unless its netlist holds exactly eight ``fakeram_256x128``.
     - equivalence of the derivative's netlists with the six-slot RTL; the macro-count stop seen to fail on the eight-slot netlist of ``jfe`` (``check-macro-count-faults``)
     - resolved: the six-slot netlist holds eight ``fakeram_256x128`` and is proved equal to the six-slot RTL (equiv and rtl of run slots6-3), and the count fails on the ten of ``jfe``
   * - D3
     - Neither pin script keeps the pin order of ``jfe`` on a smaller die. One lets the placer order the pins by the six-slot placement, and the other copies the coordinates of ``jfe``, which put the east pins at x = 250.919 um and the north pins at y = 158.324 um, outside a die of about 227 x 143 um.
     - moderate
     - The derivative's pin step reads the routed DEF of ``jfe``, keeps each edge's order and scales the offsets onto its own tracks by the ratio of the edge lengths. A check compares the order on every edge with that DEF.
     - pin-order check on the derivative's routed DEF, seen to fail on a swapped pair (``check-pin-order-faults``)
     - resolved: the order holds on the floorplan, placed and routed DEFs of run slots6-3, and the swapped pair fails
   * - D4
     - At six slots the boundary of the header check (``header_slot < SLOTS``) is slot 6, but the bench sends a header for slot 7 alone. A mutant ``header_slot <= SLOTS`` lets a slot-6 packet through, its beats are discarded and ``FILL_DROPS`` does not move, against Interface's fill port section, and every run passes.
     - moderate
     - The derivative's testbench patch sends headers for slots 6 and 7 and expects ``FILL_DROPS`` to rise by two.
     - fill run of the derivative's bench, and that mutant seen to fail it (``check-slots6-fill-mutant``)
     - resolved: the fill run fails on the mutant with ``FILL_DROPS`` unchanged after the header naming slot 6, and passes on the RTL
   * - D5
     - The plan gave the macros as six 256x128, two 256x32 and one 64x64, nine macros of 9,363 um², beside a total of 12,172 um², and chains of about 440 flops from the 7,107 registers of an early six-slot trial.
     - minor
     - Eight 256x128 (six slots and two journal buffers), two 256x32 and one 64x64, eleven macros. About 7,400 flops at six slots, about 465 a chain.
     - the specification's outline table (Derivative jfe_slots6, Outline); scan shift through every chain
     - resolved: the outline table holds eleven macros of 12,172.2 um², and scan shift passes through 16 chains of 459 to 460 flops (7,356 registers)
   * - P1
     - The spare mix named a MUX2 and a delay cell. The kit has no MUX2, and its only delay cells (HB1xp67 to HB4xp67) are banned by the kit update, as are ``INVx1`` and ``BUFx2``, which the flow's don't-use list also bars. The spare step either finds no master or puts banned cells into the base, and the banned-cell check then fails on both databases.
     - serious
     - The mix holds only masters that the updated kit allows and the flow may use: ``INVx3``, the hold round's ``BUFx3``, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, AO22 in place of a mux, and XOR2, all LVT. The insertion step checks each master against the banned and don't-use lists and stops on any that fails.
     - the insertion step seen to fail on a banned, a don't-use and an SLVT master (``check-spares-faults``); the banned-cell check and sign-off on the base and on the ECO
     - insertion step resolved: it refuses ``INVx1`` as banned, ``NAND2xp5`` as don't-use and ``INVx3_ASAP7_75t_SL`` as not LVT, and ``check-spares`` counts the 396 cells of the mix on the routed base. Base: no banned cell and SIGNOFF PASS (run slots6-4). ECO: no banned cell and SIGNOFF PASS (run meco-1)
   * - P2
     - The plan had one spare flop per island with its clock tied. The project's insertion check takes every clock pin as a sink and fails on one without an arrival, and the placement checks stop the flow on an unclocked register. Using such a flop would add a sink to the clock tree, which the ECO's clock-tree keep forbids, on clock wiring that runs on M5 to M7.
     - serious
     - No spare flip-flops, since the change needs none. The insertion step refuses a flip-flop, latch or clock gate.
     - the insertion step seen to fail on a flip-flop master (``check-spares-faults``); the insertion check on the base and on the ECO; the ``[frozen]`` clock-tree keep of the ECO
     - The insertion step refuses ``DFFHQNx1`` as sequential. Base: the insertion check passes and no spare is a flop (run slots6-4). ECO: the insertion check passes and sign-off's frozen clock-tree keep holds (run meco-1)
   * - P3
     - The decode taps existing nets (``reg_addr`` bits, the read strobe, the D nets of ``reg_rdata[1]`` and ``[2]``). A net that gains a pin loses its whole wire, and the base router favours M6 and M7 (in run eco-1 one net ran 107 of its 221 um on M6 and 65 um on M7). Routing the new wires on M1 to M5 does not keep every layer from V5 up, and a ``[frozen]`` hold on M6 and M7 would fail.
     - serious
     - Where an equal choice exists, the patch taps nets whose base wiring lies on M5 and below, and routes on M1 to M5, with the aim that no layer from V5 up changes. ``[frozen]`` holds M8, M9, V7, V8 and every further layer that the ECO leaves unchanged, and the run record lists the changed masks and why.
     - the ``[frozen]`` layers in the ECO's sign-off; the record's list of changed masks
     - resolved: M2, V1, V2, M3, V3, M4, V4 and M5 changed, nothing from V5 up, and sign-off holds V5 to M9
   * - P4
     - The derivative's bench at eight slots must give the correction bench's output line for line. With ``CAPABILITY`` in the bench, an eight-slot RTL without the register reads zero at 0x003C, and one with it fails the correction bench's check of unmapped addresses at 0x003C.
     - moderate
     - The ``CAPABILITY`` bench runs at eight slots on a copy of the corrected RTL with the ``CAPABILITY`` RTL patch, and every run other than regs must match the correction's bench line for line.
     - ``check-meco-bench-eight``, seen to fail on a bench that adds a read at the start of every run and on the RTL without the patch (``check-meco-bench-eight-faults``)
     - resolved: the 11 runs other than regs give the same lines as the correction's bench at eight slots, all twelve pass on both, and both fault cases fail
   * - P5
     - The derivative's source rule writes the package again from the correction's copy after its patches, so an RTL patch added there loses ``REG_CAPABILITY`` and ``jfe_regs`` fails to elaborate. Added there, it would also put the register into the base, which must stay without it.
     - moderate
     - The ECO has its own source set and file list (``make meco-sources``, ``design_slots6_meco.json``), copied from the derivative's generated sources after the package is generated, with its RTL and bench patches applied. The field reads ``jfe_pkg::SLOTS_DEFAULT``.
     - equivalence of the base with the six-slot RTL and of the ECO with the patched RTL
     - Base: sign-off's equivalence and RTL checks pass (run slots6-4). ECO: the patch proved equal to the synthesis of the patched RTL, and sign-off's equivalence and RTL checks pass (run meco-1)
   * - P6
     - Sign-off's count of changed cells takes added, removed and resized cells, so it reads 0 for an ECO made of rewired spares.
     - minor
     - The ECO writes its own list of the spares rewired and the nets changed, and the run record reports it beside sign-off's figures.
     - the ECO's own list in run meco-1
     - resolved: 2 spares rewired, 10 nets changed
   * - K1
     - The plan left threshold-layer slivers to the first trial's DRC. In the kit's layouts an LVT cell carries the LVT implant over its outline and an RVT cell carries none, and fill, taps and decaps are LVT. The deck checks the threshold layers for overlap alone. An LVT ``FILLERxp5`` between two RVT cells leaves an island 0.054 um wide, a lone RVT cell leaves a hole, and DRC stays clean whatever the swaps do.
     - serious
     - Every run of one flavour in a row is at least two sites wide (0.108 um, the minimum width of the select layers). Fill, taps and decaps take the flavour of a logic cell that they abut. A project check on the final DEF reports the narrowest run of each flavour and fails below two sites, and the Integration notes say that no deck of the kit checks these runs.
     - the threshold-run check on ``jfe_lp`` (``make check-vt-runs``), seen to fail on an LVT ``FILLERxp5`` between two RVT cells (``make check-vt-runs-faults``)
     - resolved (run lp-1)
   * - K2
     - The plan lifted every end to +10 ps at FF by swaps alone. An RVT capture flop needs 1 to 3 ps more hold time at FF than its LVT twin, so a scan link at about +11.6 ps falls to about +9 ps when its capture flop is swapped. The worst end (``wd_in[114]`` of journal buffer 1, +3.7 ps) reaches the bar only with its launching flop swapped, and an undo for setup lowers hold while the plan never took the hold step again.
     - moderate
     - Ends below +10 ps at FF are taken first, through their launching flops and early-path gates, and again after every undo pass. A flop counts as launch and capture, and the capture flops of ends within 3 ps of the bar stay LVT. An end that swaps cannot lift stays listed with its figure.
     - hold at FF in both modes in sign-off of ``jfe_lp``, and the project's hold-end check (every end at least +10 ps at FF in both modes)
     - resolved (run lp-1)
   * - K3
     - The worst setup of ``shift`` (+1,041 ps) is a crossing between the clocks, bounded at 1,250 ps in both modes. A bar of +50 ps judged in ``func`` alone swaps its flops, whose slower clock-to-output and setup time cost about 30 ps, and the plan's rule of no loss against ``jfe_eco2`` in ``shift`` then fails.
     - moderate
     - Setup at SS at least +50 ps in both modes. Each swap is judged in ``func`` as it is made, the whole design is then timed in each mode and corner, one a session, and a swap on a path below the bar is undone.
     - setup at SS in both modes in sign-off of ``jfe_lp``
     - resolved (run lp-1)
   * - K4
     - Sign-off's frozen check counts only instances with signal pins. A stage that removes fill and places it again, as the rounds of the functional ECO do, or that drops a decap, passes with no change counted, against the plan's rule that no cell is added, removed or moved.
     - minor
     - A project check compares every component of the final DEF of ``jfe_eco2``, fill, taps and decaps included, with ``jfe_lp`` by name, place and orientation, and requires its master to be equal or its RVT twin.
     - the component comparison on ``jfe_lp`` (``make check-lp-components``), seen to fail on a moved fill cell, a removed decap and a logic cell changed in drive (``make check-lp-components-faults``)
     - resolved (run lp-1)
   * - K5
     - RVT flops load the clock less (0.448 against 0.462 fF on the clock pin of ``SDFHx1`` at SS), so a leaf with swapped flops arrives a few tenths of a ps earlier. A target of insertion delay and skew equal to those of ``jfe_eco2`` fails on a change that means nothing.
     - minor
     - Insertion delay, clock skew and port register skew within 1 ps of those of ``jfe_eco2``, and insertion within the cap of 350 ps.
     - the project's clock check on ``jfe_lp`` (insertion delay, clock skew and port register skew against ``jfe_eco2``)
     - resolved (run lp-1)

   * - V1
     - The held and in-flight event flags are cleared only while both resets are asserted at a ``clk_core`` edge. A power-up that releases ``rst_reg_n`` before ``rst_core_n`` falls, or before ``clk_core`` starts, never clears them, and a four-state run then reads IRQ_STATUS unknown and ``reg_irq`` unknown after the release (from a random start, a bit set that no event set).
     - moderate
     - No RTL mend was found: the core runs unreset in between, so any flag kept across a core reset takes its power-up state. The Interface and the Integration notes now require the two resets to overlap at power-up for three ``clk_core`` cycles with ``clk_core`` running.
     - the four-state check (``make check-xprop``), which starts with both resets overlapping
     - documented, not tested in the other order
   * - V2
     - A dropped completion sampled at the edge just before the core's reset asserts left IRQ_STATUS clear: its event pulse and the reset rise together, the reset cleared the pending flag before it was set, and the held flags copied it still clear.
     - minor
     - The held flags also take the event pulses in the reset's first cycle.
     - resets (event trials at distance 0, seen to fail on the first patch)
     - passes (resets, run eco3-1)
   * - V3
     - A snapshot that a core reset withdraws can still be taken by the register side up to about 33 ns later, and its flags are sent again after the reset. In 28 of 90 trials a master that cleared the bit at once saw it set a second time for one event.
     - minor
     - No mend: the core cannot know whether the withdrawn snapshot was taken. The Interface and the Integration notes state the second set within about 100 ns of the reset.
     - none in the testbench
     - documented

The status column gives the result of the twelve testbench runs as the sign-off bench check ran them on the frozen RTL, where all twelve pass, of the shadow check, which reaches inside the design and so runs outside the sign-off bench, of the two Murphi models (``make model``, every model and every planted fault), and of the layout checks on the signoff-5 layout. For rows E1 to E14 it gives the result of the ECO stage, of sign-off's logic, timing, layout and decks checks on ``jfe_eco`` and of the project's own ECO checks, in runs eco-1 and eco-2. For rows G1 to G19 it gives the result of sign-off and the project's own checks on ``jfe_1g``. For rows F1 to F8 and C1 to C10 it gives the result of sign-off and the project's own checks on ``jfe_eco2`` (run eco2-1) and on the rebuilt ``jfe_1g`` (run 1g-signoff-2). For rows D1 to D5 it gives the result of sign-off and the project's own checks on ``jfe_slots6`` (run slots6-3). For rows P1 to P6 it gives the result of the project's own checks on the ECO's sources and on the spares, of sign-off and the project's own checks on the rebuilt base ``jfe_slots6`` (run slots6-4), and of the ECO stage, its sign-off and its own checks on ``jfe_slots6_meco`` (run meco-1). For rows K1 to K5 it names the run of the leakage recovery stage, its sign-off and the project's own checks on ``jfe_lp`` that covers them (run lp-1). For rows L6, L7 and V1 to V3 it gives the result of the bench and sign-off of ``jfe_eco3`` (run eco3-1), whose configuration's fault case shows the trials failing on the RTL of ``jfe_eco2``.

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

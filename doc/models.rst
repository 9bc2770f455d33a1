Models
======

The ordering rules of the block and the copy-on-write of the update pipeline are model-checked in Murphi. ``model/jfe_messages.m`` models the messages between the epoch logic, the flush, the scoreboard and the flash fabric. ``model/jfe_pipeline.m`` models the update pipeline cycle by cycle, with the slots, the fill, the epoch close and the flush reads that share the slots' macros. Both follow Design specification and Interface. ``make model`` runs them with rumur, whose C output is compiled with ``-O2 -mcx16`` and run with four threads. It runs outside CI. A run that reports an error, does not finish within five minutes, or leaves a ``cover`` statement unreached fails. ``make model`` also runs the message model with the completion rule of release 1.1, and there the target fails unless the verifier stops on the expected error with its trace. Fields that carry no information in a state (an empty pipeline stage, the link of an unlinked slot, the image of a slot that is not frozen) are undefined, so that such states are counted once.

Message model
-------------

The model has two slots, a scoreboard of three entries and a flash fabric that completes writes in any order, each with or without an error. Write ids are an entry and a wrap phase bit, as in Interface, so ids run from 0 to 5. Epochs are kept by age, the open epoch and the last closed one, which is all the specification lets coexist. An update is one atomic step that makes its slot dirty, appends the slot to the dirty list at its first update in the epoch, and adds a record to the open journal page. A fill goes through its wait, its eviction and its load as steps of their own, so that closes and pages can come between them.

The flush port carries one packet at a time. A packet takes its write id at its descriptor beat, and the fabric may complete the write in any step after that. A checkpoint of a list with at least one entry then reads the closed epoch's dirty list until its payload has been read out. Every packet ends when its last beat, the CRC beat, is accepted, and a core reset may cut it before that. A completion is taken when it arrives: the epoch's count of outstanding writes and its error move at once. The constant ``DONE_RULE`` selects when the write is done:

* 1: once both its completion has arrived and its last beat has been accepted, the rule of release 1.2 (Interface, Completion port),
* 0: at its completion alone, as released in 1.1.

Retire and the end of the checkpoint's outstanding state follow from done, and so does the close that waits for that checkpoint. The failed mark of an early checkpoint completion with an error is held until the last beat, as the error of a late one would be.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - model
     - design
   * - slots
     - 2
     - SLOTS (4 to 8)
   * - scoreboard entries, ids
     - 3, ids 0 to 5
     - 64, ids 0 to 127
   * - writes retired a cycle
     - 2
     - 4
   * - dirty list places, close limit
     - 3, 2
     - 256, 248
   * - journal buffers
     - 2, a page closes after any record
     - 2, 510 records a page
   * - core resets
     - 1, at any point
     - any
   * - packets between descriptor and last beat
     - 1
     - 2 (a CRC beat and the next descriptor in the output queue)
   * - packet beats
     - descriptor, read-out of a checkpoint's list, last beat
     - descriptor, 128 payload beats (a checkpoint ceil(N/2)), CRC beat

The model checks:

* ownership: an id is given only to a free entry, a completion matches only the write that holds its id, and a fill never overwrites a frozen slot,
* order: retire in id order, a checkpoint only after every page of its epoch has been sent and completed and after the previous checkpoint has completed, and no journal page, eviction or write of an older epoch left at a close,
* data: the failed mark of each checkpoint against a reference that records every error, carried on until a core reset, and the dirty list never past its places,
* after a core reset, no completion of an old write matches a new one, with ``COMMAND.ARM`` issued only once the fabric holds no old write,
* the early completion: a checkpoint never reads its payload from a dirty list that a later close has handed to the open epoch, and a core reset never cuts the packet of a write that has already been retired,
* progress: from every state, a state can be reached in which every write has retired, every page has been sent, no packet is on the port and no checkpoint is pending or outstanding. Rumur also fails on a state with no rule enabled.

``make model`` runs the message model in three configurations. The two runs of the released rule use one thread, so that the breadth-first search returns the shortest trace, and the same one on every run. Without a core reset the dirty list is the only fault left, and with one the cut comes first because its trace is shorter.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - configuration
     - expected result
   * - ``jfe_messages``
     - ``DONE_RULE`` 1, one core reset
     - no error, no deadlock
   * - ``jfe_messages_released``
     - ``DONE_RULE`` 0, no core reset
     - checkpoint payload read from a reused dirty list
   * - ``jfe_messages_released_cut``
     - ``DONE_RULE`` 0, one core reset
     - retired write cut by a core reset

Pipeline model
--------------

The model has two slots of two words each. Slot 0 starts with a segment and slot 1 starts free, so slot 1 is the one shadow when slot 0 is frozen. A word holds one map entry with two values. A host update writes its value, and a move expects a value and writes the other one, so every outcome of the old-address compare is reached. Every rising edge of ``clk_core`` is one rule, and each decision reads the state from before the edge, as a flop does. The inputs at an edge are chosen freely: an update offered at the first edge of a window, an epoch close command, the first beat of a fill naming either slot, and ``flush_tready`` for the window.

The model keeps every table of the pipeline: the five stages from the input register to the write register, the write register used for forwarding, each slot's valid, busy, dirty, frozen, shadow link and bitmap, the macro contents, the fill receiver's state, the page being read and the frozen queue's head. It has the stalls and bypasses of Design specification and no others:

* acceptance at the first edge of a window, with ``upd_ready`` registered at the second edge of the window before,
* the read at A+2, the capture at A+3, the merge at A+4 with forwarding from the write register, and the write, the pre-image save, the bitmap bit and the dirty-list entry at A+5,
* the shadow taken at the lookup of the first update to a frozen slot after the close, whatever the outcome, and the wait at the lookup when no slot is free, with that slot's page moved to the head of the queue,
* the pause of one window after an update to a frozen slot whose page is being read out,
* the close: it starts once no slot is frozen, pauses acceptance, waits for the pipeline to drain and freezes every dirty slot that has no eviction pending,
* the pause at the dirty-list limit,
* the fill: busy two cycles after the first beat, the shadow reserve at the header and again at the take, the wait for the slot's updates, for its frozen page and for its shadow role, the eviction, and the two words written on the two edges of one window,
* the flush reads, one word an edge, last in each macro's port order, reading a frozen page from the shadow where the bitmap bit is set and from the slot elsewhere.

A reference map is updated at each lookup in acceptance order and the model checks:

* ownership: at most one write to a macro an edge, no read and write of one macro in one edge, a pre-image saved only into the frozen slot's own shadow, a shadow serving exactly one frozen slot, no fill write into a frozen or shadow slot, and no slot frozen while it keeps a shadow,
* data: the outcome and the written word of each update against the reference, each slot against the reference when no update to it is in flight, each word of a frozen page against the slot's image at the close, and each word of an eviction page against the reference,
* order: every accepted update is acknowledged once and in order (the count of accepted updates always equals the updates in the pipeline), and an update is answered miss only if a fill marked its slot before the lookup,
* the shadow rule: an update waits for a shadow only if the close left more dirty slots than free slots or than ``SHADOW_RESERVE``,
* the dirty list: after the limit is reached, entries come only from updates accepted before the pause took effect, at most three,
* progress: a flush read never loses its port on more than two edges in a row, and from every state a state can be reached with the pipeline empty, the fill idle, no page being read, no frozen or linked slot and no close pending.

The full run would take too long, so ``make model`` runs the pipeline in three configurations.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - configuration
   * - ``jfe_pipeline``
     - first fill beat on the second edge of a window, where the busy marking meets a lookup, ``SHADOW_RESERVE`` 0 or 1
   * - ``jfe_pipeline_first``
     - first fill beat on the first edge of a window, ``SHADOW_RESERVE`` 0
   * - ``jfe_pipeline_progress``
     - one value a word, first fill beat on either edge, ``SHADOW_RESERVE`` 0 or 1, with the progress property

Results
-------

From ``make model`` on this machine, 23 December 2026, rumur 2025.02.02 with four threads (one for the released rule), while other jobs were running on the machine. The whole target took 6 min 23 s with compilation.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``jfe_messages``
     - 5,954,256
     - 40,344,290
     - 115 s
     - no error
   * - ``jfe_messages_released``
     - 42,236
     - 161,400
     - 0.6 s
     - dirty list error after 15 steps
   * - ``jfe_messages_released_cut``
     - 721
     - 1,965
     - 0.01 s
     - cut error after 7 steps
   * - ``jfe_pipeline``
     - 6,439,383
     - 28,457,951
     - 103 s
     - no error
   * - ``jfe_pipeline_first``
     - 6,345,131
     - 30,267,183
     - 105 s
     - no error
   * - ``jfe_pipeline_progress``
     - 314,793
     - 1,314,464
     - 33 s
     - no error

Each run with no error reached every ``cover`` statement. Before the early completion the message model had 2,589,168 states and took 49 s.

``make -C model mutants`` checks that each model fails on a bad input. Each mutant below changes one rule of the design in a copy of the model, and each was caught in that run.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - change
     - caught by
   * - messages 1
     - updates go on after the dirty list reaches its close limit
     - dirty list overflow
   * - messages 2
     - a close starts before the previous checkpoint has completed
     - checkpoint before the previous checkpoint completed
   * - messages 3
     - ``COMMAND.ARM`` while the fabric still holds writes from before the reset
     - completion from before the reset matched a new write
   * - messages 4
     - a slot whose eviction is pending is frozen at a close
     - fill overwrote a frozen slot
   * - messages 5
     - an eviction leaves its slot dirty
     - fill overwrote a frozen slot
   * - messages 6
     - the eviction page is held back while a checkpoint waits
     - deadlock
   * - messages 7
     - a checkpoint waits for its pages to be sent but not completed
     - checkpoint before every write of its epoch completed
   * - messages 8
     - the failed mark is not carried to later checkpoints
     - checkpoint failed mark wrong
   * - messages 9
     - retire passes an entry that is not done
     - fabric writes are outstanding
   * - messages 10
     - a frozen page is sent only while no fill is in progress
     - deadlock
   * - messages 11
     - a journal, eviction or frozen page is done at its completion, before its last beat
     - retired write cut by a core reset
   * - messages 12
     - a checkpoint is done at its completion, before its last beat
     - retired write cut by a core reset
   * - pipeline 1
     - no forwarding
     - acknowledge status differs from the reference
   * - pipeline 2
     - the shadow is released while an update to the frozen slot is in flight
     - pre-image save without a shadow
   * - pipeline 3
     - a slot marked busy by a fill can be taken as a shadow
     - fill wrote a shadow or frozen slot
   * - pipeline 4
     - every write to a frozen slot saves its pre-image, whatever the bitmap
     - frozen page differs from the image at the close
   * - pipeline 5
     - no pause after an update to a slot whose page is being read out
     - flush read starved
   * - pipeline 6
     - the eviction page leaves its slot dirty
     - fill wrote a shadow or frozen slot
   * - pipeline 7
     - the fill decides in the cycle of a freeze
     - fill wrote a shadow or frozen slot
   * - pipeline 8
     - the fill does not wait for its slot's updates
     - fill write on a busy macro
   * - pipeline 9
     - an update waiting for a shadow looks its slot up again
     - update answered miss without a fill near its acceptance
   * - pipeline 10
     - ``upd_ready`` ignores an update held in the input register
     - every accepted update is in the pipeline
   * - pipeline 11
     - a slot whose eviction is pending is frozen at a close
     - fill wrote a shadow or frozen slot
   * - pipeline 12
     - a fill does not wait while its slot serves as a shadow
     - fill wrote a shadow or frozen slot

Decisions
---------

The models follow the specification where it is explicit. The writer had to decide the points below, and each is now written into Design specification or Interface.

* Write id bit 6 is taken as the scoreboard's wrap phase, as Interface gives it, and not as a generation bit toggled at each core reset. Completions from before a reset are then kept out only by the arming rule, so ``COMMAND.ARM`` must not be issued while the fabric holds such writes (messages mutant 3 shows the failure).
* A close waits for the previous checkpoint's completion before it pauses acceptance, except that a close started by a full dirty list pauses acceptance from its trigger (messages mutants 1 and 2).
* An update that waits for a shadow keeps the slot of its first lookup, and is looked up again in every window of its wait. A fill that marks the slot busy during the wait then waits for the update. Pipeline mutant 9 shows the other reading, in which an update accepted long before the fill is answered miss.
* A slot marked busy by a fill is not free for a shadow, though it still counts as free for the shadow reserve. Pipeline mutant 3 shows a fill writing over saved pre-images otherwise.
* The fill takes no decision in the cycle of a freeze. Pipeline mutant 7 shows a slot that is chosen for overwrite and frozen in the same cycle.
* A release and a freeze of the same slot can fall on one edge, when a close starts just as the last update to a read-out frozen slot lands. The release clears the bitmap and the shadow link first, and the freeze then finds the slot clean of both.
* The dirty-list limit leaves room for the updates in flight. Because ``upd_ready`` is registered a window ahead, the update accepted in the window after the limit is also in flight. The model counts the room from the updates in flight when the limit is reached, at most three, within the eight that 248 of 256 leaves.

Findings
--------

The first pipeline run that checked the plan's shadow rule failed. With ``SHADOW_RESERVE`` 0, slot 0 dirty and slot 1 free, a close froze slot 0 while a fill header named slot 1. The fill marked slot 1 busy, and the next update to slot 0 found no free slot and waited for slot 0's page, although the close had left as many free slots as dirty ones. The reserve keeps only ``SHADOW_RESERVE`` slots from fills, so the rule now reads: with no more dirty slots at a close than free slots and than ``SHADOW_RESERVE``, no update waits. The model checks the corrected rule.

The first run with the freeze and the release on one edge failed the model's own check that a slot freezes with its bitmap clear. It was a fault of the check, which read the bitmap from before the edge. It now reads it after the release, and the order is written down above.

The message model found no fault in the specification of release 1.1 as long as every completion followed its packet's last beat, which Interface did not require. With completions allowed from the descriptor beat on, the rule of release 1.1 fails in two ways, and the rule of release 1.2 passes.

The first trace, from ``jfe_messages_released``, is the case that the testbench takes over for the checkpoint. Epoch 1 is the open epoch at the start.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - event
   * - 1
     - An update to slot 1 is applied, so slot 1 is dirty and entered in epoch 1's dirty list.
   * - 2, 3
     - ``COMMAND.CLOSE`` closes epoch 1. The open journal page closes and slot 1 is frozen.
   * - 4
     - A second ``COMMAND.CLOSE`` is queued. It waits for epoch 1's checkpoint.
   * - 5
     - ``COMMAND.ARM``.
   * - 6 to 8
     - The journal page of epoch 1 is sent as write 0, completed and its last beat accepted.
   * - 9 to 11
     - The frozen page of slot 1 is sent as write 1, completed and its last beat accepted.
   * - 12
     - The checkpoint of epoch 1 starts as write 2. Its payload is read from epoch 1's dirty list.
   * - 13
     - The fabric completes write 2 during the payload. Done at the completion, the checkpoint is no longer outstanding.
   * - 14
     - The queued close starts and gives the dirty list of epoch 1 to epoch 3.
   * - 15
     - The checkpoint reads the rest of its payload from that list. The model stops here.

In the design the harm needs a list long enough that its reads are still running when the close has flipped the lists, and updates of the new epoch that write into it. The testbench therefore fills the list to 248 entries, keeps other segments dirty in the next epoch and queues the close behind the checkpoint before the early completion.

The second trace, from ``jfe_messages_released_cut``, is shorter. An update is applied and its journal page closes, ``COMMAND.ARM`` is issued, and the page is sent as write 0. The fabric completes write 0 at once, and write 0 is retired. A core reset then cuts the packet before its last beat, and the fabric discards it, so a retired page never reaches flash. Messages mutants 11 and 12 show that both halves of the rule are needed, for pages and for the checkpoint.

Reading ``rtl/jfe_ingest.sv`` beside the pipeline model showed that the RTL takes no shadow for a rejected update, where Interface then took the shadow whatever the outcome. Interface now states that a rejected update takes no shadow, as the RTL does. A fill that names a frozen slot marks it busy two cycles after its first beat and then waits for the slot's page, so updates to that slot are answered miss from then on. The pipeline model has no rejected outcome, so it is unchanged.

Cases for the testbench
-----------------------

Each counterexample above and each decision that a mutant demonstrated is a case for the testbench, which checks it against the reference model. The last column names the run of ``tb/jfe_tb.sv`` that checks it.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - case
     - stimulus and expected result
     - run
   * - shadow after fill
     - ``SHADOW_RESERVE`` 0, one dirty slot and one free slot. ``COMMAND.CLOSE``, then a fill header naming the free slot, then an update to the frozen slot. The update waits until the frozen page has been sent, is acknowledged in order, and the frozen page holds the words from the close.
     - ``cow``, lookup 2 and 4 cycles after the header
   * - busy not a shadow
     - As above with the fill still being written when the update to the frozen slot arrives. The filled segment and the frozen page are both intact.
     - ``cow``, update after 64 fill beats
   * - held lookup
     - An update to a frozen slot that waits for a shadow, then a fill header naming that slot. The update is applied, not missed, and its new entry is in the eviction page that the fill sends.
     - ``fill``
   * - fill at freeze
     - A fill header naming a dirty slot, with ``COMMAND.CLOSE`` timed so that the freeze falls in each of the cycles around the end of the fill's wait. The slot is sent either as an eviction page of the closing epoch or as a frozen page, never both, and the new segment is loaded after it.
     - ``fill``, command 14 to 34 cycles ahead of the header
   * - release at close
     - A frozen page read out while an update to its slot is in flight, with ``COMMAND.CLOSE`` in the same window. The next frozen page of that slot holds the words from the second close, none from the released shadow.
     - ``cow``, close queued during the page
   * - late completion
     - A core reset with writes outstanding, late completions of those ids before ``COMMAND.ARM``. Every one is dropped and counted, and no checkpoint goes out before its own writes complete.
     - ``resets``
   * - early checkpoint completion
     - A checkpoint of a dirty list of 248 entries with other segments dirty in the next epoch and ``COMMAND.CLOSE`` queued behind it, completed by the fabric at its descriptor beat and at a middle beat. The close waits for the checkpoint's CRC beat, and every payload entry is a segment of the closed epoch.
     - early-completion case of the functional ECO's bench patch
   * - early completion and reset
     - A page completed at its descriptor beat, then ``rst_core_n`` inside the packet. The write is never retired.
     - early-completion case of the functional ECO's bench patch

In the ``cow`` run the fill header follows the acceptance of a carrier update to a clean slot by one cycle, so the lookup of the frozen slot comes an exact number of cycles after the header. At two cycles the lookup meets the busy marking, and either outcome is correct: the update waits, or it takes the slot as its shadow and the fill then waits for the frozen page. At four cycles the update must wait.

In the ``fill`` run the close command is started on a ``clk_reg`` edge, so the freeze falls at a fixed distance from it, and the fill header follows it by 14 to 34 core cycles, one cycle a step. In the ``fill`` runs with seeds 1, 2 and 3 the outcome turned from an eviction page to a frozen page between 27 and 28 cycles, so the freeze passes through every cycle around the fill's decision.

The release and the freeze cannot fall on one edge at the ports. A close waits for the checkpoint of the epoch whose page is being read out, and that checkpoint follows the page's completion, while the shadow is released within a few cycles of the read-out. The ``cow`` run therefore queues the second ``COMMAND.CLOSE`` while the page is read out beside a stream of updates to its slot, with completions returned within three cycles, so the close starts as soon as the checkpoint completes and the stream is still running at the freeze.

Limits of the models
--------------------

The message model leaves out timing, data and the copy-on-write. It has no cycles, so the six-cycle retire bound and the exact cycle of the checkpoint's done are not checked. The packet is reduced to its descriptor, the read-out of a checkpoint's list and its last beat. Payload beats, ``flush_tready`` stalls and the CRC are not modelled, and a journal page, an eviction page or an empty checkpoint waits for its last beat from the descriptor on, because nothing that those payloads read can change under them here. Page buffers and slots are released at the descriptor, not at the read-out. Only one packet is on the port at a time, so a checkpoint allocated while the previous packet's CRC beat is still queued, which the RTL's scoreboard tracks, is left to the testbench. A list counts as reused at the close that hands it to the open epoch, before any entry is written into it. The pipeline model leaves out the journal and its record places, the rejected outcome, segment ids beyond the one that each fill replaces, the range, duplicate and length checks of the fill, the close triggered by ``CLOSE_PAGES``, and resets. Its close stands in for the checkpoint wait by starting only once no slot is frozen, and it lets the dirty list reach its limit only when the close can start at once. A full list while a close waits is covered by the message model, and at two slots a missing pause at the limit cannot be seen in the pipeline model, because at most one entry can follow the limit there. Both models run at two slots, so orders that need three slots or three frozen pages, such as the frozen queue's slot order behind a moved head, are not checked.

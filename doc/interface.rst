Interface
=========

This page defines what is seen at the ports and registers of ``jfe``. It is written so that a testbench can be built from it alone. Constants named here are also in ``rtl/jfe_pkg.sv``. Cycle counts are in ``clk_core`` cycles unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 800 MHz (1.25 ns)
   * - ``clk_reg``
     - in
     - register clock, 100 MHz (10 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous to both clocks
   * - ``rst_reg_n``
     - in
     - register reset, active low, asynchronous to both clocks

Each reset input passes through two ordinary flip-flops of its own domain, for assertion and for release. The output of that synchroniser is the domain's reset, and every other flip-flop of the domain resets synchronously from it. A reset pulse must last at least three cycles of its domain's clock, with the clock running. At power-up the two resets must overlap, with ``rst_reg_n`` low for at least three ``clk_core`` cycles while ``rst_core_n`` is low and ``clk_core`` runs. The domain's reset asserts at the second rising edge after the pin falls and releases at the second rising edge after the pin rises.

Every handshake output to a neighbour (``upd_ready``, ``fill_tready``, ``flush_tvalid``, ``ack_valid``, ``ret_valid`` and ``reg_ack``) is forced low while its domain's reset is asserted. The force comes from the synchroniser's flip-flop, so these outputs change only just after a clock edge, and at every edge at which one of them is high the logic behind it is out of reset. A completion that arrives while the core is in reset is dropped without a trace, with no ``CPL_DROPS`` count, no ``CPL_DROP_ID`` and no ``IRQ_STATUS`` bit.

Update port (west)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``upd_valid``
     - in
     - an update is offered
   * - ``upd_ready``
     - out
     - the update is accepted at this edge when both are high
   * - ``upd_data[103:0]``
     - in
     - {tag[7:0], old_ppa[31:0], new_ppa[31:0], lpn[31:0]}

The lpn selects segment lpn[31:10], word lpn[9:2] and the 32-bit lane lpn[1:0] of that word. Lane n is bits [32n+31:32n] of the 128-bit word. An old_ppa of ``32'hFFFF_FFFF`` marks a host update, which is applied whenever the segment is resident. Any other old_ppa marks a garbage-collection move, which is applied only if the entry still holds old_ppa.

``upd_ready`` is high for at most one cycle in every two, so at most one update is accepted in each two-cycle window. It is low while acceptance is paused: during an epoch close, while no journal record place is free, while the dirty list holds 248 entries or more, while an update waits for a shadow slot, in the window after an update to a frozen slot whose page is being read out, during a core reset, and after a core reset until the configuration registers have reached the core.

The pause after an update to a frozen slot follows each update whose lookup finds its segment in that slot while the slot's words are still being read for its page, whatever the update's outcome other than miss, and also while ``flush_tready`` holds the stream. The reads can end up to four beats before the page's last payload beat is presented.

Acknowledge port (west)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ack_valid``
     - out
     - one acknowledge, for one accepted update, with no ready
   * - ``ack_tag[7:0]``
     - out
     - the tag of the update
   * - ``ack_status[1:0]``
     - out
     - 0 applied, 1 stale, 2 miss, 3 rejected

Every accepted update gets exactly one acknowledge, in acceptance order, unless a core reset intervenes. Without contention ``ack_valid`` rises exactly five cycles after the edge that accepted the update. An update that waits for a shadow slot is acknowledged later, still in order.

.. list-table::
   :header-rows: 1

   * - status
     - when
     - effect
   * - applied (0)
     - enabled, segment resident in a slot that is not busy, and a host update or a move whose old_ppa equals the entry
     - the entry takes new_ppa, the slot becomes dirty, a journal record {lpn, new_ppa} is written
   * - stale (1)
     - a move whose old_ppa differs from the entry
     - nothing changes
   * - miss (2)
     - segment not resident, or its slot busy with a fill or eviction
     - nothing changes
   * - rejected (3)
     - ``CONTROL.ENABLE`` is 0 in the core
     - nothing changes

Rejected takes precedence over every other outcome, and miss over stale.

An update reads its entry after every earlier accepted update to that entry has been applied, so back-to-back updates to one entry behave as if applied one at a time in acceptance order. A move that follows a host update to the same entry compares against the host update's new_ppa.

Fill port (west)
----------------

AXI4-Stream, 256 bits: ``fill_tvalid``, ``fill_tready``, ``fill_tdata[255:0]``, ``fill_tlast``, ``fill_tuser[24:0]``. A packet loads one 4 KB segment into one slot in 128 beats. ``fill_tuser`` = {slot[2:0], segment[21:0]} is read on the first beat only. Beat b carries word 2b in ``fill_tdata[127:0]`` and word 2b+1 in ``fill_tdata[255:128]``. At most one beat is accepted in each two-cycle window.

The first beat is held (``fill_tready`` low) until the target slot can be written:

1. The slot is marked busy two cycles after the first beat is presented. From then on, lookups of its old segment give miss.
2. The fill waits until no accepted update to that slot remains in the pipeline (at most five cycles).
3. A slot that is frozen, or serves as a shadow, is not taken until its page has been read out.
4. A slot dirty in the open epoch is first written back as an eviction page. The first beat waits until that page has been read out of the slot.
5. The beats are then accepted and written, two words a window. After ``fill_tlast`` the slot holds the new segment, clean, and is no longer busy. An update to the new segment that is accepted before the edge that accepts the beat with ``fill_tlast`` is answered miss. One accepted at that edge or at one of the next three can find the segment or miss, and one accepted later finds it.

A packet is accepted at the normal rate and dropped, leaving the target slot as it was, when its slot number is SLOTS or more, when its segment is already resident in any slot, or when it names a free slot and taking it would leave fewer free slots than ``SHADOW_RESERVE``. A free slot is one that holds no segment and serves as no shadow. A packet whose ``fill_tlast`` does not come on beat 128 is a length error: the slot is left free (invalid) and the remaining beats up to ``fill_tlast`` are dropped. A packet dropped for its header does not mark any slot busy. The reserve is checked again when the fill takes the slot, and a packet dropped then leaves the slot free and no longer busy. Every dropped packet counts in ``FILL_DROPS`` and sets ``IRQ_STATUS.FILL_DROP``. A fill source must restart at a packet boundary after a core reset, since the first beat seen after the release is taken as a header, and ``fill_tready`` stays low until the configuration has reached the core.

SLOTS is 8 in ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_eco3``, ``jfe_1g`` and ``jfe_lp``, and 6 in ``jfe_slots6`` and ``jfe_slots6_meco``. In these two a header that names slot 6 or 7 is therefore dropped for its slot number. The packet is accepted at the normal rate and marks no slot busy, ``FILL_DROPS`` counts it, and ``IRQ_STATUS.FILL_DROP`` is set.

An update to the segment held in the target slot that is accepted at one of the three edges after the cycle in which the first beat is first presented can be applied or answered miss, and both are correct. If it is applied, the slot is dirty and its update is in the eviction page. One accepted later is answered miss until the fill ends.

Flush port (east)
-----------------

AXI4-Stream, 256 bits: ``flush_tvalid``, ``flush_tready``, ``flush_tdata[255:0]``, ``flush_tlast``, ``flush_tuser``. Every page goes out as one packet: a descriptor beat, the payload beats, and a CRC beat with ``flush_tlast``. ``flush_tuser`` is high on the descriptor beat only, so the fabric can discard a packet that a core reset cut short. At most one beat is presented in each two-cycle window, and ``flush_tvalid`` stays high with the beat unchanged until ``flush_tready``.

Descriptor beat (``flush_tdata[63:0]``, upper bits zero):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - kind: 1 journal page, 2 eviction page, 3 frozen segment page, 4 checkpoint
   * - [59]
     - failed (checkpoint only, else 0)
   * - [58:55]
     - zero
   * - [54:48]
     - write id
   * - [47:24]
     - epoch[23:0]
   * - [23:0]
     - page sequence (journal), segment id (segment pages) or list length (checkpoint)

Payload: a journal page or a segment page has 128 beats of two 128-bit words, word 2b in bits [127:0] of payload beat b and word 2b+1 in bits [255:128]. A checkpoint has ceil(N/2) beats for a list of N entries, entry 2b in bits [127:0] and entry 2b+1 in bits [255:128], each entry {106'b0, segment[21:0]}, and a zero upper half when N is odd. An empty list gives no payload beat.

CRC beat: ``flush_tdata[31:0]`` holds CRC-32C (Castagnoli, reflected, initial value and final XOR all ones) of the payload bytes, upper bits zero. Payload byte k of a beat is ``flush_tdata[8k+7:8k]``, and beats are taken in order. The CRC of an empty payload is 0.

Journal page payload: word 0 is the header {magic[31:0] = ``32'h4A46_4531``, epoch[31:0], page sequence[31:0], record count[31:0]}, with the magic in bits [127:96] and the count in bits [31:0]. Words 1 to 255 hold records, two to a word: record 2k-2 in bits [63:0] of word k and record 2k-1 in bits [127:64]. A record is {lpn[31:0], new_ppa[31:0]}, lpn in the upper half. A page holds at most 510 records. Record places at or beyond the record count are sent as zeros.

Segment page payload: the 256 words of the segment. For a frozen page these are the words as they were at the epoch close.

Packet order. When more than one page is ready, the next packet is chosen in this order: eviction page, journal page, frozen segment pages in slot order, checkpoint. The choice is made as soon as the CRC beat of the packet under way has entered the output queue, when up to three of that packet's beats can still be ahead of it, among the pages that are ready then, or else when the first page becomes ready. ``flush_tready`` does not change the choice, so a page that becomes ready while the stream is held goes after the packet chosen. A packet is never interrupted by another. Each packet takes one write id at its descriptor beat, and no packet starts while 64 writes are outstanding or while completions are not armed. The write is done when its completion has arrived and its CRC beat has been accepted, in either order (Completion port). The dirty list that a checkpoint reads is kept until the checkpoint is done.

Page sequence counts journal pages within an epoch from 0. The epoch field of a journal page and of a frozen page is the epoch the page belongs to. That of an eviction page is the epoch that was open when the eviction was requested, and that of a checkpoint is the closed epoch it describes.

Completion port (east)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cpl_valid``
     - in
     - one completion a cycle at most, with no ready
   * - ``cpl_id[6:0]``
     - in
     - write id of the completed packet
   * - ``cpl_error``
     - in
     - the write failed

The fabric may complete a write in any cycle after the packet's descriptor beat has been accepted, before or after its CRC beat. A write is done when both its completion has arrived and its CRC beat has been accepted. A completion that arrives before the CRC beat is accepted is taken, checked and counted as any other: it sets the entry's error bit, marks its epoch's checkpoint failed if ``cpl_error`` is set, and makes a second completion of the same id a drop. Retire and the checkpoint's done wait for the CRC beat. A packet cut short by a core reset is never retired.

Erratum: ``jfe`` and ``jfe_eco``, and ``jfe_1g`` of release 1.1, need every completion to arrive in or after the cycle in which its packet's CRC beat is accepted. An earlier completion retires the write at once, and a checkpoint completed early releases its dirty list while the list is still being read. ``jfe_eco2``, ``jfe_eco3``, ``jfe_1g`` of release 1.2 and later, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp`` take completions as this section states.

Write ids are given out in order. Bits [5:0] are the scoreboard entry and bit 6 is the wrap phase, which toggles each time allocation wraps from entry 63 to entry 0. After a core reset the first id is 0. A completion is dropped, counted in ``CPL_DROPS`` and logged in ``CPL_DROP_ID``, and sets ``IRQ_STATUS.CPL_DROP``, when completions are not armed, when its entry is not outstanding, when its wrap phase differs from the entry's, or when the entry is already done. A dropped completion counts only as a drop. Its ``cpl_error`` is ignored, with no ``ERRORS`` count, no ``IRQ_STATUS.ERROR`` and no effect on a checkpoint. Completions may arrive in any order.

Completions are disarmed by a core reset and armed by ``COMMAND.ARM``. Software issues ARM once the fabric holds no write from before the reset. Until then no packet starts and every completion is dropped, so a late completion for a write sent before a reset can never match a new write.

Retire port (west)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ret_valid``
     - out
     - one or more writes retired in this cycle, with no ready
   * - ``ret_count[2:0]``
     - out
     - number retired, 1 to 4
   * - ``ret_id[6:0]``
     - out
     - write id of the first (oldest) retired write
   * - ``ret_error``
     - out
     - at least one of them completed with an error

Retire starts at the oldest outstanding write and takes up to four consecutive done writes in one cycle. A write becomes done at the later of its completion and the acceptance of its CRC beat. When the oldest outstanding write becomes done, the first group is reported no later than six cycles after that event, and the following groups of up to four in the cycles after it, one group a cycle. Every write sent is retired exactly once, in id order, unless a core reset intervenes. A write whose packet a core reset cut short is never retired.

Epochs and checkpoints
----------------------

An epoch is closed by ``COMMAND.CLOSE``, by the open epoch's journal page count being ``CLOSE_PAGES`` or more (when not 0), or by its dirty list reaching 248 entries, which leaves room for the updates in flight. A write of ``CLOSE_PAGES`` below the open epoch's page count therefore closes it at once. A close waits until the previous epoch's checkpoint is done, that is, completed and sent up to its CRC beat. The close then pauses acceptance, drains the pipeline, closes the open journal page if it holds a record, freezes every slot dirty in the closing epoch except one whose eviction is pending or being read out, and opens the next epoch with an empty dirty list. An eviction counts in the epoch that was open when it was requested.

A segment is listed in the epoch's dirty list at the first applied update to its slot in that epoch since the slot was filled. The same segment can be listed more than once if it was evicted and filled again within the epoch.

The checkpoint of a closed epoch is sent after every journal page, frozen page and eviction page of that epoch has been sent, and after every one of those writes has completed. It is marked failed if any write of the epoch completed with an error, or if the previous checkpoint was marked failed or completed with an error. A failure is thus carried to every later checkpoint until a core reset.

A frozen slot keeps taking the new epoch's updates. Its frozen page still holds the words as they were at the close: on the first write to a word after the freeze, the old word is saved into a shadow slot. The shadow is taken from the free slots at the lookup of the first update to the frozen slot after the close, whether that update is then applied or stale. A rejected update takes no shadow. A fill that names a frozen slot marks it busy two cycles after its first beat, like any other slot (Fill port, step 1), and then waits for its page (step 3), so updates to that slot are answered miss from then on. While a frozen slot's page is being read out, updates to that slot are accepted at most every other window. When a frozen slot needs a shadow and no slot is free, its page goes to the head of the frozen queue and updates wait until it has been read out.

An update that waits for a shadow is looked up again in every window of its wait. It keeps the slot of its first lookup, so a fill that marks that slot busy meanwhile waits for the update, which is applied and not answered miss. If ``CONTROL.ENABLE`` 0 reaches the core during the wait, the update ends its wait and is answered rejected, and nothing changes. A slot that a fill has marked busy is never taken as a shadow.

Register port (north)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``reg_req``
     - in
     - request, held with its fields until ``reg_ack``
   * - ``reg_ack``
     - out
     - rises when the access is done and falls after ``reg_req`` falls
   * - ``reg_write``
     - in
     - 1 write, 0 read
   * - ``reg_addr[15:0]``
     - in
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero

All signals are on ``clk_reg``. The handshake is four-phase: the master raises ``reg_req``, the block raises ``reg_ack``, the master drops ``reg_req``, and the block drops ``reg_ack``. A new request can start in the cycle after ``reg_ack`` falls. The decode compares all 16 address bits, so every address that the table does not list is unmapped, also one that differs from a listed address only in its upper or its two low bits. Unmapped addresses read as zero and ignore writes. Bits outside a register's fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4A464501
     - identification
   * - 0x0004
     - CONTROL
     - RW
     - 0x1
     - [0] ENABLE: 0 answers every accepted update with rejected
   * - 0x0008
     - SHADOW_RESERVE
     - RW
     - 0x2
     - [3:0] free slots kept for shadows
   * - 0x000C
     - CLOSE_PAGES
     - RW
     - 0x0
     - [15:0] journal pages that close an epoch, 0 off
   * - 0x0010
     - EPOCH_START
     - RW
     - 0x0
     - [31:0] epoch number opened when the core leaves reset
   * - 0x0014
     - COMMAND
     - WO
     - 0x0
     - [0] CLOSE, [1] ARM; reads zero
   * - 0x0018
     - STATUS
     - RO
     -
     - [0] CORE_RESET: the core is in reset or has just left it (below); [1] NOT_EXECUTED: the last command was acknowledged without being run; [2] ARMED; [3] FAILED: the last checkpoint sent was marked failed
   * - 0x001C
     - EPOCH
     - RO
     -
     - [31:0] open epoch
   * - 0x0020
     - IRQ_STATUS
     - RW1C
     - 0x0
     - [0] ERROR: a completion with error; [1] CPL_DROP; [2] FILL_DROP
   * - 0x0024
     - IRQ_ENABLE
     - RW
     - 0x1
     - enables for IRQ_STATUS
   * - 0x0028
     - FILL_DROPS
     - RO
     - 0x0
     - [15:0] dropped fill packets, saturating
   * - 0x002C
     - CPL_DROPS
     - RO
     - 0x0
     - [15:0] dropped completions, saturating
   * - 0x0030
     - CPL_DROP_ID
     - RO
     - 0x0
     - [6:0] id of the last dropped completion
   * - 0x0034
     - ERRORS
     - RO
     - 0x0
     - [15:0] completions with error, saturating
   * - 0x0038
     - CHECKPOINTS
     - RO
     - 0x0
     - [15:0] checkpoints sent
   * - 0x003C
     - CAPABILITY
     - RO
     - SLOTS
     - [3:0] SLOTS: segment slots of the database; [31:4] zero. Only in ``jfe_slots6_meco``, unmapped elsewhere

Configuration registers (CONTROL, SHADOW_RESERVE, CLOSE_PAGES, EPOCH_START) are copied to the core within 16 ``clk_reg`` cycles of a write, and again after either domain leaves reset. STATUS.CORE_RESET is set within three ``clk_reg`` cycles after the core's reset asserts, however short the reset, and is cleared two to three ``clk_reg`` cycles after the 48th cycle that follows the core's release. A write to COMMAND completes (``reg_ack`` rises) once the core has taken the command, or at once with STATUS.NOT_EXECUTED set while STATUS.CORE_RESET is set. A command still pending when STATUS.CORE_RESET rises is acknowledged without being run, STATUS.NOT_EXECUTED is set, and the command is not run after the release either. A COMMAND write with neither bit set is acknowledged once the core has taken it, like any command, clears STATUS.NOT_EXECUTED and does nothing else. A core reset that falls between the core taking a command and ``reg_ack`` rising may leave STATUS.NOT_EXECUTED set or clear, because the command's effect is cleared by the reset in either case. A command that the core takes is run: CLOSE is queued until the close can start, ARM takes effect at once. Core counters and status (STATUS, EPOCH, the counts and the IRQ sources) reach the register domain within 64 ``clk_reg`` cycles of the event. Counters are cleared by a core reset. Each IRQ_STATUS bit is set by its event (an error completion, a dropped completion, a dropped fill packet), also by one that comes just before a core reset, and even when its count is saturated. It is cleared by writing 1. A core reset sets no bit. An event in the last cycles before a core reset can set its bit a second time if IRQ_STATUS is cleared within about 100 ns of the reset. Counters saturate at 0xFFFF. Further CLOSE commands taken while a close is queued merge with it. A register access cut by a register reset is abandoned, and the master starts it again after the release.

ID reads 0x4A464501 in every database. CAPABILITY exists in ``jfe_slots6_meco`` alone, where it reads 0x00000006 and ignores writes. In ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_eco3``, ``jfe_1g``, ``jfe_lp`` and ``jfe_slots6``, 0x003C is unmapped and reads zero, like every other unmapped address.

Firmware reads CAPABILITY at start-up. A value other than zero gives the slot count in [3:0]. Zero means a database without the register. Its slot count is fixed by the database that the controller carries, and firmware takes it from the controller's own configuration. Firmware can confirm that count with one fill packet that names slot 6, sent after a core reset before any other fill and with ``SHADOW_RESERVE`` at its default. At six slots the packet is dropped, ``FILL_DROPS`` rises by one and ``IRQ_STATUS.FILL_DROP`` is set. At eight slots the segment is loaded into slot 6.

A register reset alone returns every register to its reset value and sends the defaults to the core, which keeps running. STATUS other than CORE_RESET, EPOCH and the counts read zero after the release until the core's next snapshot, and show the core's values within 64 ``clk_reg`` cycles of the release. An event that the core saw before the register reset can still set its IRQ_STATUS bit after the release. A command pending at a register reset may already have been run, and STATUS and the counts say whether. A core reset alone empties the pipeline, invalidates every slot, clears the journal, the scoreboard, the epoch state and the core counters, and disarms completions. The register values are applied again after the release.

Erratum: in ``jfe``, ``jfe_eco`` and ``jfe_eco2``, and in the builds of ``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp`` before release 1.6, STATUS.CORE_RESET follows the core's reset through a synchroniser alone and can miss a reset shorter than about 13 cycles. A command pending at such a reset can then be run after the release, and an event in about the last 65 cycles before a core reset can leave its IRQ_STATUS bit clear. ``jfe_eco3`` and the release 1.6 builds of the others behave as this section states.

Scan ports (north)
------------------

``scan_en`` and ``scan_in[15:0]`` are inputs and ``scan_out[15:0]`` are outputs. In functional mode ``scan_en`` is 0. The chains are stitched in the layout, and in the RTL the outputs are tied low.

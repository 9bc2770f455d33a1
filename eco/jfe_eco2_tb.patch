diff -ru a/tb/jfe_ref_pkg.sv b/tb/jfe_ref_pkg.sv
--- a/tb/jfe_ref_pkg.sv	2026-12-23 05:27:54.295021096 +0000
+++ b/tb/jfe_ref_pkg.sv	2026-12-23 05:30:06.287322244 +0000
@@ -170,6 +170,11 @@
     bit error;
     bit retired;
     longint retire_edge;
+
+    // done once both the completion and the CRC beat are in
+    function longint ready_edge();
+      return done_edge > last_edge ? done_edge : last_edge;
+    endfunction
   endclass
 
   class page_record;
@@ -257,7 +262,7 @@
     // scoreboard
     write_record writes [$];
     int retire_head;
-    longint retired_done_max;
+    longint retired_ready_max;
     longint last_retire_edge;
     int last_retire_count;
     int retire_max;
@@ -274,9 +279,7 @@
     bit any_checkpoint;
     logic [31:0] checkpoint_epoch;
     bit checkpoint_failed;
-    bit checkpoint_error;
-    bit checkpoint_completed;
-    longint checkpoint_completed_edge;
+    write_record checkpoint_write;
     bit checkpoint_closed [longint];
     bit epoch_error [longint];
     logic [31:0] closed_upto;
@@ -358,7 +361,7 @@
       segment_log.delete();
       writes.delete();
       retire_head = 0;
-      retired_done_max = 0;
+      retired_ready_max = 0;
       last_retire_edge = 0;
       last_retire_count = 0;
       armed = 0;
@@ -368,9 +371,7 @@
       first_epoch = epoch_start;
       any_checkpoint = 0;
       checkpoint_failed = 0;
-      checkpoint_error = 0;
-      checkpoint_completed = 1;
-      checkpoint_completed_edge = 0;
+      checkpoint_write = null;
       checkpoint_closed.delete();
       epoch_error.delete();
       any_closed = 0;
@@ -635,16 +636,14 @@
       writes[i].error = error;
       if (error) begin
         cpl_errors++;
-        if (writes[i].kind == int'(KIND_CHECKPOINT))
-          checkpoint_error = 1;
-        else
+        if (writes[i].kind != int'(KIND_CHECKPOINT))
           epoch_error[longint'(writes[i].epoch)] = 1;
       end
-      if (writes[i].kind == int'(KIND_CHECKPOINT)) begin
-        checkpoint_completed = 1;
-        checkpoint_completed_edge = at;
+
+      // A completion may come before the CRC beat. A checkpoint is then done at
+      // its CRC beat, and its error is read when the next checkpoint starts.
+      if (writes[i].kind == int'(KIND_CHECKPOINT) && writes[i].sent)
         checkpoint_closed[longint'(writes[i].epoch)] = 1;
-      end
     endfunction
 
     function bit completion_would_drop(logic [6:0] id);
@@ -679,9 +678,11 @@
         w = writes[retire_head + k];
         if (!w.done || w.done_edge >= at)
           fail($sformatf("write %02h retired before its completion", w.id));
+        else if (!w.sent || w.last_edge >= at)
+          fail($sformatf("write %02h retired before its CRC beat was accepted", w.id));
         expect_error |= w.error;
-        if (w.done_edge > retired_done_max)
-          retired_done_max = w.done_edge;
+        if (w.ready_edge() > retired_ready_max)
+          retired_ready_max = w.ready_edge();
         w.retired = 1;
         w.retire_edge = at;
       end
@@ -695,19 +696,20 @@
         retire_max = count;
     endfunction
 
-    // the first group is retired within six cycles of the completion that makes
-    // the oldest write done, and the following groups one a cycle
+    // the first group is retired within six cycles of the completion or CRC
+    // beat, whichever is later, that makes the oldest write done, and the
+    // following groups one a cycle
     function void retire_deadline(longint at);
       longint ready;
       write_record w;
       if (retire_head >= writes.size())
         return;
       w = writes[retire_head];
-      if (!w.done)
+      if (!w.done || !w.sent)
         return;
-      ready = w.done_edge > retired_done_max ? w.done_edge : retired_done_max;
+      ready = w.ready_edge() > retired_ready_max ? w.ready_edge() : retired_ready_max;
       if (at > ready + 7 && last_retire_edge != at) begin
-        fail($sformatf("write %02h completed and in order since edge %0d but not retired", w.id, ready));
+        fail($sformatf("write %02h completed, sent and in order since edge %0d but not retired", w.id, ready));
         w.done_edge = at;
       end
     endfunction
@@ -943,11 +945,11 @@
         if (writes[i].kind != int'(KIND_CHECKPOINT) && writes[i].epoch == epoch && writes[i] != packet_write)
           if (!writes[i].done || writes[i].done_edge >= packet_write.desc_edge)
             fail($sformatf("checkpoint of epoch %0d sent before write %02h of that epoch completed", epoch, writes[i].id));
-      if (any_checkpoint && (!checkpoint_completed || checkpoint_completed_edge >= packet_write.desc_edge))
+      if (any_checkpoint && (!checkpoint_write.done || checkpoint_write.ready_edge() >= packet_write.desc_edge))
         fail($sformatf("checkpoint of epoch %0d sent before the checkpoint of epoch %0d completed", epoch, checkpoint_epoch));
 
       // failure is carried to every later checkpoint
-      expect_failed = epoch_error.exists(longint'(epoch)) || (any_checkpoint && (checkpoint_failed || checkpoint_error));
+      expect_failed = epoch_error.exists(longint'(epoch)) || (any_checkpoint && (checkpoint_failed || checkpoint_write.error));
       if (packet_write.failed !== expect_failed)
         fail($sformatf("checkpoint of epoch %0d failed bit %0d, expected %0d", epoch, packet_write.failed, expect_failed));
       if (packet_write.failed)
@@ -1004,8 +1006,9 @@
       any_checkpoint = 1;
       checkpoint_epoch = epoch;
       checkpoint_failed = packet_write.failed;
-      checkpoint_error = 0;
-      checkpoint_completed = 0;
+      checkpoint_write = packet_write;
+      if (packet_write.done)
+        checkpoint_closed[longint'(epoch)] = 1;
     endfunction
 
     function void check_segment_page(page_record p, int upto);
diff -ru a/tb/jfe_tb.sv b/tb/jfe_tb.sv
--- a/tb/jfe_tb.sv	2026-12-23 05:27:54.295507638 +0000
+++ b/tb/jfe_tb.sv	2026-12-23 06:06:57.575023723 +0000
@@ -19,6 +19,13 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
 
+  // where in its packet an early completion is sent
+  localparam int EARLY_DESCRIPTOR = 0;
+  localparam int EARLY_MIDDLE = 1;
+  localparam int EARLY_WAITING = 2;
+  localparam int EARLY_LAST = 3;
+  localparam int EARLY_POINTS = 4;
+
   // an update that needs a shadow waits for at most two pages of 130 beats
   localparam int SHADOW_WAIT_MAX = 2 * 2 * (PAGE_BEATS + 2) + 48;
 
@@ -29,6 +36,11 @@
   // its descriptor beat, so nothing that waits for the read-out comes sooner.
   localparam int READOUT_MIN = 2 * PAGE_BEATS - 8;
 
+  // The specification sets no time for a shadow's release after the read-out,
+  // so a fill into a released shadow counts as never taken only after the time
+  // of four pages.
+  localparam int RELEASE_FILL_MAX = 4 * 2 * (PAGE_BEATS + 2);
+
   // ports
   logic clk_core = 0;
   logic clk_reg = 0;
@@ -179,8 +191,20 @@
   logic [7:0] manual_completions [$];
   logic [6:0] late_ids [$];
 
+  // The fabric may complete a write in any cycle after its descriptor beat.
+  // For the kinds named it does so at the descriptor beat, at the middle
+  // payload beat, while the CRC beat waits for flush_tready, or in the cycle
+  // in which the CRC beat is accepted.
+  int early_kinds = 0;
+  int early_point = EARLY_DESCRIPTOR;
+  int early_error_kinds = 0;
+  bit early_done [int];
+  int early_counts [5][EARLY_POINTS];
+
   int ready_mode = READY_HIGH;
   int ready_pct = 70;
+  int crc_hold = 0;
+  int crc_waited = 0;
 
   // register domain state
   longint reg_cycle = 0;
@@ -306,6 +330,7 @@
     due_error.delete();
     held_number.delete();
     held_error.delete();
+    early_done.delete();
     fill_active = null;
     fill_wait = 0;
     fill_tvalid = 0;
@@ -348,9 +373,19 @@
         packet_ready_high = 0;
       packet_beat_count++;
       packets_before = m.packets;
+      if (flush_tlast === 1'b1 && m.in_packet)
+        complete_early(m.packet_write, EARLY_LAST);
       m.flush_beat(cycle, flush_tdata, flush_tlast, flush_tuser);
-      if (m.packets != packets_before)
+      if (m.packets != packets_before) begin
         packet_finished(m.packet_write);
+      end else if (m.in_packet) begin
+        if (packet_beat_count == 1)
+          complete_early(m.packet_write, EARLY_DESCRIPTOR);
+        if (packet_beat_count - 1 == (m.packet_payload + 1) / 2)
+          complete_early(m.packet_write, EARLY_MIDDLE);
+      end
+    end else if (flush_tvalid === 1'b1 && flush_tlast === 1'b1 && m.in_packet) begin
+      complete_early(m.packet_write, EARLY_WAITING);
     end
     prev_flush_valid = flush_tvalid === 1'b1;
     prev_flush_ready = flush_tready;
@@ -501,15 +536,19 @@
 
   function automatic void packet_finished(write_record w);
     bit error = $urandom_range(99) < error_pct;
-    if (err_kind_once[w.kind]) begin
-      error = 1;
-      err_kind_once[w.kind] = 0;
-    end
-    if (!completions_auto || hold_kinds[w.kind]) begin
-      held_number.push_back(w.number);
-      held_error.push_back(error);
+    if (early_done.exists(w.number)) begin
+      early_done.delete(w.number);
     end else begin
-      schedule(w.number, error);
+      if (err_kind_once[w.kind]) begin
+        error = 1;
+        err_kind_once[w.kind] = 0;
+      end
+      if (!completions_auto || hold_kinds[w.kind]) begin
+        held_number.push_back(w.number);
+        held_error.push_back(error);
+      end else begin
+        schedule(w.number, error);
+      end
     end
     if (w.kind == int'(KIND_CHECKPOINT) && packet_ready_high && packet_beat_count >= 6) begin
       list_span += payload_last_edge - payload_first_edge;
@@ -521,6 +560,27 @@
     end
   endfunction
 
+  // An early completion goes out in the next cycle, or at once where it must
+  // meet the acceptance of the CRC beat.
+  function automatic void complete_early(write_record w, int point);
+    bit error;
+    if (!early_kinds[w.kind] || point != early_point || early_done.exists(w.number))
+      return;
+    if (point == EARLY_LAST && cpl_valid)
+      return;
+    error = early_error_kinds[w.kind];
+    early_error_kinds[w.kind] = 0;
+    early_done[w.number] = 1;
+    early_counts[w.kind][point]++;
+    if (point == EARLY_LAST) begin
+      cpl_valid = 1;
+      cpl_id = w.id;
+      cpl_error = error;
+    end else begin
+      manual_completions.push_back({error, w.id});
+    end
+  endfunction
+
   function automatic void schedule(int number, bit error);
     due_number.push_back(number);
     due_at.push_back(cycle + $urandom_range(fabric_latency_max, fabric_latency_min));
@@ -567,6 +627,15 @@
       READY_RANDOM: flush_tready = $urandom_range(99) < ready_pct;
       default: flush_tready = 1;
     endcase
+
+    // CRC beat held in the output register
+    if (crc_hold > 0 && flush_tvalid === 1'b1 && flush_tlast === 1'b1) begin
+      if (crc_waited < crc_hold)
+        flush_tready = 0;
+      crc_waited++;
+    end else begin
+      crc_waited = 0;
+    end
   endfunction
 
   // register domain checks
@@ -1712,6 +1781,135 @@
     drain_and_check();
   endtask
 
+  int shadow_fill_gap_min = 0;
+  int shadow_fill_gap_max = 0;
+
+  // The shadow slot is emptied by a short packet, so it is the only free slot
+  // and the first update to the frozen slot after the close must take it. A
+  // fill into it is held while the frozen page waits, and must be taken once
+  // the page has been read out and the shadow released.
+  task automatic shadow_then_fill(int frozen_slot, int shadow_slot);
+    int segment = m.slot_res[frozen_slot].segment;
+    int filled;
+    int loaded;
+    int beats;
+    int checkpoints;
+    int frozen_before;
+    int t;
+    int gap;
+    logic [31:0] epoch;
+    logic [31:0] lpn;
+    logic [31:0] old_ppa;
+
+    // shadow slot left free by a length error
+    fill(shadow_slot, next_segment, 16);
+    next_segment++;
+    wait_fills();
+    if (m.slot_res[shadow_slot] != null || m.free_slots() != 1) begin
+      tb_fail($sformatf("bench: slot %0d not the only free slot (%0d free)", shadow_slot, m.free_slots()));
+      return;
+    end
+
+    // frozen slot dirty, its page held
+    push_update(lpn_of(segment, frozen_slot, 2), random_ppa(), PPA_NONE);
+    wait_acks();
+    wait_retired();
+    epoch = m.next_checkpoint_epoch();
+    checkpoints = m.checkpoints;
+    frozen_before = m.frozen_pages;
+    ready_mode = READY_LOW;
+    close_epoch();
+    wait_core(60);
+    push_update(lpn_of(segment, (7 * frozen_slot + 3 * shadow_slot) % WORDS, shadow_slot % 4), random_ppa(), PPA_NONE);
+    wait_acks();
+
+    // fill into the shadow slot while the page waits
+    loaded = m.fill_loads;
+    beats = fill_beats_taken;
+    filled = next_segment;
+    fill(shadow_slot, next_segment);
+    next_segment++;
+    wait_core(100);
+    if (fill_beats_taken != beats)
+      tb_fail($sformatf("fill into slot %0d taken while it was the shadow of frozen slot %0d, whose page was held", shadow_slot, frozen_slot));
+
+    // page read out, shadow released, fill taken
+    ready_mode = READY_HIGH;
+    t = 0;
+    while (m.frozen_pages == frozen_before && t < 4 * RELEASE_FILL_MAX && m.errors == 0) begin
+      @(posedge clk_core);
+      t++;
+    end
+    if (m.frozen_pages == frozen_before) begin
+      tb_fail($sformatf("frozen page of slot %0d not sent", frozen_slot));
+      return;
+    end
+    if (m.last_frozen_segment != segment)
+      tb_fail($sformatf("bench: frozen page of segment %06h, expected %06h of slot %0d", m.last_frozen_segment, segment, frozen_slot));
+    t = 0;
+    while (fill_beats_taken == beats && t < RELEASE_FILL_MAX && m.errors == 0) begin
+      @(posedge clk_core);
+      t++;
+    end
+    if (fill_beats_taken == beats) begin
+      tb_fail($sformatf("fill into slot %0d, the shadow of frozen slot %0d, not taken within %0d cycles of the end of its page",
+                        shadow_slot, frozen_slot, RELEASE_FILL_MAX));
+      return;
+    end
+    wait_fills();
+    if (m.fill_loads != loaded + 1 || m.slot_res[shadow_slot] == null || m.slot_res[shadow_slot].segment != filled)
+      tb_fail($sformatf("fill of segment %06h into released shadow slot %0d not loaded", filled, shadow_slot));
+    else if (fill_first_beat_edge < m.last_frozen_start + READOUT_MIN)
+      tb_fail($sformatf("fill into slot %0d took its first beat at edge %0d, before the page of frozen slot %0d from edge %0d could be read out",
+                        shadow_slot, fill_first_beat_edge, frozen_slot, m.last_frozen_start));
+    gap = int'(fill_first_beat_edge - m.last_frozen_start);
+    if (gap < shadow_fill_gap_min)
+      shadow_fill_gap_min = gap;
+    if (gap > shadow_fill_gap_max)
+      shadow_fill_gap_max = gap;
+
+    // A stale move shows the new segment resident and leaves the slot clean.
+    lpn = lpn_of(filled, shadow_slot, frozen_slot % 4);
+    old_ppa = entry_now(lpn) ^ 32'h1;
+    if (old_ppa == PPA_NONE)
+      old_ppa = 32'h0;
+    push_update(lpn, random_ppa(), old_ppa);
+    wait_acks();
+    if (m.last_status != ACK_STALE)
+      tb_fail($sformatf("move into segment %06h, loaded into released shadow slot %0d, answered %0d, expected stale", filled, shadow_slot, m.last_status));
+
+    wait_checkpoints(checkpoints + 1);
+    wait_retired();
+    if (m.pages_of(segment, epoch, KIND_FROZEN) != 1)
+      tb_fail($sformatf("%0d frozen pages of segment %06h in epoch %0d, expected 1", m.pages_of(segment, epoch, KIND_FROZEN), segment, epoch));
+  endtask
+
+  task automatic test_shadowfill();
+    int checkpoints;
+    set_reserve(0);
+    for (int k = 0; k < SLOTS; k++)
+      fill(k, 'hE00 + k);
+    wait_fills();
+    next_segment = 'hE10;
+
+    // every slot frozen in turn, with each other slot as its shadow
+    for (int frozen_slot = 0; frozen_slot < SLOTS; frozen_slot++) begin
+      shadow_fill_gap_min = 1 << 30;
+      shadow_fill_gap_max = 0;
+      for (int offset = 1; offset < SLOTS; offset++)
+        shadow_then_fill(frozen_slot, (frozen_slot + offset) % SLOTS);
+      $display("note: slot %0d frozen with each other slot as its shadow, first beats of the fills into them %0d to %0d cycles after the page started",
+               frozen_slot, shadow_fill_gap_min, shadow_fill_gap_max);
+
+      // frozen slot clean again
+      checkpoints = m.checkpoints;
+      close_epoch();
+      wait_checkpoints(checkpoints + 1);
+      wait_retired();
+    end
+    drain_and_check();
+  endtask
+
   task automatic test_journal();
     int accepted;
     int applied;
@@ -2020,6 +2218,209 @@
     drain_and_check();
   endtask
 
+  function automatic string point_name(int point);
+    case (point)
+      EARLY_DESCRIPTOR: return "its descriptor beat";
+      EARLY_MIDDLE: return "its middle beat";
+      EARLY_WAITING: return "a waiting CRC beat";
+      default: return "the acceptance of its CRC beat";
+    endcase
+  endfunction
+
+  // core reset, then completions armed and slots filled again
+  task automatic restart_core();
+    pulse_core_reset(6);
+    wait_reg(30);
+    arm();
+    for (int k = 0; k < SLOTS; k++)
+      fill(k, next_segment + k);
+    next_segment += SLOTS;
+    wait_fills();
+  endtask
+
+  // An eviction page, a journal page, a frozen page and the checkpoint of one
+  // epoch, with a second close queued behind that checkpoint. Every slot is
+  // clean at the start.
+  task automatic early_epoch(int evicted);
+    int frozen = (evicted + 1) % SLOTS;
+    int next = (evicted + 2) % SLOTS;
+    int checkpoints = m.checkpoints;
+    push_update(lpn_of(m.slot_res[evicted].segment, 5, 1), random_ppa(), PPA_NONE);
+    push_update(lpn_of(m.slot_res[frozen].segment, 6, 2), random_ppa(), PPA_NONE);
+    wait_acks();
+    fill(evicted, next_segment);
+    next_segment++;
+    wait_fills();
+    close_epoch();
+    push_update(lpn_of(m.slot_res[next].segment, 7, 3), random_ppa(), PPA_NONE);
+    wait_acks();
+    close_epoch();
+    wait_checkpoints(checkpoints + 2);
+    wait_retired();
+  endtask
+
+  // The dirty list is filled until it closes its epoch, the frozen pages'
+  // completions are held, and fills and updates go on in the next epoch.
+  // Then a close is queued and the checkpoint of the full list completes
+  // early. The queued close must wait for the checkpoint's CRC beat, because
+  // it reuses the list that the checkpoint is still read from.
+  task automatic full_list_early(int point, int evicted);
+    int frozen_before = m.frozen_pages;
+    int checkpoints = m.checkpoints;
+    int idle = 0;
+    int t = 0;
+    int length;
+    early_kinds = 0;
+    hold_kinds = 1 << KIND_FROZEN;
+    ready_mode = READY_HIGH;
+    generator = GEN_RANDOM;
+    move_pct = 0;
+    bad_move_pct = 0;
+    fill_traffic_mask = '1;
+    fill_gap_min = 0;
+    fill_gap_max = 4;
+    fill_traffic_on = 1;
+    fork
+      fill_traffic();
+    join_none
+    while (m.frozen_pages == frozen_before && cycle < cycle_limit && m.errors == 0)
+      @(posedge clk_core);
+    wait_core(1200);
+    fill_traffic_on = 0;
+    stop_updates();
+    wait_fills();
+
+    // frozen pages read out, their completions held
+    while (idle < 400 && cycle < cycle_limit && m.errors == 0) begin
+      @(posedge clk_core);
+      idle = flush_tvalid === 1'b1 ? 0 : idle + 1;
+    end
+    if (m.checkpoints != checkpoints)
+      tb_fail("bench: checkpoint of the full list sent while its frozen pages were held");
+    close_epoch();
+
+    // The held completions are released during an eviction page of the next
+    // epoch, so the checkpoint is taken while that page's CRC beat still waits.
+    push_update(lpn_of(m.slot_res[evicted].segment, 3, 0), random_ppa(), PPA_NONE);
+    wait_acks();
+    fill(evicted, next_segment);
+    next_segment++;
+    while (!(flush_tvalid === 1'b1 && flush_tuser === 1'b1 && flush_tdata[63:60] == KIND_EVICTION) && t < 2000) begin
+      @(posedge clk_core);
+      t++;
+    end
+    if (t >= 2000)
+      tb_fail($sformatf("bench: no eviction page of slot %0d", evicted));
+    early_kinds = 1 << KIND_CHECKPOINT;
+    early_point = point;
+    ready_mode = READY_RANDOM;
+    ready_pct = 70;
+    crc_hold = 8;
+    hold_kinds = 0;
+    release_held();
+    wait_checkpoints(checkpoints + 1);
+    length = m.last_checkpoint_length;
+    wait_checkpoints(checkpoints + 2);
+    if (length < LIST_CLOSE_AT)
+      tb_fail($sformatf("bench: checkpoint of %0d entries, expected a full list", length));
+    if (m.last_checkpoint_length == 0)
+      tb_fail("bench: no segment dirty in the epoch after the full list");
+    $display("note: checkpoint of %0d entries completed at %s with a close queued, next checkpoint %0d entries",
+             length, point_name(point), m.last_checkpoint_length);
+    wait_fills();
+    wait_retired();
+    crc_hold = 0;
+    ready_mode = READY_HIGH;
+  endtask
+
+  // A core reset cuts a packet that the fabric has already completed. The
+  // write is never retired, before the reset or after it.
+  task automatic reset_in_early_packet(int kind, int point, int beats);
+    int t = 0;
+    early_kinds = 1 << kind;
+    early_point = point;
+    ready_mode = READY_RANDOM;
+    ready_pct = 50;
+    for (int k = 0; k < 3; k++)
+      push_update(lpn_of(m.slot_res[k].segment, 9, k), random_ppa(), PPA_NONE);
+    wait_acks();
+    close_epoch();
+    while (!(m.in_packet && m.packet_write.kind == kind && m.packet_write.done && m.packet_beats.size() >= beats) && t < 20000) begin
+      @(posedge clk_core);
+      t++;
+    end
+    if (t >= 20000) begin
+      tb_fail($sformatf("bench: no packet of kind %0d completed at %s", kind, point_name(point)));
+      return;
+    end
+    $display("note: core reset at payload beat %0d of write %02h (kind %0d), completed at %s",
+             m.packet_beats.size(), m.packet_write.id, kind, point_name(point));
+    restart_core();
+    early_kinds = 0;
+    ready_mode = READY_HIGH;
+  endtask
+
+  task automatic test_early();
+    int failed;
+    next_segment = 'h20000;
+    set_reserve(0);
+    restart_core();
+    failed = m.checkpoints_failed_seen;
+
+    // every kind completed early at each point, the CRC beat held
+    early_kinds = (1 << KIND_JOURNAL) | (1 << KIND_EVICTION) | (1 << KIND_FROZEN) | (1 << KIND_CHECKPOINT);
+    ready_mode = READY_RANDOM;
+    ready_pct = 60;
+    crc_hold = 4;
+    for (int point = 0; point < EARLY_POINTS; point++) begin
+      early_point = point;
+      early_epoch(2 * point);
+      early_epoch(2 * point + 1);
+    end
+    if (m.checkpoints_failed_seen != failed)
+      tb_fail("checkpoint marked failed after early completions without an error");
+
+    // full dirty lists, completed at the descriptor and at the middle beat
+    full_list_early(EARLY_DESCRIPTOR, 3);
+    full_list_early(EARLY_MIDDLE, 6);
+
+    // early error completion of a checkpoint, then of a journal page
+    early_kinds = (1 << KIND_JOURNAL) | (1 << KIND_EVICTION) | (1 << KIND_FROZEN) | (1 << KIND_CHECKPOINT);
+    ready_mode = READY_RANDOM;
+    crc_hold = 4;
+    early_point = EARLY_DESCRIPTOR;
+    early_error_kinds = 1 << KIND_CHECKPOINT;
+    failed = m.checkpoints_failed_seen;
+    early_epoch(1);
+    if (m.checkpoints_failed_seen != failed + 1)
+      tb_fail($sformatf("%0d checkpoints marked failed after an early error completion of a checkpoint, expected 1", m.checkpoints_failed_seen - failed));
+    reset_in_early_packet(KIND_JOURNAL, EARLY_DESCRIPTOR, 20);
+
+    early_kinds = (1 << KIND_JOURNAL) | (1 << KIND_EVICTION) | (1 << KIND_FROZEN) | (1 << KIND_CHECKPOINT);
+    ready_mode = READY_RANDOM;
+    crc_hold = 4;
+    early_point = EARLY_MIDDLE;
+    early_error_kinds = 1 << KIND_JOURNAL;
+    failed = m.checkpoints_failed_seen;
+    early_epoch(3);
+    if (m.checkpoints_failed_seen != failed + 2)
+      tb_fail($sformatf("%0d checkpoints marked failed after an early error completion of a journal page, expected 2", m.checkpoints_failed_seen - failed));
+    reset_in_early_packet(KIND_FROZEN, EARLY_MIDDLE, PAGE_BEATS / 2 + 8);
+    crc_hold = 0;
+
+    // every kind met every point
+    for (int kind = 1; kind <= 4; kind++) begin
+      string counts = "";
+      for (int point = 0; point < EARLY_POINTS; point++) begin
+        if (early_counts[kind][point] == 0)
+          tb_fail($sformatf("bench: no write of kind %0d completed at %s", kind, point_name(point)));
+        counts = {counts, $sformatf(" %0d", early_counts[kind][point])};
+      end
+      $display("note: kind %0d completed early at the descriptor, middle, waiting CRC and accepted CRC beat:%s", kind, counts);
+    end
+    drain_and_check();
+  endtask
+
   task automatic test_retire();
     int count;
     int order [$];
@@ -2712,7 +3113,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
-    cycle_limit = test_name == "dirtylist" || test_name == "regs" ? 600000 : 400000;
+    cycle_limit = test_name == "dirtylist" || test_name == "regs" ? 600000 : test_name == "checkpoint" ? 900000 : 400000;
     if (crc_string("123456789") !== 32'hE306_9283)
       tb_fail("bench CRC-32C check value wrong");
     $display("note: test %s seed %0d, %0d slots", test_name, seed, SLOTS);
@@ -2721,10 +3122,21 @@
       "latency": test_latency();
       "gcmove": test_gcmove();
       "fill": test_fill();
-      "cow": test_cow();
+      "cow": begin
+        test_cow();
+        pulse_core_reset(6);
+        wait_reg(30);
+        arm();
+        test_shadowfill();
+      end
+      "shadowfill": test_shadowfill();
       "journal": test_journal();
       "dirtylist": test_dirtylist();
-      "checkpoint": test_checkpoint();
+      "checkpoint": begin
+        test_checkpoint();
+        test_early();
+      end
+      "early": test_early();
       "retire": test_retire();
       "resets": test_resets();
       "regs": test_regs();

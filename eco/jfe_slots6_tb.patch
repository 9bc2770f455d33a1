diff -ru a/tb/jfe_tb.sv b/tb/jfe_tb.sv
--- a/tb/jfe_tb.sv	2026-12-23 13:01:49.510983638 +0000
+++ b/tb/jfe_tb.sv	2026-12-23 13:01:49.518953973 +0000
@@ -1211,7 +1211,8 @@
   endtask
 
   task automatic test_fill();
-    int bad_slot = SLOTS < 8 ? 7 : -1;
+    int bad_slots = 8 - SLOTS;
+    logic [31:0] drops;
     logic [31:0] irq;
     int journal;
     int accepted;
@@ -1225,15 +1226,39 @@
     if (m.fill_loads != SLOTS - 2)
       tb_fail($sformatf("%0d fills loaded of %0d into free slots", m.fill_loads, SLOTS - 2));
 
+    // Below eight slots a header can name a slot from SLOTS to 7. Each such
+    // packet is taken at one beat a window and dropped. It marks no slot busy,
+    // so updates beside it are applied, and it counts once in FILL_DROPS and
+    // sets IRQ_STATUS.FILL_DROP.
+    for (int slot = SLOTS; slot < 8; slot++) begin
+      longint span;
+      wait_reg(80);
+      reg_rd(REG_FILL_DROPS, drops);
+      fill(slot, 'h405 + slot - SLOTS);
+      for (int i = 0; i < 4; i++)
+        push_update(lpn_of('h400 + i % 2, 40 + i, i), random_ppa(), PPA_NONE);
+      wait_fills();
+      span = cycle - fill_first_beat_edge;
+      if (span > 2 * PAGE_BEATS)
+        tb_fail($sformatf("packet naming slot %0d taken over %0d cycles from its first beat, expected one beat a window", slot, span));
+      wait_acks();
+      wait_reg(80);
+      reg_expect(REG_FILL_DROPS, drops + 1, $sformatf("FILL_DROPS after a header naming slot %0d", slot));
+      reg_rd(REG_IRQ_STATUS, irq);
+      if (irq[2] !== 1'b1)
+        tb_fail($sformatf("IRQ_STATUS %08h without FILL_DROP after a header naming slot %0d", irq, slot));
+      reg_wr(REG_IRQ_STATUS, 32'h4);
+    end
+
     // dropped packets
     fill(SLOTS - 2, 'h404);
-    if (bad_slot >= 0)
-      fill(bad_slot, 'h405);
+    for (int slot = SLOTS; slot < 8; slot++)
+      fill(slot, 'h405 + slot - SLOTS);
     fill(1, 'h400);
     fill(0, 'h400);
     wait_fills();
     wait_core(10);
-    if (m.fill_drops != (bad_slot >= 0 ? 4 : 3))
+    if (m.fill_drops != 3 + 2 * bad_slots)
       tb_fail($sformatf("%0d fills dropped", m.fill_drops));
     push_update(lpn_of('h400, 3, 3), random_ppa(), PPA_NONE);
     push_update(lpn_of('h401, 3, 3), random_ppa(), PPA_NONE);
@@ -1496,6 +1521,17 @@
              middle_word >= 0 ? $sformatf(" and word %0d", middle_word) : "");
   endtask
 
+  // first held slot other than the free one, counting up from the slot named
+  function automatic int held_slot(int from, int free_slot);
+    for (int k = 0; k < SLOTS; k++) begin
+      int slot = (from + k) % SLOTS;
+      if (slot != free_slot && m.slot_res[slot] != null)
+        return slot;
+    end
+    tb_fail($sformatf("bench: no held slot other than free slot %0d", free_slot));
+    return from % SLOTS;
+  endfunction
+
   // exactly one free slot, every held segment clean and no page waiting
   task automatic one_free_slot(output int free_slot);
     wait_closed();
@@ -1539,6 +1575,7 @@
     longint ack_edge;
     logic [31:0] epoch;
     one_free_slot(free_slot);
+    frozen_slot = held_slot(frozen_slot, free_slot);
     segment = m.slot_res[frozen_slot].segment;
     for (int k = SLOTS - 1; k >= 0; k--)
       if (k != frozen_slot && m.slot_res[k] != null)
@@ -1619,6 +1656,7 @@
     int checkpoints;
     logic [31:0] epoch;
     one_free_slot(free_slot);
+    frozen_slot = held_slot(frozen_slot, free_slot);
     segment = m.slot_res[frozen_slot].segment;
     epoch = m.next_checkpoint_epoch();
     checkpoints = m.checkpoints;
@@ -1650,6 +1688,7 @@
 
   task automatic test_cow();
     int free_slot;
+    int frozen_slot;
     int sent;
     longint start;
     int beats;
@@ -1771,13 +1810,14 @@
     shadow_behind_fill(1, 1, 0);
     shadow_behind_fill(3, 2, 0);
     shadow_behind_fill(2, 0, 64);
-    release_at_close(4);
+    release_at_close(4 % SLOTS);
 
     // release held for a save behind the last, shadow-read word
     one_free_slot(free_slot);
+    frozen_slot = held_slot(5, free_slot);
     for (int words = 1; words <= 2; words++)
       for (int middle = -1; middle <= 128; middle += 129)
-        release_at_shadow_read(free_slot == 5 ? 6 : 5, words, middle);
+        release_at_shadow_read(frozen_slot, words, middle);
     drain_and_check();
   endtask
 
@@ -2374,15 +2414,15 @@
     crc_hold = 4;
     for (int point = 0; point < EARLY_POINTS; point++) begin
       early_point = point;
-      early_epoch(2 * point);
-      early_epoch(2 * point + 1);
+      early_epoch((2 * point) % SLOTS);
+      early_epoch((2 * point + 1) % SLOTS);
     end
     if (m.checkpoints_failed_seen != failed)
       tb_fail("checkpoint marked failed after early completions without an error");
 
     // full dirty lists, completed at the descriptor and at the middle beat
     full_list_early(EARLY_DESCRIPTOR, 3);
-    full_list_early(EARLY_MIDDLE, 6);
+    full_list_early(EARLY_MIDDLE, 6 % SLOTS);
 
     // early error completion of a checkpoint, then of a journal page
     early_kinds = (1 << KIND_JOURNAL) | (1 << KIND_EVICTION) | (1 << KIND_FROZEN) | (1 << KIND_CHECKPOINT);

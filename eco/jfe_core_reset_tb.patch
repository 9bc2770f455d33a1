diff -ru a/tb/jfe_tb.sv b/tb/jfe_tb.sv
--- a/tb/jfe_tb.sv
+++ b/tb/jfe_tb.sv
@@ -2773,6 +2773,358 @@
     drain_and_check();
   endtask
 
+  // core reset trials
+
+  bit stop_on_error = 1;
+  bit trial_failed;
+  longint flush_valid_edges = 0;
+  longint retire_edges = 0;
+  int trials_run [string];
+  int trials_failed [string];
+
+  always @(negedge clk_core) begin
+    if (flush_tvalid === 1'b1)
+      flush_valid_edges++;
+    if (ret_valid === 1'b1)
+      retire_edges++;
+  end
+
+  function automatic void trial_error(string trial, string text);
+    trial_failed = 1;
+    $error("%s: %s", trial, text);
+  endfunction
+
+  function automatic void trial_done(string kind);
+    if (!trials_run.exists(kind)) begin
+      trials_run[kind] = 0;
+      trials_failed[kind] = 0;
+    end
+    trials_run[kind]++;
+    if (trial_failed)
+      trials_failed[kind]++;
+  endfunction
+
+  // Called just after a falling clk_core edge, so that the pin is low at
+  // exactly that many rising edges.
+  task automatic core_reset_cycles(int cycles);
+    rst_core_n = 0;
+    repeat (cycles) @(negedge clk_core);
+    rst_core_n = 1;
+  endtask
+
+  task automatic clean_core_reset();
+    @(negedge clk_core);
+    core_reset_cycles(40);
+    wait_reg(24);
+    late_ids.delete();
+  endtask
+
+  // a journal page and a frozen page for the next close
+  task automatic dirty_segment(int segment);
+    fill(0, segment);
+    wait_fills();
+    wait_core(8);
+    push_update(lpn_of(segment, 1, 0), random_ppa(), PPA_NONE);
+    push_update(lpn_of(segment, 2, 3), random_ppa(), PPA_NONE);
+    wait_acks();
+  endtask
+
+  // ARM, then writes 0 and 1 sent with their completions held
+  task automatic send_held_writes(output bit sent);
+    int guard = 0;
+    m.arm_asked = 1;
+    reg_wr(REG_COMMAND, 32'h2);
+    m.armed = 1;
+    while (!(m.writes.size() == 2 && !m.in_packet && held_number.size() == 2) && guard < 4000) begin
+      @(posedge clk_core);
+      guard++;
+    end
+    sent = guard < 4000;
+  endtask
+
+  task automatic restart_held_writes(int segment);
+    bit sent;
+    clean_core_reset();
+    dirty_segment(segment);
+    close_epoch();
+    send_held_writes(sent);
+    if (!sent)
+      tb_fail("bench: writes 0 and 1 not sent after a clean core reset");
+  endtask
+
+  task automatic poll_trial(int length, int start);
+    string trial = $sformatf("CORE_RESET poll, %0d-cycle core reset from %0d cycles after a clk_reg edge", length, start);
+    logic [31:0] value;
+    bit stop = 0;
+    bit seen = 0;
+    int reads = 0;
+    trial_failed = 0;
+    fork
+      while (!stop) begin
+        reg_rd(REG_STATUS, value);
+        reads++;
+        if (value[0] === 1'b1)
+          seen = 1;
+      end
+      begin
+        // the reset meets each step of the read handshake in turn
+        wait_reg(1 + (length + start) % 3);
+        @(posedge clk_reg);
+        @(negedge clk_core);
+        repeat (start) @(negedge clk_core);
+        core_reset_cycles(length);
+        wait_reg(16);
+        stop = 1;
+      end
+    join
+    if (!seen)
+      trial_error(trial, $sformatf("STATUS.CORE_RESET read 0 in all %0d reads up to 16 clk_reg cycles after the release", reads));
+    wait_reg(8);
+    trial_done("CORE_RESET poll");
+  endtask
+
+  // The request is taken at the first clk_reg edge after it, wherever it
+  // rises in the period before, so the reset's start is stepped over that
+  // period with the request up to two cycles ahead. The last two starts come
+  // after that edge, where the core may take the command before its reset and
+  // NOT_EXECUTED may read either way.
+  task automatic command_trial(bit arm_command, int length, int start, int segment);
+    string trial = $sformatf("%s pending at a %0d-cycle core reset from %0d cycles after a clk_reg edge",
+                             arm_command ? "ARM" : "CLOSE", length, start);
+    int period_cycles = int'(2.0 * REG_HALF_NS / core_period);
+    int lead = start < 2 ? start : 2;
+    int errors_before = m.errors;
+    longint flush_before;
+    longint retire_before;
+    longint release_reg_cycle;
+    logic [31:0] value;
+    logic [6:0] late [$];
+    bit acked = 0;
+    bit seen = 0;
+    int reads = 0;
+    bit sent;
+    int guard;
+
+    trial_failed = 0;
+    late_ids.delete();
+    if (!(m.writes.size() == 2 && !m.in_packet && held_number.size() == 2))
+      trial_error(trial, "bench: writes 0 and 1 not outstanding before the reset");
+
+    // command, then the reset
+    while (reg_lock)
+      @(negedge clk_reg);
+    reg_lock = 1;
+    @(posedge clk_reg);
+    @(negedge clk_core);
+    repeat (start - lead) @(negedge clk_core);
+    reg_req <= 1;
+    reg_write <= 1;
+    reg_addr <= REG_COMMAND;
+    reg_wdata <= arm_command ? 32'h2 : 32'h1;
+    repeat (lead) @(negedge clk_core);
+    flush_before = flush_valid_edges;
+    retire_before = retire_edges;
+    fork
+      begin
+        core_reset_cycles(length);
+        release_reg_cycle = reg_cycle;
+      end
+      begin
+        guard = 0;
+        do begin
+          @(negedge clk_reg);
+          guard++;
+        end while (reg_ack !== 1'b1 && guard < 400);
+        acked = reg_ack === 1'b1;
+        reg_req <= 0;
+        guard = 0;
+        do begin
+          @(negedge clk_reg);
+          guard++;
+        end while (reg_ack !== 1'b0 && guard < 400);
+      end
+    join
+    reg_lock = 0;
+    if (!acked)
+      trial_error(trial, "no reg_ack for the pending command");
+
+    // CORE_RESET seen soon after the reset
+    do begin
+      reg_rd(REG_STATUS, value);
+      reads++;
+      if (value[0] === 1'b1)
+        seen = 1;
+    end while (!seen && reg_cycle < release_reg_cycle + 16);
+    if (!seen)
+      trial_error(trial, $sformatf("STATUS.CORE_RESET read 0 in all %0d reads after reg_ack, up to 16 clk_reg cycles after the release", reads));
+
+    // next pages while the status crosses
+    dirty_segment(segment);
+    while (reg_cycle < release_reg_cycle + 82)
+      @(negedge clk_reg);
+    reg_rd(REG_STATUS, value);
+    if (value[1] !== 1'b1 && start < period_cycles)
+      trial_error(trial, $sformatf("STATUS %08h without NOT_EXECUTED", value));
+    if (value[2] !== 1'b0)
+      trial_error(trial, $sformatf("STATUS %08h with ARMED", value));
+    reg_rd(REG_EPOCH, value);
+    if (value !== epoch_start_cfg)
+      trial_error(trial, $sformatf("EPOCH %08h, expected EPOCH_START %08h", value, epoch_start_cfg));
+
+    // Pages ready, then the late completions of writes 0 and 1, each after
+    // the packet that would take its id if completions were armed.
+    late = late_ids;
+    late_ids.delete();
+    if (late.size() != 2 || late[0] != 7'd0 || late[1] != 7'd1)
+      trial_error(trial, $sformatf("bench: %0d writes outstanding at the reset, not writes 0 and 1", late.size()));
+    close_epoch();
+    wait_core(150);
+    foreach (late[i]) begin
+      complete_id(late[i], 0);
+      wait_core(250);
+    end
+    wait_reg(66);
+    if (flush_valid_edges != flush_before)
+      trial_error(trial, "flush packet started before the next ARM");
+    if (retire_edges != retire_before)
+      trial_error(trial, "ret_valid before the next ARM, so a late completion retired a new write");
+    reg_rd(REG_CPL_DROPS, value);
+    if (value !== 32'(late.size()))
+      trial_error(trial, $sformatf("CPL_DROPS %0d after %0d late completions", value, late.size()));
+    if (m.errors != errors_before)
+      trial_error(trial, $sformatf("%0d errors from the model", m.errors - errors_before));
+
+    // writes 0 and 1 for the next trial
+    if (trial_failed) begin
+      restart_held_writes(segment);
+    end else begin
+      send_held_writes(sent);
+      if (!sent) begin
+        trial_error(trial, "writes 0 and 1 not sent after the next ARM");
+        restart_held_writes(segment);
+      end
+    end
+    trial_done(arm_command ? "ARM pending" : "CLOSE pending");
+  endtask
+
+  // the event's IRQ_STATUS bit: 0 error completion, 1 dropped completion, 2 dropped fill packet
+  task automatic event_trial(int irq_bit, int distance, int segment);
+    string names [3] = '{"ERROR", "CPL_DROP", "FILL_DROP"};
+    string trial = $sformatf("%s event %0d cycles before a 10-cycle core reset", names[irq_bit], distance);
+    logic [31:0] value;
+    int errors_before = m.errors;
+    int guard = 0;
+
+    trial_failed = 0;
+    late_ids.delete();
+
+    // cleared and settled, and a write outstanding for an error
+    reg_wr(REG_IRQ_STATUS, 32'h7);
+    if (irq_bit != 2) begin
+      m.arm_asked = 1;
+      reg_wr(REG_COMMAND, 32'h2);
+      m.armed = 1;
+    end
+    if (irq_bit == 0) begin
+      close_epoch();
+      while (!(m.writes.size() == 1 && !m.in_packet) && guard < 2000) begin
+        @(posedge clk_core);
+        guard++;
+      end
+      if (guard >= 2000)
+        trial_error(trial, "bench: checkpoint of the empty epoch not sent");
+    end
+    reg_rd(REG_IRQ_STATUS, value);
+    if (value !== '0)
+      trial_error(trial, $sformatf("IRQ_STATUS %08h after clearing, before the event", value));
+
+    // event taken at edge C, pin low from edge C + distance, or just before
+    // edge C at distance 0
+    case (irq_bit)
+      0: complete_id(m.writes.size() > 0 ? m.writes[0].id : 7'h0, 1);
+      1: complete_id(7'h55, 0);
+      default: fill(0, segment, 1);
+    endcase
+    guard = 0;
+    do begin
+      @(negedge clk_core);
+      #(core_period * 0.25);
+      guard++;
+    end while (!(irq_bit == 2 ? fill_tvalid && fill_tready === 1'b1 : cpl_valid) && guard < 2000);
+    if (distance > 0) begin
+      repeat (distance) @(posedge clk_core);
+      #(core_period * 0.5);
+    end
+    rst_core_n = 0;
+    repeat (10) @(posedge clk_core);
+    #(core_period * 0.5);
+    rst_core_n = 1;
+
+    // configuration, then 64 clk_reg cycles
+    wait_reg(82);
+    reg_rd(REG_IRQ_STATUS, value);
+    if (value !== 32'(1 << irq_bit))
+      trial_error(trial, $sformatf("IRQ_STATUS %08h, expected %08h", value, 32'(1 << irq_bit)));
+    if (m.errors != errors_before)
+      trial_error(trial, $sformatf("%0d errors from the model", m.errors - errors_before));
+    late_ids.delete();
+    trial_done(names[irq_bit]);
+  endtask
+
+  task automatic test_corereset();
+    int period_cycles = int'(2.0 * REG_HALF_NS / core_period);
+    int segment = 'h2000;
+    int trials = 0;
+    int failures = 0;
+
+    // Trials go on after a failure, so that a run counts them all, and each
+    // ends with a core reset that clears the model's core state.
+    stop_on_error = 0;
+    cycle_limit = cycle + 3000000;
+    completions_auto = 0;
+
+    // every short reset seen by a polling master
+    for (int length = 3; length <= 12; length++)
+      for (int start = 0; start < period_cycles; start++)
+        poll_trial(length, start);
+
+    // ARM, then CLOSE, pending across short resets
+    epoch_start_cfg = 32'h0000_0C50;
+    reg_wr(REG_EPOCH_START, epoch_start_cfg);
+    restart_held_writes(segment);
+    for (int command = 1; command >= 0; command--)
+      for (int length = 3; length <= 12; length++)
+        for (int start = 0; start < period_cycles + 2; start++) begin
+          segment++;
+          command_trial(command == 1, length, start, segment);
+        end
+
+    // each event from 1 to 70 cycles before a reset
+    set_reserve(15);
+    clean_core_reset();
+    for (int irq_bit = 0; irq_bit < 3; irq_bit++)
+      for (int distance = 0; distance <= 70; distance++) begin
+        segment++;
+        event_trial(irq_bit, distance, segment);
+      end
+
+    // closing checks on normal traffic
+    set_reserve(2);
+    completions_auto = 1;
+    clean_core_reset();
+    arm_after_reset();
+    drain_and_check();
+
+    foreach (trials_run[kind]) begin
+      $display("note: %s: %0d trials, %0d failed", kind, trials_run[kind], trials_failed[kind]);
+      trials += trials_run[kind];
+      failures += trials_failed[kind];
+    end
+    $display("note: core reset trials: %0d run, %0d failed", trials, failures);
+    if (failures > 0)
+      tb_fail($sformatf("%0d of %0d core reset trials failed", failures, trials));
+  endtask
+
   task automatic test_regs();
     logic [31:0] value;
     logic [15:0] unmapped [6] = '{16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h4000, 16'hFFFC};
@@ -3138,7 +3490,11 @@
       end
       "early": test_early();
       "retire": test_retire();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_corereset();
+      end
+      "corereset": test_corereset();
       "regs": test_regs();
       "workload": test_workload();
       "stress": test_stress();
@@ -3156,7 +3512,7 @@
         tb_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
         finish_run();
       end
-      if (m != null && m.errors > 0) begin
+      if (m != null && m.errors > 0 && stop_on_error) begin
         if (countdown < 0)
           countdown = 40;
         else if (countdown == 0)

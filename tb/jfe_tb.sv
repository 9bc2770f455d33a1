`timescale 1ns/1ps

module jfe_tb;

  import jfe_pkg::*;
  import jfe_ref_pkg::*;

  localparam real REG_HALF_NS = 5.0;
  localparam real REG_OFFSET_NS = 3.7071;

  // update generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_SEGMENT = 2;
  localparam int GEN_SEQUENTIAL = 3;

  // flush_tready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // an update that needs a shadow waits for at most two pages of 130 beats
  localparam int SHADOW_WAIT_MAX = 2 * 2 * (PAGE_BEATS + 2) + 48;

  // a frozen page read out beside an update stream takes at most twice its time
  localparam int CONTENDED_PAGE_MAX = 2 * 2 * (PAGE_BEATS + 2);

  // A page's 256 words are read one an edge, the first few possibly ahead of
  // its descriptor beat, so nothing that waits for the read-out comes sooner.
  localparam int READOUT_MIN = 2 * PAGE_BEATS - 8;

  // ports
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic upd_valid = 0;
  logic upd_ready;
  logic [103:0] upd_data = '0;
  logic ack_valid;
  logic [7:0] ack_tag;
  logic [1:0] ack_status;
  logic fill_tvalid = 0;
  logic fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 0;
  logic [24:0] fill_tuser = '0;
  logic ret_valid;
  logic [2:0] ret_count;
  logic [6:0] ret_id;
  logic ret_error;
  logic flush_tvalid;
  logic flush_tready = 0;
  logic [255:0] flush_tdata;
  logic flush_tlast;
  logic flush_tuser;
  logic cpl_valid = 0;
  logic [6:0] cpl_id = '0;
  logic cpl_error = 0;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  jfe dut (.*);

  model m;
  string test_name;
  int seed;
  real core_period;
  longint cycle_limit;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(REG_OFFSET_NS);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // core domain state

  longint cycle = 0;
  bit core_sync1 = 1;
  bit core_sync2 = 1;
  bit core_started = 0;
  bit core_in_reset = 1;
  longint core_release_edge = 0;
  longint core_assert_edge = 0;
  int core_resets = 0;

  bit prev_upd_ready = 0;
  bit prev_flush_valid = 0;
  bit prev_flush_ready = 0;
  bit prev_flush_taken = 0;
  beat_t prev_flush_data;
  bit prev_flush_last = 0;
  bit prev_flush_user = 0;
  bit prev_fill_taken = 0;

  bit fill_first = 1;
  bit fill_noted = 0;
  longint fill_present_edge = 0;
  longint fill_first_beat_edge = 0;
  int fill_beats_taken = 0;
  int fills_ended = 0;

  int update_accepts = 0;
  longint last_accept_edge = 0;
  longint first_accept_after_reset = -1;
  int retire_error_events = 0;
  int retire4_at_head = 0;
  logic [6:0] retire4_id;
  int watch_segment = -1;
  longint watch_accepts [$];

  // throughput windows
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_updates = 0;
  longint window_span = 0;
  longint window_gaps = 0;
  longint packet_first_edge = 0;
  longint payload_first_edge = 0;
  longint payload_last_edge = 0;
  bit packet_ready_high = 0;
  longint list_span = 0;
  longint list_gaps = 0;
  bit packet_in_window = 0;
  int packet_beat_count = 0;

  // update driver
  logic [103:0] update_queue [$];
  bit update_offered = 0;
  logic [103:0] update_current;
  int generator = GEN_OFF;
  int move_pct = 0;
  int bad_move_pct = 0;
  int target_slots = '1;
  int target_segment = 0;
  int next_lpn = 0;
  logic [7:0] tag_next = 0;

  // fill driver
  fill_job fill_jobs [$];
  fill_job fill_active = null;
  int fill_beat_no = 0;
  word_t fill_words [WORDS];
  int fill_wait = 0;
  int fill_gap_pct = 0;
  bit fill_traffic_on = 0;
  int fill_traffic_mask = '1;
  int fill_gap_min = 0;
  int fill_gap_max = 0;
  int next_segment = 'h10000;

  // fabric model
  bit completions_auto = 1;
  int fabric_latency_min = 8;
  int fabric_latency_max = 100;
  int error_pct = 0;
  int hold_kinds = 0;
  int err_kind_once = 0;
  int due_number [$];
  longint due_at [$];
  bit due_error [$];
  int held_number [$];
  bit held_error [$];
  logic [7:0] manual_completions [$];
  logic [6:0] late_ids [$];

  int ready_mode = READY_HIGH;
  int ready_pct = 70;

  // register domain state
  longint reg_cycle = 0;
  bit reg_sync1 = 1;
  bit reg_sync2 = 1;
  bit reg_started = 0;
  bit reg_in_reset = 1;
  bit prev_reg_ack = 0;
  bit prev_reg_reset = 1;
  bit reg_lock = 0;
  bit reg_abort = 0;
  logic [31:0] epoch_start_cfg = 0;

  function automatic void tb_fail(string text);
    m.fail(text);
  endfunction

  // The bench drives and samples on the falling edge, so no sample races the
  // design's own updates. At falling edge k it records the transfers that
  // rising edge k + 1 will take.

  bit prev_core_sync = 1;

  always @(posedge clk_core) begin
    core_sync2 <= core_sync1;
    core_sync1 <= rst_core_n;
  end

  always @(negedge clk_core) begin
    core_edge();
  end

  bit in_reset;
  bit update_taken_now;
  bit fill_taken_now;
  bit flush_taken_now;
  bit last_update_taken = 0;
  bit last_fill_taken = 0;

  function automatic void core_edge();
    cycle++;
    m.now_edge = cycle;
    if (prev_core_sync && !core_sync2)
      core_reset_asserted();
    if (!prev_core_sync && core_sync2)
      core_reset_released();
    prev_core_sync = core_sync2;
    in_reset = !core_sync2;
    core_in_reset = in_reset;

    drive_updates(last_update_taken);
    drive_fill(last_fill_taken, last_update_taken);
    drive_completions();
    drive_ready();

    update_taken_now = 0;
    fill_taken_now = 0;
    flush_taken_now = 0;
    if (core_started) begin
      if (in_reset) begin
        if (upd_ready !== 1'b0 || fill_tready !== 1'b0 || flush_tvalid !== 1'b0 || ack_valid !== 1'b0 || ret_valid !== 1'b0)
          tb_fail($sformatf("handshake output high while the core is in reset: upd_ready %b fill_tready %b flush_tvalid %b ack_valid %b ret_valid %b",
                            upd_ready, fill_tready, flush_tvalid, ack_valid, ret_valid));
      end else begin
        if ($isunknown({upd_ready, fill_tready, flush_tvalid, ack_valid, ret_valid}))
          tb_fail("handshake output unknown after reset");
        update_taken_now = upd_valid && upd_ready === 1'b1;
        fill_taken_now = fill_tvalid && fill_tready === 1'b1;
        flush_taken_now = flush_tvalid === 1'b1 && flush_tready;
        if (ret_valid === 1'b1) begin
          if (ret_count == 3'd4 && m.retire_head < m.writes.size()) begin
            if (ret_id === m.writes[m.retire_head].id) begin
              retire4_at_head++;
              retire4_id = ret_id;
            end
          end
          if (ret_error)
            retire_error_events++;
          m.retired(cycle, int'(ret_count), ret_id, ret_error);
        end
        if (ack_valid === 1'b1)
          m.update_acked(cycle, ack_tag, ack_status);
        flush_monitor(flush_taken_now);
        fill_monitor(fill_taken_now);
        if (upd_ready === 1'b1 && prev_upd_ready)
          tb_fail("upd_ready high in two consecutive cycles");
        if (update_taken_now) begin
          m.update_accepted(cycle, upd_data);
          update_accepts++;
          last_accept_edge = cycle;
          if (first_accept_after_reset < 0)
            first_accept_after_reset = cycle;
          if (watch_segment >= 0 && int'(upd_data[31:10]) == watch_segment)
            watch_accepts.push_back(cycle);
        end
        if (cpl_valid)
          m.completion(cycle, cpl_id, cpl_error);
        m.retire_deadline(cycle);
        if (window_on) begin
          window_cycles++;
          if (update_taken_now)
            window_updates++;
        end
      end
    end
    prev_upd_ready = !in_reset && upd_ready === 1'b1;
    last_update_taken = update_taken_now;
    last_fill_taken = fill_taken_now;
  endfunction

  function automatic void core_reset_asserted();
    core_assert_edge = cycle;
    if (core_started)
      core_resets++;
    core_started = 1;
    m.clear_core(epoch_start_cfg);
    foreach (due_number[i])
      late_ids.push_back(7'(due_number[i]));
    foreach (held_number[i])
      late_ids.push_back(7'(held_number[i]));
    due_number.delete();
    due_at.delete();
    due_error.delete();
    held_number.delete();
    held_error.delete();
    fill_active = null;
    fill_wait = 0;
    fill_tvalid = 0;
    fill_tlast = 0;
    last_fill_taken = 0;
    last_update_taken = 0;
    fill_first = 1;
    fill_noted = 0;
    prev_flush_valid = 0;
    prev_flush_ready = 0;
    prev_flush_taken = 0;
    prev_fill_taken = 0;
  endfunction

  function automatic void core_reset_released();
    core_release_edge = cycle;
    m.first_epoch = epoch_start_cfg;
    first_accept_after_reset = -1;
  endfunction

  function automatic void flush_monitor(bit hs);
    int packets_before;
    if (prev_flush_valid && !prev_flush_ready)
      if (flush_tvalid !== 1'b1 || flush_tdata !== prev_flush_data || flush_tlast !== prev_flush_last || flush_tuser !== prev_flush_user)
        tb_fail("flush beat changed or withdrawn before flush_tready");
    if (hs && prev_flush_taken)
      tb_fail("flush beats accepted in two consecutive cycles");
    if (hs) begin
      if (flush_tuser === 1'b1) begin
        packet_first_edge = cycle;
        packet_in_window = window_on;
        packet_beat_count = 0;
        packet_ready_high = ready_mode == READY_HIGH;
      end else if (flush_tlast !== 1'b1) begin
        if (packet_beat_count == 1)
          payload_first_edge = cycle;
        payload_last_edge = cycle;
      end
      if (ready_mode != READY_HIGH)
        packet_ready_high = 0;
      packet_beat_count++;
      packets_before = m.packets;
      m.flush_beat(cycle, flush_tdata, flush_tlast, flush_tuser);
      if (m.packets != packets_before)
        packet_finished(m.packet_write);
    end
    prev_flush_valid = flush_tvalid === 1'b1;
    prev_flush_ready = flush_tready;
    prev_flush_data = flush_tdata;
    prev_flush_last = flush_tlast;
    prev_flush_user = flush_tuser;
    prev_flush_taken = hs;
  endfunction

  function automatic void fill_monitor(bit hs);
    if (fill_tvalid && fill_first && !fill_noted) begin
      m.fill_presented(cycle, int'(fill_tuser[24:22]), int'(fill_tuser[21:0]));
      fill_noted = 1;
      fill_present_edge = cycle;
    end
    if (hs && prev_fill_taken)
      tb_fail("fill beats accepted in two consecutive cycles");
    if (hs) begin
      if (fill_first)
        fill_first_beat_edge = cycle;
      m.fill_beat(fill_tdata);
      fill_beats_taken++;
      fill_first = 0;
      if (fill_tlast) begin
        m.fill_last(cycle);
        fill_first = 1;
        fill_noted = 0;
        fills_ended++;
      end
    end
    prev_fill_taken = hs;
  endfunction

  // drivers

  function automatic logic [31:0] random_ppa();
    logic [31:0] value = $urandom();
    if (value == PPA_NONE)
      value = 32'h1;
    return value;
  endfunction

  function automatic logic [31:0] lpn_of(int segment, int word, int lane);
    return {10'(0), 22'(segment)} << 10 | 32'(word) << 2 | 32'(lane);
  endfunction

  function automatic logic [103:0] make_update(logic [31:0] lpn, logic [31:0] new_ppa, logic [31:0] old_ppa);
    logic [103:0] data = {tag_next, old_ppa, new_ppa, lpn};
    tag_next++;
    return data;
  endfunction

  function automatic logic [31:0] entry_now(logic [31:0] lpn);
    int segment = int'(lpn[31:10]);
    if (!m.seg_res.exists(segment))
      return random_ppa();
    return m.seg_res[segment].now[lpn[9:2]][32*lpn[1:0] +: 32];
  endfunction

  function automatic logic [103:0] generate_update();
    logic [31:0] lpn;
    logic [31:0] old_ppa;
    int choice [$];
    int roll;
    case (generator)
      GEN_SEGMENT:
        lpn = lpn_of(target_segment, $urandom_range(WORDS - 1), $urandom_range(3));
      GEN_SEQUENTIAL: begin
        lpn = lpn_of(target_segment, (next_lpn / 4) % WORDS, next_lpn % 4);
        next_lpn++;
      end
      default: begin
        for (int k = 0; k < SLOTS; k++)
          if (target_slots[k] && m.slot_res[k] != null && m.slot_fill[k] == null)
            choice.push_back(m.slot_res[k].segment);
        if (choice.size() == 0)
          lpn = lpn_of('h3F_FF00 + $urandom_range(255), $urandom_range(WORDS - 1), $urandom_range(3));
        else
          lpn = lpn_of(choice[$urandom_range(choice.size() - 1)], $urandom_range(WORDS - 1), $urandom_range(3));
      end
    endcase
    roll = $urandom_range(99);
    if (roll < bad_move_pct)
      old_ppa = random_ppa();
    else if (roll < bad_move_pct + move_pct)
      old_ppa = entry_now(lpn);
    else
      old_ppa = PPA_NONE;
    return make_update(lpn, random_ppa(), old_ppa);
  endfunction

  function automatic void drive_updates(bit update_taken);
    if (update_taken)
      update_offered = 0;
    if (!update_offered) begin
      if (update_queue.size() > 0) begin
        update_current = update_queue.pop_front();
        update_offered = 1;
      end else if (generator != GEN_OFF) begin
        update_current = generate_update();
        update_offered = 1;
      end
    end
    upd_valid = update_offered;
    upd_data = update_offered ? update_current : {$urandom(), $urandom(), $urandom(), 8'(~tag_next)};
  endfunction

  function automatic void drive_fill(bit beat_taken, bit update_seen);
    beat_t beat;
    if (beat_taken && fill_active != null) begin
      if (fill_beat_no + 1 >= fill_active.beats) begin
        fill_active = null;
      end else begin
        fill_beat_no++;
        if ($urandom_range(99) < fill_gap_pct)
          fill_wait = $urandom_range(4, 1);
      end
    end
    if (fill_wait > 0) begin
      fill_wait--;
      fill_tvalid = 0;
      return;
    end
    if (fill_active == null && fill_jobs.size() > 0) begin
      if (!fill_jobs[0].on_accept || update_seen) begin
        fill_active = fill_jobs.pop_front();
        fill_beat_no = 0;
        m.fill_contents(fill_active.segment, fill_words);
      end
    end
    if (fill_active == null) begin
      fill_tvalid = 0;
      fill_tlast = 0;
      return;
    end
    if (fill_beat_no < PAGE_BEATS) begin
      beat[127:0] = fill_words[2 * fill_beat_no];
      beat[255:128] = fill_words[2 * fill_beat_no + 1];
    end else begin
      for (int k = 0; k < 8; k++)
        beat[32*k +: 32] = $urandom();
    end
    fill_tvalid = 1;
    fill_tdata = beat;
    fill_tlast = fill_beat_no == fill_active.beats - 1;
    fill_tuser = fill_beat_no == 0 ? {3'(fill_active.slot), 22'(fill_active.segment)} : 25'($urandom());
  endfunction

  function automatic void packet_finished(write_record w);
    bit error = $urandom_range(99) < error_pct;
    if (err_kind_once[w.kind]) begin
      error = 1;
      err_kind_once[w.kind] = 0;
    end
    if (!completions_auto || hold_kinds[w.kind]) begin
      held_number.push_back(w.number);
      held_error.push_back(error);
    end else begin
      schedule(w.number, error);
    end
    if (w.kind == int'(KIND_CHECKPOINT) && packet_ready_high && packet_beat_count >= 6) begin
      list_span += payload_last_edge - payload_first_edge;
      list_gaps += packet_beat_count - 3;
    end
    if (window_on && packet_in_window) begin
      window_span += cycle - packet_first_edge;
      window_gaps += packet_beat_count - 1;
    end
  endfunction

  function automatic void schedule(int number, bit error);
    due_number.push_back(number);
    due_at.push_back(cycle + $urandom_range(fabric_latency_max, fabric_latency_min));
    due_error.push_back(error);
  endfunction

  function automatic void release_held();
    foreach (held_number[i])
      schedule(held_number[i], held_error[i]);
    held_number.delete();
    held_error.delete();
  endfunction

  function automatic void drive_completions();
    int due [$];
    int pick;
    cpl_valid = 0;
    cpl_id = 7'($urandom());
    cpl_error = 1'($urandom());
    if (manual_completions.size() > 0) begin
      logic [7:0] item = manual_completions.pop_front();
      cpl_valid = 1;
      cpl_id = item[6:0];
      cpl_error = item[7];
      return;
    end
    foreach (due_at[i])
      if (due_at[i] <= cycle)
        due.push_back(i);
    if (due.size() == 0)
      return;
    pick = due[$urandom_range(due.size() - 1)];
    cpl_valid = 1;
    cpl_id = m.writes[due_number[pick]].id;
    cpl_error = due_error[pick];
    due_number.delete(pick);
    due_at.delete(pick);
    due_error.delete(pick);
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_LOW: flush_tready = 0;
      READY_RANDOM: flush_tready = $urandom_range(99) < ready_pct;
      default: flush_tready = 1;
    endcase
  endfunction

  // register domain checks

  bit reg_req_at_edge = 0;

  always @(posedge clk_reg) begin
    reg_sync2 <= reg_sync1;
    reg_sync1 <= rst_reg_n;
    reg_req_at_edge <= reg_req;
  end

  always @(negedge clk_reg) begin
    bit in_reset;
    reg_cycle++;
    in_reset = !reg_sync2;
    reg_in_reset = in_reset;
    if (reg_started) begin
      if (in_reset) begin
        if (reg_ack !== 1'b0)
          tb_fail("reg_ack high while the register domain is in reset");
      end else if (!prev_reg_reset) begin
        if ($isunknown(reg_ack))
          tb_fail("reg_ack unknown after reset");
        if (reg_ack === 1'b1 && !prev_reg_ack && !reg_req_at_edge)
          tb_fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && prev_reg_ack && reg_req_at_edge)
          tb_fail("reg_ack fell while reg_req was high");
      end
    end
    prev_reg_reset = in_reset;
    prev_reg_ack = reg_ack === 1'b1;
    if (in_reset)
      reg_started = 1;
  end

  // handshake outputs move only at their clock's rising edge
  realtime core_rise_time = 0;
  realtime reg_rise_time = 0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  always @(posedge clk_reg)
    reg_rise_time = $realtime;

  always @(upd_ready or fill_tready or flush_tvalid or ack_valid or ret_valid)
    if (core_started && $realtime != core_rise_time)
      tb_fail($sformatf("handshake output changed at %0.3f ns, between clk_core edges: upd_ready %b fill_tready %b flush_tvalid %b ack_valid %b ret_valid %b",
                        $realtime, upd_ready, fill_tready, flush_tvalid, ack_valid, ret_valid));

  always @(reg_ack)
    if (reg_started && $realtime != reg_rise_time)
      tb_fail($sformatf("reg_ack changed at %0.3f ns, between clk_reg edges", $realtime));

  // helpers for the tests

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, input bit at_once = 0);
    int guard = 0;
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1;
    if (!at_once)
      @(negedge clk_reg);
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do begin
      @(negedge clk_reg);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 4000 && !reg_abort);
    if (guard >= 4000)
      tb_fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    reg_req <= 0;
    guard = 0;
    do begin
      @(negedge clk_reg);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 4000 && !reg_abort);
    if (guard >= 4000)
      tb_fail($sformatf("reg_ack stayed high after the request of %04h fell", addr));
    reg_lock = 0;
  endtask

  task automatic reg_wr(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_rd(logic [15:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if (data !== value)
      tb_fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic set_reserve(int value);
    m.reserve_known = 0;
    reg_wr(REG_SHADOW_RESERVE, value);
    wait_reg(20);
    m.reserve = value;
    m.reserve_known = 1;
  endtask

  task automatic set_enable(bit value);
    m.enable = EITHER;
    reg_wr(REG_CONTROL, {31'b0, value});
    wait_reg(20);
    m.enable = value ? KNOWN_ON : KNOWN_OFF;
  endtask

  task automatic close_epoch();
    reg_wr(REG_COMMAND, 32'h1);
  endtask

  task automatic arm();
    logic [31:0] status;
    m.arm_asked = 1;
    reg_wr(REG_COMMAND, 32'h2);
    m.armed = 1;
    wait_reg(70);
    reg_rd(REG_STATUS, status);
    if (status[2] !== 1'b1 || status[1] !== 1'b0)
      tb_fail($sformatf("STATUS %08h after COMMAND.ARM, expected ARMED and not NOT_EXECUTED", status));
  endtask

  // arm right after a core reset, where the command may be answered as not executed
  task automatic arm_after_reset();
    logic [31:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      m.arm_asked = 1;
      reg_wr(REG_COMMAND, 32'h2);
      wait_reg(70);
      reg_rd(REG_STATUS, status);
      if (status[2] === 1'b1) begin
        if (status[1] !== 1'b0)
          tb_fail($sformatf("STATUS %08h: ARMED with NOT_EXECUTED", status));
        m.armed = 1;
        return;
      end
      if (status[1] !== 1'b1)
        tb_fail($sformatf("STATUS %08h: ARM neither run nor marked not executed", status));
      if (m.writes.size() > 0)
        tb_fail("packets started although ARM was not executed");
      m.arm_asked = 0;
      $display("note: ARM at edge %0d answered not executed, repeated", cycle);
    end
    tb_fail("ARM never ran after the core reset");
  endtask

  task automatic push_update(logic [31:0] lpn, logic [31:0] new_ppa, logic [31:0] old_ppa);
    update_queue.push_back(make_update(lpn, new_ppa, old_ppa));
  endtask

  task automatic wait_acks(int limit = 30000);
    int t = 0;
    while ((update_queue.size() > 0 || update_offered || m.pending.size() > 0) && t < limit) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= limit)
      tb_fail($sformatf("%0d updates still waiting for acknowledge", m.pending.size() + update_queue.size()));
  endtask

  task automatic stop_updates();
    generator = GEN_OFF;
    wait_acks();
  endtask

  task automatic fill(int slot, int segment, int beats = PAGE_BEATS, bit on_accept = 0);
    fill_job job = new();
    job.slot = slot;
    job.segment = segment;
    job.beats = beats;
    job.on_accept = on_accept;
    fill_jobs.push_back(job);
  endtask

  task automatic wait_fills(int limit = 40000);
    int t = 0;
    while ((fill_active != null || fill_jobs.size() > 0) && t < limit) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= limit)
      tb_fail("fill packets not taken in time");
  endtask

  task automatic fill_traffic();
    int slot = 0;
    while (fill_traffic_on) begin
      if (fill_active == null && fill_jobs.size() == 0) begin
        wait_core($urandom_range(fill_gap_max, fill_gap_min));
        for (int k = 0; k < SLOTS && fill_traffic_on; k++) begin
          slot = (slot + 1) % SLOTS;
          if (fill_traffic_mask[slot] && m.slot_res[slot] != null) begin
            fill(slot, next_segment);
            next_segment++;
            break;
          end
        end
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_checkpoints(int count, int limit = 40000);
    int t = 0;
    while (m.checkpoints < count && t < limit) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= limit)
      tb_fail($sformatf("checkpoint %0d not sent in time (%0d so far)", count, m.checkpoints));
  endtask

  // closed epochs checkpointed, writes retired
  task automatic wait_closed(int limit = 40000);
    logic [31:0] epoch;
    int t = 0;
    wait_reg(80);
    reg_rd(REG_EPOCH, epoch);
    while (m.next_checkpoint_epoch() < epoch && t < limit) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= limit)
      tb_fail($sformatf("checkpoint of epoch %0d not sent in time", m.next_checkpoint_epoch()));
    wait_retired();
  endtask

  task automatic wait_retired(int limit = 40000);
    int t = 0;
    while ((m.retire_head < m.writes.size() || m.in_packet || held_number.size() > 0) && t < limit) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= limit)
      tb_fail($sformatf("writes not retired in time: %0d sent, %0d retired, %0d held", m.writes.size(), m.retire_head, held_number.size()));
  endtask

  task automatic wait_sent(int count, int limit = 40000);
    int t = 0;
    while ((m.writes.size() < count || m.in_packet) && t < limit) begin
      @(posedge clk_core);
      t++;
    end
    if (t >= limit)
      tb_fail($sformatf("%0d packets sent, expected %0d", m.writes.size(), count));
  endtask

  task automatic complete_id(logic [6:0] id, bit error);
    manual_completions.push_back({error, id});
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(core_period * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0));
    rst_core_n = 0;
    wait_core(cycles);
    #(core_period * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0));
    rst_core_n = 1;
  endtask

  function automatic logic [31:0] saturated(int count);
    return count > 'hFFFF ? 32'hFFFF : 32'(count);
  endfunction

  task automatic check_counters(string what);
    wait_reg(80);
    reg_expect(REG_FILL_DROPS, saturated(m.fill_drops), {what, ", FILL_DROPS"});
    reg_expect(REG_CPL_DROPS, saturated(m.cpl_drops), {what, ", CPL_DROPS"});
    reg_expect(REG_ERROR_COUNT, saturated(m.cpl_errors), {what, ", ERRORS"});
    reg_expect(REG_CHECKPOINTS, saturated(m.checkpoints), {what, ", CHECKPOINTS"});
    if (m.cpl_drops > 0)
      reg_expect(REG_CPL_DROP_ID, 32'(m.last_drop_id), {what, ", CPL_DROP_ID"});
  endtask

  // close the open epoch, let every page out and check what is left
  task automatic drain_and_check();
    logic [31:0] epoch;
    generator = GEN_OFF;
    fill_traffic_on = 0;
    wait_acks();
    wait_fills();
    ready_mode = READY_HIGH;
    completions_auto = 1;
    hold_kinds = 0;
    release_held();
    reg_wr(REG_CLOSE_PAGES, 0);
    wait_reg(70);
    reg_rd(REG_EPOCH, epoch);
    close_epoch();
    for (int round = 0; round < 4; round++) begin
      while (!(m.any_checkpoint && m.checkpoint_epoch >= epoch) && cycle < cycle_limit && m.errors == 0)
        @(posedge clk_core);
      wait_retired();
      wait_reg(80);
      reg_rd(REG_EPOCH, epoch);
      if (m.any_checkpoint && m.checkpoint_epoch == epoch - 1)
        break;
      epoch = epoch - 1;
    end
    m.final_check(1);
    check_counters("end of test");
  endtask

  task automatic init_dut(bit do_arm);
    rst_core_n = 0;
    rst_reg_n = 0;
    ready_mode = READY_HIGH;
    wait_reg(5);
    @(negedge clk_reg);
    #(1.3);
    rst_reg_n = 1;
    wait_core(7);
    #(core_period * 0.37);
    rst_core_n = 1;
    wait_reg(24);
    if (do_arm)
      arm();
  endtask

  // tests

  task automatic test_latency();
    logic [31:0] lpn;
    logic [31:0] value;
    fill(0, 'h200);
    fill(1, 'h201);
    wait_fills();
    wait_core(20);
    m.latency_min = 1 << 30;
    m.latency_max = 0;

    // isolated updates of every outcome
    for (int i = 0; i < 16; i++) begin
      lpn = lpn_of('h200 + i % 2, $urandom_range(WORDS - 1), $urandom_range(3));
      case (i % 4)
        0: push_update(lpn, random_ppa(), PPA_NONE);
        1: push_update(lpn, random_ppa(), entry_now(lpn));
        2: push_update(lpn, random_ppa(), entry_now(lpn) ^ 32'h10);
        default: push_update(lpn_of('h2FF, i, 0), random_ppa(), PPA_NONE);
      endcase
      wait_acks();
      wait_core(7);
    end

    // one a window to different words
    for (int i = 0; i < 24; i++)
      push_update(lpn_of('h201, i * 7, i % 4), random_ppa(), PPA_NONE);
    wait_acks();
    wait_core(7);

    // one entry every window, each move on the previous value
    lpn = lpn_of('h200, 17, 2);
    value = entry_now(lpn);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] next = random_ppa();
      push_update(lpn, next, value);
      value = next;
    end
    wait_acks();
    wait_core(7);

    // rejected
    set_enable(0);
    for (int i = 0; i < 4; i++) begin
      push_update(lpn_of('h200, i, 0), random_ppa(), PPA_NONE);
      wait_acks();
      wait_core(7);
    end
    set_enable(1);
    if (m.rejected != 4)
      tb_fail($sformatf("%0d updates rejected with ENABLE off, expected 4", m.rejected));
    if (m.latency_min != 5 || m.latency_max != 5)
      tb_fail($sformatf("acknowledge latency %0d to %0d cycles without contention, expected exactly 5", m.latency_min, m.latency_max));
    $display("FIGURE ack_latency_cycles %0d", m.latency_max);
    drain_and_check();
  endtask

  task automatic test_gcmove();
    logic [31:0] lpn;
    logic [31:0] base;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] a3;
    for (int k = 0; k < 4; k++)
      fill(k, 'h300 + k);
    wait_fills();

    // host update, a move that lands, a move that goes stale
    for (int i = 0; i < 8; i++) begin
      lpn = lpn_of('h300 + i % 4, $urandom_range(WORDS - 1), $urandom_range(3));
      a1 = random_ppa();
      a2 = random_ppa();
      push_update(lpn, a1, PPA_NONE);
      wait_acks();
      push_update(lpn, a2, a1);
      wait_acks();
      push_update(lpn, random_ppa(), a1);
      wait_acks();
      if (m.last_status !== ACK_STALE)
        tb_fail("move against an overwritten entry not stale");
      push_update(lpn, random_ppa(), a2);
      wait_acks();
      if (m.last_status !== ACK_APPLIED)
        tb_fail("move against the current entry not applied");
    end

    // back to back on one entry
    lpn = lpn_of('h301, 99, 1);
    a1 = random_ppa();
    a2 = random_ppa();
    a3 = random_ppa();
    push_update(lpn, a1, PPA_NONE);
    push_update(lpn, a2, a1);
    push_update(lpn, a3, a2);
    push_update(lpn, random_ppa(), a1);
    push_update(lpn, random_ppa(), a3);
    push_update(lpn, random_ppa(), PPA_NONE);
    wait_acks();

    // neighbouring lanes of one word back to back
    base = lpn_of('h302, 5, 0);
    for (int lane = 0; lane < 4; lane++)
      push_update(base | lane, 32'hA000_0000 + lane, PPA_NONE);
    for (int lane = 0; lane < 4; lane++)
      push_update(base | lane, 32'hB000_0000 + lane, 32'hA000_0000 + lane);
    push_update(base | 2, 32'hC000_0000, 32'hA000_0002);
    wait_acks();

    // neighbouring words of one slot back to back, then the first again
    for (int i = 0; i < 6; i++)
      push_update(lpn_of('h303, 40 + i, 0), random_ppa(), PPA_NONE);
    push_update(lpn_of('h303, 40, 0), random_ppa(), PPA_NONE);
    push_update(lpn_of('h303, 40, 0), random_ppa(), entry_now(lpn_of('h303, 40, 0)));
    wait_acks();

    // segments that were never filled
    push_update(lpn_of('h3F0, 1, 1), random_ppa(), PPA_NONE);
    push_update(lpn_of('h3F1, 2, 2), random_ppa(), 32'h1234);
    wait_acks();
    if (m.last_status !== ACK_MISS)
      tb_fail("update to a segment never filled not a miss");

    // a slot busy with a fill and its eviction
    generator = GEN_SEGMENT;
    target_segment = 'h301;
    move_pct = 30;
    fill(1, 'h310);
    wait_fills();
    target_segment = 'h310;
    wait_core(400);

    // mixed traffic
    generator = GEN_RANDOM;
    move_pct = 40;
    bad_move_pct = 10;
    wait_core(4000);
    stop_updates();
    $display("note: %0d applied, %0d stale, %0d miss", m.applied, m.stale, m.misses);
    drain_and_check();
  endtask

  // journal page offered with the flush held
  task automatic journal_page_held(int mask);
    ready_mode = READY_LOW;
    move_pct = 0;
    bad_move_pct = 0;
    target_slots = mask;
    generator = GEN_RANDOM;
    while (!(flush_tvalid === 1'b1 && flush_tuser === 1'b1 && flush_tdata[63:60] == KIND_JOURNAL) && cycle < cycle_limit)
      @(posedge clk_core);
    stop_updates();
    target_slots = '1;
  endtask

  int freeze_fill_gap = 0;

  // The old segment must leave in one page of the closing epoch. That is an
  // eviction page with the slot not frozen, or a frozen page if the freeze came first.
  task automatic close_on_eviction(int slot, int other, int delay, bit running, output bit evicted);
    int segment = m.slot_res[slot].segment;
    logic [31:0] epoch;
    int checkpoints;
    int evictions;
    int frozen;
    int loaded;
    int new_segment;
    longint page_start;
    wait_retired();
    epoch = m.next_checkpoint_epoch();
    checkpoints = m.checkpoints;
    journal_page_held((1 << slot) | (1 << other));
    push_update(lpn_of(segment, 7, 1), random_ppa(), PPA_NONE);
    push_update(lpn_of(m.slot_res[other].segment, 7, 1), random_ppa(), PPA_NONE);
    wait_acks();
    hold_kinds = 1 << KIND_EVICTION;
    if (running) begin
      ready_mode = READY_HIGH;
      wait_core(2 * PAGE_BEATS - 16);
    end
    // The command starts on a clk_reg edge, so the freeze falls at a fixed
    // distance from here and the delay alone sets it against the header.
    if (delay < 0) begin
      @(negedge clk_reg);
      fork
        close_epoch();
      join_none
      wait_core(-delay);
    end
    loaded = m.fill_loads;
    new_segment = next_segment;
    fill(slot, next_segment);
    next_segment++;
    while (!fill_noted && cycle < cycle_limit)
      @(posedge clk_core);
    if (delay >= 0) begin
      wait_core(delay);
      close_epoch();
    end
    wait_core(100);
    ready_mode = READY_HIGH;

    // old segment's page, checkpoint after its completion
    while (m.pages_of(segment, epoch, KIND_EVICTION) + m.pages_of(segment, epoch, KIND_FROZEN) == 0 && cycle < cycle_limit && m.errors == 0)
      @(posedge clk_core);
    evicted = m.pages_of(segment, epoch, KIND_EVICTION) > 0;
    if (evicted) begin
      wait_core(800);
      if (m.checkpoints != checkpoints)
        tb_fail($sformatf("checkpoint of epoch %0d sent before the completion of its eviction page of segment %06h", epoch, segment));
    end
    hold_kinds = 0;
    release_held();
    wait_checkpoints(checkpoints + 1);
    wait_fills();
    wait_retired();
    evictions = m.pages_of(segment, epoch, KIND_EVICTION);
    frozen = m.pages_of(segment, epoch, KIND_FROZEN);
    if (evictions + frozen != 1)
      tb_fail($sformatf("segment %06h of slot %0d left in %0d eviction and %0d frozen pages of epoch %0d, expected one page",
                        segment, slot, evictions, frozen, epoch));

    // new segment loaded behind the page
    page_start = -1;
    foreach (m.segment_log[i])
      if (m.segment_log[i].owner.segment == segment && m.segment_log[i].epoch == epoch)
        page_start = m.writes[m.segment_log[i].number].desc_edge;
    if (m.fill_loads != loaded + 1 || m.slot_res[slot] == null || m.slot_res[slot].segment != new_segment)
      tb_fail($sformatf("fill of segment %06h into slot %0d not loaded after the page of segment %06h", new_segment, slot, segment));
    else if (fill_first_beat_edge < page_start + READOUT_MIN)
      tb_fail($sformatf("fill into slot %0d took its first beat at edge %0d, before the page of segment %06h from edge %0d could be read out",
                        slot, fill_first_beat_edge, segment, page_start));
    freeze_fill_gap = int'(fill_first_beat_edge - page_start);
    if (m.checkpoint_epoch != epoch)
      tb_fail($sformatf("bench: checkpoint of epoch %0d, expected %0d", m.checkpoint_epoch, epoch));
  endtask

  task automatic test_fill();
    int bad_slot = SLOTS < 8 ? 7 : -1;
    logic [31:0] irq;
    int journal;
    int accepted;
    int evictions;
    int held_segment;
    logic [31:0] held_epoch;
    // every slot but the two of the reserve
    for (int k = 0; k < SLOTS - 2; k++)
      fill(k, 'h400 + k);
    wait_fills();
    if (m.fill_loads != SLOTS - 2)
      tb_fail($sformatf("%0d fills loaded of %0d into free slots", m.fill_loads, SLOTS - 2));

    // dropped packets
    fill(SLOTS - 2, 'h404);
    if (bad_slot >= 0)
      fill(bad_slot, 'h405);
    fill(1, 'h400);
    fill(0, 'h400);
    wait_fills();
    wait_core(10);
    if (m.fill_drops != (bad_slot >= 0 ? 4 : 3))
      tb_fail($sformatf("%0d fills dropped", m.fill_drops));
    push_update(lpn_of('h400, 3, 3), random_ppa(), PPA_NONE);
    push_update(lpn_of('h401, 3, 3), random_ppa(), PPA_NONE);
    push_update(lpn_of('h404, 3, 3), random_ppa(), PPA_NONE);
    wait_acks();

    // clean and dirty slots, and wrong lengths
    for (int i = 0; i < 20; i++)
      push_update(lpn_of('h400 + i % 2, i, i % 4), random_ppa(), PPA_NONE);
    wait_acks();
    fill(2, 'h410);
    fill(0, 'h411);
    fill(1, 'h412, 100);
    fill(3, 'h413, PAGE_BEATS + 3);
    wait_fills();
    wait_core(10);
    push_update(lpn_of('h412, 0, 0), random_ppa(), PPA_NONE);
    push_update(lpn_of('h413, 0, 0), random_ppa(), PPA_NONE);
    push_update(lpn_of('h401, 0, 0), random_ppa(), PPA_NONE);
    push_update(lpn_of('h411, 0, 0), random_ppa(), PPA_NONE);
    wait_acks();
    if (m.slot_res[1] != null || m.slot_res[3] != null)
      tb_fail("bench: slots with a wrong length still held");

    // free slots against the reserve
    fill(1, 'h414);
    fill(3, 'h415);
    fill(SLOTS - 2, 'h416);
    wait_fills();
    set_reserve(0);
    fill(SLOTS - 2, 'h416);
    fill(SLOTS - 1, 'h417);
    wait_fills();

    // update just before the first beat, dirty slot then clean slot
    push_update(lpn_of('h411, 8, 1), random_ppa(), PPA_NONE);
    wait_acks();
    wait_core(20);
    fill(0, 'h420, PAGE_BEATS, 1);
    push_update(lpn_of('h411, 9, 1), random_ppa(), PPA_NONE);
    wait_fills();
    wait_acks();
    fill(2, 'h421, PAGE_BEATS, 1);
    push_update(lpn_of('h410, 9, 1), random_ppa(), PPA_NONE);
    wait_fills();
    wait_acks();

    // beats with gaps and updates running beside the fills
    fill_gap_pct = 30;
    generator = GEN_RANDOM;
    move_pct = 20;
    fill(SLOTS - 2, 'h422);
    fill(SLOTS - 1, 'h423);
    fill(3, 'h424);
    wait_fills();
    fill_gap_pct = 0;
    wait_core(200);
    stop_updates();

    // drop count and its interrupt bit
    wait_reg(80);
    reg_expect(REG_FILL_DROPS, 32'(m.fill_drops), "fill drops");
    reg_rd(REG_IRQ_STATUS, irq);
    if (irq[2] !== 1'b1)
      tb_fail($sformatf("IRQ_STATUS %08h without FILL_DROP after dropped packets", irq));
    reg_wr(REG_IRQ_STATUS, 32'h4);
    reg_rd(REG_IRQ_STATUS, irq);
    if (irq[2] !== 1'b0)
      tb_fail("IRQ_STATUS.FILL_DROP not cleared by writing 1");

    // An update that waits for a shadow was accepted well before the first beat
    // of a fill into its slot, so it lands and the slot is evicted first.
    fill(SLOTS - 1, 'h430, 90);
    wait_fills();
    for (int k = 0; k < SLOTS - 1; k++)
      push_update(lpn_of(m.slot_res[k].segment, 30, 0), random_ppa(), PPA_NONE);
    wait_acks();
    journal = m.journal_pages;
    close_epoch();
    while (m.journal_pages == journal && cycle < cycle_limit)
      @(posedge clk_core);
    push_update(lpn_of(m.slot_res[0].segment, 31, 0), random_ppa(), PPA_NONE);
    wait_acks();
    accepted = update_accepts;
    push_update(lpn_of(m.slot_res[1].segment, 31, 0), random_ppa(), PPA_NONE);
    while (update_accepts == accepted && cycle < cycle_limit)
      @(posedge clk_core);
    wait_core(10);
    if (m.pending.size() == 0)
      tb_fail("update to a frozen slot with no free slot for its shadow did not wait");
    held_segment = m.slot_res[1].segment;
    held_epoch = m.journal_epoch + 1;
    fill(1, 'h431);
    wait_acks();
    wait_fills();
    if (m.last_status != ACK_APPLIED)
      tb_fail($sformatf("update held for a shadow answered %0d, expected applied", m.last_status));
    if (m.pages_of(held_segment, held_epoch, KIND_EVICTION) != 1)
      tb_fail($sformatf("segment %06h updated while held for a shadow left in %0d eviction pages of epoch %0d, expected 1",
                        held_segment, m.pages_of(held_segment, held_epoch, KIND_EVICTION), held_epoch));

    // closes against pending and running evictions
    wait_retired();
    set_reserve(0);
    for (int k = 0; k < SLOTS; k++)
      if (m.slot_res[k] == null && m.slot_fill[k] == null)
        fill(k, 'h440 + k);
    wait_fills();
    next_segment = 'h450;
    // A close command given before the header, the last three, can freeze the
    // slot before its eviction is requested.
    evictions = 0;
    for (int i = 0; i < SLOTS + 5; i++) begin
      int slot = i < SLOTS ? (i + 6) % SLOTS : (i * 5) % SLOTS;
      int delay = i < SLOTS + 2 ? (i * 9) % 41 : 6 * i - 90;
      bit evicted;
      string flush_state = i[0] ? "running" : "held";
      string outcome;
      close_on_eviction(slot, (slot + 3) % SLOTS, delay, i[0], evicted);
      outcome = evicted ? "eviction page, slot not frozen" : "frozen page";
      $display("note: fill into dirty slot %0d, close command %0d cycles after its header, flush %s: %s, first beat %0d cycles after the page",
               slot, delay, flush_state, outcome, freeze_fill_gap);
      if (evicted)
        evictions++;
    end
    if (evictions < SLOTS)
      tb_fail($sformatf("bench: only %0d of %0d closes met a pending eviction", evictions, SLOTS + 5));

    // freeze swept one cycle at a time across the fill's decision
    begin
      int outcomes [2];
      for (int delay = 14; delay <= 34; delay++) begin
        bit evicted;
        string outcome;
        close_on_eviction(delay % SLOTS, (delay + 3) % SLOTS, -delay, 0, evicted);
        outcome = evicted ? "eviction page" : "frozen page";
        $display("note: close command %0d cycles before the header of a fill into dirty slot %0d: %s, first beat %0d cycles after the page",
                 delay, delay % SLOTS, outcome, freeze_fill_gap);
        outcomes[evicted]++;
      end
      if (outcomes[0] == 0 || outcomes[1] == 0)
        tb_fail($sformatf("bench: freeze sweep gave %0d eviction and %0d frozen pages, expected both", outcomes[1], outcomes[0]));
    end
    drain_and_check();
  endtask

  // Every update of the stream saves a pre-image, so a save is in the pipeline
  // when the read-out ends. A late save or a stale bitmap bit shows in the next
  // frozen pages of both slots.
  task automatic release_under_save(int frozen_slot, int start_delay);
    int segment = m.slot_res[frozen_slot].segment;
    int shadow = -1;
    int loaded;
    int checkpoints;
    int frozen_before;
    int stream_accepts;
    logic [31:0] epoch;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (m.slot_res[k] == null && m.slot_fill[k] == null)
        shadow = k;
    if (shadow < 0 || m.free_slots() != 1) begin
      tb_fail($sformatf("bench: %0d free slots for the shadow, expected 1", m.free_slots()));
      return;
    end
    wait_retired();
    epoch = m.next_checkpoint_epoch();
    checkpoints = m.checkpoints;
    push_update(lpn_of(segment, 0, 0), random_ppa(), PPA_NONE);
    wait_acks();
    frozen_before = m.frozen_pages;
    close_epoch();
    wait_core(40);

    // shadow taken, fill into it waiting
    push_update(lpn_of(segment, 0, 1), random_ppa(), PPA_NONE);
    wait_acks();
    loaded = m.fill_loads;
    fill(shadow, next_segment);
    next_segment++;
    while (!(flush_tvalid === 1'b1 && flush_tuser === 1'b1 && flush_tdata[63:60] == KIND_FROZEN && flush_tdata[23:0] == 24'(segment)) && cycle < cycle_limit)
      @(posedge clk_core);
    wait_core(start_delay);
    watch_segment = segment;
    watch_accepts.delete();
    for (int w = 1; w < WORDS; w++)
      push_update(lpn_of(segment, w, w % 4), random_ppa(), PPA_NONE);
    while (m.frozen_pages == frozen_before && cycle < cycle_limit && m.errors == 0)
      @(posedge clk_core);
    wait_core(40);
    update_queue.delete();
    wait_acks();
    wait_fills();
    watch_segment = -1;
    stream_accepts = 0;
    foreach (watch_accepts[i])
      if (watch_accepts[i] > m.last_frozen_start && watch_accepts[i] < m.last_frozen_end)
        stream_accepts++;
    if (m.fill_loads != loaded + 1)
      tb_fail($sformatf("fill into released shadow slot %0d not loaded", shadow));
    if (fill_first_beat_edge < m.last_frozen_start)
      tb_fail($sformatf("fill into shadow slot %0d taken at edge %0d, before the page of its frozen slot started at %0d", shadow, fill_first_beat_edge, m.last_frozen_start));
    $display("note: slot %0d read out from edge %0d to %0d with %0d updates to it, fill into its shadow slot %0d from edge %0d",
             frozen_slot, m.last_frozen_start, m.last_frozen_end, stream_accepts, shadow, fill_first_beat_edge);

    // both slots frozen at the next close
    push_update(lpn_of(m.slot_res[shadow].segment, 5, 2), random_ppa(), PPA_NONE);
    wait_acks();
    close_epoch();
    wait_checkpoints(checkpoints + 2);
    if (m.pages_of(m.slot_res[shadow].segment, epoch + 1, KIND_FROZEN) != 1 || m.pages_of(segment, epoch + 1, KIND_FROZEN) != 1)
      tb_fail($sformatf("bench: no frozen pages of slots %0d and %0d in epoch %0d", shadow, frozen_slot, epoch + 1));
    wait_retired();
  endtask

  // The last words are written before the read-out, so the page ends with
  // reads of the shadow slot, which the frozen slot's own updates do not hold
  // off. The last read can then fall in the lookup cycle of an update whose
  // pre-image save is still to come, and the release must wait for that save
  // (shadow check). Under the update stream the reads of the frozen slot keep
  // a fixed phase, and a word written ahead in the middle of the page moves
  // the end of the read-out by one cycle against it.
  task automatic release_at_shadow_read(int frozen_slot, int shadow_words, int middle_word);
    int segment = m.slot_res[frozen_slot].segment;
    int frozen_before;
    if (m.free_slots() != 1) begin
      tb_fail($sformatf("bench: %0d free slots for the shadow, expected 1", m.free_slots()));
      return;
    end

    // every other slot clean, this one dirty
    close_epoch();
    wait_closed();
    push_update(lpn_of(segment, 0, 3), random_ppa(), PPA_NONE);
    wait_acks();
    frozen_before = m.frozen_pages;
    close_epoch();
    wait_core(40);

    // words saved ahead of the read-out, then a stream over the rest
    if (middle_word >= 0)
      push_update(lpn_of(segment, middle_word, 1), random_ppa(), PPA_NONE);
    for (int w = WORDS - shadow_words; w < WORDS; w++)
      push_update(lpn_of(segment, w, 2), random_ppa(), PPA_NONE);
    wait_acks();
    while (!(flush_tvalid === 1'b1 && flush_tuser === 1'b1 && flush_tdata[63:60] == KIND_FROZEN && flush_tdata[23:0] == 24'(segment)) && cycle < cycle_limit)
      @(posedge clk_core);
    for (int w = 1; w < WORDS - shadow_words; w++)
      if (w != middle_word)
        push_update(lpn_of(segment, w, w % 4), random_ppa(), PPA_NONE);
    while (m.frozen_pages == frozen_before && cycle < cycle_limit && m.errors == 0)
      @(posedge clk_core);
    wait_core(40);
    update_queue.delete();
    wait_acks();
    if (m.frozen_pages != frozen_before + 1 || m.last_frozen_segment != segment)
      tb_fail($sformatf("bench: %0d frozen pages after the close, the last of segment %06h, expected one of segment %06h",
                        m.frozen_pages - frozen_before, m.last_frozen_segment, segment));
    $display("note: slot %0d read out from edge %0d to %0d, the last %0d words%s from its shadow",
             frozen_slot, m.last_frozen_start, m.last_frozen_end, shadow_words,
             middle_word >= 0 ? $sformatf(" and word %0d", middle_word) : "");
  endtask

  // exactly one free slot, every held segment clean and no page waiting
  task automatic one_free_slot(output int free_slot);
    wait_closed();
    set_reserve(0);
    if (m.free_slots() == 0) begin
      fill(SLOTS - 1, next_segment, 90);
      next_segment++;
      wait_fills();
    end
    for (int k = 0; k < SLOTS; k++)
      if (m.slot_res[k] == null && m.slot_fill[k] == null && m.free_slots() > 1) begin
        fill(k, next_segment);
        next_segment++;
        wait_fills();
      end
    free_slot = -1;
    for (int k = 0; k < SLOTS; k++)
      if (m.slot_res[k] == null && m.slot_fill[k] == null)
        free_slot = k;
    if (m.free_slots() != 1)
      tb_fail($sformatf("bench: %0d free slots, expected 1", m.free_slots()));
  endtask

  // SHADOW_RESERVE 0 lets a fill take the one free slot after the close. The
  // busy slot is no shadow, so the first update to the frozen slot waits for
  // its page, and then neither the fill nor the pre-images are overwritten.
  // Carrier updates to a clean slot place the fill header in the cycle after
  // an acceptance, so the frozen slot's lookup comes 2 * carriers cycles after
  // the header. At two cycles the lookup meets the busy marking and may still
  // take the slot, and then the fill must wait for the frozen page instead.
  task automatic shadow_behind_fill(int frozen_slot, int carriers, int beats_first);
    int free_slot;
    int segment;
    int carrier_segment;
    int filled;
    int loaded;
    int checkpoints;
    int accepted;
    int beats;
    bit waited;
    longint ack_edge;
    logic [31:0] epoch;
    one_free_slot(free_slot);
    segment = m.slot_res[frozen_slot].segment;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (k != frozen_slot && m.slot_res[k] != null)
        carrier_segment = m.slot_res[k].segment;
    epoch = m.next_checkpoint_epoch();
    checkpoints = m.checkpoints;
    push_update(lpn_of(segment, 9, 2), random_ppa(), PPA_NONE);
    push_update(lpn_of(segment, 10, 0), random_ppa(), PPA_NONE);
    wait_acks();
    ready_mode = READY_LOW;
    close_epoch();
    wait_core(60);

    // fill header, then the update while the slot is busy
    loaded = m.fill_loads;
    filled = next_segment;
    accepted = update_accepts;
    if (carriers > 0) begin
      fill(free_slot, next_segment, PAGE_BEATS, 1);
      for (int c = 0; c < carriers; c++)
        push_update(lpn_of(carrier_segment, 20 + c, c), random_ppa(), PPA_NONE);
    end else begin
      fill(free_slot, next_segment);
      while (!fill_noted && cycle < cycle_limit)
        @(posedge clk_core);
      beats = fill_beats_taken;
      wait_core(4);
      while (fill_beats_taken < beats + beats_first && cycle < cycle_limit)
        @(posedge clk_core);
    end
    next_segment++;
    push_update(lpn_of(segment, 9, 2), random_ppa(), PPA_NONE);
    push_update(lpn_of(segment, 11, 3), random_ppa(), PPA_NONE);
    while (update_accepts <= accepted + carriers && cycle < cycle_limit)
      @(posedge clk_core);
    wait_core(100);
    waited = m.pending.size() > 0;
    if (!waited && carriers != 1)
      tb_fail($sformatf("update to frozen slot %0d did not wait although the only free slot %0d was busy with a fill", frozen_slot, free_slot));
    ready_mode = READY_HIGH;
    wait_acks();
    ack_edge = m.last_ack_edge;
    wait_fills();
    if (m.fill_loads != loaded + 1)
      tb_fail($sformatf("fill into slot %0d not loaded beside a frozen slot", free_slot));
    if (m.pages_of(segment, epoch, KIND_FROZEN) != 1)
      tb_fail($sformatf("%0d frozen pages of segment %06h in epoch %0d, expected 1", m.pages_of(segment, epoch, KIND_FROZEN), segment, epoch));
    else if (waited && ack_edge < m.last_frozen_start + READOUT_MIN)
      tb_fail($sformatf("update waiting for a shadow acknowledged at edge %0d, before its frozen page from edge %0d could be read out", ack_edge, m.last_frozen_start));
    else if (!waited && fill_first_beat_edge < m.last_frozen_start + READOUT_MIN)
      tb_fail($sformatf("fill into slot %0d took its first beat at edge %0d while the slot was the shadow of the frozen page from edge %0d",
                        free_slot, fill_first_beat_edge, m.last_frozen_start));
    if (waited)
      $display("note: fill into free slot %0d, lookup of frozen slot %0d %0d cycles after the header and %0d beats: update acknowledged %0d cycles after its frozen page started",
               free_slot, frozen_slot, 2 * carriers, beats_first, ack_edge - m.last_frozen_start);
    else
      $display("note: fill into free slot %0d, lookup of frozen slot %0d %0d cycles after the header: slot taken as the shadow, first fill beat %0d cycles after the frozen page started",
               free_slot, frozen_slot, 2 * carriers, fill_first_beat_edge - m.last_frozen_start);

    // both slots go out as frozen pages of the next epoch
    push_update(lpn_of(filled, 3, 1), random_ppa(), PPA_NONE);
    push_update(lpn_of(segment, 12, 1), random_ppa(), PPA_NONE);
    wait_acks();
    close_epoch();
    wait_checkpoints(checkpoints + 2);
    if (m.pages_of(filled, epoch + 1, KIND_FROZEN) != 1 || m.pages_of(segment, epoch + 1, KIND_FROZEN) != 1)
      tb_fail($sformatf("bench: no frozen pages of segments %06h and %06h in epoch %0d", filled, segment, epoch + 1));
    wait_retired();
  endtask

  // The close is queued while the frozen page is read out beside a stream of
  // updates to its slot, so it starts as soon as the checkpoint completes. A
  // bitmap bit or shadow link left from the first close shows in the second
  // frozen page.
  task automatic release_at_close(int frozen_slot);
    int free_slot;
    int segment;
    int checkpoints;
    logic [31:0] epoch;
    one_free_slot(free_slot);
    segment = m.slot_res[frozen_slot].segment;
    epoch = m.next_checkpoint_epoch();
    checkpoints = m.checkpoints;
    push_update(lpn_of(segment, 0, 0), random_ppa(), PPA_NONE);
    wait_acks();
    fabric_latency_min = 1;
    fabric_latency_max = 3;
    close_epoch();
    wait_core(40);
    target_segment = segment;
    next_lpn = 0;
    generator = GEN_SEQUENTIAL;
    while (!(flush_tvalid === 1'b1 && flush_tuser === 1'b1 && flush_tdata[63:60] == KIND_FROZEN && flush_tdata[23:0] == 24'(segment)) && cycle < cycle_limit)
      @(posedge clk_core);
    close_epoch();
    wait_checkpoints(checkpoints + 1);
    wait_core(400);
    stop_updates();
    fabric_latency_min = 8;
    fabric_latency_max = 100;
    wait_checkpoints(checkpoints + 2);
    if (m.pages_of(segment, epoch, KIND_FROZEN) != 1 || m.pages_of(segment, epoch + 1, KIND_FROZEN) != 1)
      tb_fail($sformatf("bench: frozen pages of segment %06h in epochs %0d and %0d: %0d and %0d, expected one each", segment, epoch, epoch + 1,
                        m.pages_of(segment, epoch, KIND_FROZEN), m.pages_of(segment, epoch + 1, KIND_FROZEN)));
    $display("note: second close queued during the page of slot %0d, checkpoint at edge %0d, %0d updates to the slot",
             frozen_slot, m.last_checkpoint_end, next_lpn);
    wait_retired();
  endtask

  task automatic test_cow();
    int free_slot;
    int sent;
    longint start;
    int beats;
    int gap_min;
    int frozen_before;

    // one free slot, which becomes the shadow of slot 0
    set_reserve(1);
    for (int k = 0; k < SLOTS - 1; k++)
      fill(k, 'h500 + k);
    wait_fills();
    set_reserve(0);
    for (int i = 0; i < 16; i++)
      push_update(lpn_of('h500, i * 3, i % 4), random_ppa(), PPA_NONE);
    wait_acks();
    ready_mode = READY_LOW;
    close_epoch();
    wait_core(60);
    for (int i = 0; i < 8; i++)
      push_update(lpn_of('h500, i * 3, i % 4), random_ppa(), PPA_NONE);
    wait_acks();

    // the shadow slot is no fill target while its page waits
    beats = fill_beats_taken;
    fill(SLOTS - 1, 'h510);
    wait_core(600);
    if (fill_beats_taken != beats)
      tb_fail("fill into the shadow slot taken before the frozen page was read out");
    push_update(lpn_of('h500, 1, 1), random_ppa(), PPA_NONE);
    push_update(lpn_of('h501, 1, 1), random_ppa(), PPA_NONE);
    wait_acks();
    ready_mode = READY_HIGH;
    wait_fills();
    if (m.frozen_pages != 1)
      tb_fail($sformatf("%0d frozen pages, expected 1 (slot 0)", m.frozen_pages));

    // frozen slot held from fills, pages in slot order
    m.frozen_order_check = 1;
    for (int i = 0; i < 12; i++)
      push_update(lpn_of('h501 + i % 2, i, 0), random_ppa(), PPA_NONE);
    wait_acks();
    ready_mode = READY_LOW;
    close_epoch();
    wait_core(60);
    beats = fill_beats_taken;
    fill(1, 'h511);
    wait_core(600);
    if (fill_beats_taken != beats)
      tb_fail("fill into a frozen slot taken before its page was read out");
    frozen_before = m.frozen_pages;
    ready_mode = READY_HIGH;
    wait_fills();
    wait_checkpoints(2);
    m.frozen_order_check = 0;
    if (m.frozen_pages - frozen_before != 3)
      tb_fail($sformatf("%0d frozen pages at the second close, expected 3 (slots 0, 1, 2)", m.frozen_pages - frozen_before));

    // more dirty slots than free ones
    fill(SLOTS - 1, 'h512, 90);
    wait_fills();
    if (m.free_slots() != 1)
      tb_fail($sformatf("bench: %0d free slots, expected 1", m.free_slots()));
    for (int i = 0; i < 4 * (SLOTS - 1); i++)
      push_update(lpn_of(m.slot_res[i % (SLOTS - 1)].segment, i, i % 4), random_ppa(), PPA_NONE);
    wait_acks();
    close_epoch();
    m.ack_wait_max = 0;
    generator = GEN_RANDOM;
    target_slots = (1 << (SLOTS - 1)) - 1;
    move_pct = 20;
    wait_core(3000);
    stop_updates();
    target_slots = '1;
    if (m.ack_wait_max > SHADOW_WAIT_MAX)
      tb_fail($sformatf("an update waited %0d cycles for a shadow, limit %0d", m.ack_wait_max, SHADOW_WAIT_MAX));
    $display("note: longest wait for a shadow %0d cycles", m.ack_wait_max);

    // sequential stream into a frozen slot while its page is read out
    close_epoch();
    wait_checkpoints(4);
    for (int i = 0; i < 8; i++)
      push_update(lpn_of(m.slot_res[0].segment, 200 + i, 0), random_ppa(), PPA_NONE);
    wait_acks();
    frozen_before = m.frozen_pages;
    watch_segment = m.slot_res[0].segment;
    watch_accepts.delete();
    target_segment = watch_segment;
    next_lpn = 0;
    close_epoch();
    generator = GEN_SEQUENTIAL;
    while (m.frozen_pages == frozen_before && cycle < cycle_limit && m.errors == 0)
      @(posedge clk_core);
    wait_core(40);
    stop_updates();
    if (m.last_frozen_segment != watch_segment)
      tb_fail("bench: frozen page of another slot");
    if (m.last_frozen_end - m.last_frozen_start > CONTENDED_PAGE_MAX)
      tb_fail($sformatf("frozen page under an update stream took %0d cycles, limit %0d", m.last_frozen_end - m.last_frozen_start, CONTENDED_PAGE_MAX));
    gap_min = 1 << 30;
    for (int i = 1; i < watch_accepts.size(); i++)
      if (watch_accepts[i - 1] > m.last_frozen_start + 8 && watch_accepts[i] < m.last_frozen_end - 8)
        if (watch_accepts[i] - watch_accepts[i - 1] < gap_min)
          gap_min = int'(watch_accepts[i] - watch_accepts[i - 1]);
    if (gap_min < 4)
      tb_fail($sformatf("updates to a frozen slot accepted %0d cycles apart while its page was read out", gap_min));
    $display("note: contended frozen page %0d cycles, closest updates to it %0d cycles apart, %0d accepted",
             m.last_frozen_end - m.last_frozen_start, gap_min, watch_accepts.size());
    watch_segment = -1;

    // shadow released behind a pre-image save
    wait_closed();
    next_segment = 'h520;
    release_under_save(0, 0);
    fill(2, 'h530, 90);
    wait_fills();
    release_under_save(3, 2);

    // cases from the pipeline model
    shadow_behind_fill(1, 1, 0);
    shadow_behind_fill(3, 2, 0);
    shadow_behind_fill(2, 0, 64);
    release_at_close(4);

    // release held for a save behind the last, shadow-read word
    one_free_slot(free_slot);
    for (int words = 1; words <= 2; words++)
      for (int middle = -1; middle <= 128; middle += 129)
        release_at_shadow_read(free_slot == 5 ? 6 : 5, words, middle);
    drain_and_check();
  endtask

  task automatic test_journal();
    int accepted;
    int applied;
    int first_pages;
    int closes;
    int page_epochs;
    for (int k = 0; k < 4; k++)
      fill(k, 'h600 + k);
    wait_fills();

    // flush held until both journal buffers are full
    ready_mode = READY_LOW;
    accepted = update_accepts;
    applied = m.applied;
    generator = GEN_RANDOM;
    last_accept_edge = cycle;
    while (cycle - last_accept_edge < 800 && cycle < cycle_limit)
      @(posedge clk_core);
    if (update_accepts - accepted != 2 * PAGE_RECORDS)
      tb_fail($sformatf("%0d updates accepted with the flush held, expected %0d (two journal buffers)", update_accepts - accepted, 2 * PAGE_RECORDS));
    if (m.pending.size() != 0)
      tb_fail("updates left unacknowledged with the journal full");
    first_pages = m.journal_pages;
    ready_mode = READY_HIGH;
    wait_core(1500);
    if (m.journal_pages - first_pages < 2)
      tb_fail("journal pages not sent after the flush was released");

    // record packing under random stalls and a mix of outcomes
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    move_pct = 30;
    bad_move_pct = 10;
    target_slots = 'h3F;
    wait_core(3000);
    stop_updates();
    close_epoch();
    wait_checkpoints(1);

    // With CLOSE_PAGES at 1 every epoch that sent a page is closed, except perhaps
    // the last, whose close may still wait when the setting goes back to 0.
    reg_wr(REG_CLOSE_PAGES, 1);
    wait_reg(20);
    first_pages = m.pages.size();
    closes = m.checkpoints;
    generator = GEN_RANDOM;
    bad_move_pct = 0;
    move_pct = 0;
    ready_mode = READY_HIGH;
    wait_core(6000);
    stop_updates();
    page_epochs = m.pages.size() - first_pages;
    for (int i = first_pages + 1; i < m.pages.size(); i++)
      if (m.pages[i].epoch == m.pages[i - 1].epoch)
        page_epochs--;
    reg_wr(REG_CLOSE_PAGES, 0);
    wait_core(3000);
    if (page_epochs < 3 || m.checkpoints - closes < page_epochs - 1)
      tb_fail($sformatf("%0d closes with CLOSE_PAGES at 1, for pages in %0d epochs", m.checkpoints - closes, page_epochs));
    drain_and_check();
  endtask

  // checkpoint payload at one beat a window, two list entries a beat
  task automatic check_list_rate();
    real beat_cycles;
    if (list_gaps == 0) begin
      tb_fail("bench: no checkpoint of six entries or more sent with flush_tready high");
      return;
    end
    beat_cycles = real'(list_span) / real'(list_gaps);
    $display("note: checkpoint payload at %0.3f cycles a beat over %0d beat intervals", beat_cycles, list_gaps);
    if (beat_cycles > 2.0)
      tb_fail($sformatf("checkpoint payload sent at %0.3f cycles a beat, expected one beat a window", beat_cycles));
  endtask

  task automatic test_dirtylist();
    set_reserve(0);
    for (int k = 0; k < SLOTS; k++)
      fill(k, 'h700 + k);
    wait_fills();
    generator = GEN_RANDOM;
    fill_traffic_mask = '1;
    fill_gap_min = 0;
    fill_gap_max = 4;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    wait_checkpoints(1, 400000);
    fill_traffic_on = 0;
    if (m.last_checkpoint_length < LIST_CLOSE_AT || m.last_checkpoint_length > LIST_ENTRIES)
      tb_fail($sformatf("first checkpoint lists %0d segments, expected a close at %0d with room for the updates in flight",
                        m.last_checkpoint_length, LIST_CLOSE_AT));
    check_list_rate();
    drain_and_check();
  endtask

  // The two completions come in consecutive cycles. The next close needs the
  // checkpoint's, and the next checkpoint the eviction page's.
  task automatic checkpoint_beside_eviction(int slot, int segment, bit checkpoint_first);
    int checkpoints;
    int evictions;
    int checkpoint_write = -1;
    int eviction_write = -1;
    wait_closed();
    checkpoints = m.checkpoints;
    for (int i = 0; i < 6; i++)
      push_update(lpn_of(m.slot_res[(slot + 1 + i % 2) % SLOTS].segment, 40 + i, i % 4), random_ppa(), PPA_NONE);
    wait_acks();
    hold_kinds = (1 << KIND_CHECKPOINT) | (1 << KIND_EVICTION);
    close_epoch();
    wait_checkpoints(checkpoints + 1);
    push_update(lpn_of(m.slot_res[slot].segment, 3, 3), random_ppa(), PPA_NONE);
    wait_acks();
    evictions = m.eviction_pages;
    fill(slot, segment);
    while (m.eviction_pages == evictions && cycle < cycle_limit && m.errors == 0)
      @(posedge clk_core);
    wait_fills();
    foreach (held_number[i])
      if (m.writes[held_number[i]].kind == int'(KIND_CHECKPOINT))
        checkpoint_write = held_number[i];
      else
        eviction_write = held_number[i];
    if (held_number.size() != 2 || checkpoint_write < 0 || eviction_write < 0) begin
      tb_fail($sformatf("bench: %0d writes held, expected a checkpoint and an eviction page", held_number.size()));
      return;
    end
    held_number.delete();
    held_error.delete();
    hold_kinds = 0;
    wait_core(50);
    if (checkpoint_first) begin
      complete_id(m.writes[checkpoint_write].id, 0);
      complete_id(m.writes[eviction_write].id, 0);
    end else begin
      complete_id(m.writes[eviction_write].id, 0);
      complete_id(m.writes[checkpoint_write].id, 0);
    end
    close_epoch();
    wait_checkpoints(checkpoints + 2);
    wait_retired();
  endtask

  task automatic test_checkpoint();
    logic [31:0] epoch;
    logic [31:0] value;
    int frozen_before;
    int journal_before;
    int failed;
    for (int k = 0; k < 4; k++)
      fill(k, 'h800 + k);
    wait_fills();

    // a close waits for the previous checkpoint to complete
    for (int i = 0; i < 10; i++)
      push_update(lpn_of('h800 + i % 2, i, 0), random_ppa(), PPA_NONE);
    wait_acks();
    hold_kinds = 1 << KIND_CHECKPOINT;
    close_epoch();
    wait_checkpoints(1);
    for (int i = 0; i < 10; i++)
      push_update(lpn_of('h802, i, 0), random_ppa(), PPA_NONE);
    wait_acks();
    frozen_before = m.frozen_pages;
    journal_before = m.journal_pages;
    close_epoch();
    wait_core(2000);
    reg_rd(REG_EPOCH, epoch);
    if (epoch !== m.first_epoch + 1)
      tb_fail($sformatf("EPOCH %0d while the previous checkpoint is not complete, expected %0d", epoch, m.first_epoch + 1));
    if (m.frozen_pages != frozen_before || m.journal_pages != journal_before || m.checkpoints != 1)
      tb_fail("close went ahead before the previous checkpoint completed");
    hold_kinds = 0;
    release_held();
    wait_checkpoints(2);

    // a checkpoint waits for every write of its epoch
    for (int i = 0; i < 10; i++)
      push_update(lpn_of('h803, i, 0), random_ppa(), PPA_NONE);
    wait_acks();
    hold_kinds = 1 << KIND_FROZEN;
    close_epoch();
    wait_core(2500);
    if (m.checkpoints != 2)
      tb_fail("checkpoint sent while a frozen page of its epoch is not complete");
    hold_kinds = 0;
    release_held();
    wait_checkpoints(3);
    if (m.checkpoints_failed_seen != 0)
      tb_fail("checkpoint marked failed without any error");

    // an error completion fails the epoch and every later one
    for (int i = 0; i < 10; i++)
      push_update(lpn_of('h800, i, 1), random_ppa(), PPA_NONE);
    wait_acks();
    err_kind_once = 1 << KIND_JOURNAL;
    close_epoch();
    wait_checkpoints(4);
    wait_retired();
    if (retire_error_events == 0)
      tb_fail("no ret_error for a write completed with an error");
    wait_reg(80);
    if (reg_irq !== 1'b1)
      tb_fail("reg_irq low after an error completion with IRQ_ENABLE.ERROR set");
    reg_expect(REG_ERROR_COUNT, 1, "error count");
    reg_rd(REG_STATUS, value);
    if (value[3] !== 1'b1)
      tb_fail($sformatf("STATUS %08h without FAILED after a failed checkpoint", value));
    push_update(lpn_of('h801, 3, 1), random_ppa(), PPA_NONE);
    wait_acks();
    err_kind_once = 1 << KIND_CHECKPOINT;
    close_epoch();
    wait_checkpoints(5);
    close_epoch();
    wait_checkpoints(6);
    close_epoch();
    wait_checkpoints(7);
    if (m.checkpoints_failed_seen != 4)
      tb_fail($sformatf("%0d checkpoints marked failed, expected 4", m.checkpoints_failed_seen));
    reg_wr(REG_IRQ_STATUS, 32'h7);
    wait_reg(8);
    if (reg_irq !== 1'b0)
      tb_fail("reg_irq high after IRQ_STATUS was cleared");
    wait_retired();
    check_counters("after failed checkpoints");

    // a core reset ends the failure
    pulse_core_reset(6);
    wait_reg(30);
    arm();
    for (int k = 0; k < 2; k++)
      fill(k, 'h810 + k);
    wait_fills();
    push_update(lpn_of('h810, 0, 0), random_ppa(), PPA_NONE);
    wait_acks();
    close_epoch();
    wait_checkpoints(1);
    if (m.checkpoints_failed_seen != 4)
      tb_fail("checkpoint marked failed after a core reset");
    wait_reg(80);
    reg_rd(REG_STATUS, value);
    if (value[3] !== 1'b0)
      tb_fail($sformatf("STATUS %08h still FAILED after a clean checkpoint", value));

    // a list of twelve entries, two a beat
    set_reserve(0);
    for (int k = 2; k < SLOTS; k++)
      fill(k, 'h820 + k);
    wait_fills();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLOTS; k++)
        push_update(lpn_of(m.slot_res[k].segment, round, 0), random_ppa(), PPA_NONE);
      wait_acks();
      if (round == 0) begin
        for (int k = 0; k < SLOTS; k++)
          fill(k, 'h830 + k);
        wait_fills();
      end
    end
    close_epoch();
    wait_checkpoints(2);
    if (m.last_checkpoint_length != 2 * SLOTS)
      tb_fail($sformatf("checkpoint lists %0d segments, expected %0d", m.last_checkpoint_length, 2 * SLOTS));
    check_list_rate();

    // checkpoint completions out of order
    checkpoint_beside_eviction(2, 'h840, 1);
    checkpoint_beside_eviction(5, 'h841, 0);

    // error completion of a checkpoint
    wait_closed();
    failed = m.checkpoints_failed_seen;
    push_update(lpn_of(m.slot_res[0].segment, 60, 2), random_ppa(), PPA_NONE);
    wait_acks();
    err_kind_once = 1 << KIND_CHECKPOINT;
    close_epoch();
    wait_checkpoints(m.checkpoints + 1);
    wait_retired();
    if (m.checkpoints_failed_seen != failed)
      tb_fail("checkpoint marked failed before its own error completion");
    for (int i = 0; i < 2; i++) begin
      push_update(lpn_of(m.slot_res[1].segment, 60 + i, 2), random_ppa(), PPA_NONE);
      wait_acks();
      close_epoch();
      wait_checkpoints(m.checkpoints + 1);
    end
    if (m.checkpoints_failed_seen != failed + 2)
      tb_fail($sformatf("%0d checkpoints marked failed after an error completion of a checkpoint, expected 2", m.checkpoints_failed_seen - failed));
    wait_reg(80);
    reg_rd(REG_STATUS, value);
    if (value[3] !== 1'b1)
      tb_fail($sformatf("STATUS %08h without FAILED after an error completion of a checkpoint", value));

    // completions at random latency with errors now and then
    error_pct = 5;
    for (int k = 2; k < 4; k++)
      fill(k, 'h812 + k);
    wait_fills();
    generator = GEN_RANDOM;
    for (int i = 0; i < 4; i++) begin
      wait_core(1500);
      close_epoch();
    end
    error_pct = 0;
    drain_and_check();
  endtask

  task automatic test_retire();
    int count;
    int order [$];
    set_reserve(0);
    for (int k = 0; k < SLOTS; k++)
      fill(k, 'h900 + k);
    wait_fills();
    for (int k = 0; k < SLOTS; k++)
      push_update(lpn_of('h900 + k, 1, 1), random_ppa(), PPA_NONE);
    wait_acks();
    completions_auto = 0;
    close_epoch();
    wait_sent(SLOTS + 1);
    wait_core(20);

    // drops for an idle entry and a wrong wrap phase
    complete_id(7'd40, 0);
    complete_id(7'h41, 0);
    wait_core(10);

    // out of order, a repeat, then a run of four completed last first
    complete_id(m.writes[5].id, 0);
    wait_core(10);
    complete_id(m.writes[5].id, 0);
    wait_core(10);
    if (m.retire_events != 0)
      tb_fail("retire before the oldest write completed");
    for (int i = 3; i >= 0; i--)
      complete_id(m.writes[i].id, 0);
    wait_core(12);
    if (retire4_at_head != 1 || retire4_id !== m.writes[0].id)
      tb_fail("four consecutive completed writes not retired in one cycle");
    complete_id(m.writes[4].id, 0);
    complete_id(m.writes[6].id, 1);
    for (int i = 7; i <= SLOTS; i++)
      complete_id(m.writes[i].id, 0);
    wait_core(12);
    complete_id(m.writes[0].id, 0);
    wait_core(4);
    if (m.retire_head != SLOTS + 1)
      tb_fail($sformatf("%0d writes retired of %0d", m.retire_head, SLOTS + 1));
    if (retire_error_events != 1)
      tb_fail("write completed with an error not retired with ret_error");
    held_number.delete();
    held_error.delete();
    completions_auto = 1;
    wait_checkpoints(1);
    wait_retired();
    check_counters("after the directed completions");

    // no packet starts with all entries outstanding
    completions_auto = 0;
    count = m.writes.size();
    generator = GEN_RANDOM;
    fill_gap_min = 0;
    fill_gap_max = 20;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    while (m.writes.size() < count + SB_ENTRIES && cycle < cycle_limit && m.errors == 0)
      @(posedge clk_core);
    wait_core(1500);
    if (m.writes.size() != count + SB_ENTRIES)
      tb_fail($sformatf("%0d packets sent with completions held, expected %0d", m.writes.size() - count, SB_ENTRIES));
    fill_traffic_on = 0;
    generator = GEN_OFF;

    // complete them one a cycle in random order, the oldest four last first
    for (int i = 3; i >= 0; i--)
      order.push_back(held_number[i]);
    for (int i = 4; i < held_number.size(); i++)
      order.insert($urandom_range(order.size()), held_number[i]);
    foreach (order[i])
      complete_id(m.writes[order[i]].id, $urandom_range(9) == 0);
    held_number.delete();
    held_error.delete();
    completions_auto = 1;
    wait_acks();
    wait_retired();
    if (m.retire_max < 4)
      tb_fail($sformatf("at most %0d writes retired in one cycle", m.retire_max));
    $display("FIGURE retire_per_cycle_max %0d", m.retire_max);
    drain_and_check();
  endtask

  task automatic test_resets();
    int config_cycles;
    logic [31:0] value;
    logic [31:0] epoch_before;
    int drops;
    for (int k = 0; k < 4; k++)
      fill(k, 'hA00 + k);
    wait_fills();
    fabric_latency_min = 40;
    fabric_latency_max = 300;
    generator = GEN_RANDOM;
    move_pct = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    fill_traffic_mask = 'hF;
    fill_gap_min = 50;
    fill_gap_max = 300;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    wait_core(2500 + $urandom_range(500));

    // writes left outstanding at the reset come back late
    hold_kinds = '1;
    begin
      int t = 0;
      while (held_number.size() == 0 && t < 4000) begin
        @(posedge clk_core);
        t++;
      end
    end
    wait_core($urandom_range(200));

    // core reset in mid traffic with a command crossing
    fill_traffic_on = 0;
    fork
      close_epoch();
    join_none
    while (reg_req !== 1'b1)
      @(posedge clk_core);
    wait_core(3);
    late_ids.delete();
    @(posedge clk_core);
    #(core_period * 0.55);
    rst_core_n = 0;
    wait_core(5);
    fill(0, 'hA10);
    wait_core(4);
    #(core_period * 0.3);
    rst_core_n = 1;
    hold_kinds = 0;
    wait_core(3);
    while (core_in_reset)
      @(posedge clk_core);
    // the configuration reaches the core within 16 register cycles of the release
    config_cycles = int'(16.0 * 2.0 * REG_HALF_NS / core_period) + 16;
    wait_core(config_cycles);
    if (first_accept_after_reset < 0 || fill_first_beat_edge < core_release_edge)
      tb_fail($sformatf("update or fill offered through the core reset not taken within %0d cycles of its end (edge %0d)",
                        config_cycles, core_release_edge));
    $display("note: after the core reset, first update taken %0d and first fill beat %0d cycles after the release",
             first_accept_after_reset - core_release_edge, fill_first_beat_edge - core_release_edge);
    wait_reg(40);
    if (reg_lock)
      tb_fail("command pending at the core reset never acknowledged");
    wait_reg(40);
    reg_rd(REG_EPOCH, value);
    if (value !== epoch_start_cfg)
      tb_fail($sformatf("EPOCH %0d after a core reset, expected %0d: a pending close ran after the reset", value, epoch_start_cfg));
    reg_rd(REG_STATUS, value);
    if (value[2] !== 1'b0)
      tb_fail($sformatf("STATUS %08h armed after a core reset", value));

    // late completions of writes sent before the reset are dropped until ARM
    if (late_ids.size() == 0)
      tb_fail("bench: no write outstanding at the core reset");
    drops = late_ids.size();
    foreach (late_ids[i])
      complete_id(late_ids[i], 0);
    late_ids.delete();
    wait_core(400);
    if (m.writes.size() != 0)
      tb_fail("packet started before ARM");
    wait_reg(80);
    reg_expect(REG_CPL_DROPS, 32'(drops), "completions before ARM");
    arm_after_reset();
    fill(1, 'hA11);
    fill(2, 'hA12);
    fill(3, 'hA13);
    wait_fills();
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    wait_core(2000);

    // long core reset with a command during it
    fill_traffic_on = 0;
    generator = GEN_OFF;
    wait_fills();
    pulse_core_reset(3);
    wait_core(30);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 0;
    wait_reg(80);
    reg_rd(REG_STATUS, value);
    if (value[0] !== 1'b1)
      tb_fail($sformatf("STATUS %08h without CORE_RESET during a core reset", value));
    close_epoch();
    wait_reg(4);
    reg_rd(REG_STATUS, value);
    if (value[1] !== 1'b1)
      tb_fail($sformatf("STATUS %08h without NOT_EXECUTED after a command during a core reset", value));
    @(posedge clk_core);
    #(core_period * 0.6);
    rst_core_n = 1;
    arm_after_reset();
    wait_reg(80);
    reg_rd(REG_STATUS, value);
    if (value[0] !== 1'b0)
      tb_fail($sformatf("STATUS %08h still CORE_RESET after the release", value));
    reg_rd(REG_EPOCH, value);
    if (value !== epoch_start_cfg)
      tb_fail($sformatf("EPOCH %0d after a close during the core reset", value));

    // register reset alone in mid traffic, with a command in flight
    for (int k = 0; k < 4; k++)
      fill(k, 'hA20 + k);
    wait_fills();
    generator = GEN_RANDOM;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    reg_wr(REG_IRQ_ENABLE, 7);
    reg_wr(REG_CLOSE_PAGES, 16'h40);
    reg_wr(REG_EPOCH_START, 32'h55);
    wait_reg(80);
    reg_rd(REG_EPOCH, epoch_before);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1;
    @(negedge clk_reg);
    reg_req <= 1;
    reg_write <= 1;
    reg_addr <= REG_COMMAND;
    reg_wdata <= 32'h1;
    wait_reg(2);
    #(2.9);
    rst_reg_n = 0;
    @(negedge clk_reg);
    reg_req <= 0;
    wait_reg(3);
    reg_req <= 1;
    reg_write <= 0;
    reg_addr <= REG_ID;
    wait_reg(2);
    #(6.1);
    rst_reg_n = 1;
    epoch_start_cfg = 0;
    m.reserve = 2;
    begin
      int guard = 0;
      while (reg_ack !== 1'b1 && guard < 200) begin
        @(negedge clk_reg);
        guard++;
      end
      if (reg_rdata !== ID_VALUE)
        tb_fail($sformatf("first read after the register reset gave %08h", reg_rdata));
      reg_req <= 0;
      while (reg_ack !== 1'b0 && guard < 400) begin
        @(negedge clk_reg);
        guard++;
      end
      if (guard >= 400)
        tb_fail("first access after the register reset not completed");
    end
    reg_lock = 0;
    reg_expect(REG_CONTROL, 1, "CONTROL after register reset");
    reg_expect(REG_SHADOW_RESERVE, 2, "SHADOW_RESERVE after register reset");
    reg_expect(REG_CLOSE_PAGES, 0, "CLOSE_PAGES after register reset");
    reg_expect(REG_EPOCH_START, 0, "EPOCH_START after register reset");
    reg_expect(REG_IRQ_ENABLE, 1, "IRQ_ENABLE after register reset");
    wait_reg(80);
    reg_rd(REG_EPOCH, value);
    if (value === epoch_before + 1)
      $display("note: close in flight at the register reset had run");
    else if (value === epoch_before)
      $display("note: close in flight at the register reset had not run");
    else
      tb_fail($sformatf("EPOCH %0d after a register reset, %0d before", value, epoch_before));

    // the master starts the abandoned command again
    close_epoch();
    wait_core(2000);
    close_epoch();
    wait_core(2000);

    // Late completions after a register reset and two core resets. Ids restart
    // at 0 at each core reset, so only the missing ARM keeps them from new writes.
    hold_kinds = '1;
    while (held_number.size() < 4 && cycle < cycle_limit)
      @(posedge clk_core);
    fill_traffic_on = 0;
    generator = GEN_OFF;
    wait_fills();
    late_ids.delete();
    pulse_core_reset(4);
    hold_kinds = 0;
    drops = late_ids.size();
    if (drops == 0)
      tb_fail("bench: no write outstanding at the first core reset");
    wait_core(200);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1;
    #(3.3);
    rst_reg_n = 0;
    wait_reg(4);
    #(4.1);
    rst_reg_n = 1;
    epoch_start_cfg = 0;
    m.reserve = 2;

    // command in the first cycle after it
    do
      @(negedge clk_reg);
    while (!reg_sync2);
    reg_lock = 0;
    reg_access(1, REG_COMMAND, 32'h1, value, 1);
    wait_reg(80);
    reg_rd(REG_STATUS, value);
    if (value[1] !== 1'b0)
      tb_fail($sformatf("STATUS %08h: command in the first cycle after a register reset not run", value));
    reg_rd(REG_EPOCH, value);
    if (value !== epoch_start_cfg + 1)
      tb_fail($sformatf("EPOCH %0d after a close in the first cycle after a register reset, expected %0d", value, epoch_start_cfg + 1));
    pulse_core_reset(5);
    wait_reg(30);

    // pages ready, nothing sent before ARM
    for (int k = 0; k < 3; k++)
      fill(k, 'hA30 + k);
    wait_fills();
    for (int i = 0; i < 12; i++)
      push_update(lpn_of('hA30 + i % 3, i, 1), random_ppa(), PPA_NONE);
    wait_acks();
    close_epoch();
    foreach (late_ids[i])
      complete_id(late_ids[i], 0);
    late_ids.delete();
    wait_core(600);
    if (m.writes.size() != 0)
      tb_fail("packet started before ARM after two core resets");
    wait_reg(80);
    reg_expect(REG_CPL_DROPS, 32'(drops), "late completions after a register reset and two core resets");
    reg_rd(REG_STATUS, value);
    if (value[2] !== 1'b0)
      tb_fail($sformatf("STATUS %08h armed after a register reset and two core resets", value));
    arm();
    wait_checkpoints(1);
    drain_and_check();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [15:0] unmapped [6] = '{16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h4000, 16'hFFFC};
    logic [15:0] readonly [9] = '{REG_ID, REG_STATUS, REG_EPOCH, REG_FILL_DROPS, REG_CPL_DROPS, REG_CPL_DROP_ID, REG_ERROR_COUNT, REG_CHECKPOINTS, REG_COMMAND};
    logic [31:0] readonly_value [9];

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 1, "CONTROL reset value");
    reg_expect(REG_SHADOW_RESERVE, 2, "SHADOW_RESERVE reset value");
    reg_expect(REG_CLOSE_PAGES, 0, "CLOSE_PAGES reset value");
    reg_expect(REG_EPOCH_START, 0, "EPOCH_START reset value");
    reg_expect(REG_COMMAND, 0, "COMMAND reads");
    wait_reg(70);
    reg_expect(REG_STATUS, 0, "STATUS before ARM");
    reg_expect(REG_EPOCH, 0, "EPOCH reset value");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 1, "IRQ_ENABLE reset value");
    reg_expect(REG_FILL_DROPS, 0, "FILL_DROPS reset value");
    reg_expect(REG_CPL_DROPS, 0, "CPL_DROPS reset value");
    reg_expect(REG_CPL_DROP_ID, 0, "CPL_DROP_ID reset value");
    reg_expect(REG_ERROR_COUNT, 0, "ERRORS reset value");
    reg_expect(REG_CHECKPOINTS, 0, "CHECKPOINTS reset value");

    // field widths of the writable registers
    reg_wr(REG_SHADOW_RESERVE, '1);
    reg_expect(REG_SHADOW_RESERVE, 32'hF, "SHADOW_RESERVE width");
    reg_wr(REG_SHADOW_RESERVE, 32'h5);
    reg_expect(REG_SHADOW_RESERVE, 32'h5, "SHADOW_RESERVE");
    reg_wr(REG_CLOSE_PAGES, '1);
    reg_expect(REG_CLOSE_PAGES, 32'hFFFF, "CLOSE_PAGES width");
    reg_wr(REG_CLOSE_PAGES, 32'h1234_5678);
    reg_expect(REG_CLOSE_PAGES, 32'h5678, "CLOSE_PAGES");
    reg_wr(REG_EPOCH_START, 32'hA5C3_0F96);
    reg_expect(REG_EPOCH_START, 32'hA5C3_0F96, "EPOCH_START");
    reg_wr(REG_IRQ_ENABLE, '1);
    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
    reg_wr(REG_CONTROL, '1);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL width");
    m.enable = EITHER;
    reg_wr(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    reg_wr(REG_CONTROL, 32'h1);
    reg_wr(REG_SHADOW_RESERVE, 32'h2);
    reg_wr(REG_CLOSE_PAGES, 32'h0);
    reg_wr(REG_EPOCH_START, 32'h0);
    reg_wr(REG_IRQ_ENABLE, 32'h1);
    wait_reg(20);
    m.enable = KNOWN_ON;

    // read-only registers ignore writes, unmapped addresses read zero
    foreach (readonly[i])
      reg_rd(readonly[i], readonly_value[i]);
    foreach (readonly[i])
      if (readonly[i] != REG_COMMAND)
        reg_wr(readonly[i], ~readonly_value[i]);
    foreach (readonly[i])
      reg_expect(readonly[i], readonly_value[i], "read-only register after a write");
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], '1);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_expect(REG_CONTROL, 1, "CONTROL after writes to unmapped addresses");
    reg_expect(REG_IRQ_ENABLE, 1, "IRQ_ENABLE after writes to unmapped addresses");
    arm();
    for (int k = 0; k < 4; k++)
      fill(k, 'hB00 + k);
    wait_fills();

    // fill drop interrupt, masked then enabled, then cleared
    fill(SLOTS < 8 ? 7 : 0, SLOTS < 8 ? 'hB10 : 'hB00);
    wait_fills();
    wait_reg(80);
    reg_expect(REG_FILL_DROPS, 1, "FILL_DROPS");
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a dropped fill");
    if (reg_irq !== 1'b0)
      tb_fail("reg_irq high with FILL_DROP masked");
    reg_wr(REG_IRQ_ENABLE, 32'h4);
    wait_reg(4);
    if (reg_irq !== 1'b1)
      tb_fail("reg_irq low with FILL_DROP pending and enabled");
    reg_wr(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 1 to other bits");
    reg_wr(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    wait_reg(4);
    if (reg_irq !== 1'b0)
      tb_fail("reg_irq high after IRQ_STATUS was cleared");

    // dropped completion
    complete_id(7'h55, 0);
    wait_reg(80);
    reg_expect(REG_CPL_DROPS, 1, "CPL_DROPS");
    reg_expect(REG_CPL_DROP_ID, 32'h55, "CPL_DROP_ID");
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a dropped completion");
    if (reg_irq !== 1'b0)
      tb_fail("reg_irq high with CPL_DROP masked");
    reg_wr(REG_IRQ_ENABLE, 32'h2);
    wait_reg(4);
    if (reg_irq !== 1'b1)
      tb_fail("reg_irq low with CPL_DROP pending and enabled");
    reg_wr(REG_IRQ_STATUS, 32'h2);

    // bit cleared as soon as it is seen
    for (int i = 0; i < 3; i++) begin
      logic [31:0] unused;
      int guard = 0;
      complete_id(7'h60 + 7'(i), 0);
      while (reg_irq !== 1'b1 && guard < 200) begin
        @(negedge clk_reg);
        guard++;
      end
      if (guard >= 200)
        tb_fail("reg_irq not raised by a dropped completion");
      reg_access(1, REG_IRQ_STATUS, 32'h2, unused, 1);
      wait_reg(100);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared at once after a dropped completion");
      if (reg_irq !== 1'b0)
        tb_fail("reg_irq set again with no new event");
    end
    reg_wr(REG_IRQ_ENABLE, 32'h1);

    // error completion
    for (int i = 0; i < 6; i++)
      push_update(lpn_of('hB00, i, 0), random_ppa(), PPA_NONE);
    wait_acks();
    err_kind_once = 1 << KIND_JOURNAL;
    close_epoch();
    wait_checkpoints(1);
    wait_retired();
    wait_reg(80);
    reg_expect(REG_ERROR_COUNT, 1, "ERRORS");
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after an error completion");
    if (reg_irq !== 1'b1)
      tb_fail("reg_irq low after an error completion");
    reg_wr(REG_IRQ_STATUS, 32'h1);
    wait_reg(4);
    if (reg_irq !== 1'b0)
      tb_fail("reg_irq high after clearing ERROR");
    reg_expect(REG_CHECKPOINTS, 1, "CHECKPOINTS");

    // updates rejected while disabled
    set_enable(0);
    for (int i = 0; i < 8; i++)
      push_update(lpn_of('hB01, i, 1), random_ppa(), PPA_NONE);
    wait_acks();
    if (m.rejected != 8)
      tb_fail($sformatf("%0d updates rejected of 8 with ENABLE off", m.rejected));
    set_enable(1);

    // The status crossing must deliver each event once. A dropped completion's
    // bit is cleared as soon as it is seen, and a core reset then stops the
    // core side of the crossing at a different point in each round, which must
    // not set the bit again.
    reg_wr(REG_IRQ_ENABLE, 32'h2);
    for (int round = 0; round < 12; round++) begin
      logic [31:0] unused;
      int guard = 0;
      complete_id(7'h70 + 7'(round), 0);
      do begin
        @(posedge clk_reg);
        #0.1;
        guard++;
      end while (reg_irq !== 1'b1 && guard < 200);
      if (guard >= 200)
        tb_fail("reg_irq not raised by a dropped completion");
      fork
        reg_access(1, REG_IRQ_STATUS, 32'h2, unused, 1);
        begin
          #(2.0 + core_period * round);
          rst_core_n = 0;
          wait_core(4);
          #(core_period * 0.4);
          rst_core_n = 1;
        end
      join
      wait_reg(100);
      reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after a core reset %0.2f ns after CPL_DROP was seen and cleared", 2.1 + core_period * round));
      if (reg_irq !== 1'b0)
        tb_fail("reg_irq set again by a dropped completion that was already seen and cleared");
    end
    reg_wr(REG_IRQ_ENABLE, 32'h1);

    // EPOCH_START wider than the descriptor field, and no interrupt bit from
    // the counts that a core reset clears
    epoch_start_cfg = 32'h0100_00FE;
    reg_wr(REG_EPOCH_START, epoch_start_cfg);
    reg_wr(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the core reset");
    wait_reg(20);
    pulse_core_reset(5);
    wait_reg(80);
    reg_expect(REG_EPOCH, epoch_start_cfg, "EPOCH after a core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
    reg_expect(REG_ERROR_COUNT, 32'h0, "ERRORS after a core reset");
    arm();
    for (int k = 0; k < 4; k++)
      fill(k, 'hB20 + k);
    wait_fills();

    // FILL_DROPS stops at its top value, and a drop still sets its bit
    for (int i = 0; i < 'hFFFF + 4; i++)
      fill(0, 'hB21, 1);
    wait_fills(400000);
    wait_reg(80);
    reg_expect(REG_FILL_DROPS, 32'hFFFF, "FILL_DROPS after 65,539 dropped fills");
    reg_wr(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing FILL_DROP");
    fill(0, 'hB21, 1);
    wait_fills();
    wait_reg(80);
    reg_expect(REG_FILL_DROPS, 32'hFFFF, "FILL_DROPS saturated");
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a dropped fill with FILL_DROPS saturated");
    reg_wr(REG_IRQ_STATUS, 32'h4);

    // traffic under random flush stalls, with closes
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    generator = GEN_RANDOM;
    move_pct = 20;
    fill_traffic_mask = 'hF;
    fill_gap_min = 100;
    fill_gap_max = 600;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    for (int i = 0; i < 3; i++) begin
      wait_core(2000);
      close_epoch();
      wait_checkpoints(i + 1);
    end
    wait_core(1500);
    reg_rd(REG_EPOCH, value);
    if (value < epoch_start_cfg + 2)
      tb_fail($sformatf("EPOCH %08h after three closes from %08h", value, epoch_start_cfg));
    drain_and_check();
  endtask

  task automatic test_stress();
    set_reserve(1);
    for (int k = 0; k < SLOTS - 1; k++)
      fill(k, 'hD00 + k);
    wait_fills();
    fabric_latency_min = 4;
    fabric_latency_max = 400;
    error_pct = 3;
    generator = GEN_RANDOM;
    move_pct = 25;
    bad_move_pct = 5;
    ready_mode = READY_RANDOM;
    fill_traffic_mask = (1 << (SLOTS - 1)) - 1;
    fill_gap_min = 50;
    fill_gap_max = 400;
    fill_gap_pct = 10;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    reg_wr(REG_CLOSE_PAGES, 1);
    for (int i = 0; i < 6; i++) begin
      ready_pct = $urandom_range(100, 30);
      wait_core(3000);
      if (i[0])
        close_epoch();
    end
    fill_gap_pct = 0;
    error_pct = 0;
    $display("note: %0d applied, %0d stale, %0d miss, %0d checkpoints, %0d failed",
             m.applied, m.stale, m.misses, m.checkpoints, m.checkpoints_failed_seen);
    drain_and_check();
  endtask

  task automatic test_workload();
    real steady_update;
    real steady_beat;
    real close_update;
    real close_beat;
    for (int k = 0; k < 4; k++)
      fill(k, 'hC00 + k);
    wait_fills();
    fabric_latency_min = 16;
    fabric_latency_max = 160;
    generator = GEN_RANDOM;
    move_pct = 15;
    bad_move_pct = 3;
    fill_traffic_mask = 'hF;
    fill_gap_min = 200;
    fill_gap_max = 900;
    fill_traffic_on = 1;
    fork
      fill_traffic();
    join_none
    wait_core(2000);

    // steady phase
    window_cycles = 0;
    window_updates = 0;
    window_span = 0;
    window_gaps = 0;
    window_on = 1;
    wait_core(16000);
    window_on = 0;
    steady_update = real'(window_cycles) / real'(window_updates);
    steady_beat = real'(window_span) / real'(window_gaps);
    $display("note: steady phase %0d cycles, %0d updates, %0d beat intervals", window_cycles, window_updates, window_gaps);
    $display("FIGURE update_interval_cycles %0.3f", steady_update);
    $display("FIGURE flush_beat_interval_cycles %0.3f", steady_beat);

    // close phase
    reg_wr(REG_CLOSE_PAGES, 2);
    wait_reg(20);
    window_cycles = 0;
    window_updates = 0;
    window_span = 0;
    window_gaps = 0;
    window_on = 1;
    wait_core(12000);
    window_on = 0;
    close_update = real'(window_cycles) / real'(window_updates);
    close_beat = real'(window_span) / real'(window_gaps);
    $display("note: close phase %0d cycles, %0d updates, %0d beat intervals, %0d checkpoints", window_cycles, window_updates, window_gaps, m.checkpoints);
    $display("note: %0d applied, %0d stale, %0d miss, %0d journal, %0d eviction, %0d frozen pages",
             m.applied, m.stale, m.misses, m.journal_pages, m.eviction_pages, m.frozen_pages);
    if (m.checkpoints < 2)
      tb_fail($sformatf("%0d checkpoints in the close phase", m.checkpoints));
    $display("FIGURE update_interval_close_cycles %0.3f", close_update);
    $display("FIGURE flush_beat_interval_close_cycles %0.3f", close_beat);
    drain_and_check();
  endtask

  // run

  initial begin
    m = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle_limit = test_name == "dirtylist" || test_name == "regs" ? 600000 : 400000;
    if (crc_string("123456789") !== 32'hE306_9283)
      tb_fail("bench CRC-32C check value wrong");
    $display("note: test %s seed %0d, %0d slots", test_name, seed, SLOTS);
    init_dut(test_name != "regs");
    case (test_name)
      "latency": test_latency();
      "gcmove": test_gcmove();
      "fill": test_fill();
      "cow": test_cow();
      "journal": test_journal();
      "dirtylist": test_dirtylist();
      "checkpoint": test_checkpoint();
      "retire": test_retire();
      "resets": test_resets();
      "regs": test_regs();
      "workload": test_workload();
      "stress": test_stress();
      default: tb_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog and early stop
  initial begin
    int countdown = -1;
    forever begin
      @(posedge clk_core);
      if (cycle > cycle_limit) begin
        tb_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
        finish_run();
      end
      if (m != null && m.errors > 0) begin
        if (countdown < 0)
          countdown = 40;
        else if (countdown == 0)
          finish_run();
        else
          countdown--;
      end
    end
  end

  task automatic finish_run();
    $display("note: %0d core cycles, %0d updates acknowledged, %0d packets, %0d checkpoints, %0d core resets",
             cycle, m.acks, m.packets, m.checkpoints, core_resets);
    if (m.errors > 0)
      $display("BENCH FAIL (%0d errors)", m.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule

package jfe_ref_pkg;

  import jfe_pkg::*;

  localparam int SLOTS = SLOTS_DEFAULT;

  // allowed outcomes, one bit a status
  localparam int ALLOW_APPLIED = 1;
  localparam int ALLOW_STALE = 2;
  localparam int ALLOW_MISS = 4;
  localparam int ALLOW_REJECTED = 8;

  // a core setting known off, known on, or crossing
  localparam int KNOWN_OFF = 0;
  localparam int KNOWN_ON = 1;
  localparam int EITHER = 2;

  // dirty list length that closes the epoch
  localparam int LIST_CLOSE_AT = 248;

  // race window of an update against a fill's first beat
  localparam int FILL_RACE_CYCLES = 3;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // crc-32c, reflected polynomial 0x82F63B78
  logic [31:0] crc_table [256];
  bit crc_ready = 0;

  function automatic void crc_build();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int k = 0; k < 8; k++)
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      crc_table[i] = value;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] data);
    return (state >> 8) ^ crc_table[(state[7:0] ^ data)];
  endfunction

  function automatic logic [31:0] crc_beats(const ref beat_t beats [$]);
    logic [31:0] state;
    if (!crc_ready)
      crc_build();
    if (beats.size() == 0)
      return 32'h0;
    state = '1;
    foreach (beats[b])
      for (int k = 0; k < BEAT_BITS / 8; k++)
        state = crc_byte(state, beats[b][8*k +: 8]);
    return ~state;
  endfunction

  function automatic logic [31:0] crc_string(string text);
    logic [31:0] state;
    if (!crc_ready)
      crc_build();
    state = '1;
    for (int i = 0; i < text.len(); i++)
      state = crc_byte(state, text[i]);
    return ~state;
  endfunction

  // first contents of a segment that was never written back
  function automatic logic [31:0] seed_entry(int segment, int word, int lane);
    logic [31:0] value;
    value = 32'(segment) * 32'h9E37_79B1 + 32'(word * 4 + lane) * 32'h85EB_CA77 + 32'h1234_5678;
    value = value ^ (value >> 15);
    if (value == PPA_NONE)
      value = 32'h0BAD_F00D;
    return value;
  endfunction

  function automatic logic [31:0] lane_of(word_t word, int lane);
    return word[32*lane +: 32];
  endfunction

  class segment_image;
    word_t words [WORDS];
  endclass

  // one stay of a segment in a slot, from the fill that loaded it
  class residency;
    int id;
    int segment;
    int slot;
    word_t base [WORDS];
    word_t now [WORDS];
    int upd_index [$];
    int upd_word [$];
    int upd_lane [$];
    logic [31:0] upd_value [$];
    bit ended;
    bit evicted;

    function new(int id, int segment, int slot);
      this.id = id;
      this.segment = segment;
      this.slot = slot;
      ended = 0;
      evicted = 0;
    endfunction

    function void apply(int index, int word, int lane, logic [31:0] value);
      now[word][32*lane +: 32] = value;
      upd_index.push_back(index);
      upd_word.push_back(word);
      upd_lane.push_back(lane);
      upd_value.push_back(value);
    endfunction

    // words with the updates whose apply index is below cut
    function void image(int cut, output word_t words [WORDS]);
      words = base;
      foreach (upd_index[i])
        if (upd_index[i] < cut)
          words[upd_word[i]][32*upd_lane[i] +: 32] = upd_value[i];
    endfunction
  endclass

  class pending_update;
    logic [103:0] data;
    longint accepted;
    residency target;
    bit either_miss;
    bit sure_miss;
    int enable;
    int waits_fill_slot;
  endclass

  class fill_packet;
    int slot;
    int segment;
    longint presented;
    int verdict;
    residency old;
    beat_t beats [$];
  endclass

  class fill_job;
    int slot;
    int segment;
    int beats;
    bit on_accept;
  endclass

  // fill verdicts
  localparam int FILL_LOAD = 0;
  localparam int FILL_BAD_SLOT = 1;
  localparam int FILL_RESIDENT = 2;
  localparam int FILL_RESERVE = 3;

  class write_record;
    int number;
    logic [6:0] id;
    int kind;
    logic [31:0] epoch;
    int field;
    bit failed;
    longint desc_edge;
    longint last_edge;
    bit sent;
    bit done;
    longint done_edge;
    bit error;
    bit retired;
    longint retire_edge;
  endclass

  class page_record;
    int kind;
    logic [31:0] epoch;
    int number;
    residency owner;
    beat_t payload [$];
    bit checked;
  endclass

  class journal_page;
    logic [31:0] epoch;
    int page_sequence;
    int count;
  endclass

  class model;

    // run state
    int errors;
    longint now_edge;
    bit quiet;

    // segment pool
    residency slot_res [SLOTS];
    fill_packet slot_fill [SLOTS];
    longint last_presented [SLOTS];
    residency seg_res [int];
    segment_image backing [int];
    residency every_res [$];
    int next_res_id;
    int reserve;
    int reserve_known;
    int enable;

    // updates
    pending_update pending [$];
    logic [63:0] records [$];
    residency record_res [$];
    int acks;
    int applied;
    int stale;
    int misses;
    int rejected;
    int latency_min;
    int latency_max;
    longint last_ack_edge;
    longint ack_wait_max;
    logic [1:0] last_status;

    // fill stream
    fill_packet fill_now;
    int fill_loads;
    int fill_drops;

    // flush stream
    bit in_packet;
    write_record packet_write;
    beat_t packet_beats [$];
    int packet_payload;
    int packets;
    int journal_pages;
    int eviction_pages;
    int frozen_pages;
    int checkpoints;
    int checkpoints_failed_seen;
    journal_page pages [$];
    int journal_used;
    bit journal_seen;
    logic [31:0] journal_epoch;
    int journal_sequence;
    int journal_count;
    page_record held_pages [$];
    page_record segment_log [$];
    int frozen_order_check;
    int last_frozen_slot;
    logic [31:0] last_frozen_epoch;
    longint last_frozen_start;
    longint last_frozen_end;
    int last_frozen_segment;
    longint last_checkpoint_end;
    int last_checkpoint_length;

    // scoreboard
    write_record writes [$];
    int retire_head;
    longint retired_done_max;
    longint last_retire_edge;
    int last_retire_count;
    int retire_max;
    int retire_events;
    bit armed;
    bit arm_asked;
    int cpl_drops;
    logic [6:0] last_drop_id;
    int cpl_errors;
    int completions;

    // epochs
    logic [31:0] first_epoch;
    bit any_checkpoint;
    logic [31:0] checkpoint_epoch;
    bit checkpoint_failed;
    bit checkpoint_error;
    bit checkpoint_completed;
    longint checkpoint_completed_edge;
    bit checkpoint_closed [longint];
    bit epoch_error [longint];
    logic [31:0] closed_upto;
    bit any_closed;
    int close_pages;

    function new();
      errors = 0;
      now_edge = 0;
      quiet = 0;
      next_res_id = 0;
      reserve = 2;
      reserve_known = 1;
      enable = KNOWN_ON;
      close_pages = 0;
      latency_min = 1 << 30;
      latency_max = 0;
      ack_wait_max = 0;
      last_ack_edge = 0;
      last_status = 0;
      acks = 0;
      applied = 0;
      stale = 0;
      misses = 0;
      rejected = 0;
      fill_loads = 0;
      packets = 0;
      journal_pages = 0;
      eviction_pages = 0;
      frozen_pages = 0;
      checkpoints_failed_seen = 0;
      last_frozen_segment = -1;
      last_frozen_start = 0;
      last_frozen_end = 0;
      last_checkpoint_end = 0;
      last_checkpoint_length = 0;
      retire_events = 0;
      completions = 0;
      last_drop_id = 0;
      closed_upto = 0;
      checkpoint_epoch = 0;
      journal_epoch = 0;
      journal_sequence = 0;
      journal_count = 0;
      packet_payload = 0;
      foreach (last_presented[k])
        last_presented[k] = -1;
      retire_max = 0;
      frozen_order_check = 0;
      clear_core(0);
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR [edge %0d] %s", now_edge, text);
    endfunction

    // core reset
    function void clear_core(logic [31:0] epoch_start);
      foreach (slot_res[k]) begin
        if (slot_res[k] != null)
          end_residency(slot_res[k]);
        slot_res[k] = null;
        slot_fill[k] = null;
      end
      seg_res.delete();
      pending.delete();
      records.delete();
      record_res.delete();
      fill_now = null;
      fill_drops = 0;
      in_packet = 0;
      packet_write = null;
      packet_beats.delete();
      pages.delete();
      journal_used = 0;
      journal_seen = 0;
      held_pages.delete();
      segment_log.delete();
      writes.delete();
      retire_head = 0;
      retired_done_max = 0;
      last_retire_edge = 0;
      last_retire_count = 0;
      armed = 0;
      arm_asked = 0;
      cpl_drops = 0;
      cpl_errors = 0;
      first_epoch = epoch_start;
      any_checkpoint = 0;
      checkpoint_failed = 0;
      checkpoint_error = 0;
      checkpoint_completed = 1;
      checkpoint_completed_edge = 0;
      checkpoint_closed.delete();
      epoch_error.delete();
      any_closed = 0;
      checkpoints = 0;
      last_frozen_slot = -1;
    endfunction

    function void end_residency(residency r);
      segment_image img;
      if (r.ended)
        return;
      r.ended = 1;
      img = new();
      img.words = r.now;
      backing[r.segment] = img;
    endfunction

    function void fill_contents(int segment, output word_t words [WORDS]);
      if (backing.exists(segment)) begin
        words = backing[segment].words;
      end else begin
        for (int w = 0; w < WORDS; w++)
          for (int l = 0; l < 4; l++)
            words[w][32*l +: 32] = seed_entry(segment, w, l);
      end
    endfunction

    // epoch whose checkpoint comes next
    function logic [31:0] next_checkpoint_epoch();
      return any_checkpoint ? checkpoint_epoch + 1 : first_epoch;
    endfunction

    // segment pages by segment, epoch and kind
    function int pages_of(int segment, logic [31:0] epoch, int kind);
      int count = 0;
      foreach (segment_log[i])
        if (segment_log[i].owner.segment == segment && segment_log[i].epoch == epoch && segment_log[i].kind == kind)
          count++;
      return count;
    endfunction

    function int free_slots();
      int count = 0;
      for (int k = 0; k < SLOTS; k++)
        if (slot_res[k] == null && slot_fill[k] == null)
          count++;
      return count;
    endfunction

    function bit resident(int segment);
      return seg_res.exists(segment);
    endfunction

    function bit slot_busy(int slot);
      return slot_fill[slot] != null;
    endfunction

    // update port

    function void update_accepted(longint at, logic [103:0] data);
      pending_update p = new();
      int segment;
      p.data = data;
      p.accepted = at;
      p.enable = enable;
      p.either_miss = 0;
      p.sure_miss = 0;
      p.waits_fill_slot = -1;
      segment = int'(data[31:10]);
      if (seg_res.exists(segment)) begin
        p.target = seg_res[segment];
        if (slot_fill[p.target.slot] != null) begin
          if (at - slot_fill[p.target.slot].presented <= FILL_RACE_CYCLES)
            p.either_miss = 1;
          else
            p.sure_miss = 1;
        end
      end else begin
        p.target = null;
      end
      pending.push_back(p);
    endfunction

    function void update_acked(longint at, logic [7:0] tag, logic [1:0] status);
      pending_update p;
      int allowed;
      int word;
      int lane;
      logic [31:0] old_ppa;
      logic [31:0] new_ppa;
      logic [31:0] entry;
      int latency;
      if (pending.size() == 0) begin
        fail($sformatf("acknowledge (tag %02h, status %0d) with no update outstanding", tag, status));
        return;
      end
      p = pending.pop_front();
      acks++;
      begin
        longint start = p.accepted + 6 > last_ack_edge + 2 ? p.accepted + 6 : last_ack_edge + 2;
        if (at - start > ack_wait_max)
          ack_wait_max = at - start;
      end
      last_ack_edge = at;
      last_status = status;
      latency = int'(at - 1 - p.accepted);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (tag !== p.data[103:96])
        fail($sformatf("acknowledge tag %02h, expected %02h (update accepted at edge %0d)", tag, p.data[103:96], p.accepted));
      word = int'(p.data[9:2]);
      lane = int'(p.data[1:0]);
      new_ppa = p.data[63:32];
      old_ppa = p.data[95:64];
      allowed = 0;
      if (p.enable != KNOWN_OFF) begin
        if (p.target == null || p.sure_miss) begin
          allowed |= ALLOW_MISS;
        end else begin
          entry = lane_of(p.target.now[word], lane);
          if (old_ppa == PPA_NONE || old_ppa == entry)
            allowed |= ALLOW_APPLIED;
          else
            allowed |= ALLOW_STALE;
          if (p.either_miss)
            allowed |= ALLOW_MISS;
        end
      end
      if (p.enable != KNOWN_ON)
        allowed |= ALLOW_REJECTED;
      if (!allowed[status]) begin
        fail($sformatf("update lpn %08h new %08h old %08h tag %02h accepted at edge %0d: status %0d, allowed set %04b (applied, stale, miss, rejected as bits 0 to 3)%s",
                       p.data[31:0], new_ppa, old_ppa, p.data[103:96], p.accepted, status, allowed,
                       p.target == null ? ", segment not resident" :
                       $sformatf(", slot %0d entry %08h, last fill into the slot presented at edge %0d", p.target.slot,
                                 lane_of(p.target.now[word], lane), last_presented[p.target.slot])));
        return;
      end
      case (status)
        ACK_APPLIED: begin
          applied++;
          p.target.apply(records.size(), word, lane, new_ppa);
          records.push_back({p.data[31:0], new_ppa});
          record_res.push_back(p.target);
        end
        ACK_STALE: stale++;
        ACK_MISS: misses++;
        default: rejected++;
      endcase
    endfunction

    // fill port

    function void fill_presented(longint at, int slot, int segment);
      fill_packet f = new();
      f.slot = slot;
      f.segment = segment;
      f.presented = at;
      f.old = null;
      if (slot < SLOTS)
        last_presented[slot] = at;
      if (slot >= SLOTS)
        f.verdict = FILL_BAD_SLOT;
      else if (seg_res.exists(segment))
        f.verdict = FILL_RESIDENT;
      else if (slot_res[slot] == null && free_slots() - 1 < reserve)
        f.verdict = FILL_RESERVE;
      else
        f.verdict = FILL_LOAD;
      if (!reserve_known && slot < SLOTS && slot_res[slot] == null)
        fail("bench: fill into a free slot while the shadow reserve is crossing");
      fill_now = f;
      if (slot < SLOTS && f.verdict != FILL_BAD_SLOT) begin
        f.old = slot_res[slot];
        if (f.verdict == FILL_LOAD) begin
          slot_fill[slot] = f;
          // updates accepted just before the first beat may still land
          foreach (pending[i])
            if (pending[i].target != null && pending[i].target == f.old && pending[i].accepted >= at - FILL_RACE_CYCLES)
              pending[i].either_miss = 1;
        end
      end
    endfunction

    function void fill_beat(beat_t data);
      if (fill_now == null) begin
        fail("fill beat with no packet started");
        return;
      end
      fill_now.beats.push_back(data);
    endfunction

    function void fill_last(longint at);
      fill_packet f = fill_now;
      residency r;
      fill_now = null;
      if (f == null)
        return;
      if (f.slot < SLOTS && slot_fill[f.slot] == f)
        slot_fill[f.slot] = null;
      if (f.verdict != FILL_LOAD) begin
        fill_drops++;
        return;
      end
      if (f.old != null) begin
        end_residency(f.old);
        seg_res.delete(f.old.segment);
        slot_res[f.slot] = null;
      end
      if (f.beats.size() != PAGE_BEATS) begin
        fill_drops++;
        return;
      end
      r = new(next_res_id++, f.segment, f.slot);
      for (int b = 0; b < PAGE_BEATS; b++) begin
        r.base[2*b] = f.beats[b][127:0];
        r.base[2*b+1] = f.beats[b][255:128];
      end
      r.now = r.base;
      slot_res[f.slot] = r;
      seg_res[f.segment] = r;
      every_res.push_back(r);
      fill_loads++;
    endfunction

    // completions and retire

    function int outstanding_entry(logic [5:0] entry);
      for (int i = retire_head; i < writes.size(); i++)
        if (writes[i].id[5:0] == entry)
          return i;
      return -1;
    endfunction

    function void completion(longint at, logic [6:0] id, bit error);
      int i;
      string why;
      why = "";
      i = outstanding_entry(id[5:0]);
      if (!armed && arm_asked) begin
        fail("bench: completion sent while ARM is crossing");
        return;
      end
      if (!armed)
        why = "not armed";
      else if (i < 0)
        why = "entry not outstanding";
      else if (writes[i].id[6] != id[6])
        why = "wrap phase differs";
      else if (writes[i].done)
        why = "entry already done";
      if (why != "") begin
        cpl_drops++;
        last_drop_id = id;
        return;
      end
      completions++;
      writes[i].done = 1;
      writes[i].done_edge = at;
      writes[i].error = error;
      if (error) begin
        cpl_errors++;
        if (writes[i].kind == int'(KIND_CHECKPOINT))
          checkpoint_error = 1;
        else
          epoch_error[longint'(writes[i].epoch)] = 1;
      end
      if (writes[i].kind == int'(KIND_CHECKPOINT)) begin
        checkpoint_completed = 1;
        checkpoint_completed_edge = at;
        checkpoint_closed[longint'(writes[i].epoch)] = 1;
      end
    endfunction

    function bit completion_would_drop(logic [6:0] id);
      int i = outstanding_entry(id[5:0]);
      if (!armed)
        return 1;
      if (i < 0)
        return 1;
      if (writes[i].id[6] != id[6] || writes[i].done)
        return 1;
      return 0;
    endfunction

    function void retired(longint at, int count, logic [6:0] id, bit error);
      bit expect_error = 0;
      if (count < 1 || count > 4) begin
        fail($sformatf("ret_count %0d outside 1 to 4", count));
        return;
      end
      if (retire_head >= writes.size()) begin
        fail($sformatf("retire of id %02h with no write outstanding", id));
        return;
      end
      if (id !== writes[retire_head].id)
        fail($sformatf("ret_id %02h, expected the oldest outstanding id %02h", id, writes[retire_head].id));
      for (int k = 0; k < count; k++) begin
        write_record w;
        if (retire_head + k >= writes.size()) begin
          fail($sformatf("retire of %0d writes from id %02h runs past the last write sent", count, id));
          return;
        end
        w = writes[retire_head + k];
        if (!w.done || w.done_edge >= at)
          fail($sformatf("write %02h retired before its completion", w.id));
        expect_error |= w.error;
        if (w.done_edge > retired_done_max)
          retired_done_max = w.done_edge;
        w.retired = 1;
        w.retire_edge = at;
      end
      if (error !== expect_error)
        fail($sformatf("ret_error %0d for %0d writes from id %02h, expected %0d", error, count, id, expect_error));
      retire_head += count;
      retire_events++;
      last_retire_edge = at;
      last_retire_count = count;
      if (count > retire_max)
        retire_max = count;
    endfunction

    // the first group is retired within six cycles of the completion that makes
    // the oldest write done, and the following groups one a cycle
    function void retire_deadline(longint at);
      longint ready;
      write_record w;
      if (retire_head >= writes.size())
        return;
      w = writes[retire_head];
      if (!w.done)
        return;
      ready = w.done_edge > retired_done_max ? w.done_edge : retired_done_max;
      if (at > ready + 7 && last_retire_edge != at) begin
        fail($sformatf("write %02h completed and in order since edge %0d but not retired", w.id, ready));
        w.done_edge = at;
      end
    endfunction

    // flush stream

    function void flush_beat(longint at, beat_t data, bit last, bit user);
      if (!in_packet) begin
        if (!user)
          fail("flush beat outside a packet without flush_tuser");
        start_packet(at, data, last);
        return;
      end
      if (user)
        fail("flush_tuser on a beat inside a packet");
      if (packet_beats.size() < packet_payload) begin
        if (last)
          fail($sformatf("flush_tlast on payload beat %0d of %0d (kind %0d)", packet_beats.size(), packet_payload, packet_write.kind));
        packet_beats.push_back(data);
        return;
      end
      if (!last)
        fail($sformatf("no flush_tlast on the CRC beat (kind %0d, %0d payload beats)", packet_write.kind, packet_payload));
      if (data[255:32] !== '0)
        fail("CRC beat upper bits not zero");
      if (data[31:0] !== crc_beats(packet_beats))
        fail($sformatf("CRC %08h, expected %08h (kind %0d, id %02h)", data[31:0], crc_beats(packet_beats), packet_write.kind, packet_write.id));
      packet_write.last_edge = at;
      packet_write.sent = 1;
      in_packet = 0;
      packets++;
      case (packet_write.kind)
        int'(KIND_JOURNAL): journal_page_done();
        int'(KIND_EVICTION), int'(KIND_FROZEN): segment_page_done();
        default: checkpoint_done();
      endcase
    endfunction

    function void start_packet(longint at, beat_t data, bit last);
      write_record w = new();
      int n = writes.size();
      if (last)
        fail("flush_tlast on a descriptor beat");
      if (data[255:64] !== '0 || data[58:55] !== '0)
        fail($sformatf("descriptor reserved bits not zero: %016h", data[63:0]));
      w.number = n;
      w.kind = int'(data[63:60]);
      w.failed = data[59];
      w.id = data[54:48];
      w.field = int'(data[23:0]);
      w.desc_edge = at;
      w.epoch = {first_epoch[31:24], data[47:24]};
      if (w.kind < 1 || w.kind > 4) begin
        fail($sformatf("descriptor kind %0d", w.kind));
        w.kind = int'(KIND_JOURNAL);
      end
      if (w.failed && w.kind != int'(KIND_CHECKPOINT))
        fail("failed bit set on a page that is not a checkpoint");
      if (!armed && !arm_asked)
        fail("packet started while completions are not armed");
      // a packet is the sign that ARM has run
      if (arm_asked)
        armed = 1;
      if (w.id !== 7'(n))
        fail($sformatf("write id %02h, expected %02h", w.id, 7'(n)));
      if (n >= SB_ENTRIES && !writes[n - SB_ENTRIES].done)
        fail($sformatf("packet started with %0d writes outstanding", SB_ENTRIES));
      if (any_checkpoint && w.epoch <= checkpoint_epoch && w.kind != int'(KIND_CHECKPOINT))
        fail($sformatf("page of epoch %0d (kind %0d) after that epoch's checkpoint", w.epoch, w.kind));
      if (w.kind == int'(KIND_CHECKPOINT)) begin
        if (w.field > LIST_ENTRIES)
          fail($sformatf("checkpoint list length %0d", w.field));
        packet_payload = (w.field > LIST_ENTRIES ? LIST_ENTRIES : w.field + 1) / 2;
      end else begin
        packet_payload = PAGE_BEATS;
      end
      if (w.kind == int'(KIND_JOURNAL) || w.kind == int'(KIND_EVICTION))
        note_closed_before(w.epoch);
      else
        note_closed_before(w.epoch + 1);
      writes.push_back(w);
      packet_write = w;
      packet_beats.delete();
      in_packet = 1;
    endfunction

    // epochs below upto are closed, each after the previous checkpoint completed
    function void note_closed_before(logic [31:0] upto);
      logic [31:0] e;
      e = any_closed ? closed_upto + 1 : first_epoch;
      while (e < upto) begin
        if (e != first_epoch && !checkpoint_closed.exists(longint'(e - 1)))
          fail($sformatf("epoch %0d closed before the checkpoint of epoch %0d completed", e, e - 1));
        closed_upto = e;
        any_closed = 1;
        e++;
      end
    endfunction

    function word_t payload_word(int w);
      return w[0] ? packet_beats[w / 2][255:128] : packet_beats[w / 2][127:0];
    endfunction

    function void journal_page_done();
      word_t header;
      logic [31:0] epoch;
      int page_sequence;
      int count;
      journal_page jp;
      header = payload_word(0);
      epoch = header[95:64];
      page_sequence = int'(header[63:32]);
      count = int'(header[31:0]);
      journal_pages++;
      if (header[127:96] !== JOURNAL_MAGIC)
        fail($sformatf("journal magic %08h", header[127:96]));
      if (epoch[23:0] !== packet_write.epoch[23:0])
        fail($sformatf("journal header epoch %08h, descriptor epoch %06h", epoch, packet_write.epoch[23:0]));
      if (header[63:56] !== 8'h0 || page_sequence[23:0] !== packet_write.field)
        fail($sformatf("journal header page_sequence %0d, descriptor field %0d", page_sequence, packet_write.field));
      if (count < 1 || count > PAGE_RECORDS) begin
        fail($sformatf("journal record count %0d", count));
        return;
      end
      if (!journal_seen) begin
        if (epoch < first_epoch || page_sequence != 0)
          fail($sformatf("first journal page epoch %0d page_sequence %0d, first epoch is %0d", epoch, page_sequence, first_epoch));
      end else if (epoch == journal_epoch) begin
        if (journal_count != PAGE_RECORDS)
          fail($sformatf("journal page of epoch %0d follows a page of %0d records in the same epoch", epoch, journal_count));
        if (page_sequence != journal_sequence + 1)
          fail($sformatf("journal page page_sequence %0d after %0d", page_sequence, journal_sequence));
      end else if (epoch > journal_epoch) begin
        if (page_sequence != 0)
          fail($sformatf("first journal page of epoch %0d has page_sequence %0d", epoch, page_sequence));
      end else begin
        fail($sformatf("journal page of epoch %0d after one of epoch %0d", epoch, journal_epoch));
      end
      packet_write.epoch = epoch;
      journal_seen = 1;
      journal_epoch = epoch;
      journal_sequence = page_sequence;
      journal_count = count;
      for (int i = 0; i < PAGE_RECORDS; i++) begin
        logic [63:0] record;
        word_t word;
        word = payload_word(1 + i / 2);
        record = i[0] ? word[127:64] : word[63:0];
        if (i < count) begin
          if (journal_used + i >= records.size()) begin
            fail($sformatf("journal page epoch %0d page_sequence %0d holds record %0d, only %0d applied", epoch, page_sequence, journal_used + i, records.size()));
            return;
          end
          if (record !== records[journal_used + i]) begin
            fail($sformatf("journal record %0d (page epoch %0d page_sequence %0d place %0d) %016h, expected %016h",
                           journal_used + i, epoch, page_sequence, i, record, records[journal_used + i]));
            return;
          end
        end else if (record !== '0) begin
          fail($sformatf("journal place %0d beyond the count %0d not zero", i, count));
          return;
        end
      end
      jp = new();
      jp.epoch = epoch;
      jp.page_sequence = page_sequence;
      jp.count = count;
      pages.push_back(jp);
      journal_used += count;
    endfunction

    function void segment_page_done();
      page_record p = new();
      int segment = packet_write.field;
      p.kind = packet_write.kind;
      p.epoch = packet_write.epoch;
      p.number = packet_write.number;
      p.payload = packet_beats;
      p.checked = 0;
      if (packet_write.field > (1 << SEGMENT_BITS) - 1 || !seg_res.exists(segment)) begin
        fail($sformatf("%s page for segment %06h, which is not resident", p.kind == int'(KIND_FROZEN) ? "frozen" : "eviction", segment));
        return;
      end
      p.owner = seg_res[segment];
      segment_log.push_back(p);
      if (p.kind == int'(KIND_EVICTION)) begin
        eviction_pages++;
        if (slot_fill[p.owner.slot] == null)
          fail($sformatf("eviction page for segment %06h in slot %0d with no fill waiting", segment, p.owner.slot));
        else if (slot_fill[p.owner.slot].verdict != FILL_LOAD)
          fail($sformatf("eviction page for segment %06h in slot %0d with no fill waiting", segment, p.owner.slot));
        p.owner.evicted = 1;
      end else begin
        frozen_pages++;
        if (frozen_order_check && last_frozen_slot >= 0 && last_frozen_epoch == p.epoch && p.owner.slot < last_frozen_slot)
          fail($sformatf("frozen page of slot %0d after slot %0d in epoch %0d", p.owner.slot, last_frozen_slot, p.epoch));
        last_frozen_slot = p.owner.slot;
        last_frozen_epoch = p.epoch;
        last_frozen_start = packet_write.desc_edge;
        last_frozen_end = packet_write.last_edge;
        last_frozen_segment = segment;
      end
      held_pages.push_back(p);
    endfunction

    // records of epochs up to epoch, from the journal pages
    function int cut(logic [31:0] epoch);
      int total = 0;
      foreach (pages[i])
        if (pages[i].epoch <= epoch)
          total += pages[i].count;
      return total;
    endfunction

    function void checkpoint_done();
      logic [31:0] epoch;
      int from;
      int upto;
      int list [$];
      residency dirty [$];
      bit expect_failed;
      word_t entry;
      epoch = any_checkpoint ? checkpoint_epoch + 1 : first_epoch;
      checkpoints++;
      last_checkpoint_end = packet_write.last_edge;
      last_checkpoint_length = packet_write.field;
      if (packet_write.epoch[23:0] !== epoch[23:0])
        fail($sformatf("checkpoint of epoch %06h, expected epoch %0d", packet_write.epoch[23:0], epoch));
      packet_write.epoch = epoch;

      // every page of the epoch completed first
      foreach (writes[i])
        if (writes[i].kind != int'(KIND_CHECKPOINT) && writes[i].epoch == epoch && writes[i] != packet_write)
          if (!writes[i].done || writes[i].done_edge >= packet_write.desc_edge)
            fail($sformatf("checkpoint of epoch %0d sent before write %02h of that epoch completed", epoch, writes[i].id));
      if (any_checkpoint && (!checkpoint_completed || checkpoint_completed_edge >= packet_write.desc_edge))
        fail($sformatf("checkpoint of epoch %0d sent before the checkpoint of epoch %0d completed", epoch, checkpoint_epoch));

      // failure is carried to every later checkpoint
      expect_failed = epoch_error.exists(longint'(epoch)) || (any_checkpoint && (checkpoint_failed || checkpoint_error));
      if (packet_write.failed !== expect_failed)
        fail($sformatf("checkpoint of epoch %0d failed bit %0d, expected %0d", epoch, packet_write.failed, expect_failed));
      if (packet_write.failed)
        checkpoints_failed_seen++;

      // expected dirty list, one entry a stay updated in the epoch
      from = epoch == first_epoch ? 0 : cut(epoch - 1);
      upto = cut(epoch);
      for (int i = from; i < upto; i++) begin
        bit seen = 0;
        foreach (dirty[k])
          if (dirty[k] == record_res[i])
            seen = 1;
        if (!seen) begin
          dirty.push_back(record_res[i]);
          list.push_back(record_res[i].segment);
        end
      end
      if (packet_write.field != list.size())
        fail($sformatf("checkpoint of epoch %0d lists %0d segments, expected %0d", epoch, packet_write.field, list.size()));
      for (int i = 0; i < packet_write.field && i < list.size(); i++) begin
        entry = payload_word(i);
        if (entry !== word_t'(list[i])) begin
          fail($sformatf("checkpoint of epoch %0d entry %0d is %032h, expected segment %06h", epoch, i, entry, list[i]));
          break;
        end
      end
      if (packet_write.field[0] && packet_write.field <= LIST_ENTRIES && payload_word(packet_write.field) !== '0)
        fail("checkpoint upper half of the last beat not zero");

      // one frozen or eviction page a dirty stay
      foreach (dirty[k]) begin
        int found = 0;
        foreach (held_pages[j])
          if (held_pages[j].owner == dirty[k] && held_pages[j].epoch == epoch)
            found++;
        if (found != 1)
          fail($sformatf("segment %06h (slot %0d) dirty in epoch %0d has %0d frozen or eviction pages of that epoch", dirty[k].segment, dirty[k].slot, epoch, found));
      end
      foreach (held_pages[j]) begin
        bit listed = 0;
        if (held_pages[j].checked || held_pages[j].epoch > epoch)
          continue;
        foreach (dirty[k])
          if (dirty[k] == held_pages[j].owner)
            listed = 1;
        if (!listed || held_pages[j].epoch != epoch)
          fail($sformatf("%s page of segment %06h epoch %0d, which is not dirty in that epoch",
                         held_pages[j].kind == int'(KIND_FROZEN) ? "frozen" : "eviction", held_pages[j].owner.segment, held_pages[j].epoch));
        check_segment_page(held_pages[j], upto);
      end
      held_pages = held_pages.find(p) with (!p.checked);

      any_checkpoint = 1;
      checkpoint_epoch = epoch;
      checkpoint_failed = packet_write.failed;
      checkpoint_error = 0;
      checkpoint_completed = 0;
    endfunction

    function void check_segment_page(page_record p, int upto);
      word_t expect_words [WORDS];
      word_t got;
      p.checked = 1;
      if (p.kind == int'(KIND_FROZEN))
        p.owner.image(upto, expect_words);
      else
        expect_words = p.owner.now;
      for (int w = 0; w < WORDS; w++) begin
        got = w[0] ? p.payload[w / 2][255:128] : p.payload[w / 2][127:0];
        if (got !== expect_words[w]) begin
          fail($sformatf("%s page of segment %06h epoch %0d word %0d is %032h, expected %032h",
                         p.kind == int'(KIND_FROZEN) ? "frozen" : "eviction", p.owner.segment, p.epoch, w, got, expect_words[w]));
          return;
        end
      end
    endfunction

    // end of a test

    function void final_check(bit closed);
      if (pending.size() != 0)
        fail($sformatf("%0d accepted updates never acknowledged", pending.size()));
      if (journal_used != records.size())
        fail($sformatf("%0d applied updates, %0d journalled", records.size(), journal_used));
      if (in_packet)
        fail("flush packet left unfinished");
      foreach (held_pages[j])
        fail($sformatf("page of segment %06h epoch %0d never covered by a checkpoint", held_pages[j].owner.segment, held_pages[j].epoch));
      for (int i = 0; i < writes.size(); i++) begin
        if (!writes[i].done)
          fail($sformatf("write %02h never completed", writes[i].id));
        else if (!writes[i].retired)
          fail($sformatf("write %02h never retired", writes[i].id));
      end
      if (closed && (!any_checkpoint || cut(checkpoint_epoch) != records.size()))
        fail($sformatf("%0d applied updates, %0d in epochs that have a checkpoint", records.size(), any_checkpoint ? cut(checkpoint_epoch) : 0));
    endfunction

  endclass

endpackage

module jfe_flush
  import jfe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          phase,

  // flush port
  output logic                          flush_tvalid,
  input  logic                          flush_tready,
  output logic [BEAT_BITS-1:0]          flush_tdata,
  output logic                          flush_tlast,
  output logic                          flush_tuser,

  // write ids
  input  logic                          alloc_ready,
  input  logic [WRITE_ID_BITS-1:0]      alloc_id,
  output logic                          alloc_valid,
  output logic [63:0]                   alloc_desc,
  output logic                          alloc_counted,

  // eviction page
  input  logic                          evict_pending,
  input  logic [2:0]                    evict_slot,
  input  logic [SEGMENT_BITS-1:0]       evict_segment,
  input  logic [23:0]                   evict_epoch,
  output logic                          evict_done,

  // journal pages
  input  logic [1:0]                    page_ready,
  input  logic                          page_oldest,
  input  logic [1:0][EPOCH_BITS-1:0]    page_epoch,
  input  logic [1:0][31:0]              page_sequence,
  input  logic [1:0][9:0]               page_count,
  output logic [1:0]                    page_done,
  output logic                          journal_read,
  output logic                          journal_buffer,
  input  logic [1:0][WORD_BITS-1:0]     journal_data,

  // frozen pages
  input  logic [SLOTS-1:0]              slot_frozen,
  input  logic [SLOTS-1:0][SEGMENT_BITS-1:0] slot_segment,
  input  logic [SLOTS-1:0][2:0]         slot_shadow_index,
  input  logic [SLOTS-1:0]              slot_flush_bit,
  input  logic [SLOTS-1:0]              slot_flush_bit_following,
  input  logic [SLOTS-1:0]              bitmap_set,
  input  logic [WORD_ADDR_BITS-1:0]     bitmap_addr,
  input  logic [SLOTS-1:0]              shadow_wait,
  output logic [SLOTS-1:0]              readout_done,
  output logic [SLOTS-1:0]              reading_slot,

  // slot reads
  output logic [SLOTS-1:0]              flush_read,
  output logic [WORD_ADDR_BITS-1:0]     flush_addr,
  output logic [WORD_ADDR_BITS-1:0]     flush_word_next,
  output logic [WORD_ADDR_BITS-1:0]     flush_following_next,
  input  logic [SLOTS-1:0]              flush_grant,
  input  logic [SLOTS-1:0][WORD_BITS-1:0] slot_capture,

  // checkpoint
  input  logic                          checkpoint_ready,
  input  logic [23:0]                   checkpoint_epoch,
  input  logic [8:0]                    checkpoint_length,
  input  logic                          checkpoint_failed,
  output logic                          checkpoint_sent,
  output logic                          list_read,
  input  logic [SEGMENT_BITS-1:0]       list_data,

  // crc
  output logic                          crc_in_valid,
  output logic                          crc_in_first,
  output logic                          crc_in_last,
  output logic [WORD_BITS-1:0]          crc_in_data,
  input  logic                          crc_valid,
  input  logic [31:0]                   crc,

  // packet in progress
  output logic                          flush_busy,
  output logic                          flush_counted,
  output logic                          flush_parity
);

  localparam int DEPTH = 3;

  localparam logic [1:0] SOURCE_SLOT = 2'd0;
  localparam logic [1:0] SOURCE_JOURNAL = 2'd1;
  localparam logic [1:0] SOURCE_LIST = 2'd2;
  localparam logic [1:0] SOURCE_ZERO = 2'd3;

  // one-hot packet state
  logic                      state_idle;
  logic                      state_descriptor;
  logic                      state_data;
  logic                      state_tail;
  logic [3:0]                kind;
  logic [2:0]                packet_slot;
  logic                      packet_buffer;
  logic [23:0]               packet_epoch;
  logic [23:0]               packet_field;
  logic [9:0]                packet_count;
  logic [8:0]                packet_length;
  logic [8:0]                packet_words;
  logic                      packet_empty;
  logic                      start;
  logic [2:0]                frozen_pick;
  logic                      frozen_any;
  logic                      urgent_any;
  logic [2:0]                urgent_pick;

  logic [8:0]                issue_word;
  logic                      issue_last;
  logic [1:0]                issue_source;
  logic [2:0]                issue_index;
  logic                      issue_bit;
  logic                      issue_granted;
  logic                      issue_fire;
  logic [2:0]                occupancy;
  logic [SEGMENT_BITS-1:0]   frozen_segment;
  logic                      packet_bit;
  logic                      packet_bit_following;
  logic                      packet_set;
  logic                      bit_current;
  logic                      bit_next;
  logic [8:0]                issue_following;
  logic [SLOTS-1:0]          readout_pulse;
  logic                      evict_pulse;
  logic [1:0]                page_pulse;
  logic [2:0]                packet_shadow;
  logic                      grant;
  logic                      room;
  logic                      credit;
  logic [7:0]                bit_word;
  logic [7:0]                bit_following;

  logic                      stage1_valid;
  logic [1:0]                stage1_source;
  logic [2:0]                stage1_index;
  logic [7:0]                stage1_word;
  logic                      stage1_last;
  logic                      stage2_valid;
  logic [1:0]                stage2_source;
  logic [2:0]                stage2_index;
  logic [7:0]                stage2_word;
  logic                      stage2_last;
  logic [WORD_BITS-1:0]      gather;
  logic                      lower_keep;
  logic                      upper_keep;
  logic                      gather_valid;
  logic                      gather_first;
  logic                      gather_last;
  logic                      gather_odd;
  logic [WORD_BITS-1:0]      gather_word;
  logic                      gather_clock;
  logic [WORD_BITS-1:0]      low_word;
  logic                      low_clock;
  logic                      crc_seen;

  logic                      push;
  logic                      push_user;
  logic                      push_last;
  logic [BEAT_BITS-1:0]      push_data;
  logic                      push_descriptor;
  logic                      push_crc;
  logic [63:0]               descriptor;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [1:0]                fifo_count;
  logic [DEPTH-1:0]          entry_clock;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry_data;
  logic [DEPTH-1:0]          entry_user;
  logic [DEPTH-1:0]          entry_last;
  logic                      pop;
  logic                      next_near;
  logic                      head_user_next;
  logic                      head_descriptor;
  logic [1:0]                read_following;
  logic                      following_user;
  logic [BEAT_BITS-1:0]      head_data;
  logic                      head_user;
  logic                      head_last;
  logic                      output_clock;

  // page arbitration: eviction, journal, frozen in slot order, checkpoint
  always_comb begin
    frozen_pick = '0;
    urgent_pick = '0;
    frozen_any = |slot_frozen;
    urgent_any = |(slot_frozen & shadow_wait);
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_frozen[i]) begin
        frozen_pick = 3'(i);
      end
      if (slot_frozen[i] && shadow_wait[i]) begin
        urgent_pick = 3'(i);
      end
    end
    if (urgent_any) begin
      frozen_pick = urgent_pick;
    end
  end

  always_comb begin
    frozen_segment = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (frozen_pick == 3'(i)) begin
        frozen_segment = slot_segment[i];
      end
    end
  end

  assign start = state_idle & alloc_ready & (evict_pending | (|page_ready) | frozen_any | checkpoint_ready);

  // the packet fields follow the sources while idle and hold from the start
  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= '0;
    end else if (state_idle) begin
      if (evict_pending) begin
        kind <= KIND_EVICTION;
      end else if (|page_ready) begin
        kind <= KIND_JOURNAL;
      end else if (frozen_any) begin
        kind <= KIND_FROZEN;
      end else begin
        kind <= KIND_CHECKPOINT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_idle) begin
      packet_words <= 9'd256;
      packet_empty <= 1'b0;
      packet_length <= checkpoint_length;
      packet_count <= page_count[page_oldest];
      packet_buffer <= page_oldest;
      if (evict_pending) begin
        packet_slot <= evict_slot;
        packet_epoch <= evict_epoch;
        packet_field <= 24'(evict_segment);
      end else if (|page_ready) begin
        packet_slot <= '0;
        packet_epoch <= page_epoch[page_oldest][23:0];
        packet_field <= page_sequence[page_oldest][23:0];
      end else if (frozen_any) begin
        packet_slot <= frozen_pick;
        packet_epoch <= checkpoint_epoch;
        packet_field <= 24'(frozen_segment);
      end else begin
        packet_slot <= '0;
        packet_epoch <= checkpoint_epoch;
        packet_field <= 24'(checkpoint_length);
        packet_words <= {checkpoint_length[8:1] + 8'(checkpoint_length[0]), 1'b0};
        packet_empty <= checkpoint_length == 9'd0;
      end
    end
  end

  // packet state
  assign descriptor = {kind, (kind == KIND_CHECKPOINT) & checkpoint_failed, 4'd0, alloc_id, packet_epoch, packet_field};
  assign push_descriptor = state_descriptor & alloc_ready & (fifo_count != 2'(DEPTH));
  assign push_crc = state_tail & (crc_valid | crc_seen | packet_empty) & (fifo_count != 2'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      state_idle <= 1'b1;
      state_descriptor <= 1'b0;
      state_data <= 1'b0;
      state_tail <= 1'b0;
    end else begin
      state_idle <= (state_idle & ~start) | push_crc;
      state_descriptor <= (state_descriptor & ~push_descriptor) | start;
      state_data <= (state_data & ~(issue_fire & issue_last)) | (push_descriptor & ~packet_empty);
      state_tail <= (state_tail & ~push_crc) | (push_descriptor & packet_empty) | (issue_fire & issue_last);
    end
  end

  assign alloc_valid = push_descriptor;
  assign alloc_desc = descriptor;
  assign alloc_counted = kind != KIND_CHECKPOINT;
  assign checkpoint_sent = push_descriptor & (kind == KIND_CHECKPOINT);

  assign flush_busy = ~state_idle;
  assign flush_counted = kind != KIND_CHECKPOINT;
  assign flush_parity = packet_epoch[0];

  // word issue, one read a cycle when the macro port is free
  assign issue_last = issue_word == (packet_words - 9'd1);
  assign flush_addr = issue_word[7:0];
  always_comb begin
    packet_bit = 1'b0;
    packet_bit_following = 1'b0;
    packet_set = 1'b0;
    packet_shadow = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (packet_slot == 3'(i)) begin
        packet_bit = slot_flush_bit[i];
        packet_bit_following = slot_flush_bit_following[i];
        packet_set = bitmap_set[i];
        packet_shadow = slot_shadow_index[i];
      end
    end
  end

  // The copy-on-write bit of the word is looked up a cycle ahead for both
  // candidate words, including a bit being set at this edge. A bit set in the
  // issue cycle itself needs no care: that cycle writes the slot and its
  // shadow, so the read is refused and retried with the new bit.
  assign bit_current = packet_bit | (packet_set & (bitmap_addr == bit_word));
  assign bit_next = packet_bit_following | (packet_set & (bitmap_addr == bit_following));

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_bit <= bit_next;
    end else begin
      issue_bit <= bit_current;
    end
  end
  // Words read and not yet sent, two for each queued beat, so that the queue
  // always has room for every read in flight. A read is counted a cycle late,
  // from the stage register, to keep the slot grants off the counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 3'(stage1_valid) + (push_descriptor | push_crc ? 3'd2 : 3'd0) - (pop ? 3'd2 : 3'd0);
    end
  end

  assign room = ({1'b0, occupancy} + 4'(stage1_valid)) < 4'(2 * DEPTH);
  assign credit = state_data & room;

  always_comb begin
    issue_source = SOURCE_SLOT;
    issue_index = packet_slot;
    if (kind == KIND_JOURNAL) begin
      issue_source = SOURCE_JOURNAL;
      issue_index = {2'd0, packet_buffer};
    end else if (kind == KIND_CHECKPOINT) begin
      issue_source = (issue_word < packet_length) ? SOURCE_LIST : SOURCE_ZERO;
    end else if (kind == KIND_FROZEN && issue_bit) begin
      issue_index = packet_shadow;
    end
  end

  always_comb begin
    grant = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      flush_read[i] = credit & (issue_source == SOURCE_SLOT) & (issue_index == 3'(i));
      if (issue_index == 3'(i)) begin
        grant = flush_grant[i];
      end
    end
  end

  assign issue_granted = (issue_source != SOURCE_SLOT) | grant;
  assign issue_fire = credit & issue_granted;
  assign journal_read = credit & (issue_source == SOURCE_JOURNAL);
  assign journal_buffer = packet_buffer;
  assign list_read = credit & (issue_source == SOURCE_LIST);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_word <= '0;
      issue_following <= 9'd1;
    end else if (state_idle) begin
      issue_word <= '0;
      issue_following <= 9'd1;
    end else if (issue_fire) begin
      issue_word <= issue_following;
      issue_following <= issue_following + 9'd1;
    end
  end

  // Copies of the word pointers for the bitmap lookups only. Each slot keeps
  // its own copy of them too, loaded from the same next values, so that the
  // bitmap multiplexers are not driven from one register.
  always_comb begin
    flush_word_next = bit_word;
    flush_following_next = bit_following;
    if (rst || state_idle) begin
      flush_word_next = '0;
      flush_following_next = 8'd1;
    end else if (issue_fire) begin
      flush_word_next = bit_following;
      flush_following_next = bit_following + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    bit_word <= flush_word_next;
    bit_following <= flush_following_next;
  end

  // page read out, reported a cycle after its last read
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      readout_pulse[i] = issue_fire & issue_last & (kind == KIND_FROZEN) & (packet_slot == 3'(i));
      reading_slot[i] = state_data & (kind == KIND_FROZEN) & (packet_slot == 3'(i));
    end
    for (int b = 0; b < 2; b++) begin
      page_pulse[b] = issue_fire & issue_last & (kind == KIND_JOURNAL) & (packet_buffer == 1'(b));
    end
  end

  assign evict_pulse = issue_fire & issue_last & (kind == KIND_EVICTION);

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_done <= '0;
      evict_done <= 1'b0;
      page_done <= '0;
    end else begin
      readout_done <= readout_pulse;
      evict_done <= evict_pulse;
      page_done <= page_pulse;
    end
  end

  // read data reaches the capture registers one cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_fire;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      stage1_source <= issue_source;
      stage1_index <= issue_index;
      stage1_word <= issue_word[7:0];
      stage1_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_source <= stage1_source;
      stage2_index <= stage1_index;
      stage2_word <= stage1_word;
      stage2_last <= stage1_last;
    end
  end

  // gather, with unused journal record places sent as zeros
  assign lower_keep = (stage2_word == 8'd0) | ({2'd0, stage2_word, 1'b0} < {1'b0, packet_count} + 11'd2);
  assign upper_keep = (stage2_word == 8'd0) | ({2'd0, stage2_word, 1'b0} < {1'b0, packet_count} + 11'd1);

  always_comb begin
    gather = '0;
    case (stage2_source)
      SOURCE_SLOT: begin
        for (int i = 0; i < SLOTS; i++) begin
          if (stage2_index == 3'(i)) begin
            gather = slot_capture[i];
          end
        end
      end
      SOURCE_JOURNAL: begin
        gather = journal_data[stage2_index[0]];
        if (!lower_keep) begin
          gather[63:0] = '0;
        end
        if (!upper_keep) begin
          gather[127:64] = '0;
        end
      end
      SOURCE_LIST: begin
        gather = {106'd0, list_data};
      end
      default: begin
        gather = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      gather_first <= stage2_word == 8'd0;
      gather_last <= stage2_last;
      gather_odd <= stage2_word[0];
    end
  end

  jfe_clock_gate u_gather_gate (
    .clk     (clk),
    .en      (stage2_valid),
    .scan_en (scan_en),
    .gclk    (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_word <= gather;
  end

  // crc over the payload words in order
  assign crc_in_valid = gather_valid;
  assign crc_in_first = gather_first;
  assign crc_in_last = gather_last;
  assign crc_in_data = gather_word;

  // the unit holds its result until the next packet, so the beat can take it
  // in the cycle it turns valid
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_seen <= 1'b0;
    end else if (state_idle) begin
      crc_seen <= 1'b0;
    end else if (crc_valid) begin
      crc_seen <= 1'b1;
    end
  end

  // beat assembly
  jfe_clock_gate u_low_gate (
    .clk     (clk),
    .en      (gather_valid & ~gather_odd),
    .scan_en (scan_en),
    .gclk    (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= gather_word;
  end

  always_comb begin
    push = 1'b0;
    push_user = 1'b0;
    push_last = 1'b0;
    push_data = {gather_word, low_word};
    if (push_descriptor) begin
      push = 1'b1;
      push_user = 1'b1;
      push_data = {192'd0, descriptor};
    end else if (push_crc) begin
      push = 1'b1;
      push_last = 1'b1;
      push_data = {224'd0, packet_empty ? 32'd0 : crc};
    end else if (gather_valid && gather_odd) begin
      push = 1'b1;
    end
  end

  // beat queue
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    jfe_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push & (write_pointer == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [BEAT_BITS-1:0] data;
    logic                 user;
    logic                 last;

    always_ff @(posedge entry_clock[e]) begin
      data <= push_data;
      user <= push_user;
      last <= push_last;
    end

    assign entry_data[e] = data;
    assign entry_user[e] = user;
    assign entry_last[e] = last;
  end

  // A beat is loaded at the end of a window and only into an empty register,
  // so accepted beats are always at least two cycles apart. The descriptor is
  // held until the next beat is queued or at most two cycles away, so that the
  // packet goes out at one beat a window.
  assign next_near = (fifo_count >= 2'd2) | (gather_valid & gather_odd) | (stage2_valid & stage2_word[0]);
  assign pop = phase & (fifo_count != 2'd0) & ~flush_tvalid & (~head_descriptor | next_near);

  // whether the head is a descriptor, kept in a flop so that the pop does not
  // wait for the head multiplexer
  assign read_following = (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;

  always_comb begin
    following_user = entry_user[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_following == 2'(e)) begin
        following_user = entry_user[e];
      end
    end
  end

  always_comb begin
    head_user_next = head_descriptor;
    if (pop) begin
      head_user_next = (fifo_count >= 2'd2) ? following_user : push_user;
    end else if (fifo_count == 2'd0) begin
      head_user_next = push_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_descriptor <= 1'b0;
    end else begin
      head_descriptor <= head_user_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_following;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 2'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_tvalid <= 1'b0;
    end else if (pop) begin
      flush_tvalid <= 1'b1;
    end else if (flush_tready) begin
      flush_tvalid <= 1'b0;
    end
  end

  jfe_clock_gate u_output_gate (
    .clk     (clk),
    .en      (pop),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_comb begin
    head_data = entry_data[0];
    head_user = entry_user[0];
    head_last = entry_last[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == 2'(e)) begin
        head_data = entry_data[e];
        head_user = entry_user[e];
        head_last = entry_last[e];
      end
    end
  end

  always_ff @(posedge output_clock) begin
    flush_tdata <= head_data;
    flush_tuser <= head_user;
    flush_tlast <= head_last;
  end

endmodule

module jfe_rmw
  import jfe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // lookup stage
  input  logic                          lookup_valid,
  input  logic [SLOTS-1:0]              lookup_read,
  input  logic                          lookup_hit,
  input  logic [2:0]                    lookup_slot,
  input  logic                          lookup_frozen,
  input  logic [1:0]                    lookup_status,
  input  logic [TAG_BITS-1:0]           lookup_tag,
  input  logic [PPA_BITS-1:0]           lookup_old,
  input  logic [PPA_BITS-1:0]           lookup_new,
  input  logic [LPN_BITS-1:0]           lookup_lpn,

  // slot state
  input  logic [SLOTS-1:0][WORD_BITS-1:0] slot_capture,
  input  logic [SLOTS-1:0]              slot_update_bit,
  input  logic [SLOTS-1:0]              slot_frozen,
  input  logic [SLOTS-1:0][2:0]         slot_shadow_index,
  input  logic [SLOTS-1:0]              slot_dirty,

  // slot ports
  output logic [SLOTS-1:0]              update_read,
  output logic [WORD_ADDR_BITS-1:0]     update_read_addr,
  output logic [SLOTS-1:0]              update_write,
  output logic [WORD_ADDR_BITS-1:0]     update_write_addr,
  output logic [WORD_BITS-1:0]          update_write_data,
  output logic [SLOTS-1:0]              save_write,
  output logic [WORD_BITS-1:0]          save_data,
  output logic [SLOTS-1:0]              bitmap_set,
  output logic [SLOTS-1:0]              dirty_set,

  // occupancy
  output logic [SLOTS-1:0]              pipe_slots,
  output logic [SLOTS-1:0]              save_pending,
  output logic                          pipe_empty_rest,
  output logic                          retire,

  // journal record and dirty list entry
  output logic                          record_valid,
  output logic [63:0]                   record,
  output logic                          append_valid,
  output logic [SEGMENT_BITS-1:0]       append_segment,

  // acknowledge
  output logic                          ack_valid,
  output logic [TAG_BITS-1:0]           ack_tag,
  output logic [1:0]                    ack_status
);

  logic                      read_valid;
  logic                      read_hit;
  logic [2:0]                read_slot;
  logic                      read_frozen;
  logic                      read_forward;
  logic [1:0]                read_status;
  logic [TAG_BITS-1:0]       read_tag;
  logic [PPA_BITS-1:0]       read_old;
  logic [PPA_BITS-1:0]       read_new;
  logic [LPN_BITS-1:0]       read_lpn;

  logic                      merge_valid;
  logic                      merge_hit;
  logic [2:0]                merge_slot;
  logic                      merge_frozen;
  logic                      merge_forward;
  logic [1:0]                merge_status;
  logic [TAG_BITS-1:0]       merge_tag;
  logic [PPA_BITS-1:0]       merge_old;
  logic [PPA_BITS-1:0]       merge_new;
  logic [LPN_BITS-1:0]       merge_lpn;

  logic                      write_valid;
  logic                      write_enable;
  logic                      write_save;
  logic [2:0]                write_slot;
  logic [2:0]                write_save_slot;
  logic [1:0]                write_status;
  logic [TAG_BITS-1:0]       write_tag;
  logic [PPA_BITS-1:0]       write_new;
  logic [LPN_BITS-1:0]       write_lpn;
  logic [WORD_BITS-1:0]      write_word;
  logic [WORD_BITS-1:0]      write_old;
  logic                      write_clock;

  logic                      forward_match;
  logic [WORD_BITS-1:0]      read_word;
  logic [WORD_BITS-1:0]      old_word;
  logic [1:0]                lane;
  logic                      applied;
  logic                      save;
  logic [WORD_BITS-1:0]      merged_word;
  logic [1:0]                status;
  logic                      write_slot_dirty;
  logic [SLOTS-1:0]          read_select;
  logic                      read_slot_frozen;
  logic                      read_slot_bit;
  logic [2:0]                read_shadow_index;
  logic                      read_bit_set;
  logic                      lookup_slot_bit;
  logic                      lookup_bit_set;
  logic [SLOTS-1:0]          merge_select;
  logic                      merge_pending;
  logic                      merge_host;
  logic                      merge_first_write;
  logic [2:0]                merge_shadow;
  logic                      forward;
  logic [3:0]                match_read;
  logic [3:0]                match_write;
  logic                      entry_match;

  // read issue
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      update_read[i] = lookup_read[i];
    end
  end

  assign update_read_addr = lookup_lpn[9:2];

  // the update one window ahead writes after this read, so mark it for forwarding
  assign forward_match = merge_valid & merge_hit & lookup_hit & (merge_slot == lookup_slot) & (merge_lpn[9:2] == lookup_lpn[9:2]);

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_hit <= lookup_hit;
      read_slot <= lookup_slot;
      read_frozen <= lookup_frozen;
      read_forward <= forward_match;
      read_slot_bit <= lookup_slot_bit | lookup_bit_set;
      read_status <= lookup_status;
      read_tag <= lookup_tag;
      read_old <= lookup_old;
      read_new <= lookup_new;
      read_lpn <= lookup_lpn;
    end
  end

  // slot state for the merge, looked up one stage early
  always_comb begin
    read_slot_frozen = 1'b0;
    read_shadow_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_select[i] = read_slot == 3'(i);
      if (read_slot == 3'(i)) begin
        read_slot_frozen = slot_frozen[i];
        read_shadow_index = slot_shadow_index[i];
      end
    end
  end

  // The word's copy-on-write bit is read at the lookup stage, with each bit that
  // the write stage sets before the merge forwarded. A bitmap is cleared only
  // while its slot is not frozen, and then the bit is not used.
  always_comb begin
    lookup_slot_bit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (lookup_slot == 3'(i)) begin
        lookup_slot_bit = slot_update_bit[i];
      end
    end
  end

  assign lookup_bit_set = write_valid & write_save & (write_slot == lookup_slot) & (write_lpn[9:2] == lookup_lpn[9:2]);
  assign read_bit_set = write_valid & write_save & (write_slot == read_slot) & (write_lpn[9:2] == read_lpn[9:2]);

  // merge stage, read data in the slot capture registers
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      merge_hit <= read_hit;
      merge_slot <= read_slot;
      merge_select <= read_select;
      merge_frozen <= read_frozen;
      merge_forward <= read_forward;
      merge_status <= read_status;
      merge_pending <= read_hit & (read_status == ACK_APPLIED);
      merge_host <= read_old == PPA_NONE;
      merge_first_write <= read_slot_frozen & ~read_slot_bit & ~read_bit_set;
      merge_shadow <= read_shadow_index;
      merge_tag <= read_tag;
      merge_old <= read_old;
      merge_new <= read_new;
      merge_lpn <= read_lpn;
    end
  end

  assign lane = merge_lpn[1:0];

  always_comb begin
    read_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_word = read_word | (slot_capture[i] & {WORD_BITS{merge_select[i]}});
    end
  end

  // write_word and write_enable still hold the previous window's merge here
  assign forward = merge_forward & write_enable;
  assign old_word = forward ? write_word : read_word;

  // compare every lane, then pick one
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      match_read[l] = read_word[l*32 +: 32] == merge_old;
      match_write[l] = write_word[l*32 +: 32] == merge_old;
    end
  end

  assign entry_match = forward ? match_write[lane] : match_read[lane];
  assign applied = merge_pending & (merge_host | entry_match);
  assign save = applied & merge_first_write;

  // a select for each lane keeps every part-select constant
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      merged_word[l*32 +: 32] = lane == l ? merge_new : old_word[l*32 +: 32];
    end
  end

  always_comb begin
    status = merge_status;
    if (merge_pending && !applied) begin
      status = ACK_STALE;
    end
  end

  // write-back stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_enable <= 1'b0;
      write_save <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      if (merge_valid) begin
        write_enable <= applied;
        write_save <= save;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      write_slot <= merge_slot;
      write_save_slot <= merge_shadow;
      write_status <= status;
      write_tag <= merge_tag;
      write_new <= merge_new;
      write_lpn <= merge_lpn;
    end
  end

  jfe_clock_gate u_write_gate (
    .clk     (clk),
    .en      (merge_valid),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= merged_word;
    write_old <= old_word;
  end

  // slot writes
  always_comb begin
    write_slot_dirty = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      update_write[i] = write_valid & write_enable & (write_slot == 3'(i));
      save_write[i] = write_valid & write_save & (write_save_slot == 3'(i));
      bitmap_set[i] = write_valid & write_save & (write_slot == 3'(i));
      if (write_slot == 3'(i)) begin
        write_slot_dirty = slot_dirty[i];
      end
    end
  end

  assign update_write_addr = write_lpn[9:2];
  assign update_write_data = write_word;
  assign save_data = write_old;
  assign dirty_set = update_write;

  // journal record and first write of the epoch to the slot
  assign record_valid = write_valid & write_enable;
  assign record = {write_lpn, write_new};
  assign append_valid = write_valid & write_enable & ~write_slot_dirty;
  assign append_segment = write_lpn[31:10];
  assign retire = write_valid;

  // occupancy
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pipe_slots[i] = lookup_read[i]
                    | (read_valid & read_hit & (read_slot == 3'(i)))
                    | (merge_valid & merge_hit & (merge_slot == 3'(i)))
                    | (write_valid & write_enable & (write_slot == 3'(i)));
      save_pending[i] = (lookup_read[i] & lookup_frozen)
                      | (read_valid & read_hit & read_frozen & (read_slot == 3'(i)))
                      | (merge_valid & merge_hit & merge_frozen & (merge_slot == 3'(i)))
                      | (write_valid & write_save & (write_slot == 3'(i)));
    end
  end

  assign pipe_empty_rest = ~read_valid & ~merge_valid & ~write_valid;

  // acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      ack_tag <= write_tag;
      ack_status <= write_status;
    end
  end

endmodule

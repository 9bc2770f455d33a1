module jfe_ingest
  import jfe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  // update port
  input  logic                          upd_valid,
  output logic                          upd_ready,
  input  logic [UPDATE_BITS-1:0]        upd_data,

  // window phase, 0 in the first cycle of a window
  output logic                          phase,

  input  logic                          cfg_enable,
  input  logic                          cfg_loaded,
  input  logic                          close_pause,
  input  logic [10:0]                   journal_room,
  input  logic                          retire,
  input  logic                          pipe_empty_rest,
  output logic                          pipe_empty,

  // slot state
  input  logic [SLOTS-1:0]              slot_valid,
  input  logic [SLOTS-1:0][SEGMENT_BITS-1:0] slot_segment,
  input  logic [SLOTS-1:0]              slot_busy,
  input  logic [SLOTS-1:0]              slot_frozen,
  input  logic [SLOTS-1:0]              slot_shadow_valid,
  input  logic [SLOTS-1:0]              slot_is_shadow,
  input  logic [SLOTS-1:0]              reading_slot,

  // shadow allocation
  output logic [SLOTS-1:0]              shadow_link,
  output logic [SLOTS-1:0]              shadow_take,
  output logic [2:0]                    shadow_index,
  output logic [SLOTS-1:0]              shadow_wait,
  output logic [SLOTS-1:0]              held_slots,

  // lookup stage
  output logic                          lookup_valid,
  output logic                          lookup_hit,
  output logic [2:0]                    lookup_slot,
  output logic                          lookup_frozen,
  output logic [1:0]                    lookup_status,
  output logic [TAG_BITS-1:0]           lookup_tag,
  output logic [PPA_BITS-1:0]           lookup_old,
  output logic [PPA_BITS-1:0]           lookup_new,
  output logic [LPN_BITS-1:0]           lookup_lpn,
  output logic                          lookup_load,
  output logic [SLOTS-1:0]              lookup_read,
  output logic [WORD_ADDR_BITS-1:0]     lookup_word_next
);

  logic                      held_valid;
  logic [UPDATE_BITS-1:0]    held_data;
  logic [SEGMENT_BITS-1:0]   held_segment;
  logic                      accept;
  logic [SLOTS-1:0]          match;
  logic                      hit;
  logic [2:0]                hit_index;
  logic                      hit_frozen;
  logic                      needs_shadow;
  logic [SLOTS-1:0]          free;
  logic                      free_any;
  logic [2:0]                free_index;
  logic                      stall;
  logic                      move;
  logic                      rate_block;
  logic [2:0]                reserved;
  logic                      room;
  logic                      ready_next;
  logic                      load_ready;

  // window phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // input register
  assign accept = upd_valid & upd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
    end else if (move) begin
      held_valid <= 1'b0;
    end
  end

  // The register is free whenever ready is high, so valid need not gate the load.
  // Its enable comes from a copy of the ready flop, which keeps the port output
  // off this load.
  always_ff @(posedge clk) begin
    if (load_ready) begin
      held_data <= upd_data;
    end
  end

  // slot lookup
  assign held_segment = held_data[31:10];

  // A held update keeps the slot it found at its first lookup. A fill marks
  // that slot busy and then waits for it, so the update must not turn into a miss.
  always_comb begin
    hit_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = slot_valid[i] & (~slot_busy[i] | held_slots[i]) & (slot_segment[i] == held_segment);
      if (match[i]) begin
        hit_index = 3'(i);
      end
    end
  end

  assign hit = |match;
  assign hit_frozen = |(match & slot_frozen);
  assign needs_shadow = cfg_enable & |(match & slot_frozen & ~slot_shadow_valid);

  // lowest free slot for a shadow
  assign free = ~slot_valid & ~slot_is_shadow & ~slot_busy;
  assign free_any = |free;

  always_comb begin
    free_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_index = 3'(i);
      end
    end
  end

  assign stall = needs_shadow & ~free_any;
  assign move = held_valid & phase & ~stall;
  assign rate_block = move & |(match & reading_slot);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      shadow_link[i] = move & needs_shadow & match[i];
      shadow_take[i] = move & needs_shadow & (free_index == 3'(i));
    end
  end

  assign shadow_index = free_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_slots <= '0;
    end else if (held_valid && !move) begin
      held_slots <= match;
    end else begin
      held_slots <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_wait <= '0;
    end else if (held_valid && stall) begin
      shadow_wait <= match;
    end else begin
      shadow_wait <= '0;
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= move;
    end
  end

  // loaded at every lookup, also one that stalls, since lookup_valid qualifies each use
  assign lookup_load = held_valid & phase;
  assign lookup_word_next = held_data[9:2];

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_hit <= cfg_enable & hit;
      lookup_slot <= hit_index;
      lookup_frozen <= hit_frozen;
      lookup_tag <= held_data[103:96];
      lookup_old <= held_data[95:64];
      lookup_new <= held_data[63:32];
      lookup_lpn <= held_data[31:0];
      if (!cfg_enable) begin
        lookup_status <= ACK_REJECTED;
      end else if (!hit) begin
        lookup_status <= ACK_MISS;
      end else begin
        lookup_status <= ACK_APPLIED;
      end
    end
  end

  // the slot read of the lookup, decoded ahead for the macro port arbiters
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        lookup_read[i] <= move & cfg_enable & hit & (hit_index == 3'(i));
      end
    end
  end

  // journal places reserved by accepted updates
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (accept && !retire) begin
      reserved <= reserved + 3'd1;
    end else if (retire && !accept) begin
      reserved <= reserved - 3'd1;
    end
  end

  assign room = journal_room > {8'd0, reserved};

  // ready for the next window
  assign ready_next = phase & cfg_loaded & ~close_pause & room & ~(held_valid & ~move) & ~rate_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_ready <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      upd_ready <= ready_next;
      load_ready <= ready_next;
    end
  end

  assign pipe_empty = ~held_valid & ~lookup_valid & ~upd_ready & pipe_empty_rest;

endmodule

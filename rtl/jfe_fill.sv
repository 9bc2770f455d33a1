module jfe_fill
  import jfe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          phase,

  // fill port
  input  logic                          fill_tvalid,
  output logic                          fill_tready,
  input  logic [BEAT_BITS-1:0]          fill_tdata,
  input  logic                          fill_tlast,
  input  logic [24:0]                   fill_tuser,

  input  logic [3:0]                    cfg_shadow_reserve,
  input  logic                          cfg_loaded,
  input  logic [23:0]                   epoch,
  input  logic                          freeze,

  // slot state
  input  logic [SLOTS-1:0]              slot_valid,
  input  logic [SLOTS-1:0][SEGMENT_BITS-1:0] slot_segment,
  input  logic [SLOTS-1:0]              slot_dirty,
  input  logic [SLOTS-1:0]              slot_frozen,
  input  logic [SLOTS-1:0]              slot_shadow_valid,
  input  logic [SLOTS-1:0]              slot_is_shadow,
  input  logic [SLOTS-1:0]              pipe_slots,
  input  logic [SLOTS-1:0]              held_slots,

  // slot control
  output logic [SLOTS-1:0]              fill_mark,
  output logic [SLOTS-1:0]              fill_take,
  output logic [SEGMENT_BITS-1:0]       fill_segment,
  output logic [SLOTS-1:0]              fill_finish,
  output logic [SLOTS-1:0]              fill_abort,
  output logic [SLOTS-1:0]              fill_write,
  output logic [WORD_ADDR_BITS-1:0]     fill_write_addr,
  output logic [WORD_BITS-1:0]          fill_write_data,

  // eviction page
  output logic                          evict_pending,
  output logic [2:0]                    evict_slot,
  output logic [SEGMENT_BITS-1:0]       evict_segment,
  output logic [23:0]                   evict_epoch,
  output logic [SLOTS-1:0]              evict_skip,
  input  logic                          evict_done,

  output logic                          ev_fill_drop
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT,
    EVICT,
    LOAD,
    LAST,
    DROP
  } state_t;

  state_t                    state;
  state_t                    state_next;
  state_t                    state_held;
  state_t                    state_beat;
  logic [2:0]                target;
  logic [SEGMENT_BITS-1:0]   target_segment;
  logic                      take;
  logic                      take_ready;
  logic                      take_drop;
  logic                      wait_clear;
  logic                      wait_done;
  logic                      evict_needed;
  logic                      evict_start;
  logic [2:0]                header_slot;
  logic [SEGMENT_BITS-1:0]   header_segment;
  logic                      header_range;
  logic                      header_resident;
  logic                      header_free;
  logic [3:0]                free_count;
  logic                      reserve_short;
  logic                      header_drop;
  logic                      beat_accept;
  logic [6:0]                beat_count;
  logic                      write_low;
  logic                      write_high;
  logic [BEAT_BITS-1:0]      beat;
  logic                      beat_clock;
  logic                      ready;
  logic                      length_error;
  logic                      last_beat;
  logic                      drop_event;
  logic                      target_pipe;
  logic                      target_valid;
  logic                      target_dirty;
  logic                      target_locked;
  logic [SEGMENT_BITS-1:0]   target_old_segment;

  // header checks on the registered first beat
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      header_slot <= fill_tuser[24:22];
      header_segment <= fill_tuser[21:0];
    end
  end

  assign header_range = int'(header_slot) < SLOTS;

  always_comb begin
    header_resident = 1'b0;
    free_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && slot_segment[i] == header_segment) begin
        header_resident = 1'b1;
      end
      if (!slot_valid[i] && !slot_is_shadow[i]) begin
        free_count = free_count + 4'd1;
      end
    end
  end

  always_comb begin
    header_free = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (header_slot == 3'(i)) begin
        header_free = ~slot_valid[i] & ~slot_is_shadow[i];
      end
    end
  end

  assign reserve_short = free_count <= cfg_shadow_reserve;
  assign header_drop = ~header_range | header_resident | (header_free & reserve_short);

  // target slot state
  always_comb begin
    target_pipe = 1'b0;
    target_valid = 1'b0;
    target_dirty = 1'b0;
    target_locked = 1'b0;
    target_old_segment = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (target == 3'(i)) begin
        target_pipe = pipe_slots[i] | held_slots[i];
        target_valid = slot_valid[i];
        target_dirty = slot_dirty[i];
        target_locked = slot_frozen[i] | slot_shadow_valid[i] | slot_is_shadow[i];
        target_old_segment = slot_segment[i];
      end
    end
  end

  // The drain is seen a cycle late, which is safe because the busy slot takes
  // no new update. No decision is taken in the freeze cycle, which may freeze
  // the target.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_clear <= 1'b0;
    end else begin
      wait_clear <= (state == WAIT) & ~target_pipe & ~target_locked & ~freeze;
    end
  end

  assign wait_done = wait_clear & ~freeze;
  assign evict_needed = target_valid & target_dirty;

  // packet control
  assign beat_accept = fill_tvalid & ready;
  assign last_beat = beat_count == 7'(PAGE_BEATS - 1);
  assign length_error = beat_accept & (fill_tlast ^ last_beat);

  // the beat terms come from the port, so they select between two next states built without them
  always_comb begin
    state_held = state;
    case (state)
      CHECK: begin
        state_held = header_drop ? DROP : WAIT;
      end
      WAIT: begin
        if (wait_done) begin
          if (evict_needed) begin
            state_held = EVICT;
          end else begin
            state_held = take_drop ? DROP : LOAD;
          end
        end
      end
      EVICT: begin
        if (evict_done) begin
          state_held = LOAD;
        end
      end
      LAST: begin
        if (write_high) begin
          state_held = IDLE;
        end
      end
      IDLE, LOAD, DROP: begin
        state_held = state;
      end
      default: begin
        state_held = IDLE;
      end
    endcase
  end

  always_comb begin
    state_beat = state;
    if ((state == DROP) || (fill_tlast ^ last_beat)) begin
      state_beat = fill_tlast ? IDLE : DROP;
    end else if (fill_tlast) begin
      state_beat = LAST;
    end
  end

  always_comb begin
    if ((state == IDLE) && fill_tvalid && cfg_loaded) begin
      state_next = CHECK;
    end else if (beat_accept && ((state == LOAD) || (state == DROP))) begin
      state_next = state_beat;
    end else begin
      state_next = state_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Beats are taken at the end of the second cycle of a window. Ready is set in
  // the first cycle, which takes no beat, so the port inputs stay off this path.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~phase & ((state == LOAD) | (state == DROP) | take | take_drop | ((state == CHECK) & header_drop));
    end
  end

  assign fill_tready = ready;

  assign target = header_slot;
  assign target_segment = header_segment;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (state == IDLE) begin
      beat_count <= '0;
    end else if (beat_accept) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // beat staging, low word in the first cycle and high word in the second
  jfe_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (beat_accept),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= fill_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= (state == LOAD) & beat_accept & ~length_error;
      write_high <= write_low;
    end
  end

  always_ff @(posedge clk) begin
    if (write_low) begin
      fill_write_addr[0] <= 1'b1;
    end else if (beat_accept) begin
      fill_write_addr <= {beat_count, 1'b0};
    end
  end

  assign fill_write_data = write_high ? beat[255:128] : beat[127:0];
  assign fill_segment = target_segment;

  // slot control
  // The slot can turn free while the fill waits (a shadow released) and other free slots can become shadows, so
  // the reserve is checked again when the slot is taken. A drop there clears the busy mark through fill_abort,
  // which leaves the free slot as it was.
  assign take_ready = (state == WAIT) & wait_done & ~evict_needed;
  assign take_drop = take_ready & header_free & reserve_short;
  assign take = (take_ready & ~take_drop) | ((state == EVICT) & evict_done);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fill_mark[i] = (state == CHECK) & ~header_drop & (header_slot == 3'(i));
      fill_take[i] = take & (target == 3'(i));
      fill_finish[i] = (state == LAST) & write_high & (target == 3'(i));
      fill_abort[i] = (((state == LOAD) & length_error) | take_drop) & (target == 3'(i));
      fill_write[i] = (write_low | write_high) & (target == 3'(i));
      evict_skip[i] = evict_pending & (target == 3'(i));
    end
  end

  // eviction request
  assign evict_start = (state == WAIT) & wait_done & evict_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_pending <= 1'b0;
    end else if (evict_start) begin
      evict_pending <= 1'b1;
    end else if (evict_done) begin
      evict_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_segment <= target_old_segment;
      evict_epoch <= epoch;
    end
  end

  assign evict_slot = target;

  // drop count
  assign drop_event = ((state == CHECK) & header_drop) | take_drop | ((state == LOAD) & length_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_fill_drop <= 1'b0;
    end else begin
      ev_fill_drop <= drop_event;
    end
  end

endmodule

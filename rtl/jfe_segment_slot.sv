module jfe_segment_slot
  import jfe_pkg::*;
#(
  parameter int SLOTS = 6,
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // fill and eviction
  input  logic                          fill_mark,
  input  logic                          fill_take,
  input  logic [SEGMENT_BITS-1:0]       fill_segment,
  input  logic                          fill_finish,
  input  logic                          fill_abort,
  input  logic                          fill_write,
  input  logic [WORD_ADDR_BITS-1:0]     fill_write_addr,
  input  logic [WORD_BITS-1:0]          fill_write_data,

  // update pipeline
  input  logic                          update_read,
  input  logic [WORD_ADDR_BITS-1:0]     update_read_addr,
  input  logic                          update_write,
  input  logic [WORD_ADDR_BITS-1:0]     update_write_addr,
  input  logic [WORD_BITS-1:0]          update_write_data,
  input  logic                          dirty_set,
  input  logic                          bitmap_set,
  input  logic [WORD_ADDR_BITS-1:0]     bitmap_addr,
  input  logic                          update_word_load,
  input  logic [WORD_ADDR_BITS-1:0]     update_word_next,
  output logic                          update_bit,

  // pre-image save into this slot as a shadow
  input  logic                          save_write,
  input  logic [WORD_ADDR_BITS-1:0]     save_addr,
  input  logic [WORD_BITS-1:0]          save_data,

  // copy-on-write links
  input  logic                          freeze,
  input  logic                          freeze_skip,
  input  logic                          shadow_link,
  input  logic [2:0]                    shadow_link_index,
  input  logic                          shadow_take,
  input  logic                          readout_done,
  input  logic                          save_pending,
  input  logic [SLOTS-1:0]              release_all,
  input  logic [SLOTS-1:0][2:0]         release_index_all,
  output logic                          release_shadow,

  // flush read
  input  logic                          flush_read,
  input  logic [WORD_ADDR_BITS-1:0]     flush_addr,
  input  logic [WORD_ADDR_BITS-1:0]     flush_word_next,
  input  logic [WORD_ADDR_BITS-1:0]     flush_following_next,
  output logic                          flush_grant,
  output logic                          flush_bit,
  output logic                          flush_bit_following,

  // state
  output logic                          valid,
  output logic [SEGMENT_BITS-1:0]       segment,
  output logic                          busy,
  output logic                          dirty,
  output logic                          frozen,
  output logic                          shadow_valid,
  output logic [2:0]                    shadow_index,
  output logic                          is_shadow,
  output logic [WORD_BITS-1:0]          capture
);

  logic                      mem_ce;
  logic                      mem_we;
  logic [WORD_ADDR_BITS-1:0] mem_addr;
  logic [WORD_BITS-1:0]      mem_wdata;
  logic [WORD_BITS-1:0]      mem_rdata;
  logic                      read_issued;
  logic                      capture_clock;
  logic                      bitmap_clock;
  logic                      bitmap_enable;
  logic [WORDS-1:0]          bitmap;
  logic                      shadow_free;
  logic                      bitmap_reset;
  logic [WORD_ADDR_BITS-1:0] update_word;
  logic [WORD_ADDR_BITS-1:0] flush_word;
  logic [WORD_ADDR_BITS-1:0] flush_following;

  // port schedule: update, fill, save, flush
  // The flush address is the default, so the flush request drives only the enable.
  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = flush_addr;
    mem_wdata = update_write_data;
    flush_grant = 1'b0;
    if (update_read) begin
      mem_ce = 1'b1;
      mem_addr = update_read_addr;
    end else if (update_write) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = update_write_addr;
    end else if (fill_write) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = fill_write_addr;
      mem_wdata = fill_write_data;
    end else if (save_write) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = save_addr;
      mem_wdata = save_data;
    end else if (flush_read) begin
      mem_ce = 1'b1;
      flush_grant = 1'b1;
    end
  end

  jfe_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // read capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= mem_ce & ~mem_we;
    end
  end

  jfe_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_issued),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= mem_rdata;
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      busy <= 1'b0;
      dirty <= 1'b0;
      frozen <= 1'b0;
      shadow_valid <= 1'b0;
      is_shadow <= 1'b0;
    end else begin
      if (fill_mark) begin
        busy <= 1'b1;
      end else if (fill_finish | fill_abort) begin
        busy <= 1'b0;
      end

      if (fill_take) begin
        valid <= 1'b1;
      end else if (fill_abort) begin
        valid <= 1'b0;
      end

      if (fill_take | freeze) begin
        dirty <= 1'b0;
      end else if (dirty_set) begin
        dirty <= 1'b1;
      end

      if (freeze) begin
        frozen <= dirty & ~freeze_skip;
      end else if (readout_done) begin
        frozen <= 1'b0;
      end

      if (shadow_link) begin
        shadow_valid <= 1'b1;
      end else if (release_shadow) begin
        shadow_valid <= 1'b0;
      end

      if (shadow_take) begin
        is_shadow <= 1'b1;
      end else if (shadow_free) begin
        is_shadow <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      segment <= fill_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_link) begin
      shadow_index <= shadow_link_index;
    end
  end

  // shadow release once the page is out and no save is left
  assign release_shadow = shadow_valid & ~frozen & ~save_pending;

  always_comb begin
    shadow_free = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (release_all[i] && release_index_all[i] == 3'(INDEX)) begin
        shadow_free = 1'b1;
      end
    end
  end

  // Copy-on-write bitmap. It is cleared by a copy of the reset one cycle late,
  // which is still within the reset pulse, to keep the reset tree off the clock
  // gate enable.
  always_ff @(posedge clk) begin
    bitmap_reset <= rst;
  end

  assign bitmap_enable = bitmap_reset | bitmap_set | release_shadow;

  jfe_clock_gate u_bitmap_gate (
    .clk     (clk),
    .en      (bitmap_enable),
    .scan_en (scan_en),
    .gclk    (bitmap_clock)
  );

  always_ff @(posedge bitmap_clock) begin
    if (bitmap_reset | release_shadow) begin
      bitmap <= '0;
    end else if (bitmap_set) begin
      bitmap[bitmap_addr] <= 1'b1;
    end
  end

  // own copies of the lookup and flush word pointers
  always_ff @(posedge clk) begin
    if (update_word_load) begin
      update_word <= update_word_next;
    end
  end

  always_ff @(posedge clk) begin
    flush_word <= flush_word_next;
    flush_following <= flush_following_next;
  end

  assign update_bit = bitmap[update_word];
  assign flush_bit = bitmap[flush_word];
  assign flush_bit_following = bitmap[flush_following];

endmodule

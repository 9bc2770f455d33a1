module jfe_epoch
  import jfe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  // configuration and commands
  input  logic [15:0]                   cfg_close_pages,
  input  logic [EPOCH_BITS-1:0]         cfg_epoch_start,
  input  logic                          cfg_loaded,
  input  logic                          cmd_close,
  input  logic                          cmd_arm,
  output logic                          armed,
  output logic                          st_failed,
  output logic [EPOCH_BITS-1:0]         epoch,

  // close barrier
  input  logic                          pipe_empty,
  output logic                          close_pause,
  output logic                          journal_close,
  input  logic                          journal_close_done,
  input  logic [15:0]                   journal_pages,
  output logic                          epoch_open,
  output logic                          freeze,

  // dirty list
  input  logic                          append_valid,
  input  logic [SEGMENT_BITS-1:0]       append_segment,

  // checkpoint readiness
  input  logic [SLOTS-1:0]              slot_frozen,
  input  logic [1:0]                    page_ready,
  input  logic [1:0][EPOCH_BITS-1:0]    page_epoch,
  input  logic                          evict_pending,
  input  logic                          evict_parity,
  input  logic                          flush_busy,
  input  logic                          flush_counted,
  input  logic                          flush_parity,
  input  logic [1:0]                    epoch_busy,
  input  logic [1:0]                    epoch_error,
  output logic [1:0]                    epoch_clear,
  input  logic                          ckpt_done,
  input  logic                          ckpt_error,

  // checkpoint packet
  output logic                          checkpoint_ready,
  output logic [23:0]                   checkpoint_epoch,
  output logic [8:0]                    checkpoint_length,
  output logic                          checkpoint_failed,
  input  logic                          checkpoint_sent,
  input  logic                          list_read_valid,
  input  logic [WORD_ADDR_BITS-1:0]     list_read_addr,
  output logic [SEGMENT_BITS-1:0]       list_data
);

  // room left for the updates in flight
  localparam logic [8:0] LIST_CLOSE = 9'(LIST_ENTRIES - 8);

  typedef enum logic [1:0] {
    OPEN,
    DRAIN,
    JOURNAL,
    FREEZE
  } state_t;

  state_t                    state;
  logic                      opening;
  logic [EPOCH_BITS-1:0]     epoch_next;
  logic                      epoch_carry;
  logic                      close_command;
  logic                      trigger;
  logic                      list_full;
  logic                      list_select;
  logic [8:0]                list_count;
  logic                      checkpoint_pending;
  logic                      checkpoint_outstanding;
  logic                      failed_carry;
  logic                      parity;
  logic                      pages_left;
  logic                      list_issued;
  logic [1:0]                mem_ce;
  logic [1:0]                mem_we;
  logic [1:0][WORD_ADDR_BITS-1:0] mem_addr;
  logic [1:0][31:0]          mem_rdata;

  // the first epoch opens once the configuration has reached the core
  always_ff @(posedge clk) begin
    if (rst) begin
      opening <= 1'b1;
      epoch <= '0;
    end else if (opening) begin
      epoch <= cfg_epoch_start;
      opening <= ~cfg_loaded;
    end else if (state == FREEZE) begin
      epoch <= epoch_next;
    end
  end

  // The barrier lasts several cycles, so the next number is ready in time. It
  // takes two cycles, the upper half a cycle after the carry of the lower.
  always_ff @(posedge clk) begin
    {epoch_carry, epoch_next[15:0]} <= {1'b0, epoch[15:0]} + 17'd1;
    epoch_next[31:16] <= epoch[31:16] + {15'd0, epoch_carry};
  end

  // close triggers
  always_ff @(posedge clk) begin
    if (rst) begin
      close_command <= 1'b0;
    end else if (cmd_close) begin
      close_command <= 1'b1;
    end else if (state == OPEN && trigger && !opening && !checkpoint_pending && !checkpoint_outstanding) begin
      close_command <= 1'b0;
    end
  end

  assign list_full = list_count >= LIST_CLOSE;
  assign trigger = close_command | list_full | ((cfg_close_pages != 16'd0) & (journal_pages >= cfg_close_pages));

  // close barrier
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OPEN;
    end else begin
      case (state)
        OPEN: begin
          if (trigger && !opening && !checkpoint_pending && !checkpoint_outstanding) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            state <= JOURNAL;
          end
        end
        JOURNAL: begin
          if (journal_close_done) begin
            state <= FREEZE;
          end
        end
        default: begin
          state <= OPEN;
        end
      endcase
    end
  end

  // a full list also holds acceptance while the close waits
  assign close_pause = (state != OPEN) | list_full;
  assign journal_close = state == JOURNAL;
  assign freeze = state == FREEZE;
  assign epoch_open = state == FREEZE;

  always_comb begin
    epoch_clear = '0;
    if (state == FREEZE) begin
      epoch_clear[~epoch[0]] = 1'b1;
    end
  end

  // dirty lists, the open epoch writes one while the checkpoint reads the other
  always_ff @(posedge clk) begin
    if (rst) begin
      list_select <= 1'b0;
      list_count <= '0;
    end else if (state == FREEZE) begin
      list_select <= ~list_select;
      list_count <= '0;
    end else if (append_valid) begin
      list_count <= list_count + 9'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      mem_ce[l] = 1'b0;
      mem_we[l] = 1'b0;
      mem_addr[l] = list_read_addr;
      if (append_valid && list_select == 1'(l)) begin
        mem_ce[l] = 1'b1;
        mem_we[l] = 1'b1;
        mem_addr[l] = list_count[7:0];
      end else if (list_read_valid && list_select != 1'(l)) begin
        mem_ce[l] = 1'b1;
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_list
    jfe_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (mem_ce[l]),
      .we    (mem_we[l]),
      .addr  (mem_addr[l]),
      .wdata ({10'd0, append_segment}),
      .rdata (mem_rdata[l])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_issued <= 1'b0;
    end else begin
      list_issued <= list_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (list_issued) begin
      list_data <= mem_rdata[~list_select][SEGMENT_BITS-1:0];
    end
  end

  // checkpoint of the closed epoch
  assign parity = checkpoint_epoch[0];

  always_comb begin
    pages_left = |slot_frozen;
    for (int b = 0; b < 2; b++) begin
      if (page_ready[b] && page_epoch[b][0] == parity) begin
        pages_left = 1'b1;
      end
    end
    if (evict_pending && evict_parity == parity) begin
      pages_left = 1'b1;
    end
    if (flush_busy && flush_counted && flush_parity == parity) begin
      pages_left = 1'b1;
    end
  end

  assign checkpoint_ready = checkpoint_pending & ~pages_left & ~epoch_busy[parity];
  assign checkpoint_failed = epoch_error[parity] | failed_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      checkpoint_pending <= 1'b0;
      checkpoint_outstanding <= 1'b0;
      failed_carry <= 1'b0;
      st_failed <= 1'b0;
    end else begin
      if (state == FREEZE) begin
        checkpoint_pending <= 1'b1;
      end else if (checkpoint_sent) begin
        checkpoint_pending <= 1'b0;
      end

      if (checkpoint_sent) begin
        checkpoint_outstanding <= 1'b1;
      end else if (ckpt_done) begin
        checkpoint_outstanding <= 1'b0;
      end

      if (checkpoint_sent && checkpoint_failed) begin
        failed_carry <= 1'b1;
      end else if (ckpt_done && ckpt_error) begin
        failed_carry <= 1'b1;
      end

      if (checkpoint_sent) begin
        st_failed <= checkpoint_failed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FREEZE) begin
      checkpoint_epoch <= epoch[23:0];
      checkpoint_length <= list_count;
    end
  end

  // completions armed by command until a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (cmd_arm) begin
      armed <= 1'b1;
    end
  end

endmodule

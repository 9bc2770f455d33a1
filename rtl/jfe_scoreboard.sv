module jfe_scoreboard
  import jfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        armed,
  output logic        alloc_ready,
  input  logic        alloc_valid,
  input  logic [63:0] alloc_desc,
  input  logic        alloc_counted,
  output logic [6:0]  alloc_id,

  input  logic        cpl_valid,
  input  logic [6:0]  cpl_id,
  input  logic        cpl_error,

  output logic [1:0]  epoch_busy,
  output logic [1:0]  epoch_error,
  input  logic [1:0]  epoch_clear,
  output logic        ckpt_done,
  output logic        ckpt_error,

  output logic        ev_cpl_drop,
  output logic [6:0]  ev_cpl_drop_id,
  output logic        ev_error,

  output logic        ret_valid,
  output logic [2:0]  ret_count,
  output logic [6:0]  ret_id,
  output logic        ret_error
);

  localparam int RETIRE_WIDTH = 4;

  logic [6:0]          head;
  logic [6:0]          head_next;
  logic [63:0]         head_select;
  logic [6:0]          tail;
  logic [6:0]          occupancy;
  logic [2:0]          retired;
  logic [6:0]          span;
  logic [63:0]         done;
  logic [63:0]         failed;
  logic [63:0]         counted;
  logic                allocate;

  logic                cpl_valid_q;
  logic [6:0]          cpl_id_q;
  logic [63:0]         cpl_select;
  logic                cpl_error_q;
  logic [6:0]          cpl_offset;
  logic [3*RETIRE_WIDTH-1:0] cpl_near;
  logic [5:0]          cpl_entry;
  logic                cpl_outstanding;
  logic                cpl_match;
  logic                accept;

  logic                accept_q;
  logic                error_q;
  logic                counted_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]          kind;
  logic                parity;
  logic [1:0]          release_parity;
  logic [1:0]          charge_parity;
  logic [6:0]          busy_count [2];

  logic [63:0]         done_following [RETIRE_WIDTH];
  logic [63:0]         failed_following [RETIRE_WIDTH];
  logic [2*RETIRE_WIDTH-1:0] slot_done;
  logic [2*RETIRE_WIDTH-1:0] slot_failed;
  logic [2*RETIRE_WIDTH-1:0] slot_hit;
  logic [2*RETIRE_WIDTH-1:0] ahead_done;
  logic [2*RETIRE_WIDTH-1:0] ahead_failed;
  logic [RETIRE_WIDTH-1:0] window_done;
  logic [RETIRE_WIDTH-1:0] window_failed;
  logic [RETIRE_WIDTH-1:0] window_done_next;
  logic [RETIRE_WIDTH-1:0] window_failed_next;
  logic [RETIRE_WIDTH-1:0] retire_mask;
  logic [2:0]          retire_count;
  logic                full_next;

  // descriptor file
  jfe_rf_64x64 u_descriptors (
    .clk   (clk),
    .ren   (cpl_valid_q),
    .raddr (cpl_entry),
    .rdata (descriptor),
    .wen   (allocate),
    .waddr (tail[5:0]),
    .wdata (alloc_desc)
  );

  // allocation
  assign allocate = alloc_valid & alloc_ready;
  assign alloc_id = tail;

  // completion register
  // The offset from the head is taken as the completion is registered. The head moves by retired at the same
  // edge and span is the tail less that old head, so the id is outstanding when retired <= cpl_offset < span.
  // The offset also covers the wrap phase, because an id of the wrong phase lands 64 or more past the head.
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_q <= 1'b0;
      cpl_id_q <= '0;
      cpl_error_q <= 1'b0;
      cpl_select <= '0;
      cpl_offset <= '0;
      cpl_near <= '0;
    end else begin
      cpl_valid_q <= cpl_valid;
      cpl_id_q <= cpl_id;
      cpl_error_q <= cpl_error;
      cpl_select <= cpl_valid ? (64'd1 << cpl_id[5:0]) : 64'd0;
      cpl_offset <= cpl_id - head;
      for (int i = 0; i < 3 * RETIRE_WIDTH; i++) begin
        cpl_near[i] <= cpl_id - head == 7'(i);
      end
    end
  end

  assign cpl_entry = cpl_id_q[5:0];

  // completion check
  // each entry tests its own done bit, which keeps the wide test of done off the entry updates
  assign cpl_outstanding = (cpl_offset >= {4'd0, retired}) & (cpl_offset < span);
  assign cpl_match = cpl_valid_q & armed & cpl_outstanding;
  assign accept = cpl_match & ~(|(cpl_select & done));

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
      error_q <= 1'b0;
      counted_q <= 1'b0;
      ev_cpl_drop <= 1'b0;
      ev_cpl_drop_id <= '0;
      ev_error <= 1'b0;
    end else begin
      accept_q <= accept;
      error_q <= cpl_error_q;
      counted_q <= |(cpl_select & counted);
      ev_cpl_drop <= cpl_valid_q & ~accept;
      ev_error <= accept & cpl_error_q;
      if (cpl_valid_q) begin
        ev_cpl_drop_id <= cpl_id_q;
      end
    end
  end

  // epoch accounting from the descriptor read at completion
  assign kind = descriptor[63:60];
  assign parity = descriptor[24];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      release_parity[p] = accept_q & counted_q & (parity == p[0]);
      charge_parity[p] = allocate & alloc_counted & (alloc_desc[24] == p[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count[0] <= '0;
      busy_count[1] <= '0;
      epoch_error <= '0;
      ckpt_done <= 1'b0;
      ckpt_error <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        busy_count[p] <= busy_count[p] + {6'd0, charge_parity[p]} - {6'd0, release_parity[p]};
        epoch_error[p] <= (epoch_error[p] & ~epoch_clear[p]) | (release_parity[p] & error_q);
      end
      ckpt_done <= accept_q & (kind == jfe_pkg::KIND_CHECKPOINT);
      ckpt_error <= accept_q & (kind == jfe_pkg::KIND_CHECKPOINT) & error_q;
    end
  end

  assign epoch_busy[0] = busy_count[0] != 7'd0;
  assign epoch_busy[1] = busy_count[1] != 7'd0;

  // retire window
  // window_done and window_failed hold the entries at head to head+3, so the retire count starts from flops. The
  // next window is picked by that count from these and the four entries after them, with this cycle's completion
  // merged in. done is cleared at allocation, not at retire, so an entry past the tail is masked by occupancy.
  always_comb begin
    for (int k = 0; k < RETIRE_WIDTH; k++) begin
      done_following[k] = 64'({done, done} >> (RETIRE_WIDTH + k));
      failed_following[k] = 64'({failed, failed} >> (RETIRE_WIDTH + k));
    end
  end

  always_comb begin
    for (int j = 0; j < RETIRE_WIDTH; j++) begin
      slot_done[j] = window_done[j];
      slot_failed[j] = window_failed[j];
    end
    for (int j = RETIRE_WIDTH; j < 2 * RETIRE_WIDTH; j++) begin
      slot_done[j] = (occupancy > 7'(j)) & (|(head_select & done_following[j - RETIRE_WIDTH]));
      slot_failed[j] = |(head_select & failed_following[j - RETIRE_WIDTH]);
    end
    // a completion j entries past the head is outstanding when j is below the occupancy
    for (int j = 0; j < 2 * RETIRE_WIDTH; j++) begin
      slot_hit[j] = 1'b0;
      for (int k = 0; k <= RETIRE_WIDTH; k++) begin
        if (retired == 3'(k)) begin
          slot_hit[j] = cpl_valid_q & armed & (occupancy > 7'(j)) & cpl_near[j + k];
        end
      end
      ahead_done[j] = slot_done[j] | slot_hit[j];
      ahead_failed[j] = (slot_hit[j] & ~slot_done[j]) ? cpl_error_q : slot_failed[j];
    end
  end

  assign retire_mask[0] = window_done[0];
  assign retire_mask[1] = retire_mask[0] & window_done[1];
  assign retire_mask[2] = retire_mask[1] & window_done[2];
  assign retire_mask[3] = retire_mask[2] & window_done[3];

  assign retire_count = {2'd0, retire_mask[0]} + {2'd0, retire_mask[1]} + {2'd0, retire_mask[2]} + {2'd0, retire_mask[3]};

  always_comb begin
    window_done_next = ahead_done[RETIRE_WIDTH-1:0];
    window_failed_next = ahead_failed[RETIRE_WIDTH-1:0];
    for (int k = 1; k <= RETIRE_WIDTH; k++) begin
      if (retire_count == 3'(k)) begin
        window_done_next = ahead_done[k +: RETIRE_WIDTH];
        window_failed_next = ahead_failed[k +: RETIRE_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_count <= '0;
      ret_id <= '0;
      ret_error <= 1'b0;
    end else begin
      ret_valid <= retire_mask[0];
      ret_count <= retire_count;
      ret_id <= head;
      ret_error <= |(window_failed & retire_mask);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      failed <= '0;
      counted <= '0;
    end else begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        if (allocate && tail[5:0] == 6'(e)) begin
          done[e] <= 1'b0;
          counted[e] <= alloc_counted;
        end
        if (cpl_match && cpl_select[e] && !done[e]) begin
          done[e] <= 1'b1;
          failed[e] <= cpl_error_q;
        end
      end
    end
  end

  // pointers
  // occupancy is a counter equal to tail - head and head_select the head decoded, both kept so that no
  // subtraction or decoder sits in front of the window
  // the queue can only become full when nothing retires, which is ~done at the head
  assign full_next = ~window_done[0] & ((occupancy == 7'd64) | ((occupancy == 7'd63) & allocate));
  assign head_next = head + {4'd0, retire_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      head_select <= 64'd1;
      retired <= '0;
      span <= '0;
      occupancy <= '0;
      window_done <= '0;
      window_failed <= '0;
      tail <= '0;
      alloc_ready <= 1'b0;
    end else begin
      head <= head_next;
      head_select <= 64'd1 << head_next[5:0];
      retired <= retire_count;
      span <= occupancy + {6'd0, allocate};
      occupancy <= occupancy + {6'd0, allocate} - {4'd0, retire_count};
      window_done <= window_done_next;
      window_failed <= window_failed_next;
      tail <= tail + {6'd0, allocate};
      alloc_ready <= armed & ~full_next;
    end
  end

endmodule

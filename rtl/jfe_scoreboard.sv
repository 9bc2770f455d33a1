module jfe_scoreboard (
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
  logic [6:0]          tail;
  logic [6:0]          occupancy;
  logic [63:0]         outstanding;
  logic [63:0]         done;
  logic [63:0]         failed;
  logic [63:0]         counted;
  logic                allocate;

  logic                cpl_valid_q;
  logic [6:0]          cpl_id_q;
  logic [63:0]         cpl_select;
  logic                cpl_error_q;
  logic [5:0]          cpl_entry;
  logic                expected_phase;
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

  logic [63:0]         head_select;
  logic [63:0]         done_ahead [RETIRE_WIDTH];
  logic [63:0]         failed_ahead [RETIRE_WIDTH];
  logic [RETIRE_WIDTH-1:0] window_done;
  logic [RETIRE_WIDTH-1:0] window_failed;
  logic [RETIRE_WIDTH-1:0] retire_mask;
  logic [2:0]          retire_count;
  logic [63:0]         retire_entry;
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
  assign occupancy = tail - head;

  // completion check, with the entry decoded as it is registered
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_q <= 1'b0;
      cpl_id_q <= '0;
      cpl_error_q <= 1'b0;
      cpl_select <= '0;
    end else begin
      cpl_valid_q <= cpl_valid;
      cpl_id_q <= cpl_id;
      cpl_error_q <= cpl_error;
      cpl_select <= cpl_valid ? (64'd1 << cpl_id[5:0]) : 64'd0;
    end
  end

  assign cpl_entry = cpl_id_q[5:0];

  // entries below the head have wrapped, so they carry the other phase
  assign expected_phase = head[6] ^ (cpl_entry < head[5:0]);

  assign accept = armed & (cpl_id_q[6] == expected_phase) & (|(cpl_select & outstanding & ~done));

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

  // retire window at the head
  // copies of the status rotated by k are read at the head itself, so no
  // adder sits between the head register and the selects.
  assign head_select = 64'd1 << head[5:0];

  always_comb begin
    for (int k = 0; k < RETIRE_WIDTH; k++) begin
      done_ahead[k] = 64'({done, done} >> k);
      failed_ahead[k] = 64'({failed, failed} >> k);
      window_done[k] = done_ahead[k][head[5:0]];
      window_failed[k] = failed_ahead[k][head[5:0]];
    end
  end

  assign retire_mask[0] = window_done[0];
  assign retire_mask[1] = retire_mask[0] & window_done[1];
  assign retire_mask[2] = retire_mask[1] & window_done[2];
  assign retire_mask[3] = retire_mask[2] & window_done[3];

  assign retire_count = {2'd0, retire_mask[0]} + {2'd0, retire_mask[1]} + {2'd0, retire_mask[2]} + {2'd0, retire_mask[3]};

  always_comb begin
    retire_entry = '0;
    for (int k = 0; k < RETIRE_WIDTH; k++) begin
      retire_entry = retire_entry | ({64{retire_mask[k]}} & 64'({head_select, head_select} >> (64 - k)));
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
      outstanding <= '0;
      done <= '0;
      failed <= '0;
      counted <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (allocate && tail[5:0] == 6'(e)) begin
          outstanding[e] <= 1'b1;
          counted[e] <= alloc_counted;
        end
        if (accept && cpl_select[e]) begin
          done[e] <= 1'b1;
          failed[e] <= cpl_error_q;
        end
        if (retire_entry[e]) begin
          outstanding[e] <= 1'b0;
          done[e] <= 1'b0;
          failed[e] <= 1'b0;
        end
      end
    end
  end

  // pointers
  // the queue can only become full when nothing retires, which is ~done at the head
  assign full_next = ~window_done[0] & ((occupancy == 7'd64) | ((occupancy == 7'd63) & allocate));

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      alloc_ready <= 1'b0;
    end else begin
      head <= head + {4'd0, retire_count};
      tail <= tail + {6'd0, allocate};
      alloc_ready <= armed & ~full_next;
    end
  end

endmodule

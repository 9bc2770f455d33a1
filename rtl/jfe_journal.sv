module jfe_journal
  import jfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // records from the write-back stage
  input  logic                          record_valid,
  input  logic [63:0]                   record,
  output logic [10:0]                   room,

  // epoch
  input  logic [EPOCH_BITS-1:0]         epoch,
  input  logic                          epoch_open,
  input  logic                          close_request,
  output logic                          close_done,
  output logic [15:0]                   pages,

  // pages for the flush
  output logic [1:0]                    page_ready,
  output logic                          page_oldest,
  output logic [1:0][EPOCH_BITS-1:0]    page_epoch,
  output logic [1:0][31:0]              page_sequence,
  output logic [1:0][9:0]               page_count,
  input  logic [1:0]                    page_done,
  input  logic                          read_valid,
  input  logic                          read_buffer,
  input  logic [WORD_ADDR_BITS-1:0]     read_addr,
  output logic [1:0][WORD_BITS-1:0]     read_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] BUILD = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  logic [1:0][1:0]           buffer_state;
  logic                      current;
  logic [9:0]                count;
  logic                      count_empty;
  logic                      count_last;
  logic [63:0]               stash;
  logic [31:0]               sequence_count;
  logic [31:0]               sequence_plus;
  logic                      full_close;
  logic                      close_start;
  logic                      close_busy;
  logic                      header_pending;
  logic                      header_buffer;
  logic [WORD_BITS-1:0]      header_word;
  logic                      partial_write;
  logic                      record_write;
  logic [WORD_ADDR_BITS-1:0] record_addr;
  logic [WORD_BITS-1:0]      record_word;
  logic                      current_open;
  logic                      other_free;

  logic [1:0]                mem_ce;
  logic [1:0]                mem_we;
  logic [1:0][WORD_ADDR_BITS-1:0] mem_addr;
  logic [1:0][WORD_BITS-1:0] mem_wdata;
  logic [1:0][WORD_BITS-1:0] mem_rdata;
  logic [1:0]                read_issued;
  logic [1:0]                capture_clock;

  // record packing, two to a word after the header
  assign record_write = record_valid & count[0];
  assign partial_write = close_start & count[0];
  assign record_addr = count[8:1] + 8'd1;
  assign record_word = partial_write ? {64'd0, stash} : {record, stash};
  assign full_close = record_valid & count_last;
  assign close_start = close_request & ~close_busy & ~header_pending & ~close_done & ~count_empty;

  always_ff @(posedge clk) begin
    if (record_valid && !count[0]) begin
      stash <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      count_empty <= 1'b1;
      count_last <= 1'b0;
      current <= 1'b0;
      sequence_count <= '0;
      header_pending <= 1'b0;
      close_busy <= 1'b0;
      close_done <= 1'b0;
    end else begin
      close_done <= 1'b0;

      if (full_close || close_start) begin
        count <= '0;
        count_empty <= 1'b1;
        count_last <= 1'b0;
        current <= ~current;
      end else if (record_valid) begin
        count <= count + 10'd1;
        count_empty <= 1'b0;
        count_last <= count == 10'(PAGE_RECORDS - 2);
      end

      header_pending <= full_close | close_start;

      if (close_start) begin
        close_busy <= 1'b1;
      end else if (header_pending && close_busy) begin
        close_busy <= 1'b0;
        close_done <= 1'b1;
      end else if (close_request && !close_busy && !header_pending && !close_done && count_empty) begin
        close_done <= 1'b1;
      end

      if (epoch_open) begin
        sequence_count <= '0;
      end else if (full_close || close_start) begin
        sequence_count <= sequence_plus;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (full_close || close_start) begin
      header_buffer <= current;
      header_word <= {JOURNAL_MAGIC, epoch, sequence_count, 22'd0, full_close ? 10'(PAGE_RECORDS) : count};
    end
  end

  // pages close at least two cycles apart, so the next number is ready in time
  always_ff @(posedge clk) begin
    sequence_plus <= sequence_count + 32'd1;
  end

  assign pages = sequence_count[15:0];

  // buffer states
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (page_done[b]) begin
          buffer_state[b] <= FREE;
        end else if (header_pending && header_buffer == 1'(b)) begin
          buffer_state[b] <= READY;
        end else if (record_valid && current == 1'(b) && buffer_state[b] == FREE) begin
          buffer_state[b] <= BUILD;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (full_close || close_start) begin
      page_epoch[current] <= epoch;
      page_sequence[current] <= sequence_count;
      page_count[current] <= full_close ? 10'(PAGE_RECORDS) : count;
    end
  end

  // when both pages wait the one being built now is the older
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      page_ready[b] = buffer_state[b] == READY;
    end
  end

  assign page_oldest = (page_ready[0] & page_ready[1]) ? current : page_ready[1];

  // record places left
  assign current_open = buffer_state[current] != READY & ~(header_pending & header_buffer == current);
  assign other_free = buffer_state[~current] == FREE & ~(header_pending & header_buffer == ~current);

  always_comb begin
    room = '0;
    if (current_open) begin
      room = 11'(PAGE_RECORDS) - {1'b0, count};
      if (other_free) begin
        room = room + 11'(PAGE_RECORDS);
      end
    end
  end

  // macro ports, builder writes ahead of flush reads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mem_ce[b] = 1'b0;
      mem_we[b] = 1'b0;
      mem_addr[b] = read_addr;
      mem_wdata[b] = record_word;
      if (header_pending && header_buffer == 1'(b)) begin
        mem_ce[b] = 1'b1;
        mem_we[b] = 1'b1;
        mem_addr[b] = '0;
        mem_wdata[b] = header_word;
      end else if ((record_write || partial_write) && current == 1'(b)) begin
        mem_ce[b] = 1'b1;
        mem_we[b] = 1'b1;
        mem_addr[b] = record_addr;
      end else if (read_valid && read_buffer == 1'(b)) begin
        mem_ce[b] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    jfe_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (mem_ce[b]),
      .we    (mem_we[b]),
      .addr  (mem_addr[b]),
      .wdata (mem_wdata[b]),
      .rdata (mem_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_issued[b] <= 1'b0;
      end else begin
        read_issued[b] <= mem_ce[b] & ~mem_we[b];
      end
    end

    jfe_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (read_issued[b]),
      .scan_en (scan_en),
      .gclk    (capture_clock[b])
    );

    logic [WORD_BITS-1:0] captured;

    always_ff @(posedge capture_clock[b]) begin
      captured <= mem_rdata[b];
    end

    assign read_data[b] = captured;
  end

endmodule

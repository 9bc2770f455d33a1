module jfe_crc32c (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         crc_valid,
  output logic [31:0]  crc
);

  // cycles from the last chunk to crc_valid
  localparam int LATENCY = 2;

  // reflected Castagnoli polynomial
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // bit 0 of the chunk goes in first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 128; i++) begin
      value = (value >> 1) ^ ({32{value[0] ^ data[i]}} & POLYNOMIAL);
    end
    return value;
  endfunction

  // each result bit as a parity of masked state and data bits, so that
  // synthesis builds balanced trees rather than the serial chain
  function automatic logic [31:0] state_mask(input logic [4:0] bit_index);
    logic [31:0] mask;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j, 128'd0);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [127:0] data_mask(input logic [4:0] bit_index);
    logic [127:0] mask;
    logic [31:0] column;
    for (int j = 0; j < 128; j++) begin
      column = advance(32'd0, 128'd1 << j);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  // the all-ones start value advanced over one chunk
  localparam logic [31:0] START_TERM = advance(32'hFFFF_FFFF, 128'd0);

  logic                 stage_valid;
  logic                 stage_first;
  logic [31:0]          data_term;
  logic [31:0]          data_next;
  logic [31:0]          state_term;
  logic [LATENCY-1:0]   last_pipe;
  logic [31:0]          state;
  logic [31:0]          state_next;

  // data term
  for (genvar i = 0; i < 32; i++) begin : g_data
    localparam logic [127:0] MASK = data_mask(5'(i));
    assign data_next[i] = ^(in_data & MASK);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_term <= data_next;
    end
  end

  // state loop
  for (genvar i = 0; i < 32; i++) begin : g_state
    localparam logic [31:0] MASK = state_mask(5'(i));
    assign state_term[i] = ^(state & MASK);
  end

  assign state_next = (stage_first ? START_TERM : state_term) ^ data_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '1;
    end else if (stage_valid) begin
      state <= state_next;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      last_pipe <= '0;
    end else begin
      last_pipe <= {last_pipe[LATENCY-2:0], in_valid & in_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc <= '0;
    end else if (last_pipe[LATENCY-2]) begin
      crc <= ~state_next;
    end
  end

  assign crc_valid = last_pipe[LATENCY-1];

endmodule

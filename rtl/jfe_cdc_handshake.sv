module jfe_cdc_handshake #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter int SOURCE_SETTLE = 4
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_done,
  output logic             src_result,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_stale,
  input  logic             dst_result
);

  localparam logic [7:0] SETTLE_COUNT = 8'(SOURCE_SETTLE);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             result;
  logic [7:0]       source_settle;
  logic             source_settled;
  logic             source_start;
  logic             request_seen;
  logic [STAGES:0]  destination_settle;
  logic             destination_settled;
  logic             capture;
  logic             take;
  logic             stale_pending;

  // source side
  jfe_sync_bit #(
    .STAGES (STAGES)
  ) u_acknowledge_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // after a source reset the destination may still answer a request that the
  // reset withdrew, so no new request starts until SOURCE_SETTLE cycles have
  // passed and the acknowledge is seen low.
  assign source_settled = source_settle == SETTLE_COUNT;
  assign src_busy = request | acknowledge_seen | ~source_settled;
  assign source_start = src_valid & ~src_busy;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      source_settle <= '0;
    end else if (!source_settled) begin
      source_settle <= source_settle + 8'd1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      src_done <= 1'b0;
      src_result <= 1'b0;
    end else begin
      src_done <= 1'b0;
      if (source_start) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        src_done <= 1'b1;
        src_result <= result;
      end
    end
  end

  // held data has no reset, so a source reset never changes it under a
  // destination capture
  always_ff @(posedge src_clk) begin
    if (source_start) begin
      held_data <= src_data;
    end
  end

  // destination side
  jfe_sync_bit #(
    .STAGES (STAGES)
  ) u_request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign destination_settled = destination_settle[STAGES];
  assign capture = request_seen & ~acknowledge & ~take & destination_settled;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      destination_settle <= '0;
    end else begin
      destination_settle <= {destination_settle[STAGES-1:0], 1'b1};
    end
  end

  // a request seen high before the line is first seen low after a reset is stale
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      take <= 1'b0;
      acknowledge <= 1'b0;
      result <= 1'b0;
      stale_pending <= 1'b1;
      dst_stale <= 1'b0;
    end else begin
      take <= capture;

      if (capture) begin
        dst_stale <= stale_pending;
      end

      if (take) begin
        acknowledge <= 1'b1;
        result <= dst_result;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end

      if (take || (destination_settled && !request_seen)) begin
        stale_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else if (capture) begin
      dst_data <= held_data;
    end
  end

  assign dst_valid = take;

endmodule

// A pre-image save must land in a slot that still serves as the shadow of the
// frozen slot that made it. A save left behind by a release reaches the slot
// after it was freed, or after another frozen slot took it. The lookup that
// takes a shadow comes at least three edges before its owner's first save, so
// a save sooner than that belongs to the earlier owner.
module jfe_shadow_check #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst,
  input logic save_write,
  input logic shadow_take,
  input logic is_shadow
);

  localparam int TAKE_TO_SAVE = 3;

  int shadow_edges = 0;

  always @(posedge clk) begin
    if (!rst && save_write === 1'b1) begin
      if (is_shadow !== 1'b1)
        $error("shadow check: pre-image save written into slot %0d, which serves as no shadow", INDEX);
      else if (shadow_edges < TAKE_TO_SAVE)
        $error("shadow check: pre-image save written into slot %0d %0d edges after it was taken as a shadow, so it belongs to a released owner",
               INDEX, shadow_edges);
    end
    if (rst || shadow_take === 1'b1 || is_shadow !== 1'b1)
      shadow_edges <= 0;
    else if (shadow_edges < TAKE_TO_SAVE)
      shadow_edges <= shadow_edges + 1;
  end

endmodule

bind jfe_segment_slot jfe_shadow_check #(
  .INDEX (INDEX)
) u_shadow_check (
  .clk         (clk),
  .rst         (rst),
  .save_write  (save_write),
  .shadow_take (shadow_take),
  .is_shadow   (is_shadow)
);

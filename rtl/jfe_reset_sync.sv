module jfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_stage;

  // both edges of the pin pass through two plain flops, so the synchronised
  // reset only changes just after a clock edge and can gate port outputs
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    rst <= first_stage;
  end

endmodule

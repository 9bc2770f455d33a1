module jfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_ports
);

  logic first_stage;

  // Both edges of the pin pass through two plain flops, so the synchronised
  // reset only changes just after a clock edge and can gate port outputs. The
  // first flop feeds the second alone, so the port gates take the second
  // flop's output; the router buffers that net apart from the reset tree.
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    rst <= first_stage;
  end

  assign rst_ports = rst;

endmodule

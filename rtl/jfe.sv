module jfe #(
  parameter int SLOTS = 6
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // update and acknowledge
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [103:0] upd_data,
  output logic         ack_valid,
  output logic [7:0]   ack_tag,
  output logic [1:0]   ack_status,

  // segment fill
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic [24:0]  fill_tuser,

  // in-order retire
  output logic         ret_valid,
  output logic [2:0]   ret_count,
  output logic [6:0]   ret_id,
  output logic         ret_error,

  // flush stream
  output logic         flush_tvalid,
  input  logic         flush_tready,
  output logic [255:0] flush_tdata,
  output logic         flush_tlast,
  output logic         flush_tuser,

  // write completions
  input  logic         cpl_valid,
  input  logic [6:0]   cpl_id,
  input  logic         cpl_error,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

endmodule

`timescale 1ns/1ps

module jfe_xprop_tb;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_reg_n = 1'bx;
  logic         upd_valid = 1'bx;
  logic [103:0] upd_data = 'x;
  logic         fill_tvalid = 1'bx;
  logic [255:0] fill_tdata = 'x;
  logic         fill_tlast = 1'bx;
  logic [24:0]  fill_tuser = 'x;
  logic         flush_tready = 1'bx;
  logic         cpl_valid = 1'bx;
  logic [6:0]   cpl_id = 'x;
  logic         cpl_error = 1'bx;
  logic         reg_req = 1'bx;
  logic         reg_write = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en = 1'bx;
  logic [15:0]  scan_in = 'x;

  logic         upd_ready;
  logic         ack_valid;
  logic [7:0]   ack_tag;
  logic [1:0]   ack_status;
  logic         fill_tready;
  logic         ret_valid;
  logic [2:0]   ret_count;
  logic [6:0]   ret_id;
  logic         ret_error;
  logic         flush_tvalid;
  logic [255:0] flush_tdata;
  logic         flush_tlast;
  logic         flush_tuser;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [15:0]  scan_out;

  jfe dut (.*);

  always #0.625 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // A domain's reset has acted once its pin has been low for three of its rising edges. From then on every
  // control output is sampled at every rising edge of its clock.
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  bit core_watch = 0;
  bit reg_watch = 0;

  localparam int CORE_OUTPUTS = 7;
  localparam int REG_OUTPUTS = 2;
  string core_names[CORE_OUTPUTS] = '{"upd_ready", "ack_valid", "fill_tready", "flush_tvalid", "flush_tlast",
                                      "flush_tuser", "ret_valid"};
  string reg_names[REG_OUTPUTS] = '{"reg_ack", "reg_irq"};
  int core_unknown[CORE_OUTPUTS];
  int reg_unknown[REG_OUTPUTS];
  int core_samples = 0;
  int reg_samples = 0;
  time first_unknown = 0;

  always @(posedge clk_core) begin
    logic [CORE_OUTPUTS-1:0] values;
    if (rst_core_n === 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 2) begin
        core_watch <= 1'b1;
      end
    end
    if (core_watch) begin
      values = {ret_valid, flush_tuser, flush_tlast, flush_tvalid, fill_tready, ack_valid, upd_ready};
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (first_unknown == 0) begin
            first_unknown = $time;
          end
          core_unknown[i]++;
        end
      end
    end
  end

  always @(posedge clk_reg) begin
    logic [REG_OUTPUTS-1:0] values;
    if (rst_reg_n === 1'b0) begin
      reg_reset_edges <= reg_reset_edges + 1;
      if (reg_reset_edges >= 2) begin
        reg_watch <= 1'b1;
      end
    end
    if (reg_watch) begin
      values = {reg_irq, reg_ack};
      reg_samples++;
      for (int i = 0; i < REG_OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (first_unknown == 0) begin
            first_unknown = $time;
          end
          reg_unknown[i]++;
        end
      end
    end
  end

  // register access, four-phase
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && wait_cycles < 400) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
  endtask

  task automatic update(input logic [31:0] lpn, input logic [31:0] new_ppa, input logic [31:0] old_ppa,
                        input logic [7:0] tag);
    int wait_cycles = 0;
    @(negedge clk_core);
    upd_valid = 1'b1;
    upd_data = {tag, old_ppa, new_ppa, lpn};
    do begin
      @(posedge clk_core);
      wait_cycles++;
    end while (upd_ready !== 1'b1 && wait_cycles < 100);
    @(negedge clk_core);
    upd_valid = 1'b0;
  endtask

  task automatic fill(input logic [2:0] slot, input logic [21:0] segment);
    for (int beat = 0; beat < 128; beat++) begin
      int wait_cycles = 0;
      @(negedge clk_core);
      fill_tvalid = 1'b1;
      fill_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fill_tlast = (beat == 127);
      fill_tuser = {slot, segment};
      do begin
        @(posedge clk_core);
        wait_cycles++;
      end while (fill_tready !== 1'b1 && wait_cycles < 200);
    end
    @(negedge clk_core);
    fill_tvalid = 1'b0;
    fill_tlast = 1'b0;
  endtask

  task automatic idle_inputs();
    upd_valid = 1'b0;
    upd_data = '0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
    fill_tuser = '0;
    flush_tready = 1'b1;
    cpl_valid = 1'b0;
    cpl_id = '0;
    cpl_error = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // completions for the packets sent, in a scrambled order
  logic [6:0] sent[$];
  int acknowledges = 0;
  int packets = 0;
  int retires = 0;
  always @(posedge clk_core) begin
    if (flush_tvalid === 1'b1 && flush_tready === 1'b1 && flush_tuser === 1'b1) begin
      sent.push_back(flush_tdata[54:48]);
      packets++;
    end
    acknowledges += (ack_valid === 1'b1);
    retires += (ret_valid === 1'b1);
  end
  always @(negedge clk_core) begin
    cpl_valid <= 1'b0;
    if (core_watch && rst_core_n === 1'b1 && sent.size() > 0 && $urandom_range(3) == 0) begin
      automatic int index = $urandom_range(sent.size() - 1);
      cpl_valid <= 1'b1;
      cpl_id <= sent[index];
      cpl_error <= ($urandom_range(15) == 0);
      sent.delete(index);
    end
  end

  initial begin
    void'($urandom(7));

    // every input unknown, then both resets
    #3;
    idle_inputs();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_reg);
    #0.3 rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;

    // configuration, arm and traffic
    reg_access(1'b0, 16'h0000, '0);
    reg_access(1'b1, 16'h0008, 32'd1);
    reg_access(1'b1, 16'h0014, 32'h2);
    fork
      fill(3'd0, 22'h000011);
      for (int i = 0; i < 40; i++) begin
        update({22'h000011, 10'($urandom)}, $urandom, (i % 3 == 0) ? $urandom : 32'hFFFF_FFFF, 8'(i));
      end
      begin
        repeat (200) @(negedge clk_core);
        flush_tready = 1'b0;
        repeat (30) @(negedge clk_core);
        flush_tready = 1'b1;
      end
    join
    reg_access(1'b1, 16'h0014, 32'h1);
    for (int i = 0; i < 20; i++) begin
      update({22'h000011, 10'($urandom)}, $urandom, 32'hFFFF_FFFF, 8'(64 + i));
    end
    repeat (600) @(posedge clk_core);
    reg_access(1'b0, 16'h0018, '0);
    reg_access(1'b0, 16'h0020, '0);

    // each reset alone in mid-traffic
    fork
      for (int i = 0; i < 20; i++) begin
        update({22'h000022, 10'($urandom)}, $urandom, 32'hFFFF_FFFF, 8'(128 + i));
      end
      begin
        repeat (9) @(posedge clk_core);
        #0.3 rst_core_n = 1'b0;
        repeat (4) @(posedge clk_core);
        #0.3 rst_core_n = 1'b1;
      end
    join
    reg_access(1'b1, 16'h0014, 32'h2);
    fork
      reg_access(1'b0, 16'h0018, '0);
      begin
        repeat (2) @(posedge clk_reg);
        #0.3 rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        #0.3 rst_reg_n = 1'b1;
      end
    join
    reg_access(1'b0, 16'h0004, '0);
    repeat (300) @(posedge clk_core);

    // summary
    $display("xprop: %14s %8s %8s", "output", "samples", "unknown");
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("xprop: %14s %8d %8d", core_names[i], core_samples, core_unknown[i]);
    end
    for (int i = 0; i < REG_OUTPUTS; i++) begin
      $display("xprop: %14s %8d %8d", reg_names[i], reg_samples, reg_unknown[i]);
    end
    $display("xprop: %0d acknowledges, %0d packets, %0d retire cycles", acknowledges, packets, retires);
    if (core_samples < 1000 || reg_samples < 100) begin
      $display("xprop: too few samples");
      $display("XPROP FAIL");
      $fatal(1);
    end
    if (core_unknown.sum() + reg_unknown.sum() > 0) begin
      $display("xprop: control output unknown, first at %0t", first_unknown);
      $display("XPROP FAIL");
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("xprop: watchdog");
    $display("XPROP FAIL");
    $fatal(1);
  end

endmodule

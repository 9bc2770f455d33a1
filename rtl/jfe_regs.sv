module jfe_regs (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        cfg_enable,
  output logic [3:0]  cfg_shadow_reserve,
  output logic [15:0] cfg_close_pages,
  output logic [31:0] cfg_epoch_start,
  output logic        cfg_loaded,
  output logic        cmd_close,
  output logic        cmd_arm,
  input  logic        st_armed,
  input  logic        st_failed,
  input  logic [31:0] st_epoch,
  input  logic        ev_fill_drop,
  input  logic        ev_cpl_drop,
  input  logic [6:0]  ev_cpl_drop_id,
  input  logic        ev_error,
  input  logic        ev_checkpoint
);

  localparam int CONFIG_BITS = 53;
  localparam int SNAPSHOT_BITS = 108;

  // a core reset withdraws a snapshot request that the register side may
  // still take up to about 33 ns later, so the core waits 48 cycles before
  // the next one.
  localparam int SNAPSHOT_SETTLE = 48;

  // register side state
  logic                     control_enable;
  logic [3:0]               shadow_reserve;
  logic [15:0]              close_pages;
  logic [31:0]              epoch_start;
  logic [2:0]               irq_status;
  logic [2:0]               irq_enable;
  logic                     not_executed;

  logic                     armed_copy;
  logic                     failed_copy;
  logic [31:0]              epoch_copy;
  logic [15:0]              fill_drops_copy;
  logic [15:0]              cpl_drops_copy;
  logic [6:0]               cpl_drop_id_copy;
  logic [15:0]              errors_copy;
  logic [15:0]              checkpoints_copy;

  logic                     core_in_reset;
  logic                     config_requested;

  logic                     access;
  logic                     read_access;
  logic                     write_access;
  logic                     command_access;
  logic                     config_write;
  logic [31:0]              read_value;
  logic [2:0]               irq_clear;
  logic [2:0]               irq_set;

  logic                     config_dirty;
  logic                     config_busy;
  logic                     config_start;

  logic                     command_wait;
  logic                     command_started;
  logic                     command_orphan;
  logic                     command_start;
  logic                     command_busy;
  logic                     command_done;
  logic                     command_result;

  logic                     snapshot_valid;
  logic [SNAPSHOT_BITS-1:0] snapshot_data;

  // core side state
  logic                     config_valid;
  logic [CONFIG_BITS-1:0]   config_data;
  logic                     config_needed;

  logic                     command_valid;
  logic [1:0]               command_data;
  logic                     command_stale;

  logic [15:0]              fill_drops;
  logic [15:0]              cpl_drops;
  logic [6:0]               cpl_drop_id;
  logic [15:0]              errors;
  logic [15:0]              checkpoints;
  logic                     fill_drop_seen;
  logic                     cpl_drop_seen;
  logic                     error_seen;
  logic                     snapshot_busy;
  logic                     snapshot_start;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                     config_done;
  logic                     config_result;
  logic                     config_stale;
  logic                     snapshot_done;
  logic                     snapshot_result;
  logic                     snapshot_stale;
  /* verilator lint_on UNUSEDSIGNAL */

  // core state seen from the register side
  jfe_sync_bit u_core_reset_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (rst_core),
    .q   (core_in_reset)
  );

  jfe_sync_bit u_config_request_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (config_needed),
    .q   (config_requested)
  );

  // access decode
  assign access = reg_req & ~reg_ack & ~command_wait;
  assign read_access = access & ~reg_write;
  assign write_access = access & reg_write;
  assign command_access = write_access & (reg_addr == jfe_pkg::REG_COMMAND);

  assign config_write = write_access & ((reg_addr == jfe_pkg::REG_CONTROL) | (reg_addr == jfe_pkg::REG_SHADOW_RESERVE) | (reg_addr == jfe_pkg::REG_CLOSE_PAGES) | (reg_addr == jfe_pkg::REG_EPOCH_START));

  always_comb begin
    case (reg_addr)
      jfe_pkg::REG_ID: read_value = jfe_pkg::ID_VALUE;
      jfe_pkg::REG_CONTROL: read_value = {31'd0, control_enable};
      jfe_pkg::REG_SHADOW_RESERVE: read_value = {28'd0, shadow_reserve};
      jfe_pkg::REG_CLOSE_PAGES: read_value = {16'd0, close_pages};
      jfe_pkg::REG_EPOCH_START: read_value = epoch_start;
      jfe_pkg::REG_STATUS: read_value = {28'd0, failed_copy, armed_copy, not_executed, core_in_reset};
      jfe_pkg::REG_EPOCH: read_value = epoch_copy;
      jfe_pkg::REG_IRQ_STATUS: read_value = {29'd0, irq_status};
      jfe_pkg::REG_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      jfe_pkg::REG_FILL_DROPS: read_value = {16'd0, fill_drops_copy};
      jfe_pkg::REG_CPL_DROPS: read_value = {16'd0, cpl_drops_copy};
      jfe_pkg::REG_CPL_DROP_ID: read_value = {25'd0, cpl_drop_id_copy};
      jfe_pkg::REG_ERROR_COUNT: read_value = {16'd0, errors_copy};
      jfe_pkg::REG_CHECKPOINTS: read_value = {16'd0, checkpoints_copy};
      default: read_value = 32'd0;
    endcase
  end

  // handshake and read data
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end else if (access && !(command_access && !core_in_reset)) begin
        reg_ack <= 1'b1;
      end else if (command_wait && ((command_started && command_done) || core_in_reset)) begin
        reg_ack <= 1'b1;
      end

      if (read_access) begin
        reg_rdata <= read_value;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      control_enable <= 1'b1;
      shadow_reserve <= 4'd2;
      close_pages <= '0;
      epoch_start <= '0;
      irq_enable <= 3'b001;
    end else if (write_access) begin
      case (reg_addr)
        jfe_pkg::REG_CONTROL: control_enable <= reg_wdata[0];
        jfe_pkg::REG_SHADOW_RESERVE: shadow_reserve <= reg_wdata[3:0];
        jfe_pkg::REG_CLOSE_PAGES: close_pages <= reg_wdata[15:0];
        jfe_pkg::REG_EPOCH_START: epoch_start <= reg_wdata;
        jfe_pkg::REG_IRQ_ENABLE: irq_enable <= reg_wdata[2:0];
        default: ;
      endcase
    end
  end

  // interrupt status
  assign irq_clear = (write_access && reg_addr == jfe_pkg::REG_IRQ_STATUS) ? reg_wdata[2:0] : 3'd0;
  assign irq_set = (snapshot_valid && !core_in_reset) ? snapshot_data[SNAPSHOT_BITS-1 -: 3] : 3'd0;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign reg_irq = |(irq_status & irq_enable);

  // configuration copy to the core
  assign config_start = config_dirty & ~config_busy;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= config_write | (config_requested & ~config_busy & ~config_dirty) | (config_dirty & ~config_start);
    end
  end

  jfe_cdc_handshake #(
    .WIDTH (CONFIG_BITS)
  ) u_config_cdc (
    .src_clk    (clk_reg),
    .src_rst    (rst_reg),
    .src_valid  (config_dirty),
    .src_data   ({control_enable, shadow_reserve, close_pages, epoch_start}),
    .src_busy   (config_busy),
    .src_done   (config_done),
    .src_result (config_result),
    .dst_clk    (clk_core),
    .dst_rst    (rst_core),
    .dst_valid  (config_valid),
    .dst_data   (config_data),
    .dst_stale  (config_stale),
    .dst_result (1'b1)
  );

  // command crossing
  assign command_start = command_wait & ~command_started & ~command_busy & ~core_in_reset;

  // a command given up because the core went into reset may still have run
  // just before it, so its late result still sets NOT_EXECUTED unless a newer
  // command came first.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      command_wait <= 1'b0;
      command_started <= 1'b0;
      command_orphan <= 1'b0;
      not_executed <= 1'b0;
    end else begin
      if (command_access && core_in_reset) begin
        not_executed <= 1'b1;
        command_orphan <= 1'b0;
      end else if (command_access) begin
        command_wait <= 1'b1;
        command_orphan <= 1'b0;
      end else if (command_wait && command_started && command_done) begin
        command_wait <= 1'b0;
        command_started <= 1'b0;
        not_executed <= ~command_result;
      end else if (command_wait && core_in_reset) begin
        command_wait <= 1'b0;
        command_started <= 1'b0;
        command_orphan <= command_started;
        not_executed <= 1'b1;
      end else if (command_start) begin
        command_started <= 1'b1;
      end else if (command_orphan && command_done) begin
        command_orphan <= 1'b0;
        not_executed <= ~command_result;
      end
    end
  end

  jfe_cdc_handshake #(
    .WIDTH (2)
  ) u_command_cdc (
    .src_clk    (clk_reg),
    .src_rst    (rst_reg),
    .src_valid  (command_start),
    .src_data   (reg_wdata[1:0]),
    .src_busy   (command_busy),
    .src_done   (command_done),
    .src_result (command_result),
    .dst_clk    (clk_core),
    .dst_rst    (rst_core),
    .dst_valid  (command_valid),
    .dst_data   (command_data),
    .dst_stale  (command_stale),
    .dst_result (~command_stale)
  );

  // core configuration
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_enable <= 1'b1;
      cfg_shadow_reserve <= 4'd2;
      cfg_close_pages <= '0;
      cfg_epoch_start <= '0;
      config_needed <= 1'b1;
    end else if (config_valid) begin
      {cfg_enable, cfg_shadow_reserve, cfg_close_pages, cfg_epoch_start} <= config_data;
      config_needed <= 1'b0;
    end
  end

  assign cfg_loaded = ~config_needed;

  // core commands
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cmd_close <= 1'b0;
      cmd_arm <= 1'b0;
    end else begin
      cmd_close <= command_valid & ~command_stale & command_data[0];
      cmd_arm <= command_valid & ~command_stale & command_data[1];
    end
  end

  // core counters
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill_drops <= '0;
      cpl_drops <= '0;
      cpl_drop_id <= '0;
      errors <= '0;
      checkpoints <= '0;
    end else begin
      if (ev_fill_drop && fill_drops != 16'hFFFF) begin
        fill_drops <= fill_drops + 16'd1;
      end
      if (ev_cpl_drop && cpl_drops != 16'hFFFF) begin
        cpl_drops <= cpl_drops + 16'd1;
      end
      if (ev_cpl_drop) begin
        cpl_drop_id <= ev_cpl_drop_id;
      end
      if (ev_error && errors != 16'hFFFF) begin
        errors <= errors + 16'd1;
      end
      if (ev_checkpoint && checkpoints != 16'hFFFF) begin
        checkpoints <= checkpoints + 16'd1;
      end
    end
  end

  // events since the last snapshot, for the interrupt status
  assign snapshot_start = ~snapshot_busy;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill_drop_seen <= 1'b0;
      cpl_drop_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      fill_drop_seen <= ev_fill_drop | (fill_drop_seen & ~snapshot_start);
      cpl_drop_seen <= ev_cpl_drop | (cpl_drop_seen & ~snapshot_start);
      error_seen <= ev_error | (error_seen & ~snapshot_start);
    end
  end

  // status snapshot to the register side
  jfe_cdc_handshake #(
    .WIDTH         (SNAPSHOT_BITS),
    .SOURCE_SETTLE (SNAPSHOT_SETTLE)
  ) u_snapshot_cdc (
    .src_clk    (clk_core),
    .src_rst    (rst_core),
    .src_valid  (1'b1),
    .src_data   ({fill_drop_seen, cpl_drop_seen, error_seen, checkpoints, errors, cpl_drop_id, cpl_drops, fill_drops, st_epoch, st_failed, st_armed}),
    .src_busy   (snapshot_busy),
    .src_done   (snapshot_done),
    .src_result (snapshot_result),
    .dst_clk    (clk_reg),
    .dst_rst    (rst_reg),
    .dst_valid  (snapshot_valid),
    .dst_data   (snapshot_data),
    .dst_stale  (snapshot_stale),
    .dst_result (1'b1)
  );

  // status copies, cleared while the core is in reset
  always_ff @(posedge clk_reg) begin
    if (rst_reg || core_in_reset) begin
      armed_copy <= 1'b0;
      failed_copy <= 1'b0;
      epoch_copy <= '0;
      fill_drops_copy <= '0;
      cpl_drops_copy <= '0;
      cpl_drop_id_copy <= '0;
      errors_copy <= '0;
      checkpoints_copy <= '0;
    end else if (snapshot_valid) begin
      {checkpoints_copy, errors_copy, cpl_drop_id_copy, cpl_drops_copy, fill_drops_copy, epoch_copy, failed_copy, armed_copy} <= snapshot_data[SNAPSHOT_BITS-4:0];
    end
  end

endmodule

module jfe
  import jfe_pkg::*;
#(
  parameter int SLOTS = SLOTS_DEFAULT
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic                                rst_core;
  logic                                rst_reg;
  logic                                rst_core_ports;
  logic                                rst_reg_ports;

  // configuration and status
  logic                                cfg_enable;
  logic [3:0]                          cfg_shadow_reserve;
  logic [15:0]                         cfg_close_pages;
  logic [EPOCH_BITS-1:0]               cfg_epoch_start;
  logic                                cfg_loaded;
  logic                                cmd_close;
  logic                                cmd_arm;
  logic                                armed;
  logic                                st_failed;
  logic [EPOCH_BITS-1:0]               epoch;
  logic                                ev_fill_drop;
  logic                                ev_cpl_drop;
  logic [WRITE_ID_BITS-1:0]            ev_cpl_drop_id;
  logic                                ev_error;
  logic                                checkpoint_sent;

  // port handshakes before the reset gate
  logic                                upd_ready_raw;
  logic                                ack_valid_raw;
  logic                                fill_tready_raw;
  logic                                flush_tvalid_raw;
  logic                                ret_valid_raw;
  logic                                reg_ack_raw;

  // update pipeline
  logic                                phase;
  logic                                close_pause;
  logic [10:0]                         journal_room;
  logic                                retire;
  logic                                pipe_empty_rest;
  logic                                pipe_empty;
  logic [SLOTS-1:0]                    shadow_link;
  logic [SLOTS-1:0]                    shadow_take;
  logic [2:0]                          shadow_index;
  logic [SLOTS-1:0]                    shadow_wait;
  logic [SLOTS-1:0]                    held_slots;
  logic                                lookup_valid;
  logic                                lookup_hit;
  logic [2:0]                          lookup_slot;
  logic                                lookup_frozen;
  logic [1:0]                          lookup_status;
  logic [TAG_BITS-1:0]                 lookup_tag;
  logic [PPA_BITS-1:0]                 lookup_old;
  logic [PPA_BITS-1:0]                 lookup_new;
  logic [LPN_BITS-1:0]                 lookup_lpn;
  logic [SLOTS-1:0]                    update_read;
  logic [WORD_ADDR_BITS-1:0]           update_read_addr;
  logic [SLOTS-1:0]                    update_write;
  logic [WORD_ADDR_BITS-1:0]           update_write_addr;
  logic [WORD_BITS-1:0]                update_write_data;
  logic [SLOTS-1:0]                    save_write;
  logic [WORD_BITS-1:0]                save_data;
  logic [SLOTS-1:0]                    bitmap_set;
  logic                                lookup_load;
  logic [SLOTS-1:0]                    lookup_read;
  logic [WORD_ADDR_BITS-1:0]           lookup_word_next;
  logic [SLOTS-1:0]                    dirty_set;
  logic [SLOTS-1:0]                    pipe_slots;
  logic [SLOTS-1:0]                    save_pending;
  logic                                record_valid;
  logic [63:0]                         record;
  logic                                append_valid;
  logic [SEGMENT_BITS-1:0]             append_segment;

  // slot state
  logic [SLOTS-1:0]                    slot_valid;
  logic [SLOTS-1:0][SEGMENT_BITS-1:0]  slot_segment;
  logic [SLOTS-1:0]                    slot_busy;
  logic [SLOTS-1:0]                    slot_dirty;
  logic [SLOTS-1:0]                    slot_frozen;
  logic [SLOTS-1:0]                    slot_shadow_valid;
  logic [SLOTS-1:0][2:0]               slot_shadow_index;
  logic [SLOTS-1:0]                    slot_is_shadow;
  logic [SLOTS-1:0][WORD_BITS-1:0]     slot_capture;
  logic [SLOTS-1:0]                    slot_update_bit;
  logic [SLOTS-1:0]                    slot_flush_bit;
  logic [SLOTS-1:0]                    slot_flush_bit_following;
  logic [WORD_ADDR_BITS-1:0]           flush_word_next;
  logic [WORD_ADDR_BITS-1:0]           flush_following_next;
  logic [SLOTS-1:0]                    slot_release;

  // fill
  logic [SLOTS-1:0]                    fill_mark;
  logic [SLOTS-1:0]                    fill_take;
  logic [SEGMENT_BITS-1:0]             fill_segment;
  logic [SLOTS-1:0]                    fill_finish;
  logic [SLOTS-1:0]                    fill_abort;
  logic [SLOTS-1:0]                    fill_write;
  logic [WORD_ADDR_BITS-1:0]           fill_write_addr;
  logic [WORD_BITS-1:0]                fill_write_data;
  logic                                evict_pending;
  logic [2:0]                          evict_slot;
  logic [SEGMENT_BITS-1:0]             evict_segment;
  logic [23:0]                         evict_epoch;
  logic [SLOTS-1:0]                    evict_skip;
  logic                                evict_done;

  // journal
  logic                                journal_close;
  logic                                journal_close_done;
  logic [15:0]                         journal_pages;
  logic                                epoch_open;
  logic [1:0]                          page_ready;
  logic                                page_oldest;
  logic [1:0][EPOCH_BITS-1:0]          page_epoch;
  logic [1:0][31:0]                    page_sequence;
  logic [1:0][9:0]                     page_count;
  logic [1:0]                          page_done;
  logic                                journal_read;
  logic                                journal_buffer;
  logic [1:0][WORD_BITS-1:0]           journal_data;

  // epoch and checkpoint
  logic                                freeze;
  logic                                checkpoint_ready;
  logic [23:0]                         checkpoint_epoch;
  logic [8:0]                          checkpoint_length;
  logic                                checkpoint_failed;
  logic                                list_read;
  logic [SEGMENT_BITS-1:0]             list_data;
  logic [1:0]                          epoch_busy;
  logic [1:0]                          epoch_error;
  logic [1:0]                          epoch_clear;
  logic                                ckpt_done;
  logic                                ckpt_error;

  // flush
  logic [SLOTS-1:0]                    readout_done;
  logic [SLOTS-1:0]                    reading_slot;
  logic [SLOTS-1:0]                    flush_read;
  logic [WORD_ADDR_BITS-1:0]           flush_addr;
  logic [SLOTS-1:0]                    flush_grant;
  logic                                flush_busy;
  logic                                flush_counted;
  logic                                flush_parity;
  logic                                alloc_ready;
  logic [WRITE_ID_BITS-1:0]            alloc_id;
  logic                                alloc_valid;
  logic [63:0]                         alloc_desc;
  logic                                alloc_counted;
  logic                                crc_in_valid;
  logic                                crc_in_first;
  logic                                crc_in_last;
  logic [WORD_BITS-1:0]                crc_in_data;
  logic                                crc_valid;
  logic [31:0]                         crc;

  // reset synchronisers
  jfe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst       (rst_core),
    .rst_ports (rst_core_ports)
  );

  jfe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .rst       (rst_reg),
    .rst_ports (rst_reg_ports)
  );

  // handshake outputs are held low in reset
  assign upd_ready = upd_ready_raw & ~rst_core_ports;
  assign ack_valid = ack_valid_raw & ~rst_core_ports;
  assign fill_tready = fill_tready_raw & ~rst_core_ports;
  assign flush_tvalid = flush_tvalid_raw & ~rst_core_ports;
  assign ret_valid = ret_valid_raw & ~rst_core_ports;
  assign reg_ack = reg_ack_raw & ~rst_reg_ports;

  assign scan_out = '0;

  jfe_regs u_regs (
    .clk_reg            (clk_reg),
    .rst_reg            (rst_reg),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack_raw),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .cfg_enable         (cfg_enable),
    .cfg_shadow_reserve (cfg_shadow_reserve),
    .cfg_close_pages    (cfg_close_pages),
    .cfg_epoch_start    (cfg_epoch_start),
    .cfg_loaded         (cfg_loaded),
    .cmd_close          (cmd_close),
    .cmd_arm            (cmd_arm),
    .st_armed           (armed),
    .st_failed          (st_failed),
    .st_epoch           (epoch),
    .ev_fill_drop       (ev_fill_drop),
    .ev_cpl_drop        (ev_cpl_drop),
    .ev_cpl_drop_id     (ev_cpl_drop_id),
    .ev_error           (ev_error),
    .ev_checkpoint      (checkpoint_sent)
  );

  jfe_ingest #(
    .SLOTS (SLOTS)
  ) u_ingest (
    .clk               (clk_core),
    .rst               (rst_core),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready_raw),
    .upd_data          (upd_data),
    .phase             (phase),
    .cfg_enable        (cfg_enable),
    .cfg_loaded        (cfg_loaded),
    .close_pause       (close_pause),
    .journal_room      (journal_room),
    .retire            (retire),
    .pipe_empty_rest   (pipe_empty_rest),
    .pipe_empty        (pipe_empty),
    .slot_valid        (slot_valid),
    .slot_segment      (slot_segment),
    .slot_busy         (slot_busy),
    .slot_frozen       (slot_frozen),
    .slot_shadow_valid (slot_shadow_valid),
    .slot_is_shadow    (slot_is_shadow),
    .reading_slot      (reading_slot),
    .shadow_link       (shadow_link),
    .shadow_take       (shadow_take),
    .shadow_index      (shadow_index),
    .shadow_wait       (shadow_wait),
    .held_slots        (held_slots),
    .lookup_valid      (lookup_valid),
    .lookup_hit        (lookup_hit),
    .lookup_slot       (lookup_slot),
    .lookup_frozen     (lookup_frozen),
    .lookup_status     (lookup_status),
    .lookup_tag        (lookup_tag),
    .lookup_old        (lookup_old),
    .lookup_new        (lookup_new),
    .lookup_lpn        (lookup_lpn),
    .lookup_load       (lookup_load),
    .lookup_read       (lookup_read),
    .lookup_word_next  (lookup_word_next)
  );

  jfe_rmw #(
    .SLOTS (SLOTS)
  ) u_rmw (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_read       (lookup_read),
    .lookup_hit        (lookup_hit),
    .lookup_slot       (lookup_slot),
    .lookup_frozen     (lookup_frozen),
    .lookup_status     (lookup_status),
    .lookup_tag        (lookup_tag),
    .lookup_old        (lookup_old),
    .lookup_new        (lookup_new),
    .lookup_lpn        (lookup_lpn),
    .slot_capture      (slot_capture),
    .slot_update_bit   (slot_update_bit),
    .slot_frozen       (slot_frozen),
    .slot_shadow_index (slot_shadow_index),
    .slot_dirty        (slot_dirty),
    .update_read       (update_read),
    .update_read_addr  (update_read_addr),
    .update_write      (update_write),
    .update_write_addr (update_write_addr),
    .update_write_data (update_write_data),
    .save_write        (save_write),
    .save_data         (save_data),
    .bitmap_set        (bitmap_set),
    .dirty_set         (dirty_set),
    .pipe_slots        (pipe_slots),
    .save_pending      (save_pending),
    .pipe_empty_rest   (pipe_empty_rest),
    .retire            (retire),
    .record_valid      (record_valid),
    .record            (record),
    .append_valid      (append_valid),
    .append_segment    (append_segment),
    .ack_valid         (ack_valid_raw),
    .ack_tag           (ack_tag),
    .ack_status        (ack_status)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    jfe_segment_slot #(
      .SLOTS (SLOTS),
      .INDEX (s)
    ) u_slot (
      .clk               (clk_core),
      .rst               (rst_core),
      .scan_en           (scan_en),
      .fill_mark         (fill_mark[s]),
      .fill_take         (fill_take[s]),
      .fill_segment      (fill_segment),
      .fill_finish       (fill_finish[s]),
      .fill_abort        (fill_abort[s]),
      .fill_write        (fill_write[s]),
      .fill_write_addr   (fill_write_addr),
      .fill_write_data   (fill_write_data),
      .update_read       (update_read[s]),
      .update_read_addr  (update_read_addr),
      .update_write      (update_write[s]),
      .update_write_addr (update_write_addr),
      .update_write_data (update_write_data),
      .dirty_set         (dirty_set[s]),
      .bitmap_set        (bitmap_set[s]),
      .bitmap_addr       (update_write_addr),
      .update_word_load  (lookup_load),
      .update_word_next  (lookup_word_next),
      .update_bit        (slot_update_bit[s]),
      .save_write        (save_write[s]),
      .save_addr         (update_write_addr),
      .save_data         (save_data),
      .freeze            (freeze),
      .freeze_skip       (evict_skip[s]),
      .shadow_link       (shadow_link[s]),
      .shadow_link_index (shadow_index),
      .shadow_take       (shadow_take[s]),
      .readout_done      (readout_done[s]),
      .save_pending      (save_pending[s]),
      .release_all       (slot_release),
      .release_index_all (slot_shadow_index),
      .release_shadow    (slot_release[s]),
      .flush_read        (flush_read[s]),
      .flush_addr        (flush_addr),
      .flush_word_next   (flush_word_next),
      .flush_following_next (flush_following_next),
      .flush_grant       (flush_grant[s]),
      .flush_bit         (slot_flush_bit[s]),
      .flush_bit_following (slot_flush_bit_following[s]),
      .valid             (slot_valid[s]),
      .segment           (slot_segment[s]),
      .busy              (slot_busy[s]),
      .dirty             (slot_dirty[s]),
      .frozen            (slot_frozen[s]),
      .shadow_valid      (slot_shadow_valid[s]),
      .shadow_index      (slot_shadow_index[s]),
      .is_shadow         (slot_is_shadow[s]),
      .capture           (slot_capture[s])
    );
  end

  jfe_fill #(
    .SLOTS (SLOTS)
  ) u_fill (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .phase              (phase),
    .fill_tvalid        (fill_tvalid),
    .fill_tready        (fill_tready_raw),
    .fill_tdata         (fill_tdata),
    .fill_tlast         (fill_tlast),
    .fill_tuser         (fill_tuser),
    .cfg_shadow_reserve (cfg_shadow_reserve),
    .cfg_loaded         (cfg_loaded),
    .epoch              (epoch[23:0]),
    .freeze             (freeze),
    .slot_valid         (slot_valid),
    .slot_segment       (slot_segment),
    .slot_dirty         (slot_dirty),
    .slot_frozen        (slot_frozen),
    .slot_shadow_valid  (slot_shadow_valid),
    .slot_is_shadow     (slot_is_shadow),
    .pipe_slots         (pipe_slots),
    .held_slots         (held_slots),
    .fill_mark          (fill_mark),
    .fill_take          (fill_take),
    .fill_segment       (fill_segment),
    .fill_finish        (fill_finish),
    .fill_abort         (fill_abort),
    .fill_write         (fill_write),
    .fill_write_addr    (fill_write_addr),
    .fill_write_data    (fill_write_data),
    .evict_pending      (evict_pending),
    .evict_slot         (evict_slot),
    .evict_segment      (evict_segment),
    .evict_epoch        (evict_epoch),
    .evict_skip         (evict_skip),
    .evict_done         (evict_done),
    .ev_fill_drop       (ev_fill_drop)
  );

  jfe_journal u_journal (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .room          (journal_room),
    .epoch         (epoch),
    .epoch_open    (epoch_open),
    .close_request (journal_close),
    .close_done    (journal_close_done),
    .pages         (journal_pages),
    .page_ready    (page_ready),
    .page_oldest   (page_oldest),
    .page_epoch    (page_epoch),
    .page_sequence (page_sequence),
    .page_count    (page_count),
    .page_done     (page_done),
    .read_valid    (journal_read),
    .read_buffer   (journal_buffer),
    .read_addr     (flush_addr),
    .read_data     (journal_data)
  );

  jfe_epoch #(
    .SLOTS (SLOTS)
  ) u_epoch (
    .clk                (clk_core),
    .rst                (rst_core),
    .cfg_close_pages    (cfg_close_pages),
    .cfg_epoch_start    (cfg_epoch_start),
    .cfg_loaded         (cfg_loaded),
    .cmd_close          (cmd_close),
    .cmd_arm            (cmd_arm),
    .armed              (armed),
    .st_failed          (st_failed),
    .epoch              (epoch),
    .pipe_empty         (pipe_empty),
    .close_pause        (close_pause),
    .journal_close      (journal_close),
    .journal_close_done (journal_close_done),
    .journal_pages      (journal_pages),
    .epoch_open         (epoch_open),
    .freeze             (freeze),
    .append_valid       (append_valid),
    .append_segment     (append_segment),
    .slot_frozen        (slot_frozen),
    .page_ready         (page_ready),
    .page_epoch         (page_epoch),
    .evict_pending      (evict_pending),
    .evict_parity       (evict_epoch[0]),
    .flush_busy         (flush_busy),
    .flush_counted      (flush_counted),
    .flush_parity       (flush_parity),
    .epoch_busy         (epoch_busy),
    .epoch_error        (epoch_error),
    .epoch_clear        (epoch_clear),
    .ckpt_done          (ckpt_done),
    .ckpt_error         (ckpt_error),
    .checkpoint_ready   (checkpoint_ready),
    .checkpoint_epoch   (checkpoint_epoch),
    .checkpoint_length  (checkpoint_length),
    .checkpoint_failed  (checkpoint_failed),
    .checkpoint_sent    (checkpoint_sent),
    .list_read_valid    (list_read),
    .list_read_addr     (flush_addr),
    .list_data          (list_data)
  );

  jfe_flush #(
    .SLOTS (SLOTS)
  ) u_flush (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .phase             (phase),
    .flush_tvalid      (flush_tvalid_raw),
    .flush_tready      (flush_tready),
    .flush_tdata       (flush_tdata),
    .flush_tlast       (flush_tlast),
    .flush_tuser       (flush_tuser),
    .alloc_ready       (alloc_ready),
    .alloc_id          (alloc_id),
    .alloc_valid       (alloc_valid),
    .alloc_desc        (alloc_desc),
    .alloc_counted     (alloc_counted),
    .evict_pending     (evict_pending),
    .evict_slot        (evict_slot),
    .evict_segment     (evict_segment),
    .evict_epoch       (evict_epoch),
    .evict_done        (evict_done),
    .page_ready        (page_ready),
    .page_oldest       (page_oldest),
    .page_epoch        (page_epoch),
    .page_sequence     (page_sequence),
    .page_count        (page_count),
    .page_done         (page_done),
    .journal_read      (journal_read),
    .journal_buffer    (journal_buffer),
    .journal_data      (journal_data),
    .slot_frozen       (slot_frozen),
    .slot_segment      (slot_segment),
    .slot_shadow_index (slot_shadow_index),
    .slot_flush_bit    (slot_flush_bit),
    .slot_flush_bit_following (slot_flush_bit_following),
    .bitmap_set        (bitmap_set),
    .bitmap_addr       (update_write_addr),
    .shadow_wait       (shadow_wait),
    .readout_done      (readout_done),
    .reading_slot      (reading_slot),
    .flush_read        (flush_read),
    .flush_addr        (flush_addr),
    .flush_word_next   (flush_word_next),
    .flush_following_next (flush_following_next),
    .flush_grant       (flush_grant),
    .slot_capture      (slot_capture),
    .checkpoint_ready  (checkpoint_ready),
    .checkpoint_epoch  (checkpoint_epoch),
    .checkpoint_length (checkpoint_length),
    .checkpoint_failed (checkpoint_failed),
    .checkpoint_sent   (checkpoint_sent),
    .list_read         (list_read),
    .list_data         (list_data),
    .crc_in_valid      (crc_in_valid),
    .crc_in_first      (crc_in_first),
    .crc_in_last       (crc_in_last),
    .crc_in_data       (crc_in_data),
    .crc_valid         (crc_valid),
    .crc               (crc),
    .flush_busy        (flush_busy),
    .flush_counted     (flush_counted),
    .flush_parity      (flush_parity)
  );

  jfe_crc32c u_crc (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_valid  (crc_in_valid),
    .in_first  (crc_in_first),
    .in_last   (crc_in_last),
    .in_data   (crc_in_data),
    .crc_valid (crc_valid),
    .crc       (crc)
  );

  jfe_scoreboard u_scoreboard (
    .clk            (clk_core),
    .rst            (rst_core),
    .armed          (armed),
    .alloc_ready    (alloc_ready),
    .alloc_valid    (alloc_valid),
    .alloc_desc     (alloc_desc),
    .alloc_counted  (alloc_counted),
    .alloc_id       (alloc_id),
    .cpl_valid      (cpl_valid),
    .cpl_id         (cpl_id),
    .cpl_error      (cpl_error),
    .epoch_busy     (epoch_busy),
    .epoch_error    (epoch_error),
    .epoch_clear    (epoch_clear),
    .ckpt_done      (ckpt_done),
    .ckpt_error     (ckpt_error),
    .ev_cpl_drop    (ev_cpl_drop),
    .ev_cpl_drop_id (ev_cpl_drop_id),
    .ev_error       (ev_error),
    .ret_valid      (ret_valid_raw),
    .ret_count      (ret_count),
    .ret_id         (ret_id),
    .ret_error      (ret_error)
  );

endmodule

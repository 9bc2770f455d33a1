package jfe_pkg;

  // sizes
  localparam int SLOTS_DEFAULT = 8;
  localparam int WORDS = 256;
  localparam int WORD_BITS = 128;
  localparam int WORD_ADDR_BITS = 8;
  localparam int SEGMENT_BITS = 22;
  localparam int PPA_BITS = 32;
  localparam int LPN_BITS = 32;
  localparam int TAG_BITS = 8;
  localparam int UPDATE_BITS = 104;
  localparam int BEAT_BITS = 256;
  localparam int PAGE_BEATS = 128;
  localparam int SB_ENTRIES = 64;
  localparam int WRITE_ID_BITS = 7;
  localparam int EPOCH_BITS = 32;
  localparam int LIST_ENTRIES = 256;
  localparam int PAGE_RECORDS = 510;

  // all-ones old address marks a host update
  localparam logic [PPA_BITS-1:0] PPA_NONE = '1;

  // acknowledge status
  localparam logic [1:0] ACK_APPLIED = 2'd0;
  localparam logic [1:0] ACK_STALE = 2'd1;
  localparam logic [1:0] ACK_MISS = 2'd2;
  localparam logic [1:0] ACK_REJECTED = 2'd3;

  // descriptor kinds
  localparam logic [3:0] KIND_JOURNAL = 4'h1;
  localparam logic [3:0] KIND_EVICTION = 4'h2;
  localparam logic [3:0] KIND_FROZEN = 4'h3;
  localparam logic [3:0] KIND_CHECKPOINT = 4'h4;

  // journal page header
  localparam logic [31:0] JOURNAL_MAGIC = 32'h4A46_4531;

  // register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_SHADOW_RESERVE = 16'h0008;
  localparam logic [15:0] REG_CLOSE_PAGES = 16'h000C;
  localparam logic [15:0] REG_EPOCH_START = 16'h0010;
  localparam logic [15:0] REG_COMMAND = 16'h0014;
  localparam logic [15:0] REG_STATUS = 16'h0018;
  localparam logic [15:0] REG_EPOCH = 16'h001C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0020;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0024;
  localparam logic [15:0] REG_FILL_DROPS = 16'h0028;
  localparam logic [15:0] REG_CPL_DROPS = 16'h002C;
  localparam logic [15:0] REG_CPL_DROP_ID = 16'h0030;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h0034;
  localparam logic [15:0] REG_CHECKPOINTS = 16'h0038;

  localparam logic [31:0] ID_VALUE = 32'h4A46_4501;

endpackage

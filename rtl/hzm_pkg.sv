// Esposende-HZM shared definitions

package hzm_pkg;

  // packet types
  localparam logic [1:0] PKT_TEST = 2'd0;
  localparam logic [1:0] PKT_DESC = 2'd1;
  localparam logic [1:0] PKT_FLUSH = 2'd2;
  localparam logic [1:0] PKT_OTHER = 2'd3;

  // result kinds
  localparam logic [1:0] RES_TEST = 2'd0;
  localparam logic [1:0] RES_DESC = 2'd1;
  localparam logic [1:0] RES_FLUSH = 2'd2;
  localparam logic [1:0] RES_OTHER = 2'd3;

  // tile outcomes
  localparam logic [1:0] OUT_AMBIGUOUS = 2'd0;
  localparam logic [1:0] OUT_ACCEPT = 2'd1;
  localparam logic [1:0] OUT_REJECT = 2'd2;

  // compare functions, shared by depth and stencil
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // request header fields
  localparam int HDR_TYPE = 0;
  localparam int HDR_SURFACE = 2;
  localparam int HDR_DEPTH_FUNC = 4;
  localparam int HDR_UPDATE = 7;
  localparam int HDR_FULL = 8;
  localparam int HDR_STENCIL_FUNC = 9;
  localparam int HDR_GROUP_X = 12;
  localparam int HDR_GROUP_Y = 22;
  localparam int HDR_FLUSH_ALL = 4;

  // tile record, one per tile after the header
  localparam int TILE_BASE = 32;
  localparam int TILE_BITS = 56;
  localparam int TILE_MIN = 0;
  localparam int TILE_MAX = 24;
  localparam int TILE_STENCIL_REF = 48;

  // descriptor packet fields
  localparam int DESC_BASE = 32;
  localparam int DESC_PITCH = 80;
  localparam int DESC_ENABLE = 96;

  // sizes
  localparam int DEPTH_BITS = 24;
  localparam int STENCIL_BITS = 8;
  localparam int ADDR_BITS = 48;
  localparam int TAG_BITS = 36;
  localparam int SET_BITS = 5;
  localparam int ENTRY_BITS = 2;
  localparam int SEQ_BITS = 6;
  localparam int SLOT_BITS = 4;
  localparam int PITCH_BITS = 16;
  localparam int GROUP_BITS = 10;

  // metadata entry, one 64-bit word of the line SRAM
  localparam int ENT_MIN = 0;
  localparam int ENT_MAX = 24;
  localparam int ENT_STENCIL = 48;
  localparam int ENT_UNIFORM = 56;
  localparam int ENT_PLANE = 57;
  localparam int ENT_ERROR = 59;

  // line bus beat kinds, bank to top
  localparam logic [1:0] LB_MISS = 2'd0;
  localparam logic [1:0] LB_WB_ADDR = 2'd1;
  localparam logic [1:0] LB_WB_DATA = 2'd2;

  // line bus address beat fields
  localparam int LBA_TAG = 0;
  localparam int LBA_SET = 36;
  localparam int LBA_SLOT = 41;
  localparam int LBA_SURFACE = 41;

  // credits granted at the partition boundary after a bank reset
  localparam int REQ_CREDITS = 8;
  localparam int LINE_CREDITS = 8;
  localparam int FILL_CREDITS = 4;

  // scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS = 24;

endpackage

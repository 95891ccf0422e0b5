// Bank partition records

package hzm_bank_pkg;

  import hzm_pkg::*;

  // tile test as it travels the bank pipeline
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0] depth_func;
    logic [2:0] stencil_func;
    logic update;
    logic full;
    logic [DEPTH_BITS-1:0] depth_min;
    logic [DEPTH_BITS-1:0] depth_max;
    logic [STENCIL_BITS-1:0] stencil_ref;
  } bank_test_t;

  // request as held in the input queue, B2 and B3
  typedef struct packed {
    logic flush;
    logic [3:0] flush_mask;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
    logic [1:0] surface;
    bank_test_t test;
  } bank_request_t;

  // line bus command, one address beat and for a write-back four data beats
  typedef struct packed {
    logic write_back;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
    logic [SLOT_BITS-1:0] field;
    logic [1:0] way;
  } bank_line_command_t;

  localparam int TAG_WORD_BITS = TAG_BITS + 2;
  localparam int LINE_WORD_BITS = 64;
  localparam int WAYS = 4;
  localparam int SETS = 32;

endpackage

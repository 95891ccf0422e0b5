// Bank flush walk

module hzm_bank_flush
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // flush in B3, once every earlier test has finished
  input  logic start,
  input  logic [3:0] mask,
  output logic done,

  // line state
  input  logic [SETS-1:0][WAYS-1:0] valid_bits,
  input  logic [SETS-1:0][WAYS-1:0] dirty_bits,
  output logic tag_read,
  output logic [SET_BITS-1:0] tag_set,
  input  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data,
  output logic invalidate,
  output logic [SET_BITS-1:0] invalidate_set,
  output logic [1:0] invalidate_way,

  // write-backs
  input  logic line_space,
  input  logic line_idle,
  output logic write_back_push,
  output bank_line_command_t write_back_command
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    CHECK,
    DRAIN,
    DONE
  } flush_state_t;

  flush_state_t state;
  logic [SET_BITS+1:0] line;
  logic [SET_BITS-1:0] line_set;
  logic [1:0] line_way;
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] set_dirty;
  logic [TAG_WORD_BITS-1:0] line_word;
  logic line_valid;
  logic line_dirty;
  logic selected;
  logic last_line;
  logic retry;

  assign line_set = line[SET_BITS+1:2];
  assign line_way = line[1:0];
  assign set_valid = valid_bits[line_set];
  assign set_dirty = dirty_bits[line_set];
  assign line_valid = set_valid[line_way];
  assign line_dirty = set_dirty[line_way];
  assign line_word = tag_read_data[line_way];
  assign selected = mask[line_word[TAG_BITS+1:TAG_BITS]];
  assign last_line = line == '1;

  // Read the tag of each valid line
  assign tag_read = state == SCAN && line_valid;
  assign tag_set = line_set;

  // Write back dirty lines and drop every line of the named surfaces
  // A dirty line waits in CHECK state until the line bus queue has room, and reads its tag again.
  assign retry = selected && line_dirty && !line_space;
  assign invalidate = state == CHECK && selected && !retry;
  assign invalidate_set = line_set;
  assign invalidate_way = line_way;
  assign write_back_push = invalidate && line_dirty;
  assign write_back_command.write_back = 1'b1;
  assign write_back_command.tag = line_word[TAG_BITS-1:0];
  assign write_back_command.set = line_set;
  assign write_back_command.field = SLOT_BITS'(line_word[TAG_BITS+1:TAG_BITS]);
  assign write_back_command.way = line_way;

  assign done = state == DONE;

  // Step through 128 lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      line <= '0;
    end else begin
      case (state)
        IDLE: begin
          line <= '0;
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (line_valid) begin
            state <= CHECK;
          end else if (last_line) begin
            state <= DRAIN;
          end else begin
            line <= line + 1'b1;
          end
        end
        CHECK: begin
          if (retry) begin
            state <= SCAN;
          end else if (last_line) begin
            state <= DRAIN;
          end else begin
            state <= SCAN;
            line <= line + 1'b1;
          end
        end
        DRAIN: begin
          if (line_idle) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

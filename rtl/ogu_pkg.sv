// Cresset-OGU shared definitions

package ogu_pkg;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 7;

  // grid geometry
  localparam int GRID_SIZE = 128;
  localparam int NUM_SLICES = 4;
  localparam int NUM_BANKS = 8;
  localparam int BANK_ROWS = 128;
  localparam int ROW_WORDS = 4;
  localparam int LIST_ROWS = 64;

  // update op codes
  // Update word {op, stamp, y, x[6:2]}, since x[1:0] and y[0] pick the slice
  localparam int UPD_BITS = 20;

  localparam logic [1:0] OP_FREE = 2'd1;
  localparam logic [1:0] OP_HIT = 2'd2;
  localparam logic [1:0] OP_CLOSE = 2'd3;

  // cell states
  localparam logic [1:0] ST_NONE = 2'd0;
  localparam logic [1:0] ST_FREE = 2'd1;
  localparam logic [1:0] ST_HIT = 2'd2;

  // cell word layout {L, stamp, state}
  localparam int WORD_BITS = 16;
  localparam int WORD_LEVEL_MSB = 15;
  localparam int WORD_LEVEL_LSB = 8;
  localparam int WORD_STAMP_MSB = 7;
  localparam int WORD_STAMP_LSB = 2;
  localparam int WORD_STATE_MSB = 1;
  localparam int WORD_STATE_LSB = 0;

  // configuration reset values
  localparam logic [7:0] HIT_INC_DEFAULT = 8'sd7;
  localparam logic [7:0] FREE_INC_DEFAULT = -8'sd3;
  localparam logic [7:0] THRESHOLD_DEFAULT = 8'sd8;

  // cell word fields
  function automatic logic [7:0] word_level(input logic [15:0] word);
    return word[WORD_LEVEL_MSB:WORD_LEVEL_LSB];
  endfunction

  function automatic logic [5:0] word_stamp(input logic [15:0] word);
    return word[WORD_STAMP_MSB:WORD_STAMP_LSB];
  endfunction

  function automatic logic [1:0] word_state(input logic [15:0] word);
    return word[WORD_STATE_MSB:WORD_STATE_LSB];
  endfunction

  function automatic logic [15:0] make_word(input logic [7:0] level, input logic [5:0] stamp, input logic [1:0] state);
    return {level, stamp, state};
  endfunction

  // address hash from cell (x, y)
  function automatic logic [1:0] hash_slice(input logic [6:0] x, input logic [6:0] y);
    return {x[1] ^ y[0], x[0]};
  endfunction

  function automatic logic [2:0] hash_bank(input logic [6:0] x, input logic [6:0] y);
    return x[4:2] ^ y[3:1];
  endfunction

  function automatic logic [6:0] hash_row(input logic [6:0] x, input logic [6:0] y);
    return y;
  endfunction

  function automatic logic [1:0] hash_word(input logic [6:0] x, input logic [6:0] y);
    return x[6:5];
  endfunction

  // inverse hash back to (x, y)
  function automatic logic [6:0] unhash_x(input logic [1:0] slice, input logic [2:0] bank, input logic [6:0] row,
                                          input logic [1:0] word);
    logic [6:0] x;
    x[6:5] = word;
    x[4:2] = bank ^ row[3:1];
    x[1] = slice[1] ^ row[0];
    x[0] = slice[0];
    return x;
  endfunction

  function automatic logic [6:0] unhash_y(input logic [1:0] slice, input logic [2:0] bank, input logic [6:0] row,
                                          input logic [1:0] word);
    return row;
  endfunction

endpackage

// Back-end shared types

package orb_backend_pkg;

  import orb_pkg::*;

  // tile and patch sizes
  localparam int TILE_SIZE = 37;
  localparam int TILE_HALF = 18;
  localparam int PATCH_SIZE = 31;
  localparam int PATCH_HALF = 15;
  localparam int PATCH_WORD_W = 256;
  localparam int DROPPED_W = 16;
  localparam int ROW_INDEX_W = 6;

  // one survivor item as it passes from the tile fetch to the records
  typedef struct packed {
    logic level_end;
    logic slot;
    logic [2:0] level;
    logic frame_last;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
    // response of a keypoint, dropped-candidate count of a level end
    logic [RESP_W-1:0] value;
    logic [TAG_W-1:0] tag;
  } job_t;

  // one record request from BRIEF to the record unit
  typedef struct packed {
    job_t job;
    logic [4:0] bin;
  } record_t;

  // 3:2 compressor: three addends to a sum word and a carry word with the same total,
  // modulo 2**COMPRESS_W; multi-operand sums reduce with these to one carry-propagate add
  localparam int COMPRESS_W = 21;

  typedef struct packed {
    logic [COMPRESS_W-1:0] sum;
    logic [COMPRESS_W-1:0] carry;
  } compressed_t;

  function automatic compressed_t compress(input logic [COMPRESS_W-1:0] a, input logic [COMPRESS_W-1:0] b,
                                           input logic [COMPRESS_W-1:0] c);
    compressed_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // two words with the total of up to 16 addends, by six levels of 3:2 compressors;
  // rows past the used ones are zero and simplify away
  function automatic compressed_t compress_rows(input logic [15:0][COMPRESS_W-1:0] rows);
    compressed_t first [5];
    compressed_t second [3];
    compressed_t third [2];
    compressed_t fourth [2];
    compressed_t fifth;
    for (int k = 0; k < 5; k++) begin
      first[k] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    second[0] = compress(first[0].sum, first[0].carry, first[1].sum);
    second[1] = compress(first[1].carry, first[2].sum, first[2].carry);
    second[2] = compress(first[3].sum, first[3].carry, first[4].sum);
    third[0] = compress(second[0].sum, second[0].carry, second[1].sum);
    third[1] = compress(second[1].carry, second[2].sum, second[2].carry);
    fourth[0] = compress(third[0].sum, third[0].carry, third[1].sum);
    fourth[1] = compress(third[1].carry, first[4].carry, rows[15]);
    fifth = compress(fourth[0].sum, fourth[0].carry, fourth[1].sum);
    return compress(fifth.sum, fifth.carry, fourth[1].carry);
  endfunction

endpackage

// ============================================================================
// wam_bank_extract.sv: watched word and byte-mask test for one way
// ============================================================================

module wam_bank_extract
  import wam_pkg::*;
#(
  parameter int WORD_W = 32,
  parameter int WORDS  = DATA_W / WORD_W
) (
  input  logic [DATA_W-1:0]   sector,
  input  logic [WORDS-1:0]    word_touched,
  input  logic [WORDS-1:0]    word_full,
  input  logic [OFFSET_W-1:0] offset,
  input  logic                wide,
  output logic [VALUE_W-1:0]  word,
  output logic                touched,
  output logic                full
);

  logic [OFFSET_W-1:0] low_index;
  logic [OFFSET_W-1:0] high_index;

  // ---------------------------------------------------------------- word select
  // A 64-bit word is the aligned pair, so offset bit 0 is dropped. For a
  // 32-bit word the upper half is the next word and is never compared.
  assign low_index  = {offset[OFFSET_W-1:1], offset[0] & ~wide};
  assign high_index = {offset[OFFSET_W-1:1], 1'b1};

  assign word = {sector[WORD_W*high_index +: WORD_W], sector[WORD_W*low_index +: WORD_W]};

  // ---------------------------------------------------------------- byte-mask test
  assign touched = word_touched[low_index] | (wide & word_touched[high_index]);
  assign full    = word_full[low_index] & (~wide | word_full[high_index]);

endmodule

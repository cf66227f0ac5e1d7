// ============================================================================
// wam_bank_predicate.sv: one 64-bit wake predicate evaluator
// ============================================================================

module wam_bank_predicate
  import wam_pkg::*;
(
  input  logic [VALUE_W-1:0] word,
  input  logic [VALUE_W-1:0] value,
  input  logic               wide,
  input  logic [PRED_W-1:0]  pred,
  output logic               result
);

  localparam int HALF_W = VALUE_W / 2;

  logic equal_low;
  logic equal_high;
  logic below_low;
  logic below_high;
  logic equal;
  logic below_unsigned;
  logic sign_word;
  logic sign_value;
  logic below_signed;

  // ---------------------------------------------------------------- half-word compares
  assign equal_low  = word[HALF_W-1:0] == value[HALF_W-1:0];
  assign equal_high = word[VALUE_W-1:HALF_W] == value[VALUE_W-1:HALF_W];
  assign below_low  = word[HALF_W-1:0] < value[HALF_W-1:0];
  assign below_high = word[VALUE_W-1:HALF_W] < value[VALUE_W-1:HALF_W];

  // ---------------------------------------------------------------- word compares
  assign equal          = equal_low & (equal_high | ~wide);
  assign below_unsigned = wide ? below_high | (equal_high & below_low) : below_low;

  // With unequal signs the negative operand is the smaller one.
  assign sign_word    = wide ? word[VALUE_W-1] : word[HALF_W-1];
  assign sign_value   = wide ? value[VALUE_W-1] : value[HALF_W-1];
  assign below_signed = (sign_word ^ sign_value) ? sign_word : below_unsigned;

  // ---------------------------------------------------------------- code select
  always_comb begin
    case (pred)
      PRED_EQ:   result = equal;
      PRED_NE:   result = ~equal;
      PRED_LT_S: result = below_signed;
      PRED_LE_S: result = below_signed | equal;
      PRED_GT_S: result = ~(below_signed | equal);
      PRED_GE_S: result = ~below_signed;
      PRED_LT_U: result = below_unsigned;
      PRED_LE_U: result = below_unsigned | equal;
      PRED_GT_U: result = ~(below_unsigned | equal);
      PRED_GE_U: result = ~below_unsigned;
      default:   result = 1'b0;
    endcase
  end

endmodule

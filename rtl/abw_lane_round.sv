// =============================================================================
// abw_lane_round.sv : FP32 add stage 4, round and pack
// =============================================================================

module abw_lane_round (
  input  logic        sign,
  input  logic [26:0] normalized,
  input  logic        fraction_full,
  input  logic [7:0]  biased,
  input  logic        overflow_plain,
  input  logic        overflow_carry,
  input  logic        underflow_plain,
  input  logic        underflow_carry,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_infinite,
  input  logic        special_sign,
  output logic [31:0] result
);

  // ===========================================================================
  // Round to nearest even
  // ===========================================================================

  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;

  assign guard    = normalized[3];
  assign sticky   = |normalized[2:0];
  assign round_up = guard & (sticky | normalized[4]);

  // A carry out of rounding leaves a zero fraction, so only the exponent moves.
  assign carry = round_up & fraction_full;

  abw_lane_adder #(
    .WIDTH (23)
  ) u_increment (
    .augend   (normalized[26:4]),
    .addend   (23'b0),
    .carry_in (round_up),
    .sum      (fraction)
  );

  // ===========================================================================
  // Exponent and range
  // ===========================================================================

  logic [7:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent  = biased + {7'b0, carry};
  assign overflow  = (overflow_plain & ~carry) | (overflow_carry & carry);
  assign underflow = (underflow_plain & ~carry) | (underflow_carry & carry);

  // ===========================================================================
  // Result
  // ===========================================================================

  logic keep;
  logic saturate;
  logic result_sign;

  assign keep        = ~(special | overflow | underflow);
  assign saturate    = special_nan | special_infinite | (~special & overflow);
  assign result_sign = (special & special_sign) | (~special & sign);

  assign result = {result_sign,
                   (exponent & {8{keep}}) | {8{saturate}},
                   (fraction & {23{keep}}) | {special_nan, 22'b0}};

endmodule

// =============================================================================
// abw_lane_swap.sv : FP32 add stage 1, compare and swap
// =============================================================================

module abw_lane_swap (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [22:0] fraction,
  output logic [23:0] smaller,
  output logic [7:0]  difference,
  output logic        subtract,
  output logic        special,
  output logic        special_nan,
  output logic        special_infinite,
  output logic        special_sign
);

  // ===========================================================================
  // Operand classes
  // ===========================================================================

  logic a_zero;
  logic b_zero;
  logic a_maximum;
  logic b_maximum;
  logic a_infinite;
  logic b_infinite;
  logic cancel;

  assign a_zero     = ~|augend[30:23];
  assign b_zero     = ~|addend[30:23];
  assign a_maximum  = &augend[30:23];
  assign b_maximum  = &addend[30:23];
  assign a_infinite = a_maximum & ~|augend[22:0];
  assign b_infinite = b_maximum & ~|addend[22:0];

  assign subtract = augend[31] ^ addend[31];
  assign cancel   = subtract & (augend[30:0] == addend[30:0]);

  // ===========================================================================
  // Fixed results: NaN, infinity, zero sum
  // ===========================================================================

  logic infinite_sign;
  logic zero_sign;

  assign special_nan      = (a_maximum & ~a_infinite) | (b_maximum & ~b_infinite) | (a_infinite & b_infinite & subtract);
  assign special_infinite = a_infinite | b_infinite;
  assign special          = a_maximum | b_maximum | (a_zero & b_zero) | cancel;

  // An exact cancellation gives +0, and two zeros give -0 only when both are -0.
  assign infinite_sign = (a_infinite & augend[31]) | (b_infinite & addend[31]);
  assign zero_sign     = a_zero & b_zero & augend[31] & addend[31];
  assign special_sign  = ~special_nan & (infinite_sign | zero_sign);

  // ===========================================================================
  // Magnitude compare and swap
  // ===========================================================================

  logic        a_larger;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;

  // Exponent and fraction are compared together, so the larger magnitude is
  // always the minuend and the sum never changes sign.
  assign a_larger = augend[30:0] >= addend[30:0];

  // subnormals read as zero
  assign a_significand = {~a_zero, augend[22:0] & {23{~a_zero}}};
  assign b_significand = {~b_zero, addend[22:0] & {23{~b_zero}}};

  assign a_minus_b = augend[30:23] - addend[30:23];
  assign b_minus_a = addend[30:23] - augend[30:23];

  assign sign       = a_larger ? augend[31] : addend[31];
  assign exponent   = a_larger ? augend[30:23] : addend[30:23];
  assign fraction   = a_larger ? augend[22:0] : addend[22:0];
  assign smaller    = a_larger ? b_significand : a_significand;
  assign difference = a_larger ? a_minus_b : b_minus_a;

endmodule

// =============================================================================
// abw_lane_normalize.sv : FP32 add stage 3, count and normalize
// =============================================================================

module abw_lane_normalize (
  input  logic [7:0]  exponent,
  input  logic [27:0] total,
  output logic [26:0] normalized,
  output logic        fraction_full,
  output logic [7:0]  biased,
  output logic        overflow_plain,
  output logic        overflow_carry,
  output logic        underflow_plain,
  output logic        underflow_carry
);

  logic [4:0] count;
  logic [9:0] unrounded_exponent;

  // ===========================================================================
  // Leading-zero count
  // ===========================================================================

  // The low padding bits limit the count to 28, which only an exact
  // cancellation reaches, and that result is replaced later.
  abw_lane_lzc u_count (
    .value ({total, 4'b1111}),
    .count (count)
  );

  // ===========================================================================
  // Normalizing shift
  // ===========================================================================

  // The leading one lands on bit 27 and is dropped.
  assign normalized    = total[26:0] << count;
  assign fraction_full = &normalized[26:4];

  // ===========================================================================
  // Exponent and range
  // ===========================================================================

  // Range is judged here for both outcomes of rounding, so the last stage
  // only selects by the rounding carry.
  assign unrounded_exponent = {2'b00, exponent} + 10'd1 - {5'b00000, count};
  assign biased             = unrounded_exponent[7:0];
  assign overflow_plain     = ~unrounded_exponent[9] & (unrounded_exponent[8] | &unrounded_exponent[7:0]);
  assign overflow_carry     = ~unrounded_exponent[9] & (unrounded_exponent[8] | &unrounded_exponent[7:1]);
  assign underflow_plain    = unrounded_exponent[9] | ~|unrounded_exponent[8:0];
  assign underflow_carry    = unrounded_exponent[9];

endmodule

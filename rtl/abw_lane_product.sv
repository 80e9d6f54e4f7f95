// =============================================================================
// abw_lane_product.sv : exact BF16 product finished as FP32
// =============================================================================

module abw_lane_product (
  input  logic        sign,
  input  logic [8:0]  exponent_sum,
  input  logic        nan,
  input  logic        infinite,
  input  logic        zero,
  input  logic [15:0] sum_row,
  input  logic [15:0] carry_row,
  output logic [31:0] product
);

  logic [15:0] significand;
  logic        high;
  logic [22:0] fraction;
  logic [9:0]  biased_low;
  logic [9:0]  biased_high;
  logic [9:0]  biased;
  logic        overflow;
  logic        underflow;

  // ===========================================================================
  // Significand and exponent
  // ===========================================================================

  // The product of two significands in [1,2) lies in [1,4).
  abw_lane_adder #(
    .WIDTH (16)
  ) u_adder (
    .augend   (sum_row),
    .addend   (carry_row),
    .carry_in (1'b0),
    .sum      (significand)
  );

  assign biased_low  = {1'b0, exponent_sum} - 10'd127;
  assign biased_high = {1'b0, exponent_sum} - 10'd126;

  assign high     = significand[15];
  assign fraction = high ? {significand[14:0], 8'b0} : {significand[13:0], 9'b0};
  assign biased   = high ? biased_high : biased_low;

  // ===========================================================================
  // Range and special values
  // ===========================================================================

  logic saturate;
  logic keep;

  assign overflow  = ~biased[9] & (biased[8] | &biased[7:0]);
  assign underflow = biased[9] | ~|biased[8:0];

  assign saturate = infinite | overflow;
  assign keep     = ~(nan | infinite | zero | overflow | underflow);

  assign product = {sign & ~nan,
                    (biased[7:0] & {8{keep}}) | {8{nan | saturate}},
                    (fraction & {23{keep}}) | {nan, 22'b0}};

endmodule

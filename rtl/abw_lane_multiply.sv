// =============================================================================
// abw_lane_multiply.sv : operand select and BF16 partial products
// =============================================================================

module abw_lane_multiply (
  input  logic [3:0]   acc,
  input  logic [63:0]  row_operands,
  input  logic [127:0] col_operands,
  output logic         sign,
  output logic [8:0]   exponent_sum,
  output logic         nan,
  output logic         infinite,
  output logic         zero,
  output logic [15:0]  sum_row,
  output logic [15:0]  carry_row
);

  logic [15:0] a;
  logic [15:0] b;

  // ===========================================================================
  // Operand select
  // ===========================================================================

  // accumulator index = 8 kind + 4 row + key
  assign a = row_operands[16*acc[3:2] +: 16];
  assign b = col_operands[16*{acc[3], acc[1:0]} +: 16];

  // ===========================================================================
  // Sign, exponent and classes
  // ===========================================================================

  logic a_zero;
  logic b_zero;
  logic a_maximum;
  logic b_maximum;
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;

  assign a_zero     = ~|a[14:7];
  assign b_zero     = ~|b[14:7];
  assign a_maximum  = &a[14:7];
  assign b_maximum  = &b[14:7];
  assign a_nan      = a_maximum & |a[6:0];
  assign b_nan      = b_maximum & |b[6:0];
  assign a_infinite = a_maximum & ~|a[6:0];
  assign b_infinite = b_maximum & ~|b[6:0];

  assign sign         = a[15] ^ b[15];
  assign exponent_sum = {1'b0, a[14:7]} + {1'b0, b[14:7]};
  assign nan          = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
  assign infinite     = a_infinite | b_infinite;
  assign zero         = a_zero | b_zero;

  // ===========================================================================
  // Partial products
  // ===========================================================================

  logic [7:0]  a_significand;
  logic [7:0]  b_significand;
  logic [15:0] partial [8];

  // Zero, infinity and NaN take a fixed result later, so the hidden bit is
  // always set here.
  assign a_significand = {1'b1, a[6:0]};
  assign b_significand = {1'b1, b[6:0]};

  for (genvar j = 0; j < 8; j++) begin : g_partial
    assign partial[j] = {8'b0, a_significand & {8{b_significand[j]}}} << j;
  end

  // ===========================================================================
  // Carry-save tree, eight rows to two
  // ===========================================================================

  logic [15:0] sum1;
  logic [15:0] carry1;
  logic [15:0] sum2;
  logic [15:0] carry2;
  logic [15:0] sum3;
  logic [15:0] carry3;
  logic [15:0] sum4;
  logic [15:0] carry4;
  logic [15:0] sum5;
  logic [15:0] carry5;

  // The product is below 2^16, so every carry out of bit 15 is zero.
  assign sum1   = partial[0] ^ partial[1] ^ partial[2];
  assign carry1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum2   = partial[3] ^ partial[4] ^ partial[5];
  assign carry2 = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign sum3   = sum1 ^ carry1 ^ sum2;
  assign carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
  assign sum4   = carry2 ^ partial[6] ^ partial[7];
  assign carry4 = ((carry2 & partial[6]) | (carry2 & partial[7]) | (partial[6] & partial[7])) << 1;

  assign sum5   = sum3 ^ carry3 ^ sum4;
  assign carry5 = ((sum3 & carry3) | (sum3 & sum4) | (carry3 & sum4)) << 1;

  assign sum_row   = sum5 ^ carry5 ^ carry4;
  assign carry_row = ((sum5 & carry5) | (sum5 & carry4) | (carry5 & carry4)) << 1;

endmodule

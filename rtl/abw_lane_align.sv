// =============================================================================
// abw_lane_align.sv : FP32 add stage 2, align and add
// =============================================================================

module abw_lane_align (
  input  logic [22:0] fraction,
  input  logic [23:0] smaller,
  input  logic [7:0]  difference,
  input  logic        subtract,
  output logic [27:0] total
);

  // The sum frame is 28 bits: carry at 27, the larger significand at 26:3,
  // then guard, round and sticky.

  // ===========================================================================
  // Alignment shift with sticky
  // ===========================================================================

  logic [4:0]  amount;
  logic [25:0] shifted;
  logic [23:0] lost;
  logic [26:0] aligned;

  // Any distance of 27 or more leaves only the sticky bit, so 31 serves all.
  assign amount  = difference[4:0] | {5{|difference[7:5]}};
  assign shifted = {smaller, 2'b00} >> amount;

  // bit k of the smaller significand lands at frame bit 3 + k - amount
  for (genvar k = 0; k < 24; k++) begin : g_lost
    assign lost[k] = smaller[k] & (amount > 5'(k + 2));
  end

  assign aligned = {shifted, |lost};

  // ===========================================================================
  // Significand add
  // ===========================================================================

  logic [27:0] augend;
  logic [27:0] addend;

  // The larger magnitude is the minuend, so a difference is never negative.
  assign augend = {2'b01, fraction, 3'b000};
  assign addend = {1'b0, aligned} ^ {28{subtract}};

  abw_lane_adder #(
    .WIDTH (28)
  ) u_adder (
    .augend   (augend),
    .addend   (addend),
    .carry_in (subtract),
    .sum      (total)
  );

endmodule

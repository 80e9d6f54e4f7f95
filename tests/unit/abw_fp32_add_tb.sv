// =============================================================================
// abw_fp32_add_tb.sv : adder stages against the model's sums
// =============================================================================

module abw_fp32_add_tb;

  localparam int MAXIMUM_CASES = 1 << 18;

  logic [95:0] cases [MAXIMUM_CASES];
  logic [31:0] info [2];

  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] result;

  // ===========================================================================
  // Four stages chained without registers
  // ===========================================================================

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] smaller;
  logic [7:0]  difference;
  logic        subtract;
  logic        special;
  logic        special_nan;
  logic        special_infinite;
  logic        special_sign;
  logic [27:0] total;
  logic [26:0] normalized;
  logic        fraction_full;
  logic [7:0]  biased;
  logic        overflow_plain;
  logic        overflow_carry;
  logic        underflow_plain;
  logic        underflow_carry;

  abw_lane_swap u_swap (
    .augend           (x),
    .addend           (y),
    .sign             (sign),
    .exponent         (exponent),
    .fraction         (fraction),
    .smaller          (smaller),
    .difference       (difference),
    .subtract         (subtract),
    .special          (special),
    .special_nan      (special_nan),
    .special_infinite (special_infinite),
    .special_sign     (special_sign)
  );

  abw_lane_align u_align (
    .fraction   (fraction),
    .smaller    (smaller),
    .difference (difference),
    .subtract   (subtract),
    .total      (total)
  );

  abw_lane_normalize u_normalize (
    .exponent        (exponent),
    .total           (total),
    .normalized      (normalized),
    .fraction_full   (fraction_full),
    .biased          (biased),
    .overflow_plain  (overflow_plain),
    .overflow_carry  (overflow_carry),
    .underflow_plain (underflow_plain),
    .underflow_carry (underflow_carry)
  );

  abw_lane_round u_round (
    .sign             (sign),
    .normalized       (normalized),
    .fraction_full    (fraction_full),
    .biased           (biased),
    .overflow_plain   (overflow_plain),
    .overflow_carry   (overflow_carry),
    .underflow_plain  (underflow_plain),
    .underflow_carry  (underflow_carry),
    .special          (special),
    .special_nan      (special_nan),
    .special_infinite (special_infinite),
    .special_sign     (special_sign),
    .result           (result)
  );

  // ===========================================================================
  // Check
  // ===========================================================================

  string directory;
  int    count;
  int    errors;

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/unit_lane";
    end
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/fp32_add.hex"}, cases);
    count  = int'(info[0]);
    errors = 0;

    if (count == 0 || count > MAXIMUM_CASES) begin
      $display("BENCH FAIL: %0d adder cases in %s", count, directory);
      $finish;
    end

    for (int n = 0; n < count; n++) begin
      x = cases[n][95:64];
      y = cases[n][63:32];
      #1;
      if (result !== cases[n][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("case %0d: %08x + %08x gave %08x, expected %08x", n, x, y, result, cases[n][31:0]);
        end
      end
    end

    $display("%0d adder cases, %0d mismatches", count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

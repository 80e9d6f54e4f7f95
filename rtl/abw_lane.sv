// =============================================================================
// abw_lane.sv : BF16 multiply and FP32 accumulate lane
// =============================================================================

module abw_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic         issue_first,
  input  logic [3:0]   issue_acc,
  input  logic [63:0]  row_operands,
  input  logic [127:0] col_operands,
  output logic [3:0]   read_index,
  input  logic [31:0]  read_data,
  output logic         write_enable,
  output logic [3:0]   write_index,
  output logic [31:0]  write_data
);

  // Every stage register loads only when its incoming valid bit is set, and
  // the valid bits run on the free clock. The lane is never gated as a whole,
  // because its later stages still carry earlier slots.

  // ===========================================================================
  // P1: operand select and partial products
  // ===========================================================================

  logic        p1_sign;
  logic [8:0]  p1_exponent_sum;
  logic        p1_nan;
  logic        p1_infinite;
  logic        p1_zero;
  logic [15:0] p1_sum_row;
  logic [15:0] p1_carry_row;

  abw_lane_multiply u_multiply (
    .acc          (issue_acc),
    .row_operands (row_operands),
    .col_operands (col_operands),
    .sign         (p1_sign),
    .exponent_sum (p1_exponent_sum),
    .nan          (p1_nan),
    .infinite     (p1_infinite),
    .zero         (p1_zero),
    .sum_row      (p1_sum_row),
    .carry_row    (p1_carry_row)
  );

  // ===========================================================================
  // P2: product
  // ===========================================================================

  logic        p2_valid;
  logic        p2_clk;
  logic        p2_first;
  logic [3:0]  p2_acc;
  logic        p2_sign;
  logic [8:0]  p2_exponent_sum;
  logic        p2_nan;
  logic        p2_infinite;
  logic        p2_zero;
  logic [15:0] p2_sum_row;
  logic [15:0] p2_carry_row;
  logic [31:0] p2_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= issue_valid;
    end
  end

  abw_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_first        <= issue_first;
    p2_acc          <= issue_acc;
    p2_sign         <= p1_sign;
    p2_exponent_sum <= p1_exponent_sum;
    p2_nan          <= p1_nan;
    p2_infinite     <= p1_infinite;
    p2_zero         <= p1_zero;
    p2_sum_row      <= p1_sum_row;
    p2_carry_row    <= p1_carry_row;
  end

  abw_lane_product u_product (
    .sign         (p2_sign),
    .exponent_sum (p2_exponent_sum),
    .nan          (p2_nan),
    .infinite     (p2_infinite),
    .zero         (p2_zero),
    .sum_row      (p2_sum_row),
    .carry_row    (p2_carry_row),
    .product      (p2_product)
  );

  // ===========================================================================
  // L1: accumulator read, compare and swap
  // ===========================================================================

  logic        l1_valid;
  logic        l1_clk;
  logic        l1_first;
  logic [3:0]  l1_acc;
  logic [31:0] l1_product;
  logic [31:0] l1_accumulator;
  logic        l1_sign;
  logic [7:0]  l1_exponent;
  logic [22:0] l1_fraction;
  logic [23:0] l1_smaller;
  logic [7:0]  l1_difference;
  logic        l1_subtract;
  logic        l1_special;
  logic        l1_special_nan;
  logic        l1_special_infinite;
  logic        l1_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= p2_valid;
    end
  end

  abw_clock_gate u_l1_gate (
    .clk       (clk),
    .enable    (p2_valid),
    .scan_en   (scan_en),
    .gated_clk (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_first   <= p2_first;
    l1_acc     <= p2_acc;
    l1_product <= p2_product;
  end

  // round 0 starts from +0
  assign read_index     = l1_acc;
  assign l1_accumulator = read_data & {32{~l1_first}};

  abw_lane_swap u_swap (
    .augend           (l1_accumulator),
    .addend           (l1_product),
    .sign             (l1_sign),
    .exponent         (l1_exponent),
    .fraction         (l1_fraction),
    .smaller          (l1_smaller),
    .difference       (l1_difference),
    .subtract         (l1_subtract),
    .special          (l1_special),
    .special_nan      (l1_special_nan),
    .special_infinite (l1_special_infinite),
    .special_sign     (l1_special_sign)
  );

  // ===========================================================================
  // L2: alignment and significand add
  // ===========================================================================

  logic        l2_valid;
  logic        l2_clk;
  logic [3:0]  l2_acc;
  logic        l2_sign;
  logic [7:0]  l2_exponent;
  logic [22:0] l2_fraction;
  logic [23:0] l2_smaller;
  logic [7:0]  l2_difference;
  logic        l2_subtract;
  logic        l2_special;
  logic        l2_special_nan;
  logic        l2_special_infinite;
  logic        l2_special_sign;
  logic [27:0] l2_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  abw_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (l1_valid),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_acc              <= l1_acc;
    l2_sign             <= l1_sign;
    l2_exponent         <= l1_exponent;
    l2_fraction         <= l1_fraction;
    l2_smaller          <= l1_smaller;
    l2_difference       <= l1_difference;
    l2_subtract         <= l1_subtract;
    l2_special          <= l1_special;
    l2_special_nan      <= l1_special_nan;
    l2_special_infinite <= l1_special_infinite;
    l2_special_sign     <= l1_special_sign;
  end

  abw_lane_align u_align (
    .fraction   (l2_fraction),
    .smaller    (l2_smaller),
    .difference (l2_difference),
    .subtract   (l2_subtract),
    .total      (l2_total)
  );

  // ===========================================================================
  // L3: leading-zero count and normalizing shift
  // ===========================================================================

  logic        l3_valid;
  logic        l3_clk;
  logic [3:0]  l3_acc;
  logic        l3_sign;
  logic [7:0]  l3_exponent;
  logic [27:0] l3_total;
  logic        l3_special;
  logic        l3_special_nan;
  logic        l3_special_infinite;
  logic        l3_special_sign;
  logic [26:0] l3_normalized;
  logic        l3_fraction_full;
  logic [7:0]  l3_biased;
  logic        l3_overflow_plain;
  logic        l3_overflow_carry;
  logic        l3_underflow_plain;
  logic        l3_underflow_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  abw_clock_gate u_l3_gate (
    .clk       (clk),
    .enable    (l2_valid),
    .scan_en   (scan_en),
    .gated_clk (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_acc              <= l2_acc;
    l3_sign             <= l2_sign;
    l3_exponent         <= l2_exponent;
    l3_total            <= l2_total;
    l3_special          <= l2_special;
    l3_special_nan      <= l2_special_nan;
    l3_special_infinite <= l2_special_infinite;
    l3_special_sign     <= l2_special_sign;
  end

  abw_lane_normalize u_normalize (
    .exponent        (l3_exponent),
    .total           (l3_total),
    .normalized      (l3_normalized),
    .fraction_full   (l3_fraction_full),
    .biased          (l3_biased),
    .overflow_plain  (l3_overflow_plain),
    .overflow_carry  (l3_overflow_carry),
    .underflow_plain (l3_underflow_plain),
    .underflow_carry (l3_underflow_carry)
  );

  // ===========================================================================
  // L4: round, range, special values and write-back
  // ===========================================================================

  logic        l4_valid;
  logic        l4_clk;
  logic [3:0]  l4_acc;
  logic        l4_sign;
  logic [26:0] l4_normalized;
  logic        l4_fraction_full;
  logic [7:0]  l4_biased;
  logic        l4_overflow_plain;
  logic        l4_overflow_carry;
  logic        l4_underflow_plain;
  logic        l4_underflow_carry;
  logic        l4_special;
  logic        l4_special_nan;
  logic        l4_special_infinite;
  logic        l4_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  abw_clock_gate u_l4_gate (
    .clk       (clk),
    .enable    (l3_valid),
    .scan_en   (scan_en),
    .gated_clk (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_acc              <= l3_acc;
    l4_sign             <= l3_sign;
    l4_normalized       <= l3_normalized;
    l4_fraction_full    <= l3_fraction_full;
    l4_biased           <= l3_biased;
    l4_overflow_plain   <= l3_overflow_plain;
    l4_overflow_carry   <= l3_overflow_carry;
    l4_underflow_plain  <= l3_underflow_plain;
    l4_underflow_carry  <= l3_underflow_carry;
    l4_special          <= l3_special;
    l4_special_nan      <= l3_special_nan;
    l4_special_infinite <= l3_special_infinite;
    l4_special_sign     <= l3_special_sign;
  end

  abw_lane_round u_round (
    .sign             (l4_sign),
    .normalized       (l4_normalized),
    .fraction_full    (l4_fraction_full),
    .biased           (l4_biased),
    .overflow_plain   (l4_overflow_plain),
    .overflow_carry   (l4_overflow_carry),
    .underflow_plain  (l4_underflow_plain),
    .underflow_carry  (l4_underflow_carry),
    .special          (l4_special),
    .special_nan      (l4_special_nan),
    .special_infinite (l4_special_infinite),
    .special_sign     (l4_special_sign),
    .result           (write_data)
  );

  // the file entry is written at the end of L4
  assign write_enable = l4_valid;
  assign write_index  = l4_acc;

endmodule

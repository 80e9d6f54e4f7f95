// =============================================================================
// abw_post_sub.sv : pipelined FP32 subtract with RNE and flush
// =============================================================================

module abw_post_sub #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_minuend,
  input  logic [31:0]          in_subtrahend,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_difference,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ===========================================================================
  // Stage A: classify, order by magnitude, exponent difference
  // ===========================================================================

  logic        x_sign;
  logic [7:0]  x_exponent;
  logic [22:0] x_fraction;
  logic        y_sign;
  logic [7:0]  y_exponent;
  logic [22:0] y_fraction;

  assign x_sign     = in_minuend[31];
  assign x_exponent = in_minuend[30:23];
  assign x_fraction = in_minuend[22:0];
  assign y_sign     = ~in_subtrahend[31];
  assign y_exponent = in_subtrahend[30:23];
  assign y_fraction = in_subtrahend[22:0];

  logic x_top;
  logic y_top;
  logic x_nan;
  logic y_nan;
  logic x_infinite;
  logic y_infinite;

  assign x_top      = x_exponent == 8'hFF;
  assign y_top      = y_exponent == 8'hFF;
  assign x_nan      = x_top & (x_fraction != '0);
  assign y_nan      = y_top & (y_fraction != '0);
  assign x_infinite = x_top & (x_fraction == '0);
  assign y_infinite = y_top & (y_fraction == '0);

  // order by magnitude
  logic        swap;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [7:0]  small_exponent;
  logic [22:0] big_fraction;
  logic [22:0] small_fraction;
  logic [7:0]  difference_xy;
  logic [7:0]  difference_yx;
  logic [7:0]  exponent_difference;

  assign swap           = in_subtrahend[30:0] > in_minuend[30:0];
  assign big_sign       = swap ? y_sign : x_sign;
  assign big_exponent   = swap ? y_exponent : x_exponent;
  assign small_exponent = swap ? x_exponent : y_exponent;
  assign big_fraction   = swap ? y_fraction : x_fraction;
  assign small_fraction = swap ? x_fraction : y_fraction;

  assign difference_xy       = x_exponent - y_exponent;
  assign difference_yx       = y_exponent - x_exponent;
  assign exponent_difference = swap ? difference_yx : difference_xy;

  // subnormals enter as zero
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [4:0]  align_shift;

  assign big_significand   = (big_exponent != '0) ? {1'b1, big_fraction} : '0;
  assign small_significand = (small_exponent != '0) ? {1'b1, small_fraction} : '0;
  assign align_shift       = (exponent_difference[7:5] != '0) ? 5'd31 : exponent_difference[4:0];

  // stage A registers
  logic                 a_valid;
  logic                 a_clk;
  logic [TAG_WIDTH-1:0] a_tag;
  logic                 a_nan;
  logic                 a_infinite;
  logic                 a_sign;
  logic                 a_zero_sign;
  logic                 a_subtract;
  logic [7:0]           a_exponent;
  logic [4:0]           a_shift;
  logic [23:0]          a_big;
  logic [23:0]          a_small;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  abw_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  // An exact zero sum is -0 only from two negative zeros, and x_sign & y_sign
  // also gives +0 for an exact cancellation, whose signs differ.
  always_ff @(posedge a_clk) begin
    a_tag       <= in_tag;
    a_nan       <= x_nan | y_nan | (x_infinite & y_infinite & (x_sign ^ y_sign));
    a_infinite  <= x_infinite | y_infinite;
    a_sign      <= (x_infinite | y_infinite) ? (x_infinite ? x_sign : y_sign) : big_sign;
    a_zero_sign <= x_sign & y_sign;
    a_subtract  <= x_sign ^ y_sign;
    a_exponent  <= big_exponent;
    a_shift     <= align_shift;
    a_big       <= big_significand;
    a_small     <= small_significand;
  end

  // ===========================================================================
  // Stage B: alignment
  // ===========================================================================

  // guard, round and sticky below the 24-bit significand
  logic [58:0] align_full;
  logic [26:0] aligned_small;

  assign align_full    = {a_small, 35'd0} >> a_shift;
  assign aligned_small = {align_full[58:33], align_full[32] | (align_full[31:0] != '0)};

  // stage B registers
  logic                 b_valid;
  logic                 b_clk;
  logic [TAG_WIDTH-1:0] b_tag;
  logic                 b_nan;
  logic                 b_infinite;
  logic                 b_sign;
  logic                 b_zero_sign;
  logic                 b_subtract;
  logic [7:0]           b_exponent;
  logic [23:0]          b_big;
  logic [26:0]          b_small;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  abw_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_tag       <= a_tag;
    b_nan       <= a_nan;
    b_infinite  <= a_infinite;
    b_sign      <= a_sign;
    b_zero_sign <= a_zero_sign;
    b_subtract  <= a_subtract;
    b_exponent  <= a_exponent;
    b_big       <= a_big;
    b_small     <= aligned_small;
  end

  // ===========================================================================
  // Stage C: significand add
  // ===========================================================================

  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] significand_sum;

  assign big_extended    = {1'b0, b_big, 3'b000};
  assign small_extended  = {1'b0, b_small};
  assign significand_sum = b_subtract ? (big_extended - small_extended) : (big_extended + small_extended);

  // stage C registers
  logic                 c_valid;
  logic                 c_clk;
  logic [TAG_WIDTH-1:0] c_tag;
  logic                 c_nan;
  logic                 c_infinite;
  logic                 c_sign;
  logic                 c_zero_sign;
  logic [7:0]           c_exponent;
  logic [27:0]          c_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  abw_clock_gate u_gate_c (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_tag       <= b_tag;
    c_nan       <= b_nan;
    c_infinite  <= b_infinite;
    c_sign      <= b_sign;
    c_zero_sign <= b_zero_sign;
    c_exponent  <= b_exponent;
    c_sum       <= significand_sum;
  end

  // ===========================================================================
  // Stage D: normalize
  // ===========================================================================

  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i <= 26; i++) begin
      if (c_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // leading one dropped
  logic [25:0] left_normalized;
  logic [25:0] normalized;
  logic [9:0]  normalized_exponent;
  logic [9:0]  carried_exponent;

  assign left_normalized     = c_sum[25:0] << leading_zeros;
  assign normalized          = c_sum[27] ? {c_sum[26:2], c_sum[1] | c_sum[0]} : left_normalized;
  assign normalized_exponent = c_sum[27] ? ({2'b00, c_exponent} + 10'd1) : ({2'b00, c_exponent} - {5'd0, leading_zeros});
  assign carried_exponent    = normalized_exponent + 10'd1;

  // range for both rounding outcomes
  logic range_high;
  logic range_low;
  logic carried_high;
  logic carried_low;

  assign range_high   = !normalized_exponent[9] & (normalized_exponent[8:0] >= 9'd255);
  assign range_low    = normalized_exponent[9] | (normalized_exponent == '0);
  assign carried_high = !carried_exponent[9] & (carried_exponent[8:0] >= 9'd255);
  assign carried_low  = carried_exponent[9] | (carried_exponent == '0);

  // stage D registers
  logic                 d_valid;
  logic                 d_clk;
  logic [TAG_WIDTH-1:0] d_tag;
  logic                 d_nan;
  logic                 d_infinite;
  logic                 d_sign;
  logic                 d_zero;
  logic                 d_zero_sign;
  logic [7:0]           d_exponent;
  logic [7:0]           d_carried_exponent;
  logic [1:0]           d_overflow;
  logic [1:0]           d_underflow;
  logic [25:0]          d_significand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  abw_clock_gate u_gate_d (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_tag              <= c_tag;
    d_nan              <= c_nan;
    d_infinite         <= c_infinite;
    d_sign             <= c_sign;
    d_zero             <= c_sum == '0;
    d_zero_sign        <= c_zero_sign;
    d_exponent         <= normalized_exponent[7:0];
    d_carried_exponent <= carried_exponent[7:0];
    d_overflow         <= {carried_high, range_high};
    d_underflow        <= {carried_low, range_low};
    d_significand      <= normalized;
  end

  // ===========================================================================
  // Stage E: round to nearest even, range, special values
  // ===========================================================================

  logic        guard;
  logic        sticky;
  logic        increment;
  logic [23:0] rounded;
  logic        carry;
  logic        overflow;
  logic        underflow;
  logic [7:0]  rounded_exponent;
  logic [31:0] difference;

  assign guard            = d_significand[2];
  assign sticky           = d_significand[1] | d_significand[0];
  assign increment        = guard & (sticky | d_significand[3]);
  // fraction carry is the significand carry
  assign rounded          = {1'b0, d_significand[25:3]} + {23'd0, increment};
  assign carry            = rounded[23];
  assign overflow         = d_overflow[carry];
  assign underflow        = d_underflow[carry];
  assign rounded_exponent = carry ? d_carried_exponent : d_exponent;

  // A carry out of the significand leaves its fraction bits at zero.
  always_comb begin
    if (d_nan) begin
      difference = 32'h7FC0_0000;
    end else if (d_infinite | overflow) begin
      difference = {d_sign, 8'hFF, 23'd0};
    end else if (d_zero) begin
      difference = {d_zero_sign, 31'd0};
    end else if (underflow) begin
      difference = {d_sign, 31'd0};
    end else begin
      difference = {d_sign, rounded_exponent, rounded[22:0]};
    end
  end

  // stage E registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= d_valid;
    end
  end

  logic e_clk;

  abw_clock_gate u_gate_e (
    .clk       (clk),
    .enable    (d_valid),
    .scan_en   (scan_en),
    .gated_clk (e_clk)
  );

  always_ff @(posedge e_clk) begin
    out_tag        <= d_tag;
    out_difference <= difference;
  end

endmodule

// =============================================================================
// abw_post_mul.sv : pipelined BF16 by FP32 multiply, one rounding
// =============================================================================

module abw_post_mul #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          in_factor,
  input  logic [31:0]          in_multiplicand,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_product,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // result classes
  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_ZERO     = 2'd1;
  localparam logic [1:0] CLASS_INFINITE = 2'd2;
  localparam logic [1:0] CLASS_NAN      = 2'd3;

  // ===========================================================================
  // Stage A: classify, exponent sum, significand product
  // ===========================================================================

  logic        p_sign;
  logic [7:0]  p_exponent;
  logic [6:0]  p_fraction;
  logic        t_sign;
  logic [7:0]  t_exponent;
  logic [22:0] t_fraction;

  assign p_sign     = in_factor[15];
  assign p_exponent = in_factor[14:7];
  assign p_fraction = in_factor[6:0];
  assign t_sign     = in_multiplicand[31];
  assign t_exponent = in_multiplicand[30:23];
  assign t_fraction = in_multiplicand[22:0];

  logic p_zero;
  logic t_zero;
  logic p_infinite;
  logic t_infinite;
  logic p_nan;
  logic t_nan;

  assign p_zero     = p_exponent == '0;
  assign t_zero     = t_exponent == '0;
  assign p_infinite = (p_exponent == 8'hFF) & (p_fraction == '0);
  assign t_infinite = (t_exponent == 8'hFF) & (t_fraction == '0);
  assign p_nan      = (p_exponent == 8'hFF) & (p_fraction != '0);
  assign t_nan      = (t_exponent == 8'hFF) & (t_fraction != '0);

  logic [1:0] input_class;

  always_comb begin
    if (p_nan | t_nan | (p_infinite & t_zero) | (t_infinite & p_zero)) begin
      input_class = CLASS_NAN;
    end else if (p_infinite | t_infinite) begin
      input_class = CLASS_INFINITE;
    end else if (p_zero | t_zero) begin
      input_class = CLASS_ZERO;
    end else begin
      input_class = CLASS_FINITE;
    end
  end

  // biased exponent of a product in [1, 2)
  logic [9:0]  exponent_sum;
  logic [27:0] product_low;
  logic [27:0] product_high;

  assign exponent_sum = {2'b00, p_exponent} + {2'b00, t_exponent} - 10'd127;
  assign product_low  = 28'(p_fraction[3:0]) * 28'({1'b1, t_fraction});
  assign product_high = 28'({1'b1, p_fraction[6:4]}) * 28'({1'b1, t_fraction});

  // stage A registers
  logic                 a_valid;
  logic                 a_clk;
  logic [TAG_WIDTH-1:0] a_tag;
  logic [1:0]           a_class;
  logic                 a_sign;
  logic [9:0]           a_exponent;
  logic [27:0]          a_low;
  logic [27:0]          a_high;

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

  always_ff @(posedge a_clk) begin
    a_tag      <= in_tag;
    a_class    <= input_class;
    a_sign     <= p_sign ^ t_sign;
    a_exponent <= exponent_sum;
    a_low      <= product_low;
    a_high     <= product_high;
  end

  // ===========================================================================
  // Stage B: product sum, normalize
  // ===========================================================================

  logic [31:0] significand_product;
  logic [6:0]  kept;
  logic        round_bit;
  logic        sticky;

  assign significand_product = {a_high, 4'd0} + {4'd0, a_low};
  assign kept                = significand_product[31] ? significand_product[30:24] : significand_product[29:23];
  assign round_bit           = significand_product[31] ? significand_product[23] : significand_product[22];
  assign sticky              = significand_product[31] ? (significand_product[22:0] != '0) : (significand_product[21:0] != '0);

  // stage B registers
  logic                 b_valid;
  logic                 b_clk;
  logic [TAG_WIDTH-1:0] b_tag;
  logic [1:0]           b_class;
  logic                 b_sign;
  logic [9:0]           b_exponent;
  logic                 b_carry;
  logic [6:0]           b_fraction;
  logic                 b_round;
  logic                 b_sticky;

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
    b_tag      <= a_tag;
    b_class    <= a_class;
    b_sign     <= a_sign;
    b_exponent <= a_exponent;
    b_carry    <= significand_product[31];
    b_fraction <= kept;
    b_round    <= round_bit;
    b_sticky   <= sticky;
  end

  // ===========================================================================
  // Stage C: round to 8 significant bits, range
  // ===========================================================================

  logic        increment;
  logic [16:0] rounded;
  logic        overflow;
  logic        underflow;
  logic [15:0] product;

  // Exponent and fraction are rounded together, so a fraction carry moves the
  // exponent. A product of 2 or more adds one to the exponent in the same sum.
  assign increment = b_round & (b_sticky | b_fraction[0]);
  assign rounded   = {b_exponent, b_fraction} + {9'd0, b_carry, 7'd0} + {16'd0, increment};
  assign overflow  = !rounded[16] & (rounded[15:7] >= 9'd255);
  assign underflow = rounded[16] | (rounded[16:7] == '0);

  always_comb begin
    case (b_class)
      CLASS_NAN:      product = 16'h7FC0;
      CLASS_INFINITE: product = {b_sign, 15'h7F80};
      CLASS_ZERO:     product = {b_sign, 15'h0000};
      default: begin
        if (overflow) begin
          product = {b_sign, 15'h7F80};
        end else if (underflow) begin
          product = {b_sign, 15'h0000};
        end else begin
          product = {b_sign, rounded[14:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= b_valid;
    end
  end

  logic c_clk;

  abw_clock_gate u_gate_c (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    out_tag     <= b_tag;
    out_product <= product;
  end

endmodule

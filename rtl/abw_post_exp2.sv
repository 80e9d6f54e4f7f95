// =============================================================================
// abw_post_exp2.sv : pipelined exp2 to BF16 by table and polynomial
// =============================================================================

module abw_post_exp2 #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_power,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // result classes
  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_ZERO     = 2'd1;
  localparam logic [1:0] CLASS_INFINITE = 2'd2;
  localparam logic [1:0] CLASS_NAN      = 2'd3;

  // linear coefficient
  localparam logic [15:0] LINEAR = 16'd45426;

  // ===========================================================================
  // Stage A: classify and shift to 16 fraction bits
  // ===========================================================================

  logic        x_sign;
  logic [7:0]  x_exponent;
  logic [22:0] x_fraction;

  assign x_sign     = in_value[31];
  assign x_exponent = in_value[30:23];
  assign x_fraction = in_value[22:0];

  // Exponent 134 and above means |x| >= 128, which is out of range. Below it,
  // x is only shifted right.
  logic       out_of_range;
  logic [1:0] input_class;
  logic [7:0] shift_full;
  logic [4:0] shift;

  assign out_of_range = x_exponent >= 8'd134;
  assign shift_full   = 8'd134 - x_exponent;
  assign shift        = (shift_full[7:5] != '0) ? 5'd31 : shift_full[4:0];

  always_comb begin
    if ((x_exponent == 8'hFF) && (x_fraction != '0)) begin
      input_class = CLASS_NAN;
    end else if (out_of_range) begin
      input_class = x_sign ? CLASS_ZERO : CLASS_INFINITE;
    end else begin
      input_class = CLASS_FINITE;
    end
  end

  // magnitude below 2^23 after a shift of at least 1
  logic [23:0] significand;
  logic [54:0] shifted;

  assign significand = (x_exponent != '0) ? {1'b1, x_fraction} : '0;
  assign shifted     = 55'({significand, 32'd0} >> shift);

  // stage A registers
  logic                 a_valid;
  logic                 a_clk;
  logic [TAG_WIDTH-1:0] a_tag;
  logic [1:0]           a_class;
  logic                 a_sign;
  logic [22:0]          a_magnitude;
  logic                 a_sticky;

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
    a_tag       <= in_tag;
    a_class     <= input_class;
    a_sign      <= x_sign;
    a_magnitude <= shifted[54:32];
    a_sticky    <= shifted[31:0] != '0;
  end

  // ===========================================================================
  // Stage B: floor(x * 2^16) in two's complement
  // ===========================================================================

  // floor of a negative value is -(magnitude + 1) when bits were lost
  logic [23:0] scaled;
  logic [7:0]  whole;
  logic        below_range;

  assign scaled      = ({1'b0, a_magnitude} ^ {24{a_sign}}) + {23'd0, a_sign & !a_sticky};
  assign whole       = scaled[23:16];
  assign below_range = whole[7] & (whole[6:1] == '0);

  // stage B registers
  logic                 b_valid;
  logic                 b_clk;
  logic [TAG_WIDTH-1:0] b_tag;
  logic [1:0]           b_class;
  logic [7:0]           b_whole;
  logic [15:0]          b_part;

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
    b_tag   <= a_tag;
    b_class <= ((a_class == CLASS_FINITE) && below_range) ? CLASS_ZERO : a_class;
    b_whole <= whole;
    b_part  <= scaled[15:0];
  end

  // ===========================================================================
  // Stage C: table, linear term, residue square
  // ===========================================================================

  logic [3:0]  table_index;
  logic [11:0] residue;
  logic [15:0] table_value;
  logic [11:0] linear_term;
  logic [7:0]  square_high;
  logic [7:0]  biased_exponent;

  assign table_index = b_part[15:12];
  assign residue     = b_part[11:0];

  // round(2^(i/16) * 32768). Every entry has bit 15 set, so the stages below
  // keep bits 14 to 0 and put the constant back where the value is used.
  always_comb begin
    case (table_index)
      4'd0:    table_value = 16'd32768;
      4'd1:    table_value = 16'd34219;
      4'd2:    table_value = 16'd35734;
      4'd3:    table_value = 16'd37316;
      4'd4:    table_value = 16'd38968;
      4'd5:    table_value = 16'd40693;
      4'd6:    table_value = 16'd42495;
      4'd7:    table_value = 16'd44376;
      4'd8:    table_value = 16'd46341;
      4'd9:    table_value = 16'd48393;
      4'd10:   table_value = 16'd50535;
      4'd11:   table_value = 16'd52773;
      4'd12:   table_value = 16'd55109;
      4'd13:   table_value = 16'd57549;
      4'd14:   table_value = 16'd60097;
      default: table_value = 16'd62757;
    endcase
  end

  assign linear_term     = 12'((28'(residue) * 28'(LINEAR)) >> 16);
  assign square_high     = 8'((24'(residue) * 24'(residue)) >> 16);
  assign biased_exponent = b_whole + 8'd127;

  // stage C registers
  logic                 c_valid;
  logic                 c_clk;
  logic [TAG_WIDTH-1:0] c_tag;
  logic [1:0]           c_class;
  logic [7:0]           c_exponent;
  logic [14:0]          c_table;
  logic [11:0]          c_linear;
  logic [7:0]           c_square;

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
    c_tag      <= b_tag;
    c_class    <= b_class;
    c_exponent <= biased_exponent;
    c_table    <= table_value[14:0];
    c_linear   <= linear_term;
    c_square   <= square_high;
  end

  // ===========================================================================
  // Stage D: quadratic term and polynomial sum
  // ===========================================================================

  // 15743 = 2^14 - 2^9 - 2^7 - 1, written out to keep the adder tree shallow
  logic [21:0] square_extended;
  logic [5:0]  quadratic_term;
  logic [11:0] polynomial;

  assign square_extended = 22'(c_square);
  assign quadratic_term  = 6'(((square_extended << 14) - (square_extended << 9) - (square_extended << 7) - square_extended) >> 16);
  assign polynomial      = c_linear + 12'(quadratic_term);

  // stage D registers
  logic                 d_valid;
  logic                 d_clk;
  logic [TAG_WIDTH-1:0] d_tag;
  logic [1:0]           d_class;
  logic [7:0]           d_exponent;
  logic [14:0]          d_table;
  logic [11:0]          d_polynomial;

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
    d_tag        <= c_tag;
    d_class      <= c_class;
    d_exponent   <= c_exponent;
    d_table      <= c_table;
    d_polynomial <= polynomial;
  end

  // ===========================================================================
  // Stage E: table times polynomial, in two halves
  // ===========================================================================

  logic [21:0] product_low;
  logic [21:0] product_high;

  assign product_low  = 22'({1'b1, d_table}) * 22'(d_polynomial[5:0]);
  assign product_high = 22'({1'b1, d_table}) * 22'(d_polynomial[11:6]);

  // stage E registers
  logic                 e_valid;
  logic                 e_clk;
  logic [TAG_WIDTH-1:0] e_tag;
  logic [1:0]           e_class;
  logic [7:0]           e_exponent;
  logic [14:0]          e_table;
  logic [21:0]          e_low;
  logic [21:0]          e_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  abw_clock_gate u_gate_e (
    .clk       (clk),
    .enable    (d_valid),
    .scan_en   (scan_en),
    .gated_clk (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_tag      <= d_tag;
    e_class    <= d_class;
    e_exponent <= d_exponent;
    e_table    <= d_table;
    e_low      <= product_low;
    e_high     <= product_high;
  end

  // ===========================================================================
  // Stage F: m = T * (65536 + e)
  // ===========================================================================

  // bit 31 of m is always set and not kept
  logic [30:0] mantissa;

  assign mantissa = 31'({1'b1, e_table, 16'd0} + {4'd0, e_high, 6'd0} + {10'd0, e_low});

  // stage F registers
  logic                 f_valid;
  logic                 f_clk;
  logic [TAG_WIDTH-1:0] f_tag;
  logic [1:0]           f_class;
  logic [7:0]           f_exponent;
  logic [7:0]           f_kept;
  logic                 f_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  abw_clock_gate u_gate_f (
    .clk       (clk),
    .enable    (e_valid),
    .scan_en   (scan_en),
    .gated_clk (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_tag      <= e_tag;
    f_class    <= e_class;
    f_exponent <= e_exponent;
    f_kept     <= mantissa[30:23];
    f_sticky   <= mantissa[22:0] != '0;
  end

  // ===========================================================================
  // Stage G: round to BF16
  // ===========================================================================

  // A fraction carry rolls into the exponent, and 255 reads as infinity.
  logic        increment;
  logic [14:0] rounded;
  logic [15:0] power;

  assign increment = f_kept[0] & (f_sticky | f_kept[1]);
  assign rounded   = {f_exponent, f_kept[7:1]} + {14'd0, increment};

  always_comb begin
    case (f_class)
      CLASS_NAN:      power = 16'h7FC0;
      CLASS_INFINITE: power = 16'h7F80;
      CLASS_ZERO:     power = 16'h0000;
      default:        power = {1'b0, rounded};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= f_valid;
    end
  end

  logic g_clk;

  abw_clock_gate u_gate_g (
    .clk       (clk),
    .enable    (f_valid),
    .scan_en   (scan_en),
    .gated_clk (g_clk)
  );

  always_ff @(posedge g_clk) begin
    out_tag   <= f_tag;
    out_power <= power;
  end

endmodule

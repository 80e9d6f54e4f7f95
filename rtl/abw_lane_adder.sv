// =============================================================================
// abw_lane_adder.sv : parallel-prefix adder with carry in
// =============================================================================

module abw_lane_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Sklansky prefix tree over the carry in and the operand bits. The carry
  // logic is written out, so the tree does not depend on how synthesis maps
  // adders.
  function automatic int levels_of(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int SPAN   = WIDTH + 1;
  localparam int LEVELS = levels_of(SPAN);

  logic [SPAN-1:0]  generate_bits [LEVELS+1];
  logic [SPAN-1:0]  propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  // ===========================================================================
  // Bit generate and propagate, carry in at position 0
  // ===========================================================================

  assign half_sum          = augend ^ addend;
  assign generate_bits[0]  = {augend & addend, carry_in};
  assign propagate_bits[0] = {half_sum, 1'b0};

  // ===========================================================================
  // Prefix levels
  // ===========================================================================

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if ((i >> k) % 2 == 1) begin : g_merge
        localparam int J = ((i >> (k + 1)) << (k + 1)) + (1 << k) - 1;
        assign generate_bits[k+1][i]  = generate_bits[k][i] | (propagate_bits[k][i] & generate_bits[k][J]);
        assign propagate_bits[k+1][i] = propagate_bits[k][i] & propagate_bits[k][J];
      end else begin : g_pass
        assign generate_bits[k+1][i]  = generate_bits[k][i];
        assign propagate_bits[k+1][i] = propagate_bits[k][i];
      end
    end
  end

  // ===========================================================================
  // Sum
  // ===========================================================================

  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule

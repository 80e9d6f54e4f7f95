// =============================================================================
// abw_lane_lzc.sv : 32-bit leading-zero count tree
// =============================================================================

module abw_lane_lzc (
  input  logic [31:0] value,
  output logic [4:0]  count
);

  // Each level merges two groups: the upper group's count wins when it holds
  // a one, else the lower group's count follows a set top bit. A zero value
  // gives 31.

  // pairs of bits
  logic [15:0]      any1;
  logic [15:0][0:0] count1;

  for (genvar g = 0; g < 16; g++) begin : g_level1
    assign any1[g]   = value[2*g+1] | value[2*g];
    assign count1[g] = ~value[2*g+1];
  end

  // groups of 4
  logic [7:0]      any2;
  logic [7:0][1:0] count2;

  for (genvar g = 0; g < 8; g++) begin : g_level2
    assign any2[g]   = any1[2*g+1] | any1[2*g];
    assign count2[g] = {~any1[2*g+1], (count1[2*g+1] & any1[2*g+1]) | (count1[2*g] & ~any1[2*g+1])};
  end

  // groups of 8
  logic [3:0]      any3;
  logic [3:0][2:0] count3;

  for (genvar g = 0; g < 4; g++) begin : g_level3
    assign any3[g]   = any2[2*g+1] | any2[2*g];
    assign count3[g] = {~any2[2*g+1], (count2[2*g+1] & {2{any2[2*g+1]}}) | (count2[2*g] & {2{~any2[2*g+1]}})};
  end

  // groups of 16
  logic [1:0]      any4;
  logic [1:0][3:0] count4;

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign any4[g]   = any3[2*g+1] | any3[2*g];
    assign count4[g] = {~any3[2*g+1], (count3[2*g+1] & {3{any3[2*g+1]}}) | (count3[2*g] & {3{~any3[2*g+1]}})};
  end

  // whole word
  assign count = {~any4[1], (count4[1] & {4{any4[1]}}) | (count4[0] & {4{~any4[1]}})};

endmodule

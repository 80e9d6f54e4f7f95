// =============================================================================
// abw_pass_bus.sv : two pipeline stages of the gradient-reduction bus
// =============================================================================

// The bus belongs to the neighbor's ring, so it has no reset and is never
// stopped. Data and sideband load only with their valid and hold otherwise.
module abw_pass_bus (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [255:0] in_data,
  input  logic [15:0]  in_side,
  input  logic         in_valid,

  output logic [255:0] out_data,
  output logic [15:0]  out_side,
  output logic         out_valid
);

  // ===========================================================================
  // Stage 1
  // ===========================================================================

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic [15:0]  stage1_side;
  logic         stage1_clock;

  abw_clock_gate stage1_clock_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
  end

  always_ff @(posedge stage1_clock) begin
    stage1_data <= in_data;
    stage1_side <= in_side;
  end

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic [15:0]  stage2_side;
  logic         stage2_clock;

  abw_clock_gate stage2_clock_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign out_data  = stage2_data;
  assign out_side  = stage2_side;
  assign out_valid = stage2_valid;

endmodule

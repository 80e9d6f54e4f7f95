// =============================================================================
// abw_reset.sv : core and ring reset pipelines
// =============================================================================

module abw_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset_early_n,
  output logic core_reset_n,
  output logic ring_reset_n,
  output logic core_reset_ring_n,
  output logic ring_reset_core_n
);

  // ===========================================================================
  // Core clock
  // ===========================================================================

  logic core_pin_q;
  logic core_stage_q;
  logic core_reset_q;

  always_ff @(posedge clk) begin
    core_pin_q   <= rst_n;
    core_stage_q <= core_pin_q;
    core_reset_q <= core_stage_q;
  end

  assign core_reset_early_n = core_pin_q;
  assign core_reset_n       = core_reset_q;

  // ===========================================================================
  // Ring clock
  // ===========================================================================

  // The ring node stands next to its pins and takes the pin flop itself, so
  // that a frame may start in the second ring cycle after reset.
  logic ring_pin_q;

  always_ff @(posedge ring_clk) begin
    ring_pin_q <= ring_rst_n;
  end

  assign ring_reset_n = ring_pin_q;

  // ===========================================================================
  // Views across the clocks
  // ===========================================================================

  // Each side watches the last stage of the other side's pipeline, the flop
  // that actually holds the far logic in reset.
  abw_sync u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_reset_q),
    .q   (core_reset_ring_n)
  );

  abw_sync u_sync_ring_reset (
    .clk (clk),
    .d   (ring_pin_q),
    .q   (ring_reset_core_n)
  );

endmodule

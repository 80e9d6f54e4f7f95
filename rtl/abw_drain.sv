// =============================================================================
// abw_drain.sv : merges the column result chains into drain beats
// =============================================================================

module abw_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // column chains, column c at [c] and [64*c +: 64]
  input  logic [3:0]   column_valid,
  input  logic [3:0]   column_last,
  input  logic [255:0] column_data,
  output logic [3:0]   column_ready,

  // drain port
  output logic [127:0] dr_data,
  output logic         dr_valid,
  input  logic         dr_ready,

  output logic         pair_drained
);

  // ===========================================================================
  // Column queues
  // ===========================================================================

  logic [3:0]        queue_valid;
  logic [3:0]        queue_last;
  logic [3:0][63:0]  queue_data;
  logic [3:0]        queue_take;

  for (genvar c = 0; c < 4; c++) begin : column
    abw_result_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (column_valid[c]),
      .in_last   (column_last[c]),
      .in_data   (column_data[64*c +: 64]),
      .in_ready  (column_ready[c]),
      .out_valid (queue_valid[c]),
      .out_last  (queue_last[c]),
      .out_data  (queue_data[c]),
      .out_take  (queue_take[c])
    );
  end

  // ===========================================================================
  // Beat assembly
  // ===========================================================================

  // Half 0 of a beat comes from columns 0 and 1, half 1 from columns 2 and 3.
  logic         half;
  logic         half_valid;
  logic         load;
  logic         drain_last;
  logic         drain_clock;

  assign half_valid = half ? (queue_valid[2] && queue_valid[3]) : (queue_valid[0] && queue_valid[1]);
  assign load       = half_valid && (!dr_valid || dr_ready);
  assign queue_take = {{2{load && half}}, {2{load && !half}}};

  abw_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    dr_data <= half ? {queue_data[3], queue_data[2]} : {queue_data[1], queue_data[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half       <= 1'b0;
      dr_valid   <= 1'b0;
      drain_last <= 1'b0;
    end else if (load) begin
      half       <= !half;
      dr_valid   <= 1'b1;
      drain_last <= half && queue_last[2];
    end else if (dr_ready) begin
      dr_valid   <= 1'b0;
    end
  end

  // ===========================================================================
  // Pair completion
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_drained <= 1'b0;
    end else begin
      pair_drained <= dr_valid && dr_ready && drain_last;
    end
  end

endmodule

// =============================================================================
// abw_tile_reset_tb.sv : four-state reset check of one tile
// =============================================================================

`timescale 1ns/1ps

module abw_tile_reset_tb;

  // ===========================================================================
  // Schedule
  // ===========================================================================

  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 8;
  localparam int IDLE_CYCLES  = 64;
  localparam int OUTPUTS      = 3;
  localparam int REPORT_LIMIT = 4;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Idle inputs
  // ===========================================================================

  // Inputs qualified by a valid or by ctl_round are driven unknown while
  // idle, so a control flop that loads them early shows up as X. The plusarg
  // +idle_data_zero drives them to 0 instead.
  logic idle_unknown;

  initial begin
    idle_unknown = !$test$plusargs("idle_data_zero");
  end

  logic [63:0]  row_data;
  logic [127:0] col_data;
  logic         ctl_first;
  logic         ctl_last;
  logic [4:0]   ctl_hdr_index;
  logic [63:0]  ctl_hdr_data;
  logic         res_in_last;
  logic [63:0]  res_in_data;

  assign row_data      = idle_unknown ? 'x : '0;
  assign col_data      = idle_unknown ? 'x : '0;
  assign ctl_first     = idle_unknown ? 'x : '0;
  assign ctl_last      = idle_unknown ? 'x : '0;
  assign ctl_hdr_index = idle_unknown ? 'x : '0;
  assign ctl_hdr_data  = idle_unknown ? 'x : '0;
  assign res_in_last   = idle_unknown ? 'x : '0;
  assign res_in_data   = idle_unknown ? 'x : '0;

  // ===========================================================================
  // Tile under test
  // ===========================================================================

  logic [1:0]  scan_out;
  logic        res_in_ready;
  logic        res_out_valid;
  logic        res_out_last;
  logic [63:0] res_out_data;

  // Tile row 1 has an upstream neighbor, so its receiver FIFO is in use.
  abw_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .row_data      (row_data),
    .col_data      (col_data),
    .ctl_round     (1'b0),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last),
    .ctl_hdr_valid (1'b0),
    .ctl_hdr_index (ctl_hdr_index),
    .ctl_hdr_data  (ctl_hdr_data),
    .ctl_tile_row  (2'd1),
    .ctl_tile_col  (2'd2),
    .res_in_valid  (1'b0),
    .res_in_last   (res_in_last),
    .res_in_data   (res_in_data),
    .res_in_ready  (res_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_last  (res_out_last),
    .res_out_data  (res_out_data),
    .res_out_ready (1'b1)
  );

  // ===========================================================================
  // Four-state check
  // ===========================================================================

  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS];

  assign control = {res_out_last, res_out_valid, res_in_ready};

  initial begin
    names[0] = "res_in_ready";
    names[1] = "res_out_valid";
    names[2] = "res_out_last";
  end

  logic checking = 1'b0;
  logic released = 1'b0;
  int   samples  = 0;
  int   unknown [OUTPUTS];
  int   data_samples = 0;
  int   data_unknown = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] < REPORT_LIMIT) begin
            $display("unknown %s = %b at cycle %0d, %0s", names[i], control[i], cycle,
                     released ? "after release" : "in reset");
          end
          unknown[i] = unknown[i] + 1;
        end
      end

      if (res_out_valid === 1'b1) begin
        data_samples = data_samples + 1;
        if (^res_out_data === 1'bx) begin
          if (data_unknown < REPORT_LIMIT) begin
            $display("unknown res_out_data = %h with valid at cycle %0d", res_out_data, cycle);
          end
          data_unknown = data_unknown + 1;
        end
      end
    end
  end

  // ===========================================================================
  // Sequence and report
  // ===========================================================================

  initial begin
    int total;

    repeat (RESET_SETTLE) @(posedge clk);
    checking <= 1'b1;

    repeat (RESET_CYCLES - RESET_SETTLE) @(posedge clk);
    rst_n    <= 1'b1;
    released <= 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    checking <= 1'b0;
    @(posedge clk);

    total = data_unknown;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("control %s samples %0d unknown %0d", names[i], samples, unknown[i]);
      total = total + unknown[i];
    end
    $display("data res_out_data samples %0d unknown %0d", data_samples, data_unknown);
    $display("reset check: %0d control outputs, %0d unknown", OUTPUTS, total);
    $finish;
  end

endmodule

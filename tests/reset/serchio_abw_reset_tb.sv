// =============================================================================
// serchio_abw_reset_tb.sv : four-state reset check of the top level
// =============================================================================

`timescale 1ns/1ps

module serchio_abw_reset_tb;

  // ===========================================================================
  // Schedule
  // ===========================================================================

  localparam int RESET_CYCLES      = 64;
  localparam int RESET_SETTLE      = 8;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RING_RESET_SETTLE = 3;
  localparam int IDLE_CYCLES       = 128;
  localparam int CORE_OUTPUTS      = 4;
  localparam int REPORT_LIMIT      = 4;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = !clk;

  // The ring clock is offset by 0.2 ns so its edges never meet the core's.
  initial begin
    #0.2;
    forever #2.5 ring_clk = !ring_clk;
  end

  int cycle      = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ===========================================================================
  // Idle inputs
  // ===========================================================================

  // Data inputs are driven unknown while their valid is low, so a control
  // flop that loads them shows up as X. The plusarg +idle_data_zero drives
  // them to 0 instead.
  logic idle_unknown;

  initial begin
    idle_unknown = !$test$plusargs("idle_data_zero");
  end

  logic [255:0] op_data;
  logic [255:0] gr_in_data;
  logic [15:0]  gr_in_side;
  logic [15:0]  ring_in_data;

  assign op_data      = idle_unknown ? 'x : '0;
  assign gr_in_data   = idle_unknown ? 'x : '0;
  assign gr_in_side   = idle_unknown ? 'x : '0;
  assign ring_in_data = idle_unknown ? 'x : '0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         op_ready;
  logic [63:0]  fd_data;
  logic         fd_valid;
  logic [127:0] dr_data;
  logic         dr_valid;
  logic [255:0] gr_out_data;
  logic [15:0]  gr_out_side;
  logic         gr_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [8:0]   scan_out;

  serchio_abw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_data        (op_data),
    .op_valid       (1'b0),
    .op_ready       (op_ready),
    .fd_data        (fd_data),
    .fd_valid       (fd_valid),
    .fd_ready       (1'b1),
    .dr_data        (dr_data),
    .dr_valid       (dr_valid),
    .dr_ready       (1'b1),
    .gr_in_data     (gr_in_data),
    .gr_in_side     (gr_in_side),
    .gr_in_valid    (1'b0),
    .gr_out_data    (gr_out_data),
    .gr_out_side    (gr_out_side),
    .gr_out_valid   (gr_out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Four-state check
  // ===========================================================================

  logic [CORE_OUTPUTS-1:0] control;
  string                   names [CORE_OUTPUTS];

  assign control = {gr_out_valid, dr_valid, fd_valid, op_ready};

  initial begin
    names[0] = "op_ready";
    names[1] = "fd_valid";
    names[2] = "dr_valid";
    names[3] = "gr_out_valid";
  end

  logic checking      = 1'b0;
  logic released      = 1'b0;
  int   samples       = 0;
  int   unknown [CORE_OUTPUTS];
  int   fd_samples    = 0;
  int   fd_unknown    = 0;
  int   dr_samples    = 0;
  int   dr_unknown    = 0;
  int   gr_samples    = 0;
  int   gr_unknown    = 0;

  logic ring_checking = 1'b0;
  logic ring_released = 1'b0;
  int   ring_samples  = 0;
  int   ring_unknown  = 0;
  int   rd_samples    = 0;
  int   rd_unknown    = 0;

  initial begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      unknown[i] = 0;
    end
  end

  // core clock outputs
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] < REPORT_LIMIT) begin
            $display("unknown %s = %b at cycle %0d, %0s", names[i], control[i], cycle,
                     released ? "after release" : "in reset");
          end
          unknown[i] = unknown[i] + 1;
        end
      end

      if (fd_valid === 1'b1) begin
        fd_samples = fd_samples + 1;
        if (^fd_data === 1'bx) begin
          if (fd_unknown < REPORT_LIMIT) begin
            $display("unknown fd_data = %h with valid at cycle %0d", fd_data, cycle);
          end
          fd_unknown = fd_unknown + 1;
        end
      end

      if (dr_valid === 1'b1) begin
        dr_samples = dr_samples + 1;
        if (^dr_data === 1'bx) begin
          if (dr_unknown < REPORT_LIMIT) begin
            $display("unknown dr_data = %h with valid at cycle %0d", dr_data, cycle);
          end
          dr_unknown = dr_unknown + 1;
        end
      end

      if (gr_out_valid === 1'b1) begin
        gr_samples = gr_samples + 1;
        if (^{gr_out_side, gr_out_data} === 1'bx) begin
          if (gr_unknown < REPORT_LIMIT) begin
            $display("unknown gr_out_data or gr_out_side with valid at cycle %0d", cycle);
          end
          gr_unknown = gr_unknown + 1;
        end
      end
    end
  end

  // ring clock outputs
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples = ring_samples + 1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        if (ring_unknown < REPORT_LIMIT) begin
          $display("unknown ring_out_valid = %b at ring cycle %0d, %0s", ring_out_valid,
                   ring_cycle, ring_released ? "after release" : "in reset");
        end
        ring_unknown = ring_unknown + 1;
      end

      if (ring_out_valid === 1'b1) begin
        rd_samples = rd_samples + 1;
        if (^ring_out_data === 1'bx) begin
          if (rd_unknown < REPORT_LIMIT) begin
            $display("unknown ring_out_data = %h with valid at ring cycle %0d", ring_out_data,
                     ring_cycle);
          end
          rd_unknown = rd_unknown + 1;
        end
      end
    end
  end

  // ===========================================================================
  // Sequence and report
  // ===========================================================================

  logic core_done = 1'b0;
  logic ring_done = 1'b0;

  initial begin
    repeat (RESET_SETTLE) @(posedge clk);
    checking <= 1'b1;

    repeat (RESET_CYCLES - RESET_SETTLE) @(posedge clk);
    rst_n    <= 1'b1;
    released <= 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    core_done <= 1'b1;
  end

  initial begin
    repeat (RING_RESET_SETTLE) @(posedge ring_clk);
    ring_checking <= 1'b1;

    repeat (RING_RESET_CYCLES - RING_RESET_SETTLE) @(posedge ring_clk);
    ring_rst_n    <= 1'b1;
    ring_released <= 1'b1;

    @(posedge ring_clk);
    ring_done <= 1'b1;
  end

  initial begin
    int total;

    wait (core_done && ring_done);
    checking      <= 1'b0;
    ring_checking <= 1'b0;
    @(posedge clk);

    total = ring_unknown + fd_unknown + dr_unknown + gr_unknown + rd_unknown;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("control %s samples %0d unknown %0d", names[i], samples, unknown[i]);
      total = total + unknown[i];
    end
    $display("control ring_out_valid samples %0d unknown %0d", ring_samples, ring_unknown);
    $display("data fd_data samples %0d unknown %0d", fd_samples, fd_unknown);
    $display("data dr_data samples %0d unknown %0d", dr_samples, dr_unknown);
    $display("data gr_out_data samples %0d unknown %0d", gr_samples, gr_unknown);
    $display("data ring_out_data samples %0d unknown %0d", rd_samples, rd_unknown);
    $display("reset check: %0d control outputs, %0d unknown", CORE_OUTPUTS + 1, total);
    $finish;
  end

endmodule

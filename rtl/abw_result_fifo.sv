// =============================================================================
// abw_result_fifo.sv : result chain receiver with registered ready
// =============================================================================

module abw_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_take
);

  localparam int DEPTH = 4;

  // ===========================================================================
  // Input flops
  // ===========================================================================

  logic        input_valid_q;
  logic        input_last_q;
  logic [63:0] input_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_last_q <= in_last;
    input_data_q <= in_data;
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;
  logic [2:0]             count_q;
  logic                   push;
  logic                   pop;
  logic [DEPTH-1:0][64:0] entries;

  assign push = input_valid_q;
  assign pop  = out_take & out_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_q;

    abw_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer_q == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {input_last_q, input_data_q};
    end

    assign entries[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q  <= read_pointer_q + 2'(pop);
      count_q         <= count_q + 3'(push) - 3'(pop);
    end
  end

`ifndef SYNTHESIS
  // Overrun check, from the first reset of 16 cycles on, as in the
  // accumulator file, since random pulses reach rst_n while the top's reset
  // pipeline fills.
  int unsigned reset_cycles = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= (reset_cycles < 16) ? reset_cycles + 1 : reset_cycles;
    end else if (reset_cycles < 16) begin
      reset_cycles <= 0;
    end else begin
      assert (!(push && !pop && (count_q == 3'(DEPTH))));
    end
  end
`endif

  assign out_valid = count_q != '0;
  assign out_last  = entries[read_pointer_q][64];
  assign out_data  = entries[read_pointer_q][63:0];

  // ===========================================================================
  // Ready
  // ===========================================================================

  // Up to four words can be in flight that the count does not yet hold. Ready
  // is therefore raised only when the FIFO will be empty at the end of this
  // cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_q + 3'(push) - 3'(pop)) == '0;
    end
  end

endmodule

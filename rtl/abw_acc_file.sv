// =============================================================================
// abw_acc_file.sv : accumulator file, five read and four write ports
// =============================================================================

module abw_acc_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  read_index,
  output logic [159:0] read_data,
  input  logic [3:0]   write_enable,
  input  logic [15:0]  write_index,
  input  logic [127:0] write_data
);

  localparam int ENTRIES     = 16;
  localparam int WIDTH       = 32;
  localparam int READ_PORTS  = 5;
  localparam int WRITE_PORTS = 4;

  logic [ENTRIES-1:0][WIDTH-1:0] entry;

  // ===========================================================================
  // Entries
  // ===========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [WRITE_PORTS-1:0] hit;
    logic [WIDTH-1:0]       next_value;
    logic                   gated_clk;
    logic [WIDTH-1:0]       value_q;

    // write decode
    for (genvar l = 0; l < WRITE_PORTS; l++) begin : g_port
      assign hit[l] = write_enable[l] & (write_index[4*l +: 4] == 4'(e));
    end

    // The lanes own distinct accumulators in every cycle, so the write ports
    // are merged by AND-OR with no priority between them.
    always_comb begin
      next_value = '0;
      for (int l = 0; l < WRITE_PORTS; l++) begin
        next_value = next_value | ({WIDTH{hit[l]}} & write_data[WIDTH*l +: WIDTH]);
      end
    end

    abw_clock_gate u_gate (
      .clk       (clk),
      .enable    (|hit),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= next_value;
    end

    assign entry[e] = value_q;

`ifndef SYNTHESIS
    // One writer per entry. Until the top's reset pipeline has filled, a tile
    // sees random pulses on rst_n and random commands, so the check waits for
    // a reset of 16 cycles, longer than the 8-cycle pipeline and shorter than
    // the 64-cycle minimum.
    int unsigned reset_cycles = 0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_cycles <= (reset_cycles < 16) ? reset_cycles + 1 : reset_cycles;
      end else if (reset_cycles < 16) begin
        reset_cycles <= 0;
      end else begin
        assert (|(hit & (hit - 1'b1)) !== 1'b1);
      end
    end
`endif
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  // one-hot select, then AND-OR over the entries
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    logic [ENTRIES-1:0] select;
    logic [WIDTH-1:0]   value;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_select
      assign select[e] = read_index[4*p +: 4] == 4'(e);
    end

    always_comb begin
      value = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        value = value | ({WIDTH{select[e]}} & entry[e]);
      end
    end

    assign read_data[WIDTH*p +: WIDTH] = value;
  end

endmodule

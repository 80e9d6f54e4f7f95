// =============================================================================
// abw_tile_ctl.sv : tile input registers, slot issue and post schedule
// =============================================================================

module abw_tile_ctl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tile inputs
  input  logic [63:0]  row_data,
  input  logic [127:0] col_data,
  input  logic         ctl_round,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic         ctl_hdr_valid,
  input  logic [4:0]   ctl_hdr_index,
  input  logic [63:0]  ctl_hdr_data,
  input  logic [1:0]   ctl_tile_row,
  input  logic [1:0]   ctl_tile_col,

  // registered inputs
  output logic         tile_rst_n,
  output logic [63:0]  row_operands,
  output logic [127:0] col_operands,
  output logic         header_valid,
  output logic [4:0]   header_index,
  output logic [63:0]  header_data,
  output logic [1:0]   tile_row,
  output logic [1:0]   tile_col,

  // slot tables, slot s at [5s+4:5s]
  input  logic [19:0]  next_first_slots,
  input  logic [79:0]  current_slots,

  // lane issue
  output logic [3:0]   issue_valid,
  output logic         issue_first,
  output logic [15:0]  issue_acc,

  // pair copies and post reads
  output logic         current_load,
  output logic         post_load,
  output logic         post_read_valid,
  output logic [3:0]   post_read_index
);

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // The tile registers its reset once more at the pin.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign tile_rst_n = reset_q;

  logic round_q;
  logic first_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      round_q      <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      round_q      <= ctl_round;
      header_valid <= ctl_hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q      <= ctl_first;
    last_q       <= ctl_last;
    header_index <= ctl_hdr_index;
    header_data  <= ctl_hdr_data;
    tile_row     <= ctl_tile_row;
    tile_col     <= ctl_tile_col;
  end

  // ===========================================================================
  // Round phase
  // ===========================================================================

  // C0 is the cycle with round_q set, and phases 1 to 3 follow it.
  logic       active_q;
  logic [1:0] phase_q;
  logic       round_first_q;
  logic       issuing;
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      active_q <= 1'b0;
      phase_q  <= '0;
    end else if (round_q) begin
      active_q <= 1'b1;
      phase_q  <= 2'd1;
    end else if (active_q) begin
      active_q <= phase_q != 2'd3;
      phase_q  <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (round_q) begin
      round_first_q <= first_q;
    end
  end

  assign issuing     = round_q || active_q;
  assign phase       = round_q ? 2'd0 : phase_q;
  assign issue_first = round_q ? first_q : round_first_q;

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  // The enable is made from flops rather than the ctl_round pin, to keep each
  // input a single wire to a flop. Round operands stay at the pins for four
  // cycles and rounds start at least four cycles apart. Holding from C0 to
  // C0+2 and loading in all other cycles keeps each round in the registers
  // from C0 to C0+3.
  logic operand_load;
  logic operand_clk;

  assign operand_load = !(round_q || (active_q && (phase_q != 2'd3)));

  abw_clock_gate u_gate_operands (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    row_operands <= row_data;
    col_operands <= col_data;
  end

  // ===========================================================================
  // Slot issue
  // ===========================================================================

  // The current copy loads at the end of C0 of round 0. The four slots of that
  // cycle come from the next copy's table instead.
  logic first_issue;

  assign first_issue  = round_q && first_q;
  assign current_load = first_issue;

  for (genvar l = 0; l < 4; l++) begin : g_issue
    logic [4:0] entry;

    assign entry               = first_issue ? next_first_slots[5*l +: 5] : current_slots[5*(4*phase + l) +: 5];
    assign issue_valid[l]      = issuing && entry[4];
    assign issue_acc[4*l +: 4] = entry[3:0];
  end

  // ===========================================================================
  // Post read schedule
  // ===========================================================================

  // With R the first read cycle of the last round (C0 + 2), accumulator a is
  // read in cycle R + 7 + a, which is C0 + 9 + a.
  logic [3:0] wait_q;
  logic       read_active_q;
  logic [3:0] read_index_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      wait_q        <= '0;
      read_active_q <= 1'b0;
      read_index_q  <= '0;
    end else begin
      if (round_q && last_q) begin
        wait_q <= 4'd1;
      end else if (wait_q == 4'd8) begin
        wait_q <= '0;
      end else if (wait_q != '0) begin
        wait_q <= wait_q + 4'd1;
      end

      if (wait_q == 4'd8) begin
        read_active_q <= 1'b1;
      end else if (read_index_q == 4'd15) begin
        read_active_q <= 1'b0;
      end

      if (read_active_q) begin
        read_index_q <= read_index_q + 4'd1;
      end
    end
  end

  assign post_read_valid = read_active_q;
  assign post_read_index = read_index_q;
  assign post_load       = read_active_q && (read_index_q == '0);

endmodule

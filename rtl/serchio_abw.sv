// =============================================================================
// serchio_abw.sv : attention-backward score engine top level
// =============================================================================

module serchio_abw (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // operand beats
  input  logic [255:0] op_data,
  input  logic         op_valid,
  output logic         op_ready,

  // fetch descriptors
  output logic [63:0]  fd_data,
  output logic         fd_valid,
  input  logic         fd_ready,

  // drain beats
  output logic [127:0] dr_data,
  output logic         dr_valid,
  input  logic         dr_ready,

  // passing gradient-reduction bus
  input  logic [255:0] gr_in_data,
  input  logic [15:0]  gr_in_side,
  input  logic         gr_in_valid,
  output logic [255:0] gr_out_data,
  output logic [15:0]  gr_out_side,
  output logic         gr_out_valid,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ===========================================================================
  // Control, scheduler and configuration ring
  // ===========================================================================

  logic         core_rst_n;
  logic         pair_valid;
  logic         pair_ready;
  logic [15:0]  pair_q_block;
  logic [15:0]  pair_k_block;
  logic [63:0]  pair_q_seq;
  logic [7:0]   pair_q_valid;
  logic [127:0] pair_k_seq;
  logic [15:0]  pair_k_valid;
  logic         pair_drained;

  abw_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .fd_data        (fd_data),
    .fd_valid       (fd_valid),
    .fd_ready       (fd_ready),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_q_block   (pair_q_block),
    .pair_k_block   (pair_k_block),
    .pair_q_seq     (pair_q_seq),
    .pair_q_valid   (pair_q_valid),
    .pair_k_seq     (pair_k_seq),
    .pair_k_valid   (pair_k_valid),
    .pair_drained   (pair_drained)
  );

  // ===========================================================================
  // Operand broadcast
  // ===========================================================================

  logic [255:0] row_data;
  logic [511:0] col_data;
  logic         ctl_round;
  logic         ctl_first;
  logic         ctl_last;
  logic         ctl_hdr_valid;
  logic [4:0]   ctl_hdr_index;
  logic [63:0]  ctl_hdr_data;

  abw_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .op_data       (op_data),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_q_block  (pair_q_block),
    .pair_k_block  (pair_k_block),
    .pair_q_seq    (pair_q_seq),
    .pair_q_valid  (pair_q_valid),
    .pair_k_seq    (pair_k_seq),
    .pair_k_valid  (pair_k_valid),
    .pair_drained  (pair_drained),
    .row_data      (row_data),
    .col_data      (col_data),
    .ctl_round     (ctl_round),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last),
    .ctl_hdr_valid (ctl_hdr_valid),
    .ctl_hdr_index (ctl_hdr_index),
    .ctl_hdr_data  (ctl_hdr_data)
  );

  // ===========================================================================
  // Tile array
  // ===========================================================================

  // Index tr of the chain arrays is the input of tile row tr. Row 4 is the
  // output of the south tile row, so the chain head at row 0 is tied off.
  logic [4:0][3:0]        chain_valid;
  logic [4:0][3:0]        chain_last;
  logic [4:0][3:0][63:0]  chain_data;
  logic [4:0][3:0]        chain_ready;
  logic [4:0][3:0][1:0]   chain_scan;

  assign chain_valid[0] = '0;
  assign chain_last[0]  = '0;
  assign chain_data[0]  = '0;
  assign chain_scan[0]  = scan_in[7:0];

  for (genvar tr = 0; tr < 4; tr++) begin : tile_row
    for (genvar c = 0; c < 4; c++) begin : tile_col
      abw_tile u_tile (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (chain_scan[tr][c]),
        .scan_out      (chain_scan[tr + 1][c]),
        .row_data      (row_data[64*tr +: 64]),
        .col_data      (col_data[128*c +: 128]),
        .ctl_round     (ctl_round),
        .ctl_first     (ctl_first),
        .ctl_last      (ctl_last),
        .ctl_hdr_valid (ctl_hdr_valid),
        .ctl_hdr_index (ctl_hdr_index),
        .ctl_hdr_data  (ctl_hdr_data),
        .ctl_tile_row  (2'(tr)),
        .ctl_tile_col  (2'(c)),
        .res_in_valid  (chain_valid[tr][c]),
        .res_in_last   (chain_last[tr][c]),
        .res_in_data   (chain_data[tr][c]),
        .res_in_ready  (chain_ready[tr][c]),
        .res_out_valid (chain_valid[tr + 1][c]),
        .res_out_last  (chain_last[tr + 1][c]),
        .res_out_data  (chain_data[tr + 1][c]),
        .res_out_ready (chain_ready[tr + 1][c])
      );
    end
  end

  assign scan_out = {1'b0, chain_scan[4]};

  // ===========================================================================
  // Drain
  // ===========================================================================

  abw_drain u_drain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .column_valid (chain_valid[4]),
    .column_last  (chain_last[4]),
    .column_data  (chain_data[4]),
    .column_ready (chain_ready[4]),
    .dr_data      (dr_data),
    .dr_valid     (dr_valid),
    .dr_ready     (dr_ready),
    .pair_drained (pair_drained)
  );

  // ===========================================================================
  // Passing bus
  // ===========================================================================

  abw_pass_bus u_pass_bus (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (gr_in_data),
    .in_side   (gr_in_side),
    .in_valid  (gr_in_valid),
    .out_data  (gr_out_data),
    .out_side  (gr_out_side),
    .out_valid (gr_out_valid)
  );

endmodule

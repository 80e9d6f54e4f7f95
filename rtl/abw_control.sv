// =============================================================================
// abw_control.sv : resets, configuration ring, registers and scheduler
// =============================================================================

module abw_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  output logic         core_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic [63:0]  fd_data,
  output logic         fd_valid,
  input  logic         fd_ready,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [15:0]  pair_q_block,
  output logic [15:0]  pair_k_block,
  output logic [63:0]  pair_q_seq,
  output logic [7:0]   pair_q_valid,
  output logic [127:0] pair_k_seq,
  output logic [15:0]  pair_k_valid,
  input  logic         pair_drained
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_early_n;
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  abw_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .core_reset_early_n (core_reset_early_n),
    .core_reset_n       (core_reset_n),
    .ring_reset_n       (ring_reset_n),
    .core_reset_ring_n  (core_reset_ring_n),
    .ring_reset_core_n  (ring_reset_core_n)
  );

  assign core_rst_n = core_reset_n;

  // ===========================================================================
  // Ring node
  // ===========================================================================

  logic        request;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        request_read;
  logic        acknowledge;
  logic        completion_toggle;
  logic [31:0] response_data;

  abw_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .scan_en           (scan_en),
    .core_reset_n      (core_reset_ring_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .request           (request),
    .address           (request_address),
    .write_data        (request_data),
    .read              (request_read),
    .acknowledge       (acknowledge),
    .completion_toggle (completion_toggle),
    .read_data         (response_data)
  );

  // ===========================================================================
  // Register block
  // ===========================================================================

  logic        start;
  logic [8:0]  seq_count;
  logic        busy;
  logic [15:0] pair_count;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  abw_config_regs u_config_regs (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .ring_reset_n      (ring_reset_core_n),
    .scan_en           (scan_en),
    .ring_request      (request),
    .ring_address      (request_address),
    .ring_write_data   (request_data),
    .ring_read         (request_read),
    .acknowledge       (acknowledge),
    .completion_toggle (completion_toggle),
    .read_data         (response_data),
    .start             (start),
    .seq_count         (seq_count),
    .busy              (busy),
    .pair_count        (pair_count),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data)
  );

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  abw_scheduler u_scheduler (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .scan_en            (scan_en),
    .start              (start),
    .seq_count          (seq_count),
    .busy               (busy),
    .pair_count         (pair_count),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .fd_data            (fd_data),
    .fd_valid           (fd_valid),
    .fd_ready           (fd_ready),
    .pair_valid         (pair_valid),
    .pair_ready         (pair_ready),
    .pair_q_block       (pair_q_block),
    .pair_k_block       (pair_k_block),
    .pair_q_seq         (pair_q_seq),
    .pair_q_valid       (pair_q_valid),
    .pair_k_seq         (pair_k_seq),
    .pair_k_valid       (pair_k_valid),
    .pair_drained       (pair_drained)
  );

endmodule

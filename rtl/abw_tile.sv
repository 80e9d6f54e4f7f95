// =============================================================================
// abw_tile.sv : score tile with four lanes, accumulators and post unit
// =============================================================================

module abw_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  // operands
  input  logic [63:0]  row_data,
  input  logic [127:0] col_data,

  // round and header control
  input  logic         ctl_round,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic         ctl_hdr_valid,
  input  logic [4:0]   ctl_hdr_index,
  input  logic [63:0]  ctl_hdr_data,
  input  logic [1:0]   ctl_tile_row,
  input  logic [1:0]   ctl_tile_col,

  // result chain from the north
  input  logic         res_in_valid,
  input  logic         res_in_last,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,

  // result chain to the south
  output logic         res_out_valid,
  output logic         res_out_last,
  output logic [63:0]  res_out_data,
  input  logic         res_out_ready
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 2'b00;

  // ===========================================================================
  // Control and input registers
  // ===========================================================================

  logic         tile_rst_n;
  logic [63:0]  row_operands;
  logic [127:0] col_operands;
  logic         header_valid;
  logic [4:0]   header_index;
  logic [63:0]  header_data;
  logic [1:0]   tile_row;
  logic [1:0]   tile_col;
  logic [19:0]  next_first_slots;
  logic [79:0]  current_slots;
  logic [3:0]   issue_valid;
  logic         issue_first;
  logic [15:0]  issue_acc;
  logic         current_load;
  logic         post_load;
  logic         post_read_valid;
  logic [3:0]   post_read_index;

  abw_tile_ctl u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_data         (row_data),
    .col_data         (col_data),
    .ctl_round        (ctl_round),
    .ctl_first        (ctl_first),
    .ctl_last         (ctl_last),
    .ctl_hdr_valid    (ctl_hdr_valid),
    .ctl_hdr_index    (ctl_hdr_index),
    .ctl_hdr_data     (ctl_hdr_data),
    .ctl_tile_row     (ctl_tile_row),
    .ctl_tile_col     (ctl_tile_col),
    .tile_rst_n       (tile_rst_n),
    .row_operands     (row_operands),
    .col_operands     (col_operands),
    .header_valid     (header_valid),
    .header_index     (header_index),
    .header_data      (header_data),
    .tile_row         (tile_row),
    .tile_col         (tile_col),
    .next_first_slots (next_first_slots),
    .current_slots    (current_slots),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_acc        (issue_acc),
    .current_load     (current_load),
    .post_load        (post_load),
    .post_read_valid  (post_read_valid),
    .post_read_index  (post_read_index)
  );

  // ===========================================================================
  // Mask and slot table
  // ===========================================================================

  logic [7:0]  post_mask;
  logic [63:0] post_lse;
  logic [63:0] post_d;

  abw_mask_slots u_mask_slots (
    .clk              (clk),
    .scan_en          (scan_en),
    .tile_row         (tile_row),
    .tile_col         (tile_col),
    .header_valid     (header_valid),
    .header_index     (header_index),
    .header_data      (header_data),
    .current_load     (current_load),
    .post_load        (post_load),
    .next_first_slots (next_first_slots),
    .current_slots    (current_slots),
    .post_mask        (post_mask),
    .post_lse         (post_lse),
    .post_d           (post_d)
  );

  // ===========================================================================
  // Lanes and accumulator file
  // ===========================================================================

  // read port p at [4p+3:4p], ports 0 to 3 for the lanes and 4 for the post unit
  logic [19:0]  read_index;
  logic [159:0] read_data;
  logic [3:0]   write_enable;
  logic [15:0]  write_index;
  logic [127:0] write_data;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    abw_lane u_lane (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid[l]),
      .issue_first  (issue_first),
      .issue_acc    (issue_acc[4*l +: 4]),
      .row_operands (row_operands),
      .col_operands (col_operands),
      .read_index   (read_index[4*l +: 4]),
      .read_data    (read_data[32*l +: 32]),
      .write_enable (write_enable[l]),
      .write_index  (write_index[4*l +: 4]),
      .write_data   (write_data[32*l +: 32])
    );
  end

  assign read_index[19:16] = post_read_index;

  abw_acc_file u_acc_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_index   (read_index),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data)
  );

  // ===========================================================================
  // Post unit
  // ===========================================================================

  logic [127:0] probability_words;
  logic         probability_valid;
  logic [2:0]   probability_element;
  logic [15:0]  probability_value;
  logic         gradient_valid;
  logic [2:0]   gradient_element;
  logic [15:0]  gradient_value;

  abw_post u_post (
    .clk                 (clk),
    .rst_n               (tile_rst_n),
    .scan_en             (scan_en),
    .read_valid          (post_read_valid),
    .read_index          (post_read_index),
    .read_data           (read_data[159:128]),
    .mask                (post_mask),
    .lse                 (post_lse),
    .d                   (post_d),
    .probability_words   (probability_words),
    .probability_valid   (probability_valid),
    .probability_element (probability_element),
    .probability_value   (probability_value),
    .gradient_valid      (gradient_valid),
    .gradient_element    (gradient_element),
    .gradient_value      (gradient_value)
  );

  // ===========================================================================
  // Result buffer and chain
  // ===========================================================================

  abw_result_chain u_result_chain (
    .clk                 (clk),
    .rst_n               (tile_rst_n),
    .scan_en             (scan_en),
    .head                (tile_row == 2'd0),
    .probability_valid   (probability_valid),
    .probability_element (probability_element),
    .probability_value   (probability_value),
    .gradient_valid      (gradient_valid),
    .gradient_element    (gradient_element),
    .gradient_value      (gradient_value),
    .probability_words   (probability_words),
    .res_in_valid        (res_in_valid),
    .res_in_last         (res_in_last),
    .res_in_data         (res_in_data),
    .res_in_ready        (res_in_ready),
    .res_out_valid       (res_out_valid),
    .res_out_last        (res_out_last),
    .res_out_data        (res_out_data),
    .res_out_ready       (res_out_ready)
  );

endmodule

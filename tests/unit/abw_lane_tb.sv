// =============================================================================
// abw_lane_tb.sv : four lanes and the accumulator file, as in a tile
// =============================================================================

module abw_lane_tb;

  localparam int LANES         = 4;
  localparam int SLOTS         = 16;
  localparam int ROUNDS        = 64;
  localparam int MAXIMUM_PAIRS = 256;
  localparam int LATENCY       = 5;
  localparam int POST_OFFSET   = 9;
  localparam int PAIR_GAP      = 16;

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0]  info [2];
  logic [127:0] slot_table [MAXIMUM_PAIRS];
  logic [199:0] operand_table [MAXIMUM_PAIRS * ROUNDS];
  logic [31:0]  write_table [MAXIMUM_PAIRS * ROUNDS * SLOTS];

  // ===========================================================================
  // Lanes and file
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic [3:0]   issue_valid;
  logic [3:0]   issue_first;
  logic [15:0]  issue_acc;
  logic [63:0]  row_operands;
  logic [127:0] col_operands;
  logic [19:0]  read_index;
  logic [159:0] read_data;
  logic [3:0]   write_enable;
  logic [15:0]  write_index;
  logic [127:0] write_data;
  logic [3:0]   post_index;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    abw_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .issue_valid  (issue_valid[l]),
      .issue_first  (issue_first[l]),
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

  assign read_index[19:16] = post_index;

  abw_acc_file u_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .read_index   (read_index),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data)
  );

  // ===========================================================================
  // Clock and cycle count
  // ===========================================================================

  int cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Expected writes and entries
  // ===========================================================================

  logic        expect_valid [LANES][8];
  logic [3:0]  expect_index [LANES][8];
  logic [31:0] expect_data [LANES][8];
  logic [31:0] entry_value [SLOTS];
  logic        entry_known [SLOTS];
  int          post_start;
  int          writes_checked;
  int          entries_checked;
  int          errors;

  // Post reads are checked before the writes of the same cycle update the
  // expected entries, because a write lands only at the end of its cycle.
  always @(negedge clk) begin
    if (rst_n) begin
      if (cycle >= post_start && cycle < post_start + SLOTS && entry_known[post_index]) begin
        entries_checked++;
        if (read_data[159:128] !== entry_value[post_index]) begin
          errors++;
          $display("cycle %0d: entry %0d read %08x, expected %08x", cycle, post_index, read_data[159:128], entry_value[post_index]);
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (write_enable[l] !== expect_valid[l][cycle % 8]) begin
          errors++;
          $display("cycle %0d: lane %0d write enable %b, expected %b", cycle, l, write_enable[l], expect_valid[l][cycle % 8]);
        end else if (write_enable[l]) begin
          writes_checked++;
          if (write_index[4*l +: 4] !== expect_index[l][cycle % 8] || write_data[32*l +: 32] !== expect_data[l][cycle % 8]) begin
            errors++;
            if (errors < 20) begin
              $display("cycle %0d: lane %0d wrote %08x to %0d, expected %08x to %0d", cycle, l, write_data[32*l +: 32], write_index[4*l +: 4], expect_data[l][cycle % 8], expect_index[l][cycle % 8]);
            end
          end
          entry_value[expect_index[l][cycle % 8]] = expect_data[l][cycle % 8];
          entry_known[expect_index[l][cycle % 8]] = 1'b1;
        end
        expect_valid[l][cycle % 8] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  string directory;
  int    pairs;

  task automatic idle_cycle();
    issue_valid = 4'b0000;
    post_index  = 4'(cycle - post_start);
    @(posedge clk);
    #1;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/unit_lane";
    end
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/lane_slots.hex"}, slot_table);
    $readmemh({directory, "/lane_operands.hex"}, operand_table);
    $readmemh({directory, "/lane_writes.hex"}, write_table);
    pairs = int'(info[1]);

    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 8; i++) begin
        expect_valid[l][i] = 1'b0;
      end
    end
    for (int a = 0; a < SLOTS; a++) begin
      entry_known[a] = 1'b0;
    end
    errors          = 0;
    writes_checked  = 0;
    entries_checked = 0;
    post_start      = -SLOTS;
    cycle           = 0;
    rst_n           = 1'b0;
    issue_valid     = 4'b0000;
    issue_first     = 4'b0000;
    issue_acc       = 16'h0000;
    row_operands    = '0;
    col_operands    = '0;
    post_index      = 4'h0;
    repeat (8) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;

    if (pairs == 0 || pairs > MAXIMUM_PAIRS) begin
      $display("BENCH FAIL: %0d lane pairs in %s", pairs, directory);
      $finish;
    end

    for (int n = 0; n < pairs; n++) begin
      for (int d = 0; d < ROUNDS; d++) begin
        logic [199:0] line;
        line         = operand_table[ROUNDS*n + d];
        row_operands = line[63:0];
        col_operands = line[191:64];

        // slot s runs in cycle s div 4 of the round on lane s mod 4
        for (int c = 0; c < 4; c++) begin
          for (int l = 0; l < LANES; l++) begin
            int slot;
            slot = 4*c + l;
            issue_valid[l]      = slot_table[n][8*slot + 4];
            issue_first[l]      = (d == 0);
            issue_acc[4*l +: 4] = slot_table[n][8*slot +: 4];
            if (issue_valid[l]) begin
              expect_valid[l][(cycle + LATENCY) % 8] = 1'b1;
              expect_index[l][(cycle + LATENCY) % 8] = issue_acc[4*l +: 4];
              expect_data[l][(cycle + LATENCY) % 8]  = write_table[SLOTS*(ROUNDS*n + d) + slot];
            end
          end
          if (d == ROUNDS - 1 && c == 0) begin
            post_start = cycle + POST_OFFSET;
          end
          post_index = 4'(cycle - post_start);
          @(posedge clk);
          #1;
        end

        // idle cycles between rounds
        repeat (int'(line[199:192])) begin
          idle_cycle();
        end

        // The next pair starts 20 cycles after the last round, so its first
        // write follows the last post read by one cycle.
        if (d == ROUNDS - 1) begin
          repeat (PAIR_GAP) begin
            idle_cycle();
          end
        end
      end
    end

    repeat (12) begin
      idle_cycle();
    end

    $display("%0d pairs, %0d lane writes checked, %0d entries read back, %0d mismatches", pairs, writes_checked, entries_checked, errors);
    if (errors == 0 && writes_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

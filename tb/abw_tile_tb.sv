// =============================================================================
// abw_tile_tb.sv : self-checking testbench of one score tile
// =============================================================================

module abw_tile_tb;

  // ===========================================================================
  // Sizes and schedule limits
  // ===========================================================================

  localparam int MAX_TOKENS   = 2048;
  localparam int MAX_PAIRS    = 512;
  localparam int MAX_RUN      = 64;
  localparam int HEADER_WORDS = 20;
  localparam int DRAIN_BEATS  = 32;
  localparam int ROUNDS       = 64;
  localparam int ROUND_CYCLES = 4;
  localparam int POST_GAP     = 20;
  localparam int HEADER_LEAD  = 4;
  localparam int RESET_CYCLES = 64;
  localparam int RESET_SETTLE = 4;
  localparam int START_DELAY  = 8;
  localparam int MAX_ERRORS   = 12;

  // ===========================================================================
  // Clock
  // ===========================================================================

  logic clk = 1'b0;

  initial begin
    real clk_period_ns;
    int  period_ps;
    int  high_ps;

    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.941;
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Tile under test
  // ===========================================================================

  logic         rst_n         = 1'b0;
  logic         scan_en       = 1'b0;
  logic [1:0]   scan_in       = '0;
  logic [1:0]   scan_out;
  logic [63:0]  row_data      = '0;
  logic [127:0] col_data      = '0;
  logic         ctl_round     = 1'b0;
  logic         ctl_first     = 1'b0;
  logic         ctl_last      = 1'b0;
  logic         ctl_hdr_valid = 1'b0;
  logic [4:0]   ctl_hdr_index = '0;
  logic [63:0]  ctl_hdr_data  = '0;
  logic [1:0]   ctl_tile_row  = '0;
  logic [1:0]   ctl_tile_col  = '0;
  logic         res_in_valid  = 1'b0;
  logic         res_in_last   = 1'b0;
  logic [63:0]  res_in_data   = '0;
  logic         res_in_ready;
  logic         res_out_valid;
  logic         res_out_last;
  logic [63:0]  res_out_data;
  logic         res_out_ready = 1'b0;

  abw_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .row_data      (row_data),
    .col_data      (col_data),
    .ctl_round     (ctl_round),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last),
    .ctl_hdr_valid (ctl_hdr_valid),
    .ctl_hdr_index (ctl_hdr_index),
    .ctl_hdr_data  (ctl_hdr_data),
    .ctl_tile_row  (ctl_tile_row),
    .ctl_tile_col  (ctl_tile_col),
    .res_in_valid  (res_in_valid),
    .res_in_last   (res_in_last),
    .res_in_data   (res_in_data),
    .res_in_ready  (res_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_last  (res_out_last),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready)
  );

  // ===========================================================================
  // Random source and reporting
  // ===========================================================================

  string       test_name;
  int unsigned seed;
  logic [31:0] random_state = 32'h2545_f491;
  int          error_count  = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, tile %0d,%0d)", test_name, message, cycle, ctl_tile_row, ctl_tile_col);
    if (error_count >= MAX_ERRORS) finish_run();
  endtask

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0]   case_info   [0:3];
  logic [1023:0] token_q     [0:MAX_TOKENS-1];
  logic [1023:0] token_do    [0:MAX_TOKENS-1];
  logic [1023:0] token_k     [0:MAX_TOKENS-1];
  logic [1023:0] token_v     [0:MAX_TOKENS-1];
  logic [63:0]   case_fetch  [0:MAX_PAIRS-1];
  logic [63:0]   case_header [0:MAX_PAIRS*HEADER_WORDS-1];
  logic [127:0]  case_drain  [0:MAX_PAIRS*DRAIN_BEATS-1];
  int            pair_total;
  int            padded_tokens;

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    case_info[2] = '0;
    $readmemh({folder, "info.hex"}, case_info);
    pair_total    = int'(case_info[1]);
    padded_tokens = int'(case_info[2]);
    if (padded_tokens == 0 || padded_tokens > MAX_TOKENS || pair_total > MAX_PAIRS) begin
      fail($sformatf("case %s missing or too large", name));
      finish_run();
    end
    $readmemh({folder, "q.hex"}, token_q);
    $readmemh({folder, "do.hex"}, token_do);
    $readmemh({folder, "k.hex"}, token_k);
    $readmemh({folder, "v.hex"}, token_v);
    $readmemh({folder, "fd.hex"}, case_fetch);
    $readmemh({folder, "hdr.hex"}, case_header);
    $readmemh({folder, "dr.hex"}, case_drain);
    $display("case %s: %0d pairs", name, pair_total);
  endtask

  localparam int OPERAND_Q  = 0;
  localparam int OPERAND_DO = 1;
  localparam int OPERAND_K  = 2;
  localparam int OPERAND_V  = 3;

  function automatic logic [15:0] element(input int token, input int kind, input int index);
    logic [1023:0] row;

    if (token >= padded_tokens) return 16'h0000;
    case (kind)
      OPERAND_Q:  row = token_q[token];
      OPERAND_DO: row = token_do[token];
      OPERAND_K:  row = token_k[token];
      default:    row = token_v[token];
    endcase
    return row[16*index +: 16];
  endfunction

  // ===========================================================================
  // Masks that no walk produces
  // ===========================================================================

  // Tokens 0 and 1 are the local rows and tokens 2 to 5 the local keys.
  function automatic int entry_word(input int pair, input int row, input int column, input int token);
    return pair * HEADER_WORDS + ((token < 2) ? 8 + row : 12 + 2 * column + (token - 2) / 2);
  endfunction

  function automatic logic [7:0] tile_mask(input int pair, input int row, input int column);
    logic [31:0] query;
    logic [31:0] key;
    logic [7:0]  mask;

    for (int e = 0; e < 8; e++) begin
      query   = case_header[entry_word(pair, row, column, e / 4)][32*(e / 4) +: 32];
      key     = case_header[entry_word(pair, row, column, 2 + e % 4)][32*(e % 2) +: 32];
      mask[e] = query[24] && key[24] && query[23:16] == key[23:16] && key[15:0] <= query[15:0];
    end
    return mask;
  endfunction

  // Copies of a pair in which the tile has all eight elements unmasked, with
  // some of its tokens marked invalid. The masks {0,1,2,4,5,6}, {4,5,6} and
  // {0,3,4,7} put slots on lanes that no walk gives them: entry 13 on lanes 0
  // and 2, entries 12 and 14 on lanes 1 and 3, and entry 4 on lane 2. Each copy
  // keeps the pair's operands, so its results are the pair's own with the new
  // masked elements at +0.
  localparam int INVALID_COPIES = 3;

  task automatic append_invalid_copies(input int row, input int column, output int first);
    logic [5:0] invalid [0:INVALID_COPIES-1] = '{6'b100000, 6'b100001, 6'b011000};
    logic [7:0] mask;
    int         base;
    int         copy;
    int         beat;

    base = -1;
    for (int pair = 0; pair < pair_total && base < 0; pair++) begin
      if (tile_mask(pair, row, column) == 8'hff) base = pair;
    end
    if (base < 0 || pair_total + INVALID_COPIES > MAX_PAIRS) begin
      fail($sformatf("no pair of the case has tile %0d,%0d fully unmasked", row, column));
      finish_run();
    end

    first = pair_total;
    for (int n = 0; n < INVALID_COPIES; n++) begin
      copy             = pair_total++;
      case_fetch[copy] = case_fetch[base];
      for (int w = 0; w < HEADER_WORDS; w++) begin
        case_header[copy * HEADER_WORDS + w] = case_header[base * HEADER_WORDS + w];
      end
      for (int b = 0; b < DRAIN_BEATS; b++) begin
        case_drain[copy * DRAIN_BEATS + b] = case_drain[base * DRAIN_BEATS + b];
      end

      for (int token = 0; token < 6; token++) begin
        if (invalid[n][token]) case_header[entry_word(copy, row, column, token)][32*(token % 2) + 24] = 1'b0;
      end

      // P and dS of the new masked elements
      mask = tile_mask(copy, row, column);
      for (int e = 0; e < 8; e++) begin
        for (int word = e / 4; word < 4 && !mask[e]; word += 2) begin
          beat = copy * DRAIN_BEATS + 8 * row + 2 * word + column / 2;
          case_drain[beat][64*(column % 2) + 16*(e % 4) +: 16] = 16'h0000;
        end
      end
      $display("pair %0d copied with tile %0d,%0d mask %b", base, row, column, mask);
    end
  endtask

  // ===========================================================================
  // Tile position and operands
  // ===========================================================================

  int tile_row = 0;
  int tile_col = 0;

  function automatic logic [63:0] row_operands(input int pair, input int index);
    int query;

    query = 8 * int'(case_fetch[pair][15:0]) + 2 * tile_row;
    return {element(query + 1, OPERAND_DO, index), element(query, OPERAND_DO, index),
            element(query + 1, OPERAND_Q, index), element(query, OPERAND_Q, index)};
  endfunction

  function automatic logic [127:0] col_operands(input int pair, input int index);
    logic [127:0] value;
    int           key;

    key = 16 * int'(case_fetch[pair][31:16]) + 4 * tile_col;
    for (int m = 0; m < 4; m++) begin
      value[16*m +: 16]      = element(key + m, OPERAND_K, index);
      value[64 + 16*m +: 16] = element(key + m, OPERAND_V, index);
    end
    return value;
  endfunction

  // Result word of a tile in the column: 0 and 1 are P of the local rows, 2 and 3 dS.
  function automatic logic [63:0] result_word(input int pair, input int row, input int column, input int word);
    logic [127:0] beat;

    beat = case_drain[pair * DRAIN_BEATS + 8 * row + 2 * word + column / 2];
    return beat[64 * (column % 2) +: 64];
  endfunction

  // ===========================================================================
  // Sequence of pairs and settings
  // ===========================================================================

  int     run_pairs      [0:MAX_RUN-1];
  int     run_length     = 0;
  bit     run_go         = 1'b0;
  longint first_pulse    [0:MAX_RUN-1];
  longint last_pulse_at  [0:MAX_RUN-1];
  longint header_start   [0:MAX_RUN-1];
  longint header_done    [0:MAX_RUN-1];
  bit     pair_drained   [0:MAX_RUN-1];

  localparam int HEADER_EARLIEST  = 0;
  localparam int HEADER_SHUFFLED  = 1;
  localparam int HEADER_LATEST    = 2;
  localparam int HEADER_ALTERNATE = 3;

  int     round_gap_pct   = 0;
  bit     round_gap_any   = 1'b0;
  int     header_mode     = HEADER_EARLIEST;
  int     north_delay     = 24;
  int     north_spread    = 0;
  int     north_gap_pct   = 0;
  int     south_ready_pct = 100;
  int     south_stall_gap = 0;
  int     south_stall_len = 0;
  bit     full_rate       = 1'b0;

  function automatic int header_style(input int position);
    if (header_mode == HEADER_ALTERNATE) return (position % 2 == 0) ? HEADER_EARLIEST : HEADER_LATEST;
    return header_mode;
  endfunction

  // ===========================================================================
  // Broadcast driver: header words and rounds
  // ===========================================================================

  int     issue_index   = 0;
  int     issue_round   = 0;
  longint last_pulse    = -100;
  bit     last_was_last = 1'b0;
  longint gap_until     = 0;
  int     hold_cycles   = 0;
  int     header_index  = 0;
  int     header_sent   = 0;
  int     header_order  [0:HEADER_WORDS-1];

  task automatic shuffle_header();
    int other;
    int value;

    for (int i = 0; i < HEADER_WORDS; i++) header_order[i] = i;
    if (header_style(header_index) == HEADER_SHUFFLED) begin
      for (int i = HEADER_WORDS - 1; i > 0; i--) begin
        other               = random_below(i + 1);
        value               = header_order[i];
        header_order[i]     = header_order[other];
        header_order[other] = value;
      end
    end
  endtask

  always @(posedge clk) begin
    bit issue;
    bit header_ready;
    bit drain_ready;
    int pair;
    int word;

    if (!rst_n || !run_go) begin
      issue_index    = 0;
      issue_round    = 0;
      last_pulse     = -100;
      last_was_last  = 1'b0;
      gap_until      = 0;
      hold_cycles    = 0;
      header_index   = 0;
      header_sent    = 0;
      ctl_round     <= 1'b0;
      ctl_first     <= 1'b0;
      ctl_last      <= 1'b0;
      ctl_hdr_valid <= 1'b0;
    end else begin

      // header words of the next pair, after the previous pair's first round
      if (header_index < run_length && header_sent == 0 && header_start[header_index] < 0) begin
        if (header_index == 0) begin
          header_start[header_index] = cycle;
        end else if (first_pulse[header_index - 1] >= 0) begin
          case (header_style(header_index))
            HEADER_SHUFFLED: header_start[header_index] = first_pulse[header_index - 1] + 1 + random_below(40);
            HEADER_LATEST:   header_start[header_index] = -1;
            default:         header_start[header_index] = first_pulse[header_index - 1] + 1;
          endcase
        end
      end

      if (header_index < run_length && header_start[header_index] >= 0 && cycle >= header_start[header_index] &&
          !(header_style(header_index) == HEADER_SHUFFLED && random_below(100) < 30)) begin
        if (header_sent == 0) shuffle_header();
        pair           = run_pairs[header_index];
        word           = header_order[header_sent];
        ctl_hdr_valid <= 1'b1;
        ctl_hdr_index <= 5'(word);
        ctl_hdr_data  <= case_header[pair * HEADER_WORDS + word];
        header_sent++;
        if (header_sent == HEADER_WORDS) begin
          header_done[header_index] = cycle;
          header_index++;
          header_sent = 0;
        end
      end else begin
        ctl_hdr_valid <= 1'b0;
        ctl_hdr_index <= 5'(random_word());
        ctl_hdr_data  <= {random_word(), random_word()};
      end

      // next round
      issue = 1'b0;
      if (issue_index < run_length && cycle - last_pulse >= (last_was_last ? POST_GAP : ROUND_CYCLES) &&
          cycle >= gap_until) begin
        header_ready = issue_round != 0 ||
                       (header_done[issue_index] >= 0 && cycle >= header_done[issue_index] + HEADER_LEAD);
        drain_ready  = issue_round != ROUNDS - 1 || issue_index == 0 || pair_drained[issue_index - 1];
        if (full_rate && issue_index > 0 && !(header_ready && drain_ready)) begin
          fail($sformatf("idle round before round %0d of pair %0d (header %b, drain %b)", issue_round,
                         issue_index, header_ready, drain_ready));
        end
        if (header_ready && drain_ready) begin
          if (random_below(100) < round_gap_pct) begin
            gap_until = cycle + (round_gap_any ? 1 + random_below(7) : ROUND_CYCLES);
          end else begin
            issue = 1'b1;
          end
        end
      end

      if (issue) begin
        pair        = run_pairs[issue_index];
        ctl_round  <= 1'b1;
        ctl_first  <= issue_round == 0;
        ctl_last   <= issue_round == ROUNDS - 1;
        row_data   <= row_operands(pair, issue_round);
        col_data   <= col_operands(pair, issue_round);
        hold_cycles = ROUND_CYCLES - 1;
        last_pulse  = cycle;
        last_was_last = issue_round == ROUNDS - 1;
        if (issue_round == 0) first_pulse[issue_index] = cycle;

        // the latest header: its last word 4 cycles before the earliest next round 0
        if (issue_round == ROUNDS - 5 && issue_index + 1 < run_length &&
            header_style(issue_index + 1) == HEADER_LATEST) begin
          header_start[issue_index + 1] = cycle + 4 * ROUND_CYCLES + POST_GAP - HEADER_LEAD - (HEADER_WORDS - 1);
        end
        if (issue_round == ROUNDS - 1) begin
          last_pulse_at[issue_index] = cycle;
          issue_index++;
          issue_round = 0;
        end else begin
          issue_round++;
        end
      end else begin
        ctl_round <= 1'b0;
        ctl_first <= 1'b0;
        ctl_last  <= 1'b0;
        if (hold_cycles > 0) begin
          hold_cycles--;
        end else begin
          row_data <= {random_word(), random_word()};
          col_data <= {random_word(), random_word(), random_word(), random_word()};
        end
      end
    end
  end

  // ===========================================================================
  // North neighbour: words of the tiles above, in chain order
  // ===========================================================================

  int     north_index   = 0;
  int     north_word    = 0;
  longint north_due     = -1;
  bit     north_ready_q = 1'b0;

  always @(posedge clk) begin
    bit send;
    int pair;

    if (!rst_n || !run_go) begin
      north_index   = 0;
      north_word    = 0;
      north_due     = -1;
      res_in_valid  <= 1'b0;
      north_ready_q <= 1'b0;
    end else begin
      if (tile_row > 0 && north_index < run_length && north_due < 0 && last_pulse_at[north_index] >= 0) begin
        north_due = last_pulse_at[north_index] + north_delay + (north_spread > 0 ? random_below(north_spread + 1) : 0);
      end
      send = north_ready_q && north_due >= 0 && cycle >= north_due && random_below(100) >= north_gap_pct;
      if (send) begin
        pair          = run_pairs[north_index];
        res_in_valid <= 1'b1;
        res_in_data  <= result_word(pair, north_word / 4, tile_col, north_word % 4);
        res_in_last  <= north_word == 4 * tile_row - 1;
        north_word++;
        if (north_word == 4 * tile_row) begin
          north_index++;
          north_word = 0;
          north_due  = -1;
        end
      end else begin
        res_in_valid <= 1'b0;
        res_in_data  <= {random_word(), random_word()};
        res_in_last  <= random_word()[0];
      end
      north_ready_q <= res_in_ready;
    end
  end

  // ===========================================================================
  // South receiver and result check
  // ===========================================================================

  int     south_index = 0;
  int     south_word  = 0;
  bit     south_ready_sent [0:7];
  longint south_stall_end = 0;
  int     reset_age   = 0;

  always @(posedge clk) reset_age <= rst_n ? 0 : reset_age + 1;

  always @(posedge clk) begin
    if (!rst_n && reset_age >= RESET_SETTLE) begin
      if (res_out_valid !== 1'b0) fail("res_out_valid high during reset");
      if (res_in_ready !== 1'b0) fail("res_in_ready high during reset");
    end
  end

  always @(posedge clk) begin
    bit          ready;
    int          words;
    int          pair;
    logic [63:0] expected;
    bit          expected_last;

    if (!rst_n || !run_go) begin
      south_index = 0;
      south_word  = 0;
      for (int i = 0; i < 8; i++) south_ready_sent[i] = 1'b0;
      res_out_ready <= 1'b0;
    end else begin
      if (res_out_valid === 1'b1) begin

        // the tile sends only on its registered copy of ready
        if (!south_ready_sent[int'((cycle - 3) % 8)]) fail("res_out word sent against a low ready");

        words = 4 * (tile_row + 1);
        if (south_index >= run_length) begin
          fail($sformatf("unexpected result word %h", res_out_data));
        end else begin
          pair = run_pairs[south_index];
          if (south_word < 4 * tile_row) begin
            expected      = result_word(pair, south_word / 4, tile_col, south_word % 4);
            expected_last = 1'b0;
          end else begin
            expected      = result_word(pair, tile_row, tile_col, south_word - 4 * tile_row);
            expected_last = south_word == words - 1;
          end
          if (res_out_data !== expected || res_out_last !== expected_last) begin
            fail($sformatf("pair %0d (case pair %0d) word %0d: expected %h last %b, got %h last %b", south_index,
                           pair, south_word, expected, expected_last, res_out_data, res_out_last));
          end
          south_word++;
          if (south_word == words) begin
            pair_drained[south_index] <= 1'b1;
            south_index++;
            south_word = 0;
          end
        end
      end

      if (south_stall_gap > 0 && cycle >= south_stall_end + south_stall_gap) begin
        south_stall_end = cycle + south_stall_len + random_below(south_stall_len + 1);
      end
      ready = cycle >= south_stall_end && random_below(100) < south_ready_pct;
      res_out_ready <= ready;
      south_ready_sent[int'(cycle % 8)] = ready;
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Holds the tile in reset, sets the strap and the pairs, and starts them.
  // Sequences drive the tile at falling edges, because Verilator applies a
  // change made by a sequence at a rising edge before the flops sample it.
  task automatic start_sequence(input int row, input int column, input int first, input int count, input int stride);
    run_go = 1'b0;
    @(negedge clk);
    rst_n        = 1'b0;
    tile_row     = row;
    tile_col     = column;
    ctl_tile_row = 2'(row);
    ctl_tile_col = 2'(column);
    run_length    = count;
    for (int n = 0; n < count; n++) begin
      run_pairs[n]     = (first + n * stride) % pair_total;
      first_pulse[n]   = -1;
      last_pulse_at[n] = -1;
      header_start[n]  = -1;
      header_done[n]   = -1;
      pair_drained[n]  = 1'b0;
    end
    south_stall_end = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (START_DELAY) @(negedge clk);
    run_go = 1'b1;
  endtask

  task automatic finish_sequence();
    wait (south_index == run_length);
    repeat (40) @(posedge clk);
    $display("tile %0d,%0d: %0d pairs, %0d result words checked, cycle %0d", tile_row, tile_col, run_length,
             run_length * 4 * (tile_row + 1), cycle);
  endtask

  task automatic run_sequence(input int row, input int column, input int first, input int count, input int stride);
    start_sequence(row, column, first, count, stride);
    finish_sequence();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_tile_basic();
    int rows    [0:3] = '{3, 0, 1, 2};
    int columns [0:3] = '{1, 0, 0, 0};

    load_case("tile_small");
    for (int position = 0; position < 4; position++) begin
      run_sequence(rows[position], columns[position], 0, 4, 1);
    end
  endtask

  task automatic test_tile_backpressure();
    int rows    [0:4] = '{0, 0, 0, 2, 3};
    int columns [0:4] = '{1, 2, 3, 3, 3};

    load_case("workload");
    round_gap_pct   = 20;
    round_gap_any   = 1'b1;
    header_mode     = HEADER_SHUFFLED;
    north_delay     = 10;
    north_spread    = 60;
    north_gap_pct   = 40;
    south_ready_pct = 35;
    south_stall_gap = 500;
    south_stall_len = 100;
    run_sequence(3, int'(seed % 4), 0, pair_total, 1);
    for (int position = 0; position < 5; position++) begin
      run_sequence(rows[position], columns[position], 0, pair_total, 1);
    end
  endtask

  task automatic test_tile_positions();
    load_case("masks");
    header_mode     = HEADER_SHUFFLED;
    round_gap_pct   = 10;
    north_spread    = 30;
    south_ready_pct = 70;
    for (int position = 0; position < 16; position++) begin
      run_sequence(position / 4, position % 4, 5 * position, 8, 1);
    end
  endtask

  task automatic test_tile_masks();
    int first;

    load_case("masks");
    header_mode = HEADER_EARLIEST;
    for (int column = 0; column < 4; column++) begin
      run_sequence(int'((seed + column) % 4), column, 0, pair_total, 1);
    end

    append_invalid_copies(int'(seed % 4), int'((seed / 4) % 4), first);
    run_sequence(int'(seed % 4), int'((seed / 4) % 4), first, INVALID_COPIES, 1);
  endtask

  task automatic test_tile_fp();
    load_case("fp_special");
    header_mode     = HEADER_SHUFFLED;
    south_ready_pct = 80;
    for (int position = 0; position < 16; position++) begin
      run_sequence(position / 4, position % 4, 0, pair_total, 1);
    end
  endtask

  task automatic test_tile_wide();
    load_case("fp_wide");
    header_mode     = HEADER_SHUFFLED;
    south_ready_pct = 80;
    for (int position = 0; position < 16; position++) begin
      run_sequence(position / 4, position % 4, 0, pair_total, 1);
    end
  endtask

  task automatic test_tile_reset();
    load_case("workload");
    header_mode     = HEADER_SHUFFLED;
    south_ready_pct = 80;

    // reset in the middle of the second pair
    start_sequence(2, 1, 0, 3, 1);
    wait (issue_index == 1 && issue_round >= 30);
    @(posedge clk);
    run_sequence(2, 1, 3, 2, 1);

    // reset while the results wait for the south
    south_ready_pct = 0;
    start_sequence(2, 1, 5, 1, 1);
    wait (last_pulse_at[0] >= 0);
    repeat (60) @(posedge clk);
    south_ready_pct = 100;
    run_sequence(2, 1, 6, 2, 1);

    // reset between a header and its first round, and just after a first round
    start_sequence(1, 2, 8, 2, 1);
    wait (header_done[0] >= 0);
    run_sequence(1, 2, 10, 1, 1);
    start_sequence(1, 2, 11, 2, 1);
    wait (first_pulse[1] >= 0);
    repeat (2) @(posedge clk);
    run_sequence(1, 2, 13, 2, 1);
  endtask

  task automatic test_tile_schedule();
    load_case("masks");
    header_mode = HEADER_ALTERNATE;
    north_delay = 8;
    full_rate   = 1'b1;
    run_sequence(3, int'(seed % 4), 0, pair_total, 1);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    real limit_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "tile_basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "tile_backpressure": limit_us = 200.0;
      "tile_positions":    limit_us = 100.0;
      "tile_wide":         limit_us = 200.0;
      default:             limit_us = 60.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "tile_basic":        test_tile_basic();
      "tile_backpressure": test_tile_backpressure();
      "tile_positions":    test_tile_positions();
      "tile_masks":        test_tile_masks();
      "tile_fp":           test_tile_fp();
      "tile_wide":         test_tile_wide();
      "tile_reset":        test_tile_reset();
      "tile_schedule":     test_tile_schedule();
      default:             fail("unknown test");
    endcase
    finish_run();
  end

endmodule

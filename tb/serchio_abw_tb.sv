// =============================================================================
// serchio_abw_tb.sv : self-checking testbench of the score engine
// =============================================================================

module serchio_abw_tb;

  // ===========================================================================
  // Sizes, register map and limits
  // ===========================================================================

  localparam int          MAX_TOKENS        = 2048;
  localparam int          MAX_PAIRS         = 512;
  localparam int          PAIR_BEATS        = 194;
  localparam int          DRAIN_BEATS       = 32;
  localparam int          PAIR_CYCLES       = 272;

  localparam logic [8:0]  ADDR_CONTROL      = 9'h100;
  localparam logic [8:0]  ADDR_SEQ_COUNT    = 9'h101;
  localparam logic [8:0]  ADDR_STATUS       = 9'h102;
  localparam logic [8:0]  ADDR_PAIR_COUNT   = 9'h103;

  localparam int          BUSY              = 0;
  localparam int          DROPPED           = 1;
  localparam int          OVERRUN           = 2;
  localparam int          COLLISION         = 3;
  localparam int          LOST              = 4;
  localparam int          CORE_RESET        = 5;
  localparam logic [31:0] STATUS_CLEAR      = 32'h0000_003e;

  localparam logic [1:0]  FRAME_WRITE       = 2'd0;
  localparam logic [1:0]  FRAME_READ        = 2'd1;
  localparam logic [1:0]  FRAME_RESPONSE    = 2'd2;
  localparam logic [1:0]  FRAME_RESERVED    = 2'd3;

  localparam int          CORE_RESET_CYCLES = 64;
  localparam int          RING_RESET_CYCLES = 16;
  localparam int          NODE_SPACING      = 16;
  localparam int          FORWARD_LATENCY   = 2;
  localparam int          RESPONSE_TIMEOUT  = 400;
  localparam int          CORE_SETTLE       = 16;
  localparam int          RING_SETTLE       = 6;
  localparam int          MAX_ERRORS        = 12;

  localparam int          SWEEP_CORE_POINTS = 70;
  localparam int          SWEEP_RING_POINTS = 14;
  localparam int          SWEEP_EDGE_TRIES  = 6;
  localparam int          RESET_CORE        = 0;
  localparam int          RESET_RING        = 1;
  localparam int          RESET_BOTH        = 2;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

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

  // The ring clock starts at a seed-dependent phase against the core clock.
  initial begin
    int unsigned phase_seed;

    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(real'((phase_seed * 32'd7919) % 32'd5000) / 1000.0);
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  longint cycle      = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_n         = 1'b0;
  logic [255:0] op_data       = '0;
  logic         op_valid      = 1'b0;
  logic         op_ready;
  logic [63:0]  fd_data;
  logic         fd_valid;
  logic         fd_ready      = 1'b0;
  logic [127:0] dr_data;
  logic         dr_valid;
  logic         dr_ready      = 1'b0;
  logic [255:0] gr_in_data    = '0;
  logic [15:0]  gr_in_side    = '0;
  logic         gr_in_valid   = 1'b0;
  logic [255:0] gr_out_data;
  logic [15:0]  gr_out_side;
  logic         gr_out_valid;
  logic         ring_rst_n    = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en       = 1'b0;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  serchio_abw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_data        (op_data),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .fd_data        (fd_data),
    .fd_valid       (fd_valid),
    .fd_ready       (fd_ready),
    .dr_data        (dr_data),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .gr_in_data     (gr_in_data),
    .gr_in_side     (gr_in_side),
    .gr_in_valid    (gr_in_valid),
    .gr_out_data    (gr_out_data),
    .gr_out_side    (gr_out_side),
    .gr_out_valid   (gr_out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Random source
  // ===========================================================================

  string       test_name;
  int unsigned seed;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;

    for (int i = 0; i < 8; i++) value[32*i +: 32] = random_word();
    return value;
  endfunction

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int error_count        = 0;
  int gr_latency         = -1;
  int gr_latency_low     = -1;
  int gr_latency_high    = -1;
  int gr_beats           = 0;

  // Every run ends here, the watchdog included, so every run reports the
  // passing-bus latency that it measured.
  task automatic finish_run();
    $display("passing bus: %0d beats, latency %0d to %0d cycles", gr_beats, gr_latency_low, gr_latency_high);
    $display("FIGURE gr_latency_cycles %0d", gr_latency);
    if (gr_beats == 0 || gr_latency != 2 || gr_latency_low != 2 || gr_latency_high != 2) begin
      error_count++;
      $display("BENCH FAIL %s: passing-bus latency measured %0d (%0d to %0d over %0d beats), expected 2",
               test_name, gr_latency, gr_latency_low, gr_latency_high, gr_beats);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d)", test_name, message, cycle, ring_cycle);
    if (error_count >= MAX_ERRORS) finish_run();
  endtask

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0]   case_info  [0:3];
  logic [31:0]   case_ends  [0:255];
  logic [1023:0] token_q    [0:MAX_TOKENS-1];
  logic [1023:0] token_do   [0:MAX_TOKENS-1];
  logic [1023:0] token_k    [0:MAX_TOKENS-1];
  logic [1023:0] token_v    [0:MAX_TOKENS-1];
  logic [31:0]   token_lse  [0:MAX_TOKENS-1];
  logic [31:0]   token_d    [0:MAX_TOKENS-1];
  logic [63:0]   case_fetch [0:MAX_PAIRS-1];
  logic [127:0]  case_drain [0:MAX_PAIRS*DRAIN_BEATS-1];

  string case_name;
  int    total_tokens;
  int    pair_total;
  int    padded_tokens;
  int    sequence_total;

  task automatic load_case(input string name);
    string folder;

    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    case_info[2] = '0;
    $readmemh({folder, "info.hex"}, case_info);
    total_tokens   = int'(case_info[0]);
    pair_total     = int'(case_info[1]);
    padded_tokens  = int'(case_info[2]);
    sequence_total = int'(case_info[3]);
    if (padded_tokens == 0 || padded_tokens > MAX_TOKENS || pair_total > MAX_PAIRS || sequence_total > 256) begin
      fail($sformatf("case %s missing or too large", name));
      finish_run();
    end

    $readmemh({folder, "config.hex"}, case_ends);
    $readmemh({folder, "q.hex"}, token_q);
    $readmemh({folder, "do.hex"}, token_do);
    $readmemh({folder, "k.hex"}, token_k);
    $readmemh({folder, "v.hex"}, token_v);
    $readmemh({folder, "lse.hex"}, token_lse);
    $readmemh({folder, "d.hex"}, token_d);
    $readmemh({folder, "fd.hex"}, case_fetch);
    $readmemh({folder, "dr.hex"}, case_drain);
    $display("case %s: %0d tokens, %0d sequences, %0d pairs", name, total_tokens, sequence_total, pair_total);
  endtask

  function automatic logic [15:0] element(input logic [1023:0] row, input int index);
    return row[16*index +: 16];
  endfunction

  // Beat order of a pair: LSE, D, then q/dO, k and v for each head index.
  function automatic logic [255:0] operand_beat(input logic [63:0] descriptor, input int beat);
    logic [255:0] value;
    int           query_base;
    int           key_base;
    int           index;
    int           token;

    value      = '0;
    query_base = 8 * int'(descriptor[15:0]);
    key_base   = 16 * int'(descriptor[31:16]);
    index      = (beat - 2) / 3;

    if (beat < 2) begin
      for (int r = 0; r < 8; r++) begin
        token = query_base + r;
        if (token < padded_tokens) value[32*r +: 32] = (beat == 0) ? token_lse[token] : token_d[token];
      end
    end else if ((beat - 2) % 3 == 0) begin
      for (int r = 0; r < 8; r++) begin
        token = query_base + r;
        if (token < padded_tokens) begin
          value[16*r +: 16]       = element(token_q[token], index);
          value[128 + 16*r +: 16] = element(token_do[token], index);
        end
      end
    end else begin
      for (int j = 0; j < 16; j++) begin
        token = key_base + j;
        if (token < padded_tokens) begin
          value[16*j +: 16] = ((beat - 2) % 3 == 1) ? element(token_k[token], index) : element(token_v[token], index);
        end
      end
    end
    return value;
  endfunction

  // ===========================================================================
  // Built-in case: single-element tiles
  // ===========================================================================

  localparam int SINGLE_TOKENS = 124;

  // Small integers in head indices 0 and 1, with integer LSE and D, keep every
  // sum and product exact, so P = 2^(S - LSE) and dS = P (dP - D) need no
  // rounding and the bench can form them itself.
  function automatic int single_integer(input int token, input int field, input int limit);
    logic [31:0] hash;

    hash = 32'(token) * 32'h9e37_79b1 + 32'(field) * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);
    return int'(hash % 32'(2 * limit + 1)) - limit;
  endfunction

  // value x 2^power, for |value| below 256
  function automatic logic [15:0] bf16_integer(input int value, input int power);
    int magnitude;
    int top;

    if (value == 0) return 16'h0000;
    magnitude = (value < 0) ? -value : value;
    top       = 0;
    while ((magnitude >> (top + 1)) != 0) top++;
    return {value < 0, 8'(127 + top + power), 7'(magnitude << (7 - top))};
  endfunction

  function automatic int token_sequence(input int token);
    for (int s = 0; s < sequence_total; s++) begin
      if (int'(case_ends[s]) > token) return s;
    end
    return -1;
  endfunction

  function automatic int sequence_start(input int index);
    return (index == 0) ? 0 : int'(case_ends[index - 1]);
  endfunction

  // fields: q 0-1, k 2-3, dO 4-5, v 6-7, LSE 8, D 9
  function automatic int single_dot(input int row, input int key, input bit gradient);
    int base;
    int limit;
    int sum;

    base  = gradient ? 4 : 0;
    limit = gradient ? 7 : 2;
    sum   = 0;
    for (int d = 0; d < 2; d++) begin
      sum += single_integer(row, base + d, limit) * single_integer(key, base + 2 + d, limit);
    end
    return sum;
  endfunction

  function automatic logic [15:0] single_result(input int row, input int key, input bit gradient);
    int row_sequence;
    int power;

    row_sequence = token_sequence(row);
    if (row_sequence < 0 || token_sequence(key) != row_sequence || key > row) return 16'h0000;
    power = single_dot(row, key, 1'b0) - single_integer(row, 8, 4);
    if (!gradient) return bf16_integer(1, power);
    return bf16_integer(single_dot(row, key, 1'b1) - single_integer(row, 9, 20), power);
  endfunction

  // In key block 2tr a sequence starts at key 3 of tile column 0 and ends
  // after row 2tr of q block 4tr + 2. Tile (tr, 0) then has elements 3 and 7
  // unmasked in pair (4tr + 1, 2tr) and element 3 alone in the next pair,
  // whose lane 1 accumulates the dP entry that lane 2 wrote last, with lanes
  // 2 and 3 idle.
  task automatic load_single_element_case();
    int           first_block;
    int           last_block;
    int           row;
    logic [127:0] beat;

    case_name      = "single-element tiles";
    sequence_total = 0;
    for (int tr = 0; tr < 4; tr++) begin
      case_ends[sequence_total++] = 32'(32 * tr + 3);
      case_ends[sequence_total++] = 32'(34 * tr + 17);
    end
    case_ends[sequence_total++] = 32'(SINGLE_TOKENS);
    total_tokens  = SINGLE_TOKENS;
    padded_tokens = (SINGLE_TOKENS + 15) / 16 * 16;

    // operands, with random padding tokens that the mask must hide
    for (int t = 0; t < padded_tokens; t++) begin
      token_q[t]  = '0;
      token_k[t]  = '0;
      token_do[t] = '0;
      token_v[t]  = '0;
      if (t < total_tokens) begin
        for (int d = 0; d < 2; d++) begin
          token_q[t][16*d +: 16]  = bf16_integer(single_integer(t, d, 2), 0);
          token_k[t][16*d +: 16]  = bf16_integer(single_integer(t, 2 + d, 2), 0);
          token_do[t][16*d +: 16] = bf16_integer(single_integer(t, 4 + d, 7), 0);
          token_v[t][16*d +: 16]  = bf16_integer(single_integer(t, 6 + d, 7), 0);
        end
        token_lse[t] = {bf16_integer(single_integer(t, 8, 4), 0), 16'h0000};
        token_d[t]   = {bf16_integer(single_integer(t, 9, 20), 0), 16'h0000};
      end else begin
        for (int part = 0; part < 4; part++) begin
          token_q[t][256*part +: 256]  = random_wide();
          token_k[t][256*part +: 256]  = random_wide();
          token_do[t][256*part +: 256] = random_wide();
          token_v[t][256*part +: 256]  = random_wide();
        end
        token_lse[t] = random_word();
        token_d[t]   = random_word();
      end
    end

    // walk, descriptors and drain beats
    pair_total = 0;
    for (int i = 0; i < (total_tokens + 7) / 8; i++) begin
      first_block = sequence_start(token_sequence(8 * i)) / 16;
      last_block  = 8 * i / 16;
      for (int j = first_block; j <= last_block; j++) begin
        case_fetch[pair_total] = {16'(pair_total), 13'd0, 1'b0, j == last_block, j == first_block, 16'(j), 16'(i)};
        for (int b = 0; b < DRAIN_BEATS; b++) begin
          row = 8 * i + 2 * (b / 8) + (b / 2) % 2;
          for (int m = 0; m < 8; m++) begin
            beat[16*m +: 16] = single_result(row, 16 * j + 8 * (b % 2) + m, (b % 8) >= 4);
          end
          case_drain[DRAIN_BEATS * pair_total + b] = beat;
        end
        pair_total++;
      end
    end
    case_fetch[pair_total - 1][34] = 1'b1;
    $display("case %s: %0d tokens, %0d sequences, %0d pairs", case_name, total_tokens, sequence_total, pair_total);
  endtask

  // ===========================================================================
  // Core reset watch
  // ===========================================================================

  int core_reset_age = 0;
  int ring_reset_age = 0;
  int ring_awake     = 0;

  always @(posedge clk) core_reset_age <= rst_n ? 0 : core_reset_age + 1;

  always @(posedge ring_clk) begin
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
    ring_awake     <= ring_rst_n ? ring_awake + 1 : 0;
  end

  // No port may offer or accept a transfer once the reset has reached it.
  always @(posedge clk) begin
    if (!rst_n && core_reset_age >= CORE_SETTLE) begin
      if (fd_valid !== 1'b0) fail("fd_valid high during core reset");
      if (dr_valid !== 1'b0) fail("dr_valid high during core reset");
      if (op_ready !== 1'b0) fail("op_ready high during core reset");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_reset_age >= RING_SETTLE && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end
  end

  // ===========================================================================
  // Operand buffer model
  // ===========================================================================

  int          buffer_latency  = 8;
  int          buffer_spread   = 0;
  int          operand_gap_pct = 0;
  int          fetch_ready_pct = 100;

  logic [63:0] fetch_queue [$];
  longint      fetch_due   [$];
  logic [63:0] stream_descriptor;
  bit          stream_active   = 1'b0;
  int          stream_beat     = 0;
  int          fetch_count     = 0;
  int          operand_count   = 0;
  logic [63:0] fetch_held;
  bit          fetch_waiting   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_queue.delete();
      fetch_due.delete();
      stream_active = 1'b0;
      stream_beat   = 0;
      fetch_count   = 0;
      operand_count = 0;
      fetch_waiting = 1'b0;
      op_valid     <= 1'b0;
      op_data      <= random_wide();
      fd_ready     <= 1'b0;
    end else begin

      // descriptor held while not taken
      if (fetch_waiting && (fd_valid !== 1'b1 || fd_data !== fetch_held)) begin
        fail($sformatf("fd_ data changed or valid fell before the transfer (held %h)", fetch_held));
      end
      fetch_waiting = (fd_valid === 1'b1) && !fd_ready;
      fetch_held    = fd_data;

      // descriptor transfer
      if (fd_valid === 1'b1 && fd_ready) begin
        if (fetch_count >= pair_total) begin
          fail($sformatf("descriptor %0d beyond the %0d of the batch: %h", fetch_count, pair_total, fd_data));
        end else if (fd_data !== case_fetch[fetch_count]) begin
          fail($sformatf("descriptor %0d: expected %h, got %h", fetch_count, case_fetch[fetch_count], fd_data));
        end
        fetch_queue.push_back(fd_data);
        fetch_due.push_back(cycle + buffer_latency + (buffer_spread > 0 ? random_below(buffer_spread + 1) : 0));
        fetch_count++;
      end

      // operand transfer
      if (op_valid && op_ready === 1'b1) begin
        operand_count++;
        stream_beat++;
        if (stream_beat == PAIR_BEATS) stream_active = 1'b0;
      end

      // next descriptor
      if (!stream_active && fetch_queue.size() > 0 && cycle >= fetch_due[0]) begin
        stream_descriptor = fetch_queue.pop_front();
        void'(fetch_due.pop_front());
        stream_active = 1'b1;
        stream_beat   = 0;
      end

      // next beat
      if (op_valid && op_ready !== 1'b1) begin
        op_valid <= 1'b1;
      end else if (stream_active && random_below(100) >= operand_gap_pct) begin
        op_valid <= 1'b1;
        op_data  <= operand_beat(stream_descriptor, stream_beat);
      end else begin
        op_valid <= 1'b0;
        op_data  <= random_wide();
      end

      fd_ready <= random_below(100) < fetch_ready_pct;
    end
  end

  // ===========================================================================
  // Tensor engine model
  // ===========================================================================

  int          drain_ready_pct       = 100;
  bit          drain_hold            = 1'b0;
  int          drain_stall_beat      = -1;
  int          drain_stall_cycles    = 0;
  int          drain_ready_after_pct = 100;
  longint      drain_stall_end       = 0;
  int          drain_count           = 0;
  longint      pair_drained_cycle [0:MAX_PAIRS-1];
  logic [127:0] drain_held;
  bit          drain_waiting         = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_count   = 0;
      drain_waiting = 1'b0;
      dr_ready     <= 1'b0;
    end else begin

      // beat held while not taken
      if (drain_waiting && (dr_valid !== 1'b1 || dr_data !== drain_held)) begin
        fail($sformatf("dr_ data changed or valid fell before the transfer (held %h)", drain_held));
      end
      drain_waiting = (dr_valid === 1'b1) && !dr_ready;
      drain_held    = dr_data;

      // beat transfer
      if (dr_valid === 1'b1 && dr_ready) begin
        if (drain_count >= pair_total * DRAIN_BEATS) begin
          fail($sformatf("drain beat beyond the %0d pairs of the batch: %h", pair_total, dr_data));
        end else if (dr_data !== case_drain[drain_count]) begin
          fail($sformatf("pair %0d drain beat %0d: expected %h, got %h", drain_count / DRAIN_BEATS,
                         drain_count % DRAIN_BEATS, case_drain[drain_count], dr_data));
        end
        if (drain_count % DRAIN_BEATS == DRAIN_BEATS - 1 && drain_count < MAX_PAIRS * DRAIN_BEATS) begin
          pair_drained_cycle[drain_count / DRAIN_BEATS] = cycle;
        end
        drain_count++;
        if (drain_count == drain_stall_beat) begin
          drain_stall_end = cycle + drain_stall_cycles;
          drain_ready_pct = drain_ready_after_pct;
        end
      end

      dr_ready <= !drain_hold && cycle >= drain_stall_end && random_below(100) < drain_ready_pct;
    end
  end

  // ===========================================================================
  // Passing-bus neighbour
  // ===========================================================================

  // The bus has no reset, so it is driven and checked through every reset.
  logic [255:0] gr_sent_data  [0:15];
  logic [15:0]  gr_sent_side  [0:15];
  logic         gr_sent_valid [0:15];
  logic [255:0] gr_last_data;
  logic [15:0]  gr_last_side;
  bit           gr_last_known = 1'b0;
  int           beat_latency;

  always @(posedge clk) begin
    logic [255:0] data;
    logic [15:0]  side;
    logic         valid;
    int           slot;

    // output of the last cycle against the input two cycles before it
    if (cycle >= 4) begin
      slot = int'((cycle - 3) % 16);
      if (gr_sent_valid[slot]) begin
        gr_last_data  = gr_sent_data[slot];
        gr_last_side  = gr_sent_side[slot];
        gr_last_known = 1'b1;
      end
      if (gr_out_valid !== gr_sent_valid[slot]) begin
        fail($sformatf("gr_out_valid %b, expected %b", gr_out_valid, gr_sent_valid[slot]));
      end else if (gr_last_known && (gr_out_data !== gr_last_data || gr_out_side !== gr_last_side)) begin
        fail($sformatf("gr_out data %h side %h, expected %h side %h", gr_out_data[31:0], gr_out_side,
                       gr_last_data[31:0], gr_last_side));
      end
      // measured latency: the newest input beat that matches the first valid output
      if (gr_out_valid === 1'b1 && gr_latency < 0) begin
        for (int delay = 15; delay >= 0; delay--) begin
          slot = int'((cycle - 1 - delay) % 16);
          if (cycle - 1 - delay >= 0 && gr_sent_valid[slot] && gr_sent_data[slot] === gr_out_data &&
              gr_sent_side[slot] === gr_out_side) begin
            gr_latency = delay;
          end
        end
      end

      // latency of every valid output beat, from the cycle stamped in its data
      if (gr_out_valid === 1'b1) begin
        gr_beats++;
        beat_latency = int'(cycle - 1 - longint'(gr_out_data[63:0]));
        if (gr_latency_low < 0 || beat_latency < gr_latency_low) gr_latency_low = beat_latency;
        if (beat_latency > gr_latency_high) gr_latency_high = beat_latency;
      end
    end

    // new input beat, stamped with the cycle so that every beat is distinct
    data          = random_wide();
    data[63:0]    = 64'(cycle);
    side          = random_word()[15:0];
    valid         = random_below(100) < 70;
    slot          = int'(cycle % 16);
    gr_sent_data[slot]  = data;
    gr_sent_side[slot]  = side;
    gr_sent_valid[slot] = valid;
    gr_in_data   <= data;
    gr_in_side   <= side;
    gr_in_valid  <= valid;
  end

  // ===========================================================================
  // Ring frames
  // ===========================================================================

  function automatic logic [15:0] ring_header(input logic [1:0] kind, input int hop, input logic [8:0] address);
    return {kind, 5'(hop), address};
  endfunction

  // A node takes reads and writes with hop 0 and drops reserved frames with hop 0.
  function automatic bit frame_taken(input logic [15:0] header);
    return header[15:14] <= FRAME_READ && header[13:9] == 5'd0;
  endfunction

  function automatic bit frame_forwarded(input logic [15:0] header);
    return header[15:14] == FRAME_RESPONSE || header[13:9] != 5'd0;
  endfunction

  function automatic logic [15:0] forwarded_header(input logic [15:0] header);
    logic [15:0] value;

    value = header;
    if (header[15:14] <= FRAME_READ) value[13:9] = header[13:9] - 5'd1;
    return value;
  endfunction

  // ===========================================================================
  // Ring monitor
  // ===========================================================================

  // Ring cycle n is the one that starts at the edge where ring_cycle reads n,
  // so the wires sampled at an edge belong to cycle ring_cycle - 1.
  longint      node_frame_start   = -1000;
  int          node_frames        = 0;
  bit          in_frame           = 1'b0;
  bit          in_forward         = 1'b0;
  int          in_word            = 0;
  bit          forward_expected [0:63];
  logic [15:0] forward_word     [0:63];

  bit          read_outstanding   = 1'b0;
  logic [8:0]  read_address;
  logic [31:0] read_result;
  int          responses_received = 0;
  longint      response_start     = 0;
  logic [15:0] response_words [0:7];
  int          response_length    = 0;
  int          ring_reset_epoch   = 0;

  initial begin
    for (int i = 0; i < 64; i++) forward_expected[i] = 1'b0;
  end

  always @(posedge ring_clk) begin

    // frames lost in a ring reset
    if (!ring_rst_n) begin
      in_frame         = 1'b0;
      response_length  = 0;
      read_outstanding = 1'b0;
      for (int i = 0; i < 64; i++) forward_expected[i] = 1'b0;
    end else begin
      monitor_ring();
    end
  end

  task automatic monitor_ring();
    longint sampled;
    int     slot;

    sampled = ring_cycle - 1;

    // input side: frames taken by the node and frames passed on
    if (ring_in_valid === 1'b1) begin
      if (!in_frame) begin
        in_frame   = 1'b1;
        in_word    = 0;
        in_forward = frame_forwarded(ring_in_data) && ring_awake >= RING_SETTLE;
        if (frame_taken(ring_in_data)) begin
          node_frame_start = sampled;
          node_frames++;
        end
      end
      if (in_forward) begin
        slot = int'((sampled + FORWARD_LATENCY) % 64);
        forward_expected[slot] = 1'b1;
        forward_word[slot]     = (in_word == 0) ? forwarded_header(ring_in_data) : ring_in_data;
      end
      in_word++;
    end else begin
      in_frame = 1'b0;
    end

    // output side: forwarded words at their cycle, anything else is a response
    slot = int'(sampled % 64);
    if (forward_expected[slot]) begin
      forward_expected[slot] = 1'b0;
      if (ring_out_valid !== 1'b1 || ring_out_data !== forward_word[slot]) begin
        fail($sformatf("forwarded word %h expected on ring_out, got valid %b data %h", forward_word[slot],
                       ring_out_valid, ring_out_data));
      end
    end else if (ring_out_valid === 1'b1) begin
      if (response_length == 0) response_start = sampled;
      if (response_length < 8) response_words[response_length] = ring_out_data;
      response_length++;
    end else if (response_length > 0) begin
      if (!read_outstanding) begin
        fail($sformatf("unexpected %0d-word frame on ring_out, header %h", response_length, response_words[0]));
      end else if (response_length != 3 ||
                   response_words[0] !== ring_header(FRAME_RESPONSE, 0, read_address)) begin
        fail($sformatf("bad response to a read of %h: %0d words, header %h", read_address, response_length,
                       response_words[0]));
      end else begin
        read_result = {response_words[2], response_words[1]};
      end
      read_outstanding = 1'b0;
      responses_received++;
      response_length = 0;
    end
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================

  // Sequences drive the design at falling edges. Verilator applies a change
  // made by a sequence at a rising edge before the flops sample it.
  logic [15:0] frame_words [0:15];

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Drives frame_words[0 .. length-1] on consecutive ring cycles, then one idle
  // cycle. With now set, the caller is at a falling edge and the first word
  // goes out in the current cycle.
  task automatic ring_send(input int length, input bit keep_spacing, input bit now);
    if (!now) @(negedge ring_clk);
    while (keep_spacing && frame_taken(frame_words[0]) && ring_cycle - 1 < node_frame_start + NODE_SPACING) begin
      @(negedge ring_clk);
    end
    for (int w = 0; w < length; w++) begin
      if (w > 0) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame_words[w];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = random_word()[15:0];
  endtask

  task automatic ring_write(input logic [8:0] address, input logic [31:0] data);
    frame_words[0] = ring_header(FRAME_WRITE, 0, address);
    frame_words[1] = data[15:0];
    frame_words[2] = data[31:16];
    ring_send(3, 1'b1, 1'b0);
  endtask

  task automatic ring_read(input logic [8:0] address, output logic [31:0] data, output bit ok);
    ring_read_now(address, 1'b0, data, ok);
  endtask

  // With now set, the caller is at a falling edge and the header goes out in
  // the current cycle, with no spacing from the last frame.
  task automatic ring_read_now(input logic [8:0] address, input bit now, output logic [31:0] data,
                               output bit ok);
    int received;
    int epoch;
    int waited;

    frame_words[0]   = ring_header(FRAME_READ, 0, address);
    received         = responses_received;
    epoch            = ring_reset_epoch;
    read_address     = address;
    read_outstanding = 1'b1;
    ring_send(1, !now, now);
    waited = 0;
    while (responses_received == received && epoch == ring_reset_epoch && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    ok   = responses_received != received;
    data = read_result;
    if (!ok && epoch == ring_reset_epoch) begin
      fail($sformatf("no response to a read of %h", address));
      read_outstanding = 1'b0;
    end
  endtask

  task automatic expect_register(input logic [8:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    bit          ok;

    ring_read(address, value, ok);
    if (ok && value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bit ok;

    ring_read(ADDR_STATUS, status, ok);
  endtask

  task automatic clear_status();
    ring_write(ADDR_STATUS, STATUS_CLEAR);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Returns at the falling edge where ring_rst_n rises.
  task automatic pulse_ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_epoch++;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both resets are low from time 0 and last exactly their minimum lengths,
  // so every run, and every start state of gatesim, begins with both
  // resets together at the minimum.
  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(24);
    expect_register(ADDR_STATUS, 32'h1 << CORE_RESET, "status after power-up");
    clear_status();
    expect_register(ADDR_STATUS, 32'h0, "status after clearing");
  endtask

  // ===========================================================================
  // Batches
  // ===========================================================================

  task automatic set_traffic(input int latency, input int spread, input int gap_pct, input int fetch_pct,
                             input int drain_pct);
    buffer_latency  = latency;
    buffer_spread   = spread;
    operand_gap_pct = gap_pct;
    fetch_ready_pct = fetch_pct;
    drain_ready_pct = drain_pct;
  endtask

  task automatic load_offsets();
    for (int s = 0; s < sequence_total; s++) ring_write(9'(s), case_ends[s]);
    if (sequence_total > 0) begin
      expect_register(9'(0), case_ends[0], "offset readback");
      expect_register(9'(sequence_total - 1), case_ends[sequence_total - 1], "offset readback");
    end
  endtask

  // The counters restart while the engine is idle, so no transfer races them.
  task automatic start_batch();
    fetch_count   = 0;
    operand_count = 0;
    drain_count   = 0;
    ring_write(ADDR_SEQ_COUNT, 32'(sequence_total));
    expect_register(ADDR_SEQ_COUNT, 32'(sequence_total), "sequence count readback");
    ring_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic wait_batch();
    logic [31:0] status;
    bit          ok;
    int          polls;

    polls = 0;
    do begin
      ring_read(ADDR_STATUS, status, ok);
      polls++;
      if (polls == 1 && pair_total > 0 && !status[BUSY]) fail("BUSY clear at the first poll after START");
    end while (!ok || status[BUSY]);
  endtask

  task automatic check_batch(input string where);
    if (fetch_count != pair_total) begin
      fail($sformatf("%s: %0d descriptors issued, expected %0d", where, fetch_count, pair_total));
    end
    if (drain_count != pair_total * DRAIN_BEATS) begin
      fail($sformatf("%s: %0d drain beats when BUSY fell, expected %0d", where, drain_count,
                     pair_total * DRAIN_BEATS));
    end
    expect_register(ADDR_PAIR_COUNT, 32'(pair_total % 65536), where);
    expect_register(ADDR_STATUS, 32'h0, where);
  endtask

  task automatic run_batch(input string where);
    longint started;

    started = cycle;
    start_batch();
    wait_batch();
    check_batch(where);
    $display("%s: %0d pairs, %0d drain beats checked, %0d core cycles", where, pair_total, drain_count,
             cycle - started);
  endtask

  // Polling in the background, as firmware does during a batch.
  bit poll_enable  = 1'b0;
  bit poll_running = 1'b0;

  task automatic polling_on();
    poll_enable = 1'b1;
    fork
      begin
        logic [31:0] status;
        bit          ok;

        poll_running = 1'b1;
        while (poll_enable) begin
          if (ring_rst_n && ring_awake >= 2 * RING_SETTLE) ring_read(ADDR_STATUS, status, ok);
          ring_idle(1);
        end
        poll_running = 1'b0;
      end
    join_none
  endtask

  task automatic polling_off();
    poll_enable = 1'b0;
    wait (!poll_running);
  endtask

  // ===========================================================================
  // Tests: batches
  // ===========================================================================

  task automatic test_workload();
    int     first;
    int     last;
    longint span;

    load_case("workload");
    set_traffic(12, 0, 0, 100, 100);
    power_up();
    load_offsets();
    run_batch("workload");

    first = pair_total / 4;
    last  = (3 * pair_total) / 4;
    span  = pair_drained_cycle[last] - pair_drained_cycle[first];
    $display("FIGURE cycles_per_pair %0d", (span + (last - first) / 2) / (last - first));
    if (span > longint'(PAIR_CYCLES * (last - first))) begin
      fail($sformatf("pairs %0d to %0d drained in %0d cycles, over %0d a pair", first, last, span, PAIR_CYCLES));
    end
  endtask

  task automatic test_masks();
    load_case("masks");
    set_traffic(4, 0, 0, 100, 100);
    power_up();
    load_offsets();
    run_batch("masks");

    load_single_element_case();
    load_offsets();
    run_batch("single-element tiles");
  endtask

  task automatic test_drain_stall();
    load_case("masks");
    set_traffic(8, 4, 0, 100, 100);
    drain_stall_beat      = 2 * DRAIN_BEATS + 7;
    drain_stall_cycles    = 320 + random_below(64);
    drain_ready_after_pct = 50;
    power_up();
    load_offsets();
    run_batch("drain stall");
  endtask

  task automatic test_short_seqs();
    load_case("short_seqs");
    set_traffic(5, 30, 25, 60, 70);
    power_up();
    load_offsets();
    run_batch("short sequences");
  endtask

  task automatic test_long_batch();
    load_case("long_batch");
    set_traffic(6, 10, 10, 90, 85);
    power_up();
    load_offsets();
    run_batch("long batch");
  endtask

  task automatic test_fp_special();
    load_case("fp_special");
    set_traffic(3, 20, 30, 70, 60);
    power_up();
    load_offsets();
    run_batch("special values");
  endtask

  task automatic test_fp_wide();
    load_case("fp_wide");
    set_traffic(3, 20, 30, 70, 60);
    power_up();
    load_offsets();
    run_batch("wide range");
  endtask

  // ===========================================================================
  // Tests: guarded registers
  // ===========================================================================

  task automatic expect_dropped(input string where);
    logic [31:0] status;

    read_status(status);
    if (status !== ((32'h1 << BUSY) | (32'h1 << DROPPED))) begin
      fail($sformatf("%s while busy: status %h, expected BUSY and DROPPED", where, status));
    end
    ring_write(ADDR_STATUS, 32'h1 << DROPPED);
    expect_register(ADDR_STATUS, 32'h1 << BUSY, {where, ", DROPPED cleared"});
  endtask

  task automatic test_guarded();
    logic [31:0] value;
    bit          ok;

    load_case("masks");
    set_traffic(4, 0, 0, 100, 100);
    power_up();
    load_offsets();
    ring_write(9'd200, 32'h0001_2345);

    // the drain is held so that the batch stays busy
    drain_hold = 1'b1;
    start_batch();
    wait (fetch_count >= 2);
    expect_register(ADDR_STATUS, 32'h1 << BUSY, "status while busy");

    ring_write(9'd0, case_ends[0] ^ 32'h5);
    expect_dropped("offset write");
    ring_write(9'd200, 32'h0000_0077);
    expect_dropped("unused offset write");
    ring_write(ADDR_SEQ_COUNT, 32'(sequence_total - 1));
    expect_dropped("sequence count write");
    ring_write(ADDR_CONTROL, 32'h1);
    expect_dropped("START write");
    ring_read(9'(sequence_total - 1), value, ok);
    if (ok && value !== 32'h0) fail($sformatf("offset read while busy returned %h, expected 0", value));
    expect_dropped("offset read");
    expect_register(ADDR_SEQ_COUNT, 32'(sequence_total), "sequence count read while busy");
    expect_register(ADDR_STATUS, 32'h1 << BUSY, "status after guarded accesses");

    drain_hold = 1'b0;
    wait_batch();
    check_batch("guarded");
    $display("guarded: %0d pairs, %0d drain beats checked", pair_total, drain_count);
    expect_register(9'd0, case_ends[0], "offset after dropped write");
    expect_register(9'(sequence_total - 1), case_ends[sequence_total - 1], "offset after dropped read");
    expect_register(9'd200, 32'h0001_2345, "unused offset after dropped write");
    expect_register(ADDR_SEQ_COUNT, 32'(sequence_total), "sequence count after dropped write");
  endtask

  // ===========================================================================
  // Tests: resets
  // ===========================================================================

  // A core reset clears the counts and keeps the offset table.
  task automatic check_core_reset_state(input string where);
    expect_register(ADDR_SEQ_COUNT, 32'h0, {"sequence count ", where});
    expect_register(ADDR_PAIR_COUNT, 32'h0, {"pair count ", where});
    for (int s = 0; s < sequence_total; s += (sequence_total + 2) / 3) begin
      expect_register(9'(s), case_ends[s], {"offset ", where});
    end
  endtask

  task automatic test_reset_mid_pair();
    load_case("masks");
    set_traffic(6, 0, 0, 100, 100);
    power_up();
    load_offsets();
    start_batch();

    // reset at beat 100 of the second pair
    wait (operand_count >= PAIR_BEATS + 100);
    @(posedge clk);
    pulse_core_reset(CORE_RESET_CYCLES + random_below(16));
    ring_idle(24);
    expect_register(ADDR_STATUS, 32'h1 << CORE_RESET, "status after a reset in mid-pair");
    clear_status();
    check_core_reset_state("after a reset in mid-pair");
    run_batch("batch after a reset in mid-pair");

    // each reset alone and both together, at their minimum lengths, at random
    // points of a batch with the status polled
    for (int round = 0; round < 6; round++) begin
      reset_in_traffic(round % 3);
    end
    run_batch("batch after the resets in traffic");
  endtask

  // With both resets the ring reset starts up to 16 ring cycles after the
  // core reset, or together with it.
  task automatic reset_in_traffic(input int kind);
    logic [31:0] status;
    int          wait_cycles;
    int          lag;
    int          drained;

    wait_cycles = 100 + random_below(1500);
    lag         = random_below(2) == 0 ? 0 : random_below(RING_RESET_CYCLES + 1);
    start_batch();
    polling_on();
    repeat (wait_cycles) @(posedge clk);
    drained = drain_count;
    case (kind)
      RESET_CORE: begin
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      RESET_RING: begin
        @(posedge ring_clk);
        pulse_ring_reset(RING_RESET_CYCLES);
        ring_idle(2 * RING_SETTLE);
      end
      default: begin
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            repeat (lag) @(posedge ring_clk);
            pulse_ring_reset(RING_RESET_CYCLES);
          end
        join
      end
    endcase
    polling_off();

    if (kind == RESET_RING) begin
      wait_batch();
      check_batch("batch across a ring reset");
      $display("ring reset after %0d cycles of a batch: %0d pairs, %0d drain beats checked", wait_cycles, pair_total,
               drain_count);
    end else begin
      ring_idle(24);
      read_status(status);
      if ((status & ~(32'h1 << LOST)) !== (32'h1 << CORE_RESET)) begin
        fail($sformatf("status after reset kind %0d in a batch: %h", kind, status));
      end
      clear_status();
      check_core_reset_state("after a reset in a batch");
      $display("reset kind %0d (ring lag %0d) after %0d cycles of a batch, %0d drain beats checked", kind,
               kind == RESET_CORE ? 0 : lag, wait_cycles, drained);
    end
  endtask

  // Writes a new random value to an offset entry while a reset of the given kind
  // starts `delay` cycles after the frame's first word.
  task automatic reset_during_write(input int kind, input int delay, input logic [8:0] address,
                                    inout logic [31:0] current, inout int done, inout int not_done);
    logic [31:0] update;
    logic [31:0] value;
    logic [31:0] status;
    int          frames;
    bit          ok;

    update = random_word();
    if (update == current) update = ~current;
    ring_idle(random_below(4));
    frames = node_frames;
    fork
      ring_write(address, update);
      begin
        wait (node_frames != frames);
        if (kind == RESET_CORE) begin
          repeat (delay) @(posedge clk);
          pulse_core_reset(CORE_RESET_CYCLES);
        end else begin
          repeat (delay) @(posedge ring_clk);
          fork
            pulse_ring_reset(RING_RESET_CYCLES);
            if (kind == RESET_BOTH) pulse_core_reset(CORE_RESET_CYCLES);
          join
        end
      end
    join
    ring_idle(24);

    ring_read(address, value, ok);
    read_status(status);
    if (kind == RESET_CORE) begin
      if (!((value === update && !status[LOST]) || (value === current && status[LOST]))) begin
        fail($sformatf("core reset %0d cycles into a write: value %h (old %h, new %h), status %h", delay, value,
                       current, update, status));
      end
      if ((status & ~(32'h1 << LOST)) !== (32'h1 << CORE_RESET)) begin
        fail($sformatf("core reset %0d cycles into a write: status %h", delay, status));
      end
    end else begin
      if (value !== update && value !== current) begin
        fail($sformatf("reset kind %0d, %0d ring cycles into a write: value %h (old %h, new %h)", kind, delay,
                       value, current, update));
      end
      if (status !== (kind == RESET_BOTH ? (32'h1 << CORE_RESET) : 32'h0)) begin
        fail($sformatf("reset kind %0d, %0d ring cycles into a write: status %h", kind, delay, status));
      end
    end
    if (value === update) done++;
    else not_done++;
    current = value;
    if (status != 0) clear_status();
  endtask

  task automatic crossing_sweep(input int kind, input int points);
    logic [8:0]  address;
    logic [31:0] current;
    int          done;
    int          not_done;
    int          lost;
    int          first_done;
    string       label;

    address = 9'(128 + random_below(128));
    current = random_word();
    ring_write(address, current);
    done       = 0;
    not_done   = 0;
    first_done = -1;
    for (int delay = 0; delay < points; delay++) begin
      lost = not_done;
      reset_during_write(kind, delay, address, current, done, not_done);
      if (first_done < 0 && lost > 0 && not_done == lost) first_done = delay;
    end

    // A core reset that lands after the core has performed the write, but
    // before the ring side has seen the acknowledge, leaves the outcome to the
    // completion toggle. The starts around the first write that was done are
    // tried again, because the ring clock drifts against the core clock.
    if (kind == RESET_CORE && first_done > 0) begin
      for (int try_index = 0; try_index < SWEEP_EDGE_TRIES; try_index++) begin
        for (int delay = first_done - 1; delay <= first_done + 1; delay++) begin
          reset_during_write(kind, delay, address, current, done, not_done);
        end
      end
      points += 3 * SWEEP_EDGE_TRIES;
    end

    case (kind)
      RESET_CORE: label = "core reset";
      RESET_RING: label = "ring reset";
      default:    label = "both resets";
    endcase
    $display("crossing sweep, %s: %0d starts, write done %0d, not done %0d", label, points, done, not_done);
    expect_register(ADDR_STATUS, 32'h0, "status after a crossing sweep");
  endtask

  // A read that a core reset catches returns either its data with LOST clear,
  // or 0 with LOST set.
  task automatic read_sweep(input int points);
    logic [8:0]  address;
    logic [31:0] stored;
    logic [31:0] value;
    logic [31:0] status;
    int          frames;
    int          done;
    int          not_done;
    bit          ok;

    address = 9'(128 + random_below(128));
    stored  = random_word() | 32'h1;
    ring_write(address, stored);
    done     = 0;
    not_done = 0;
    for (int delay = 0; delay < points; delay++) begin
      ring_idle(random_below(4));
      frames = node_frames;
      fork
        ring_read(address, value, ok);
        begin
          wait (node_frames != frames);
          repeat (delay) @(posedge clk);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      ring_idle(24);
      read_status(status);
      if (!((value === stored && !status[LOST]) || (value === 32'h0 && status[LOST]))) begin
        fail($sformatf("core reset %0d cycles into a read: data %h (stored %h), status %h", delay, value, stored,
                       status));
      end
      if ((status & ~(32'h1 << LOST)) !== (32'h1 << CORE_RESET)) begin
        fail($sformatf("core reset %0d cycles into a read: status %h", delay, status));
      end
      if (value === stored) done++;
      else not_done++;
      clear_status();
    end
    $display("crossing sweep, core reset during a read: %0d starts, read done %0d, not done %0d", points, done,
             not_done);
    expect_register(ADDR_STATUS, 32'h0, "status after a read sweep");
  endtask

  // A read that a ring reset catches is either answered with its data before
  // the reset or not at all, and leaves no status and no stuck crossing.
  task automatic ring_read_sweep(input int points);
    logic [8:0]  address;
    logic [31:0] stored;
    logic [31:0] value;
    int          frames;
    int          answered;
    int          silent;
    bit          ok;

    address = 9'(128 + random_below(128));
    stored  = random_word() | 32'h1;
    ring_write(address, stored);
    answered = 0;
    silent   = 0;
    for (int delay = 0; delay < points; delay++) begin
      ring_idle(random_below(4));
      frames = node_frames;
      fork
        ring_read(address, value, ok);
        begin
          wait (node_frames != frames);
          repeat (delay) @(posedge ring_clk);
          pulse_ring_reset(RING_RESET_CYCLES);
        end
      join
      ring_idle(24);
      if (ok && value !== stored) begin
        fail($sformatf("ring reset %0d cycles into a read: data %h, stored %h", delay, value, stored));
      end
      if (ok) answered++;
      else silent++;
      expect_register(address, stored, "read after a ring reset during a read");
      expect_register(ADDR_STATUS, 32'h0, "status after a ring reset during a read");
    end
    $display("crossing sweep, ring reset during a read: %0d starts, answered %0d, not answered %0d", points,
             answered, silent);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] current;
    logic [31:0] update;
    logic [31:0] value;
    logic [8:0]  address;
    bit          ok;

    load_case("short_seqs");
    set_traffic(6, 12, 10, 80, 80);
    power_up();
    load_offsets();

    // core reset in mid-traffic
    start_batch();
    polling_on();
    repeat (300 + random_below(900)) @(posedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    polling_off();
    ring_idle(24);
    read_status(status);
    if ((status & ~(32'h1 << LOST)) !== (32'h1 << CORE_RESET)) begin
      fail($sformatf("status after a core reset in mid-traffic %h", status));
    end
    clear_status();
    check_core_reset_state("after a core reset in mid-traffic");
    run_batch("batch after a core reset");

    // ring reset in mid-traffic: the batch runs on untouched
    start_batch();
    polling_on();
    repeat (300 + random_below(900)) @(posedge clk);
    @(posedge ring_clk);
    pulse_ring_reset(RING_RESET_CYCLES);
    ring_idle(2 * RING_SETTLE);
    polling_off();
    wait_batch();
    check_batch("batch across a ring reset");
    expect_register(ADDR_SEQ_COUNT, 32'(sequence_total), "sequence count after a ring reset");
    $display("batch across a ring reset: %0d pairs, %0d drain beats checked", pair_total, drain_count);

    // ring write in the first ring cycle after a core reset
    address = 9'(192 + random_below(64));
    current = random_word();
    update  = ~current;
    ring_write(address, current);
    ring_idle(NODE_SPACING);
    @(posedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    ring_write(address, update);
    ring_idle(24);
    ring_read(address, value, ok);
    read_status(status);
    if (value !== update || status !== (32'h1 << CORE_RESET)) begin
      fail($sformatf("write right after a core reset: value %h (old %h, new %h), status %h", value, current,
                     update, status));
    end
    clear_status();

    // START in the first ring cycle after a core reset, which cleared
    // SEQ_COUNT: an empty batch, then a full one
    ring_write(ADDR_SEQ_COUNT, 32'(sequence_total));
    ring_idle(NODE_SPACING);
    @(posedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    fetch_count   = 0;
    operand_count = 0;
    drain_count   = 0;
    ring_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_SEQ_COUNT, 32'h0, "sequence count after the reset before START");
    ring_idle(24);
    if (fetch_count != 0) fail($sformatf("START with SEQ_COUNT cleared by the reset issued %0d pairs", fetch_count));
    expect_register(ADDR_STATUS, 32'h1 << CORE_RESET, "status after START right after a core reset");
    clear_status();
    start_batch();
    wait_batch();
    check_batch("batch right after a core reset");

    // ring write in the first ring cycle after a ring reset: the node must ignore it
    current = value;
    ring_idle(NODE_SPACING);
    @(posedge ring_clk);
    pulse_ring_reset(RING_RESET_CYCLES);
    frame_words[0] = ring_header(FRAME_WRITE, 0, address);
    frame_words[1] = update[15:0] ^ 16'h00ff;
    frame_words[2] = update[31:16];
    ring_send(3, 1'b0, 1'b1);
    ring_idle(24);
    expect_register(address, current, "write in the first cycle after a ring reset");
    expect_register(ADDR_STATUS, 32'h0, "status after a write in the first cycle after a ring reset");

    // The first ring edge after the release still holds the node in reset, so
    // a frame whose header is sampled at the next edge is the first it takes.
    ring_idle(NODE_SPACING);
    @(posedge ring_clk);
    pulse_ring_reset(RING_RESET_CYCLES);
    @(negedge ring_clk);
    frame_words[0] = ring_header(FRAME_WRITE, 0, address);
    frame_words[1] = update[15:0];
    frame_words[2] = update[31:16];
    ring_send(3, 1'b0, 1'b1);
    ring_idle(24);
    expect_register(address, update, "write in the first cycle taken after a ring reset");
    ring_idle(NODE_SPACING);
    @(posedge ring_clk);
    pulse_ring_reset(RING_RESET_CYCLES);
    @(negedge ring_clk);
    ring_read_now(address, 1'b1, value, ok);
    if (!ok || value !== update) begin
      fail($sformatf("read in the first cycle taken after a ring reset: answered %b, data %h, expected %h", ok,
                     value, update));
    end
    expect_register(ADDR_STATUS, 32'h0, "status after accesses right after a ring reset");

    // resets at their minimum length across a ring-to-core write
    crossing_sweep(RESET_CORE, SWEEP_CORE_POINTS);
    crossing_sweep(RESET_RING, SWEEP_RING_POINTS);
    crossing_sweep(RESET_BOTH, SWEEP_RING_POINTS);
    read_sweep(SWEEP_CORE_POINTS);
    ring_read_sweep(SWEEP_RING_POINTS);

    load_case("tile_small");
    load_offsets();
    run_batch("batch after the crossing sweeps");
  endtask

  // ===========================================================================
  // Tests: ring traffic across a core reset
  // ===========================================================================

  // Reads at hop 0 and checks that the response's last word has left the
  // node by ring cycle 16 after the read's header, however long a core reset
  // lasts (specification, section 6.4).
  int traffic_latency = 0;

  task automatic timely_read(input logic [8:0] address, input string where, output logic [31:0] data,
                             output bit ok);
    ring_read(address, data, ok);
    if (ok && int'(response_start - node_frame_start) > traffic_latency) begin
      traffic_latency = int'(response_start - node_frame_start);
    end
    if (ok && int'(response_start - node_frame_start) + 2 > NODE_SPACING) begin
      fail($sformatf("%s: response to a read of %h started %0d ring cycles after its header", where, address,
                     response_start - node_frame_start));
    end
  endtask

  // One round: a write to OFFSET[0x7C] at hop 0, a read of it 16 ring cycles
  // later, then writes to further entries every 16 ring cycles while the core
  // reset lasts, and an access in the first ring cycle after rst_n ends. The
  // core reset falls about 2 ns after the edge of ring cycle `start` (counted
  // from the write's first word) and lasts `length` core cycles. Every frame
  // keeps the master's rules, so each write must be performed or reported by
  // LOST, each read answered in time, and no frame discarded.
  localparam logic [8:0] TRAFFIC_ADDRESS = 9'h07c;
  localparam int         TRAFFIC_BEHIND  = 6;
  localparam int         TRAFFIC_LEAD    = 4;

  logic [31:0] traffic_stored [0:TRAFFIC_BEHIND+1];
  int          traffic_first_cycle = 0;
  int          traffic_not_done    = 0;

  task automatic traffic_round(input int start, input int length, input bit read_after);
    logic [31:0] update  [0:TRAFFIC_BEHIND+1];
    bit          sent    [0:TRAFFIC_BEHIND+1];
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] status;
    logic [8:0]  address;
    longint      first_word;
    realtime     reset_end;
    bit          reset_started;
    bit          read_ok;
    bit          not_done;
    bit          first_cycle;
    bit          ok;
    string       where;

    where = $sformatf("core reset from ring cycle %0d for %0d cycles", start, length);
    for (int i = 0; i <= TRAFFIC_BEHIND + 1; i++) begin
      update[i] = random_word() | 32'h1;
      if (update[i] == traffic_stored[i]) update[i] = ~update[i] | 32'h1;
      sent[i] = 1'b0;
    end
    not_done      = 1'b0;
    reset_started = 1'b0;
    reset_end     = 0;

    // the write's first word goes out in ring cycle first_word, once the
    // spacing from the last frame allows
    ring_idle(NODE_SPACING);
    @(negedge ring_clk);
    first_word = ring_cycle - 1 + TRAFFIC_LEAD;
    fork
      begin
        while (ring_cycle - 1 < first_word) @(negedge ring_clk);
        frame_words[0] = ring_header(FRAME_WRITE, 0, TRAFFIC_ADDRESS);
        frame_words[1] = update[0][15:0];
        frame_words[2] = update[0][31:16];
        ring_send(3, 1'b0, 1'b1);
        sent[0] = 1'b1;
        timely_read(TRAFFIC_ADDRESS, where, read_value, read_ok);
        if (!read_ok) not_done = 1'b1;

        // writes behind the read while the reset has more than a frame
        // spacing left, so that the access after it keeps the rules
        for (int i = 1; i <= TRAFFIC_BEHIND; i++) begin
          @(negedge ring_clk);
          while (ring_cycle - 1 < node_frame_start + NODE_SPACING) @(negedge ring_clk);
          if (reset_started && (rst_n || $realtime + real'(NODE_SPACING + 2) * 5.0 >= reset_end)) break;
          address        = TRAFFIC_ADDRESS - 9'(i);
          frame_words[0] = ring_header(FRAME_WRITE, 0, address);
          frame_words[1] = update[i][15:0];
          frame_words[2] = update[i][31:16];
          ring_send(3, 1'b0, 1'b1);
          sent[i] = 1'b1;
        end

        // the access in the first ring cycle after rst_n ends, where the
        // spacing allows
        wait (reset_started && rst_n);
        @(negedge ring_clk);
        first_cycle = ring_cycle - 1 >= node_frame_start + NODE_SPACING;
        while (ring_cycle - 1 < node_frame_start + NODE_SPACING) @(negedge ring_clk);
        if (first_cycle) traffic_first_cycle++;
        address = TRAFFIC_ADDRESS + 9'd1;
        if (read_after) begin
          ring_read_now(address, 1'b1, value, ok);
          if (!ok || value !== traffic_stored[TRAFFIC_BEHIND + 1]) begin
            fail($sformatf("%s: read after the reset answered %b with %h, expected %h", where, ok, value,
                           traffic_stored[TRAFFIC_BEHIND + 1]));
          end
          update[TRAFFIC_BEHIND + 1] = traffic_stored[TRAFFIC_BEHIND + 1];
        end else begin
          frame_words[0] = ring_header(FRAME_WRITE, 0, address);
          frame_words[1] = update[TRAFFIC_BEHIND + 1][15:0];
          frame_words[2] = update[TRAFFIC_BEHIND + 1][31:16];
          ring_send(3, 1'b0, 1'b1);
        end
        sent[TRAFFIC_BEHIND + 1] = 1'b1;
      end
      begin
        while (ring_cycle < first_word + start) @(negedge ring_clk);
        @(posedge ring_clk);
        #2.0;
        @(negedge clk);
        rst_n         = 1'b0;
        reset_end     = $realtime + real'(length) * 0.941;
        reset_started = 1'b1;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    ring_idle(24);

    // outcomes: each write performed or reported, the read consistent with them
    read_status(status);
    for (int i = 0; i <= TRAFFIC_BEHIND + 1; i++) begin
      if (!sent[i]) continue;
      address = (i == TRAFFIC_BEHIND + 1) ? TRAFFIC_ADDRESS + 9'd1 : TRAFFIC_ADDRESS - 9'(i);
      ring_read(address, value, ok);
      if (i == TRAFFIC_BEHIND + 1 && value !== update[i]) begin
        fail($sformatf("%s: the access in the first ring cycle after the reset was not performed", where));
      end else if (value !== update[i] && value !== traffic_stored[i]) begin
        fail($sformatf("%s: entry %h reads %h, written %h over %h", where, address, value, update[i],
                       traffic_stored[i]));
      end else if (value !== update[i]) begin
        not_done = 1'b1;
      end
      if (i == 0 && read_ok && read_value !== value) begin
        if (read_value === 32'h0) not_done = 1'b1;
        else fail($sformatf("%s: read between the writes returned %h, entry holds %h", where, read_value, value));
      end
      traffic_stored[i] = value;
    end
    if (status[LOST] !== not_done) begin
      fail($sformatf("%s: status %h, but %0s access was not performed", where, status, not_done ? "an" : "no"));
    end
    if ((status & ~(32'h1 << LOST)) !== (32'h1 << CORE_RESET)) begin
      fail($sformatf("%s: status %h after traffic that keeps the rules", where, status));
    end
    if (not_done) traffic_not_done++;
    clear_status();
  endtask

  task automatic test_reset_ring_traffic();
    logic [31:0] value;
    bit          ok;
    int          rounds;

    load_case("tile_small");
    set_traffic(4, 0, 0, 100, 100);
    power_up();
    for (int i = 0; i <= TRAFFIC_BEHIND + 1; i++) begin
      traffic_stored[i] = random_word() | 32'h1;
      ring_write((i == TRAFFIC_BEHIND + 1) ? TRAFFIC_ADDRESS + 9'd1 : TRAFFIC_ADDRESS - 9'(i), traffic_stored[i]);
    end

    // the reset starts in each ring cycle from before the write to after the
    // read, with the length of the failing case, and then at the minimum
    // length and at random lengths
    rounds = 0;
    for (int start = -TRAFFIC_LEAD + 1; start <= 20; start++) begin
      traffic_round(start, 418, start[0]);
      rounds++;
    end
    traffic_round(3, CORE_RESET_CYCLES, 1'b0);
    traffic_round(12, CORE_RESET_CYCLES, 1'b1);
    traffic_round(6, CORE_RESET_CYCLES + 64 + random_below(256), 1'b1);
    traffic_round(16, CORE_RESET_CYCLES + 64 + random_below(256), 1'b0);
    rounds += 4;
    $display("ring traffic across a core reset: %0d rounds, %0d with an access not performed, %0d with the access in the first ring cycle after the reset, responses up to %0d ring cycles after their read",
             rounds, traffic_not_done, traffic_first_cycle, traffic_latency);
    if (traffic_first_cycle < rounds / 2) fail("too few accesses in the first ring cycle after a core reset");
    expect_register(ADDR_STATUS, 32'h0, "status after the ring traffic across core resets");
    load_offsets();
    run_batch("batch after ring traffic across core resets");
  endtask

  // ===========================================================================
  // Tests: ring errors and forwarding
  // ===========================================================================

  task automatic test_ring_errors();
    logic [31:0] old_value;
    logic [31:0] value;
    longint      read_start;
    int          latency;
    int          received;
    bit          collided;
    bit          ok;

    load_case("tile_small");
    set_traffic(4, 0, 0, 100, 100);
    power_up();

    // unmapped and write-only addresses
    ring_write(9'h1ff, 32'hffff_ffff);
    expect_register(9'h1ff, 32'h0, "unmapped address");
    expect_register(9'h104, 32'h0, "unmapped address");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL read");

    // overrun: a second write one idle cycle after the first
    ring_write(ADDR_SEQ_COUNT, 32'h0aa);
    frame_words[0] = ring_header(FRAME_WRITE, 0, ADDR_SEQ_COUNT);
    frame_words[1] = 16'h00f0;
    frame_words[2] = 16'h0000;
    ring_send(3, 1'b0, 1'b0);
    ring_idle(24);
    expect_register(ADDR_SEQ_COUNT, 32'h0aa, "sequence count after an overrun");
    expect_register(ADDR_STATUS, 32'h1 << OVERRUN, "status after an overrun");
    clear_status();
    expect_register(ADDR_STATUS, 32'h0, "status after clearing OVERRUN");

    // frames of the wrong length
    frame_words[0] = ring_header(FRAME_WRITE, 0, ADDR_SEQ_COUNT);
    frame_words[1] = 16'h0123;
    frame_words[2] = 16'h0000;
    frame_words[3] = 16'h0000;
    ring_send(2, 1'b1, 1'b0);
    ring_idle(NODE_SPACING);
    ring_send(4, 1'b1, 1'b0);
    ring_idle(NODE_SPACING);
    frame_words[0] = ring_header(FRAME_READ, 0, ADDR_SEQ_COUNT);
    ring_send(2, 1'b1, 1'b0);
    ring_idle(24);
    expect_register(ADDR_SEQ_COUNT, 32'h0aa, "sequence count after cut frames");
    expect_register(ADDR_STATUS, 32'h0, "status after cut frames");

    // response latency of a read
    latency = 0;
    for (int i = 0; i < 3; i++) begin
      expect_register(ADDR_SEQ_COUNT, 32'h0aa, "read for the response latency");
      if (int'(response_start - node_frame_start) > latency) latency = int'(response_start - node_frame_start);
    end

    // collision: a write whose first word meets the first word of a response
    collided = 1'b0;
    for (int attempt = 0; attempt < 8 && !collided; attempt++) begin
      ring_idle(NODE_SPACING);
      received         = responses_received;
      read_address     = ADDR_SEQ_COUNT;
      read_outstanding = 1'b1;
      frame_words[0]   = ring_header(FRAME_READ, 0, ADDR_SEQ_COUNT);
      ring_send(1, 1'b1, 1'b0);
      read_start = node_frame_start;
      do @(negedge ring_clk); while (ring_cycle - 1 < read_start + latency - (attempt % 2));
      frame_words[0] = ring_header(FRAME_WRITE, 0, ADDR_SEQ_COUNT);
      frame_words[1] = 16'h0033;
      frame_words[2] = 16'h0000;
      ring_send(3, 1'b0, 1'b1);
      for (int waited = 0; waited < RESPONSE_TIMEOUT && responses_received == received; waited++) begin
        @(posedge ring_clk);
      end
      if (responses_received == received) begin
        fail("no response to the read that met a write");
        read_outstanding = 1'b0;
      end else if (read_result !== 32'h0aa) begin
        fail($sformatf("response during a collision returned %h, expected 0aa", read_result));
      end
      collided = node_frame_start >= response_start - 1 && node_frame_start <= response_start;
      ring_idle(24);
      expect_register(ADDR_SEQ_COUNT, 32'h0aa, "sequence count after a write during a response");
      read_status(value);
      if (collided && !value[COLLISION]) fail($sformatf("status after a collision %h, COLLISION clear", value));
      if ((value & ~((32'h1 << COLLISION) | (32'h1 << OVERRUN))) !== 32'h0) begin
        fail($sformatf("status after a write during a response %h", value));
      end
      if (value != 0) clear_status();
    end
    if (!collided) fail("no write could be placed on the first word of a response");
    expect_register(ADDR_STATUS, 32'h0, "status after clearing COLLISION");

    // frames for other nodes, and responses, pass with a 2-cycle delay
    ring_write(ADDR_SEQ_COUNT, 32'h011);
    frame_words[0] = ring_header(FRAME_WRITE, 3, ADDR_SEQ_COUNT);
    frame_words[1] = 16'h1111;
    frame_words[2] = 16'h2222;
    ring_send(3, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_READ, 1, ADDR_STATUS);
    ring_send(1, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_RESPONSE, 0, 9'h055);
    frame_words[1] = 16'haaaa;
    frame_words[2] = 16'h5555;
    ring_send(3, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_RESPONSE, 7, ADDR_SEQ_COUNT);
    ring_send(3, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_RESERVED, 2, 9'h1a5);
    ring_send(2, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_RESERVED, 0, ADDR_SEQ_COUNT);
    ring_send(3, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_WRITE, 2, ADDR_SEQ_COUNT);
    frame_words[1] = 16'h3333;
    ring_send(2, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_READ, 4, 9'h0ff);
    frame_words[1] = 16'h4444;
    frame_words[2] = 16'h5555;
    frame_words[3] = 16'h6666;
    frame_words[4] = 16'h7777;
    ring_send(5, 1'b0, 1'b0);
    frame_words[0] = ring_header(FRAME_WRITE, 31, ADDR_CONTROL);
    frame_words[1] = 16'h0001;
    frame_words[2] = 16'h0000;
    ring_send(3, 1'b0, 1'b0);
    ring_idle(24);
    expect_register(ADDR_SEQ_COUNT, 32'h011, "sequence count after forwarded frames");
    expect_register(ADDR_STATUS, 32'h0, "status after forwarded frames");

    // A frame passed on behind a read, against the master's rules, holds the
    // response back until it ends. The monitor checks each forwarded word at
    // its cycle, so a response cut into the frame fails there.
    received         = responses_received;
    read_address     = ADDR_SEQ_COUNT;
    read_outstanding = 1'b1;
    frame_words[0]   = ring_header(FRAME_READ, 0, ADDR_SEQ_COUNT);
    ring_send(1, 1'b1, 1'b0);
    read_start = node_frame_start;
    frame_words[0] = ring_header(FRAME_RESERVED, 1, 9'h0aa);
    for (int w = 1; w < 16; w++) frame_words[w] = random_word()[15:0];
    ring_send(16, 1'b0, 1'b0);
    for (int waited = 0; waited < RESPONSE_TIMEOUT && responses_received == received; waited++) begin
      @(posedge ring_clk);
    end
    if (responses_received == received) begin
      fail("no response to a read held behind a forwarded frame");
      read_outstanding = 1'b0;
    end else if (read_result !== 32'h011) begin
      fail($sformatf("response held behind a forwarded frame returned %h, expected 011", read_result));
    end else if (int'(response_start - read_start) < 16 + FORWARD_LATENCY + 2) begin
      fail($sformatf("response started %0d cycles after its read, inside the forwarded frame",
                     response_start - read_start));
    end
    $display("response behind a forwarded frame: %0d ring cycles after its read, %0d otherwise",
             response_start - read_start, latency);
    ring_idle(24);
    expect_register(ADDR_STATUS, 32'h0, "status after a response held behind a forwarded frame");

    // ring reset in the middle of a write frame
    for (int word = 1; word < 3; word++) begin
      old_value = 32'h0001_0002 + 32'(word);
      ring_write(9'd250, old_value);
      expect_register(9'd250, old_value, "offset before a ring reset mid-frame");
      ring_idle(NODE_SPACING);
      fork
        begin
          frame_words[0] = ring_header(FRAME_WRITE, 0, 9'd250);
          frame_words[1] = 16'h0004;
          frame_words[2] = 16'h0003;
          ring_send(3, 1'b1, 1'b0);
        end
        begin
          wait (ring_in_valid);
          repeat (word) @(posedge ring_clk);
          pulse_ring_reset(RING_RESET_CYCLES);
        end
      join
      ring_idle(24);
      ring_read(9'd250, value, ok);
      if (value !== old_value && value !== 32'h0003_0004) begin
        fail($sformatf("ring reset at word %0d of a write: offset %h, expected %h or 00030004", word, value,
                       old_value));
      end
      expect_register(ADDR_STATUS, 32'h0, "status after a ring reset mid-frame");
    end

    // the engine still runs a batch
    load_offsets();
    run_batch("batch after ring errors");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    real limit_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "resets":         limit_us = 200.0;
      "reset_mid_pair": limit_us = 100.0;
      "reset_ring":     limit_us = 200.0;
      "long_batch":     limit_us = 100.0;
      default:          limit_us = 30.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog expired with %0d descriptors, %0d operand beats and %0d drain beats taken",
                       fetch_count, operand_count, drain_count));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "masks":          test_masks();
      "drain_stall":    test_drain_stall();
      "short_seqs":     test_short_seqs();
      "resets":         test_resets();
      "reset_mid_pair": test_reset_mid_pair();
      "long_batch":     test_long_batch();
      "guarded":        test_guarded();
      "ring_errors":    test_ring_errors();
      "reset_ring":     test_reset_ring_traffic();
      "fp_special":     test_fp_special();
      "fp_wide":        test_fp_wide();
      default:          fail("unknown test");
    endcase

    // stray beats after the end
    repeat (64) @(posedge clk);
    finish_run();
  end

endmodule

// =============================================================================
// abw_result_chain_tb.sv : four chained tiles into a drain receiver
// =============================================================================

`timescale 1ns / 1ps

module abw_result_chain_tb;

  localparam int TILES = 4;
  localparam int PAIRS = 400;
  localparam int WORDS = 4 * TILES;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ===========================================================================
  // Chain of four tiles and the drain receiver
  // ===========================================================================

  logic [TILES-1:0]        probability_valid;
  logic [TILES-1:0][2:0]   probability_element;
  logic [TILES-1:0][15:0]  probability_value;
  logic [TILES-1:0]        gradient_valid;
  logic [TILES-1:0][2:0]   gradient_element;
  logic [TILES-1:0][15:0]  gradient_value;
  logic [TILES-1:0][127:0] probability_words;

  logic [TILES:0]          link_valid;
  logic [TILES:0]          link_last;
  logic [TILES:0][63:0]    link_data;
  logic [TILES:0]          link_ready;

  assign link_valid[0] = 1'b0;
  assign link_last[0]  = 1'b0;
  assign link_data[0]  = '0;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    abw_result_chain u_chain (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (1'b0),
      .head                (t == 0),
      .probability_valid   (probability_valid[t]),
      .probability_element (probability_element[t]),
      .probability_value   (probability_value[t]),
      .gradient_valid      (gradient_valid[t]),
      .gradient_element    (gradient_element[t]),
      .gradient_value      (gradient_value[t]),
      .probability_words   (probability_words[t]),
      .res_in_valid        (link_valid[t]),
      .res_in_last         (link_last[t]),
      .res_in_data         (link_data[t]),
      .res_in_ready        (link_ready[t]),
      .res_out_valid       (link_valid[t+1]),
      .res_out_last        (link_last[t+1]),
      .res_out_data        (link_data[t+1]),
      .res_out_ready       (link_ready[t+1])
    );
  end

  logic        drain_valid;
  logic        drain_last;
  logic [63:0] drain_data;
  logic        drain_take;

  abw_result_fifo u_drain (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (link_valid[TILES]),
    .in_last   (link_last[TILES]),
    .in_data   (link_data[TILES]),
    .in_ready  (link_ready[TILES]),
    .out_valid (drain_valid),
    .out_last  (drain_last),
    .out_data  (drain_data),
    .out_take  (drain_take)
  );

  // ===========================================================================
  // Expected words
  // ===========================================================================

  // Word w of tile t in pair p is built from (p, t, w, field), so every word
  // of a run is distinct.
  function automatic logic [15:0] field_value(int pair, int tile, int word, int field);
    return 16'((pair * 131 + tile * 37 + word * 11 + field * 3) ^ (pair << 8));
  endfunction

  function automatic logic [63:0] word_value(int pair, int tile, int word);
    logic [63:0] value;
    for (int field = 0; field < 4; field++) begin
      value[16*field +: 16] = field_value(pair, tile, word, field);
    end
    return value;
  endfunction

  // ===========================================================================
  // Post results of one tile
  // ===========================================================================

  task automatic post_results(int tile, int pair);
    repeat ($urandom_range(0, 30)) @(negedge clk);
    for (int e = 0; e < 8; e++) begin
      probability_valid[tile]   <= 1'b1;
      probability_element[tile] <= 3'(e);
      probability_value[tile]   <= field_value(pair, tile, e / 4, e % 4);
      @(negedge clk);
      probability_valid[tile] <= 1'b0;
      repeat ($urandom_range(0, 1)) @(negedge clk);
    end
    for (int e = 0; e < 8; e++) begin
      gradient_valid[tile]   <= 1'b1;
      gradient_element[tile] <= 3'(e);
      gradient_value[tile]   <= field_value(pair, tile, 2 + e / 4, e % 4);
      @(negedge clk);
      gradient_valid[tile] <= 1'b0;
      repeat ($urandom_range(0, 1)) @(negedge clk);
    end
  endtask

  // ===========================================================================
  // Drain side and checks
  // ===========================================================================

  int received;
  int errors;
  int take_percent;
  int link_words [TILES+1];

  // The take driven here pops at the next rising edge, so the word checked
  // is the one at the head now.
  logic take;

  always @(negedge clk) begin
    if (rst_n) begin
      take       = $urandom_range(0, 99) < take_percent;
      drain_take <= take;
      if (drain_valid && take) begin
        int pair;
        int index;
        logic [63:0] expected;
        pair     = received / WORDS;
        index    = received % WORDS;
        expected = word_value(pair, index / 4, index % 4);
        if ((drain_data !== expected) || (drain_last !== (index == WORDS - 1))) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH pair %0d word %0d: got %h last %b, expected %h", pair, index,
                     drain_data, drain_last, expected);
          end
        end
        received++;
      end
      for (int t = 1; t <= TILES; t++) begin
        if (link_valid[t]) begin
          link_words[t]++;
        end
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int start_cycle;
  int cycle;
  int longest;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    errors            = 0;
    received          = 0;
    cycle             = 0;
    longest           = 0;
    take_percent      = 100;
    rst_n             = 1'b0;
    drain_take        = 1'b0;
    probability_valid = '0;
    gradient_valid    = '0;
    for (int t = 0; t <= TILES; t++) begin
      link_words[t] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // The next pair's results are written only after the drain has taken
    // every word of the pair before, as the round schedule guarantees.
    for (int pair = 0; pair < PAIRS; pair++) begin
      case ((pair / 50) % 4)
        0:       take_percent = 100;
        1:       take_percent = 50;
        2:       take_percent = 10;
        default: take_percent = $urandom_range(1, 100);
      endcase
      start_cycle = cycle;
      for (int t = 0; t < TILES; t++) begin
        fork
          automatic int tile = t;
          post_results(tile, pair);
        join_none
      end
      wait fork;
      wait (received == WORDS * (pair + 1));
      if ((take_percent == 100) && (cycle - start_cycle > longest)) begin
        longest = cycle - start_cycle;
      end
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("chain: %0d pairs, %0d words received, %0d mismatches, longest pair at full drain rate %0d cycles",
             PAIRS, received, errors, longest);
    for (int t = 1; t <= TILES; t++) begin
      if (link_words[t] != 4 * t * PAIRS) begin
        errors++;
        $display("MISMATCH link %0d carried %0d words, expected %0d", t, link_words[t], 4 * t * PAIRS);
      end
    end
    if ((errors == 0) && (received == WORDS * PAIRS)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2000.0 * PAIRS);
    $display("BENCH FAIL watchdog after %0d words", received);
    $finish;
  end

endmodule

// =============================================================================
// abw_broadcast.sv : operand input, round launch and pair header
// =============================================================================

module abw_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // operand beats
  input  logic [255:0] op_data,
  input  logic         op_valid,
  output logic         op_ready,

  // pair-information queue
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [15:0]  pair_q_block,
  input  logic [15:0]  pair_k_block,
  input  logic [63:0]  pair_q_seq,
  input  logic [7:0]   pair_q_valid,
  input  logic [127:0] pair_k_seq,
  input  logic [15:0]  pair_k_valid,
  input  logic         pair_drained,

  // tile buses
  output logic [255:0] row_data,
  output logic [511:0] col_data,
  output logic         ctl_round,
  output logic         ctl_first,
  output logic         ctl_last,
  output logic         ctl_hdr_valid,
  output logic [4:0]   ctl_hdr_index,
  output logic [63:0]  ctl_hdr_data
);

  // beat kinds
  localparam logic [2:0] BEAT_LSE = 3'd0;
  localparam logic [2:0] BEAT_D   = 3'd1;
  localparam logic [2:0] BEAT_QDO = 3'd2;
  localparam logic [2:0] BEAT_K   = 3'd3;
  localparam logic [2:0] BEAT_V   = 3'd4;

  function automatic logic destination_free(logic [2:0] kind, logic header_busy, logic [2:0] stage_busy);
    case (kind)
      BEAT_QDO: return !stage_busy[0];
      BEAT_K:   return !stage_busy[1];
      BEAT_V:   return !stage_busy[2];
      default:  return !header_busy;
    endcase
  endfunction

  logic         launch;
  logic         header_done;
  logic         first_round;
  logic         last_round;

  // ===========================================================================
  // Beat sequence
  // ===========================================================================

  logic [2:0]   accept_kind;
  logic [5:0]   accept_round;
  logic         accept;

  assign accept = op_valid && op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_kind  <= BEAT_LSE;
      accept_round <= '0;
    end else if (accept) begin
      case (accept_kind)
        BEAT_LSE: accept_kind <= BEAT_D;
        BEAT_D:   accept_kind <= BEAT_QDO;
        BEAT_QDO: accept_kind <= BEAT_K;
        BEAT_K:   accept_kind <= BEAT_V;
        default:  accept_kind <= (accept_round == 6'd63) ? BEAT_LSE : BEAT_QDO;
      endcase
      if (accept_kind == BEAT_V) begin
        accept_round <= accept_round + 6'd1;
      end
    end
  end

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic         input_full;
  logic         input_full_next;
  logic [2:0]   input_kind;
  logic [2:0]   input_kind_next;
  logic         input_move;
  logic [255:0] input_data;

  logic [2:0]   stage_full;
  logic [2:0]   stage_full_next;
  logic [2:0]   stage_fill;
  logic         header_full;
  logic         header_full_next;

  assign input_move      = input_full && destination_free(input_kind, header_full, stage_full);
  assign input_full_next = accept || (input_full && !input_move);
  assign input_kind_next = accept ? accept_kind : input_kind;

  // An enable rather than a clock gate: the gate's enable would come almost
  // straight from op_valid, and a gate sits well ahead of its registers in
  // the clock tree.
  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= op_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_full <= 1'b0;
      input_kind <= BEAT_LSE;
    end else begin
      input_full <= input_full_next;
      input_kind <= input_kind_next;
    end
  end

  // Ready is registered, so it is computed from the next state. A beat taken
  // while ready is 1 always finds its destination free one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= !input_full_next || destination_free(input_kind_next, header_full_next, stage_full_next);
    end
  end

  // ===========================================================================
  // Header beats
  // ===========================================================================

  logic [255:0] header_lse;
  logic [255:0] header_d;
  logic         header_lse_clock;
  logic         header_d_clock;

  assign header_full_next = (header_full && !header_done) || (input_move && input_kind == BEAT_D);

  abw_clock_gate u_header_lse_gate (
    .clk       (clk),
    .enable    (input_move && input_kind == BEAT_LSE),
    .scan_en   (scan_en),
    .gated_clk (header_lse_clock)
  );

  abw_clock_gate u_header_d_gate (
    .clk       (clk),
    .enable    (input_move && input_kind == BEAT_D),
    .scan_en   (scan_en),
    .gated_clk (header_d_clock)
  );

  always_ff @(posedge header_lse_clock) begin
    header_lse <= input_data;
  end

  always_ff @(posedge header_d_clock) begin
    header_d <= input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_full <= 1'b0;
    end else begin
      header_full <= header_full_next;
    end
  end

  // ===========================================================================
  // Round staging
  // ===========================================================================

  logic [255:0] stage_qdo;
  logic [255:0] stage_k;
  logic [255:0] stage_v;
  logic [2:0]   stage_clock;

  assign stage_fill[0]   = input_move && input_kind == BEAT_QDO;
  assign stage_fill[1]   = input_move && input_kind == BEAT_K;
  assign stage_fill[2]   = input_move && input_kind == BEAT_V;
  assign stage_full_next = launch ? 3'b000 : (stage_full | stage_fill);

  for (genvar slot = 0; slot < 3; slot++) begin : stage_gate
    abw_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_fill[slot]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[slot])
    );
  end

  always_ff @(posedge stage_clock[0]) begin
    stage_qdo <= input_data;
  end

  always_ff @(posedge stage_clock[1]) begin
    stage_k <= input_data;
  end

  always_ff @(posedge stage_clock[2]) begin
    stage_v <= input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 3'b000;
    end else begin
      stage_full <= stage_full_next;
    end
  end

  // ===========================================================================
  // Round launch
  // ===========================================================================

  logic [5:0]   launch_round;
  logic [4:0]   slot_wait;
  logic         drain_owed;
  logic         header_open;
  logic [1:0]   header_wait;
  logic         header_clear;

  assign first_round  = launch_round == 6'd0;
  assign last_round   = launch_round == 6'd63;
  assign header_clear = !header_open && header_wait == 2'd0;

  assign launch = (stage_full == 3'b111)
               && slot_wait == 5'd0
               && (!first_round || header_clear)
               && (!last_round || !drain_owed);

  // A last round is followed by four idle slots for the tiles' post reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_round <= '0;
      slot_wait    <= '0;
    end else if (launch) begin
      launch_round <= launch_round + 6'd1;
      slot_wait    <= last_round ? 5'd19 : 5'd3;
    end else if (slot_wait != 5'd0) begin
      slot_wait    <= slot_wait - 5'd1;
    end
  end

  // One pair at most has launched its last round and not yet drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_owed <= 1'b0;
    end else begin
      drain_owed <= (drain_owed && !pair_drained) || (launch && last_round);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_round <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last  <= 1'b0;
    end else begin
      ctl_round <= launch;
      ctl_first <= launch && first_round;
      ctl_last  <= launch && last_round;
    end
  end

  // ===========================================================================
  // Launch registers
  // ===========================================================================

  for (genvar tr = 0; tr < 4; tr++) begin : row_launch
    logic        row_clock;
    logic [63:0] row_word;

    abw_clock_gate u_gate (
      .clk       (clk),
      .enable    (launch),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_word <= {stage_qdo[128 + 32*tr +: 32], stage_qdo[32*tr +: 32]};
    end

    assign row_data[64*tr +: 64] = row_word;
  end

  for (genvar c = 0; c < 4; c++) begin : column_launch
    logic         column_clock;
    logic [127:0] column_word;

    abw_clock_gate u_gate (
      .clk       (clk),
      .enable    (launch),
      .scan_en   (scan_en),
      .gated_clk (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_word <= {stage_v[64*c +: 64], stage_k[64*c +: 64]};
    end

    assign col_data[128*c +: 128] = column_word;
  end

  // ===========================================================================
  // Header words
  // ===========================================================================

  logic [7:0][31:0]   query_token;
  logic [15:0][31:0]  key_token;
  logic [19:0][63:0]  header_words;
  logic [4:0]         header_index;
  logic               header_token;
  logic               header_send;
  logic               header_clock;

  // token entries
  for (genvar r = 0; r < 8; r++) begin : query_entry
    assign query_token[r] = {7'd0, pair_q_valid[r], pair_q_seq[8*r +: 8], pair_q_block[12:0], 3'(r)};
  end

  for (genvar m = 0; m < 16; m++) begin : key_entry
    assign key_token[m] = {7'd0, pair_k_valid[m], pair_k_seq[8*m +: 8], pair_k_block[11:0], 4'(m)};
  end

  // word table
  for (genvar r = 0; r < 8; r++) begin : row_word
    assign header_words[r] = {header_d[32*r +: 32], header_lse[32*r +: 32]};
  end

  for (genvar w = 0; w < 4; w++) begin : query_word
    assign header_words[8 + w] = {query_token[2*w + 1], query_token[2*w]};
  end

  for (genvar w = 0; w < 8; w++) begin : key_word
    assign header_words[12 + w] = {key_token[2*w + 1], key_token[2*w]};
  end

  // Token words (8 to 19) go first, from the queue entry, and the LSE and D
  // words (0 to 7) follow once the header beats are in. The index wraps from
  // 19 to 0 and comes back to 8 after word 7.
  assign header_token = header_index >= 5'd8;
  assign header_send  = header_open && (header_token ? pair_valid : header_full);
  assign header_done  = header_send && header_index == 5'd7;
  assign pair_ready   = header_send && header_index == 5'd19;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_index <= 5'd8;
    end else if (header_send) begin
      header_index <= (header_index == 5'd19) ? 5'd0 : header_index + 5'd1;
    end
  end

  // The next pair's header may start once the current pair's round 0 is out,
  // and that round 0 waits four cycles after its own last header word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_open <= 1'b1;
    end else begin
      header_open <= (header_open && !header_done) || (launch && first_round);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_wait <= 2'd0;
    end else if (header_done) begin
      header_wait <= 2'd3;
    end else if (header_wait != 2'd0) begin
      header_wait <= header_wait - 2'd1;
    end
  end

  abw_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_send),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    ctl_hdr_index <= header_index;
    ctl_hdr_data  <= header_words[header_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_hdr_valid <= 1'b0;
    end else begin
      ctl_hdr_valid <= header_send;
    end
  end

endmodule

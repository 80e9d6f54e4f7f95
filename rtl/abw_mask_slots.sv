// =============================================================================
// abw_mask_slots.sv : pair header copies, element mask and slot table
// =============================================================================

module abw_mask_slots (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   tile_row,
  input  logic [1:0]   tile_col,

  // header words, registered at the tile edge
  input  logic         header_valid,
  input  logic [4:0]   header_index,
  input  logic [63:0]  header_data,

  // copy loads from the tile control
  input  logic         current_load,
  input  logic         post_load,

  // slot s at [5s+4:5s]: valid [4], accumulator [3:0]
  output logic [19:0]  next_first_slots,
  output logic [79:0]  current_slots,

  // post copy
  output logic [7:0]   post_mask,
  output logic [63:0]  post_lse,
  output logic [63:0]  post_d
);

  // token entry fields kept: valid [24], sequence ID [23:16], index [15:0]
  localparam int TOKEN_WIDTH = 25;

  // ===========================================================================
  // Next copy, written by header words
  // ===========================================================================

  logic [4:0] row0_index;
  logic [4:0] row1_index;
  logic [4:0] query_index;
  logic [4:0] key01_index;
  logic [4:0] key23_index;

  assign row0_index  = {2'b00, tile_row, 1'b0};
  assign row1_index  = {2'b00, tile_row, 1'b1};
  assign query_index = {3'b010, tile_row};
  assign key01_index = 5'd12 + {2'b00, tile_col, 1'b0};
  assign key23_index = 5'd13 + {2'b00, tile_col, 1'b0};

  logic [4:0] word_hit;

  assign word_hit[0] = header_valid && (header_index == row0_index);
  assign word_hit[1] = header_valid && (header_index == row1_index);
  assign word_hit[2] = header_valid && (header_index == query_index);
  assign word_hit[3] = header_valid && (header_index == key01_index);
  assign word_hit[4] = header_valid && (header_index == key23_index);

  logic [4:0] word_clk;

  for (genvar w = 0; w < 5; w++) begin : g_word_gate
    abw_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_hit[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );
  end

  // LSE [31:0] and D [63:32] of each local row
  logic [63:0]              next_row0;
  logic [63:0]              next_row1;
  logic [2*TOKEN_WIDTH-1:0] next_query;
  logic [2*TOKEN_WIDTH-1:0] next_key01;
  logic [2*TOKEN_WIDTH-1:0] next_key23;

  always_ff @(posedge word_clk[0]) begin
    next_row0 <= header_data;
  end

  always_ff @(posedge word_clk[1]) begin
    next_row1 <= header_data;
  end

  always_ff @(posedge word_clk[2]) begin
    next_query <= {header_data[32 +: TOKEN_WIDTH], header_data[TOKEN_WIDTH-1:0]};
  end

  always_ff @(posedge word_clk[3]) begin
    next_key01 <= {header_data[32 +: TOKEN_WIDTH], header_data[TOKEN_WIDTH-1:0]};
  end

  always_ff @(posedge word_clk[4]) begin
    next_key23 <= {header_data[32 +: TOKEN_WIDTH], header_data[TOKEN_WIDTH-1:0]};
  end

  logic [4*TOKEN_WIDTH-1:0] next_keys;

  assign next_keys = {next_key23, next_key01};

  // ===========================================================================
  // Element mask
  // ===========================================================================

  // element e = 4 * local row + local key
  logic [7:0] mask;

  for (genvar e = 0; e < 8; e++) begin : g_mask
    logic [TOKEN_WIDTH-1:0] query;
    logic [TOKEN_WIDTH-1:0] key;

    assign query   = next_query[TOKEN_WIDTH*(e/4) +: TOKEN_WIDTH];
    assign key     = next_keys[TOKEN_WIDTH*(e%4) +: TOKEN_WIDTH];
    assign mask[e] = query[24] && key[24] && (query[23:16] == key[23:16]) && (key[15:0] <= query[15:0]);
  end

  logic [7:0] mask_q;

  always_ff @(posedge clk) begin
    mask_q <= mask;
  end

  // ===========================================================================
  // Slot table
  // ===========================================================================

  // Unmasked S accumulators take slots 0 to u-1 in element order, their dP
  // accumulators slots u to 2u-1, and the remaining slots stay idle.
  logic [2:0] rank [8];
  logic [3:0] unmasked;

  always_comb begin
    unmasked = '0;
    for (int e = 0; e < 8; e++) begin
      rank[e]  = unmasked[2:0];
      unmasked = unmasked + 4'(mask_q[e]);
    end
  end

  logic [79:0] slots;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic       kind;
    logic [3:0] target;
    logic [2:0] element;

    assign kind   = 5'(s) >= {1'b0, unmasked};
    assign target = kind ? (4'(s) - unmasked) : 4'(s);

    always_comb begin
      element = '0;
      for (int e = 0; e < 8; e++) begin
        if (mask_q[e] && ({1'b0, rank[e]} == target)) begin
          element = element | 3'(e);
        end
      end
    end

    assign slots[5*s +: 5] = {5'(s) < {unmasked, 1'b0}, kind, element};
  end

  // Round 0 issues slots 0 to 3 in the cycle that loads the current copy.
  // Only those four are registered ahead, two cycles after a header word. The
  // delay needs no reset, since a stray load is overwritten by the next header.
  logic [1:0] table_delay_q;

  always_ff @(posedge clk) begin
    table_delay_q <= {table_delay_q[0], word_hit != '0};
  end

  logic table_clk;

  abw_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (table_delay_q[1]),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    next_first_slots <= slots[19:0];
  end

  // ===========================================================================
  // Current copy, loaded at the first round of a pair
  // ===========================================================================

  logic        current_clk;
  logic [7:0]  current_mask;
  logic [63:0] current_lse;
  logic [63:0] current_d;

  abw_clock_gate u_gate_current (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  // Slot 15 is always a dP slot, since at most eight S slots are in use, so
  // its kind bit is a constant and not a register.
  logic [78:0] current_slots_q;

  always_ff @(posedge current_clk) begin
    current_slots_q <= {slots[79], slots[77:0]};
    current_mask  <= mask_q;
    current_lse   <= {next_row1[31:0], next_row0[31:0]};
    current_d     <= {next_row1[63:32], next_row0[63:32]};
  end

  assign current_slots = {current_slots_q[78], 1'b1, current_slots_q[77:0]};

  // ===========================================================================
  // Post copy, loaded when the post reads start
  // ===========================================================================

  logic post_clk;

  abw_clock_gate u_gate_post (
    .clk       (clk),
    .enable    (post_load),
    .scan_en   (scan_en),
    .gated_clk (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_mask <= current_mask;
    post_lse  <= current_lse;
    post_d    <= current_d;
  end

endmodule

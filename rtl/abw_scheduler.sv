// =============================================================================
// abw_scheduler.sv : pair walk over the offset table
// =============================================================================

module abw_scheduler (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_reset_early_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [8:0]   seq_count,
  output logic         busy,
  output logic [15:0]  pair_count,
  input  logic         table_enable,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [31:0]  table_write_data,
  output logic [31:0]  table_read_data,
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

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_TOTAL = 3'd1;
  localparam logic [2:0] STATE_QUERY = 3'd2;
  localparam logic [2:0] STATE_KEY   = 3'd3;
  localparam logic [2:0] STATE_ISSUE = 3'd4;
  localparam logic [2:0] STATE_SEND  = 3'd5;
  localparam logic [2:0] STATE_DRAIN = 3'd6;

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 217;

  logic [2:0]  state_q;
  logic        busy_q;
  logic [15:0] total_last_q;
  logic [7:0]  last_index;
  logic [12:0] q_block_q;
  logic [11:0] k_block_q;
  logic [11:0] first_k_block_q;
  logic [11:0] last_k_block;

  // Block indices fit in 13 and 12 bits because the total is at most 65,536.
  assign last_index   = 8'(seq_count - 9'd1);
  assign last_k_block = q_block_q[12:1];

  // ===========================================================================
  // Offset table
  // ===========================================================================

  logic [31:0] sram_read_data;
  logic        read_enable_q;
  logic [7:0]  read_address_q;

  // The register block reaches the table only while no batch runs.
  abw_offset_table u_table (
    .clk        (clk),
    .enable     (busy_q ? read_enable_q : table_enable),
    .write      (~busy_q & table_write),
    .address    (busy_q ? read_address_q : table_address),
    .write_data (table_write_data),
    .read_data  (sram_read_data)
  );

  assign table_read_data = sram_read_data;

  // ===========================================================================
  // Table stream
  // ===========================================================================

  // Entries are read one a cycle from a start index. The decision on an entry
  // comes two cycles after its read, so a scan that ends discards the two
  // reads behind it.
  logic       stream_restart;
  logic [7:0] restart_index;
  logic       stream_stop;
  logic       flush;
  logic       read_pending_q;
  logic [7:0] read_index_q;

  assign flush = stream_restart | stream_stop;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_enable_q  <= 1'b0;
      read_address_q <= 8'd0;
      read_pending_q <= 1'b0;
    end else begin
      if (stream_restart) begin
        read_enable_q  <= 1'b1;
        read_address_q <= restart_index;
      end else if (stream_stop) begin
        read_enable_q  <= 1'b0;
      end else if (read_enable_q) begin
        read_address_q <= read_address_q + 8'd1;
      end
      read_pending_q <= read_enable_q & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= read_address_q;
  end

  // ===========================================================================
  // Head entry
  // ===========================================================================

  logic        query_mode;
  logic [13:0] entry_block;
  logic [3:0]  entry_low;
  logic [13:0] scan_block;
  logic        head_clk;
  logic        head_valid_q;
  logic [16:0] head_end_q;
  logic [7:0]  head_index_q;
  logic        head_above_q;
  logic        head_equal_q;
  logic [3:0]  head_low_q;
  logic        head_last_q;

  // An end offset is split into a block index and the token within the
  // block, so that covering the block's tokens needs no subtraction.
  assign query_mode  = state_q == STATE_QUERY;
  assign entry_block = query_mode ? sram_read_data[16:3] : {1'b0, sram_read_data[16:4]};
  assign entry_low   = query_mode ? {1'b0, sram_read_data[2:0]} : sram_read_data[3:0];
  assign scan_block  = query_mode ? {1'b0, q_block_q} : {2'b00, k_block_q};

  abw_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_end_q   <= sram_read_data[16:0];
    head_index_q <= read_index_q;
    head_above_q <= entry_block > scan_block;
    head_equal_q <= entry_block == scan_block;
    head_low_q   <= entry_low;
    head_last_q  <= read_index_q == last_index;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= read_pending_q & ~flush;
    end
  end

  // ===========================================================================
  // Token cover
  // ===========================================================================

  logic [15:0] covered;
  logic [15:0] assigned_q;
  logic [15:0] write_token;
  logic        head_stop;
  logic        consume;
  logic        first_covered;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      covered[m] = head_above_q | (head_equal_q & (head_low_q > 4'(m)));
    end
  end

  // A token takes the index of the first entry that covers it. Tokens left
  // when the scan stops lie past the total and are written as invalid.
  assign head_stop     = head_above_q | head_last_q;
  assign consume       = head_valid_q & ((state_q == STATE_QUERY) | (state_q == STATE_KEY));
  assign write_token   = {16{consume}} & ~assigned_q & (covered | {16{head_stop}});
  assign first_covered = consume & covered[0] & ~assigned_q[0];

  always_ff @(posedge clk) begin
    if (stream_restart) begin
      assigned_q <= 16'd0;
    end else if (consume) begin
      assigned_q <= assigned_q | covered;
    end
  end

  // ===========================================================================
  // Token staging
  // ===========================================================================

  logic [63:0]  q_seq_q;
  logic [127:0] k_seq_q;
  logic [7:0]   q_load;
  logic [7:0]   q_keep;
  logic [15:0]  k_load;
  logic [15:0]  k_keep;

  // and-or terms; tokens that end up invalid are written as zero
  assign q_load = {8{query_mode}} & write_token[7:0] & covered[7:0];
  assign q_keep = ~({8{query_mode}} & write_token[7:0]);
  assign k_load = {16{~query_mode}} & write_token & covered;
  assign k_keep = ~({16{~query_mode}} & write_token);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 8; b++) begin
        q_seq_q[8*r+b] <= (q_load[r] & head_index_q[b]) | (q_keep[r] & q_seq_q[8*r+b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      for (int b = 0; b < 8; b++) begin
        k_seq_q[8*m+b] <= (k_load[m] & head_index_q[b]) | (k_keep[m] & k_seq_q[8*m+b]);
      end
    end
  end

  // ===========================================================================
  // Walk
  // ===========================================================================

  logic [7:0]  q_head_q;
  logic [7:0]  k_head_q;
  logic [7:0]  base_head_q;
  logic [11:0] q_start_block_q;
  logic        room;
  logic        transfer;
  logic        load_descriptor;
  logic        last_pair_of_block;
  logic        last_block;
  logic [2:0]  count_q;
  logic [3:0]  outstanding_q;

  assign room               = count_q != 3'(QUEUE_DEPTH);
  assign transfer           = fd_valid & fd_ready;
  assign load_descriptor    = (state_q == STATE_ISSUE) & room;
  assign last_pair_of_block = k_block_q == last_k_block;
  assign last_block         = q_block_q == total_last_q[15:3];

  // restart points and stops of the stream
  always_comb begin
    stream_restart = 1'b0;
    stream_stop    = 1'b0;
    restart_index  = 8'd0;
    case (state_q)
      STATE_IDLE: begin
        stream_restart = start & (seq_count != 9'd0);
        restart_index  = last_index;
      end
      STATE_TOTAL: begin
        stream_restart = head_valid_q & (head_end_q != 17'd0);
        stream_stop    = head_valid_q;
      end
      STATE_QUERY: begin
        stream_restart = head_valid_q & head_stop;
        restart_index  = base_head_q;
      end
      STATE_KEY: begin
        stream_stop = head_valid_q & head_stop;
      end
      STATE_SEND: begin
        stream_restart = transfer & ~(last_pair_of_block & last_block);
        restart_index  = last_pair_of_block ? q_head_q : k_head_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state_q <= STATE_IDLE;
      busy_q  <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            busy_q  <= 1'b1;
            state_q <= (seq_count == 9'd0) ? STATE_DRAIN : STATE_TOTAL;
          end
        end
        STATE_TOTAL: begin
          if (head_valid_q) begin
            state_q <= (head_end_q == 17'd0) ? STATE_DRAIN : STATE_QUERY;
          end
        end
        STATE_QUERY: begin
          if (head_valid_q & head_stop) begin
            state_q <= STATE_KEY;
          end
        end
        STATE_KEY: begin
          if (head_valid_q & head_stop) begin
            state_q <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (room) begin
            state_q <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (transfer) begin
            if (!last_pair_of_block) begin
              state_q <= STATE_KEY;
            end else if (last_block) begin
              state_q <= STATE_DRAIN;
            end else begin
              state_q <= STATE_QUERY;
            end
          end
        end
        default: begin
          if (outstanding_q == 4'd0) begin
            busy_q  <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // last token of the batch
  always_ff @(posedge clk) begin
    if ((state_q == STATE_TOTAL) & head_valid_q) begin
      total_last_q <= 16'(head_end_q - 17'd1);
    end
  end

  // block indices
  always_ff @(posedge clk) begin
    if ((state_q == STATE_TOTAL) & head_valid_q) begin
      q_block_q <= 13'd0;
    end else if (transfer & last_pair_of_block) begin
      q_block_q <= q_block_q + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (query_mode & first_covered) begin
      first_k_block_q <= q_start_block_q;
    end
  end

  always_ff @(posedge clk) begin
    if (query_mode & head_valid_q & head_stop) begin
      k_block_q <= first_covered ? q_start_block_q : first_k_block_q;
    end else if (transfer & !last_pair_of_block) begin
      k_block_q <= k_block_q + 12'd1;
    end
  end

  // Cursors. The query cursor and the base cursor, which points at the
  // sequence of a q block's first key block, only move forward. Each q block
  // scans its key blocks again from the base.
  always_ff @(posedge clk) begin
    if ((state_q == STATE_TOTAL) & head_valid_q) begin
      q_head_q        <= 8'd0;
      base_head_q     <= 8'd0;
      q_start_block_q <= 12'd0;
    end else begin
      if (query_mode & head_valid_q) begin
        if (head_stop) begin
          q_head_q <= head_index_q;
        end else begin
          q_start_block_q <= head_end_q[15:4];
        end
      end
      if ((state_q == STATE_KEY) & first_covered & (k_block_q == first_k_block_q)) begin
        base_head_q <= head_index_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == STATE_KEY) & head_valid_q & head_stop) begin
      k_head_q <= head_index_q;
    end
  end

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  logic        fd_valid_q;
  logic [2:0]  fd_flags_q;
  logic [15:0] pair_count_q;

  // Valid also drops on the first registered reset stage, ahead of the rest
  // of the pipeline.
  always_ff @(posedge clk) begin
    if (!(core_reset_n & core_reset_early_n)) begin
      fd_valid_q <= 1'b0;
    end else if (load_descriptor) begin
      fd_valid_q <= 1'b1;
    end else if (fd_ready) begin
      fd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_descriptor) begin
      fd_flags_q[0] <= k_block_q == first_k_block_q;
      fd_flags_q[1] <= last_pair_of_block;
      fd_flags_q[2] <= last_pair_of_block & last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pair_count_q <= 16'd0;
    end else if ((state_q == STATE_IDLE) & start) begin
      pair_count_q <= 16'd0;
    end else if (transfer) begin
      pair_count_q <= pair_count_q + 16'd1;
    end
  end

  assign fd_valid   = fd_valid_q;
  assign fd_data    = {pair_count_q, 13'd0, fd_flags_q, 4'd0, k_block_q, 3'd0, q_block_q};
  assign pair_count = pair_count_q;
  assign busy       = busy_q;

  // ===========================================================================
  // Pair-information queue
  // ===========================================================================

  logic [ENTRY_WIDTH-1:0] queue_q [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] queue_entry;
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic [1:0]             write_pointer_q;
  logic [3:0]             read_select_q;
  logic                   pop;

  assign queue_entry = {k_seq_q, q_seq_q, k_block_q, q_block_q};
  assign pop         = pair_valid & pair_ready;

  // The entry at the write pointer is written in every cycle that a
  // descriptor waits at the port, so its enable comes from registers and not
  // from fd_ready. The entry is free then, since a descriptor is loaded only
  // with room in the queue and the queue does not grow until it is taken.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] entry_q;

    always_ff @(posedge clk) begin
      if (fd_valid_q && write_pointer_q == 2'(e)) begin
        entry_q <= queue_entry;
      end
    end

    assign queue_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer_q <= 2'd0;
      read_select_q   <= 4'b0001;
      count_q         <= 3'd0;
    end else begin
      if (transfer) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_select_q <= {read_select_q[2:0], read_select_q[3]};
      end
      count_q <= count_q + 3'(transfer) - 3'(pop);
    end
  end

  // one-hot read select, so that the head is a plain and-or of the entries
  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_head = queue_head | ({ENTRY_WIDTH{read_select_q[e]}} & queue_q[e]);
    end
  end

  assign pair_valid = count_q != 3'd0;

  // ===========================================================================
  // Pair information
  // ===========================================================================

  logic [12:0] head_q_block;
  logic [11:0] head_k_block;
  logic        q_block_full;
  logic        k_block_full;

  // Only the last q block and the last key block of a batch hold tokens past
  // the total, so valid bits follow from the block index.
  assign head_q_block = queue_head[12:0];
  assign head_k_block = queue_head[24:13];
  assign q_block_full = head_q_block != total_last_q[15:3];
  assign k_block_full = head_k_block != total_last_q[15:4];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      pair_q_valid[r] = q_block_full | (3'(r) <= total_last_q[2:0]);
    end
    for (int m = 0; m < 16; m++) begin
      pair_k_valid[m] = k_block_full | (4'(m) <= total_last_q[3:0]);
    end
  end

  assign pair_q_block = {3'd0, head_q_block};
  assign pair_k_block = {4'd0, head_k_block};
  assign pair_q_seq   = queue_head[88:25];
  assign pair_k_seq   = queue_head[216:89];

  // ===========================================================================
  // Batch completion
  // ===========================================================================

  // At most seven pairs are outstanding: four in the queue and three between
  // the broadcast's header and the end of the drain.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outstanding_q <= 4'd0;
    end else begin
      outstanding_q <= outstanding_q + 4'(transfer) - 4'(pair_drained);
    end
  end

endmodule

// =============================================================================
// abw_control_tb.sv : control unit bench for walk, ring, crossing and resets
// =============================================================================

`timescale 1ps / 1ps

module abw_control_tb;

  localparam int CORE_HIGH_PS      = 470;
  localparam int CORE_LOW_PS       = 471;
  localparam int MAXIMUM_PAIRS     = 1024;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int FRAME_SPACING     = 20;
  localparam int PAIR_PERIOD       = 272;
  localparam int HISTORY           = 64;

  localparam logic [8:0] CONTROL_ADDRESS    = 9'h100;
  localparam logic [8:0] SEQ_COUNT_ADDRESS  = 9'h101;
  localparam logic [8:0] STATUS_ADDRESS     = 9'h102;
  localparam logic [8:0] PAIR_COUNT_ADDRESS = 9'h103;

  localparam logic [1:0] TYPE_WRITE    = 2'd0;
  localparam logic [1:0] TYPE_READ     = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk;
  logic ring_clk;
  int   ring_half_ps;
  int   ring_phase_ps;
  bit   clocks_running;
  int   core_cycle;
  int   ring_cycle;

  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #CORE_LOW_PS clk = 1'b1;
      #CORE_HIGH_PS clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_running);
    #(ring_phase_ps);
    forever begin
      #(ring_half_ps) ring_clk = 1'b1;
      #(ring_half_ps) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         rst_n;
  logic         ring_rst_n;
  logic         core_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [63:0]  fd_data;
  logic         fd_valid;
  logic         fd_ready;
  logic         pair_valid;
  logic         pair_ready;
  logic [15:0]  pair_q_block;
  logic [15:0]  pair_k_block;
  logic [63:0]  pair_q_seq;
  logic [7:0]   pair_q_valid;
  logic [127:0] pair_k_seq;
  logic [15:0]  pair_k_valid;
  logic         pair_drained;

  abw_control dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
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

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("core %0d ring %0d: %s", core_cycle, ring_cycle, message);
    end
  endtask

  // ===========================================================================
  // Expected walk
  // ===========================================================================

  logic [31:0]  case_info [3];
  logic [31:0]  case_table [256];
  logic [63:0]  case_fd [MAXIMUM_PAIRS];
  logic [215:0] case_tokens [MAXIMUM_PAIRS];
  int           case_pairs;
  int           case_count;

  task automatic load_case(input int number);
    string folder;
    folder = $sformatf("tests/cases/unit_control/walk_%02d", number);
    $readmemh({folder, "/info.hex"}, case_info);
    $readmemh({folder, "/table.hex"}, case_table);
    case_pairs = int'(case_info[2]);
    if (case_pairs > 0) begin
      $readmemh({folder, "/fd.hex"}, case_fd);
      $readmemh({folder, "/tokens.hex"}, case_tokens);
    end
  endtask

  // ===========================================================================
  // Descriptor port, pair queue and drain models
  // ===========================================================================

  int fd_ready_percent;
  int pair_ready_percent;
  int drain_percent;
  int fd_transfers;
  int pair_pops;
  int pairs_in_flight;
  int last_transfer_cycle;
  int longest_gap;
  bit check_walk;

  // The broadcast holds at most three popped pairs that have not drained:
  // one draining, one in its rounds and one taking its header.
  always @(posedge clk) begin
    fd_ready   <= ($urandom % 100) < fd_ready_percent;
    pair_ready <= (($urandom % 100) < pair_ready_percent) && (pairs_in_flight + int'(pair_valid & pair_ready) < 3);
  end

  // Pairs are drained in order; the model forgets them on a core reset, as
  // the broadcast and the drain do.
  always @(posedge clk) begin
    pair_drained <= 1'b0;
    if (!core_rst_n) begin
      pairs_in_flight <= 0;
    end else begin
      if ((pairs_in_flight > 0) && (($urandom % 100) < drain_percent)) begin
        pair_drained    <= 1'b1;
        pairs_in_flight <= pairs_in_flight - 1 + int'(pair_valid & pair_ready);
      end else begin
        pairs_in_flight <= pairs_in_flight + int'(pair_valid & pair_ready);
      end
    end
  end

  always @(posedge clk) begin
    if ((core_cycle > 4) & (fd_valid === 1'bx)) begin
      fail("fd_valid unknown");
    end
    if (fd_valid & fd_ready) begin
      if (check_walk) begin
        if (fd_transfers >= case_pairs) begin
          fail($sformatf("descriptor %016x beyond the %0d pairs of the batch", fd_data, case_pairs));
        end else if (fd_data !== case_fd[fd_transfers]) begin
          fail($sformatf("descriptor %0d is %016x, expected %016x", fd_transfers, fd_data, case_fd[fd_transfers]));
        end
      end
      if ((fd_transfers > 0) && (core_cycle - last_transfer_cycle > longest_gap)) begin
        longest_gap = core_cycle - last_transfer_cycle;
      end
      last_transfer_cycle = core_cycle;
      fd_transfers++;
    end
    if (pair_valid & pair_ready) begin
      if (check_walk && (pair_pops < case_pairs)) begin
        if ({pair_k_valid, pair_k_seq, pair_q_valid, pair_q_seq} !== case_tokens[pair_pops]) begin
          fail($sformatf("pair %0d tokens %054x, expected %054x", pair_pops, {pair_k_valid, pair_k_seq, pair_q_valid, pair_q_seq}, case_tokens[pair_pops]));
        end
        if ({pair_k_block, pair_q_block} !== case_fd[pair_pops][31:0]) begin
          fail($sformatf("pair %0d blocks %08x, expected %08x", pair_pops, {pair_k_block, pair_q_block}, case_fd[pair_pops][31:0]));
        end
      end
      pair_pops++;
    end
  end

  // ===========================================================================
  // Reset watch
  // ===========================================================================

  logic [1:0] rst_history;
  logic       core_rst_n_q;

  // Nothing may leave the descriptor port from the second cycle of a core
  // reset until the pipelined reset has ended. The pair queue follows the
  // pipelined reset, one cycle after it is asserted.
  always @(posedge clk) begin
    rst_history  <= {rst_history[0], rst_n};
    core_rst_n_q <= core_rst_n;
    if ((core_cycle > 4) & ((rst_history == 2'b00) | !core_rst_n)) begin
      if (fd_valid !== 1'b0) begin
        fail("fd_valid high during core reset");
      end
    end
    if ((core_cycle > 4) & !core_rst_n & !core_rst_n_q & (pair_valid !== 1'b0)) begin
      fail("pair_valid high during core reset");
    end
  end

  // ===========================================================================
  // Performed accesses
  // ===========================================================================

  // Register writes performed by the core side, counted by address, to tell
  // a write done once from one done twice.
  int performed_writes [512];
  int performed_reads;

  always @(posedge clk) begin
    if (dut.u_config_regs.perform & ~dut.u_config_regs.read_q) begin
      performed_writes[dut.u_config_regs.address_q] <= performed_writes[dut.u_config_regs.address_q] + 1;
    end
    if (dut.u_config_regs.perform & dut.u_config_regs.read_q) begin
      performed_reads <= performed_reads + 1;
    end
  end

  // Interrupted accesses whose outcome the completion toggle decided
  int toggle_done;
  int toggle_lost;

  always @(posedge ring_clk) begin
    if ((dut.u_ring_node.cross_state_q == 2'd3) & dut.u_ring_node.core_reset_n & ~dut.u_ring_node.acknowledge_sync) begin
      if (dut.u_ring_node.lost_set) begin
        toggle_lost <= toggle_lost + 1;
      end else begin
        toggle_done <= toggle_done + 1;
      end
    end
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================

  logic [7:0][15:0] frame_words [HISTORY];
  int          frame_length [HISTORY];
  int          frame_start [HISTORY];
  int          frames_seen;
  logic [7:0][15:0] out_words;
  int          out_length;
  int          out_start;
  bit          out_active;
  int          sent_start;
  logic        in_valid_seen;

  // Input and output frames are stamped alike, with the ring cycle of their
  // first word as the node's pins see it.
  always @(posedge ring_clk) begin
    if (ring_in_valid & !in_valid_seen) begin
      sent_start = ring_cycle;
    end
    in_valid_seen = ring_in_valid;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (!out_active) begin
        out_start  = ring_cycle;
        out_length = 0;
      end
      if (out_length < 8) begin
        out_words[out_length] = ring_out_data;
      end
      out_length++;
      out_active = 1'b1;
    end else if (out_active) begin
      frame_words[frames_seen % HISTORY]  = out_words;
      frame_length[frames_seen % HISTORY] = out_length;
      frame_start[frames_seen % HISTORY]  = out_start;
      frames_seen++;
      out_active = 1'b0;
    end
    if ((ring_out_valid === 1'bx) & ring_rst_n) begin
      fail("ring_out_valid unknown");
    end
  end

  function automatic logic [15:0] header(input logic [1:0] kind, input int hop, input logic [8:0] address);
    return {kind, 5'(hop), address};
  endfunction

  task automatic send_frame(input logic [7:0][15:0] words, input int length);
    for (int w = 0; w < length; w++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= words[w];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 16'd0;
  endtask

  // the same, with the first word driven at the current edge
  task automatic send_frame_now(input logic [7:0][15:0] words, input int length);
    for (int w = 0; w < length; w++) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= words[w];
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data  <= 16'd0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic send_write(input logic [8:0] address, input logic [31:0] data, input int hop);
    logic [7:0][15:0] words;
    words[0] = header(TYPE_WRITE, hop, address);
    words[1] = data[15:0];
    words[2] = data[31:16];
    send_frame(words, 3);
  endtask

  task automatic ring_write(input logic [8:0] address, input logic [31:0] data);
    send_write(address, data, 0);
    ring_idle(FRAME_SPACING - 4);
  endtask

  task automatic ring_read(input logic [8:0] address, output logic [31:0] data);
    logic [7:0][15:0] words;
    int          seen;
    int          index;
    seen     = frames_seen;
    words[0] = header(TYPE_READ, 0, address);
    send_frame(words, 1);
    for (int wait_cycles = 0; (wait_cycles < 400) && (frames_seen == seen); wait_cycles++) begin
      @(posedge ring_clk);
    end
    data = 32'hdeadbeef;
    if (frames_seen == seen) begin
      fail($sformatf("no response to a read of %03x", address));
    end else begin
      index = seen % HISTORY;
      if ((frame_length[index] != 3) || (frame_words[index][0] !== header(TYPE_RESPONSE, 0, address))) begin
        fail($sformatf("bad response to a read of %03x: %0d words, header %04x", address, frame_length[index], frame_words[index][0]));
      end
      data = {frame_words[index][2], frame_words[index][1]};
    end
    ring_idle(FRAME_SPACING - 2);
  endtask

  task automatic expect_register(input logic [8:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %03x reads %08x, expected %08x", what, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(STATUS_ADDRESS, status);
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int          polls;
    status = 32'd1;
    for (polls = 0; (polls < limit) && status[0]; polls++) begin
      read_status(status);
    end
    if (status[0]) begin
      fail("BUSY stays high");
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    ring_rst_n <= 1'b1;
  endtask

  task automatic both_resets;
    fork
      core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
    join
    repeat (8) begin
      @(posedge ring_clk);
    end
  endtask

  // ===========================================================================
  // Walk
  // ===========================================================================

  task automatic load_table(input int entries);
    for (int s = 0; s < entries; s++) begin
      ring_write(9'(s), case_table[s]);
    end
  endtask

  task automatic run_batch(input int number);
    int entries;
    load_case(number);
    entries = (int'(case_info[0]) + 4 > 256) ? 256 : int'(case_info[0]) + 4;
    load_table(entries);
    ring_write(SEQ_COUNT_ADDRESS, case_info[0]);
    expect_register(SEQ_COUNT_ADDRESS, case_info[0], "sequence count");
    fd_transfers = 0;
    pair_pops    = 0;
    longest_gap  = 0;
    check_walk   = 1'b1;
    ring_write(CONTROL_ADDRESS, 32'd1);
    wait_idle(2000);
    if ((fd_transfers != case_pairs) || (pair_pops != case_pairs) || (pairs_in_flight != 0)) begin
      fail($sformatf("walk %0d: %0d descriptors, %0d pops and %0d not drained, expected %0d", number, fd_transfers, pair_pops, pairs_in_flight, case_pairs));
    end
    expect_register(PAIR_COUNT_ADDRESS, 32'(case_pairs), "pair count");
    check_walk = 1'b0;
    $display("walk_%02d: %0d sequences, %0d tokens, %0d pairs, longest gap %0d cycles", number, case_info[0], case_info[1], case_pairs, longest_gap);
  endtask

  task automatic test_walk(input bit stalls);
    fd_ready_percent   = stalls ? 30 : 100;
    pair_ready_percent = stalls ? 20 : 100;
    drain_percent      = stalls ? 5 : 100;
    for (int number = 0; number < case_count; number++) begin
      run_batch(number);
      if (!stalls && (longest_gap >= PAIR_PERIOD)) begin
        fail($sformatf("walk %0d: %0d cycles between descriptors", number, longest_gap));
      end
    end
  endtask

  // ===========================================================================
  // Guarded registers
  // ===========================================================================

  task automatic test_guard;
    logic [31:0] status;

    expect_register(STATUS_ADDRESS, 32'h20, "status after reset");
    ring_write(STATUS_ADDRESS, 32'h20);
    expect_register(STATUS_ADDRESS, 32'h00, "CORE_RESET cleared");

    load_case(0);
    load_table(int'(case_info[0]));
    ring_write(SEQ_COUNT_ADDRESS, case_info[0]);
    fd_ready_percent   = 0;
    pair_ready_percent = 100;
    drain_percent      = 100;
    fd_transfers       = 0;
    pair_pops          = 0;
    check_walk         = 1'b1;
    ring_write(CONTROL_ADDRESS, 32'd1);
    expect_register(STATUS_ADDRESS, 32'h01, "busy");

    // writes while busy
    ring_write(SEQ_COUNT_ADDRESS, 32'd7);
    expect_register(STATUS_ADDRESS, 32'h03, "dropped sequence count write");
    expect_register(SEQ_COUNT_ADDRESS, case_info[0], "sequence count kept");
    ring_write(STATUS_ADDRESS, 32'h02);
    expect_register(STATUS_ADDRESS, 32'h01, "DROPPED cleared");
    ring_write(9'h001, 32'h0000dead);
    expect_register(STATUS_ADDRESS, 32'h03, "dropped table write");
    ring_write(STATUS_ADDRESS, 32'h02);
    ring_write(CONTROL_ADDRESS, 32'd1);
    expect_register(STATUS_ADDRESS, 32'h03, "dropped start");
    ring_write(STATUS_ADDRESS, 32'h02);

    // reads while busy
    expect_register(9'h001, 32'd0, "table read while busy");
    expect_register(STATUS_ADDRESS, 32'h03, "dropped table read");
    ring_write(STATUS_ADDRESS, 32'h02);
    expect_register(CONTROL_ADDRESS, 32'd0, "control reads zero");
    expect_register(9'h1ff, 32'd0, "unmapped address");
    ring_write(9'h1ff, 32'hffffffff);
    expect_register(PAIR_COUNT_ADDRESS, 32'd0, "no pair issued yet");
    expect_register(STATUS_ADDRESS, 32'h01, "status before release");

    fd_ready_percent = 100;
    wait_idle(2000);
    if (fd_transfers != case_pairs) begin
      fail($sformatf("guarded batch issued %0d of %0d pairs", fd_transfers, case_pairs));
    end
    check_walk = 1'b0;
    expect_register(9'h001, case_table[1], "table entry kept");
    read_status(status);
    if (status != 32'h0) begin
      fail($sformatf("status %08x after the batch", status));
    end
  endtask

  // ===========================================================================
  // Ring frames
  // ===========================================================================

  task automatic expect_forward(input logic [7:0][15:0] words, input int length, input logic [15:0] first_out, input string what);
    int seen;
    int index;
    seen = frames_seen;
    send_frame(words, length);
    ring_idle(6);
    if (frames_seen != seen + 1) begin
      fail($sformatf("%s: %0d frames out, expected 1", what, frames_seen - seen));
    end else begin
      index = seen % HISTORY;
      if (frame_start[index] != sent_start + 2) begin
        fail($sformatf("%s: forwarded after %0d cycles", what, frame_start[index] - sent_start));
      end
      if (frame_length[index] != length) begin
        fail($sformatf("%s: %0d words out of %0d", what, frame_length[index], length));
      end
      for (int w = 0; w < length; w++) begin
        if (frame_words[index][w] !== ((w == 0) ? first_out : words[w])) begin
          fail($sformatf("%s: word %0d is %04x", what, w, frame_words[index][w]));
        end
      end
    end
    ring_idle(FRAME_SPACING);
  endtask

  task automatic expect_silence(input logic [7:0][15:0] words, input int length, input string what);
    int seen;
    seen = frames_seen;
    send_frame(words, length);
    ring_idle(60);
    if (frames_seen != seen) begin
      fail($sformatf("%s: %0d frames came out", what, frames_seen - seen));
    end
  endtask

  task automatic test_ring;
    logic [7:0][15:0] words;
    logic [31:0] status;
    int          seen;

    for (int w = 0; w < 8; w++) begin
      words[w] = 16'h1111 * 16'(w + 1);
    end

    // forwarding
    words[0] = header(TYPE_WRITE, 3, 9'h0a5);
    expect_forward(words, 3, header(TYPE_WRITE, 2, 9'h0a5), "write, hop 3");
    words[0] = header(TYPE_READ, 1, SEQ_COUNT_ADDRESS);
    expect_forward(words, 1, header(TYPE_READ, 0, SEQ_COUNT_ADDRESS), "read, hop 1");
    words[0] = header(TYPE_RESPONSE, 0, STATUS_ADDRESS);
    expect_forward(words, 3, words[0], "response, hop 0");
    words[0] = header(TYPE_RESPONSE, 17, STATUS_ADDRESS);
    expect_forward(words, 3, words[0], "response, hop 17");
    words[0] = header(TYPE_RESERVED, 4, 9'h033);
    expect_forward(words, 2, words[0], "reserved, hop 4");
    words[0] = header(TYPE_WRITE, 31, 9'h1ff);
    expect_forward(words, 2, header(TYPE_WRITE, 30, 9'h1ff), "cut write, hop 31");
    words[0] = header(TYPE_READ, 2, 9'h000);
    expect_forward(words, 6, header(TYPE_READ, 1, 9'h000), "long read, hop 2");

    // taken frames of the wrong length, and reserved frames at hop 0
    ring_write(SEQ_COUNT_ADDRESS, 32'd5);
    words[0] = header(TYPE_WRITE, 0, SEQ_COUNT_ADDRESS);
    words[1] = 16'h0009;
    words[2] = 16'h0000;
    expect_silence(words, 2, "cut write");
    expect_silence(words, 4, "long write");
    words[0] = header(TYPE_RESERVED, 0, SEQ_COUNT_ADDRESS);
    expect_silence(words, 3, "reserved at hop 0");
    words[0] = header(TYPE_READ, 0, SEQ_COUNT_ADDRESS);
    expect_silence(words, 2, "long read");
    expect_register(SEQ_COUNT_ADDRESS, 32'd5, "wrong frames discarded");
    expect_register(STATUS_ADDRESS, 32'h20, "no error status");

    // OVERRUN: a second write right behind the first
    send_write(SEQ_COUNT_ADDRESS, 32'd6, 0);
    send_write(SEQ_COUNT_ADDRESS, 32'd7, 0);
    ring_idle(FRAME_SPACING);
    expect_register(SEQ_COUNT_ADDRESS, 32'd6, "overrun write discarded");
    expect_register(STATUS_ADDRESS, 32'h24, "OVERRUN");

    // COLLISION: a frame arriving while a response goes out
    seen     = frames_seen;
    words[0] = header(TYPE_READ, 0, SEQ_COUNT_ADDRESS);
    send_frame(words, 1);
    while (ring_out_valid !== 1'b1) begin
      @(posedge ring_clk);
    end
    words[0] = header(TYPE_WRITE, 2, 9'h044);
    send_frame_now(words, 3);
    ring_idle(20);
    if (frames_seen != seen + 1) begin
      fail($sformatf("collision: %0d frames out, expected the response alone", frames_seen - seen));
    end
    expect_register(STATUS_ADDRESS, 32'h2c, "COLLISION");

    // clear one bit at a time
    ring_write(STATUS_ADDRESS, 32'h04);
    expect_register(STATUS_ADDRESS, 32'h28, "OVERRUN cleared");
    ring_write(STATUS_ADDRESS, 32'h28);
    expect_register(STATUS_ADDRESS, 32'h00, "status cleared");

    // Resynchronisation: a stream that runs across the end of a ring reset
    // holds a write header, which must not be taken.
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES - 2) begin
      @(posedge ring_clk);
    end
    seen = frames_seen;
    for (int w = 0; w < 8; w++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= (w % 3 == 0) ? header(TYPE_WRITE, 0, SEQ_COUNT_ADDRESS) : 16'h0033;
      if (w == 1) begin
        ring_rst_n <= 1'b1;
      end
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 16'd0;
    ring_idle(FRAME_SPACING);
    if (frames_seen != seen) begin
      fail("frames came out of a stream that crossed the reset");
    end
    expect_register(SEQ_COUNT_ADDRESS, 32'd6, "stream across reset ignored");

    // A frame whose first word comes with the end of reset has no idle cycle
    // before it, so it is ignored like one cut by the reset.
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES - 1) begin
      @(posedge ring_clk);
    end
    ring_rst_n <= 1'b1;
    seen     = frames_seen;
    words[0] = header(TYPE_WRITE, 0, SEQ_COUNT_ADDRESS);
    words[1] = 16'h0077;
    words[2] = 16'h0000;
    send_frame_now(words, 3);
    words[0] = header(TYPE_WRITE, 1, 9'h0f0);
    send_frame(words, 3);
    ring_idle(FRAME_SPACING);
    if (frames_seen != seen + 1) begin
      fail($sformatf("%0d frames out after a frame at the end of reset, expected 1", frames_seen - seen));
    end
    expect_register(SEQ_COUNT_ADDRESS, 32'd6, "frame at the end of reset ignored");

    // frames in the next cycle, forwarded and taken
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES - 1) begin
      @(posedge ring_clk);
    end
    ring_rst_n <= 1'b1;
    words[0] = header(TYPE_WRITE, 1, 9'h0f0);
    expect_forward(words, 3, header(TYPE_WRITE, 0, 9'h0f0), "first frame after reset");
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES - 1) begin
      @(posedge ring_clk);
    end
    ring_rst_n <= 1'b1;
    send_write(SEQ_COUNT_ADDRESS, 32'd100, 0);
    ring_idle(FRAME_SPACING);
    expect_register(SEQ_COUNT_ADDRESS, 32'd100, "write one cycle after the end of reset");
    read_status(status);
    if (status[4:2] != 3'b000) begin
      fail($sformatf("ring status %08x after reset", status));
    end
  endtask

  // ===========================================================================
  // Register access through the crossing
  // ===========================================================================

  task automatic test_crossing(input int accesses);
    logic [31:0] shadow [256];
    bit          known [256];
    logic [31:0] shadow_count;
    logic [31:0] data;
    int          entry;

    shadow_count = 32'd0;
    ring_write(SEQ_COUNT_ADDRESS, 32'd0);
    for (int s = 0; s < 256; s++) begin
      known[s] = 1'b0;
    end
    for (int access = 0; access < accesses; access++) begin
      entry = int'($urandom % 256);
      case ($urandom % 4)
        0: begin
          data = $urandom;
          ring_write(9'(entry), data);
          shadow[entry] = data;
          known[entry]  = 1'b1;
        end
        1: begin
          ring_read(9'(entry), data);
          if (known[entry] && (data !== shadow[entry])) begin
            fail($sformatf("entry %0d reads %08x, expected %08x", entry, data, shadow[entry]));
          end
        end
        2: begin
          shadow_count = 32'($urandom % 257);
          ring_write(SEQ_COUNT_ADDRESS, shadow_count);
        end
        default: begin
          expect_register(SEQ_COUNT_ADDRESS, shadow_count, "sequence count");
        end
      endcase
      ring_idle(int'($urandom % 8));
    end
    expect_register(STATUS_ADDRESS, 32'h20, "status after the accesses");
  endtask

  // ===========================================================================
  // Resets during a register write
  // ===========================================================================

  // The write is done exactly once, or not at all with LOST set. A ring
  // reset also clears LOST, so there the write may only be done at most once.
  int writes_done;
  int writes_lost;

  task automatic check_write_outcome(input logic [8:0] address, input logic [31:0] value, input logic [31:0] old_value, input bit ring_was_reset, input bit must_be_done, input string what);
    logic [31:0] data;
    logic [31:0] status;
    int          count;
    count = performed_writes[address];
    read_status(status);
    writes_done += int'(count == 1);
    writes_lost += int'((count == 0) & status[4]);
    ring_read(address, data);
    if (count > 1) begin
      fail($sformatf("%s: write done %0d times", what, count));
    end else if (count == 1) begin
      if (data !== value) begin
        fail($sformatf("%s: write done but entry reads %08x", what, data));
      end
      if (status[4]) begin
        fail($sformatf("%s: write done and LOST set", what));
      end
    end else begin
      if (must_be_done) begin
        fail($sformatf("%s: write not done", what));
      end
      if (data !== old_value) begin
        fail($sformatf("%s: write not done but entry reads %08x", what, data));
      end
      if (!status[4] && !ring_was_reset) begin
        fail($sformatf("%s: write not done and LOST clear", what));
      end
    end
    ring_write(STATUS_ADDRESS, 32'h3e);
    performed_writes[address] = 0;
  endtask

  task automatic test_resets(input int offsets);
    logic [31:0] value;
    logic [8:0]  address;
    int          done_count;
    int          lost_count;

    for (int s = 0; s < 256; s++) begin
      ring_write(9'(s), 32'd0);
      performed_writes[s] = 0;
    end
    ring_write(STATUS_ADDRESS, 32'h3e);

    // core reset started in each core cycle of the write's crossing
    writes_done = 0;
    writes_lost = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      address = 9'(offset);
      value   = 32'hc0000000 | 32'(offset);
      fork
        send_write(address, value, 0);
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset(CORE_RESET_CYCLES);
        end
      join
      ring_idle(FRAME_SPACING);
      check_write_outcome(address, value, 32'd0, 1'b0, 1'b0, $sformatf("core reset at %0d", offset));
    end
    $display("core reset in %0d cycles of a write: %0d done, %0d lost", offsets, writes_done, writes_lost);

    // core reset first, then the write in each ring cycle around its end
    for (int offset = 0; offset < 16; offset++) begin
      address = 9'(64 + offset);
      value   = 32'hc1000000 | 32'(offset);
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          ring_idle(offset);
          send_write(address, value, 0);
        end
      join
      ring_idle(FRAME_SPACING);
      check_write_outcome(address, value, 32'd0, 1'b0, 1'b1, $sformatf("write %0d ring cycles into a core reset", offset));
    end

    // ring reset started in each ring cycle of the write's transfer, then a
    // write in the first cycle after it
    writes_done = 0;
    for (int offset = 0; offset < 16; offset++) begin
      address = 9'(96 + offset);
      value   = 32'hc2000000 | 32'(offset);
      fork
        send_write(address, value, 0);
        begin
          ring_idle(offset);
          ring_reset(RING_RESET_CYCLES);
          send_write(9'(128 + offset), value, 0);
        end
      join
      ring_idle(FRAME_SPACING);
      check_write_outcome(address, value, 32'd0, 1'b1, 1'b0, $sformatf("ring reset at %0d", offset));
      check_write_outcome(9'(128 + offset), value, 32'd0, 1'b0, 1'b1, $sformatf("write after ring reset at %0d", offset));
    end
    $display("ring reset in 16 cycles of a write: %0d done, next write done 16 times", writes_done - 16);

    // both resets, the core one started in each ring cycle of the transfer
    done_count = 0;
    lost_count = 0;
    for (int offset = 0; offset < 16; offset++) begin
      address = 9'(160 + offset);
      value   = 32'hc3000000 | 32'(offset);
      fork
        send_write(address, value, 0);
        begin
          ring_idle(offset);
          both_resets;
        end
      join
      ring_idle(FRAME_SPACING);
      if (performed_writes[address] == 1) begin
        done_count++;
      end else begin
        lost_count++;
      end
      check_write_outcome(address, value, 32'd0, 1'b1, 1'b0, $sformatf("both resets at %0d", offset));
    end
    $display("both resets: %0d writes done, %0d not done", done_count, lost_count);

    // Core reset in each core cycle of a read's crossing. The response
    // carries the entry, or zero with LOST set when the read was not done.
    for (int offset = 0; offset < offsets; offset++) begin
      ring_write(9'(offset), 32'hc0000000 | 32'(offset));
    end
    ring_idle(FRAME_SPACING);
    for (int offset = 0; offset < offsets; offset++) begin
      performed_writes[offset] = 0;
    end
    done_count = 0;
    lost_count = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      logic [31:0] data;
      logic [31:0] status;
      performed_reads = 0;
      fork
        ring_read(9'(offset), data);
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset(CORE_RESET_CYCLES);
        end
      join
      read_status(status);
      if (performed_reads > 2) begin
        fail($sformatf("read with core reset at %0d done %0d times", offset, performed_reads - 1));
      end else if (performed_reads == 2) begin
        done_count++;
        if ((data !== (32'hc0000000 | 32'(offset))) || status[4]) begin
          fail($sformatf("read with core reset at %0d done, returned %08x, status %08x", offset, data, status));
        end
      end else begin
        lost_count++;
        if ((data !== 32'd0) || !status[4]) begin
          fail($sformatf("read with core reset at %0d not done, returned %08x, status %08x", offset, data, status));
        end
      end
      ring_write(STATUS_ADDRESS, 32'h3e);
    end
    $display("core reset in %0d cycles of a read: %0d done, %0d lost", offsets, done_count, lost_count);

    // The same, with the reset started 0 to 15 core cycles after the
    // request rises, so that it meets the access and its acknowledge closely.
    // Four passes each for writes and reads, at drifting clock phases.
    writes_done = 0;
    writes_lost = 0;
    done_count  = 0;
    lost_count  = 0;
    for (int offset = 0; offset < 128; offset++) begin
      logic [31:0] data;
      logic [31:0] status;
      address = 9'(offset % 32);
      value   = 32'hc4000000 | 32'(offset);
      performed_reads = 0;
      fork
        if (offset % 32 < 16) begin
          send_write(address, value, 0);
        end else begin
          ring_read(address, data);
        end
        begin
          @(posedge dut.request);
          repeat (offset % 16) begin
            @(posedge clk);
          end
          core_reset(CORE_RESET_CYCLES);
        end
      join
      ring_idle(FRAME_SPACING);
      if (offset % 32 < 16) begin
        check_write_outcome(address, value, 32'hc0000000 | 32'(offset % 32), 1'b0, 1'b0, $sformatf("core reset %0d cycles after a write request", offset % 16));
        ring_write(address, 32'hc0000000 | 32'(offset % 32));
        ring_idle(FRAME_SPACING);
        performed_writes[address] = 0;
      end else begin
        read_status(status);
        if (performed_reads == 2) begin
          done_count++;
          if ((data !== (32'hc0000000 | 32'(offset % 32))) || status[4]) begin
            fail($sformatf("core reset %0d cycles after a read request: done, returned %08x, status %08x", offset % 16, data, status));
          end
        end else begin
          lost_count++;
          if ((performed_reads != 1) || (data !== 32'd0) || !status[4]) begin
            fail($sformatf("core reset %0d cycles after a read request: %0d reads, returned %08x, status %08x", offset % 16, performed_reads, data, status));
          end
        end
        ring_write(STATUS_ADDRESS, 32'h3e);
      end
    end
    $display("core reset 0 to 15 cycles after a request: writes %0d done, %0d lost, reads %0d done, %0d lost", writes_done, writes_lost, done_count, lost_count);
    $display("outcomes taken from the completion toggle: %0d done, %0d lost", toggle_done, toggle_lost);
  endtask

  // ===========================================================================
  // Resets during a batch
  // ===========================================================================

  task automatic test_batch_resets;
    logic [31:0] status;

    // ring reset in mid-walk: the batch goes on
    load_case(8);
    load_table(int'(case_info[0]) + 4);
    ring_write(SEQ_COUNT_ADDRESS, case_info[0]);
    fd_ready_percent   = 100;
    pair_ready_percent = 100;
    drain_percent      = 20;
    fd_transfers       = 0;
    pair_pops          = 0;
    check_walk         = 1'b1;
    ring_write(CONTROL_ADDRESS, 32'd1);
    wait (fd_transfers >= 40);
    ring_reset(RING_RESET_CYCLES);
    wait_idle(2000);
    if (fd_transfers != case_pairs) begin
      fail($sformatf("batch across a ring reset issued %0d of %0d pairs", fd_transfers, case_pairs));
    end

    // core reset in mid-walk: the batch ends, the table stays
    fd_transfers = 0;
    pair_pops    = 0;
    ring_write(CONTROL_ADDRESS, 32'd1);
    wait (fd_transfers >= 60);
    core_reset(CORE_RESET_CYCLES);
    check_walk = 1'b0;
    repeat (8) begin
      @(posedge clk);
    end
    read_status(status);
    if (status != 32'h20) begin
      fail($sformatf("status %08x after a core reset in mid-walk", status));
    end
    expect_register(SEQ_COUNT_ADDRESS, 32'd0, "sequence count after core reset");
    expect_register(9'h000, case_table[0], "table entry 0 after core reset");
    ring_write(STATUS_ADDRESS, 32'h20);

    // a fresh batch afterwards
    run_batch(0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "walk";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_half_ps  = 2500;
    ring_phase_ps = int'($urandom % 5000);
    if ((test == "crossing") || (test == "resets")) begin
      ring_half_ps = 2480 + int'($urandom % 41);
    end

    rst_n              = 1'b0;
    ring_rst_n         = 1'b0;
    in_valid_seen      = 1'b0;
    ring_in_valid      = 1'b0;
    ring_in_data       = 16'd0;
    fd_ready_percent   = 100;
    pair_ready_percent = 100;
    drain_percent      = 100;
    check_walk         = 1'b0;
    core_cycle         = 0;
    ring_cycle         = 0;
    for (int a = 0; a < 512; a++) begin
      performed_writes[a] = 0;
    end
    performed_reads = 0;
    toggle_done     = 0;
    toggle_lost     = 0;
    $readmemh("tests/cases/unit_control/index.hex", case_info, 0, 0);
    case_count     = int'(case_info[0]);
    clocks_running = 1'b1;

    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
    end
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    ring_idle(4);

    if (test == "walk") begin
      test_walk(1'b0);
    end else if (test == "stalls") begin
      test_walk(1'b1);
    end else if (test == "guard") begin
      test_guard;
    end else if (test == "ring") begin
      test_ring;
    end else if (test == "crossing") begin
      test_crossing(300);
    end else if (test == "resets") begin
      test_resets(48);
      test_batch_resets;
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

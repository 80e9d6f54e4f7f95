// =============================================================================
// abw_ring_node.sv : configuration ring node and its crossing side
// =============================================================================

module abw_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        scan_en,
  input  logic        core_reset_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        request,
  output logic [8:0]  address,
  output logic [31:0] write_data,
  output logic        read,
  input  logic        acknowledge,
  input  logic        completion_toggle,
  input  logic [31:0] read_data
);

  // frame types
  localparam logic [1:0] TYPE_WRITE    = 2'd0;
  localparam logic [1:0] TYPE_READ     = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [8:0] STATUS_ADDRESS = 9'h102;

  // frame handling
  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_TAKE    = 2'd2;
  localparam logic [1:0] MODE_DISCARD = 2'd3;

  // crossing
  localparam logic [1:0] CROSS_FREE        = 2'd0;
  localparam logic [1:0] CROSS_REQUEST     = 2'd1;
  localparam logic [1:0] CROSS_RELEASE     = 2'd2;
  localparam logic [1:0] CROSS_INTERRUPTED = 2'd3;

  // response insertion
  localparam logic [2:0] RESPONSE_IDLE    = 3'd0;
  localparam logic [2:0] RESPONSE_PENDING = 3'd1;
  localparam logic [2:0] RESPONSE_HEADER  = 3'd2;
  localparam logic [2:0] RESPONSE_LOW     = 3'd3;
  localparam logic [2:0] RESPONSE_HIGH    = 3'd4;
  localparam logic [2:0] RESPONSE_GAP     = 3'd5;

  // ===========================================================================
  // Input stage
  // ===========================================================================

  logic [15:0] in_data_q;
  logic        in_valid_q;
  logic        in_valid_prev_q;
  logic        armed_q;

  always_ff @(posedge ring_clk) begin
    in_data_q       <= ring_in_data;
    in_valid_q      <= ring_in_valid;
    in_valid_prev_q <= in_valid_q;
  end

  // After reset the line may be in the middle of a frame, so the input is
  // ignored until an idle cycle has been sampled after the release.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      armed_q <= 1'b0;
    end else if (!in_valid_q) begin
      armed_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Header decision
  // ===========================================================================

  logic [1:0] mode_q;
  logic [1:0] mode_next;
  logic [1:0] cross_state_q;
  logic [2:0] response_state_q;
  logic       header;
  logic [1:0] header_type;
  logic [4:0] header_hop;
  logic       header_access;
  logic       header_here;
  logic       sending;
  logic       busy;
  logic       collision_set;
  logic       overrun_set;

  assign header        = armed_q & in_valid_q & ~in_valid_prev_q;
  assign header_type   = in_data_q[15:14];
  assign header_hop    = in_data_q[13:9];
  assign header_access = (header_type == TYPE_WRITE) | (header_type == TYPE_READ);
  assign header_here   = header_hop == 5'd0;

  assign sending = response_state_q >= RESPONSE_HEADER;
  assign busy    = (cross_state_q != CROSS_FREE) | (response_state_q != RESPONSE_IDLE);

  always_comb begin
    mode_next     = MODE_FORWARD;
    collision_set = 1'b0;
    overrun_set   = 1'b0;
    if (sending) begin
      mode_next     = MODE_DISCARD;
      collision_set = header;
    end else if (header_access & header_here) begin
      if (busy) begin
        mode_next   = MODE_DISCARD;
        overrun_set = header;
      end else begin
        mode_next = MODE_TAKE;
      end
    end else if ((header_type == TYPE_RESERVED) & header_here) begin
      mode_next = MODE_DISCARD;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      mode_q <= MODE_IDLE;
    end else if (!in_valid_q) begin
      mode_q <= MODE_IDLE;
    end else if (header) begin
      mode_q <= mode_next;
    end
  end

  // ===========================================================================
  // Taken frames
  // ===========================================================================

  logic [1:0]  extra_words_q;
  logic        take_header;
  logic        take_word;
  logic        frame_end;
  logic        length_ok;
  logic        launch;
  logic [8:0]  address_q;
  logic        read_q;
  logic [15:0] data_low_q;
  logic [15:0] data_high_q;
  logic        data_low_clk;
  logic        data_high_clk;

  assign take_header = header & (mode_next == MODE_TAKE);
  assign take_word   = in_valid_q & (mode_q == MODE_TAKE);

  // words after the header, saturating so that over-long frames stay wrong
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      extra_words_q <= 2'd0;
    end else if (take_header) begin
      extra_words_q <= 2'd0;
    end else if (take_word & (extra_words_q != 2'd3)) begin
      extra_words_q <= extra_words_q + 2'd1;
    end
  end

  assign frame_end = ~in_valid_q & (mode_q == MODE_TAKE);
  assign length_ok = read_q ? (extra_words_q == 2'd0) : (extra_words_q == 2'd2);
  assign launch    = frame_end & length_ok;

  // held for the core, no reset
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      address_q <= in_data_q[8:0];
      read_q    <= header_type == TYPE_READ;
    end
  end

  abw_clock_gate u_gate_data_low (
    .clk       (ring_clk),
    .enable    (take_word & (extra_words_q == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (data_low_clk)
  );

  abw_clock_gate u_gate_data_high (
    .clk       (ring_clk),
    .enable    (take_word & (extra_words_q == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (data_high_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low_q <= in_data_q;
  end

  always_ff @(posedge data_high_clk) begin
    data_high_q <= in_data_q;
  end

  assign address    = address_q;
  assign read       = read_q;
  assign write_data = {data_high_q, data_low_q};

  // ===========================================================================
  // Crossing to the core clock
  // ===========================================================================

  logic acknowledge_sync;
  logic toggle_sync;
  logic request_q;
  logic toggle_reference_q;
  logic capture_core;
  logic capture_zero;
  logic complete_read;
  logic lost_set;

  abw_sync u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  abw_sync u_sync_toggle (
    .clk (ring_clk),
    .d   (completion_toggle),
    .q   (toggle_sync)
  );

  // A request is raised only while the core is seen out of reset with its
  // acknowledge low. An access that has seen the core in reset for three ring
  // cycles, which cover the lag with which the end of a reset shows here, is
  // settled as not performed. When a core reset hides the outcome of a raised
  // request, the completion toggle, compared one ring cycle after the reset is
  // seen, tells whether the access was performed.
  localparam logic [1:0] RESET_WAIT_LAST = 2'd2;

  logic       core_ready;
  logic       wait_expired;
  logic [1:0] wait_count_q;

  assign core_ready   = core_reset_n & !acknowledge_sync;
  assign wait_expired = (cross_state_q == CROSS_REQUEST) & !request_q & !core_reset_n &
                        (wait_count_q == RESET_WAIT_LAST);

  always_comb begin
    capture_core = 1'b0;
    capture_zero = wait_expired;
    lost_set     = wait_expired;
    case (cross_state_q)
      CROSS_REQUEST: begin
        capture_core = request_q & acknowledge_sync;
      end
      CROSS_INTERRUPTED: begin
        if (!acknowledge_sync) begin
          capture_core = toggle_sync != toggle_reference_q;
          capture_zero = toggle_sync == toggle_reference_q;
          lost_set     = toggle_sync == toggle_reference_q;
        end
      end
      default: begin
      end
    endcase
  end

  assign complete_read = read_q & (capture_core | capture_zero);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      cross_state_q <= CROSS_FREE;
      request_q     <= 1'b0;
    end else begin
      case (cross_state_q)
        CROSS_FREE: begin
          if (launch) begin
            cross_state_q <= CROSS_REQUEST;
          end
        end
        CROSS_REQUEST: begin
          if (!request_q) begin
            request_q <= core_ready;
            if (wait_expired) begin
              cross_state_q <= CROSS_FREE;
            end
          end else if (acknowledge_sync) begin
            request_q     <= 1'b0;
            cross_state_q <= CROSS_RELEASE;
          end else if (!core_reset_n) begin
            request_q     <= 1'b0;
            cross_state_q <= CROSS_INTERRUPTED;
          end
        end
        CROSS_RELEASE: begin
          if (!acknowledge_sync) begin
            cross_state_q <= CROSS_FREE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            cross_state_q <= CROSS_FREE;
          end
        end
      endcase
    end
  end

  // ring cycles in the request state that saw the core in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      wait_count_q <= 2'd0;
    end else if (cross_state_q != CROSS_REQUEST) begin
      wait_count_q <= 2'd0;
    end else if (!request_q & !core_reset_n) begin
      wait_count_q <= wait_count_q + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((cross_state_q == CROSS_REQUEST) & !request_q) begin
      toggle_reference_q <= toggle_sync;
    end
  end

  assign request = request_q;

  // ===========================================================================
  // Status bits held on the ring side
  // ===========================================================================

  logic       overrun_q;
  logic       collision_q;
  logic       lost_q;
  logic       status_clear;
  logic [2:0] clear_bits;

  assign status_clear = launch & !read_q & (address_q == STATUS_ADDRESS);
  assign clear_bits   = status_clear ? data_low_q[4:2] : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      overrun_q   <= 1'b0;
      collision_q <= 1'b0;
      lost_q      <= 1'b0;
    end else begin
      overrun_q   <= overrun_set | (overrun_q & !clear_bits[0]);
      collision_q <= collision_set | (collision_q & !clear_bits[1]);
      lost_q      <= lost_set | (lost_q & !clear_bits[2]);
    end
  end

  // ===========================================================================
  // Read response
  // ===========================================================================

  logic [31:0] response_data_q;
  logic [31:0] response_data_next;
  logic [31:0] status_merge;
  logic        response_clk;
  logic        forward_now;

  assign status_merge       = (address_q == STATUS_ADDRESS) ? {27'd0, lost_q, collision_q, overrun_q, 2'b00} : 32'd0;
  assign response_data_next = capture_core ? (read_data | status_merge) : 32'd0;

  abw_clock_gate u_gate_response (
    .clk       (ring_clk),
    .enable    (complete_read),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q <= response_data_next;
  end

  // The response waits while a frame is being forwarded. Once it has started,
  // every frame that arrives before its gap has passed is discarded.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      response_state_q <= RESPONSE_IDLE;
    end else begin
      case (response_state_q)
        RESPONSE_IDLE: begin
          if (complete_read) begin
            response_state_q <= RESPONSE_PENDING;
          end
        end
        RESPONSE_PENDING: begin
          if (!forward_now) begin
            response_state_q <= RESPONSE_HEADER;
          end
        end
        RESPONSE_HEADER: begin
          response_state_q <= RESPONSE_LOW;
        end
        RESPONSE_LOW: begin
          response_state_q <= RESPONSE_HIGH;
        end
        RESPONSE_HIGH: begin
          response_state_q <= RESPONSE_GAP;
        end
        default: begin
          response_state_q <= RESPONSE_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Output stage
  // ===========================================================================

  logic [15:0] out_data_q;
  logic        out_valid_q;
  logic [15:0] forward_data;
  logic [15:0] out_data_next;
  logic        out_valid_next;

  assign forward_now  = in_valid_q & (header ? (mode_next == MODE_FORWARD) : (mode_q == MODE_FORWARD));
  assign forward_data = (header & header_access) ? {header_type, header_hop - 5'd1, in_data_q[8:0]} : in_data_q;

  always_comb begin
    out_valid_next = 1'b1;
    case (response_state_q)
      RESPONSE_HEADER: begin
        out_data_next = {TYPE_RESPONSE, 5'd0, address_q};
      end
      RESPONSE_LOW: begin
        out_data_next = response_data_q[15:0];
      end
      RESPONSE_HIGH: begin
        out_data_next = response_data_q[31:16];
      end
      default: begin
        out_valid_next = forward_now;
        out_data_next  = forward_now ? forward_data : 16'd0;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= 16'd0;
    end else begin
      out_valid_q <= out_valid_next;
      out_data_q  <= out_data_next;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule

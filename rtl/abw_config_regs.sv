// =============================================================================
// abw_config_regs.sv : core-side register block behind the ring crossing
// =============================================================================

module abw_config_regs (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_n,
  input  logic        scan_en,
  input  logic        ring_request,
  input  logic [8:0]  ring_address,
  input  logic [31:0] ring_write_data,
  input  logic        ring_read,
  output logic        acknowledge,
  output logic        completion_toggle,
  output logic [31:0] read_data,
  output logic        start,
  output logic [8:0]  seq_count,
  input  logic        busy,
  input  logic [15:0] pair_count,
  output logic        table_enable,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data
);

  // register map
  localparam logic [8:0] CONTROL_ADDRESS    = 9'h100;
  localparam logic [8:0] SEQ_COUNT_ADDRESS  = 9'h101;
  localparam logic [8:0] STATUS_ADDRESS     = 9'h102;
  localparam logic [8:0] PAIR_COUNT_ADDRESS = 9'h103;

  // access sequence
  localparam logic [2:0] STATE_WAIT    = 3'd0;
  localparam logic [2:0] STATE_IDLE    = 3'd1;
  localparam logic [2:0] STATE_EXECUTE = 3'd2;
  localparam logic [2:0] STATE_TABLE   = 3'd3;
  localparam logic [2:0] STATE_ACK     = 3'd4;

  // ===========================================================================
  // Request from the ring
  // ===========================================================================

  logic       request_sync;
  logic [2:0] state_q;
  logic       capture;
  logic       capture_clk;
  logic [8:0] address_q;
  logic [31:0] write_data_q;
  logic       read_q;

  abw_sync u_sync_request (
    .clk (clk),
    .d   (ring_request),
    .q   (request_sync)
  );

  assign capture = (state_q == STATE_IDLE) & request_sync & ring_reset_n;

  // The ring holds these registers while its request is up.
  abw_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address_q    <= ring_address;
    write_data_q <= ring_write_data;
    read_q       <= ring_read;
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic is_offset;
  logic is_control;
  logic is_seq_count;
  logic is_status;
  logic is_pair_count;
  logic guarded;
  logic dropped;
  logic uses_table;
  logic executing;
  logic perform;

  assign is_offset     = ~address_q[8];
  assign is_control    = address_q == CONTROL_ADDRESS;
  assign is_seq_count  = address_q == SEQ_COUNT_ADDRESS;
  assign is_status     = address_q == STATUS_ADDRESS;
  assign is_pair_count = address_q == PAIR_COUNT_ADDRESS;

  assign guarded    = is_offset | is_control | is_seq_count;
  assign dropped    = busy & (read_q ? is_offset : guarded);
  assign uses_table = is_offset & ~busy;

  // Nothing is performed in a reset cycle. The completion toggle flips with
  // every performed access, so the ring can tell after a core reset whether
  // its access was done.
  assign executing = core_reset_n & (state_q == STATE_EXECUTE);
  assign perform   = (executing & ~(read_q & uses_table)) | (core_reset_n & (state_q == STATE_TABLE));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state_q <= STATE_WAIT;
    end else begin
      case (state_q)
        STATE_WAIT: begin
          if (ring_reset_n & !request_sync) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (!ring_reset_n) begin
            state_q <= STATE_WAIT;
          end else if (request_sync) begin
            state_q <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (read_q & uses_table) begin
            state_q <= STATE_TABLE;
          end else begin
            state_q <= STATE_ACK;
          end
        end
        STATE_TABLE: begin
          state_q <= STATE_ACK;
        end
        default: begin
          if (!request_sync) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Handshake and completion toggle
  // ===========================================================================

  logic acknowledge_q;
  logic toggle_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge_q <= 1'b0;
    end else if (perform) begin
      acknowledge_q <= 1'b1;
    end else if ((state_q == STATE_ACK) & !request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // The toggle must keep its value through a core reset, so only a ring
  // reset, after which the ring side expects no outcome, clears it.
  always_ff @(posedge clk) begin
    if (!ring_reset_n) begin
      toggle_q <= 1'b0;
    end else if (perform) begin
      toggle_q <= ~toggle_q;
    end
  end

  assign acknowledge       = acknowledge_q;
  assign completion_toggle = toggle_q;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic       write_access;
  logic [8:0] seq_count_q;
  logic       dropped_q;
  logic       core_reset_flag_q;

  assign write_access = perform & ~read_q & ~dropped;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      seq_count_q <= 9'd0;
    end else if (write_access & is_seq_count) begin
      seq_count_q <= write_data_q[8:0];
    end
  end

  // CORE_RESET reads 1 from the end of every core reset until cleared.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      dropped_q         <= 1'b0;
      core_reset_flag_q <= 1'b1;
    end else begin
      if (perform & dropped) begin
        dropped_q <= 1'b1;
      end else if (write_access & is_status & write_data_q[1]) begin
        dropped_q <= 1'b0;
      end
      if (write_access & is_status & write_data_q[5]) begin
        core_reset_flag_q <= 1'b0;
      end
    end
  end

  assign start     = write_access & is_control & write_data_q[0];
  assign seq_count = seq_count_q;

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_clk;
  logic [31:0] read_data_q;

  always_comb begin
    register_value = 32'd0;
    if (is_seq_count) begin
      register_value = {23'd0, seq_count_q};
    end else if (is_status) begin
      register_value = {26'd0, core_reset_flag_q, 3'b000, dropped_q, busy};
    end else if (is_pair_count) begin
      register_value = {16'd0, pair_count};
    end
  end

  assign read_value = (state_q == STATE_TABLE) ? table_read_data : register_value;

  abw_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (perform & read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // held for the ring, no reset
  always_ff @(posedge read_clk) begin
    read_data_q <= read_value;
  end

  assign read_data = read_data_q;

  // ===========================================================================
  // Offset table port
  // ===========================================================================

  assign table_enable     = executing & uses_table;
  assign table_write      = ~read_q;
  assign table_address    = address_q[7:0];
  assign table_write_data = write_data_q;

endmodule

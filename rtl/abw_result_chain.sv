// =============================================================================
// abw_result_chain.sv : tile result buffer and south-bound result chain
// =============================================================================

module abw_result_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head,

  // post unit results
  input  logic         probability_valid,
  input  logic [2:0]   probability_element,
  input  logic [15:0]  probability_value,
  input  logic         gradient_valid,
  input  logic [2:0]   gradient_element,
  input  logic [15:0]  gradient_value,
  output logic [127:0] probability_words,

  // chain from the north
  input  logic         res_in_valid,
  input  logic         res_in_last,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,

  // chain to the south
  output logic         res_out_valid,
  output logic         res_out_last,
  output logic [63:0]  res_out_data,
  input  logic         res_out_ready
);

  // ===========================================================================
  // Result buffer
  // ===========================================================================

  // Words 0 and 1 hold P of local rows 0 and 1, and words 2 and 3 hold dS.
  // Field e of each half is element e and has one writer.
  logic [255:0] buffer_q;

  for (genvar e = 0; e < 8; e++) begin : g_field
    logic        probability_clk;
    logic        gradient_clk;
    logic [15:0] probability_q;
    logic [15:0] gradient_q;

    abw_clock_gate u_gate_probability (
      .clk       (clk),
      .enable    (probability_valid && (probability_element == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (probability_clk)
    );

    abw_clock_gate u_gate_gradient (
      .clk       (clk),
      .enable    (gradient_valid && (gradient_element == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (gradient_clk)
    );

    always_ff @(posedge probability_clk) begin
      probability_q <= probability_value;
    end

    always_ff @(posedge gradient_clk) begin
      gradient_q <= gradient_value;
    end

    assign buffer_q[16*e +: 16]       = probability_q;
    assign buffer_q[128 + 16*e +: 16] = gradient_q;
  end

  assign probability_words = buffer_q[127:0];

  // dS of element 7 is the last result of a pair
  logic full_q;
  logic full_set;

  assign full_set = gradient_valid && (gradient_element == 3'd7);

  // ===========================================================================
  // Receiver from the north
  // ===========================================================================

  logic        upstream_valid;
  logic        upstream_last;
  logic [63:0] upstream_data;
  logic        upstream_take;

  abw_result_fifo u_receiver (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (res_in_valid),
    .in_last   (res_in_last),
    .in_data   (res_in_data),
    .in_ready  (res_in_ready),
    .out_valid (upstream_valid),
    .out_last  (upstream_last),
    .out_data  (upstream_data),
    .out_take  (upstream_take)
  );

  // ===========================================================================
  // Sender to the south
  // ===========================================================================

  logic       ready_q;
  logic       own_q;
  logic [1:0] word_q;
  logic       forwarding;
  logic       own_send;
  logic       send;
  logic       own_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= res_out_ready;
    end
  end

  // The chain head has no upstream words and sends only the tile's results.
  assign forwarding    = !head && !own_q;
  assign upstream_take = forwarding && ready_q && upstream_valid;
  assign own_send      = (head || own_q) && full_q && ready_q;
  assign send          = upstream_take || own_send;
  assign own_done      = own_send && (word_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_q  <= 1'b0;
      word_q <= '0;
      full_q <= 1'b0;
    end else begin
      if (upstream_take && upstream_last) begin
        own_q <= 1'b1;
      end else if (own_done) begin
        own_q <= 1'b0;
      end

      if (own_send) begin
        word_q <= word_q + 2'd1;
      end

      if (full_set) begin
        full_q <= 1'b1;
      end else if (own_done) begin
        full_q <= 1'b0;
      end
    end
  end

  // output flops, valid for one cycle per word
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
      res_out_last  <= 1'b0;
    end else begin
      res_out_valid <= send;
      res_out_last  <= own_done;
    end
  end

  abw_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_out_data <= forwarding ? upstream_data : buffer_q[64*word_q +: 64];
  end

endmodule

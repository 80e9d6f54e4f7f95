// =============================================================================
// abw_post.sv : post unit computing P and dS from accumulators
// =============================================================================

module abw_post (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // accumulator read, one a cycle in accumulator order
  input  logic         read_valid,
  input  logic [3:0]   read_index,
  input  logic [31:0]  read_data,

  // post copy of the pair state
  input  logic [7:0]   mask,
  input  logic [63:0]  lse,
  input  logic [63:0]  d,

  // P words 0 and 1 read back from the result buffer
  input  logic [127:0] probability_words,

  // results toward the result buffer
  output logic         probability_valid,
  output logic [2:0]   probability_element,
  output logic [15:0]  probability_value,
  output logic         gradient_valid,
  output logic [2:0]   gradient_element,
  output logic [15:0]  gradient_value
);

  // tag: {unmasked, accumulator index}
  localparam int TAG_WIDTH = 5;

  // ===========================================================================
  // Read capture
  // ===========================================================================

  logic        read_valid_q;
  logic        read_clk;
  logic [3:0]  read_index_q;
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  abw_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index_q <= read_index;
    read_data_q  <= read_data;
  end

  // ===========================================================================
  // Subtract LSE from S, D from dP
  // ===========================================================================

  // S accumulators take LSE of their row, dP accumulators D
  logic                 row;
  logic [31:0]          subtrahend;
  logic [TAG_WIDTH-1:0] sub_in_tag;

  assign row        = read_index_q[2];
  assign subtrahend = read_index_q[3] ? d[32*row +: 32] : lse[32*row +: 32];
  assign sub_in_tag = {mask[read_index_q[2:0]], read_index_q};

  logic                 sub_valid;
  logic [31:0]          difference;
  logic [TAG_WIDTH-1:0] sub_tag;

  abw_post_sub #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_sub (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (read_valid_q),
    .in_minuend     (read_data_q),
    .in_subtrahend  (subtrahend),
    .in_tag         (sub_in_tag),
    .out_valid      (sub_valid),
    .out_difference (difference),
    .out_tag        (sub_tag)
  );

  // ===========================================================================
  // P = exp2(S - LSE)
  // ===========================================================================

  // tag after the split: {unmasked, element}
  localparam int ELEMENT_TAG_WIDTH = 4;

  logic                         exp2_valid;
  logic [15:0]                  power;
  logic [ELEMENT_TAG_WIDTH-1:0] exp2_tag;

  abw_post_exp2 #(
    .TAG_WIDTH (ELEMENT_TAG_WIDTH)
  ) u_exp2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sub_valid & !sub_tag[3]),
    .in_value  (difference),
    .in_tag    ({sub_tag[4], sub_tag[2:0]}),
    .out_valid (exp2_valid),
    .out_power (power),
    .out_tag   (exp2_tag)
  );

  assign probability_valid   = exp2_valid;
  assign probability_element = exp2_tag[2:0];
  assign probability_value   = exp2_tag[3] ? power : 16'h0000;

  // ===========================================================================
  // dS = P x (dP - D)
  // ===========================================================================

  // P of an element lands in the result buffer at the same edge that brings
  // its dP difference out of the subtractor, and is read back from there
  // rather than kept twice. A stage added to exp2 needs one here as well.
  logic                         gather_enable;
  logic                         gather_valid;
  logic                         gather_clk;
  logic [15:0]                  gather_probability;
  logic [31:0]                  gather_difference;
  logic [ELEMENT_TAG_WIDTH-1:0] gather_tag;

  assign gather_enable = sub_valid & sub_tag[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= gather_enable;
    end
  end

  abw_clock_gate u_gate_gather (
    .clk       (clk),
    .enable    (gather_enable),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_probability <= probability_words[16*sub_tag[2:0] +: 16];
    gather_difference  <= difference;
    gather_tag         <= {sub_tag[4], sub_tag[2:0]};
  end

  logic                         mul_valid;
  logic [15:0]                  product;
  logic [ELEMENT_TAG_WIDTH-1:0] mul_tag;

  abw_post_mul #(
    .TAG_WIDTH (ELEMENT_TAG_WIDTH)
  ) u_mul (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (gather_valid),
    .in_factor       (gather_probability),
    .in_multiplicand (gather_difference),
    .in_tag          (gather_tag),
    .out_valid       (mul_valid),
    .out_product     (product),
    .out_tag         (mul_tag)
  );

  assign gradient_valid   = mul_valid;
  assign gradient_element = mul_tag[2:0];
  assign gradient_value   = mul_tag[3] ? product : 16'h0000;

endmodule

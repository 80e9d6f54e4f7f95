// =============================================================================
// abw_post_tb.sv : post unit against the model's P and dS
// =============================================================================

`timescale 1ns / 1ps

module abw_post_tb;

  localparam int MAXIMUM_GROUPS = 16384;

  logic [31:0]  info   [1];
  logic [135:0] state  [MAXIMUM_GROUPS];
  logic [31:0]  acc    [16 * MAXIMUM_GROUPS];
  logic [15:0]  expected [16 * MAXIMUM_GROUPS];

  string directory;
  int    groups;

  // ===========================================================================
  // Unit under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         read_valid;
  logic [3:0]   read_index;
  logic [31:0]  read_data;
  logic [7:0]   mask;
  logic [63:0]  lse;
  logic [63:0]  d;
  logic [127:0] probability_words;
  logic         probability_valid;
  logic [2:0]   probability_element;
  logic [15:0]  probability_value;
  logic         gradient_valid;
  logic [2:0]   gradient_element;
  logic [15:0]  gradient_value;

  abw_post dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .read_valid          (read_valid),
    .read_index          (read_index),
    .read_data           (read_data),
    .mask                (mask),
    .lse                 (lse),
    .d                   (d),
    .probability_words   (probability_words),
    .probability_valid   (probability_valid),
    .probability_element (probability_element),
    .probability_value   (probability_value),
    .gradient_valid      (gradient_valid),
    .gradient_element    (gradient_element),
    .gradient_value      (gradient_value)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // result buffer words 0 and 1, written as the tile writes them
  always_ff @(posedge clk) begin
    if (probability_valid) begin
      probability_words[16*probability_element +: 16] <= probability_value;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int probability_count;
  int gradient_count;
  int errors;

  task automatic check(input string name, input int count, input int offset,
                       input logic [2:0] element, input logic [15:0] value);
    int group;
    int line;
    group = count / 8;
    line  = 16 * group + offset + count % 8;
    if ((element !== 3'(count % 8)) || (value !== expected[line])) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s group %0d element %0d: got %h (element %0d), expected %h, acc %h state %h",
                 name, group, count % 8, value, element, expected[line], acc[line], state[group]);
      end
    end
  endtask

  // Outputs are sampled and inputs driven on the falling edge, clear of the
  // rising edge at which the gated stages load.
  always @(negedge clk) begin
    if (rst_n && probability_valid) begin
      check("P", probability_count, 0, probability_element, probability_value);
      probability_count++;
    end
    if (rst_n && gradient_valid) begin
      check("dS", gradient_count, 8, gradient_element, gradient_value);
      gradient_count++;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // The post copy changes one cycle after the first read of its group, as it
  // does in the tile. Every fourth gap is zero, so groups also run back to back.
  task automatic run_group(input int group, input int gap);
    for (int a = 0; a < 16; a++) begin
      read_valid <= 1'b1;
      read_index <= 4'(a);
      read_data  <= acc[16 * group + a];
      @(negedge clk);
      if (a == 0) begin
        mask <= state[group][135:128];
        d    <= state[group][127:64];
        lse  <= state[group][63:0];
      end
    end
    read_valid <= 1'b0;
    read_data  <= 'x;
    repeat (gap) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/unit_post";
    end
    $readmemh({directory, "/info.hex"}, info);
    groups = int'(info[0]);
    if (groups > MAXIMUM_GROUPS) begin
      $fatal(1, "too many groups: %0d", groups);
    end
    $readmemh({directory, "/state.hex"}, state, 0, groups - 1);
    $readmemh({directory, "/acc.hex"}, acc, 0, 16 * groups - 1);
    $readmemh({directory, "/expect.hex"}, expected, 0, 16 * groups - 1);

    probability_count = 0;
    gradient_count    = 0;
    errors            = 0;
    rst_n             = 1'b0;
    read_valid        = 1'b0;
    read_index        = '0;
    read_data         = '0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    for (int group = 0; group < groups; group++) begin
      run_group(group, (group % 4 == 0) ? 0 : $urandom_range(0, 6));
    end
    repeat (40) @(negedge clk);

    $display("post: %0d groups, %0d P and %0d dS results, %0d mismatches",
             groups, probability_count, gradient_count, errors);
    if ((errors == 0) && (probability_count == 8 * groups) && (gradient_count == 8 * groups)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100.0 * 16 * MAXIMUM_GROUPS);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

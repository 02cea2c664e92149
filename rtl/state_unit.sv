// ============================================================================
// state_unit.sv
// Poseidon state, constant registers and lane operand buses
// ============================================================================

module state_unit
  import poseidon_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_enable,

  // Leaf head
  input  logic [ELEMENT_WIDTH-1:0]         head_data,

  // Lanes
  input  logic [LANES*ELEMENT_WIDTH-1:0]   lane_result,
  output logic [LANES*ELEMENT_WIDTH-1:0]   lane_operand_a,
  output logic [LANES*ELEMENT_WIDTH-1:0]   lane_operand_b,
  output logic [ELEMENT_WIDTH-1:0]         digest_value,

  // Operand selects from the sequencer
  input  logic [LANES*2-1:0]               operand_a_select,
  input  logic [LANES*3-1:0]               operand_b_select,

  // Constant words from the banks
  input  logic [LANES-1:0]                 load_valid,
  input  logic [LANES*3-1:0]               load_digit,
  input  logic [LANES*DIGIT_WIDTH-1:0]     load_word,
  input  logic                             load_round_constant,

  // Adder issue
  input  logic                             add_issue,
  input  logic [1:0]                       add_a_index,
  input  logic                             add_a_zero,
  input  logic [2:0]                       add_b_select,
  input  logic [1:0]                       add_b_index,
  input  logic                             add_to_accumulator,
  input  logic [1:0]                       add_dest_index,
  output logic                             adder_busy
);

  // Operand select codes (b: 0..2 pick s0..s2, 4 the leaf or the plain 1)
  localparam logic [1:0] A_STATE    = 2'd0;
  localparam logic [1:0] A_RESULT   = 2'd1;
  localparam logic [2:0] B_RESULT   = 3'd3;

  // Adder b select codes
  localparam logic [2:0] ADD_B_ROUND_CONSTANT = 3'd0;
  localparam logic [2:0] ADD_B_ZERO           = 3'd1;
  localparam logic [2:0] ADD_B_ACCUMULATOR    = 3'd2;
  localparam logic [2:0] ADD_B_STATE          = 3'd3;

  logic [ELEMENT_WIDTH-1:0] state_element       [LANES];
  logic [ELEMENT_WIDTH-1:0] accumulator         [LANES];
  logic [ELEMENT_WIDTH-1:0] constant_element    [LANES];
  logic [ELEMENT_WIDTH-1:0] result_element      [LANES];
  logic [ELEMENT_WIDTH-1:0] round_constant;

  logic                     sum_valid;
  logic [ELEMENT_WIDTH-1:0] sum;
  logic [2:0]               sum_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign result_element[lane] = lane_result[lane*ELEMENT_WIDTH +: ELEMENT_WIDTH];
  end

  assign digest_value = result_element[0];

  // ==========================================================================
  // Constant registers
  // ==========================================================================
  // One clock gate per digit replaces the load-enable mux of 32 flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_constant
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                   digit_select;
      logic                   digit_clk;
      logic [DIGIT_WIDTH-1:0] digit_q;

      if (lane == 0) begin : g_first
        assign digit_select = load_valid[lane] && !load_round_constant && load_digit[lane*3 +: 3] == digit;
      end else begin : g_other
        assign digit_select = load_valid[lane] && load_digit[lane*3 +: 3] == digit;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (digit_select | reset),
        .scan_enable (scan_enable),
        .gated_clk   (digit_clk)
      );

      always_ff @(posedge digit_clk) begin
        digit_q <= load_word[lane*DIGIT_WIDTH +: DIGIT_WIDTH];
      end

      assign constant_element[lane][digit*DIGIT_WIDTH +: DIGIT_WIDTH] = digit_q;
    end
  end

  // ==========================================================================
  // Round-constant register
  // ==========================================================================
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_round_digit
    logic                   digit_select;
    logic                   digit_clk;
    logic [DIGIT_WIDTH-1:0] digit_q;

    assign digit_select = load_valid[0] && load_round_constant && load_digit[2:0] == digit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (digit_select | reset),
      .scan_enable (scan_enable),
      .gated_clk   (digit_clk)
    );

    always_ff @(posedge digit_clk) begin
      digit_q <= load_word[DIGIT_WIDTH-1:0];
    end

    assign round_constant[digit*DIGIT_WIDTH +: DIGIT_WIDTH] = digit_q;
  end

  // ==========================================================================
  // State and accumulators
  // ==========================================================================
  // Both are written only by the adder, tag = {accumulator, index}.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_state
    logic                     state_clk;
    logic                     accumulator_clk;
    logic [ELEMENT_WIDTH-1:0] state_q;
    logic [ELEMENT_WIDTH-1:0] accumulator_q;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      ((sum_valid && sum_tag == {1'b0, 2'(lane)}) | reset),
      .scan_enable (scan_enable),
      .gated_clk   (state_clk)
    );

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      ((sum_valid && sum_tag == {1'b1, 2'(lane)}) | reset),
      .scan_enable (scan_enable),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge state_clk) begin
      state_q <= sum;
    end

    always_ff @(posedge accumulator_clk) begin
      accumulator_q <= sum;
    end

    assign state_element[lane] = state_q;
    assign accumulator[lane]   = accumulator_q;
  end

  // ==========================================================================
  // Lane operand buses
  // ==========================================================================
  // The lane takes both operands into its own registers at start.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [1:0]               a_select;
    logic [2:0]               b_select;
    logic [ELEMENT_WIDTH-1:0] special;
    logic [ELEMENT_WIDTH-1:0] operand_a;
    logic [ELEMENT_WIDTH-1:0] operand_b;

    assign a_select = operand_a_select[lane*2 +: 2];
    assign b_select = operand_b_select[lane*3 +: 3];

    // Lane 0 takes the plain 1 of the out-conversion, the others a leaf
    if (lane == 0) begin : g_one
      assign special = ELEMENT_WIDTH'(1);
    end else begin : g_leaf
      assign special = head_data;
    end

    always_comb begin
      case (a_select)
        A_STATE:  operand_a = state_element[lane];
        A_RESULT: operand_a = result_element[lane];
        default:  operand_a = constant_element[lane];
      endcase
    end

    always_comb begin
      case (b_select)
        3'd0:      operand_b = state_element[0];
        3'd1:      operand_b = state_element[1];
        3'd2:      operand_b = state_element[2];
        B_RESULT:  operand_b = result_element[lane];
        default:   operand_b = special;
      endcase
    end

    assign lane_operand_a[lane*ELEMENT_WIDTH +: ELEMENT_WIDTH] = operand_a;
    assign lane_operand_b[lane*ELEMENT_WIDTH +: ELEMENT_WIDTH] = operand_b;
  end

  // ==========================================================================
  // Adder operands
  // ==========================================================================
  logic [ELEMENT_WIDTH-1:0] add_a;
  logic [ELEMENT_WIDTH-1:0] add_b;

  always_comb begin
    case (add_a_index)
      2'd0:    add_a = result_element[0];
      2'd1:    add_a = result_element[1];
      default: add_a = result_element[2];
    endcase
    if (add_a_zero) begin
      add_a = '0;
    end
  end

  // As addend b the schedule takes no state element other than s1 and s2,
  // and no lane result other than that of lane 2, so only those are decoded.
  logic [ELEMENT_WIDTH-1:0] indexed_accumulator;
  logic [ELEMENT_WIDTH-1:0] indexed_state;

  always_comb begin
    case (add_b_index)
      2'd0:    indexed_accumulator = accumulator[0];
      2'd1:    indexed_accumulator = accumulator[1];
      default: indexed_accumulator = accumulator[2];
    endcase
  end

  assign indexed_state = (add_b_index == 2'd1) ? state_element[1] : state_element[2];

  always_comb begin
    case (add_b_select)
      ADD_B_ROUND_CONSTANT: add_b = round_constant;
      ADD_B_ZERO:           add_b = '0;
      ADD_B_ACCUMULATOR:    add_b = indexed_accumulator;
      ADD_B_STATE:          add_b = indexed_state;
      default:              add_b = result_element[2];
    endcase
  end

  // ==========================================================================
  // Modular adder
  // ==========================================================================
  modular_adder #(
    .TAG_WIDTH (3)
  ) u_adder (
    .clk          (clk),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .issue        (add_issue),
    .operand_a    (add_a),
    .operand_b    (add_b),
    .issue_tag    ({add_to_accumulator, add_dest_index}),
    .result_valid (sum_valid),
    .result       (sum),
    .result_tag   (sum_tag),
    .busy         (adder_busy)
  );

endmodule

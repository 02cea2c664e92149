// ============================================================================
// round_constant_reset_check.sv
// Round-constant digit 0 after reset never reaches a lane
// ============================================================================

module round_constant_reset_check
  import poseidon_pkg::*;
(
  input logic                           clk,
  input logic                           reset,
  input logic                           run_enable,
  input logic                           const_req,
  input logic                           const_write,
  input logic [11:0]                    const_word,
  input logic                           head_valid,
  input logic [8:0]                     head_level,
  input logic                           digest_ready,
  input logic [LANES-1:0]               lane_done
);

  // Adder b select codes
  localparam logic [2:0] ADD_B_ROUND_CONSTANT = 3'd0;
  localparam logic [2:0] ADD_B_ZERO           = 3'd1;
  localparam logic [2:0] ADD_B_ACCUMULATOR    = 3'd2;
  localparam logic [2:0] ADD_B_STATE          = 3'd3;

  logic [LANES-1:0]             lane_start;
  logic [LANES*2-1:0]           operand_a_select;
  logic [LANES*3-1:0]           operand_b_select;
  logic [LANES-1:0]             load_valid;
  logic [LANES*3-1:0]           load_digit;
  logic [LANES*DIGIT_WIDTH-1:0] load_word;
  logic                         load_round_constant;
  logic                         add_issue;
  logic [1:0]                   add_a_index;
  logic                         add_a_zero;
  logic [2:0]                   add_b_select;
  logic [1:0]                   add_b_index;
  logic                         add_to_accumulator;
  logic [1:0]                   add_dest_index;
  logic                         adder_busy;

  round_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .run_enable          (run_enable),
    .busy                (),
    .perf_compression    (),
    .perf_product        (),
    .const_req           (const_req),
    .const_write         (const_write),
    .const_word          (const_word),
    .const_wdata         ('0),
    .const_ack           (),
    .const_error         (),
    .const_rdata         (),
    .head_valid          (head_valid),
    .head_index          ('0),
    .head_level          (head_level),
    .head_pop            (),
    .digest_valid        (),
    .digest_ready        (digest_ready),
    .digest_index        (),
    .lane_start          (lane_start),
    .lane_done           (lane_done),
    .bank_req            (),
    .bank_write          (),
    .bank_addr           (),
    .bank_wdata          (),
    .bank_rdata          ('0),
    .operand_a_select    (operand_a_select),
    .operand_b_select    (operand_b_select),
    .load_valid          (load_valid),
    .load_digit          (load_digit),
    .load_word           (load_word),
    .load_round_constant (load_round_constant),
    .add_issue           (add_issue),
    .add_a_index         (add_a_index),
    .add_a_zero          (add_a_zero),
    .add_b_select        (add_b_select),
    .add_b_index         (add_b_index),
    .add_to_accumulator  (add_to_accumulator),
    .add_dest_index      (add_dest_index),
    .adder_busy          (adder_busy)
  );

  // Data inputs stay out of the cone of the gate enables
  state_unit u_state_unit (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (1'b0),
    .head_data           ('0),
    .lane_result         ('0),
    .lane_operand_a      (),
    .lane_operand_b      (),
    .digest_value        (),
    .operand_a_select    (operand_a_select),
    .operand_b_select    (operand_b_select),
    .load_valid          (load_valid),
    .load_digit          (load_digit),
    .load_word           (load_word),
    .load_round_constant (load_round_constant),
    .add_issue           (add_issue),
    .add_a_index         (add_a_index),
    .add_a_zero          (add_a_zero),
    .add_b_select        (add_b_select),
    .add_b_index         (add_b_index),
    .add_to_accumulator  (add_to_accumulator),
    .add_dest_index      (add_dest_index),
    .adder_busy          (adder_busy)
  );

  // ==========================================================================
  // Registers that the mutant can hold differently
  // ==========================================================================
  // A flag is set where the mutant's register may differ from the
  // original's. Each follows its register's own gate enable in the state
  // unit and the source that the register loads. Constants, lane results and
  // the leaf are the same in both versions.
  logic             digit_dirty;
  logic             operand_dirty;
  logic             sum_dirty;
  logic [LANES-1:0] state_dirty;
  logic [LANES-1:0] accumulator_dirty;
  logic             add_b_dirty;

  always_comb begin
    case (add_b_select)
      ADD_B_ROUND_CONSTANT: add_b_dirty = digit_dirty;
      ADD_B_ZERO:           add_b_dirty = 1'b0;
      ADD_B_ACCUMULATOR:    add_b_dirty = accumulator_dirty[(add_b_index > 2'd1) ? 2'd2 : add_b_index];
      ADD_B_STATE:          add_b_dirty = state_dirty[(add_b_index == 2'd1) ? 2'd1 : 2'd2];
      default:              add_b_dirty = 1'b0;
    endcase
  end

  // Digit 0: the original loads load_word at a reset edge, the mutant holds
  always_ff @(posedge clk) begin
    if (u_state_unit.g_round_digit[0].digit_select) begin
      digit_dirty <= 1'b0;
    end else if (reset) begin
      digit_dirty <= 1'b1;
    end
  end

  // operand_generate and operand_propagate take add_a and add_b
  always_ff @(posedge clk) begin
    if (u_state_unit.u_adder.u_operand_gate.enable) begin
      operand_dirty <= add_b_dirty;
    end
  end

  // sum_q and reduce_q take the operand stage
  always_ff @(posedge clk) begin
    if (u_state_unit.u_adder.u_sum_gate.enable) begin
      sum_dirty <= operand_dirty;
    end
  end

  // State and accumulators take the reduced sum
  for (genvar lane = 0; lane < LANES; lane++) begin : g_dirty
    always_ff @(posedge clk) begin
      if (u_state_unit.g_state[lane].u_state_gate.enable) begin
        state_dirty[lane] <= sum_dirty;
      end
      if (u_state_unit.g_state[lane].u_accumulator_gate.enable) begin
        accumulator_dirty[lane] <= sum_dirty;
      end
    end
  end

  // ==========================================================================
  // Claim
  // ==========================================================================
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // A lane takes its operands only in a start cycle. Its a operand reads the
  // state for code 0, and its b operand reads s0 to s2 for codes 0 to 2.
  logic [LANES-1:0] dirty_read;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dirty_read[lane] = lane_start[lane]
                      && ((operand_a_select[lane*2 +: 2] == 2'd0 && state_dirty[lane])
                       || (operand_b_select[lane*3 +: 3] <= 3'd2 && state_dirty[operand_b_select[lane*3 +: 2]]));
    end
    if (reset_seen) begin
      assert (dirty_read == '0);
    end
  end

endmodule

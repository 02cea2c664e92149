// ============================================================================
// constant_done_check.sv
// Lane 0 constant-done mutant held in step with the sequencer
// ============================================================================

module constant_done_check
  import poseidon_pkg::*;
#(
  // Sequencer count at lane done
  parameter logic [7:0] PRODUCT_TIME = 8'd131
)
(
  input logic                   clk,
  input logic                   reset,
  input logic                   run_enable,
  input logic                   const_req,
  input logic                   const_write,
  input logic [11:0]            const_word,
  input logic                   head_valid,
  input logic [8:0]             head_level,
  input logic                   digest_ready
);

  logic [LANES-1:0]   lane_start;
  logic [LANES-1:0]   lane_done;
  logic               adder_busy;
  logic [LANES*2-1:0] operand_a_select;
  logic [LANES*3-1:0] operand_b_select;
  logic [LANES-1:0]   load_valid;
  logic [LANES*3-1:0] load_digit;
  logic               load_round_constant;
  logic               add_issue;
  logic [1:0]         add_a_index;
  logic               add_a_zero;
  logic [2:0]         add_b_select;
  logic [1:0]         add_b_index;
  logic               add_to_accumulator;
  logic [1:0]         add_dest_index;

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
    .load_word           (),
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

  // Real lanes for their fixed product time, gates open (icg_open.sv) and
  // operands out of the cone
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    montgomery_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (1'b0),
      .start       (lane_start[lane]),
      .operand_a   ('0),
      .operand_b   ('0),
      .busy        (),
      .done        (lane_done[lane]),
      .result      ()
    );
  end

  // The adder's valid stages give the drain its real length. Data inputs
  // stay out of the cone.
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
    .load_word           ('0),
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
  // Codes
  // ==========================================================================
  localparam logic [2:0] MAIN_IDLE  = 3'd0;
  localparam logic [2:0] MAIN_LEFT  = 3'd1;
  localparam logic [2:0] MAIN_RIGHT = 3'd2;
  localparam logic [2:0] MAIN_ISSUE = 3'd3;
  localparam logic [2:0] MAIN_WAIT  = 3'd4;
  localparam logic [2:0] MAIN_ADD   = 3'd5;
  localparam logic [2:0] MAIN_DRAIN = 3'd6;
  localparam logic [2:0] MAIN_PUSH  = 3'd7;

  localparam logic [2:0] STAGE_CONVERT    = 3'd0;
  localparam logic [2:0] STAGE_FULL_FIRST = 3'd1;
  localparam logic [2:0] STAGE_PARTIAL    = 3'd2;
  localparam logic [2:0] STAGE_FULL_LAST  = 3'd3;
  localparam logic [2:0] STAGE_OUT        = 3'd4;

  localparam logic [2:0] SEGMENT_MDS_FIRST  = 3'd1;
  localparam logic [2:0] SEGMENT_PRE_SPARSE = 3'd2;
  localparam logic [2:0] SEGMENT_PARTIAL    = 3'd3;
  localparam logic [2:0] SEGMENT_MDS_LAST   = 3'd4;
  localparam logic [2:0] SEGMENT_END        = 3'd5;

  localparam logic [1:0] KIND_CONSTANT       = 2'd0;
  localparam logic [1:0] KIND_ROUND_CONSTANT = 2'd1;
  localparam logic [1:0] KIND_ACCESS         = 2'd2;

  // ==========================================================================
  // Sequencer state
  // ==========================================================================
  logic [2:0]       main_state;
  logic [2:0]       stage;
  logic [5:0]       round;
  logic [2:0]       step;
  logic [1:0]       add_count;
  logic             busy;
  logic [LANES-1:0] decision;
  logic [LANES-1:0] uses;
  logic [LANES-1:0] constant_valid;
  logic [LANES-1:0] constant_consume;
  logic [LANES-1:0] constant_loading;
  logic [LANES-1:0] start_constant;
  logic [LANES-1:0] engine_active;
  logic [LANES-1:0] segment_end;
  logic [2:0]       engine_digit [LANES];
  logic             engine_round_constant;
  logic             round_valid;
  logic             round_loading;
  logic             round_consume;
  logic [6:0]       round_count;

  assign main_state            = u_sequencer.main_state;
  assign stage                 = u_sequencer.stage;
  assign round                 = u_sequencer.round;
  assign step                  = u_sequencer.step;
  assign add_count             = u_sequencer.add_count;
  assign busy                  = u_sequencer.busy_q;
  assign decision              = u_sequencer.start_decision;
  assign uses                  = u_sequencer.issue_uses_constant;
  assign constant_valid        = u_sequencer.constant_valid;
  assign constant_consume      = u_sequencer.constant_consume;
  assign engine_round_constant = u_sequencer.g_fetch[0].engine_round_constant;
  assign round_valid           = u_sequencer.round_constant_valid;
  assign round_loading         = u_sequencer.round_constant_loading;
  assign round_consume         = u_sequencer.round_constant_consume;
  assign round_count           = u_sequencer.round_constant_count;

  // Tag stages that carry the last digit of a constant or round constant
  logic [3:0] tag_last_constant [LANES];
  logic [3:0] tag_last_round;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch_state
    assign constant_loading[lane] = u_sequencer.g_fetch[lane].constant_loading;
    assign start_constant[lane]   = u_sequencer.g_fetch[lane].start_constant;
    assign engine_active[lane]    = u_sequencer.g_fetch[lane].engine_active;
    assign engine_digit[lane]     = u_sequencer.g_fetch[lane].engine_digit;
    assign segment_end[lane]      = u_sequencer.g_fetch[lane].segment == SEGMENT_END;
    for (genvar index = 0; index < 4; index++) begin : g_tag
      assign tag_last_constant[lane][index] = u_sequencer.g_fetch[lane].tag_valid[index]
                                           && u_sequencer.g_fetch[lane].tag_kind[index] == KIND_CONSTANT
                                           && u_sequencer.g_fetch[lane].tag_digit[index] == 3'd7;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_round_tag
    assign tag_last_round[index] = u_sequencer.g_fetch[0].tag_valid[index]
                                && u_sequencer.g_fetch[0].tag_kind[index] == KIND_ROUND_CONSTANT
                                && u_sequencer.g_fetch[0].tag_digit[index] == 3'd7;
  end

  // ==========================================================================
  // Shadow of the mutant's lane 0 constant status
  // ==========================================================================
  // The mutated done is read only by constant_valid[0] and constant_loading[0].
  // These two flops are modelled here with the mutant's done, and the claims
  // below show that they never change the lane 0 fetch start or a start
  // decision, the only logic that reads them. So the mutant loads the same
  // value as the original into every other flop and drives the same outputs.
  logic             mutant_done;
  logic             mutant_valid;
  logic             mutant_loading;
  logic             mutant_start;
  logic [LANES-1:0] mutant_constant_valid;
  logic [LANES-1:0] mutant_decision;
  logic             mutant_consume;

  assign mutant_done           = u_sequencer.g_fetch[0].tag_digit[3] == 3'd7;
  assign mutant_constant_valid = {constant_valid[2:1], mutant_valid};

  assign mutant_start = busy
                     && !engine_active[0]
                     && !mutant_valid
                     && !mutant_loading
                     && !segment_end[0];

  always_comb begin
    mutant_decision = decision;
    if (main_state == MAIN_ISSUE) begin
      mutant_decision = ((mutant_constant_valid & uses) == uses) ? u_sequencer.issue_mask : '0;
    end
  end

  assign mutant_consume = mutant_decision[0] && uses[0] && main_state == MAIN_ISSUE;

  always_ff @(posedge clk) begin
    if (reset || u_sequencer.start_now) begin
      mutant_valid   <= 1'b0;
      mutant_loading <= 1'b0;
    end else begin
      if (mutant_start) begin
        mutant_loading <= 1'b1;
      end
      if (mutant_done) begin
        mutant_loading <= 1'b0;
      end
      if (mutant_done) begin
        mutant_valid <= 1'b1;
      end else if (mutant_consume) begin
        mutant_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================
  // Flops start anywhere, so the claims hold from the first reset edge on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (mutant_start == start_constant[0]);
      assert (mutant_decision == decision);
    end
  end

  // ==========================================================================
  // Ages
  // ==========================================================================
  // Cycles since the last start decision, since the last consume of each
  // lane's constant and since the last round-constant consume. The constant
  // and round-constant ages also restart with a compression. All saturate.
  logic [7:0]       since_decision;
  logic [LANES-1:0] last_mask;
  logic [7:0]       constant_age [LANES];
  logic [7:0]       round_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_decision <= '0;
      last_mask      <= '0;
    end else if (decision != '0) begin
      since_decision <= '0;
      last_mask      <= decision;
    end else if (since_decision != '1) begin
      since_decision <= since_decision + 8'd1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset || u_sequencer.start_now || constant_consume[lane]) begin
        constant_age[lane] <= '0;
      end else if (constant_age[lane] != '1) begin
        constant_age[lane] <= constant_age[lane] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || u_sequencer.start_now || round_consume) begin
      round_age <= '0;
    end else if (round_age != '1) begin
      round_age <= round_age + 8'd1;
    end
  end

  // ==========================================================================
  // Schedule counts
  // ==========================================================================
  // Round constants and lane 0 constants consumed by the schedule up to its
  // present step, and lane 0 fetches started by the cursor
  logic       step_uses_round;
  logic [6:0] round_used;
  logic [6:0] lane_zero_used;
  logic [6:0] lane_zero_started;
  logic [2:0] past_first;

  assign past_first = (step > 3'd3) ? step - 3'd3 : 3'd0;

  always_comb begin
    step_uses_round = 1'b0;
    round_used      = '0;
    lane_zero_used  = '0;
    case (stage)
      STAGE_CONVERT: begin
        step_uses_round = 1'b1;
      end
      STAGE_FULL_FIRST: begin
        step_uses_round = step == 3'd2;
        round_used      = 7'd3 + 7'd3 * 7'(round) + ((step > 3'd2) ? 7'd3 : 7'd0);
        lane_zero_used  = 7'd3 * 7'(round) + 7'(past_first);
      end
      STAGE_PARTIAL: begin
        step_uses_round = step == 3'd2;
        round_used      = 7'd15 + 7'(round) + ((step > 3'd2) ? 7'd1 : 7'd0);
        lane_zero_used  = 7'd12 + 7'(round);
      end
      STAGE_FULL_LAST: begin
        step_uses_round = step == 3'd2 && round != 6'd3;
        round_used      = 7'd72 + 7'd3 * 7'(round) + ((step > 3'd2 && round != 6'd3) ? 7'd3 : 7'd0);
        lane_zero_used  = 7'd69 + 7'd3 * 7'(round) + 7'(past_first);
      end
      default: begin
        round_used      = 7'd81;
        lane_zero_used  = 7'd81;
      end
    endcase
    if ((main_state == MAIN_ADD || main_state == MAIN_DRAIN) && step_uses_round) begin
      round_used = round_used + 7'(add_count);
    end
    if ((main_state == MAIN_WAIT || main_state == MAIN_ADD || main_state == MAIN_DRAIN) && uses[0]) begin
      lane_zero_used = lane_zero_used + 7'd1;
    end
  end

  always_comb begin
    case (u_sequencer.g_fetch[0].segment)
      SEGMENT_MDS_FIRST:  lane_zero_started = 7'd3 * 7'(u_sequencer.g_fetch[0].cursor_round) + 7'(u_sequencer.g_fetch[0].column);
      SEGMENT_PRE_SPARSE: lane_zero_started = 7'd9 + 7'(u_sequencer.g_fetch[0].column);
      SEGMENT_PARTIAL:    lane_zero_started = 7'd12 + 7'(u_sequencer.g_fetch[0].cursor_round);
      SEGMENT_MDS_LAST:   lane_zero_started = 7'd69 + 7'd3 * 7'(u_sequencer.g_fetch[0].cursor_round) + 7'(u_sequencer.g_fetch[0].column);
      default:            lane_zero_started = 7'd81;
    endcase
  end

  // ==========================================================================
  // Invariants that make the claims inductive
  // ==========================================================================
  // A fetch runs 8 cycles in the engine and 4 in the tags. A product runs
  // PRODUCT_TIME cycles, so no issue falls within a fetch of the last start
  // decision. The schedule counts tie the end of the lane 0 cursor to the
  // last round constant, so no round constant is loading once lane 0 has
  // started its last fetch.
  function automatic logic at_most_one(logic [4:0] bits);
    return (bits & (bits - 5'd1)) == '0;
  endfunction

  logic [7:0] progress [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_invariant
    logic       pending;
    logic       issuing;
    logic       lane_busy;
    logic       done;
    logic       valid_1;
    logic       valid_2;
    logic       last_1;
    logic       last_2;
    logic [6:0] operation;
    logic [7:0] count;

    assign pending   = u_sequencer.pending[lane];
    assign issuing   = g_lane[lane].u_lane.issuing;
    assign lane_busy = g_lane[lane].u_lane.busy_q;
    assign done      = g_lane[lane].u_lane.done_q;
    assign valid_1   = g_lane[lane].u_lane.valid_1;
    assign valid_2   = g_lane[lane].u_lane.valid_2;
    assign last_1    = g_lane[lane].u_lane.last_1;
    assign last_2    = g_lane[lane].u_lane.last_2;
    assign operation = g_lane[lane].u_lane.operation;
    assign count     = u_sequencer.product_count[lane];

    assign progress[lane] = lane_start[lane] ? 8'd0 : count;

    always_comb begin
      if (reset_seen) begin
        // Lane timing
        if (!pending) begin
          assert (!lane_start[lane] && !lane_busy && !issuing && !valid_1 && !valid_2 && !done && operation == '0);
        end
        if (lane_start[lane]) begin
          assert (pending && !lane_busy && !issuing && !valid_1 && !valid_2 && !last_1 && !done && operation == '0);
        end
        if (issuing) begin
          assert (pending && lane_busy && !lane_start[lane] && !done && !last_1 && !last_2);
          assert (valid_1 == (operation != '0) && valid_2 == (operation > 7'd1));
          assert (count == 8'(operation) + 8'd1);
        end
        if (lane_busy && !issuing) begin
          assert (pending && !lane_start[lane] && !done && operation == '0);
          assert ((count == PRODUCT_TIME - 8'd2 && valid_1 && last_1 && valid_2 && !last_2)
               || (count == PRODUCT_TIME - 8'd1 && !valid_1 && !last_1 && valid_2 && last_2));
        end
        if (done) begin
          assert (pending && !lane_busy && !issuing && !lane_start[lane] && !valid_1 && !valid_2 && !last_1 && !last_2);
          assert (operation == '0 && count == PRODUCT_TIME);
        end
        if (pending) begin
          assert (lane_start[lane] || lane_busy || done);
        end

        // Lanes of the last decision
        if (main_state == MAIN_RIGHT || main_state == MAIN_WAIT) begin
          if (last_mask[lane]) begin
            if (pending) begin
              assert (progress[lane] == since_decision);
            end else begin
              assert (since_decision >= PRODUCT_TIME + 8'd1);
            end
          end
        end

        // Constant fetch
        if (constant_loading[lane]) begin
          assert (busy && !constant_valid[lane]);
        end
        if (engine_active[lane]) begin
          assert (busy && engine_digit[lane] != 3'd0);
        end
        if (main_state != MAIN_LEFT && main_state != MAIN_IDLE) begin
          assert (constant_age[lane] >= since_decision);
        end
        if (busy && constant_valid[lane]) begin
          assert (constant_age[lane] >= 8'd12);
        end
        if (main_state == MAIN_LEFT) begin
          assert (constant_age[lane] == round_age);
        end
        if (main_state == MAIN_ISSUE && uses[lane]) begin
          assert (constant_valid[lane] || (segment_end[lane] && !constant_loading[lane]));
        end
        for (int index = 0; index < 4; index++) begin
          if (u_sequencer.g_fetch[lane].tag_digit[index] == 3'd7) begin
            assert (u_sequencer.g_fetch[lane].tag_valid[index] && u_sequencer.g_fetch[lane].tag_kind[index] != KIND_ACCESS);
          end
        end
      end
    end
  end

  // Lanes 1 and 2 fetch in the cycle after a consume
  for (genvar lane = 1; lane < LANES; lane++) begin : g_other_fetch
    always_comb begin
      if (reset_seen) begin
        assert (at_most_one({engine_active[lane], tag_last_constant[lane]}));
        assert (constant_loading[lane] == (engine_active[lane] || tag_last_constant[lane] != '0));
        if (engine_active[lane]) begin
          assert (constant_age[lane] == 8'(engine_digit[lane]));
        end
        for (int index = 0; index < 4; index++) begin
          if (tag_last_constant[lane][index]) begin
            assert (constant_age[lane] == 8'd8 + 8'(index));
          end
        end
        if (busy && !constant_valid[lane] && !constant_loading[lane] && !segment_end[lane]) begin
          assert (constant_age[lane] == '0 && !engine_active[lane]);
        end
        assert (!u_sequencer.g_fetch[lane].engine_round_constant);
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      // Lane 0 engine, shared with the round constants
      assert (at_most_one({engine_active[0] && !engine_round_constant, tag_last_constant[0]}));
      assert (constant_loading[0] == ((engine_active[0] && !engine_round_constant) || tag_last_constant[0] != '0));
      assert (at_most_one({engine_active[0] && engine_round_constant, tag_last_round}));
      assert (round_loading == ((engine_active[0] && engine_round_constant) || tag_last_round != '0));
      if (engine_active[0] && !engine_round_constant) begin
        assert (constant_age[0] <= 8'(engine_digit[0]) + 8'd7);
        assert (constant_age[0] >= 8'(engine_digit[0]));
      end
      for (int index = 0; index < 4; index++) begin
        if (tag_last_constant[0][index]) begin
          assert (constant_age[0] <= 8'd15 + 8'(index));
          assert (constant_age[0] >= 8'd8 + 8'(index));
        end
        if (tag_last_round[index]) begin
          assert (round_age <= 8'd16 + 8'(index));
          assert (round_age >= 8'd8 + 8'(index));
        end
      end
      if (engine_active[0] && engine_round_constant) begin
        assert (round_age <= 8'(engine_digit[0]) + 8'd8);
        assert (round_age >= 8'(engine_digit[0]));
      end
      if (busy && !constant_valid[0] && !constant_loading[0] && !segment_end[0]) begin
        assert (constant_age[0] <= 8'd7);
        if (engine_active[0]) begin
          assert (engine_round_constant && constant_age[0] < 8'(engine_digit[0]));
        end
      end
      if (busy && !round_valid && !round_loading && round_count != 7'd81) begin
        assert (round_age <= 8'd8);
        if (engine_active[0]) begin
          assert (!engine_round_constant && round_age <= 8'(engine_digit[0]));
        end
        if (main_state != MAIN_LEFT) begin
          assert (round_age == '0 && !engine_active[0]);
        end
      end
      if (round_loading) begin
        assert (busy && !round_valid);
      end

      // Main sequence
      if (main_state != MAIN_RIGHT && main_state != MAIN_WAIT) begin
        assert (u_sequencer.pending == '0 && lane_start == '0);
      end
      if (main_state == MAIN_RIGHT) begin
        assert (round_age >= 8'd13);
        assert (last_mask == 3'b010);
        assert (!u_sequencer.pending[0] && !u_sequencer.pending[2] && !lane_start[0] && !lane_start[2]);
      end
      if (main_state == MAIN_WAIT) begin
        assert (last_mask != '0);
      end
      if (main_state == MAIN_ISSUE || main_state == MAIN_ADD || main_state == MAIN_DRAIN || main_state == MAIN_PUSH) begin
        assert (since_decision >= PRODUCT_TIME + 8'd1);
      end
      if (main_state != MAIN_IDLE) begin
        assert (busy);
      end else begin
        assert (!busy);
      end
      if (main_state == MAIN_LEFT || main_state == MAIN_RIGHT) begin
        assert (stage == STAGE_CONVERT);
      end
      if (main_state == MAIN_PUSH) begin
        assert (stage == STAGE_OUT);
      end

      // Round-constant fetch against drain and issue
      if (main_state == MAIN_RIGHT || main_state == MAIN_WAIT || main_state == MAIN_PUSH
       || ((main_state == MAIN_ADD || main_state == MAIN_DRAIN) && !step_uses_round)) begin
        assert (round_age >= since_decision);
      end
      if (main_state == MAIN_DRAIN && step_uses_round) begin
        assert (round_age <= 8'd3);
      end
      if (main_state == MAIN_ISSUE && round_loading) begin
        assert (round_age <= 8'd4 || (uses & constant_valid) != uses);
      end

      // Schedule position
      case (stage)
        STAGE_CONVERT:    assert (round == '0 && step == '0);
        STAGE_FULL_FIRST: assert (round <= 6'd3 && step <= 3'd5);
        STAGE_PARTIAL:    assert (round <= 6'd56 && step <= 3'd3);
        STAGE_FULL_LAST:  assert (round <= 6'd3 && step <= 3'd5);
        STAGE_OUT:        assert (round == '0 && step == '0);
        default:          assert (1'b0);
      endcase
      if (main_state == MAIN_ADD) begin
        assert (add_count <= u_sequencer.add_last);
      end
      if (main_state == MAIN_DRAIN) begin
        assert (add_count == u_sequencer.add_last + 2'd1);
      end
      if (busy) begin
        case (u_sequencer.g_fetch[0].segment)
          SEGMENT_MDS_FIRST:  assert (u_sequencer.g_fetch[0].cursor_round <= 6'd2 && u_sequencer.g_fetch[0].column <= 2'd2);
          SEGMENT_PRE_SPARSE: assert (u_sequencer.g_fetch[0].cursor_round == '0 && u_sequencer.g_fetch[0].column <= 2'd2);
          SEGMENT_PARTIAL:    assert (u_sequencer.g_fetch[0].cursor_round <= 6'd56 && u_sequencer.g_fetch[0].column == '0);
          SEGMENT_MDS_LAST:   assert (u_sequencer.g_fetch[0].cursor_round <= 6'd3 && u_sequencer.g_fetch[0].column <= 2'd2);
          default:            assert (u_sequencer.g_fetch[0].segment == SEGMENT_END);
        endcase
        assert (round_count <= 7'd81);
        assert (lane_zero_started == lane_zero_used + 7'(constant_valid[0] || constant_loading[0]));
        assert (round_count == round_used + 7'(round_valid || round_loading));
      end

      // Shadow against the original
      assert ((mutant_valid == constant_valid[0] && mutant_loading == constant_loading[0])
           || (mutant_valid && !mutant_loading && !constant_valid[0] && constant_loading[0]));
    end
  end

endmodule

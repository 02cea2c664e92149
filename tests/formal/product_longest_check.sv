// ============================================================================
// product_longest_check.sv
// Lane 2 longest product never sets PERF_PRODUCT
// ============================================================================

module product_longest_check
  import poseidon_pkg::*;
(
  input logic                   clk,
  input logic                   reset,
  input logic                   run_enable,
  input logic                   const_req,
  input logic                   const_write,
  input logic [11:0]            const_word,
  input logic                   head_valid,
  input logic [8:0]             head_level,
  input logic                   digest_ready,
  input logic                   adder_busy,
  input logic                   compare_unknown
);

  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_done;
  logic [7:0]       perf_product;

  round_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .run_enable          (run_enable),
    .busy                (),
    .perf_compression    (),
    .perf_product        (perf_product),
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
    .operand_a_select    (),
    .operand_b_select    (),
    .load_valid          (),
    .load_digit          (),
    .load_word           (),
    .load_round_constant (),
    .add_issue           (),
    .add_a_index         (),
    .add_a_zero          (),
    .add_b_select        (),
    .add_b_index         (),
    .add_to_accumulator  (),
    .add_dest_index      (),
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

  // Mutant lane 2 longest
  // The mutant compares an element that does not exist, so the compare is
  // taken as a free bit in every cycle. The register is read only by
  // product_maximum.
  logic [7:0] mutant_longest;
  logic [7:0] mutant_maximum;

  always_ff @(posedge clk) begin
    if (reset) begin
      mutant_longest <= '0;
    end else if (u_sequencer.pending[2] && lane_done[2] && compare_unknown) begin
      mutant_longest <= u_sequencer.product_count[2];
    end
  end

  assign mutant_maximum = (mutant_longest > u_sequencer.product_pair) ? mutant_longest : u_sequencer.product_pair;

  // Flops start anywhere, so the claim holds from the first reset edge on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (mutant_maximum == u_sequencer.product_maximum);
    end
  end

  // ==========================================================================
  // Invariants that make the claim inductive
  // ==========================================================================
  // A lane started in cycle S issues from S+2 to S+129, drains its pipeline
  // in S+130 and S+131 and raises done in S+132, where the sequencer's count
  // reads 131. Lane 2 first starts in MAIN_RIGHT while lane 1, started in
  // MAIN_LEFT, is ahead, and both count the same.
  localparam logic [7:0] PRODUCT_TIME = 8'd131;

  logic [7:0] progress [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_invariant
    logic       pending;
    logic       issuing;
    logic       busy;
    logic       done;
    logic       valid_1;
    logic       valid_2;
    logic       last_1;
    logic       last_2;
    logic [6:0] operation;
    logic [7:0] count;

    assign pending   = u_sequencer.pending[lane];
    assign issuing   = g_lane[lane].u_lane.issuing;
    assign busy      = g_lane[lane].u_lane.busy_q;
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
        if (!pending) begin
          assert (!lane_start[lane] && !busy && !issuing && !valid_1 && !valid_2 && !done && operation == '0);
        end
        if (lane_start[lane]) begin
          assert (pending && !busy && !issuing && !valid_1 && !valid_2 && !last_1 && !done && operation == '0);
        end
        if (issuing) begin
          assert (pending && busy && !lane_start[lane] && !done && !last_1 && !last_2);
          assert (valid_1 == (operation != '0) && valid_2 == (operation > 7'd1));
          assert (count == 8'(operation) + 8'd1);
        end
        if (busy && !issuing) begin
          assert (pending && !lane_start[lane] && !done && operation == '0);
          assert ((count == PRODUCT_TIME - 8'd2 && valid_1 && last_1 && valid_2 && !last_2)
               || (count == PRODUCT_TIME - 8'd1 && !valid_1 && !last_1 && valid_2 && last_2));
        end
        if (done) begin
          assert (pending && !busy && !issuing && !lane_start[lane] && !valid_1 && !valid_2 && !last_1 && !last_2);
          assert (operation == '0 && count == PRODUCT_TIME);
        end
        if (pending) begin
          assert (lane_start[lane] || busy || done);
        end
        assert (u_sequencer.product_longest[lane] == '0 || u_sequencer.product_longest[lane] == PRODUCT_TIME);
      end
    end
  end

  // Sequencer states that start lanes
  logic [2:0] main_state;

  assign main_state = u_sequencer.main_state;

  always_comb begin
    if (reset_seen) begin
      if (main_state != 3'd2 && main_state != 3'd4) begin
        assert (u_sequencer.pending == '0 && lane_start == '0);
      end
      if (main_state == 3'd2) begin
        assert (!u_sequencer.pending[0] && !u_sequencer.pending[2] && !lane_start[0] && !lane_start[2]);
      end
      assert (mutant_longest == '0 || mutant_longest == PRODUCT_TIME);
      if (mutant_longest != '0 || u_sequencer.product_longest[2] != '0) begin
        assert (u_sequencer.product_pair == PRODUCT_TIME);
      end
      if (u_sequencer.product_pair == '0) begin
        assert (main_state == 3'd0 || main_state == 3'd1 || main_state == 3'd2 || main_state == 3'd4);
        if (main_state == 3'd2 || main_state == 3'd4) begin
          assert (u_sequencer.pending[1]);
        end
        if (u_sequencer.pending[2]) begin
          assert (u_sequencer.pending[1] && progress[1] > progress[2]);
        end
      end
    end
  end

endmodule

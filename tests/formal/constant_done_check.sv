// ============================================================================
// constant_done_check.sv
// Miter of the sequencer and its lane 0 constant-done mutant
// ============================================================================

module constant_done_check
  import poseidon_pkg::*;
(
  input logic                   clk,
  input logic                   reset,
  input logic                   run_enable,
  input logic                   const_req,
  input logic                   const_write,
  input logic [11:0]            const_word,
  input logic [DIGIT_WIDTH-1:0] const_wdata,
  input logic                   head_valid,
  input logic [INDEX_WIDTH-1:0] head_index,
  input logic [8:0]             head_level,
  input logic                   digest_ready
);

  // ==========================================================================
  // Sequencer outputs
  // ==========================================================================
  typedef struct packed {
    logic                               busy;
    logic [19:0]                        perf_compression;
    logic [7:0]                         perf_product;
    logic                               const_ack;
    logic                               const_error;
    logic [DIGIT_WIDTH-1:0]             const_rdata;
    logic                               head_pop;
    logic                               digest_valid;
    logic [INDEX_WIDTH-1:0]             digest_index;
    logic [LANES-1:0]                   lane_start;
    logic [BANK_COUNT-1:0]              bank_req;
    logic [BANK_COUNT-1:0]              bank_write;
    logic [LANES*2-1:0]                 operand_a_select;
    logic [LANES*3-1:0]                 operand_b_select;
    logic [LANES-1:0]                   load_valid;
    logic [LANES*3-1:0]                 load_digit;
    logic [LANES*DIGIT_WIDTH-1:0]       load_word;
    logic                               load_round_constant;
    logic                               add_issue;
    logic [1:0]                         add_a_index;
    logic                               add_a_zero;
    logic [2:0]                         add_b_select;
    logic [1:0]                         add_b_index;
    logic                               add_to_accumulator;
    logic [1:0]                         add_dest_index;
  } outputs_t;

  outputs_t                original;
  outputs_t                mutant;
  logic [BANK_COUNT*8-1:0] addr_original;
  logic [BANK_COUNT*8-1:0] addr_mutant;
  logic [DIGIT_WIDTH-1:0]  wdata_original;
  logic [DIGIT_WIDTH-1:0]  wdata_mutant;
  logic [LANES-1:0]        lane_done;
  logic                    adder_busy;

  // Read data passes through to load_word and const_rdata without
  // steering either copy, so every bank reads 0.
  logic [DIGIT_WIDTH-1:0]  bank_word;

  round_sequencer u_original (
    .clk                 (clk),
    .reset               (reset),
    .run_enable          (run_enable),
    .busy                (original.busy),
    .perf_compression    (original.perf_compression),
    .perf_product        (original.perf_product),
    .const_req           (const_req),
    .const_write         (const_write),
    .const_word          (const_word),
    .const_wdata         (const_wdata),
    .const_ack           (original.const_ack),
    .const_error         (original.const_error),
    .const_rdata         (original.const_rdata),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_level          (head_level),
    .head_pop            (original.head_pop),
    .digest_valid        (original.digest_valid),
    .digest_ready        (digest_ready),
    .digest_index        (original.digest_index),
    .lane_start          (original.lane_start),
    .lane_done           (lane_done),
    .bank_req            (original.bank_req),
    .bank_write          (original.bank_write),
    .bank_addr           (addr_original),
    .bank_wdata          (wdata_original),
    .bank_rdata          ({BANK_COUNT{bank_word}}),
    .operand_a_select    (original.operand_a_select),
    .operand_b_select    (original.operand_b_select),
    .load_valid          (original.load_valid),
    .load_digit          (original.load_digit),
    .load_word           (original.load_word),
    .load_round_constant (original.load_round_constant),
    .add_issue           (original.add_issue),
    .add_a_index         (original.add_a_index),
    .add_a_zero          (original.add_a_zero),
    .add_b_select        (original.add_b_select),
    .add_b_index         (original.add_b_index),
    .add_to_accumulator  (original.add_to_accumulator),
    .add_dest_index      (original.add_dest_index),
    .adder_busy          (adder_busy)
  );

  // The sby script replaces tag_done_constant[0] of this copy
  round_sequencer u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .run_enable          (run_enable),
    .busy                (mutant.busy),
    .perf_compression    (mutant.perf_compression),
    .perf_product        (mutant.perf_product),
    .const_req           (const_req),
    .const_write         (const_write),
    .const_word          (const_word),
    .const_wdata         (const_wdata),
    .const_ack           (mutant.const_ack),
    .const_error         (mutant.const_error),
    .const_rdata         (mutant.const_rdata),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_level          (head_level),
    .head_pop            (mutant.head_pop),
    .digest_valid        (mutant.digest_valid),
    .digest_ready        (digest_ready),
    .digest_index        (mutant.digest_index),
    .lane_start          (mutant.lane_start),
    .lane_done           (lane_done),
    .bank_req            (mutant.bank_req),
    .bank_write          (mutant.bank_write),
    .bank_addr           (addr_mutant),
    .bank_wdata          (wdata_mutant),
    .bank_rdata          ({BANK_COUNT{bank_word}}),
    .operand_a_select    (mutant.operand_a_select),
    .operand_b_select    (mutant.operand_b_select),
    .load_valid          (mutant.load_valid),
    .load_digit          (mutant.load_digit),
    .load_word           (mutant.load_word),
    .load_round_constant (mutant.load_round_constant),
    .add_issue           (mutant.add_issue),
    .add_a_index         (mutant.add_a_index),
    .add_a_zero          (mutant.add_a_zero),
    .add_b_select        (mutant.add_b_select),
    .add_b_index         (mutant.add_b_index),
    .add_to_accumulator  (mutant.add_to_accumulator),
    .add_dest_index      (mutant.add_dest_index),
    .adder_busy          (adder_busy)
  );

  // Mutated done of lane 0
  // Kept so that the sby script can connect it
  (* keep *) logic mutant_done;

  assign mutant_done = u_mutant.g_fetch[0].tag_digit[3] == 3'd7;

  // Real lanes for their fixed product time, gates open (icg_open.sv) and
  // operands out of the cone
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    montgomery_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (1'b0),
      .start       (original.lane_start[lane]),
      .operand_a   ('0),
      .operand_b   ('0),
      .busy        (),
      .done        (lane_done[lane]),
      .result      ()
    );
  end

  assign bank_word = '0;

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
    .operand_a_select    (original.operand_a_select),
    .operand_b_select    (original.operand_b_select),
    .load_valid          (original.load_valid),
    .load_digit          (original.load_digit),
    .load_word           (original.load_word),
    .load_round_constant (original.load_round_constant),
    .add_issue           (original.add_issue),
    .add_a_index         (original.add_a_index),
    .add_a_zero          (original.add_a_zero),
    .add_b_select        (original.add_b_select),
    .add_b_index         (original.add_b_index),
    .add_to_accumulator  (original.add_to_accumulator),
    .add_dest_index      (original.add_dest_index),
    .adder_busy          (adder_busy)
  );

  // ==========================================================================
  // Claims
  // ==========================================================================
  // Address and write data registers have no reset and load only with a
  // request, and a bank takes them only with its request.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (mutant == original);
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (original.bank_req[bank]) begin
          assert (addr_mutant[bank*8 +: 8] == addr_original[bank*8 +: 8]);
        end
      end
      if (original.bank_write[0]) begin
        assert (wdata_mutant == wdata_original);
      end
    end
  end

endmodule

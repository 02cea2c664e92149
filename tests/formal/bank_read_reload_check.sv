// ============================================================================
// bank_read_reload_check.sv
// Lane 2 constant is reloaded after reset before a lane reads it
// ============================================================================

module bank_read_reload_check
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
  input logic [LANES-1:0]       lane_done,
  input logic                   adder_busy
);

  logic [LANES-1:0]   lane_start;
  logic [LANES*2-1:0] operand_a_select;
  logic [LANES-1:0]   load_valid;
  logic [LANES*3-1:0] load_digit;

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
    .operand_b_select    (),
    .load_valid          (load_valid),
    .load_digit          (load_digit),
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

  // Lane 2 constant digits loaded since reset
  // The state unit loads digit d of lane 2 on load_valid[2] with
  // load_digit = d, and every digit at a reset edge from the bank that tag
  // stage 3 names, which may be bank 2_2 at the first reset edge. So a
  // digit counts only once reloaded after the reset.
  logic [DIGITS-1:0] digit_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      digit_loaded <= '0;
    end else begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (load_valid[2] && load_digit[6 +: 3] == 3'(digit)) begin
          digit_loaded[digit] <= 1'b1;
        end
      end
    end
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Lane 2 reads its constant register for a select code of 2 or 3
  always_comb begin
    if (reset_seen && lane_start[2] && operand_a_select[5]) begin
      assert (digit_loaded == '1);
    end
  end

endmodule

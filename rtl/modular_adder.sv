// ============================================================================
// modular_adder.sv
// Pipelined addition modulo 2p
// ============================================================================

module modular_adder
  import poseidon_pkg::*;
#(
  parameter int TAG_WIDTH = 3
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic                     issue,
  input  logic [ELEMENT_WIDTH-1:0] operand_a,
  input  logic [ELEMENT_WIDTH-1:0] operand_b,
  input  logic [TAG_WIDTH-1:0]     issue_tag,

  output logic                     result_valid,
  output logic [ELEMENT_WIDTH-1:0] result,
  output logic [TAG_WIDTH-1:0]     result_tag,
  output logic                     busy
);

  // ==========================================================================
  // Han-Carlson prefix adder
  // ==========================================================================
  // The carry tree is written out so that each 256-bit add keeps nine
  // prefix levels whatever the synthesis tool does with a plain '+'. It
  // takes the bit generate and propagate terms of the two addends.
  function automatic logic [ELEMENT_WIDTH:0] prefix_add(input logic [ELEMENT_WIDTH-1:0] generate_bits,
                                                        input logic [ELEMENT_WIDTH-1:0] propagate_bits,
                                                        input logic                     carry_in);
    logic [ELEMENT_WIDTH-1:0] group_generate;
    logic [ELEMENT_WIDTH-1:0] group_propagate;
    logic [ELEMENT_WIDTH:0]   carry;
    group_generate    = generate_bits;
    group_propagate   = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);

    // Odd bits take their even neighbour
    for (int i = 1; i < ELEMENT_WIDTH; i += 2) begin
      group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - 1]);
      group_propagate[i] = group_propagate[i] & group_propagate[i - 1];
    end

    // Kogge-Stone over the odd bits, highest bit first so that each level
    // reads the previous level
    for (int level = 1; level < $clog2(ELEMENT_WIDTH); level++) begin
      for (int i = ELEMENT_WIDTH - 1; i >= (1 << level) + 1; i -= 2) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
      end
    end

    // Even bits take their odd neighbour
    for (int i = 2; i < ELEMENT_WIDTH; i += 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - 1]);
    end

    carry = {group_generate, carry_in};
    return {carry[ELEMENT_WIDTH], propagate_bits ^ carry[ELEMENT_WIDTH-1:0]};
  endfunction

  // ==========================================================================
  // Operand stage
  // ==========================================================================
  // The operands are kept as their bit generate and propagate terms, which
  // takes the first gate level of both adds into this stage.
  logic                     operand_clk;
  logic [ELEMENT_WIDTH-1:0] operand_generate;
  logic [ELEMENT_WIDTH-1:0] operand_propagate;
  logic                     operand_valid;
  logic [TAG_WIDTH-1:0]     operand_tag;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue | reset),
    .scan_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_generate  <= operand_a & operand_b;
    operand_propagate <= operand_a ^ operand_b;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_tag   <= '0;
    end else begin
      operand_valid <= issue;
      operand_tag   <= issue_tag;
    end
  end

  // ==========================================================================
  // Sum stage
  // ==========================================================================
  // Both operands are below 2p < 2^255, so the sum fits in 256 bits. The
  // comparison with 2p is made here from a carry-save form of a + b - 2p,
  // so the reduction stage only forms sum - 2p and selects.
  localparam logic [ELEMENT_WIDTH-1:0] MINUS_2P = ~FIELD_2P + ELEMENT_WIDTH'(1);

  logic                     sum_clk;
  logic                     sum_carry_unused;
  logic [ELEMENT_WIDTH-1:0] sum;
  logic [ELEMENT_WIDTH-1:0] save_sum;
  logic [ELEMENT_WIDTH-1:0] save_carry;
  logic [ELEMENT_WIDTH-1:0] save_carry_shifted;
  logic                     compare_carry;
  logic [ELEMENT_WIDTH-1:0] compare_sum_unused;
  logic                     at_least_2p;
  logic [ELEMENT_WIDTH-1:0] sum_q;
  logic                     reduce_q;
  logic                     sum_valid;
  logic [TAG_WIDTH-1:0]     sum_tag;

  assign {sum_carry_unused, sum} = prefix_add(operand_generate, operand_propagate, 1'b0);

  // a + b - 2p = save_sum + 2 * save_carry
  assign save_sum           = operand_propagate ^ MINUS_2P;
  assign save_carry         = operand_generate | (operand_propagate & MINUS_2P);
  assign save_carry_shifted = {save_carry[ELEMENT_WIDTH-2:0], 1'b0};
  assign {compare_carry, compare_sum_unused} = prefix_add(save_sum & save_carry_shifted, save_sum ^ save_carry_shifted, 1'b0);
  assign at_least_2p        = save_carry[ELEMENT_WIDTH-1] | compare_carry;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (operand_valid | reset),
    .scan_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q    <= sum;
    reduce_q <= at_least_2p;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_tag   <= '0;
    end else begin
      sum_valid <= operand_valid;
      sum_tag   <= operand_tag;
    end
  end

  // ==========================================================================
  // Reduction stage
  // ==========================================================================
  // The reduced value is written straight into the destination register.
  logic                     difference_carry_unused;
  logic [ELEMENT_WIDTH-1:0] difference;

  assign {difference_carry_unused, difference} = prefix_add(sum_q & MINUS_2P, sum_q ^ MINUS_2P, 1'b0);
  assign result = reduce_q ? difference : sum_q;
  assign result_valid = sum_valid;
  assign result_tag   = sum_tag;
  assign busy         = operand_valid | sum_valid;

endmodule

// ============================================================================
// bist_sequence_check.sv
// March never sequences and drains at once
// ============================================================================

module bist_sequence_check (
  input logic clk,
  input logic reset,
  input logic sequencing,
  input logic draining
);

  // Flops start anywhere, so the claim holds from the first reset edge on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!(sequencing && draining));
    end
  end

endmodule

bind bist_controller bist_sequence_check u_sequence_check (.*);

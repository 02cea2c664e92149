// ============================================================================
// lane_gate_harness.v
// Clock and free inputs for the lane gate proof
// ============================================================================

module lane_gate_harness;

  // Clock toggles every solver step. Inputs change only as it falls,
  // as they would behind flops on the ungated clock. This file is plain
  // Verilog for Yosys's own reader, because read_slang has no $global_clock.
  reg clk   = 1'b0;
  reg reset = 1'b0;
  reg start = 1'b0;

  wire reset_next = $anyseq;
  wire start_next = $anyseq;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      reset <= reset_next;
      start <= start_next;
    end
  end

  // Operands stay out of the control cone
  montgomery_lane u_lane (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (1'b0),
    .start       (start),
    .operand_a   (256'd0),
    .operand_b   (256'd0),
    .busy        (),
    .done        (),
    .result      ()
  );

endmodule

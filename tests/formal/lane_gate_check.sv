// ============================================================================
// lane_gate_check.sv
// Lane has no operation in flight while gated
// ============================================================================

module lane_gate_check (
  input logic clk,
  input logic reset,
  input logic start,
  input logic busy_q,
  input logic done_q,
  input logic issuing,
  input logic valid_1,
  input logic valid_2
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The clock gate enable is start | busy_q | done_q | reset
  always_comb begin
    if (reset_seen && !(start || busy_q || done_q || reset)) begin
      assert (!issuing && !valid_1 && !valid_2);
    end
  end

endmodule

bind montgomery_lane lane_gate_check u_gate_check (.*);

// ============================================================================
// icg_open.sv
// Clock gate held open for single-clock proofs
// ============================================================================

// A lane with its gate open gives the same busy, done and result in every
// cycle as with the real gate (proof lane_gate). The state unit's gated
// registers hold data only and lie outside every claim that uses this file.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

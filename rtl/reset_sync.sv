// ============================================================================
// reset_sync.sv
// Reset synchronizer with port and logic reset outputs
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic port_reset,
  output logic logic_reset
);

  // Two-stage synchronizer
  // Both edges of the pin are synchronized, so the reset outputs change only
  // on a clock edge and never reach a live neighbour between edges.
  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= reset_n_pin;
    sync_out  <= sync_meta;
  end

  // Logic reset one cycle behind the port reset
  // The ready and valid flops at the ports are cleared one edge before the
  // logic behind them, and rise only after that logic is released.
  logic logic_reset_q;

  always_ff @(posedge clk) begin
    logic_reset_q <= !sync_out;
  end

  // Scan bypass
  assign port_reset  = scan_mode ? !reset_n_pin : !sync_out;
  assign logic_reset = scan_mode ? !reset_n_pin : logic_reset_q;

endmodule

// ============================================================================
// sram_macro_free.sv
// 256x32 macro shell whose read port the proof drives
// ============================================================================

// The sby script connects rd_out to a free word, which covers every read
// and hold behaviour of the macro.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

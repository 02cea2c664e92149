// ============================================================================
// fakeram7_256x32.sv
// Testbench model of the 32-bit 256-word SRAM macro
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];
  string       instance_path;
  int          seen_generation;
  bit [tb_fault_pkg::FAULT_SLOTS-1:0] fault_slots;

  initial begin
    instance_path   = tb_fault_pkg::normal_path($sformatf("%m"));
    seen_generation = -1;
    fault_slots     = '0;
  end

  // Read before write, whole-word write
  // With ce_in low the read register keeps its value. The kit model makes it
  // unknown there, so the design must not rely on either.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      if (tb_fault_pkg::fault_any) begin
        if (seen_generation != tb_fault_pkg::fault_generation) begin
          seen_generation = tb_fault_pkg::fault_generation;
          fault_slots     = tb_fault_pkg::matching_slots(instance_path);
        end
        rd_out <= 32'(tb_fault_pkg::faulty_read(fault_slots, int'(addr_in), 64'(memory[addr_in])));
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

// ============================================================================
// fakeram_256x64.sv
// Testbench model of the 64-bit 256-word SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];
  string       instance_path;
  int          seen_generation;
  bit [tb_fault_pkg::FAULT_SLOTS-1:0] fault_slots;

  initial begin
    instance_path   = tb_fault_pkg::normal_path($sformatf("%m"));
    seen_generation = -1;
    fault_slots     = '0;
  end

  // Read before write, whole-word write
  // An edge with ce_in low leaves rd_out unknown in the kit model. Random
  // data stands in for it, so a read-data register that captures at such an
  // edge shows up as wrong data.
  always @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= {$urandom, $urandom};
    end
    else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      if (tb_fault_pkg::fault_any) begin
        if (seen_generation != tb_fault_pkg::fault_generation) begin
          seen_generation = tb_fault_pkg::fault_generation;
          fault_slots     = tb_fault_pkg::matching_slots(instance_path);
        end
        rd_out <= tb_fault_pkg::faulty_read(fault_slots, int'(addr_in), memory[addr_in]);
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

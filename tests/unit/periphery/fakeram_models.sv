// ============================================================================
// fakeram_models.sv
// Bench models of the two SRAM macros with fault injection
// ============================================================================

// Writes replace the word (the kit model ORs them). A cycle with ce_in low
// gives X on rd_out, as in the kit, so a stray capture shows up. One bit of
// one word can be held stuck by the bench through the stuck_* variables.

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  logic        stuck_enable = 1'b0;
  logic [7:0]  stuck_address = 8'd0;
  int          stuck_bit = 0;
  logic        stuck_value = 1'b0;
  int          reads = 0;
  int          writes = 0;

  function automatic logic [31:0] faulty(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (stuck_enable && address == stuck_address) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        writes <= writes + 1;
      end
      else begin
        reads <= reads + 1;
      end
      rd_out <= faulty(addr_in, memory[addr_in]);
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        stuck_enable = 1'b0;
  logic [7:0]  stuck_address = 8'd0;
  int          stuck_bit = 0;
  logic        stuck_value = 1'b0;
  int          reads = 0;
  int          writes = 0;

  function automatic logic [63:0] faulty(input logic [7:0] address, input logic [63:0] value);
    logic [63:0] result;
    result = value;
    if (stuck_enable && address == stuck_address) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        writes <= writes + 1;
      end
      else begin
        reads <= reads + 1;
      end
      rd_out <= faulty(addr_in, memory[addr_in]);
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule

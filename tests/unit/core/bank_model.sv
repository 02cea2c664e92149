// ============================================================================
// bank_model.sv
// Constant bank with the wrapper's functional timing
// ============================================================================

module bank_model #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] memory [256];
  logic [31:0] image  [3840];
  string       image_file;

  initial begin
    if (!$value$plusargs("image=%s", image_file)) begin
      image_file = "tests/cases/constant_image.hex";
    end
    $readmemh(image_file, image);
    for (int a = 0; a < 256; a++) begin
      memory[a] = image[(BANK / 5) * 1280 + (BANK % 5) * 256 + a];
    end
  end

  // Input register, macro, read-data register
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] macro_out;

  always_ff @(posedge clk) begin
    req_q   <= req;
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Without a read the macro output is junk, so a late or early capture fails
  always_ff @(posedge clk) begin
    if (req_q && write_q) begin
      memory[addr_q] <= wdata_q;
      macro_out      <= 32'hDEAD0000 | 32'(BANK);
    end else if (req_q) begin
      macro_out <= memory[addr_q];
    end else begin
      macro_out <= 32'hBAD00000 | 32'(BANK);
    end
    rdata <= macro_out;
  end

endmodule

// ============================================================================
// lane_model.sv
// Fixed-latency CIOS lane model for the core testbench
// ============================================================================

module lane_model
  import poseidon_pkg::*;
#(
  parameter int LATENCY = 136
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,
  input  logic                     start,
  input  logic [ELEMENT_WIDTH-1:0] operand_a,
  input  logic [ELEMENT_WIDTH-1:0] operand_b,
  output logic                     busy,
  output logic                     done,
  output logic [ELEMENT_WIDTH-1:0] result
);

  // Word-serial CIOS, 32-bit digits, no final subtraction
  function automatic logic [ELEMENT_WIDTH-1:0] cios(input logic [ELEMENT_WIDTH-1:0] a,
                                                    input logic [ELEMENT_WIDTH-1:0] b);
    logic [31:0] t [10];
    logic [63:0] value;
    logic [31:0] carry;
    logic [31:0] m;
    logic [ELEMENT_WIDTH-1:0] product;
    for (int j = 0; j < 10; j++) begin
      t[j] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      carry = '0;
      for (int j = 0; j < 8; j++) begin
        value = 64'(t[j]) + 64'(a[32*j +: 32]) * 64'(b[32*i +: 32]) + 64'(carry);
        t[j]  = value[31:0];
        carry = value[63:32];
      end
      value = 64'(t[8]) + 64'(carry);
      t[8]  = value[31:0];
      t[9]  = value[63:32];
      m     = 32'(-(64'(t[0]) + (64'(t[0]) << 28)));
      value = 64'(t[0]) + 64'(m) * 64'(FIELD_P[31:0]);
      carry = value[63:32];
      for (int j = 1; j < 8; j++) begin
        value    = 64'(t[j]) + 64'(m) * 64'(FIELD_P[32*j +: 32]) + 64'(carry);
        t[j-1]   = value[31:0];
        carry    = value[63:32];
      end
      value = 64'(t[8]) + 64'(carry);
      t[7]  = value[31:0];
      t[8]  = t[9] + value[63:32];
    end
    for (int j = 0; j < 8; j++) begin
      product[32*j +: 32] = t[j];
    end
    if (t[8] != 0) begin
      $fatal(1, "lane model: product above 2^256, operands break the lane contract");
    end
    return product;
  endfunction

  int count;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= 0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy   <= 1'b1;
        count  <= 1;
        result <= cios(operand_a, operand_b);
      end else if (busy) begin
        count <= count + 1;
        if (count == LATENCY - 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

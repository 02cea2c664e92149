// ============================================================================
// multiplier_32x32.sv
// Booth radix-4 multiply-add to carry-save form
// ============================================================================

module multiplier_32x32 (
  input  logic [31:0] multiplicand,
  input  logic [16:0] select_one,
  input  logic [15:0] select_two,
  input  logic [15:0] negative,
  input  logic [63:0] addend,
  output logic [63:0] sum,
  output logic [63:0] carry
);

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Each row is the one's complement of |digit| * multiplicand when the digit
  // is negative. The +1 of row k sits at bit 2k of row k+1, and the sign
  // extension is replaced by the inverted sign and a constant one above it.
  // Digit 16 is multiplier[31] alone, so its row is never negative.
  logic [15:0][32:0] selected;
  logic [17:0][63:0] rows;

  for (genvar k = 0; k < 16; k++) begin : g_select
    assign selected[k] = (({33{select_one[k]}} & {1'b0, multiplicand}) | ({33{select_two[k]}} & {multiplicand, 1'b0})) ^ {33{negative[k]}};
  end

  assign rows[0] = {28'd0, ~negative[0], negative[0], negative[0], selected[0]};

  for (genvar k = 1; k < 15; k++) begin : g_row
    assign rows[k] = {27'd0, 1'b1, ~negative[k], selected[k], 1'b0, negative[k-1]} << (2*k-2);
  end

  assign rows[15] = {~negative[15], selected[15], 1'b0, negative[14], 28'd0};
  assign rows[16] = {multiplicand & {32{select_one[16]}}, 1'b0, negative[15], 30'd0};
  assign rows[17] = addend;

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================
  // Six levels of 3:2 compressors take the 18 rows down to two.
  logic [11:0][63:0] level_1;
  logic [7:0][63:0]  level_2;
  logic [5:0][63:0]  level_3;
  logic [3:0][63:0]  level_4;
  logic [2:0][63:0]  level_5;

  for (genvar g = 0; g < 6; g++) begin : g_level_1
    assign level_1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level_1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 4; g++) begin : g_level_2
    assign level_2[2*g] = level_1[3*g] ^ level_1[3*g+1] ^ level_1[3*g+2];
    assign level_2[2*g+1] = ((level_1[3*g] & level_1[3*g+1]) | (level_1[3*g] & level_1[3*g+2]) | (level_1[3*g+1] & level_1[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_3
    assign level_3[2*g] = level_2[3*g] ^ level_2[3*g+1] ^ level_2[3*g+2];
    assign level_3[2*g+1] = ((level_2[3*g] & level_2[3*g+1]) | (level_2[3*g] & level_2[3*g+2]) | (level_2[3*g+1] & level_2[3*g+2])) << 1;
  end

  assign level_3[4] = level_2[6];
  assign level_3[5] = level_2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level_4
    assign level_4[2*g] = level_3[3*g] ^ level_3[3*g+1] ^ level_3[3*g+2];
    assign level_4[2*g+1] = ((level_3[3*g] & level_3[3*g+1]) | (level_3[3*g] & level_3[3*g+2]) | (level_3[3*g+1] & level_3[3*g+2])) << 1;
  end

  assign level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
  assign level_5[1] = ((level_4[0] & level_4[1]) | (level_4[0] & level_4[2]) | (level_4[1] & level_4[2])) << 1;
  assign level_5[2] = level_4[3];

  assign sum = level_5[0] ^ level_5[1] ^ level_5[2];
  assign carry = ((level_5[0] & level_5[1]) | (level_5[0] & level_5[2]) | (level_5[1] & level_5[2])) << 1;

endmodule

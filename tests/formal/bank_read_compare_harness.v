// ============================================================================
// bank_read_compare_harness.v
// Clock and free inputs for the bank read compare proof
// ============================================================================

module bank_read_compare_harness;

  // Clock toggles every solver step. Inputs change only as it falls,
  // as they would behind flops on the ungated clock.
  reg        clk         = 1'b0;
  reg        logic_reset = 1'b0;
  reg        bist_hold   = 1'b0;
  reg        bist_start  = 1'b0;
  reg        req         = 1'b0;
  reg        write       = 1'b0;
  reg [7:0]  addr        = 8'd0;
  reg [31:0] wdata       = 32'd0;
  reg [31:0] macro_word  = 32'd0;

  wire        logic_reset_next = $anyseq;
  wire        bist_hold_next   = $anyseq;
  wire        bist_start_next  = $anyseq;
  wire        req_next         = $anyseq;
  wire        write_next       = $anyseq;
  wire [7:0]  addr_next        = $anyseq;
  wire [31:0] wdata_next       = $anyseq;
  wire [31:0] macro_word_next  = $anyseq;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      logic_reset <= logic_reset_next;
      bist_hold   <= bist_hold_next;
      bist_start  <= bist_start_next;
      req         <= req_next;
      write       <= write_next;
      addr        <= addr_next;
      wdata       <= wdata_next;
      macro_word  <= macro_word_next;
    end
  end

  bank_read_compare_check u_check (
    .clk         (clk),
    .logic_reset (logic_reset),
    .bist_hold   (bist_hold),
    .bist_start  (bist_start),
    .req         (req),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .macro_word  (macro_word)
  );

endmodule

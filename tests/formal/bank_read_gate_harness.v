// ============================================================================
// bank_read_gate_harness.v
// Clock and free inputs for the bank read gate proof
// ============================================================================

module bank_read_gate_harness;

  // Clock toggles every solver step. Inputs change only as it falls,
  // as they would behind flops on the ungated clock.
  reg        clk          = 1'b0;
  reg        logic_reset  = 1'b0;
  reg        bist_hold    = 1'b0;
  reg        bist_start   = 1'b0;
  reg        run_enable   = 1'b0;
  reg        const_req    = 1'b0;
  reg        const_write  = 1'b0;
  reg [11:0] const_word   = 12'd0;
  reg [31:0] const_wdata  = 32'd0;
  reg        head_valid   = 1'b0;
  reg [8:0]  head_level   = 9'd0;
  reg        digest_ready = 1'b0;
  reg [2:0]  lane_done    = 3'd0;
  reg        adder_busy   = 1'b0;
  reg [31:0] macro_word   = 32'd0;

  wire        logic_reset_next  = $anyseq;
  wire        bist_hold_next    = $anyseq;
  wire        bist_start_next   = $anyseq;
  wire        run_enable_next   = $anyseq;
  wire        const_req_next    = $anyseq;
  wire        const_write_next  = $anyseq;
  wire [11:0] const_word_next   = $anyseq;
  wire [31:0] const_wdata_next  = $anyseq;
  wire        head_valid_next   = $anyseq;
  wire [8:0]  head_level_next   = $anyseq;
  wire        digest_ready_next = $anyseq;
  wire [2:0]  lane_done_next    = $anyseq;
  wire        adder_busy_next   = $anyseq;
  wire [31:0] macro_word_next   = $anyseq;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      logic_reset  <= logic_reset_next;
      bist_hold    <= bist_hold_next;
      bist_start   <= bist_start_next;
      run_enable   <= run_enable_next;
      const_req    <= const_req_next;
      const_write  <= const_write_next;
      const_word   <= const_word_next;
      const_wdata  <= const_wdata_next;
      head_valid   <= head_valid_next;
      head_level   <= head_level_next;
      digest_ready <= digest_ready_next;
      lane_done    <= lane_done_next;
      adder_busy   <= adder_busy_next;
      macro_word   <= macro_word_next;
    end
  end

  bank_read_gate_check u_check (
    .clk          (clk),
    .logic_reset  (logic_reset),
    .bist_hold    (bist_hold),
    .bist_start   (bist_start),
    .run_enable   (run_enable),
    .const_req    (const_req),
    .const_write  (const_write),
    .const_word   (const_word),
    .const_wdata  (const_wdata),
    .head_valid   (head_valid),
    .head_level   (head_level),
    .digest_ready (digest_ready),
    .lane_done    (lane_done),
    .adder_busy   (adder_busy),
    .macro_word   (macro_word)
  );

endmodule

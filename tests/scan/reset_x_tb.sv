// ============================================================================
// reset_x_tb.sv
// Four-state control outputs after both resets
// ============================================================================

`timescale 1ps/1ps

module reset_x_tb;

  localparam int HALF_PERIOD   = 469;
  localparam int RESET_CYCLES  = 16;
  localparam int CHECK_CYCLES  = 200;

  logic         clk;
  logic         ctrl_clk;
  logic         rst_n;
  logic         ctrl_rst_n;

  logic         leaf_ready;
  logic         digest_valid;
  logic [255:0] digest_data;
  logic [15:0]  digest_index;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         bist_done;
  logic         bist_fail;
  logic [23:0]  scan_out;

  poseidon_engine dut (
    .clk           (clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .leaf_valid    (1'b0),
    .leaf_ready    (leaf_ready),
    .leaf_data     (256'd0),
    .leaf_index    (16'd0),
    .digest_valid  (digest_valid),
    .digest_ready  (1'b0),
    .digest_data   (digest_data),
    .digest_index  (digest_index),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_mode     (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  // Both clocks change in the same step, so that a ctrl_clk edge never sees
  // data that the coinciding clk edge has already moved.
  initial begin
    clk      = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #HALF_PERIOD;
      clk      = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs under check
  // ----------------------------------------------------------------------------
  localparam int OUTPUTS = 10;

  string names [OUTPUTS] = '{"leaf_ready", "digest_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                             "s_axi_arready", "s_axi_rvalid", "bist_done", "bist_fail", "scan_out"};
  logic [23:0] values [OUTPUTS];
  int          unknown_cycles [OUTPUTS];
  int          first_unknown [OUTPUTS];

  always_comb begin
    values[0] = {23'd0, leaf_ready};
    values[1] = {23'd0, digest_valid};
    values[2] = {23'd0, s_axi_awready};
    values[3] = {23'd0, s_axi_wready};
    values[4] = {23'd0, s_axi_bvalid};
    values[5] = {23'd0, s_axi_arready};
    values[6] = {23'd0, s_axi_rvalid};
    values[7] = {23'd0, bist_done};
    values[8] = {23'd0, bist_fail};
    values[9] = scan_out;
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  // Both resets are held for their minimum lengths, 16 clk cycles for rst_n
  // and 8 ctrl_clk cycles for ctrl_rst_n, and released together between
  // edges. Outputs are sampled just before each rising edge of clk.
  initial begin
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(HALF_PERIOD * 2 - 10);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (unknown_cycles[i] == 0) first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("RESET_X %s %0d %0d %0d", names[i], unknown_cycles[i], first_unknown[i], CHECK_CYCLES);
    end
    $display("RESET_X END");
    $finish;
  end

endmodule

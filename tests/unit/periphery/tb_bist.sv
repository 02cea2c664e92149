// ============================================================================
// tb_bist.sv
// Testbench for the March C- controller on 20 wrappers
// ============================================================================

module tb_bist;

  logic        clk = 1'b0;
  logic        reset;
  logic        bist_mode;
  logic        start;
  logic        bist_active;
  logic        bist_req;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_compare;
  logic [63:0] bist_expect;
  logic [19:0] bist_fail;
  logic        done;
  logic        fail;
  logic        running;
  logic [4:0]  first_fail;
  logic [19:0] fail_map;
  logic [15:0] cycles;
  int          errors = 0;

  always #5 clk = !clk;

  bist_controller u_dut (
    .clk          (clk),
    .reset        (reset),
    .bist_mode    (bist_mode),
    .start        (start),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail),
    .done         (done),
    .fail         (fail),
    .running      (running),
    .first_fail   (first_fail),
    .fail_map     (fail_map),
    .cycles       (cycles)
  );

  // Macro index order: 0..14 banks, 15..18 queue data, 19 queue index
  for (genvar m = 0; m < 20; m++) begin : g_macro
    if (m >= 15 && m <= 18) begin : g_wide
      sram_256x64 u_wrapper (
        .clk          (clk),
        .reset        (reset),
        .scan_mode    (1'b0),
        .scan_enable  (1'b0),
        .req          (1'b0),
        .write        (1'b0),
        .addr         (8'd0),
        .wdata        (64'd0),
        .rdata        (),
        .bist_active  (bist_active),
        .bist_req     (bist_req),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_fail    (bist_fail[m])
      );
    end
    else begin : g_narrow
      sram_256x32 u_wrapper (
        .clk          (clk),
        .reset        (reset),
        .scan_mode    (1'b0),
        .scan_enable  (1'b0),
        .req          (1'b0),
        .write        (1'b0),
        .addr         (8'd0),
        .wdata        (32'd0),
        .rdata        (),
        .bist_active  (bist_active),
        .bist_req     (bist_req),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata[31:0]),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect[31:0]),
        .bist_fail    (bist_fail[m])
      );
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic inject(input int macro, input logic [7:0] address, input int bit_index, input logic value);
    case (macro)
      3:  begin g_macro[3].g_narrow.u_wrapper.u_macro.stuck_address = address;  g_macro[3].g_narrow.u_wrapper.u_macro.stuck_bit = bit_index;  g_macro[3].g_narrow.u_wrapper.u_macro.stuck_value = value;  g_macro[3].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b1;  end
      7:  begin g_macro[7].g_narrow.u_wrapper.u_macro.stuck_address = address;  g_macro[7].g_narrow.u_wrapper.u_macro.stuck_bit = bit_index;  g_macro[7].g_narrow.u_wrapper.u_macro.stuck_value = value;  g_macro[7].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b1;  end
      12: begin g_macro[12].g_narrow.u_wrapper.u_macro.stuck_address = address; g_macro[12].g_narrow.u_wrapper.u_macro.stuck_bit = bit_index; g_macro[12].g_narrow.u_wrapper.u_macro.stuck_value = value; g_macro[12].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b1; end
      16: begin g_macro[16].g_wide.u_wrapper.u_macro.stuck_address = address;   g_macro[16].g_wide.u_wrapper.u_macro.stuck_bit = bit_index;   g_macro[16].g_wide.u_wrapper.u_macro.stuck_value = value;   g_macro[16].g_wide.u_wrapper.u_macro.stuck_enable = 1'b1;   end
      17: begin g_macro[17].g_wide.u_wrapper.u_macro.stuck_address = address;   g_macro[17].g_wide.u_wrapper.u_macro.stuck_bit = bit_index;   g_macro[17].g_wide.u_wrapper.u_macro.stuck_value = value;   g_macro[17].g_wide.u_wrapper.u_macro.stuck_enable = 1'b1;   end
      19: begin g_macro[19].g_narrow.u_wrapper.u_macro.stuck_address = address; g_macro[19].g_narrow.u_wrapper.u_macro.stuck_bit = bit_index; g_macro[19].g_narrow.u_wrapper.u_macro.stuck_value = value; g_macro[19].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b1; end
      default: begin
        $display("ERROR bench cannot inject into macro %0d", macro);
        errors++;
      end
    endcase
  endtask

  task automatic clear_faults();
    g_macro[3].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b0;
    g_macro[7].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b0;
    g_macro[12].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b0;
    g_macro[16].g_wide.u_wrapper.u_macro.stuck_enable = 1'b0;
    g_macro[17].g_wide.u_wrapper.u_macro.stuck_enable = 1'b0;
    g_macro[19].g_narrow.u_wrapper.u_macro.stuck_enable = 1'b0;
  endtask

  // Run one march from a start request and check the results
  task automatic run_march(input string what, input logic expect_fail, input logic [4:0] expect_first, input logic [19:0] expect_map);
    int waited;
    @(posedge clk);
    start <= 1'b1;
    step(2);
    start <= 1'b0;
    waited = 0;
    while (!done && waited < 40000) begin
      step(1);
      waited++;
    end
    if (!done || running || bist_active) begin
      $display("ERROR %s: not done after %0d cycles", what, waited);
      errors++;
    end
    if (fail !== expect_fail || first_fail !== expect_first || fail_map !== expect_map) begin
      $display("ERROR %s: fail %b first %0d map %h, expected %b %0d %h", what, fail, first_fail, fail_map, expect_fail, expect_first, expect_map);
      errors++;
    end
    $display("INFO %s: fail %b first_fail %0d fail_map %h cycles %0d", what, fail, first_fail, fail_map, cycles);
  endtask

  initial begin
    int reads_before;
    int writes_before;
    reset     = 1'b1;
    bist_mode = 1'b0;
    start     = 1'b0;
    step(5);
    reset <= 1'b0;
    step(5);

    // Entering bist_mode starts the march
    bist_mode <= 1'b1;
    reads_before  = g_macro[0].g_narrow.u_wrapper.u_macro.reads;
    writes_before = g_macro[0].g_narrow.u_wrapper.u_macro.writes;
    step(3);
    if (!running || !bist_active) begin
      $display("ERROR march did not start on bist_mode");
      errors++;
    end
    while (!done) begin
      step(1);
    end
    $display("FIGURE bist_cycles %0d", cycles);
    if (fail || fail_map != 20'd0 || first_fail != 5'd0) begin
      $display("ERROR fault-free march failed: map %h", fail_map);
      errors++;
    end
    if (cycles >= 16'd29999 || cycles < 16'd10240) begin
      $display("ERROR march length %0d", cycles);
      errors++;
    end
    if (g_macro[0].g_narrow.u_wrapper.u_macro.reads - reads_before != 5120 || g_macro[0].g_narrow.u_wrapper.u_macro.writes - writes_before != 5120) begin
      $display("ERROR macro 0 saw %0d reads and %0d writes", g_macro[0].g_narrow.u_wrapper.u_macro.reads - reads_before, g_macro[0].g_narrow.u_wrapper.u_macro.writes - writes_before);
      errors++;
    end
    if (g_macro[18].g_wide.u_wrapper.u_macro.reads != 5120) begin
      $display("ERROR macro 18 saw %0d reads", g_macro[18].g_wide.u_wrapper.u_macro.reads);
      errors++;
    end

    // Again on a start request
    run_march("restart, fault-free", 1'b0, 5'd0, 20'd0);

    // One stuck-at bit in one queue data macro
    inject(17, 8'h3A, 41, 1'b1);
    run_march("stuck-at-1, macro 17 bit 41", 1'b1, 5'd17, 20'h2_0000);
    clear_faults();

    inject(19, 8'hC4, 7, 1'b0);
    run_march("stuck-at-0, macro 19 bit 7", 1'b1, 5'd19, 20'h8_0000);
    clear_faults();

    // Two macros failing in the same cycle: the lower index is reported
    inject(12, 8'h10, 5, 1'b1);
    inject(7, 8'h10, 5, 1'b1);
    run_march("same cycle, macros 7 and 12", 1'b1, 5'd7, 20'h0_1080);
    clear_faults();

    // The earlier failure wins over the lower index
    inject(3, 8'h80, 0, 1'b1);
    inject(16, 8'h02, 63, 1'b1);
    run_march("macro 16 fails first", 1'b1, 5'd16, 20'h1_0008);
    clear_faults();

    // A fault that appears before the very last read only, so the result
    // must be collected after the last request
    fork
      run_march("last read only, macro 19", 1'b1, 5'd19, 20'h8_0000);
      begin
        wait (u_dut.background == 2'd3 && u_dut.element == 3'd5 && u_dut.position == 8'd250);
        inject(19, 8'hFF, 4, 1'b1);
      end
    join
    clear_faults();

    // Leaving bist_mode stops a run
    @(posedge clk);
    start <= 1'b1;
    step(2);
    start <= 1'b0;
    step(500);
    bist_mode <= 1'b0;
    step(3);
    if (running || bist_active || bist_req || done) begin
      $display("ERROR run did not stop when bist_mode fell");
      errors++;
    end
    step(50);
    bist_mode <= 1'b1;
    step(3);
    if (!running) begin
      $display("ERROR no restart on bist_mode");
      errors++;
    end
    while (!done) begin
      step(1);
    end
    if (fail) begin
      $display("ERROR march after abort failed");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_bist");
    end
    else begin
      $display("FAIL tb_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule

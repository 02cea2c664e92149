// ============================================================================
// tb_core.sv
// Unit testbench of the round sequencer and state unit
// ============================================================================

`timescale 1ns / 1ps

module tb_core;
  import poseidon_pkg::*;

  localparam logic [255:0] P = FIELD_P;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic reset = 1'b1;

  always #0.4685 clk = ~clk;

  always @(posedge clk) begin
    ctrl_clk <= ~ctrl_clk;
  end

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                         run_enable;
  logic                         busy;
  logic [19:0]                  perf_compression;
  logic [7:0]                   perf_product;
  logic                         const_req;
  logic                         const_write;
  logic [11:0]                  const_word;
  logic [31:0]                  const_wdata;
  logic                         const_ack;
  logic                         const_error;
  logic [31:0]                  const_rdata;
  logic                         head_valid;
  logic [255:0]                 head_data;
  logic [15:0]                  head_index;
  logic [8:0]                   head_level;
  logic                         head_pop;
  logic                         digest_valid;
  logic                         digest_ready;
  logic [15:0]                  digest_index;
  logic [255:0]                 digest_value;
  logic [2:0]                   lane_start;
  logic [2:0]                   lane_done;
  logic [2:0]                   lane_busy;
  logic [767:0]                 lane_result;
  logic [767:0]                 lane_operand_a;
  logic [767:0]                 lane_operand_b;
  logic [14:0]                  bank_req;
  logic [14:0]                  bank_write;
  logic [119:0]                 bank_addr;
  logic [31:0]                  bank_wdata;
  logic [479:0]                 bank_rdata;
  logic [5:0]                   operand_a_select;
  logic [8:0]                   operand_b_select;
  logic [2:0]                   load_valid;
  logic [8:0]                   load_digit;
  logic [95:0]                  load_word;
  logic                         load_round_constant;
  logic                         add_issue;
  logic [1:0]                   add_a_index;
  logic                         add_a_zero;
  logic [2:0]                   add_b_select;
  logic [1:0]                   add_b_index;
  logic                         add_to_accumulator;
  logic [1:0]                   add_dest_index;
  logic                         adder_busy;

  round_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .run_enable          (run_enable),
    .busy                (busy),
    .perf_compression    (perf_compression),
    .perf_product        (perf_product),
    .const_req           (const_req),
    .const_write         (const_write),
    .const_word          (const_word),
    .const_wdata         (const_wdata),
    .const_ack           (const_ack),
    .const_error         (const_error),
    .const_rdata         (const_rdata),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_level          (head_level),
    .head_pop            (head_pop),
    .digest_valid        (digest_valid),
    .digest_ready        (digest_ready),
    .digest_index        (digest_index),
    .lane_start          (lane_start),
    .lane_done           (lane_done),
    .bank_req            (bank_req),
    .bank_write          (bank_write),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata),
    .operand_a_select    (operand_a_select),
    .operand_b_select    (operand_b_select),
    .load_valid          (load_valid),
    .load_digit          (load_digit),
    .load_word           (load_word),
    .load_round_constant (load_round_constant),
    .add_issue           (add_issue),
    .add_a_index         (add_a_index),
    .add_a_zero          (add_a_zero),
    .add_b_select        (add_b_select),
    .add_b_index         (add_b_index),
    .add_to_accumulator  (add_to_accumulator),
    .add_dest_index      (add_dest_index),
    .adder_busy          (adder_busy)
  );

  state_unit u_state (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (1'b0),
    .head_data           (head_data),
    .lane_result         (lane_result),
    .lane_operand_a      (lane_operand_a),
    .lane_operand_b      (lane_operand_b),
    .digest_value        (digest_value),
    .operand_a_select    (operand_a_select),
    .operand_b_select    (operand_b_select),
    .load_valid          (load_valid),
    .load_digit          (load_digit),
    .load_word           (load_word),
    .load_round_constant (load_round_constant),
    .add_issue           (add_issue),
    .add_a_index         (add_a_index),
    .add_a_zero          (add_a_zero),
    .add_b_select        (add_b_select),
    .add_b_index         (add_b_index),
    .add_to_accumulator  (add_to_accumulator),
    .add_dest_index      (add_dest_index),
    .adder_busy          (adder_busy)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
`ifdef REAL_LANE
    montgomery_lane u_lane (
`else
    lane_model u_lane (
`endif
      .clk         (clk),
      .reset       (reset),
      .scan_enable (1'b0),
      .start       (lane_start[lane]),
      .operand_a   (lane_operand_a[lane*256 +: 256]),
      .operand_b   (lane_operand_b[lane*256 +: 256]),
      .busy        (lane_busy[lane]),
      .done        (lane_done[lane]),
      .result      (lane_result[lane*256 +: 256])
    );

    // Lane contract: A < 2p and A*B < p*R
    always @(posedge clk) begin
      if (!reset && lane_start[lane]) begin
        if (lane_operand_a[lane*256 +: 256] >= {P[254:0], 1'b0}) begin
          $display("ERROR lane %0d operand a out of range at cycle %0d", lane, cycle);
          errors++;
        end
        if (lane_busy[lane]) begin
          $display("ERROR lane %0d started while busy at cycle %0d", lane, cycle);
          errors++;
        end
      end
    end
  end

  // Addend b combinations that the state unit decodes
  always @(posedge clk) begin
    if (!reset && add_issue) begin
      if ((add_b_select == 3'd3 && add_b_index == 2'd0) || (add_b_select == 3'd4 && add_b_index != 2'd2)) begin
        $display("ERROR undecoded addend b %0d index %0d at cycle %0d", add_b_select, add_b_index, cycle);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  for (genvar bank = 0; bank < 15; bank++) begin : g_bank
    bank_model #(
      .BANK (bank)
    ) u_bank (
      .clk   (clk),
      .req   (bank_req[bank]),
      .write (bank_write[bank]),
      .addr  (bank_addr[bank*8 +: 8]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank*32 +: 32])
    );
  end

  // ==========================================================================
  // Leaf head source
  // ==========================================================================
  // The next head appears HEAD_DELAY cycles after a pop, as after a queue read.
  localparam int HEAD_DELAY = 4;

  logic [271:0] leaves [128];
  int           leaf_total;
  int           leaf_next;
  int           leaf_released;
  int           head_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_wait  <= HEAD_DELAY;
      leaf_next  <= 0;
    end else if (head_pop) begin
      if (!head_valid) begin
        $display("ERROR head_pop without head_valid at cycle %0d", cycle);
        errors++;
      end
      head_valid <= 1'b0;
      head_wait  <= HEAD_DELAY;
      leaf_next  <= leaf_next + 1;
    end else if (!head_valid && leaf_next < leaf_released) begin
      if (head_wait == 0) begin
        head_valid <= 1'b1;
      end else begin
        head_wait <= head_wait - 1;
      end
    end
  end

  assign head_data  = leaves[leaf_next][255:0];
  assign head_index = leaves[leaf_next][271:256];
  assign head_level = 9'(leaf_released - leaf_next);

  // ==========================================================================
  // Digest sink
  // ==========================================================================
  logic [271:0] digests [64];
  int           digest_total;
  int           digest_seen;
  int           ready_percent;
  longint       pop_cycle [64];
  longint       compression_cycles [64];

  always_ff @(posedge clk) begin
    if (reset) begin
      digest_ready <= 1'b0;
    end else begin
      digest_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (!reset && head_pop && leaf_next % 2 == 0) begin
      pop_cycle[leaf_next / 2] = cycle;
    end
    if (!reset && digest_valid && digest_ready) begin
      logic [255:0] canonical;
      canonical = (digest_value >= P) ? digest_value - P : digest_value;
      checks++;
      if (digest_value > P) begin
        $display("ERROR digest %0d value above p before reduction", digest_seen);
        errors++;
      end
      if (digest_index != digests[digest_seen][271:256] || canonical != digests[digest_seen][255:0]) begin
        $display("ERROR digest %0d: got %h %h expected %h %h", digest_seen, digest_index, canonical,
                 digests[digest_seen][271:256], digests[digest_seen][255:0]);
        errors++;
      end else begin
        $display("digest %0d index %h ok, %0d cycles from left pop", digest_seen, digest_index,
                 cycle - pop_cycle[digest_seen]);
      end
      compression_cycles[digest_seen] = cycle - pop_cycle[digest_seen];
      digest_seen++;
    end
  end

  // ==========================================================================
  // Constant access driver (ctrl_clk side)
  // ==========================================================================
  task automatic constant_access(input logic write, input int word, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output logic error);
    @(posedge clk iff ctrl_clk == 1'b0);
    const_req   <= 1'b1;
    const_write <= write;
    const_word  <= 12'(word);
    const_wdata <= wdata;
    do begin
      @(posedge clk iff ctrl_clk == 1'b0);
    end while (!const_ack);
    rdata = const_rdata;
    error = const_error;
    const_req <= 1'b0;
    do begin
      @(posedge clk iff ctrl_clk == 1'b0);
    end while (const_ack);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic check(input string name, input logic condition);
    checks++;
    if (!condition) begin
      $display("ERROR %s", name);
      errors++;
    end else begin
      $display("check %s ok", name);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_digests(input int count, input int limit);
    int waited;
    waited = 0;
    while (digest_seen < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (digest_seen < count) begin
      $display("ERROR timeout waiting for digest %0d", count);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] image [3840];
  string       case_directory;
  logic [31:0] read_value;
  logic        read_error;
  int          corrupt;
  longint      longest_compression;

  initial begin
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    $readmemh({case_directory, "/constant_image.hex"}, image);
    for (int i = 0; i < 128; i++) begin
      leaves[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      digests[i] = '0;
    end
    $readmemh({case_directory, "/leaves.hex"}, leaves);
    $readmemh({case_directory, "/digests.hex"}, digests);
    leaf_total = 0;
    while (leaf_total < 128 && leaves[leaf_total] != '0) begin
      leaf_total++;
    end
    // the first leaf (index 0, value 0) can be all zero, so count from the digests
    digest_total = 0;
    while (digest_total < 64 && digests[digest_total] != '0) begin
      digest_total++;
    end
    leaf_total = 2 * digest_total;
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (corrupt != 0) begin
      digests[0][0] = ~digests[0][0];
      $display("expected digest 0 deliberately corrupted");
    end
    $display("%0d leaves, %0d digests", leaf_total, digest_total);

    run_enable    = 1'b0;
    const_req     = 1'b0;
    const_write   = 1'b0;
    const_word    = '0;
    const_wdata   = '0;
    leaf_released = 0;
    ready_percent = 100;
    digest_seen   = 0;

    // Reset
    reset = 1'b1;
    wait_cycles(16);
    @(posedge clk);
    reset <= 1'b0;

    // Constant write and read-back while stopped
    constant_access(1'b0, 1, '0, read_value, read_error);
    check("read of preloaded word 1", !read_error && read_value == image[1]);
    constant_access(1'b0, 2560 + 8 * 120 + 7, '0, read_value, read_error);
    check("read of lane 2 R^2 digit 7", !read_error && read_value == image[2560 + 8 * 120 + 7]);
    constant_access(1'b1, 1279, 32'h1234_5678, read_value, read_error);
    check("write of an unused word", !read_error);
    constant_access(1'b1, 3839, 32'h9ABC_DEF0, read_value, read_error);
    check("write of the last word", !read_error);
    constant_access(1'b0, 1279, '0, read_value, read_error);
    check("read-back of word 1279", !read_error && read_value == 32'h1234_5678);
    constant_access(1'b0, 3839, '0, read_value, read_error);
    check("read-back of word 3839", !read_error && read_value == 32'h9ABC_DEF0);
    constant_access(1'b1, 1279, 32'h0, read_value, read_error);
    constant_access(1'b1, 3839, 32'h0, read_value, read_error);
    constant_access(1'b0, 3840, '0, read_value, read_error);
    check("word outside the window refused", read_error);

    // Run enabled with one leaf only: no compression starts
    run_enable    = 1'b1;
    leaf_released = 1;
    wait_cycles(100);
    check("no start with one leaf", !busy);

    // First pair, with a refused constant access in the middle
    leaf_released = 2;
    wait_cycles(2000);
    check("busy during a compression", busy);
    constant_access(1'b1, 0, 32'hFFFF_FFFF, read_value, read_error);
    check("constant write refused while busy", read_error);
    constant_access(1'b0, 0, '0, read_value, read_error);
    check("constant read refused while busy", read_error);
    wait_digests(1, 60000);

    // Run cleared in the middle of the second pair
    leaf_released = 4;
    wait_cycles(20);
    check("second compression started", busy);
    run_enable = 1'b0;
    wait_digests(2, 60000);
    wait_cycles(50);
    check("compression finished after run cleared", !busy);
    leaf_released = leaf_total;
    wait_cycles(500);
    check("no start while run is cleared", !busy && leaf_next == 4);
    constant_access(1'b0, 0, '0, read_value, read_error);
    check("refused write left word 0 unchanged", !read_error && read_value == image[0]);

    // Remaining pairs with digest back-pressure
    ready_percent = 30;
    run_enable = 1'b1;
    wait_digests(digest_total, 60000 * digest_total);
    wait_cycles(20);
    check("idle after the last digest", !busy);

    longest_compression = 0;
    for (int i = 0; i < digest_seen; i++) begin
      if (i != 1 && compression_cycles[i] > longest_compression) begin
        longest_compression = compression_cycles[i];
      end
    end
    check("PERF_COMPRESSION matches the last compression", 64'(perf_compression) == compression_cycles[digest_seen - 1]);
    check("compression within 45,000 cycles", longest_compression <= 45000);
    check("product within 150 cycles", perf_product <= 150 && perf_product != 0);
    $display("FIGURE compression_cycles %0d", longest_compression);
    $display("FIGURE product_cycles %0d", perf_product);
    $display("PERF_COMPRESSION %0d", perf_compression);

    // Core reset in the middle of a compression, then an access in the
    // first cycle after it ends and a clean restart from the first pair
    ready_percent = 100;
    @(posedge clk);
    reset <= 1'b1;
    wait_cycles(16);
    leaf_released = 4;
    digest_seen   = 0;
    run_enable    = 1'b1;
    @(posedge clk);
    reset <= 1'b0;
    wait_cycles(20000);
    check("busy before the mid-compression reset", busy);
    run_enable = 1'b0;
    @(posedge clk);
    reset <= 1'b1;
    wait_cycles(16);
    check("reset clears busy, ack and lane starts", !busy && !const_ack && lane_start == '0 && !digest_valid);
    check("no digest from the interrupted compression", digest_seen == 0);
    @(posedge clk iff ctrl_clk == 1'b1);
    reset       <= 1'b0;
    const_req   <= 1'b1;
    const_write <= 1'b0;
    const_word  <= 12'd2;
    do begin
      @(posedge clk iff ctrl_clk == 1'b1);
    end while (!const_ack);
    read_value = const_rdata;
    read_error = const_error;
    const_req <= 1'b0;
    do begin
      @(posedge clk iff ctrl_clk == 1'b1);
    end while (const_ack);
    check("access in the first cycle after reset", !read_error && read_value == image[2]);
    run_enable = 1'b1;
    wait_digests(2, 120000);
    run_enable = 1'b0;
    check("both pairs again after the reset", digest_seen == 2);

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR global timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

// ============================================================================
// montgomery_lane_tb.sv
// Unit testbench of the Montgomery multiplier lane
// ============================================================================

`timescale 1ns / 1ps

module montgomery_lane_tb;

  localparam int PRODUCT_CYCLES = 131;
  localparam int CYCLE_BOUND    = 150;
  localparam int MAX_VECTORS    = 65536;

  // ==========================================================================
  // Clock and device
  // ==========================================================================
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_enable = 1'b0;
  logic         start = 1'b0;
  logic [255:0] operand_a = '0;
  logic [255:0] operand_b = '0;
  logic         busy;
  logic         done;
  logic [255:0] result;

  always #0.4685 clk = ~clk;

  montgomery_lane dut (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .start       (start),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .busy        (busy),
    .done        (done),
    .result      (result)
  );

  // ==========================================================================
  // Cycle and gated edge counters
  // ==========================================================================
  int cycle = 0;
  int gated_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [767:0] vectors [MAX_VECTORS];
  int           vector_count = 0;
  int           errors = 0;
  int           passed = 0;
  int           longest = 0;

  task automatic load_vectors(input string path);
    int           handle;
    logic [767:0] line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    while (vector_count < MAX_VECTORS && $fscanf(handle, "%h", line) == 1) begin
      vectors[vector_count] = line;
      vector_count++;
    end
    $fclose(handle);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // One product
  // ==========================================================================
  // Inputs change on the falling edge. With interfere set, a second start
  // with other operands is raised while the lane is busy and must be ignored.
  task automatic run_product(input int index, input bit interfere);
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] expected;
    int           start_cycle;
    int           waited;
    {a, b, expected} = vectors[index];

    if (busy) begin
      fail("busy before start");
    end
    start = 1'b1;
    operand_a = a;
    operand_b = b;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    operand_a = {8{$urandom}};
    operand_b = {8{$urandom}};

    waited = 0;
    while (!done && waited < CYCLE_BOUND + 10) begin
      if (!busy) begin
        fail($sformatf("vector %0d: busy low before done", index));
      end
      if (interfere && waited == 40) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      @(negedge clk);
      waited++;
    end
    start = 1'b0;

    if (!done) begin
      fail($sformatf("vector %0d: no done within %0d cycles", index, CYCLE_BOUND + 10));
      return;
    end
    if (busy) begin
      fail($sformatf("vector %0d: busy high with done", index));
    end
    if (cycle - start_cycle > longest) begin
      longest = cycle - start_cycle;
    end
    if (cycle - start_cycle != PRODUCT_CYCLES) begin
      fail($sformatf("vector %0d: %0d cycles from start to done", index, cycle - start_cycle));
    end
    if (result !== expected) begin
      fail($sformatf("vector %0d: result %h expected %h", index, result, expected));
    end else begin
      passed++;
    end
  endtask

  // ==========================================================================
  // Idle checks after done
  // ==========================================================================
  task automatic check_idle(input int index, input int gap);
    logic [255:0] held;
    int           edges;
    held = result;
    @(negedge clk);
    if (done) begin
      fail($sformatf("vector %0d: done longer than one cycle", index));
    end
    edges = gated_edges;
    repeat (gap) begin
      @(negedge clk);
      if (done || busy) begin
        fail($sformatf("vector %0d: done or busy while idle", index));
      end
      if (result !== held) begin
        fail($sformatf("vector %0d: result changed while idle", index));
      end
    end
    if (!scan_enable && gated_edges != edges) begin
      fail($sformatf("vector %0d: lane clock ran while idle", index));
    end
  endtask

  // ==========================================================================
  // Reset in the middle of a product
  // ==========================================================================
  task automatic reset_during_product(input int index);
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] expected;
    {a, b, expected} = vectors[index];
    start = 1'b1;
    operand_a = a;
    operand_b = b;
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(1, PRODUCT_CYCLES - 2)) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    repeat (PRODUCT_CYCLES + 5) begin
      if (busy || done) begin
        fail("busy or done after reset");
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string path;
    int    limit;
    int    gap;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "montmul.hex";
    end
    load_vectors(path);
    if ($value$plusargs("limit=%d", limit) && limit < vector_count) begin
      vector_count = limit;
    end
    if (vector_count == 0) begin
      $fatal(1, "FAIL no vectors in %s", path);
    end
    $display("%0d vectors from %s", vector_count, path);

    repeat (16) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (busy || done) begin
      fail("busy or done after reset");
    end

    for (int index = 0; index < vector_count; index++) begin
      scan_enable = (index % 97) == 13;
      if (index % 211 == 50) begin
        reset_during_product(index);
      end
      run_product(index, (index % 7) == 3);
      gap = $urandom_range(0, 3);
      if (gap != 0) begin
        check_idle(index, gap);
      end
    end

    $display("FIGURE lane_product_cycles %0d", longest);
    if (longest > CYCLE_BOUND) begin
      fail($sformatf("longest product %0d cycles above %0d", longest, CYCLE_BOUND));
    end
    if (errors != 0 || passed != vector_count) begin
      $fatal(1, "FAIL %0d errors, %0d of %0d vectors passed", errors, passed, vector_count);
    end
    $display("PASS %0d of %0d vectors, %0d cycles each", passed, vector_count, longest);
    $finish;
  end

endmodule

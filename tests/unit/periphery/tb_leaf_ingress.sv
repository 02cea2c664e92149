// ============================================================================
// tb_leaf_ingress.sv
// Testbench for the leaf ingress and its queue wrappers
// ============================================================================

module tb_leaf_ingress;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         port_reset;
  logic         logic_reset;
  logic         leaf_valid;
  logic         leaf_ready;
  logic [255:0] leaf_data;
  logic [15:0]  leaf_index;
  logic         head_valid;
  logic [255:0] head_data;
  logic [15:0]  head_index;
  logic         head_pop;
  logic [8:0]   level;
  logic         empty;
  logic         full;
  logic [31:0]  leaf_count;
  logic         queue_req;
  logic         queue_write;
  logic [7:0]   queue_addr;
  logic [255:0] queue_data_wdata;
  logic [15:0]  queue_index_wdata;
  logic [255:0] queue_data_rdata;
  logic [31:0]  queue_index_rdata;

  int           errors = 0;
  int           cycle = 0;
  int           valid_percent = 70;
  int           pop_percent = 30;
  int           accepted = 0;
  int           popped = 0;
  int           since_reset = 0;
  int           full_cycles = 0;
  logic         started = 1'b0;
  logic [271:0] expected [$];
  logic [271:0] front;
  logic [15:0]  next_index = 16'd0;

  always #5 clk = !clk;

  reset_sync u_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (1'b0),
    .port_reset  (port_reset),
    .logic_reset (logic_reset)
  );

  leaf_ingress u_dut (
    .clk               (clk),
    .port_reset        (port_reset),
    .logic_reset       (logic_reset),
    .leaf_valid        (leaf_valid),
    .leaf_ready        (leaf_ready),
    .leaf_data         (leaf_data),
    .leaf_index        (leaf_index),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_index        (head_index),
    .head_pop          (head_pop),
    .level             (level),
    .empty             (empty),
    .full              (full),
    .leaf_count        (leaf_count),
    .queue_req         (queue_req),
    .queue_write       (queue_write),
    .queue_addr        (queue_addr),
    .queue_data_wdata  (queue_data_wdata),
    .queue_index_wdata (queue_index_wdata),
    .queue_data_rdata  (queue_data_rdata),
    .queue_index_rdata (queue_index_rdata[15:0])
  );

  // Queue wrappers as the top connects them
  for (genvar q = 0; q < 4; q++) begin : g_data
    sram_256x64 u_queue_data (
      .clk          (clk),
      .reset        (logic_reset),
      .scan_mode    (1'b0),
      .scan_enable  (1'b0),
      .req          (queue_req),
      .write        (queue_write),
      .addr         (queue_addr),
      .wdata        (queue_data_wdata[64*q +: 64]),
      .rdata        (queue_data_rdata[64*q +: 64]),
      .bist_active  (1'b0),
      .bist_req     (1'b0),
      .bist_write   (1'b0),
      .bist_addr    (8'd0),
      .bist_wdata   (64'd0),
      .bist_compare (1'b0),
      .bist_expect  (64'd0),
      .bist_fail    ()
    );
  end

  sram_256x32 u_queue_index (
    .clk          (clk),
    .reset        (logic_reset),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .req          (queue_req),
    .write        (queue_write),
    .addr         (queue_addr),
    .wdata        ({16'd0, queue_index_wdata}),
    .rdata        (queue_index_rdata),
    .bist_active  (1'b0),
    .bist_req     (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_wdata   (32'd0),
    .bist_compare (1'b0),
    .bist_expect  (32'd0),
    .bist_fail    ()
  );

  function automatic logic [255:0] random_leaf();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Sender: valid stays up until taken
  always @(posedge clk) begin
    if (!leaf_valid || leaf_ready) begin
      leaf_valid <= ($urandom_range(99) < valid_percent);
      leaf_data  <= random_leaf();
      leaf_index <= next_index;
      if ($urandom_range(99) < valid_percent) begin
        next_index <= next_index + 16'd1;
      end
    end
  end

  // Core stand-in
  always @(posedge clk) begin
    head_pop <= 1'b0;
    if (head_valid && !head_pop && $urandom_range(99) < pop_percent) begin
      head_pop <= 1'b1;
    end
  end

  // Scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (logic_reset) begin
      started <= 1'b1;
      expected.delete();
      since_reset <= 0;
      if (leaf_ready) begin
        $display("ERROR leaf_ready high while the logic is in reset (cycle %0d)", cycle);
        errors++;
      end
      if (head_valid && !port_reset) begin
        $display("ERROR head_valid during reset (cycle %0d)", cycle);
        errors++;
      end
    end
    else if (started) begin
      since_reset <= since_reset + 1;
      if (leaf_valid && leaf_ready) begin
        expected.push_back({leaf_index, leaf_data});
        accepted++;
        if (expected.size() > 256) begin
          $display("ERROR leaf accepted with %0d leaves held (cycle %0d)", expected.size() - 1, cycle);
          errors++;
        end
      end
      if (head_pop && head_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR pop with nothing expected (cycle %0d)", cycle);
          errors++;
        end
        else begin
          front = expected[0];
          if ({head_index, head_data} !== front) begin
            $display("ERROR head %h/%h expected %h (cycle %0d)", head_index, head_data[31:0], front[271:256], cycle);
            errors++;
          end
          void'(expected.pop_front());
          popped++;
        end
      end
      if (head_pop && !head_valid) begin
        $display("ERROR bench popped without head_valid");
        errors++;
      end
      if (level > 9'd256) begin
        $display("ERROR level %0d", level);
        errors++;
      end
      if (full !== (level == 9'd256) || empty !== (level == 9'd0)) begin
        $display("ERROR flags full %b empty %b at level %0d (cycle %0d)", full, empty, level, cycle);
        errors++;
      end
      if (full) begin
        full_cycles++;
      end
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic drain();
    valid_percent = 0;
    pop_percent   = 100;
    step(3000);
    if (expected.size() != 0 || level != 9'd0 || !empty) begin
      $display("ERROR drain left %0d expected, level %0d", expected.size(), level);
      errors++;
    end
  endtask

  initial begin
    rst_n      = 1'b0;
    leaf_valid = 1'b0;
    leaf_data  = '0;
    leaf_index = '0;
    head_pop   = 1'b0;
    step(20);
    rst_n = 1'b1;

    // Random traffic
    step(4000);
    drain();
    if (leaf_count != 32'(accepted)) begin
      $display("ERROR leaf_count %0d, accepted %0d", leaf_count, accepted);
      errors++;
    end

    // Fill to full with no pops, then drain
    valid_percent = 100;
    pop_percent   = 0;
    step(700);
    if (!full || level != 9'd256 || leaf_ready || expected.size() != 256) begin
      $display("ERROR not full: level %0d ready %b held %0d", level, leaf_ready, expected.size());
      errors++;
    end
    pop_percent = 100;
    step(200);
    pop_percent = 50;
    step(2000);
    drain();

    // Reset in mid-traffic, sender keeps valid high across the release
    valid_percent = 90;
    pop_percent   = 20;
    step(1000);
    for (int k = 0; k < 6; k++) begin
      step($urandom_range(1, 40));
      apply_reset(16);
      step(300);
    end
    drain();

    $display("INFO accepted %0d popped %0d cycles at full %0d", accepted, popped, full_cycles);
    if (errors == 0 && full_cycles > 0) begin
      $display("PASS tb_leaf_ingress");
    end
    else begin
      $display("FAIL tb_leaf_ingress: %0d errors", errors);
    end
    $finish;
  end

endmodule

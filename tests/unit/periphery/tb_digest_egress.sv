// ============================================================================
// tb_digest_egress.sv
// Testbench for the digest egress
// ============================================================================

module tb_digest_egress
  import poseidon_pkg::*;
;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         port_reset;
  logic         logic_reset;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_value;
  logic [15:0]  in_index;
  logic         digest_valid;
  logic         digest_ready;
  logic [255:0] digest_data;
  logic [15:0]  digest_index;
  logic [31:0]  digest_count;
  logic         pending;

  int           errors = 0;
  int           cycle = 0;
  int           mode = 0;
  int           valid_percent = 50;
  int           sent = 0;
  int           received = 0;
  int           reduced_seen = 0;
  int           below_seen = 0;
  logic         started = 1'b0;
  logic         port_reset_seen = 1'b0;
  logic [15:0]  next_index = 16'd0;
  logic [271:0] expected [$];
  logic [271:0] front;

  always #5 clk = !clk;

  reset_sync u_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (1'b0),
    .port_reset  (port_reset),
    .logic_reset (logic_reset)
  );

  digest_egress u_dut (
    .clk          (clk),
    .port_reset   (port_reset),
    .logic_reset  (logic_reset),
    .scan_enable  (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_value     (in_value),
    .in_index     (in_index),
    .digest_valid (digest_valid),
    .digest_ready (digest_ready),
    .digest_data  (digest_data),
    .digest_index (digest_index),
    .digest_count (digest_count),
    .pending      (pending)
  );

  function automatic logic [255:0] random_value();
    logic [255:0] value;
    int           kind;
    kind = $urandom_range(9);
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    value[255:254] = 2'b00;
    if (kind == 0) begin
      value = FIELD_P;
    end
    else if (kind == 1) begin
      value = FIELD_P - 256'd1;
    end
    else if (kind == 2) begin
      value = '0;
    end
    else if (value > FIELD_P) begin
      value = value - FIELD_P;
    end
    return value;
  endfunction

  // Core stand-in, valid held until taken
  always @(posedge clk) begin
    if (!in_valid || in_ready) begin
      in_valid <= ($urandom_range(99) < valid_percent);
      in_value <= random_value();
      in_index <= next_index;
      next_index <= next_index + 16'd1;
    end
  end

  // Writer: ready random, toggling, or steady
  always @(posedge clk) begin
    case (mode)
      0:       digest_ready <= $urandom_range(1);
      1:       digest_ready <= !digest_ready;
      2:       digest_ready <= 1'b1;
      3:       digest_ready <= ($urandom_range(9) == 0);
      default: digest_ready <= 1'b0;
    endcase
  end

  // Scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (logic_reset) begin
      started <= 1'b1;
      expected.delete();
    end
    port_reset_seen <= port_reset;
    if (port_reset_seen || logic_reset) begin
      if (digest_valid && started) begin
        $display("ERROR digest_valid during reset (cycle %0d)", cycle);
        errors++;
      end
    end
    if (started && !logic_reset) begin
      if (in_valid && in_ready) begin
        expected.push_back({in_index, (in_value == FIELD_P) ? 256'd0 : in_value});
        sent++;
        if (in_value == FIELD_P) begin
          reduced_seen++;
        end
        if (in_value == FIELD_P - 256'd1) begin
          below_seen++;
        end
      end
      if (u_dut.buffer_count + u_dut.stage_valid > 2) begin
        $display("ERROR buffer overflow (cycle %0d)", cycle);
        errors++;
      end
    end
    if (started && digest_valid && digest_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR digest %h with none expected (cycle %0d)", digest_index, cycle);
        errors++;
      end
      else begin
        front = expected[0];
        if ({digest_index, digest_data} !== front) begin
          $display("ERROR digest %h/%h expected %h/%h (cycle %0d)", digest_index, digest_data[31:0], front[271:256], front[31:0], cycle);
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle(input string what);
    valid_percent = 0;
    mode = 2;
    step(20);
    if (expected.size() != 0 || pending || digest_valid) begin
      $display("ERROR %s: %0d digests left, pending %b", what, expected.size(), pending);
      errors++;
    end
    if (digest_count != 32'(received)) begin
      $display("ERROR %s: digest_count %0d, received %0d", what, digest_count, received);
      errors++;
    end
  endtask

  initial begin
    rst_n        = 1'b0;
    in_valid     = 1'b0;
    in_value     = '0;
    in_index     = '0;
    digest_ready = 1'b0;
    step(20);
    rst_n = 1'b1;
    step(5);

    for (int m = 0; m < 4; m++) begin
      mode = m;
      valid_percent = 60;
      step(3000);
      settle($sformatf("mode %0d", m));
    end

    // Writer stalls long enough to fill everything, then drains
    mode = 4;
    valid_percent = 100;
    step(50);
    if (!pending || in_ready || !digest_valid) begin
      $display("ERROR stall: pending %b in_ready %b valid %b", pending, in_ready, digest_valid);
      errors++;
    end
    settle("stall");

    // Reset in mid-traffic
    for (int k = 0; k < 5; k++) begin
      mode = k % 2;
      valid_percent = 60;
      step($urandom_range(5, 60));
      rst_n = 1'b0;
      step(16);
      received = 0;
      rst_n = 1'b1;
      step(200);
      settle("after reset");
    end

    $display("INFO sent %0d, received %0d in the last run, %0d values equal to p, %0d equal to p-1", sent, received, reduced_seen, below_seen);
    if (errors == 0 && reduced_seen > 0 && below_seen > 0) begin
      $display("PASS tb_digest_egress");
    end
    else begin
      $display("FAIL tb_digest_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ============================================================================
// tb_sram.sv
// Testbench for both SRAM wrappers
// ============================================================================

module tb_sram;

  logic        clk = 1'b0;
  logic        reset;
  logic        scan_mode;
  logic        req;
  logic        write;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [31:0] narrow_rdata;
  logic [63:0] wide_rdata;
  logic        bist_active;
  logic        bist_req;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_compare;
  logic [63:0] bist_expect;
  logic        narrow_fail;
  logic        wide_fail;
  int          errors = 0;
  int          cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  sram_256x32 u_narrow (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .scan_enable  (1'b0),
    .req          (req),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata[31:0]),
    .rdata        (narrow_rdata),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (narrow_fail)
  );

  sram_256x64 u_wide (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .scan_enable  (1'b0),
    .req          (req),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (wide_rdata),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (wide_fail)
  );

  // Checks
  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      $display("ERROR %s: got %h expected %h (cycle %0d)", what, got, expected, cycle);
      errors++;
    end
  endtask

  function automatic logic [63:0] word_of(input logic [7:0] address);
    return {address, 8'hA5, ~address, 8'h3C, address ^ 8'h5A, 8'h81, address, 8'h7E};
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    req   = 1'b0;
    write = 1'b0;
  endtask

  task automatic issue(input logic is_write, input logic [7:0] address, input logic [63:0] data);
    req   = 1'b1;
    write = is_write;
    addr  = address;
    wdata = data;
  endtask

  initial begin
    reset        = 1'b1;
    scan_mode    = 1'b0;
    bist_active  = 1'b0;
    bist_req     = 1'b0;
    bist_write   = 1'b0;
    bist_addr    = 8'd0;
    bist_wdata   = 64'd0;
    bist_compare = 1'b0;
    bist_expect  = 64'd0;
    idle();
    addr  = 8'd0;
    wdata = 64'd0;
    repeat (4) step();
    reset = 1'b0;
    step();

    // Fill a few words back to back
    for (int a = 0; a < 8; a++) begin
      issue(1'b1, 8'(a), word_of(8'(a)));
      step();
    end
    idle();
    step();

    // Read latency: request in cycle 0, data from cycle 3
    issue(1'b0, 8'd5, 64'd0);
    step();
    idle();
    check("no capture in cycle 1", wide_rdata === word_of(8'd5) ? 64'd1 : 64'd0, 64'd0);
    step();
    check("no capture in cycle 2", wide_rdata === word_of(8'd5) ? 64'd1 : 64'd0, 64'd0);
    step();
    check("wide read in cycle 3", wide_rdata, word_of(8'd5));
    check("narrow read in cycle 3", {32'd0, narrow_rdata}, word_of(8'd5) & 64'hFFFF_FFFF);

    // Read data holds across later writes and idle cycles
    issue(1'b1, 8'd5, 64'hDEAD_BEEF_0123_4567);
    step();
    issue(1'b1, 8'd6, 64'h1111_2222_3333_4444);
    step();
    idle();
    repeat (5) step();
    check("hold after writes", wide_rdata, word_of(8'd5));

    // Read after write to the same word
    issue(1'b0, 8'd5, 64'd0);
    step();
    idle();
    repeat (2) step();
    check("read after write", wide_rdata, 64'hDEAD_BEEF_0123_4567);

    // Back-to-back reads, one per cycle
    for (int a = 0; a < 4; a++) begin
      issue(1'b0, 8'(a), 64'd0);
      step();
      if (a >= 2) begin
        check("pipelined read", wide_rdata, word_of(8'(a - 2)));
      end
    end
    idle();
    for (int a = 2; a < 4; a++) begin
      step();
      check("pipelined read tail", wide_rdata, word_of(8'(a)));
    end

    // BIST collar: functional request ignored, compare strobe in cycle 3
    bist_active = 1'b1;
    issue(1'b1, 8'd7, 64'hFFFF_FFFF_FFFF_FFFF);
    bist_req   = 1'b1;
    bist_write = 1'b1;
    bist_addr  = 8'd9;
    bist_wdata = 64'h5555_5555_5555_5555;
    step();
    bist_write = 1'b0;
    step();
    bist_req = 1'b0;
    idle();
    repeat (2) step();
    bist_compare = 1'b1;
    bist_expect  = 64'h5555_5555_5555_5555;
    check("BIST read data", wide_rdata, 64'h5555_5555_5555_5555);
    step();
    bist_compare = 1'b0;
    check("BIST pass, wide", {63'd0, wide_fail}, 64'd0);
    check("BIST pass, narrow", {63'd0, narrow_fail}, 64'd0);

    bist_req   = 1'b1;
    bist_write = 1'b0;
    bist_addr  = 8'd7;
    step();
    bist_req = 1'b0;
    repeat (2) step();
    bist_compare = 1'b1;
    bist_expect  = 64'hFFFF_FFFF_FFFF_FFFF;
    step();
    bist_compare = 1'b0;
    check("BIST mismatch, wide", {63'd0, wide_fail}, 64'd1);
    check("BIST mismatch, narrow", {63'd0, narrow_fail}, 64'd1);
    check("functional write blocked", wide_rdata, word_of(8'd7));
    step();
    check("fail is one cycle", {63'd0, wide_fail}, 64'd0);
    bist_active = 1'b0;

    // Scan mode holds the chip enable low
    scan_mode = 1'b1;
    issue(1'b1, 8'd0, 64'd0);
    step();
    check("ce_in low in scan mode", {63'd0, u_wide.u_macro.ce_in}, 64'd0);
    idle();
    step();
    scan_mode = 1'b0;
    issue(1'b0, 8'd0, 64'd0);
    step();
    idle();
    repeat (2) step();
    check("no write in scan mode", wide_rdata, word_of(8'd0));

    // Gate closes when idle
    repeat (3) step();
    check("gate closed when idle", {63'd0, u_wide.access_clk}, 64'd0);
    #4;
    check("gate closed at the edge", {63'd0, u_wide.access_clk}, 64'd0);

    if (errors == 0) begin
      $display("PASS tb_sram");
    end
    else begin
      $display("FAIL tb_sram: %0d errors", errors);
    end
    $finish;
  end

endmodule

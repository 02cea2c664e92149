// ============================================================================
// poseidon_engine_tb.sv
// Self-checking top-level testbench of the Poseidon engine
// ============================================================================

`timescale 1ns/1ps

module poseidon_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [255:0] FIELD_P =
    256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] ALL_ONES = '1;
  localparam logic [255:0] HIGH_LEAF =
    256'hffffffffffffffffffffffffffffffffffffffff000000010000000000000000;

  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_CTRL             = 16'h0004;
  localparam logic [15:0] REG_STATUS           = 16'h0008;
  localparam logic [15:0] REG_QUEUE_LEVEL      = 16'h000C;
  localparam logic [15:0] REG_LEAF_COUNT       = 16'h0010;
  localparam logic [15:0] REG_DIGEST_COUNT     = 16'h0014;
  localparam logic [15:0] REG_PERF_COMPRESSION = 16'h0018;
  localparam logic [15:0] REG_PERF_PRODUCT     = 16'h001C;
  localparam logic [15:0] REG_BIST_CTRL        = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS      = 16'h0024;
  localparam logic [15:0] REG_BIST_FAIL_MAP    = 16'h0028;
  localparam logic [15:0] REG_BIST_CYCLES      = 16'h002C;
  localparam logic [15:0] CONST_BASE           = 16'h4000;
  localparam int          CONST_WORDS          = 3840;
  localparam logic [31:0] ENGINE_ID            = 32'h50480100;

  localparam logic [31:0] BUSY           = 32'h01;
  localparam logic [31:0] CORE_RESET     = 32'h02;
  localparam logic [31:0] BIST_ACTIVE    = 32'h04;
  localparam logic [31:0] QUEUE_EMPTY    = 32'h08;
  localparam logic [31:0] QUEUE_FULL     = 32'h10;
  localparam logic [31:0] DIGEST_PENDING = 32'h20;
  localparam logic [31:0] STATUS_BITS    = 32'h3F;

  localparam logic [31:0] BIST_DONE      = 32'h0001;
  localparam logic [31:0] BIST_FAILED    = 32'h0002;
  localparam logic [31:0] BIST_RUNNING   = 32'h0004;
  localparam logic [31:0] BIST_FIELDS    = 32'h1F07;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int CTRL_RESET_CYCLES   = 8;
  localparam int AXI_TIMEOUT         = 3000;
  localparam int COMPRESSION_TIMEOUT = 60000;
  localparam int BIST_TIMEOUT        = 40000;
  localparam int MAX_LEAVES          = 4096;
  localparam int ELEMENT_WORDS [3]   = '{144 * 8, 121 * 8, 121 * 8};

  // Unused window words (last word of each lane) serve as scratch
  localparam int SCRATCH_WORDS [3] = '{1279, 2559, 3839};

  localparam logic [3:0] PARTIAL_STROBES [6] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hC, 4'hE};

  // Lane product time, from start to a result the next product can use
  localparam int PRODUCT_CYCLES = 131;

  // Cycles outside PERF_COMPRESSION in a digest interval and in the first
  // latency from the RUN write (15 and 20 in this design)
  localparam int NEXT_START_MIN = 12;
  localparam int NEXT_START_MAX = 18;
  localparam int RUN_START_MIN  = 16;
  localparam int RUN_START_MAX  = 24;

  // Adder corner pairs of corner_leaves.hex
  // Each brings one addition of the first round just below 2p. They follow
  // the pairs of leaves.hex in the leaf and digest tables.
  localparam int CORNER_PAIRS = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         clk;
  logic         ctrl_clk;
  logic         rst_n;
  logic         ctrl_rst_n;

  logic         leaf_valid;
  logic         leaf_ready;
  logic [255:0] leaf_data;
  logic [15:0]  leaf_index;

  logic         digest_valid;
  logic         digest_ready;
  logic [255:0] digest_data;
  logic [15:0]  digest_index;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         bist_mode;
  logic         bist_done;
  logic         bist_fail;

  logic         scan_mode;
  logic         scan_enable;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  poseidon_engine dut (
    .clk           (clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .leaf_valid    (leaf_valid),
    .leaf_ready    (leaf_ready),
    .leaf_data     (leaf_data),
    .leaf_index    (leaf_index),
    .digest_valid  (digest_valid),
    .digest_ready  (digest_ready),
    .digest_data   (digest_data),
    .digest_index  (digest_index),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_mode     (scan_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Outputs as they were just before the latest rising edge of their clock,
  // copied by the clock process ahead of the edge. Handshakes and checks use
  // these copies, since a task resumed at an edge can see some design flops
  // already updated in Verilator.
  logic         leaf_ready_s;
  logic         digest_valid_s;
  logic [255:0] digest_data_s;
  logic [15:0]  digest_index_s;
  logic [23:0]  scan_out_s;
  logic         s_axi_awready_s;
  logic         s_axi_wready_s;
  logic         s_axi_arready_s;
  logic         s_axi_bvalid_s;
  logic [1:0]   s_axi_bresp_s;
  logic         s_axi_rvalid_s;
  logic [31:0]  s_axi_rdata_s;
  logic [1:0]   s_axi_rresp_s;
  logic         bist_done_s;
  logic         bist_fail_s;

  function automatic void sample_core_outputs();
    leaf_ready_s   = leaf_ready;
    digest_valid_s = digest_valid;
    digest_data_s  = digest_data;
    digest_index_s = digest_index;
    scan_out_s     = scan_out;
  endfunction

  function automatic void sample_ctrl_outputs();
    s_axi_awready_s = s_axi_awready;
    s_axi_wready_s  = s_axi_wready;
    s_axi_arready_s = s_axi_arready;
    s_axi_bvalid_s  = s_axi_bvalid;
    s_axi_bresp_s   = s_axi_bresp;
    s_axi_rvalid_s  = s_axi_rvalid;
    s_axi_rdata_s   = s_axi_rdata;
    s_axi_rresp_s   = s_axi_rresp;
    bist_done_s     = bist_done;
    bist_fail_s     = bist_fail;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int    error_count;
  string test_name;

  function automatic void fail(string message);
    error_count++;
    $display("[%0t ps] ERROR (%s): %s", $time, test_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  task automatic finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %s had %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks come from one process, so that every ctrl_clk rising edge
  // falls in the same time step as a clk rising edge.
  real     period_ns;
  real     high_ns;
  real     low_ns;
  realtime ctrl_edge_time;
  longint  cycle;

  initial begin
    int period_ps;

    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    period_ns = real'(period_ps) / 1000.0;

    cycle          = 0;
    ctrl_edge_time = 0;
    clk            = 1'b0;
    ctrl_clk       = 1'b0;
    #(low_ns);
    forever begin
      sample_core_outputs();
      sample_ctrl_outputs();
      cycle++;
      ctrl_edge_time = $realtime;
      clk      = 1'b1;
      ctrl_clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
      sample_core_outputs();
      cycle++;
      clk      = 1'b1;
      ctrl_clk = 1'b0;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // ==========================================================================
  // Test inputs
  // ==========================================================================
  logic [31:0]  image [CONST_WORDS];
  logic [271:0] leaf_table [MAX_LEAVES];
  logic [271:0] digest_table [MAX_LEAVES / 2];
  int           leaf_total;
  int           pair_total;
  int           file_pairs;

  function automatic int count_lines(string path);
    int    handle;
    int    lines;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic read_cases();
    string folder;
    int    image_lines;
    int    digest_lines;
    int    corner_leaves;
    int    corner_digests;

    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    image_lines    = count_lines({folder, "/constant_image.hex"});
    leaf_total     = count_lines({folder, "/leaves.hex"});
    digest_lines   = count_lines({folder, "/digests.hex"});
    corner_leaves  = count_lines({folder, "/corner_leaves.hex"});
    corner_digests = count_lines({folder, "/corner_digests.hex"});
    if (image_lines != CONST_WORDS || leaf_total < 2 || leaf_total % 2 != 0
        || leaf_total > MAX_LEAVES - 2 * CORNER_PAIRS || digest_lines != leaf_total / 2
        || corner_leaves != 2 * CORNER_PAIRS || corner_digests != CORNER_PAIRS) begin
      $display("BENCH FAIL: test inputs in %s missing or malformed (%0d image words, %0d + %0d leaves, %0d + %0d digests)",
               folder, image_lines, leaf_total, corner_leaves, digest_lines, corner_digests);
      $finish;
    end
    pair_total = leaf_total / 2;
    $readmemh({folder, "/constant_image.hex"}, image);
    $readmemh({folder, "/leaves.hex"}, leaf_table, 0, leaf_total - 1);
    $readmemh({folder, "/digests.hex"}, digest_table, 0, pair_total - 1);

    file_pairs = pair_total;
    $readmemh({folder, "/corner_leaves.hex"}, leaf_table, leaf_total, leaf_total + 2 * CORNER_PAIRS - 1);
    $readmemh({folder, "/corner_digests.hex"}, digest_table, pair_total, pair_total + CORNER_PAIRS - 1);
    leaf_total += 2 * CORNER_PAIRS;
    pair_total += CORNER_PAIRS;
  endtask

  // ==========================================================================
  // Constant window shadow
  // ==========================================================================
  logic [31:0] shadow [CONST_WORDS];
  bit          shadow_known [CONST_WORDS];

  function automatic logic [15:0] word_address(int word);
    return CONST_BASE + 16'(word * 4);
  endfunction

  // Ten addresses in each of the 15 banks, walking every address bit
  function automatic int sample_word(int sample);
    int step;

    step = sample % 10;
    return (sample / 10) * 256 + (step == 0 ? 0 : step == 9 ? 255 : 1 << (step - 1));
  endfunction

  function automatic bit word_used(int word);
    return (word % 1280) < ELEMENT_WORDS[word / 1280] || image[word] != 0;
  endfunction

  // ==========================================================================
  // Drive state
  // ==========================================================================
  bit     monitors_on;
  bit     core_reset_done;
  bit     edge_check_on;
  int     axi_ready_mode;
  int     digest_ready_mode;

  // Inputs change a little after the clock edge. Verilator commits a
  // nonblocking assignment made by a resumed task before the design's
  // flops sample, so an undelayed drive would race the edge.
  localparam real DRIVE_NS = 0.050;

  localparam int READY_HIGH      = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_LOW       = 3;

  initial begin
    rst_n         = 1'b0;
    ctrl_rst_n    = 1'b0;
    digest_ready  = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    bist_mode     = 1'b0;
    scan_mode     = 1'b0;
    scan_enable   = 1'b0;
    scan_in       = '0;
  end

  // Ready inputs
  always @(posedge ctrl_clk) begin
    case (axi_ready_mode)
      READY_RANDOM: begin
        s_axi_bready <= #(DRIVE_NS) 1'($urandom_range(1));
        s_axi_rready <= #(DRIVE_NS) 1'($urandom_range(1));
      end
      READY_ALTERNATE: begin
        s_axi_bready <= #(DRIVE_NS) !s_axi_bready;
        s_axi_rready <= #(DRIVE_NS) !s_axi_rready;
      end
      READY_LOW: begin
        s_axi_bready <= #(DRIVE_NS) 1'b0;
        s_axi_rready <= #(DRIVE_NS) 1'b0;
      end
      default: begin
        s_axi_bready <= #(DRIVE_NS) 1'b1;
        s_axi_rready <= #(DRIVE_NS) 1'b1;
      end
    endcase
  end

  always @(posedge clk) begin
    case (digest_ready_mode)
      READY_RANDOM:    digest_ready <= #(DRIVE_NS) 1'($urandom_range(1));
      READY_ALTERNATE: digest_ready <= #(DRIVE_NS) !digest_ready;
      READY_LOW:       digest_ready <= #(DRIVE_NS) 1'b0;
      default:         digest_ready <= #(DRIVE_NS) 1'b1;
    endcase
  end

  // ==========================================================================
  // Leaf stream
  // ==========================================================================
  // Leaves are numbered by a count that wraps over the vector file, so
  // number s carries leaf s % leaf_total and pairs stay aligned. After a
  // core reset or BIST the stream moves on to the next left leaf.
  int stream_next;
  int stream_end;
  bit stream_gaps;
  bit stream_realign;
  int leaf_sequence;

  initial begin
    leaf_valid     = 1'b0;
    leaf_data      = '0;
    leaf_index     = '0;
    leaf_sequence  = -1;
    stream_next    = 0;
    stream_end     = 0;
    stream_gaps    = 1'b0;
    stream_realign = 1'b0;
    forever begin
      bit holding;

      @(posedge clk);
      holding = leaf_valid && !leaf_ready_s;
      if (leaf_valid && leaf_ready_s) begin
        stream_next++;
      end
      if (stream_realign) begin
        stream_realign = 1'b0;
        if (stream_next % 2 != 0) begin
          stream_next++;
        end
      end
      if (stream_next < stream_end && (holding || !stream_gaps || $urandom_range(2) != 0)) begin
        leaf_valid    <= #(DRIVE_NS) 1'b1;
        leaf_index    <= #(DRIVE_NS) leaf_table[stream_next % leaf_total][271:256];
        leaf_data     <= #(DRIVE_NS) leaf_table[stream_next % leaf_total][255:0];
        leaf_sequence <= #(DRIVE_NS) stream_next;
      end
      else begin
        leaf_valid <= #(DRIVE_NS) 1'b0;
      end
    end
  end

  task automatic stream_pairs(input int first_pair, input int count);
    stream_next = 2 * first_pair;
    stream_end  = 2 * (first_pair + count);
  endtask

  task automatic wait_stream(input int timeout_cycles);
    longint start;

    start = cycle;
    while (stream_next < stream_end) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("leaf stream stalled at leaf %0d of %0d", stream_next, stream_end));
        stream_end = stream_next;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Expected digests
  // ==========================================================================
  int     pending_left;
  int     expected_pairs [$];
  longint pair_cycles [$];
  int     leaves_since_flush;
  int     digests_seen;
  longint digest_cycles [$];

  function automatic void flush_core_model();
    pending_left       = -1;
    leaves_since_flush = 0;
    expected_pairs.delete();
    pair_cycles.delete();
    stream_realign = 1'b1;
  endfunction

  function automatic void accept_leaf(int leaf_number);
    leaves_since_flush++;
    if (pending_left < 0) begin
      pending_left = leaf_number;
    end
    else begin
      if (pending_left % 2 == 0 && leaf_number == pending_left + 1) begin
        expected_pairs.push_back((pending_left / 2) % pair_total);
        pair_cycles.push_back(cycle);
      end
      else begin
        fail($sformatf("leaves %0d and %0d were taken as one pair", pending_left, leaf_number));
      end
      pending_left = -1;
    end
  endfunction

  function automatic void deliver_digest();
    int pair;

    digests_seen++;
    digest_cycles.push_back(cycle);
    if (expected_pairs.size() == 0) begin
      fail($sformatf("digest %h index %h delivered with no pair outstanding", digest_data_s, digest_index_s));
      return;
    end
    pair = expected_pairs.pop_front();
    void'(pair_cycles.pop_front());
    if ({digest_index_s, digest_data_s} != digest_table[pair]) begin
      fail($sformatf("pair %0d: digest %h index %h, expected %h index %h", pair, digest_data_s, digest_index_s,
                     digest_table[pair][255:0], digest_table[pair][271:256]));
    end
  endfunction

  function automatic void check_all_hashed();
    if (expected_pairs.size() != 0 || pending_left >= 0) begin
      fail($sformatf("%0d pairs taken but never hashed", expected_pairs.size()));
    end
  endfunction

  task automatic wait_digests(input int count, input int timeout_cycles);
    longint start;

    start = cycle;
    while (digests_seen < count) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%0d of %0d digests after %0d cycles", digests_seen, count, timeout_cycles));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================
  // A reset or bist_mode reaches the ports through synchronizers, so the
  // ports are judged only from the fourth clk edge of a reset and the eighth
  // of bist_mode.
  int           core_reset_edges;
  int           bist_edges;
  bit           digest_waiting;
  logic [271:0] digest_held;

  always @(posedge clk) begin
    bit held;

    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    bist_edges       = bist_mode ? bist_edges + 1 : 0;
    if (monitors_on) begin
      held = core_reset_edges >= 4 || bist_edges >= 8;
      if (held && leaf_ready_s) begin
        fail("leaf_ready high while the core is held in reset or BIST");
      end
      if (held && digest_valid_s) begin
        fail("digest_valid high while the core is held in reset or BIST");
      end
      if (scan_out_s != '0 && !scan_mode) begin
        fail($sformatf("scan_out %h outside test", scan_out_s));
      end
      if (digest_valid_s && digest_data_s >= FIELD_P) begin
        fail($sformatf("digest %h offered is not canonical", digest_data_s));
      end
      if (digest_waiting && rst_n && !bist_mode
          && (!digest_valid_s || {digest_index_s, digest_data_s} != digest_held)) begin
        fail("digest withdrawn or changed before it was taken");
      end
      if (leaf_valid && leaf_ready_s) begin
        accept_leaf(leaf_sequence);
      end
      if (digest_valid_s && digest_ready) begin
        deliver_digest();
      end
      digest_waiting = digest_valid_s && !digest_ready;
      digest_held    = {digest_index_s, digest_data_s};
    end
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================
  // While ctrl_rst_n is low the master has dropped its valids, so a slave
  // that raised a ready may still answer once before its reset acts. Such a
  // response is not judged, and the counts restart when the reset ends.
  int          ctrl_reset_edges;
  int          write_addresses_taken;
  int          write_data_taken;
  int          write_responses;
  int          reads_taken;
  int          read_responses;
  bit          write_response_waiting;
  bit          read_response_waiting;
  logic [1:0]  write_response_held;
  logic [33:0] read_response_held;

  function automatic void flush_axi_model();
    write_addresses_taken = 0;
    write_data_taken      = 0;
    write_responses       = 0;
    reads_taken           = 0;
    read_responses        = 0;
    write_response_waiting = 1'b0;
    read_response_waiting  = 1'b0;
  endfunction

  bit address_ready_last;

  always @(posedge ctrl_clk) begin
    ctrl_reset_edges = ctrl_rst_n ? 0 : ctrl_reset_edges + 1;
    if (monitors_on) begin
      // Ready pulses and response codes
      if (s_axi_awready_s != s_axi_wready_s) begin
        fail("s_axi_awready and s_axi_wready not raised together");
      end
      if (address_ready_last && (s_axi_awready_s || s_axi_arready_s)) begin
        fail("address ready held for more than one cycle");
      end
      if ((s_axi_awready_s || s_axi_arready_s) && (s_axi_bvalid_s || s_axi_rvalid_s)) begin
        fail("address taken while a response waits");
      end
      if (s_axi_bvalid_s && s_axi_bresp_s != OKAY && s_axi_bresp_s != SLVERR) begin
        fail($sformatf("write response code %b", s_axi_bresp_s));
      end
      if (s_axi_rvalid_s && s_axi_rresp_s != OKAY && s_axi_rresp_s != SLVERR) begin
        fail($sformatf("read response code %b", s_axi_rresp_s));
      end
      if (s_axi_rvalid_s && s_axi_rresp_s == SLVERR && s_axi_rdata_s != 0) begin
        fail($sformatf("SLVERR read response with data %h", s_axi_rdata_s));
      end
      address_ready_last = s_axi_awready_s || s_axi_arready_s;

      if (ctrl_reset_edges >= 4
          && (s_axi_awready_s || s_axi_wready_s || s_axi_arready_s || s_axi_bvalid_s || s_axi_rvalid_s)) begin
        fail("AXI ready or response valid high while ctrl_rst_n holds the slave in reset");
      end
      if (write_response_waiting && ctrl_rst_n && (!s_axi_bvalid_s || s_axi_bresp_s != write_response_held)) begin
        fail("write response withdrawn or changed before BREADY");
      end
      if (read_response_waiting && ctrl_rst_n
          && (!s_axi_rvalid_s || {s_axi_rresp_s, s_axi_rdata_s} != read_response_held)) begin
        fail("read response withdrawn or changed before RREADY");
      end
      if (s_axi_awvalid && s_axi_awready_s) begin
        write_addresses_taken++;
      end
      if (s_axi_wvalid && s_axi_wready_s) begin
        write_data_taken++;
      end
      if (s_axi_arvalid && s_axi_arready_s) begin
        reads_taken++;
      end
      if (s_axi_bvalid_s && s_axi_bready) begin
        if (ctrl_rst_n && (write_responses >= write_addresses_taken || write_responses >= write_data_taken)) begin
          fail("write response with no write outstanding");
        end
        write_responses++;
      end
      if (s_axi_rvalid_s && s_axi_rready) begin
        if (ctrl_rst_n && read_responses >= reads_taken) begin
          fail("read response with no read outstanding");
        end
        read_responses++;
      end
      write_response_waiting = s_axi_bvalid_s && !s_axi_bready;
      write_response_held    = s_axi_bresp_s;
      read_response_waiting  = s_axi_rvalid_s && !s_axi_rready;
      read_response_held     = {s_axi_rresp_s, s_axi_rdata_s};
    end
  end

  // ==========================================================================
  // Outputs change only at clock edges
  // ==========================================================================
  localparam real GUARD_NS = 0.010;

  initial begin
    logic [273:0] after_edge;

    forever begin
      @(posedge clk);
      if (edge_check_on) begin
        #(GUARD_NS);
        after_edge = {leaf_ready, digest_valid, digest_index, digest_data};
        #(period_ns - 2 * GUARD_NS);
        if ({leaf_ready, digest_valid, digest_index, digest_data} != after_edge) begin
          fail($sformatf("a clk-domain output changed between clock edges (ready %b, valid %b)", leaf_ready,
                         digest_valid));
        end
      end
    end
  end

  initial begin
    logic [42:0] after_edge;

    forever begin
      @(posedge ctrl_clk);
      if (edge_check_on) begin
        #(GUARD_NS);
        after_edge = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                      s_axi_rvalid, s_axi_rresp, s_axi_rdata, bist_done, bist_fail};
        #(2 * period_ns - 2 * GUARD_NS);
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
             s_axi_rvalid, s_axi_rresp, s_axi_rdata, bist_done, bist_fail} != after_edge) begin
          fail($sformatf("a ctrl_clk-domain output changed between clock edges (%h to %h)", after_edge,
                         {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                          s_axi_rresp, s_axi_rdata, bist_done, bist_fail}));
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Every access starts right after a ctrl_clk edge. An access that sees
  // ctrl_rst_n low drops its valids and ends unanswered, as a master reset
  // with the slave would.
  longint write_taken_cycle;
  longint read_taken_cycle;
  longint response_cycles;

  task automatic align_ctrl();
    if ($realtime != ctrl_edge_time) begin
      @(posedge ctrl_clk);
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered);
    bit address_done;
    bit data_done;
    int waited;

    answered = 1'b0;
    response = 2'b11;
    align_ctrl();
    s_axi_awaddr  <= #(DRIVE_NS) address;
    s_axi_awvalid <= #(DRIVE_NS) 1'b1;
    s_axi_wdata   <= #(DRIVE_NS) data;
    s_axi_wstrb   <= #(DRIVE_NS) strobe;
    s_axi_wvalid  <= #(DRIVE_NS) 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      @(posedge ctrl_clk);
      if (s_axi_awvalid && s_axi_awready_s) begin
        address_done = 1'b1;
        s_axi_awvalid <= #(DRIVE_NS) 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready_s) begin
        data_done = 1'b1;
        s_axi_wvalid <= #(DRIVE_NS) 1'b0;
      end
      if (address_done && data_done) begin
        write_taken_cycle = cycle;
      end
      if (!ctrl_rst_n) begin
        s_axi_awvalid <= #(DRIVE_NS) 1'b0;
        s_axi_wvalid  <= #(DRIVE_NS) 1'b0;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken", address));
        s_axi_awvalid <= #(DRIVE_NS) 1'b0;
        s_axi_wvalid  <= #(DRIVE_NS) 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge ctrl_clk);
      if (s_axi_bvalid_s && s_axi_bready) begin
        response        = s_axi_bresp_s;
        answered        = 1'b1;
        response_cycles = cycle - write_taken_cycle;
        return;
      end
      if (!ctrl_rst_n) begin
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int waited;

    answered = 1'b0;
    response = 2'b11;
    data     = '0;
    align_ctrl();
    s_axi_araddr  <= #(DRIVE_NS) address;
    s_axi_arvalid <= #(DRIVE_NS) 1'b1;
    waited = 0;
    forever begin
      @(posedge ctrl_clk);
      if (s_axi_arvalid && s_axi_arready_s) begin
        s_axi_arvalid <= #(DRIVE_NS) 1'b0;
        read_taken_cycle = cycle;
        break;
      end
      if (!ctrl_rst_n) begin
        s_axi_arvalid <= #(DRIVE_NS) 1'b0;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        s_axi_arvalid <= #(DRIVE_NS) 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge ctrl_clk);
      if (s_axi_rvalid_s && s_axi_rready) begin
        data            = s_axi_rdata_s;
        response        = s_axi_rresp_s;
        answered        = 1'b1;
        response_cycles = cycle - read_taken_cycle;
        return;
      end
      if (!ctrl_rst_n) begin
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %h", address));
        return;
      end
    end
  endtask

  // Checked accesses
  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit         answered;
    int         word;

    axi_write(address, data, strobe, response, answered);
    if (!answered) begin
      fail($sformatf("%s: write to %h unanswered", what, address));
    end
    else if (response != expected) begin
      fail($sformatf("%s: write to %h answered %b, expected %b", what, address, response, expected));
    end
    word = (int'(address) - int'(CONST_BASE)) / 4;
    if (answered && response == OKAY && word >= 0 && word < CONST_WORDS && strobe == 4'hF) begin
      shadow[word]       = data;
      shadow_known[word] = 1'b1;
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    axi_read(address, data, response, answered);
    if (!answered) begin
      fail($sformatf("%s: read of %h unanswered", what, address));
    end
    else if (response != expected_response) begin
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, expected_response));
    end
    else if (response == SLVERR && data != 0) begin
      fail($sformatf("%s: SLVERR read of %h returned %h", what, address, data));
    end
    else if (response == OKAY && (data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         answered;

    axi_read(address, data, response, answered);
    if (!answered || response != OKAY) begin
      fail($sformatf("read of %h answered %0d with %b", address, answered, response));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_check(address, data, 4'hF, OKAY, "register write");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                             input int interval, input string what);
    logic [31:0] status;
    longint      start;

    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == (value & mask)) begin
        return;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS %h never matched %h under %h", what, status, value, mask));
        return;
      end
      repeat (interval) @(posedge clk);
    end
  endtask

  // Constant window
  task automatic load_constants();
    for (int word = 0; word < CONST_WORDS; word++) begin
      if (word_used(word)) begin
        write_check(word_address(word), image[word], 4'hF, OKAY, "constant load");
      end
    end
  endtask

  task automatic check_word(input int word, input string what);
    if (shadow_known[word]) begin
      read_check(word_address(word), shadow[word], '1, OKAY, what);
    end
  endtask

  // Reset state of the core seen over AXI4-Lite
  task automatic check_core_reset_state(input string what);
    read_check(REG_STATUS, QUEUE_EMPTY, STATUS_BITS, OKAY, {what, ": STATUS"});
    read_check(REG_QUEUE_LEVEL, 0, 32'h1FF, OKAY, {what, ": QUEUE_LEVEL"});
    read_check(REG_LEAF_COUNT, 0, '1, OKAY, {what, ": LEAF_COUNT"});
    read_check(REG_DIGEST_COUNT, 0, '1, OKAY, {what, ": DIGEST_COUNT"});
    read_check(REG_PERF_COMPRESSION, 0, '1, OKAY, {what, ": PERF_COMPRESSION"});
    read_check(REG_PERF_PRODUCT, 0, '1, OKAY, {what, ": PERF_PRODUCT"});
  endtask

  // Queue occupancy against the leaves taken since the last core reset
  task automatic check_queue(input int popped, input string what);
    if (leaves_since_flush - popped < 0) begin
      fail($sformatf("%s: %0d leaves taken, %0d popped", what, leaves_since_flush, popped));
    end
    read_check(REG_QUEUE_LEVEL, leaves_since_flush - popped, 32'h1FF, OKAY, {what, ": QUEUE_LEVEL"});
    read_check(REG_LEAF_COUNT, leaves_since_flush, '1, OKAY, {what, ": LEAF_COUNT"});
  endtask

  // ==========================================================================
  // Resets and BIST entry
  // ==========================================================================
  // Pins change a fraction of a period after an edge, never on one.
  task automatic hold_core_reset(input int cycles);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
    flush_core_model();
  endtask

  task automatic hold_ctrl_reset(input int ctrl_cycles);
    ctrl_rst_n = 1'b0;
    #(2 * ctrl_cycles * period_ns);
    ctrl_rst_n = 1'b1;
    flush_axi_model();
  endtask

  task automatic pulse_core_reset(input int cycles, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    hold_core_reset(cycles);
  endtask

  task automatic pulse_ctrl_reset(input int ctrl_cycles, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    hold_ctrl_reset(ctrl_cycles);
  endtask

  task automatic enter_bist();
    align_ctrl();
    bist_mode <= #(DRIVE_NS) 1'b1;
  endtask

  task automatic leave_bist();
    align_ctrl();
    bist_mode <= #(DRIVE_NS) 1'b0;
    flush_core_model();
  endtask

  // Clock cycles from the ctrl_clk edge that samples bist_mode to the one
  // that samples bist_done
  task automatic wait_bist_done(input longint start, output longint cycles);
    while (!bist_done_s) begin
      @(posedge ctrl_clk);
      if (cycle - start > BIST_TIMEOUT) begin
        fail("bist_done never rose");
        break;
      end
    end
    cycles = cycle - start;
  endtask

  task automatic check_bist_result(input int first_fail, input logic [31:0] fail_map, input string what);
    logic [31:0] expected;

    expected = BIST_DONE | (fail_map != 0 ? BIST_FAILED : 0) | (32'(first_fail) << 8);
    read_check(REG_BIST_STATUS, expected, BIST_FIELDS, OKAY, {what, ": BIST_STATUS"});
    read_check(REG_BIST_FAIL_MAP, fail_map, 32'hFFFFF, OKAY, {what, ": BIST_FAIL_MAP"});
    if (bist_fail_s != (fail_map != 0)) begin
      fail($sformatf("%s: bist_fail pin %b", what, bist_fail_s));
    end
    if (!bist_done_s) begin
      fail($sformatf("%s: bist_done pin low", what));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // The first compression is timed from the edge that took the RUN write,
  // which bounds the pop of its first leaf from above. Later ones are the
  // intervals between consecutive digests, each pair being queued before
  // the previous digest left.
  task automatic run_workload();
    int          pairs;
    longint      run_cycle;
    longint      queued_cycle;
    longint      longest;
    longint      first_latency;
    logic [31:0] product_cycles;
    logic [31:0] compression_register;
    longint      last_interval;

    pairs = 3;
    void'($value$plusargs("pairs=%d", pairs));
    if (pairs < 2) begin
      pairs = 2;
    end
    read_check(REG_ID, ENGINE_ID, '1, OKAY, "ID");
    load_constants();

    stream_pairs(0, 2);
    wait_stream(200);
    repeat (8) @(posedge clk);
    check_queue(0, "queued before RUN");
    read_check(REG_STATUS, 0, STATUS_BITS, OKAY, "STATUS before RUN");

    write_register(REG_CTRL, 1);
    run_cycle = write_taken_cycle;
    stream_pairs(2, pairs - 2);
    wait_stream(400);
    queued_cycle = cycle;

    repeat (1000) @(posedge clk);
    read_check(REG_STATUS, BUSY, STATUS_BITS, OKAY, "STATUS during the first compression");
    check_queue(2, "during the first compression");
    read_check(REG_CTRL, 1, 1, OKAY, "CTRL");

    wait_digests(pairs, pairs * COMPRESSION_TIMEOUT);
    if (digest_cycles.size() < pairs) begin
      return;
    end
    if (queued_cycle >= digest_cycles[0]) begin
      fail("the queue ran empty between compressions");
    end
    first_latency = digest_cycles[0] - run_cycle;
    longest       = first_latency;
    for (int i = 1; i < pairs; i++) begin
      longest = (digest_cycles[i] - digest_cycles[i - 1] > longest) ? digest_cycles[i] - digest_cycles[i - 1]
                                                                     : longest;
    end

    repeat (16) @(posedge clk);
    read_check(REG_STATUS, QUEUE_EMPTY, STATUS_BITS, OKAY, "STATUS after the workload");
    check_queue(2 * pairs, "after the workload");
    read_check(REG_DIGEST_COUNT, pairs, '1, OKAY, "DIGEST_COUNT");

    // Performance counters
    // Every compression takes the same time, so PERF_COMPRESSION (pop of the
    // left leaf to the push into the egress) must match the digest interval
    // at the east port less the restart and R^2 fetch of the next one, and
    // the first latency less the RUN crossing and the same fetch.
    read_register(REG_PERF_COMPRESSION, compression_register);
    last_interval = digest_cycles[pairs - 1] - digest_cycles[pairs - 2];
    $display("PERF_COMPRESSION %0d, last interval %0d, first latency %0d", compression_register, last_interval,
             first_latency);
    if (last_interval - compression_register < NEXT_START_MIN
        || last_interval - compression_register > NEXT_START_MAX) begin
      fail($sformatf("PERF_COMPRESSION %0d against a digest interval of %0d cycles", compression_register,
                     last_interval));
    end
    if (first_latency - compression_register < RUN_START_MIN
        || first_latency - compression_register > RUN_START_MAX) begin
      fail($sformatf("PERF_COMPRESSION %0d against %0d cycles from RUN to the first digest",
                     compression_register, first_latency));
    end

    read_register(REG_PERF_PRODUCT, product_cycles);
    if (product_cycles != PRODUCT_CYCLES) begin
      fail($sformatf("PERF_PRODUCT %0d, the lanes take %0d cycles", product_cycles, PRODUCT_CYCLES));
    end

    check_all_hashed();
    $display("first compression %0d cycles from RUN, PERF_COMPRESSION %0d", first_latency, compression_register);
    $display("FIGURE compression_cycles %0d", longest);
    $display("FIGURE product_cycles %0d", product_cycles);
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================
  task automatic run_bist();
    longint      start;
    longint      cycles;
    logic [31:0] counted;

    read_check(REG_BIST_STATUS, 0, BIST_FIELDS, OKAY, "BIST_STATUS after reset");
    if (bist_done_s || bist_fail_s) begin
      fail("BIST pins high after reset");
    end

    // Leaves offered during the test wait for its end
    enter_bist();
    @(posedge ctrl_clk);
    start = cycle;
    repeat (16) @(posedge clk);
    stream_pairs(0, 1);
    repeat (48) @(posedge clk);
    read_check(REG_BIST_STATUS, BIST_RUNNING, BIST_FIELDS, OKAY, "BIST_STATUS while running");
    if (bist_done_s || bist_fail_s) begin
      fail("BIST pins high while the march runs");
    end
    read_check(REG_STATUS, BIST_ACTIVE | QUEUE_EMPTY, BIST_ACTIVE | QUEUE_EMPTY | BUSY, OKAY, "STATUS in BIST");
    write_check(word_address(100), 32'h12345678, 4'hF, SLVERR, "constant write in BIST");
    read_check(word_address(100), 0, '1, SLVERR, "constant read in BIST");
    wait_bist_done(start, cycles);
    check_bist_result(0, 0, "BIST");

    read_register(REG_BIST_CYCLES, counted);
    if (counted > cycles || counted + 32 < cycles) begin
      fail($sformatf("BIST_CYCLES %0d against %0d cycles at the pins", counted, cycles));
    end
    $display("BIST_CYCLES %0d", counted);
    $display("FIGURE bist_cycles %0d", cycles);

    // ctrl_rst_n alone keeps the result and starts no march
    pulse_ctrl_reset(CTRL_RESET_CYCLES, 0.3);
    read_check(REG_BIST_STATUS, BIST_DONE, BIST_FIELDS, OKAY, "BIST_STATUS after ctrl_rst_n");
    read_check(REG_BIST_CYCLES, counted, '1, OKAY, "BIST_CYCLES after ctrl_rst_n");
    repeat (8) @(posedge clk);
    if (!bist_done_s || bist_fail_s) begin
      fail($sformatf("pins after ctrl_rst_n: bist_done %b, bist_fail %b", bist_done_s, bist_fail_s));
    end

    leave_bist();
    wait_stream(200);
    repeat (16) @(posedge clk);
    read_check(REG_CTRL, 0, 1, OKAY, "CTRL after BIST");
    check_queue(0, "after BIST");

    // BIST_CTRL.START with bist_mode low has no effect
    write_register(REG_BIST_CTRL, 1);
    repeat (16) @(posedge clk);
    read_check(REG_BIST_STATUS, BIST_DONE, BIST_FIELDS, OKAY, "BIST_STATUS after START without bist_mode");
    read_check(REG_BIST_CYCLES, counted, '1, OKAY, "BIST_CYCLES after START without bist_mode");
  endtask

  // ==========================================================================
  // Run: bist_fault
  // ==========================================================================
  task automatic restart_bist(input string what);
    logic [31:0] status;
    longint      start;
    bit          started;

    write_register(REG_BIST_CTRL, 1);
    start   = cycle;
    started = 1'b0;
    while (!started && cycle - start < 2000) begin
      read_register(REG_BIST_STATUS, status);
      started = (status & (BIST_RUNNING | BIST_DONE)) == BIST_RUNNING;
    end
    if (!started) begin
      fail({what, ": BIST_CTRL.START did not start the march"});
    end
    if (bist_done_s || bist_fail_s) begin
      fail({what, ": BIST pins high while the march runs"});
    end
    read_check(REG_BIST_CTRL, 0, '1, OKAY, {what, ": BIST_CTRL"});
  endtask

  // Wrapper of each macro index
  function automatic string macro_name(int index);
    if (index < 15) begin
      return $sformatf("u_bank_%0d_%0d", index / 5, index % 5);
    end
    if (index < 19) begin
      return $sformatf("u_queue_data_%0d", index - 15);
    end
    return "u_queue_index";
  endfunction

  // Polls BIST_STATUS until FAIL is set and every bit of the map is seen
  task automatic wait_march_fail(input logic [31:0] fail_map, input int timeout_cycles, input string what,
                                 output logic [31:0] status, output logic [31:0] map);
    longint start;

    start = cycle;
    forever begin
      read_register(REG_BIST_STATUS, status);
      if ((status & BIST_FAILED) != 0) begin
        read_register(REG_BIST_FAIL_MAP, map);
        if ((map & fail_map) == fail_map) begin
          return;
        end
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: no fail seen within %0d cycles (BIST_STATUS %h)", what, timeout_cycles, status));
        return;
      end
    end
  endtask

  // A core reset with bist_mode held clears the results and starts the march
  // again when it ends.
  task automatic relaunch_by_core_reset(input string what);
    pulse_core_reset(CORE_RESET_CYCLES, 0.5);
    repeat (8) @(posedge clk);
    read_check(REG_BIST_STATUS, BIST_RUNNING, BIST_FIELDS, OKAY, {what, ": BIST_STATUS after rst_n"});
    read_check(REG_BIST_FAIL_MAP, 0, 32'hFFFFF, OKAY, {what, ": BIST_FAIL_MAP after rst_n"});
  endtask

  task automatic run_bist_fault();
    longint      cycles;
    longint      start;
    logic [31:0] status;
    logic [31:0] map;
    int          width;
    int          fault_bit;
    string       what;

    // A whole march entered with bist_mode
    tb_fault_pkg::clear_faults();
    tb_fault_pkg::set_fault(0, "u_bank_1_2", 55, 5, 1'b1);
    enter_bist();
    @(posedge ctrl_clk);
    start = cycle;
    wait_bist_done(start, cycles);
    check_bist_result(7, 32'h1 << 7, "stuck bit in u_bank_1_2");

    // One macro at a time, judged while the march runs
    // A bit stuck at 1 in address 0 fails the first read of the second
    // element, and a bit stuck at 0 in every address the first read of the
    // third, so each march is cut short by a core reset once it has failed.
    // The first is started by BIST_CTRL.START after the march above.
    for (int index = 0; index < 20; index++) begin
      width     = (index >= 15 && index < 19) ? 64 : 32;
      fault_bit = (7 * index + 3) % width;
      what      = $sformatf("stuck bit %0d in %s", fault_bit, macro_name(index));
      tb_fault_pkg::clear_faults();
      if (index % 5 == 2) begin
        tb_fault_pkg::set_fault(0, macro_name(index), -1, fault_bit, 1'b0);
      end
      else begin
        tb_fault_pkg::set_fault(0, macro_name(index), 0, fault_bit, 1'b1);
      end
      if (index == 0) begin
        restart_bist(what);
      end
      else begin
        relaunch_by_core_reset(what);
      end
      wait_march_fail(32'h1 << index, 2000, what, status, map);
      if ((status & BIST_FIELDS) != (BIST_RUNNING | BIST_FAILED | (32'(index) << 8))) begin
        fail($sformatf("%s: BIST_STATUS %h", what, status));
      end
      if ((map & 32'hFFFFF) != (32'h1 << index)) begin
        fail($sformatf("%s: BIST_FAIL_MAP %h", what, map));
      end
      repeat (4) @(posedge clk);
      if (!bist_fail_s || bist_done_s) begin
        fail($sformatf("%s: pins bist_fail %b, bist_done %b while the march runs", what, bist_fail_s,
                       bist_done_s));
      end

      // BIST_CTRL.START while a march runs has no effect
      if (index == 10) begin
        write_register(REG_BIST_CTRL, 1);
        read_check(REG_BIST_STATUS, status, BIST_FIELDS, OKAY, {what, ": BIST_STATUS after START in a march"});
      end
    end

    // Address 0 is read before address 200 in every ascending element, so
    // macros 14 and 19 fail in the first failing cycle and macro 1 later.
    tb_fault_pkg::clear_faults();
    tb_fault_pkg::set_fault(0, "u_queue_index", 0, 3, 1'b1);
    tb_fault_pkg::set_fault(1, "u_bank_0_1", 200, 3, 1'b1);
    tb_fault_pkg::set_fault(2, "u_bank_2_4", 0, 3, 1'b1);
    relaunch_by_core_reset("three macros");
    wait_march_fail((32'h1 << 19) | (32'h1 << 14) | (32'h1 << 1), 2000, "three macros", status, map);
    read_check(REG_BIST_STATUS, BIST_RUNNING | BIST_FAILED | (32'd14 << 8), BIST_FIELDS, OKAY,
               "stuck bits in three macros: BIST_STATUS");
    read_check(REG_BIST_FAIL_MAP, (32'h1 << 19) | (32'h1 << 14) | (32'h1 << 1), 32'hFFFFF, OKAY,
               "stuck bits in three macros: BIST_FAIL_MAP");

    // A whole march without faults
    tb_fault_pkg::clear_faults();
    relaunch_by_core_reset("march without faults");
    wait_bist_done(cycle, cycles);
    check_bist_result(0, 0, "march without faults");
    leave_bist();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  // Background reads across a reset. ID, CTRL and STATUS always answer OKAY.
  // A core-side register answers SLVERR while the core is in reset.
  bit reader_on;
  int reader_errors_seen;

  task automatic background_reader();
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    int          step;

    step = 0;
    while (reader_on) begin
      case (step % 4)
        0: begin
          axi_read(REG_ID, data, response, answered);
          if (answered && (response != OKAY || data != ENGINE_ID)) begin
            fail($sformatf("ID read %b %h during reset traffic", response, data));
          end
        end
        1: begin
          axi_read(REG_STATUS, data, response, answered);
          if (answered && response != OKAY) begin
            fail("STATUS read refused during reset traffic");
          end
        end
        2: begin
          axi_read(REG_QUEUE_LEVEL, data, response, answered);
          if (answered && response == SLVERR) begin
            reader_errors_seen++;
          end
          if (answered && ((response == SLVERR && data != 0) || (response != SLVERR && response != OKAY))) begin
            fail($sformatf("QUEUE_LEVEL read %b %h during reset traffic", response, data));
          end
        end
        default: begin
          axi_read(REG_CTRL, data, response, answered);
          if (answered && response != OKAY) begin
            fail("CTRL read refused during reset traffic");
          end
        end
      endcase
      if (!answered) begin
        wait (ctrl_rst_n);
      end
      step++;
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    edge_check_on = 1'b1;

    // Access in the first cycle after the initial reset
    stream_pairs(0, 1);
    read_check(REG_ID, ENGINE_ID, '1, OKAY, "first access after reset");
    wait_stream(200);
    repeat (16) @(posedge clk);
    check_queue(0, "leaf in the first cycle after reset");
    read_check(REG_DIGEST_COUNT, 0, '1, OKAY, "DIGEST_COUNT after reset");
    read_check(REG_PERF_PRODUCT, 0, '1, OKAY, "PERF_PRODUCT after reset");
    load_constants();

    // rst_n alone while leaves stream and AXI4-Lite is idle
    stream_pairs(1, 6);
    repeat (5) @(posedge clk);
    pulse_core_reset(CORE_RESET_CYCLES, 0.3);
    wait_stream(400);
    repeat (16) @(posedge clk);
    read_check(REG_STATUS, 0, STATUS_BITS, OKAY, "STATUS after rst_n with leaves streaming");
    check_queue(0, "rst_n with leaves streaming");
    if (leaves_since_flush < 2) begin
      fail({"rst_n with leaves streaming", ": no leaf taken after the reset"});
    end
    read_check(REG_DIGEST_COUNT, 0, '1, OKAY, "DIGEST_COUNT after rst_n");

    // rst_n alone while leaves stream and AXI4-Lite is busy, long enough to
    // see the core-side registers refused
    reader_on          = 1'b1;
    reader_errors_seen = 0;
    stream_pairs(7, 8);
    fork
      background_reader();
      begin
        repeat (5) @(posedge clk);
        #(0.3 * period_ns);
        hold_core_reset(3 * CORE_RESET_CYCLES);
        repeat (40) @(posedge clk);
        reader_on = 1'b0;
      end
    join
    if (reader_errors_seen == 0) begin
      fail("QUEUE_LEVEL was never refused while rst_n was low");
    end
    wait_stream(400);
    repeat (16) @(posedge clk);
    check_queue(0, "rst_n with AXI4-Lite busy");
    if (leaves_since_flush < 2) begin
      fail({"rst_n with AXI4-Lite busy", ": no leaf taken after the reset"});
    end

    // ctrl_rst_n alone while leaves stream and AXI4-Lite is busy
    write_register(REG_CTRL, 0);
    reader_on = 1'b1;
    stream_pairs(15, 8);
    fork
      background_reader();
      begin
        repeat (7) @(posedge clk);
        #(0.6 * period_ns);
        hold_ctrl_reset(CTRL_RESET_CYCLES);
        repeat (40) @(posedge clk);
        reader_on = 1'b0;
      end
    join
    wait_stream(400);
    repeat (16) @(posedge clk);
    check_queue(0, "ctrl_rst_n keeps the queue");

    // Both resets at minimum length with a random skew, mid-traffic
    reader_on = 1'b1;
    stream_pairs(19, 8);
    fork
      background_reader();
      begin
        repeat (3 + $urandom_range(5)) @(posedge clk);
        #(0.2 * period_ns);
        hold_core_reset(CORE_RESET_CYCLES);
      end
      begin
        repeat (3 + $urandom_range(5)) @(posedge clk);
        #(0.7 * period_ns);
        hold_ctrl_reset(CTRL_RESET_CYCLES);
        repeat (40) @(posedge clk);
        reader_on = 1'b0;
      end
    join
    wait_stream(400);
    repeat (16) @(posedge clk);
    read_check(REG_CTRL, 0, '1, OKAY, "CTRL after both resets");
    check_queue(0, "both resets");
    if (leaves_since_flush < 2) begin
      fail({"both resets", ": no leaf taken after the reset"});
    end
    read_check(REG_DIGEST_COUNT, 0, '1, OKAY, "DIGEST_COUNT after both resets");

    // rst_n alone drops a running compression
    write_register(REG_CTRL, 1);
    repeat (1500) @(posedge clk);
    read_check(REG_STATUS, BUSY, BUSY, OKAY, "STATUS before rst_n in a compression");
    pulse_core_reset(CORE_RESET_CYCLES, 0.45);
    write_register(REG_CTRL, 0);
    stream_pairs(0, 2);
    wait_stream(200);
    repeat (16) @(posedge clk);
    read_check(REG_STATUS, 0, STATUS_BITS, OKAY, "STATUS after rst_n in a compression");
    check_queue(0, "rst_n in a compression");
    read_check(REG_PERF_COMPRESSION, 0, '1, OKAY, "PERF_COMPRESSION after rst_n");

    // ctrl_rst_n alone lets a running compression finish and its digest
    // leave, and no other starts until RUN is set again
    write_register(REG_CTRL, 1);
    repeat (2000) @(posedge clk);
    read_check(REG_STATUS, BUSY, BUSY, OKAY, "STATUS before ctrl_rst_n in a compression");
    pulse_ctrl_reset(CTRL_RESET_CYCLES, 0.55);
    read_check(REG_CTRL, 0, '1, OKAY, "CTRL in the first cycle after ctrl_rst_n");
    read_check(REG_STATUS, BUSY, BUSY, OKAY, "STATUS after ctrl_rst_n in a compression");
    wait_digests(1, COMPRESSION_TIMEOUT);
    wait_status(BUSY, 0, 200, 16, "compression after ctrl_rst_n");
    repeat (400) @(posedge clk);
    read_check(REG_STATUS, 0, BUSY | QUEUE_EMPTY, OKAY, "no compression without RUN");
    check_queue(2, "no compression without RUN");
    read_check(REG_DIGEST_COUNT, 1, '1, OKAY, "DIGEST_COUNT after ctrl_rst_n");
    write_register(REG_CTRL, 1);
    wait_digests(2, COMPRESSION_TIMEOUT);
    repeat (16) @(posedge clk);
    check_queue(4, "end of resets");
    read_check(REG_DIGEST_COUNT, 2, '1, OKAY, "DIGEST_COUNT at the end");
    check_all_hashed();

    // Scan mode bypasses the synchronizers
    // Each reset pin then acts at the next edge of its clock, where the
    // synchronized reset would need three.
    @(posedge clk);
    #(0.3 * period_ns);
    scan_mode = 1'b1;
    repeat (4) @(posedge clk);
    if (!leaf_ready_s) begin
      fail("leaf_ready low before rst_n in scan mode");
    end
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    if (leaf_ready_s) begin
      fail("leaf_ready high after the first edge of rst_n in scan mode");
    end
    repeat (4) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    flush_core_model();
    repeat (2) @(posedge clk);
    if (!leaf_ready_s) begin
      fail("leaf_ready low after the first edge after rst_n in scan mode");
    end

    axi_ready_mode = READY_LOW;
    @(posedge ctrl_clk);
    fork
      axi_read(REG_ID, data, response, answered);
      begin
        while (!s_axi_rvalid_s) begin
          @(posedge ctrl_clk);
        end
        #(0.3 * period_ns);
        ctrl_rst_n = 1'b0;
        repeat (2) @(posedge ctrl_clk);
        if (s_axi_rvalid_s) begin
          fail("s_axi_rvalid high after the first edge of ctrl_rst_n in scan mode");
        end
        repeat (4) @(posedge ctrl_clk);
        axi_ready_mode = READY_HIGH;
        #(0.3 * period_ns);
        ctrl_rst_n = 1'b1;
        flush_axi_model();
      end
    join
    if (answered) begin
      fail("read answered across ctrl_rst_n in scan mode");
    end
    read_check(REG_ID, ENGINE_ID, '1, OKAY, "ID after ctrl_rst_n in scan mode");

    // Back to functional mode through both resets
    @(posedge clk);
    #(0.3 * period_ns);
    scan_mode = 1'b0;
    fork
      pulse_core_reset(CORE_RESET_CYCLES, 0.3);
      pulse_ctrl_reset(CTRL_RESET_CYCLES, 0.3);
    join
    check_core_reset_state("after scan mode");
  endtask

  // ==========================================================================
  // Run: reset_every_cycle
  // ==========================================================================
  task automatic run_reset_every_cycle();
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    int          word;
    logic [31:0] value;
    int          first_pair;
    int          outcomes [3][3];

    edge_check_on = 1'b1;
    first_pair    = 0;
    outcomes      = '{default: '{default: 0}};

    // rst_n in every cycle of a leaf transfer
    for (int offset = 0; offset < 8; offset++) begin
      stream_pairs(first_pair, 8);
      first_pair += 8;
      @(posedge clk);
      repeat (offset) @(posedge clk);
      #((offset % 2 != 0 ? 0.25 : 0.75) * period_ns);
      hold_core_reset(CORE_RESET_CYCLES);
      wait_stream(400);
      repeat (16) @(posedge clk);
      check_queue(0, $sformatf("rst_n %0d cycles into a leaf transfer", offset));
      if (leaves_since_flush < 4) begin
        fail($sformatf("only %0d leaves taken after rst_n", leaves_since_flush));
      end
    end
    pulse_core_reset(CORE_RESET_CYCLES, 0.5);
    repeat (16) @(posedge clk);
    check_core_reset_state("queue emptied");

    // ctrl_rst_n in every cycle of an AXI4-Lite write and read
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        word  = SCRATCH_WORDS[kind % 3];
        value = $urandom;
        align_ctrl();
        fork
          case (kind)
            0: axi_write(REG_CTRL, 1, 4'hF, response, answered);
            1: axi_write(word_address(word), value, 4'hF, response, answered);
            2: axi_read(REG_ID, data, response, answered);
            default: axi_read(word_address(word), data, response, answered);
          endcase
          begin
            repeat (offset) @(posedge clk);
            #((offset % 2 != 0 ? 0.35 : 0.65) * period_ns);
            hold_ctrl_reset(CTRL_RESET_CYCLES);
          end
        join
        if (answered && response != OKAY) begin
          fail($sformatf("access %0d answered %b before ctrl_rst_n", kind, response));
        end
        if (kind == 1) begin
          shadow_known[word] = 1'b0;
        end
        read_check(REG_CTRL, 0, '1, OKAY, $sformatf("CTRL in the first cycle after ctrl_rst_n at %0d", offset));
        value = $urandom;
        write_check(word_address(word), value, 4'hF, OKAY, "constant write after ctrl_rst_n");
        check_word(word, "constant read after ctrl_rst_n");
      end
    end

    // Each reset in every clk cycle of a constant access between the clocks
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int operation = 0; operation < 2; operation++) begin
          word  = SCRATCH_WORDS[offset % 3];
          value = $urandom;
          align_ctrl();
          fork
            if (operation == 0) begin
              axi_write(word_address(word), value, 4'hF, response, answered);
            end
            else begin
              axi_read(word_address(word), data, response, answered);
            end
            begin
              repeat (offset) @(posedge clk);
              #((offset % 2 != 0 ? 0.4 : 0.6) * period_ns);
              case (kind)
                0: hold_core_reset(CORE_RESET_CYCLES);
                1: hold_ctrl_reset(CTRL_RESET_CYCLES);
                default: begin
                  fork
                    hold_core_reset(CORE_RESET_CYCLES);
                    hold_ctrl_reset(CTRL_RESET_CYCLES);
                  join
                end
              endcase
            end
          join

          // Outcome of the access caught by the reset
          outcomes[kind][answered ? (response == OKAY ? 0 : 1) : 2]++;
          if (kind == 0 && !answered) begin
            fail($sformatf("constant access unanswered after rst_n at %0d", offset));
          end
          if (answered && operation == 0) begin
            if (response == OKAY) begin
              shadow[word] = value;
            end
            else if (response == SLVERR) begin
              shadow_known[word] = 1'b0;
            end
            else begin
              fail($sformatf("constant write answered %b", response));
            end
          end
          if (answered && operation == 1) begin
            if (response == OKAY && shadow_known[word] && data != shadow[word]) begin
              fail($sformatf("constant read %h, expected %h", data, shadow[word]));
            end
            if (response == SLVERR && data != 0) begin
              fail("SLVERR constant read with data");
            end
          end
          if (!answered && operation == 0) begin
            shadow_known[word] = 1'b0;
          end

          // Recovery
          repeat (16) @(posedge clk);
          value = $urandom;
          write_check(word_address(word), value, 4'hF, OKAY, "constant write after a reset");
          check_word(word, "constant read after a reset");
          if (kind != 1) begin
            check_core_reset_state($sformatf("reset kind %0d at %0d", kind, offset));
          end
        end
      end
    end
    foreach (outcomes[kind]) begin
      $display("constant accesses caught by reset kind %0d: %0d OKAY, %0d SLVERR, %0d dropped", kind,
               outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
    end
  endtask

  // ==========================================================================
  // Run: ready_random
  // ==========================================================================
  task automatic run_ready_random();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_answered;
    bit          read_answered;
    int          word;
    logic [31:0] value;
    longint      start;
    logic [31:0] compression;

    axi_ready_mode    = READY_ALTERNATE;
    digest_ready_mode = READY_RANDOM;
    load_constants();

    axi_ready_mode = READY_RANDOM;
    for (int sample = 0; sample < 150; sample++) begin
      check_word(sample_word(sample), "read-back with random RREADY");
    end

    // Simultaneous write and read of one address, the write served first
    for (int i = 0; i < 8; i++) begin
      word  = SCRATCH_WORDS[i % 3];
      value = $urandom;
      align_ctrl();
      fork
        axi_write(word_address(word), value, 4'hF, write_response, write_answered);
        axi_read(word_address(word), data, read_response, read_answered);
      join
      if (!write_answered || !read_answered || write_response != OKAY || read_response != OKAY || data != value) begin
        fail($sformatf("write and read together: %b %b, read %h for %h", write_response, read_response, data,
                       value));
      end
      shadow[word]       = value;
      shadow_known[word] = 1'b1;
    end

    // Four digests held back, then taken under random DIGEST_READY
    // The output register and the two-entry buffer take three, and the
    // fourth compression waits with BUSY high until there is space. The
    // last two pairs are the adder corner pairs.
    digest_ready_mode = READY_LOW;
    stream_gaps       = 1'b1;
    stream_pairs(file_pairs - 2, 4);
    wait_stream(400);
    write_register(REG_CTRL, 1);
    start       = cycle;
    compression = 0;
    while (compression == 0 && cycle - start < COMPRESSION_TIMEOUT) begin
      repeat (1000) @(posedge clk);
      read_register(REG_PERF_COMPRESSION, compression);
    end
    repeat (3 * (compression + 200)) @(posedge clk);
    read_check(REG_STATUS, BUSY | QUEUE_EMPTY | DIGEST_PENDING, STATUS_BITS, OKAY, "fourth digest waiting");
    read_check(REG_DIGEST_COUNT, 0, '1, OKAY, "DIGEST_COUNT with DIGEST_READY low");
    if (digests_seen != 0) begin
      fail("digest taken while DIGEST_READY was low");
    end
    digest_ready_mode = READY_RANDOM;
    wait_digests(4, COMPRESSION_TIMEOUT);
    repeat (200) @(posedge clk);
    read_check(REG_DIGEST_COUNT, 4, '1, OKAY, "DIGEST_COUNT");
    read_check(REG_STATUS, QUEUE_EMPTY, STATUS_BITS, OKAY, "STATUS after random DIGEST_READY");
    check_all_hashed();
  endtask

  // ==========================================================================
  // Run: bist_midtraffic
  // ==========================================================================
  task automatic run_bist_midtraffic();
    longint cycles;
    longint start;
    int     aligned;

    stream_pairs(0, 40);
    repeat (20) @(posedge clk);
    write_register(REG_CTRL, 1);
    repeat (1500) @(posedge clk);
    read_check(REG_STATUS, BUSY, BUSY, OKAY, "STATUS before BIST");

    enter_bist();
    @(posedge ctrl_clk);
    start = cycle;
    wait_bist_done(start, cycles);
    check_bist_result(0, 0, "BIST with traffic");
    read_check(REG_STATUS, BIST_ACTIVE | QUEUE_EMPTY, BIST_ACTIVE | QUEUE_EMPTY | BUSY, OKAY, "STATUS in BIST");

    // One more pair taken after BIST, while leaves keep coming
    align_ctrl();
    aligned    = stream_next + stream_next % 2;
    stream_end = aligned + 2;
    leave_bist();
    wait_stream(400);
    read_check(REG_CTRL, 0, '1, OKAY, "CTRL after BIST");
    repeat (500) @(posedge clk);
    read_check(REG_STATUS, 0, BUSY | QUEUE_EMPTY, OKAY, "no compression after BIST");
    check_queue(0, "after BIST");

    load_constants();
    if (digests_seen != 0) begin
      fail("digest before constants were reloaded");
    end
    write_register(REG_CTRL, 1);
    wait_digests(1, COMPRESSION_TIMEOUT);
    repeat (16) @(posedge clk);
    read_check(REG_DIGEST_COUNT, 1, '1, OKAY, "DIGEST_COUNT after BIST");
    read_check(REG_STATUS, QUEUE_EMPTY, STATUS_BITS, OKAY, "STATUS at the end");
    check_all_hashed();
  endtask

  // ==========================================================================
  // Run: constants
  // ==========================================================================
  task automatic run_constants();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_answered;
    bit          read_answered;
    int          word;
    int          used_word;
    longint      start;
    longint      cycles;
    logic [31:0] status;
    longint      read_cycles;
    longint      write_cycles;

    // Register map
    read_check(REG_ID, ENGINE_ID, '1, OKAY, "ID");
    read_check(REG_ID | 16'h3, ENGINE_ID, '1, OKAY, "ID with address bits 1:0 set");
    write_check(REG_ID, 32'h0, 4'hF, OKAY, "write to ID");
    read_check(REG_ID, ENGINE_ID, '1, OKAY, "ID after a write");
    write_check(REG_STATUS, 32'hFFFFFFFF, 4'hF, OKAY, "write to STATUS");
    read_check(REG_CTRL, 0, '1, OKAY, "CTRL after reset");
    write_check(REG_CTRL, 1, 4'hE, OKAY, "CTRL write without byte 0");
    read_check(REG_CTRL, 0, '1, OKAY, "CTRL after a write without byte 0");
    read_check(16'h0030, 0, '1, SLVERR, "unmapped 0x0030");
    read_check(16'h3FFC, 0, '1, SLVERR, "unmapped 0x3FFC");
    read_check(16'hFFFC, 0, '1, SLVERR, "unmapped 0xFFFC");
    write_check(16'h0030, 32'h1, 4'hF, SLVERR, "unmapped write 0x0030");

    // Words 3840 to 4095 above the window
    // Only window accesses cross to the core, so these are answered by the
    // slave alone, as fast as a register access.
    read_check(REG_ID, ENGINE_ID, '1, OKAY, "ID");
    read_cycles = response_cycles;
    write_check(REG_ID, 32'h0, 4'hF, OKAY, "write to ID");
    write_cycles = response_cycles;
    for (int step = 0; step < 10; step++) begin
      word = CONST_WORDS + (step == 0 ? 0 : step == 9 ? 255 : 1 << (step - 1));
      read_check(word_address(word), 0, '1, SLVERR, $sformatf("read above the window at %h", word_address(word)));
      if (response_cycles != read_cycles) begin
        fail($sformatf("read of %h answered after %0d cycles, a register read after %0d", word_address(word),
                       response_cycles, read_cycles));
      end
      write_check(word_address(word), 32'hFFFFFFFF, 4'hF, SLVERR,
                  $sformatf("write above the window at %h", word_address(word)));
      if (response_cycles != write_cycles) begin
        fail($sformatf("write to %h answered after %0d cycles, a register write after %0d", word_address(word),
                       response_cycles, write_cycles));
      end
    end

    // Load and read-back with the engine stopped
    load_constants();
    for (int lane = 0; lane < 3; lane++) begin
      write_check(word_address(SCRATCH_WORDS[lane]), 32'hA5C30000 | lane, 4'hF, OKAY, "scratch write");
    end
    for (int sample = 0; sample < 150; sample++) begin
      check_word(sample_word(sample), "read-back");
    end
    for (int lane = 0; lane < 3; lane++) begin
      check_word(SCRATCH_WORDS[lane], "scratch read-back");
    end

    // Partial strobes are refused
    used_word = 1280 + 5;
    foreach (PARTIAL_STROBES[i]) begin
      write_check(word_address(used_word), ~image[used_word], PARTIAL_STROBES[i], SLVERR, "partial strobe");
    end
    check_word(used_word, "after partial strobes");

    // Write and read of one address in the same cycle
    word = SCRATCH_WORDS[1];
    align_ctrl();
    fork
      axi_write(word_address(word), 32'h600DF00D, 4'hF, write_response, write_answered);
      axi_read(word_address(word), data, read_response, read_answered);
    join
    if (!write_answered || !read_answered || write_response != OKAY || read_response != OKAY
        || data != 32'h600DF00D) begin
      fail($sformatf("write and read together: %b %b, read %h", write_response, read_response, data));
    end
    shadow[word] = 32'h600DF00D;

    // RUN = 1 refuses the window
    write_register(REG_CTRL, 1);
    write_check(word_address(used_word), ~image[used_word], 4'hF, SLVERR, "constant write with RUN");
    read_check(word_address(used_word), 0, '1, SLVERR, "constant read with RUN");

    // RUN cleared in a compression, which still finishes with BUSY high
    stream_pairs(0, 1);
    wait_stream(200);
    repeat (1000) @(posedge clk);
    write_register(REG_CTRL, 0);
    read_check(REG_STATUS, BUSY, BUSY, OKAY, "BUSY after RUN cleared");
    stream_pairs(1, 1);
    write_check(word_address(used_word), ~image[used_word], 4'hF, SLVERR, "constant write while BUSY");
    write_check(word_address(8 * 120 + 1280 + 3), 32'h0, 4'hF, SLVERR, "R^2 write while BUSY");
    read_check(word_address(used_word), 0, '1, SLVERR, "constant read while BUSY");
    // BUSY may fall a few cycles before the digest reaches the port
    start = cycle;
    while (digests_seen == 0 && cycle - start < COMPRESSION_TIMEOUT) begin
      read_register(REG_STATUS, status);
      if ((status & BUSY) == 0) begin
        repeat (64) @(posedge clk);
        if (digests_seen == 0) begin
          fail("BUSY fell with no digest");
        end
        break;
      end
      repeat (200) @(posedge clk);
    end
    wait_digests(1, COMPRESSION_TIMEOUT);
    wait_status(BUSY, 0, 200, 16, "BUSY after the digest");
    repeat (300) @(posedge clk);
    read_check(REG_STATUS, 0, BUSY | QUEUE_EMPTY, OKAY, "no compression after RUN cleared");
    check_queue(2, "pair left queued");
    check_word(used_word, "constant after refused writes");
    check_word(8 * 120 + 1280 + 3, "R^2 after a refused write");

    // Core in reset
    fork
      pulse_core_reset(6 * CORE_RESET_CYCLES, 0.5);
      begin
        repeat (12) @(posedge clk);
        write_check(word_address(used_word), ~image[used_word], 4'hF, SLVERR, "constant write in core reset");
        read_check(word_address(used_word), 0, '1, SLVERR, "constant read in core reset");
        read_check(REG_QUEUE_LEVEL, 0, '1, SLVERR, "QUEUE_LEVEL in core reset");
        read_check(REG_STATUS, CORE_RESET | QUEUE_EMPTY, STATUS_BITS, OKAY, "STATUS in core reset");
      end
    join
    repeat (16) @(posedge clk);
    check_word(used_word, "constant after core reset");
    check_core_reset_state("after core reset");

    // bist_mode rises with a constant read in flight
    word = 2 * 1280 + 17;
    align_ctrl();
    fork
      axi_read(word_address(word), data, read_response, read_answered);
      begin
        @(posedge ctrl_clk);
        while (!(s_axi_arvalid && s_axi_arready_s)) begin
          @(posedge ctrl_clk);
        end
        bist_mode <= #(DRIVE_NS) 1'b1;
        start = cycle;
      end
    join
    $display("constant read caught by bist_mode answered %b", read_response);
    if (!read_answered || (read_response == OKAY && data != image[word])
        || (read_response == SLVERR && data != 0) || (read_response != OKAY && read_response != SLVERR)) begin
      fail($sformatf("constant read caught by bist_mode: %0d %b %h", read_answered, read_response, data));
    end
    write_check(word_address(used_word), 32'h0, 4'hF, SLVERR, "constant write in BIST");
    read_check(word_address(used_word), 0, '1, SLVERR, "constant read in BIST");
    wait_bist_done(start + 2, cycles);
    leave_bist();
    repeat (16) @(posedge clk);
    write_check(word_address(used_word), image[used_word], 4'hF, OKAY, "constant write after BIST");
    check_word(used_word, "constant read after BIST");
  endtask

  // ==========================================================================
  // Run: noncanonical
  // ==========================================================================
  // The pairs from the first one with both leaves at or above p up to the
  // one holding 2^256 - 2^96 + 2^64
  task automatic run_noncanonical();
    int first;
    int last;
    bit found [6];
    logic [255:0] wanted [6];

    wanted = '{FIELD_P, FIELD_P + 1, 2 * FIELD_P, 5 * FIELD_P, ALL_ONES, HIGH_LEAF};
    first  = -1;
    last   = -1;
    for (int pair = 0; pair < pair_total; pair++) begin
      if (first < 0 && leaf_table[2 * pair][255:0] >= FIELD_P && leaf_table[2 * pair + 1][255:0] >= FIELD_P) begin
        first = pair;
      end
      if (first >= 0 && last < 0
          && (leaf_table[2 * pair][255:0] == HIGH_LEAF || leaf_table[2 * pair + 1][255:0] == HIGH_LEAF)) begin
        last = pair;
      end
    end
    if (first < 0 || last < first) begin
      fail("vector file lacks the non-canonical pairs");
      return;
    end
    for (int leaf = 2 * first; leaf < 2 * last + 2; leaf++) begin
      for (int i = 0; i < 6; i++) begin
        found[i] |= leaf_table[leaf][255:0] == wanted[i];
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (!found[i]) begin
        fail($sformatf("non-canonical leaf %h not in pairs %0d to %0d", wanted[i], first, last));
      end
    end

    load_constants();
    stream_gaps = 1'b1;
    stream_pairs(first, last - first + 1);
    write_register(REG_CTRL, 1);
    wait_digests(last - first + 1, (last - first + 1) * COMPRESSION_TIMEOUT);
    repeat (16) @(posedge clk);
    read_check(REG_DIGEST_COUNT, last - first + 1, '1, OKAY, "DIGEST_COUNT");
    check_all_hashed();
  endtask

  // ==========================================================================
  // Run: queue_full
  // ==========================================================================
  task automatic run_queue_full();
    longint start;

    load_constants();

    stream_pairs(0, 1000);
    start = cycle;
    while (leaves_since_flush < 256 && cycle - start < 2000) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);
    if (leaves_since_flush != 256 || leaf_ready_s || !leaf_valid) begin
      fail($sformatf("%0d leaves taken into a 256-leaf queue, leaf_ready %b", leaves_since_flush, leaf_ready_s));
    end
    read_check(REG_QUEUE_LEVEL, 256, 32'h1FF, OKAY, "QUEUE_LEVEL when full");
    read_check(REG_STATUS, QUEUE_FULL, STATUS_BITS, OKAY, "STATUS when full");
    read_check(REG_LEAF_COUNT, 256, '1, OKAY, "LEAF_COUNT when full");

    // Each pop makes room for exactly one more pair
    write_register(REG_CTRL, 1);
    wait_digests(1, COMPRESSION_TIMEOUT);
    if (leaves_since_flush != 258 && leaves_since_flush != 260) begin
      fail($sformatf("%0d leaves taken after the first pop", leaves_since_flush));
    end
    wait_status(BUSY, BUSY, 400, 16, "second compression");
    write_register(REG_CTRL, 0);
    wait_digests(2, COMPRESSION_TIMEOUT);
    repeat (300) @(posedge clk);
    if (leaves_since_flush != 260) begin
      fail($sformatf("%0d leaves taken after the second pop", leaves_since_flush));
    end
    read_check(REG_QUEUE_LEVEL, 256, 32'h1FF, OKAY, "QUEUE_LEVEL at the end");
    read_check(REG_LEAF_COUNT, 260, '1, OKAY, "LEAF_COUNT at the end");
    read_check(REG_DIGEST_COUNT, 2, '1, OKAY, "DIGEST_COUNT at the end");
    read_check(REG_STATUS, QUEUE_FULL, STATUS_BITS, OKAY, "STATUS at the end");
    stream_end = stream_next;
  endtask

  // ==========================================================================
  // Run: bist_reset_exit
  // ==========================================================================
  // Window words of bank 2_2, macro 12
  localparam int BANK_2_2_WORD = 2 * 1280 + 2 * 256;

  // Lengths of a passing march, as the BIST test sequence gives them
  localparam longint      MARCH_PIN_CYCLES = 10252;
  localparam logic [31:0] MARCH_CYCLES     = 32'd10246;
  localparam longint      MARCH_LIMIT      = 30000;

  // The four backgrounds, their inverses and two other words
  localparam logic [31:0] BANK_PATTERNS [10] = '{
    32'h00000000, 32'hFFFFFFFF, 32'h55555555, 32'hAAAAAAAA, 32'h33333333,
    32'hCCCCCCCC, 32'h0F0F0F0F, 32'hF0F0F0F0, 32'hA5C3E1F0, 32'h1E2D3C4B
  };

  // rst_n and bist_mode change together just after a ctrl_clk edge. The
  // core is then free of both at one clk edge, the fourth after the rise of
  // rst_n and the second after the ctrl_clk edge that samples bist_mode low.
  task automatic end_reset_with_hold(input string what);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
    align_ctrl();
    rst_n     <= #(DRIVE_NS) 1'b1;
    bist_mode <= #(DRIVE_NS) 1'b0;
    flush_core_model();

    // Reset state, no march and no result
    repeat (8) @(posedge clk);
    read_check(REG_STATUS, QUEUE_EMPTY, STATUS_BITS, OKAY, {what, ": STATUS"});
    read_check(REG_CTRL, 0, 1, OKAY, {what, ": CTRL"});
    read_check(REG_BIST_STATUS, 0, BIST_FIELDS, OKAY, {what, ": BIST_STATUS"});
    read_check(REG_BIST_FAIL_MAP, 0, 32'hFFFFF, OKAY, {what, ": BIST_FAIL_MAP"});
    if (bist_done_s || bist_fail_s) begin
      fail($sformatf("%s: pins bist_done %b, bist_fail %b", what, bist_done_s, bist_fail_s));
    end
  endtask

  // Writes and reads back words of bank 2_2 for at least the given cycles
  task automatic bank_traffic(input int first, input longint cycles, input string what);
    longint      start;
    int          access;
    int          word;
    logic [31:0] data;

    start  = cycle;
    access = first;
    while (cycle - start < cycles) begin
      word = BANK_2_2_WORD + (access * 37) % 256;
      data = BANK_PATTERNS[access % 10];
      write_check(word_address(word), data, 4'hF, OKAY, what);
      read_check(word_address(word), data, '1, OKAY, what);
      repeat (2 * (access % 3)) @(posedge clk);
      access++;
    end
  endtask

  // A whole march on bist_mode, judged as on good macros
  task automatic march_after_exit(input string what);
    longint      start;
    longint      cycles;
    logic [31:0] counted;

    enter_bist();
    @(posedge ctrl_clk);
    start = cycle;
    repeat (64) @(posedge clk);
    read_check(REG_BIST_STATUS, BIST_RUNNING, BIST_FIELDS, OKAY, {what, ": BIST_STATUS while running"});
    read_check(REG_BIST_FAIL_MAP, 0, 32'hFFFFF, OKAY, {what, ": BIST_FAIL_MAP while running"});
    write_check(word_address(BANK_2_2_WORD), 32'h0, 4'hF, SLVERR, {what, ": window write"});
    wait_bist_done(start, cycles);
    check_bist_result(0, 0, what);

    read_register(REG_BIST_CYCLES, counted);
    if (counted != MARCH_CYCLES) begin
      fail($sformatf("%s: BIST_CYCLES %0d, a passing march reads %0d", what, counted, MARCH_CYCLES));
    end
    if (cycles != MARCH_PIN_CYCLES || cycles >= MARCH_LIMIT) begin
      fail($sformatf("%s: bist_done after %0d cycles, expected %0d", what, cycles, MARCH_PIN_CYCLES));
    end
    $display("%s: BIST_CYCLES %0d, %0d cycles at the pins", what, counted, cycles);
  endtask

  task automatic run_bist_reset_exit();
    // Exit from a running march, traffic, then bist_mode again at once
    enter_bist();
    @(posedge ctrl_clk);
    repeat (300) @(posedge clk);
    read_check(REG_BIST_STATUS, BIST_RUNNING, BIST_FIELDS, OKAY, "first march: BIST_STATUS");
    end_reset_with_hold("exit from a running march");
    bank_traffic(0, 1000, "bank 2_2 after the first exit");
    march_after_exit("march after the first exit");

    // Exit after a finished march, traffic, then no access for longer
    // than a march
    end_reset_with_hold("second exit");
    bank_traffic(3, 1000, "bank 2_2 after the second exit");
    repeat (11000) @(posedge clk);
    march_after_exit("march after the second exit");

    // Traffic for longer than a march
    end_reset_with_hold("third exit");
    bank_traffic(5, 11000, "bank 2_2 after the third exit");
    march_after_exit("march after the third exit");
    leave_bist();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint watchdog_cycles;

    error_count        = 0;
    monitors_on        = 1'b0;
    edge_check_on      = 1'b0;
    axi_ready_mode     = READY_HIGH;
    digest_ready_mode  = READY_HIGH;
    digests_seen       = 0;
    core_reset_edges   = 0;
    bist_edges         = 0;
    ctrl_reset_edges   = 0;
    digest_waiting     = 1'b0;
    digest_held        = '0;
    write_taken_cycle  = 0;
    address_ready_last = 1'b0;
    reader_on          = 1'b0;
    reader_errors_seen = 0;
    for (int word = 0; word < CONST_WORDS; word++) begin
      shadow[word]       = '0;
      shadow_known[word] = 1'b0;
    end
    tb_fault_pkg::clear_faults();
    flush_axi_model();
    flush_core_model();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    read_cases();
    for (int word = 0; word < CONST_WORDS; word++) begin
      shadow[word]       = image[word];
      shadow_known[word] = word_used(word);
    end

    case (test_name)
      "workload":          watchdog_cycles = 260000;
      "bist":              watchdog_cycles = 40000;
      "bist_fault":        watchdog_cycles = 100000;
      "resets":            watchdog_cycles = 260000;
      "reset_every_cycle": watchdog_cycles = 100000;
      "ready_random":      watchdog_cycles = 260000;
      "bist_midtraffic":   watchdog_cycles = 200000;
      "constants":         watchdog_cycles = 200000;
      "noncanonical":      watchdog_cycles = 320000;
      "queue_full":        watchdog_cycles = 200000;
      "bist_reset_exit":   watchdog_cycles = 80000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    fork
      begin
        #(watchdog_cycles * period_ns);
        $display("BENCH FAIL: %s watchdog after %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    join_none

    // Both resets at minimum length from the random start state
    // The core reset runs in a spawned thread rather than a fork-join,
    // because Verilator's coverage build splits this block between the
    // join's declaration and its use and does not compile.
    #(0.4 * period_ns);
    core_reset_done = 1'b0;
    fork
      begin
        hold_core_reset(CORE_RESET_CYCLES);
        core_reset_done = 1'b1;
      end
    join_none
    hold_ctrl_reset(CTRL_RESET_CYCLES);
    wait (core_reset_done);
    monitors_on = 1'b1;

    case (test_name)
      "workload":          run_workload();
      "bist":              run_bist();
      "bist_fault":        run_bist_fault();
      "resets":            run_resets();
      "reset_every_cycle": run_reset_every_cycle();
      "ready_random":      run_ready_random();
      "bist_midtraffic":   run_bist_midtraffic();
      "constants":         run_constants();
      "noncanonical":      run_noncanonical();
      "bist_reset_exit":   run_bist_reset_exit();
      default:             run_queue_full();
    endcase

    finish_test();
  end

endmodule

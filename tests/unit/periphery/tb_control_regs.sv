// ============================================================================
// tb_control_regs.sv
// Testbench for the AXI4-Lite slave and register file
// ============================================================================

module tb_control_regs
  import poseidon_pkg::*;
;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n;
  logic        ctrl_rst_n;
  logic        core_port_reset;
  logic        core_logic_reset;
  logic        ctrl_port_reset;
  logic        ctrl_logic_reset;

  logic        awvalid;
  logic        awready;
  logic [15:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [15:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        bist_mode;
  logic        bist_done;
  logic        bist_fail;
  logic        run_enable;
  logic        bist_mode_reg;
  logic        bist_start;
  logic        core_reset;
  logic        busy;
  logic        march_done;
  logic        march_fail;

  logic        const_req;
  logic        const_write;
  logic [11:0] const_word;
  logic [31:0] const_wdata;
  logic        const_ack;
  logic        const_error;
  logic [31:0] const_rdata;

  int          errors = 0;
  int          ready_mode = 0;
  int          writes_issued = 0;
  int          reads_issued = 0;
  int          b_beats = 0;
  int          r_beats = 0;
  int          core_requests = 0;
  int          start_pulses = 0;
  int          start_length = 0;
  int          stand_in_delay = 3;
  logic        abort = 1'b0;
  logic        random_gaps = 1'b1;

  // ==========================================================================
  // Clocks: ctrl_clk rises with every other clk edge
  // ==========================================================================
  initial begin
    forever begin
      #5;
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #5;
      clk = 1'b0;
    end
  end

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (1'b0),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  reset_sync u_ctrl_reset (
    .clk         (ctrl_clk),
    .reset_n_pin (ctrl_rst_n),
    .scan_mode   (1'b0),
    .port_reset  (ctrl_port_reset),
    .logic_reset (ctrl_logic_reset)
  );

  assign core_reset = core_port_reset | core_logic_reset;

  control_regs u_dut (
    .ctrl_clk         (ctrl_clk),
    .port_reset       (ctrl_port_reset),
    .logic_reset      (ctrl_logic_reset),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_awaddr     (awaddr),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_bresp      (bresp),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_araddr     (araddr),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .bist_mode        (bist_mode),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .run_enable       (run_enable),
    .bist_mode_reg    (bist_mode_reg),
    .bist_start       (bist_start),
    .core_reset       (core_reset),
    .busy             (busy),
    .queue_level      (9'd256),
    .queue_empty      (1'b0),
    .queue_full       (1'b1),
    .digest_pending   (1'b1),
    .leaf_count       (32'h1234_5678),
    .digest_count     (32'h0000_0042),
    .perf_compression (32'd40123),
    .perf_product     (32'd136),
    .march_done       (march_done),
    .march_fail       (march_fail),
    .march_running    (1'b0),
    .march_first_fail (5'd17),
    .march_fail_map   (20'h2_0000),
    .march_cycles     (16'd10247),
    .const_req        (const_req),
    .const_write      (const_write),
    .const_word       (const_word),
    .const_wdata      (const_wdata),
    .const_ack        (const_ack),
    .const_error      (const_error),
    .const_rdata      (const_rdata)
  );

  // ==========================================================================
  // Sequencer stand-in (clk domain, bench only)
  // ==========================================================================
  logic [31:0] bank_words [3840];
  int          stand_in_state = 0;
  int          stand_in_count = 0;

  always @(posedge clk) begin
    if (core_logic_reset || bist_mode_reg) begin
      const_ack      <= 1'b0;
      const_error    <= 1'b0;
      const_rdata    <= 32'd0;
      stand_in_state <= 0;
    end
    else begin
      case (stand_in_state)
        0: begin
          if (const_req) begin
            core_requests++;
            stand_in_count <= stand_in_delay;
            stand_in_state <= 1;
          end
        end
        1: begin
          if (!const_req) begin
            stand_in_state <= 0;
          end
          else if (stand_in_count == 0) begin
            const_ack <= 1'b1;
            if (busy) begin
              const_error <= 1'b1;
              const_rdata <= 32'd0;
            end
            else begin
              const_error <= 1'b0;
              if (const_write) begin
                bank_words[const_word] <= const_wdata;
              end
              else begin
                const_rdata <= bank_words[const_word];
              end
            end
            stand_in_state <= 2;
          end
          else begin
            stand_in_count <= stand_in_count - 1;
          end
        end
        default: begin
          if (!const_req) begin
            const_ack      <= 1'b0;
            stand_in_state <= 0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================
  logic        awvalid_last;
  logic        awready_last;
  logic        arvalid_last;
  logic        arready_last;
  logic        bvalid_last;
  logic        bready_last;
  logic [1:0]  bresp_last;
  logic        rvalid_last;
  logic        rready_last;
  logic [31:0] rdata_last;
  logic [1:0]  rresp_last;

  always @(posedge ctrl_clk) begin
    awvalid_last <= awvalid;
    awready_last <= awready;
    arvalid_last <= arvalid;
    arready_last <= arready;
    bvalid_last <= bvalid;
    bready_last <= bready;
    bresp_last  <= bresp;
    rvalid_last <= rvalid;
    rready_last <= rready;
    rdata_last  <= rdata;
    rresp_last  <= rresp;
    if (bvalid && bready) begin
      b_beats++;
    end
    if (rvalid && rready) begin
      r_beats++;
    end
    if (ctrl_logic_reset === 1'b1 && (awready || wready || arready)) begin
      $display("ERROR ready high while the ctrl logic is in reset");
      errors++;
    end
    if (!abort && ((awvalid_last && !awready_last && !awvalid) || (arvalid_last && !arready_last && !arvalid))) begin
      $display("ERROR bench master dropped a valid before its handshake");
      errors++;
    end
    if (awready !== wready) begin
      $display("ERROR AWREADY and WREADY differ");
      errors++;
    end
    if (!ctrl_port_reset && !ctrl_logic_reset) begin
      if (bvalid_last && !bready_last && (!bvalid || bresp !== bresp_last)) begin
        $display("ERROR B changed before BREADY");
        errors++;
      end
      if (rvalid_last && !rready_last && (!rvalid || rdata !== rdata_last || rresp !== rresp_last)) begin
        $display("ERROR R changed before RREADY");
        errors++;
      end
    end
  end

  // Start pulse length in clk cycles
  always @(posedge clk) begin
    if (bist_start) begin
      start_length <= start_length + 1;
    end
    else if (start_length != 0) begin
      start_pulses <= start_pulses + 1;
      if (start_length != 2) begin
        $display("ERROR start request held %0d clk cycles", start_length);
        errors++;
      end
      start_length <= 0;
    end
  end

  // BREADY and RREADY
  always @(posedge ctrl_clk) begin
    case (ready_mode)
      0:       begin bready <= $urandom_range(1); rready <= $urandom_range(1); end
      1:       begin bready <= !bready; rready <= !rready; end
      default: begin bready <= 1'b1; rready <= 1'b1; end
    endcase
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================
  // Handshakes are looked at on the falling edge and inputs change 1 ps
  // after the rising edge, so the master does not depend on the order in
  // which a simulator resumes it at a clock edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    int aw_gap;
    int w_gap;
    aw_gap = random_gaps ? $urandom_range(2) : 0;
    w_gap  = random_gaps ? $urandom_range(2) : 0;
    writes_issued++;
    fork
      begin
        repeat (aw_gap) @(posedge ctrl_clk);
        #1;
        awvalid = 1'b1;
        awaddr  = address;
        do @(negedge ctrl_clk); while (!awready && !abort);
        @(posedge ctrl_clk);
        #1;
        awvalid = 1'b0;
      end
      begin
        repeat (w_gap) @(posedge ctrl_clk);
        #1;
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strobe;
        do @(negedge ctrl_clk); while (!wready && !abort);
        @(posedge ctrl_clk);
        #1;
        wvalid = 1'b0;
      end
    join
    do @(negedge ctrl_clk); while (!(bvalid && bready) && !abort);
    response = bresp;
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    reads_issued++;
    #1;
    arvalid = 1'b1;
    araddr  = address;
    do @(negedge ctrl_clk); while (!arready && !abort);
    @(posedge ctrl_clk);
    #1;
    arvalid = 1'b0;
    do @(negedge ctrl_clk); while (!(rvalid && rready) && !abort);
    data     = rdata;
    response = rresp;
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic expect_write(input string what, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      $display("ERROR %s: write %h BRESP %b expected %b", what, address, response, expected);
      errors++;
    end
  endtask

  task automatic expect_read(input string what, input logic [15:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data) begin
      $display("ERROR %s: read %h got %h/%b expected %h/%b", what, address, data, response, expected_data, expected);
      errors++;
    end
  endtask

  task automatic ctrl_cycles(input int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    arvalid    = 1'b0;
    awaddr     = '0;
    araddr     = '0;
    wdata      = '0;
    wstrb      = '0;
    bready     = 1'b0;
    rready     = 1'b0;
    bist_mode  = 1'b0;
    busy       = 1'b0;
    march_done = 1'b0;
    march_fail = 1'b0;
    for (int i = 0; i < 3840; i++) begin
      bank_words[i] = 32'd0;
    end
    ctrl_cycles(10);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    ctrl_cycles(4);

    for (int pass = 0; pass < 3; pass++) begin
      ready_mode = pass;

      // Register map
      expect_read("ID", REG_ID, ENGINE_ID, OKAY);
      expect_read("ID, low address bits ignored", 16'h0003, ENGINE_ID, OKAY);
      expect_read("STATUS", REG_STATUS, 32'h0000_0030, OKAY);
      expect_read("QUEUE_LEVEL", REG_QUEUE_LEVEL, 32'd256, OKAY);
      expect_read("LEAF_COUNT", REG_LEAF_COUNT, 32'h1234_5678, OKAY);
      expect_read("DIGEST_COUNT", REG_DIGEST_COUNT, 32'h42, OKAY);
      expect_read("PERF_COMPRESSION", REG_PERF_COMPRESSION, 32'd40123, OKAY);
      expect_read("PERF_PRODUCT", REG_PERF_PRODUCT, 32'd136, OKAY);
      expect_read("BIST_CTRL reads 0", REG_BIST_CTRL, 32'd0, OKAY);
      expect_read("BIST_STATUS", REG_BIST_STATUS, 32'h0000_1100, OKAY);
      expect_read("BIST_FAIL_MAP", REG_BIST_FAIL_MAP, 32'h0002_0000, OKAY);
      expect_read("BIST_CYCLES", REG_BIST_CYCLES, 32'd10247, OKAY);

      // Writes to read-only registers
      expect_write("ID is read-only", REG_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_read("ID unchanged", REG_ID, ENGINE_ID, OKAY);
      expect_write("LEAF_COUNT is read-only", REG_LEAF_COUNT, 32'd0, 4'hF, OKAY);

      // CTRL and WSTRB
      expect_write("CTRL, lane 0 strobe off", REG_CTRL, 32'h1, 4'hE, OKAY);
      expect_read("CTRL unchanged", REG_CTRL, 32'd0, OKAY);
      expect_write("CTRL, lane 0 only", REG_CTRL, 32'h1, 4'h1, OKAY);
      expect_read("CTRL set", REG_CTRL, 32'd1, OKAY);
      if (!run_enable) begin
        $display("ERROR run_enable not set");
        errors++;
      end

      // Constant access refused while RUN is set
      expect_write("CONST write with RUN", 16'h4000, 32'hAAAA_5555, 4'hF, SLVERR);
      expect_read("CONST read with RUN", 16'h4000, 32'd0, SLVERR);
      expect_write("CTRL clear", REG_CTRL, 32'h0, 4'hF, OKAY);

      // Unmapped addresses
      expect_read("unmapped 0x0030", 16'h0030, 32'd0, SLVERR);
      expect_read("unmapped 0x3FFC", 16'h3FFC, 32'd0, SLVERR);
      expect_read("unmapped 0x7C00", 16'h7C00, 32'd0, SLVERR);
      expect_read("unmapped 0xFFFC", 16'hFFFC, 32'd0, SLVERR);
      expect_write("unmapped write 0x8000", 16'h8000, 32'd1, 4'hF, SLVERR);
      expect_write("unmapped write 0x7C00", 16'h7C00, 32'd1, 4'hF, SLVERR);

      // Constant load and read-back with the engine stopped
      for (int i = 0; i < 12; i++) begin
        logic [15:0] address;
        address = (i < 6) ? 16'(16'h4000 + 4 * i * 331) : 16'(16'h7BFC - 4 * (i - 6) * 97);
        expect_write("CONST write", address, 32'(32'hC0DE_0000 + pass * 256 + i), 4'hF, OKAY);
      end
      for (int i = 0; i < 12; i++) begin
        logic [15:0] address;
        address = (i < 6) ? 16'(16'h4000 + 4 * i * 331) : 16'(16'h7BFC - 4 * (i - 6) * 97);
        expect_read("CONST read-back", address, 32'(32'hC0DE_0000 + pass * 256 + i), OKAY);
      end
      if (bank_words[12'hEFF] !== 32'(32'hC0DE_0006 + pass * 256)) begin
        $display("ERROR last window word %h", bank_words[12'hEFF]);
        errors++;
      end

      // Partial strobe on the window
      begin
        int count_before;
        count_before = core_requests;
        expect_write("CONST write, WSTRB 7", 16'h4000, 32'h0BAD_0BAD, 4'h7, SLVERR);
        expect_write("CONST write, WSTRB 0", 16'h4000, 32'h0BAD_0BAD, 4'h0, SLVERR);
        if (core_requests != count_before) begin
          $display("ERROR refused access reached the core");
          errors++;
        end
        expect_read("CONST unchanged", 16'h4000, 32'(32'hC0DE_0000 + pass * 256), OKAY);
      end

      // BUSY refuses at the slave; BUSY after forwarding refuses at the core
      busy = 1'b1;
      ctrl_cycles(1);
      expect_read("STATUS busy", REG_STATUS, 32'h0000_0031, OKAY);
      expect_write("CONST write while busy", 16'h4004, 32'h1, 4'hF, SLVERR);
      busy = 1'b0;
      stand_in_delay = 20;
      fork
        expect_write("CONST write, core turns busy", 16'h4004, 32'h0BAD_0001, 4'hF, SLVERR);
        begin
          ctrl_cycles(6);
          busy = 1'b1;
          ctrl_cycles(20);
          busy = 1'b0;
        end
      join
      stand_in_delay = 3;

      // Simultaneous write and read: the write goes first
      random_gaps = 1'b0;
      fork
        expect_write("CTRL, simultaneous", REG_CTRL, 32'h1, 4'hF, OKAY);
        expect_read("CTRL after simultaneous write", REG_CTRL, 32'h1, OKAY);
      join
      fork
        expect_write("CTRL clear, simultaneous", REG_CTRL, 32'h0, 4'hF, OKAY);
        expect_read("CTRL cleared first", REG_CTRL, 32'h0, OKAY);
      join
      random_gaps = 1'b1;

      // BIST mode: RUN cleared, CONST refused, START pulse
      expect_write("CTRL set count_before BIST", REG_CTRL, 32'h1, 4'hF, OKAY);
      bist_mode = 1'b1;
      ctrl_cycles(2);
      expect_read("RUN cleared by bist_mode", REG_CTRL, 32'h0, OKAY);
      expect_write("RUN held off in BIST", REG_CTRL, 32'h1, 4'hF, OKAY);
      expect_read("RUN still clear", REG_CTRL, 32'h0, OKAY);
      expect_read("STATUS in BIST", REG_STATUS, 32'h0000_0034, OKAY);
      expect_write("CONST write in BIST", 16'h4008, 32'h1, 4'hF, SLVERR);
      expect_read("CONST read in BIST", 16'h4008, 32'h0, SLVERR);
      begin
        int count_before;
        count_before = start_pulses;
        expect_write("BIST start", REG_BIST_CTRL, 32'h1, 4'hF, OKAY);
        ctrl_cycles(3);
        if (start_pulses != count_before + 1) begin
          $display("ERROR no start pulse");
          errors++;
        end
      end
      march_done = 1'b1;
      march_fail = 1'b1;
      ctrl_cycles(2);
      if (!bist_done || !bist_fail) begin
        $display("ERROR BIST pins do not follow the results");
        errors++;
      end
      march_done = 1'b0;
      march_fail = 1'b0;
      bist_mode  = 1'b0;
      ctrl_cycles(2);
      begin
        int count_before;
        count_before = start_pulses;
        expect_write("BIST start outside BIST mode", REG_BIST_CTRL, 32'h1, 4'hF, OKAY);
        ctrl_cycles(3);
        if (start_pulses != count_before) begin
          $display("ERROR start pulse outside BIST mode");
          errors++;
        end
      end

      // Forwarded access when bist_mode rises
      stand_in_delay = 40;
      fork
        expect_read("CONST read, bist_mode rises", 16'h4010, 32'd0, SLVERR);
        begin
          ctrl_cycles(8);
          bist_mode = 1'b1;
        end
      join
      bist_mode = 1'b0;
      ctrl_cycles(2);

      // Forwarded access when the core enters reset
      fork
        expect_write("CONST write, core reset", 16'h4010, 32'h0BAD_0002, 4'hF, SLVERR);
        begin
          ctrl_cycles(8);
          rst_n = 1'b0;
          ctrl_cycles(8);
        end
      join
      expect_read("LEAF_COUNT in core reset", REG_LEAF_COUNT, 32'd0, SLVERR);
      expect_read("BIST_STATUS in core reset", REG_BIST_STATUS, 32'd0, SLVERR);
      expect_write("BIST_CTRL in core reset", REG_BIST_CTRL, 32'h1, 4'hF, SLVERR);
      expect_read("CONST in core reset", 16'h4000, 32'd0, SLVERR);
      expect_read("ID in core reset", REG_ID, ENGINE_ID, OKAY);
      expect_read("STATUS in core reset", REG_STATUS, 32'h0000_0032, OKAY);
      rst_n = 1'b1;
      stand_in_delay = 3;
      ctrl_cycles(3);
      expect_read("CONST after core reset", 16'h4000, 32'(32'hC0DE_0000 + pass * 256), OKAY);

      // Exactly one response per access
      ctrl_cycles(2);
      if (b_beats != writes_issued || r_beats != reads_issued) begin
        $display("ERROR responses: %0d B for %0d writes, %0d R for %0d reads", b_beats, writes_issued, r_beats, reads_issued);
        errors++;
      end
      $display("INFO pass %0d: %0d writes, %0d reads, one response each", pass, writes_issued, reads_issued);

      // Ctrl reset in the middle of a forwarded access, then an access
      // pending at the first cycle after the release
      stand_in_delay = 40;
      fork
        begin
          logic [1:0] response;
          axi_write(16'h4020, 32'h0BAD_0003, 4'hF, response);
        end
        begin
          ctrl_cycles(10);
          ctrl_rst_n = 1'b0;
          ctrl_cycles(2);
          abort = 1'b1;
          ctrl_cycles(1);
        end
      join
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      ctrl_cycles(2);
      abort = 1'b0;
      b_beats = 0;
      r_beats = 0;
      writes_issued = 0;
      reads_issued = 0;
      if (const_req) begin
        $display("ERROR const_req held through ctrl reset");
        errors++;
      end
      stand_in_delay = 3;
      fork
        begin
          ctrl_cycles(4);
          ctrl_rst_n = 1'b1;
        end
        expect_read("CONST read right after ctrl reset", 16'h4000, 32'(32'hC0DE_0000 + pass * 256), OKAY);
      join
      expect_read("CTRL after ctrl reset", REG_CTRL, 32'd0, OKAY);
    end

    ctrl_cycles(4);
    if (b_beats != writes_issued || r_beats != reads_issued) begin
      $display("ERROR responses: %0d B for %0d writes, %0d R for %0d reads", b_beats, writes_issued, r_beats, reads_issued);
      errors++;
    end

    $display("INFO core requests %0d, start pulses %0d", core_requests, start_pulses);
    if (errors == 0) begin
      $display("PASS tb_control_regs");
    end
    else begin
      $display("FAIL tb_control_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule

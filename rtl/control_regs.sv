// ============================================================================
// control_regs.sv
// AXI4-Lite slave, register file and constant access
// ============================================================================

module control_regs
  import poseidon_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        port_reset,
  input  logic        logic_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail,

  output logic        run_enable,
  output logic        bist_mode_reg,
  output logic        bist_start,

  input  logic        core_reset,
  input  logic        busy,
  input  logic [8:0]  queue_level,
  input  logic        queue_empty,
  input  logic        queue_full,
  input  logic        digest_pending,
  input  logic [31:0] leaf_count,
  input  logic [31:0] digest_count,
  input  logic [31:0] perf_compression,
  input  logic [31:0] perf_product,
  input  logic        march_done,
  input  logic        march_fail,
  input  logic        march_running,
  input  logic [4:0]  march_first_fail,
  input  logic [19:0] march_fail_map,
  input  logic [15:0] march_cycles,

  output logic        const_req,
  output logic        const_write,
  output logic [11:0] const_word,
  output logic [31:0] const_wdata,
  input  logic        const_ack,
  input  logic        const_error,
  input  logic [31:0] const_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ADDRESS,
    STATE_DECIDE,
    STATE_CONST_START,
    STATE_CONST_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        access_write;
  logic [13:0] word;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        idle;
  logic        write_pending;
  logic        take_write;
  logic        take_read;
  logic        in_window;
  logic        register_space;
  logic        core_side;
  logic        const_refused;
  logic        const_abort;
  logic        register_error;
  logic [31:0] register_value;
  logic        respond_now;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        response_done;
  logic        write_ctrl;
  logic        write_bist_ctrl;

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  // bist_mode has no reset and follows its pin through a ctrl reset, so a
  // reset of this domain alone never ends a BIST run.
  always_ff @(posedge ctrl_clk) begin
    bist_mode_reg <= bist_mode;
  end

  always_ff @(posedge ctrl_clk) begin
    if (logic_reset) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end
    else begin
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

  // ==========================================================================
  // Address and write channels
  // ==========================================================================
  // A write needs AWVALID and WVALID together and wins over a read in the
  // same cycle. The ready flops pulse one cycle after the request is seen.
  assign idle          = state == STATE_IDLE;
  assign write_pending = s_axi_awvalid & s_axi_wvalid;
  assign take_write    = idle & write_pending;
  assign take_read     = idle & s_axi_arvalid & !write_pending;

  always_ff @(posedge ctrl_clk) begin
    if (port_reset || logic_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end
    else begin
      s_axi_awready <= take_write;
      s_axi_wready  <= take_write;
      s_axi_arready <= take_read;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (s_axi_awready) begin
      word <= s_axi_awaddr[15:2];
    end
    else if (s_axi_arready) begin
      word <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (s_axi_wready) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  assign in_window      = word[13:12] == 2'b01 && word[11:8] != 4'hF;
  assign register_space = word[13:4] == 10'd0 && word[3:0] <= 4'd11;
  assign core_side      = register_space && word[3:0] >= 4'd3;
  assign register_error = !register_space || (core_side && core_reset);

  assign const_refused = run_enable | busy | core_reset | bist_mode_reg | (access_write & wstrb_q != 4'hF);
  assign const_abort   = core_reset | bist_mode_reg;

  always_comb begin
    register_value = 32'd0;
    case (word)
      REG_ID[15:2]:               register_value = ENGINE_ID;
      REG_CTRL[15:2]:             register_value = {31'd0, run_enable};
      REG_STATUS[15:2]:           register_value = {26'd0, digest_pending, queue_full, queue_empty, bist_mode_reg, core_reset, busy};
      REG_QUEUE_LEVEL[15:2]:      register_value = {23'd0, queue_level};
      REG_LEAF_COUNT[15:2]:       register_value = leaf_count;
      REG_DIGEST_COUNT[15:2]:     register_value = digest_count;
      REG_PERF_COMPRESSION[15:2]: register_value = perf_compression;
      REG_PERF_PRODUCT[15:2]:     register_value = perf_product;
      REG_BIST_STATUS[15:2]:      register_value = {19'd0, march_first_fail, 5'd0, march_running, march_fail, march_done};
      REG_BIST_FAIL_MAP[15:2]:    register_value = {12'd0, march_fail_map};
      REG_BIST_CYCLES[15:2]:      register_value = {16'd0, march_cycles};
      default:                    register_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  always_comb begin
    respond_now   = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    case (state)
      STATE_DECIDE: begin
        if (!in_window) begin
          respond_now   = 1'b1;
          respond_error = register_error;
          respond_data  = register_error ? 32'd0 : register_value;
        end
        else if (const_refused) begin
          respond_now   = 1'b1;
          respond_error = 1'b1;
        end
      end
      STATE_CONST_START: begin
        if (const_abort) begin
          respond_now   = 1'b1;
          respond_error = 1'b1;
        end
      end
      STATE_CONST_WAIT: begin
        if (const_abort) begin
          respond_now   = 1'b1;
          respond_error = 1'b1;
        end
        else if (const_ack) begin
          respond_now   = 1'b1;
          respond_error = const_error;
          respond_data  = const_error ? 32'd0 : const_rdata;
        end
      end
      default: begin
        respond_now = 1'b0;
      end
    endcase
  end

  assign response_done = access_write ? (s_axi_bvalid & s_axi_bready) : (s_axi_rvalid & s_axi_rready);

  always_ff @(posedge ctrl_clk) begin
    if (logic_reset) begin
      state        <= STATE_IDLE;
      access_write <= 1'b0;
      const_req    <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (take_write || take_read) begin
            state        <= STATE_ADDRESS;
            access_write <= take_write;
          end
        end
        STATE_ADDRESS: begin
          state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          if (respond_now) begin
            state <= STATE_RESPOND;
          end
          else begin
            state <= STATE_CONST_START;
          end
        end
        STATE_CONST_START: begin
          if (respond_now) begin
            state <= STATE_RESPOND;
          end
          else if (!const_ack) begin
            state     <= STATE_CONST_WAIT;
            const_req <= 1'b1;
          end
        end
        STATE_CONST_WAIT: begin
          if (respond_now) begin
            state     <= STATE_RESPOND;
            const_req <= 1'b0;
          end
        end
        STATE_RESPOND: begin
          if (response_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign const_write = access_write;
  assign const_word  = word[11:0];
  assign const_wdata = wdata_q;

  // ==========================================================================
  // Responses
  // ==========================================================================
  // BREADY and RREADY act on the valid flops directly.
  always_ff @(posedge ctrl_clk) begin
    if (port_reset || logic_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      s_axi_bvalid <= (respond_now & access_write) | (s_axi_bvalid & !s_axi_bready);
      s_axi_rvalid <= (respond_now & !access_write) | (s_axi_rvalid & !s_axi_rready);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (logic_reset) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end
    else if (respond_now) begin
      if (access_write) begin
        s_axi_bresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
      end
      else begin
        s_axi_rresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= respond_data;
      end
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================
  assign write_ctrl      = state == STATE_DECIDE && access_write && word == REG_CTRL[15:2] && wstrb_q[0];
  assign write_bist_ctrl = state == STATE_DECIDE && access_write && word == REG_BIST_CTRL[15:2] && wstrb_q[0] && !core_reset;

  always_ff @(posedge ctrl_clk) begin
    if (logic_reset) begin
      run_enable <= 1'b0;
      bist_start <= 1'b0;
    end
    else begin
      run_enable <= (write_ctrl ? wdata_q[0] : run_enable) & !bist_mode_reg;
      bist_start <= write_bist_ctrl & wdata_q[0] & bist_mode_reg;
    end
  end

endmodule

// ============================================================================
// poseidon_engine.sv
// Poseidon Merkle-commitment engine top level
// ============================================================================

module poseidon_engine
  import poseidon_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  // Leaf input, west edge
  input  logic         leaf_valid,
  output logic         leaf_ready,
  input  logic [255:0] leaf_data,
  input  logic [15:0]  leaf_index,

  // Digest output, east edge
  output logic         digest_valid,
  input  logic         digest_ready,
  output logic [255:0] digest_data,
  output logic [15:0]  digest_index,

  // AXI4-Lite control port, south edge
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Memory BIST
  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_port_reset;
  logic core_logic_reset;
  logic ctrl_port_reset;
  logic ctrl_logic_reset;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  reset_sync u_ctrl_reset_sync (
    .clk         (ctrl_clk),
    .reset_n_pin (ctrl_rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (ctrl_port_reset),
    .logic_reset (ctrl_logic_reset)
  );

  // BIST hold
  // bist_mode is registered on ctrl_clk in control_regs and again here on
  // clk, so the reset tree of the engine starts from a clk flop.
  logic bist_mode_reg;
  logic bist_hold;
  logic core_reset;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    bist_hold <= bist_mode_reg;
  end

  assign core_reset    = core_logic_reset | bist_hold;
  assign core_in_reset = core_port_reset | core_logic_reset;

  // ==========================================================================
  // Nets between units
  // ==========================================================================
  // Control
  logic         run_enable;
  logic         bist_start;
  logic         busy;
  logic [19:0]  perf_compression;
  logic [7:0]   perf_product;

  // Constant access
  logic         const_req;
  logic         const_write;
  logic [11:0]  const_word;
  logic [31:0]  const_wdata;
  logic         const_ack;
  logic         const_error;
  logic [31:0]  const_rdata;

  // Leaf queue
  logic         head_valid;
  logic [255:0] head_data;
  logic [15:0]  head_index;
  logic         head_pop;
  logic [8:0]   queue_level;
  logic         queue_empty;
  logic         queue_full;
  logic [31:0]  leaf_count;
  logic         queue_req;
  logic         queue_write;
  logic [7:0]   queue_addr;
  logic [255:0] queue_data_wdata;
  logic [15:0]  queue_index_wdata;
  logic [255:0] queue_data_rdata;
  logic [31:0]  queue_index_rdata;

  // Digest
  logic         result_valid;
  logic         result_ready;
  logic [255:0] result_value;
  logic [15:0]  result_index;
  logic [31:0]  digest_count;
  logic         digest_pending;

  // Lanes
  logic [LANES-1:0]               lane_start;
  logic [LANES-1:0]               lane_busy;
  logic [LANES-1:0]               lane_done;
  logic [LANES*ELEMENT_WIDTH-1:0] lane_operand_a;
  logic [LANES*ELEMENT_WIDTH-1:0] lane_operand_b;
  logic [LANES*ELEMENT_WIDTH-1:0] lane_result;

  // Constant banks
  logic [BANK_COUNT-1:0]             bank_req;
  logic [BANK_COUNT-1:0]             bank_write;
  logic [BANK_COUNT*8-1:0]           bank_addr;
  logic [DIGIT_WIDTH-1:0]            bank_wdata;
  logic [BANK_COUNT*DIGIT_WIDTH-1:0] bank_rdata;

  // State unit control
  logic [LANES*2-1:0]           operand_a_select;
  logic [LANES*3-1:0]           operand_b_select;
  logic [LANES-1:0]             load_valid;
  logic [LANES*3-1:0]           load_digit;
  logic [LANES*DIGIT_WIDTH-1:0] load_word;
  logic                         load_round_constant;
  logic                         add_issue;
  logic [1:0]                   add_a_index;
  logic                         add_a_zero;
  logic [2:0]                   add_b_select;
  logic [1:0]                   add_b_index;
  logic                         add_to_accumulator;
  logic [1:0]                   add_dest_index;
  logic                         adder_busy;

  // Memory BIST
  logic                   bist_active;
  logic                   bist_req;
  logic                   bist_write;
  logic [7:0]             bist_addr;
  logic [63:0]            bist_wdata;
  logic                   bist_compare;
  logic [63:0]            bist_expect;
  logic [MACRO_COUNT-1:0] collar_fail;
  logic                   march_done;
  logic                   march_fail;
  logic                   march_running;
  logic [4:0]             march_first_fail;
  logic [19:0]            march_fail_map;
  logic [15:0]            march_cycles;

  // ==========================================================================
  // Control registers (ctrl_clk)
  // ==========================================================================
  control_regs u_control_regs (
    .ctrl_clk         (ctrl_clk),
    .port_reset       (ctrl_port_reset),
    .logic_reset      (ctrl_logic_reset),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .bist_mode        (bist_mode),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .run_enable       (run_enable),
    .bist_mode_reg    (bist_mode_reg),
    .bist_start       (bist_start),
    .core_reset       (core_in_reset),
    .busy             (busy),
    .queue_level      (queue_level),
    .queue_empty      (queue_empty),
    .queue_full       (queue_full),
    .digest_pending   (digest_pending),
    .leaf_count       (leaf_count),
    .digest_count     (digest_count),
    .perf_compression ({12'd0, perf_compression}),
    .perf_product     ({24'd0, perf_product}),
    .march_done       (march_done),
    .march_fail       (march_fail),
    .march_running    (march_running),
    .march_first_fail (march_first_fail),
    .march_fail_map   (march_fail_map),
    .march_cycles     (march_cycles),
    .const_req        (const_req),
    .const_write      (const_write),
    .const_word       (const_word),
    .const_wdata      (const_wdata),
    .const_ack        (const_ack),
    .const_error      (const_error),
    .const_rdata      (const_rdata)
  );

  // ==========================================================================
  // Leaf ingress and queue
  // ==========================================================================
  leaf_ingress u_leaf_ingress (
    .clk               (clk),
    .port_reset        (core_port_reset),
    .logic_reset       (core_reset),
    .leaf_valid        (leaf_valid),
    .leaf_ready        (leaf_ready),
    .leaf_data         (leaf_data),
    .leaf_index        (leaf_index),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_index        (head_index),
    .head_pop          (head_pop),
    .level             (queue_level),
    .empty             (queue_empty),
    .full              (queue_full),
    .leaf_count        (leaf_count),
    .queue_req         (queue_req),
    .queue_write       (queue_write),
    .queue_addr        (queue_addr),
    .queue_data_wdata  (queue_data_wdata),
    .queue_index_wdata (queue_index_wdata),
    .queue_data_rdata  (queue_data_rdata),
    .queue_index_rdata (queue_index_rdata[15:0])
  );

  sram_256x64 u_queue_data_0 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (queue_req),
    .write        (queue_write),
    .addr         (queue_addr),
    .wdata        (queue_data_wdata[0*64 +: 64]),
    .rdata        (queue_data_rdata[0*64 +: 64]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[15])
  );

  sram_256x64 u_queue_data_1 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (queue_req),
    .write        (queue_write),
    .addr         (queue_addr),
    .wdata        (queue_data_wdata[1*64 +: 64]),
    .rdata        (queue_data_rdata[1*64 +: 64]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[16])
  );

  sram_256x64 u_queue_data_2 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (queue_req),
    .write        (queue_write),
    .addr         (queue_addr),
    .wdata        (queue_data_wdata[2*64 +: 64]),
    .rdata        (queue_data_rdata[2*64 +: 64]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[17])
  );

  sram_256x64 u_queue_data_3 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (queue_req),
    .write        (queue_write),
    .addr         (queue_addr),
    .wdata        (queue_data_wdata[3*64 +: 64]),
    .rdata        (queue_data_rdata[3*64 +: 64]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[18])
  );

  sram_256x32 u_queue_index (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (queue_req),
    .write        (queue_write),
    .addr         (queue_addr),
    .wdata        ({16'd0, queue_index_wdata}),
    .rdata        (queue_index_rdata),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[19])
  );

  // ==========================================================================
  // Round sequencer
  // ==========================================================================
  round_sequencer u_round_sequencer (
    .clk                 (clk),
    .reset               (core_reset),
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
    .head_level          (queue_level),
    .head_pop            (head_pop),
    .digest_valid        (result_valid),
    .digest_ready        (result_ready),
    .digest_index        (result_index),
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

  // ==========================================================================
  // State unit and multiplier lanes
  // ==========================================================================
  state_unit u_state_unit (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_enable         (scan_enable),
    .head_data           (head_data),
    .lane_result         (lane_result),
    .lane_operand_a      (lane_operand_a),
    .lane_operand_b      (lane_operand_b),
    .digest_value        (result_value),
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

  montgomery_lane u_lane_0 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_enable (scan_enable),
    .start       (lane_start[0]),
    .operand_a   (lane_operand_a[0*256 +: 256]),
    .operand_b   (lane_operand_b[0*256 +: 256]),
    .busy        (lane_busy[0]),
    .done        (lane_done[0]),
    .result      (lane_result[0*256 +: 256])
  );

  montgomery_lane u_lane_1 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_enable (scan_enable),
    .start       (lane_start[1]),
    .operand_a   (lane_operand_a[1*256 +: 256]),
    .operand_b   (lane_operand_b[1*256 +: 256]),
    .busy        (lane_busy[1]),
    .done        (lane_done[1]),
    .result      (lane_result[1*256 +: 256])
  );

  montgomery_lane u_lane_2 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_enable (scan_enable),
    .start       (lane_start[2]),
    .operand_a   (lane_operand_a[2*256 +: 256]),
    .operand_b   (lane_operand_b[2*256 +: 256]),
    .busy        (lane_busy[2]),
    .done        (lane_done[2]),
    .result      (lane_result[2*256 +: 256])
  );

  // ==========================================================================
  // Constant banks
  // ==========================================================================
  sram_256x32 u_bank_0_0 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[0]),
    .write        (bank_write[0]),
    .addr         (bank_addr[0*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[0*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[0])
  );

  sram_256x32 u_bank_0_1 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[1]),
    .write        (bank_write[1]),
    .addr         (bank_addr[1*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[1*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[1])
  );

  sram_256x32 u_bank_0_2 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[2]),
    .write        (bank_write[2]),
    .addr         (bank_addr[2*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[2*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[2])
  );

  sram_256x32 u_bank_0_3 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[3]),
    .write        (bank_write[3]),
    .addr         (bank_addr[3*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[3*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[3])
  );

  sram_256x32 u_bank_0_4 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[4]),
    .write        (bank_write[4]),
    .addr         (bank_addr[4*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[4*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[4])
  );

  sram_256x32 u_bank_1_0 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[5]),
    .write        (bank_write[5]),
    .addr         (bank_addr[5*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[5*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[5])
  );

  sram_256x32 u_bank_1_1 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[6]),
    .write        (bank_write[6]),
    .addr         (bank_addr[6*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[6*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[6])
  );

  sram_256x32 u_bank_1_2 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[7]),
    .write        (bank_write[7]),
    .addr         (bank_addr[7*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[7*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[7])
  );

  sram_256x32 u_bank_1_3 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[8]),
    .write        (bank_write[8]),
    .addr         (bank_addr[8*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[8*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[8])
  );

  sram_256x32 u_bank_1_4 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[9]),
    .write        (bank_write[9]),
    .addr         (bank_addr[9*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[9*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[9])
  );

  sram_256x32 u_bank_2_0 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[10]),
    .write        (bank_write[10]),
    .addr         (bank_addr[10*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[10*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[10])
  );

  sram_256x32 u_bank_2_1 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[11]),
    .write        (bank_write[11]),
    .addr         (bank_addr[11*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[11*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[11])
  );

  sram_256x32 u_bank_2_2 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[12]),
    .write        (bank_write[12]),
    .addr         (bank_addr[12*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[12*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[12])
  );

  sram_256x32 u_bank_2_3 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[13]),
    .write        (bank_write[13]),
    .addr         (bank_addr[13*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[13*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[13])
  );

  sram_256x32 u_bank_2_4 (
    .clk          (clk),
    .reset        (core_logic_reset),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .req          (bank_req[14]),
    .write        (bank_write[14]),
    .addr         (bank_addr[14*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[14*32 +: 32]),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (collar_fail[14])
  );

  // ==========================================================================
  // Digest egress
  // ==========================================================================
  digest_egress u_digest_egress (
    .clk          (clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_reset),
    .scan_enable  (scan_enable),
    .in_valid     (result_valid),
    .in_ready     (result_ready),
    .in_value     (result_value),
    .in_index     (result_index),
    .digest_valid (digest_valid),
    .digest_ready (digest_ready),
    .digest_data  (digest_data),
    .digest_index (digest_index),
    .digest_count (digest_count),
    .pending      (digest_pending)
  );

  // ==========================================================================
  // Memory BIST controller
  // ==========================================================================
  bist_controller u_bist_controller (
    .clk          (clk),
    .reset        (core_logic_reset),
    .bist_mode    (bist_hold),
    .start        (bist_start),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail),
    .done         (march_done),
    .fail         (march_fail),
    .running      (march_running),
    .first_fail   (march_first_fail),
    .fail_map     (march_fail_map),
    .cycles       (march_cycles)
  );

  // ==========================================================================
  // Scan chain ends
  // ==========================================================================
  // The chains are stitched by location after placement, which also puts
  // the AND with scan_mode in front of each scan_out pin.
  assign scan_out = '0;

endmodule

// ============================================================================
// bank_read_gate_check.sv
// Bank 2_2 read data is sampled only after a read edge
// ============================================================================

module bank_read_gate_check
  import poseidon_pkg::*;
(
  input logic                   clk,
  input logic                   logic_reset,
  input logic                   bist_hold,
  input logic                   bist_start,
  input logic                   run_enable,
  input logic                   const_req,
  input logic                   const_write,
  input logic [11:0]            const_word,
  input logic [DIGIT_WIDTH-1:0] const_wdata,
  input logic                   head_valid,
  input logic [8:0]             head_level,
  input logic                   digest_ready,
  input logic [LANES-1:0]       lane_done,
  input logic                   adder_busy,
  input logic [DIGIT_WIDTH-1:0] macro_word
);

  localparam int BANK = 2 * BANKS_PER_LANE + 2;

  // Sequencer reset as in the engine
  logic core_reset;

  assign core_reset = logic_reset | bist_hold;

  logic [BANK_COUNT-1:0]             bank_req;
  logic [BANK_COUNT-1:0]             bank_write;
  logic [BANK_COUNT*8-1:0]           bank_addr;
  logic [DIGIT_WIDTH-1:0]            bank_wdata;
  logic [BANK_COUNT*DIGIT_WIDTH-1:0] bank_rdata;
  logic [LANES-1:0]                  load_valid;

  round_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (core_reset),
    .run_enable          (run_enable),
    .busy                (),
    .perf_compression    (),
    .perf_product        (),
    .const_req           (const_req),
    .const_write         (const_write),
    .const_word          (const_word),
    .const_wdata         (const_wdata),
    .const_ack           (),
    .const_error         (),
    .const_rdata         (),
    .head_valid          (head_valid),
    .head_index          ('0),
    .head_level          (head_level),
    .head_pop            (),
    .digest_valid        (),
    .digest_ready        (digest_ready),
    .digest_index        (),
    .lane_start          (),
    .lane_done           (lane_done),
    .bank_req            (bank_req),
    .bank_write          (bank_write),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata),
    .operand_a_select    (),
    .operand_b_select    (),
    .load_valid          (load_valid),
    .load_digit          (),
    .load_word           (),
    .load_round_constant (),
    .add_issue           (),
    .add_a_index         (),
    .add_a_zero          (),
    .add_b_select        (),
    .add_b_index         (),
    .add_to_accumulator  (),
    .add_dest_index      (),
    .adder_busy          (adder_busy)
  );

  // ==========================================================================
  // BIST controller
  // ==========================================================================
  logic        bist_active;
  logic        bist_req;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_compare;
  logic [63:0] bist_expect;

  // Collar results do not steer the march, so they are tied off
  bist_controller u_bist_controller (
    .clk          (clk),
    .reset        (logic_reset),
    .bist_mode    (bist_hold),
    .start        (bist_start),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    ('0),
    .done         (),
    .fail         (),
    .running      (),
    .first_fail   (),
    .fail_map     (),
    .cycles       ()
  );

  // ==========================================================================
  // Bank 2_2, original and mutant
  // ==========================================================================
  // The sby script ties the mutant's read gate open and feeds both macros'
  // read ports from macro_word.
  logic [DIGIT_WIDTH-1:0] rdata_original;
  logic [DIGIT_WIDTH-1:0] rdata_mutant;

  sram_256x32 u_original (
    .clk          (clk),
    .reset        (logic_reset),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .req          (bank_req[BANK]),
    .write        (bank_write[BANK]),
    .addr         (bank_addr[BANK*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (rdata_original),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    ()
  );

  sram_256x32 u_mutant (
    .clk          (clk),
    .reset        (logic_reset),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .req          (bank_req[BANK]),
    .write        (bank_write[BANK]),
    .addr         (bank_addr[BANK*8 +: 8]),
    .wdata        (bank_wdata),
    .rdata        (rdata_mutant),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    ()
  );

  // The sequencer reads the original, the other banks read 0
  always_comb begin
    bank_rdata                                  = '0;
    bank_rdata[BANK*DIGIT_WIDTH +: DIGIT_WIDTH] = rdata_original;
  end

  // ==========================================================================
  // Readers of the bank
  // ==========================================================================
  // A lane 2 constant digit from tag bank 2 goes into the state unit, and a
  // window read of lane 2 bank 2 into const_rdata. The state unit's loads
  // at a reset edge are covered by bank_read_reload.
  logic lane_load;
  logic window_read;

  assign lane_load   = load_valid[2] && u_sequencer.g_fetch[2].tag_bank[3] == 3'd2;
  assign window_read = u_sequencer.access_state == 2'd1
                    && u_sequencer.tag_access[2]
                    && u_sequencer.g_fetch[2].tag_bank[3] == 3'd2;

  // ==========================================================================
  // Claims
  // ==========================================================================
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      if (lane_load || window_read) begin
        assert (rdata_mutant == rdata_original);
      end
    end
  end

endmodule

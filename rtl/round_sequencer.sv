// ============================================================================
// round_sequencer.sv
// Compression schedule, constant fetch and bank access control
// ============================================================================

module round_sequencer
  import poseidon_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // Control registers
  input  logic                               run_enable,
  output logic                               busy,
  output logic [19:0]                        perf_compression,
  output logic [7:0]                         perf_product,

  // Constant access handshake
  input  logic                               const_req,
  input  logic                               const_write,
  input  logic [11:0]                        const_word,
  input  logic [DIGIT_WIDTH-1:0]             const_wdata,
  output logic                               const_ack,
  output logic                               const_error,
  output logic [DIGIT_WIDTH-1:0]             const_rdata,

  // Leaf head
  input  logic                               head_valid,
  input  logic [INDEX_WIDTH-1:0]             head_index,
  input  logic [8:0]                         head_level,
  output logic                               head_pop,

  // Digest push
  output logic                               digest_valid,
  input  logic                               digest_ready,
  output logic [INDEX_WIDTH-1:0]             digest_index,

  // Lanes
  output logic [LANES-1:0]                   lane_start,
  input  logic [LANES-1:0]                   lane_done,

  // Constant banks
  output logic [BANK_COUNT-1:0]              bank_req,
  output logic [BANK_COUNT-1:0]              bank_write,
  output logic [BANK_COUNT*8-1:0]            bank_addr,
  output logic [DIGIT_WIDTH-1:0]             bank_wdata,
  input  logic [BANK_COUNT*DIGIT_WIDTH-1:0]  bank_rdata,

  // State unit
  output logic [LANES*2-1:0]                 operand_a_select,
  output logic [LANES*3-1:0]                 operand_b_select,
  output logic [LANES-1:0]                   load_valid,
  output logic [LANES*3-1:0]                 load_digit,
  output logic [LANES*DIGIT_WIDTH-1:0]       load_word,
  output logic                               load_round_constant,
  output logic                               add_issue,
  output logic [1:0]                         add_a_index,
  output logic                               add_a_zero,
  output logic [2:0]                         add_b_select,
  output logic [1:0]                         add_b_index,
  output logic                               add_to_accumulator,
  output logic [1:0]                         add_dest_index,
  input  logic                               adder_busy
);

  // ==========================================================================
  // Codes
  // ==========================================================================
  // Lane operand a
  localparam logic [1:0] A_STATE    = 2'd0;
  localparam logic [1:0] A_RESULT   = 2'd1;
  localparam logic [1:0] A_CONSTANT = 2'd2;

  // Lane operand b: 0..2 select s0..s2
  localparam logic [2:0] B_RESULT   = 3'd3;
  localparam logic [2:0] B_SPECIAL  = 3'd4;

  // Adder operand b
  localparam logic [2:0] ADD_B_ROUND_CONSTANT = 3'd0;
  localparam logic [2:0] ADD_B_ZERO           = 3'd1;
  localparam logic [2:0] ADD_B_ACCUMULATOR    = 3'd2;
  localparam logic [2:0] ADD_B_STATE          = 3'd3;
  localparam logic [2:0] ADD_B_RESULT         = 3'd4;

  // Schedule stages
  localparam logic [2:0] STAGE_CONVERT    = 3'd0;
  localparam logic [2:0] STAGE_FULL_FIRST = 3'd1;
  localparam logic [2:0] STAGE_PARTIAL    = 3'd2;
  localparam logic [2:0] STAGE_FULL_LAST  = 3'd3;
  localparam logic [2:0] STAGE_OUT        = 3'd4;

  // Constant cursor segments
  localparam logic [2:0] SEGMENT_SQUARE     = 3'd0;
  localparam logic [2:0] SEGMENT_MDS_FIRST  = 3'd1;
  localparam logic [2:0] SEGMENT_PRE_SPARSE = 3'd2;
  localparam logic [2:0] SEGMENT_PARTIAL    = 3'd3;
  localparam logic [2:0] SEGMENT_MDS_LAST   = 3'd4;
  localparam logic [2:0] SEGMENT_END        = 3'd5;

  // Read tags
  localparam logic [1:0] KIND_CONSTANT       = 2'd0;
  localparam logic [1:0] KIND_ROUND_CONSTANT = 2'd1;
  localparam logic [1:0] KIND_ACCESS         = 2'd2;

  localparam int ROUND_CONSTANTS = 81;
  localparam int PARTIAL_ROUNDS  = 57;

  typedef enum logic [2:0] {
    MAIN_IDLE,
    MAIN_LEFT,
    MAIN_RIGHT,
    MAIN_ISSUE,
    MAIN_WAIT,
    MAIN_ADD,
    MAIN_DRAIN,
    MAIN_PUSH
  } main_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_HOLD
  } access_state_t;

  main_state_t   main_state;
  access_state_t access_state;

  logic          busy_q;
  logic          start_now;
  logic [2:0]    stage;
  logic [5:0]    round;
  logic [2:0]    step;
  logic [1:0]    add_count;

  logic [LANES-1:0] constant_valid;
  logic [LANES-1:0] constant_consume;
  logic             round_constant_valid;
  logic             round_constant_consume;
  logic [LANES-1:0] pending;

  // ==========================================================================
  // Compression start
  // ==========================================================================
  // A constant access that arrives in the start cycle is refused, so the
  // banks never see both owners.
  assign start_now = main_state == MAIN_IDLE
                  && run_enable
                  && head_valid
                  && head_level >= 9'd2
                  && access_state == ACCESS_IDLE;

  // ==========================================================================
  // Constant access decode
  // ==========================================================================
  logic [1:0]  access_lane;
  logic [11:0] access_offset;
  logic [2:0]  access_bank;
  logic        access_in_window;

  always_comb begin
    if (const_word < 12'd1280) begin
      access_lane   = 2'd0;
      access_offset = const_word;
    end else if (const_word < 12'd2560) begin
      access_lane   = 2'd1;
      access_offset = const_word - 12'd1280;
    end else begin
      access_lane   = 2'd2;
      access_offset = const_word - 12'd2560;
    end
  end

  assign access_bank      = 3'(access_offset >> 8);
  assign access_in_window = const_word < 12'(CONST_WORDS);

  logic access_issue;
  logic access_refuse;

  assign access_refuse = busy_q || start_now || !access_in_window;
  assign access_issue  = access_state == ACCESS_IDLE && const_req && !access_refuse;

  // ==========================================================================
  // Constant cursors, fetch engines and read tags
  // ==========================================================================
  logic [6:0]             round_constant_count;
  logic                   round_constant_loading;
  logic                   round_constant_done;
  logic                   access_capture;
  logic [DIGIT_WIDTH-1:0] lane_word [LANES];
  logic [LANES-1:0]       request_valid;
  logic [2:0]             request_bank [LANES];
  logic [7:0]             request_address [LANES];
  logic [LANES-1:0]       tag_done_constant;
  logic [LANES-1:0]       tag_access;
  logic                   round_constant_start;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch

    // ------------------------------------------------------------------------
    // Cursor
    // ------------------------------------------------------------------------
    logic [2:0] segment;
    logic [5:0] cursor_round;
    logic [1:0] column;
    logic [1:0] last_column;
    logic [5:0] last_round;
    logic [7:0] element;

    always_comb begin
      case (segment)
        SEGMENT_SQUARE: begin
          last_column = 2'd0;
          last_round  = 6'd0;
        end
        SEGMENT_MDS_FIRST: begin
          last_column = 2'd2;
          last_round  = 6'd2;
        end
        SEGMENT_PRE_SPARSE: begin
          last_column = 2'd2;
          last_round  = 6'd0;
        end
        SEGMENT_PARTIAL: begin
          last_column = (lane == 0) ? 2'd0 : 2'd1;
          last_round  = 6'(PARTIAL_ROUNDS - 1);
        end
        SEGMENT_MDS_LAST: begin
          last_column = 2'd2;
          last_round  = 6'd3;
        end
        default: begin
          last_column = 2'd0;
          last_round  = 6'd0;
        end
      endcase
    end

    // Element numbers follow the constant image of the lane
    if (lane == 0) begin : g_lane_zero
      always_comb begin
        case (segment)
          SEGMENT_PRE_SPARSE: element = 8'd141 + 8'(column);
          SEGMENT_PARTIAL:    element = 8'd81 + 8'(cursor_round);
          default:            element = 8'd138 + 8'(column);
        endcase
      end
    end else begin : g_lane_other
      always_comb begin
        case (segment)
          SEGMENT_SQUARE:     element = 8'd120;
          SEGMENT_PRE_SPARSE: element = 8'd117 + 8'(column);
          SEGMENT_PARTIAL:    element = (column == 2'd0) ? 8'(cursor_round) : 8'd57 + 8'(cursor_round);
          default:            element = 8'd114 + 8'(column);
        endcase
      end
    end

    // ------------------------------------------------------------------------
    // Fetch engine
    // ------------------------------------------------------------------------
    logic       constant_loading;
    logic       engine_active;
    logic [7:0] engine_element;
    logic [2:0] engine_digit;
    logic       engine_round_constant;
    logic       start_constant;
    logic       start_round_constant;

    assign start_constant = busy_q
                         && !engine_active
                         && !constant_valid[lane]
                         && !constant_loading
                         && segment != SEGMENT_END;

    if (lane == 0) begin : g_round_start
      assign start_round_constant = busy_q
                                 && !engine_active
                                 && !start_constant
                                 && !round_constant_valid
                                 && !round_constant_loading
                                 && round_constant_count != 7'(ROUND_CONSTANTS);
    end else begin : g_no_round_start
      assign start_round_constant = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (reset || start_now) begin
        segment          <= (lane == 0) ? SEGMENT_MDS_FIRST : SEGMENT_SQUARE;
        cursor_round     <= '0;
        column           <= '0;
        constant_loading <= 1'b0;
      end else begin
        if (start_constant) begin
          constant_loading <= 1'b1;
          if (column != last_column) begin
            column <= column + 2'd1;
          end else begin
            column <= '0;
            if (cursor_round != last_round) begin
              cursor_round <= cursor_round + 6'd1;
            end else begin
              cursor_round <= '0;
              segment      <= segment + 3'd1;
            end
          end
        end
        if (tag_done_constant[lane]) begin
          constant_loading <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset || start_now) begin
        engine_active         <= 1'b0;
        engine_element        <= '0;
        engine_digit          <= '0;
        engine_round_constant <= 1'b0;
      end else if (start_constant || start_round_constant) begin
        engine_active         <= 1'b1;
        engine_element        <= start_constant ? element : 8'(round_constant_count);
        engine_digit          <= 3'd1;
        engine_round_constant <= start_round_constant;
      end else if (engine_active) begin
        engine_digit <= engine_digit + 3'd1;
        if (engine_digit == 3'd7) begin
          engine_active <= 1'b0;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Bank request
    // ------------------------------------------------------------------------
    // Element e sits in bank e/32 at addresses (e%32)*8 + digit.
    logic [7:0] fetch_element;
    logic [2:0] fetch_digit;
    logic [1:0] fetch_kind;
    logic       access_here;

    assign fetch_element = start_round_constant ? 8'(round_constant_count) : (start_constant ? element : engine_element);
    assign fetch_digit   = engine_active ? engine_digit : 3'd0;
    assign fetch_kind    = (start_round_constant || (engine_active && engine_round_constant)) ? KIND_ROUND_CONSTANT : KIND_CONSTANT;
    assign access_here   = access_issue && access_lane == 2'(lane);

    assign request_valid[lane]   = start_constant || start_round_constant || engine_active || access_here;
    assign request_bank[lane]    = access_here ? access_bank : fetch_element[7:5];
    assign request_address[lane] = access_here ? const_word[7:0] : {fetch_element[4:0], fetch_digit};

    // ------------------------------------------------------------------------
    // Read tags
    // ------------------------------------------------------------------------
    // Data is in the wrapper's read-data register three cycles after the
    // request cycle, which is when the last tag stage is valid.
    logic       tag_valid [4];
    logic [2:0] tag_digit [4];
    logic [2:0] tag_bank  [4];
    logic [1:0] tag_kind  [4];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int stage_index = 0; stage_index < 4; stage_index++) begin
          tag_valid[stage_index] <= 1'b0;
          tag_digit[stage_index] <= '0;
          tag_bank[stage_index]  <= '0;
          tag_kind[stage_index]  <= KIND_CONSTANT;
        end
      end else begin
        tag_valid[0] <= request_valid[lane] && !(access_here && const_write);
        tag_digit[0] <= fetch_digit;
        tag_bank[0]  <= request_bank[lane];
        tag_kind[0]  <= access_here ? KIND_ACCESS : fetch_kind;
        for (int stage_index = 1; stage_index < 4; stage_index++) begin
          tag_valid[stage_index] <= tag_valid[stage_index-1];
          tag_digit[stage_index] <= tag_digit[stage_index-1];
          tag_bank[stage_index]  <= tag_bank[stage_index-1];
          tag_kind[stage_index]  <= tag_kind[stage_index-1];
        end
      end
    end

    always_comb begin
      case (tag_bank[3])
        3'd0:    lane_word[lane] = bank_rdata[(lane*BANKS_PER_LANE+0)*DIGIT_WIDTH +: DIGIT_WIDTH];
        3'd1:    lane_word[lane] = bank_rdata[(lane*BANKS_PER_LANE+1)*DIGIT_WIDTH +: DIGIT_WIDTH];
        3'd2:    lane_word[lane] = bank_rdata[(lane*BANKS_PER_LANE+2)*DIGIT_WIDTH +: DIGIT_WIDTH];
        3'd3:    lane_word[lane] = bank_rdata[(lane*BANKS_PER_LANE+3)*DIGIT_WIDTH +: DIGIT_WIDTH];
        default: lane_word[lane] = bank_rdata[(lane*BANKS_PER_LANE+4)*DIGIT_WIDTH +: DIGIT_WIDTH];
      endcase
    end

    assign load_valid[lane]                             = tag_valid[3] && tag_kind[3] != KIND_ACCESS;
    assign load_digit[lane*3 +: 3]                      = tag_digit[3];
    assign load_word[lane*DIGIT_WIDTH +: DIGIT_WIDTH]   = lane_word[lane];
    assign tag_done_constant[lane]                      = tag_valid[3] && tag_kind[3] == KIND_CONSTANT && tag_digit[3] == 3'd7;
    assign tag_access[lane]                             = tag_valid[3] && tag_kind[3] == KIND_ACCESS;

    // Round constants come from the banks of lane 0 only
    if (lane == 0) begin : g_round_tag
      assign load_round_constant  = tag_kind[3] == KIND_ROUND_CONSTANT;
      assign round_constant_done  = tag_valid[3] && tag_kind[3] == KIND_ROUND_CONSTANT && tag_digit[3] == 3'd7;
      assign round_constant_start = start_round_constant;
    end

    // ------------------------------------------------------------------------
    // Constant register status
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (reset || start_now) begin
        constant_valid[lane] <= 1'b0;
      end else if (tag_done_constant[lane]) begin
        constant_valid[lane] <= 1'b1;
      end else if (constant_consume[lane]) begin
        constant_valid[lane] <= 1'b0;
      end
    end
  end

  assign access_capture = |tag_access;

  // ==========================================================================
  // Round-constant status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset || start_now) begin
      round_constant_count   <= '0;
      round_constant_loading <= 1'b0;
      round_constant_valid   <= 1'b0;
    end else begin
      if (round_constant_start) begin
        round_constant_count   <= round_constant_count + 7'd1;
        round_constant_loading <= 1'b1;
      end
      if (round_constant_done) begin
        round_constant_loading <= 1'b0;
        round_constant_valid   <= 1'b1;
      end else if (round_constant_consume) begin
        round_constant_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank port registers
  // ==========================================================================
  logic [BANK_COUNT-1:0]  bank_req_q;
  logic                   bank_write_q;
  logic [7:0]             lane_address_q [LANES];
  logic [DIGIT_WIDTH-1:0] bank_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_req_q   <= '0;
      bank_write_q <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS_PER_LANE; bank++) begin
          bank_req_q[lane*BANKS_PER_LANE+bank] <= request_valid[lane] && request_bank[lane] == 3'(bank);
        end
      end
      bank_write_q <= access_issue && const_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_valid[lane]) begin
        lane_address_q[lane] <= request_address[lane];
      end
    end
    if (access_issue) begin
      bank_wdata_q <= const_wdata;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_port
    for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_bank
      assign bank_addr[(lane*BANKS_PER_LANE+bank)*8 +: 8] = lane_address_q[lane];
    end
  end

  assign bank_req   = bank_req_q;
  assign bank_write = {BANK_COUNT{bank_write_q}};
  assign bank_wdata = bank_wdata_q;

  // ==========================================================================
  // Constant access handshake
  // ==========================================================================
  logic                   const_ack_q;
  logic                   const_error_q;
  logic [DIGIT_WIDTH-1:0] const_rdata_q;
  logic [DIGIT_WIDTH-1:0] access_word;

  always_comb begin
    access_word = lane_word[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (tag_access[lane]) begin
        access_word = lane_word[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state  <= ACCESS_IDLE;
      const_ack_q   <= 1'b0;
      const_error_q <= 1'b0;
      const_rdata_q <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (const_req) begin
            if (access_refuse) begin
              const_ack_q   <= 1'b1;
              const_error_q <= 1'b1;
              access_state  <= ACCESS_HOLD;
            end else if (const_write) begin
              const_ack_q   <= 1'b1;
              access_state  <= ACCESS_HOLD;
            end else begin
              access_state  <= ACCESS_READ;
            end
          end
        end
        ACCESS_READ: begin
          if (access_capture) begin
            const_rdata_q <= access_word;
            const_ack_q   <= 1'b1;
            access_state  <= ACCESS_HOLD;
          end
        end
        default: begin
          if (!const_req) begin
            const_ack_q   <= 1'b0;
            const_error_q <= 1'b0;
            access_state  <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign const_ack   = const_ack_q;
  assign const_error = const_error_q;
  assign const_rdata = const_rdata_q;

  // ==========================================================================
  // Product issue decode
  // ==========================================================================
  logic [LANES-1:0] issue_mask;
  logic [1:0]       issue_a [LANES];
  logic [2:0]       issue_b [LANES];
  logic [LANES-1:0] issue_uses_constant;

  always_comb begin
    issue_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_a[lane] = A_STATE;
      issue_b[lane] = 3'(lane);
    end
    case (stage)
      STAGE_FULL_FIRST, STAGE_FULL_LAST: begin
        issue_mask = 3'b111;
        for (int lane = 0; lane < LANES; lane++) begin
          case (step)
            3'd0: begin
              issue_a[lane] = A_STATE;
              issue_b[lane] = 3'(lane);
            end
            3'd1: begin
              issue_a[lane] = A_RESULT;
              issue_b[lane] = B_RESULT;
            end
            3'd2: begin
              issue_a[lane] = A_RESULT;
              issue_b[lane] = 3'(lane);
            end
            default: begin
              issue_a[lane] = A_CONSTANT;
              issue_b[lane] = step - 3'd3;
            end
          endcase
        end
      end
      STAGE_PARTIAL: begin
        case (step)
          3'd0: begin
            issue_mask = 3'b111;
            issue_a[0] = A_STATE;
            issue_b[0] = 3'd0;
            issue_a[1] = A_CONSTANT;
            issue_b[1] = 3'd1;
            issue_a[2] = A_CONSTANT;
            issue_b[2] = 3'd2;
          end
          3'd1: begin
            issue_mask = 3'b001;
            issue_a[0] = A_RESULT;
            issue_b[0] = B_RESULT;
          end
          3'd2: begin
            issue_mask = 3'b001;
            issue_a[0] = A_RESULT;
            issue_b[0] = 3'd0;
          end
          default: begin
            issue_mask = 3'b111;
            for (int lane = 0; lane < LANES; lane++) begin
              issue_a[lane] = A_CONSTANT;
              issue_b[lane] = 3'd0;
            end
          end
        endcase
      end
      STAGE_OUT: begin
        issue_mask = 3'b001;
        issue_a[0] = A_STATE;
        issue_b[0] = B_SPECIAL;
      end
      default: begin
        issue_mask = '0;
      end
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      issue_uses_constant[lane] = issue_mask[lane] && issue_a[lane] == A_CONSTANT;
    end
  end

  // ==========================================================================
  // Addition decode
  // ==========================================================================
  // Additions follow the products of a step. Without a drain the next step
  // starts at once, which is safe because it reads none of the destinations.
  logic       add_present;
  logic [1:0] add_last;
  logic       add_drain;
  logic       add_uses_round_constant;
  logic [1:0] next_a_index;
  logic       next_a_zero;
  logic [2:0] next_b_select;
  logic [1:0] next_b_index;
  logic       next_to_accumulator;
  logic [1:0] next_dest_index;

  always_comb begin
    add_present         = 1'b0;
    add_last            = 2'd2;
    add_drain           = 1'b1;
    next_a_index        = add_count;
    next_a_zero         = 1'b0;
    next_b_select       = ADD_B_ROUND_CONSTANT;
    next_b_index        = add_count;
    next_to_accumulator = 1'b0;
    next_dest_index     = add_count;
    case (stage)
      STAGE_CONVERT: begin
        add_present = 1'b1;
        next_a_zero = add_count == 2'd0;
      end
      STAGE_FULL_FIRST, STAGE_FULL_LAST: begin
        case (step)
          3'd2: begin
            add_present = 1'b1;
            if (stage == STAGE_FULL_LAST && round == 6'd3) begin
              next_b_select = ADD_B_ZERO;
            end
          end
          3'd3: begin
            add_present         = 1'b1;
            add_drain           = 1'b0;
            next_b_select       = ADD_B_ZERO;
            next_to_accumulator = 1'b1;
          end
          3'd4: begin
            add_present         = 1'b1;
            add_drain           = 1'b0;
            next_b_select       = ADD_B_ACCUMULATOR;
            next_to_accumulator = 1'b1;
          end
          3'd5: begin
            add_present   = 1'b1;
            next_b_select = ADD_B_ACCUMULATOR;
          end
          default: begin
            add_present = 1'b0;
          end
        endcase
      end
      STAGE_PARTIAL: begin
        case (step)
          // S1*s1 + S2*s2 while lane 0 runs the S-box
          3'd0: begin
            add_present         = 1'b1;
            add_last            = 2'd0;
            add_drain           = 1'b0;
            next_a_index        = 2'd1;
            next_b_select       = ADD_B_RESULT;
            next_b_index        = 2'd2;
            next_to_accumulator = 1'b1;
            next_dest_index     = 2'd0;
          end
          // x = x^5 + C, kept in s0
          3'd2: begin
            add_present     = 1'b1;
            add_last        = 2'd0;
            next_a_index    = 2'd0;
            next_dest_index = 2'd0;
          end
          3'd3: begin
            add_present   = 1'b1;
            next_b_select = (add_count == 2'd0) ? ADD_B_ACCUMULATOR : ADD_B_STATE;
          end
          default: begin
            add_present = 1'b0;
          end
        endcase
      end
      default: begin
        add_present = 1'b0;
      end
    endcase
    add_uses_round_constant = next_b_select == ADD_B_ROUND_CONSTANT;
  end

  // ==========================================================================
  // Step advance
  // ==========================================================================
  logic [2:0] advance_stage;
  logic [5:0] advance_round;
  logic [2:0] advance_step;

  always_comb begin
    advance_stage = stage;
    advance_round = round;
    advance_step  = step + 3'd1;
    case (stage)
      STAGE_CONVERT: begin
        advance_stage = STAGE_FULL_FIRST;
        advance_round = '0;
        advance_step  = '0;
      end
      STAGE_FULL_FIRST, STAGE_FULL_LAST: begin
        if (step == 3'd5) begin
          advance_step  = '0;
          advance_round = round + 6'd1;
          if (round == 6'd3) begin
            advance_round = '0;
            advance_stage = (stage == STAGE_FULL_FIRST) ? STAGE_PARTIAL : STAGE_OUT;
          end
        end
      end
      STAGE_PARTIAL: begin
        if (step == 3'd3) begin
          advance_step  = '0;
          advance_round = round + 6'd1;
          if (round == 6'(PARTIAL_ROUNDS - 1)) begin
            advance_round = '0;
            advance_stage = STAGE_FULL_LAST;
          end
        end
      end
      default: begin
        advance_step = step;
      end
    endcase
  end

  // ==========================================================================
  // Main state machine
  // ==========================================================================
  logic [LANES-1:0]       lane_start_q;
  logic                   head_pop_q;
  logic [LANES*2-1:0]     a_select_q;
  logic [LANES*3-1:0]     b_select_q;
  logic                   add_issue_q;
  logic [1:0]             add_a_index_q;
  logic                   add_a_zero_q;
  logic [2:0]             add_b_select_q;
  logic [1:0]             add_b_index_q;
  logic                   add_to_accumulator_q;
  logic [1:0]             add_dest_index_q;
  logic                   digest_valid_q;
  logic [INDEX_WIDTH-1:0] digest_index_q;
  logic [LANES-1:0]       start_decision;

  always_comb begin
    start_decision = '0;
    case (main_state)
      MAIN_LEFT: begin
        start_decision[1] = head_valid && constant_valid[1];
      end
      MAIN_RIGHT: begin
        start_decision[2] = head_valid && !head_pop_q && constant_valid[2];
      end
      MAIN_ISSUE: begin
        if ((constant_valid & issue_uses_constant) == issue_uses_constant) begin
          start_decision = issue_mask;
        end
      end
      default: begin
        start_decision = '0;
      end
    endcase
  end

  assign constant_consume       = (main_state == MAIN_ISSUE) ? (start_decision & issue_uses_constant) : start_decision;
  assign round_constant_consume = main_state == MAIN_ADD && add_uses_round_constant && round_constant_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~lane_done) | start_decision;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_state           <= MAIN_IDLE;
      busy_q               <= 1'b0;
      stage                <= STAGE_CONVERT;
      round                <= '0;
      step                 <= '0;
      add_count            <= '0;
      lane_start_q         <= '0;
      head_pop_q           <= 1'b0;
      a_select_q           <= '0;
      b_select_q           <= '0;
      add_issue_q          <= 1'b0;
      add_a_index_q        <= '0;
      add_a_zero_q         <= 1'b0;
      add_b_select_q       <= '0;
      add_b_index_q        <= '0;
      add_to_accumulator_q <= 1'b0;
      add_dest_index_q     <= '0;
      digest_valid_q       <= 1'b0;
      digest_index_q       <= '0;
    end else begin
      lane_start_q <= start_decision;
      head_pop_q   <= 1'b0;
      add_issue_q  <= 1'b0;

      case (main_state)
        MAIN_IDLE: begin
          if (start_now) begin
            busy_q     <= 1'b1;
            stage      <= STAGE_CONVERT;
            round      <= '0;
            step       <= '0;
            main_state <= MAIN_LEFT;
          end
        end

        // Left leaf on lane 1, right leaf on lane 2
        MAIN_LEFT: begin
          if (start_decision[1]) begin
            head_pop_q          <= 1'b1;
            digest_index_q      <= head_index;
            a_select_q[2 +: 2]  <= A_CONSTANT;
            b_select_q[3 +: 3]  <= B_SPECIAL;
            main_state          <= MAIN_RIGHT;
          end
        end

        // The head seen in the pop cycle is still the left leaf
        MAIN_RIGHT: begin
          if (start_decision[2]) begin
            head_pop_q          <= 1'b1;
            a_select_q[4 +: 2]  <= A_CONSTANT;
            b_select_q[6 +: 3]  <= B_SPECIAL;
            main_state          <= MAIN_WAIT;
          end
        end

        MAIN_ISSUE: begin
          if (start_decision != '0) begin
            for (int lane = 0; lane < LANES; lane++) begin
              a_select_q[lane*2 +: 2] <= issue_a[lane];
              b_select_q[lane*3 +: 3] <= issue_b[lane];
            end
            main_state <= MAIN_WAIT;
          end
        end

        MAIN_WAIT: begin
          if (pending == '0 && lane_start_q == '0) begin
            add_count <= '0;
            if (add_present) begin
              main_state <= MAIN_ADD;
            end else if (stage == STAGE_OUT) begin
              digest_valid_q <= 1'b1;
              main_state     <= MAIN_PUSH;
            end else begin
              stage      <= advance_stage;
              round      <= advance_round;
              step       <= advance_step;
              main_state <= MAIN_ISSUE;
            end
          end
        end

        MAIN_ADD: begin
          if (!add_uses_round_constant || round_constant_valid) begin
            add_issue_q          <= 1'b1;
            add_a_index_q        <= next_a_index;
            add_a_zero_q         <= next_a_zero;
            add_b_select_q       <= next_b_select;
            add_b_index_q        <= next_b_index;
            add_to_accumulator_q <= next_to_accumulator;
            add_dest_index_q     <= next_dest_index;
            add_count            <= add_count + 2'd1;
            if (add_count == add_last) begin
              if (add_drain) begin
                main_state <= MAIN_DRAIN;
              end else begin
                stage      <= advance_stage;
                round      <= advance_round;
                step       <= advance_step;
                main_state <= MAIN_ISSUE;
              end
            end
          end
        end

        MAIN_DRAIN: begin
          if (!adder_busy && !add_issue_q) begin
            stage      <= advance_stage;
            round      <= advance_round;
            step       <= advance_step;
            main_state <= MAIN_ISSUE;
          end
        end

        default: begin
          if (digest_ready) begin
            digest_valid_q <= 1'b0;
            busy_q         <= 1'b0;
            main_state     <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  assign busy                = busy_q;
  assign head_pop            = head_pop_q;
  assign lane_start          = lane_start_q;
  assign operand_a_select    = a_select_q;
  assign operand_b_select    = b_select_q;
  assign add_issue           = add_issue_q;
  assign add_a_index         = add_a_index_q;
  assign add_a_zero          = add_a_zero_q;
  assign add_b_select        = add_b_select_q;
  assign add_b_index         = add_b_index_q;
  assign add_to_accumulator  = add_to_accumulator_q;
  assign add_dest_index      = add_dest_index_q;
  assign digest_valid        = digest_valid_q;
  assign digest_index        = digest_index_q;

  // ==========================================================================
  // Performance counters
  // ==========================================================================
  // Product time runs from the start cycle to the done cycle of a lane.
  // Compression time runs from the left pop cycle to the push cycle.
  // Each lane keeps its own longest time, and the maximum of the three is
  // registered one cycle later, so no comparator chain forms.
  logic [7:0]  product_count   [LANES];
  logic [7:0]  product_longest [LANES];
  logic [7:0]  product_pair;
  logic [7:0]  product_maximum;
  logic [7:0]  perf_product_q;
  logic [19:0] compression_count;
  logic [19:0] compression_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        product_count[lane]   <= '0;
        product_longest[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_start_q[lane]) begin
          product_count[lane] <= 8'd1;
        end else if (pending[lane] && product_count[lane] != '1) begin
          product_count[lane] <= product_count[lane] + 8'd1;
        end
        if (pending[lane] && lane_done[lane] && product_count[lane] > product_longest[lane]) begin
          product_longest[lane] <= product_count[lane];
        end
      end
    end
  end

  assign product_pair    = (product_longest[1] > product_longest[0]) ? product_longest[1] : product_longest[0];
  assign product_maximum = (product_longest[2] > product_pair) ? product_longest[2] : product_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      perf_product_q <= '0;
    end else begin
      perf_product_q <= product_maximum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compression_count <= '0;
      compression_last  <= '0;
    end else begin
      if (main_state == MAIN_LEFT && start_decision[1]) begin
        compression_count <= '0;
      end else if (busy_q && compression_count != '1) begin
        compression_count <= compression_count + 20'd1;
      end
      if (digest_valid_q && digest_ready) begin
        compression_last <= compression_count;
      end
    end
  end

  assign perf_compression = compression_last;
  assign perf_product     = perf_product_q;

endmodule

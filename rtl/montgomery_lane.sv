// ============================================================================
// montgomery_lane.sv
// Word-serial CIOS Montgomery multiplier lane
// ============================================================================

module montgomery_lane
  import poseidon_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,
  input  logic                     start,
  input  logic [ELEMENT_WIDTH-1:0] operand_a,
  input  logic [ELEMENT_WIDTH-1:0] operand_b,
  output logic                     busy,
  output logic                     done,
  output logic [ELEMENT_WIDTH-1:0] result
);

  localparam int OPERATIONS = 2 * DIGITS * DIGITS;
  localparam int COUNT_WIDTH = $clog2(OPERATIONS);
  localparam int WORD_WIDTH = $clog2(DIGITS);

  logic [DIGITS-1:0][DIGIT_WIDTH-1:0] modulus_words;

  assign modulus_words = FIELD_P;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;
  logic busy_q;
  logic done_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy_q | done_q | reset),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sequence control
  // ==========================================================================
  // Operation count: bits [6:4] outer step, bit 3 reduction half, bits [2:0]
  // word. Each step issues a[j]*b[i] for j = 0..7, then m*p[j] for j = 0..7.
  logic                   accept;
  logic                   issuing;
  logic [COUNT_WIDTH-1:0] operation;
  logic [WORD_WIDTH-1:0]  step;
  logic                   reducing;
  logic [WORD_WIDTH-1:0]  word;
  logic                   last_operation;

  assign accept = start & ~busy_q;
  assign step = operation[COUNT_WIDTH-1:COUNT_WIDTH-WORD_WIDTH];
  assign reducing = operation[WORD_WIDTH];
  assign word = operation[WORD_WIDTH-1:0];
  assign last_operation = operation == COUNT_WIDTH'(OPERATIONS - 1);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issuing <= 1'b0;
      operation <= '0;
    end else if (accept) begin
      issuing <= 1'b1;
      operation <= '0;
    end else if (issuing) begin
      issuing <= ~last_operation;
      operation <= operation + 1'b1;
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  logic [DIGITS-1:0][DIGIT_WIDTH-1:0] a_words;
  logic [DIGITS-1:0][DIGIT_WIDTH-1:0] b_words;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      a_words <= operand_a;
      b_words <= operand_b;
    end
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================
  // t_high is the ninth word, written by the last a[j]*b[i] of a step and
  // folded into t[7] by the last m*p[j] of the same step.
  logic [DIGITS-1:0][DIGIT_WIDTH-1:0] t_words;
  logic [DIGIT_WIDTH-1:0]             t_high;

  // ==========================================================================
  // Operand select
  // ==========================================================================
  // The m digit is taken from t[0] while a[5]*b[i] to a[7]*b[i] are
  // selected. In that window t[0] holds the result of a[0]*b[i], and the
  // second reduction overwrites it four cycles later.
  logic [DIGIT_WIDTH-1:0]   m_digit;
  logic                     t0_low_zero;
  logic [DIGIT_WIDTH/2-1:0] negated_high;
  logic [DIGIT_WIDTH-1:0]   multiplicand_next;
  logic [DIGIT_WIDTH-1:0]   multiplier_next;
  logic [DIGIT_WIDTH:0]     multiplier_ext;
  logic [DIGIT_WIDTH-1:0]   running_low_next;
  logic [DIGIT_WIDTH-1:0]   running_high_next;

  // m = -t0 * (1 + 2^28) mod 2^32 is built in two steps, each with a 16-bit
  // carry chain, to keep the negation off a single-cycle path. The low half
  // of -t0 and the inverted high half are loaded while a[5]*b[i] is
  // selected, then the high half is completed while a[7]*b[i] is selected.
  assign negated_high = m_digit[31:16] + {15'd0, t0_low_zero};

  always_ff @(posedge gated_clk) begin
    if (issuing & ~reducing & (word == WORD_WIDTH'(DIGITS - 3))) begin
      m_digit <= {~t_words[0][31:16], 16'd0 - t_words[0][15:0]};
      t0_low_zero <= t_words[0][15:0] == '0;
    end else if (issuing & ~reducing & (word == WORD_WIDTH'(DIGITS - 1))) begin
      m_digit[31:16] <= {negated_high[15:12] + m_digit[3:0], negated_high[11:0]};
    end
  end

  assign multiplicand_next = reducing ? modulus_words[word] : a_words[word];
  assign multiplier_next = reducing ? m_digit : b_words[step];
  assign multiplier_ext = {multiplier_next, 1'b0};
  assign running_low_next = (reducing | (step != '0)) ? t_words[word] : '0;
  assign running_high_next = (reducing & (word == WORD_WIDTH'(DIGITS - 1))) ? t_high : '0;

  // Booth digits
  // The multiplier word is encoded here rather than in stage 1, because each
  // digit select drives 33 partial product bits.
  localparam int BOOTH_DIGITS = DIGIT_WIDTH / 2;

  logic [BOOTH_DIGITS:0]   select_one_next;
  logic [BOOTH_DIGITS-1:0] select_two_next;
  logic [BOOTH_DIGITS-1:0] negative_next;

  for (genvar k = 0; k < BOOTH_DIGITS; k++) begin : g_booth
    assign select_one_next[k] = multiplier_ext[2*k+1] ^ multiplier_ext[2*k];
    assign select_two_next[k] = (multiplier_ext[2*k+2] & ~multiplier_ext[2*k+1] & ~multiplier_ext[2*k]) | (~multiplier_ext[2*k+2] & multiplier_ext[2*k+1] & multiplier_ext[2*k]);
    assign negative_next[k] = multiplier_ext[2*k+2];
  end

  assign select_one_next[BOOTH_DIGITS] = multiplier_next[DIGIT_WIDTH-1];

  // Stage 1 registers
  logic [DIGIT_WIDTH-1:0]   multiplicand_q;
  logic [BOOTH_DIGITS:0]    select_one_q;
  logic [BOOTH_DIGITS-1:0]  select_two_q;
  logic [BOOTH_DIGITS-1:0]  negative_q;
  logic [2*DIGIT_WIDTH-1:0] running_q;
  logic                     valid_1;
  logic                     reducing_1;
  logic [WORD_WIDTH-1:0]    word_1;
  logic                     last_1;

  always_ff @(posedge gated_clk) begin
    multiplicand_q <= multiplicand_next;
    running_q <= {running_high_next, running_low_next};
    reducing_1 <= reducing;
    word_1 <= word;
    last_1 <= last_operation;
  end

  always_ff @(posedge gated_clk) begin
    if (issuing & (word == '0)) begin
      select_one_q <= select_one_next;
      select_two_q <= select_two_next;
      negative_q <= negative_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issuing;
    end
  end

  // ==========================================================================
  // Stage 1: product to carry-save form
  // ==========================================================================
  logic [2*DIGIT_WIDTH-1:0] product_sum;
  logic [2*DIGIT_WIDTH-1:0] product_carry;
  logic [2*DIGIT_WIDTH-1:0] product_sum_q;
  logic [2*DIGIT_WIDTH-1:0] product_carry_q;
  logic                     valid_2;
  logic                     reducing_2;
  logic [WORD_WIDTH-1:0]    word_2;
  logic                     last_2;

  multiplier_32x32 u_multiplier (
    .multiplicand (multiplicand_q),
    .select_one   (select_one_q),
    .select_two   (select_two_q),
    .negative     (negative_q),
    .addend       (running_q),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  always_ff @(posedge gated_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    reducing_2 <= reducing_1;
    word_2 <= word_1;
    last_2 <= last_1;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  // ==========================================================================
  // Stage 2: carry accumulate
  // ==========================================================================
  // The carry word goes round this loop every cycle through one 3:2 level
  // and the 64-bit adder. It is cleared behind the adder after the last
  // operation of each half step and while no operation is in the stage, so
  // the clear stays off the adder inputs.
  logic [DIGIT_WIDTH-1:0]   carry_word_q;
  logic                     carry_clear;
  logic [2*DIGIT_WIDTH-1:0] merge_sum;
  logic [2*DIGIT_WIDTH-1:0] merge_carry;
  logic [2*DIGIT_WIDTH-1:0] total;

  assign merge_sum = product_sum_q ^ product_carry_q ^ {32'd0, carry_word_q};
  assign merge_carry = ((product_sum_q & product_carry_q) | (product_sum_q & {32'd0, carry_word_q}) | (product_carry_q & {32'd0, carry_word_q})) << 1;
  assign total = merge_sum + merge_carry;
  assign carry_clear = reset | ~valid_2 | (word_2 == WORD_WIDTH'(DIGITS - 1));

  always_ff @(posedge gated_clk) begin
    if (carry_clear) begin
      carry_word_q <= '0;
    end else begin
      carry_word_q <= total[2*DIGIT_WIDTH-1:DIGIT_WIDTH];
    end
  end

  // ==========================================================================
  // Accumulator write
  // ==========================================================================
  // a[j]*b[i] writes t[j]. m*p[j] writes t[j-1], and the last one also
  // writes t[7] from the high half, which already holds t_high.
  logic [DIGITS-1:0] write_low;
  logic              write_high;
  logic              write_top;

  for (genvar k = 0; k < DIGITS; k++) begin : g_write
    if (k < DIGITS - 1) begin : g_shifted
      assign write_low[k] = valid_2 & (reducing_2 ? (word_2 == WORD_WIDTH'(k + 1)) : (word_2 == WORD_WIDTH'(k)));
    end else begin : g_direct
      assign write_low[k] = valid_2 & ~reducing_2 & (word_2 == WORD_WIDTH'(k));
    end
  end

  assign write_high = valid_2 & ~reducing_2 & (word_2 == WORD_WIDTH'(DIGITS - 1));
  assign write_top = valid_2 & reducing_2 & (word_2 == WORD_WIDTH'(DIGITS - 1));

  for (genvar k = 0; k < DIGITS - 1; k++) begin : g_accumulator
    always_ff @(posedge gated_clk) begin
      if (write_low[k]) begin
        t_words[k] <= total[DIGIT_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_low[DIGITS-1]) begin
      t_words[DIGITS-1] <= total[DIGIT_WIDTH-1:0];
    end else if (write_top) begin
      t_words[DIGITS-1] <= total[2*DIGIT_WIDTH-1:DIGIT_WIDTH];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_high) begin
      t_high <= total[2*DIGIT_WIDTH-1:DIGIT_WIDTH];
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      busy_q <= accept | (busy_q & ~(valid_2 & last_2));
      done_q <= valid_2 & last_2;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign result = t_words;

endmodule

// ============================================================================
// bist_controller.sv
// March C- controller for all SRAM wrappers
// ============================================================================

module bist_controller (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_mode,
  input  logic        start,

  output logic        bist_active,
  output logic        bist_req,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_wdata,
  output logic        bist_compare,
  output logic [63:0] bist_expect,
  input  logic [19:0] bist_fail,

  output logic        done,
  output logic        fail,
  output logic        running,
  output logic [4:0]  first_fail,
  output logic [19:0] fail_map,
  output logic [15:0] cycles
);

  // Drain cycles after the last request until its compare result is in
  // the fail map (wrapper pipeline, compare, fail register, map update).
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic        mode_q;
  logic        start_q;
  logic        launch;
  logic        abort;
  logic        sequencing;
  logic        draining;
  logic [2:0]  drain_count;
  logic [1:0]  background;
  logic [2:0]  element;
  logic [7:0]  position;
  logic        phase;
  logic        single_operation;
  logic        last_operation;
  logic        last_position;
  logic        last_element;
  logic        last_background;
  logic        operation_write;
  logic        operation_invert;
  logic        descending;
  logic [3:0]  read_stage [3];
  logic [19:0] fail_seen;
  logic [4:0]  lowest_fail;

  // ==========================================================================
  // Start and stop
  // ==========================================================================
  // Start on the rising edge of bist_mode or of a start request, which is
  // held for a whole ctrl_clk cycle. No start while reset is held: mode_q
  // reads 0 under reset, and a launch in a reset cycle would set
  // sequencing while running stays low (testbench run bist_reset_exit).
  assign launch = !reset && bist_mode && !running && ((!mode_q) || (start && !start_q));
  assign abort  = running && !bist_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_q  <= 1'b0;
      start_q <= 1'b0;
    end
    else begin
      mode_q  <= bist_mode;
      start_q <= start;
    end
  end

  // ==========================================================================
  // March sequence
  // ==========================================================================
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Each background takes 2,560 cycles.
  assign single_operation = element == 3'd0 || element == 3'd5;
  assign last_operation   = single_operation || phase;
  assign last_position    = position == 8'hFF;
  assign last_element     = element == 3'd5;
  assign last_background  = background == 2'd3;
  assign operation_write  = element == 3'd0 || phase;
  assign operation_invert = (element == 3'd1 || element == 3'd3) ? phase : ((element == 3'd2 || element == 3'd4) ? !phase : 1'b0);
  assign descending       = element == 3'd3 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (reset || abort || launch) begin
      sequencing  <= launch;
      draining    <= 1'b0;
      drain_count <= DRAIN_CYCLES;
      background  <= 2'd0;
      element     <= 3'd0;
      position    <= 8'd0;
      phase       <= 1'b0;
    end
    else if (sequencing) begin
      if (!last_operation) begin
        phase <= 1'b1;
      end
      else begin
        phase    <= 1'b0;
        position <= position + 8'd1;
        if (last_position) begin
          element <= last_element ? 3'd0 : element + 3'd1;
          if (last_element) begin
            background <= background + 2'd1;
            if (last_background) begin
              sequencing <= 1'b0;
              draining   <= 1'b1;
            end
          end
        end
      end
    end
    else if (draining) begin
      drain_count <= drain_count - 3'd1;
      if (drain_count == 3'd0) begin
        draining <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Request registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      bist_req   <= 1'b0;
      bist_write <= 1'b0;
      bist_addr  <= 8'd0;
      bist_wdata <= 64'd0;
    end
    else begin
      bist_req   <= sequencing;
      bist_write <= operation_write;
      bist_addr  <= descending ? ~position : position;
      bist_wdata <= pattern(background, operation_invert);
    end
  end

  // ==========================================================================
  // Compare strobe
  // ==========================================================================
  // The strobe and expected data meet the read data three cycles after the
  // request leaves this block. Each stage carries read, invert, background.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      read_stage[0] <= 4'd0;
      read_stage[1] <= 4'd0;
      read_stage[2] <= 4'd0;
      bist_compare  <= 1'b0;
      bist_expect   <= 64'd0;
    end
    else begin
      read_stage[0] <= {sequencing && !operation_write, operation_invert, background};
      read_stage[1] <= read_stage[0];
      read_stage[2] <= read_stage[1];
      bist_compare  <= read_stage[2][3];
      bist_expect   <= pattern(read_stage[2][1:0], read_stage[2][2]);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  always_comb begin
    lowest_fail = 5'd0;
    for (int i = 19; i >= 0; i--) begin
      if (fail_seen[i]) begin
        lowest_fail = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || launch) begin
      fail_seen  <= 20'd0;
      fail_map   <= 20'd0;
      first_fail <= 5'd0;
      fail       <= 1'b0;
      done       <= 1'b0;
      cycles     <= 16'd0;
    end
    else if (running) begin
      fail_seen <= bist_fail;
      fail_map  <= fail_map | fail_seen;
      fail      <= fail | (|fail_seen);
      cycles    <= cycles + 16'd1;
      if (!fail && fail_seen != 20'd0) begin
        first_fail <= lowest_fail;
      end
      if (!sequencing && !draining) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      running     <= 1'b0;
      bist_active <= 1'b0;
    end
    else if (launch) begin
      running     <= 1'b1;
      bist_active <= 1'b1;
    end
    else if (running && !sequencing && !draining) begin
      running     <= 1'b0;
      bist_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Data backgrounds
  // ==========================================================================
  function automatic logic [63:0] pattern(input logic [1:0] select, input logic invert);
    logic [63:0] value;
    case (select)
      2'd0:    value = 64'h0000000000000000;
      2'd1:    value = 64'h5555555555555555;
      2'd2:    value = 64'h3333333333333333;
      default: value = 64'h0F0F0F0F0F0F0F0F;
    endcase
    return invert ? ~value : value;
  endfunction

endmodule

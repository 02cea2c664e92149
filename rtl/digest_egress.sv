// ============================================================================
// digest_egress.sv
// Final reduction, digest buffer and east port
// ============================================================================

module digest_egress
  import poseidon_pkg::*;
(
  input  logic         clk,
  input  logic         port_reset,
  input  logic         logic_reset,
  input  logic         scan_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_value,
  input  logic [15:0]  in_index,

  output logic         digest_valid,
  input  logic         digest_ready,
  output logic [255:0] digest_data,
  output logic [15:0]  digest_index,

  output logic [31:0]  digest_count,
  output logic         pending
);

  logic         accept;
  logic         stage_enable;
  logic         stage_clk;
  logic         stage_valid;
  logic [255:0] stage_value;
  logic [15:0]  stage_index;
  logic         is_modulus;
  logic [255:0] reduced_value;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic [2:0]   reserved;
  logic         output_free;
  logic         output_load;
  logic         digest_valid_next;
  logic         delivered;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  assign accept       = in_valid & in_ready;
  assign stage_enable = accept | logic_reset;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_value <= in_value;
    stage_index <= in_index;
  end

  // ==========================================================================
  // Final reduction
  // ==========================================================================
  // The out-conversion bounds the value by p, so p itself is the only value
  // at or above p and reduces to zero. An equality test replaces the
  // 256-bit subtraction.
  assign is_modulus    = stage_value == FIELD_P;
  assign reduced_value = is_modulus ? '0 : stage_value;

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [255:0] value;
    logic [15:0]  index;

    assign entry_enable = (stage_valid && write_pointer == i) || logic_reset;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= reduced_value;
      index <= stage_index;
    end
  end

  assign output_free       = !digest_valid | digest_ready;
  assign output_load       = output_free & (buffer_count != 2'd0);
  assign buffer_count_next = buffer_count + {1'b0, stage_valid} - {1'b0, output_load};

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffer_count  <= 2'd0;
    end
    else begin
      write_pointer <= write_pointer ^ stage_valid;
      read_pointer  <= read_pointer ^ output_load;
      buffer_count  <= buffer_count_next;
    end
  end

  // ==========================================================================
  // Core-side ready
  // ==========================================================================
  // Space is reserved for the staged digest and for one taken in this cycle,
  // with no credit for a digest leaving at the east port.
  assign reserved = {1'b0, buffer_count} + {2'd0, stage_valid} + {2'd0, in_ready};

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      in_ready <= 1'b0;
    end
    else begin
      in_ready <= reserved < 3'd2;
    end
  end

  // ==========================================================================
  // East output register
  // ==========================================================================
  // digest_ready selects hold or load directly, never through a flop.
  assign digest_valid_next = output_free ? (buffer_count != 2'd0) : 1'b1;

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      digest_valid <= 1'b0;
    end
    else begin
      digest_valid <= digest_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      digest_data  <= read_pointer ? g_entry[1].value : g_entry[0].value;
      digest_index <= read_pointer ? g_entry[1].index : g_entry[0].index;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      delivered    <= 1'b0;
      digest_count <= 32'd0;
      pending      <= 1'b0;
    end
    else begin
      delivered    <= digest_valid & digest_ready;
      digest_count <= digest_count + {31'd0, delivered};
      pending      <= accept | (buffer_count_next != 2'd0) | digest_valid_next;
    end
  end

endmodule

// ============================================================================
// leaf_ingress.sv
// West leaf port and 256-leaf queue control
// ============================================================================

module leaf_ingress (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         logic_reset,

  input  logic         leaf_valid,
  output logic         leaf_ready,
  input  logic [255:0] leaf_data,
  input  logic [15:0]  leaf_index,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [15:0]  head_index,
  input  logic         head_pop,

  output logic [8:0]   level,
  output logic         empty,
  output logic         full,
  output logic [31:0]  leaf_count,

  output logic         queue_req,
  output logic         queue_write,
  output logic [7:0]   queue_addr,
  output logic [255:0] queue_data_wdata,
  output logic [15:0]  queue_index_wdata,
  input  logic [255:0] queue_data_rdata,
  input  logic [15:0]  queue_index_rdata
);

  logic         input_valid;
  logic [255:0] input_data;
  logic [15:0]  input_index;
  logic [7:0]   tail_pointer;
  logic [7:0]   head_pointer;
  logic         write_now;
  logic         read_now;
  logic         read_stage_1;
  logic         read_stage_2;
  logic         pop_now;
  logic [8:0]   level_next;
  logic [9:0]   occupancy;
  logic         room;

  // ==========================================================================
  // West input registers
  // ==========================================================================
  // Data and index are sampled every cycle, so the pins see no gate at all
  // and only the valid bit passes the accept gate.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= leaf_valid & leaf_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data  <= leaf_data;
    input_index <= leaf_index;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // Counts stored leaves, the leaf in the input register and one more that
  // may be taken in this cycle. A pop is left out, so the pin path stays
  // local and ready rises one cycle late after a pop from a full queue.
  assign occupancy = {1'b0, level} + {9'd0, input_valid} + {9'd0, leaf_ready};
  assign room      = occupancy < 10'd256;

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      leaf_ready <= 1'b0;
    end
    else begin
      leaf_ready <= room;
    end
  end

  // ==========================================================================
  // Queue requests
  // ==========================================================================
  // Writes win over the head read, so a read waits for a free cycle.
  assign write_now = input_valid;
  assign read_now  = !input_valid && !head_valid && !read_stage_1 && !read_stage_2 && level != 9'd0;
  assign pop_now   = head_pop & head_valid;

  assign queue_req         = write_now | read_now;
  assign queue_write       = write_now;
  assign queue_addr        = write_now ? tail_pointer : head_pointer;
  assign queue_data_wdata  = input_data;
  assign queue_index_wdata = input_index;

  // ==========================================================================
  // Pointers and level
  // ==========================================================================
  assign level_next = level + {8'd0, write_now} - {8'd0, pop_now};

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      tail_pointer <= 8'd0;
      head_pointer <= 8'd0;
      level        <= 9'd0;
      empty        <= 1'b1;
      full         <= 1'b0;
    end
    else begin
      tail_pointer <= tail_pointer + {7'd0, write_now};
      head_pointer <= head_pointer + {7'd0, pop_now};
      level        <= level_next;
      empty        <= level_next == 9'd0;
      full         <= level_next[8];
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // A read reaches the wrappers' read-data registers three cycles after its
  // request, where head_valid rises with it.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      head_valid   <= 1'b0;
    end
    else begin
      read_stage_1 <= read_now;
      read_stage_2 <= read_stage_1;
      head_valid   <= read_stage_2 | (head_valid & !pop_now);
    end
  end

  assign head_data  = queue_data_rdata;
  assign head_index = queue_index_rdata;

  // ==========================================================================
  // Leaf counter
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      leaf_count <= 32'd0;
    end
    else begin
      leaf_count <= leaf_count + {31'd0, input_valid};
    end
  end

endmodule

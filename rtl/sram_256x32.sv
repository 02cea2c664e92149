// ============================================================================
// sram_256x32.sv
// 256x32 SRAM wrapper with BIST collar
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        scan_enable,

  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        bist_active,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_compare,
  input  logic [31:0] bist_expect,
  output logic        bist_fail
);

  logic        access_enable;
  logic        access_clk;
  logic        read_clk;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic        macro_enable;
  logic [31:0] macro_rdata;
  logic        mismatch;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  assign access_enable = req | bist_active | ce_q | read_q | reset;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .scan_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  // The read-data register holds no reset state, so its gate opens only on
  // the edge after a macro read. Data stays valid across later writes.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  // ==========================================================================
  // BIST request mux
  // ==========================================================================
  assign request_valid = bist_active ? bist_req : req;
  assign request_write = bist_active ? bist_write : write;
  assign request_addr  = bist_active ? bist_addr : addr;
  assign request_wdata = bist_active ? bist_wdata : wdata;

  // ==========================================================================
  // Input register
  // ==========================================================================
  always_ff @(posedge access_clk) begin
    if (reset) begin
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      read_q <= 1'b0;
    end
    else begin
      ce_q   <= request_valid;
      we_q   <= request_write;
      read_q <= ce_q & !we_q;
    end
  end

  always_ff @(posedge access_clk) begin
    addr_q  <= request_addr;
    wdata_q <= request_wdata;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  assign macro_enable = ce_q & !scan_mode;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (access_clk),
    .ce_in   (macro_enable)
  );

  // ==========================================================================
  // Read-data register
  // ==========================================================================
  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================
  assign mismatch = |(rdata ^ bist_expect);

  always_ff @(posedge access_clk) begin
    if (reset) begin
      bist_fail <= 1'b0;
    end
    else begin
      bist_fail <= bist_compare & mismatch;
    end
  end

endmodule

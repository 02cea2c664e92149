# ============================================================================
# interfaces.sdc
# Port budgets, resets and derates for every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Test modes give every port half the scan period.
if {$sdc_mode in {scan_shift scan_capture}} {
  set west_budget  [expr {$clk_period / 2}]
  set east_budget  [expr {$clk_period / 2}]
  set south_budget [expr {$clk_period / 2}]
} else {
  set west_budget  610
  set east_budget  420
  set south_budget 940
}

# ----------------------------------------------------------------------------
# clk: west edge, leaf ingress
# ----------------------------------------------------------------------------
set west_inputs  [get_ports {leaf_valid leaf_data[*] leaf_index[*]}]
set west_outputs [get_ports leaf_ready]
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $west_budget $west_inputs
set_input_delay  {*}$outside -min 0            $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0            $west_outputs

# ----------------------------------------------------------------------------
# clk: east edge, digest egress
# ----------------------------------------------------------------------------
set east_inputs  [get_ports digest_ready]
set east_outputs [get_ports {digest_valid digest_data[*] digest_index[*]}]

set_input_delay  {*}$outside -max $east_budget $east_inputs
set_input_delay  {*}$outside -min 0            $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0            $east_outputs

# ----------------------------------------------------------------------------
# ctrl_clk: south edge, AXI4-Lite, BIST and scan
# ----------------------------------------------------------------------------
set south_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                              s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
                              bist_mode scan_mode scan_enable scan_in[*]}]
set south_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                              s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
                              bist_done bist_fail scan_out[*]}]
set outside [at_mean_arrival ctrl_clk]

set_input_delay  {*}$outside -max $south_budget $south_inputs
set_input_delay  {*}$outside -min 0             $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0             $south_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ctrl_rst_n change at any time and are caught by two-flop
# synchronizers, or pass the bypass in scan mode, so no hold check applies.
# The setup side keeps a bound of one period of the domain so that the
# reset tree stays short in every mode.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same bound for the control domain, whose period is twice that of clk
# outside the test modes.
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

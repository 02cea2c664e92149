# ============================================================================
# sta.tcl
# Rough worst-path check of one synthesized core module
# ============================================================================

set top $::env(CORE_TOP)
set out $::env(CORE_OUT)

foreach lib [glob $out/lib/*.lib] {
  read_liberty $lib
}
read_verilog $out/${top}_netlist.v
link_design $top

# Clock and ports
# Neighbouring units launch and capture on flops, so ports get a flop's
# clock-to-output and setup as their budget.
# Library time unit is 1 ps
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 60 -clock clk $inputs
set_output_delay 40 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs

# The trial netlist has no fanout repair, so reset is treated as a tree
set_input_transition 20 [get_ports reset]
set_load 2.0 [all_outputs]

report_checks -path_delay max -group_path_count 1 -fields {net fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {net fanout} -digits 1
report_wns -digits 1
report_tns -digits 1

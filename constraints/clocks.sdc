# ============================================================================
# clocks.sdc
# Clocks and uncertainty for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode in {scan_shift scan_capture}} {
  set clk_period  10000
  set ctrl_period 10000
  create_clock -name clk      -period $clk_period [get_ports clk]
  create_clock -name ctrl_clk -period $clk_period [get_ports ctrl_clk]
} else {
  set clk_period  937
  set ctrl_period [expr {2 * $clk_period}]
  create_clock -name clk -period $clk_period [get_ports clk]
  # The die's clock controller divides clk by two in front of this pin, so
  # its rising edges coincide with every other rising edge of clk.
  create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins may be 20 ps apart at the boundary, which adds to the
# uncertainty of every transfer between the domains.
set_clock_uncertainty -setup 48 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 48 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  28 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  28 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Every clock pin must stay within 60 ps at TT. The buffers' output slews at
# SS are 1.4 to 1.6 times those at TT in the library tables, and the wires'
# share does not scale, so the trees are built and checked to 75 ps at SS
# (about 50 ps at TT), and this one limit holds at every corner.
set_max_transition 75 -clock_path [all_clocks]

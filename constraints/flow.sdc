# ============================================================================
# flow.sdc
# Implementation constraints: the union of the four modes at speed
# ============================================================================

# The flow builds one netlist for every mode. The mode pins are left free,
# so that the scan enable and the other mode nets are buffered for their
# fanout and the paths of every mode are timed at the functional clocks.
# Sign-off times each mode with its own file and case analysis.
set sdc_mode flow
source constraints/clocks.sdc
source constraints/interfaces.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# scan_mode and scan_enable are static while either clock runs at speed
# (integration notes, section 8.1). Their south budget against ctrl_clk
# cannot be met at the clk registers they reach in one clk period, so the
# implementation leaves them out; the test modes time them at the scan
# period, and every mode that sign-off times holds them constant. bist_mode
# may rise at any time in func and keeps its south budget, setup and hold,
# to its one ctrl_clk pin register.
set_false_path -from [get_ports {scan_mode scan_enable}]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# scan_in feeds the chain heads and is timed in scan_shift at the scan
# period. At the functional clocks a ctrl_clk input reaching a clk chain
# head in one clk period has no meaning for setup. Hold stays timed, since
# it does not depend on the period, so that repair buffers the heads.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# scan_out carries the last flop of each chain, most of them clk flops,
# against the ctrl_clk south budget. It is held low outside the test modes
# and timed in scan_shift at the scan period.
set_false_path -to [get_ports {scan_out[*]}]

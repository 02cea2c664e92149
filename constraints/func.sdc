# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

set sdc_mode func
source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# bist_mode is low in this mode but may rise at any time (integration notes,
# section 8.2), so nothing holds it: the port keeps its south budget to its
# ctrl_clk pin register, and that register's fan-out is timed at speed.
# Scan logic idle: synchronizers in use, scan_out held low
set_case_analysis 0 [get_ports scan_mode]
# Scan flops and clock gates in functional capture
set_case_analysis 0 [get_ports scan_enable]

source constraints/interfaces.sdc

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# scan_in reaches only the SI pins of chain heads, which scan_enable = 0
# deselects here. The SI setup arc of SDFH carries no condition, so the
# path is cut by hand; shift timing is held in the scan_shift mode.
set_false_path -from [get_ports {scan_in[*]}]

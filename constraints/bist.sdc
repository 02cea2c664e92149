# ============================================================================
# bist.sdc
# Memory BIST mode constraints
# ============================================================================

set sdc_mode bist
source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# March controller owns the SRAM collars
set_case_analysis 1 [get_ports bist_mode]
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

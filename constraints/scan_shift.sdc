# ============================================================================
# scan_shift.sdc
# Scan shift mode constraints
# ============================================================================

set sdc_mode scan_shift
source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Test mode: synchronizers bypassed, macros disabled, scan_out enabled
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_enable]

source constraints/interfaces.sdc

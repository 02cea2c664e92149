# ============================================================================
# scan_capture.sdc
# Scan capture mode constraints
# ============================================================================

set sdc_mode scan_capture
source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Test mode: synchronizers bypassed, macros disabled, scan_out enabled
set_case_analysis 1 [get_ports scan_mode]
# Capture: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]

source constraints/interfaces.sdc

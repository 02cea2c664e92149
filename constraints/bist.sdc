# ============================================================================
# bist.sdc
# Memory BIST mode constraints
# ============================================================================

set sdc_mode bist
source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# bist_mode is held high for the whole mode, and the march controller owns
# the SRAM collars. The constant is set on the output of the pin's ctrl_clk
# register, not on the port, so that the port keeps its south budget to that
# register. Every flop is an SDFH, which drives QN, so QN at 0 is a register
# holding 1. The clk register after it, the core hold, stays free: held at
# 1 it holds the core in reset, whose clock gates then stop the clock of
# 7,616 flops in this mode (run route_11), and those flops' paths, timed
# here as in func, are pessimistic only.
set_case_analysis 0 [get_pins {u_control_regs/bist_mode_reg$_DFF_P_/QN}]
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

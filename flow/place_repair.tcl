# ============================================================================
# place_repair.tcl
# Setup repair after placement buffering
# ============================================================================

# The synthesis buffer trees of the reset and enable nets are placed as
# built, so the widest of them miss setup before the tree. They are
# repaired here, on placement parasitics with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
report_worst_slack -max

# ============================================================================
# poseidon_engine.toml
# Sign-off configuration of the flat engine
# ============================================================================

include = ["signoff/poseidon_engine.limits.toml", "signoff/bump_sources.toml"]
design  = "design.json"
patience = 4

# ctrl_clk is clk divided by two in the die's clock controller, and in the
# test modes both pins carry the tester's scan clock, so the two keep one
# phase in every mode.
related_clocks = [["clk", "ctrl_clk"]]

# Flow folder; -D work=FOLDER judges another build of the same sources
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/poseidon_engine/base/1_2_yosys.v"
odb   = "$work/results/asap7/poseidon_engine/base/6_final.odb"
gds   = "$work/results/asap7/poseidon_engine/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_mode = 0, scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func", "bist"]
reason = "reset pins, synchronized on both edges by reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "scan_mode = 1 bypasses the reset synchronizers so that the tester drives every register's reset from the pins, held still while either clock pulses"

# ============================================================================
# Netlist structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of every response is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at byte offsets that are multiples of 4, and the slave decodes address bits 15:2"

# ============================================================================
# Registers merged in synthesis
# ============================================================================
[[retimed]]
registers = ["s_axi_awready", "bist_active", "bist_wdata*", "queue_full", "add_dest_index*",
             "u_bist_controller.read_stage*", "u_lane_*.negative_q*"]
reason    = "synthesis merges registers whose next state equals another's: s_axi_awready with s_axi_wready, bist_active with running, the repeating bytes of the BIST background, the BIST read pipeline stages, queue_full with the level's top bit, and one sign bit of each lane with its select"
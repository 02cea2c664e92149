# Poseidon Merkle-commitment engine: limits from the block specification
kind = "block"
kit = "asap7"
cells = 100000                  # planned size about 50,000 placed cells; synthesis settings move the count by half

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 are reserved for power
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.5  # analysis estimate per 256x32 macro
macro_mw.fakeram_256x64 = 4.0   # analysis estimate per 256x64 macro

# Clocks: core at 1.067 GHz, control at half of it, scan at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "bist"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports: leaf input on the west edge
[[timing.port]]
name = "leaf_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Ports: digest output on the east edge
[[timing.port]]
name = "digest_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Ports: AXI4-Lite, BIST and scan on the south edge, against the control clock
[[timing.port]]
name = ["s_axi_*", "bist_*", "scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Ports in test: half the scan period, as on the control clock
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput, product time and memory test length
[[goal]]
figure = "bench_compression_cycles"
max = 45000

[[goal]]
figure = "bench_product_cycles"
max = 150

[[goal]]
figure = "bench_bist_cycles"
max = 29999

# Outline fixed at RTL freeze: 52% starting utilization of the synthesized
# area (9,614 um2 of cells with scan flops, 8,427 um2 of macros) gives a die
# of 217.026 x 166.32 um; west and east are the short edges, aspect up to 1.5
[[goal]]
figure = "die_area_um2"
max = 36096

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.5

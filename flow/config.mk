# ============================================================================
# config.mk
# ORFS settings of poseidon_engine, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME              = poseidon_engine
export DESIGN_NICKNAME          = poseidon_engine
export PLATFORM                 = asap7

RTL_DIR                        ?= rtl
export VERILOG_FILES            = $(RTL_DIR)/poseidon_pkg.sv \
                                  $(filter-out $(RTL_DIR)/poseidon_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND       = slang

export SDC_FILE                 = constraints/flow.sdc
export FLOW_SDC                 = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS   = 937

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The first Vt gives the flops and clock buffers.
export ASAP7_USE_VT             = RVT LVT SLVT
export CORNER                   = WC

MACRO_NAMES                     = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS          = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS          = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) builds slow ripple adders at this clock.
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 1000000000
export SYNTH_CANONICALIZE_TCL   = flow/synth_units.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core of 212.706 x 162.0 um, 52 % utilization of the synthesized netlist
# after the scan swap. Its lower edge and height are multiples of 2.16 um,
# which keeps both macro rows on the M4 track grid of their pins.
export DIE_AREA                ?= 0 0 217.026 166.32
export CORE_AREA               ?= 2.16 2.16 214.866 164.16

export FOOTPRINT_TCL            = flow/pins.tcl
export MACRO_PLACEMENT_TCL      = flow/floorplan.tcl
export MACRO_ROWS_HALO_X        = 1.08
export MACRO_ROWS_HALO_Y        = 1.08
export PDN_TCL                  = flow/pdn.tcl
export POST_FLOORPLAN_TCL       = flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY            = 0.62
# The flow's timing-driven mode strips the synthesis buffers and buffers
# again during global placement. Those buffers join no unit group and land
# on their nets inside the unit regions, which shut them out, so the top
# level stalls and diverges (GPL-0305). The synthesis buffers are kept here
# instead, and timing only weights the nets (resizer changes undone).
export GPL_TIMING_DRIVEN        = 0
export GLOBAL_PLACEMENT_ARGS    = -timing_driven -keep_resize_below_overflow 0
export POST_GLOBAL_PLACE_TCL    = flow/scan_stitch.tcl
export POST_RESIZE_TCL          = flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL     = flow/detail_place.tcl
# Repair leaves part of each slew and capacitance limit for the detours of
# detailed routing. route_2, repaired with no margin, had 1,578 pins over
# the slew limit at SS; route_3, repaired after global routing with 20 %,
# still had 35 (worst 0.340 ns against 0.32), so the margin is 30 %.
export SLEW_MARGIN              = 30
export CAP_MARGIN               = 30

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaf clusters of at most 16 registers within 25 um, each driven by a
# buffer beside them. The builder's default list holds only BUFx24, which
# loaded the leaves and crowded the middle band. The builder builds the
# branches below the clock gates and the leaves of the ungated registers;
# its trunk is replaced after the build (flow/clock_repair.tcl), because
# its latency balancer left the gate groups 120 ps apart at SS on the
# estimates of route_7's placement. -balance_levels is obsolete in this
# OpenROAD (CTS-0132).
export CTS_ARGS                 = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
                                  -repair_clock_nets -root_buf BUFx24_ASAP7_75t_R \
                                  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
                                  -distance_between_buffers 50
export PRE_CTS_TCL              = flow/clock.tcl
export POST_CTS_TCL             = flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
# Margins (ps) over the estimates of global routing. route_3: repair after
# global routing ended at +0.0 ps of setup and +10.0 ps of hold, and
# sign-off read -17.0 ps of setup at SS and -2.0 ps of hold at FF on the
# routed, extracted layout. route_4, with a setup margin of 20: +20.3 ps
# after global routing and -12.2 ps at sign-off, a loss of 32.5 ps, so the
# setup margin is 30 and the threshold-voltage ECO of the final stage
# (flow/vt_swap.tcl) takes the rest (on route_4's routed database it
# recovered 11.1 ps). With this margin the tree-stage trial 5c of route_5
# ended hold repair at +3.9 ps after 7,418 buffers. Hold stays at 15 ps (route_4: +5.2
# ps after global routing, +6.6 ps at FF in func and +1.9 ps in scan shift
# at sign-off), since every picosecond of hold margin on the scan shift
# paths costs hundreds of buffers.
export HOLD_SLACK_MARGIN        = 15
export SETUP_SLACK_MARGIN       = 30

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7
export PRE_GLOBAL_ROUTE_TCL     = flow/route.tcl
export SKIP_REPORT_METRICS      = 1

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL     = flow/final.tcl

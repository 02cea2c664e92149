# ============================================================================
# Makefile
# Implementation flow of poseidon_engine
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 8
WORK         ?= build/flow
CONFIG       ?= flow/config.mk
RTL_DIR      ?= rtl

# The platform list is replaced on the command line because the platform
# sets DONT_USE_CELLS with '=', and DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(WORK)) \
                FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
                DONT_USE_CELLS='$(DONT_USE)' RTL_DIR=$(RTL_DIR) $(ORFS_ARGS)

RESULTS       = $(WORK)/results/asap7/poseidon_engine/base
REPORTS       = $(WORK)/reports/asap7/poseidon_engine/base
STAMPS        = $(WORK)/stamps
OPENROAD      = openroad -no_init -no_splash -exit -threads $(THREADS)

RTL           = $(wildcard $(RTL_DIR)/*.sv)
SDC           = $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts route final drop check regions paths counts early eco step clean ci

all: final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stamp depends on the scripts of its own stage, so an edited script
# reruns the flow from that stage and keeps the databases before it.
$(STAMPS)/synth: $(RTL) $(SDC) $(CONFIG) flow/synth_units.tcl
	$(ORFS) clean_synth
	$(ORFS) synth
	@mkdir -p $(@D) && touch $@

$(STAMPS)/floorplan: $(STAMPS)/synth flow/setup.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	@touch $@

$(STAMPS)/place: $(STAMPS)/floorplan flow/scan_stitch.tcl flow/detail_place.tcl
	$(ORFS) clean_place
	$(ORFS) place
	@touch $@

$(STAMPS)/cts: $(STAMPS)/place flow/clock.tcl flow/clock_repair.tcl
	$(ORFS) clean_cts
	$(ORFS) cts
	@touch $@

$(STAMPS)/route: $(STAMPS)/cts
	$(ORFS) clean_route
	$(ORFS) route
	@touch $@

$(STAMPS)/final: $(STAMPS)/route
	$(ORFS) clean_finish
	$(ORFS) finish
	@touch $@

synth floorplan place cts route final: %: $(STAMPS)/%

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Static drop on the floorplan grid, before any cell is placed
drop: $(STAMPS)/floorplan
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(OPENROAD) flow/drop.tcl

# Region densities and worst paths per group at placement
regions: $(STAMPS)/place
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(OPENROAD) scripts/region_density.tcl

paths: $(STAMPS)/place
	for mode in func bist; do \
	  MODE=$$mode FLOW_HOME=$(FLOW_HOME) RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(OPENROAD) scripts/path_groups.tcl || exit 1; \
	done

counts: $(STAMPS)/synth
	python3 scripts/cell_count.py $(REPORTS)/synth_stat.txt

check: $(STAMPS)/place
	RESULTS=$(RESULTS) $(OPENROAD) scripts/check_floorplan.tcl

early: $(STAMPS)/place
	signoff run signoff/poseidon_engine.toml --early $(RESULTS)/3_place.odb

# Timing repair round on the routed database, with the sign-off parasitics
eco: $(STAMPS)/final
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco ECO_SPEF_DIR=$(abspath build/signoff/poseidon_engine/parasitics)

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(STAMPS)

# Single ORFS steps, for trials: make step STEP="do-2_4_floorplan_pdn do-2_floorplan"
step:
	$(ORFS) $(STEP)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

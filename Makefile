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
# The flow reads flow.sdc, which sources these two; the mode files are
# read by sign-off and the hand-off views only.
FLOW_SDC      = constraints/flow.sdc constraints/clocks.sdc constraints/interfaces.sdc

.PHONY: all synth floorplan place cts route route-continue final drop bumps check band-cut regions paths counts early eco step clean ci signoff FORCE check-reset check-counts check-clocks check-scan check-final

all: final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stamp holds a hash of the contents of its stage's inputs, the stamp of
# the stage before included, and a stage runs again only when that hash
# changes or its database is missing. File dates are not used, because a
# fresh checkout dates every file anew while build/ keeps its databases.
# A stage reads the flow settings up to the section of the stage after it.
SYNTH_INPUTS     = $(sort $(RTL)) $(FLOW_SDC) flow/synth_units.tcl
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/setup.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan flow/scan_stitch.tcl flow/place_repair.tcl flow/detail_place.tcl
CTS_INPUTS       = $(STAMPS)/place flow/clock.tcl flow/clock_repair.tcl flow/clock_slew.tcl flow/clock_ports.tcl flow/port_hold.tcl flow/hold_cells.tcl
ROUTE_INPUTS     = $(STAMPS)/cts flow/route.tcl flow/port_hold.tcl flow/hold_cells.tcl flow/clock_slew_grt.tcl
ECO_INPUTS       = $(STAMPS)/route flow/eco.tcl flow/setup.tcl
FINAL_INPUTS     = $(STAMPS)/route flow/final.tcl flow/vt_swap.tcl flow/setup.tcl

# $(call stage,CLEAN COMMAND,BUILD COMMAND,DATABASE,INPUTS,NEXT SECTION OF THE SETTINGS)
define stage
@mkdir -p $(@D)
@hash=$$( { echo '$(DONT_USE) $(ORFS_ARGS)'; sed '/^# $(5)$$/,$$d' $(CONFIG); sha256sum $(4); } | sha256sum | cut -c1-64 ); \
if [ -f $(RESULTS)/$(3) ] && [ "$$(cat $@ 2>/dev/null)" = "$$hash" ]; then \
  echo "$(@F): inputs unchanged since $(3)"; \
else \
  rm -f $@ && $(1) && $(2) && echo "$$hash" > $@; \
fi
endef

$(STAMPS)/synth: FORCE
	$(call stage,$(ORFS) clean_synth,$(ORFS) synth,1_synth.odb,$(SYNTH_INPUTS),Floorplan)

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stage,$(ORFS) clean_floorplan,$(ORFS) floorplan,2_floorplan.odb,$(FLOORPLAN_INPUTS),Placement)

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stage,$(ORFS) clean_place,$(ORFS) place,3_place.odb,$(PLACE_INPUTS),Clock tree)

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stage,$(ORFS) clean_cts,$(ORFS) cts,4_cts.odb,$(CTS_INPUTS),Routing and reports)

$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stage,$(ORFS) clean_route,$(ORFS) route,5_route.odb,$(ROUTE_INPUTS),Final)

# Repair round on the routed database, with parasitics extracted in the
# flow: 5_4_eco.odb and 5_4_eco.sdc, the summary in 5_4_eco.rpt
$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call stage,rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc,$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco,5_4_eco.odb,$(ECO_INPUTS),Final)

# The final stage takes the routed database. The ECO database is to take
# its place (copied to 6_1_fill.odb, which the stage loads, ahead of
# do-6_final.sdc do-6_report do-gds) once the ECO's rerouting works: on the
# routed database of run route_3 its detailed route reported 1,289,377
# violations a third into pass 0 and was stopped.
$(STAMPS)/final: $(STAMPS)/route FORCE
	$(call stage,$(ORFS) clean_finish,$(ORFS) finish,6_final.gds,$(FINAL_INPUTS),End of settings)

FORCE:

synth floorplan place cts route eco final: %: $(STAMPS)/%

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Static drop on the floorplan grid, before any cell is placed, and the bump
# feed points that sign-off includes (make bumps renews the committed copy)
drop: $(STAMPS)/floorplan
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(OPENROAD) flow/drop.tcl

bumps: drop
	cp $(REPORTS)/bump_sources.toml signoff/bump_sources.toml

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
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(OPENROAD) scripts/check_floorplan.tcl

# Nets across each vertical cut of the middle band against its tracks
band-cut: $(STAMPS)/place
	CUT_DB=$(RESULTS)/3_place.odb CUT_REPORT=$(REPORTS)/band_cut.rpt openroad -no_init -no_splash -exit -threads 1 scripts/band_cut.tcl

early: $(STAMPS)/place
	signoff run signoff/poseidon_engine.toml --early $(RESULTS)/3_place.odb

# Further detailed-routing passes on the routed database (make
# route-continue LAST=4: passes 0 to 4 of a run that starts from its wires),
# for a route stage ended at a set pass by DETAILED_ROUTE_END_ITERATION in
# the routing section of the settings; fill and 5_route.odb follow.
LAST ?= 9
route-continue:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route_continue.tcl) RUN_LOG_NAME_STEM=5_2_route_continue ROUTE_CONTINUE_END_ITERATION=$(LAST)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(STAMPS)

# Single ORFS steps, for trials: make step STEP="do-2_4_floorplan_pdn do-2_floorplan"
step:
	$(ORFS) $(STEP)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Project checks beside sign-off
# ----------------------------------------------------------------------------
check-reset:
	python3 scripts/check_reset_x.py

check-counts: $(STAMPS)/cts
	python3 scripts/check_counts.py $(RESULTS)/4_cts.odb

check-clocks: $(STAMPS)/cts
	CHECK_DB=$(RESULTS)/4_cts.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_clocks.tcl

# The flush writes the traced chains beside the database and holds them
# to the committed description, which is what the tester receives.
SCAN_DESCRIPTION ?= doc/scan_chains.txt
SCAN_FLUSH = python3 scripts/check_scan_flush.py $(RESULTS)/6_final.odb --description $(RESULTS)/6_final_scan_chains.txt \
             --expect $(SCAN_DESCRIPTION)

check-scan: $(STAMPS)/final
	$(SCAN_FLUSH)

# The same checks on the routed database, clocks with sign-off's extracted
# parasitics of each corner
SIGNOFF_OUT = build/signoff/poseidon_engine
# Extra arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=

check-final: $(STAMPS)/final
	@mkdir -p build/checks; status=0; \
	python3 scripts/check_counts.py $(RESULTS)/6_final.odb --out build/checks/counts_final || status=1; \
	if [ -d $(SIGNOFF_OUT)/parasitics ]; then \
	  pids=""; \
	  for mode in func bist scan_shift scan_capture; do \
	    CHECK_DB=$(RESULTS)/6_final.odb CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECK_MODES=$$mode \
	      openroad -no_init -no_splash -exit -threads 1 scripts/check_clocks.tcl > build/checks/clocks_final_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  $(SCAN_FLUSH) || status=1; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  cat build/checks/clocks_final_func.log build/checks/clocks_final_bist.log \
	    build/checks/clocks_final_scan_shift.log build/checks/clocks_final_scan_capture.log; \
	else \
	  echo "FAIL check_clocks: no extracted parasitics in $(SIGNOFF_OUT)/parasitics"; status=1; \
	  $(SCAN_FLUSH) || status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout: the flow to GDS, the whole sign-off, then the
# project's own checks and the hand-off views with their checks. Every part
# runs; the target fails if any does.
# The hand-off views and their checks run beside the sign-off, since
# neither reads the other's results; their output follows at the end.
signoff: $(STAMPS)/final
	@mkdir -p build/checks; status=0; \
	$(MAKE) --no-print-directory check-handoff > build/checks/handoff.log 2>&1 & handoff=$$!; \
	signoff run signoff/poseidon_engine.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-reset || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	wait $$handoff || status=1; \
	cat build/checks/handoff.log; \
	exit $$status

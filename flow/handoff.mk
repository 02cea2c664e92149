# ============================================================================
# handoff.mk
# Views of the final database for the die
# ============================================================================

HANDOFF         = build/handoff
HANDOFF_MODES   = func bist scan_shift scan_capture
HANDOFF_CORNERS = SS TT FF

HANDOFF_VIEWS   = $(HANDOFF)/poseidon_engine.gds \
                  $(HANDOFF)/poseidon_engine.lef \
                  $(HANDOFF)/poseidon_engine.v \
                  $(HANDOFF)/poseidon_engine_physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/poseidon_engine_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/poseidon_engine_$(mode).sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/poseidon_engine_$(corner).lib)

.PHONY: handoff check-handoff

handoff: $(STAMPS)/final $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# The platform's NLDM lists for the Vt flavours of the settings, asked of
# the flow's own makefile. The SRAM views are typical only and serve every
# corner.
handoff_platform = $(shell $(ORFS) print-$(1) | sed 's/^[A-Z_]*: //')
handoff_libs     = $(call handoff_platform,$(1)_NLDM_LIB_FILES) $(call handoff_platform,ADDITIONAL_LIBS)

HANDOFF_LIBS_SS  = $(call handoff_libs,WC)
HANDOFF_LIBS_TT  = $(call handoff_libs,TC)
HANDOFF_LIBS_FF  = $(call handoff_libs,BC)

HANDOFF_ENV      = HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(RESULTS)/6_final.odb \
                   PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Layout, abstract, netlists and parasitics
# ----------------------------------------------------------------------------
$(HANDOFF)/poseidon_engine.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/poseidon_engine.lef $(HANDOFF)/poseidon_engine.v $(HANDOFF)/poseidon_engine_physical.v \
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/poseidon_engine_$(corner).spef) &: \
    $(RESULTS)/6_final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) HANDOFF_LIBS='$(HANDOFF_LIBS_TT)' $(OPENROAD) flow/handoff.tcl

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
$(HANDOFF)/poseidon_engine_%.sdc: constraints/%.sdc constraints/clocks.sdc constraints/interfaces.sdc \
    flow/handoff_sdc.tcl $(RESULTS)/6_final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/poseidon_engine_$(corner).spef)
	$(HANDOFF_ENV) HANDOFF_MODE=$* \
	  HANDOFF_LIBS_SS='$(HANDOFF_LIBS_SS)' HANDOFF_LIBS_TT='$(HANDOFF_LIBS_TT)' HANDOFF_LIBS_FF='$(HANDOFF_LIBS_FF)' \
	  $(OPENROAD) flow/handoff_sdc.tcl

# ----------------------------------------------------------------------------
# Timing models, func mode, one corner a session
# ----------------------------------------------------------------------------
$(HANDOFF)/poseidon_engine_%.lib: $(HANDOFF)/poseidon_engine_%.spef $(HANDOFF)/poseidon_engine_func.sdc \
    flow/handoff_model.tcl $(RESULTS)/6_final.odb
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' $(OPENROAD) flow/handoff_model.tcl

# ----------------------------------------------------------------------------
# Checks of the views against their sources
# ----------------------------------------------------------------------------
# GDS against the flow's, LEF against the database's ports and outline,
# both netlists against the database's cells, each Liberty model and SPEF
# against the netlist's own timing at its corner, and the netlist against
# the database by sign-off's equivalence. Sign-off reads its netlists from
# the flow folder that [vars] work names, so a folder of links stands in
# for it, with the handoff netlist in place of the synthesized one.
STA              = sta -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_CHECK    = $(HANDOFF)/check
HANDOFF_EQUIV    = $(HANDOFF_CHECK)/work/results/asap7/poseidon_engine/base

handoff_liberty_check = \
	CHECK_CORNER=$(1) CHECK_LIBS='$(HANDOFF_LIBS_$(1))' CHECK_SDC=$(HANDOFF)/poseidon_engine_func_model_$(1).sdc \
	CHECK_NETLIST=$(HANDOFF)/poseidon_engine.v CHECK_SPEF=$(HANDOFF)/poseidon_engine_$(1).spef \
	CHECK_SIDE=block CHECK_OUT=$(HANDOFF_CHECK)/liberty_block_$(1).tsv $(STA) scripts/check_handoff_liberty.tcl && \
	CHECK_CORNER=$(1) CHECK_LIBS='$(HANDOFF_LIBS_$(1))' CHECK_SDC=$(HANDOFF)/poseidon_engine_func_model_$(1).sdc \
	CHECK_NETLIST=$(HANDOFF)/poseidon_engine.v CHECK_MODEL=$(HANDOFF)/poseidon_engine_$(1).lib \
	CHECK_BLOCK=$(HANDOFF_CHECK)/liberty_block_$(1).tsv \
	CHECK_SIDE=model CHECK_OUT=$(HANDOFF_CHECK)/liberty_$(1).tsv $(STA) scripts/check_handoff_liberty.tcl

check-handoff: handoff
	@mkdir -p $(HANDOFF_CHECK) $(HANDOFF_EQUIV)
	@status=0; \
	cmp $(RESULTS)/6_final.gds $(HANDOFF)/poseidon_engine.gds || status=1; \
	CHECK_DB=$(RESULTS)/6_final.odb CHECK_LEF=$(HANDOFF)/poseidon_engine.lef \
	  $(OPENROAD) scripts/check_handoff_lef.tcl || status=1; \
	CHECK_DB=$(RESULTS)/6_final.odb CHECK_NETLIST=$(HANDOFF)/poseidon_engine.v \
	  CHECK_PHYSICAL=$(HANDOFF)/poseidon_engine_physical.v $(OPENROAD) scripts/check_handoff_netlist.tcl || status=1; \
	$(foreach corner,$(HANDOFF_CORNERS),{ $(call handoff_liberty_check,$(corner)); } || status=1;) \
	ln -sf $(abspath $(RESULTS))/6_final.odb $(abspath $(RESULTS))/6_final.gds $(HANDOFF_EQUIV)/ && \
	ln -sf $(abspath $(HANDOFF))/poseidon_engine.v $(HANDOFF_EQUIV)/1_2_yosys.v && \
	signoff run signoff/poseidon_engine.toml --only equiv -D work=$(HANDOFF_CHECK)/work \
	  --out $(HANDOFF_CHECK)/signoff -j $(THREADS) || status=1; \
	exit $$status

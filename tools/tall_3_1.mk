# ============================================================================
# tall_3_1.mk    Release 3.1, the tall derivative with lowered bank tiers
# ============================================================================

# Release 3.1 is laid out anew from the 3.0 netlist in the 3.0 outline.
# Its floorplan, pins and grid stand in tall_3_1/, and every other stage
# script is that of 3.0 or of flow/. The pins are read from the DEF of the
# 3.0 pin stage, which no later 3.0 stage changes, so that CI can lay out
# 3.1 without routing 3.0.
TALL31_SRC     := tall_3_1
TALL31_DIR     := build/tall_3_1
TALL31_FLOW    := $(TALL31_DIR)/flow
TALL31_VIEWS   := $(TALL31_DIR)/views
TALL31_STAGES  := $(TALL31_SRC) $(TALL_SRC)
TALL31_PIN_DEF := $(TALL_FLOW)/pins.def
TALL31_SETTINGS := $(TALL31_SRC)/settings.json

# Empty for the floorplan's own tier place and band span and the grid's
# own straps; a comparison names its candidate's.
TALL31_TIER_DROP    ?=
TALL31_BAND_SPAN    ?=
TALL31_GRID_STRAPS  ?=
TALL31_GRID_EDGE    ?=

# $(1) is the layout folder, as for 3.0.
tall31_layout = PIN_DEF=$(TALL31_PIN_DEF) TIER_DROP=$(TALL31_TIER_DROP) BAND_SPAN=$(TALL31_BAND_SPAN) \
                GRID_STRAPS=$(TALL31_GRID_STRAPS) GRID_EDGE=$(TALL31_GRID_EDGE) \
                $(MAKE) --no-print-directory LAYOUT_DIR=$(1) \
                LAYOUT_NETLIST=$(TALL_NETLIST) LAYOUT_SDC=$(TALL_SDC) LAYOUT_CTS_START=spares \
                LAYOUT_CORE="$(TALL_CORE)" LAYOUT_STAGES="$(TALL31_STAGES)" FINAL_DIR=$(TALL31_DIR) \
                VIEWS_DIR=$(TALL31_VIEWS) VIEW_PERIODS="888.9 1777.8" VIEWS_PHASE=constraints/clock_phase.sdc \
                VIEWS_BEFORE=3_1

# ----------------------------------------------------------------------------
# Stages of the sub-make
# ----------------------------------------------------------------------------

# The spare stage of 3.0, and the pins redone when the 3.0 DEF changes
ifeq ($(LAYOUT_STAGES),$(TALL31_STAGES))
$(LAYOUT_DIR)/spares.odb: $(LAYOUT_DIR)/place.odb $(call layout_sum,$(TALL_SRC)/spares.tcl) $(layout_common)
	$(call layout_stage,spares)

$(LAYOUT_DIR)/pins.odb: $(call layout_sum,$(TALL31_PIN_DEF))
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ifneq ($(LAYOUT_DIR),$(TALL31_FLOW))
$(TALL31_FLOW)/final.odb: $(TALL_NETLIST) $(TALL31_PIN_DEF) layout-force
	@$(call tall31_layout,$(TALL31_FLOW)) $@
endif

ifneq ($(LAYOUT_DIR),$(TALL_FLOW))
$(TALL31_PIN_DEF): $(TALL_NETLIST) layout-force
	@$(call tall_layout,$(TALL_FLOW)) $(TALL_FLOW)/pins.odb
endif

# ----------------------------------------------------------------------------
# Hold by need and flavor recovery
# ----------------------------------------------------------------------------

# The three stages of 3.0 on the routed database of 3.1
TALL31_RECOVERY := $(TALL31_DIR)/recovery

# $(1) stage, $(2) its script
define tall31_recovery_stage
	@mkdir -p $(TALL31_RECOVERY)
	@echo "tall 3.1: recovery $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(TALL31_RECOVERY) BASE_DATABASE=$(TALL31_FLOW)/final.odb SDC_FILE=$(TALL_SDC) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
	   > $(TALL31_RECOVERY)/$(1).log 2>&1; then \
	    echo "tall 3.1: recovery $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(TALL31_RECOVERY)/$(1).log; \
	    echo "tall 3.1: recovery $(1) failed, see $(TALL31_RECOVERY)/$(1).log"; \
	    exit 1; \
	fi
endef

$(TALL31_RECOVERY)/eco_unpad.odb: $(TALL31_FLOW)/final.odb $(call eco_sum,eco/1.3/unpad.tcl) $(tall_recovery_common)
	$(call tall31_recovery_stage,unpad,eco/1.3/unpad.tcl)

$(TALL31_RECOVERY)/eco_recover.odb: $(TALL31_RECOVERY)/eco_unpad.odb $(call eco_sum,grade/1200/recover.tcl) \
		$(tall_recovery_common)
	$(call tall31_recovery_stage,recover,grade/1200/recover.tcl)

$(TALL31_RECOVERY)/final.odb: $(TALL31_RECOVERY)/eco_recover.odb $(call eco_sum,eco/1.3/finish.tcl) \
		$(tall_recovery_common)
	$(call tall31_recovery_stage,finish,eco/1.3/finish.tcl)

# ----------------------------------------------------------------------------
# Final folder
# ----------------------------------------------------------------------------

$(TALL31_DIR)/final.odb $(TALL31_DIR)/final.def $(TALL31_DIR)/final.v &: $(TALL31_RECOVERY)/final.odb
	cp $(TALL31_RECOVERY)/final.odb $(TALL31_RECOVERY)/final.def $(TALL31_RECOVERY)/final.v $(TALL31_DIR)/

$(TALL31_DIR)/floorplan.def $(TALL31_DIR)/scan_chains.txt $(TALL31_DIR)/slice_slots.txt &: $(TALL31_FLOW)/final.odb
	cp $(TALL31_FLOW)/floorplan.def $(TALL31_FLOW)/scan_chains.txt $(TALL31_FLOW)/slice_slots.txt $(TALL31_DIR)/

$(TALL31_DIR)/final.gds: $(TALL31_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(TALL31_DIR))

$(TALL31_DIR)/final.png: $(TALL31_DIR)/final.def $(TALL31_DIR)/slice_slots.txt $(call eco_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(TALL31_DIR)/final.def \
	    -rd slots=$(TALL31_DIR)/slice_slots.txt \
	    -rd out=$@

.PHONY: tall31-place tall-3.1 tall31-views tall31-views-check tall31-candidate
tall31-place: $(TALL_NETLIST) $(TALL31_PIN_DEF)
	@$(call tall31_layout,$(TALL31_FLOW)) $(TALL31_FLOW)/place.odb $(TALL31_FLOW)/layout.png

tall-3.1: $(addprefix $(TALL31_DIR)/,$(TALL_FINAL_FILES))

tall31-views: tall-3.1
	@$(call tall31_layout,$(TALL31_FLOW)) views

tall31-views-check: tall31-views
	@$(call tall31_layout,$(TALL31_FLOW)) views-check

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# One candidate's tier place and band span through placement with a
# global route, the spare stage and the clock tree, in a folder of its own,
# with the own drop estimate at the 32 placements of the bump array
TALL31_CANDIDATE_DIR ?= $(TALL31_DIR)/candidates/drop_$(TALL31_TIER_DROP)_$(TALL31_BAND_SPAN)_$(TALL31_GRID_STRAPS)_$(TALL31_GRID_EDGE)

tall31-candidate: $(TALL_NETLIST) $(TALL31_PIN_DEF)
	@mkdir -p $(TALL31_CANDIDATE_DIR)
	@$(call tall31_layout,$(TALL31_CANDIDATE_DIR)) $(TALL31_CANDIDATE_DIR)/place.odb \
	    $(TALL31_CANDIDATE_DIR)/layout.png $(TALL31_CANDIDATE_DIR)/clock_tree.odb
	@$(MAKE) --no-print-directory ir-lattice LATTICE_DATABASE=$(TALL31_CANDIDATE_DIR)/place.odb \
	    LATTICE_DIR=$(TALL31_CANDIDATE_DIR)/ir_lattice

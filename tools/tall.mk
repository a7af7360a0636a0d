# ============================================================================
# tall.mk    The tall derivative (release 3.0), from synthesis to GDS
# ============================================================================

# The derivative is the 1.2 function at the 1.125 GHz grade's clocks, laid
# out anew in a tall outline. Its netlist is the synthesis of the 1.2 copy
# that eco.mk makes; its floorplan, pins and spare stages stand in tall/
# and take the place of the flow's stages of those names; every file it
# builds lies under its own build folder.
TALL_SRC      := tall
TALL_DIR      := build/tall_3_0
TALL_FLOW     := $(TALL_DIR)/flow
TALL_VIEWS    := $(TALL_DIR)/views
TALL_SDC      := constraints/func.sdc
TALL_NETLIST  := $(ECO_1_2_NETLIST)
TALL_SETTINGS := $(TALL_SRC)/settings.json
# The copies that eco.mk makes hold no tall/ folder.
TALL_CORE     := $(if $(wildcard $(TALL_SETTINGS)),$(shell python3 -c \
                 'import json; print(*json.load(open("$(TALL_SETTINGS)"))["core_um"])'))

# Empty for the floorplan's own arrangement; the comparison names each.
TALL_ARRANGEMENT ?=

# Every sub-make of the derivative gets all of its settings, since one that
# left the netlist or the stage folder out would lay out another release in
# the derivative's folder. $(1) is the layout folder.
tall_layout = BANK_ARRANGEMENT=$(TALL_ARRANGEMENT) $(MAKE) --no-print-directory LAYOUT_DIR=$(1) \
              LAYOUT_NETLIST=$(TALL_NETLIST) LAYOUT_SDC=$(TALL_SDC) LAYOUT_CTS_START=spares \
              LAYOUT_CORE="$(TALL_CORE)" LAYOUT_STAGES=$(TALL_SRC) FINAL_DIR=$(TALL_DIR) VIEWS_DIR=$(TALL_VIEWS) \
              VIEW_PERIODS="888.9 1777.8" VIEWS_PHASE= VIEWS_BEFORE=

# ----------------------------------------------------------------------------
# Spare stage
# ----------------------------------------------------------------------------

# Spare clusters go in after placement and before the tree, at centres
# taken from the derivative's own unit regions. The rule serves the
# sub-make, whose stage folder is the derivative's.
ifeq ($(LAYOUT_STAGES),$(TALL_SRC))
$(LAYOUT_DIR)/spares.odb: $(LAYOUT_DIR)/place.odb $(call layout_sum,$(TALL_SRC)/spares.tcl) $(layout_common)
	$(call layout_stage,spares)
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout is redone by the sub-make only where its inputs changed, so
# the file keeps its date otherwise.
ifneq ($(LAYOUT_DIR),$(TALL_FLOW))
$(TALL_FLOW)/final.odb: $(TALL_NETLIST) layout-force
	@$(call tall_layout,$(TALL_FLOW)) $@
endif

# ----------------------------------------------------------------------------
# Hold by need and flavor recovery
# ----------------------------------------------------------------------------

# The three stages of release 1.3 on the derivative's routed database, with
# the recovery stage of the 1.2 GHz grade, whose setup bound allows for
# ends that start under its floor.
TALL_RECOVERY := $(TALL_DIR)/recovery
tall_recovery_common = $(call eco_sum,eco/setup.tcl eco/1.3/setup.tcl flow/setup.tcl $(TALL_SDC))

# $(1) stage, $(2) its script
define tall_recovery_stage
	@mkdir -p $(TALL_RECOVERY)
	@echo "tall: recovery $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(TALL_RECOVERY) BASE_DATABASE=$(TALL_FLOW)/final.odb SDC_FILE=$(TALL_SDC) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
	   > $(TALL_RECOVERY)/$(1).log 2>&1; then \
	    echo "tall: recovery $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(TALL_RECOVERY)/$(1).log; \
	    echo "tall: recovery $(1) failed, see $(TALL_RECOVERY)/$(1).log"; \
	    exit 1; \
	fi
endef

$(TALL_RECOVERY)/eco_unpad.odb: $(TALL_FLOW)/final.odb $(call eco_sum,eco/1.3/unpad.tcl) $(tall_recovery_common)
	$(call tall_recovery_stage,unpad,eco/1.3/unpad.tcl)

$(TALL_RECOVERY)/eco_recover.odb: $(TALL_RECOVERY)/eco_unpad.odb $(call eco_sum,grade/1200/recover.tcl) \
		$(tall_recovery_common)
	$(call tall_recovery_stage,recover,grade/1200/recover.tcl)

$(TALL_RECOVERY)/final.odb: $(TALL_RECOVERY)/eco_recover.odb $(call eco_sum,eco/1.3/finish.tcl) \
		$(tall_recovery_common)
	$(call tall_recovery_stage,finish,eco/1.3/finish.tcl)

# ----------------------------------------------------------------------------
# Final folder
# ----------------------------------------------------------------------------

# The files that sign-off and the own checks read
$(TALL_DIR)/final.odb $(TALL_DIR)/final.def $(TALL_DIR)/final.v &: $(TALL_RECOVERY)/final.odb
	cp $(TALL_RECOVERY)/final.odb $(TALL_RECOVERY)/final.def $(TALL_RECOVERY)/final.v $(TALL_DIR)/

$(TALL_DIR)/floorplan.def $(TALL_DIR)/scan_chains.txt $(TALL_DIR)/slice_slots.txt &: $(TALL_FLOW)/final.odb
	cp $(TALL_FLOW)/floorplan.def $(TALL_FLOW)/scan_chains.txt $(TALL_FLOW)/slice_slots.txt $(TALL_DIR)/

$(TALL_DIR)/final.gds: $(TALL_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(TALL_DIR))

$(TALL_DIR)/final.png: $(TALL_DIR)/final.def $(TALL_DIR)/slice_slots.txt $(call eco_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(TALL_DIR)/final.def \
	    -rd slots=$(TALL_DIR)/slice_slots.txt \
	    -rd out=$@

TALL_FINAL_FILES := final.odb final.def final.v final.gds final.png floorplan.def scan_chains.txt slice_slots.txt

.PHONY: tall-place tall-layout tall-3.0 tall-views tall-views-check tall-compare
tall-place: $(TALL_NETLIST)
	@$(call tall_layout,$(TALL_FLOW)) $(TALL_FLOW)/place.odb $(TALL_FLOW)/layout.png

tall-layout: $(TALL_NETLIST)
	@$(call tall_layout,$(TALL_FLOW)) layout-final

tall-3.0: $(addprefix $(TALL_DIR)/,$(TALL_FINAL_FILES))

tall-views: tall-3.0
	@$(call tall_layout,$(TALL_FLOW)) views

tall-views-check: tall-views
	@$(call tall_layout,$(TALL_FLOW)) views-check

# ----------------------------------------------------------------------------
# Comparison of the bank arrangements
# ----------------------------------------------------------------------------

# Each arrangement of tall/floorplan.tcl through placement with a global
# route, the spare stage and the clock tree with the same settings, side by
# side in folders of their own, and the table of tall/compare.py from their
# logs and DEFs.
TALL_COMPARE      := $(TALL_DIR)/compare
TALL_ARRANGEMENTS := west centred east

tall-compare: $(TALL_NETLIST)
	@mkdir -p $(TALL_COMPARE)
	@pids=""; \
	for arrangement in $(TALL_ARRANGEMENTS); do \
	    $(MAKE) --no-print-directory TALL_ARRANGEMENT=$$arrangement LAYOUT_THREADS=4 \
	        tall-compare-one TALL_COMPARE_DIR=$(TALL_COMPARE)/$$arrangement \
	        > $(TALL_COMPARE)/$$arrangement.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for arrangement in $(TALL_ARRANGEMENTS); do tail -3 $(TALL_COMPARE)/$$arrangement.log; done; \
	[ $$status = 0 ] || exit 1; \
	python3 $(TALL_SRC)/compare.py $(addprefix $(TALL_COMPARE)/,$(TALL_ARRANGEMENTS)) | tee $(TALL_COMPARE)/table.txt

.PHONY: tall-compare-one
tall-compare-one:
	@mkdir -p $(TALL_COMPARE_DIR)
	@$(call tall_layout,$(TALL_COMPARE_DIR)) $(TALL_COMPARE_DIR)/place.odb $(TALL_COMPARE_DIR)/layout.png \
	    $(TALL_COMPARE_DIR)/clock_tree.odb

# ----------------------------------------------------------------------------
# Static IR drop of the placed derivative
# ----------------------------------------------------------------------------

# The drop analysis of layout.mk on the derivative's placement, with the
# feed points of its own die
.PHONY: tall-ir
tall-ir: $(TALL_NETLIST)
	@$(call tall_layout,$(TALL_FLOW)) ir IR_DIR=$(TALL_DIR)/ir IR_SOURCES=signoff/yuv_sampler_3_0.power.toml

# ----------------------------------------------------------------------------
# Endpoints by class
# ----------------------------------------------------------------------------

# The class report of the 1.2 GHz grade on the derivative's final database,
# with the derivative's constraints and the parasitics of its sign-off run
TALL_CLASSES := $(TALL_DIR)/classes

.PHONY: tall-classes
tall-classes: $(TALL_DIR)/final.odb
	@mkdir -p $(TALL_CLASSES)
	@for corner in SS FF; do \
	    for mode in func shift; do \
	        sdc=$$([ $$mode = func ] && echo $(TALL_SDC) || echo constraints/shift.sdc); \
	        MEASURE_DATABASE=$(TALL_DIR)/final.odb MEASURE_SPEF=$(BUILD)/signoff/yuv_sampler-3.0/parasitics/$$corner.spef \
	        MEASURE_SDC=$$sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
	        MEASURE_OUT=$(TALL_CLASSES)/$${mode}_$$corner.txt BUILD_DIR=$(TALL_CLASSES) \
	        laypnr -threads $(LAYOUT_THREADS) -no_splash -exit grade/1200/measure.tcl \
	        > $(TALL_CLASSES)/$${mode}_$$corner.log 2>&1 || { tail -20 $(TALL_CLASSES)/$${mode}_$$corner.log; exit 1; }; \
	        sed -n '/^setup:/,/^$$/p; /^hold:/,/^$$/p' $(TALL_CLASSES)/$${mode}_$$corner.txt; \
	    done; \
	done

# ============================================================================
# grade.mk    The 1.2 GHz grade, from synthesis to GDS
# ============================================================================

# The grade is the 1.2 function laid out anew at a core clock of 833.3 ps.
# Its sources are the 1.2 copy that eco.mk makes, its constraints and
# stage scripts stand in grade/1200, and every file it builds lies under
# its own build folder. The 1.0 stage scripts run unchanged on its netlist.
GRADE_SRC  := grade/1200
GRADE_DIR  := build/grade_2_0
GRADE_SDC  := $(GRADE_SRC)/func.sdc
GRADE_FLOW := $(GRADE_DIR)/flow

GRADE_VIEWS := $(GRADE_DIR)/views

# Every sub-make of the grade gets all of its settings, since one that
# left the netlist out would lay out the 1.0 netlist in the grade's folder.
grade_layout = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_FLOW) LAYOUT_NETLIST=$(GRADE_DIR)/synth/yuv_sampler.v \
               LAYOUT_SDC=$(GRADE_SDC) LAYOUT_CTS_START=spares FINAL_DIR=$(GRADE_DIR) VIEWS_DIR=$(GRADE_VIEWS) \
               VIEW_PERIODS="833.3 1666.6" VIEWS_PHASE=constraints/clock_phase.sdc VIEWS_BEFORE=2_0

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The synthesis script of the repository runs in the 1.2 copy, so that it
# reads that copy's file list, with the grade's constraints. It follows the
# content of the copy's RTL, not the date of the copy.
$(GRADE_DIR)/synth/yuv_sampler.v: $(call eco_sum,tools/synthesis.tcl $(GRADE_SDC) \
		$(wildcard $(ECO_1_2_DIR)/src/rtl/*)) | $(ECO_1_2_DIR)/src/.patched
	@mkdir -p $(GRADE_DIR)/synth
	@echo "grade: synthesis"
	cd $(ECO_1_2_DIR)/src && SYNTH_SDC=$(abspath $(GRADE_SDC)) \
	    gatesyn $(abspath tools/synthesis.tcl) $(abspath $(GRADE_DIR)/synth) $(SYNTH_THREADS) \
	    > $(abspath $(GRADE_DIR)/synth/synthesis.log) 2>&1 \
	    || { tail -20 $(GRADE_DIR)/synth/synthesis.log; exit 1; }
	grep -h 'FLOW-04[012]' $(GRADE_DIR)/synth/synthesis.log

# ----------------------------------------------------------------------------
# Stages of the grade's own
# ----------------------------------------------------------------------------

# $(1) stage script under grade/1200, $(2) build folder
define grade_stage
	@mkdir -p $(2)
	@echo "grade: $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(2) SDC_FILE=$(GRADE_SDC) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(GRADE_SRC)/$(1).tcl \
	   > $(2)/$(1).log 2>&1; then \
	    echo "grade: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(2)/$(1).log; \
	    echo "grade: $(1) failed, see $(2)/$(1).log"; \
	    exit 1; \
	fi
endef

# Spare clusters go in after placement and before the tree. The rule
# serves the sub-make, whose LAYOUT_DIR is the grade's.
ifeq ($(LAYOUT_DIR),$(GRADE_FLOW))
$(LAYOUT_DIR)/spares.odb: $(LAYOUT_DIR)/place.odb $(call layout_sum,$(GRADE_SRC)/spares.tcl) $(layout_common)
	$(call grade_stage,spares,$(LAYOUT_DIR))
endif

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Hold by need and flavor recovery
# ----------------------------------------------------------------------------

# The three stages of release 1.3 run on the grade's routed database: hold
# chains only where an end needs them, registers and data cells to a higher
# threshold voltage where setup allows, fillers and checks. The grade's own
# copy of the recovery stage allows for ends that start under its floor.
GRADE_RECOVERY := $(GRADE_DIR)/recovery
grade_recovery_common = $(call eco_sum,eco/setup.tcl eco/1.3/setup.tcl flow/setup.tcl $(GRADE_SDC))

# $(1) stage, $(2) its script
define grade_recovery_stage
	@mkdir -p $(GRADE_RECOVERY)
	@echo "grade: recovery $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(GRADE_RECOVERY) BASE_DATABASE=$(GRADE_FLOW)/final.odb SDC_FILE=$(GRADE_SDC) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
	   > $(GRADE_RECOVERY)/$(1).log 2>&1; then \
	    echo "grade: recovery $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(GRADE_RECOVERY)/$(1).log; \
	    echo "grade: recovery $(1) failed, see $(GRADE_RECOVERY)/$(1).log"; \
	    exit 1; \
	fi
endef

# The layout is redone by the sub-make only where its inputs changed, so
# the file keeps its date otherwise. Inside the sub-make the stage rules
# of the layout make this file.
ifneq ($(LAYOUT_DIR),$(GRADE_FLOW))
$(GRADE_FLOW)/final.odb: $(GRADE_DIR)/synth/yuv_sampler.v layout-force
	@$(grade_layout) $@
endif

$(GRADE_RECOVERY)/eco_unpad.odb: $(GRADE_FLOW)/final.odb $(call eco_sum,eco/1.3/unpad.tcl) $(grade_recovery_common)
	$(call grade_recovery_stage,unpad,eco/1.3/unpad.tcl)

$(GRADE_RECOVERY)/eco_recover.odb: $(GRADE_RECOVERY)/eco_unpad.odb $(call eco_sum,$(GRADE_SRC)/recover.tcl) \
		$(grade_recovery_common)
	$(call grade_recovery_stage,recover,$(GRADE_SRC)/recover.tcl)

$(GRADE_RECOVERY)/final.odb: $(GRADE_RECOVERY)/eco_recover.odb $(call eco_sum,eco/1.3/finish.tcl) \
		$(grade_recovery_common)
	$(call grade_recovery_stage,finish,eco/1.3/finish.tcl)

# ----------------------------------------------------------------------------
# Final folder
# ----------------------------------------------------------------------------

# The files that sign-off and the own checks read
$(GRADE_DIR)/final.odb $(GRADE_DIR)/final.def $(GRADE_DIR)/final.v &: $(GRADE_RECOVERY)/final.odb
	cp $(GRADE_RECOVERY)/final.odb $(GRADE_RECOVERY)/final.def $(GRADE_RECOVERY)/final.v $(GRADE_DIR)/

$(GRADE_DIR)/floorplan.def $(GRADE_DIR)/scan_chains.txt $(GRADE_DIR)/slice_slots.txt &: $(GRADE_FLOW)/final.odb
	cp $(GRADE_FLOW)/floorplan.def $(GRADE_FLOW)/scan_chains.txt $(GRADE_FLOW)/slice_slots.txt $(GRADE_DIR)/

$(GRADE_DIR)/final.gds: $(GRADE_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(GRADE_DIR))

$(GRADE_DIR)/final.png: $(GRADE_DIR)/final.def $(GRADE_DIR)/slice_slots.txt $(call eco_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(GRADE_DIR)/final.def \
	    -rd slots=$(GRADE_DIR)/slice_slots.txt \
	    -rd out=$@

GRADE_FINAL_FILES := final.odb final.def final.v final.gds final.png floorplan.def scan_chains.txt slice_slots.txt

.PHONY: grade-synth grade-place grade-layout grade-2.0 grade-measure grade-classes
grade-synth: $(GRADE_DIR)/synth/yuv_sampler.v

grade-place: grade-synth
	@$(grade_layout) $(GRADE_FLOW)/place.odb $(GRADE_FLOW)/layout.png

grade-layout: grade-synth
	@$(grade_layout) layout-final

grade-2.0: $(addprefix $(GRADE_DIR)/,$(GRADE_FINAL_FILES))

# The 1.2 final database timed against the grade's constraints by the
# sign-off command's slack check, and its endpoints by class at SS and FF
# in both modes with the parasitics of that run
GRADE_MEASURE := $(GRADE_DIR)/measure

# $(1) database, $(2) sign-off parasitics folder, $(3) output folder
define grade_classes
	@for corner in SS FF; do \
	    for mode in func shift; do \
	        sdc=$$([ $$mode = func ] && echo $(GRADE_SDC) || echo constraints/shift.sdc); \
	        MEASURE_DATABASE=$(1) MEASURE_SPEF=$(2)/$$corner.spef \
	        MEASURE_SDC=$$sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
	        MEASURE_OUT=$(3)/$${mode}_$$corner.txt BUILD_DIR=$(3) \
	        laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(GRADE_SRC)/measure.tcl \
	        > $(3)/$${mode}_$$corner.log 2>&1 || { tail -20 $(3)/$${mode}_$$corner.log; exit 1; }; \
	        sed -n '/^setup:/,/^$$/p; /^hold:/,/^$$/p' $(3)/$${mode}_$$corner.txt; \
	    done; \
	done
endef

grade-measure: $(ECO_1_2_DIR)/final.def $(ECO_1_2_DIR)/functional.v
	@mkdir -p $(GRADE_MEASURE)
	$(SIGNOFF) run $(GRADE_SRC)/measure_1_2.toml --only slack,clocks --out $(GRADE_MEASURE)/signoff -j $(JOBS) \
	    | tee $(GRADE_MEASURE)/signoff.log
	$(call grade_classes,$(ECO_1_2_DIR)/final.odb,$(GRADE_MEASURE)/signoff/parasitics,$(GRADE_MEASURE))

# The same classes on the grade's final database, with the parasitics of
# its sign-off run
GRADE_CLASSES := $(GRADE_DIR)/classes

grade-classes: $(GRADE_DIR)/final.odb
	@mkdir -p $(GRADE_CLASSES)
	$(call grade_classes,$(GRADE_DIR)/final.odb,$(BUILD)/signoff/yuv_sampler-2.0/parasitics,$(GRADE_CLASSES))

# ----------------------------------------------------------------------------
# Views and checks of the grade's final database
# ----------------------------------------------------------------------------

.PHONY: grade-views grade-views-check
grade-views: grade-2.0
	@$(grade_layout) views

grade-views-check: grade-views
	@$(grade_layout) views-check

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

grade_layout = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_FLOW) LAYOUT_NETLIST=$(GRADE_DIR)/synth/yuv_sampler.v \
               LAYOUT_SDC=$(GRADE_SDC) LAYOUT_CTS_START=spares

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The synthesis script of the repository runs in the 1.2 copy, so that it
# reads that copy's file list, with the grade's constraints.
$(GRADE_DIR)/synth/yuv_sampler.v: $(ECO_1_2_DIR)/src/.patched \
		$(call eco_sum,tools/synthesis.tcl $(GRADE_SDC))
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
$(LAYOUT_DIR)/spares.odb: $(LAYOUT_DIR)/place.odb $(call layout_sum,$(GRADE_SRC)/spares.tcl) $(layout_common)
	$(call grade_stage,spares,$(LAYOUT_DIR))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

# The final folder of the grade holds the files that sign-off and the own
# checks read.
GRADE_FINAL_FILES := final.odb final.def final.v final.gds final.png floorplan.def scan_chains.txt slice_slots.txt

$(addprefix $(GRADE_DIR)/,$(GRADE_FINAL_FILES)) &: grade-layout
	@for file in $(GRADE_FINAL_FILES); do cmp -s $(GRADE_FLOW)/$$file $(GRADE_DIR)/$$file || cp $(GRADE_FLOW)/$$file $(GRADE_DIR)/; done

.PHONY: grade-synth grade-place grade-layout grade-2.0 grade-measure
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

grade-measure: $(ECO_1_2_DIR)/final.def $(ECO_1_2_DIR)/functional.v
	@mkdir -p $(GRADE_MEASURE)
	$(SIGNOFF) run $(GRADE_SRC)/measure_1_2.toml --only slack,clocks --out $(GRADE_MEASURE)/signoff -j $(JOBS) \
	    | tee $(GRADE_MEASURE)/signoff.log
	@for corner in SS FF; do \
	    for mode in func shift; do \
	        sdc=$$([ $$mode = func ] && echo $(GRADE_SDC) || echo constraints/shift.sdc); \
	        MEASURE_DATABASE=$(ECO_1_2_DIR)/final.odb MEASURE_SPEF=$(GRADE_MEASURE)/signoff/parasitics/$$corner.spef \
	        MEASURE_SDC=$$sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
	        MEASURE_OUT=$(GRADE_MEASURE)/$${mode}_$$corner.txt BUILD_DIR=$(GRADE_MEASURE) \
	        laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(GRADE_SRC)/measure.tcl \
	        > $(GRADE_MEASURE)/$${mode}_$$corner.log 2>&1 || { tail -20 $(GRADE_MEASURE)/$${mode}_$$corner.log; exit 1; }; \
	        sed -n '/^setup:/,/^$$/p; /^hold:/,/^$$/p' $(GRADE_MEASURE)/$${mode}_$$corner.txt; \
	    done; \
	done

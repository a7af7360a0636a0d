# ----------------------------------------------------------------------------
# Makefile    Build, checks and hand-off views of the YUV sampler
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/yuv_sampler.toml
CONFIGS := signoff/yuv_sampler.toml signoff/yuv_sampler_1_1.toml signoff/yuv_sampler_1_2.toml \
           signoff/yuv_sampler_1_3.toml signoff/yuv_sampler_1_4.toml signoff/yuv_sampler_2_0.toml \
           signoff/yuv_sampler_3_0.toml signoff/yuv_sampler_3_1.toml signoff/yuv_sampler_4_0.toml \
           signoff/yuv_sampler_1_5.toml signoff/yuv_sampler_2_1.toml signoff/yuv_sampler_3_2.toml \
           signoff/yuv_sampler_4_1.toml
LATEST  := signoff/yuv_sampler_1_5.toml
SIGNOFF := signoff
JOBS    ?= 6

LAYOUT_DIR ?= build/flow
FINAL_DIR  ?= build/eco_1_4

# Release 1.5 is the 1.4 database timed with the phase tolerance between
# the clocks, so its views carry it and those of 1.4 keep their own
# constraints beside them.
VIEWS_PHASE  ?= constraints/clock_phase.sdc
VIEWS_BEFORE ?= 1_4

.PHONY: all ci model-check bench mutants early grade-early tall-early tall31-early rf64-early derivative-early \
        rf64-sources-check floorplan-check \
        slice-check vt-check equivalence final-checks level-checks release-defs cones-1.2 drc-windows drc-windows-1.3 drc-windows-1.4 signoff clean
.DELETE_ON_ERROR:

all: layout

# Tool invocations (synthesis, layout, equivalence, simulation)
include $(sort $(wildcard tools/*.mk))

# Files that the placement stage writes beside its database
$(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/slice_slots.txt: $(LAYOUT_DIR)/place.odb ;

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Reference model self-check, and the vectors it wrote still current, for
# the frozen sources and each change's copy
model-check: eco-sources
	python3 model/test_model.py
	python3 tests/cases/gen_vectors.py --check
	for tree in $(ECO_1_1_DIR)/src $(ECO_1_2_DIR)/src; do \
	    (cd $$tree && python3 model/test_model.py && python3 tests/cases/gen_vectors.py --check) || exit 1; \
	done

# The bench on the frozen design and on each change's copy, side by side
bench: eco-sources rf64-sources
	@pids=""; \
	for config in $(CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    mkdir -p $(BUILD)/signoff; \
	    $(SIGNOFF) run $$config --only lock,design,bench --out $(BUILD)/signoff/bench_$$name -j 4 \
	      > $(BUILD)/signoff/bench_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CONFIGS); do cat $(BUILD)/signoff/bench_$$(basename $$config .toml).log; done; \
	exit $$status

# Mutants and coverage on the latest release
mutants: eco-sources
	$(SIGNOFF) run $(LATEST) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants -j $(JOBS)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

early: $(LAYOUT_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff/early -j $(JOBS)

floorplan-check: $(LAYOUT_DIR)/place.def
	python3 checks/floorplan_check.py --def $(LAYOUT_DIR)/place.def --floorplan-def $(LAYOUT_DIR)/floorplan.def \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --setup flow/floorplan.tcl flow/setup.tcl

slice-check: $(LAYOUT_DIR)/place.def
	python3 checks/slice_placement.py --def $(LAYOUT_DIR)/place.def --slots $(LAYOUT_DIR)/slice_slots.txt

vt-check: $(LAYOUT_DIR)/place.def
	python3 checks/vt_share.py --def $(LAYOUT_DIR)/place.def

# The 1.2 GHz grade's placement, with the same checks
grade-early: grade-place
	$(SIGNOFF) run signoff/yuv_sampler_2_0.toml --early $(GRADE_FLOW)/place.def --out $(BUILD)/signoff/early_2_0 -j $(JOBS)
	python3 checks/floorplan_check.py --def $(GRADE_FLOW)/place.def --floorplan-def $(GRADE_FLOW)/floorplan.def \
	  --chains $(GRADE_FLOW)/scan_chains.txt --setup flow/floorplan.tcl flow/setup.tcl
	python3 checks/slice_placement.py --def $(GRADE_FLOW)/place.def --slots $(GRADE_FLOW)/slice_slots.txt
	python3 checks/vt_share.py --def $(GRADE_FLOW)/place.def

# The tall derivative's placement, with its own outline and pin sides
tall-early: tall-place
	$(SIGNOFF) run signoff/yuv_sampler_3_0.toml --early $(TALL_FLOW)/place.def --out $(BUILD)/signoff/early_3_0 -j $(JOBS)
	python3 checks/floorplan_check.py --def $(TALL_FLOW)/place.def --floorplan-def $(TALL_FLOW)/floorplan.def \
	  --chains $(TALL_FLOW)/scan_chains.txt --setup tall/floorplan.tcl flow/setup.tcl --settings $(TALL_SETTINGS)
	python3 checks/slice_placement.py --def $(TALL_FLOW)/place.def --slots $(TALL_FLOW)/slice_slots.txt
	python3 checks/vt_share.py --def $(TALL_FLOW)/place.def

# Release 3.1's placement, in the outline and pins of 3.0
tall31-early: tall31-place
	$(SIGNOFF) run signoff/yuv_sampler_3_1.toml --early $(TALL31_FLOW)/place.def --out $(BUILD)/signoff/early_3_1 -j $(JOBS)
	python3 checks/floorplan_check.py --def $(TALL31_FLOW)/place.def --floorplan-def $(TALL31_FLOW)/floorplan.def \
	  --chains $(TALL31_FLOW)/scan_chains.txt --setup tall_3_1/floorplan.tcl flow/setup.tcl --settings $(TALL31_SETTINGS)
	python3 checks/slice_placement.py --def $(TALL31_FLOW)/place.def --slots $(TALL31_FLOW)/slice_slots.txt
	python3 checks/vt_share.py --def $(TALL31_FLOW)/place.def

# The register-file derivative's placement, with its own outline, pin
# sides and macro tiers
rf64-early: rf64-place
	$(SIGNOFF) run signoff/yuv_sampler_4_0.toml --early $(RF64_FLOW)/place.def --out $(BUILD)/signoff/early_4_0 -j $(JOBS)
	python3 checks/floorplan_check.py --def $(RF64_FLOW)/place.def --floorplan-def $(RF64_FLOW)/floorplan.def \
	  --chains $(RF64_FLOW)/scan_chains.txt --setup rf64/floorplan.tcl flow/setup.tcl --settings $(RF64_SETTINGS)
	python3 checks/slice_placement.py --def $(RF64_FLOW)/place.def --slots $(RF64_FLOW)/slice_slots.txt
	python3 checks/vt_share.py --def $(RF64_FLOW)/place.def

# The derivative's sources equal those of 1.2, byte for byte, but for the
# bank
rf64-sources-check: rf64-sources
	python3 checks/derivative_sources.py --reference $(ECO_1_2_DIR)/src --derivative $(RF64_TREE) \
	  --changed rtl/bank_sram.sv=$(RF64_SRC)/bank_sram.sv --designs eco/1.2/design.json $(RF64_SRC)/design.json

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-check bench mutants synth layout equivalence early floorplan-check slice-check vt-check xprop scan-shift \
    rf64-sources-check bank-bench derivative-early
	$(MAKE) -C $(ECO_1_1_DIR)/src xprop
	$(MAKE) -C $(ECO_1_2_DIR)/src xprop

# The placements of the grade and the derivatives with their early checks,
# side by side, each with its own log. The pins of 3.1 come from the 3.0
# pin stage, which is built first.
DERIVATIVE_EARLY := grade-early tall-early tall31-early rf64-early

derivative-early: eco-sources rf64-sources $(TALL31_PIN_DEF)
	@mkdir -p $(BUILD)/ci
	@pids=""; \
	for target in $(DERIVATIVE_EARLY); do \
	    $(MAKE) --no-print-directory $$target JOBS=4 LAYOUT_THREADS=4 > $(BUILD)/ci/$$target.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for target in $(DERIVATIVE_EARLY); do echo "== $$target"; cat $(BUILD)/ci/$$target.log; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off, every check on the rebuilt layouts
# ----------------------------------------------------------------------------

# The own checks beside the sign-off command, on one release's final
# database. CHECK_DIR is the final folder, CHECK_TREE the sources it was
# built from, and SPARES=1 adds the spare report.
CHECK_DIR  ?= $(LAYOUT_DIR)
CHECK_TREE ?= .
SPARES     ?= 0
VT_FLAGS   ?=
FLOORPLAN_FLAGS ?= --setup flow/floorplan.tcl flow/setup.tcl

level-checks: $(CHECK_DIR)/final.def $(CHECK_DIR)/final.v
	python3 checks/floorplan_check.py --def $(CHECK_DIR)/final.def --floorplan-def $(CHECK_DIR)/floorplan.def \
	  --chains $(CHECK_DIR)/scan_chains.txt $(FLOORPLAN_FLAGS)
	python3 checks/slice_placement.py --def $(CHECK_DIR)/final.def --slots $(CHECK_DIR)/slice_slots.txt
	python3 checks/vt_share.py --def $(CHECK_DIR)/final.def $(VT_FLAGS)
	if [ "$(SPARES)" = 1 ]; then \
	    python3 checks/spare_report.py --def $(CHECK_DIR)/final.def --out $(CHECK_DIR)/spare_report.txt \
	      $(SPARE_FLAGS); \
	fi
	$(MAKE) clock-report FINAL_DIR=$(CHECK_DIR)
	$(MAKE) -C $(CHECK_TREE) scan-shift SCAN_NETLIST=$(abspath $(CHECK_DIR)/final.v) \
	  SCAN_CHAINS=$(abspath $(CHECK_DIR)/scan_chains.txt)
	$(MAKE) -C $(CHECK_TREE) xprop

# The final DEFs of 1.0 to 1.3, 2.0, 3.0 and 4.0 built here against those
# of their release runs (design commits ef225e4, dfdad89, 782915c, c900320,
# 7c81aa8, 289d717 and 1b9eeaf), and those of 3.1 and 1.4 against the
# working copy's builds that their release runs repeat
release-defs: $(LAYOUT_DIR)/final.def $(ECO_1_1_DIR)/final.def $(ECO_1_2_DIR)/final.def $(ECO_1_3_DIR)/final.def \
		$(ECO_1_4_DIR)/final.def $(GRADE_DIR)/final.def $(TALL_DIR)/final.def $(TALL31_DIR)/final.def \
		$(RF64_DIR)/final.def
	sha256sum -c checks/release_defs.sha256

# The layout deck's windows of the 1.2 sign-off draws that hold the cells
# of the metal change; DRC_DIRS lists the drc folders of the draws
DRC_DIRS ?= $(BUILD)/signoff/yuv_sampler-1.2/drc
drc-windows: $(ECO_1_2_DIR)/final.odb
	$(PYTHON_EXE) checks/drc_windows.py --drc $(DRC_DIRS) --cells $(ECO_1_2_DIR)/reports/changed_cells.txt

# The same for 1.3, whose cells of the change are the added, resized and
# removed ones and every cell that changed flavor, over the whole die. The
# cells that no draw checked are listed in drc_windows.txt.
DRC_DIRS_1_3 ?= $(BUILD)/signoff/yuv_sampler-1.3/drc
drc-windows-1.3: $(ECO_1_3_DIR)/final.odb
	python3 checks/changed_cells.py --final $(ECO_1_3_DIR)/final.def --start $(ECO_1_2_DIR)/final.def \
	  --changed $(ECO_1_3_DIR)/reports/added_cells.txt $(ECO_1_3_DIR)/reports/resized_port_buffers.txt \
	  $(ECO_1_3_DIR)/reports/vt_moves.txt --removed $(ECO_1_3_DIR)/reports/removed_cells.txt \
	  --out $(ECO_1_3_DIR)/reports/drc_cells.txt
	$(PYTHON_EXE) checks/drc_windows.py --drc $(DRC_DIRS_1_3) --cells $(ECO_1_3_DIR)/reports/drc_cells.txt \
	  > $(ECO_1_3_DIR)/reports/drc_windows.txt; status=$$?; \
	grep -v '^not checked' $(ECO_1_3_DIR)/reports/drc_windows.txt; \
	echo "$$(grep -c '^not checked' $(ECO_1_3_DIR)/reports/drc_windows.txt) cells not checked, listed in $(ECO_1_3_DIR)/reports/drc_windows.txt"; \
	exit $$status

# The supply change of 1.4 is the difference of the 1.3 and 1.4 GDS files
# on M7 to M9 and V7 and V8; 1.5 draws the same windows from the same GDS.
# The parts that no window held are listed in drc_windows.txt.
DRC_DIRS_1_4 ?= $(BUILD)/signoff/yuv_sampler-1.5/drc
drc-windows-1.4: $(ECO_1_3_DIR)/final.gds $(ECO_1_4_DIR)/final.gds
	@mkdir -p $(ECO_1_4_DIR)/reports
	$(PYTHON_EXE) checks/drc_windows.py --drc $(DRC_DIRS_1_4) --start-gds $(ECO_1_3_DIR)/final.gds \
	  --final-gds $(ECO_1_4_DIR)/final.gds --layers M7=70 V7=75 M8=80 V8=85 M9=90 \
	  > $(ECO_1_4_DIR)/reports/drc_windows.txt; status=$$?; \
	grep -v '^not checked' $(ECO_1_4_DIR)/reports/drc_windows.txt; \
	grep '^not checked: M' $(ECO_1_4_DIR)/reports/drc_windows.txt; \
	echo "$$(grep -c '^not checked' $(ECO_1_4_DIR)/reports/drc_windows.txt) pieces not checked, listed in $(ECO_1_4_DIR)/reports/drc_windows.txt"; \
	exit $$status

# The 1.2 final netlist against the 1.1 one, cone by cone: only the three
# read registers that the metal change patched may differ, in function or
# in form. With the 1.1 equivalence proof this covers the registers that
# the 1.2 equivalence check leaves undecided.
CONES_1_2 := $(ECO_1_2_DIR)/reports/final_cones
cones-1.2: $(ECO_1_1_DIR)/final.v $(ECO_1_2_DIR)/final.v
	python3 flow/eco_cones.py --old $(ECO_1_1_DIR)/final.v --new $(ECO_1_2_DIR)/final.v --liberty $(ECO_LIBERTY) \
	  --patch 'u_reg_block.rdata_q[0]/D' 'u_reg_block.rdata_q[1]/D' 'u_reg_block.rresp_q[1]/D' \
	  --keep 'u_reg_block.g_revision*' --tcl $(CONES_1_2).tcl --report $(CONES_1_2).rpt > $(CONES_1_2).txt \
	  || { cat $(CONES_1_2).txt; exit 1; }
	@cat $(CONES_1_2).txt
	@grep -q '^Changed in form only *0,' $(CONES_1_2).txt \
	  || { echo "cones: endpoints outside the patch changed in form"; exit 1; }

# Pins of the derivative over 30 um from their first or last cell, each
# explained in the floorplan document (YUV Sampler Floorplan, Section 18.5)
RF64_FAR_PINS := 'scan_*' 'fill_*' probe_valid probe_ready 'probe_chroma_x[1]' 'probe_chroma_y[0]' rst_n sample_ready

# The same for release 3.1 (YUV Sampler Floorplan, Section 19.5)
TALL31_FAR_PINS := 'scan_*' 'sample_*' fill_ready fill_plane

# Each release's own checks, the power breakdown of 1.2 to 1.4, 2.0, 3.0,
# 3.1 and 4.0, the views of 1.3 to 1.5, the 1.2 GHz grade and the
# derivatives, and the slack between the clocks of 1.5, 2.1, 3.2 and 4.1
final-checks:
	@status=0; \
	$(MAKE) release-defs || status=1; \
	$(MAKE) cones-1.2 || status=1; \
	echo "checks: release 1.0"; \
	$(MAKE) -k level-checks CHECK_DIR=$(LAYOUT_DIR) CHECK_TREE=. || status=1; \
	echo "checks: release 1.1"; \
	$(MAKE) -k level-checks CHECK_DIR=$(ECO_1_1_DIR) CHECK_TREE=$(ECO_1_1_DIR)/src SPARES=1 \
	  SPARE_FLAGS="--revision 0x0101" || status=1; \
	echo "checks: release 1.2"; \
	$(MAKE) -k level-checks CHECK_DIR=$(ECO_1_2_DIR) CHECK_TREE=$(ECO_1_2_DIR)/src SPARES=1 \
	  SPARE_FLAGS="--used $(ECO_1_2_DIR)/reports/spares_used.txt --revision 0x0102" || status=1; \
	echo "checks: release 1.3"; \
	$(MAKE) -k level-checks CHECK_DIR=$(ECO_1_3_DIR) CHECK_TREE=$(ECO_1_2_DIR)/src SPARES=1 \
	  SPARE_FLAGS="--used $(ECO_1_2_DIR)/reports/spares_used.txt --revision 0x0102" \
	  VT_FLAGS="--reference $(ECO_1_2_DIR)/final.def" || status=1; \
	$(MAKE) hold-report FINAL_DIR=$(ECO_1_3_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-1.3/parasitics \
	  HOLD_LIMIT=1600 || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(ECO_1_2_DIR) POWER_RUN=$(BUILD)/signoff/yuv_sampler-1.2 || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(ECO_1_3_DIR) POWER_RUN=$(BUILD)/signoff/yuv_sampler-1.3 || status=1; \
	$(MAKE) views-1.3-check || status=1; \
	echo "checks: release 1.4"; \
	$(MAKE) -k level-checks CHECK_DIR=$(ECO_1_4_DIR) CHECK_TREE=$(ECO_1_2_DIR)/src SPARES=1 \
	  SPARE_FLAGS="--used $(ECO_1_2_DIR)/reports/spares_used.txt --revision 0x0102" \
	  VT_FLAGS="--reference $(ECO_1_2_DIR)/final.def" || status=1; \
	$(MAKE) hold-report FINAL_DIR=$(ECO_1_4_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-1.4/parasitics \
	  HOLD_LIMIT=1600 || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(ECO_1_4_DIR) POWER_RUN=$(BUILD)/signoff/yuv_sampler-1.4 || status=1; \
	$(MAKE) views-check || status=1; \
	echo "checks: release 2.0"; \
	$(MAKE) -k level-checks CHECK_DIR=$(GRADE_DIR) CHECK_TREE=$(ECO_1_2_DIR)/src SPARES=1 LAYOUT_SDC=$(GRADE_SDC) \
	  SPARE_FLAGS="--revision 0x0102 --read-ends u_reg_block.rdata_q" || status=1; \
	$(MAKE) hold-report FINAL_DIR=$(GRADE_DIR) LAYOUT_SDC=$(GRADE_SDC) \
	  SPEF_DIR=$(BUILD)/signoff/yuv_sampler-2.0/parasitics HOLD_LIMIT=1600 || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(GRADE_DIR) LAYOUT_SDC=$(GRADE_SDC) POWER_RUN=$(BUILD)/signoff/yuv_sampler-2.0 \
	  || status=1; \
	$(MAKE) grade-views-check || status=1; \
	echo "checks: release 3.0"; \
	$(MAKE) -k level-checks CHECK_DIR=$(TALL_DIR) CHECK_TREE=$(ECO_1_2_DIR)/src SPARES=1 \
	  FLOORPLAN_FLAGS="--setup tall/floorplan.tcl flow/setup.tcl --settings $(TALL_SETTINGS)" \
	  SPARE_FLAGS="--revision 0x0102 --read-ends u_reg_block.rdata_q" || status=1; \
	$(MAKE) hold-report FINAL_DIR=$(TALL_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-3.0/parasitics HOLD_LIMIT=1600 \
	  || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(TALL_DIR) POWER_RUN=$(BUILD)/signoff/yuv_sampler-3.0 || status=1; \
	$(MAKE) tall-views-check || status=1; \
	echo "checks: release 3.1"; \
	$(MAKE) -k level-checks CHECK_DIR=$(TALL31_DIR) CHECK_TREE=$(ECO_1_2_DIR)/src SPARES=1 \
	  FLOORPLAN_FLAGS="--setup tall_3_1/floorplan.tcl flow/setup.tcl --settings $(TALL31_SETTINGS)" \
	  SPARE_FLAGS="--revision 0x0102 --read-ends u_reg_block.rdata_q" || status=1; \
	python3 checks/port_distances.py --def $(TALL31_DIR)/final.def --allow $(TALL31_FAR_PINS) || status=1; \
	$(MAKE) hold-report FINAL_DIR=$(TALL31_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-3.1/parasitics HOLD_LIMIT=1600 \
	  || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(TALL31_DIR) POWER_RUN=$(BUILD)/signoff/yuv_sampler-3.1 || status=1; \
	$(MAKE) tall31-views-check || status=1; \
	echo "checks: release 4.0"; \
	$(MAKE) rf64-sources-check || status=1; \
	$(MAKE) bank-bench || status=1; \
	$(MAKE) -k level-checks CHECK_DIR=$(RF64_DIR) CHECK_TREE=$(RF64_TREE) SPARES=1 BANK_MACRO=$(RF64_MACRO) \
	  SIM_EXTRA=$(abspath $(RF64_SRC)/fakeregfile_64x64.sv) \
	  FLOORPLAN_FLAGS="--setup rf64/floorplan.tcl flow/setup.tcl --settings $(RF64_SETTINGS)" \
	  SPARE_FLAGS="--revision 0x0102 --read-ends u_reg_block.rdata_q" || status=1; \
	python3 checks/port_distances.py --def $(RF64_DIR)/final.def --allow $(RF64_FAR_PINS) || status=1; \
	$(MAKE) hold-report FINAL_DIR=$(RF64_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-4.0/parasitics HOLD_LIMIT=2000 \
	  BANK_MACRO=$(RF64_MACRO) || status=1; \
	$(MAKE) power-breakdown FINAL_DIR=$(RF64_DIR) POWER_RUN=$(BUILD)/signoff/yuv_sampler-4.0 BANK_MACRO=$(RF64_MACRO) \
	  POWER_LIMITS=signoff/yuv_sampler_rf64.limits.toml \
	  || status=1; \
	$(MAKE) rf64-views-check || status=1; \
	echo "checks: releases 1.5, 2.1, 3.2 and 4.1"; \
	$(MAKE) crossing-report FINAL_DIR=$(ECO_1_4_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-1.5/parasitics || status=1; \
	$(MAKE) crossing-report FINAL_DIR=$(GRADE_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-2.1/parasitics \
	  CROSSING_SDC_func="$(GRADE_SDC) constraints/clock_phase.sdc" || status=1; \
	$(MAKE) crossing-report FINAL_DIR=$(TALL31_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-3.2/parasitics || status=1; \
	$(MAKE) crossing-report FINAL_DIR=$(RF64_DIR) SPEF_DIR=$(BUILD)/signoff/yuv_sampler-4.1/parasitics \
	  BANK_MACRO=$(RF64_MACRO) || status=1; \
	exit $$status

# Every level from the committed files: release 1.0 to GDS, the changes of
# 1.1 to 1.4 on the databases before them, the 1.2 GHz grade and the
# derivatives from synthesis to GDS, the views of 1.3 to 1.5, the grade and
# the derivatives, the sign-off command on each release's configuration
# and the own checks. The sign-off runs go side by side, SIGNOFF_SIDE at a
# time with SIGNOFF_JOBS threads each, and each writes its own log under
# build/signoff. A run takes up to 4.5 GB, and nine at once ran this
# machine's 47 GB out of memory, so five go at a time. Each part runs even when one before it fails, and the
# target fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_SIDE ?= 5
SIGNOFF_JOBS ?= 3

signoff:
	@status=0; \
	$(MAKE) synth layout-final eco-final views views-1.3 grade-2.0 grade-views tall-3.0 tall-views tall-3.1 \
	  tall31-views rf64-4.0 rf64-views || status=1; \
	mkdir -p $(BUILD)/signoff; \
	printf '%s\n' $(CONFIGS) | xargs -P $(SIGNOFF_SIDE) -I {} bash -c '\
	    log=$(BUILD)/signoff/run_$$(basename {} .toml).log; \
	    start=$$(date +%s); \
	    $(SIGNOFF) run {} -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $$log 2>&1; \
	    code=$$?; \
	    echo "signoff: {} exit $$code in $$(( $$(date +%s) - start )) s, $$(tail -1 $$log)"; \
	    exit $$code' || status=1; \
	for config in $(CONFIGS); do tail -3 $(BUILD)/signoff/run_$$(basename $$config .toml).log; done; \
	$(MAKE) final-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

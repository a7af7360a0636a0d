# ============================================================================
# rf64.mk    The register-file derivative (release 4.0), synthesis to GDS
# ============================================================================

# The derivative is the 1.2 function at the 1.125 GHz grade's clocks with
# each bank built from two 64-word macros. Its sources are the 1.2 copy
# that eco.mk makes with the bank of rf64/ in place of the 1.2 bank; its
# floorplan, pins, grid, spare and tree stages stand in rf64/, and every
# file it builds lies under its own build folder.
RF64_SRC      := rf64
RF64_DIR      := build/rf64_4_0
RF64_TREE     := $(RF64_DIR)/src
RF64_FLOW     := $(RF64_DIR)/flow
RF64_VIEWS    := $(RF64_DIR)/views
RF64_MACRO    := fakeregfile_64x64
RF64_SDC      := constraints/func.sdc
RF64_NETLIST  := $(RF64_TREE)/build/synth/yuv_sampler.v
RF64_SETTINGS := $(RF64_SRC)/settings.json
# The copies that eco.mk makes hold no rf64/ folder.
RF64_CORE     := $(if $(wildcard $(RF64_SETTINGS)),$(shell python3 -c \
                 'import json; print(*json.load(open("$(RF64_SETTINGS)"))["core_um"])'))

# ----------------------------------------------------------------------------
# Sources and synthesis
# ----------------------------------------------------------------------------

# A copy of the 1.2 sources with the derivative's bank. Its synthesis reads
# the 64-word macro. The copy is replaced, and its time stamp renewed, only
# when its content changes, since a sign-off run may be reading it.
$(RF64_TREE)/.copied: $(ECO_1_2_DIR)/src/.patched $(call eco_sum,$(RF64_SRC)/bank_sram.sv)
	@rm -rf $(RF64_TREE).part
	@mkdir -p $(RF64_TREE).part
	@(cd $(ECO_1_2_DIR)/src && tar -cf - $(ECO_COPIED)) | tar -xf - -C $(RF64_TREE).part
	@cp $(RF64_SRC)/bank_sram.sv $(RF64_TREE).part/rtl/bank_sram.sv
	@if [ -f $@ ] && diff -rq --exclude=build --exclude=.copied $(RF64_TREE) $(RF64_TREE).part > /dev/null; then \
	    rm -rf $(RF64_TREE).part; \
	else \
	    if [ -d $(RF64_TREE)/build ]; then mv $(RF64_TREE)/build $(RF64_TREE).part/build; fi; \
	    rm -rf $(RF64_TREE); \
	    mv $(RF64_TREE).part $(RF64_TREE); \
	    touch $@; \
	    echo "rf64: 1.2 sources with the two-half bank in $(RF64_TREE)"; \
	fi

$(RF64_NETLIST): $(RF64_TREE)/.copied
	@echo "rf64: synthesis of $(RF64_TREE)"
	@$(MAKE) -C $(RF64_TREE) synth BANK_MACRO=$(RF64_MACRO) > $(RF64_DIR)/synthesis.log 2>&1 \
	    || { tail -20 $(RF64_DIR)/synthesis.log; echo "rf64: synthesis failed, see $(RF64_DIR)/synthesis.log"; exit 1; }
	@grep -h 'FLOW-04[012]' $(RF64_DIR)/synthesis.log || true

$(call eco_sum,$(RF64_NETLIST)): $(RF64_NETLIST)

.PHONY: rf64-sources rf64-synth
rf64-sources: $(RF64_TREE)/.copied
rf64-synth: $(RF64_NETLIST)

# Every sub-make of the derivative gets all of its settings, since one that
# left the netlist, the macro or the stage folder out would lay out another
# release in the derivative's folder. $(1) is the layout folder.
RF64_ARRANGEMENT ?=
rf64_layout = BANK_ARRANGEMENT=$(RF64_ARRANGEMENT) $(MAKE) --no-print-directory LAYOUT_DIR=$(1) \
              LAYOUT_NETLIST=$(RF64_NETLIST) LAYOUT_SDC=$(RF64_SDC) LAYOUT_CTS_START=spares \
              LAYOUT_CORE="$(RF64_CORE)" LAYOUT_STAGES=$(RF64_SRC) FINAL_DIR=$(RF64_DIR) VIEWS_DIR=$(RF64_VIEWS) \
              BANK_MACRO=$(RF64_MACRO) VIEWS_BANKS=20 VIEW_PERIODS="888.9 1777.8" \
              VIEWS_PHASE=constraints/clock_phase.sdc VIEWS_BEFORE=4_0

# ----------------------------------------------------------------------------
# Spare stage
# ----------------------------------------------------------------------------

# Spare clusters go in after placement and before the tree, at centres
# taken from the derivative's own unit regions. The rule serves the
# sub-make, whose stage folder is the derivative's.
ifeq ($(LAYOUT_STAGES),$(RF64_SRC))
$(LAYOUT_DIR)/spares.odb: $(LAYOUT_DIR)/place.odb $(call layout_sum,$(RF64_SRC)/spares.tcl) $(layout_common)
	$(call layout_stage,spares)
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ifneq ($(LAYOUT_DIR),$(RF64_FLOW))
$(RF64_FLOW)/final.odb: $(RF64_NETLIST) layout-force
	@$(call rf64_layout,$(RF64_FLOW)) $@
endif

# ----------------------------------------------------------------------------
# Hold by need and flavor recovery
# ----------------------------------------------------------------------------

# The three stages of release 1.3 on the derivative's routed database, with
# the recovery stage of the 1.2 GHz grade, as for the tall derivative
RF64_RECOVERY := $(RF64_DIR)/recovery
rf64_recovery_common = $(call eco_sum,eco/setup.tcl eco/1.3/setup.tcl flow/setup.tcl $(RF64_SDC))

# $(1) stage, $(2) its script
define rf64_recovery_stage
	@mkdir -p $(RF64_RECOVERY)
	@echo "rf64: recovery $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(RF64_RECOVERY) BASE_DATABASE=$(RF64_FLOW)/final.odb SDC_FILE=$(RF64_SDC) BANK_MACRO=$(RF64_MACRO) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
	   > $(RF64_RECOVERY)/$(1).log 2>&1; then \
	    echo "rf64: recovery $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(RF64_RECOVERY)/$(1).log; \
	    echo "rf64: recovery $(1) failed, see $(RF64_RECOVERY)/$(1).log"; \
	    exit 1; \
	fi
endef

$(RF64_RECOVERY)/eco_unpad.odb: $(RF64_FLOW)/final.odb $(call eco_sum,eco/1.3/unpad.tcl) $(rf64_recovery_common)
	$(call rf64_recovery_stage,unpad,eco/1.3/unpad.tcl)

$(RF64_RECOVERY)/eco_recover.odb: $(RF64_RECOVERY)/eco_unpad.odb $(call eco_sum,grade/1200/recover.tcl) \
		$(rf64_recovery_common)
	$(call rf64_recovery_stage,recover,grade/1200/recover.tcl)

$(RF64_RECOVERY)/final.odb: $(RF64_RECOVERY)/eco_recover.odb $(call eco_sum,eco/1.3/finish.tcl) \
		$(rf64_recovery_common)
	$(call rf64_recovery_stage,finish,eco/1.3/finish.tcl)

# ----------------------------------------------------------------------------
# Final folder
# ----------------------------------------------------------------------------

# The files that sign-off and the own checks read
$(RF64_DIR)/final.odb $(RF64_DIR)/final.def $(RF64_DIR)/final.v &: $(RF64_RECOVERY)/final.odb
	cp $(RF64_RECOVERY)/final.odb $(RF64_RECOVERY)/final.def $(RF64_RECOVERY)/final.v $(RF64_DIR)/

$(RF64_DIR)/floorplan.def $(RF64_DIR)/scan_chains.txt $(RF64_DIR)/slice_slots.txt &: $(RF64_FLOW)/final.odb
	cp $(RF64_FLOW)/floorplan.def $(RF64_FLOW)/scan_chains.txt $(RF64_FLOW)/slice_slots.txt $(RF64_DIR)/

$(RF64_DIR)/final.gds: BANK_MACRO := $(RF64_MACRO)
$(RF64_DIR)/final.gds: $(RF64_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(RF64_DIR))

$(RF64_DIR)/final.png: $(RF64_DIR)/final.def $(RF64_DIR)/slice_slots.txt $(call eco_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(RF64_DIR)/final.def -rd bank=$(RF64_MACRO) \
	    -rd slots=$(RF64_DIR)/slice_slots.txt \
	    -rd out=$@

RF64_FINAL_FILES := final.odb final.def final.v final.gds final.png floorplan.def scan_chains.txt slice_slots.txt

.PHONY: rf64-place rf64-layout rf64-4.0 rf64-views rf64-views-check
rf64-place: $(RF64_NETLIST)
	@$(call rf64_layout,$(RF64_FLOW)) $(RF64_FLOW)/place.odb $(RF64_FLOW)/layout.png

rf64-layout: $(RF64_NETLIST)
	@$(call rf64_layout,$(RF64_FLOW)) layout-final

rf64-4.0: $(addprefix $(RF64_DIR)/,$(RF64_FINAL_FILES))

rf64-views: rf64-4.0
	@$(call rf64_layout,$(RF64_FLOW)) views

rf64-views-check: rf64-views
	@$(call rf64_layout,$(RF64_FLOW)) views-check

# ----------------------------------------------------------------------------
# Comparison of the macro arrangements
# ----------------------------------------------------------------------------

# Each arrangement of rf64/floorplan.tcl through placement with a global
# route, the spare stage and the clock tree with the same settings, side by
# side in folders of their own, then their read paths, the drop estimate
# with the derivative's feed points, and the table of rf64/compare.py
RF64_COMPARE      := $(RF64_DIR)/compare
RF64_ARRANGEMENTS := stacked facing

rf64-compare: $(RF64_NETLIST)
	@mkdir -p $(RF64_COMPARE)
	@pids=""; \
	for arrangement in $(RF64_ARRANGEMENTS); do \
	    $(MAKE) --no-print-directory RF64_ARRANGEMENT=$$arrangement LAYOUT_THREADS=4 \
	        rf64-compare-one RF64_COMPARE_DIR=$(RF64_COMPARE)/$$arrangement \
	        > $(RF64_COMPARE)/$$arrangement.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for arrangement in $(RF64_ARRANGEMENTS); do tail -3 $(RF64_COMPARE)/$$arrangement.log; done; \
	[ $$status = 0 ] || exit 1
	@$(MAKE) --no-print-directory rf64-read-paths
	@for arrangement in $(RF64_ARRANGEMENTS); do \
	    $(MAKE) --no-print-directory ir-estimate ESTIMATE_LAYOUT=$(RF64_COMPARE)/$$arrangement \
	        ESTIMATE_DIR=$(RF64_COMPARE)/ir/$$arrangement IR_SOURCES=signoff/yuv_sampler_4_0.power.toml \
	        IR_LIMITS=signoff/yuv_sampler_rf64.limits.toml BANK_MACRO=$(RF64_MACRO) || exit 1; \
	done
	python3 $(RF64_SRC)/compare.py $(RF64_COMPARE)/ir $(addprefix $(RF64_COMPARE)/,$(RF64_ARRANGEMENTS)) \
	    | tee $(RF64_COMPARE)/table.txt

.PHONY: rf64-compare rf64-compare-one
rf64-compare-one:
	@mkdir -p $(RF64_COMPARE_DIR)
	@$(call rf64_layout,$(RF64_COMPARE_DIR)) $(RF64_COMPARE_DIR)/place.odb $(RF64_COMPARE_DIR)/layout.png \
	    $(RF64_COMPARE_DIR)/clock_tree.odb

# The read paths through the macros of each compared arrangement, at
# placement and after the tree
.PHONY: rf64-read-paths
rf64-read-paths:
	@for arrangement in $(RF64_ARRANGEMENTS); do \
	    for stage in place clock_tree; do \
	        BUILD_DIR=$(RF64_COMPARE)/$$arrangement SDC_FILE=$(RF64_SDC) BANK_MACRO=$(RF64_MACRO) READ_STAGE=$$stage \
	        laypnr -threads 4 -no_splash -exit flow/read_path.tcl \
	        > $(RF64_COMPARE)/$$arrangement/read_path_$$stage.log 2>&1 \
	        || { tail -20 $(RF64_COMPARE)/$$arrangement/read_path_$$stage.log; exit 1; }; \
	        echo "$$arrangement $$stage: $$(grep '^Read summary' $(RF64_COMPARE)/$$arrangement/read_path_$$stage.log)"; \
	    done; \
	done

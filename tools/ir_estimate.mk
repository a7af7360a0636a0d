# ============================================================================
# ir_estimate.mk    Workload power of the own drop estimate
# ============================================================================

# The drop analysis reads these from its environment, also when the ir
# target of layout.mk or tall.mk runs it. IR_BENCH is a sign-off run of the
# same function at the same clocks, and IR_MACRO_EDGES (PIN=RATE,... for
# one macro, in edges per second) and IR_LOGIC_MW stand in for it.
IR_LIMITS      ?= signoff/yuv_sampler.limits.toml
IR_BENCH       ?= $(BUILD)/signoff/yuv_sampler-3.0
IR_MACRO_EDGES ?=
IR_LOGIC_MW    ?=

export IR_LIMITS IR_BENCH IR_MACRO_EDGES IR_LOGIC_MW

# ----------------------------------------------------------------------------
# Estimate of a placed database
# ----------------------------------------------------------------------------

# The drop of a placement that is already built, such as one arrangement
# of a comparison. No rule here lays anything out, so a folder without its
# place.odb fails.
ESTIMATE_LAYOUT ?=
ESTIMATE_DIR    ?= $(BUILD)/ir_estimate/$(notdir $(ESTIMATE_LAYOUT))

.PHONY: ir-estimate
ir-estimate:
	@test -n "$(ESTIMATE_LAYOUT)" || { echo "ir-estimate needs ESTIMATE_LAYOUT"; exit 1; }
	@test -f $(ESTIMATE_LAYOUT)/place.odb || { echo "ir-estimate: $(ESTIMATE_LAYOUT)/place.odb is missing"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@echo "layout: ir_estimate $(ESTIMATE_LAYOUT)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(ESTIMATE_LAYOUT) IR_DIR=$(ESTIMATE_DIR) POWER_SOURCES=$(IR_SOURCES) \
	   laypnr -threads $(IR_THREADS) -no_splash -exit flow/ir_analysis.tcl \
	   > $(ESTIMATE_DIR)/ir_analysis.log 2>&1; then \
	    grep -E '^(bench|macro |Power)' $(ESTIMATE_DIR)/ir_analysis.log; \
	    cat $(ESTIMATE_DIR)/ir_summary.txt; \
	    echo "layout: ir_estimate done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(ESTIMATE_DIR)/ir_analysis.log; \
	    echo "layout: ir_estimate failed, see $(ESTIMATE_DIR)/ir_analysis.log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Estimate at every placement of the bump array
# ----------------------------------------------------------------------------

# The own estimate of one database at the 32 placements of the bump array
# on a 10 um lattice, with feed points written from its own DEF, so that a
# candidate grid can be judged before any sign-off run. LATTICE_STEP sets
# the lattice, and LATTICE_SHIFTS (X,Y ...) replaces it by those shifts
# (0,0 is the configured placement). LATTICE_DEF is the
# DEF of LATTICE_DATABASE, LATTICE_CONFIG gives the pitch, pad and rail.
# LATTICE_SHARES=1 adds the share of each layer and via level in the drop
# of the worst macro, LATTICE_DECK=1 each net's network as a SPICE deck.
LATTICE_DATABASE ?=
LATTICE_DEF      ?= $(basename $(LATTICE_DATABASE)).def
LATTICE_CONFIG   ?= signoff/yuv_sampler_3_0.toml
LATTICE_DIR      ?= $(BUILD)/ir_lattice/$(notdir $(patsubst %/,%,$(dir $(LATTICE_DATABASE))))
LATTICE_DECK     ?=
LATTICE_SHARES   ?=
LATTICE_STEP     ?= 10
LATTICE_SHIFTS   ?=

.PHONY: ir-lattice
ir-lattice:
	@test -n "$(LATTICE_DATABASE)" || { echo "ir-lattice needs LATTICE_DATABASE"; exit 1; }
	@test -f $(LATTICE_DATABASE) || { echo "ir-lattice: $(LATTICE_DATABASE) is missing"; exit 1; }
	@mkdir -p $(LATTICE_DIR)
	python3 flow/bump_placements.py sources --config $(LATTICE_CONFIG) --def $(LATTICE_DEF) --out $(LATTICE_DIR)/sources \
	  $(if $(LATTICE_SHIFTS),--shifts $(LATTICE_SHIFTS),--lattice $(LATTICE_STEP))
	@echo "layout: ir_lattice $(LATTICE_DATABASE)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(dir $(LATTICE_DATABASE)) IR_DATABASE=$(LATTICE_DATABASE) IR_DIR=$(LATTICE_DIR) \
	   IR_SOURCE_LIST=$(LATTICE_DIR)/sources/sources.txt IR_DECK=$(LATTICE_DECK) IR_SHARES=$(LATTICE_SHARES) \
	   laypnr -threads $(IR_THREADS) -no_splash -exit flow/ir_analysis.tcl \
	   > $(LATTICE_DIR)/ir_analysis.log 2>&1; then \
	    grep -E '^(bench|macro |Power)' $(LATTICE_DIR)/ir_analysis.log; \
	    python3 flow/ir_lattice.py $(LATTICE_DIR)/ir_summary.txt; \
	    echo "layout: ir_lattice done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(LATTICE_DIR)/ir_analysis.log; \
	    echo "layout: ir_lattice failed, see $(LATTICE_DIR)/ir_analysis.log"; \
	    exit 1; \
	fi

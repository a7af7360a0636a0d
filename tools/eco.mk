# ============================================================================
# eco.mk    Engineering changes on the routed databases of releases
# ============================================================================

# Each change has a folder under eco/ with its patch of the sources, its
# stage scripts and its sign-off design file. The patch goes onto a copy of
# the sources of the release before it, under build/, and that copy is
# synthesized on its own. The start of release 1.1 is the 1.0 database
# that this checkout builds, and the start of 1.2 is the final database of
# 1.1.
ECO_COPIED   := Makefile design.json rtl tb model tests constraints tools flow checks
ECO_SOURCES  := Makefile design.json $(sort $(shell find rtl tb model tests constraints tools flow checks -name __pycache__ -prune -o -type f -print))
ECO_LIBERTY   = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*LVT_SS_nldm_2*.lib*) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

ECO_1_1_DIR  := build/eco_1_1
ECO_1_2_DIR  := build/eco_1_2

eco_sum = $(patsubst %,build/eco_sums/%.sha256,$(1))

build/eco_sums/%.sha256: layout-force
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------

# $(1) copy folder, $(2) tree to copy, $(3) patch. The copy keeps its own
# build folder, so its synthesis reruns only for new content.
define eco_copy
	@rm -rf $(1).part
	@mkdir -p $(1).part
	@(cd $(2) && tar -cf - $(ECO_COPIED)) | tar -xf - -C $(1).part
	@patch -d $(1).part -p1 --quiet --no-backup-if-mismatch < $(3) \
	    || { echo "eco: $(3) does not apply to $(2)"; rm -rf $(1).part; exit 1; }
	@if [ -d $(1)/build ]; then mv $(1)/build $(1).part/build; fi
	@rm -rf $(1)
	@mv $(1).part $(1)
	@touch $(1)/.patched
	@echo "eco: $(3) applied to a copy of $(2) in $(1)"
endef

# $(1) copy folder, $(2) log
define eco_synth
	@echo "eco: synthesis of $(1)"
	@$(MAKE) -C $(1) synth > $(2) 2>&1 || { tail -20 $(2); echo "eco: synthesis failed, see $(2)"; exit 1; }
endef

$(ECO_1_1_DIR)/src/.patched: $(call eco_sum,eco/1.1/change.patch $(ECO_SOURCES))
	@mkdir -p $(ECO_1_1_DIR)
	$(call eco_copy,$(ECO_1_1_DIR)/src,.,eco/1.1/change.patch)

$(ECO_1_2_DIR)/src/.patched: $(ECO_1_1_DIR)/src/.patched $(call eco_sum,eco/1.2/change.patch)
	@mkdir -p $(ECO_1_2_DIR)
	$(call eco_copy,$(ECO_1_2_DIR)/src,$(ECO_1_1_DIR)/src,eco/1.2/change.patch)

$(ECO_1_1_DIR)/src/build/synth/yuv_sampler.v: $(ECO_1_1_DIR)/src/.patched
	$(call eco_synth,$(ECO_1_1_DIR)/src,$(ECO_1_1_DIR)/synthesis.log)

$(ECO_1_2_DIR)/src/build/synth/yuv_sampler.v: $(ECO_1_2_DIR)/src/.patched
	$(call eco_synth,$(ECO_1_2_DIR)/src,$(ECO_1_2_DIR)/synthesis.log)

# The stages follow the content of each copy's netlist, not its date.
ECO_1_1_NETLIST := $(ECO_1_1_DIR)/src/build/synth/yuv_sampler.v
ECO_1_2_NETLIST := $(ECO_1_2_DIR)/src/build/synth/yuv_sampler.v
$(call eco_sum,$(ECO_1_1_NETLIST)): $(ECO_1_1_NETLIST)
$(call eco_sum,$(ECO_1_2_NETLIST)): $(ECO_1_2_NETLIST)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_1_1_DIR)/src/.patched $(ECO_1_2_DIR)/src/.patched
eco-synth: $(ECO_1_1_DIR)/src/build/synth/yuv_sampler.v $(ECO_1_2_DIR)/src/build/synth/yuv_sampler.v

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(1) change folder under eco/, $(2) stage script, $(3) build folder,
# $(4) start database
define eco_stage
	@mkdir -p $(3)
	@echo "eco: $(1) $(2)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(3) BASE_DATABASE=$(4) SDC_FILE=$(LAYOUT_SDC) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit eco/$(1)/$(2).tcl \
	   > $(3)/$(2).log 2>&1; then \
	    echo "eco: $(1) $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(3)/$(2).log; \
	    echo "eco: $(1) $(2) failed, see $(3)/$(2).log"; \
	    exit 1; \
	fi
endef

eco_common = $(call eco_sum,eco/setup.tcl flow/setup.tcl $(LAYOUT_SDC))

# $(1) build folder
define eco_gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	    -rd def=$(1)/final.def -rd bank=$(BANK_MACRO) \
	    -rd out=$(1)/final.part.gds
	mv $(1)/final.part.gds $(1)/final.gds
endef

# ----------------------------------------------------------------------------
# Release 1.1: ID register and spare cells
# ----------------------------------------------------------------------------

# The registers whose next state the 1.1 RTL changes
ECO_1_1_PATCH := u_reg_block.rdata_q[0]/D u_reg_block.rdata_q[1]/D u_reg_block.rdata_q[2]/D \
                 u_reg_block.rdata_q[3]/D u_reg_block.rdata_q[4]/D u_reg_block.rdata_q[5]/D \
                 u_reg_block.rdata_q[6]/D u_reg_block.rdata_q[7]/D u_reg_block.rdata_q[8]/D \
                 u_reg_block.rdata_q[9]/D u_reg_block.rdata_q[10]/D u_reg_block.rdata_q[11]/D \
                 u_reg_block.rdata_q[12]/D u_reg_block.rdata_q[13]/D u_reg_block.rdata_q[14]/D \
                 u_reg_block.rdata_q[15]/D u_reg_block.rdata_q[16]/D u_reg_block.rdata_q[17]/D \
                 u_reg_block.rdata_q[20]/D u_reg_block.rdata_q[22]/D u_reg_block.rdata_q[24]/D \
                 u_reg_block.rdata_q[27]/D u_reg_block.rdata_q[28]/D u_reg_block.rdata_q[30]/D \
                 u_reg_block.rresp_q[1]/D
ECO_1_1_START := $(LAYOUT_DIR)/final.odb

$(ECO_1_1_DIR)/cones.tcl: build/synth/yuv_sampler.v $(call eco_sum,$(ECO_1_1_NETLIST) flow/eco_cones.py)
	@mkdir -p $(ECO_1_1_DIR)/reports
	python3 flow/eco_cones.py --old build/synth/yuv_sampler.v --new $(ECO_1_1_DIR)/src/build/synth/yuv_sampler.v \
	    --liberty $(ECO_LIBERTY) --patch $(foreach point,$(ECO_1_1_PATCH),'$(point)') \
	    --keep 'u_reg_block.g_revision*' --tcl $@ --report $(ECO_1_1_DIR)/reports/eco_cones.rpt

$(ECO_1_1_DIR)/eco_patch.odb: $(ECO_1_1_START) $(ECO_1_1_DIR)/cones.tcl $(call eco_sum,eco/1.1/patch.tcl) $(eco_common)
	$(call eco_stage,1.1,patch,$(ECO_1_1_DIR),$(ECO_1_1_START))

$(ECO_1_1_DIR)/eco_repair.odb: $(ECO_1_1_DIR)/eco_patch.odb $(call eco_sum,eco/1.1/repair.tcl) $(eco_common)
	$(call eco_stage,1.1,repair,$(ECO_1_1_DIR),$(ECO_1_1_START))

# The finish stage writes final.odb, final.def and final.v. The floorplan,
# chain and slot files of the start come along for the checks.
$(ECO_1_1_DIR)/final.odb: $(ECO_1_1_DIR)/eco_repair.odb $(call eco_sum,eco/1.1/finish.tcl) $(eco_common)
	$(call eco_stage,1.1,finish,$(ECO_1_1_DIR),$(ECO_1_1_START))
	cp $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/slice_slots.txt $(ECO_1_1_DIR)/

$(ECO_1_1_DIR)/final.def $(ECO_1_1_DIR)/final.v $(ECO_1_1_DIR)/floorplan.def $(ECO_1_1_DIR)/scan_chains.txt \
	$(ECO_1_1_DIR)/slice_slots.txt $(ECO_1_1_DIR)/base_cells.txt: $(ECO_1_1_DIR)/final.odb ;

$(ECO_1_1_DIR)/final.gds: $(ECO_1_1_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(ECO_1_1_DIR))

# The frozen section of the 1.1 configuration, from the change's reports
.PHONY: frozen-exceptions-1.1
frozen-exceptions-1.1: $(ECO_1_1_DIR)/final.odb
	python3 eco/1.1/frozen_exceptions.py --start $(LAYOUT_DIR)/final.def \
	  --removed $(ECO_1_1_DIR)/reports/eco_removed.txt --fillers $(ECO_1_1_DIR)/reports/eco_replaced_fillers.txt \
	  --added $(ECO_1_1_DIR)/reports/eco_added.txt --out signoff/yuv_sampler_1_1.frozen.toml \
	  --filler-list runs/release_1_1_replaced_fillers.txt

# ----------------------------------------------------------------------------
# Release 1.2: STATUS register, by metal alone on the spares of 1.1
# ----------------------------------------------------------------------------

ECO_1_2_START := $(ECO_1_1_DIR)/final.odb

$(ECO_1_2_DIR)/metal_patch.odb: $(ECO_1_2_START) $(call eco_sum,eco/1.2/metal_patch.tcl eco/1.2/spares.tcl) \
		$(eco_common)
	$(call eco_stage,1.2,metal_patch,$(ECO_1_2_DIR),$(ECO_1_2_START))

$(ECO_1_2_DIR)/final.odb: $(ECO_1_2_DIR)/metal_patch.odb $(call eco_sum,eco/1.2/metal_finish.tcl) $(eco_common)
	$(call eco_stage,1.2,metal_finish,$(ECO_1_2_DIR),$(ECO_1_2_START))
	cp $(ECO_1_1_DIR)/floorplan.def $(ECO_1_1_DIR)/scan_chains.txt $(ECO_1_1_DIR)/slice_slots.txt $(ECO_1_2_DIR)/

$(ECO_1_2_DIR)/final.def $(ECO_1_2_DIR)/final.v $(ECO_1_2_DIR)/floorplan.def $(ECO_1_2_DIR)/scan_chains.txt \
	$(ECO_1_2_DIR)/slice_slots.txt: $(ECO_1_2_DIR)/final.odb ;

# The logic that the 1.2 layout carries, as the netlist that sign-off
# compares the final netlist with: the 1.0 synthesis, in whose form the
# layout still is, with the cones of the endpoints whose function changed
# since 1.0 taken from the 1.2 synthesis. Those are the endpoints that 1.1
# patched (the three of 1.2 are among them); the script fails if any other
# endpoint changed its function.
ECO_1_2_CHANGED := $(ECO_1_1_PATCH)

$(ECO_1_2_DIR)/functional.v: build/synth/yuv_sampler.v \
		$(call eco_sum,$(ECO_1_2_NETLIST) flow/eco_netlist.py flow/eco_cones.py)
	@mkdir -p $(ECO_1_2_DIR)/reports
	python3 flow/eco_netlist.py --old build/synth/yuv_sampler.v --new $(ECO_1_2_NETLIST) \
	    --liberty $(ECO_LIBERTY) --patch $(foreach point,$(ECO_1_2_CHANGED),'$(point)') \
	    --keep 'u_reg_block.g_revision*' --prefix eco12_ --out $@ --report $(ECO_1_2_DIR)/reports/functional.rpt

$(ECO_1_2_DIR)/final.gds: $(ECO_1_2_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(ECO_1_2_DIR))

$(ECO_1_2_DIR)/final.png: $(ECO_1_2_DIR)/final.def $(call eco_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(ECO_1_2_DIR)/final.def \
	    -rd slots=$(ECO_1_2_DIR)/slice_slots.txt \
	    -rd used=$(ECO_1_2_DIR)/reports/spares_used.txt \
	    -rd out=$@

# ----------------------------------------------------------------------------
# Release 1.3: power and area recovery on the routed 1.2 database
# ----------------------------------------------------------------------------

# No source changes: the stages take hold cells out where their ends hold,
# pad the rest with fewer and larger delay cells, and move cells to a
# higher threshold voltage where setup allows.
ECO_1_3_DIR    := build/eco_1_3
ECO_1_3_START  := $(ECO_1_2_DIR)/final.odb
eco_1_3_common  = $(call eco_sum,eco/1.3/setup.tcl) $(eco_common)

$(ECO_1_3_DIR)/eco_unpad.odb: $(ECO_1_3_START) $(call eco_sum,eco/1.3/unpad.tcl) $(eco_1_3_common)
	$(call eco_stage,1.3,unpad,$(ECO_1_3_DIR),$(ECO_1_3_START))

$(ECO_1_3_DIR)/eco_recover.odb: $(ECO_1_3_DIR)/eco_unpad.odb $(call eco_sum,eco/1.3/recover.tcl) $(eco_1_3_common)
	$(call eco_stage,1.3,recover,$(ECO_1_3_DIR),$(ECO_1_3_START))

$(ECO_1_3_DIR)/final.odb: $(ECO_1_3_DIR)/eco_recover.odb $(call eco_sum,eco/1.3/finish.tcl) $(eco_1_3_common)
	$(call eco_stage,1.3,finish,$(ECO_1_3_DIR),$(ECO_1_3_START))
	cp $(ECO_1_2_DIR)/floorplan.def $(ECO_1_2_DIR)/scan_chains.txt $(ECO_1_2_DIR)/slice_slots.txt $(ECO_1_3_DIR)/

$(ECO_1_3_DIR)/final.def $(ECO_1_3_DIR)/final.v $(ECO_1_3_DIR)/floorplan.def $(ECO_1_3_DIR)/scan_chains.txt \
	$(ECO_1_3_DIR)/slice_slots.txt: $(ECO_1_3_DIR)/final.odb ;

$(ECO_1_3_DIR)/final.gds: $(ECO_1_3_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(ECO_1_3_DIR))

# The picture marks the cells that the change added or resized: the cells
# of the start, less the resized port buffers, are drawn as they were.
$(ECO_1_3_DIR)/final.png: $(ECO_1_3_DIR)/final.def $(call eco_sum,flow/picture.py)
	awk 'NR == FNR { resized[$$1] = 1; next } !($$1 in resized)' \
	    $(ECO_1_3_DIR)/reports/resized_port_buffers.txt $(ECO_1_3_DIR)/base_cells.txt \
	    > $(ECO_1_3_DIR)/reports/unchanged_cells.txt
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(ECO_1_3_DIR)/final.def \
	    -rd slots=$(ECO_1_3_DIR)/slice_slots.txt \
	    -rd base=$(ECO_1_3_DIR)/reports/unchanged_cells.txt \
	    -rd out=$@

# The frozen section of the 1.3 configuration, from the change's reports
.PHONY: frozen-exceptions-1.3
frozen-exceptions-1.3: $(ECO_1_3_DIR)/final.odb
	python3 eco/1.3/frozen_exceptions.py --start $(ECO_1_2_DIR)/final.def \
	  --removed $(ECO_1_3_DIR)/reports/removed_cells.txt \
	  --out signoff/yuv_sampler_1_3.frozen.toml

# ----------------------------------------------------------------------------
# Release 1.4: edge straps of the top supply layers on the routed 1.3
# database
# ----------------------------------------------------------------------------

# Only M8, M9 and the V7 and V8 vias change. SUPPLY_EDGES names the edges
# that get a strap (all four if empty).
ECO_1_4_DIR   := build/eco_1_4
ECO_1_4_START := $(ECO_1_3_DIR)/final.odb
SUPPLY_EDGES  ?=
export SUPPLY_EDGES

$(ECO_1_4_DIR)/eco_supply.odb: $(ECO_1_4_START) $(call eco_sum,eco/1.4/supply.tcl) $(eco_common)
	$(call eco_stage,1.4,supply,$(ECO_1_4_DIR),$(ECO_1_4_START))

$(ECO_1_4_DIR)/final.odb: $(ECO_1_4_DIR)/eco_supply.odb $(call eco_sum,eco/1.4/finish.tcl) $(eco_1_3_common)
	$(call eco_stage,1.4,finish,$(ECO_1_4_DIR),$(ECO_1_4_START))
	cp $(ECO_1_3_DIR)/floorplan.def $(ECO_1_3_DIR)/scan_chains.txt $(ECO_1_3_DIR)/slice_slots.txt $(ECO_1_4_DIR)/

$(ECO_1_4_DIR)/final.def $(ECO_1_4_DIR)/final.v $(ECO_1_4_DIR)/floorplan.def $(ECO_1_4_DIR)/scan_chains.txt \
	$(ECO_1_4_DIR)/slice_slots.txt: $(ECO_1_4_DIR)/final.odb ;

$(ECO_1_4_DIR)/final.gds: $(ECO_1_4_DIR)/final.def $(call eco_sum,flow/merge_gds.py)
	$(call eco_gds,$(ECO_1_4_DIR))

$(ECO_1_4_DIR)/final.png: $(ECO_1_4_DIR)/final.def $(call eco_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(ECO_1_4_DIR)/final.def \
	    -rd slots=$(ECO_1_4_DIR)/slice_slots.txt \
	    -rd supply=1 \
	    -rd out=$@

# A candidate of the comparison: the supply stage with its own edges on the
# 1.3 database, in a folder of its own, and the own drop estimate at the
# 128 shifts of a 5 um lattice over the bump period
SUPPLY_CANDIDATE ?= $(if $(SUPPLY_EDGES),$(subst $(space),_,$(strip $(SUPPLY_EDGES))),all)
SUPPLY_CAND_DIR  ?= build/supply_1_4/$(SUPPLY_CANDIDATE)
space := $(subst ,, )

.PHONY: supply14-candidate
supply14-candidate: $(ECO_1_4_START)
	$(call eco_stage,1.4,supply,$(SUPPLY_CAND_DIR),$(ECO_1_4_START))
	$(MAKE) --no-print-directory ir-lattice LATTICE_DATABASE=$(SUPPLY_CAND_DIR)/eco_supply.odb \
	  LATTICE_CONFIG=signoff/yuv_sampler_1_3.toml LATTICE_STEP=5 LATTICE_DIR=$(SUPPLY_CAND_DIR)/lattice

# A candidate of the second kind, supply on M6 and M7 over the upper banks,
# on a copy of the 1.4 supply stage: BANK_STRAP_REGION (tier or banks),
# BANK_STRAP_LAYERS and BANK_STRAP_FIT=1 (pieces between the signal wires)
# choose it. Its own drop estimate runs at BANK_SHIFTS, and BANK_REROUTE=1
# then routes every signal anew around the straps.
BANK_STRAP_REGION ?=
BANK_STRAP_LAYERS ?=
BANK_STRAP_FIT    ?=
BANK_REROUTE      ?=
BANK_SHIFTS       ?= 0,0 25,15 30,11.21 65,15 65,10 25,20 30,15 70,11.21
BANK_CAND_DIR     ?= build/supply_1_4/bank_$(or $(BANK_STRAP_REGION),tier)$(if $(BANK_STRAP_FIT),_fit)
export BANK_STRAP_REGION BANK_STRAP_LAYERS BANK_STRAP_FIT

.PHONY: bank14-candidate
bank14-candidate: $(ECO_1_4_DIR)/eco_supply.odb
	@mkdir -p $(BANK_CAND_DIR)
	cp $< $(BANK_CAND_DIR)/eco_supply.odb
	$(call eco_stage,1.4,bank_straps,$(BANK_CAND_DIR),$<)
	$(MAKE) --no-print-directory ir-lattice LATTICE_DATABASE=$(BANK_CAND_DIR)/eco_bank_straps.odb \
	  LATTICE_CONFIG=signoff/yuv_sampler_1_4.toml LATTICE_SHIFTS="$(BANK_SHIFTS)" LATTICE_DIR=$(BANK_CAND_DIR)/lattice
	$(if $(BANK_REROUTE),$(call eco_stage,1.4,reroute,$(BANK_CAND_DIR),$<))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco-1.1 eco-1.2 eco-1.3 eco-1.4 eco-final eco-clean
eco-1.1: $(ECO_1_1_DIR)/final.gds
eco-1.2: $(ECO_1_2_DIR)/final.gds $(ECO_1_2_NETLIST) $(ECO_1_2_DIR)/functional.v
eco-1.3: eco-1.2 $(ECO_1_3_DIR)/final.gds
eco-1.4: eco-1.3 $(ECO_1_4_DIR)/final.gds
eco-final: eco-1.1 eco-1.2 eco-1.3 eco-1.4 $(ECO_1_2_DIR)/final.png $(ECO_1_3_DIR)/final.png $(ECO_1_4_DIR)/final.png

eco-clean:
	rm -rf $(ECO_1_1_DIR) $(ECO_1_2_DIR) $(ECO_1_3_DIR) $(ECO_1_4_DIR) build/eco_sums


# ----------------------------------------------------------------------------
# Views of release 1.3
# ----------------------------------------------------------------------------

# The views at the root of views/ are those of 1.5, and the constraint
# views of 1.4 on the same database are kept under views/1_4. Those of 1.3
# are built from its final database into its own folder and kept under
# views/1_3.
.PHONY: views-1.3 views-1.3-check
views-1.3: $(ECO_1_3_DIR)/final.gds
	$(MAKE) --no-print-directory views FINAL_DIR=$(ECO_1_3_DIR) VIEWS_DIR=$(ECO_1_3_DIR)/views VIEWS_PHASE= VIEWS_BEFORE=

views-1.3-check: views-1.3
	$(MAKE) --no-print-directory views-check FINAL_DIR=$(ECO_1_3_DIR) VIEWS_DIR=$(ECO_1_3_DIR)/views VIEWS_PHASE= VIEWS_BEFORE=

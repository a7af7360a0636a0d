# ============================================================================
# layout.mk    Layout stages from floorplan to final GDS
# ============================================================================

LAYOUT_DIR     ?= build/flow
LAYOUT_NETLIST ?= build/synth/yuv_sampler.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_CORE    ?= 133.056 83.16
LAYOUT_CTS_START ?= place
# Folders whose stage scripts stand in for those of flow/ of the same
# name, such as a derivative's own floorplan and pins, the first that has
# a stage's script giving it; empty for none
LAYOUT_STAGES  ?=
FLOW_HOME      ?= /opt/orfs/flow
# The bank macro, which the flow's setup and synthesis read by this name
BANK_MACRO     ?= fakeregfile_128x64

export FLOW_HOME BANK_MACRO

# ----------------------------------------------------------------------------
# Content of the inputs
# ----------------------------------------------------------------------------

# Each input has a checksum file that is rewritten only when the input's
# content changes, so a stage reruns for a new content and not for a new
# time stamp alone. The new sum goes first to a file named by
# the shell's process, so that makes side by side that check the same
# input do not race.
layout_sum = $(patsubst %,$(LAYOUT_DIR)/sums/%.sha256,$(1))

$(LAYOUT_DIR)/sums/%.sha256: layout-force
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The recorded outline, as a setting rather than a file
$(LAYOUT_DIR)/sums/core_size: layout-force
	@mkdir -p $(dir $@)
	@echo "$(LAYOUT_CORE)" > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: layout-force
layout-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Script of a stage: the first stand-in folder's that has one
layout_script = $(firstword $(foreach folder,$(LAYOUT_STAGES),$(wildcard $(folder)/$(1).tcl)) flow/$(1).tcl)

# One run of the place and route tool on a stage script, with its log
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) CORE_SIZE="$(LAYOUT_CORE)" SDC_FILE=$(LAYOUT_SDC) \
	   CTS_START=$(LAYOUT_CTS_START) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(call layout_script,$(1)) \
	   > $(LAYOUT_DIR)/$(1).log 2>&1; then \
	    echo "layout: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(LAYOUT_DIR)/$(1).log; \
	    echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; \
	    exit 1; \
	fi
endef

layout_common = $(call layout_sum,flow/setup.tcl $(LAYOUT_SDC))

$(LAYOUT_DIR)/floorplan.odb: $(call layout_sum,$(call layout_script,floorplan) $(LAYOUT_NETLIST)) $(layout_common) \
		$(LAYOUT_DIR)/sums/core_size
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pins.odb: $(LAYOUT_DIR)/floorplan.odb $(call layout_sum,$(call layout_script,pins)) $(layout_common)
	$(call layout_stage,pins)

$(LAYOUT_DIR)/power_grid.odb: $(LAYOUT_DIR)/pins.odb $(call layout_sum,$(call layout_script,power_grid)) $(layout_common)
	$(call layout_stage,power_grid)

$(LAYOUT_DIR)/slice_placement.odb: $(LAYOUT_DIR)/power_grid.odb \
		$(call layout_sum,$(call layout_script,slice_placement)) $(layout_common)
	$(call layout_stage,slice_placement)

$(LAYOUT_DIR)/scan.odb: $(LAYOUT_DIR)/slice_placement.odb $(call layout_sum,$(call layout_script,scan)) $(layout_common)
	$(call layout_stage,scan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/scan.odb $(call layout_sum,$(call layout_script,place)) $(layout_common)
	$(call layout_stage,place)

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/place.odb $(call layout_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(LAYOUT_DIR)/place.def -rd bank=$(BANK_MACRO) \
	    -rd slots=$(LAYOUT_DIR)/slice_slots.txt \
	    -rd out=$@

$(LAYOUT_DIR)/clock_tree.odb: $(LAYOUT_DIR)/$(LAYOUT_CTS_START).odb $(call layout_sum,$(call layout_script,clock_tree)) \
		$(layout_common)
	$(call layout_stage,clock_tree)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/clock_tree.odb $(call layout_sum,$(call layout_script,route)) $(layout_common)
	$(call layout_stage,route)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb $(call layout_sum,$(call layout_script,eco)) $(layout_common)
	$(call layout_stage,eco)

# The finish stage writes final.odb, final.def and final.v.
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/eco.odb $(call layout_sum,$(call layout_script,finish)) $(layout_common)
	$(call layout_stage,finish)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(call layout_sum,flow/merge_gds.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	    -rd def=$(LAYOUT_DIR)/final.def -rd bank=$(BANK_MACRO) \
	    -rd out=$(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def $(call layout_sum,flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$(LAYOUT_DIR)/final.def -rd bank=$(BANK_MACRO) \
	    -rd slots=$(LAYOUT_DIR)/slice_slots.txt \
	    -rd out=$@

# Clock skew, insertion and bank lead of the routed database, measured anew
# on each call. It fails over the limits, which can be given on the command
# line.
CLOCK_SKEW_LIMIT      ?= 80
CLOCK_INSERTION_LIMIT ?= 350

.PHONY: clock-report
clock-report: $(FINAL_DIR)/final.odb
	@echo "layout: clock_report"
	@if BUILD_DIR=$(FINAL_DIR) SDC_FILE=$(LAYOUT_SDC) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	   CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/clock_report.tcl \
	   > $(FINAL_DIR)/clock_report.log 2>&1; then \
	    sed -n '/^Clock tree of/,$$p' $(FINAL_DIR)/clock_report.log; \
	else \
	    tail -40 $(FINAL_DIR)/clock_report.log; \
	    echo "layout: clock_report failed, see $(FINAL_DIR)/clock_report.log"; \
	    exit 1; \
	fi

# Hold buffers of the final database by class, and the flow's own slack
# against that of the sign-off parasitics at each corner, path by path.
# SPEF_DIR names the sign-off parasitics; without it the hold report uses
# the flow's own extraction. HOLD_LIMIT, where given, is the most hold
# buffers that the report passes.
SPEF_DIR   ?=
HOLD_LIMIT ?=

.PHONY: hold-report corner-compare port-report
hold-report: $(FINAL_DIR)/final.odb
	@BUILD_DIR=$(FINAL_DIR) SDC_FILE=$(LAYOUT_SDC) SPEF_DIR=$(SPEF_DIR) HOLD_LIMIT=$(HOLD_LIMIT) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/hold_report.tcl \
	   > $(FINAL_DIR)/hold_report.log 2>&1 || { tail -20 $(FINAL_DIR)/hold_report.log; exit 1; }
	@sed -n '/^Hold buffers of/,/^Need/p; /^Hold buffers within/p' $(FINAL_DIR)/hold_report.log

# The bank input hold of one stage database: lead, parts of each bank pin's
# worst hold path, slack without the chains and the origin of each cell.
# No prerequisite, so it never rebuilds a layout.
TRACE_STAGE  ?= final
TRACE_WIRES  ?= extraction
TRACE_REMOVE ?=
TRACE_BASE   ?=
TRACE_DIR    ?= build/hold_trace
TRACE_LABEL  ?= $(subst /,_,$(TRACE_STAGE))_$(if $(SPEF_DIR),signoff,$(TRACE_WIRES))

.PHONY: hold-trace
hold-trace:
	@mkdir -p $(TRACE_DIR)
	@BUILD_DIR=$(FINAL_DIR) SDC_FILE=$(LAYOUT_SDC) BANK_MACRO=$(BANK_MACRO) SPEF_DIR=$(SPEF_DIR) \
	   TRACE_STAGE=$(TRACE_STAGE) TRACE_WIRES=$(TRACE_WIRES) TRACE_REMOVE=$(TRACE_REMOVE) \
	   TRACE_BASE="$(TRACE_BASE)" TRACE_DIR=$(TRACE_DIR) TRACE_LABEL=$(TRACE_LABEL) \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/hold_trace.tcl \
	   > $(TRACE_DIR)/$(TRACE_LABEL).log 2>&1 || { tail -20 $(TRACE_DIR)/$(TRACE_LABEL).log; exit 1; }
	@sed -n '/^Bank input ends/,/^Hold trace took/p' $(TRACE_DIR)/$(TRACE_LABEL).log

port-report: $(FINAL_DIR)/final.odb
	@for corner in SS TT FF; do \
	    BUILD_DIR=$(FINAL_DIR) SDC_FILE=$(LAYOUT_SDC) SPEF_DIR=$(SPEF_DIR) PORT_CORNER=$$corner \
	    laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/port_report.tcl \
	    > $(FINAL_DIR)/port_report_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/port_report_$$corner.log; exit 1; }; \
	    sed -n '/^Port slack/,/^Port report/p' $(FINAL_DIR)/port_report_$$corner.log; \
	done

# Slack of the paths between clk and aclk, each direction, at SS and FF in
# both modes. CROSSING_SDC_func and CROSSING_SDC_shift list each mode's
# constraints, the phase tolerance between the clocks included. No
# prerequisite, so it never rebuilds a layout.
CROSSING_SDC_func  ?= $(LAYOUT_SDC) constraints/clock_phase.sdc
CROSSING_SDC_shift ?= constraints/shift.sdc constraints/clock_phase.sdc
CROSSING_DIR       ?= $(FINAL_DIR)/crossings

.PHONY: crossing-report
crossing-report:
	@mkdir -p $(CROSSING_DIR)
	@for mode in func shift; do for corner in SS FF; do \
	    sdc="$(CROSSING_SDC_func)"; [ $$mode = shift ] && sdc="$(CROSSING_SDC_shift)"; \
	    BUILD_DIR=$(FINAL_DIR) BANK_MACRO=$(BANK_MACRO) SPEF_DIR=$(SPEF_DIR) CROSSING_CORNER=$$corner CROSSING_MODE=$$mode \
	    CROSSING_SDC="$$sdc" laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/crossing_report.tcl \
	    > $(CROSSING_DIR)/$${mode}_$$corner.log 2>&1 || { tail -20 $(CROSSING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    sed -n '/^Crossings at/,/^Crossing report/p' $(CROSSING_DIR)/$${mode}_$$corner.log; \
	done; done

corner-compare: $(FINAL_DIR)/final.odb
	@test -n "$(SPEF_DIR)" || { echo "corner-compare needs SPEF_DIR"; exit 1; }
	@for corner in SS TT FF; do \
	    BUILD_DIR=$(FINAL_DIR) SDC_FILE=$(LAYOUT_SDC) SPEF_DIR=$(SPEF_DIR) COMPARE_CORNER=$$corner \
	    laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/corner_compare.tcl \
	    > $(FINAL_DIR)/corner_compare_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/corner_compare_$$corner.log; exit 1; }; \
	    sed -n '/ten worst ends/,/^Corner compare/p' $(FINAL_DIR)/corner_compare_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: layout layout-clean place layout-final
layout: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/layout.png
place: layout
layout-final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png

layout_stages = floorplan pins power_grid slice_placement scan place clock_tree route route_failed eco eco_failed final

layout-clean:
	rm -rf $(LAYOUT_DIR)/sums $(LAYOUT_DIR)/reports
	rm -f $(foreach stage,$(layout_stages),$(addprefix $(LAYOUT_DIR)/$(stage),.odb .def .log))
	rm -f $(LAYOUT_DIR)/slice_slots.txt $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/layout.png
	rm -f $(LAYOUT_DIR)/finish.log $(LAYOUT_DIR)/clock_report.log $(LAYOUT_DIR)/eco_input.spef
	rm -f $(addprefix $(LAYOUT_DIR)/final,.v .gds .gds.part .png)

# ----------------------------------------------------------------------------
# Static IR drop at the bumps
# ----------------------------------------------------------------------------

IR_DIR     ?= build/ir_work
IR_SOURCES ?= signoff/yuv_sampler.power.toml
IR_THREADS ?= 3

ir_sum = $(patsubst %,$(IR_DIR)/sums/%.sha256,$(1))

$(IR_DIR)/sums/%.sha256: layout-force
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(IR_DIR)/ir_summary.txt: $(LAYOUT_DIR)/place.odb \
		$(call ir_sum,flow/ir_analysis.tcl flow/setup.tcl $(IR_SOURCES))
	@mkdir -p $(IR_DIR)
	@echo "layout: ir_analysis"
	@if BUILD_DIR=$(LAYOUT_DIR) IR_DIR=$(IR_DIR) POWER_SOURCES=$(IR_SOURCES) \
	   laypnr -threads $(IR_THREADS) -no_splash -exit flow/ir_analysis.tcl \
	   > $(IR_DIR)/ir_analysis.log 2>&1; then \
	    cat $@; \
	else \
	    tail -20 $(IR_DIR)/ir_analysis.log; \
	    echo "layout: ir_analysis failed, see $(IR_DIR)/ir_analysis.log"; \
	    exit 1; \
	fi

.PHONY: ir
ir: $(IR_DIR)/ir_summary.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR      ?= build/views
VIEWS_DATABASE ?= $(FINAL_DIR)/final.odb
VIEWS_THREADS  ?= 4
VIEW_PERIODS   ?= 888.9 1777.8
# Bank macros that the GDS holds
VIEWS_BANKS    ?= 10

views_inputs = $(VIEWS_DATABASE) $(call layout_sum,flow/views.tcl) $(layout_common)

# One session of the place and route tool for one corner's views. Corners
# never share a session, or the fast view gets the slow clock-to-output.
define views_corner
	@mkdir -p $(VIEWS_DIR) $(FINAL_DIR)
	@echo "layout: views $(1)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(FINAL_DIR) VIEW_CORNER=$(1) VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_DIR=$(VIEWS_DIR) SDC_FILE=$(LAYOUT_SDC) \
	   laypnr -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl \
	   > $(FINAL_DIR)/views_$(1).log 2>&1; then \
	    echo "layout: views $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(FINAL_DIR)/views_$(1).log; \
	    echo "layout: views $(1) failed, see $(FINAL_DIR)/views_$(1).log"; \
	    exit 1; \
	fi
endef

# The slow corner's session also writes the abstract and the netlists.
$(VIEWS_DIR)/yuv_sampler_SS.lib $(VIEWS_DIR)/yuv_sampler_SS.spef $(VIEWS_DIR)/yuv_sampler.lef \
		$(VIEWS_DIR)/yuv_sampler.v $(VIEWS_DIR)/yuv_sampler.pg.v &: $(views_inputs)
	$(call views_corner,SS)

$(VIEWS_DIR)/yuv_sampler_TT.lib $(VIEWS_DIR)/yuv_sampler_TT.spef &: $(views_inputs)
	$(call views_corner,TT)

$(VIEWS_DIR)/yuv_sampler_FF.lib $(VIEWS_DIR)/yuv_sampler_FF.spef &: $(views_inputs)
	$(call views_corner,FF)

# Copies for integration name the target that made them in a first line.
views_stamp = echo "\# Generated by make views from $(1); do not edit." > $(2) && cat $(1) >> $(2)

# Constraints for integration are written from the final database with
# every port delay resolved to its clock and reference pin, so that the top
# needs none of the scripts that the sign-off constraints source. $(1) lists
# the constraints, $(2) is the view and $(3) the folder of its log.
define views_sdc
	@mkdir -p $(VIEWS_DIR) $(3)
	@echo "layout: views $(2)"
	@start=$$(date +%s); \
	if BUILD_DIR=$(3) VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_DIR=$(VIEWS_DIR) SDC_FILE="$(1)" VIEW_SDC=$(2) \
	   laypnr -threads $(VIEWS_THREADS) -no_splash -exit flow/views_sdc.tcl \
	   > $(3)/views_$(basename $(notdir $(2))).log 2>&1; then \
	    echo "layout: views $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(3)/views_$(basename $(notdir $(2))).log; \
	    echo "layout: views $(2) failed, see $(3)/views_$(basename $(notdir $(2))).log"; \
	    exit 1; \
	fi
endef

# The phase tolerance between the clocks is read after each mode's own
# constraints in the views of the releases that carry it (VIEWS_PHASE). The
# constraint views of the release before, on the same database, go to the
# subfolder VIEWS_BEFORE without it.
VIEWS_PHASE  ?=
VIEWS_BEFORE ?=

views_sdc_inputs = $(VIEWS_DATABASE) $(VIEWS_DIR)/yuv_sampler_SS.spef $(call layout_sum,flow/views_sdc.tcl) $(layout_common)

$(VIEWS_DIR)/func.sdc: $(views_sdc_inputs) $(call layout_sum,$(VIEWS_PHASE))
	$(call views_sdc,$(LAYOUT_SDC) $(VIEWS_PHASE),$@,$(FINAL_DIR))

$(VIEWS_DIR)/shift.sdc: $(views_sdc_inputs) $(call layout_sum,constraints/shift.sdc $(VIEWS_PHASE))
	$(call views_sdc,constraints/shift.sdc $(VIEWS_PHASE),$@,$(FINAL_DIR))

ifneq ($(VIEWS_BEFORE),)
$(VIEWS_DIR)/$(VIEWS_BEFORE)/func.sdc: $(views_sdc_inputs)
	$(call views_sdc,$(LAYOUT_SDC),$@,$(FINAL_DIR)/views_$(VIEWS_BEFORE))

$(VIEWS_DIR)/$(VIEWS_BEFORE)/shift.sdc: $(views_sdc_inputs) $(call layout_sum,constraints/shift.sdc)
	$(call views_sdc,constraints/shift.sdc,$@,$(FINAL_DIR)/views_$(VIEWS_BEFORE))
endif

# The slice placement script and the slots it gave, for the top's own runs
$(VIEWS_DIR)/slice_placement.tcl: $(call layout_sum,$(call layout_script,slice_placement))
	@mkdir -p $(VIEWS_DIR)
	$(call views_stamp,flow/slice_placement.tcl,$@)

$(VIEWS_DIR)/slice_slots.txt: $(FINAL_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	$(call views_stamp,$(FINAL_DIR)/slice_slots.txt,$@)

$(VIEWS_DIR)/yuv_sampler.gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views_files = $(addprefix $(VIEWS_DIR)/, \
	yuv_sampler.lef yuv_sampler.v yuv_sampler.pg.v yuv_sampler.gds func.sdc shift.sdc \
	slice_placement.tcl slice_slots.txt \
	$(foreach corner,SS TT FF,yuv_sampler_$(corner).lib yuv_sampler_$(corner).spef)) \
	$(if $(VIEWS_BEFORE),$(addprefix $(VIEWS_DIR)/$(VIEWS_BEFORE)/,func.sdc shift.sdc))

.PHONY: views views-clean views-check
views: $(views_files)

# The views read back as the top reads them: the abstract and each corner's
# timing model in a top of their own, the constraints and the SPEF against
# the netlist, and the abstract against the GDS.
PYTHON_EXE ?= python3

views-check: $(views_files)
	@for corner in SS TT FF; do \
	    echo "layout: views_check $$corner"; \
	    VIEW_DIR=$(VIEWS_DIR) BUILD_DIR=$(FINAL_DIR)/views_check VIEW_CORNER=$$corner VIEW_PERIODS="$(VIEW_PERIODS)" \
	    laypnr -threads $(VIEWS_THREADS) -no_splash -exit flow/views_check.tcl \
	    > $(FINAL_DIR)/views_check_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/views_check_$$corner.log; exit 1; }; \
	    grep -E "^(Block|Pins|Unconstrained|Netlist|Constraints|worst slack|Macro)" $(FINAL_DIR)/views_check_$$corner.log || true; \
	done
	$(PYTHON_EXE) flow/views_compare.py --lef $(VIEWS_DIR)/yuv_sampler.lef --gds $(VIEWS_DIR)/yuv_sampler.gds \
	    --bank-lef $(FLOW_HOME)/platforms/asap7/lef/$(BANK_MACRO).lef --banks $(VIEWS_BANKS)

views-clean:
	rm -rf $(VIEWS_DIR)
	rm -f $(foreach corner,SS TT FF,$(FINAL_DIR)/views_$(corner).log $(FINAL_DIR)/views_$(corner).sdc)
	rm -f $(foreach mode,func shift,$(FINAL_DIR)/views_$(mode).log $(FINAL_DIR)/views_$(mode).sdc)

# ----------------------------------------------------------------------------
# Power by group, and cells by threshold voltage and drive
# ----------------------------------------------------------------------------

# Read from a release's final database and the files of its sign-off run:
# the power table, the workload's activity, the parasitics, the port loads
# and the figures. POWER_RUN names the sign-off run's folder.
POWER_RUN ?= $(BUILD)/signoff/yuv_sampler-1.3
POWER_DIR ?= $(BUILD)/power/$(notdir $(POWER_RUN))
# The limits that give each macro's allowance
POWER_LIMITS ?= signoff/yuv_sampler.limits.toml

.PHONY: power-breakdown
power-breakdown: $(FINAL_DIR)/final.odb
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)/in
	cp $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/parasitics/TT.spef \
	   $(POWER_RUN)/power/ports.sdc $(POWER_RUN)/report.json $(POWER_DIR)/in/
	BUILD_DIR=$(POWER_DIR) POWER_DATABASE=$(FINAL_DIR)/final.odb POWER_INPUTS=$(POWER_DIR)/in \
	   laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/power_breakdown.tcl \
	   > $(POWER_DIR)/power_breakdown.log 2>&1 || { tail -20 $(POWER_DIR)/power_breakdown.log; exit 1; }
	python3 flow/power_breakdown.py $(POWER_DIR)/in $(POWER_DIR) $(POWER_LIMITS)
	@for mode in func shift; do \
	    BUILD_DIR=$(POWER_DIR) SLACK_DATABASE=$(FINAL_DIR)/final.odb SLACK_SPEF=$(POWER_DIR)/in/TT.spef SDC_FILE=$(LAYOUT_SDC) \
	    SLACK_MODE=$$mode laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/vt_slack.tcl \
	    > $(POWER_DIR)/vt_slack_$$mode.log 2>&1 || { tail -20 $(POWER_DIR)/vt_slack_$$mode.log; exit 1; }; \
	done
	python3 flow/vt_slack.py $(POWER_DIR)

# ----------------------------------------------------------------------------
# checks.mk    Project checks that run the simulator
# ----------------------------------------------------------------------------

# A change's copy of the sources may add cell models of its own.
# Models of other macros, such as a derivative's, from the command line
SIM_EXTRA  ?=
SIM_MODELS := tb/fakeregfile_128x64.sv $(sort $(wildcard tb/cells/*.sv)) $(SIM_EXTRA)

.PHONY: xprop

# Four-state run: no control output is unknown after both resets
xprop:
	@mkdir -p $(BUILD)/xprop
	poppy sim -f rtl/files.f $(SIM_MODELS) tests/xprop/xprop_tb.sv --top xprop_tb --seed 1 \
	  > $(BUILD)/xprop/xprop.log 2>&1 || { tail -20 $(BUILD)/xprop/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(BUILD)/xprop/xprop.log
	@echo "xprop: no control output unknown after reset"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR     := $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_LIBERTY  = $(foreach vt,LVT SLVT RVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                  OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                  SEQ_$(vt)_TT_nldm_220123.lib))

.PHONY: scan-shift

# Four-state shift of all 16 chains of the placed netlist. The netlist and
# chain file are copied first, because a layout run may rewrite them.
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/place.v
	cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt
	python3 tests/scan/chain_data.py --chains $(SCAN_DIR)/scan_chains.txt \
	  --netlist $(SCAN_DIR)/place.v --out $(SCAN_DIR)/chains.svh
	python3 tests/scan/cell_models.py --netlist $(SCAN_DIR)/place.v --liberty $(SCAN_LIBERTY) \
	  --given $(SIM_MODELS) --out $(SCAN_DIR)/cells/cells.v
	@start=$$(date +%s); \
	poppy sim $(SCAN_DIR)/cells/cells.v $(SIM_MODELS) $(SCAN_DIR)/place.v tests/scan/scan_shift_tb.sv \
	  -I $(SCAN_DIR) --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
	  > $(SCAN_DIR)/scan_shift.log 2>&1 || { tail -40 $(SCAN_DIR)/scan_shift.log; exit 1; }; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log || { tail -40 $(SCAN_DIR)/scan_shift.log; exit 1; }; \
	grep -A17 '^Chain ' $(SCAN_DIR)/scan_shift.log; \
	echo "scan-shift: every chain shifted without a mismatch in $$(( $$(date +%s) - start )) s"

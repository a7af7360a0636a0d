# ============================================================================
# eqcheck.mk    Equivalence of a netlist against the RTL
# ============================================================================

# The synthesized netlist by default; name the placed one to prove that too.
EQCHECK_NETLIST ?= build/synth/yuv_sampler.v
EQCHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES       ?= $(shell sed -e 's@//.*@@' -e 's/\#.*//' rtl/files.f | grep -v '^ *[-+]')

EQCHECK_LIBS = \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $(EQCHECK_LIB_DIR)/fakeregfile_128x64.lib

# The scan outputs are tied low in the RTL and stitched only in the layout,
# so they leave the reference and the netlist's copy alike.
EQCHECK_DROP_SCAN = perl -0pe ' \
    s/(\bmodule\s+yuv_sampler\s*\([^;]*?)(?:\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\)))/$$1/s; \
    s/^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m'

.PHONY: eqcheck

build/eqcheck/ref.v: rtl/files.f $(RTL_FILES)
	mkdir -p build/eqcheck
	gatesyn ref --top yuv_sampler $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --remove-port scan_out --findings build/eqcheck/ref.findings -f rtl/files.f -o $@

build/eqcheck/job.yaml: tools/eqcheck.yaml
	mkdir -p build/eqcheck
	sed 's|@LIB_DIR@|$(EQCHECK_LIB_DIR)|g' $< > $@

# eqcheck refuses paths through a link, so it runs in the real build folder
# with every input one folder below.
eqcheck: build/eqcheck/ref.v build/eqcheck/job.yaml $(EQCHECK_NETLIST)
	$(EQCHECK_DROP_SCAN) $(EQCHECK_NETLIST) > build/eqcheck/netlist.v
	cd $(realpath build) && eqcheck --config eqcheck/job.yaml

# The placed netlist against the RTL
equivalence: $(LAYOUT_DIR)/place.v
	$(MAKE) eqcheck EQCHECK_NETLIST=$(LAYOUT_DIR)/place.v

# The 1.2 final netlist against the 1.2 RTL of its patched copy, with the
# copy's own synthesis hints. In the 1.2 release this ended INCONCLUSIVE
# after its budget of 3600 s (runs/release_1_2.rst, Section 5).
.PHONY: equivalence-1.2
equivalence-1.2: $(ECO_1_2_DIR)/final.v $(ECO_1_2_DIR)/src/build/synth/yuv_sampler.v
	$(MAKE) -C $(ECO_1_2_DIR)/src eqcheck EQCHECK_NETLIST=$(abspath $(ECO_1_2_DIR)/final.v)

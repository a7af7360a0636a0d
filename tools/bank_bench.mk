# ============================================================================
# bank_bench.mk    4.0 staging bank testbench in Poppy
# ============================================================================

# Bank under test and run settings
BANK_BENCH_DUT      ?= rf64/bank_sram.sv
BANK_BENCH_DIR      ?= $(BUILD)/bank_bench
BANK_BENCH_SEED     ?= 1
BANK_BENCH_CYCLES   ?= 20000
BANK_BENCH_HALF_BIT ?= 0

BANK_BENCH_LOG      = $(BANK_BENCH_DIR)/bank_bench.log
BANK_BENCH_SOURCES  = rtl/clock_gate.sv tb/fakeregfile_128x64.sv rf64/fakeregfile_64x64.sv \
                      $(sort $(wildcard tb/cells/*.sv)) $(BANK_BENCH_DIR)/bank_sram_reference.sv \
                      $(BANK_BENCH_DUT) rf64/bank_tb.sv
BANK_BENCH_RUN      = poppy sim $(BANK_BENCH_SOURCES) --top bank_tb --seed $(BANK_BENCH_SEED) \
                      +seed=$(BANK_BENCH_SEED) +cycles=$(BANK_BENCH_CYCLES) +half_bit=$(BANK_BENCH_HALF_BIT)

# The 1.2 bank is compiled beside the 4.0 bank as bank_sram_reference. A run
# that ends without the testbench's PASS line fails, whatever the exit code.
.PHONY: bank-bench
bank-bench:
	@mkdir -p $(BANK_BENCH_DIR)
	@sed 's/^\(\s*\)module\s\+bank_sram\b/\1module bank_sram_reference/' rtl/bank_sram.sv \
	    > $(BANK_BENCH_DIR)/bank_sram_reference.sv
	@test "$$(grep -c 'module bank_sram_reference\b' $(BANK_BENCH_DIR)/bank_sram_reference.sv)" = 1 \
	    || { echo "bank bench: FAIL, could not rename the 1.2 bank"; exit 1; }
	@echo "$(BANK_BENCH_RUN)"
	@start=$$(date +%s); \
	$(BANK_BENCH_RUN) > $(BANK_BENCH_LOG) 2>&1; status=$$?; \
	grep '^bank bench:' $(BANK_BENCH_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^bank bench: PASS' $(BANK_BENCH_LOG); then \
	    grep -q '^bank bench: FAIL' $(BANK_BENCH_LOG) \
	        || { tail -25 $(BANK_BENCH_LOG); \
	             echo "bank bench: FAIL, the simulator ended without a verdict (exit $$status)"; }; \
	    echo "bank-bench: failed (simulator exit $$status), log in $(BANK_BENCH_LOG)"; \
	    exit 1; \
	fi; \
	echo "bank-bench: passed in $$(( $$(date +%s) - start )) s, log in $(BANK_BENCH_LOG)"

# ============================================================================
# result_port.mk   Result port unit bench
# ============================================================================

.PHONY: unit-result_port

RESULT_BUILD := build/unit/back/result_port
RESULT_SEEDS := 1 2 3 4

RESULT_SOURCES := \
	rtl/result_port.v \
	rtl/clock_gate.v \
	rtl/synchronizer.v \
	tests/models/kit_cells.v \
	tests/unit/result_port/result_port_tb.v

# The clock gate's cell model holds a latch, which is not linted.
unit-result_port:
	mkdir -p $(RESULT_BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-LATCH --top-module result_port rtl/result_port.v rtl/clock_gate.v rtl/synchronizer.v tests/models/kit_cells.v
	iverilog -g2005 -s result_port_tb -o $(RESULT_BUILD)/bench.vvp $(RESULT_SOURCES)
	for seed in $(RESULT_SEEDS); do \
	    timeout 600 vvp -n $(RESULT_BUILD)/bench.vvp +seed=$$seed > $(RESULT_BUILD)/bench_$$seed.log || exit 1; \
	    grep -v finish $(RESULT_BUILD)/bench_$$seed.log | tail -n 4; \
	    grep -q "^PASS result_port" $(RESULT_BUILD)/bench_$$seed.log || exit 1; \
	done

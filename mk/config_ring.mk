# ============================================================================
# config_ring.mk   Configuration ring unit bench
# ============================================================================

.PHONY: unit-config_ring

CONFIG_RING_BUILD := build/unit/infra/config_ring

CONFIG_RING_SOURCES := \
	tests/unit/config_ring/config_ring_tb.v \
	tests/models/kit_cells.v \
	rtl/clock_gate.v \
	rtl/clock_mux.v \
	rtl/reset_synchronizer.v \
	rtl/synchronizer.v \
	rtl/clock_control.v \
	rtl/ring_node.v \
	rtl/ring_registers.v \
	rtl/config_ring.v

unit-config_ring:
	mkdir -p $(CONFIG_RING_BUILD)
	iverilog -g2005 -s config_ring_tb -o $(CONFIG_RING_BUILD)/bench.vvp $(CONFIG_RING_SOURCES)
	vvp -n $(CONFIG_RING_BUILD)/bench.vvp | tee $(CONFIG_RING_BUILD)/bench.log
	test "$$(grep -v '\$$finish' $(CONFIG_RING_BUILD)/bench.log | tail -n 1)" = "BENCH PASS"

# Random start states: every register and bench variable starts at random.
unit-config_ring: unit-config_ring-random

.PHONY: unit-config_ring-random

unit-config_ring-random:
	mkdir -p $(CONFIG_RING_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --top-module config_ring_tb \
		--Mdir $(CONFIG_RING_BUILD)/random -o bench $(CONFIG_RING_SOURCES) > $(CONFIG_RING_BUILD)/random.log 2>&1
	for seed in 1 2 3; do \
		$(CONFIG_RING_BUILD)/random/bench +verilator+rand+reset+2 +verilator+seed+$$seed > $(CONFIG_RING_BUILD)/random_$$seed.log; \
		test "$$(grep -v '^- \|\$$finish' $(CONFIG_RING_BUILD)/random_$$seed.log | tail -n 1)" = "BENCH PASS" || exit 1; \
	done

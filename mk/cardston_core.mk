# ============================================================================
# cardston_core.mk   Clock control and core integration benches
# ============================================================================

.PHONY: unit-cardston_core

CORE_BUILD := build/unit/infra/cardston_core

CLOCK_CONTROL_SOURCES := \
	tests/unit/cardston_core/clock_control_tb.v \
	tests/models/kit_cells.v \
	rtl/clock_gate.v \
	rtl/clock_mux.v \
	rtl/reset_synchronizer.v \
	rtl/clock_control.v

unit-cardston_core:
	mkdir -p $(CORE_BUILD)
	iverilog -g2005 -s clock_control_tb -o $(CORE_BUILD)/clock_control.vvp $(CLOCK_CONTROL_SOURCES)
	vvp -n $(CORE_BUILD)/clock_control.vvp | tee $(CORE_BUILD)/clock_control.log
	test "$$(grep -v '\$$finish' $(CORE_BUILD)/clock_control.log | tail -n 1)" = "BENCH PASS"

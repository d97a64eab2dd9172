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
	rtl/synchronizer.v \
	rtl/clock_control.v \
	rtl/result_port.v

unit-cardston_core:
	mkdir -p $(CORE_BUILD)
	iverilog -g2005 -s clock_control_tb -o $(CORE_BUILD)/clock_control.vvp $(CLOCK_CONTROL_SOURCES)
	vvp -n $(CORE_BUILD)/clock_control.vvp | tee $(CORE_BUILD)/clock_control.log
	test "$$(grep -v '\$$finish' $(CORE_BUILD)/clock_control.log | tail -n 1)" = "BENCH PASS"

CORE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

CORE_SOURCES := \
	tests/unit/cardston_core/cardston_core_tb.v \
	tests/models/kit_cells.v \
	$(wildcard rtl/*.v) \
	$(CORE_KIT)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(CORE_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CORE_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CORE_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(CORE_KIT)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(CORE_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

unit-cardston_core: unit-cardston_core-top

.PHONY: unit-cardston_core-top

unit-cardston_core-top:
	mkdir -p $(CORE_BUILD)
	iverilog -g2005 -DFUNCTIONAL -s cardston_core_tb -o $(CORE_BUILD)/cardston_core.vvp $(CORE_SOURCES)
	vvp -n $(CORE_BUILD)/cardston_core.vvp | tee $(CORE_BUILD)/cardston_core.log
	test "$$(grep -v '\$$finish' $(CORE_BUILD)/cardston_core.log | tail -n 1)" = "BENCH PASS"

unit-cardston_core: unit-cardston_core-faults

.PHONY: unit-cardston_core-faults

unit-cardston_core-faults:
	mkdir -p $(CORE_BUILD)
	iverilog -g2005 -DFUNCTIONAL -s cardston_core_faults_tb -o $(CORE_BUILD)/cardston_core_faults.vvp \
		$(subst cardston_core_tb.v,cardston_core_faults_tb.v,$(CORE_SOURCES))
	vvp -n $(CORE_BUILD)/cardston_core_faults.vvp | tee $(CORE_BUILD)/cardston_core_faults.log
	test "$$(grep -v '\$$finish' $(CORE_BUILD)/cardston_core_faults.log | tail -n 1)" = "BENCH PASS"

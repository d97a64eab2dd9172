# ============================================================================
# mbist.mk   Memory BIST unit bench
# ============================================================================

.PHONY: unit-mbist

MBIST_BUILD := build/unit/infra/mbist
MBIST_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

MBIST_SOURCES := \
	tests/unit/mbist/mbist_tb.v \
	tests/models/kit_cells.v \
	rtl/clock_gate.v \
	rtl/sram_512x32.v \
	rtl/sram_256x64.v \
	rtl/sram_512x64.v \
	rtl/sram_256x48.v \
	rtl/sram_256x16.v \
	rtl/mbist_controller.v \
	rtl/mbist_collar.v \
	$(MBIST_KIT)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(MBIST_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(MBIST_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(MBIST_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(MBIST_KIT)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(MBIST_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

unit-mbist:
	mkdir -p $(MBIST_BUILD)
	iverilog -g2005 -DFUNCTIONAL -s mbist_tb -o $(MBIST_BUILD)/bench.vvp $(MBIST_SOURCES)
	vvp -n $(MBIST_BUILD)/bench.vvp | tee $(MBIST_BUILD)/bench.log
	test "$$(grep -v '\$$finish' $(MBIST_BUILD)/bench.log | tail -n 1)" = "BENCH PASS"

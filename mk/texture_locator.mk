# ============================================================================
# texture_locator.mk   Texture locator bench
# ============================================================================

TEXTURE_LOCATOR_BUILD := build/unit/front/texture_locator
TEXTURE_LOCATOR_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

TEXTURE_LOCATOR_RTL := \
    rtl/texture_locator.v \
    rtl/locator_gradient.v \
    rtl/locator_histogram.v \
    rtl/locator_region_table.v \
    rtl/input_unit.v \
    rtl/pixel_capture.v \
    rtl/pixel_fifo.v \
    rtl/input_line_buffer.v \
    rtl/synchronizer.v \
    rtl/reset_synchronizer.v \
    rtl/clock_gate.v \
    rtl/sram_512x32.v \
    rtl/sram_256x64.v

TEXTURE_LOCATOR_MODELS := \
    tests/models/kit_cells.v \
    $(TEXTURE_LOCATOR_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(TEXTURE_LOCATOR_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(TEXTURE_LOCATOR_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-texture_locator

unit-texture_locator:
	mkdir -p $(TEXTURE_LOCATOR_BUILD)
	iverilog -g2005 -DFUNCTIONAL -s tb_texture_locator -o $(TEXTURE_LOCATOR_BUILD)/tb_texture_locator.vvp \
	    tests/unit/texture_locator/tb_texture_locator.v $(TEXTURE_LOCATOR_RTL) $(TEXTURE_LOCATOR_MODELS)
	python3 -m tests.unit.texture_locator.texture_locator_bench generate frames $(TEXTURE_LOCATOR_BUILD)/frames
	rm -f $(TEXTURE_LOCATOR_BUILD)/frames/run.log
	timeout 900 vvp -n $(TEXTURE_LOCATOR_BUILD)/tb_texture_locator.vvp +script=$(TEXTURE_LOCATOR_BUILD)/frames/script.hex \
	    +log=$(TEXTURE_LOCATOR_BUILD)/frames/run.log $$(cat $(TEXTURE_LOCATOR_BUILD)/frames/plusargs) \
	    > $(TEXTURE_LOCATOR_BUILD)/frames/sim.out
	python3 -m tests.unit.texture_locator.texture_locator_bench check frames $(TEXTURE_LOCATOR_BUILD)/frames

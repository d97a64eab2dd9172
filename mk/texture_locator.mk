# ============================================================================
# texture_locator.mk   Texture locator bench
# ============================================================================

TEXTURE_LOCATOR_BUILD := build/unit/front/texture_locator
TEXTURE_LOCATOR_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TEXTURE_LOCATOR_RUNS  := frames full

TEXTURE_LOCATOR_SOURCES := \
    tests/unit/texture_locator/tb_texture_locator.v \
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
    rtl/sram_256x64.v \
    tests/models/kit_cells.v \
    $(TEXTURE_LOCATOR_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(TEXTURE_LOCATOR_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(TEXTURE_LOCATOR_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-texture_locator

unit-texture_locator:
	mkdir -p $(TEXTURE_LOCATOR_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module tb_texture_locator \
	    -Mdir $(TEXTURE_LOCATOR_BUILD)/obj $(TEXTURE_LOCATOR_SOURCES) > $(TEXTURE_LOCATOR_BUILD)/build.log
	for run in $(TEXTURE_LOCATOR_RUNS); do \
	    folder=$(TEXTURE_LOCATOR_BUILD)/$$run; \
	    python3 -m tests.unit.texture_locator.texture_locator_bench generate $$run $$folder || exit 1; \
	    rm -f $$folder/run.log; \
	    timeout 900 $(TEXTURE_LOCATOR_BUILD)/obj/Vtb_texture_locator +script=$$folder/script.hex \
	        +log=$$folder/run.log $$(cat $$folder/plusargs) > $$folder/sim.out || exit 1; \
	    python3 -m tests.unit.texture_locator.texture_locator_bench check $$run $$folder || exit 1; \
	done

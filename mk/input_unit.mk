# ============================================================================
# input_unit.mk   Input unit bench
# ============================================================================

INPUT_UNIT_BUILD  := build/unit/front/input_unit
INPUT_UNIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
INPUT_UNIT_RUNS   := main interval overflow

INPUT_UNIT_RTL := \
    rtl/input_unit.v \
    rtl/pixel_capture.v \
    rtl/pixel_fifo.v \
    rtl/input_line_buffer.v \
    rtl/synchronizer.v \
    rtl/reset_synchronizer.v \
    rtl/clock_gate.v \
    rtl/sram_512x32.v

INPUT_UNIT_MODELS := \
    tests/models/kit_cells.v \
    $(INPUT_UNIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(INPUT_UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-input_unit

unit-input_unit:
	mkdir -p $(INPUT_UNIT_BUILD)
	iverilog -g2005 -DFUNCTIONAL -s tb_input_unit -o $(INPUT_UNIT_BUILD)/tb_input_unit.vvp \
	    tests/unit/input_unit/tb_input_unit.v $(INPUT_UNIT_RTL) $(INPUT_UNIT_MODELS)
	for run in $(INPUT_UNIT_RUNS); do \
	    folder=$(INPUT_UNIT_BUILD)/$$run; \
	    python3 -m tests.unit.input_unit.input_unit_bench generate $$run $$folder || exit 1; \
	    rm -f $$folder/run.log; \
	    timeout 600 vvp -n $(INPUT_UNIT_BUILD)/tb_input_unit.vvp +script=$$folder/script.hex \
	        +log=$$folder/run.log $$(cat $$folder/plusargs) > $$folder/sim.out || exit 1; \
	    python3 -m tests.unit.input_unit.input_unit_bench check $$run $$folder || exit 1; \
	done

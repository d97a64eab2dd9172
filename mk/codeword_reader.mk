# ============================================================================
# codeword_reader.mk   Codeword reader unit bench
# ============================================================================

.PHONY: unit-codeword_reader

READER_BUILD := build/unit/back/codeword_reader
READER_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

READER_RTL := \
	rtl/codeword_reader.v \
	rtl/grid_control.v \
	rtl/reader_qr_walk.v \
	rtl/reader_dm_walk.v \
	rtl/reader_position.v \
	rtl/reader_assembly.v

READER_BENCH := \
	tests/unit/codeword_reader/codeword_reader_tb.v \
	rtl/sram_512x64.v \
	rtl/clock_gate.v \
	tests/models/kit_cells.v \
	$(READER_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(READER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

unit-codeword_reader:
	mkdir -p $(READER_BUILD)
	python3 tests/unit/codeword_reader/check_model.py
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module codeword_reader $(READER_RTL)
	python3 tests/unit/codeword_reader/make_cases.py $(READER_BUILD)
	iverilog -g2005 -DFUNCTIONAL -s codeword_reader_tb -o $(READER_BUILD)/bench.vvp $(READER_RTL) $(READER_BENCH)
	cd $(READER_BUILD) && timeout 900 vvp -n bench.vvp +seed=7 > bench.log
	grep -v WARNING $(READER_BUILD)/bench.log | tail -n 4
	grep -q "^PASS codeword_reader" $(READER_BUILD)/bench.log

# ============================================================================
# rs_decoder.mk   Unit bench and synthesis check of rs_decoder
# ============================================================================

RS_BUILD    := build/unit/rs
RS_RTL      := rtl/rs_decoder.v rtl/rs_syndrome.v rtl/rs_berlekamp_massey.v rtl/rs_chien_forney.v \
               rtl/rs_readout.v rtl/rs_xor_sum.v rtl/gf_multiply.v rtl/gf_multiply_wide.v rtl/gf_reduce.v \
               rtl/gf_multiply_late.v rtl/gf_multiply_power.v rtl/gf_inverse.v
RS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RS_BENCH    := tests/unit/rs_decoder/tb_rs_decoder.v rtl/sram_256x16.v rtl/clock_gate.v \
               tests/models/kit_cells.v $(RS_SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
               $(RS_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-rs_decoder unit-rs_decoder-synth

# ----------------------------------------------------------------------------
# Unit bench
# ----------------------------------------------------------------------------

unit-rs_decoder:
	mkdir -p $(RS_BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module rs_decoder $(RS_RTL)
	iverilog -g2005 -o /dev/null -s rs_decoder $(RS_RTL)
	python3 tests/unit/rs_decoder/make_vectors.py $(RS_BUILD)
	verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module tb_rs_decoder \
	    -Mdir $(RS_BUILD)/verilator -o tb_rs_decoder $(RS_BENCH) $(RS_RTL) > $(RS_BUILD)/verilator.log
	$(RS_BUILD)/verilator/tb_rs_decoder > $(RS_BUILD)/run_plain.log
	$(RS_BUILD)/verilator/tb_rs_decoder +stall +seed=3 > $(RS_BUILD)/run_stall.log
	$(RS_BUILD)/verilator/tb_rs_decoder +stall +seed=5 +reset_at=9000 > $(RS_BUILD)/run_reset.log
	@for run in plain stall reset; do grep -v '^-' $(RS_BUILD)/run_$$run.log | tail -2; done
	@for run in plain stall reset; do grep -q '^PASS rs_decoder' $(RS_BUILD)/run_$$run.log || exit 1; \
	    ! grep -q '^FAIL' $(RS_BUILD)/run_$$run.log || exit 1; done

# ----------------------------------------------------------------------------
# Synthesis and slow-corner timing
# ----------------------------------------------------------------------------

RS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

unit-rs_decoder-synth:
	mkdir -p $(RS_BUILD)
	yosys -q -l $(RS_BUILD)/synth.log -p "read_verilog $(RS_RTL); hierarchy -top rs_decoder; \
	    synth -flatten -top rs_decoder; dfflibmap -liberty $(RS_LIBERTY); abc -D 8695 -liberty $(RS_LIBERTY); \
	    rename -wire; opt_clean -purge; stat -liberty $(RS_LIBERTY); write_verilog -noattr $(RS_BUILD)/rs_decoder.v"
	openroad -no_init -exit tests/unit/rs_decoder/rs_decoder_timing.tcl > $(RS_BUILD)/timing.log
	grep -E "^worst slack|^Design area" $(RS_BUILD)/timing.log

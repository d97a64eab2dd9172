# ============================================================================
# finder.mk   Finder unit bench and synthesis check
# ============================================================================

FINDER_BUILD := build/unit/finder
FINDER_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FINDER_RTL   := rtl/finder.v rtl/tile_store_port.v rtl/finder_runs.v \
                rtl/finder_slots.v rtl/finder_geometry.v rtl/finder_divider.v \
                rtl/clock_gate.v
FINDER_BENCH := tests/unit/finder/finder_tb.v rtl/sram_512x64.v rtl/sram_256x48.v \
                tests/models/kit_cells.v \
                $(FINDER_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(FINDER_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(FINDER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FINDER_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: unit-finder synth-finder

unit-finder:
	mkdir -p $(FINDER_BUILD)/cases
	$(PYTHON) tests/unit/finder/make_cases.py $(FINDER_BUILD)/cases
	iverilog -g2005 -DFUNCTIONAL -s finder_tb -o $(FINDER_BUILD)/finder_tb.vvp \
	    $(FINDER_RTL) $(FINDER_BENCH)
	vvp -n $(FINDER_BUILD)/finder_tb.vvp +cases=$(FINDER_BUILD)/cases | tee $(FINDER_BUILD)/bench.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FINDER_BUILD)/bench.log
	iverilog -g2005 -s geometry_tb -o $(FINDER_BUILD)/geometry_tb.vvp \
	    rtl/finder_geometry.v rtl/finder_divider.v tests/unit/finder/geometry_tb.v
	vvp -n $(FINDER_BUILD)/geometry_tb.vvp +cases=$(FINDER_BUILD)/cases | tee $(FINDER_BUILD)/geometry.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FINDER_BUILD)/geometry.log

synth-finder:
	mkdir -p $(FINDER_BUILD)
	yosys -q -l $(FINDER_BUILD)/synth.log -p "read_liberty -lib $(FINDER_LIB); \
	    read_verilog $(FINDER_RTL); \
	    hierarchy -top finder; synth -flatten -top finder; \
	    dfflibmap -liberty $(FINDER_LIB); abc -D 8695 -liberty $(FINDER_LIB); \
	    opt_clean; stat -liberty $(FINDER_LIB); write_verilog -noattr $(FINDER_BUILD)/finder_netlist.v"

# ============================================================================
# perspective_sampler.mk   Perspective sampler bench and synthesis check
# ============================================================================

SAMPLER_BUILD := build/unit/sampler
SAMPLER_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SAMPLER_RTL := \
    rtl/perspective_sampler.v \
    rtl/sampler_setup.v \
    rtl/sampler_projection.v \
    rtl/sampler_reciprocal_table.v \
    rtl/sampler_group_register.v \
    rtl/sampler_planner.v \
    rtl/sampler_interpolator.v \
    rtl/sampler_gather.v \
    rtl/clock_gate.v

.PHONY: unit-perspective_sampler synth-perspective_sampler

unit-perspective_sampler:
	mkdir -p $(SAMPLER_BUILD)
	$(PYTHON) tests/unit/perspective_sampler/run_bench.py --build $(SAMPLER_BUILD) \
	    --lanes 1,2,3,4 --threads 2 | tee $(SAMPLER_BUILD)/bench.log; \
	    exit $${PIPESTATUS[0]}

# OpenSTA does not read signed net declarations, so the flag is dropped.
# autoname gives the flip-flops their register names for the path reports.
synth-perspective_sampler:
	mkdir -p $(SAMPLER_BUILD)
	yosys -q -l $(SAMPLER_BUILD)/synth.log -p " \
	    read_liberty -lib $(SAMPLER_LIB); \
	    read_verilog $(SAMPLER_RTL); \
	    chparam -set LANES 2 perspective_sampler; \
	    hierarchy -top perspective_sampler; \
	    synth -flatten -top perspective_sampler; \
	    dfflibmap -liberty $(SAMPLER_LIB); \
	    abc -D 8695 -liberty $(SAMPLER_LIB); \
	    opt_clean; \
	    autoname; \
	    stat -liberty $(SAMPLER_LIB); \
	    write_verilog -noattr $(SAMPLER_BUILD)/perspective_sampler.v"
	sed -i 's/wire signed /wire /' $(SAMPLER_BUILD)/perspective_sampler.v
	openroad -no_splash -exit tests/unit/perspective_sampler/timing.tcl | tee $(SAMPLER_BUILD)/timing.log

# ============================================================================
# timing.tcl   Slow-corner register timing of the synthesized sampler
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog build/unit/sampler/perspective_sampler.v
link_design perspective_sampler

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]

# Synthesis leaves high-fanout nets unbuffered, so buffer them before timing.
set_max_fanout 16 [current_design]
repair_design

report_checks -path_delay max -group_path_count 3 -fields {net fanout} -digits 3
report_wns
report_tns

# ============================================================================
# timing.tcl   Slow-corner register timing of the synthesized sampler
# ============================================================================

set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
read_liberty $libraries/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog build/unit/sampler/perspective_sampler.v
link_design perspective_sampler

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_wns
report_tns

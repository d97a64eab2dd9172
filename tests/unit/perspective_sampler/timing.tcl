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
# No placement is done, so wires add only their load model.
set_wire_rc -signal -layer Metal2
set_wire_rc -clock -layer Metal3
set_max_fanout 16 [current_design]
repair_design
puts "after buffering"
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 3

# Sizing and cloning as the flow will do, with the 1 ns margin as target
repair_timing -setup -setup_margin 1.0
puts "after sizing"
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 1 -fields {net fanout} -digits 3
report_design_area

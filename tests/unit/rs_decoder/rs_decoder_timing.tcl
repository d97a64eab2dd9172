# ============================================================================
# rs_decoder_timing.tcl   Slow-corner timing of the rs_decoder netlist
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_verilog build/unit/rs/rs_decoder.v
link_design rs_decoder

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]

# The synthesized netlist has no buffers, so fanout is repaired first. Wires
# are left out, and ports stay unconstrained, so only register-to-register
# paths count.
set_max_fanout 16 [current_design]
set_wire_rc -signal -resistance 0.001 -capacitance 0.0001
set_wire_rc -clock -resistance 0.001 -capacitance 0.0001
repair_design

# ----------------------------------------------------------------------------
# Without and with 5% on-chip variation
# ----------------------------------------------------------------------------

report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

set_timing_derate -late 1.05
set_timing_derate -early 0.95
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew net}
report_design_area

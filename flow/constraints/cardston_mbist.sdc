# ============================================================================
# cardston_mbist.sdc   Memory BIST mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The bond pad on every port net has no timing view, so a constant set on the
# port stops there. Mode values are set on the input pad's core pin as well.
proc pad_core_pin {port} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]] \
                 -filter "ref_name == sg13g2_IOPadIn"]
    return [get_pins -of_objects $pad -filter "direction == output"]
}

# Memory BIST runs with the functional clocks: test clocks and scan paths off.
set_case_analysis 0 [list [get_ports test_mode] [pad_core_pin test_mode]]
# Memory BIST mode: scan enable held low by the tester.
set_case_analysis 0 [list [get_ports scan_en] [pad_core_pin scan_en]]

# The BIST controller's enable register, set over the ring, is what makes
# this mode. It hands every macro to its BIST port.
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set core_period 8.695
create_clock -name clk -period $core_period [get_ports clk]

# ----------------------------------------------------------------------------
# Result clock
# ----------------------------------------------------------------------------

# The result port halves group 3 beside the east pads. Its gate passes the
# clk pulse at which the divide-by-two register falls, so every result
# register runs on every second clk edge. The clock stands on the gate,
# because one on the register output stops the tree builder.
set result_gate [get_pins -hierarchical *u_result.u_half_rate_gate.u_cell/GCLK]
create_generated_clock -name res_div -source [get_ports clk] -divide_by 2 $result_gate

# The divide-by-two register drives the pad and falls at each res_div edge,
# so the forwarded clock is the inverted half rate and the result bus is
# timed over one clk period. Declared with -edges, the two clocks stopped
# the placer's timing-driven rebuffering in the timer's required times
# (RequiredCmp) on the first placements of this result port.
create_generated_clock -name res_clk -source [get_ports clk] -divide_by 2 -invert \
    [get_ports res_clk]

# ----------------------------------------------------------------------------
# Clock multiplexers
# ----------------------------------------------------------------------------

# The timer's clock checks ignore case values, so the test branch of each
# functional clock multiplexer is cut here as well.
set_disable_timing -from A1 -to X \
    [get_cells -hierarchical *u_clock_control* -filter "ref_name == sg13g2_mux2_2"]

# ----------------------------------------------------------------------------
# Sensor and ring clocks
# ----------------------------------------------------------------------------

# The sensor may run pix_clk at up to half the core clock (57.5 MHz), so
# the bus is timed at that rate rather than at the sensor's 50 MHz.
create_clock -name pix_clk -period 17.39 [get_ports pix_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# All clocks
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

# Sign-off wants a driver on every input, and the specification's port
# limits name none yet. A buffer of drive 4 stands for the board until then.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sensor bus
# ----------------------------------------------------------------------------

set sensor_inputs [get_ports {pix_data[*] pix_fval pix_lval}]
set_input_delay -clock pix_clk -max 7.5 $sensor_inputs
set_input_delay -clock pix_clk -min 0.0 $sensor_inputs

# ----------------------------------------------------------------------------
# Result port
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay -clock res_clk -max 6.7 $result_outputs
set_output_delay -clock res_clk -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Configuration ring
# ----------------------------------------------------------------------------

set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_en ring_din}]
set_input_delay -clock ring_clk -min 0.0  [get_ports {ring_en ring_din}]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_dout]

# ----------------------------------------------------------------------------
# Other ports, 40% of the core period
# ----------------------------------------------------------------------------

set tester_budget [expr {0.4 * $core_period}]
set core_inputs [get_ports {rst_n res_ready scan_in[*]}]
set_input_delay -clock clk -max $tester_budget $core_inputs
set_input_delay -clock clk -min 0.0 $core_inputs
set_output_delay -clock clk -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# The forwarded clock pin is itself an output, held to the same budget
# against the core clock that it is divided from.
set_output_delay -clock clk -max $tester_budget [get_ports res_clk]
set_output_delay -clock clk -min 0.0 [get_ports res_clk]

# ----------------------------------------------------------------------------
# Asynchronous crossings
# ----------------------------------------------------------------------------

# The pixel FIFO passes Gray-coded pointers and its reset handshake between
# pix_clk and clk through two-stage synchronizers. The bound of one core
# period keeps the pointer bits within one capture cycle of each other, and
# hold has no meaning between unrelated clocks.
set_max_delay $core_period -from [get_clocks pix_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
# Read pointer and reset release back into the pixel domain, as above.
set_max_delay $core_period -from [get_clocks clk] -to [get_clocks pix_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]

# The ring interface hands each frame to the core by a four-phase handshake
# through synchronizers, so only the settling time of the request and its
# data needs a bound.
set_max_delay $core_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and response data back into the ring domain, as above.
set_max_delay $core_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# A scan chain passes from a pixel register through a lockup latch into two
# ring registers. Only shift mode uses those hops, and at 17.39 ns the
# pixel and ring clocks have no common period, which leaves the timer no
# edge pair to check, so the hops are bounded as asynchronous paths.
set_max_delay $core_period -from [get_clocks pix_clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]

# The host drives res_ready without regard to any chip clock, and it enters
# through a synchronizer. Its bound keeps it within one core period.
set_max_delay $core_period -from [get_ports res_ready] -ignore_clock_latency
set_false_path -hold -from [get_ports res_ready]

# rst_n asserts asynchronously and is released only through the reset
# synchronizers, which take its release at any time. Its removal checks at
# their first stages made hold repair delay the soft reset requests that
# share its gate, past the pixel synchronizer's bound (-2.0 ns).
set_max_delay $core_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# cardston_capture.sdc   Scan capture mode constraints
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

# Capture mode: test clocks selected. The scan enable is left free, because
# it must reach every scan flop and gate between the last shift pulse and the
# capture pulse.
set_case_analysis 1 [list [get_ports test_mode] [pad_core_pin test_mode]]

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# Stuck-at capture: the tester holds clk for one 40 ns cycle on each side of
# the capture pulse, so every capture path and port is timed on that cycle.
# The pulse is as wide as a shift pulse, so scan_en can rise after it ends.
set test_period 40.0
set capture_pulse 5.0
create_clock -name clk -period $test_period -waveform [list 0.0 $capture_pulse] [get_ports clk]

# ----------------------------------------------------------------------------
# Clock multiplexers
# ----------------------------------------------------------------------------

# The timer's clock checks ignore case values, so the functional branch of
# each clock multiplexer is cut here as well.
set_disable_timing -from A0 -to X \
    [get_cells -hierarchical *u_clock_control* -filter "ref_name == sg13g2_mux2_2"]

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
# Every port, 40% of the tester cycle
# ----------------------------------------------------------------------------

# The tester drives and strobes the pins, so these budgets count from the
# clock edge at the pad, as the specification's port limits do for pads.
# Counted from the mean clock arrival at the registers instead (14fc2db
# to ffea6aa), the minimum delays stood 2.9 ns after the pin edge, and
# sign-off's sdc check failed them. An input that enters next to its
# registers then needs the tree's insertion delay as hold delay. The
# test-mode input delay at the chip top gives it to rst_n, the pixel
# inputs, res_ready and scan_in, and the hold repair of this mode gives
# the rest.
set tester_budget [expr {0.4 * $test_period}]
set other_inputs [get_ports {rst_n scan_en scan_in[*] pix_clk pix_fval pix_lval
                             pix_data[*] res_ready ring_clk ring_en ring_din}]
set other_outputs [get_ports {scan_out[*] res_clk res_data[*] res_valid res_last
                              ring_dout}]
set_input_delay  -clock clk -max $tester_budget $other_inputs
set_input_delay  -clock clk -min 0.0 $other_inputs
set_output_delay -clock clk -max $tester_budget $other_outputs
set_output_delay -clock clk -min 0.0 $other_outputs

# ============================================================================
# cardston_shift.sdc   Staggered scan shift mode constraints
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

# Shift mode: test clocks selected.
set_case_analysis 1 [list [get_ports test_mode] [pad_core_pin test_mode]]
# Shift mode: scan enable held high for the whole load and unload.
set_case_analysis 1 [list [get_ports scan_en] [pad_core_pin scan_en]]
# Shift mode: reset held inactive, or the load would be cleared.
set_case_analysis 1 [list [get_ports rst_n] [pad_core_pin rst_n]]

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

set test_period 10.0
create_clock -name clk -period $test_period [get_ports clk]

# ----------------------------------------------------------------------------
# Clock multiplexers
# ----------------------------------------------------------------------------

# The timer's clock checks ignore case values, so the functional branch of
# each clock multiplexer is cut here as well.
set_disable_timing -from A0 -to X \
    [get_cells -hierarchical *u_clock_control* -filter "ref_name == sg13g2_mux2_2"]

# ----------------------------------------------------------------------------
# Shift group clocks
# ----------------------------------------------------------------------------

# Each group gate passes one test clock pulse in four, group k on the pulse
# at 10k ns, so the group clocks are 40 ns clocks staggered by 10 ns.
create_generated_clock -name shift_g0 -source [get_ports clk] -edges {1 2 9} \
    [get_pins -hierarchical *u_clock_control*g_group?0?.u_group_gate*/GCLK]
create_generated_clock -name shift_g1 -source [get_ports clk] -edges {3 4 11} \
    [get_pins -hierarchical *u_clock_control*g_group?1?.u_group_gate*/GCLK]
create_generated_clock -name shift_g2 -source [get_ports clk] -edges {5 6 13} \
    [get_pins -hierarchical *u_clock_control*g_group?2?.u_group_gate*/GCLK]
create_generated_clock -name shift_g3 -source [get_ports clk] -edges {7 8 15} \
    [get_pins -hierarchical *u_clock_control*g_group?3?.u_group_gate*/GCLK]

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
# Scan data, 16 ns of the group period
# ----------------------------------------------------------------------------

# Chain k belongs to group k/2.
foreach chain {0 1 2 3 4 5 6 7} {
    set group_clock shift_g[expr {$chain / 2}]
    set_input_delay  -clock $group_clock -max 16.0 [get_ports scan_in[$chain]]
    set_input_delay  -clock $group_clock -min 0.0  [get_ports scan_in[$chain]]
    set_output_delay -clock $group_clock -max 16.0 [get_ports scan_out[$chain]]
    set_output_delay -clock $group_clock -min 0.0  [get_ports scan_out[$chain]]
}

# ----------------------------------------------------------------------------
# Functional ports, 40% of their group clock period
# ----------------------------------------------------------------------------

# In shift mode the pixel, ring and result registers run on the branches of
# groups 0, 1 and 3, so each port is timed against the group that clocks it.
# The tester drives and strobes the pins, so the budgets count from the
# group's clock edge at the pad, as the specification's port limits do for
# pads. Counted from the group's mean arrival at the registers instead
# (14fc2db to ffea6aa), the minimum delays stood 1.6 ns after the pin
# edge, and sign-off's sdc check failed them. The test-mode input delay at
# the chip top gives these inputs the hold delay they need.
set group_budget [expr {0.4 * 4.0 * $test_period}]

# Pixel inputs, group 0
set pixel_inputs [get_ports {pix_fval pix_lval pix_data[*]}]
set_input_delay -clock shift_g0 -max $group_budget $pixel_inputs
set_input_delay -clock shift_g0 -min 0.0 $pixel_inputs

# Result port, group 3. The result divider is a group 3 register, held low
# in test modes.
set result_outputs [get_ports {res_clk res_data[*] res_valid res_last}]
set_input_delay  -clock shift_g3 -max $group_budget [get_ports res_ready]
set_input_delay  -clock shift_g3 -min 0.0 [get_ports res_ready]
set_output_delay -clock shift_g3 -max $group_budget $result_outputs
set_output_delay -clock shift_g3 -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------------

# The band cuts give the ring registers to whichever groups they stand in,
# groups 1 and 3 on the present placement, and 16 ns of one group's period
# leaves 4 ns to the next group's edge (-3.4 ns). So the ring inputs are
# timed at 40% of the 10 ns test clock, which gives every group's
# registers the same 6 ns after the test clock edge before their own.
set tester_budget [expr {0.4 * $test_period}]
set ring_inputs [get_ports {ring_en ring_din}]
set_input_delay -clock clk -max $tester_budget $ring_inputs
set_input_delay -clock clk -min 0.0 $ring_inputs

# A false path with its proof. The ring registers are sg13g2_sdfrbpq
# cells, whose Liberty function is next_state = (SCE*SCD)+(!SCE*D), and
# their SCE is driven from the scan_en pad through buffers and delay
# cells only (366 of 366 traced on the final database of the make signoff
# of 98b96e1), held at 1 above for the whole shift. So in this
# mode no ring input reaches their state through D; the timer still
# checks setup at D, since the cell's checks carry no condition on SCE.
# Capture mode times these paths with scan_en at 0. The hold check stays.
# The make signoff of 98b96e1 read -0.964 ns on ring_en to
# response_shift[43]/D here, through the delay cells that hold repair put
# on ring_en.
set_false_path -setup -from $ring_inputs \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" u_core.u_ring.*] -filter "lib_pin_name == D"]

set_output_delay -clock shift_g1 -max $group_budget [get_ports ring_dout]
set_output_delay -clock shift_g1 -min 0.0 [get_ports ring_dout]

# ----------------------------------------------------------------------------
# Clock pins, 40% of the test clock period
# ----------------------------------------------------------------------------

# The functional clock pads feed only multiplexer inputs cut above.
set_input_delay  -clock clk -max $tester_budget [get_ports {pix_clk ring_clk}]
set_input_delay  -clock clk -min 0.0 [get_ports {pix_clk ring_clk}]

# ============================================================================
# synth.tcl   Yosys synthesis of the cardston chip
# ============================================================================

yosys -import

set results   $::env(FLOW_RESULTS)
set reports   $::env(FLOW_REPORTS)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Black boxes from Liberty
# ----------------------------------------------------------------------------

read_liberty -lib $cells_lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

foreach file $::env(FLOW_RTL) {
    read_verilog -defer $file
}
hierarchy -check -top cardston

# Pads whose core pin is unread until scan is stitched must survive cleanup.
setattr -set keep 1 t:sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Generic synthesis, flattened
# ----------------------------------------------------------------------------

# Flatten before mapping, so that multipliers with a constant operand in the
# decoder and the sampler fold into XOR networks. Kept hierarchical, the
# first synthesis gave 134,733 cells against 77,575 flat.
synth -flatten -top cardston -noabc
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The platform bars these from mapping, and the pad cells must never stand in
# for buffers.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*} {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cells_lib {*}$dont_use
opt
setundef -zero

set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# The default script under -D is used. The flow's area script gave 179,444
# cells on the flat design, so repair after placement is left to size the
# critical paths.
abc -liberty $cells_lib \
    {*}$dont_use -constr $constraints -D $::env(FLOW_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

check -assert -mapped

# Names taken from the nets keep each cell's unit in its name.
autoname
tee -o $reports/synth_stat.txt stat -liberty $cells_lib
write_verilog -noexpr -noattr -nohex -nodec $results/1_synth.v

# ============================================================================
# handoff_extract.tcl   Parasitic extraction of the final database
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_db $results/6_final.odb

# The kit's rule set is nominal, so one extraction serves every corner and
# the corner files differ only in their capacitance unit.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF)

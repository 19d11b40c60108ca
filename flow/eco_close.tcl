# ==============================================================================
# eco_close.tcl           Fill, check, save and extract an ECO stage's database
# ==============================================================================
# Reads ${STAGE}_routed.odb (flow/reroute.py splice): the edited database with
# the changed nets' new wires. Fills, connects the supplies, checks the
# placement, saves ${STAGE}.odb, extracts ${STAGE}.spef and reports timing.

source [file join [file dirname [info script]] platform.tcl]

set stage $::env(STAGE)
read_db [file join $::env(BUILD) ${stage}_routed.odb]
platform_settings
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
free_scan_enable
# The two clocks have no common period, which each path search would say.
suppress_message STA 1010

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is saved before extraction.
save_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(BUILD) ${stage}.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(BUILD) ${stage}.spef]
}
stage_report $stage

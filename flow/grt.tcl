# ==============================================================================
# grt.tcl                 Global routing on M2 to M7 and repair on its parasitics
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

read_db [file join $::env(BUILD) 4_cts.odb]
platform_settings
set_wire_rc -clock -layer $plan(clock_wire_layer)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
free_scan_enable
# The two clocks have no common period, which each path search would say.
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 and M3 carry most of the detailed router's violations (runs.csv run 50:
# 7,360 of 12,535 after its first pass on M2, 3,314 on M3). Less of their
# capacity offered here moves demand up to M4 and M5 (run 70: M2 demand
# 141,483 to 90,272, no overflow, setup +0.1 ps after repair against
# -26.2 ps) and left a fifth fewer violations after the router's first and
# second passes (run 75; route-runtime.rst, section 6).
set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25
set_global_routing_layer_adjustment M2 $plan(grt_adjust_m2)
set_global_routing_layer_adjustment M3 $plan(grt_adjust_m3)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $::env(BUILD) reports 5_route_congestion.rpt]
estimate_parasitics -global_routing
stage_report 5_1_grt_before

# ------------------------------------------------------------------------------
# Clock repairs ahead of the detailed route
# ------------------------------------------------------------------------------

# These steps ran on the routed database until runs.csv run 67, where each
# change cost a reroute of the whole die (2 h 50 min in run 67). They act on
# the same causes here, before the detailed route (eco-closure.rst,
# section 14): far clock sinks, which slewed at TT up to 220 ps against the
# 60 ps limit, are split geometrically; port registers that the tree clocks
# more than 30 ps before the clock's mean get buffers ahead of their leaf;
# and a stage gate whose enable misses setup gets buffers ahead of its clock
# pin after the setup repair.
#
# insert_buffer legalises a buffer ahead of a single load with the detailed
# placer's grid, which does not exist yet in this session: without it,
# OpenROAD stopped on a floating-point exception in pointOffMacro (twice on
# run 50's tree; remove_fillers, which served on the routed database, did not
# build it here). A detailed placement of the legal placement builds it and
# moves nothing.
detailed_placement
global_route -start_incremental
set split [split_clock_leaves 40 20 40 BUFx8_ASAP7_75t_SL]
puts "grt: $split clock buffers beside far sinks"
set early [delay_early_port_registers 30 25 BUFx2_ASAP7_75t_L]
puts "grt: $early clock buffers ahead of early port registers"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

# Slew and capacitance limits (release build, run 41: one OR3x1 driving a
# 78 um net to three pins at 330.6 ps against 320 ps, which only the routed
# database showed). The cloned gates lengthen the enable nets, and one that
# this repair left at the limit read 321.9 ps on the routed database (run
# 94), so the repair keeps a margin.
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $plan(slew_margin_percent)
report_check_types -max_slew -max_capacitance -violators

# Routed setup has come out up to 25 ps either side of this estimate (runs
# 117 and 121), so the repair keeps a margin.
set setup_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_route -start_incremental
set delayed [delay_late_gate_enables 5 40 10 35 BUFx2_ASAP7_75t_L]
puts "grt: $delayed clock buffers ahead of late-enabled gates"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# The scan shift paths need a hold buffer each, more than the default
# limit of a fifth of the instances (runs/clock-structure.rst).
repair_timing -hold -hold_margin $plan(hold_margin_ps) -max_buffer_percent $plan(hold_buffer_percent)
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_clock_skew -digits 1
stage_report 5_1_global_route

save_stage 5_1_grt

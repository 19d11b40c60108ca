# ==============================================================================
# eco_hold.tcl            Hold repair on the ECO's rerouted database
# ==============================================================================
# The ECO's timer has the routed database's parasitics, which hold nothing for
# the nets that the ECO creates, so its hold repair cannot see what its new
# clock buffers do once routed (runs.csv runs 54 and 55: -12.5 ps at FF at the
# raw input registers after a repair to +6.8 ps). This stage times the
# rerouted database on its own extracted parasitics, repairs hold with the
# same 5 ps margin and lists the nets that the repair changes; the stage's
# recipe routes them alone (flow/reroute.py) and closes the database
# (flow/eco_close.tcl). With nothing to repair no net is listed.

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_db [file join $::env(BUILD) 6_eco.odb]
platform_settings
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
free_scan_enable
set spef [file join $::env(BUILD) 6_eco.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The two clocks have no common period, which each path search would say.
suppress_message STA 1010
stage_report 6_eco_hold_before

set before [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [signature $inst]
}

set hold_margin_ps 5
set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -digits 1 -format end

# Only new and resized cells move in the legalization.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

if {$changed > 0} {
  puts "eco_hold: $changed cells new or changed, [dict size $touched] nets to reroute"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
} else {
  puts "eco_hold: no hold repair needed, no net to reroute"
}

# The changed nets are routed with every other wire held (flow/reroute.py,
# flow/reroute.tcl), and flow/eco_close.tcl fills, saves and extracts.
write_reroute 6_eco_hold $touched

# ==============================================================================
# eco.tcl                 Timing ECO on the routed database
# ==============================================================================
# The routed database is timed on its extracted parasitics. The clock steps
# that flow/grt.tcl takes ahead of the detailed route run again here and
# find nothing where they did their work; then slew, setup by sizing alone
# and hold are repaired. The nets that the changes touch are listed, and the
# stage's recipe routes the whole die again (flow/reroute.sh with 'whole',
# flow/reroute_whole.tcl) and closes the database (flow/eco_close.tcl).

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

read_db [file join $::env(BUILD) 5_route.odb]
platform_settings
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
free_scan_enable

# The route stage wrote its parasitics after saving its database, because
# extraction drops the router's patches.
set spef [file join $::env(BUILD) 5_route.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
stage_report 6_eco_before

# ------------------------------------------------------------------------------
# Cells and nets before the repair
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [signature $inst]
}

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# The two clocks have no common period, which each path search would say.
suppress_message STA 1010
set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
remove_fillers
global_route -start_incremental
set split [split_clock_leaves 40 20 40 BUFx8_ASAP7_75t_SL]
puts "eco: $split clock buffers beside far sinks"
set early [delay_early_port_registers 30 25 BUFx2_ASAP7_75t_L]
puts "eco: $early clock buffers ahead of early port registers"

# Slew and capacitance limits (release build, run 41: one OR3x1 driving a
# 78 um net to three pins at 330.6 ps against 320 ps).
report_check_types -max_slew -max_capacitance -violators
repair_design
report_check_types -max_slew -max_capacitance -violators

# Rebuffering needs global routes of the failing nets, which a routed
# database no longer has (RSZ-0074), so setup is mended by sizing alone.
# The whole-die route after this repair moves every net's parasitics: in
# runs.csv run 101 a path repaired to +1.1 ps ended at -8.4 ps, so setup
# is repaired with 15 ps to spare, as hold is.
set setup_margin_ps 15
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -skip_last_gasp
set delayed [delay_late_gate_enables 5 40 10 35 BUFx2_ASAP7_75t_L]
puts "eco: $delayed clock buffers ahead of late-enabled gates"
# The hold stage mends what the new route still misses.
set hold_margin_ps 15
repair_timing -hold -hold_margin $hold_margin_ps

# Slew after the hold buffers
# A hold buffer can hang a far load on a weak driver's net, whose extracted
# parasitics then no longer fit it (runs.csv run 107: a raw-line flop's QN
# net, with a hold buffer 60 um from the flop and an AO21 73 um away, at
# 355.7 ps against 320 ps). Slew is repaired again on placement estimates.
estimate_parasitics -placement
repair_design -slew_margin $plan(slew_margin_percent)
report_check_types -max_slew -max_capacitance -violators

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

# ------------------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------------------

# The nets on new, moved or resized cells are listed and lose their wires;
# flow/reroute_whole.tcl then routes the whole die again. The held-wire
# rounds, which route only these nets, did not converge on the ECO's 252
# changed nets in runs.csv run 62, nor, with its clock changes made ahead of
# the detailed route, on its 39 nets in run 80 (39, 21, 17 and 37 nets in
# rounds 1 to 4): the router's checker does not apply the corner-spacing
# rule against the held nets' special wiring (flow/reroute_whole.tcl).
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
puts "eco: $changed cells new or changed, [dict size $touched] nets to reroute"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_reroute 6_eco $touched

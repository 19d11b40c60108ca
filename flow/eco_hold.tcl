# ==============================================================================
# eco_hold.tcl            Hold repair on the ECO's rerouted database
# ==============================================================================
# The ECO's timer has the routed database's parasitics, which hold nothing for
# the nets that the ECO creates, so its hold repair cannot see what its new
# clock buffers do once routed (runs.csv runs 54 and 55: -12.5 ps at FF at the
# raw input registers after a repair to +6.8 ps). This stage times the
# rerouted database on its own extracted parasitics, repairs setup by sizing
# and hold with a 5 ps margin and lists the nets that the repairs change; the stage's
# recipe routes them alone (flow/reroute.py) and closes the database
# (flow/eco_close.tcl). With nothing to repair no net is listed. Ahead of
# the repair, split clock buffers that the ECO put in series are merged
# (collapse_split_chains).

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

# ------------------------------------------------------------------------------
# Split clock buffers in series
# ------------------------------------------------------------------------------
# The ECO's far-sink step (split_clock_leaves) can take the input of a split
# buffer that flow/grt.tcl placed as a far sink of its own, and put a second
# split buffer at the same place ahead of it: the sinks behind it then gain
# a stage. In runs.csv run 81 the port register s_prev_tready sat behind
# clkbuf_split16838 and clkbuf_split15479 in series, each with a single
# load, and arrived 55.6 ps after the pixel clock's mean at SS against the
# 46.3 ps that sign-off allows port registers. A split buffer whose output
# drives only the input of another split buffer of the same cell now takes
# over that buffer's loads, and the second buffer and its net are removed:
# the same cell at the same place drives the same sinks, one stage earlier.
# The loads keep their wires except the clock pin's net, which is listed.
proc collapse_split_chains {} {
  # Pairs are found first and edited after, so that no removed cell is met
  # again; a cell in two pairs (three in series) is edited once.
  set pairs {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_split* [$inst getName]]} continue
    set input [$inst findITerm A]
    set net_in [$input getNet]
    if {$net_in eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$net_in getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads != 1 || $driver eq "" || ![string match clkbuf_split* [$driver getName]]} continue
    if {[[$driver getMaster] getName] ne [[$inst getMaster] getName]} continue
    lappend pairs [list $driver $inst]
  }
  set used [dict create]
  set collapsed {}
  foreach pair $pairs {
    lassign $pair driver inst
    set driver_name [$driver getName]
    set name [$inst getName]
    if {[dict exists $used $driver_name] || [dict exists $used $name]} continue
    dict set used $driver_name 1
    dict set used $name 1
    set net_in [[$inst findITerm A] getNet]
    set net_out [[$inst findITerm Y] getNet]
    set moved {}
    foreach iterm [$net_out getITerms] {
      if {[$iterm getInst] ne $inst} { lappend moved $iterm }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net_in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net_out
    puts "eco_hold: $driver_name takes the [llength $moved] loads of $name, which is removed"
    lappend collapsed [list $net_in [lmap iterm $moved {$iterm getInst}]]
  }
  return $collapsed
}
set collapsed [collapse_split_chains]
# The loads moved to another clock net keep their other wires.
foreach item $collapsed {
  foreach inst [lindex $item 1] { dict set before [$inst getName] [signature $inst] }
}
puts "eco_hold: [llength $collapsed] split clock buffers in series removed"

set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
remove_fillers
global_route -start_incremental

# Early clock leaves
# The ECO's whole-die route moves clock wires too, and a gate clone with
# one or two flops can end up alone ahead of the rest (runs.csv run 107:
# two u_spatial.centre_3q flops behind ICGx1 clones at 206.8 ps, the next
# sink at 212.8 ps and the latest at 288.2 ps, 81.5 ps of skew against the
# specification's 80 ps). A leaf driver of clk_pix whose sinks all arrive
# more than 75 ps before the latest sink is swapped to the RVT flavour of
# its cell, which keeps its outline and pins and adds a few picoseconds.
# Arrivals here carry the 5% late derate of the SDC, so the bound is
# scaled by it.
set skew_bound_ps [expr {75.0 * 1.05}]
set leaves [dict create]
set latest 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_property $pin clocks]] ne "clk_pix"} continue
  set arrival [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $arrival
}
set trimmed 0
dict for {name arrivals} $leaves {
  if {[tcl::mathfunc::max {*}$arrivals] >= $latest - $skew_bound_ps} continue
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  set slow [[ord::get_db] findMaster [regsub {_(SL|L)$} $master _R]]
  if {$slow eq "NULL" || [$slow getName] eq $master} continue
  puts [format "eco_hold: %s %s to %s, sinks from %.1f ps, latest sink %.1f ps" \
    $name $master [$slow getName] [tcl::mathfunc::min {*}$arrivals] $latest]
  replace_cell $name [$slow getName]
  incr trimmed
}
puts "eco_hold: $trimmed early clock leaves swapped to RVT"

# Setup by threshold swaps alone
# The ECO's whole-die route moves the clock nets too, so the clock gates'
# enables can lose what the ECO gave them (runs.csv run 104: three gates'
# enables from +17.1 ps to -6.6 ps). A swap between threshold flavours keeps
# the cell's outline and pins, so its nets need no new wires. Sizing here
# sent 41 nets to the held-wire rounds, which grew to 25 nets by round 4.
set setup_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -repair_tns 100 -skip_last_gasp

# Slew by threshold swaps
# A weak driver's long net can exceed the slew limit once the ECO's whole-die
# route has placed its wire (runs.csv run 109: the QN net of
# u_raw_lines.u_raw_line1.word[145], 73 um to an AO21, at 370.9 ps against
# 320 ps). The driver of each violating pin takes its SLVT flavour, whose
# stronger drive keeps the outline and pins.
set slew_file [file join $::env(BUILD) reports 6_eco_hold_slew.rpt]
sta::redirect_file_begin $slew_file
report_check_types -max_slew -violators
sta::redirect_file_end
set in [open $slew_file]
set slew_report [read $in]
close $in
set strengthened 0
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [lindex [split [string trim $line]] 0]]]
  if {[llength $pin] != 1} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set fast [regsub {_(L|R)$} $master _SL]
  if {$fast eq $master || [[ord::get_db] findMaster $fast] eq "NULL"} continue
  puts "eco_hold: [get_full_name $cell] $master to $fast for the slew at [get_full_name $pin]"
  replace_cell $cell $fast
  incr strengthened
}
puts "eco_hold: $strengthened slew drivers swapped to SLVT"

# Where the swap is not enough, the driver takes the next drive strength,
# one site wider, and its nets are routed again.
sta::redirect_file_begin $slew_file
report_check_types -max_slew -violators
sta::redirect_file_end
set in [open $slew_file]
set slew_report [read $in]
close $in
set upsized 0
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [lindex [split [string trim $line]] 0]]]
  if {[llength $pin] != 1} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*x)(\d+)(_ASAP7_.*)$} $master -> head strength tail]} continue
  set larger "$head[expr {$strength + 1}]$tail"
  if {[[ord::get_db] findMaster $larger] eq "NULL"} continue
  puts "eco_hold: [get_full_name $cell] $master to $larger for the slew at [get_full_name $pin]"
  replace_cell $cell $larger
  incr upsized
}
puts "eco_hold: $upsized slew drivers upsized"
report_check_types -max_slew -violators

# Hold by threshold swaps first
# A hold buffer moves its neighbours and sends their nets to the held-wire
# rounds (runs.csv run 108: 7 buffers at the line macros' write data gave
# 76 nets). The driver of a hold endpoint within the margin is swapped to
# its RVT flavour instead, where its setup slack is 20 ps or more, and
# buffers mend only what is left.
set hold_margin_ps 5
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 500 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set slowed 0
foreach endpoint $endpoints {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint]] -filter direction==output]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set slow [regsub {_(SL|L)$} $master _R]
  if {$slow eq $master || [[ord::get_db] findMaster $slow] eq "NULL"} continue
  set setup_slack [get_property $driver slack_max]
  if {![string is double -strict $setup_slack] || $setup_slack < 20.0} continue
  replace_cell $cell $slow
  incr slowed
}
puts "eco_hold: $slowed hold drivers swapped to RVT"
repair_timing -hold -hold_margin $hold_margin_ps
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -digits 1 -format end

# A cell whose master changed to one of the same outline and pin shapes, at
# the same place and on the same nets, keeps its wires.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc swapped_in_place {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} { return 0 }
  lassign [dict get $before $name] location orient master_name nets
  lassign [signature $inst] now_location now_orient now_master now_nets
  if {$location ne $now_location || $orient ne $now_orient || $nets ne $now_nets} { return 0 }
  if {$master_name eq $now_master} { return 0 }
  set old [[ord::get_db] findMaster $master_name]
  return [expr {$old ne "NULL" && [master_shapes $old] eq [master_shapes [$inst getMaster]]}]
}

proc unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]}]
}

# Only new and resized cells move in the legalization.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {([unchanged $before $inst] || [swapped_in_place $before $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
set changed 0
set swapped {}
set placed {}
set created 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[unchanged $before $inst]} continue
  if {[swapped_in_place $before $inst]} {
    lappend swapped $name [[$inst getMaster] getName]
  } elseif {[dict exists $before $name]} {
    lappend placed $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  } else {
    incr created
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

foreach item $collapsed {
  set net [lindex $item 0]
  dict set touched [$net getName] $net
}
# The router's callbacks take the wires off every net of a swapped cell in
# this session. When swaps are all that changed, they are made again on a
# fresh copy of the ECO's database, which has no callbacks and keeps every
# wire, and that copy is the edit with no net to reroute.
# Cells that were resized or moved, with no cell added, are changed on the
# copy as well, and only their nets lose their wires there.
if {$changed > 0 && $created == 0 && [llength $collapsed] == 0} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy [file join $::env(BUILD) 6_eco.odb]
  set copy_block [[$copy getChip] getBlock]
  foreach inst [$copy_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
  }
  foreach {name master} $swapped {
    [$copy_block findInst $name] swapMaster [$copy findMaster $master]
  }
  set reroute [dict create]
  foreach {name master location orient} $placed {
    set inst [$copy_block findInst $name]
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$copy findMaster $master] }
    $inst setOrient $orient
    $inst setLocation {*}$location
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
    }
  }
  foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco_hold: [expr {[llength $swapped] / 2}] threshold swaps and [expr {[llength $placed] / 4}] resized or moved cells made on a copy of the ECO's database, [dict size $reroute] nets to reroute"
  set out [open [file join $::env(BUILD) 6_eco_hold_nets.txt] w]
  foreach name [lsort [dict keys $reroute]] { puts $out $name }
  close $out
  odb::write_db $copy [file join $::env(BUILD) 6_eco_hold_edit.odb]
} else {
  # The callbacks also took the wires off every net of a swapped cell.
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
  }
  if {$changed > 0 || [llength $collapsed] > 0} {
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
}

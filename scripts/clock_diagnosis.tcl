# ==============================================================================
# clock_diagnosis.tcl     Pixel clock arrival by sink population, SS
# ==============================================================================
# Run from the repository with the flow's environment, for example:
#   make --eval='diag: ; $(OPENROAD) scripts/clock_diagnosis.tcl' diag \
#     DIAG_DATABASE=build/blanding_tnr/4_cts.odb DIAG_PARASITICS=placement THREADS=2
# DIAG_PARASITICS is placement (clock wires on the plan's layer), global (a
# global route of the database with the flow's layers) or a SPEF file.

source flow/platform.tcl
read_db $::env(DIAG_DATABASE)
platform_settings
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
suppress_message STA 1010

set parasitics $::env(DIAG_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer $plan(clock_wire_layer)
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  set_wire_rc -clock -layer $plan(clock_wire_layer)
  set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
  set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25
  set_global_routing_layer_adjustment M2 $plan(grt_adjust_m2)
  set_global_routing_layer_adjustment M3 $plan(grt_adjust_m3)
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $parasitics
}
unset_timing_derate
puts "database: $::env(DIAG_DATABASE), parasitics: $parasitics"

# ------------------------------------------------------------------------------
# Clock path of each sink
# ------------------------------------------------------------------------------

proc arrival {pin_name} {
  set value [get_property -quiet [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc db_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Cells from the clock pin to the sink: {instance master input output} each.
proc clock_path {iterm} {
  set path {}
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    set path [linsert $path 0 [list [$inst getName] $master [db_pin $iterm] [db_pin $driver]]]
  }
  return $path
}

set macro_bottom 1e12
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}

# Population of a sink: channel flops by place, macros by master, the rest by
# the gates on their path.
proc population {iterm path} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return "macro clock pins" }
  set gates [lmap cell $path { expr {[string match ICG* [lindex $cell 1]] ? [lindex $cell 0] : [continue]} }]
  set root [expr {[lsearch -glob $gates u_root_gate*] >= 0}]
  set kind [expr {$root ? "root gate direct" : "free clock"}]
  if {[llength $gates] > $root} { set kind [expr {$root ? "behind a stage gate" : "free clock, gated"}] }
  if {[llength $gates] > $root + 1} { set kind "behind a nested gate" }
  lassign [$inst getLocation] x y
  if {$y > $::macro_bottom} { return "channel flops, $kind" }
  return $kind
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_property $pin clocks]] ne "clk_pix"} continue
  set time [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  set path [clock_path $iterm]
  lappend sinks [list $time [get_full_name $pin] [population $iterm $path] [llength $path] $path]
}
set sinks [lsort -real -index 0 $sinks]

# ------------------------------------------------------------------------------
# Table by population
# ------------------------------------------------------------------------------

set groups [dict create]
foreach sink $sinks { dict lappend groups [lindex $sink 2] $sink }
set times [lmap sink $sinks {lindex $sink 0}]
set mean_all [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "\nclk_pix sinks %d, least %.1f, mean %.1f, greatest %.1f, spread %.1f ps" \
  [llength $sinks] [lindex $times 0] $mean_all [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
puts [format "\n%-40s %6s %8s %8s %8s %8s %8s %9s" population sinks least p1 mean p99 greatest stages]
foreach name [lsort [dict keys $groups]] {
  set members [dict get $groups $name]
  set values [lmap sink $members {lindex $sink 0}]
  set count [llength $values]
  set depths [lmap sink $members {lindex $sink 3}]
  set p1 [lindex $values [expr {int(0.01 * ($count - 1))}]]
  set p99 [lindex $values [expr {int(0.99 * ($count - 1))}]]
  puts [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %4d to %d" $name $count [lindex $values 0] $p1 \
    [expr {[tcl::mathop::+ {*}$values] / $count}] $p99 [lindex $values end] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

# ------------------------------------------------------------------------------
# Arrival by depth
# ------------------------------------------------------------------------------

set depths [dict create]
foreach sink $sinks { dict lappend depths [lindex $sink 3] [lindex $sink 0] }
puts [format "\n%-8s %6s %8s %8s %8s" stages sinks least mean greatest]
foreach depth [lsort -integer [dict keys $depths]] {
  set values [dict get $depths $depth]
  puts [format "%-8d %6d %8.1f %8.1f %8.1f" $depth [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Where the earliest and latest paths spend their delay
# ------------------------------------------------------------------------------

proc spent {sink} {
  lassign $sink time name kind depth path
  puts [format "\n%s (%s), %.1f ps, %d stages" $name $kind $time $depth]
  puts [format "  %-44s %-22s %8s %8s %8s %14s" cell master wire cell arrival "at (um)"]
  set previous 0.0
  foreach cell $path {
    lassign $cell inst master input output
    set in [arrival $input]
    set out [arrival $output]
    set box [[[block] findInst $inst] getBBox]
    puts [format "  %-44s %-22s %8.1f %8.1f %8.1f %6.1f %6.1f" $inst $master [expr {$in - $previous}] \
      [expr {$out - $in}] $out [microns [$box xMin]] [microns [$box yMin]]]
    set previous $out
  }
  puts [format "  %-44s %-22s %8.1f %8s %8.1f" "leaf wire to [lindex [split $name /] end]" "" [expr {$time - $previous}] "" $time]
}
spent [lindex $sinks 0]
spent [lindex $sinks end]

# Latest sink of each population
foreach name [lsort [dict keys $groups]] {
  if {[string match "channel*" $name] || $name eq "free clock"} { spent [lindex [dict get $groups $name] end] }
}

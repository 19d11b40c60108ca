# ==============================================================================
# reroute_guides.tcl      Scratch session: where a round's changed nets will run
# ==============================================================================
# Reads ${STAGE}_held.def with every other routed net held as special wiring
# (flow/reroute.py convert), global-routes the changed nets as flow/reroute.tcl
# does, and writes their guides to ${STAGE}_guides.txt, one rectangle a line
# (net, then xmin ymin xmax ymax in database units). The next convert keeps
# the held nets beside those guides as regular wiring, since the router does
# not check corner spacing against fixed shapes (runs.csv runs 59 and 66).

source [file join [file dirname [info script]] platform.tcl]

read_def [file join $::env(BUILD) $::env(STAGE)_held.def]
platform_settings
read_constraints
set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25
global_route -verbose

set listed [split [string trim [exec cat [file join $::env(BUILD) $::env(STAGE)_nets.txt]]] "\n"]
set out [open [file join $::env(BUILD) $::env(STAGE)_guides.txt] w]
set count 0
foreach name $listed {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "reroute_guides: listed net $name not in the scratch database" }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "$name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr count
  }
}
close $out
puts "reroute_guides: $count guides of [llength $listed] nets"

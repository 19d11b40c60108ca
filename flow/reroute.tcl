# ==============================================================================
# reroute.tcl             Scratch session: route an ECO's changed nets alone
# ==============================================================================
# Reads ${STAGE}_held.def (flow/reroute.py convert), in which every routed net
# that the ECO did not change is a special net with fixed wires, and routes
# the remaining signal nets: global route, then detailed route. The routed
# scratch database goes to ${STAGE}_scratch.odb for flow/reroute.py splice.
# The design is read from DEF because a scratch session read from the
# database can crash (signoff help, 'closing', ECOs).

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_def [file join $::env(BUILD) $::env(STAGE)_held.def]
platform_settings
# The constraints name the clocks, so that clock nets keep the clock layers.
read_constraints
set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25

set start [clock seconds]
global_route -verbose
puts "reroute: global route took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
set drc_report [file join $::env(BUILD) reports $::env(STAGE)_reroute_drc.rpt]
tee -variable routed [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
puts "reroute: detailed route took [expr {[clock seconds] - $start}] s"
# A violation that the router leaves here lies between a net of the round
# and a held net that it cannot move (runs.csv run 77: round 2 of the ECO
# left 4 markers between net2582, freed after round 1, and the held
# net3172). The nets that the router's report names are listed for the next
# round, which frees the held ones too (flow/reroute.sh); the stage still
# fails if the last round leaves a violation or a marker.
set left [routed_violations $routed]
set out [open [file join $::env(BUILD) $::env(STAGE)_router_flagged.txt] w]
if {$left > 0} {
  set named [router_named_nets $left [exec cat $drc_report]]
  foreach name $named { puts $out $name }
  puts "reroute: $left violations left after the detailed route, on [llength $named] nets listed for the next round"
} else {
  puts "reroute: 0 violations after [expr {[llength [regexp -all -inline {Number of violations = \d+} $routed]]}] passes"
}
close $out
unset routed
write_db [file join $::env(BUILD) $::env(STAGE)_scratch.odb]

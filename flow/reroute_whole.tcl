# ==============================================================================
# reroute_whole.tcl       Route an ECO stage's edited database again, whole die
# ==============================================================================
# Reads ${STAGE}_edit.odb (an ECO stage's edit, fillers removed), removes
# every signal wire, and routes the design as the global-route and route
# stages do: the same layers and adjustments, a global route, then the
# detailed route, whose last pass must leave no violation (routed_clean).
# Writes ${STAGE}_routed.odb for flow/eco_close.tcl.
#
# The held-wire rounds (flow/reroute.sh) route the changed nets in a scratch
# session where every other net is special wiring. The router's checker
# applies the corner-spacing rule only between shapes of ordinary nets, so
# that session cannot see a corner-spacing miss against a held net: on the
# scratch database of the ECO's third round in runs.csv run 80 the checker
# found none of the 30 corner-spacing markers that the same checker found on
# the spliced database. Each round then freed more nets than it mended (39,
# 21, 17 and 37 nets in rounds 1 to 4), and the stage failed. Routing the
# whole die again costs about one detailed route (2,856 s for the route
# stage of run 80) and leaves no such blind spot.

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set stage $::env(STAGE)
read_db [file join $::env(BUILD) ${stage}_edit.odb]
platform_settings
set_wire_rc -clock -layer $plan(clock_wire_layer)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
free_scan_enable
suppress_message STA 1010

set removed 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "reroute: wires of $removed nets removed for a whole-die route"

set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25
set_global_routing_layer_adjustment M2 $plan(grt_adjust_m2)
set_global_routing_layer_adjustment M3 $plan(grt_adjust_m3)
set start [clock seconds]
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $::env(BUILD) reports ${stage}_congestion.rpt]
puts "reroute: global route took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
tee -variable routed [list detailed_route -output_drc [file join $::env(BUILD) reports ${stage}_drc.rpt] \
  -droute_end_iter 64 -verbose 1]
set passes [routed_clean $routed]
unset routed
puts "reroute: whole-die detailed route took [expr {[clock seconds] - $start}] s, $passes passes, no violation left"
# As in the route stage: the technology LEF gives no antenna rules, so the
# check finds nothing today; a violation would be mended by jumpers.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  tee -variable routed [list detailed_route -droute_end_iter 64 -verbose 1]
  routed_clean $routed
  unset routed
}
write_db [file join $::env(BUILD) ${stage}_routed.odb]

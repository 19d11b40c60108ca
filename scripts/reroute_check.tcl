# ==============================================================================
# reroute_check.tcl       The ECO reroute's verdict on the router's output
# ==============================================================================
# Feeds routed_clean (flow/eco_procs.tcl) a clean output, one with violations
# left and one without any count, and router_named_nets a marker report that
# names two nets and one whose markers name none; prints PASS only if the
# clean output and the named nets are accepted and the other three stop.

source [file join [file dirname [info script]] .. flow eco_procs.tcl]

set clean "\[INFO DRT-0199\]   Number of violations = 118.\n\[INFO DRT-0199\]   Number of violations = 0.\n"
set left "\[INFO DRT-0199\]   Number of violations = 118.\n\[INFO DRT-0199\]   Number of violations = 2.\n"
set none "\[INFO DRT-0194\] Start detail routing.\n"

set ok 1
if {[catch {routed_clean $clean} passes] || $passes != 2} {
  puts "FAIL reroute check rejected a clean route: $passes"
  set ok 0
}
if {![catch {routed_clean $left} err]} {
  puts "FAIL reroute check passed a route with 2 violations left"
  set ok 0
} elseif {![string match "*2 violations left*" $err]} {
  puts "FAIL reroute check stopped for another reason: $err"
  set ok 0
}
if {![catch {routed_clean $none} err]} {
  puts "FAIL reroute check passed an output without a count"
  set ok 0
} elseif {![string match "*no count of violations*" $err]} {
  puts "FAIL reroute check stopped for another reason: $err"
  set ok 0
}

# Markers in the layout of the router's -output_drc report.
set report "violation type: Metal Spacing\n\tsrcs: net:net2582 net:net3172 \n\tbbox = ( 10.1, 20.2 ) - ( 10.3, 20.4 ) on Layer M2\nviolation type: Short\n\tsrcs: net:net2582 obs:blk \n\tbbox = ( 11.0, 20.2 ) - ( 11.1, 20.4 ) on Layer M3\n"
set unnamed "violation type: Metal Spacing\n\tsrcs: inst:_123_ obs:blk \n\tbbox = ( 10.1, 20.2 ) - ( 10.3, 20.4 ) on Layer M2\n"
if {[catch {router_named_nets 2 $report} named] || $named ne {net2582 net3172}} {
  puts "FAIL reroute check did not name the nets of the router's markers: $named"
  set ok 0
}
if {![catch {router_named_nets 1 $unnamed} err]} {
  puts "FAIL reroute check passed violations left with no net named"
  set ok 0
} elseif {![string match "*no net named*" $err]} {
  puts "FAIL reroute check stopped for another reason: $err"
  set ok 0
}
if {$ok} {
  puts "PASS reroute check accepts a clean route, names the nets of the router's markers, and stops on violations left, no count or no net named"
} else {
  exit 1
}

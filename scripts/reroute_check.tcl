# ==============================================================================
# reroute_check.tcl       The ECO reroute's verdict on the router's output
# ==============================================================================
# Feeds routed_clean (flow/eco_procs.tcl) a clean output, one with violations
# left and one without any count, and prints PASS only if it accepts the
# first and stops on the other two.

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
if {$ok} {
  puts "PASS reroute check accepts a clean route and stops on violations left or no count"
} else {
  exit 1
}

# ==============================================================================
# corner-spacing-probe.tcl  The router's checker on a scratch and a spliced database
# ==============================================================================
# Probe of runs.csv run 80, run by hand in a copy of the build folder with
# WHICH=6_eco_scratch and WHICH=6_eco_routed (two threads each):
#   WHICH=6_eco_scratch openroad -exit -no_init -no_splash -threads 2 corner-spacing-probe.tcl
# Reads the ECO's third held-wire round: its scratch database (every held
# net as special wiring) or the spliced database (the same wires as
# ordinary nets), its tiles (6_eco_tiles.txt) and its nets
# (6_eco_nets_round3.txt), runs drt::check_drc on each tile and prints every
# marker that names a net of the round. Run 80: the scratch database gave 7
# markers on the round's nets (end-of-line rules, none of corner spacing),
# the spliced database 37, 30 of them corner spacing.
set which $::env(WHICH)
read_db $which.odb
set listed {}
foreach n [split [string trim [exec cat 6_eco_nets_round3.txt]] "\n"] { dict set listed $n 1 }
set total 0; set ours 0
foreach tile [split [string trim [exec cat 6_eco_tiles.txt]] "\n"] {
  file delete t.rpt
  drt::check_drc -box $tile -output_file t.rpt
  set text [exec cat t.rpt]
  foreach {all type srcs rest} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n([^\n]*)} $text] {
    incr total
    set nets [lmap s [split [string trim $srcs]] {expr {[string match net:* $s] ? [string range $s 4 end] : ""}}]
    set o 0; foreach n $nets { if {[dict exists $listed $n]} { set o 1 } }
    if {$o} { incr ours; puts "$which: $type: $srcs | $rest" }
  }
}
puts "$which: $total markers, $ours naming a net of round 3"

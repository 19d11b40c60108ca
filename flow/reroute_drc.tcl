# ==============================================================================
# reroute_drc.tcl         Check a reroute round's new wires on the spliced database
# ==============================================================================
# Reads ${STAGE}_routed.odb, runs the router's own checker (drt::check_drc)
# on each tile of ${STAGE}_tiles.txt, and writes to ${STAGE}_flagged.txt the
# signal nets of every marker that names a net of this round
# (${STAGE}_nets.txt) and a net that was held. The router checked everything
# else in its scratch session, where the round's nets and every pin and
# obstruction are as here: its blind spot is corner spacing against the held
# nets' special wiring (runs.csv run 59). A marker on one net alone, which
# the checker reports on untouched and new wires alike (about 200 in four
# tiles of the untouched route, none of which sign-off reports), is left to
# sign-off, as are markers that name none of the round's nets. The markers read go to
# reports/${STAGE}_reroute_markers.rpt. A tile whose report cannot be read
# stops the stage.

source [file join [file dirname [info script]] platform.tcl]

set stage $::env(STAGE)
set build $::env(BUILD)
read_db [file join $build ${stage}_routed.odb]

set listed [dict create]
foreach name [split [string trim [exec cat [file join $build ${stage}_nets.txt]]] "\n"] {
  dict set listed $name 1
}
set tiles [split [string trim [exec cat [file join $build ${stage}_tiles.txt]]] "\n"]

set flagged [dict create]
set markers 0
set kept 0
set log [open [file join $build reports ${stage}_reroute_markers.rpt] a]
puts $log "round with [dict size $listed] nets, [llength $tiles] tiles"
set start [clock seconds]
foreach tile $tiles {
  set report [file join $build ${stage}_tile.rpt]
  file delete $report
  drt::check_drc -box $tile -output_file $report
  if {![file exists $report]} { error "reroute_drc: no report for tile $tile" }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {all type srcs} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    incr markers
    set nets {}
    foreach src [split [string trim $srcs]] {
      if {[string match "net:*" $src]} { lappend nets [string range $src 4 end] }
    }
    # Only a marker between a net of this round and a net that was held in
    # its scratch session can have escaped the router; the rest it saw.
    set ours 0
    set held 0
    foreach net [lsort -unique $nets] {
      if {[dict exists $listed $net]} { set ours 1 } else { set held 1 }
    }
    if {!($ours && $held)} continue
    incr kept
    puts $log "$type: $srcs"
    foreach name $nets {
      set net [[ord::get_db] getChip]
      set net [[$net getBlock] findNet $name]
      if {$net eq "NULL"} { error "reroute_drc: marker names net $name, which the database does not hold" }
      if {![$net isSpecial]} { dict set flagged $name 1 }
    }
  }
  if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*} $text]]} {
    error "reroute_drc: a marker of tile $tile has no sources line"
  }
}
close $log
set out [open [file join $build ${stage}_flagged.txt] w]
foreach name [lsort [dict keys $flagged]] { puts $out $name }
close $out
puts "reroute_drc: [llength $tiles] tiles in [expr {[clock seconds] - $start}] s, $markers markers, $kept on this round's nets, [dict size $flagged] nets flagged"

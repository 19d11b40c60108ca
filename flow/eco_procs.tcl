# ==============================================================================
# eco_procs.tcl           Procedures of the ECO, hold and reroute stages
# ==============================================================================

# What identifies a cell's placement and connection, to find the cells that
# an ECO step adds, moves, resizes or reconnects.
proc signature {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

# The edited database, without fillers, and the names of the nets that lost
# their wires, for flow/reroute.py: ${stage}_edit.odb and ${stage}_nets.txt.
proc write_reroute {stage nets} {
  set out [open [file join $::env(BUILD) ${stage}_nets.txt] w]
  foreach name [lsort [dict keys $nets]] { puts $out $name }
  close $out
  write_db [file join $::env(BUILD) ${stage}_edit.odb]
}

# The count of violations after the router's last pass; a missing count is
# an error.
proc routed_violations {text} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $counts] == 0} {
    error "reroute: no count of violations in the router's output"
  }
  return [lindex $counts end]
}

# The router's output must give a count of violations after each pass, and
# the last must be zero; returns the number of passes. A missing count is
# an error, as is a violation left (scripts/reroute_check.tcl feeds it both).
proc routed_clean {text} {
  set violations [routed_violations $text]
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {$violations > 0} {
    error "reroute: $violations violations left after the detailed route"
  }
  return [expr {[llength $counts] / 2}]
}

# The signal nets that a detailed-route report names in its markers' sources
# lines, sorted; an error where violations are left and no net is named
# (flow/reroute.tcl; scripts/reroute_check.tcl feeds it both).
proc router_named_nets {left text} {
  set named [dict create]
  foreach {all srcs} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach src [split [string trim $srcs]] {
      if {[string match "net:*" $src]} { dict set named [string range $src 4 end] 1 }
    }
  }
  if {$left > 0 && [dict size $named] == 0} {
    error "reroute: $left violations left and no net named in the router's report"
  }
  return [lsort [dict keys $named]]
}

# ==============================================================================
# pin-access-probe.tcl    Pin access of the cells named by DRT-1231 stops
# ==============================================================================
# Prints the preferred access points of the cells' pins as the route stage
# saved them in its database, runs a fresh pin_access on the same routed
# database, prints them again, and counts signal pins without one (runs.csv
# run 51). Run from the build's clone, with the flow's environment:
#   make --eval='adhoc: ; $(OPENROAD) $(SCRIPT)' adhoc THREADS=2 \
#     SCRIPT=runs/pin-access-probe.tcl FLOWDIR=$PWD/flow ODB=5_route.odb
source [file join $::env(FLOWDIR) platform.tcl]
read_db [file join $::env(BUILD) $::env(ODB)]
set cells {
  {u_prev_fifo.entries\[26\]\[6\]$_DFF_P_}
  {u_white_lines.u_white_line1.word\[49\]$_DFF_P_}
  {histogram\[356\]$_DFF_P_}
  {u_spatial.operand_q\[16\]\[7\]$_DFF_P_}
}
proc show {tag cells} {
  foreach c $cells {
    set inst [[ord::get_db_block] findInst $c]
    set line "$tag $c [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]:"
    foreach it [$inst getITerms] {
      if {[$it getNet] eq "NULL" || [[$it getNet] isSpecial]} continue
      set aps [lmap ap [$it getPrefAccessPoints] { list [[$ap getLayer] getName] [$ap getPoint] }]
      append line " [[$it getMTerm] getName]=[llength $aps]{$aps}"
    }
    puts $line
  }
}
show saved $cells
set t [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
puts "pin_access took [expr {[clock seconds]-$t}] s"
show fresh $cells
set none 0; set total 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach it [$inst getITerms] {
    if {[$it getNet] eq "NULL" || [[$it getNet] isSpecial] || [$it isInputSignal] == 0 && [$it isOutputSignal] == 0} continue
    incr total
    if {[llength [$it getPrefAccessPoints]] == 0} { incr none; if {$none <= 20} { puts "no-ap [$inst getName]/[[$it getMTerm] getName]" } }
  }
}
puts "signal pins $total, without a preferred access point $none"

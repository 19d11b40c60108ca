# ==============================================================================
# eco.tcl                 Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

read_db [file join $::env(BUILD) 5_route.odb]
platform_settings
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
free_scan_enable

# The route stage wrote its parasitics after saving its database, because
# extraction drops the router's patches.
set spef [file join $::env(BUILD) 5_route.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
stage_report 6_eco_before

# ------------------------------------------------------------------------------
# Cells and nets before the repair
# ------------------------------------------------------------------------------

proc signature {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

set before [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [signature $inst]
}

# ------------------------------------------------------------------------------
# Far clock sinks
# ------------------------------------------------------------------------------

# The tree builder left a few leaf nets with groups of sinks up to 110 um
# from their buffer, and those clock pins slewed up to 220 ps at TT against
# the 60 ps limit. Each group of sinks (within group_um of its farthest
# sink) that lies more than far_um from the driver of a net wider than
# span_um gets a buffer of its own at its centre.
proc split_clock_leaves {span_um group_um far_um buffer} {
  set work {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set out [$inst findITerm GCLK]
    } else {
      continue
    }
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [microns $x] [microns $y]]
    }
    if {!$clocked || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_um} continue
    lassign [$out getAvgXY] found x y
    lappend work [list [$net getName] $sinks [microns $x] [microns $y]]
  }

  set inserted 0
  foreach item $work {
    lassign $item net_name sinks driver_x driver_y
    set left {}
    foreach sink $sinks {
      lappend left [concat $sink [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]]
    }
    set left [lsort -real -decreasing -index 3 $left]
    while {[llength $left] > 0} {
      set seed [lindex $left 0]
      set group {}
      set rest {}
      foreach sink $left {
        if {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $group_um} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set left $rest
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_um} continue

      # Names in the database escape their brackets, the timer's do not.
      set names [lmap sink $group {string map {\\ ""} [lindex $sink 0]}]
      set pins {}
      foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_full_name $pin] in $names} { lappend pins $pin }
      }
      insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_split -net_name clknet_split
      puts [format "eco: %d far sinks of %s on a buffer at (%.1f, %.1f) um" [llength $pins] $net_name $x $y]
      incr inserted
    }
  }
  return $inserted
}

# ------------------------------------------------------------------------------
# Clock skew where a report asks for it
# ------------------------------------------------------------------------------

# Registers and clock gates below a clock pin, through the tree's buffers.
proc tree_sinks {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    if {[string match BUF* [get_property $inst ref_name]]} {
      set found [concat $found [tree_sinks [get_pins -of_objects $inst -filter "direction == output"]]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# Worst slack in ps of the paths that the arguments of find_timing_paths
# select; a large number where there are none.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} { return 1e6 }
  return [get_property [lindex $ends 0] slack]
}

# One buffer ahead of a pin, beside the pin's cell.
proc buffer_ahead {pin buffer} {
  set net [get_full_name [get_nets -of_objects $pin]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set x [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set y [microns [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
  insert_buffer -buffer_cell $buffer -net $net -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clkbuf_skew -net_name clknet_skew
}

# A stage gate whose enable is computed late in the cycle meets setup at its
# clock pin about 110 ps ahead of the flop that launches the enable, because
# the free branch is padded to the depth of the gated side (release build,
# runs.csv run 40: _55249_/ENA at -1.4 ps after the far-sink buffers, with
# 585 ps of setup slack from its registers). Such a gate gets buffers ahead of
# its clock pin, one at a time up to three, while its enable misses margin_ps,
# the paths from its registers keep setup_ps and the hold of its enable and
# its registers keeps hold_ps; the hold repair that follows mends what a
# buffer takes from hold.
proc delay_late_gate_enables {margin_ps setup_ps hold_ps buffer} {
  set inserted 0
  foreach inst [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $inst]
    set enable [get_pins $name/ENA]
    for {set round 0} {$round < 3} {incr round} {
      set slack [worst_slack -to $enable -path_delay max]
      if {$slack >= $margin_ps} break
      set cells [get_cells -of_objects [tree_sinks [get_pins $name/GCLK]]]
      set from [worst_slack -from $cells -path_delay max]
      set hold [expr {min([worst_slack -to $cells -path_delay min], [worst_slack -to $enable -path_delay min])}]
      if {$from < $setup_ps || $hold < $hold_ps} {
        puts [format "eco: gate %s enable %.1f ps, left: %.1f ps of setup from its registers, %.1f ps of hold" \
          $name $slack $from $hold]
        break
      }
      buffer_ahead [get_pins $name/CLK] $buffer
      incr inserted
      puts [format "eco: gate %s enable %.1f ps, %.1f ps of setup from its registers, %.1f ps of hold: a buffer ahead of its clock pin" \
        $name $slack $from $hold]
    }
    if {$round > 0} {
      puts [format "eco: gate %s enable now %.1f ps" $name [worst_slack -to $enable -path_delay max]]
    }
  }
  return $inserted
}

# Registers of a clock that a port reaches through logic, or that reach a
# port: the port registers whose clock arrival sign-off holds within 5% of
# the period of the clock's mean arrival. Scan ports and clocks are left out.
proc port_registers {} {
  set cells [dict create]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || [llength [get_clocks -quiet $name]] > 0} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $cells]
}

# The raw input registers hang on a short branch behind their stage gate and
# arrive 52.4 ps before the pixel clock's mean at SS, against 46.3 ps (5% of
# the period; run 41). A leaf net whose port registers arrive more than
# early_ps before the mean, and whose every sink arrives before the mean,
# gets buffers ahead of its driver, one at a time up to three, until its
# earliest sink is within target_ps.
proc delay_early_port_registers {early_ps target_ps buffer} {
  set ports [port_registers]
  set inserted 0
  foreach clock [get_clocks *] {
    set clock_name [get_full_name $clock]
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict exists $means slow]} continue
    set mean [dict get $means slow]
    set leaves [dict create]
    dict for {pin corners} $pins {
      set cell [sta::get_full_name [$pin instance]]
      if {$cell ni $ports} continue
      set late [expr {[sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]}]
      if {$late >= -$early_ps} continue
      dict set leaves [get_full_name [get_nets -of_objects [get_pins [sta::get_full_name $pin]]]] 1
    }
    foreach leaf [dict keys $leaves] {
      set driver [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]
      for {set round 0} {$round < 3} {incr round} {
        lassign [::clock_arrival::measure $clock_name] name pins means
        set mean [dict get $means slow]
        set earliest 1.0
        set latest -1.0
        foreach load [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
          if {![dict exists $pins $load]} continue
          set late [sta::time_sta_ui [expr {[dict get $pins $load slow] - $mean}]]
          set earliest [expr {min($earliest, $late)}]
          set latest [expr {max($latest, $late)}]
        }
        if {$earliest >= -$target_ps} break
        if {$latest >= 0} {
          puts [format "eco: leaf %s left: a sink arrives %.1f ps after the mean" $leaf $latest]
          break
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        set input [get_pins -quiet $cell/A]
        if {[llength $input] == 0} { set input [get_pins $cell/CLK] }
        buffer_ahead $input $buffer
        incr inserted
        puts [format "eco: leaf %s of %s, earliest %.1f ps from the mean: a buffer ahead of its driver" \
          $leaf $clock_name $earliest]
      }
      if {$round > 0} { puts [format "eco: leaf %s earliest now %.1f ps from the mean" $leaf $earliest] }
    }
  }
  return $inserted
}

# Pins that their own net's wire touches at a vertex on a gcell line, with
# every preferred access point of the pin on the far side of that line or of
# another. A later pass of the router whose worker ends at that line finds the
# wire's end on the pin inside its box and none of the pin's access points,
# and stops on DRT-1231. In the release build's routed database (runs.csv run
# 52) 161 pins matched, among them all four at which its ECO had stopped.
proc gcell_separated {a b lines} {
  if {$a == $b} { return 0 }
  if {$a < $b} {
    set i [lsearch -sorted -integer -bisect $lines $a]
    if {$i < 0 || [lindex $lines $i] != $a} { incr i }
    return [expr {$i < [llength $lines] && [lindex $lines $i] < $b}]
  }
  set i [expr {[lsearch -sorted -integer -bisect $lines $b] + 1}]
  return [expr {$i < [llength $lines] && [lindex $lines $i] <= $a}]
}

proc boundary_contacts {} {
  set grid [[block] getGCellGrid]
  set gx [lsort -integer -unique [$grid getGridX]]
  set gy [lsort -integer -unique [$grid getGridY]]
  foreach x $gx { set line_x($x) 1 }
  foreach y $gy { set line_y($y) 1 }
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[info exists line_x($x)] || [info exists line_y($y)]} { lappend points [list $x $y] }
      }
    }
    if {[llength $points] == 0} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      set box [$iterm getBBox]
      set inside {}
      foreach p $points {
        lassign $p x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend inside $p }
      }
      if {[llength $inside] == 0} continue
      set ibox [$inst getBBox]
      set x0 [$ibox xMin]; set y0 [$ibox yMin]
      set w [$master getWidth]; set h [$master getHeight]
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ax ay
        switch [$inst getOrient] {
          R0   { lappend aps [list [expr {$x0 + $ax}] [expr {$y0 + $ay}]] }
          MX   { lappend aps [list [expr {$x0 + $ax}] [expr {$y0 + $h - $ay}]] }
          MY   { lappend aps [list [expr {$x0 + $w - $ax}] [expr {$y0 + $ay}]] }
          R180 { lappend aps [list [expr {$x0 + $w - $ax}] [expr {$y0 + $h - $ay}]] }
          default { error "eco: orientation [$inst getOrient] of [$inst getName]" }
        }
      }
      foreach p $inside {
        lassign $p x y
        set apart 1
        foreach q $aps {
          lassign $q qx qy
          if {![gcell_separated $x $qx $gx] && ![gcell_separated $y $qy $gy]} { set apart 0; break }
        }
        if {$apart} {
          lappend found [list [$inst getName] [[$iterm getMTerm] getName] $net $x $y]
          break
        }
      }
    }
  }
  $decoder -delete
  return $found
}

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# The two clocks have no common period, which each path search would say.
suppress_message STA 1010
set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
remove_fillers
global_route -start_incremental
set split [split_clock_leaves 40 20 40 BUFx8_ASAP7_75t_SL]
puts "eco: $split clock buffers beside far sinks"
set early [delay_early_port_registers 30 25 BUFx2_ASAP7_75t_L]
puts "eco: $early clock buffers ahead of early port registers"

# Slew and capacitance limits (release build, run 41: one OR3x1 driving a
# 78 um net to three pins at 330.6 ps against 320 ps).
report_check_types -max_slew -max_capacitance -violators
repair_design
report_check_types -max_slew -max_capacitance -violators

# Rebuffering needs global routes of the failing nets, which a routed
# database no longer has (RSZ-0074), so setup is mended by sizing alone.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -skip_last_gasp
set delayed [delay_late_gate_enables 5 40 10 BUFx2_ASAP7_75t_L]
puts "eco: $delayed clock buffers ahead of late-enabled gates"
# The parasitics are extracted here, so the hold margin is small.
set hold_margin_ps 5
repair_timing -hold -hold_margin $hold_margin_ps

# Only new and resized cells move in the legalization.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Reroute what changed
# ------------------------------------------------------------------------------

# Every net on a new, moved or resized cell loses its wire and is routed
# again; the rest keep theirs.
set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# The router can stop on DRT-1231 (a pin without an access point) at a cell
# that the ECO did not touch, in a later pass where it rips up that cell's
# routed nets (release build: u_prev_fifo.entries[26][6]/SI in runs.csv runs
# 40 and 48, and u_white_lines.u_white_line1.word[49]/SE in run 48). The
# nets of every cell within 1 um of a changed cell were rerouted too in run
# 48, and the same pin failed; a second detailed_route in the same session
# reused the first one's pin access and could not mend it. So a failed
# attempt lists the cells that the router named in 6_eco_access.txt, with
# the routed database's stamp, and the stage runs again in a fresh session,
# in which those cells' nets lose their wires from the start.
#
# The cells that stopped the release build's ECO are listed here as well,
# so that a build whose route repeats that database does not spend an
# attempt on them: the first two from runs 40 and 48, the last two from
# the first attempt of run 50, whose stages up to the route gave the same
# figures at fourteen threads as run 40 at ten. Runs 49 and 50 routed the
# nets of the cells listed at their start through passes 0 and 1 without a
# stop at them. The stops are not a missing access point: a fresh
# pin_access on the routed database gave these pins the same preferred
# access points as the route had saved (run 51). Each of the four pins is
# touched by its own net's wire at a vertex on a gcell line, with its
# preferred access point across that line (run 52), which boundary_contacts
# now finds for every pin of the database; the list stays as the record of
# the stops. A cell of this list that the database does not hold is
# reported and skipped.
set known_stops {
  {u_prev_fifo.entries\[26\]\[6\]$_DFF_P_}
  {u_white_lines.u_white_line1.word\[49\]$_DFF_P_}
  {histogram\[356\]$_DFF_P_}
  {u_spatial.operand_q\[16\]\[7\]$_DFF_P_}
}
set access_file [file join $::env(BUILD) 6_eco_access.txt]
set route_stamp [string trim [exec cat [file join $::env(BUILD) stamps 5_route]]]
set listed {}
if {[file exists $access_file]} {
  set lines [split [string trim [exec cat $access_file]] "\n"]
  if {[lindex $lines 0] eq "route $route_stamp"} { set listed [lrange $lines 1 end] }
}
foreach cell $known_stops {
  if {[[block] findInst $cell] eq "NULL"} {
    puts "eco: known DRT-1231 cell $cell is not in this database, skipped"
  } elseif {[lsearch -exact $listed $cell] < 0} {
    lappend listed $cell
  }
}
set neighbours 0
foreach cell $listed {
  set inst [[block] findInst $cell]
  if {$inst eq "NULL"} { error "eco: $access_file names $cell, which the database does not hold" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr neighbours
    }
  }
}
puts "eco: [llength $listed] cells listed by earlier DRT-1231 stops"

# The nets of pins that their wire touches at a gcell line away from their
# access points (boundary_contacts) are rerouted too, so that no later pass
# meets them. The list is kept as a report.
set boundary 0
set out [open [file join $::env(BUILD) reports 6_eco_boundary_contacts.txt] w]
foreach found [boundary_contacts] {
  lassign $found inst_name pin net x y
  puts $out [format "%s/%s %s (%.3f, %.3f) um" $inst_name $pin [$net getName] [microns $x] [microns $y]]
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr boundary
  }
}
close $out
puts "eco: $boundary nets rerouted for pins touched at a gcell line away from their access points"
puts "eco: $changed cells new or changed, [dict size $touched] nets to reroute ($neighbours on listed cells, $boundary at gcell-line contacts)"

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# A DRT-1231 stop lists the cells it names for the next attempt (above); any
# other error stops the stage.
if {$changed > 0} {
  set start [clock seconds]
  if {[catch {tee -variable routed {detailed_route -droute_end_iter 64 -verbose 1}} err]} {
    set cells {}
    foreach {line cell} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $routed] {
      lappend cells $cell
    }
    if {[llength $cells] > 0} {
      set out [open $access_file w]
      puts $out "route $route_stamp"
      foreach cell [lsort -unique [concat $listed $cells]] { puts $out $cell }
      close $out
      puts "eco: DRT-1231 after [expr {[clock seconds] - $start}] s at [join [lsort -unique $cells] {, }]; listed in $access_file"
    }
    error $err
  }
  unset routed
  puts "eco: detailed route of the changes took [expr {[clock seconds] - $start}] s"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

# The database is saved before extraction, which drops the router's patches.
save_stage 6_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(BUILD) 6_eco.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(BUILD) 6_eco.spef]
}
stage_report 6_eco

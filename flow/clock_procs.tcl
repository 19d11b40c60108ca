# ==============================================================================
# clock_procs.tcl         Clock-tree steps of the global-route and ECO stages
# ==============================================================================
#
# Kept apart from flow/eco_procs.tcl so that a change to the reroute
# procedures does not invalidate the global-route stage and the route.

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
      # A buffer's input is no sink: an earlier split buffer taken as one got
      # a second split buffer in series ahead of it (runs.csv run 81).
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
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
proc delay_late_gate_enables {margin_ps setup_ps hold_ps room_ps buffer} {
  set latest [dict create]
  foreach pin [all_registers -clock_pins] {
    set clock [get_full_name [get_property $pin clocks]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} { dict set latest $clock $arrival }
  }
  set inserted 0
  foreach inst [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $inst]
    set enable [get_pins $name/ENA]
    for {set round 0} {$round < 3} {incr round} {
      set slack [worst_slack -to $enable -path_delay max]
      if {$slack >= $margin_ps} break
      # A buffer must not take the gate's registers past the clock's latest
      # arrival less room_ps, which would widen the skew.
      set sinks [tree_sinks [get_pins $name/GCLK]]
      set clock [get_full_name [get_property [lindex $sinks 0] clocks]]
      set late [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
      if {$late + $room_ps > [dict get $latest $clock]} {
        puts [format "eco: gate %s enable %.1f ps, left: its registers arrive at %.1f ps, within %.1f ps of the latest" \
          $name $slack $late $room_ps]
        break
      }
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

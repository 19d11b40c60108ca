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

source [file join [file dirname [info script]] eco_procs.tcl]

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

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new or changed, [dict size $touched] nets to reroute"

# The changed nets are routed in a scratch session with every other wire
# held as it was, the nets beside them as regular wiring that the router
# checks and may move, the rest as fixed special wiring (flow/reroute.sh),
# and flow/eco_close.tcl fills, saves and extracts. A reroute of the whole
# database visited the whole die in its first passes and took about two
# hours for 423 nets (runs.csv run 54). A near net whose wire touches one
# of its pins at a gcell line away from the pin's access points, where the
# router stopped on DRT-1231 when it ripped such a wire up (runs 40, 48 and
# 50, eco-closure.rst, section 7), stays special wiring.
write_reroute 6_eco $touched

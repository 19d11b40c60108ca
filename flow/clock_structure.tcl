# ==============================================================================
# clock_structure.tcl     Gate clones and matched stages ahead of the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

# Sinks are {iterm x y} in microns. A group is split at the median of its
# longer side until it holds at most most_sinks and spans at most span_um
# (width plus height).
proc sink_groups {sinks most_sinks span_um} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $most_sinks && $width + $height <= $span_um} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $most_sinks $span_um] \
                 [sink_groups [lrange $sorted $half end] $most_sinks $span_um]]
}

proc group_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
  return [list $x $y]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [microns $x] [microns $y]]
  }
  return $sinks
}

proc gates_on {nets} {
  set gates {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
  }
  return $gates
}

proc drives_macro {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Gate clones
# ------------------------------------------------------------------------------

# A gate whose flops are spread keeps its nearest group and each other group
# gets a copy of the gate at its centre, on the same clock, enable and test
# enable, so that every gate drives one compact group of flops.
proc clone_gates {gates most_sinks span_um} {
  set clones 0
  foreach gate $gates {
    if {[drives_macro $gate]} continue
    set output [[$gate findITerm GCLK] getNet]
    set groups [sink_groups [net_sinks $output] $most_sinks $span_um]
    if {[llength $groups] < 2} {
      move_gate $gate {*}[lmap value [group_centre [lindex $groups 0]] {dbu $value}]
      continue
    }
    set name [$gate getName]
    set index 0
    foreach group $groups {
      lassign [group_centre $group] x y
      if {$index == 0} {
        move_gate $gate [dbu $x] [dbu $y]
        incr index
        continue
      }
      set clone [odb::dbInst_create [block] [$gate getMaster] "${name}_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create [block] "${name}_gclk$index"]
      $net setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$clone findITerm GCLK] connect $net
      move_gate $clone [dbu $x] [dbu $y]
      incr index
      incr clones
    }
  }
  return $clones
}

# ------------------------------------------------------------------------------
# Matched stages
# ------------------------------------------------------------------------------

# Flops on the root gate's output or on the free clock, with no gate of their
# own, get a buffer per compact group, so that they sit as many stages from
# the pin as the gated flops and need no chain of delay buffers.
proc stage_flops {net_name buffer most_sinks span_um} {
  set flops {}
  foreach sink [net_sinks [[block] findNet $net_name]] {
    set inst [[lindex $sink 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match BUF* [$master getName]]} continue
    lappend flops $sink
  }
  if {[llength $flops] == 0} { return 0 }
  set stages 0
  foreach group [sink_groups $flops $most_sinks $span_um] {
    set names [lmap sink $group {
      set iterm [lindex $sink 0]
      string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_full_name $pin] in $names} { lappend pins $pin }
    }
    insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins \
      -location [group_centre $group] -buffer_name clkbuf_stage -net_name clknet_stage
    incr stages
  }
  return $stages
}

# ------------------------------------------------------------------------------
# Root stages
# ------------------------------------------------------------------------------

# The root (root gate or free root buffer) above a register's clock pin.
proc clock_root_of {iterm roots} {
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {$driver in $roots} { return $driver }
    set master [[$driver getMaster] getName]
    set iterm [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
}

# Middle of the arrival range at SS below each root, in ps.
proc root_middles {roots} {
  estimate_parasitics -placement
  set ranges [dict create]
  foreach pin [all_registers -clock_pins] {
    set root [clock_root_of [sta::sta_to_db_pin $pin] $roots]
    if {$root eq ""} continue
    dict lappend ranges $root [get_property $pin arrival_max_rise]
  }
  set middles {}
  foreach root $roots {
    set times [dict get $ranges $root]
    lappend middles [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  return $middles
}

proc match_roots {root_gate free_root buffer within_ps most} {
  set roots [list $root_gate $free_root]
  set inputs [dict create $root_gate CLK $free_root A]
  for {set added 0} {$added < $most} {incr added} {
    lassign [root_middles $roots] gated free
    puts [format "roots: gated side middle %.1f ps, free side %.1f ps" $gated $free]
    if {abs($gated - $free) <= $within_ps} break
    set early [expr {$free < $gated ? $free_root : $root_gate}]
    set box [$early getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin [get_pins "[$early getName]/[dict get $inputs $early]"]
    insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name clkbuf_root -net_name clknet_root
  }
  return $added
}

# ------------------------------------------------------------------------------
# Leaf stages
# ------------------------------------------------------------------------------

# Sinks of a tree root's net with the tree buffers above each: buffers that
# the builder or its wire repair made, not the matched stages.
proc tree_depths {net {depth 0}} {
  set depths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_stage* [$inst getName]]} {
      set depths [concat $depths [tree_depths [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } else {
      lappend depths [list $iterm $depth]
    }
  }
  return $depths
}

# Where the builder hangs a lone sink on a branch buffer, that sink is a
# level above the others. Such sinks get a leaf buffer per compact group on
# their net, until every sink of the tree has as many buffers above it.
proc match_leaves {net_name buffer most_sinks span_um} {
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set depths [tree_depths [[block] findNet $net_name]]
    set deepest [tcl::mathfunc::max {*}[lmap item $depths {lindex $item 1}]]
    set shallow [dict create]
    foreach item $depths {
      lassign $item iterm depth
      if {$depth < $deepest} { dict lappend shallow [[$iterm getNet] getName] $iterm }
    }
    if {[dict size $shallow] == 0} break
    dict for {leaf iterms} $shallow {
      set sinks {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
      }
      foreach group [sink_groups $sinks $most_sinks $span_um] {
        set names [lmap sink $group {
          set iterm [lindex $sink 0]
          string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $leaf]] {
          if {[get_full_name $pin] in $names} { lappend pins $pin }
        }
        insert_buffer -buffer_cell $buffer -net $leaf -load_pins $pins -location [group_centre $group] \
          -buffer_name clkbuf_leafmatch -net_name clknet_leafmatch
        incr added
      }
    }
  }
  return $added
}

# ------------------------------------------------------------------------------
# Leaf sizes
# ------------------------------------------------------------------------------

# The builder gives every leaf its sink buffer whatever the load. A leaf
# slower than most_ps at SS is given the larger master.
proc upsize_slow_leaves {most_ps larger} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf* $name]} continue
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$delay <= $most_ps} continue
    replace_cell $name $larger
    incr resized
  }
  return $resized
}

# ------------------------------------------------------------------------------
# Macro gates
# ------------------------------------------------------------------------------

# The macros hold their write data 50 ps after the clock at FF, and a macro
# gate drives 25.6 fF where a cloned gate drives a few flops. Behind a leaf
# buffer the white line macro's clock arrived 42.8 ps after its write-data
# registers, and the hold repair reached its buffer limit. Each macro gate is
# moved to its leaf buffer's input, a stage up, and a leaf left without
# loads is removed.
proc lift_macro_gates {} {
  set lifted 0
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![drives_macro $inst]} continue
    set clock [$inst findITerm CLK]
    set leaf ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set upper [[$leaf findITerm A] getNet]
    $clock disconnect
    $clock connect $upper
    incr lifted
    set loads 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      set net [[$leaf findITerm Y] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
  }
  return $lifted
}

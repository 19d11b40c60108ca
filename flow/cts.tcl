# ==============================================================================
# cts.tcl                 Clock trees, port budgets after the tree, hold
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] clock_structure.tcl]

read_db [file join $::env(BUILD) 3_place.odb]
platform_settings
read_constraints
free_scan_enable

# ------------------------------------------------------------------------------
# Gate placement
# ------------------------------------------------------------------------------

# The root gate of the pixel clock stands at the clock pin, so the whole tree
# hangs below it; each macro gate stands in its channel beside the macro's
# clock pin. Legalization then finds them a site.
proc pin_centre {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_gate {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

set clk_pix [[block] findBTerm clk_pix]
set root_net [$clk_pix getNet]
lassign [pin_centre [lindex [$clk_pix getBPins] 0]] x y
set root_gate ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match "u_root_gate.*" [$inst getName]]} {
    set root_gate $inst
  }
}
if {$root_gate eq ""} { error "no root gate on clk_pix" }
set core_bottom [[[block] getCoreArea] yMin]
move_gate $root_gate $x [expr {$core_bottom + [dbu 1.0]}]

# Every other sink of the free clock hangs from one buffer beside the root
# gate, so that the tree builder sees two sinks on the pin's net and puts no
# buffer ahead of the root gate; the free side is then balanced against the
# gated side below it. The buffer is a master outside the tree's own list,
# because the builder skips a net that already holds one of its buffers.
set free_pins {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]]] {
  if {[get_property $pin direction] eq "input" && [string first "[$root_gate getName]/" [get_full_name $pin]] != 0} {
    lappend free_pins $pin
  }
}
insert_buffer -buffer_cell $plan(free_clock_root) -net [$root_net getName] -load_pins $free_pins \
  -location [list [microns $x] [microns [expr {$core_bottom + [dbu 3.0]}]]] -buffer_name clk_pix_free_root -net_name clk_pix_free

foreach {line orientation} $plan(macro_row) {
  set macro [line_macro $line]
  set clock [$macro findITerm clk]
  set gate ""
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  lassign [pin_centre $clock] x y
  set side [expr {$orientation eq "MY" ? 1 : -1}]
  move_gate $gate [expr {$x + $side * [dbu [expr {$plan(macro_halo) + 1.0}]]}] $y
}

# Each gate is cloned so that it drives one compact group of flops, and the
# flops with no gate of their own get a matched stage. The tree builder then
# works only on the three root nets, so every register sits behind the same
# number of cells.
foreach iterm [$root_net getITerms] {
  if {[string match clk_pix_free_root* [[$iterm getInst] getName]]} { set free_root [$iterm getInst] }
}
set tree_nets [list [[$root_gate findITerm GCLK] getNet] [[$free_root findITerm Y] getNet] \
  [[[block] findBTerm clk_reg] getNet]]
set gates [gates_on $tree_nets]
set clones [clone_gates $gates $plan(gate_group_sinks) $plan(gate_group_span)]
puts "gate clones: $clones of [llength $gates] gates"
foreach net $tree_nets {
  puts "matched stages on [$net getName]: [stage_flops [$net getName] $plan(stage_buffer) $plan(gate_group_sinks) $plan(gate_group_span)]"
}

# Every other gate stands at the centre of its sinks, which shortens the
# gated nets that the tree builder starts from.
set centred 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $root_gate} continue
  set x 0
  set y 0
  set sinks 0
  set macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    lassign [pin_centre [$iterm getInst]] px py
    incr x $px
    incr y $py
    incr sinks
  }
  if {$macro || $sinks == 0} continue
  move_gate $inst [expr {$x / $sinks}] [expr {$y / $sinks}]
  incr centred
}
puts "gates centred on their sinks: $centred"

# ------------------------------------------------------------------------------
# Gate sizes
# ------------------------------------------------------------------------------

# Synthesis maps every gate to the smallest ICG. An ICGx1 on a macro's clock
# pin (25.6 fF) gave 173 ps and a 388 ps slew there, and the tree builder then
# delayed every other branch to match; so each gate is sized by its load, in
# the clock tree's threshold voltage, before the tree is built.
proc gate_master {inst} {
  global plan
  set gclk [$inst findITerm GCLK]
  set sinks 0
  set macro 0
  if {[$gclk getNet] ne "NULL"} {
    foreach iterm [[$gclk getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { set macro 1 }
    }
  }
  set vt $plan(clock_vt)
  if {$macro} { return ICGx5_ASAP7_75t_$vt }
  if {[string match "u_root_gate.*" [$inst getName]]} { return $plan(root_gate)_ASAP7_75t_$vt }
  foreach {most size} $plan(gate_sizes) {
    if {$sinks <= $most} { return ICG${size}_ASAP7_75t_$vt }
  }
}
set resized [dict create]
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set master [gate_master $inst]
  if {$master ne [[$inst getMaster] getName]} {
    replace_cell [$inst getName] $master
    dict incr resized $master
  }
}
puts "gates resized: $resized"
detailed_placement

# The root gate, the free clock's root buffer and the macro gates keep their
# places through the legalization after the tree, which otherwise moved the
# root gate 130 um from the clock pin.
set anchored [list $root_gate]
foreach iterm [$root_net getITerms] {
  if {[string match clk_pix_free_root* [[$iterm getInst] getName]]} { lappend anchored [$iterm getInst] }
}
foreach {line orientation} $plan(macro_row) {
  set clock [[line_macro $line] findITerm clk]
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend anchored [$iterm getInst] }
  }
}
foreach inst $anchored { $inst setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well below the
# platform's default clock wire.
set_wire_rc -clock -layer $plan(clock_wire_layer)
estimate_parasitics -placement

clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $plan(clock_root) -buf_list $plan(clock_buffers) \
  -sink_clustering_enable -sink_clustering_max_diameter $plan(clock_cluster_diameter) -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
foreach net $tree_nets {
  puts "leaf buffers added on [$net getName]: [match_leaves [$net getName] $plan(leaf_buffer) $plan(gate_group_sinks) $plan(clock_cluster_diameter)]"
}
puts "slow leaf buffers resized: [upsize_slow_leaves $plan(leaf_delay_most_ps) $plan(leaf_buffer_large)]"
puts "macro gates a stage up: [lift_macro_gates]"

# The free clock has fewer sinks than the gated side, so its tree is
# shallower; its root gets buffer stages at the pin until the middles of the
# two sides' arrival ranges are within half a stage.
set matched [match_roots $root_gate $free_root $plan(clock_root) $plan(root_match_ps) $plan(root_match_most)]
puts "root stages added: $matched"

# Tree cells keep a site free on each side. Abutting clock buffers were the
# costliest pins of the detailed route (runs/route-runtime.rst).
set tree_cells {}
foreach inst [[block] getInsts] {
  if {[regexp {^(clkbuf|delaybuf|wire)} [$inst getName]]} { lappend tree_cells [$inst getName] }
}
set_placement_padding -instances [get_cells $tree_cells] -left 1 -right 1

# The tree builder puts some buffers over the macros, half a macro away from
# the nearest row, so this legalization may move a cell that far.
detailed_placement -max_displacement [list $plan(macro_legal_reach) $plan(macro_legal_reach)]
foreach inst $anchored { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
report_insertion [file join $::env(BUILD) reports 4_cts_tree.rpt]

# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again now.
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -setup -repair_tns 100
# The scan shift paths need a hold buffer each, more than the default
# limit of a fifth of the instances (runs/clock-structure.rst).
repair_timing -hold -hold_margin $plan(hold_margin_ps) -max_buffer_percent $plan(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

estimate_parasitics -placement
stage_report 4_cts
report_clock_skew > [file join $::env(BUILD) reports 4_cts_skew.rpt]
report_insertion [file join $::env(BUILD) reports 4_cts_insertion.rpt]
report_checks -path_delay max -group_path_count 10 -format end > [file join $::env(BUILD) reports 4_cts_ends.rpt]
report_checks -path_delay min -group_path_count 10 -format end >> [file join $::env(BUILD) reports 4_cts_ends.rpt]
save_stage 4_cts

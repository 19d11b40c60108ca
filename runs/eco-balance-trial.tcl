# ==============================================================================
# eco-balance-trial.tcl   The leaf-balancing step tried and set aside (runs.csv run 46)
# ==============================================================================
#
# This procedure was tried in the ECO stage of commit aa2a3c9 (flow/eco.tcl),
# called after the late-enable gate step as
#     balance_early_leaves clk_pix 70 25 40 20 BUFx2_ASAP7_75t_L
# on the routed database of runs.csv run 40, stopping before the reroute.
# It needs the procedures worst_slack and buffer_ahead of flow/eco.tcl.
# It is not part of the flow; runs/eco-closure.rst gives its result.

# The pixel tree's registers arrived from 241 to 357 ps at SS against the
# specification's 80 ps of skew (run 42): the tree builder balanced gated and
# free branches coarsely. After the steps above, each clock leaf whose
# earliest sink lies more than skew_ps before the clock's latest sink gets a
# buffer ahead of its driver, in rounds of one buffer a leaf, up to three,
# while the leaf's latest sink stays clear of the latest by margin_ps, the
# paths from its sinks keep setup_ps of slack and those into them hold_ps.
proc balance_early_leaves {clock_name skew_ps margin_ps setup_ps hold_ps buffer} {
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    set all [::clock_arrival::latencies]
    if {![dict exists $all $clock_name]} { error "eco: no sinks of $clock_name" }
    set leaves [dict create]
    set latest -1.0
    dict for {pin corners} [dict get $all $clock_name] {
      set time [sta::time_sta_ui [dict get $corners slow]]
      set latest [expr {max($latest, $time)}]
      dict lappend leaves [get_full_name [get_nets -of_objects [get_pins [sta::get_full_name $pin]]]] $time
    }
    set count 0
    dict for {leaf times} $leaves {
      set earliest [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      if {$earliest >= $latest - $skew_ps || $last >= $latest - $margin_ps} continue
      set loads [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
      set cells [get_cells -of_objects $loads]
      set from [worst_slack -from $cells -path_delay max]
      set hold [worst_slack -to $cells -path_delay min]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
      set input [get_pins -quiet [get_full_name $driver]/A]
      if {[llength $input] == 0} {
        set input [get_pins [get_full_name $driver]/CLK]
        set hold [expr {min($hold, [worst_slack -to [get_pins [get_full_name $driver]/ENA] -path_delay min])}]
      }
      if {$from < $setup_ps || $hold < $hold_ps} continue
      buffer_ahead $input $buffer
      incr count
      puts [format "eco: leaf %s of %s, %.1f to %.1f ps against a latest of %.1f ps, %.1f ps of setup from it, %.1f ps of hold: a buffer ahead of its driver" \
        $leaf $clock_name $earliest $last $latest $from $hold]
    }
    set inserted [expr {$inserted + $count}]
    puts "eco: balance round $round on $clock_name: $count buffers, latest $latest ps"
    if {$count == 0} break
  }
  return $inserted
}

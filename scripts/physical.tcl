# ==============================================================================
# physical.tcl            Clock tree, Vt mix and root gate at SS
# ==============================================================================

set failures 0
proc fail {text} {
  puts "FAIL $text"
  puts "PHYSICAL FAIL"
  exit 1
}

proc judge {item value unit target passed} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { incr ::failures }
  puts [format "%-6s %-30s %10.1f %-3s  target %s" $verdict $item $value $unit $target]
}

foreach name {PHYSICAL_DATABASE FUNC_SDC WC_NLDM_LIB_FILES MACRO_LIB PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "environment variable $name not set" }
}
set database $::env(PHYSICAL_DATABASE)
set spef [expr {[info exists ::env(PHYSICAL_SPEF)] ? $::env(PHYSICAL_SPEF) : ""}]
foreach file [concat $database $::env(FUNC_SDC) $::env(WC_NLDM_LIB_FILES) $::env(MACRO_LIB) [lsearch -all -inline -not $spef global]] {
  if {![file exists $file]} { fail "missing file $file" }
}

# ------------------------------------------------------------------------------
# Views and constraints
# ------------------------------------------------------------------------------

# The SS views alone are loaded, so that no figure mixes corners.
suppress_message STA 1111
suppress_message STA 1212
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(MACRO_LIB)] { read_liberty $lib }
read_db $database
set block [[[ord::get_db] getChip] getBlock]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
foreach sdc $::env(FUNC_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef eq "global"} {
  source flow/settings.tcl
  set_wire_rc -clock -layer $plan(clock_wire_layer)
  set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
  set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25
  set_global_routing_layer_adjustment M2 $plan(grt_adjust_m2)
  set_global_routing_layer_adjustment M3 $plan(grt_adjust_m3)
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  puts "parasitics: global route estimate, clock wires on $plan(clock_wire_layer)"
} elseif {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  source flow/settings.tcl
  set_wire_rc -clock -layer $plan(clock_wire_layer)
  estimate_parasitics -placement
  puts "parasitics: placement estimate, clock wires on $plan(clock_wire_layer)"
}
puts "database: $database"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells and macros over the core, without taps, fill and decap
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {!$cells} { fail "no standard cells in $database" }
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "INFO   %-30s %10.1f %-3s  cells %.1f um2, macros %.1f um2, core %.1f um2; floorplan target 54%%" \
  utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] % $cell_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

judge "SLVT share of $cells cells" [expr {100.0 * $slvt / $cells}] % "under 32%" [expr {$slvt < 0.32 * $cells}]

# ------------------------------------------------------------------------------
# Root gate check
# ------------------------------------------------------------------------------

# The gating check is read with the SDC's derates, before they are cleared
# for the tree figures below.
set root_gates [get_cells -quiet -filter "ref_name =~ ICG*" *u_root_gate*]
if {[llength $root_gates] != 1} {
  puts "FAIL   root gate: expected one ICG named *u_root_gate*, found [llength $root_gates]"
  incr failures
} else {
  set enable_pin [get_pins [get_full_name $root_gates]/ENA]
  set gate_slack [get_property $enable_pin slack_max]
  if {![string is double -strict $gate_slack] || abs($gate_slack) > 1e6} {
    puts "FAIL   root gate enable slack: no timed path to [get_full_name $enable_pin]"
    incr failures
  } else {
    report_checks -to $enable_pin -format full_clock_expanded -digits 1
    judge "root gate enable slack" $gate_slack ps "at least 0 ps" [expr {$gate_slack >= 0.0}]
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Latency of the rising edge at every register and macro clock pin, the
# enable flop of the root gate among them, without derates.
unset_timing_derate
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict lappend sinks [get_full_name $clocks] [list $arrival [get_full_name $pin]]
}

foreach clock {clk_pix clk_reg} {
  if {![dict exists $sinks $clock]} { fail "no sinks of $clock" }
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set macros [llength [lsearch -all [lmap sink $sorted {string match */clk [lindex $sink 1]}] 1]]
  puts [format "INFO   %-30s %d pins (%d macros), earliest %.1f ps at %s, latest %.1f ps at %s" \
    "$clock sinks" [llength $sorted] $macros $early $early_pin $late $late_pin]
  foreach sink $sorted {
    if {[string match "root_enable_q*" [lindex $sink 1]]} {
      puts [format "INFO   %-30s %10.1f ps  at %s" "$clock enable flop" {*}$sink]
    }
  }
  judge "$clock insertion delay" $late ps "at most 350 ps" [expr {$late <= 350.0}]
  judge "$clock skew" [expr {$late - $early}] ps "within 80 ps" [expr {$late - $early <= 80.0}]
}

if {$failures} {
  puts "PHYSICAL FAIL"
  exit 1
}
puts "PHYSICAL PASS"

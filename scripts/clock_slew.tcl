# ==============================================================================
# clock_slew.tcl          Clock-pin slew at TT on a stage database
# ==============================================================================
# Run from the repository with the flow's environment, for example:
#   make --eval='slew: ; $(OPENROAD) scripts/clock_slew.tcl' slew \
#     SLEW_DATABASE=build/blanding_tnr/5_1_grt.odb SLEW_PARASITICS=global THREADS=2
# SLEW_PARASITICS is placement, global or a SPEF file, as for
# scripts/clock_diagnosis.tcl. Exits 1 above the 60 ps limit.

source flow/settings.tcl
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB)] { read_liberty $lib }
read_db $::env(SLEW_DATABASE)
set ::clock_tree_built 1
foreach sdc $::env(FUNC_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $plan(clock_wire_layer)

set parasitics $::env(SLEW_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  set_routing_layers -signal [join $plan(signal_layers) -] -clock [join $plan(clock_layers) -]
  set_global_routing_layer_adjustment [join $plan(signal_layers) -] 0.25
  set_global_routing_layer_adjustment M2 $plan(grt_adjust_m2)
  set_global_routing_layer_adjustment M3 $plan(grt_adjust_m3)
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    puts "FAIL   no slew at [get_full_name $pin]"
    exit 1
  }
  if {$slew > 60.0} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock-pin slew at TT (%s): worst %.1f ps at %s, %d pins over 60 ps" $parasitics $worst $worst_pin $over]
exit [expr {$over > 0}]

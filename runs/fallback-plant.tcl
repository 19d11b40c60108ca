# ==============================================================================
# fallback-plant.tcl      Shorts that send the hold reroute to whole-die
# ==============================================================================
# Input of the hold stage's whole-die fallback trial. Adds one M1 segment to
# each of four held nets, laid over half of a pin stub of another net, on a
# copy of 6_eco_hold_edit.odb whose list holds net4640.
#
# A marker between a listed net and a held net frees both for the next round
# (flow/reroute.py again), so a single planted wire would be gone after round
# one. The segments therefore form a chain. The segment on net6902 lies on
# the pin of net4640, which round one routes. Round one frees net6902, whose
# pin carries the segment on net15641, and so on, so that every round meets
# a new short and the fourth still leaves one. The router sees each segment
# only as fixed wiring touching a fixed pin, which it does not report, and
# the check on the spliced database does (flow/reroute_drc.tcl).
#
# Run with the database to plant and the file to write, for example:
#   PLANT_IN=6_eco_hold_edit_r86b.odb PLANT_OUT=6_eco_hold_edit.odb \
#     openroad -exit -no_init runs/fallback-plant.tcl

read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set m1 [[ord::get_db_tech] findLayer M1]
set half_width [expr {[$m1 getWidth] / 2}]

# Pin owner, pin, planted net
set chain {
  {hold4651  Y net6902}
  {hold6913  Y net15641}
  {hold15652 Y net15642}
  {hold15653 Y net7058}
}

foreach link $chain {
  lassign $link inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  if {[$net getWire] eq "NULL"} { error "fallback-plant: $net_name has no wire" }

  # The pin's upper stub, and the end of it away from the vertical bar
  set stub {}
  set bar {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer box
    if {[$layer getName] ne "M1"} continue
    if {[$box dx] > [$box dy]} {
      if {$stub eq "" || [$box yMin] > [$stub yMin]} { set stub $box }
    } else {
      set bar $box
    }
  }
  set y [expr {([$stub yMin] + [$stub yMax]) / 2}]
  set middle [expr {([$stub xMin] + [$stub xMax]) / 2}]
  if {[$bar xMin] > $middle} {
    set x1 [expr {[$stub xMin] + $half_width}]
    set x2 $middle
  } else {
    set x1 $middle
    set x2 [expr {[$stub xMax] - $half_width}]
  }

  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x1 $y
  $encoder addPoint $x2 $y
  $encoder end
  puts "fallback-plant: $net_name M1 ($x1 $y) to ($x2 $y) on [[$iterm getNet] getName] at $inst_name/$pin_name"
}

write_db $::env(PLANT_OUT)

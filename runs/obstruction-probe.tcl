# ==============================================================================
# obstruction-probe.tcl   Does the router's checker see corner spacing to fixed shapes?
# ==============================================================================
# Input of runs.csv run 66. On a hold stage's scratch database (held nets as
# special wiring), runs drt::check_drc in a small box around a marker that
# sign-off reported between a new wire (_04440_) and a held one (net6377),
# then copies net6377's routing shapes in that box as routing obstructions
# and checks again. Both reports came out empty.
#
# Run from the repository with the flow's environment, for example:
#   make --eval='adhoc: ; $(OPENROAD) runs/obstruction-probe.tcl' adhoc \
#     PROBE_DB=build/blanding_tnr/6_eco_hold_scratch.odb PROBE_OUT=/tmp THREADS=1

source flow/platform.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set box {211000 161000 215000 164000}
drt::check_drc -box $box -output_file [file join $::env(PROBE_OUT) obs_before.rpt]
set net [$block findNet net6377]
set n 0
foreach sw [$net getSWires] {
  foreach sb [$sw getWires] {
    if {[$sb isVia]} continue
    if {[$sb xMax] < 211000 || [$sb xMin] > 215000 || [$sb yMax] < 161000 || [$sb yMin] > 164000} continue
    odb::dbObstruction_create $block [$sb getTechLayer] [$sb xMin] [$sb yMin] [$sb xMax] [$sb yMax]
    incr n
  }
}
puts "obstructions: $n"
drt::check_drc -box $box -output_file [file join $::env(PROBE_OUT) obs_after.rpt]

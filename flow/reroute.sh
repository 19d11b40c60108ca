#!/usr/bin/env bash
# ==============================================================================
# reroute.sh              Route an ECO stage's changed nets with every other wire held
# ==============================================================================
# Usage: flow/reroute.sh STAGE [whole], with BUILD and THREADS in the
# environment, after the stage's edit wrote ${STAGE}_edit.odb and
# ${STAGE}_nets.txt. With 'whole', the whole die is routed again
# (flow/reroute_whole.tcl) in place of the rounds.
#
# Each round converts the held nets to fixed special wiring and routes the
# listed nets in a scratch session (flow/reroute.py convert, flow/reroute.tcl),
# copies their wires back (splice), and checks the spliced database on the
# tiles that the new wires reach (tiles, flow/reroute_drc.tcl). Nets of any
# marker that names a net of the round lose their wires and are routed in the
# next round (again). If markers remain after four rounds, the whole die is
# routed again (flow/reroute_whole.tcl), since the scratch router cannot see
# a corner-spacing miss against a held net (runs.csv run 80).
# flow/eco_close.tcl then fills, saves and extracts ${STAGE}.odb.

set -euo pipefail
stage=$1
how=${2:-rounds}
export STAGE=$stage
openroad_run=(openroad -exit -no_init -no_splash -threads "$THREADS")
python_run=(openroad -python -exit flow/reroute.py)
rm -f "$BUILD/reports/${stage}_reroute_markers.rpt"

if [ "$how" = whole ]; then
  echo "reroute: the whole die, $(wc -l < "$BUILD/${stage}_nets.txt") nets changed"
  "${openroad_run[@]}" flow/reroute_whole.tcl
elif [ ! -s "$BUILD/${stage}_nets.txt" ]; then
  echo "reroute: no net to route"
  cp "$BUILD/${stage}_edit.odb" "$BUILD/${stage}_routed.odb"
else
  rounds=4
  for round in $(seq 1 $rounds); do
    echo "reroute: round $round, $(wc -l < "$BUILD/${stage}_nets.txt") nets"
    cp "$BUILD/${stage}_nets.txt" "$BUILD/${stage}_nets_round$round.txt"
    rm -f "$BUILD/${stage}_router_flagged.txt"
    MODE=convert "${python_run[@]}"
    "${openroad_run[@]}" flow/reroute.tcl
    MODE=splice "${python_run[@]}"
    MODE=tiles "${python_run[@]}"
    "${openroad_run[@]}" flow/reroute_drc.tcl
    # Nets that the scratch router left violations on join the flagged ones.
    if [ -s "$BUILD/${stage}_router_flagged.txt" ]; then
      sort -u "$BUILD/${stage}_flagged.txt" "$BUILD/${stage}_router_flagged.txt" > "$BUILD/${stage}_flagged_all.txt"
      mv "$BUILD/${stage}_flagged_all.txt" "$BUILD/${stage}_flagged.txt"
      echo "reroute: $(wc -l < "$BUILD/${stage}_router_flagged.txt") nets named by the router's violations flagged too"
    fi
    if [ ! -s "$BUILD/${stage}_flagged.txt" ]; then
      echo "reroute: round $round left no marker on its nets"
      break
    fi
    if [ "$round" -eq "$rounds" ]; then
      echo "reroute: markers remain on $(wc -l < "$BUILD/${stage}_flagged.txt") nets after $rounds rounds; the whole die is routed again"
      "${openroad_run[@]}" flow/reroute_whole.tcl
      break
    fi
    MODE=again "${python_run[@]}"
  done
fi
"${openroad_run[@]}" flow/eco_close.tcl

# Blanding-TNR

Blanding-TNR is the two-frame temporal denoise and RGBW-to-Bayer remosaic engine of a phone camera pipe.
It takes a black-level-corrected 12-bit RGBW mosaic at one pixel per clock, up to 3,840 x 2,160 at 120 fps,
interpolates white at every colour site, compares it over a 3 x 8 window with the previous frame's filtered
white that DMA returns, blends the two by a motion weight set against a 16-knot noise model, smooths moving
pixels with a thresholded flat window, and emits a 12-bit Bayer mosaic and the new 13-bit filtered white.
It is one flat block, `blanding_tnr`, on ASAP7 at 1.08 GHz with six `fakeram7_256x256` line buffers and
three levels of clock gating. The specification is doc/specification.rst, the port and register contract
doc/interface.rst, the integration notes doc/integration.rst and the design review doc/design_review.rst.

![Final layout: macros, cells by unit and the clk_pix tree](runs/layout_final.png)

The picture is the final database of run 123 (the clean build of release 1.4 at commit e11f8e7), drawn by
`make picture` (scripts/layout_final.py, run 127): the six line-buffer macros, the standard cells
coloured by the unit that holds them, and the `clk_pix` tree from its buffers and gates to their loads. The
placed database with its clock tree of an earlier build is runs/layout_cts.png (drawn by the same scripts),
and the placed picture of run 9 is runs/layout_place.png.

**Sign-off status.** Release 1.4 repairs the white FIFO's filler across frame starts (doc/design_review.rst,
DR-28; runs/white-filler-repair.rst). The owed frame starts are queued with the width of their frames, up
to seven, so every filler word carries the `tuser` and `tlast` of its position in its own frame, and a
frame that starts while seven wait is left out of the white stream whole. Frames 39 to 66 of `+test=dma`
cover two, three and seven owed starts. Frames 41, 46, 51 and 52 failed on release 1.3's RTL, and every
run passes on the repaired RTL and on both netlists. The access schedule of the raw line buffers was also
rewritten for timing and proven equivalent, because the first two builds of the repair missed setup at one
of its clock-gate enables (runs 121 and 122). The build is one uninterrupted `make signoff THREADS=14
SIGNOFF_CORES=14` in a fresh clone of commit e11f8e7 with an empty build folder (run 123). Its sign-off
run passed every check but record (27 passed), which failed because the larger design moved three figures
by more than 2% from release 1.3's runs/signoff.csv (cell area, timed endpoints, wire length). The file was
renewed from run 123's database (run 124). The release run on run 123's build (run 125, with the locked limits compared and the renewed record) ended **SIGNOFF PASS** under the release bars (29 passed; frozen, antenna, rebuilt, levels and faults not applicable). The project's own checks and their bad-input
runs passed in run 123. `make views` read every view back with VIEWS PASS (run 127). signoff/pending is
empty. The hold stage of run 123 fell back to a whole-die route (markers stayed on 2 nets after four
rounds). Nothing repairs hold after that route, but the stage's report gave +5.5 ps and sign-off +7.0 ps,
so no repair was needed.

The ECO's whole-die reroute moves clock and signal wires by tens of picoseconds, which the first builds of
release 1.2's RTL showed as setup misses at clock-gate enables, an 81.5 ps `clk_pix` skew and one 370.9 ps
net (runs 101 to 108). The ECO now repairs setup with 15 ps to spare and slew again after its hold
buffers, and the hold stage, which times the rerouted database, mends setup, hold, slew and early clock
leaves by threshold swaps (a drive-strength step where a swap is not enough). A swap keeps the cell's
outline and pins, so it is made on a fresh copy of the ECO's database, whose wires stay, and only resized
cells' nets are routed again.

Release 1.1 rebuilt the `clk_pix` tree (runs/clock-structure.rst). Every clock gate is cloned to drive one
compact group of flops directly, ungated flops get a matched stage, and the tree builder works only on the
three root nets, so every flop sits behind the same number of tree buffers. The tree's insertion delay went
from 364.9 ps to 277.6 ps and its skew from 113.1 ps to 70.0 ps (runs 86 and 95). Release 1.0 remains
buildable from its commit (section Release 1.0 below).

What is open (runs/eco-closure.rst, section 17, and runs/clock-structure.rst, section 7):

- The hold stage's fallback to a whole-die route was forced once on a scratch copy (run 93). It took the
  fallback and routed with no violation, but ended with hold at -3.7 ps in its own report, since nothing
  repairs hold after that route. Release 1.4's build (run 123) fell back too and ended at +5.5 ps. The project's check `make stage-slack`
  (part of `make checks`, so of `make signoff`) now fails a build whose hold stage or finish report has
  negative slack (run 115), but the stage itself still passes.
- The free clock's root stages are a chain of four buffers at the pin, set on placement parasitics. On the
  routed database they leave the free side about 17 ps later than the gated side.

**RTL freeze is declared** on the RTL of commit c06d9bd, and the die outline was frozen with it. Each RTL
change after the freeze had a failing test as its reason, and each is a row of the design review
(doc/design_review.rst, DR-22 to DR-28). The access schedule of the raw line buffers was also rewritten for
timing after the freeze, with two failing builds as the reason, and proven equivalent to the RTL before it
(runs/white-filler-repair.rst, section 4). The die outline is 255.366 x 171.720 um (43,851 um2), with a
core of 251.046 x 167.400 um (3:2, 42,025 um2) that 54% utilization of cells and macros gives.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run that
made it. Sign-off figures come from run 123 (the whole `signoff run` inside the clean `make signoff` of release
1.4), the project's own checks from the same run on the same database with its SPEF, and the views from
run 127 (`make views` on that build).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1 pixel a cycle | 1.0000 | sign-off bench, run 123 | met |
| Latency past two line periods | at most 48 cycles, fixed | 24, same for every pixel | sign-off bench and goals, run 123 | met |
| Output bit-exact against the model | every compared beat | all twelve runs pass | sign-off bench, run 123 | met |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | sign-off gatesim, run 123 | met |
| Size | about 35,000 cells with scan (ceiling 70,000) | 35,288 synthesized, 54,811 placed with the flow's buffers | sign-off size and placement, run 123 | within the ceiling |
| Line and branch coverage | at least 90% each | 100% of lines, 99.5% of branches (544 of 547) | sign-off coverage, run 123 | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants, run 123 | met |
| Setup, both modes, SS | no negative slack | +2.9 ps (func, `current_centre` to a noise-model register), +584.2 ps (shift) | sign-off slack, run 123 | met |
| Hold, both modes, SS and FF | no negative slack | +7.0 ps at FF (func and shift, into a raw line macro's write data), +39.9 ps at SS (func) | sign-off slack, run 123 | met |
| Clock-pin slew at TT | at most 60 ps | 41.5 ps at most | sign-off clocks, run 123 | met |
| Port-register skew, clk_pix | within 5% of the period (46.3 ps) | 34.2 ps at SS | sign-off clocks, run 123 | met |
| clk_pix insertion delay | at most 350 ps | 310.4 ps | scripts/physical.tcl, run 123 | met |
| clk_pix skew | within 80 ps | 69.5 ps, enable flop and macros included | scripts/physical.tcl, run 123 | met |
| clk_reg insertion, skew | 350 ps, 80 ps | 138.3 ps, 31.3 ps | scripts/physical.tcl, run 123 | met |
| Root gate enable slack | at least 0 | +347.1 ps | scripts/physical.tcl, run 123 | met |
| SLVT share | under 32% of cells | 2.5% | scripts/physical.tcl, run 123 | met |
| Static IR drop | within 2% per rail | VDD 0.93% (6.50 mV), VSS 0.82% (5.76 mV) | sign-off ir, run 123 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met (worst slew 304 ps against 320 ps at SS) | sign-off electrical, run 123 | met |
| Router violations, opens, LVS | none | 0, 0 of 56,441 nets, LVS pass | sign-off routing and lvs, run 123 | met |
| DRC | no error | 0 (258 rules of the deck ran; 58,825 markers of the deck's stock classes, which sign-off sets aside) | sign-off drc, run 123 | met |
| Outline | die at most 43,851.5 um2 (sign-off goal) | 43,851 um2, 58.4% utilization after the flow's buffers | sign-off goals and placement, run 123 | met |
| Full-load power | (figure) | 20.74 mW standard cells at TT (estimate); sign-off's total with the macros' model 34.74 mW | scripts/power.sh and sign-off power, run 123 | recorded |
| Idle power | at most 15% of full load | 5.7% (1.18 mW, estimate) | scripts/power.sh, run 123 | met, estimate |
| Half-rate power | at most 60% of full load | 53.7% (11.13 mW, estimate) | scripts/power.sh, run 123 | met, estimate |
| Flops behind a clock gate | at least 95% | 99.5% (9,712 of 9,759) | scripts/power.sh, run 123 | met |
| Static-scene spatial power | at most 20% of full motion | 12.0% (0.37 of 3.12 mW, estimate) | scripts/power.sh, run 123 | met, estimate |
| Liberty against flat timing | (recorded) | at most 2.9 ps (WC, on `m_white_tdata` clock to output), 2.1 (TC), 1.7 (BC) | make views, run 127 | recorded |

The power figures are standard cells only at TT, from bench activity replayed on the routed netlist with its
extracted SPEF (workload: the first power frame of the workload run, 56,250 cycles; idle: the 30,000 cycles
after it; half rate: the first frame at a line length of 1,500; static: the first frame of the static run),
and they rest on the abstract SRAM model, so they are estimates.

## What is closed and what is open

Closed:
- Specification, interface contract, integration notes (doc/integration.rst: instancing, clocks, resets,
  supply taps, scan protocol and chain lengths, port budgets, views, abstract memories) and design review
  table.
- Bit-exact reference model (model/tnr_model.py) and the case generator (model/gen_cases.py, which writes
  every file under tests/cases and checks them with `--check`).
- RTL of every unit at full size with SPATIAL_WIDTH 7, and the self-checking testbench, coverage and mutants
  (both in CI), gate-level simulation of the synthesized and final netlists.
- The closure flow from an empty build folder to a routed database with no router violation: a grid on every
  layer from M5 to M9 that meets the 2% static drop with the bump grid of doc/integration.rst and has no M6
  width marker, a shorter gated clock tree, the ECO's clock steps at global route, and the M2/M3 global-route
  adjustments (router 44 min 36 s on the host of run 80; runs/route-runtime.rst, section 7).
- The ECO on the routed database's extraction (far-sink and early-leaf clock buffers, slew, setup sizing and
  hold with a 15 ps margin), followed by a whole-die reroute with no violation left (run 81), and the hold
  stage, which merges split clock buffers in series, repairs hold on the ECO's extraction and reroutes its
  few nets with every other wire held, in checked rounds that fall back to a whole-die route (run 82: 9
  nets in three rounds).
- The `clk_pix` tree rebuilt with cloned gates, matched stages and root-only trees (runs/clock-structure.rst:
  a diagnosis by sink population, run 89, and three attempts judged at global route, runs 90 to 92), and the
  far-sink step no longer taking a buffer's input for a sink.
- The previous-white port's beat count (DR-27): every frame start that the port takes restarts it, and
  each count keeps the width with which it started. Frames 27 to 38 of `+test=dma` failed on release
  1.2's RTL and pass on the repaired RTL and on both netlists (runs/prev-count-repair.rst, run 117).
- One uninterrupted clean `make signoff` of release 1.3 (commit 2e84e9d) from an empty build folder (run
  117, 1 h 13 min 52 s): the whole sign-off run SIGNOFF PASS, the project's own checks, `make stage-slack`
  among them, and their bad-input runs passed, make exit 0; the release run on the same build, with the
  locked limits compared: SIGNOFF PASS (run 118); its views read back with VIEWS PASS (run 119).
- One uninterrupted clean `make signoff` of release 1.2 (commit ae12798) from an empty build folder (run
  112, 1 h 38 min 12 s): the whole sign-off run SIGNOFF PASS, the project's own checks and their bad-input
  runs passed, make exit 0; the release run on the same build, with the locked limits compared: SIGNOFF
  PASS (run 113); its views read back with VIEWS PASS (run 114).
- One uninterrupted clean `make signoff` of release 1.1 from an empty build folder (run 95, 1 h 26 min 18 s):
  the whole sign-off run SIGNOFF PASS, with setup, hold in both modes at every corner, clock-pin slew,
  port-register skew, IR, electrical, drc, lvs and routing met; and the release run on the same build, with
  the locked limits compared: SIGNOFF PASS (run 96).
- The project's own checks on run 95's final database with its SPEF: `clk_pix` within 350 ps and 80 ps, scan
  flush through all eight chains, the four-state check, the SLVT share, clk_reg, the root gate's enable slack
  and the four power targets pass, and each bad-input run fails as it must (run 95).
- Hand-off views built by `make finish` and read back by `make views` on run 95's database: VIEWS PASS with
  48 items, and `make views-bad` rejected a copy with a truncated LEF (run 97).
- Four functional repairs (DR-23 to DR-26) with the run `+test=overlap`, which failed on release 1.1's RTL
  in each case and passes on the repaired RTL and both netlists (runs 98, 99 and 109).
- The ECO's setup repair with 15 ps to spare and its second slew repair after the hold buffers, and the
  hold stage's threshold swaps for setup, hold, slew and early clock leaves, made on a fresh copy of the
  ECO's database so that swapped cells keep their wires (runs 101 to 109, runs/release-build.rst, section
  19).
- The hold stage's whole-die fallback, forced once on a scratch copy with planted shorts (run 93): it took
  the fallback after four rounds and routed the die with no violation.
- The outcome of a late previous-white frame whose rest runs into the next raw frame is stated in the
  specification's Previous-white pairing.
- The white FIFO's filler across frame starts (DR-28): frames 39 to 66 of `+test=dma` failed on release
  1.3's RTL where two or more starts were owed and pass on the repaired RTL and both netlists
  (runs/white-filler-repair.rst, run 123).
- One uninterrupted clean `make signoff` of release 1.4 (commit e11f8e7) from an empty build folder (run
  123, 2 h 23 min 16 s beside other jobs): every sign-off check but record passed, and the project's own checks and their
  bad-input runs passed; runs/signoff.csv renewed from its database (run 124); the release run on the same build, with the locked limits compared: SIGNOFF PASS (run 125); its views
  read back with VIEWS PASS (run 127).

Open:
- The hold stage's swaps on a copy of the ECO's database apply only when it adds no cell. When hold
  buffers are needed, the swapped cells' nets go to the held-wire rounds with the rest, which did not
  converge in run 105 and fell back to the whole-die route.
- The early-leaf step compares derated arrivals with a bound scaled by the 5% derate, so it only
  approximates the physical check's figure.
- After the fallback the hold stage does not repair hold again: run 93 ended at -3.7 ps in the stage's own
  report while the stage passed. Release 1.4's build (run 123) fell back, with hold at +5.5 ps. `make stage-slack` (scripts/stage_slack.py,
  in `make checks`) reads the hold stage's and the finish's reports and fails on any negative slack, and its
  bad-input run rejects a copy of the report with run 93's -3.7 ps (run 115). It passed inside run 123's
  `make signoff`. The stage still writes its stamp and does not repair the miss.
- The held-wire reroute is blind to corner spacing against the held wiring (the router's checker applies
  that rule only between ordinary nets; runs/corner-spacing-probe.tcl, run 80), so its rounds can grow
  instead of shrinking; the ECO therefore routes the whole die (18 min in run 95), and the
  hold stage falls back to that when its rounds leave markers.
- The free clock's four root stages are matched on placement parasitics and leave the free side about 17 ps
  late on the routed database; a trunk built by hand with a spine up each channel was not written.
- Three branches are reached by no run (sign-off coverage, run 123): the count's restart for a parked
  frame start with no beat waiting behind it, and the saturation of the motion count and of a histogram
  bin, which no frame that the 12-bit size registers allow can reach.
- The white sink of the testbench shows a frame wrongly left out of the white stream only through the
  `tlast`, data and frame-order errors of the frames around it, and the case generator's model of the
  white FIFO is not cycle-exact, so its sequences keep 16 words or cycles of margin at every decision.
- The scratch unit bench of the white FIFO (400 seeds) and the equivalence run of the raw line buffers'
  rewrite are recorded in runs/white-filler-repair.rst but are not part of the repository or of CI.
- A placement that follows the data flow (moderate density with regions or padding for the hot units) was
  not tried: global route uses 12.5% of the routing resources with no overflow (run 95), so it cannot judge
  the change, and only a detailed route can.

## Release 1.4

Release 1.4 is the commit at the top of main that carries this README. Its RTL and flow are those of
commit e11f8e7, which adds the raw line buffers' rewritten access schedule to the white FIFO repair of
commit 5b974d8 and the global-route setup margin of commit 02ff59a. The commits after e11f8e7 change
records, documents and runs/signoff.csv, none of which is a stage's input. Its build is run 123, one
uninterrupted `make signoff` in a fresh clone of commit e11f8e7 with an empty build folder
(runs/white-filler-repair.rst, section 4); its sign-off run is the one inside run 123, its record run run
124, its release run run 125 and its views run 127. Release 1.3 had no ECO script or patch outside its
flow, so none is left over, and the flow's own ECO and hold stages found every object by query again. To
rebuild it, give the three commands under Release 1.1 in a fresh checkout of this commit with an empty
build folder; the sign-off run inside `make signoff` then compares with the renewed runs/signoff.csv.

## Release 1.3

Release 1.3 is commit c42a136. Its RTL is that of commit 5b9a581,
and its constraints and flow are those of release 1.2; the commits after 5b9a581 change the testbench,
its cases, the records and the documents, none of which is a stage's input. Its build is run 117, one
uninterrupted `make signoff` in a fresh clone of commit 2e84e9d with an empty build folder
(runs/release-build.rst, section 22); its sign-off run is the one inside run 117, its release run run
118 and its views run 119. Run 116, the same command started at commit 5b9a581, gave the same databases.
Release 1.2 had no ECO script or patch outside its flow, so none is left over. The flow's own ECO and
hold stages find every object by query and ran again on this build.
To rebuild it, give the three commands under Release 1.1 in a fresh checkout of this commit with an
empty build folder.

## Release 1.2

Release 1.2 is commit 2a95357. Its design, constraints and flow are those of commit fbe50d6; the commits
after it change only records and documents, and commit 1040d03 adds the project's check `make
stage-slack`, which is no stage's input. Its build is run 112, one uninterrupted `make signoff` in a
fresh clone of commit ae12798 with an empty build folder (runs/release-build.rst, section 21); its
sign-off run is the one inside run 112, its release run run 113 and its views run 114. To rebuild it,
give the three commands under Release 1.1 in a fresh checkout of 2a95357 with an empty build folder.

## Release 1.1

Release 1.1 is commit 74b714e. Its design, constraints and flow are
those of commit b85b348; the commits after it change only records, documents, runs/signoff.csv and
signoff/pending. The build of the release is run 95, one uninterrupted `make signoff` in a fresh clone of
commit b85b348 with an empty build folder (runs/release-build.rst, sections 15 to 18, and runs/runs.csv);
its sign-off run is the one inside run 95, its release run run 96 and its views run 97. Its sign-off run read
runs/signoff.csv and signoff/pending of commit bc04b3e, to which the clone was moved while the route ran; no
stage input differs between the two commits.

To rebuild it, from a fresh checkout with an empty build folder (a link to a folder under /var/cache):

    make signoff THREADS=14 SIGNOFF_CORES=14
    make views THREADS=14
    signoff run signoff/blanding_tnr.toml --release --out build/signoff/release

Use the same THREADS for every make call on one build folder: the stage stamps include it, so another
count rebuilds every stage. The stages repeated exactly at fourteen threads for release 1.0 (runs 80, 82 and
86), and release 1.1's clock-tree database has the same sha256 in runs 92 (four threads), 94 and 95.

## Release 1.0

Release 1.0 is commit ef76115. Its design, constraints and flow are those of commit fc80db3, and its build
is run 86 (runs/release-build.rst, sections 11 to 14), with its release run run 87 and its views run 88.
It missed the `clk_pix` targets (364.9 ps and 113.1 ps). To rebuild it, check out ef76115 into a fresh
folder with an empty build folder and give the same three commands; its `make signoff` exits with an error
for those two rows of its signoff/pending.

## Using the repository

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run signoff/blanding_tnr.toml --only lock,design,bench,coverage,mutants`, the case check
`python3 model/gen_cases.py --check`, the four-state check and its bad-input test, synthesis and the flow
through placement with the constraint and supply checks, the floorplan check and its bad-input test, the
reroute's router-verdict check and its database check on bad inputs (`reroute-check`, `reroute-bad`), and
`signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `eco-hold`, `finish` | one flow stage, each redone only when its inputs' content changes (the stamps hash the inputs' path names too, so run each build folder with the same relative `BUILD`) |
| `make views` | every hand-off view (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the model) read back in fresh sessions, and the Liberty compared with flat timing |
| `make views-bad` | the read-back on a copy of the views with a truncated LEF, which must fail |
| `make picture` | the final layout picture (build/blanding_tnr/layout_final.png) |
| `make signoff` | every stage to GDS, then the whole `signoff run`, the project's checks and their bad-input runs (at fourteen threads, run 123 beside a CI run and the record and release runs: synthesis to global route 18 min, route 21 min, ECO with its whole-die reroute 25 min, hold stage with its whole-die fallback 43 min, finish 5 min, then the whole sign-off run, the floorplan check and the project's checks 31 min, 2 h 23 min in all; release 1.3 took 1 h 14 min with no fallback and nothing beside it, run 117) |
| `make checks`, `make checks-bad` | scan flush, four-state check, physical report, power and the slack in the hold stage's and the finish's reports (`stage-slack`), and their bad-input runs |

Databases are saved after every stage in build/blanding_tnr. The build folder is meant to be a link to a
folder under /var/cache, made by hand and never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts where it is installed ($FLOW_HOME), and Python 3 with numpy. .ci/run installs numpy
and the Debian tools it needs when they are missing.

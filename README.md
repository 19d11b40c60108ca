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

The picture is the final database of run 86 (`make signoff` at commit e3fb394, the uninterrupted clean build
of release 1.0, whose database is byte-identical to run 82's), drawn by `make picture` (scripts/layout_final.py,
run 88): the six line-buffer macros, the standard cells
coloured by the unit that holds them, and the `clk_pix` tree from its buffers and gates to their loads. The
placed database with its clock tree of an earlier build is runs/layout_cts.png (drawn by the same scripts),
and the placed picture of run 9 is runs/layout_place.png.

**Sign-off status.** Release 1.0 is signed off. Run 86 was one uninterrupted `make signoff THREADS=14
SIGNOFF_CORES=14` in a fresh clone of commit e3fb394 with an empty build folder: every stage from synthesis to
GDS, the ECO and the hold stage included, in 2 h 50 min 40 s (runs/release-build.rst, section 11). Its whole
sign-off run ended **SIGNOFF PASS** (28 checks passed; lock, frozen, antenna, rebuilt, levels and faults not
applicable: the build's clone has no locked limits beside it, the configuration freezes nothing and lists no
fault, and the kit has no antenna rules), with the record check within 2% of runs/signoff.csv. `make signoff`
itself exits with an error because the project's own `clk_pix` targets below are missed (signoff/pending).
The release run on that build (run 87, `signoff run signoff/blanding_tnr.toml --release` from this checkout,
where `lock` compares the locked limits) ended **SIGNOFF PASS** under the release bars (29 checks passed,
`lock` among them; frozen, antenna, rebuilt, levels and faults not applicable). Run 86 repeated the earlier
build of the same flow (runs 80 to 82, three invocations on one folder) exactly: its netlist and stage
databases have the same sha256, and every figure of its sign-off report but the RTL simulation's time is the same.

**Release 1.1 in progress.** Commit 3b12400 replaces the `clk_pix` tree's structure (runs/clock-structure.rst):
every clock gate is cloned to drive one compact group of flops directly, ungated flops get a matched stage,
and the tree builder works only on the three root nets. On global-route parasitics of release 1.0's
placement it gave 310.4 ps insertion and 69.3 ps skew (run 92) against release 1.0's 395.8 ps and 122.7 ps
on the same estimate. Its clean build is not yet finished, so the figures below are still release 1.0's.

What is open (runs/eco-closure.rst, sections 13 to 17):

- The project's own clock-tree targets for `clk_pix` are missed: 364.9 ps insertion against 350 ps and
  113.1 ps skew against 80 ps (scripts/physical.tcl on run 86's final database). Both stand in signoff/pending
  after four attempts; sign-off's own clock checks (clock-pin slew, port-register skew) pass.
- The ECO's far-sink step took a split buffer's input for a far sink in release 1.0; commit 3b12400 no
  longer counts a buffer's input as a sink, which takes effect with release 1.1's build.
- The hold stage's whole-die fallback was forced once on a scratch copy (run 93): it took the fallback and
  routed clean, but ended with hold at -3.7 ps, since nothing repairs or checks hold after that route.

**RTL freeze is declared** on the RTL of commit c06d9bd. One change came after it, with a failing test as its
reason: the previous-white port keeps a frame start that a pixel reset finds parked (doc/design_review.rst,
DR-22). The die outline is 255.366 x 171.720 um (43,851 um2), with a core of 251.046 x 167.400 um (3:2,
42,025 um2) that 54% utilization of cells and macros gives.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run that
made it. Sign-off figures come from run 86 (`make signoff`, commit e3fb394, whose design and flow are those of
fc80db3; the whole `signoff run` on the final database), the project's own checks from the same run on the same
database with its SPEF, and the views from run 88 (`make views` on that build). Earlier figures in brackets name their runs.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1 pixel a cycle | 1.0000 | sign-off bench, run 86 | met |
| Latency past two line periods | at most 48 cycles, fixed | 24, same for every pixel | sign-off bench and goals, run 86 | met |
| Output bit-exact against the model | every compared beat | all eleven runs pass | sign-off bench, run 86 | met |
| Gate simulation, synthesized and final netlists | every run passes | 22 of 22 items | sign-off gatesim, run 86 | met |
| Size | about 35,000 cells with scan (ceiling 70,000) | 34,661 synthesized, 51,683 placed with the flow's buffers | sign-off size and placement, run 86 | within the ceiling |
| Line and branch coverage | at least 90% each | 100% of lines, 99.4% of branches | sign-off coverage, run 86 | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants, run 86 | met |
| Setup, both modes, SS | no negative slack | +14.2 ps (func), +615.5 ps (shift); +17.5 ps on the routed database before the ECO | sign-off slack, run 86 | met |
| Hold, both modes, SS and FF | no negative slack | +6.5 ps at FF (func), +6.4 ps at FF (shift), +34.6 ps at SS; -6.1 ps after the ECO's reroute, before the hold stage (run 81) | sign-off slack, run 86 | met |
| Clock-pin slew at TT | at most 60 ps | 50.2 ps at most | sign-off clocks, run 86 | met |
| Port-register skew, clk_pix | within 5% of the period (46.3 ps) | 36.0 ps at SS (55.6 ps in run 81, before the series split buffers were merged) | sign-off clocks, run 86 | met |
| clk_pix insertion delay | at most 350 ps | 364.9 ps (372.4 ps on run 67's database) | scripts/physical.tcl, run 86 | missed, pending |
| clk_pix skew | within 80 ps | 113.1 ps (enable flop and macros included; 121.0 ps on run 67's database) | scripts/physical.tcl, run 86 | missed, pending |
| clk_reg insertion, skew | 350 ps, 80 ps | 199.4 ps, 22.1 ps | scripts/physical.tcl, run 86 | met |
| Root gate enable slack | at least 0 | +280.6 ps | scripts/physical.tcl, run 86 | met |
| SLVT share | under 32% of cells | 3.4% | scripts/physical.tcl, run 86 | met |
| Static IR drop | within 2% per rail | VDD 1.13% (7.94 mV), VSS 0.95% (6.66 mV) | sign-off ir, run 86 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met (worst slew 301.5 ps against 320 ps at SS) | sign-off electrical, run 86 | met |
| Router violations, opens, LVS | none | 0, 0 of 53,313 nets, LVS pass | sign-off routing and lvs, run 86 | met |
| DRC | no error | 0 (258 rules of the deck ran; 58,672 markers of the deck's stock classes, which sign-off sets aside) | sign-off drc, run 86 | met |
| Outline | die at most 43,851.5 um2 (sign-off goal) | 43,851 um2, 57.8% utilization after the flow's buffers | sign-off goals and placement, run 86 | met |
| Full-load power | (figure) | 22.74 mW standard cells at TT (estimate); sign-off's total with the macros' model 36.62 mW | scripts/power.sh and sign-off power, run 86 | recorded |
| Idle power | at most 15% of full load | 4.7% (1.07 mW, estimate) | scripts/power.sh, run 86 | met, estimate |
| Half-rate power | at most 60% of full load | 52.9% (12.04 mW, estimate) | scripts/power.sh, run 86 | met, estimate |
| Flops behind a clock gate | at least 95% | 99.5% (9,420 of 9,465) | scripts/power.sh, run 86 | met |
| Static-scene spatial power | at most 20% of full motion | 9.6% (0.32 of 3.38 mW, estimate) | scripts/power.sh, run 86 | met, estimate |
| Liberty against flat timing | (recorded) | at most 2.9 ps (WC), 2.1 (TC), 1.7 (BC), all on `m_white_tdata[2]` clock to output | make views, run 88 | recorded |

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
- One uninterrupted clean `make signoff` of the release flow from an empty build folder (run 86, 2 h 50 min
  40 s), which repeated the earlier build of runs 80 to 82 byte for byte.
- The whole sign-off run on run 86's final database: SIGNOFF PASS, with setup, hold in both modes at every
  corner, clock-pin slew, port-register skew, IR, drc, lvs and routing met; and the release run on the same
  build, with the locked limits compared: SIGNOFF PASS (run 87).
- The project's own checks on run 86's final database with its SPEF: scan flush through all eight chains,
  the four-state check, the SLVT share, clk_reg, the root gate's enable slack and the four power targets
  pass, and each bad-input run fails as it must (run 86).
- Hand-off views built by `make finish` and read back by `make views` on run 86's database: VIEWS PASS with
  48 items (run 88), and `make views-bad` rejected a copy with a truncated LEF (run 88).
Open:
- The `clk_pix` tree at 364.9 ps insertion and 113.1 ps skew against 350 and 80 ps (run 86; 372.4 and 121.0
  ps on run 67's database, 357.2 and 116.1 ps before any far-sink buffer, run 42). The skew stays a miss
  after four attempts, in signoff/pending, and `make signoff` exits with an error for it.
- The held-wire reroute is blind to corner spacing against the held wiring (the router's checker applies
  that rule only between ordinary nets; runs/corner-spacing-probe.tcl, run 80), so its rounds can grow
  instead of shrinking; the ECO therefore routes the whole die (about one route's time), and the hold stage
  falls back to that when its rounds leave markers. Forced on a scratch copy (run 93), the fallback routed
  the die with no violation but left hold at -3.7 ps, because the stage repairs hold before that route and
  does not check it after; a hold repair after the fallback is not yet written.
- The ECO's far-sink step took a split buffer's input for a far sink (run 81); the step no longer counts a
  buffer's input as a sink from commit 3b12400, whose build is not yet finished.
- A placement that follows the data flow (moderate density with regions or padding for the hot units) was
  not tried: global route uses 10.75% of the routing
  resources with no overflow (run 40), so it cannot judge the change, and only a detailed route can.

## Release 1.0

Release 1.0 is the commit at the top of main that carries this README. Its design, constraints and flow
are those of commit fc80db3; the commits after it change only records, documents and signoff/pending's text.
The build of the release is run 86, one uninterrupted `make signoff` in a fresh clone of commit e3fb394 with
an empty build folder (runs/release-build.rst, sections 11 to 14, and runs/runs.csv); its sign-off run is
the one inside run 86, its release run run 87 and its views run 88. The commits after e3fb394 change no
input of any stage. The release's known misses are the `clk_pix` rows of signoff/pending.

To rebuild it, from a fresh checkout with an empty build folder (a link to a folder under /var/cache):

    make signoff THREADS=14 SIGNOFF_CORES=14
    make views THREADS=14
    signoff run signoff/blanding_tnr.toml --release --out build/signoff/release

Use the same THREADS for every make call on one build folder: the stage stamps include it, so another
count rebuilds every stage. The stages repeat exactly at fourteen threads (runs 77 and 80 gave the same
route, and run 86 the same databases as runs 80 to 82), and `make signoff` exits with an error while the `clk_pix` targets stay missed.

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
| `make signoff` | every stage to GDS, then the whole `signoff run`, the project's checks and their bad-input runs (at fourteen threads, run 86: synthesis to global route 12 min, route 58 min, ECO with its whole-die reroute 61 min, hold stage 10 min, finish 5 min, sign-off run 15 min and the floorplan and project checks about 10 min, 2 h 51 min in all; the host of runs 80 to 82 was about a fifth faster, and an earlier host took about 2.7 times as long) |
| `make checks`, `make checks-bad` | scan flush, four-state check, physical report and power, and their bad-input runs |

Databases are saved after every stage in build/blanding_tnr. The build folder is meant to be a link to a
folder under /var/cache, made by hand and never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts where it is installed ($FLOW_HOME), and Python 3 with numpy. .ci/run installs numpy
and the Debian tools it needs when they are missing.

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

The picture is the routed database of the release build (runs.csv run 40, before its ECO), drawn by
`make picture` (scripts/layout_final.py): the six line-buffer macros, the standard cells coloured by the
unit that holds them, and the `clk_pix` tree from its buffers and gates to their loads. The placed
database of the same build with its clock tree is runs/layout_cts.png (drawn by the same scripts), and the
placed picture of run 9 is runs/layout_place.png.

**The design is not signed off.** A clean `make signoff` of the closure flow (run 40, commit bef78b5,
advanced to 999e9d3 before the ECO) placed, clock-tree-synthesized and routed the full design with no
router violation, but its ECO stage stopped in its third routing pass with DRT-1231 (runs/release-build.rst).
The finish stage was then run on the routed database before the ECO, and the whole `signoff run` on that
GDS in both modes (run 41, commit f201830) ended SIGNOFF FAIL with 21 checks passed, of which the unlisted
reset resynchronizer and stale pending rows were mended. Run again with the mended configuration and
`--record` (run 44, commit 588b4a9), it ended **SIGNOFF OPEN: 24 passed; open: slack, clocks, electrical**,
every failing item on a row of signoff/pending with its cause. The grid meets the 2% static drop, DRC
is clean and hold passes in every mode. Those are the latest sign-off figures.

The ECO stage now also delays the raw input registers' clock leaves, buffers the one slow net and gives the
late-enabled stage gate `_55249_` a later clock (commits aa2a3c9, c31eba5). Before its reroute, its timer
read +8.8 ps of setup and +5.7 ps of hold on the routed database (run 45), but its reroute stopped on
DRT-1231 in runs 40 and 48, and a second clean `make signoff` on a new machine (run 50, commit 2e3f2a3
advanced to 90f3886 during its route) repeated run 40's figures through the route (0 router violations,
setup -12.0 ps, hold +4.8 ps, 3 h 7 min to the routed database at fourteen threads) and stopped in its ECO's
third pass again, on two other untouched scan flops, 1 h 44 min into the reroute. Its second attempt, with
all four cells' nets unrouted from the start, was still in its first pass at this commit and was stopped unfinished. A probe found
that those pins keep the same access points in a fresh pin access (run 51), so the stops come from the
router's later passes, and their cause is open (runs/eco-closure.rst). Release 1.0 is not made.

**RTL freeze is declared** on the RTL of commit c06d9bd. One change came after it, with a failing test as its
reason: the previous-white port keeps a frame start that a pixel reset finds parked (doc/design_review.rst,
DR-22). The die outline is 255.366 x 171.720 um (43,851 um2), with a core of 251.046 x 167.400 um (3:2,
42,025 um2) that 54% utilization of cells and macros gives.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run that
made it. Sign-off figures come from run 41 (commit f201830) on the routed database of run 40, and run 44 gave
the same figures; the project's own checks come from runs 42 and 43 on the same database with its SPEF, and
the bench figures from the same sign-off runs.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1 pixel a cycle | 1.0000 | sign-off bench, run 41 | met |
| Latency past two line periods | at most 48 cycles, fixed | 24, same for every pixel | sign-off bench and goals, run 41 | met |
| Output bit-exact against the model | every compared beat | all eleven runs pass | sign-off bench, run 41 | met |
| Gate simulation, final netlist | every run passes | 22 of 22 items | sign-off gatesim, run 41 | met |
| Size | about 35,000 cells with scan (ceiling 70,000) | 34,667 synthesized | sign-off size, run 41 | within the ceiling |
| Line and branch coverage | at least 90% each | 100% of lines, 99.4% of branches | sign-off coverage, run 41 | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants, run 41 | met |
| Setup, both modes, SS | no negative slack | -12.0 ps at 2 endpoints (+8.8 ps in the ECO's timer before its unfinished reroute, run 45) | sign-off slack, run 41 | missed |
| Hold, both modes, SS and FF | no negative slack | met | sign-off slack, run 41 | met |
| Clock-pin slew at TT | at most 60 ps | 163.5 ps on 26 of 9,465 pins | sign-off clocks, run 41 | missed |
| Port-register skew, clk_pix | within 5% of the period (46.3 ps) | 52.4 ps, 12 of 85 port registers | sign-off clocks, run 41 | missed |
| clk_pix insertion delay | at most 350 ps | 357.2 ps | scripts/physical.tcl, run 42 | missed |
| clk_pix skew | within 80 ps | 116.1 ps (enable flop and macros included) | scripts/physical.tcl, run 42 | missed |
| clk_reg insertion, skew | 350 ps, 80 ps | 200.4 ps, 23.5 ps | scripts/physical.tcl, run 42 | met |
| Root gate enable slack | at least 0 | +274.7 ps | scripts/physical.tcl, run 42 | met |
| SLVT share | under 32% of cells | 3.4% | scripts/physical.tcl, run 42 | met |
| Static IR drop | within 2% per rail | VDD 1.14% (7.96 mV), VSS 0.97% (6.80 mV) | sign-off ir, run 41 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 3 pins at up to 330.6 ps against 320 ps | sign-off electrical, run 41 | missed |
| Router violations, opens, LVS | none | 0, 0, LVS pass | sign-off routing and lvs, run 41 | met |
| DRC | no error | 0 (58,046 markers of the deck's stock classes, which sign-off sets aside) | sign-off drc, run 41 | met |
| Outline | die at most 43,851.5 um2 (sign-off goal) | 43,851 um2, 57.5% utilization after the flow's buffers | sign-off goals, scripts/physical.tcl | met |
| Full-load power | (figure) | 22.60 mW standard cells at TT (estimate) | scripts/power.sh, run 42 | recorded |
| Idle power | at most 15% of full load | 4.5% (estimate) | scripts/power.sh, run 42 | met, estimate |
| Half-rate power | at most 60% of full load | 52.9% (estimate) | scripts/power.sh, run 42 | met, estimate |
| Flops behind a clock gate | at least 95% | 99.5% (9,420 of 9,465) | scripts/power.sh, run 42 | met |
| Static-scene spatial power | at most 20% of full motion | 9.6% (estimate) | scripts/power.sh, run 42 | met, estimate |
| Liberty against flat timing | (recorded) | at most 2.7 ps (WC), 2.0 (TC), 1.6 (BC) | make views, run 43 | recorded |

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
- The closure flow from a clean build to a routed database with no router violation: a grid on every layer
  from M5 to M9 that meets the 2% static drop with the bump grid of doc/integration.rst and has no M6
  width marker, a shorter gated clock tree, hold met in every mode at both corners.
- Hand-off views built by `make finish` and read back by `make views` (VIEWS PASS, run 43), with a
  bad-input run (`make views-bad`) seen to fail on a truncated LEF.
- The project's own checks on the routed database with its SPEF, and their bad-input runs (run 42).

Open:
- The ECO stage: its reroute stopped on DRT-1231 in runs 40, 48 and 50, each time early in pass 2 on scan flops
  that the ECO did not touch (two cells in run 48, two others in run 50); the cells named so far are listed in
  flow/eco.tcl and lose their nets' wires from the start, and the stage retries in a fresh session, but no
  attempt has reached the end of its route. Its reroute costs about as much as the first passes of a full route
  (pass 0 43 min, pass 1 37 min at fourteen threads in run 50), so the incremental reroute that the closure
  asked for is not met.
- Setup: -12.0 ps at two endpoints in the latest sign-off (run 41); the ECO's far-sink buffers and its buffer
  ahead of the stage gate `_55249_` read +8.8 ps in its own timer before the reroute (run 45), not yet judged.
- Clock tree: clock-pin slew at TT (26 pins), the raw input port registers early by 52.4 ps against the 46.3 ps
  port window, and the clk_pix tree at 357.2 ps insertion and 116.1 ps skew (run 42). The ECO's buffers address
  the first two; the skew stays a miss after four attempts (the fourth, a leaf-balancing step in the ECO, moved
  the spread from 97.9 to 97.3 ps in run 46 and was set aside).
- Electrical: three pins at up to 330.6 ps slew against 320 ps behind one OR3x1 driving 78 um; the ECO's
  `repair_design` buffers that net, not yet judged.
- Detailed routing takes 2 h 58 min at ten threads (2 h 48 min at fourteen, run 50); the clustered tree buffers were not its cause
  (runs/route-runtime.rst), and the cause is still open.
- Finding 7 (a placement that follows the data flow) was not tried: global route uses 10.75% of the routing
  resources with no overflow (run 40), so it cannot judge the change, and only a detailed route of about 3 h can.
- Release 1.0 (a clean `make signoff` start to end with a `--release` run) is not made.

## Using the repository

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run signoff/blanding_tnr.toml --only lock,design,bench,coverage,mutants`, the case check
`python3 model/gen_cases.py --check`, the four-state check and its bad-input test, synthesis and the flow
through placement with the constraint and supply checks, the floorplan check and its bad-input test, and
`signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | one flow stage, each redone only when its inputs' content changes |
| `make views` | every hand-off view (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the model) read back in fresh sessions, and the Liberty compared with flat timing |
| `make views-bad` | the read-back on a copy of the views with a truncated LEF, which must fail |
| `make picture` | the final layout picture (build/blanding_tnr/layout_final.png) |
| `make signoff` | every stage to GDS, then the whole `signoff run`, the project's checks and their bad-input runs (run 40 took 3 h 33 min to the routed database at ten threads and run 50 3 h 7 min at fourteen; the ECO's reroute stopped on DRT-1231 after 1 h 40 min in run 40, 1 h 56 min in run 48 and 1 h 44 min in run 50) |
| `make checks`, `make checks-bad` | scan flush, four-state check, physical report and power, and their bad-input runs |

Databases are saved after every stage in build/blanding_tnr. The build folder is meant to be a link to a
folder under /var/cache, made by hand and never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts where it is installed ($FLOW_HOME), and Python 3 with numpy. .ci/run installs numpy
and the Debian tools it needs when they are missing.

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

The picture is the final database of run 67 (`make signoff` at commit e9b471a in run 50's build folder, after
the ECO and hold stages), drawn by `make picture` (scripts/layout_final.py, run 74 at commit 693fc95): the six
line-buffer macros, the standard cells coloured by the unit that holds them, and the `clk_pix` tree from its
buffers and gates to their loads. The placed database of the same build with its clock tree is
runs/layout_cts.png (drawn by the same scripts), and the placed picture of run 9 is runs/layout_place.png.

**Sign-off status.** Run 67 ran the committed flow (`make signoff THREADS=14 SIGNOFF_CORES=14`, commit
e9b471a) in run 50's build folder, whose stages through the detailed route were run 50's (a clean build
repeats them: runs 40, 50 and 60 gave the same figures through the first pass of the detailed route). Its ECO
stage, which reroutes the whole database, took 10,260 s beside other runs, and its hold stage repaired hold
on the ECO's extracted parasitics with 7 buffers and rerouted the 21 nets that they changed with every other
wire held, in two rounds. The whole sign-off run
on that database met hold at every corner in both modes (+4.5 ps at FF), setup (+7.6 ps at SS), routing,
drc, lvs and IR, and failed only because the pending hold row had become stale. With that row removed, the
record run on the same database (run 73, `signoff run --record`, commit 693fc95) ended
**SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable: no locked limits beside that build folder, which `signoff lock` and CI compare instead, and a record
run writes its figures rather than comparing them).

What keeps this from the closure's end (runs/eco-closure.rst, sections 12 to 14):

- The database is not from a clean `make signoff` in an empty build folder: runs 67 and 73 reused run 50's
  stages through the route. Commit 1e8575f moved the ECO's clock steps into the global-route stage and gave
  M2 and M3 global-route adjustments of 0.6 and 0.45, and the ECO now reroutes only its changed nets with
  every other wire held. Run 77, a clean build of that commit, routed in 7,796 s (run 50: 10,060 s; 9,861
  violations after pass 0, 0 after pass 4) to setup +17.5 ps and hold -3.0 ps, and its ECO changed 27 cells
  and 39 nets (run 67: 95 cells, 403 nets); its second held-wire round stopped on 4 violations between a
  freed net and a held one, so it has no ECO database and no sign-off. Commit c8276a5 frees such held nets in
  the next round; it has not run, and it changes an input of the global-route stage, so the next build
  repeats the route.
- The project's own clock-tree targets for `clk_pix` are missed: 372.4 ps insertion against 350 ps and
  121.0 ps skew against 80 ps (scripts/physical.tcl on run 67's database). Both stand in signoff/pending
  after four attempts; sign-off's own clock checks (clock-pin slew, port-register skew) pass.
- Release 1.0 (a `signoff run --release` on a clean build) is not made.

**RTL freeze is declared** on the RTL of commit c06d9bd. One change came after it, with a failing test as its
reason: the previous-white port keeps a frame start that a pixel reset finds parked (doc/design_review.rst,
DR-22). The die outline is 255.366 x 171.720 um (43,851 um2), with a core of 251.046 x 167.400 um (3:2,
42,025 um2) that 54% utilization of cells and macros gives.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run that
made it. Sign-off figures come from run 73 (`signoff run --record`, commit 693fc95) on the final database of
run 67, whose own sign-off run gave the same figures; the project's own checks come from run 67 (`make
signoff`, commit e9b471a) and the views from run 74 (`make views`, commit 693fc95), on the same database with
its SPEF.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1 pixel a cycle | 1.0000 | sign-off bench, run 73 | met |
| Latency past two line periods | at most 48 cycles, fixed | 24, same for every pixel | sign-off bench and goals, run 73 | met |
| Output bit-exact against the model | every compared beat | all eleven runs pass | sign-off bench, run 73 | met |
| Gate simulation, final netlist | every run passes | 22 of 22 items | sign-off gatesim, run 73 | met |
| Size | about 35,000 cells with scan (ceiling 70,000) | 34,661 synthesized | sign-off size, run 73 | within the ceiling |
| Line and branch coverage | at least 90% each | 100% of lines, 99.4% of branches | sign-off coverage, run 73 | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants, run 73 | met |
| Setup, both modes, SS | no negative slack | +7.6 ps (-12.0 ps before the ECO, run 41) | sign-off slack, run 73 | met |
| Hold, both modes, SS and FF | no negative slack | +4.5 ps at FF (func), +4.6 ps at FF (shift), +21.6 ps at SS; -12.5 ps at FF before the hold stage (runs 54 and 55) | sign-off slack, run 73 | met |
| Clock-pin slew at TT | at most 60 ps | 52.0 ps at most (163.5 ps on 26 pins before the ECO, run 41) | sign-off clocks, run 73 | met |
| Port-register skew, clk_pix | within 5% of the period (46.3 ps) | 36.6 ps (52.4 ps before the ECO, run 41) | sign-off clocks, run 73 | met |
| clk_pix insertion delay | at most 350 ps | 372.4 ps (357.2 ps before the ECO, run 42) | scripts/physical.tcl, runs 54 and 67 | missed, pending |
| clk_pix skew | within 80 ps | 121.0 ps (enable flop and macros included; 116.1 ps before the ECO) | scripts/physical.tcl, runs 54 and 67 | missed, pending |
| clk_reg insertion, skew | 350 ps, 80 ps | 201.0 ps, 24.0 ps | scripts/physical.tcl, run 67 | met |
| Root gate enable slack | at least 0 | +274.5 ps | scripts/physical.tcl, run 67 | met |
| SLVT share | under 32% of cells | 3.5% | scripts/physical.tcl, run 67 | met |
| Static IR drop | within 2% per rail | VDD 1.14% (7.97 mV), VSS 0.97% (6.81 mV) | sign-off ir, run 73 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met (3 pins at up to 330.6 ps before the ECO, run 41) | sign-off electrical, run 73 | met |
| Router violations, opens, LVS | none | 0, 0, LVS pass (44 corner-spacing markers on run 59's held-wire ECO, which the flow no longer uses) | sign-off routing and lvs, run 73 | met |
| DRC | no error | 0 on the 94 of 468 windows that the deck ran (58,124 markers of the deck's stock classes, which sign-off sets aside) | sign-off drc, run 73 | met |
| Outline | die at most 43,851.5 um2 (sign-off goal) | 43,851 um2, 57.5% utilization after the flow's buffers | sign-off goals, run 73; scripts/physical.tcl, run 67 | met |
| Full-load power | (figure) | 22.74 mW standard cells at TT (estimate) | scripts/power.sh, run 67 | recorded |
| Idle power | at most 15% of full load | 4.6% (estimate) | scripts/power.sh, run 67 | met, estimate |
| Half-rate power | at most 60% of full load | 52.9% (estimate) | scripts/power.sh, run 67 | met, estimate |
| Flops behind a clock gate | at least 95% | 99.5% (9,420 of 9,465) | scripts/power.sh, run 67 | met |
| Static-scene spatial power | at most 20% of full motion | 9.6% (estimate) | scripts/power.sh, run 67 | met, estimate |
| Liberty against flat timing | (recorded) | at most 2.7 ps (WC), 2.0 (TC), 1.6 (BC) | make views, run 74 | recorded |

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
  width marker, a shorter gated clock tree.
- The ECO stage: its far-sink clock buffers, the buffers ahead of the raw input registers' leaves, the slew
  repair, setup sizing and the buffer ahead of the late-enabled stage gate met setup (+7.6 ps), clock-pin slew,
  port-register skew and electrical on the rerouted database (runs 54, 59 and 67).
- Hold: the hold stage on the ECO's own extracted parasitics, with its held-wire reroute checked and repeated
  in rounds, met hold at every corner in both modes with clean routing and drc (run 67, sign-off runs 67 and
  73).
- The whole sign-off run on run 67's database: SIGNOFF PASS (run 73).
- Hand-off views built by `make finish` and read back by `make views` (VIEWS PASS on run 67's database, run
  74), with a bad-input run (`make views-bad`) seen to fail on a truncated LEF (run 43).
- The project's own checks on run 67's final database with its SPEF: scan flush through all eight chains,
  the four-state check, the SLVT share, clk_reg and the four power targets pass, and each bad-input run fails
  as it must (run 67).

Open:
- A clean `make signoff` from an empty build folder has not been run to the end. Run 77 (commit 1e8575f)
  reached the ECO in 3 h 20 min and stopped in its second held-wire round (4 violations between a freed and
  a held net); the fix (commit c8276a5) has not run. The figures in the table are still run 67's and 73's.
- The incremental reroute: since commit 1e8575f both the ECO and the hold stage reroute only their changed
  nets with every other wire held, in checked rounds; the ECO's rounds have not yet run to the end (run 77).
  The new handling of a violation that the scratch router leaves has no bad-input test yet.
- Clock tree: the clk_pix tree at 372.4 ps insertion and 121.0 ps skew (runs 54 and 67; 357.2 and 116.1 ps
  before the ECO, whose far-sink buffers add a stage at the latest sinks); 391.6 and 140.4 ps on run 59's
  database, for a cause not found. The skew stays a miss after four attempts, in signoff/pending.
- Detailed routing took 2 h 41 min at fourteen threads in run 50; with the M2/M3 global-route adjustment
  now in the flow, run 77's router took 2 h 4 min (9,861, 1,010, 446, 10 and 0 violations after passes 0 to
  4; runs/route-runtime.rst, section 6, and runs/eco-closure.rst, section 14).
- Finding 7 (a placement that follows the data flow) was not tried: global route uses 10.75% of the routing
  resources with no overflow (run 40), so it cannot judge the change, and only a detailed route of about 3 h can.
- Release 1.0 (a clean `make signoff` start to end with a `--release` run) is not made.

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
| `make signoff` | every stage to GDS, then the whole `signoff run`, the project's checks and their bad-input runs (run 40 took 3 h 33 min to the routed database at ten threads and run 50 3 h 7 min at fourteen; the ECO stage took 2 h 8 min in run 54 and 2 h 51 min in run 67 beside other runs; in run 67 the hold stage took 24 min and the finish stage, sign-off run and checks about 1 h 10 min) |
| `make checks`, `make checks-bad` | scan flush, four-state check, physical report and power, and their bad-input runs |

Databases are saved after every stage in build/blanding_tnr. The build folder is meant to be a link to a
folder under /var/cache, made by hand and never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts where it is installed ($FLOW_HOME), and Python 3 with numpy. .ci/run installs numpy
and the Debian tools it needs when they are missing.

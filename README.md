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

The picture is the final database of the release build after its ECO (runs.csv run 54, commit 33d4b99),
drawn by `make picture` (scripts/layout_final.py): the six line-buffer macros, the standard cells coloured by
the unit that holds them, and the `clk_pix` tree from its buffers and gates to their loads. The placed
database of the same build with its clock tree is runs/layout_cts.png (drawn by the same scripts), and the
placed picture of run 9 is runs/layout_place.png.

**The design is not signed off.** The figures in the table below come from run 54 (`make signoff`, commit
33d4b99) and its record run 55, on which the whole sign-off ended **SIGNOFF OPEN: slack (hold) only**: hold
missed by 12.5 ps at two endpoints because the ECO's timer had no parasitics for the nets of its new clock
buffers. Since then (runs/eco-closure.rst, section 10):

- The ECO and a new hold stage (`make eco-hold`, flow/eco_hold.tcl, which repairs hold on the ECO's own
  extracted parasitics) were made to route only the nets that they change, with every other routed net held as
  fixed special wiring in a scratch session (flow/reroute.sh, flow/reroute.py, flow/reroute.tcl). In run 59
  (commit f72e71b, run 50's build folder with its stages through the route) the ECO's reroute of 252 nets
  took 1,058 s instead of 7,425 s, the hold stage's 30 nets 177 s, and the whole sign-off run met hold at
  every corner in both modes, with setup at +7.8 ps in the flow's timer.
- But that sign-off run failed `routing` and `drc` on 44 corner-to-corner spacing markers between new and
  held wires: the router does not check that rule against special wiring. Reroutes then ran in rounds, each
  checked by the router's own checker on the spliced database, with the nets of every new marker routed again.
  On the hold stage's nets one more round cleared the markers (run 63), but on the ECO's they did not
  converge (44, 22, 32 and 54 markers in rounds 1 to 4, run 62), and the stage failed.
- So the committed flow keeps the ECO's whole-database reroute of run 54 (2 h 04 min, clean in run 54) and uses
  the held-wire reroute with rounds only in the hold stage. No build has run this combination, so no database
  with hold met has yet passed the whole sign-off run.

Release 1.0 is not made, and a clean `make signoff` from an empty build folder has not been run to the end at
these commits (run 60 repeated runs 40 and 50 through the first pass of the detailed route and was stopped).

**RTL freeze is declared** on the RTL of commit c06d9bd. One change came after it, with a failing test as its
reason: the previous-white port keeps a frame start that a pixel reset finds parked (doc/design_review.rst,
DR-22). The die outline is 255.366 x 171.720 um (43,851 um2), with a core of 251.046 x 167.400 um (3:2,
42,025 um2) that 54% utilization of cells and macros gives.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run that
made it. Sign-off figures come from run 55 (`signoff run --record`, commit 33d4b99 with the pending rows of
this commit) on the final database of run 54, whose own sign-off run gave the same figures; the project's own
checks and the views come from run 54 (`make signoff`, `make views`) on the same database with its SPEF.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1 pixel a cycle | 1.0000 | sign-off bench, run 55 | met |
| Latency past two line periods | at most 48 cycles, fixed | 24, same for every pixel | sign-off bench and goals, run 55 | met |
| Output bit-exact against the model | every compared beat | all eleven runs pass | sign-off bench, run 55 | met |
| Gate simulation, final netlist | every run passes | 22 of 22 items | sign-off gatesim, run 55 | met |
| Size | about 35,000 cells with scan (ceiling 70,000) | 34,661 synthesized | sign-off size, run 55 | within the ceiling |
| Line and branch coverage | at least 90% each | 100% of lines, 99.4% of branches | sign-off coverage, run 55 | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants, run 55 | met |
| Setup, both modes, SS | no negative slack | +7.6 ps (-12.0 ps before the ECO, run 41) | sign-off slack, run 55 | met |
| Hold, both modes, SS and FF | no negative slack | -12.5 ps at FF, -10.2 ps at SS, at 1 to 2 of 20,743 endpoints (s_raw_tlast to u_seq.raw_last_q); met at every corner in both modes on run 59's database after the hold stage, whose routing and drc failed | sign-off slack, runs 55 and 59 | missed (run 55), met (run 59) |
| Clock-pin slew at TT | at most 60 ps | met on every clock pin (163.5 ps on 26 pins before the ECO, run 41) | sign-off clocks, run 55 | met |
| Port-register skew, clk_pix | within 5% of the period (46.3 ps) | met (52.4 ps before the ECO, run 41) | sign-off clocks, run 55 | met |
| clk_pix insertion delay | at most 350 ps | 372.4 ps (357.2 ps before the ECO, run 42) | scripts/physical.tcl, run 54 | missed |
| clk_pix skew | within 80 ps | 121.0 ps (enable flop and macros included; 116.1 ps before the ECO) | scripts/physical.tcl, run 54 | missed |
| clk_reg insertion, skew | 350 ps, 80 ps | 201.0 ps, 24.0 ps | scripts/physical.tcl, run 54 | met |
| Root gate enable slack | at least 0 | +274.5 ps | scripts/physical.tcl, run 54 | met |
| SLVT share | under 32% of cells | 3.5% | scripts/physical.tcl, run 54 | met |
| Static IR drop | within 2% per rail | VDD 1.14% (7.97 mV), VSS 0.97% (6.81 mV) | sign-off ir, run 55 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met (3 pins at up to 330.6 ps before the ECO, run 41) | sign-off electrical, run 55 | met |
| Router violations, opens, LVS | none | 0, 0, LVS pass | sign-off routing and lvs, run 55 | met |
| DRC | no error | 0 on the 94 of 468 windows that the deck ran (58,122 markers of the deck's stock classes, which sign-off sets aside) | sign-off drc, run 55 | met |
| Outline | die at most 43,851.5 um2 (sign-off goal) | 43,851 um2, 57.5% utilization after the flow's buffers | sign-off goals, run 55; scripts/physical.tcl, run 54 | met |
| Full-load power | (figure) | 22.74 mW standard cells at TT (estimate) | scripts/power.sh, run 54 | recorded |
| Idle power | at most 15% of full load | 4.6% (estimate) | scripts/power.sh, run 54 | met, estimate |
| Half-rate power | at most 60% of full load | 52.9% (estimate) | scripts/power.sh, run 54 | met, estimate |
| Flops behind a clock gate | at least 95% | 99.5% (9,420 of 9,465) | scripts/power.sh, run 54 | met |
| Static-scene spatial power | at most 20% of full motion | 9.6% (estimate) | scripts/power.sh, run 54 | met, estimate |
| Liberty against flat timing | (recorded) | at most 2.7 ps (WC), 2.0 (TC), 1.6 (BC) | make views, run 54 | recorded |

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
  port-register skew and electrical on the rerouted database (runs 54 and 55, and again in run 59).
- Hold after the ECO: the hold stage on the ECO's extracted parasitics met hold at every corner in both modes
  in run 59's sign-off run (10 hold buffers), on a database that failed routing and drc for the reason below.
- Hand-off views built by `make finish` and read back by `make views` (VIEWS PASS on run 54's database), with a
  bad-input run (`make views-bad`) seen to fail on a truncated LEF (run 43).
- The project's own checks on run 54's final database with its SPEF: scan flush through all eight chains,
  the four-state check, the SLVT share, clk_reg and the four power targets pass, and each bad-input run fails
  as it must (run 54).

Open:
- Sign-off after the hold stage: no database with hold met has passed routing and drc. The held-wire reroute
  is fast (minutes against about two hours) but the router does not check corner spacing against the held
  wires, and rounds of checking and rerouting did not converge on the ECO's 252 nets (run 62). The committed
  flow (whole-database ECO reroute, held-wire hold stage with rounds) has not been run to the end: run 65 was
  still in its ECO stage at the last commit.
- The incremental reroute that the closure asked for is met only in the hold stage; the ECO's reroute still
  covers the whole die (1 h 35 min of its 2 h 04 min in its first three passes, run 54).
- Clock tree: the clk_pix tree at 372.4 ps insertion and 121.0 ps skew (run 54; 357.2 and 116.1 ps before the
  ECO, whose far-sink buffers add a stage at the latest sinks), and 391.6 and 140.4 ps on run 59's database,
  whose latest sink sits 92.2 ps behind one far-sink buffer; the cause of that change was not found. The skew
  stays a miss after four attempts.
- Detailed routing takes 2 h 58 min at ten threads (2 h 48 min at fourteen, run 50); the clustered tree buffers
  were not its cause (runs/route-runtime.rst), and the cause is still open. Its first pass leaves 12,535
  violations (runs 40, 50 and 60), most on M2 (3,090 end-of-line keep-out, 2,221 rechecks and 1,210 shorts) and
  M3, and passes 1 to 3 repairing them take about 2 h; a global-route adjustment that moves wires off M2 is the
  next thing to judge, with a full route.
- Finding 7 (a placement that follows the data flow) was not tried: global route uses 10.75% of the routing
  resources with no overflow (run 40), so it cannot judge the change, and only a detailed route of about 3 h can.
- Runs 54, 59 and 62 redid the ECO and later stages in the build folder of run 50, whose earlier stages a clean
  build repeats (runs 40, 50 and 60 gave the same figures through the first pass of the detailed route at ten
  and fourteen threads); a clean `make signoff` from an empty build folder has not been run to the end at these
  commits. Such a build takes about 3 h 15 min to the routed database, 2 h 10 min for the ECO, and about
  1 h 30 min for the hold stage, the finish stage and the sign-off run, about 6 h 55 min in all.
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
| `make signoff` | every stage to GDS, then the whole `signoff run`, the project's checks and their bad-input runs (run 40 took 3 h 33 min to the routed database at ten threads and run 50 3 h 7 min at fourteen; the ECO stage took 2 h 8 min in run 54; in run 59 the hold stage took 10 min and the finish stage, sign-off run and checks about 55 min) |
| `make checks`, `make checks-bad` | scan flush, four-state check, physical report and power, and their bad-input runs |

Databases are saved after every stage in build/blanding_tnr. The build folder is meant to be a link to a
folder under /var/cache, made by hand and never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts where it is installed ($FLOW_HOME), and Python 3 with numpy. .ci/run installs numpy
and the Debian tools it needs when they are missing.

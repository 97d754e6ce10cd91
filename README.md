# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc final layout, run close-2](doc/images/osu_xc_final.png)

The picture shows run close-2's final layout without signal and supply wiring (drawn by scripts/layout_picture.tcl; the filled core is grey): lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, the calendar, descriptor and next-pointer macros in the east band, and the clock wires, with the `core_clk` trunk from the south pin.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted, all from run close-2: `make signoff` from a clean clone, the clean build of commit 28092be (runs/close_2.rst). The sign-off figures are from its `signoff run --record`, the others from the project's checks that `make signoff` ran after it.

| target | limit | measured in close-2 | source |
| --- | --- | --- | --- |
| setup slack, `func`, routed and extracted | >= 0 | +1.342 ps, 0 endpoints missing (close-1: -15.1 ps, 2) | sign-off `slack` |
| hold slack, `func` and `shift`, SS, TT and FF | >= 0 | met everywhere, worst +2.752 ps at FF (`scan_out[3]`, `shift`) | sign-off `slack` |
| slew, capacitance, fanout (Liberty and SDC) | 0 misses | 8 slew misses at SS (worst 322.8 ps against 320), 0 at TT and FF; capacitance met, no fanout limit | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 26.1 ps, 0 of 13,274 register clock pins over (close-1: 75.9 ps) | sign-off `clocks` |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail (sign-off, macros counted twice) | at most 3% | 7.5% VDD, 9.0% VSS: a 'tool:' row, see below | sign-off `ir` |
| static IR drop per rail (`check-ir`, macros at the specification's estimates) | at most 3% | 1.42% VDD, 1.56% VSS (margin 1.4 points) | `check-ir` |
| `core_clk` insertion and skew (routed, extracted) | at most 350 ps, 80 ps | 345.9 ps (a bank 1 reader register), 59.0 ps (close-1: 393.1 ps, 86.6 ps) | `check-clocks` |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | 139.6 to 143.9 ps, 5.8 to 10.1 ps | `check-clocks` |
| lane window (lane timing sheet, SS and FF) | at most 450 ps | 128.3 ps worst (lane 3 at SS) | `check-lane-sheet` |
| SLVT share | at most 35% of cells | 13.38% of 73,456 cells on the final database (9.39% at placement); `check-slvt` now reads the final database, and ran on close-2's after the run | `check-slvt` |
| placed cells | about 48,000 (size check: 1.5 times the plan) | 64,931 after synthesis, 73,456 routed without taps and fill | sign-off `size`, `placement` |
| utilization, outline | 48% at the start, about 1.6:1 | 48.26% at the floorplan, 50.63% placed (`check-utilization`), 51.4% after the final stage (flow report); die 318.384 x 191.43 um, core 314.064 x 187.11 um (1.68) | `check-utilization`, sign-off `goals` |
| scan chains shifting through | 16 of 16 | 16 of 16 (13,167 registers) on the routed netlist | `check-scan` |
| no unknown control output after reset (four-state) | 0 cycles | 0 of 790 cycles | `check-xprop` |
| frames lost in the workload; cycles per frame, slowest backlogged port | 0; at most 24 | 0; 24 | sign-off `bench` |
| coverage, lines and branches | at least 90% | 99.8%, 99.2% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95.0% (19 of 20) | sign-off `mutants` |
| workload power (TT) | reported | 169.2 mW | sign-off `power` |

`STAGING_DEPTH` is 6, within the specification's 4 to 8. Depth 4 gave 56,628 cells after synthesis, nearest the plan's 48,000 placed cells, but dropped clean frames with aligned lanes (runs/bench_staging_depth_6.rst), so the design is 35% above the planned cell count after synthesis and 53% above it routed.

## Status

**The block is not signed off.** Run close-2 ended with the tool's line

    SIGNOFF OPEN osu_xc (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Closed: the specification, interface and review table, with review cases C4 to C6 answered in the RTL and the specification (doc/design_review.rst); the two Murphi models; the RTL at full size; the bench (eleven runs in sign-off's list), coverage, mutants and the fault demonstrations; equivalence and the RTL match on the final netlist; crossings, constraints of both modes, exceptions; placement, grid, routing with no marker, DRC and LVS; setup and hold in both modes at every corner; the clock trees (`core_clk` within 350 ps and 80 ps since close-2: a register far from its leaf now moves to a nearer leaf, and each macro's clock buffer takes the leaf parent with the least arrival plus distance, runs/clock_tree_4.rst); clock-pin slew; the router markers of route-3; CI. Hand-off views, the lane timing sheet and integration notes are built from close-2 (doc/integration.rst, doc/lane_timing.rst), and releases 1.0 and 1.1 are described in doc/release.rst.

Since release 1.1 the flow has changed in four places, each tried on close-2's databases and read in part by run close-3: long nets get a repeater at global route and the ECO stage repairs slew and capacitance misses on the extracted parasitics in checked rounds (runs/slew_eco_1.rst); each macro's clock buffer stands at its pin (runs/clock_tree_5.rst) and the clock tree above its leaves is routed on M5 to M7 (runs/clock_tree_6.rst); the hand-off views add a Liberty model for hold at each corner, whose output arcs come from the earliest arrival, and `views-compare` judges them within 3 ps (runs/views_hold_1.rst); `check-clocks` judges macro clock pins and `check-slvt` the final database. Run close-3, `make signoff` from a clean clone of commit 04e8c3c at twelve threads, stopped in the threshold-voltage stage after the ECO stage (runs/close_3.rst): the extraction before the ECO stage had no slew or capacitance miss at any corner and setup 12 ps from the global-route estimate, but a hold buffer of the ECO stage left a lane 3 FIFO input 1.8 ps short at FF once routed, and the ECO route ended with 8 end-of-line markers at lane 0's upper FIFO pins. The ECO stage now checks hold after its route as well and runs a round on a miss, in which each data pin that the extraction found short gets a delay buffer (commits 0f3550c and c3c92d0): by hand on close-3's database, the first round without the delay buffers left the same -1.8 ps, and a second with them took hold at FF to +5.0 ps in both modes. The markers at lane 0's upper FIFO pins (14 after those rounds) are not fixed, so the routing item is open. Release 1.2 waits on a closing run that passes. signoff/pending holds the IR row alone, ahead of that run's sign-off.

Open, each with its figure and cause (close-2 unless noted):

- Slew: 8 pins at SS over 320 ps in close-2, worst 322.8 ps, on select pins of the bank write-data muxes (two nets of 155 and 171 um); none at TT or FF. Three attempts are recorded: a fanout limit of 24 at placement (runs/slew_fanout.rst), a 30% slew margin at global route (runs/slew_route.rst) and SL drivers on the routed database. The flow has since changed at the cause and on the routed layout (runs/slew_eco_1.rst): long nets get a repeater at global route (99 on close-2's tree), and the ECO stage repairs misses on the extracted parasitics, stronger driver first and repeater otherwise, in rounds checked at SS, TT and FF in both modes. One round on close-2's eco.odb took the 8 pins to 181.0 and 90.6 ps. Close-3's extraction showed no slew or capacitance miss at SS, TT or FF, in both modes, before and after its ECO stage, so no round was needed; the item closes when a closing run's sign-off reads it. Its pending row was taken out ahead of close-3's sign-off, which would otherwise fail a passing check on a stale row.
- Sign-off's IR check fails by a fault of the command, listed with a reason that starts with 'tool:'. It adds the limits' `power.macro_mw` to each macro's Liberty power, and the kit's fakeram and fakeregfile Liberty carries placeholder power, so every macro is counted twice: close-2 read 7.5% (VDD) and 9.0% (VSS), and signoff 1.6d gave the same figures on close-1 (run so-ir). The project's `check-ir` stands in, with the specification's estimates alone on sign-off's feed points and power table: 1.42% (VDD) and 1.56% (VSS) in close-2 against 3%, a margin of 1.4 points.
- The run `unmapped_runts` fails: the design counts a short runt with an unmapped label under `runt`, where the interface note puts `unmapped` first. It is in the bench but not in sign-off's list, and stays a listed miss (doc/verification.rst).
- Two mutants of the 30 and one of the 20 in control survive (doc/verification.rst gives the reason for each).
- The bank macros' own clock pins see up to 63.2 ps of slew at TT on close-2's layout (bank 2), behind their BUFx16f and 40 to 70 um of wire. Sign-off counts register clock pins only; `check-clocks` now judges macro clock pins against the same 60 ps at TT and fails on close-2's final database. The clock tree stage now puts each macro's buffer at its pin, and the tree above its leaves is routed on M5 to M7 so that its root net keeps to its layers in the channel between the bank rows (runs/clock_tree_5.rst, runs/clock_tree_6.rst). On close-3's routed and extracted ECO database `check-clocks` passed: bank 2's pin at 18.1 ps, `core_clk` insertion 337.2 ps and skew 54.1 ps, lanes at most 141.0 ps and 10.5 ps. The item closes with the first closing run that passes.
- Router markers: close-3's ECO route ended with 8 end-of-line markers on M4 and M3 at the read-data pins of lane 0's upper FIFO macro (14 after the rounds by hand), the markers that failed sign-off's routing check in route-3 and that close-1's and close-2's routes cleared. They are not fixed.
- Setup at SS has 1.3 ps of margin and the `core_clk` insertion 4.1 ps; the global-route estimate of setup was 25 ps optimistic against extraction in close-2 (11 ps in close-1).

CI (`bash .ci/run`) passed from a clean clone of commit 6f126ce, whose code, constraints and flow equal close-3's commit 04e8c3c (the later ECO changes of 0f3550c and c3c92d0 lie after global placement, where CI's steps end, and CI has not run on them), with an empty HOME at three threads, in 14.1 minutes beside close-3's clock tree stage (run ci-8). Earlier it passed on 00d4340 (ci-6) and on 7d7aa2a, whose code equals release 1.1's (ci-7).

## Tools

The project needs the `signoff` command (its sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and ImageMagick, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Commands

The test command, which CI runs, is

    bash .ci/run

It runs `make ci-function` (sign-off's lock, design, bench and mutant checks), `make ci-flow` (synthesis, floorplan, scan swap and global placement with their checks), `make ci-early` (the early sign-off on the placed database) and `make ci-floorplan` (the floorplan and scan check, and its bad inputs).

Other targets: `make final` runs the flow through routing, the ECO stage and the GDS (`THREADS` sets the thread count, default 8), `make views` writes the hand-off views (GDS, LEF, Liberty for setup and for hold at SS and FF, netlists, SPEF, SDC of both modes) into views/ of the build folder, `make check-views` judges them, `make views-compare` sets the Liberty models against the block's own timing, `make check-all` runs the project's own checks and `make check-cases` their bad inputs, and `make signoff` rebuilds every stage, runs the full sign-off with `--record` and then the project's checks.

## Documents

- doc/plan.rst: the specification, with units, memories, clocks, resets, floorplan, budgets and the RTL freeze
- doc/interface.rst: ports, frame and configuration formats, counters, and the outcome where requests meet
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and what they decided
- doc/flow.rst: the flow, stage by stage
- doc/checks.rst: the project's own checks
- doc/integration.rst: what chip integration needs: pins, clocks and insertion delays, port budgets, resets, supply feed points, and the views with the make target that builds each and where it lands
- doc/lane_timing.rst: the per-lane timing sheet, generated by `make lane-sheet-doc` from run close-2's final database
- doc/release.rst: releases 1.0 and 1.1, their views, verdicts, open items and known weaknesses
- doc/verification.rst: the bench, coverage and mutants
- runs/runs.rst: the table of runs and their records

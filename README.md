# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc routed, before fill, run route-3](doc/images/osu_xc_final.png)

The picture shows run route-3 after routing: lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, and the calendar, descriptor and next-pointer macros in the east band.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted. Runs are described in runs/runs.rst. Run route-3 is the current layout and so-2 its full sign-off run.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| setup slack, `func`, SS, routed and extracted | >= 0 | -13.9 ps, 27 endpoints, TNS -159.6 ps (route-1: -46.0 ps) | so-2 on route-3, 8835e63 |
| hold slack, `func` and `shift`, SS, TT and FF | >= 0 | met in both modes at every corner (route-1: -19.1 ps in `shift`) | so-2 on route-3, 8835e63 |
| slew, capacitance, fanout | 0 misses | 32 slew misses at SS (worst 452 ps against 320), 19 at TT, 18 at FF | so-2 on route-3, 8835e63 |
| router markers, DRC, LVS | 0, pass, pass | 4 markers by sign-off's checker (M4 end-of-line keep-outs at one FIFO macro's pins); DRC and LVS pass | so-2 on route-3, 8835e63 |
| static IR drop per rail (sign-off, macros at Liberty power plus the estimates) | at most 3% | 8.9% VDD, 10.1% VSS (route-1's grid: 17.8%, 19.3%); the command counts each macro twice, a 'tool:' row in signoff/pending | so-2 on route-3, 8835e63 |
| static IR drop per rail (`check-ir`, macros at the specification's estimates) | at most 3% | 1.25% VDD, 1.50% VSS (route-1's grid and feed points: 5.17%) | route-3 with so-2's power table, f6c2540 |
| `core_clk` insertion, skew (`check-clocks`, routed and extracted) | at most 350 ps, 80 ps | 363.5 ps, 64.5 ps (route-1: 394.5 ps) | route-3, f6c2540 |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | 124.7 to 139.9 ps, 3.5 to 11.7 ps | route-3, f6c2540 |
| lane window (per-lane timing sheet, SS and FF, extracted) | at most 450 ps | 124.8 ps (lane 3, SS) | route-3, f6c2540 |
| SLVT share | at most 35% of cells | 8.57% placed (11.7% routed in route-1) | route-3, f6c2540 |
| placed cells | about 48,000 (ceiling 96,000) | 64,380 placed, 69,732 routed without taps and fill | route-3, 8835e63 |
| starting utilization, outline | 48%, about 1.6:1 | 48.0% at the floorplan, 50.7% routed; core 314.064 x 187.11 um (1.68) | route-3, 8835e63 |
| scan chains shifting through | 16 of 16 | 16 of 16 (13,018 registers) on the routed netlist | route-3, f6c2540 |
| no unknown control output after reset (four-state) | 0 cycles | 0 of 790 cycles | check-xprop, f6c2540 |
| frames lost in the workload | 0 | 0 | so-full, 201f6e6 |
| cycles per frame, slowest backlogged port | at most 24 | 24 | so-full, 201f6e6 |
| coverage, lines and branches | at least 90% | 99.8%, 99.2% | so-full, 201f6e6 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | so-full, 201f6e6 |

`STAGING_DEPTH` is 6, within the specification's 4 to 8. Depth 4 gave 56,628 cells after synthesis, nearest the plan's 48,000 placed cells, but dropped clean frames with aligned lanes (runs/bench_staging_depth_6.rst), so the design is 34% above the planned cell count.

## Status

The RTL was frozen at commit 416734e (doc/plan.rst, RTL freeze), and with it the outline: die 318.384 x 191.43 um (60,948 um2, a goal of the limits now), core 314.064 x 187.11 um (58,765 um2). Three review cases found after the freeze changed it at commit 201f6e6, each with its reason in the plan's freeze section and in doc/design_review.rst: a two-stage synchronizer after every reset synchronizer (C6), a lane FIFO that discards until the next word 0 after an overflow and counts the frames lost (C5), and the rule that the core reset also empties the line-side mapper (C4, specification only). The figures in the table above are of route-3 and so-2, built from the RTL before that change; no full sign-off run has been made on the new RTL yet.

Closed: the specification, interface and review table; the two Murphi models; the RTL at full size; the bench (eleven runs in sign-off's list), coverage, mutants (28 of 30) and the fault demonstrations of review rows R1 to R6 and C5, all passing on the new RTL (run so-full); constraints for both modes; the flow from synthesis to GDS and hand-off views with an ECO stage on the routed database (run route-3); full sign-off runs on routed layouts (so-1 on route-1, so-2 on route-3; lvs, drc, grid, crossings, equiv, gatesim, power, clocks, sdc and the rest pass); the project's own checks (xprop, SLVT, clocks, lane sheet, utilization, scan shift, IR), each seen to fail on a bad input.

Work since so-2, tested in run route-4 (new RTL, synthesis to detailed route, runs/route_4.rst) but not yet through the ECO stage and sign-off:

- The router markers of route-3 sat 0.42 um in front of an M5 strap pair at lane 0's upper FIFO pins. The floorplan now picks the M5 strap offset that leaves at least 1.17 um in front of every macro pin edge, and route-4's detailed route ended with 0 markers.
- Estimates were compared with the extraction on route-3 (runs/estimate_calibration.rst, run est-1). The flow now uses layer RC fitted to the extraction and repairs at global route with a 35 ps setup margin, the mean loss of the 30 worst endpoints. In route-4 the global-route slack less that margin (+12.7 - 35 ps) predicted the extracted -22.2 ps within 0.1 ps; the repair stopped short of its margin, so setup still misses at the far banks' write data before any ECO.
- Route-4 has 331 slew misses at SS after detailed routing (none at global route), against 35 in route-3, and the same `core_clk` insertion (363.8 ps).

CI (`bash .ci/run`) passed from a clean clone of commit 56c92ad with an empty HOME in 24.8 minutes at four threads, on a shared machine (run ci-3; ci-2 took 19.5 minutes on 8835e63).

Open, each in signoff/pending with its figure:

- `core_clk` insertion is 363 ps against 350 on route-3's routed layout. The clock tree stage's estimate is 30 to 45 ps early at the far registers (est-1), so the tree is built against the wrong numbers; the tree itself has not been changed since runs/clock_tree_2.rst.
- Setup misses by 13.9 ps at SS (27 endpoints), and 32 pins exceed the slew limit at SS (so-2).
- Four router markers at one FIFO macro's pins in route-3 (fix above, not yet routed).
- Sign-off's IR check fails by a fault of the command, listed with a reason that starts with 'tool:'. It adds the limits' `power.macro_mw` to each macro's Liberty power, and the kit's fakeram and fakeregfile Liberty carries placeholder power, so every macro is counted twice and so-2 read 8.9% (VDD) and 10.1% (VSS). The project's `check-ir` stands in, with the specification's estimates alone on sign-off's feed points and power table: 1.50% on route-3 against 3%, a margin of 1.5 points.
- The run `unmapped_runts` fails: the design counts a short runt with an unmapped label under `runt`, where the interface note puts `unmapped` first. It is in the bench but not in sign-off's list, and stays a listed miss (doc/verification.rst).
- Three mutants survive (doc/verification.rst gives the reason for each).
- The ECO stage's detailed route took about 70 minutes in route-3 and touched 39,000 kept nets.

Run so-2 ended `SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: routing, ir, slack; open: electrical`. The block is not signed off.

## Tools

The project needs the `signoff` command (its sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and ImageMagick, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Commands

The test command, which CI runs, is

    bash .ci/run

It runs `make ci-function` (sign-off's lock, design, bench and mutant checks), `make ci-flow` (synthesis, floorplan, scan swap and global placement with their checks), `make ci-early` (the early sign-off on the placed database) and `make ci-floorplan` (the floorplan and scan check, and its bad inputs).

Other targets: `make final` runs the flow through routing, the ECO stage and the GDS (`THREADS` sets the thread count, default 8), `make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) into views/ of the build folder, `make check-views` judges them, `make check-all` runs the project's own checks and `make check-cases` their bad inputs, and `make signoff` rebuilds every stage, runs the full sign-off with `--record` and then the project's checks.

## Documents

- doc/plan.rst: the specification, with units, memories, clocks, resets, floorplan, budgets and the RTL freeze
- doc/interface.rst: ports, frame and configuration formats, counters, and the outcome where requests meet
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and what they decided
- doc/flow.rst: the flow, stage by stage
- doc/checks.rst: the project's own checks
- doc/integration.rst: what chip integration needs: pins, clocks and insertion delays, port budgets, resets, supply feed points, and the views with the make target that builds each and where it lands
- doc/lane_timing.rst: the per-lane timing sheet, generated by `make lane-sheet-doc` (from route-3 so far)
- doc/verification.rst: the bench, coverage and mutants
- runs/runs.rst: the table of runs and their records

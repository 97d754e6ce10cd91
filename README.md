# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc final layout, run close-4](doc/images/osu_xc_final.png)

The picture shows run close-4's final layout (release 1.2) without signal and supply wiring (drawn by scripts/layout_picture.tcl; the filled core is grey): lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, the calendar, descriptor and next-pointer macros in the east band, and the clock wires, with the `core_clk` trunk from the south pin.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted, all from run close-4: `make signoff THREADS=12` in a fresh clone of commit 673fff2 with an empty build folder, not moved while it ran (runs/close_4.rst). The sign-off figures are from its `signoff run --record`, the others from the project's checks that `make signoff` ran after it. Release 1.2 (tag `v1.2`) holds that commit's code, constraints, flow and sign-off configuration.

| target | limit | measured in close-4 | source |
| --- | --- | --- | --- |
| setup slack, `func`, routed and extracted | >= 0 | +0.098 ps at SS, +86.6 ps at TT, +134.6 ps at FF (close-2: +1.342 ps at SS) | sign-off `slack` |
| hold slack, `func` and `shift`, SS, TT and FF | >= 0 | +18.8, +11.9, +5.0 ps; worst at FF in both modes (close-2: +2.752 ps) | sign-off `slack` |
| slew, capacitance, fanout (Liberty and SDC) | 0 misses | 0 at SS, TT and FF in both modes; worst slew 292 ps at SS against 320, capacitance 14.74 fF against 23.04 (close-2: 8 slew misses at SS); no fanout limit | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 25.1 ps, 0 of 13,274 register clock pins over | sign-off `clocks` |
| macro clock-pin slew at TT | at most 60 ps | 18.1 ps (bank 2; close-2: 63.2 ps) | `check-clocks` |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass (drc on 128 of 640 windows; other seeds below) | sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail (sign-off, macros counted twice) | at most 3% | 7.54% VDD, 8.96% VSS: a 'tool:' row, see below | sign-off `ir` |
| static IR drop per rail (`check-ir`, macros at the specification's estimates) | at most 3% | 1.42% VDD, 1.44% VSS | `check-ir` |
| `core_clk` insertion and skew (routed, extracted) | at most 350 ps, 80 ps | 337.3 ps, 54.8 ps (close-2: 345.9 ps, 59.0 ps) | `check-clocks` |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | 139.0 to 141.1 ps, 5.8 to 10.5 ps | `check-clocks` |
| lane window (lane timing sheet, SS and FF) | at most 450 ps | 126.6 ps worst (lane 3 at SS) | `check-lane-sheet` |
| Liberty models against the block (setup and hold models, SS and FF) | within 3 ps | 1.1 ps (setup models), 0.0 ps (hold models) | `views-compare` |
| SLVT share | at most 35% of cells | 13.48% of 73,446 cells on the final database | `check-slvt` |
| placed cells | about 48,000; size check: at most 72,000 cells after synthesis, buffers and ties aside (1.5 times the plan's 48,000) | 58,488 (64,931 with buffers and ties) after synthesis, 73,446 routed without taps and fill; the functional ECO's configuration 58,135 (64,613) | sign-off `size`, `placement` |
| utilization, outline | 48% at the start, about 1.6:1 | 48.26% at the floorplan, 50.63% placed (`check-utilization`), 51.4% after the final stage (flow report); die 318.384 x 191.43 um, core 314.064 x 187.11 um (1.68) | `check-utilization`, sign-off `goals` |
| scan chains shifting through | 16 of 16 | 16 of 16 (13,167 registers) on the routed netlist | `check-scan` |
| no unknown control output after reset (four-state) | 0 cycles | 0 of 790 cycles | `check-xprop` |
| frames lost in the workload; cycles per frame, slowest backlogged port | 0; at most 24 | 0; 24 | sign-off `bench` |
| coverage, lines and branches | at least 90% | 99.8%, 99.2% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95.0% (19 of 20) | sign-off `mutants` |
| workload power (TT) | reported | 169.1 mW | sign-off `power` |

`STAGING_DEPTH` is 6, within the specification's 4 to 8. Depth 4 gave 56,628 cells after synthesis, nearest the plan's 48,000 placed cells, but dropped clean frames with aligned lanes (runs/bench_staging_depth_6.rst), so the design is 35% above the planned cell count after synthesis and 53% above it routed.

## Status

**Release 1.2 ends SIGNOFF OPEN with one open item, the IR row, which is open by a fault of the command; it is not SIGNOFF PASS.** Run close-4 ended with the tool's line

    SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

and every project check passed (`check-xprop`, `check-slvt`, `check-clocks`, `check-lane-sheet`, `check-utilization`, `check-scan`, `check-ir`), as did `check-views`, `views-compare` and `views-compare-cases` on its views. Only SIGNOFF PASS counts as signed off, so the block is not signed off. The verdict's one open item is sign-off's own counting of macro power; beyond the verdict, drc runs with other seeds found one violation of rule M5.W.3 at the `core_clk` pin, which the release carries (below).

Closed: the specification, interface and review table (doc/design_review.rst); the two Murphi models; the RTL at full size; the bench (eleven runs in sign-off's list), coverage, mutants and the fault demonstrations; equivalence and the RTL match on the final netlist; crossings, constraints of both modes, exceptions; placement, grid, routing with no marker, DRC and LVS; setup and hold in both modes at every corner; slew and capacitance at every corner in both modes; the clock trees with the macro clock pins; hand-off views with Liberty models for setup and for hold at SS and FF; the lane timing sheet; CI. Since release 1.1: long nets get a repeater at global route and the ECO stage repairs slew, capacitance and hold on the extracted parasitics in checked rounds (runs/slew_eco_1.rst, runs/close_3.rst); each macro's clock buffer stands at its pin and the tree above its leaves runs on M5 to M7 (runs/clock_tree_5.rst, runs/clock_tree_6.rst); a keep-out strip on M5 in front of the macro pin edges while the router runs ended the end-of-line markers at lane 0's FIFO pins (runs/close_4.rst); the hold models (runs/views_hold_1.rst). Hand-off views, the lane timing sheet and the integration notes are from close-4 (doc/integration.rst, doc/lane_timing.rst); releases are described in doc/release.rst.

Open, each with its figure and cause:

- Sign-off's IR check fails by a fault of the command, listed with a reason that starts with 'tool:'. It adds the limits' `power.macro_mw` to each macro's Liberty power, and the kit's fakeram and fakeregfile Liberty carries placeholder power, so every macro is counted twice: close-4 read 7.54% (VDD) and 8.96% (VSS) with signoff 1.6d, as close-1 and close-2 did. The project's `check-ir` stands in, with the specification's estimates alone on sign-off's feed points and power table: 1.42% (VDD) and 1.44% (VSS) in close-4 against 3%.
- The run `unmapped_runts` fails on release 1.2: the design counts a short runt with an unmapped label under `runt`, where the interface note puts `unmapped` first. It is in the bench but not in the release's sign-off list, and stays a listed miss of release 1.2 (doc/verification.rst). Release 1.3 brings the fix in as a functional ECO on release 1.2's routed database (below); it is not released yet.
- Two mutants of the 30 and one of the 20 in control survive (doc/verification.rst gives the reason for each).
- Thin margins: setup at SS is met by 0.1 ps and hold at FF by 5.0 ps, which is the 4 to 6 ps that flat timing of a top can lose against the block alone (doc/integration.rst). The extraction before the ECO stage read -8.8 ps of setup, 17.6 ps below the global-route estimate.
- DRC: rule M5.W.3 at the `core_clk` pin, found by drc runs with other seeds (below). Sign-off's drc samples a fifth of the die's windows, and its sample in close-4 did not include that window.

**Release 1.3, in preparation: the functional ECO.** The frame writer's fix and a bench phase that catches lane 0's surviving `load_start` mutant are patches in eco/, which `make eco-rtl` applies to copies of rtl/ and tb/; on them sign-off's bench (with `unmapped_runts`), coverage, mutants and faults pass, the mutant planted as a fault included (run eco-function-2, runs/eco_function_1.rst). `make eco-flow` (flow/eco_function.tcl, doc/flow.rst) synthesizes the patched RTL, proves with Yosys which register inputs changed (236, and 32 new registers), copies their fan-in cones into release 1.2's final database only as far as nets that the layout already has (proved equal on its own netlist, the driver nearest to the registers taken), removes the gates left dead, places the new cells with every other cell held, stitches the new registers into their scan chains, sizes the new cells, narrows the `core_clk` pin (the M5.W.3 item below), routes only the changed nets and runs the release's electrical rounds, threshold-voltage stage, final stage and views. The patch is now 1,664 cells (1,443 copied gates, 121 inverters, 68 buffers, 32 registers) against 4,086 gates for whole cones, and sign-off's `equiv` and `rtl` pass on it once placed (eco-logic-4, commit b6b3579). The first routed layouts missed setup badly (-1,130 to -778 ps at SS in eco-layout-13 to 15): the incremental global route counted the kept wires gcell by gcell, saw the frame writers' region as full and took new nets up to ten times the distance between their pins. The stage now routes the open nets globally with a plain `global_route`, which reads the kept wires as no load, and lets the detailed router fit them between the kept wires (commit fe74360). In a scratch run of that stage and the ones after it (eco-layout-16), the same patch routed to 0 markers at -74.8 ps, two electrical rounds cleared three slew misses, and the threshold-voltage stage took setup to +5.4 ps at SS (hold +2.5 ps at FF). Sign-off on that layout, with a scratch copy of the ECO's configuration (eco-signoff-16), passed `equiv`, `rtl`, `frozen`, `slack`, `electrical`, `clocks`, `drc` and the rest, with 1,668 cells added, 1,143 removed, 261 resized, 0 moved and 4,467 nets rerouted; it failed only `ir` (the 'tool:' row, which names the ECO's configuration) and `record` (no row for a scratch run). `make eco-flow` in a fresh clone of fe74360 on release 1.2's build (eco-layout-17, eight threads) then closed at +0.8 ps at SS and +2.5 ps of hold at FF, and sign-off with the ECO's own configuration (eco-signoff-17) passed every check but `ir` (open, 'tool:') and `equiv` and `rtl`, which passed on the layout and failed only because their pending rows no longer matched a failure; those rows are removed. runs/eco_function_1.rst has the figures. The release 1.3 run, close-5, is `make signoff THREADS=12` in a fresh clone of commit 52ff0a3 with an empty build folder, started at 22:41 UTC on 2026-12-26 (runs/close_5.rst). Its rebuild of release 1.2 repeated close-4 exactly (the DEF, the netlist and 109 of sign-off's 110 figures; the other is the bench's run time), and release 1.2's sign-off again ended SIGNOFF OPEN with the IR row alone, every project check passing. Its ECO gave eco-layout-17's layout figure for figure (the ECO stage's reports, the cone list, the patch, the electrical rounds and the threshold-voltage swaps): 1,664 cells added and 1,143 removed by the patch, 2,800 nets routed with 0 markers, -76.2 ps at SS after the patch route, two electrical rounds that sized two release inverters and added a repeater and 4 hold buffers, 335 swaps to SL, and a final layout at +0.8 ps of setup at SS and +2.5 ps of hold at FF with no slew, capacitance or fanout miss. The 236 changed register inputs keep at least +10.8 ps of setup on it (release 1.2: +12.2 ps; `make eco-endpoints`, runs/close_5.rst). The run's own sign-off of the ECO waits for the ECO's views, so it started about seven hours and twenty minutes into the run, and it had not finished at this commit. To judge the patched layout sooner, the ECO's configuration was run by hand on close-5's ECO database (`signoff run signoff/osu_xc_eco.toml` from a second clone of 52ff0a3 with its own `--out`, run eco-signoff-18), with the project's checks beside it (`check-all` with the ECO's inputs and its own output folder). By 06:31 UTC it had passed `lock`, `size`, `structure`, `design`, `bench` (20 of 20 items, `unmapped_runts` among them), `crossings`, `equiv`, `mutants`, `coverage`, `frozen`, `gatesim`, `grid`, `lvs`, `power`, `placement`, `electrical`, `parasitics`, `slack`, `corners`, `drc`, `rtl`, `macros`, `exceptions`, `clocks`, `constrained` and `sdc`, `routing` and `goals` (the ECO's size goals among them), and read the IR row as before (open, 'tool:'); `faults` and `record` were still running at this commit. All seven project checks passed: `check-xprop` (0 of 790 cycles) on the patched RTL, which it simulates, and on the patched layout `check-slvt` (13.99% of 73,972 cells), `check-clocks` (`core_clk` 337.9 ps and 55.4 ps of skew, macro clock pins at most 18.1 ps at TT), `check-lane-sheet` (126.6 ps), `check-utilization` (51.99% placed), `check-scan` (16 of 16 chains, 13,199 registers) and `check-ir` (1.46% VDD, 1.44% VSS). Release 1.3 is not tagged: its run's own ECO sign-off has not finished, so the release condition (both configurations of one `make signoff` run ending SIGNOFF PASS or SIGNOFF OPEN with the IR row alone) is not shown yet. Bursts of short runts longer than the late register can hold are still counted partly under `runt` (review row W6).

Sign-off's drc reads a sample of 128 of the die's 640 windows. Six more drc runs on close-4's GDS (`signoff run --only drc --seed N` for N = 1 to 6, each with its own `--out`; 28 minutes each at four cores) together with sign-off's own sample covered 338 distinct windows, 53% of the die (windows matched across runs by the centre of their clipped layout). Seeds 1, 2, 4 and 6 passed. **Seeds 3 and 5 failed on one real violation**, the same two markers of rule M5.W.3 ('M5 horizontal width may not be an even integer multiple of its minimum width') at (159.17, 0.00) and (159.17, 0.40): the `core_clk` pin, an M5 rectangle that the floorplan places 0.048 um wide (twice M5's 0.024 um) with `place_pin -pin_size {0.048 0.4}`, since the first flow commit, so releases 1.0 and 1.1 carry it too. The router's M5 wire on the pin is 0.024 um wide at x = 159.168 to 159.192 um. This is an open item of release 1.2: the release's GDS breaks M5.W.3 at the clock pin. The fix is a pin of M5's width on the track of the via that lands on it, made on release 1.2's routed database as a metal-only change in the next ECO, since release 1.2's scripts stay as they are so that make rebuilds its database. Tried by hand on close-4's final database (flow/clock_pin_fix.tcl), drc with seed 3 then passed (runs/pin_fix_1.rst); the functional ECO stage now calls it, and on eco-layout-7's GDS drc with seeds 3 and 5 passed (runs eco-drc-3 and eco-drc-5).

CI (`bash .ci/run`) passed from a clean clone of commit 5e7d7a0, with the ECO's configuration check and bench, in 19.7 minutes at three threads beside an ECO run (run ci-13), and on 7f6cb3d in 14.4 minutes at six threads (ci-11). It passed from a clean clone of commit 26eddd6, whose code, constraints and flow equal close-4's commit 673fff2, with an empty HOME at three threads, in 13.5 minutes beside the drc runs (run ci-9). It passed again on 0dc0791, with the ECO's make targets added (ci-10, 14.1 minutes). Earlier it passed on 6f126ce (ci-8), 00d4340 (ci-6) and on 7d7aa2a, whose code equals release 1.1's (ci-7).

## Tools

The project needs the `signoff` command (its sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and ImageMagick, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Commands

The test command, which CI runs, is

    bash .ci/run

It runs `make ci-function` (sign-off's lock, design, bench and mutant checks), `make ci-flow` (synthesis, floorplan, scan swap and global placement with their checks), `make ci-early` (the early sign-off on the placed database), and `make ci-floorplan` (the floorplan and scan check, and its bad inputs).

Other targets: `make model` runs the Murphi models, `make final` runs the flow through routing, the ECO stage and the GDS (`THREADS` sets the thread count, default 8), `make views` writes the hand-off views (GDS, LEF, Liberty for setup and for hold at SS and FF, netlists, SPEF, SDC of both modes) into views/ of the build folder, `make check-views` judges them, `make views-compare` sets the Liberty models against the block's own timing, `make check-all` runs the project's own checks and `make check-cases` their bad inputs, and `make signoff` rebuilds every stage, runs the full sign-off with `--record` and then the project's checks.

The functional ECO on release 1.2's routed database (flow/eco_function.tcl, scripts/eco_cones.py, scripts/eco_rounds.sh, scripts/eco_config.py, scripts/eco_endpoint_timing.tcl, scripts/eco_timing_compare.py, mk/eco.mk, the patches in eco/, signoff/osu_xc_eco.toml and the fault tests/cases/faults/eco_lane0_load_start.patch) is no longer needed by release 1.3, which is a new implementation (doc/flow.rst, Functional ECO). Those files stay in the tree, outside the build and CI, and run at commit 2f1e3cf, whose Makefile includes mk/eco.mk.

## Documents

- doc/plan.rst: the specification, with units, memories, clocks, resets, floorplan, budgets and the RTL freeze
- doc/interface.rst: ports, frame and configuration formats, counters, and the outcome where requests meet
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and what they decided
- doc/flow.rst: the flow, stage by stage
- doc/checks.rst: the project's own checks
- doc/integration.rst: what chip integration needs: pins, clocks and insertion delays, port budgets, resets, supply feed points, and the views with the make target that builds each and where it lands
- doc/lane_timing.rst: the per-lane timing sheet, generated by `make lane-sheet-doc` from run close-4's final database
- doc/release.rst: releases 1.0 to 1.3, their views, verdicts, open items and known weaknesses
- doc/verification.rst: the bench, coverage and mutants
- runs/runs.rst: the table of runs and their records

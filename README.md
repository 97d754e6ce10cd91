# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc final layout, run close-1](doc/images/osu_xc_final.png)

The picture shows run close-1's final layout without signal and supply wiring (drawn by scripts/layout_picture.tcl; the filled core is grey): lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, the calendar, descriptor and next-pointer macros in the east band, and the clock wires, with the `core_clk` trunk from the south pin.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted, all from run close-1: `make signoff` from a clean clone, built as commit 47f9756 (runs/close_1.rst). The sign-off figures are from its `signoff run --record`, the others from the project's checks that `make signoff` ran after it.

| target | limit | measured in close-1 | source |
| --- | --- | --- | --- |
| setup slack, `func`, routed and extracted | >= 0 | -15.1 ps, 2 endpoints, TNS -29.2 ps (so-2 on route-3: -13.9 ps, 27 endpoints) | sign-off `slack` |
| hold slack, `func` and `shift`, SS, TT and FF | >= 0 | met everywhere, worst +2.6 ps at FF | sign-off `slack` |
| slew, capacitance, fanout (Liberty and SDC) | 0 misses | 72 slew misses at SS (worst 375.6 ps against 320), 20 at TT, 19 at FF; capacitance and fanout met | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 75.9 ps at one register clock pin of 13,274 | sign-off `clocks` |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail (sign-off, macros counted twice) | at most 3% | 7.5% VDD, 9.0% VSS: a 'tool:' row, see below | sign-off `ir` |
| static IR drop per rail (`check-ir`, macros at the specification's estimates) | at most 3% | 1.43% VDD, 1.50% VSS (margin 1.5 points) | `check-ir` |
| `core_clk` insertion and skew (routed, extracted) | at most 350 ps, 80 ps | 393.1 ps (bank 3's clock pin), 86.6 ps | `check-clocks` |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | 139.9 to 144.2 ps, 5.6 to 11.2 ps | `check-clocks` |
| lane window (lane timing sheet, SS and FF) | at most 450 ps | 129.4 ps worst (lane 3 at SS) | `check-lane-sheet` |
| SLVT share | at most 35% of cells | 9.39% at placement | `check-slvt` |
| placed cells | about 48,000 (size check: 1.5 times the plan) | 64,931 after synthesis, 73,615 routed without taps and fill | sign-off `size`, `placement` |
| utilization, outline | 48% at the start, about 1.6:1 | 48.26% at the floorplan, 50.63% placed, 51.9% routed (sign-off); die 318.384 x 191.43 um, core 314.064 x 187.11 um (1.68) | `check-utilization`, sign-off `goals` |
| scan chains shifting through | 16 of 16 | 16 of 16 (13,167 registers) on the routed netlist | `check-scan` |
| no unknown control output after reset (four-state) | 0 cycles | 0 of 790 cycles | `check-xprop` |
| frames lost in the workload; cycles per frame, slowest backlogged port | 0; at most 24 | 0; 24 | sign-off `bench` |
| coverage, lines and branches | at least 90% | 99.8%, 99.2% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95.0% (19 of 20) | sign-off `mutants` |
| workload power (TT) | reported | 169.2 mW, 131.3 mW of it in the macros (estimates) | sign-off `power` |

`STAGING_DEPTH` is 6, within the specification's 4 to 8. Depth 4 gave 56,628 cells after synthesis, nearest the plan's 48,000 placed cells, but dropped clean frames with aligned lanes (runs/bench_staging_depth_6.rst), so the design is 35% above the planned cell count after synthesis and 53% above it routed.

## Status

**The block is not signed off.** Run close-1 ended with the tool's line

    SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Closed: the specification, interface and review table, with review cases C4 to C6 answered in the RTL and the specification (doc/design_review.rst); the two Murphi models; the RTL at full size; the bench (eleven runs in sign-off's list), coverage, mutants and the fault demonstrations; equivalence and the RTL match on the final netlist; crossings, constraints of both modes, exceptions; placement, grid, routing with no marker, DRC and LVS; hold in both modes at every corner; the router markers of route-3 (the M5 straps now stand clear of the macro pin edges); the estimate-to-extraction gap at global route (11 ps in close-1, 35 ps in route-4), by buffering select nets to a fanout of 24; CI. Hand-off views, the lane timing sheet and integration notes are built from close-1 (doc/integration.rst, doc/lane_timing.rst), and release 1.0 (tag `v1.0`) is described in doc/release.rst.

Open, each with its figure and cause (signoff/pending holds the rows of the next run):

- Clock-pin slew at TT: 75.9 ps against 60 at `g_port[0].u_egress_port.read_data[82]_reg`, which hangs on a leaf 47 um from the rest of it (113.6 um of wire on a `BUFx8`). New in close-1; no stage after the tree repairs clock nets. Not yet attempted, so it has no pending row in close-1 and made the verdict FAIL.
- `core_clk` insertion 393.1 ps against 350 at bank 3's clock pin, whose buffer hangs on a leaf parent net far from it, and register skew 86.6 ps against 80. Missed in route-1, route-3, route-4 and close-1 (runs/clock_tree_2.rst, runs/clock_tree_3.rst).
- Setup at SS: -15.1 ps at two endpoints of bank 10 and 11's write data. Before the ECO stage the layout missed by 9.8 ps; the ECO's hold buffers (126 ps on the worst path) cost the rest. After release 1.0 a threshold-voltage stage on the routed database (``make eco_vt``) swapped 15 cells to SL on close-1's ECO database and met setup in the flow's timing (+0.3 ps); sign-off's timing groups on that layout (run so-5) read +0.35 ps at SS with hold unchanged (runs/eco_vt_1.rst). It has not been through a whole `make signoff` yet, and the figures above are without it.
- Slew: 72 pins at SS over 320 ps, on select pins of the bank write-data muxes. Route-4's 331 sat on select nets of up to 119 loads, now buffered at placement; the ECO stage no longer repairs slew, because the nets that it makes are timed as ideal wires (runs/eco_4.rst).
- Sign-off's IR check fails by a fault of the command, listed with a reason that starts with 'tool:'. It adds the limits' `power.macro_mw` to each macro's Liberty power, and the kit's fakeram and fakeregfile Liberty carries placeholder power, so every macro is counted twice: close-1 read 7.5% (VDD) and 9.0% (VSS). The project's `check-ir` stands in, with the specification's estimates alone on sign-off's feed points and power table: 1.43% (VDD) and 1.50% (VSS) in close-1 against 3%, a margin of 1.5 points.
- The run `unmapped_runts` fails: the design counts a short runt with an unmapped label under `runt`, where the interface note puts `unmapped` first. It is in the bench but not in sign-off's list, and stays a listed miss (doc/verification.rst).
- Two mutants of the 30 and one of the 20 in control survive (doc/verification.rst gives the reason for each).

CI (`bash .ci/run`) passed from a clean clone of commit 9b0effc with an empty HOME, four threads, in 19.0 minutes on a machine shared with other runs (run ci-4). The commits after it up to release 1.0 change documents, run records, the README and signoff/pending only. After the release, with the threshold-voltage stage in the flow, CI passed again from a clean clone of eef8c32 in 16.6 minutes at eight threads (run ci-5).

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
- doc/lane_timing.rst: the per-lane timing sheet, generated by `make lane-sheet-doc` from run close-1's final database
- doc/release.rst: release 1.0, its views, verdict, open items and known weaknesses
- doc/verification.rst: the bench, coverage and mutants
- runs/runs.rst: the table of runs and their records

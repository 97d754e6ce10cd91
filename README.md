# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc final layout, run close-13](doc/images/osu_xc_final.png)

The picture shows run close-13's final layout (release 1.4) without signal and supply wiring (drawn by scripts/layout_picture.tcl; the filled core is grey): lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, the calendar, descriptor and next-pointer macros in the east band, and the clock wires, with the `core_clk` trunk from the south pin.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted, all from run close-13: `make signoff THREADS=12` in a fresh clone of commit f0a473f with an empty build folder, not moved while it ran (runs/close_13.rst). The sign-off figures are from its `signoff run --record`, the others from the project's checks that `make signoff` ran after it, and the view figures from `make views-compare` after it. Release 1.4 (tag `v1.4`) holds that commit's code, constraints, flow and sign-off configuration.

| target | limit | measured in close-13 | source |
| --- | --- | --- | --- |
| setup slack, `func`, routed and extracted | >= 0 | +0.270 ps at SS, +169.5 ps at TT, +204.8 ps at FF (release 1.3, close-7: +0.102 ps at SS) | sign-off `slack` |
| hold slack, `func` and `shift`, SS, TT and FF | >= 0 | +17.8, +11.0, +5.0 ps; worst at FF in both modes (close-7: +5.0 ps at FF) | sign-off `slack` |
| slew, capacitance, fanout (Liberty and SDC) | 0 misses | 0 at SS, TT and FF in both modes; worst slew 308 ps at SS against 320, capacitance 13.38 fF (FF) against 23.04; no fanout limit | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 23.0 ps, 0 of 14,091 register clock pins over | sign-off `clocks` |
| macro clock-pin slew at TT | at most 60 ps | 17.6 ps (bank 2) | `check-clocks` |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass (drc on 128 of 640 windows) | sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail (sign-off, macros counted twice) | at most 3% | 7.54% VDD, 8.97% VSS: a 'tool:' row, see below | sign-off `ir` |
| static IR drop per rail (`check-ir`, macros at the specification's estimates) | at most 3% | 1.43% VDD, 1.71% VSS | `check-ir` |
| `core_clk` insertion and skew (routed, extracted) | at most 350 ps, 80 ps | 338.7 ps, 57.7 ps (close-7: 336.3 ps, 75.7 ps) | `check-clocks` |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | 135.7 to 146.7 ps, 3.4 to 8.8 ps | `check-clocks` |
| lane window (lane timing sheet, SS and FF) | at most 450 ps | 129.5 ps worst (lane 3 at SS) | `check-lane-sheet` |
| Liberty models against the block (setup and hold models, SS and FF) | within 3 ps | 0.9 ps (setup models), 0.0 ps (hold models) | `views-compare` |
| SLVT share | at most 35% of cells | 12.90% of 79,135 cells on the final database | `check-slvt` |
| placed cells | about 48,000; size check: at most 72,000 cells after synthesis, buffers and ties aside (1.5 times the plan's 48,000) | 62,623 (69,464 with buffers and ties) after synthesis, 79,135 routed without taps and fill (release 1.3: 62,276, 69,125 and 77,651) | sign-off `size`, `placement` |
| utilization, outline | 48% at the start, about 1.6:1 | 49.24% at the floorplan, 51.97% placed (`check-utilization`), 52.8% after the final stage (flow report); die 318.384 x 191.43 um, core 314.064 x 187.11 um (1.68) | `check-utilization`, sign-off `goals` |
| scan chains shifting through | 16 of 16 | 16 of 16 (13,984 registers) on the routed netlist | `check-scan` |
| no unknown control output after reset (four-state, RTL) | 0 cycles | 0 of 790 cycles | `check-xprop` |
| frames lost in the workload; cycles per frame, slowest backlogged port | 0; at most 24 | 0; 24 | sign-off `bench` |
| coverage, lines and branches | at least 90% | 99.8%, 99.3% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20) | sign-off `mutants` |
| workload power (TT) | reported | 171.5 mW | sign-off `power` |

`STAGING_DEPTH` is 6, within the specification's 4 to 8. Depth 4 gave 56,628 cells after synthesis, nearest the plan's 48,000 placed cells, but dropped clean frames with aligned lanes (runs/bench_staging_depth_6.rst), so the design is 44% above the planned cell count after synthesis and 65% above it routed.

## Status

**Release 1.4 (tag `v1.4`, run close-13) is the latest finished layout, and the table above is its own. It ends SIGNOFF OPEN with one open item, the IR row, which is open by a fault of the command; it is not SIGNOFF PASS.** Run close-13 ended with the tool's line

    SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

and every project check passed on it. Only SIGNOFF PASS counts as signed off, so the block is not signed off.

Release 1.4 mends the frame memory's slot rule (review rows W7 and W8, runs/slot_lending_1.rst). A writer that meets word 0 of a data frame with no slot takes, in the same cycle, a slot that another writer holds without a frame (its spare, a slot kept from a dropped frame, or the slot of an open frame already doomed), through the combinational `slot_lender`, and release 1.3's recall of the slots of idle lanes is gone. So a frame is refused under `no_slot` only when every slot holds a frame, as the interface note states, apart from the window after a reset. The runs `dropping_lanes`, `caps_full` and `lanes_in_turn` fail on release 1.3's RTL at staging depths 6 and 8 and pass on release 1.4. The change reaches the word-0 decision of all four writers and adds paths between the lanes, so release 1.4 is a new implementation and not an ECO on release 1.3's layout.

Closed: the specification, interface and review table (doc/design_review.rst); the two Murphi models (doc/models.rst), with the listed misses below; the RTL at full size; the bench (twelve entries in sign-off's list), coverage, mutants and the fault demonstrations; CI (run ci-21 on f0a473f, 11.2 minutes). On release 1.4's layout (close-13): equivalence and the RTL match, crossings, constraints of both modes, placement, grid, routing, DRC and LVS, setup and hold at every corner in both modes, slew and capacitance, the clock trees, the hand-off views and the lane timing sheet.

Open, each with its figure and cause:

- Sign-off's IR check fails by a fault of the command, listed with a reason that starts with 'tool:'. It adds the limits' `power.macro_mw` to each macro's Liberty power, and the kit's fakeram and fakeregfile Liberty carries placeholder power, so every macro is counted twice: close-13 read 7.54% (VDD) and 8.97% (VSS) with signoff 1.6d, as every release did. The project's `check-ir`, which gives each macro the specification's estimate alone, stands in and read 1.43% (VDD) and 1.71% (VSS).
- The slot model's two runs with late grants (`late_grant`, `dry_after_reset`) fail on a lender that meets word 0 beside a slot that another writer's refused frame has just freed, an outcome that the interface note leaves free but that the model, which has no time, cannot tell apart; they are listed misses, and the model does not show the rule for a lane released onto a full memory (doc/models.rst). No bench run aims at that rule.
- Mutants: two of the 30 survive (doc/verification.rst gives the reason for each).
- Thin margins on release 1.4's layout: setup at SS met by 0.27 ps, hold at FF by 5.0 ps. On the write-data nets to the far banks the global route stage's repair reads +20.0 ps on its estimate and -115.3 ps once they are routed (-106.1 ps extracted), so the layout closes only in the ECO and threshold-voltage stages (runs/close_13.rst).
- DRC: sign-off's drc samples 128 of the die's 640 windows; seeds 3 and 5 also passed on close-13's GDS, and the other windows have not been read by the deck.

The functional ECO of release 1.2, with its late-register fix of the cause order, is not part of any later release; its files run at commit 2f1e3cf (Commands, below).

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
- doc/lane_timing.rst: the per-lane timing sheet, generated by `make lane-sheet-doc` from run close-13's final database
- doc/release.rst: releases 1.0 to 1.4, their views, verdicts, open items and known weaknesses
- doc/verification.rst: the bench, coverage and mutants
- runs/runs.rst: the table of runs and their records

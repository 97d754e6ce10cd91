# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with about 48,000 placed cells and 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc after detailed placement, run place-2](doc/images/osu_xc_place.png)

The picture shows run place-2: lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, and the calendar, descriptor and next-pointer macros in the east band.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted. A dash means not measured yet. Runs are described in runs/runs.rst.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| setup slack at SS, `func`, after placement (ideal clocks) | within 50 ps of 0 | +14.8 ps, TNS 0 | place-2, 416734e |
| setup and hold after global route (estimated parasitics) | >= 0 | setup -31.9 ps at SS (TNS -34.6 ps), hold +4.0 ps at FF | route-1, 416734e |
| setup and hold at SS and FF, `func`, routed and extracted (flow's report) | >= 0 | setup -46.0 ps at SS, hold -2.4 ps at FF | route-1, 416734e |
| detailed route markers | 0 | 0 | route-1, 416734e |
| global route overflow | 0 | 0 | route-1, 416734e |
| placed cells | about 48,000 (ceiling 96,000) | 64,422 | place-2, 416734e |
| starting utilization | 48% | 48.0% at the floorplan, 50.1% placed | place-2, 416734e |
| outline aspect ratio | about 1.6:1, long side east-west | 1.68 (core 314.064 x 187.11 um) | place-2, 416734e |
| SLVT share | at most 35% of cells | 8.6% placed | place-2, 416734e |
| frames lost in the workload | 0 | 0 | bench-depth-6, 416734e |
| cycles per frame, slowest backlogged port | at most 24 | 24.00 | bench-depth-6, 416734e |
| coverage, lines and branches | at least 90% | 99.8%, 99.5% | bench-depth-6, 416734e |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | bench-depth-6, 416734e |
| scan chains shifting through | 16 of 16 | 16 of 16 (11,874 registers) | scan check on a stitched placement, e45a8ad |
| `core_clk` insertion, skew | at most 350 ps, 80 ps | 394.5 ps (missed by 44.5 ps), 67.0 ps, routed | route-1, 416734e |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | 133.2 to 137.5 ps, 1.7 to 9.0 ps | route-1, 416734e |
| Gray pointer and synchronized reset delay | at most 1.0 ns | bounded by set_max_delay 1.0 ns; early sign-off passes | place-2, 416734e |
| lane window (per-lane timing sheet, SS and FF) | at most 450 ps | 123.9 ps (lane 3, SS), after the tree | route-1, 416734e |
| static IR drop per rail | at most 3% | - | - |

`STAGING_DEPTH` is 6, within the specification's 4 to 8. Depth 4 gave 56,628 cells after synthesis, nearest the plan's 48,000 placed cells, but dropped clean frames with aligned lanes (runs/bench_staging_depth_6.rst), so the design is 34% above the planned cell count.

## Status

Closed: the specification, interface and review table; the two Murphi models (`make model`); the RTL at full size; the bench (nine runs in about 9 s of simulation), coverage, mutants and the fault demonstrations of review rows R1 to R6; constraints for both modes; the flow through detailed placement at the 1.0 GHz clock with setup met at SS; the early sign-off on the placed database; the scan shift simulation.

CI (`bash .ci/run`) passed from a clean clone of commit 6e1d763 with an empty HOME in 15.4 minutes (run ci-1).

Open:

- Run route-1 reached GDS and the hand-off views with 0 router markers, but after extraction setup misses by 46.0 ps at SS, hold by 2.4 ps at FF, 23 pins exceed the slew limit, and `core_clk` insertion is 394.5 ps against 350. There is no repair stage after routing yet. These stand in signoff/pending.
- The full sign-off run has not been made. On the routed layout only sign-off's slack, clocks, electrical and sdc checks ran: clocks and sdc pass, slack and electrical fail as listed above. Sign-off's size, structure, crossings, gatesim, equiv and rtl checks passed on the global-route database in a trial configuration.
- Four mutants survive (listed in doc/verification.rst) within the bars.
- The RTL is not frozen, so the outline is not frozen either.

The block is not signed off.

## Tools

The project needs the `signoff` command (its sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and ImageMagick, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Commands

The test command, which CI runs, is

    bash .ci/run

It runs `make ci-function` (sign-off's lock, design, bench and mutant checks), `make ci-flow` (synthesis, floorplan, scan swap and global placement with their checks), `make ci-early` (the early sign-off on the placed database) and `make ci-floorplan` (the floorplan and scan check, and its bad inputs).

Other targets: `make place` runs the flow through detailed placement (`THREADS` sets the thread count, default 8), `make check-all` runs the project's own checks, and `make signoff` rebuilds every stage and runs the full sign-off.

## Documents

- doc/plan.rst: the specification, with units, memories, clocks, resets, floorplan and budgets
- doc/interface.rst: ports, frame and configuration formats, counters, and the outcome where requests meet
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and what they decided
- doc/flow.rst: the flow, stage by stage
- doc/checks.rst: the project's own checks
- runs/runs.rst: the table of runs and their records

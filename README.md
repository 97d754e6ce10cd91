# osu_xc: OSU cross-connect core

`osu_xc` is the label-switched OSU cross-connect core of a 200G OTN metro switch chip. It takes fixed 192-byte OSU frames from four 50G ingress lanes, each with its own forwarded clock, maps each frame's lane and label to one of 256 connections, holds it in a twelve-bank frame memory, and sends each connection out of one of four credit-based egress ports at the rate that the port's calendar gives it. Tables and calendars are written in band, by configuration frames on lane 0. The block is built in ASAP7 at 1.0 GHz, with about 48,000 placed cells and 24 SRAM macros, in two modes (`func` and `shift`).

![osu_xc after detailed placement, run place-1](doc/images/osu_xc_place.png)

The picture shows run place-1: lane FIFOs and label table in the west band, the twelve frame-memory banks in three facing pairs a row, and the calendar, descriptor and next-pointer macros in the east band.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless noted. A dash means not measured yet.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| setup slack at SS, `func`, after placement (ideal clocks) | within 50 ps of 0 | +10.3 ps, TNS 0 | place-1, ac15818 |
| setup and hold at SS and FF, both modes, routed | >= 0 | - | - |
| placed cells | about 48,000 (ceiling 96,000) | 57,767 | place-1, ac15818 |
| starting utilization | 48% | 48.0% at the floorplan, 50.0% placed | place-1, ac15818 |
| outline aspect ratio | about 1.6:1, long side east-west | 1.63 (core 304.29 x 187.11 um) | place-1, ac15818 |
| SLVT share | at most 35% of cells | 9.5% placed | place-1, ac15818 |
| frames lost in the workload | 0 | 0 | bench, fec5ba2 |
| cycles per frame, slowest backlogged port | at most 24 | 24.00 | bench, fec5ba2 |
| `core_clk` insertion, skew | at most 350 ps, 80 ps | - | - |
| `rx_fclk` insertion from the pin, skew at the capture registers | at most 250 ps, 25 ps | - | - |
| Gray pointer and synchronized reset delay | at most 1.0 ns | bounded by set_max_delay 1.0 ns; early sign-off passes | place-1, ac15818 |
| lane window (per-lane timing sheet, SS and FF) | at most 450 ps | - | - |
| static IR drop per rail | at most 3% | - | - |

## Status

Closed: the specification, interface and review table; the two Murphi models (`make model`); the RTL at full size; constraints for both modes; the flow through detailed placement at the 1.0 GHz clock with setup met at SS; the early sign-off on the placed database.

Open:

- The bench: at commit 031841d runs `config`, `reset_alone`, `reset_min` and `clock_stopped` fail, and the runs take 169 s against 40 s. Mutants and coverage have not been run.
- Scan stitching, clock trees, routing, GDS, hand-off views and the full sign-off run have not been done.
- The project's scan shift simulation is not written, and the clock and lane-sheet checks have run only on test inputs.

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

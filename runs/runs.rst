Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func``, with ideal clocks until the clock tree exists and parasitics estimated from placement until routing. A dash means that the stage was not reached or that the figure does not apply yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-depth
     - before fec5ba2
     - synthesis at depths 4, 6 and 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,473 with macros at depth 4
     - `Staging depth <synth_staging_depth.rst>`_
   * - bench-arbitration
     - fec5ba2
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Writer arbitration <bench_writer_arbitration.rst>`_
   * - place-1
     - ac15818
     - detailed placement
     - +10.3
     - 0
     - \-
     - \-
     - \-
     - 9,499 cells and taps, 18,958 macros
     - `First placement <place_1.rst>`_
   * - bench-depth-6
     - 416734e
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Staging depth 6 <bench_staging_depth_6.rst>`_
   * - place-2
     - 416734e, outline of 5,816 sites
     - detailed placement, chains stitched
     - +14.8
     - 0
     - \-
     - \-
     - \-
     - 10,472 cells and taps, 18,958 macros
     - `Staging depth 6 <bench_staging_depth_6.rst>`_
   * - ci-1
     - 6e1d763
     - the CI steps from a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 15.4 minutes (function: design, bench, coverage, mutants; flow through global placement; early sign-off; floorplan check and its seven bad inputs). The lock check was not applicable in the clone, which has no lock beside it.
   * - route-1
     - 416734e RTL, 6e1d763 flow
     - clock trees, global route
     - -31.9
     - -34.6
     - +4.0 (FF)
     - 0
     - \-
     - 10,799 cells and taps, 18,958 macros
     - `Clock trees and global route <cts_route_1.rst>`_
   * - route-1 final
     - 416734e RTL, b348aef flow
     - detailed route, fill, GDS, views
     - -46.0
     - -1,988.2
     - -2.4 (FF)
     - 0
     - 0 router markers
     - 10,799 cells and taps, 18,958 macros
     - `Clock trees and global route <cts_route_1.rst>`_
   * - so-1
     - route-1's layout, c62cfd1 configuration
     - full sign-off run
     - -46.0
     - -1,988
     - -2.4 (FF, ``func``), -19.1 (FF, ``shift``)
     - \-
     - drc, lvs and routing pass
     - 10,799 cells and taps, 18,958 macros
     - `Sign-off on route-1 <signoff_1.rst>`_
   * - cts-exp-1 to 3
     - route-1's placement, c1e87ca flow
     - clock trees only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Core clock insertion <clock_tree_2.rst>`_
   * - ir-exp
     - route-1's layout
     - static drop with scaled resistances
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power grid and feed points <power_grid_2.rst>`_
   * - eco-1
     - route-1's detailed route, flow of 80b5d75
     - ECO stage alone
     - \-
     - \-
     - \-
     - \-
     - 11 shorts on M2 left after the ECO's route, with every kept net's global routes taken off
     - \-
     - the flow note, section Repair after routing
   * - route-2
     - 416734e RTL, c1e87ca flow
     - stopped in global routing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - stopped when run so-1 showed that the grid, which the floorplan builds, had to change; `Route-3 <route_3.rst>`_
   * - route-3
     - 416734e RTL, 8835e63 flow
     - floorplan to GDS with the ECO stage
     - see record
     - see record
     - see record
     - 0
     - see record
     - 10,808 cells and taps at global route, 18,958 macros
     - `Route-3 <route_3.rst>`_
   * - ci-2
     - 8835e63
     - the CI steps from a clean clone, empty HOME, ``THREADS=4``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 1,172 s (19.5 minutes); the lock check was not applicable in the clone, which has no lock beside it
   * - so-2
     - route-3's layout, 8835e63 configuration, ``--record`` (runs/signoff.csv)
     - full sign-off run, in the project's checkout with its lock
     - -13.9
     - -159.6
     - +1.5 (worst of both modes)
     - \-
     - 4 router markers; drc and lvs pass
     - 10,827 cells and taps, 18,958 macros
     - `Route-3 <route_3.rst>`_; SIGNOFF FAIL, 25 passed, failed routing, ir, slack (pending rows of the run's start), open electrical
   * - est-1
     - route-3's detailed-route database, 56c92ad scripts
     - estimates against OpenRCX on one routed netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Estimate against extraction <estimate_calibration.rst>`_; fitted layer RC, 35 ps setup margin at global route
   * - so-full
     - 201f6e6 (RTL with cases C4 to C6)
     - ``signoff run --only lock,design,bench,coverage,mutants,faults``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all six pass: bench 19 of 19, lines 99.8% and branches 99.2%, mutants 28 of 30 (19 of 20 in control), faults 7 of 7 (doc/verification.rst)
   * - route-4
     - 201f6e6 RTL, 56c92ad flow, ``THREADS=8``
     - synthesis to detailed route (no ECO, final or sign-off)
     - -22.2 extracted before the ECO stage (+12.7 at global route after repair, -48.6 before it)
     - -622.6 extracted
     - -7.6 at FF, extracted before the ECO stage
     - 0
     - 0 router markers
     - 10,957 cells and taps, 18,958 macros; 65,037 placed cells, 70,608 at global route
     - `Route-4 <route_4.rst>`_; ``core_clk`` insertion 363.8 ps; 331 slew misses at SS
   * - ci-3
     - 56c92ad
     - the CI steps from a clean clone, empty HOME, ``THREADS=4``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 1,490 s (24.8 minutes, on a machine shared with a flow run and three other jobs); mutants caught all but survivors 20, 22 and 109
   * - eco-dev-a
     - route-3's eco_func.odb, ECO script of this row's commit, ``THREADS=6``
     - the ECO stage's ``shift`` session, one detailed-route pass with global routes kept only near changed cells
     - -17.5 (route-3's ECO: -13.9)
     - -204.2
     - +5.0 at FF in both modes
     - \-
     - 5 router markers, the FIFO keep-outs already in route-3's detailed route
     - \-
     - `ECO speed <eco_speed.rst>`_; detailed route 44.4 minutes against 60.9, 86 kept nets rerouted against 188
   * - fo-24
     - route-4's placed database, flow of aebb605, two threads
     - the placement stage's repair again, with the fanout limit of 24
     - +0.1 at placement (route-4: +7.1)
     - 0.0
     - \-
     - \-
     - \-
     - 1,995 cells added
     - `Slew misses and the select nets <slew_fanout.rst>`_; 960 nets buffered, 4 fanout misses and 0 slew misses left at the estimate
   * - cts-A, cts-B
     - route-4's placed database, 690aa9e flow with the tree options replaced, three threads each
     - clock tree stage with sink clusters of 30 (60 um) and 40 (80 um)
     - +1.3, +5.5 after the stage's repair
     - 0.0
     - -0.1 and +2.4 at FF
     - \-
     - \-
     - 674 and 564 clock tree cells (route-4: 3,028)
     - `Core clock insertion on the new RTL <clock_tree_3.rst>`_; latest sink 328.4 and 333.5 ps at the estimate (route-4: 338.4), not taken
   * - eco-4, so-4
     - route-4's routed database, ECO and final stages of 690aa9e, six and five threads; sign-off from a clone of 6c76bac
     - ECO, final, and sign-off's logic, layout and timing groups
     - -109.9 (before the ECO stage: -22.2)
     - -1,974.0
     - +3.0 at FF
     - \-
     - 0 router markers, sign-off's routing check clean
     - 70,887 cells
     - `ECO stage on route-4 <eco_4.rst>`_; the ECO's repair_design timed its new nets as ideal wires; equiv and rtl pass on the new RTL's netlist; 117 slew misses at SS
   * - eco-4b
     - route-4's routed database, ECO stage of d5fcb84, four threads
     - ECO and final
     - +0.4
     - 0.0
     - +3.2 at FF
     - \-
     - 0 router markers
     - 70,802 cells
     - `ECO stage on route-4 <eco_4.rst>`_; sizing-only setup repair; 371 slew misses at SS (route-4 placed without the fanout limit)
   * - close-1
     - 47f9756 (clean clone; aebb605 to detailed route, d5fcb84 from the ECO stage, see the record), ``THREADS=8``
     - ``make signoff``: every stage to GDS and views, the full sign-off with ``--record``, the project's checks
     - -15.1 (sign-off; -9.8 extracted before the ECO stage, +1.3 at global route)
     - -29.2
     - +2.6 at FF
     - 0
     - 0 router markers; DRC and LVS pass
     - 11,232 cells, 18,958 macros; 73,615 placed cells
     - `Close-1 <close_1.rst>`_; ``SIGNOFF FAIL``: clock-pin slew at TT (75.9 ps at one pin) failed; slack, electrical (72 slew pins at SS) and ir ('tool:') open; ``core_clk`` 393.1 ps, skew 86.6 ps
   * - ci-4
     - 9b0effc
     - the CI steps from a clean clone, empty HOME, ``THREADS=4``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 1,137 s (19.0 minutes, on a machine shared with close-1's project checks)
   * - vt-1, vt-2, so-5
     - close-1's eco.odb, threshold-voltage stage of d4d4513, three and five threads; sign-off from a clone with the stage
     - threshold-voltage swaps, final stage, sign-off's timing groups with equiv and structure
     - +0.35 (sign-off; close-1: -15.1)
     - 0.0
     - +2.6 at FF
     - \-
     - wires unchanged
     - 15 cells swapped to SL
     - `Threshold-voltage ECO on close-1 <eco_vt_1.rst>`_; slack passed but for its stale pending row; clocks and electrical open
   * - ci-5
     - eef8c32
     - the CI steps from a clean clone, empty HOME, ``THREADS=8``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 998 s (16.6 minutes)
   * - so-ir
     - close-1's final layout, signoff 1.6d
     - ``signoff run --only ir`` again, for the 'tool:' row
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7.5431% (VDD) and 8.9614% (VSS), as in close-1; sign-off's current table holds each lane FIFO at 5.53 mW (the Liberty's 4.93 mW plus the specification's 0.6 mW), so the double count stands
   * - B, E0 to E3, F1 to F3
     - close-1's placed database, tree stage of 74dda99 and its changes, two or three threads
     - clock tree stage; arrivals by placement and global-route estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Core clock: the latest branch, bank 3 and a far register <clock_tree_4.rst>`_; E0 taken (commit edf7876): latest ``core_clk`` sink 345.8 ps against 379.9 in the global-route estimate
   * - G
     - close-1's tree stage database, global-route stage with ``repair_design -max_wire_length 120``, four threads
     - global route and repair, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Slew: global-route estimate against extraction <slew_route.rst>`_; the repair's first pass had not ended after 17 minutes, so a 30% slew margin was taken instead (commit 00d4340)
   * - ci-6
     - 00d4340
     - the CI steps from a clean clone, empty HOME, ``THREADS=4``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 1,134 s (18.9 minutes, beside close-2's global route)
   * - V
     - close-1's eco.odb, threshold-voltage stage of d0dd401, four threads
     - threshold-voltage swaps for setup, then for slew
     - +0.3 (flow, SS)
     - 0.0
     - +2.6 at FF
     - \-
     - wires unchanged
     - 26 cells swapped to SL (15 for setup, 11 slew drivers)
     - slew misses at SS 72 before, 28 after, none taken back for hold (flow/eco_vt.tcl)
   * - close-2
     - 28092be (clean clone, moved forward while it ran; see the record), ``THREADS=8``
     - ``make signoff``: every stage to GDS and views, the full sign-off with ``--record``, the project's checks
     - +1.342 (sign-off; -19.2 extracted before the ECO stage, +5.8 at global route)
     - 0.0
     - +2.752 (``shift``, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 11,250 cells, 18,958 macros; 73,456 placed cells
     - `Close-2 <close_2.rst>`_; ``SIGNOFF OPEN``: 27 passed, electrical (8 slew pins at SS, worst 322.8 ps) and ir ('tool:') open; ``core_clk`` 345.9 ps, spread 59.0 ps
   * - ci-7
     - 7d7aa2a
     - the CI steps from a clean clone, empty HOME, ``THREADS=4``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 1,262 s (21.0 minutes, beside close-2's project checks)
   * - views-hold-1
     - close-2's final database, views and comparison of 2eb3620, ``THREADS=4``
     - hand-off views with hold models, their comparison and its bad inputs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Views-hold-1 <views_hold_1.rst>`_; hold models within 0.1 ps of the block's early timing without derates at both corners (setup models: the earliest output 17.6 to 20.2 ps late at SS); four bad hold models failed as intended
   * - clock-tree-5
     - 8619e3d, ``THREADS=4``
     - clock tree and global route on a copy of close-2's place.odb
     - +11.7 at global route (+0.3 after the tree)
     - 0.0
     - +4.9 (FF, global route)
     - 0
     - \-
     - 11,246 cells, 18,958 macros
     - `Macro clock pins <clock_tree_5.rst>`_; macro clock pin slew at TT at most 17.7 ps (estimate after the tree; close-2 44.6 ps), ``check-clocks`` PASS on cts.odb, FAIL on close-2's final database (bank 2 at 63.2 ps)
   * - clock-tree-6
     - 5c5fd31, ``THREADS=4``
     - clock tree and global route on a copy of close-2's place.odb
     - +8.8 at global route
     - 0.0
     - +4.8 (FF, global route)
     - 0
     - \-
     - 11,236 cells, 18,958 macros
     - `Clock layers in the central channel <clock_tree_6.rst>`_; clocks above the leaves on M5 to M7, root net off M2 and M3, latest ``core_clk`` register 336.3 ps at global route (close-2 339.9 ps, clock-tree-5 357.6 ps)
   * - gr-1
     - dbbde4b, ``THREADS=3``
     - global route stage on a copy of close-2's cts.odb
     - +20.8 at global route (-82.2 before repair)
     - 0.0
     - +3.9 (FF, global route)
     - 0
     - \-
     - 11,234 cells, 18,958 macros
     - `Slew on extracted wires <slew_eco_1.rst>`_; 99 long-net repeaters, then 286 slew buffers on 141 nets (close-2: 348 on 192)
   * - exp-1
     - scratch copy of the ECO stage of dbbde4b, ``THREADS=3``
     - repeaters on close-2's detail_route.odb for the 54 long nets, route, extraction
     - -18.2 (extracted, no setup repair)
     - -30.7
     - -2.0 (FF)
     - \-
     - 0 router markers
     - 11,254 cells, 18,958 macros
     - `Slew on extracted wires <slew_eco_1.rst>`_; worst slew of the 54 nets 330.8 ps before, 172.7 ps after; extracted over estimated, median 1.07, largest 1.50; the first attempt stopped on DRT-1231
   * - t-2
     - ECO stage of c7a2550, ``THREADS=5``
     - one electrical round on close-2's eco.odb
     - +1.3 (extracted)
     - 0.0
     - +5.0 (FF)
     - \-
     - 0 router markers; one net left unrouted
     - 11,251 cells, 18,958 macros
     - `Slew on extracted wires <slew_eco_1.rst>`_; the 8 pins from 330.8 and 327.5 to 181.0 and 90.6 ps; 0 slew and capacitance misses at SS, TT and FF in ``func``; the stage's check failed on the open net (as in test-1 before it)
   * - t-4
     - ECO stage of 2b0f5cb, ``THREADS=5``
     - one electrical round on close-2's eco.odb
     - +1.3 (extracted)
     - 0.0
     - +5.0 (FF)
     - \-
     - 0 router markers
     - 11,251 cells, 18,958 macros
     - `Slew on extracted wires <slew_eco_1.rst>`_; the net that the incremental route left without guides got guides over its pins and was routed; the stage's checks passed
   * - trial-3
     - f0afc82, then 2b0f5cb (ECO stage only), ``THREADS=8``
     - ``make signoff`` in a clean clone, stopped during detailed routing
     - +20.8 at global route
     - 0.0
     - +3.9 (FF, global route)
     - 0
     - \-
     - 11,234 cells, 18,958 macros
     - stopped at 16:57 UTC to free the machine for close-3, which holds the clock tree change as well; its global route equalled gr-1's
   * - ci-8
     - 6f126ce
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 846 s (14.1 minutes, beside close-3's clock tree stage)
   * - close-3
     - 04e8c3c (clean clone, not moved), ``THREADS=12``
     - ``make signoff``, stopped in the threshold-voltage stage
     - +8.8 at global route, -3.3 extracted before the ECO stage, -0.1 after it
     - -0.1
     - -1.8 (FF, both modes)
     - 0
     - 8 router markers after the ECO route (2 after detailed routing)
     - 11,247 cells, 18,958 macros; 73,446 placed cells
     - `Close-3 <close_3.rst>`_; no slew or capacitance miss at SS, TT or FF after extraction; stopped on hold at FF (``eco_vt checks failed``)
   * - close-3-rounds
     - 0f3550c, then c3c92d0 (ECO stage by hand on close-3's eco.odb), ``THREADS=10``
     - the ECO stage's check and two rounds
     - -0.1 (extracted)
     - -0.2
     - -1.8, then +5.0 (FF, both modes)
     - \-
     - 13, then 14 router markers, all at lane 0's upper FIFO pins
     - 11,247 cells, 18,958 macros
     - `Close-3 <close_3.rst>`_; the first round's resizer called the FIFO input met and left it; the second put a delay buffer before it
   * - close-4
     - 673fff2 (clean clone, not moved), ``THREADS=12``
     - ``make signoff``: every stage, views, sign-off and the project checks, 4 h 9 min
     - +8.8 at global route, -8.8 extracted before the ECO stage, +0.098 at sign-off
     - 0.0
     - +5.0 (FF, both modes; -0.9 before the ECO stage's round)
     - 0
     - 0 router markers after detailed routing, the ECO route and its round; sign-off drc passed
     - 11,247 cells, 18,958 macros; 73,446 placed cells
     - `Close-4 <close_4.rst>`_; SIGNOFF OPEN with the IR 'tool:' row alone; release 1.2
   * - close-4-views
     - 673fff2, on close-4's build folder
     - ``make views-compare``, ``make views-compare-cases``, ``make check-views``, ``make lane-sheet-doc``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - setup models within 1.1 ps of the block, hold models within 0.0 ps; the four bad cases failed; views passed; lane sheet 126.6 ps
   * - drc-seeds-4
     - 673fff2, on close-4's GDS
     - ``signoff run --only drc --seed N`` for N = 1 to 6, ``-j 4``
     - \-
     - \-
     - \-
     - \-
     - seeds 1, 2, 4, 6 passed; seeds 3 and 5 failed: 2 markers of M5.W.3 at the ``core_clk`` pin
     - \-
     - `Close-4 <close_4.rst>`_; with sign-off's sample, 338 of 640 windows read
   * - ci-9
     - 26eddd6 (code equal to 673fff2)
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 808 s (13.5 minutes, beside the drc runs)
   * - eco-runt-1
     - 2d9b1d8 with eco/frame_writer_runt_cause.patch applied to a copy
     - bench runs by hand with sign-off's Verilator command lines
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO runt-1 <eco_runt_1.rst>`_; ``unmapped_runts`` passes on the patched RTL (seeds 1 to 5) and fails on release 1.2's; the other eleven runs pass
   * - eco-function-1
     - a1b3d00's scripts with eco/frame_writer_runt_cause.patch (``make eco-function``, run from the working tree just before that commit, with the same content)
     - sign-off's lock, design, bench, coverage, mutants and faults on the patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO runt-1 <eco_runt_1.rst>`_; all six passed: bench 20 of 20 with ``unmapped_runts``, mutants 28 of 30 and 20 of 20; lane 0's ``load_start`` mutant, planted by hand, survives all twelve runs
   * - pin-fix-1
     - flow/clock_pin_fix.tcl by hand on close-4's final.odb
     - the ``core_clk`` pin narrowed to M5's width on its via's track, GDS written, ``--only drc --seed 3``
     - \-
     - \-
     - \-
     - \-
     - drc passed on seed 3's windows, 0 M5.W.3 markers (close-4: 2)
     - \-
     - `Pin-fix-1 <pin_fix_1.rst>`_; only drc was run on the changed database
   * - ci-10
     - 0dc0791
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 845 s (14.1 minutes, beside the pin-fix-1 drc run)
   * - ir-retry-1
     - close-4's layout (673fff2), signoff 1.6d
     - ``signoff run --only ir`` again on release 1.2's layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - the 'tool:' row tried again: 7.54% (VDD) and 8.96% (VSS), as in close-4; the row stays
   * - eco-function-2
     - 99fa03b
     - sign-off's lock, design, bench, coverage, mutants and faults on the patched RTL and bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_; all six passed: bench 20 of 20, coverage 99.8% and 99.25%, mutants 28 of 30 and 20 of 20, faults 8 of 8, the new fault ``eco_lane0_load_start`` caught by ``unmapped_runts``
   * - runt-bursts-1
     - a variant of the bench on 99fa03b's patched RTL, not committed
     - bursts of short unmapped runts, 100 rounds each, seed 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - three runts back to back on lane 0 alone: all counted ``unmapped``; on all four lanes at once: about 20 of each lane's 300 under ``runt``; four on lane 0 alone: 84 of 400 under ``runt`` (doc/verification.rst)
   * - ci-11
     - 7f6cb3d
     - the CI steps from a clean clone, empty HOME, ``THREADS=6``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all six steps passed in 14.4 minutes, with the ECO's configuration check and bench
   * - eco-layout-1 to eco-layout-6
     - 99fa03b to 0c6ca6d's scripts on close-4's final database
     - the functional ECO stage, stopped by hand or by the kernel in its patch session, except eco-layout-6
     - -233.5 (eco-layout-6, extracted)
     - -13,488 (eco-layout-6)
     - +4.7 at FF (eco-layout-6)
     - \-
     - 0 markers (eco-layout-6)
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: the clock tree's dummy loads swept, a router stall under new cells, guides for nets routed afresh, an out-of-memory kill; guides rebuilt from wires routed clean
   * - eco-layout-7
     - 0c6ca6d
     - the functional ECO on close-4's final database through the final stage and views, ``THREADS=12``
     - +2.0
     - 0
     - +3.7 at FF
     - \-
     - 0 markers
     - 11,301
     - `ECO function-1 <eco_function_1.rst>`_: 834 cells added, 295 removed, 1,206 nets routed in the patch session; -73.2 ps after it, one electrical round, 37 SL swaps
   * - eco-signoff-1
     - 0c6ca6d's configuration on eco-layout-7
     - ``signoff run signoff/osu_xc_eco.toml --record``
     - +2.0
     - 0
     - +3.7
     - \-
     - 0 markers, drc and lvs pass
     - 11,301
     - SIGNOFF FAIL: equiv (556 registers), rtl (1,339) and ir ('tool:'); frozen passed (834 added, 295 removed, 18 resized, 0 moved, 1,635 nets rerouted); drc with seeds 3 and 5 passed (eco-drc-3, eco-drc-5)
   * - eco-cones-proof-1
     - scripts/eco_cones.py after 0c6ca6d, on the same two netlists
     - the changed endpoints proved with Yosys
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,476 endpoints proved equal, 164 not (the frame-writer registers of eco-signoff-1's equiv list); 236 changed inputs and 4,086 cone cells
   * - eco-layout-8
     - 6eafc81
     - the functional ECO with the proved cones, stopped in the patch session by the resizer
     - -394.8 (placement estimate)
     - -117,968 (estimate)
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 4,118 cells added, 2,371 removed; RSZ-3006 on a release net that feeds new and held cells
   * - eco-layout-9
     - 12b283d with only the new cones' inner nets opened to the resizer (not committed)
     - the functional ECO with the proved cones, stopped in the patch session by the resizer
     - -394.8 (placement estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: ODB-0372, a new cell's pin on a dont_touch edge net
   * - eco-layout-10
     - 1ebb6fc with the cone repair limited to sizing (not committed)
     - the functional ECO with the proved cones, stopped by hand in the incremental global route
     - -133.6 (placement estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: whole-cone copies of 4,086 gates do not close; reuse of proved-equal release nets is the next step
   * - eco-cones-reuse-1
     - scripts/eco_cones.py of ca50c4e, on close-4's synth.v and final.v and the patched netlist
     - the patch computed with reuse of the layout's nets
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,252 gates copied and 124 inverters, 788 layout nets reused (of 46,674 distinct functions), after nine proof rounds that dropped 543 pairs equal on the random values but not proved; 7 minutes
   * - eco-layout-11
     - ca50c4e
     - the functional ECO with reuse, routed (second attempt) and stopped in its first electrical check
     - -1,696.2
     - -483,727
     - -0.7 (FF)
     - \-
     - 0 markers
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,408 cells added, 907 removed; reused nets chosen by fewest loads stretched new cells across far branches
   * - eco-estimate-1
     - e1dc0b1's cone script with the patch session cut after the resizer (scratch)
     - the patch placed and sized, on placement estimates
     - -5.9 (estimate, a release path)
     - -7.4 (estimate)
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,080 gates copied and 120 inverters with the nearest layout driver; new-cone paths at -0.9 ps and better on estimates
   * - eco-layout-12
     - e1dc0b1
     - the functional ECO with the nearest layout driver, stopped by hand after the first attempt's DRT-1231
     - -5.9 (placement estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,232 cells added, 753 removed; a held INVx1 with 13 new loads on the worst new path
   * - ci-12
     - 7849fa2
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside eco-layout-13
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all six steps passed in 18.3 minutes, with the configuration of 753 removed cells
   * - eco-layout-13
     - 5d08b7a
     - the functional ECO with buffers in front of reused nets, routed (second attempt), stopped in its electrical checks
     - -1,130.4
     - -37,598
     - -1.4 (FF)
     - congestion in the incremental global route
     - 0 markers
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,287 cells added, 753 removed; +0.1 ps on estimates; new nets detoured around the frame writers
   * - eco-logic-13
     - 5d08b7a's patch on eco-layout-13's eco.odb (scratch configuration)
     - sign-off's ``equiv`` and ``rtl`` alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: equiv 144 frame-writer registers differ (reuse proofs that rested on failed pairs); rtl also 1,176 registers of egress ports 1 to 3 and 578 without partner
   * - eco-cones-reuse-4
     - scripts/eco_cones.py with every pair proved in one round (this commit)
     - the patch, then placed and sized (scratch), then sign-off's ``equiv``
     - -3.9 (placement estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,443 gates copied, 121 inverters, 68 buffers, 730 layout nets reused, 1,143 cells dead; equiv and rtl passed (eco-logic-4)
   * - eco-layout-14
     - 7fa2979
     - the functional ECO (eco-layout-13's patch) routed without layer adjustments, third attempt; stopped after the patch session
     - -777.5
     - -16,738
     - +2.6 (FF)
     - congestion in the incremental global route
     - 0 markers
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: routed release nets with new loads and new nets still detour around the frame writers
   * - ci-13
     - 5e7d7a0
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside eco-layout-15
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all six steps passed in 19.7 minutes, with the configuration of 1,143 removed cells
   * - eco-layout-15
     - b6b3579
     - the functional ECO with the corrected patch, third attempt; stopped after the patch session
     - -877.6
     - -63,042
     - +1.6 (FF)
     - congestion in the incremental global route
     - 0 markers
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: 1,664 cells added, 1,143 removed, 2,802 nets routed; new nets routed 10 times their pin distance
   * - eco-route-1
     - aff373f (scratch change)
     - the patch session with a plain global route of the open nets on M4 to M7, seven threads, eco-layout-15's access nets given
     - -742.8
     - -15,813
     - +3.7 (FF)
     - no overflow
     - 0 markers
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: guides off M2 and M3 make the router climb through crowded M4 and M5
   * - eco-route-2
     - aff373f (scratch change, as fe74360)
     - the patch session with a plain global route of the open nets on M2 to M7, seven threads, eco-layout-15's access nets given
     - -74.8
     - -3,288
     - +4.8 (FF)
     - no overflow
     - 0 markers
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: routed length of the 2,802 nets 32,892 um against 59,050 um in eco-layout-15
   * - eco-layout-16
     - 7401f4b (scripts as fe74360)
     - eco-route-2's database through the electrical rounds, the threshold-voltage stage and the final stage, by hand, twelve threads
     - +5.4
     - 0
     - +2.5 (FF)
     - \-
     - 0 markers
     - 11,295
     - `ECO function-1 <eco_function_1.rst>`_: two rounds sized two release inverters and added 4 hold buffers; 334 Vt swaps
   * - eco-signoff-16
     - 7401f4b
     - sign-off on eco-layout-16 with a scratch copy of the ECO's configuration naming its files
     - +5.401
     - \-
     - +2.488 (FF)
     - \-
     - 0 markers
     - 11,295
     - `ECO function-1 <eco_function_1.rst>`_: 29 passed, equiv, rtl, frozen, slack, electrical and clocks among them; ir ('tool:', 7.54% and 8.96%) and record failed; 1,668 added, 1,143 removed, 261 resized, 0 moved, 4,467 nets rerouted
   * - ci-14
     - 7a04982
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside eco-layout-17
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all six steps passed in 13.8 minutes
   * - eco-layout-17
     - fe74360
     - ``make eco-flow THREADS=8`` in a fresh clone on close-4's build, one attempt, to the views
     - +0.8
     - 0
     - +2.5 (FF)
     - no overflow
     - 0 markers
     - 11,295
     - `ECO function-1 <eco_function_1.rst>`_: 335 Vt swaps; no DRT-1231 with the plain global route
   * - eco-signoff-17
     - fe74360
     - sign-off on eco-layout-17 with the ECO's configuration of that commit
     - +0.791
     - \-
     - +2.477 (FF)
     - \-
     - 0 markers
     - 11,295
     - `ECO function-1 <eco_function_1.rst>`_: SIGNOFF FAIL on equiv and rtl pending rows that nothing failed under (removed in adb2aad); ir open ('tool:'); 1,669 added, 4,448 nets rerouted
   * - eco-logic-17
     - 07f96fd
     - sign-off's equiv and rtl alone on eco-layout-17, pending rows for them removed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ECO function-1 <eco_function_1.rst>`_: both passed
   * - ci-15
     - 62730fc
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside close-5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all six steps passed in 931 s (15.5 minutes)
   * - close-5
     - 52ff0a3 (clean clone, not moved), ``THREADS=12``
     - ``make signoff``: release 1.2 rebuilt, its sign-off and checks; the ECO, its sign-off and checks
     - +0.098 for release 1.2 (as close-4); -76.2 after the ECO's patch route, +0.8 on its final layout
     - 0.0; -3,471.6 after the patch route, 0.0 final
     - +5.0 (FF, release 1.2); +2.5 (FF) on the ECO's final layout
     - 0
     - 0 router markers in release 1.2 and after the ECO's patch route
     - 11,247 cells, 18,958 macros (release 1.2)
     - `Close-5 <close_5.rst>`_; release 1.2's part equals close-4 (109 of 110 sign-off figures, DEF and netlist byte for byte); SIGNOFF OPEN with the IR 'tool:' row alone; the ECO equals eco-layout-17; the ECO's own sign-off had not ended at the last record
   * - eco-signoff-18
     - 52ff0a3 (second clone, close-5's build folder)
     - the ECO's sign-off and the project's checks by hand on close-5's patched layout, own output folders
     - +0.8 (flow report; sign-off ``slack`` passed)
     - 0.0
     - +2.5 (FF)
     - 0
     - drc and lvs passed
     - \-
     - `Close-5 <close_5.rst>`_; 28 checks passed and ir open ('tool:') by the last record; faults and record still running; the seven project checks passed
   * - size-lock-1
     - 97eae5e
     - sign-off's ``lock`` and ``size`` on both configurations with the locked 48,000 planned cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release 1.2: 58,488 cells without buffers and ties (64,931) against at most 72,000; the functional ECO: 58,135 (64,613); lock passed on both
   * - repair-function-1
     - 2a7e82f (working tree)
     - sign-off's lock, design, bench, coverage, mutants and faults on the repaired RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Frame writer repair 1 <frame_writer_repair_1.rst>`_; bench 20 of 20, coverage 99.804% and 99.024%, mutants 28 of 30 and 18 of 20, faults 9 of 9; survivor 99 then caught by commit ff55c04 (19 of 20)
   * - repair-1
     - 4571c3e (clean clone), ``THREADS=12``
     - detailed route, stopped for close-6
     - +0.7 (global route, after repair); -3.7 after the clock trees
     - 0.0 (global route)
     - +5.0 (FF, global route)
     - \-
     - \-
     - 11,890 cells, 18,958 macros (global route); 69,149 cells after synthesis
     - `Frame writer repair 1 <frame_writer_repair_1.rst>`_; floorplan utilization 49.2%, placed 51.7% (-0.9 ps)
   * - ci-16
     - 27a0441
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside close-6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 694 s (11.6 minutes)
   * - close-6
     - 27a0441 (clean clone), ``THREADS=12``
     - detailed route; stopped in the ECO stage's first session (a net looked up by OpenSTA's name)
     - +0.7 (global route)
     - 0.0 (global route)
     - +5.0 (FF, global route)
     - 0
     - 0 router markers
     - 11,890 cells, 18,958 macros (global route)
     - `Close-6 <close_6.rst>`_; fixed in 0ef431c
   * - ci-17
     - 0ef431c
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside close-7
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 761 s (12.7 minutes)
   * - repair-2
     - close-6's clone with flow/eco.tcl of 0ef431c, ``THREADS=12``
     - close-6's build carried on from the ECO stage through the final stage, views and feed points; sign-off's checks by hand in parts (``--only``)
     - +0.1 (flow report); sign-off ``slack`` passed
     - 0.0
     - +5.0 (FF)
     - 0
     - 0 router markers; drc and lvs passed
     - 11,903 cells, 18,958 macros
     - `Close-7 <close_7.rst>`_; the same DEF and netlist as close-7, byte for byte
   * - close-7
     - 0ef431c (clean clone, not moved), ``THREADS=12``
     - ``make signoff``: every stage, sign-off with ``--record`` and the project's checks
     - +0.102 (sign-off)
     - 0.0
     - +5.0 (FF, both modes)
     - 0
     - 0 router markers, drc 0
     - 11,903 cells, 18,958 macros
     - `Close-7 <close_7.rst>`_; SIGNOFF OPEN with the IR 'tool:' row alone; every project check passed; the release run of 1.3
   * - drc-seed-3, drc-seed-5
     - 0ef431c (close-7's clone and GDS)
     - sign-off's drc with seeds 3 and 5, own ``--out``, ``-j 6``
     - \-
     - \-
     - \-
     - \-
     - both passed (935 and 953 s); no M5.W.3 marker at the ``core_clk`` pin
     - \-
     - `Close-7 <close_7.rst>`_
   * - ci-18
     - 7eec390 (the code of 0ef431c)
     - the CI steps from a clean clone, empty HOME, ``THREADS=6``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 681 s (11.4 minutes)
   * - trial-1
     - 3e202ab (clean clone), ``THREADS=12``
     - ``make final``: stopped in the clock tree stage's far-sink step, then again from 168426d with the fallback through global route, and stopped there for close-8
     - +1.2 (clock trees); +34.8 after repair at global route
     - 0.0
     - +5.9 (SS), +2.3 (FF) at the clock trees
     - \-
     - \-
     - 77,233 cells at the clock trees
     - `Slot lending <slot_lending_1.rst>`_; port 3's ``buffer_write_data[25]`` 58 um from its leaf with no other leaf within 30 um
   * - close-8, close-9
     - 8cd19ae and ed98313 (clean clones), ``THREADS=12``
     - ``make signoff``, each stopped by hand before detailed routing for a change of the slot lender that the slot-ownership model asked for
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Slot lending <slot_lending_1.rst>`_
   * - close-10
     - c13b0f1 (clean clone), ``THREADS=12``
     - ``make signoff``, stopped by hand in detailed routing when the RTL changed again
     - -72.2 (global route, after repair)
     - -1,046.7
     - -1.1 (FF)
     - 0
     - \-
     - 79,326 cells at global route
     - `Slot lending <slot_lending_1.rst>`_
   * - close-11
     - 073a453 (clean clone), ``THREADS=12``
     - ``make signoff``, stopped by hand in the global route stage's repair
     - -218.2 (global route, before repair)
     - -36,373.6
     - -14.8 (FF, before repair)
     - 140 (128 on M6)
     - \-
     - 78,000 cells at the clock trees
     - `Slot lending <slot_lending_1.rst>`_; M6 keeps no tracks back from af77e1b on
   * - ci-19
     - c13b0f1
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside close-10
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 661 s (11.0 minutes)
   * - close-12
     - af77e1b (clean clone), ``THREADS=12``
     - ``make signoff``; in the ECO stage when the session ended (no verdict of its own); extracted before the ECO stage -106.1 ps (TNS -3,252.4), and +0.25 ps on the ECO session's own estimate after resizing; carried on by resume-12
     - -115.3 (global route, after repair)
     - -1,294.1
     - +3.9 (FF)
     - 0
     - \-
     - 78,973 cells at global route
     - `Slot lending <slot_lending_1.rst>`_; M6 keeps no tracks back
   * - ci-20
     - e101bd1
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside close-12
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 871 s (14.5 minutes)
   * - resume-12
     - f0a473f clone on close-12's build folder, ``THREADS=12``
     - ``make signoff`` from the ECO stage on; SIGNOFF OPEN with the IR 'tool:' row alone; every project check passed
     - +0.270 (sign-off)
     - 0.0
     - +5.0 (FF, both modes)
     - 0
     - 0 router markers, drc 0
     - 12,075 cells, 18,958 macros
     - `Close-13 <close_13.rst>`_; the layout that close-13 repeats
   * - close-13
     - f0a473f (clean clone, not moved), ``THREADS=12``
     - ``make signoff``: every stage, sign-off with ``--record`` and the project's checks
     - +0.270 (sign-off)
     - 0.0
     - +5.0 (FF, both modes)
     - 0
     - 0 router markers, drc 0
     - 12,075 cells, 18,958 macros
     - `Close-13 <close_13.rst>`_; SIGNOFF OPEN with the IR 'tool:' row alone; every project check passed; the release run of 1.4
   * - ci-21
     - f0a473f
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, beside close-13
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 673 s (11.2 minutes)
   * - drc-seed-3-13, drc-seed-5-13
     - f0a473f (close-13's clone and GDS)
     - sign-off's drc with seeds 3 and 5, own ``--out``, ``-j 6``
     - \-
     - \-
     - \-
     - \-
     - 0 (both passed, 963 and 980 s)
     - \-
     - `Close-13 <close_13.rst>`_
   * - ci-22
     - 3fc3a26
     - the CI steps from a clean clone, empty HOME, ``THREADS=3``, after close-13
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four steps passed in 639 s (10.7 minutes)

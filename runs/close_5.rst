Close-5: the closing run of release 1.3
=======================================

Run close-5 is ``make signoff THREADS=12`` in a fresh clone of commit 52ff0a3 with an empty build folder (its own folder under /var/cache, linked as build/), started at 22:41 UTC on 2026-12-26 and not moved while it ran. ``make signoff`` first rebuilds release 1.2 from its unchanged RTL, constraints and flow (``make final views feed-points``), then runs, two at a time, release 1.2's sign-off with the project's checks (``release-signoff``) and the functional ECO on the rebuilt database with its own sign-off and the project's checks on the patched layout (``eco-signoff``: ``make eco-flow``, then ``signoff run signoff/osu_xc_eco.toml --record``, then ``make eco-check-all``). Commit 52ff0a3 holds the ECO stage of commit fe74360 (the plain global route of the open nets, runs/eco_function_1.rst) and the pending list without the ``equiv`` and ``rtl`` rows of the ECO's configuration; the commits after it change run records, documents, the README and three report targets of the ECO (``eco-endpoints``, ``eco-views-check``, ``eco-lane-sheet-doc``), which ``make signoff`` does not run.

Release 1.2 rebuilt
-------------------

The rebuild of release 1.2 repeated close-4 exactly at the same thread count. Every stage report (cts, global_route, detail_route, eco, eco_vt, final) equals close-4's line for line, the netlist (final.v), the DEF (final.def), the Liberty models and the extraction (final.spef, apart from the date in its header) are byte for byte close-4's, and the detailed route again converged to 0 markers in its seventh iteration. As in close-4, the ECO stage's shift session ran twice and one electrical round put a delay buffer before lane 3's FIFO input (-0.9 to +5.0 ps of hold at FF).

Times (UTC, file dates in the build folder): synthesis and floorplan 22:42, placement 22:52, clock trees 22:59, global route 23:19, detailed route 00:08, ECO stage 01:28 (shift session twice), threshold-voltage stage 01:47, final stage and GDS 01:57, views and feed points 02:33. Close-4 took 3 hours 14 minutes to the same point, close-5 3 hours 52 minutes.

Release 1.2's sign-off and checks
---------------------------------

``signoff run signoff/osu_xc.toml --record`` (signoff 1.6d) from 02:33 to about 03:23 ended with the tool's line

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

as close-4's did. Of the 110 figures in its report.json, 109 equal close-4's; the one that differs is the bench's simulation time (9.5 s against 8.1 s). ``--record`` wrote the same 17 figures to runs/signoff.csv that close-4 had written, so that file did not change. The IR row, tried again with signoff 1.6d as the tool's notes ask, read the same as in close-4:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1905 s
           fail drop/VDD: 7.5393 % (at most 3), 52.8 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 8.9577 % (at most 3), 62.7 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)

The project's checks after it (``make check-all``) all passed, with close-4's figures:

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 13.48% of 73446 cells (limit 35.0%), LVT 22597, RVT 40945, SLVT 9904, in final.odb
   PASS clocks: core_clk insertion 337.3 ps, skew 54.8 ps, macro pin slew at TT 18.1 ps (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), ...
   PASS lane_sheet: worst window 126.6 ps (lane 3 at SS, limit 450.0 ps), sheet in build/checks/lane_sheet.rst, from final.odb
   PASS utilization: floorplan 48.26% (target 48% +/- 3), placed 50.63%, core 314.064 x 187.110 um, aspect 1.678, die 318.384 x 191.430 um
   PASS scan: all 16 chains (13167 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.42% (9.9 mV), VSS 1.44% (10.1 mV), limit 3.0%, cells 37.8 mW and macros 43.9 mW, in final.odb

Figures (the same as close-4): setup +0.098 ps at SS, +86.6 ps at TT, +134.6 ps at FF; hold +18.8, +11.9 and +5.0 ps at SS, TT and FF in both modes; 64,931 cells after synthesis, 73,446 placed; 898,773 um of signal wire and 937,855 vias; 0 router markers; 169.15 mW of workload power at TT.

The ECO
-------

``make eco-flow`` started at 02:33, beside release 1.2's sign-off, on close-5's own rebuilt release 1.2 database (``ECO_BASE`` is build/flow). Its first steps gave eco-layout-17's figures exactly (eco-layout-17 ran the same ECO scripts at eight threads on close-4's build, runs/eco_function_1.rst):

.. list-table::
   :header-rows: 1

   * - step
     - close-5
   * - synthesis of the patched RTL (synth.v at 02:34)
     - 64,637 cells in Yosys's count
   * - cones (eco_cones.rpt at 02:56, 22 minutes beside release 1.2's sign-off)
     - 236 register inputs changed and 64 endpoints added (32 registers) on 4,096 patterns, none removed, 706 registers renamed; 1,443 cone cells copied, 730 layout nets reused (121 through a new inverter, 68 through a new buffer)
   * - patch session (eco.odb at 03:34, one attempt)
     - 1,664 cells added, 1,143 removed, 2,800 nets routed again, 0 router markers
   * - extraction after the patch route
     - setup -76.2 ps at SS (total -3,471.6 ps), +133.3 ps at FF; hold +18.8 ps at SS, +4.6 ps at FF
   * - ECO check before the rounds
     - 6 slew misses at SS in both modes, none at TT or FF; no capacitance or hold miss; electrical round 1 from 03:46

The two electrical rounds then ran as in eco-layout-17 (scripts/eco_rounds.sh). Round 1 (03:46 to 04:14) sized the release inverter ``_080061_`` from INVx1 R to INVx2 SL, gave net ``_036709_`` a repeater for one far load, and the hold repair put in 4 buffers; 12 nets were routed again with 0 markers. The check after it (to 04:25) found 3 slew misses at SS in both modes. Round 2 (04:30 to 04:55) sized ``_080060_`` the same way and routed 2 nets again with guides over their pins; the check after it (to 05:08) found no slew, capacitance or hold miss at SS, TT or FF in either mode:

.. code-block:: text

   before round 1:  ss: setup worst -76.2 ps, total -3471.6 ps; hold worst 18.8 ps
                    ff: setup worst 133.3 ps; hold worst 4.6 ps
   after round 2:   ss: setup worst -76.2 ps, total -3431.5 ps; hold worst 18.8 ps
                    ff: setup worst 133.4 ps; hold worst 5.0 ps

The threshold-voltage stage (05:08 to 05:12) swapped 335 cells to SL in one pass (83 paths under 0 ps), took none back for hold and found no slew miss; the final stage (to 05:24) filled, wrote the GDS and extracted:

.. code-block:: text

   final:  ss: setup worst 0.8 ps, total 0.0 ps; hold worst 18.8 ps, total 0.0 ps
           ff: setup worst 133.4 ps, total 0.0 ps; hold worst 2.5 ps, total 0.0 ps
           cells 73972 without taps and fill, 3017 of them clock tree cells
           max slew 0, max capacitance 0, max fanout violations 0

Minutes of the ECO, from file dates: synthesis 1, cone proofs 22 (beside release 1.2's sign-off; 15.6 in eco-layout-17), patch session 38, checks and two electrical rounds 94 (64 in eco-layout-17, which ran alone), threshold-voltage stage 4, final stage 12; 171 minutes from the ECO's start to its final database. Every figure above equals eco-layout-17's, which ran at eight threads: the ECO gave the same layout at eight and twelve threads.

Timing of the changed registers
-------------------------------

``make eco-endpoints`` (commit 44a3f97's script, run after the final stage on this build folder) timed the 236 changed register inputs again on the final layout and set them beside eco_function_before.rpt (release 1.2's extraction, written by the patch session before it changed anything) and eco_function_after.rpt (the patch route's extraction). The same endpoints, in the same session set-up (SS and FF loaded together; each figure is an endpoint's worst over the two):

.. code-block:: text

   before  ss: setup worst 0.1 ps, total 0.0 ps; hold worst 18.8 ps, total 0.0 ps
   before  ff: setup worst 134.6 ps, total 0.0 ps; hold worst 5.0 ps, total 0.0 ps
   after   ss: setup worst -76.2 ps, total -3471.6 ps; hold worst 18.8 ps, total 0.0 ps
   after   ff: setup worst 133.3 ps, total 0.0 ps; hold worst 4.6 ps, total 0.0 ps
   final   ss: setup worst 0.8 ps, total 0.0 ps; hold worst 18.8 ps, total 0.0 ps
   final   ff: setup worst 133.4 ps, total 0.0 ps; hold worst 2.5 ps, total 0.0 ps

.. list-table:: the changed registers' inputs, 236 endpoints (worst of SS and FF, ps)
   :header-rows: 1

   * - figure
     - release 1.2
     - after the patch route
     - final
   * - least setup slack
     - 12.2
     - -76.2
     - 10.8
   * - median setup slack
     - 255.6
     - 146.0
     - 170.9
   * - endpoints under 0 ps of setup
     - 0
     - 31
     - 0
   * - least hold slack
     - 19.0
     - 8.8
     - 8.8
   * - endpoints under 0 ps of hold
     - 0
     - 0
     - 0

.. list-table:: the 8 endpoints with the least setup slack on the final layout (ps)
   :header-rows: 1

   * - endpoint
     - setup: release 1.2, patch route, final
     - hold: release 1.2, patch route, final
   * - ``g_lane[1].u_frame_writer.head_slot_q[7]_reg/D``
     - 74.5, 9.0, 10.8
     - 73.9, 59.8, 59.5
   * - ``g_lane[1].u_frame_writer.write_urgent_reg/D``
     - 100.1, 11.2, 12.8
     - 86.4, 132.0, 132.1
   * - ``g_lane[3].u_frame_writer.head_bank_q[1]_reg/D``
     - 27.3, -70.6, 13.1
     - 89.3, 106.7, 107.0
   * - ``g_lane[3].u_frame_writer.head_slot_q[6]_reg/D``
     - 37.5, -69.4, 17.8
     - 40.0, 110.9, 104.6
   * - ``g_lane[1].u_frame_writer.head_slot_q[2]_reg/D``
     - 80.9, 16.8, 18.6
     - 50.1, 81.0, 81.0
   * - ``g_lane[3].u_frame_writer.write_urgent_reg/D``
     - 97.7, 7.5, 21.1
     - 106.0, 102.3, 99.0
   * - ``g_lane[0].u_frame_writer.head_request_q_reg/D``
     - 86.7, 23.3, 22.3
     - 93.3, 106.1, 106.1
   * - ``g_lane[1].u_frame_writer.head_slot_q[1]_reg/D``
     - 77.0, 20.7, 22.4
     - 49.9, 100.7, 100.9

No changed register input misses setup or hold on the final layout; the least setup slack among them is +10.8 ps (release 1.2: +12.2 ps), and the block's worst setup path at SS (+0.8 ps) lies outside them. The patch route took 31 of them below 0 ps (to -76.2 ps); the electrical rounds left setup as it was, and the threshold-voltage stage recovered it.

Sign-off of the patched layout
------------------------------

``make signoff`` runs the ECO's sign-off only after the ECO's views, which ended at about 06:00 UTC, seven hours and twenty minutes into the run, and that sign-off had not finished at this commit. To judge the patched layout sooner, the ECO's configuration was run by hand on close-5's ECO database from 05:25 (run eco-signoff-18: ``signoff run signoff/osu_xc_eco.toml --out build/signoff/osu_xc_eco_early`` from a second clone of 52ff0a3 whose build/ is close-5's folder, not recorded), with the project's checks beside it (``make check-all`` with the ECO's inputs, as ``eco-check-all`` passes them, and ``CHECKS_OUT=build/checks/eco_early``; ``check-ir`` once sign-off's power table was written). By 06:31 UTC it read:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 110 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  crossings    5 of 5 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  frozen       6 of 6 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  grid         7 of 7 items passed, 1133 s
   PASS  lvs          7 of 7 items passed, 1258 s
   PASS  power        7 of 7 items passed, 1549 s
   PASS  placement    4 of 4 items passed, 1574 s
   PASS  electrical   13 of 13 items passed, 1840 s
   PASS  parasitics   3 of 3 items passed, 1843 s
   PASS  slack        42 of 42 items passed, 1855 s
   PASS  corners      11 of 11 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2105 s
   PASS  rtl          6 of 6 items passed, 2195 s
   OPEN  ir           0 of 2 items passed, 2268 s
   PASS  macros       19 of 19 items passed, 2268 s
   PASS  exceptions   3 of 3 items passed, 2775 s
   PASS  clocks       22 of 22 items passed, 2777 s
   PASS  constrained  19 of 19 items passed, 2777 s
   PASS  sdc          27 of 27 items passed, 2780 s
   PASS  routing      6 of 6 items passed, 3522 s
   PASS  goals        6 of 6 items passed, 0 s

with ``lock``, ``size`` and ``structure`` passed before them; ``faults`` and ``record`` were still running at this commit, so this run has no verdict here. The project's checks on the patched layout all passed:

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 13.99% of 73972 cells (limit 35.0%), LVT 22470, RVT 41153, SLVT 10349, in final.odb
   PASS clocks: core_clk insertion 337.9 ps, skew 55.4 ps, macro pin slew at TT 18.1 ps (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), rx_fclk0 141.0 ps, 10.1 ps, 17.4 ps, ...
   PASS lane_sheet: worst window 126.6 ps (lane 3 at SS, limit 450.0 ps), sheet in build/checks/eco_early/lane_sheet.rst, from final.odb
   PASS utilization: floorplan 48.26% (target 48% +/- 3), placed 51.99%, core 314.064 x 187.110 um, aspect 1.678, die 318.384 x 191.430 um
   PASS scan: all 16 chains (13199 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.46% (10.2 mV), VSS 1.44% (10.1 mV), limit 3.0%, cells 38.0 mW and macros 43.9 mW, in final.odb

Release 1.3 is not tagged at this commit: the release condition is one ``make signoff`` run whose two configurations both end SIGNOFF PASS or SIGNOFF OPEN with the IR row alone, and close-5's own ECO sign-off and checks had not ended. Not run on this layout: ``make eco-views-check`` (views checks and model comparison of the ECO's views) and drc with other seeds.

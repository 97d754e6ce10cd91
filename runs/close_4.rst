Close-4: the closing run of release 1.2
=======================================

Run close-4 is ``make signoff THREADS=12`` in a fresh clone of commit 673fff2 with an empty build folder (its own folder under /var/cache, linked as build/), started at 20:38 UTC on 2026-12-25 and not moved while it ran. It holds every change since release 1.1 (long-net repeaters at global route and electrical rounds in the ECO stage, runs/slew_eco_1.rst; the macro clock buffers at their pins, runs/clock_tree_5.rst; the clock tree above its leaves on M5 to M7, runs/clock_tree_6.rst; the hold models of the views, runs/views_hold_1.rst), the ECO stage's hold check and delay buffers that close-3 asked for (commits 0f3550c and c3c92d0, runs/close_3.rst), and one change made for this run: a keep-out strip on M5 in front of every macro pin edge while the router runs (commit 673fff2, below). It ended at 00:47 UTC, after 4 hours 9 minutes, with the tool's line

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

and every project check passed. The open item is the IR row, whose reason starts with 'tool:' (signoff/pending).

The keep-out strip at the macro pins
------------------------------------

In close-3 the detailed route left 2 markers and the ECO route 8, all end-of-line keep-outs on M4 at the read-data pins of lane 0's upper FIFO macro (x = 18.239 um). Read on close-3's detail_route.odb: the net ``_013401_`` joins ``capture_sof_reg`` (x = 2.4 um, west of the FIFO macros) to an OR3 at x = 21.0 um. It crosses the macro on M6 at y = 171.344 um, comes down through M5 at x = 18.300 um, 0.06 um from the pin edge, and runs 0.07 um on M4 to a via to M3. The via's M4 landing reaches 0.023 um either side of its centre, so it lay inside the end-of-line keep-out of the ``read_word_high[40]`` and ``[41]`` pin ends (M4's rule: 0.048 um beyond a line end, corners only). The pins are M4 stubs that end at the macro edge, and the router kept them through 64 iterations.

The detailed route stage and every routing session of the ECO stage now close a strip of M5 two pitches wide (0.096 um) in front of each of the 24 macros' pin edges while the router runs, and remove it before the database is written (settings ``pin_keepout_layer`` and ``pin_keepout_width``; procedures in flow/open.tcl). A net coming down beside the pins then lands at least 0.096 um from the edge, clear of the pin ends, and the pins keep their M4 escapes. Placement, clock trees and global route are unchanged: close-4's clock tree database is byte for byte close-3's, and its global route report is the same.

Result: the detailed route converged to 0 markers in its seventh iteration (close-3: 2 after 64), in 40.2 minutes of routing, and the ECO route and its round ended with 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - close-2
     - close-4
   * - cells after synthesis
     - 64,931
     - 64,931
   * - placement: setup WNS at SS, cells
     - +1.4 ps, 67,450
     - +1.4 ps, 67,450 (close-3's database)
   * - clock trees: setup WNS at SS, hold WNS at SS and FF
     - +0.2 ps, +16.0 ps, +3.0 ps
     - +0.3 ps, +13.7 ps, +2.6 ps
   * - global route: setup WNS after repair, long-net repeaters, overflow
     - +5.8 ps; \-; 0
     - +8.8 ps; 98; 0
   * - detailed route: markers, minutes (stage)
     - 0, 63.9
     - 0, 46 (21:18 to 22:05)
   * - extracted before the ECO stage: setup WNS and TNS at SS, hold WNS at FF, slew and capacitance misses
     - -19.2 ps, -25.5 ps, -2.1 ps, 8 slew misses at SS
     - -8.8 ps, -12.7 ps, -5.9 ps, none at SS or FF
   * - ECO stage: nets changed (func, shift), attempts of the shift session, markers
     - 261 and 108, three, 0
     - 251 and 52, two (the router named ``net22152``, a scan-enable net, in the first), 0
   * - ECO stage's check: hold at FF after the route, round
     - \-
     - -0.9 ps in ``func`` and ``shift`` at ``wdata_in[19]`` of lane 3's upper FIFO (close-3's pin); one round put a BUFx2 delay buffer before it, routed with 0 markers, and the check then read +5.0 ps at FF, no slew or capacitance miss at SS, TT or FF in either mode
   * - threshold-voltage stage: swaps for setup, for slew
     - 0, 2 drivers to SL
     - 0 and 0 (setup +0.1 ps, no slew miss)
   * - final stage: setup WNS at SS, hold WNS at FF, cells
     - +1.3 ps, +4.6 ps, 73,456
     - +0.1 ps, +5.0 ps, 73,446

Times (UTC, file dates in the build folder): synthesis to placement 20:38 to 20:50, clock trees 20:58, global route 21:18, detailed route 22:05, ECO stage 23:06 (its shift session ran twice), electrical round 23:16, threshold-voltage stage 23:19, final stage and GDS 23:26, views and feed points 23:52, sign-off 23:52 to about 00:26, project checks to 00:47.

Sign-off
--------

From ``signoff run signoff/osu_xc.toml --record`` (signoff 1.6d), against close-2:

.. list-table::
   :header-rows: 1

   * - check
     - close-2
     - close-4
   * - setup, ``func``, SS / TT / FF
     - +1.342 ps at SS
     - +0.098 ps / +86.6 ps / +134.6 ps; worst at SS ``g_lane[1].u_frame_writer.head_bank_q[2]_reg`` to bank 11's ``wd_in[30]``
   * - hold, both modes, SS / TT / FF
     - +2.752 ps at FF
     - +18.8 ps / +11.9 ps / +5.0 ps; worst at FF ``g_lane[0].u_frame_writer.stage_data[27]_reg`` to ``stage_data[684]_reg/SI`` (both modes)
   * - electrical
     - 8 slew misses at SS (worst 322.8 ps)
     - passed: 0 pins over at SS, TT and FF in both modes; worst slew 292 ps at SS (``place18290/A``), worst capacitance 14.74 fF against 23.04
   * - clocks
     - passed, clock-pin slew 26.1 ps at TT
     - passed, 25.1 ps at TT (``g_lane[0].u_lane_receiver.capture_sof_reg``), port skew within its bars at every corner
   * - routing
     - 0 markers
     - 0 markers, 0 opens of 74,570 signal nets, 0 shorts
   * - drc, lvs
     - passed
     - passed (drc on 128 of the die's 640 windows, seed as configured)
   * - ir (open, 'tool:')
     - 7.5% VDD, 9.0% VSS
     - 7.54% VDD, 8.96% VSS: the same counting of each macro's Liberty placeholder power plus the specification's estimate, tried again with signoff 1.6d
   * - power (TT workload)
     - 169.2 mW
     - 169.1 mW
   * - wire length, vias
     - 895,719 um
     - 898,773 um, 937,855 vias

Project checks (``make check-all`` after sign-off, all passed):

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 13.48% of 73446 cells (limit 35.0%), LVT 22597, RVT 40945, SLVT 9904, in final.odb
   PASS clocks: core_clk insertion 337.3 ps, skew 54.8 ps, macro pin slew at TT 18.1 ps
   (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), rx_fclk0 141.0 ps, 10.1 ps, 17.4 ps,
   rx_fclk1 139.0 ps, 5.8 ps, 17.3 ps, rx_fclk2 139.8 ps, 5.8 ps, 17.6 ps, rx_fclk3 141.1 ps,
   10.5 ps, 17.3 ps (insertion, skew, macro pin slew at TT), in final.odb
   PASS lane_sheet: worst window 126.6 ps (lane 3 at SS, limit 450.0 ps)
   PASS utilization: floorplan 48.26% (target 48% +/- 3), placed 50.63%
   PASS scan: all 16 chains (13167 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.42% (9.9 mV), VSS 1.44% (10.1 mV), limit 3.0%, cells 37.8 mW and macros 43.9 mW, in final.odb

``check-clocks`` margin: 12.7 ps (``core_clk`` insertion against 350 ps), where close-2 had 4.1 ps.

Margins and what they mean
--------------------------

Setup at SS is met by 0.1 ps. The worst paths are the lane writers' bank write data, as in close-2; the extraction before the ECO stage read -8.8 ps there, and the ECO stage's sizing took it to +0.1 ps, so the threshold-voltage stage had nothing to swap. Hold at FF is +5.0 ps in both modes, at the hold margin that the ECO stage repairs to. ``signoff help closing`` notes that hold inside a block read 4 to 6 ps worse in flat timing of a top than alone; at +5.0 ps this block has that margin and no more, which doc/integration.rst states.

After the run
-------------

On close-4's build folder, after the run and with its commit: ``make views-compare`` passed (setup models within 1.1 ps of the block without derates, hold models within 0.0 ps), ``make views-compare-cases`` saw its four bad inputs fail, ``make check-views`` passed, and ``make lane-sheet-doc RUN_NAME=close-4`` wrote doc/lane_timing.rst (126.6 ps worst window).

Six drc runs with other seeds, ``signoff run signoff/osu_xc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN`` for N = 1 to 6 (three at a time, 28 minutes each), read 128 windows each. With sign-off's own sample they covered 338 distinct windows of 640 (53%), counted by matching each window's clipped layout by its centre across the runs. Seeds 1, 2, 4 and 6 passed; seeds 3 and 5 failed on the same markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1697 s
         fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
         at (159.17, 0.00) in osu_xc, (159.17, 0.40) in osu_xc; stock blocks have none

Read on final.odb: the ``core_clk`` pin is an M5 rectangle from x = 159.144 to 159.192 um and y = 0 to 0.4 um, 0.048 um wide, as flow/floorplan.tcl places it (``-pin_size {0.048 0.4}``, unchanged since the first flow commit), and the router reaches it with an M5 wire 0.024 um wide at x = 159.168 to 159.192 um, up to a via to M6 at y = 0.336 um. M5's width may not be an even multiple of 0.024 um. The violation is in the release's GDS (doc/release.rst, release 1.2).

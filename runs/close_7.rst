Close-7: the closing run of release 1.3
=======================================

Run close-7 is ``make signoff THREADS=12`` in a fresh clone of commit 0ef431c with an empty build folder (its own folder under /var/cache, linked as build/), started at 15:36 UTC on 2026-12-27 and not moved while it ran. Commit 0ef431c holds release 1.3's repaired RTL (the label table's copy of its entries and the recall of slots held by idle lanes, runs/frame_writer_repair_1.rst), the bench with ``runt_bursts`` and ``slot_fill``, the faults of review rows W6 and W7, the final stage's narrowing of the ``core_clk`` pin, and the ECO stage's lookup of nets by their database names, which close-6 lacked (runs/close_6.rst). ``make signoff`` builds this layout alone and signs it off: the functional ECO of release 1.2 is no longer part of the build. The run ended at 18:06 UTC with the tool's line

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

Layout
------

Beside close-7, run repair-2 carried close-6's build folder on from the ECO stage with the same scripts. Close-7's final DEF and netlist are byte for byte repair-2's, and so is every stage report from the clock trees to the final stage; the lookahead checks on repair-2 below therefore hold for close-7's layout too.

.. list-table::
   :header-rows: 1

   * - stage
     - close-7
     - close-4 (release 1.2)
   * - cells after synthesis (Yosys's count)
     - 69,149
     - 64,931
   * - floorplan utilization; placement: setup WNS at SS, cells, utilization
     - 49.2%; -0.9 ps, 71,540, 51.7%
     - 48.26%; +1.4 ps, 67,450, \-
   * - clock trees: setup WNS and TNS at SS, hold WNS at SS and FF
     - -3.7 ps, -13.4 ps; +16.3 ps, +1.3 ps
     - +0.3 ps; +13.7 ps, +2.6 ps
   * - global route: setup WNS after repair, hold WNS at FF, long-net repeaters, overflow
     - +0.7 ps, +5.0 ps, 145, 0
     - +8.8 ps, \-, 98, 0
   * - detailed route: markers, iterations
     - 0, 9
     - 0, 7
   * - extracted before the ECO stage: setup WNS and TNS at SS, hold WNS at FF, slew and capacitance misses
     - -33.5 ps, -286.8 ps, -1.9 ps, 1 slew miss at SS (439.2 ps at ``place17737/A`` on reader 1's ``crossbar_data[95]``)
     - -8.8 ps, -12.7 ps, -5.9 ps, none
   * - ECO stage: repairs, nets changed (func, shift), attempts of the shift session, markers
     - 1 repeater on the slew miss, 27 cells resized (18 of them to another threshold voltage), 110 and 61 hold buffers; 280 and 122 nets; one attempt; 0
     - \-; 251 and 52; two; 0
   * - ECO stage's check after the route
     - no slew, capacitance or hold miss at SS, TT or FF in either mode (hold +5.0 ps at FF), no electrical round
     - one round for a hold miss of -0.9 ps
   * - threshold-voltage stage: paths under 0 ps, swaps to SL
     - 4, 33
     - 0, 0
   * - final stage: setup WNS at SS, hold WNS at SS and FF, cells
     - +0.1 ps, +22.0 ps and +5.0 ps, 77,651
     - +0.1 ps, +18.8 ps and +5.0 ps, 73,446

The extraction read setup 34.2 ps below the global-route estimate (-33.5 against +0.7 ps, 22 endpoints under 0 ps, the worst at ``g_port[1].u_egress_port.buffer_write_data[99]_reg/D``), where close-4 lost 17.6 ps. The ECO stage's resizing took it to +0.01 ps on the unrouted estimate of its changes, and after their routing the threshold-voltage stage swapped 33 cells on 4 paths and left +0.1 ps. Where the extra loss comes from was not analysed.

Times (UTC, file dates in the build folder): synthesis and floorplan 15:37, placement 15:45, clock trees 15:51, global route 16:06, detailed route 16:38, ECO stage 16:57, threshold-voltage stage 17:04, final stage and GDS 17:08, views 17:11 to 17:27 with the feed points, sign-off from 17:27 to 17:52, project checks to 18:06: 2 hours 30 minutes in all (close-4: 4 hours 9 minutes).

Sign-off
--------

``signoff run signoff/osu_xc.toml --record`` (signoff 1.6d) passed 28 checks, among them ``lock`` and ``size`` (62,276 cells without buffers and ties, at most 72,000), ``bench`` (20 of 20 items, the twelfth entry ``unmapped_runts,runt_bursts,slot_fill`` among them), ``coverage`` (lines 99.804%, branches 99.268%), ``mutants`` (28 of 30, 19 of 20 in control logic), ``faults`` (9 of 9), ``gatesim``, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``electrical``, ``clocks``, ``routing``, ``drc``, ``lvs``, ``power`` and ``goals``. The IR row, tried again as the tool's notes ask, read as in release 1.2:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1016 s
           fail drop/VDD: 7.5344 % (at most 3), 52.7 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 8.9667 % (at most 3), 62.8 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)

.. list-table:: sign-off's figures
   :header-rows: 1

   * - figure
     - close-7
     - close-4 (release 1.2)
   * - setup at SS, TT, FF (``func``)
     - +0.102, +77.6, +116.6 ps
     - +0.098, +86.6, +134.6 ps
   * - hold at SS, TT, FF (both modes)
     - +22.0, +11.8, +5.0 ps
     - +18.8, +11.9, +5.0 ps
   * - worst slew at SS (limit 320 ps), capacitance (limit 23.04 fF)
     - 311 ps, 12.13 fF
     - 292 ps, 14.74 fF
   * - register clock-pin slew at TT; ``core_clk`` port skew at SS (limit 50 ps)
     - 26.7 ps; 22.6 ps
     - 25.1 ps; \-
   * - cells after synthesis, placed cells, cell area
     - 69,125, 77,651, 11,903 um2
     - 64,931, 73,446, 11,247 um2
   * - signal wire, vias, router markers, drc violations
     - 936,749 um, 997,160, 0, 0
     - 898,773 um, 937,855, 0, 0
   * - workload power at TT
     - 171.3 mW
     - 169.1 mW
   * - timed endpoints
     - 61,468
     - 58,036

``--record`` wrote these figures to runs/signoff.csv.

Project checks
--------------

``make check-all`` after it passed every project check:

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 11.76% of 77651 cells (limit 35.0%), LVT 23884, RVT 44634, SLVT 9133, in final.odb
   PASS clocks: core_clk insertion 336.3 ps, skew 75.7 ps, macro pin slew at TT 17.4 ps (u_frame_memory.g_bank[10].u_bank.u_ram.u_macro/clk), ...
   PASS lane_sheet: worst window 125.6 ps (lane 3 at SS, limit 450.0 ps), sheet in build/checks/lane_sheet.rst, from final.odb
   PASS utilization: floorplan 49.22% (target 48% +/- 3), placed 51.70%, core 314.064 x 187.110 um, aspect 1.678, die 318.384 x 191.430 um
   PASS scan: all 16 chains (14025 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.51% (10.6 mV), VSS 1.80% (12.6 mV), limit 3.0%, cells 40.0 mW and macros 43.9 mW, in final.odb

``check-xprop`` simulates the RTL. The ``core_clk`` skew of 75.7 ps leaves 4.3 ps to its limit of 80 (close-4: 54.8 ps).

After the run, in close-7's clone with ``-o build/flow/views/osu_xc.lef -o build/flow/final.odb`` so that make remade no stage, ``make check-views views-compare views-compare-cases lane-sheet-doc RUN_NAME=close-7`` passed (``PASS compare: 48 figures``, the largest difference 1.0 ps; each of the four bad cases failed as expected) and wrote doc/lane_timing.rst. Also after the run, drc with seeds 3 and 5 (``signoff run signoff/osu_xc.toml --only drc --seed N -j 6``, each with its own ``--out``), whose samples had found rule M5.W.3 at the ``core_clk`` pin on release 1.2's GDS, passed on close-7's GDS in 935 and 953 s (``PASS  drc          3 of 3 items passed``), so the narrowed pin mends it.

Lookahead on repair-2
---------------------

While close-7 ran its flow, sign-off ran by hand on repair-2's layout (``signoff run signoff/osu_xc.toml -j 2`` and ``-j 3`` with ``--only`` lists and their own ``--out``): parasitics, electrical, corners, slack, clocks, structure, equiv, crossings, lvs, grid, placement, power (171.3 mW), routing, macros, exceptions, constrained, sdc, rtl and drc passed; goals could not be judged in a run without the bench (its figures come from the bench). The project's ``check-clocks``, ``check-slvt``, ``check-utilization`` and ``check-lane-sheet`` passed on it.

Close-13: the closing run of release 1.4
========================================

Run close-13 is ``make signoff THREADS=12`` in a fresh clone of commit f0a473f with an empty build folder (its own folder under /var/cache, linked as build/), started at 01:24 UTC on 2026-12-28 and not moved while it ran. Commit f0a473f holds release 1.4's RTL (that of commit 3f2b325: the slot lender, runs/slot_lending_1.rst), its bench with ``dropping_lanes``, ``caps_full`` and ``lanes_in_turn``, the fault ``w7_no_slot_recall`` that takes the lender out, and the flow of close-12 (commit af77e1b): the clock tree stage's leaf buffer for a register with no leaf in reach, and no M6 tracks kept back in global routing. The commits from af77e1b to f0a473f change documents and run records only. The run ended at 04:13 UTC with the tool's line

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

Run resume-12 and the layout
----------------------------

Close-12 (af77e1b) was stopped in the ECO stage (runs/slot_lending_1.rst), with its build folder kept. Beside close-13, run resume-12 carried close-12's build folder on from the ECO stage (``make signoff THREADS=12`` in a clone of f0a473f, whose stage stamps matched close-12's up to detailed routing, so that make began at the ECO stage). Resume-12 ended ``SIGNOFF OPEN`` with the IR row alone and every project check passing, and so showed, about an hour before close-13 ended, that close-12's flow closes.

Close-13's stage reports from placement to global routing, its synthesis netlist and its detailed-route database are byte for byte close-12's (``cmp``), and so are its ECO stage's first database (eco_func.odb) and its final DEF and netlist against resume-12's: final.def and final.v are the same files, final.spef differs only in its date line, and the sign-off figures of the two runs are equal but for the bench's simulation time (110 figures).

.. list-table::
   :header-rows: 1

   * - stage
     - close-13
     - close-7 (release 1.3)
   * - cells after synthesis (Yosys's count)
     - 69,488
     - 69,149
   * - floorplan utilization; placement: setup WNS at SS, cells, utilization
     - 49.2%; +0.4 ps, 72,930, 52.0%
     - 49.2%; -0.9 ps, 71,540, 51.7%
   * - clock trees: setup WNS at SS, hold WNS at SS and FF
     - +1.1 ps; +10.8 ps, +1.5 ps
     - -3.7 ps; +16.3 ps, +1.3 ps
   * - global route: setup WNS before and after repair (TNS after), hold WNS at FF, long-net repeaters, overflow
     - -187.3 ps and -115.3 ps (-1,294.1 ps), +3.9 ps, 155, 0
     - \- and +0.7 ps, +5.0 ps, 145, 0
   * - detailed route: markers, iterations, time, peak memory
     - 0, 8 (37,806 markers after the first), 32.3 minutes, 19.3 GB
     - 0, 9, \-, \-
   * - extracted before the ECO stage: setup WNS and TNS at SS, hold WNS at FF
     - -106.1 ps, -3,252.4 ps, -3.2 ps
     - -33.5 ps, -286.8 ps, -1.9 ps
   * - ECO stage: repairs, nets changed (func, shift), attempts of the shift session, markers
     - 1 repeater and 3 drivers sized for slew, 87 cells resized (64 of them to another threshold voltage), 2 pin swaps, 139 and 22 hold buffers; 491 and 44 nets; two attempts; 0
     - 1 repeater, 27 cells resized, 110 and 61 hold buffers; 280 and 122 nets; one attempt; 0
   * - ECO stage's check after the route
     - no slew, capacitance or hold miss at SS, TT or FF in either mode (hold +5.0 ps at FF), no electrical round
     - the same
   * - threshold-voltage stage: paths under 0 ps, swaps to SL
     - 3, 24
     - 4, 33
   * - final stage: setup WNS at SS, hold WNS at SS and FF, cells
     - +0.3 ps, +17.8 ps and +5.0 ps, 79,135
     - +0.1 ps, +22.0 ps and +5.0 ps, 77,651

Where the timing went. The global route stage's repair read +20.0 ps on its own estimate and -115.3 ps after the route of the nets it changed, on the write-data paths from the writers' ``stage_read_pointer`` through the staging mux and the write bus to the write-data muxes of banks 9 to 11 (runs/slot_lending_1.rst). Extracted after detailed routing, the ECO stage read -106.1 ps (TNS -3,252.4 ps) before it changed anything. Its slew repair put a repeater on net18554 for three far loads (the net of BUFx3 ``place18554`` in the western channel, whose loads run to bank 11's write-data mux, the worst net of close-12's global route) and sized three other placement and fanout buffers up (BUFx3 to BUFx10 and BUFx6f, BUFx2 to BUFx3, all SL). Its timing repair then began at -72.2 ps (TNS -660.8 ps, 131 endpoints, the worst at bank 11's ``wd_in[88]``) and ended at +0.25 ps on its estimate. After the route of the changed nets the threshold-voltage stage found 3 paths under 0 ps and swapped 24 cells to SL, which left +0.3 ps. So the extraction agrees with the global route stage's routed figure within 9 ps (-106.1 against -115.3 ps): what misleads is the stage's repair, whose estimate of the nets it changes (+20.0 ps) does not foresee that their route goes round the banks. The layout closes on the extracted nets, in the ECO and threshold-voltage stages, with 0.27 ps to spare at sign-off.

Times (UTC, file dates in the build folder): floorplan 01:25, global placement 01:30, placement 01:34, clock trees 01:40, global route 02:00, detailed route 02:37, ECO stage 03:05, threshold-voltage stage 03:12, final stage and GDS 03:15, views 03:15 to 03:34 with the feed points, sign-off from 03:34 to 03:58, project checks to 04:13: 2 hours 49 minutes in all (close-7: 2 hours 30 minutes).

Sign-off
--------

``signoff run signoff/osu_xc.toml --record`` (signoff 1.6d) passed 28 checks, among them ``lock`` and ``size`` (62,623 cells without buffers and ties, at most 72,000), ``bench`` (20 of 20 items; the twelfth entry is ``unmapped_runts,runt_bursts,slot_fill,dropping_lanes,caps_full,lanes_in_turn``), ``coverage`` (lines 99.804%, branches 99.268%), ``mutants`` (28 of 30, 20 of 20 in control logic), ``faults`` (9 of 9), ``gatesim``, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``electrical``, ``clocks``, ``routing``, ``drc``, ``lvs``, ``power`` and ``goals``. The IR row, tried again, read as in every release:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 944 s
           fail drop/VDD: 7.5397 % (at most 3), 52.8 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 8.9713 % (at most 3), 62.8 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)

.. list-table:: sign-off's figures
   :header-rows: 1

   * - figure
     - close-13
     - close-7 (release 1.3)
   * - setup at SS, TT, FF (``func``)
     - +0.270, +169.5, +204.8 ps
     - +0.102, +77.6, +116.6 ps
   * - hold at SS, TT, FF (both modes)
     - +17.8, +11.0, +5.0 ps
     - +22.0, +11.8, +5.0 ps
   * - worst slew at SS (limit 320 ps), capacitance (limit 23.04 fF)
     - 308 ps, 13.38 fF (FF)
     - 311 ps, 12.13 fF
   * - register clock-pin slew at TT; ``core_clk`` port skew at SS (limit 50 ps)
     - 23.0 ps; 24.2 ps
     - 26.7 ps; 22.6 ps
   * - cells after synthesis, placed cells, cell area
     - 69,464, 79,135, 12,075 um2
     - 69,125, 77,651, 11,903 um2
   * - signal wire, vias, router markers, drc violations
     - 963,451 um, 1,005,374, 0, 0
     - 936,749 um, 997,160, 0, 0
   * - workload power at TT
     - 171.5 mW
     - 171.3 mW
   * - timed endpoints
     - 61,304
     - 61,468

``--record`` wrote these figures to runs/signoff.csv.

Project checks
--------------

``make check-all`` after it passed every project check:

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 12.90% of 79135 cells (limit 35.0%), LVT 24609, RVT 44314, SLVT 10212, in final.odb
   PASS clocks: core_clk insertion 338.7 ps, skew 57.7 ps, macro pin slew at TT 17.6 ps (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), rx_fclk0 140.5 ps, 7.3 ps, 17.1 ps, rx_fclk1 137.2 ps, 3.4 ps, 17.6 ps, rx_fclk2 135.7 ps, 8.8 ps, 17.3 ps, rx_fclk3 146.7 ps, 8.5 ps, 17.2 ps (insertion, skew, macro pin slew at TT), in final.odb
   PASS lane_sheet: worst window 129.5 ps (lane 3 at SS, limit 450.0 ps), sheet in build/checks/lane_sheet.rst, from final.odb
   PASS utilization: floorplan 49.24% (target 48% +/- 3), placed 51.97%, core 314.064 x 187.110 um, aspect 1.678, die 318.384 x 191.430 um
   PASS scan: all 16 chains (13984 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.43% (10.0 mV), VSS 1.71% (12.0 mV), limit 3.0%, cells 40.2 mW and macros 43.9 mW, in final.odb

After the run, in close-13's clone with ``-o build/flow/views/osu_xc.lef -o build/flow/final.odb`` so that make remade no stage, ``make check-views views-compare views-compare-cases lane-sheet-doc RUN_NAME=close-13`` passed (``PASS compare: 48 figures``, the largest difference 0.9 ps for the setup models and 0.0 ps for the hold models, without derates and uncertainty; each of the four bad cases failed as expected) and wrote doc/lane_timing.rst; its compare.csv and compare.rst are byte for byte resume-12's, from which doc/integration.rst's tables were taken. ``make doc/images/osu_xc_final.png`` (with ``-W`` and ``-o`` on final.odb) drew the README's picture from close-13's final database.

Also after the run, drc with seeds 3 and 5 (``signoff run signoff/osu_xc.toml --only drc --seed N -j 6``, each with its own ``--out``), whose samples had found rule M5.W.3 at the ``core_clk`` pin on release 1.2's GDS, passed on close-13's GDS in 963 and 980 s (``PASS  drc          3 of 3 items passed``). CI (``bash .ci/run`` from a clean clone of f0a473f with an empty HOME, ``THREADS=3``, run ci-21) passed beside close-13 in 673 s.

Weaknesses
----------

- Setup at SS is met by 0.27 ps, hold at FF by 5.0 ps.
- The global route stage's repair of the write-data nets to banks 9 to 11 reads +20.0 ps on its estimate and -115.3 ps once those nets are routed; this was not mended. The layout closes only through the ECO stage and the threshold-voltage stage, on the extracted nets, and a change of RTL or floorplan that moves these nets can leave the ECO stage short.
- SLVT rose from 11.76% of cells (close-7) to 12.90%, against the limit of 35%.

Close-3: a closing run that stopped after the ECO stage
======================================================

Run close-3 is ``make signoff THREADS=12`` in a fresh clone of commit 04e8c3c with an empty build folder (its own folder under /var/cache, linked as build/), started at 16:57 UTC on 2026-12-25 and not moved while it ran. It holds every change since release 1.1: long-net repeaters at global route and electrical rounds in the ECO stage (runs/slew_eco_1.rst), the macro clock buffers at their pins (runs/clock_tree_5.rst), the clock tree above its leaves on M5 to M7 (runs/clock_tree_6.rst) and the hold models of the views (runs/views_hold_1.rst). It stopped in the threshold-voltage stage, two hours in, so it reached neither the views nor sign-off.

How it stopped
--------------

The threshold-voltage stage's own check, in the tool's words:

.. code-block:: text

   pass 1: 1 paths missed setup, 14 cells swapped to SL, 0 taken back for hold
   slew: 0 pins over the limit, 0 drivers swapped to SL, 0 taken back for hold, 0 pins over after
   hold at ff misses by 1.8 ps after the swaps
   Error: eco_vt.tcl, 178 eco_vt checks failed, see build/flow/eco_vt.rpt

The hold miss was there before the swaps (eco_vt_before.rpt: -1.8 ps at FF), in both modes: ``g_lane[3].u_lane_receiver.capture_parity[1]_reg`` to ``wdata_in[19]`` of lane 3's upper FIFO macro, through the hold buffer ``hold25281`` that the ECO stage's first session had added and timed as an ideal wire. The FIFO macro asks for 50 ps of hold. The global router also warned on the net into that buffer (``GRT-0304 Fail to restore routing segments from guides for net _012450_``). Nothing in the ECO stage checked hold after its route, so the miss reached the next stage.

The ECO stage's route also ended with 8 router markers, where close-2's ended with none: seven end-of-line keep-outs on M4 at x = 18.239 um between the ``read_word_high`` pins of lane 0's upper FIFO macro and the nets that leave them, and one end-of-line spacing on M3 beside them. They are the markers that route-3 left at the same pins, which sign-off's routing check failed there. The detailed route stage had left 2 of them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - close-2
     - close-3
   * - placement: setup WNS at SS, cells
     - +1.4 ps, 67,450
     - +1.4 ps, 67,450 (the same database at twelve threads)
   * - clock trees: setup WNS at SS, hold WNS at SS and FF
     - +0.2 ps, +16.0 ps, +3.0 ps
     - +0.3 ps, +13.7 ps, +2.6 ps (as clock-tree-5)
   * - global route: setup WNS before and after repair, long-net repeaters, overflow
     - -82.2 ps, +5.8 ps; \-; 0
     - -100.0 ps, +8.8 ps; 98; 0 (as clock-tree-6)
   * - detailed route: markers, minutes
     - 0, 63.9
     - 2, 45.7
   * - extracted before the ECO stage: setup WNS at SS, hold WNS at FF, slew and capacitance misses
     - -19.2 ps, -2.1 ps, 8 slew misses
     - -3.3 ps, -5.3 ps, none at SS or FF
   * - ECO stage: electrical repairs, nets changed (func, shift), markers
     - \-, 261 and 108, 0
     - none needed, 254 and 51, 8
   * - ECO stage's check of the extraction, both modes
     - \-
     - no slew or capacitance miss at SS, TT or FF; no round run
   * - threshold-voltage stage
     - 2 slew drivers to SL
     - 14 cells to SL for one setup path; stopped on hold at FF (-1.8 ps)

The global-route estimate of setup came within 12 ps of extraction (+8.8 ps against -3.3 ps), where close-2 lost 25 ps, and the extraction showed no slew or capacitance miss at any corner before the ECO stage, so the long-net repeaters cleared the misses at their source. The clock trees, read by ``check-clocks`` (commit 0f3550c's script) on the ECO stage's eco.odb with eco.spef after the run had stopped:

.. code-block:: text

   PASS clocks: core_clk insertion 337.2 ps, skew 54.1 ps, macro pin slew at TT 18.1 ps
   (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), rx_fclk0 141.0 ps, 10.1 ps, 17.4 ps,
   rx_fclk1 139.0 ps, 5.8 ps, 17.3 ps, rx_fclk2 139.7 ps, 5.8 ps, 17.6 ps, rx_fclk3 140.9 ps,
   10.5 ps, 17.3 ps (insertion, skew, macro pin slew at TT), in eco.odb

Against close-2's final layout, the latest ``core_clk`` sink came 8.7 ps earlier (337.2 against 345.9 ps), the spread 4.9 ps smaller, and bank 2's clock pin went from 63.2 to 18.1 ps at TT, the worst macro clock pin now. The check's margin is 12.8 ps (against 4.1 ps on ``core_clk`` insertion in close-2).

Fix and what follows
--------------------

The ECO stage's check (flow/eco_check.tcl) now also reads hold at SS and FF in each mode, and a miss starts a round, which repairs hold under the functional constraints on the extracted parasitics and routes again (commit 0f3550c). The check and one round of commit 0f3550c's scripts were then run by hand on close-3's eco.odb (ten threads): the check read the hold miss in both modes (-1.8 ps at FF) and no slew or capacitance miss, and ended with status 4; the round's hold repair found 3 endpoints and inserted 2 hold buffers, its route ended with 13 markers (29 after its first iteration), and the check after it read the same -1.8 ps at FF in ``func``. So the round does not yet mend this miss, and why the repair leaves it has not been read yet. The resizer's log of that round had called the FIFO input met (hold WNS +5.0 ps after 2 buffers, neither on this path). The check now also writes the data pins that it finds short of hold, and a round puts a delay buffer (BUFx2) right before each of them while the pin's setup slack at SS covers it (commit c3c92d0). A second round by hand with that change, on the database that the first had left, put one buffer before ``wdata_in[19]``, routed, and the check then read hold at FF +5.0 ps in ``func`` and in ``shift``, hold at SS +19.9 and +23.5 ps, no slew or capacitance miss at SS, TT or FF, setup at SS -0.1 ps (which the threshold-voltage stage mends by swaps) and 14 router markers, all at lane 0's upper FIFO pins. A closing run from a clean clone has not yet run the change. Read on close-3's eco.odb after the rounds: the nets beside the marked pins, ``_013401_`` and ``_009835_``, join lane 0's capture registers west of the FIFO macros (``capture_sof_reg`` at x = 3.7 um, ``capture_data[48]_reg`` and ``[55]`` as scan hops) to cells east of them (hold buffers and gates at x = 21 to 24 um), so they cross the macro (x = 12.16 to 18.24 um, y = 167.4 to 184.2 um) and come down to M4 beside its read-data pins at y = 171 to 174 um. The other lanes' FIFO pins had no marker in this run. The markers at lane 0's upper FIFO pins are not fixed: the ECO route met them in route-3 and cleared them in close-1 and close-2, so they come and go with the route, and a round does not aim at them.

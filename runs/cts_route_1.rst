Clock trees and global route
============================

Run route-1 took the depth-6 RTL (commit 416734e) with the flow of commit 6e1d763 and its later fixes through scan stitching, placement, the clock trees and global route, at six threads. It decided that the design routes globally without overflow and that the trees meet their targets but for ``core_clk`` insertion.

Clock trees
-----------

From the project's own checks on cts.odb (SS, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - limit
     - skew (ps)
     - limit
   * - ``core_clk``, 12,688 registers and 25 macro clock pins
     - 359.7
     - 350
     - 44.4
     - 80
   * - ``rx_fclk0``, 74 capture registers
     - 137.5
     - 250
     - 9.0
     - 25
   * - ``rx_fclk1``
     - 133.2
     - 250
     - 1.7
     - 25
   * - ``rx_fclk2``
     - 134.1
     - 250
     - 3.2
     - 25
   * - ``rx_fclk3``
     - 136.8
     - 250
     - 6.1
     - 25

``check-clocks`` fails on ``core_clk`` insertion, 9.7 ps over its limit. Earlier trees of the same run reached 400 to 540 ps at the SRAM clock pins, with 200 to 317 ps of skew, while the macros hung on a tree of their own. With the macros' clock pins on the register tree the skew fell to 44 ps.

The per-lane timing sheet (``check-lane-sheet``, against the forwarded clock at the pins) passes, with a worst window of 123.9 ps against 450:

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - setup (ps)
     - hold (ps)
     - window (ps)
   * - 0
     - SS
     - -6.9
     - 117.0
     - 110.1
   * - 0
     - FF
     - 9.3
     - 79.1
     - 88.4
   * - 1
     - SS
     - 10.1
     - 105.1
     - 115.2
   * - 1
     - FF
     - 20.7
     - 67.8
     - 88.6
   * - 2
     - SS
     - 7.2
     - 109.6
     - 116.8
   * - 2
     - FF
     - 19.2
     - 70.9
     - 90.2
   * - 3
     - SS
     - 1.8
     - 122.1
     - 123.9
   * - 3
     - FF
     - 15.4
     - 80.8
     - 96.2

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - cells (taps and fill aside)
     - utilization
   * - clock trees
     - +5.3
     - 0
     - +2.2
     - 68,674 (2,762 in the trees)
     - 50.5%
   * - global route, after repair
     - -31.9
     - -34.6
     - +4.0
     - 69,290
     - 50.6%

Global route
------------

::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1102018        295949           26.86%             0 /  0 /  0
  M3             1470230        386172           26.27%             0 /  0 /  0
  M4             1125586        189088           16.80%             0 /  0 /  0
  M5             1314654        207826           15.81%             0 /  0 /  0
  M6             1378647        413293           29.98%             0 /  0 /  0
  M7             1385807         78603            5.67%             0 /  0 /  0
  Total          7776942       1570931           20.20%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1073348 um

The average use is low, but the first pass left overflow that took 14 extra iterations (about 14 minutes) to clear. The global route database also passed sign-off's size, structure, crossings, gatesim (18 of 18), equiv and rtl checks in a trial configuration that named it as the layout.

Detailed route and final
------------------------

Detailed routing took 82 minutes at six threads (peak 16.8 GB) and ended with 0 router markers after 9 iterations (32,998 after the first). The kit has no antenna rules, so no diode was inserted. Fill, the final database, the SPEF (one set of extraction rules serves both corners) and the GDS followed (fake macros as empty cells). From build/flow/final.rpt, with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, worst and total
     - -46.0 ps, -1,988.2 ps
   * - setup at FF
     - +200.7 ps
   * - hold at SS
     - +18.6 ps
   * - hold at FF, worst and total
     - -2.4 ps, -6.5 ps
   * - ``core_clk`` insertion and skew (``check-clocks`` method)
     - 394.5 ps, 67.0 ps
   * - forwarded clocks, insertion and capture skew
     - 124.6 to 128.8 ps, 2.6 to 7.9 ps
   * - slew violations
     - 23, the worst 66 ps over, at the queue manager's free-slot registers
   * - cells, utilization
     - 69,290 without taps and fill, 50.6%

The worst setup paths run from the writers' head requests and resets into the bank 4 macro, and from ``clear_busy`` to the label table. The hold misses are four lane capture to FIFO write-data paths. The flow has no repair after detailed routing yet; an ECO stage on the routed database is the next step.

The route was first tried with 25% of the tracks held back on every layer and overflowed by 8,948 over banks 1, 2, 7 and 8, where the crossbar crosses the banks on M6. With M6 and M7 held back only 5% it routed without overflow.

Not done in this run
--------------------

The full sign-off run. On final.odb only ``signoff run signoff/osu_xc.toml --only slack,clocks,electrical,sdc`` was run (26 minutes). clocks (22 of 22) and sdc (27 of 27) passed. slack failed with setup -46.0 ps at SS in func (146 of 28,353 endpoints), hold -2.4 ps at FF in func, hold -19.1 ps and output hold -17.8 ps at FF in shift. electrical failed with 23 slew violations in each mode. These figures match the flow's own report, and each stands in signoff/pending.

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

Not done in this run
--------------------

Detailed routing was started after this record was written; see the table of runs for its result.

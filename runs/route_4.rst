Route-4: review changes, fitted layer RC and the new M5 strap offset
===================================================================

Run route-4 took the RTL of commit 201f6e6 (review cases C4 to C6) through synthesis, floorplan, placement, clock trees and global routing with ``make global_route`` and the flow of commit 56c92ad (eight threads, build folder of its own), and then through detailed routing with flow/detail_route.tcl run by hand on the same folder. The ECO stage, the final stage and sign-off were not run. It tests three changes of the flow: the M5 strap offset chosen clear of the macro pin edges, the layer RC fitted to route-3's extraction (runs/estimate_calibration.rst) and the 35 ps setup margin of the repair at global routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-3
     - route-4
   * - cells after synthesis
     - 63,656
     - 64,955
   * - placement, setup WNS at SS
     - +7.4 ps
     - +7.1 ps
   * - clock trees, latest ``core_clk`` arrival (placement estimate), clock tree cells
     - 319.0 ps, 2,753
     - 338.4 ps, 3,028
   * - global route, setup WNS before and after repair
     - -0.6 ps after repair
     - -48.6 ps, +12.7 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route, markers at the end
     - 6 (8 after the ECO stage)
     - 0 (after 7 iterations, 69.7 minutes)
   * - extracted, setup WNS and TNS at SS (before the ECO stage)
     - -40.9 ps, -1,033.7 ps
     - -22.2 ps, -622.6 ps
   * - extracted, hold WNS at FF (before the ECO stage)
     - -4.5 ps
     - -7.6 ps
   * - extracted, pins over the slew limit at SS in ``func``
     - 35 (the ECO stage's count)
     - 331
   * - ``core_clk`` insertion and skew (``check-clocks``, extracted)
     - 363.3 ps, 64.5 ps
     - 363.8 ps, 54.9 ps

Findings
--------

- The router ended with no marker. The four end-of-line markers of route-3 at lane 0's upper FIFO are gone with the strap pairs moved at least 1.17 um away from every macro pin edge (M5 offset 1.89 um, printed by the floorplan stage).
- The global-route slack less the 35 ps margin predicts the extracted slack: +12.7 - 35 = -22.3 ps against -22.2 ps extracted. The repair at global routing did not reach its margin (it stopped at +12.7 ps), so the worst endpoints, again the write data of banks 4 and 5, miss by that shortfall.
- ``core_clk`` insertion did not move (363.8 ps). The clock tree stage now builds with M5's fitted capacitance and put in 275 more tree cells; its own estimate of the latest arrival rose to 338.4 ps, and the routed tree still adds 25 ps to it.
- Slew misses rose from 35 to 331 pins, on nets of high fanout (pins ``B1`` of rows of ``_0747xx_`` cells, 405 to 422 ps against 320). Global routing reported none after its repair. The placement estimate now takes the mean of M3 to M6 (20 ohm per um) where the platform's signal wire was 32 ohm per um, so repair before routing buffers these nets less; that cause is likely but not tested.

Not done
--------

The ECO stage, the final stage, the views and sign-off were not run on route-4, and no figure of this record comes from sign-off.

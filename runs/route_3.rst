Route-3: denser grid, new clock trunk and the ECO stage
======================================================

Run route-3 took the frozen RTL (commit 416734e) from floorplan to GDS with the flow of commits c1e87ca and 80b5d75 (``make final``, eight threads): the power grid of runs/power_grid_2.rst, the clock tree settings of runs/clock_tree_2.rst and the ECO stage after detailed routing. Synthesis was not run again; its netlist is the one of run route-1. A run before it, route-2, took only the clock tree changes from the placement of route-1 and was stopped in global routing when the IR figures of run so-1 called for a new grid, which changes the floorplan.

Stages
------

Figures from each stage's report (flow/report.tcl), at SS for setup and FF for hold, in ``func`` unless noted. Parasitics are estimated from placement up to the clock tree, from the global routes at global routing, and extracted by OpenRCX from the detailed route on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - other
   * - global placement
     - -165.7
     - -20,821
     - \-
     - the same as route-1: the grid above M4 does not change placement
   * - detailed placement
     - +7.4
     - 0
     - \-
     - 64,380 cells, SLVT 8.6%, 50.1%
   * - clock trees (``func`` session)
     - +4.1
     - 0
     - -4.4
     - ``core_clk`` latest arrival 319.7 ps, 2,753 clock tree cells
   * - clock trees, ``shift`` session
     - \-
     - \-
     - +4.6 (``shift``)
     - 69,078 cells
   * - global route, after repair
     - -0.6
     - -0.6
     - +4.9
     - 0 overflow after 16 extra iterations; 4 slew misses; 69,481 cells
   * - detailed route (extracted)
     - -40.9
     - -1,033.7
     - -4.5
     - 6 router markers after 64 iterations (69 minutes)
   * - ECO, ``func`` session (before its repair)
     - -40.9
     - -1,033.7
     - -4.5
     - repair: 32 buffers for slew, 93 cells resized and 2 buffers for setup, 148 hold buffers; 600 nets changed
   * - ECO, ``shift`` session (before its repair)
     - \-
     - \-
     - -21.4 (``shift``, TNS -368.3)
     - repair: 69 hold buffers; 849 nets to route and 39,432 kept nets around them

The router's six markers after detailed routing are end-of-line keep-outs on M4 at x = 18.239 um, y = 170.3 to 171.8 um, between the read-data pins of lane 0's upper FIFO macro (``read_word_high``) and the nets that leave them.

``check-clocks`` on detail_route.odb with detail_route.spef: ``core_clk`` insertion 363.3 ps (limit 350; register arrivals 298.8 to 363.3 ps), skew 64.5 ps; forwarded clocks 124.7 to 140.0 ps, capture skew 3.5 to 11.7 ps. Against run route-1 (394.5 ps) the trunk and tree changes gained 31 ps on the routed layout; the routed wires add 20 to 46 ps over the tree stage's estimate.

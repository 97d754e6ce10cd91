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

After the ECO stage
-------------------

- ECO ``shift`` session: pass 1 of the detailed route ended with 4 markers after 20 iterations; pass 2 took the 6 nets that they named off their wires, gave them back their global routes, and ended with 8 markers, all end-of-line keep-outs on M4 at x = 18.239 um, y = 170.4 to 171.8 um (lane 0's upper FIFO, ``read_word_high`` pins). ``shift`` hold after the route: +5.0 ps at FF.
- Final stage (fill, GDS, extraction), ``func``: setup -13.9 ps at SS (TNS -159.6 ps), hold +5.0 ps at FF and +22.4 ps at SS; 32 slew misses, no capacitance or fanout miss; 69,732 cells without taps and fill, 50.7%. Latest ``core_clk`` arrival in the final report: 363.5 ps.
- ``make views`` wrote the GDS, LEF, Liberty for SS and FF (one session each), netlist, SPEF and the SDC of both modes.
- The full sign-off run on this layout (so-2) was started with ``--record``; it had not finished when this record was written.

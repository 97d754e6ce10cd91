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

Sign-off (run so-2)
-------------------

``signoff run signoff/osu_xc.toml -j 6 --record`` in the project's checkout (lock compared and passed). Lines that failed or stood open, notes left out:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1333 s
           fail slew/func/SS: 32 pins over; worst g_lane[0].u_frame_writer.config_start_reg/D 0.4521 ns (at most 0.32)
           fail slew/func/TT: 19 pins over; fail slew/func/FF: 18 pins over (and the same in shift)
   FAIL  slack        38 of 42 items passed, 1341 s
           fail pending/hold/func/FF: nothing fails under the pending row osu_xc:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF, pending/output_hold/shift/FF: the same
           fail setup/func/SS: -0.013896 ns (at least 0), g_lane[3].u_frame_writer.stage_read_pointer[0]_reg/QN to u_frame_memory.g_bank[5].u_bank.u_ram.u_macro/wd_in[75]; 27 of 28353 endpoints miss, by 0.1596 ns in all
   FAIL  ir           0 of 2 items passed, 2400 s
           fail drop/VDD: 8.9089 % (at most 3), 62.4 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 10.135 % (at most 3), 70.9 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)
   FAIL  routing      5 of 6 items passed, 3701 s
           fail rules/Lef58EolKeepOut/M4: 4 in .../routing/violations.txt: _012854_ and g_lane[0].u_lane_receiver.read_word_high[43] at 18.239 171.636 um, ...
   figures: ... cell_area_um2=10827 wire_length_um=9.1054e+05 power_mw=167.54 period_ns=1 setup_slack_ns=-0.013896 hold_slack_ns=0.001525 ...
   SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: routing, ir, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The run read signoff/pending as it stood at its start (route-1's rows), so the three hold rows were stale and ir and routing had no row. The list was then brought up to date.

Project checks on final.odb with final.spef: ``check-clocks`` FAIL, ``core_clk`` insertion 363.5 ps (limit 350), skew 64.5 ps, lanes 124.7 to 139.9 ps, 3.5 to 11.7 ps; ``check-lane-sheet`` PASS, 124.8 ps; ``check-scan`` PASS, 16 chains, 13,018 registers; ``check-xprop`` PASS; ``check-slvt`` PASS, 8.57% on place.odb; ``check-utilization`` PASS, 48.00%; ``check-ir`` PASS, VDD 1.25% (8.8 mV), VSS 1.50% (10.5 mV), with so-2's power table and the specification's macro power.

Estimate against extraction (run est-1)
=======================================

In run route-3 the worst setup slack was -0.6 ps at global routing and -40.9 ps on the same netlist once it was routed in detail and extracted by OpenRCX, so the repair before routing aimed at the wrong numbers. Run est-1 compares the estimates with the extraction on route-3's detailed-route database (detail_route.odb and detail_route.spef, before the ECO stage), with one netlist and one placement, so only the parasitics differ. It was run by hand in an OpenROAD session (``func`` constraints, SS only, four threads): the 400 worst endpoints of each path group with the extracted SPEF, with placement estimates, and with estimates from a fresh global route of the same database, first with the platform's layer RC and then with the fitted values below.

Layer RC
--------

``scripts/fit_layer_rc.py`` fits each layer's resistance and capacitance per um, and each via's resistance, to the extracted totals of the 16,475 routed signal nets longer than 5 um, from the routed length on each layer and the vias of each net.

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - fitted R (ohm/um)
     - platform C (fF/um)
     - fitted C (fF/um)
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.165
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.159
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.210
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.198
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.198
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.204

The via resistances came out as the platform's (17.2, 11.8 and 8.2 ohm). Over whole nets, the platform's values gave 0.97 of the extracted capacitance for nets of 5 to 20 um and 1.13 for nets over 100 um, because the long nets run on M6 and M7 over the banks, among the crossbar's other wires. The flow now sets the fitted values (``layer_rc`` in flow/settings.tcl) wherever it estimates.

Slack
-----

Extracted slack less estimated slack, at the endpoints common to all tables (1,248):

.. list-table::
   :header-rows: 1

   * - estimate
     - mean (ps)
     - 30 worst endpoints, mean (ps)
     - worst single endpoint (ps)
   * - global route, platform RC
     - +1.5
     - -31.2
     - -74.4
   * - global route, fitted RC
     - +0.4
     - -33.6
     - -64.2

The fit removes the mean error, but not the error on the worst paths. Those end at the far banks' write data (bank 11 ``wd_in[118]``, bank 5 ``wd_in[4]``) and at the queue manager's free-slot groups, and lose it on a few long nets of the write crossbar. One of them, ``net16138`` (29 loads), has 157 um of routed wire on M2 to M6 with 196 vias and 6.7 kohm extracted, and its driver-to-load delay was 78 ps extracted against 51 ps estimated. The detailed routes of these nets are longer and change layers more often than their global routes. The flow therefore repairs at global routing with a setup margin of 35 ps (``route_setup_margin``), which is the measured mean loss of the 30 worst endpoints.

Clock
-----

The latest ``core_clk`` register arrival was 363.3 ps extracted, 372.8 ps estimated from the global routes and 330.8 ps estimated from placement (clock wires on M5), the estimate that the clock tree stage builds and reports with. The largest difference per register, 44.9 ps, is at ``g_port[0].u_egress_port.read_data[90]_reg``, at the far north-east end of the tree; registers of lane 0's frame writer lose 32 ps. So the clock tree stage sees the tree 30 to 45 ps faster than it will be, while the global-route estimate is 9.5 ps pessimistic. Of the routed clock wire, 35% is on M2 and 27% on M3 (pin access at the 13,105 sinks), and the clock nets average 58.6 ohm per um with their vias, against the 19.3 ohm per um of M5 in the estimate. The tree itself is not changed in this record.

Not done
--------

- The comparison was made on route-3 only, before its ECO stage, and has not yet been repeated on a run built with the fitted values.
- The per-net comparison of global and detailed routes (length and vias of each net) was made by hand for eight nets only.

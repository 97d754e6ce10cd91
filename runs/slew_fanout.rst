Slew misses and the select nets of the bank write data
======================================================

Route-4's detailed route ended with 331 pins over the slew limit at SS, where global routing had reported none after its repair (runs/route_4.rst). This record gives the cause, read on route-4's databases with OpenSTA and odb, and run fo-24, which tested the fix on route-4's placed database. Scripts were run by hand from a scratch folder; the figures below are from their logs.

Cause
-----

``report_check_types -max_slew`` on route-4's extracted database (``detail_route.spef`` at SS) lists 331 pins on 20 nets, each driven by a buffer that placement repair made (one by a register). Eleven nets of 38 to 119 loads hold 301 of the pins; the nine others have one to eight loads. The two largest read in full, ``net14833`` (114 loads) and ``net14714`` (101 loads), are write-data select nets of bank 3: a ``BUFx10`` drives the ``AO22x1`` select pins (``B1``) of the bank's write-data mux, in a column about 9 um wide and 35 um tall.

The net ``net14833`` (driver ``place14833``, 114 loads, bank 3's write-data mux):

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - extracted
   * - wire capacitance
     - 35.3 fF
     - 35.1 fF
   * - slew at the far select pins
     - about 120 ps
     - 405 to 422 ps (limit 320)
   * - delay from the driver into the ``AO22x1`` output on the worst path
     - 134.6 ps
     - 241.8 ps

The capacitance agrees; the resistance does not. The detailed route runs on M3 (108.9 um), M2 (74.5 um) and M4 (20.7 um) with 115 V1, 308 V2 and 75 V3 cuts, a comb that reaches each select pin down the column, where the global route models a tree over routing cells that joins the loads of one cell at one point. Such nets carry the worst setup paths into banks 2 and 3 (the two paths read, from ``head_bank_q`` of lane 2's writer through the bank-select logic to ``wd_in[126]``): into bank 3 the select net's wire and the ``AO22x1`` took 192.8 ps extracted, into bank 2 121.9 ps, where the global-route estimate gave about 135 ps for the same step on net14833.

Repair left these nets alone at every stage, since their estimated slew was within the limit, and the constraints set no fanout limit. The change of the placement estimate to the mean of M3 to M6 (named in route-4's record as the likely cause) is not it: the global-route estimate, which uses the routed layers, was just as low.

Fix (commit aebb605)
--------------------

The flow's repair at placement, at global routing and in the ECO stage's ``func`` session now works to a fanout limit of 24 (``signal_max_fanout`` in flow/settings.tcl, PLACEMENT, set by ``set_flow_fanout_limit`` in flow/open.tcl after the constraints are read). The committed constraints still carry no fanout limit, so sign-off judges the design against Liberty's limits only, as before. The shift sessions do not set it: OpenSTA's fanout check crashes under the shift constraints.

Run fo-24 applied the limit to route-4's placed database (``place.odb``, two threads) and repeated the placement stage's repair:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (placement estimate)
     - cells added
   * - before (route-4's placement)
     - +7.1 ps
     - \-
   * - ``repair_design`` with the limit: 960 nets over 24 loads, 1,986 buffers
     - -164.6 ps
     - 1,986
   * - ``repair_timing -setup``
     - +0.1 ps
     - 1,995
   * - fanout misses left, slew misses
     - 4, 0
     - \-

Not tested: the effect on global-route and extracted timing and on the slew misses after routing. Run close-1 is the first routed run with the limit.

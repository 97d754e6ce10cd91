Clock layers in the central channel
===================================

Run clock-tree-5 put each macro clock buffer at its pin, and its global route then put the latest ``core_clk`` register at 357.6 ps at SS, against 339.9 ps in close-2's global route and the 350 ps limit on the routed layout. The register tree's root net, ``clknet_0_clock_regs`` from ``clkbuf_0_clock_regs`` at the core centre to the two level-1 buffers 60 um east and west of it, had 29.6 um of M2 and 35.3 um of M3, although the clock layers were M4 to M7. All three pins of that net lie in the central channel between the two rows of banks. This run finds why and moves the clock tree above its leaves to M5 to M7.

Cause
-----

We global-routed the clock tree database of clock-tree-5 (commit 8619e3d) in sessions of our own with the stage's layer adjustments and iterations, and read the nets' guides. The sessions were scratch scripts in the build folder and are not kept. Guide lengths below are summed over the guide boxes, as in the clock-tree-5 record, so a net's pin vias count 0.57 um a layer and pin.

- Routed alone, the root net took 119.7 um of M4 and nothing on M2 and M3 beyond its pin vias. Routed with the clock nets (1,683 routed) and no signal net, it did the same. The router therefore applies the clock layer range to this net when the range has room.
- In the full route the root net's M2 and M3 guides are runs of up to 2.3 um between jogs in y from 87.2 to 98.0 um, spread along the whole net, not at its pins. The router placed parts of the net below its range and reported no overflow.
- Between x 99.8 and 218.9 um and y 87.2 and 98.0 um, the global routes of every net filled about 91% of the M4 tracks left after the layer adjustment, 87% on M2 and 77% on M6, in clock-tree-5's global route and in close-2's alike. Close-2's root net ran on M4 through the same channel.

Which clock nets lose in that channel depends on the order of the route more than on the macro buffers. Global routes of the same database that differed only in ``-critical_nets_percentage`` (which changes the order of the nets) moved the root net between its pin vias only and 22.2 um of M2, and the latest register between 338.6 and 355.7 ps. A clean root net did not give an early register: at 2% and 5% the root net was clean and the latest register came 10.8 and 15.8 ps later than in close-2, on level-5 and level-7 nets of the same channel whose pins are those of close-2 (at 2%, ``clknet_5_13_0_clock_regs`` took 34.8 ps from its driver to ``clkbuf_7_55__f_clock_regs``, where close-2's took 5.7 ps to the nearer ``clkbuf_7_53__f_clock_regs``).

Fix
---

The clock layers are now M5 to M7 (``clock_layers``). The router gives a clock net that drives registers the signal layers, so the change moves the nets of the tree above its leaves, whose east-west runs go from M4 and M6 to M6 alone. M6 has the room that M4 lacks in the channel, and less resistance (0.0119 against 0.0180 kilohm per um in the fitted layer RC). The clock tree stage still estimates clock wires on M5, which lies in the new range.

.. list-table:: Global route alone of clock-tree-5's cts.odb, two threads (latest register at SS, global-route estimate)
   :header-rows: 1

   * - route
     - root net M2, M3 (um)
     - latest register (ps)
     - register spread (ps)
     - overflow
   * - close-2's cts.odb, clocks on M4 to M7 (close-2's stage)
     - 1.7, 1.7
     - 339.9
     - 54.2
     - 0
   * - clocks on M4 to M7 (clock-tree-5 record)
     - 29.6, 35.3
     - 358.4
     - \-
     - 0
   * - M4 to M7, critical nets 1%
     - 8.0, 13.1
     - 343.8
     - 51.8
     - 0
   * - M4 to M7, critical nets 2%
     - 1.7, 1.7
     - 350.7
     - 62.2
     - 0
   * - M4 to M7, critical nets 3%
     - 22.2, 17.1
     - 338.6
     - 45.6
     - 0
   * - M4 to M7, critical nets 5%
     - 1.7, 1.7
     - 355.7
     - 65.6
     - 0
   * - M4 to M7, ``-use_cugr``
     - 1.7, 1.7
     - \-
     - \-
     - 26,482
   * - clocks on M5 to M7
     - 1.7, 1.7 (131.1 on M6)
     - 336.0
     - 51.4
     - 0

The router's critical nets were not taken: the order that they set decides which clock nets lose, and no share kept every branch clean. The CUGR router left 26,482 overflows.

The stages
----------

After the merge of main's global route stage (long-net repeaters), ``make cts`` and ``make global_route`` ran on a copy of close-2's place.odb with ``THREADS=4`` (commit 5c5fd31, ``-o`` on place.odb). The clock tree stage estimates wires from set_wire_rc alone, and its database came out as clock-tree-5's: cts.rpt, cts_shift.rpt and cts_latency.rpt are the same to the last digit. Its clock figures are therefore those of the clock-tree-5 record (latest register 323.4 ps at SS, worst macro clock pin slew 17.7 ps at TT). The global route of the stage is the same route as the two-thread session above (1,063,288 um, overflow 0).

The clock pins were read on global_route.odb with the global-route estimate (the flow's layer RC), one session at SS and one at TT, as in the clock-tree-5 record. The middle column is clock-tree-5's global route stage, before main's long-net repeaters.

.. list-table:: Global route stage, close-2's placed database
   :header-rows: 1

   * - figure
     - close-2
     - clock-tree-5 (M4 to M7)
     - this run (M5 to M7)
   * - root net, M2 and M3 (um)
     - 1.7, 1.7
     - 29.6, 35.3
     - 1.7, 1.7 (131.1 on M6)
   * - ``core_clk`` registers, SS, earliest and latest
     - 285.7 to 339.9 ps
     - 295.9 to 357.6 ps
     - 284.8 to 336.3 ps
   * - latest ``core_clk`` macro pin, SS
     - 343.7 ps
     - 339.2 ps
     - 326.2 ps
   * - worst macro clock pin slew, TT and SS
     - 67.0, 70.5 ps
     - 19.0, 24.4 ps
     - 19.0, 24.4 ps (banks 18.4, 23.7 ps)
   * - ``rx_fclk0`` to ``rx_fclk3`` registers, SS, latest and spread
     - 148.6, 138.5, 142.2, 152.1 ps; 10.6 ps at most
     - \-
     - 149.6, 139.4, 145.1, 150.2 ps; 12.2 ps at most
   * - setup WNS at SS before repair
     - -82.2 ps
     - -110.1 ps
     - -100.0 ps
   * - after repair: setup WNS at SS, hold WNS at SS and FF
     - +5.8, +12.9, +3.9 ps
     - +11.7, +24.2, +4.9 ps
     - +8.8, +20.0, +4.8 ps
   * - overflow; slew, capacitance and fanout misses
     - 0; 0, 0, 4
     - 0; 0, 0, 4
     - 0; 0, 0, 4

The stage put 98 long-net repeaters, 301 slew buffers on 150 nets and 125 hold buffers. The latest register is 3.6 ps earlier than in close-2's global route, and the macro pins keep the slew of clock-tree-5. The latest lane macro pin (``rx_fclk0``) reads 157.2 ps.

Not run
-------

Detailed routing, the ECO and final stages, extraction, the project's checks and sign-off were not run on this database, so the routed insertion is not known (close-2 routed 6 ps later than its global-route estimate). The change also reaches placement, whose stamp reads the routing settings, and the ECO stage's global routes. Neither a placement nor an ECO stage was run with it. A global route alone of close-2's own cts.odb with M5 to M7 (four threads, no repair) kept that root net on its pin vias in M2 and M3 as well (120.8 um on M6), with overflow 0, and put the latest register at 342.5 ps, where the same route with M4 to M7 read 339.9 ps (clock-tree-5 record). The layers hold the root net on two trees, but the latest register still moves by a few ps with the route, so a closing run should read the clock nets at global route before detailed routing.

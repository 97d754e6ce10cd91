Slew on extracted wires: long-net repeaters and the electrical round
====================================================================

Close-2 ended with 8 slew misses at SS (worst 322.8 ps against 320), none at TT or FF. This record reads their cause on close-2's databases and gives the two changes of commits dbbde4b to 2b0f5cb: repeaters on long nets at global route, and an electrical repair round on the extracted parasitics in the ECO stage. Both were tried on close-2's databases by scratch sessions (copies of the stage scripts, three to six threads); the figures below are from their logs. The closing run reads the result on a full build.

Cause
-----

The 8 pins lie on two nets, each driven by a buffer that placement repair made, with select pins of the write-data muxes in two channels of the north bank row as loads:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - farthest load (um)
     - pins over
     - global-route estimate (ps)
     - extracted before the ECO stage (ps)
   * - ``net15475``
     - ``place15475``, BUFx5
     - 155
     - 4 (``_074003_/B2`` and three more)
     - 212.4
     - 330.8
   * - ``net14951``
     - ``place14951``, BUFx10
     - 171
     - 4 (``_074181_/B2`` and three more)
     - 213.1
     - 327.5

Neither is a comb. ``net15475`` runs from its driver at (92, 56) north through the central channel to loads at y 160: its detailed route has 105.6 um of M3, 41.6 um of M6 and 13.7 um of M2, and its global route planned 109.4 um of M3 and 42.8 um of M6, so the routed shape is the one that the estimate timed. The estimate is low per um of wire: 28.1 fF of wire against 33.9 fF extracted (21% more, the coupling of a long M3 run among the banks), and the far loads' slew is 1.56 times the estimate. The threshold-voltage stage's SL driver (BUFx5 SL) took the worst pin from 330.8 to 322.8 ps. With the extraction of close-2's eco.odb, a stronger driver alone leaves the wire's share:

.. list-table:: ``net15475``, worst load at SS, close-2's eco.spef
   :header-rows: 1

   * - driver
     - BUFx5 SL
     - BUFx6f SL
     - BUFx8 SL
     - BUFx10 SL
     - BUFx12f SL
     - BUFx16f SL
     - BUFx24 SL
   * - slew (ps)
     - 322.8
     - 315.8
     - 307.8
     - 302.8
     - 299.8
     - 296.0
     - 294.3

Of the nets with a load more than 100 um from their driver, 54 had a global-route estimate above 200 ps on close-2's detailed route database. Their extracted slew ranged from 173.7 to 330.8 ps, 0.84 to 1.56 times the estimate; the two nets above were the only ones over the limit.

Change at the source: repeaters on long nets
--------------------------------------------

The global route stage now gives each net with a load more than 100 um from its driver (``long_net_reach``) and an estimate above 200 ps (``long_net_slew``, 320 ps over 1.56) a BUFx6f repeater halfway between the driver and the centroid of its far loads (the loads beyond half the farthest load's distance), ahead of the repair (flow/repeaters.tcl). Each half then carries about a quarter of the wire's RC.

On close-2's clock tree database (run gr-1, global route stage of dbbde4b, three threads):

.. list-table::
   :header-rows: 1

   * - figure at global route, SS
     - close-2
     - gr-1
   * - setup WNS before repair
     - -82.2 ps
     - -82.2 ps (the repeaters come after this report)
   * - long-net repeaters
     - \-
     - 99
   * - slew repair after them
     - 348 buffers on 192 nets
     - 286 buffers on 141 nets
   * - setup WNS after repair, hold WNS at SS and FF
     - +5.8 ps, +12.9 ps, +3.9 ps
     - +20.8 ps, +13.1 ps, +3.9 ps
   * - overflow, cells
     - 0, 73,275
     - 0, 73,312

To judge the estimate of the new shape before a full route, the same rule was applied to close-2's detailed route database (run exp-1: the 54 nets with a load beyond 100 um and a global-route estimate above 200 ps got a repeater each in a scratch copy of the ECO stage, which routed the changed nets, repaired hold and extracted). The estimate is read after the incremental global route, on the driver's half and the repeater's half of each net:

.. list-table:: The 54 long nets of close-2, worst load at SS
   :header-rows: 1

   * - figure
     - before (one driver)
     - after (driver and repeater)
   * - global-route estimate, worst net
     - 308.3 ps
     - 139.8 ps
   * - extracted, worst net
     - 330.8 ps (``net15475``)
     - 172.7 ps
   * - extracted over estimated, median and largest
     - 1.08, 1.56
     - 1.07, 1.50
   * - ``net15475``: estimate and extraction, driver's half and repeater's half
     - 212.4, 330.8
     - 55.6 and 86.1, 65.9 and 81.8
   * - ``net14951``
     - 213.1, 327.5
     - 61.9 and 77.6, 65.7 and 82.4

The ratio stays as it was, but the slew on each half is so far under the limit that the largest ratio no longer matters. Setup at SS read -18.2 ps after exp-1's extraction (close-2's detailed route: -19.2 ps), with no setup repair in that session, and its route ended with 0 markers.

Change on the routed layout: the electrical round
-------------------------------------------------

The ECO stage reads the slew and capacitance misses from the extraction and repairs each net: first the weakest stronger master of its driver's function that leaves 5% of the limit at every load of the extracted net, and otherwise a repeater as above. The first session does this on detail_route.spef before its timing repair, so the changes are routed with its hold buffers. After the shift session, flow/eco_check.tcl reads eco.odb's extraction at SS, TT and FF in both modes and ends with status 4 on a miss; make then runs an electrical round and checks again, up to two rounds. On close-2's eco.odb, eco_check.tcl reported the 8 pins at SS (330.8 ps before the threshold-voltage stage) and 0 at TT and FF, and ended with status 4.

One round on close-2's eco.odb (run t-2, six and five threads):

.. list-table::
   :header-rows: 1

   * - pin
     - close-2 eco.spef (ps)
     - after the round (ps)
     - repair
   * - ``_074003_/B2``, ``_074978_/B2``, ``_074469_/B2``, ``_075508_/B2``
     - 330.8, 330.8, 330.7, 330.3
     - 181.0, 181.0, 181.1, 180.5
     - driver ``place15475`` from BUFx5 to BUFx10 SL (302.8 ps on the old route, 5.4% to spare)
   * - ``_074181_/B2``, ``_074592_/B2``, ``_075155_/B2``, ``_075687_/B2``
     - 327.5, 327.5, 327.4, 327.1
     - 90.6, 90.6, 90.5, 90.0
     - no master left 5%: repeater ``eco_repeater25439`` (BUFx6f) for 6 far loads

The round's hold repair added 3 hold buffers (hold had fallen to -5.4 ps at bank 2's ``wd_in[2]`` behind the faster select), setup at SS stayed +1.3 ps and hold at FF ended at +5.0 ps, and eco_check.tcl then read 0 slew and 0 capacitance misses at SS, TT and FF in ``func``. The shift check was not run on it.

What failed on the way
----------------------

- ``insert_buffer -location`` stopped the session with SIGFPE in ``Opendp::pointOffMacro`` when the detailed placer had not read the rows in that session. A ``check_placement`` before the first repeater cured it; repeaters are also kept off the macros and their halos.
- The round's detailed route stopped with DRT-1231 on the scan enable pins that close-2's shift session had met (``net22159``, then ``net22152`` and ``net21857``); the retry on pin access serves the round as well, and the round keeps the nets that the shift session named.
- The first round (test-1) ended with ``unrouted nets remain``: the input net of a new hold buffer (``_031478_``, two cells from its driver) had no global routes after the incremental route, although its pins had changed, and the detailed router left it open. Routing every net globally before the round (t-2) did not change that. Every session now gives such a net guides on M1 to M3 over the gcells of its pins, and a round that fails restores the database before it. The next round (t-4, scripts of commit 2b0f5cb, which still routed every net globally first) gave ``_031478_`` those guides, routed with 0 markers in 20 iterations and passed its checks: setup +1.3 ps at SS, hold +5.0 ps at FF. The global route of every net was then taken out again (commit a826b13), since it changed nothing.

Not checked here: the electrical round's shift-mode check.

On a full build
---------------

Run close-3 (runs/close_3.rst) built both changes from a clean clone. Its global route gave 98 nets a repeater, and the extraction after detailed routing showed no slew or capacitance miss at SS or FF in the ECO stage's first session, nor at SS, TT or FF in either mode after its route, so no electrical round ran. Setup at SS read +8.8 ps at global route and -3.3 ps extracted, 12 ps apart where close-2's were 25 ps apart. The run stopped later on a hold miss, before sign-off, so sign-off's electrical check has not yet read the change.

Core clock: the latest branch, bank 3 and a far register
=========================================================

Run close-1 failed sign-off's clock slew at one register and missed the ``core_clk`` insertion target of ``check-clocks`` (393.1 ps against 350, register skew 86.6 ps against 80, SS, extracted). This record reads close-1's routed tree and gives the runs that chose the clock tree stage's changes of commit edf7876.

Where the time went in close-1
------------------------------

Read from close-1's final database with its SPEF (OpenSTA, SS, the constraints' derates), clock arrival at every ``core_clk`` sink:

- Most registers arrive at 290 to 330 ps. About 450 registers arrive at 340 to 374 ps, all on the leaves of one branch (``clknet_leaf_548`` to ``clknet_leaf_608``): the branch from ``clkbuf_5_13_0`` at (107, 99) to ``clkbuf_7_55__f`` at (152, 127), in the channel between banks 2 and 3.
- On that branch the level-5 net is 118.9 um of routed wire (68.9 um on M5, 30.8 um on M4), with 112.7 ps of slew at ``clkbuf_7_55__f``; ``clkbuf_7_55__f`` drives 17 leaves. Compared stage by stage with the placement estimate of the same tree, the routed path to ``config_word_data[3]_reg`` is 43 ps later, 21 ps of it on this one net.
- Bank 3's clock buffer hung on that same level-7 net (``clknet_7_55__leaf``), the leaf parent nearest its pin (65.5 um), so its input loaded the latest branch further; its output wire runs 30.7 um on M3 to the pin on the macro's west edge. Bank 3's pin was the latest sink, at 393.1 ps.
- The register that failed the clock slew, ``g_port[0].u_egress_port.read_data[82]_reg``, was put by the tree builder on a leaf (``clknet_leaf_1215``) whose buffer was 51.5 um away, with two lane 3 registers and a dummy load. It did not move after the tree stage (same place in the tree, global route and final databases). On the tree stage's database it was the only register more than 35 um from its leaf buffer; 306 sat 10 to 20 um away and 13,600 within 10 um.

Runs
----

Each run built the tree again on close-1's placed database (which the clean build of the new commit reproduces, since no input of the stages up to placement changed), with flow/cts.tcl and the settings as listed, two or three threads. Its clock arrivals were then read twice by a short OpenSTA session on the tree stage's database: with wires estimated from placement, and after a global route of the whole design (the flow's layer adjustments) with the global-route estimate. Arrivals are the late rising arrival at SS with the constraints' derates, in ps, over all ``core_clk`` sinks, macros included.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement estimate: earliest to latest (99th percentile)
     - global-route estimate: earliest to latest (99th percentile)
     - latest macro, global-route estimate
   * - B
     - close-1's own tree stage database (commit 47f9756)
     - 277.5 to 338.7 (319.8)
     - 288.2 to 379.9 (352.0)
     - 373.5, bank 3
   * - E0
     - far registers move to a leaf within 30 um; a macro's buffer takes the leaf parent with the least arrival plus 0.5 ps per um of distance
     - 277.5 to 323.1 (318.0)
     - 285.5 to 345.8 (333.6)
     - 340.7, bank 4
   * - E1
     - E0 with ``-obstruction_aware``
     - the same tree as E0, to the picosecond
     - the same as E0
     - the same as E0
   * - E2, E3
     - E0 and E1 with BUFx16f added to the tree's buffer list
     - stopped: the tree builder made no separate root buffer for the register tree, which the stage expects
     - \-
     - \-
   * - F1, F3
     - E0 with a BUFx16f root buffer (F3 also with F2's change)
     - stopped, as E2
     - \-
     - \-
   * - F2
     - E0 with every buffer above the leaves set to BUFx16f after the tree is built
     - 284.1 to 331.2 (327.2)
     - not run
     - \-

Against the routed and extracted close-1 (registers 287.2 to 373.8 ps, bank 3 at 393.1 ps), run B's global-route estimate was 6 ps late at the registers and 20 ps early at bank 3; the placement estimate was 35 to 55 ps early. The global-route estimate is the better guide to the routed tree.

In E0, two registers moved: the egress register above (51.4 um from its leaf buffer, now 14.6 um from another) and ``u_config_unit.buffer[416]_reg`` (31.2 um, now 3.7 um, on a leaf of the same clock gate). The bank clock buffers now hang on leaf parents whose clock arrives at 253 to 261 ps; bank 3 took ``clknet_7_62__leaf`` (67.0 um), off the late branch. In the global-route estimate the latest sinks are now registers on ``clknet_leaf_585`` to ``clknet_leaf_599`` (345.8 ps), below ``clkbuf_7_53__f``, which stands at (113, 100) south of bank 1 and drives leaves in the channel between banks 2 and 3: the leaf stage there takes 55.9 ps.

In F2 the larger input of the BUFx16f buffers made the leaf parents 6 to 8 ps later (their clock at 260 to 268 ps against 253 to 261 ps in E0), and the latest sink came 8 ps later than E0 at placement, so it was not taken.

Taken: E0's two changes (commit edf7876). Its estimate leaves little margin under 350 ps, so the routed result is read in the closing run close-2.

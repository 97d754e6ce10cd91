Macro clock pins: slew at the bank macros
=========================================

In run close-2 the bank macros' own clock pins read up to 63.2 ps of slew at TT on the routed, extracted layout (bank 2; bank 5 59.7 ps, bank 4 55.7 ps). Sign-off holds register clock pins to 60 ps at TT and does not count macro pins, so this passed unseen. We hold the macro pins to the same 60 ps. The ``core_clk`` insertion had 4.1 ps of margin in close-2 (345.9 ps at the latest register, 345.5 ps at bank 2's pin, SS), so the change must not make a macro pin or a leaf later.

Cause
-----

The clock tree stage gives every macro clock pin a BUFx16f of its own on a leaf parent net, and up to close-2 that buffer stood halfway between the parent's driver and the pin. For the banks with a far parent the output wire from the buffer to the pin was long: 42.1 um for bank 2, 36.4 um for bank 5 and 34.2 um for bank 4, measured from the buffer's centre to the pin. That wire, with the macro's 25 fF clock pin at its end, sets the slew. The input wire carries only the buffer's 2.5 fF.

Calibration
-----------

We read every macro clock pin of close-2 twice with OpenSTA and the constraints' derates: on its clock tree database (cts.odb) with the flow's placement estimate (the fitted layer RC, clock nets on M5), and on final.odb with final.spef, each at TT and at SS with one corner loaded. The session script was a scratch script in the build folder and is not kept.

.. list-table:: close-2, clock tree estimate against the extracted final layout
   :header-rows: 1

   * - pin
     - buffer to pin (um)
     - slew at TT, estimate, extracted (ps)
     - slew at SS, estimate, extracted (ps)
     - arrival at SS, estimate, extracted (ps)
   * - bank 2
     - 42.1
     - 44.1, 63.2
     - 48.5, 67.4
     - 318.1, 345.5
   * - bank 5
     - 36.4
     - 44.6, 59.7
     - 48.7, 62.9
     - 314.5, 334.8
   * - bank 4
     - 34.2
     - 43.0, 55.7
     - 47.2, 59.1
     - 325.3, 340.2
   * - bank 3
     - 23.2
     - 29.5, 31.9
     - 34.2, 36.2
     - 316.3, 341.4
   * - bank 0
     - 15.8
     - 24.8, 31.8
     - 29.7, 36.0
     - 310.0, 332.1

Over all 33 macro clock pins the extracted slew at TT was 0.92 to 1.43 times the estimate. The ratio grows with the output wire: 0.94 to 1.25 for the 18 pins within 10 um of their buffer, 1.29 to 1.43 for the three banks above 34 um. The check's own estimate (platform layer RC) read 0.87 to 1.31 times the extracted slew, and 72.4 ps for bank 2. The ``core_clk`` macro pins arrived 3 to 27 ps later at SS extracted than estimated, the most at bank 2.

Taking the worst ratio, 1.43, a pin stays under 60 ps routed when the flow's estimate reads under 42 ps at TT. We aimed lower, under 30 ps estimated, which would hold up to a ratio of 2. Only a short output wire gets there: every pin with its buffer within 10 um read at most 25.8 ps extracted at TT.

Change
------

The buffer now stands 3 um outside the macro edge that holds the pin, level with the pin (``clock_macro_buffer_gap``). It still takes the leaf parent with the least sum of the clock's arrival at the driver and a weight per um of distance, now measured from the driver to the buffer. With the buffer at the pin the parent drives the whole wire, so the weight was chosen again.

Before running the stage we took close-2's clock tree database, removed the 33 macro buffers and hung them again by the new rule, then read the flow's estimate at SS. Against close-2's own database:

.. list-table:: close-2's tree, macro buffers hung again (flow's estimate, SS)
   :header-rows: 1

   * - variant
     - worst macro slew (ps)
     - latest ``core_clk`` macro pin (ps)
     - latest register (ps)
     - register arrivals moved (ps)
   * - close-2 as built (halfway, 0.5 ps/um)
     - 48.7
     - 325.3 (bank 4)
     - 323.4
     - \-
   * - halfway, 0.5 ps/um, chosen again
     - 49.6
     - 328.4
     - 323.4
     - -3.2 to +3.8
   * - at the pin, 0.5 ps/um
     - 23.1
     - 323.2
     - 323.4
     - -5.6 to +4.3
   * - at the pin, 1.0 ps/um
     - 23.1
     - 318.6
     - 323.4
     - -5.6 to +9.7
   * - at the pin, 1.5 ps/um
     - 23.1
     - 318.6
     - 323.4
     - as 1.0 ps/um

At 0.5 ps/um banks 4 and 5 both hung on ``clknet_7_106__leaf_clock_regs``, 71 and 57 um from its driver, and bank 5 came 8 ps later than in close-2. At 1.0 ps/um bank 4 moves to ``clknet_7_104__leaf_clock_regs`` (60 um, its clock 7.5 ps later at the driver), bank 4 comes 11.7 ps earlier than in close-2 and bank 5 within 0.7 ps of it. The 192 registers that moved by more than 2 ps all stay at or below 316.5 ps, 7 ps under the latest register, which does not move. We took 1.0 ps/um.

The clock tree stage
--------------------

``make cts`` ran on a copy of close-2's place.odb with ``THREADS=4`` (commit 8619e3d). The tree up to the macro buffers is close-2's: the same two registers moved to a nearer leaf, and the leaf parents' arrivals are the same to 0.1 ps. Every macro buffer stands 2.9 to 3.5 um from its pin after detailed placement. A first start of the stage stopped at once with a Tcl parse error, because flow/cts.tcl was edited while OpenROAD was still reading it, and the run above is the second start, with the committed script. The figures below are read the same way as the calibration, on close-2's cts.odb and on the new one.

.. list-table:: Clock tree stage, flow's estimate
   :header-rows: 1

   * - figure
     - close-2
     - this run
   * - worst macro clock pin slew, TT
     - 44.6 ps (bank 5)
     - 17.7 ps (lane 0 upper FIFO, write clock)
   * - worst bank clock pin slew, TT and SS
     - 44.6 ps, 48.7 ps
     - 16.6 ps, 22.0 ps
   * - bank 2, 5 and 4 pin slew, TT
     - 44.1, 44.6 and 43.0 ps
     - 16.6, 16.3 and 16.0 ps
   * - latest ``core_clk`` macro pin, SS
     - 325.3 ps (bank 4)
     - 318.7 ps (bank 3)
   * - ``core_clk`` registers, SS, earliest and latest
     - 278.9 to 323.4 ps
     - 278.9 to 323.4 ps
   * - worst register clock pin slew, TT
     - 22.3 ps
     - 22.5 ps
   * - ``rx_fclk0`` to ``rx_fclk3`` latency (cts_latency.rpt, rising, latest)
     - 142.0, 130.3, 135.5, 146.6 ps
     - 144.3, 132.9, 138.9, 146.8 ps
   * - setup WNS at SS, hold WNS at SS and FF (cts.rpt)
     - +0.2, +16.0, +3.0 ps
     - +0.3, +13.7, +2.6 ps
   * - hold buffers, ``func`` and ``shift``
     - 1,970 and 362
     - 1,950 and 348
   * - shift hold WNS at FF (cts_shift.rpt)
     - +4.5 ps
     - +4.9 ps

The label table's pin comes 10.2 ps later (310.5 ps), on a parent whose driver is 13 um from the buffer (46 um from the pin in close-2), and stays 13 ps under the latest register. The registers of lanes 0 to 2 come up to 3.4 ps later and those of lane 3 within 0.2 ps, because the write clock buffers of the FIFO macros hang on each lane's root net with a longer input wire. The lane trees keep about 100 ps of margin under 250 ps, and the spread of each lane's arrivals grew by at most 1.0 ps.

``check-clocks`` of commit eecea2f on the new cts.odb, with its own estimate:

.. code-block:: text

   FIGURE clock_tree_margin_ps 13.8
   PASS clocks: core_clk insertion 313.4 ps, skew 41.9 ps, macro pin slew at TT 17.2 ps (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), rx_fclk0 150.3 ps, 11.2 ps, 17.6 ps, rx_fclk1 145.8 ps, 2.6 ps, 17.4 ps, rx_fclk2 150.1 ps, 2.5 ps, 17.6 ps, rx_fclk3 150.3 ps, 7.8 ps, 17.4 ps (insertion, skew, macro pin slew at TT), in cts.odb

Global route
------------

``make global_route`` then ran on the new cts.odb with ``THREADS=4`` and the same commit (``-o`` on place.odb and cts.odb). Its stage reports against close-2's:

.. list-table:: Global route stage (global_route_before_repair.rpt, global_route.rpt)
   :header-rows: 1

   * - figure
     - close-2
     - this run
   * - overflow
     - 0
     - 0
   * - setup WNS at SS before repair, TNS
     - -82.2 ps, -6,473.6 ps
     - -110.1 ps, -8,623.5 ps
   * - hold WNS at FF before repair
     - -2.7 ps
     - -9.0 ps
   * - slew repair; setup repair reached; hold buffers
     - 348 buffers on 192 nets; +34.2 ps; 115
     - 353 buffers on 200 nets; +31.5 ps; 217
   * - after repair: setup WNS at SS, hold WNS at SS and FF
     - +5.8, +12.9, +3.9 ps
     - +11.7, +24.2, +4.9 ps
   * - worst setup endpoint after repair
     - ``u_config_unit.result_q[13]_reg`` (+5.8 ps)
     - bank 10's write data from ``g_lane[2].u_frame_writer.stage_read_pointer[1]_reg`` (+11.7 ps)
   * - slew, capacitance and fanout misses
     - 0, 0, 4
     - 0, 0, 4

The clock pins were read on both global_route.odb files with the global-route estimate (the flow's layer RC), in the same way as above:

.. list-table:: Global-route estimate, clock pins
   :header-rows: 1

   * - figure
     - close-2
     - this run
   * - worst macro clock pin slew, TT
     - 67.0 ps (bank 5; bank 4 61.0, bank 2 57.5)
     - 19.0 ps (lane 0 lower FIFO, write clock; banks at most 18.6)
   * - worst macro clock pin slew, SS
     - 70.5 ps
     - 24.4 ps
   * - latest ``core_clk`` macro pin, SS
     - 343.7 ps (bank 4)
     - 339.2 ps (bank 3)
   * - ``core_clk`` registers, SS, earliest and latest
     - 285.7 to 339.9 ps
     - 295.9 to 357.6 ps
   * - worst register clock pin slew, TT
     - 26.8 ps
     - 26.9 ps

The macro pins read as intended, but every ``core_clk`` register came 10 to 18 ps later in this global route than in close-2's, and the latest one 7.6 ps over the 350 ps limit. Nearly all of it lies above the macro buffers. The register tree's root net, ``clknet_0_clock_regs`` from ``clkbuf_0_clock_regs`` to the two level-1 buffers, has the same pins in both runs, but this global route gave it 35.3 um of M3 and 29.6 um of M2 where close-2's used 1.7 um of each, although the clock layers are set to M4 to M7, so the level-1 buffers' inputs arrive 5.9 and 9.6 ps later and every leaf below follows. The long input wires of this change show at the buffers that drive a macro buffer's parent net: ``clkbuf_7_104__f`` and ``clkbuf_7_106__f`` (banks 4 and 5 and the calendar) took 2.9 and 2.5 ps longer than in close-2 from input to output, where the level-7 buffers without a macro took at most 1.4 ps longer. A global route alone (the stage's layer adjustments and iterations, no repair) on each clock tree database gave the same: the detour and 358.4 ps on this run's cts.odb, 1.7 um of M2 and M3 and 339.9 ps on close-2's. It therefore comes with the new clock tree database, before any repair at global route. The 66 M2 and M3 guides of the root net lie along the gap between two rows of banks (x 99.8 to 218.9 um, y 87.2 to 98.0 um), and five of the new macro buffers (banks 7 to 11) stand at its southern edge, at y 85.6 um. With those five buffers set back to close-2's places (y 85.1 to 92.9 um, in the same gap) and legalized, another global route alone gave the root net 10.3 um of M2 and 19.4 um of M3, and the latest register 345.6 ps. The root net's layers therefore depend closely on the placement near that gap: close-2's kept it on M4 to M7, and neither this run's nor the mixed one did. The change is not ready for a closing run until the root net is held to the clock layers, or its route is read at global route and found clean. The run record "Clock layers in the central channel" finds the cause and moves the tree above its leaves to M5 to M7.

Not run
-------

Detailed routing, the ECO and final stages, extraction and sign-off were not run on the new tree, so the routed slew and the routed ``core_clk`` insertion are not known. By the calibration above, pins within 10 um of their buffer read at most 1.25 times the estimate, which puts the macro pins near 22 ps at TT routed, with the global-route estimate at 19.0 ps. The routed insertion is the open question: at the clock tree estimate the latest macro pin is 6.6 ps earlier than in close-2 and the registers are unchanged, but in this global route the root net's detour on M2 and M3 put the latest register at 357.6 ps, 7.6 ps over the limit. The clock nets of a closing run should be read at global route, layer by layer, before detailed routing starts. The ECO stage and the hand-off views were not built, and no sign-off was run.

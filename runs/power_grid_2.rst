Power grid and feed points
==========================

Runs ir-1 and ir-exp decided the power grid and the feed points of run route-3. They read the routed layout of run route-1 (commit 416734e RTL, grid of commit 6e1d763), whose M5 straps stood every 10.8 um and whose M8 and M9 straps every 21.6 um a rail.

Sign-off on route-1
-------------------

The full sign-off run on route-1's layout (run so-1, ``signoff run signoff/osu_xc.toml`` at six cores) gave:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2116 s
           fail drop/VDD: 17.829 % (at most 3), 125 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 19.339 % (at most 3), 135 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)

Its solver log gave 168 mW in all. Sign-off's power table (power/instances.tsv) of the same run gives 36 mW for the standard cells and 87 mW for the 24 macros from their Liberty, 4.9 mW for each 32x46 lane FIFO and 2.8 mW for each 256x128 bank. The IR check adds the limits' ``power.macro_mw`` to each macro (sign-off's help: "added to each instance of this macro"), 44 mW more, so each lane FIFO carries 5.5 mW where the specification's power analysis gives it 0.6 mW. The worst drops sit on the eight lane FIFOs, whose small macros draw that current through their few M4 pins.

Diagnosis with the specification's macro power
----------------------------------------------

The static drop of VDD was solved with OpenROAD's analyze_power_grid on the same layout, standard cells at sign-off's figures, macros at the specification's estimates alone (80 mW in all), and the layer and via resistances that sign-off's solver script uses. Each experiment scales some resistances or spreads the feed points; none changes the layout.

.. list-table::
   :header-rows: 1

   * - experiment
     - average drop (mV)
     - worst drop (mV)
     - worst (%)
   * - as routed, one 1.6 um point a bump (sign-off's feed points of run so-1)
     - 18.8
     - 36.2
     - 5.18
   * - each bump as a 16 um pad: five points 3.6 um apart along its strap
     - 9.6
     - 24.5
     - 3.51
   * - M8, M9 and V8 at a quarter of their resistance
     - 7.6
     - 24.5
     - 3.50
   * - M5 to M7 and V4 to V7 at half
     - 16.5
     - 32.1
     - 4.58
   * - M1 to M4 and V1 to V3 at half
     - 18.5
     - 29.8
     - 4.26
   * - pads, M8, M9 and V8 at a quarter, V7 at half
     - 5.2
     - 21.2
     - 3.03
   * - the same and M1 to M4, V1 to V3 at half
     - 5.0
     - 15.6
     - 2.23
   * - pads, M8, M9, V8 at a quarter, M5 to M7 and V4 to V7 at half
     - 3.6
     - 18.1
     - 2.58
   * - pads, M8, M9 and V8 at a quarter, V7 at half, macros at Liberty plus the estimates (sign-off's power)
     - 9.4
     - 69.9
     - 9.98

The average drop sits in M8, M9 and at the feed points: the current of a 43 by 50 um cell of the bump array enters one point of one 1.6 um strap. The worst drop sits beside the core clock's tree buffers near (230, 123), which draw much current in a small area through the 18 nm cell rails and the M2 to M5 via stacks every 10.8 um; halving the lower layers' resistance, as M5 straps twice as dense would, takes most of it away.

Fix
---

- M8 and M9: 1.6 um straps every 7.2 um a rail, three times as dense (the layers' maximum width is 2.0 um, so the straps do not widen).
- M5: straps every 5.4 um, twice as dense.
- Feed points: each bump is a 16 um pad that joins every M9 strap of its net under it, at points every 3.6 um along those straps (flow/feed_points.tcl, doc/integration.rst).
- The project's check ``check-ir`` (scripts/check_ir.tcl) solves both rails with the specification's macro power and sign-off's feed points. On route-1's layout and the old feed points it read 5.17% for VDD and 5.06% for VSS (FAIL), within 0.01 point of the experiment above.

Sign-off's own IR figure cannot meet 3% with the kit's placeholder macro power counted on top of the estimates (9.98% in the last experiment); that item stands in signoff/pending with its figure.

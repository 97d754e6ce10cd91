Close-1: the closing run from a clean checkout
=============================================

Run close-1 is ``make signoff THREADS=8`` in a fresh clone of the repository with an empty build folder (its own folder under /var/cache, linked as build/), started at 22:01 UTC at commit aebb605. It rebuilt every stage to GDS and the views, ran ``signoff run signoff/osu_xc.toml --record`` and then every project check (``make check-all``).

The checkout did not stay at aebb605. Run eco-4, on route-4's database, showed that the ECO stage of aebb605 loses setup (runs/eco_4.rst), so the clone was moved by ``git pull`` to commit d5fcb84 while the detailed route ran, before make reached the ECO stage. d5fcb84 differs from aebb605 in flow/eco.tcl and in documents only, so every stage before the ECO stage had the same inputs as under d5fcb84, and make, which compares the content of each stage's inputs, ran the ECO stage and all later ones with d5fcb84's scripts. Before sign-off started, the clone was moved again to commit 47f9756, which changes signoff/pending, the run records and flow/ documents only. The run is therefore the clean build of commit 47f9756.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-4
     - close-1
   * - cells after synthesis
     - 64,955
     - 64,955
   * - placement: setup WNS at SS, cells
     - +7.1 ps, 65,037
     - +1.4 ps, 67,450 (960 nets buffered to the fanout limit of 24)
   * - clock trees: setup WNS at SS, tree cells
     - +8.0 ps, 3,028
     - -0.9 ps, 3,017
   * - global route: setup WNS before and after repair, overflow
     - -48.6 ps, +12.7 ps, 0
     - -145.9 ps, +1.3 ps, 0
   * - detailed route: markers, minutes
     - 0, 69.7
     - 0, 67.5
   * - extracted before the ECO stage: setup WNS and TNS at SS, hold WNS at FF
     - -22.2 ps, -622.6 ps, -7.6 ps
     - -9.8 ps, -16.9 ps, -12.6 ps
   * - ECO stage: setup repair, hold buffers (func, shift), route minutes, markers
     - (eco-4b) 64 cells resized, 80 and 57, 46.2 at four threads, 0
     - 1 cell resized, 32 and 65, 22.6, 0
   * - final stage: setup WNS and TNS at SS, hold WNS at FF, slew misses at SS, cells
     - (eco-4b) +0.4 ps, 0.0, +3.2 ps, 371, 70,802
     - -15.1 ps, -29.2 ps, +2.6 ps, 72, 73,615

The global-route slack after repair (+1.3 ps) came within 11 ps of the extracted slack (-9.8 ps), where route-4 lost 35 ps between the two: the select nets that the global route estimated worst are now buffered to 24 loads (runs/slew_fanout.rst).

The ECO stage's setup repair found 2 endpoints at -9.8 ps and changed one cell's threshold voltage, and its hold repair then put buffers on the same paths. The worst path after the stage (lane 0's ``stage_read_pointer[2]`` to bank 10's ``wd_in[105]``) carries four hold buffers (``hold25537``, ``hold25538``, ``hold25539`` of the ECO stage, ``hold25257`` of global routing, 126 ps together) after ``_068116_``, whose other loads need the delay for hold, and a ``BUFx2`` (``place16013``) that takes 127.8 ps to drive the long net to bank 10.

Sign-off
--------

``signoff run signoff/osu_xc.toml --record`` on the final database ended (the tool's own line):

.. code-block:: text

   SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Passed: lock, design, bench (19 of 19), coverage (99.8% of lines, 99.2% of branches), mutants (93.3%, 95.0% in control), faults, gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, routing (0 markers, no open or short), drc, lvs, power, parasitics, corners, sdc, constrained, exceptions and goals. The items that failed, in the tool's words:

.. code-block:: text

   FAIL clocks       slew/func/TT: 75.922 ps (at most 60), g_port[0].u_egress_port.read_data[82]_reg/CLK; 1 of 13274 pins over
                     slew/shift/TT: the same pin
   OPEN slack        setup/func/SS -0.01513 ns (at least 0), g_lane[0].u_frame_writer.stage_read_pointer[2]_reg/QN to
                     u_frame_memory.g_bank[10].u_bank.u_ram.u_macro/wd_in[105]; 2 of 28704 endpoints miss, by 0.02919 ns in all
   OPEN electrical   slew/func/SS 72 pins over; worst _074087_/B2 0.3756 ns (at most 0.32); TT 20, FF 19; the same in shift
   OPEN ir           drop/VDD 7.5431 % (at most 3); drop/VSS 8.9614 % (at most 3), at lane 1's lower FIFO macro

.. list-table:: Against earlier sign-off runs (SS unless noted)
   :header-rows: 1

   * - figure
     - so-2 on route-3
     - so-4 on eco-4
     - close-1
   * - setup WNS, endpoints missing
     - -13.9 ps, 27
     - -109.9 ps, 102
     - -15.1 ps, 2
   * - hold WNS (FF)
     - +1.5 ps
     - +3.0 ps
     - +2.6 ps
   * - slew misses at SS, TT, FF
     - 32, 19, 18
     - 117, 83, 92
     - 72, 20, 19
   * - router markers
     - 4
     - 0
     - 0
   * - clock pins over the clock slew limit (TT)
     - 0
     - 0
     - 1 (75.9 ps against 60)
   * - IR drop VDD, VSS (sign-off, macros counted twice)
     - 8.9%, 10.1%
     - not run
     - 7.5%, 9.0%
   * - power (workload, TT)
     - 167.5 mW
     - not run
     - 169.2 mW
   * - placed cells
     - 69,732
     - 70,887
     - 73,615

The clock slew miss is new. The leaf net ``clknet_leaf_1215_clock_regs`` (a ``BUFx8`` at x = 101 um) drives two lane 3 writer registers beside it and ``g_port[0].u_egress_port.read_data[82]_reg`` at x = 148.5 um: 113.6 um of wire, read from final.odb. The register sits 47 um from the rest of its leaf; whether the tree builder's clustering or a later move put it there was not traced. No stage after the tree repairs clock nets.

Project checks
--------------

``make check-all`` after sign-off (its own lines):

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 9.39% of 67450 cells (limit 35.0%), LVT 22352, RVT 38766, SLVT 6332, in place.odb
   FAIL clocks: core_clk insertion 393.1 ps over 350.0 ps; core_clk skew 86.6 ps over 80.0 ps; core_clk insertion 393.1 ps,
        skew 86.6 ps, rx_fclk0 144.2 ps, 9.8 ps, rx_fclk1 142.9 ps, 6.0 ps, rx_fclk2 139.9 ps, 5.6 ps, rx_fclk3 140.5 ps, 11.2 ps
        (insertion, skew), in final.odb
   PASS lane_sheet: worst window 129.4 ps (lane 3 at SS, limit 450.0 ps), sheet in build/checks/lane_sheet.rst, from final.odb
   PASS utilization: floorplan 48.26% (target 48% +/- 3), placed 50.63%, core 314.064 x 187.110 um, aspect 1.678, die 318.384 x 191.430 um
   PASS scan: all 16 chains (13167 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.43% (10.0 mV), VSS 1.50% (10.5 mV), limit 3.0%, cells 37.9 mW and macros 43.9 mW, in final.odb

``core_clk`` is later than in route-4 (363.8 ps): bank 3's clock pin reads 393.1 ps, and the register skew rose to 86.6 ps. The far register of the clock slew miss above is one cause of the skew; the macro buffer's distance to its leaf parent was not measured in this run.

After sign-off, ``make check-views`` passed on close-1's views (643 pins; the four macro masters empty in the GDS) and each of its four bad LEF inputs failed as expected.

Time
----

22:01 to 02:58 UTC, 4 hours 56 minutes at eight threads on a machine shared with runs eco-4, eco-4b, so-4 and CI: synthesis to global placement 11 minutes, placement 9, clock trees 11, global route 25, detailed route 78, ECO stage 46, final stage 13, views and feed points 20, sign-off about 55 (``signoff`` at its default core count), project checks 27.

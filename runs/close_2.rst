Close-2: the second closing run from a clean checkout
=====================================================

Run close-2 is a build of the repository in a fresh clone with an empty build folder (its own folder under /var/cache, linked as build/), ``THREADS=8`` throughout, ending with ``make signoff``: every stage to GDS and the views, ``signoff run signoff/osu_xc.toml --record`` and every project check (``make check-all``).

How the run went
----------------

The clone was made at commit 74dda99 and moved forward by ``git pull`` while it ran. make compares the content of each stage's inputs, so every stage ran with the scripts and settings of the commit that the clone held when the stage started, and a stage whose inputs a later commit changed was run again. The run is therefore the clean build of commit 28092be, the last one pulled before sign-off; no stage ran from scripts that differ from that commit's.

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - commit in the clone
     - what ran
   * - 04:41 to 04:56
     - 74dda99
     - ``make place``: synthesis, floorplan, scan swap, global placement and its check, placement. No input of these stages changes up to 28092be.
   * - 05:15 to 05:31
     - edf7876
     - ``make cts``: the clock tree stage with the far-register move and the macro buffers' new parent choice (runs/clock_tree_4.rst)
   * - 05:31 to 07:15
     - 00d4340, then c0d9c75 from 06:16 (views script and documents only)
     - ``make signoff``: global route with the 30% slew margin (runs/slew_route.rst), detailed route; the ECO stage stopped: ``[ERROR GRT-0116] Global routing finished with congestion`` at the end of its incremental global route
   * - 07:18 to 07:33
     - 15c474d (the incremental route allows congestion)
     - ``make signoff`` again: the ECO stage from detail_route.odb; its shift session stopped in detailed routing: ``[ERROR DRT-1231] Pin u_config_unit.buffer\[895\]_reg/SE does not have access point`` and the same for ``clear_address\[1\]_reg/SE``
   * - 07:37 on
     - 05eb627 (ECO retry on pin access), d0dd401 from 07:55 (threshold-voltage stage: slew drivers), 28092be from 08:54 (signoff/pending only)
     - ``make signoff`` again: the ECO stage from detail_route.odb, its shift session in three attempts (the router named ``net22152`` and ``net22159`` in the first and ``net21857`` in the second, all nets of the scan enable tree; the third routed with 0 markers), the threshold-voltage stage, final, views, feed points, sign-off and the project checks

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - close-1
     - close-2
   * - cells after synthesis
     - 64,955
     - 64,955
   * - placement: setup WNS at SS, cells
     - +1.4 ps, 67,450
     - +1.4 ps, 67,450 (the same database)
   * - clock trees: setup WNS at SS, tree cells
     - -0.9 ps, 3,017
     - +0.2 ps, 3,017; two registers moved to a nearer leaf
   * - global route: setup WNS before and after repair, slew repair, overflow
     - -145.9 ps, +1.3 ps; 63 buffers on 45 nets; 0
     - -82.2 ps, +5.8 ps; 348 buffers on 192 nets (183 slew misses at the 30% margin); 0
   * - detailed route: markers, minutes
     - 0, 67.5
     - 0, 63.9
   * - extracted before the ECO stage: setup WNS and TNS at SS, hold WNS at FF, slew misses at SS
     - -9.8 ps, -16.9 ps, -12.6 ps, \-
     - -19.2 ps, -25.5 ps, -2.1 ps, 8
   * - ECO stage: setup repair, hold buffers (func, shift), route minutes, markers
     - 1 cell resized, 32 and 65, 22.6, 0
     - 5 cells resized (4 threshold-voltage swaps), 15 and 53, 16.3 in the third attempt, 0
   * - threshold-voltage stage: swaps for setup, for slew
     - (not in the flow)
     - 0 (setup met at +1.3 ps), 2 drivers to SL; 8 slew misses before and after
   * - final stage: setup WNS at SS, hold WNS at FF, slew misses at SS, cells
     - -15.1 ps, +2.6 ps, 72, 73,615
     - +1.3 ps, +4.6 ps, 8, 73,456

The global-route estimate came within 25 ps of extraction (+5.8 ps against -19.2 ps), where close-1 lost 11 ps; the worst endpoints after extraction were again the bank write data from the lane writers (bank 4's ``wd_in[99]``). The ECO stage's sizing took them to +1.3 ps, and its hold buffers did not land on them this time.

Clock trees on the final layout (OpenSTA, SS, final.spef, the constraints' derates; the project's ``check-clocks`` reads the same database): the latest ``core_clk`` sink arrives at 345.9 ps (a bank 1 reader register on ``clknet_leaf_597``), the earliest register at 286.9 ps, a spread of 59.0 ps; the latest macro clock pin is bank 2's at 345.5 ps. In close-1 the figures were 393.1 ps (bank 3's macro) and 86.6 ps. The worst register clock-pin slew is 29.4 ps at SS and 26.1 ps at TT. The bank macros' own clock pins read up to 63.2 ps at TT (bank 2; bank 5 59.7 ps, bank 4 55.7 ps), behind their BUFx16f and 40 to 70 um of wire; sign-off's clock-slew count covers the 13,274 register clock pins, not these.

Worst setup paths at SS after the final stage (final_paths.rpt, ``core_clk`` group):

.. code-block:: text

   +1.3 ps  calendar_slot[6]_reg -> u_config_unit.result_q[11]_reg
   +2.9 ps  g_lane[1].u_frame_writer.head_request_q_reg -> u_frame_memory.g_bank[4].u_bank.u_ram.u_macro
   +3.7 ps  g_lane[0].u_frame_writer.stage_read_pointer[1]_reg -> u_frame_memory.g_bank[10].u_bank.u_ram.u_macro
   +4.6 ps  g_lane[1].u_frame_writer.write_urgent_reg -> u_frame_memory.g_bank[6].u_bank.u_ram.u_macro

Sign-off
--------

``signoff run signoff/osu_xc.toml --record`` on the final database, with the pending list of commit 28092be (the slew row and the IR 'tool:' row), ended (the tool's own line):

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Passed: lock, design, bench (19 of 19), coverage (99.8% of lines, 99.2% of branches), mutants (93.3%, 95.0% in control), faults, gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, routing (0 opens, shorts or rule violations), drc, lvs, power, parasitics, corners, slack, clocks, sdc, constrained, exceptions and goals. The open items, in the tool's words:

.. code-block:: text

   OPEN electrical   slew/func/SS: 8 pins over; worst _074003_/B2 0.3228 ns (at most 0.32), _074978_/B2 0.3228 ns (at most 0.32)
                     slew/shift/SS: the same 8 pins; TT and FF: 0 pins over (worst 0.3149 and 0.3126 ns)
   OPEN ir           drop/VDD: 7.5427 % (at most 3); drop/VSS: 8.9616 % (at most 3), at lane 1's lower FIFO macro

.. list-table:: Against earlier sign-off runs (SS unless noted)
   :header-rows: 1

   * - figure
     - so-2 on route-3
     - close-1
     - close-2
   * - setup WNS, endpoints missing
     - -13.9 ps, 27
     - -15.1 ps, 2
     - +1.342 ps (``calendar_slot[6]_reg`` to ``u_config_unit.result_q[11]_reg``), 0
   * - hold WNS (FF)
     - +1.5 ps
     - +2.6 ps
     - +2.752 ps (``scan_out[3]`` in ``shift``); +4.6 ps in ``func``
   * - slew misses at SS, TT, FF
     - 32, 19, 18
     - 72, 20, 19
     - 8, 0, 0 (worst 322.8 ps against 320)
   * - clock-pin slew at TT (limit 60 ps)
     - \-
     - 75.9 ps, 1 pin over
     - 26.1 ps, 0 of 13,274 over
   * - ``core_clk`` port skew at SS (limit 50 ps)
     - \-
     - within the limit
     - 20.9 ps
   * - workload power (TT)
     - \-
     - 169.2 mW
     - 169.2 mW
   * - IR drop VDD, VSS (sign-off, 'tool:')
     - 8.9%, 10.1%
     - 7.5%, 9.0%
     - 7.5%, 9.0%

The IR row stands on the 'tool:' reason: sign-off's power table counts each macro at its placeholder Liberty power plus the specification's estimate (run so-ir, commit 007e586).

Project checks
--------------

``make check-all`` after sign-off:

``check-xprop`` PASS (0 unknown cycles of 790); ``check-slvt`` PASS (9.39% SLVT at placement); ``check-clocks`` PASS (``core_clk`` insertion 345.9 ps, skew 59.0 ps, margin 4.1 ps; ``rx_fclk0`` to ``rx_fclk3`` 143.9, 143.9, 139.6 and 140.2 ps with skews 9.6, 7.2, 5.8 and 10.1 ps); ``check-lane-sheet`` PASS (128.3 ps, lane 3 at SS); ``check-utilization`` PASS (48.26% at the floorplan, 50.63% placed); ``check-scan`` PASS (16 chains, 13,167 registers); ``check-ir`` PASS (VDD 1.42%, 10.0 mV; VSS 1.56%, 10.9 mV; cells 37.9 mW and macros 43.9 mW). ``make signoff`` ended with status 0 at 10:24 UTC. CI passed on 7d7aa2a, which has the same code, constraints and flow (run ci-7).

Views
-----

``make views`` built every view from close-2's final database; then, on those views, ``make check-views`` passed (643 pins, obstructions on M1 to M9 over the whole die, a GDS whose only empty cells are the four SRAM masters), ``make check-views-cases`` saw all five bad LEF inputs fail as intended, ``make views-compare`` passed (48 figures, largest residual 0.8 ps, ``tx3`` latest at SS), and ``make lane-sheet-doc RUN_NAME=close-2`` wrote doc/lane_timing.rst (worst window 128.3 ps, lane 3 at SS, against 450). The SDC views read back alone on the final database without a warning (doc/integration.rst).
